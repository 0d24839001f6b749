Clock trunk
===========

Release 1.2 reached its registers 4.36 to 4.99 ns after the ``clk`` pin at
ss_100C_1v60. The tree builder had built the whole tree from the pins down:
nine clkbuf_16 stages of about 0.3 ns each stood between the pin and the
encoder's pipeline gate, and the two pipeline gates each drove one branch
over half the die, five to seven levels deep. Release 1.3 designs the part
of the tree that crosses the die (specification, Clock tree) and leaves the
builder the short branches below it. The RTL is the freeze a46b646 of
release 1.2, and floorplan, outline, macros, pins, grid and constraints are
unchanged.

Each trial below was built from the same placement (``make cts``, then
route, final and ``make clock-report``) and judged at the clock-tree stage
by the builder's and the balance's arrivals, and after routing by the clock
report on extracted parasitics. All are at ss_100C_1v60, ``func`` mode. The
power and the sign-off were measured on the kept design only.

Attempts
--------

Trunk to taps
    An inverter trunk from the pin to a hub in the band and along it, and
    one tap per column and row (band, north and south strips) with the
    builder below. The trunk reached its columns in about 1.0 ns, a third of
    what the builder's chain took, but the two pipeline gates kept their
    deep branches: 1.4 to 1.6 ns below the gate, and the taps of the pipeline
    gates were the latest. Routed: mean 2.912 ns (2.635 to 3.121), spread
    0.486 ns, and 143 tree pins over the 0.23 ns limit, up to 0.400 ns, on
    the builder's upper nets and on junctions that carried six to seven
    inverter inputs. Dropped.
Gate copies and ribs
    The large unit gates were copied, at most 150 registers to a copy, and
    every gate hung on a rib from its column (north and south of the
    junction). Branches below a copy are two builder levels, and the mean
    fell to 2.472 ns (2.042 to 2.667), but the spread was 0.625 ns and 20
    pins were over the limit: ribs with many gates and long wires, and
    delay cells set on placement estimates that the route read up to 0.5 ns
    faster.
Columns, ribs of like gates, balance on the routed wires
    The kept design. Ribs of at most two gates leave a hub beside each
    junction, and only gates whose branches differ by 0.2 ns or less share
    one. The other loads of the band hang on a column driver whose net the
    builder spreads; strip loads get taps on wires of their own, which take
    the channel beside a macro rather than run across it. The balance is
    done on the placement, topped up on the global route, and finished on
    the routed wires extracted with the slow corner's rules, with the delay
    cells placed and routed incrementally. The trial layout gave 2.872 ns
    (2.656 to 3.018), a spread of 0.362 ns, and every pin within the limit
    (0.203 ns worst on ``clk``, 0.226 ns on ``apb_pclk``).

Between the second and third designs, four variants of the rib and balance
rules were tried and are not kept: pairing gates by place alone (spread
0.51 to 0.69 ns, the early registers behind a capture gate that shared a rib
with a deeper pipeline copy), one gate to a rib (spread 0.279 ns, mean
3.062 ns, and 9 pins over the limit where extra hubs loaded the junctions),
balancing on a global route taken in the clock-tree stage (mean 2.867 to
2.937 ns, spread 0.475 to 0.564 ns), and clkbuf_8 delay cells throughout
(no better than clkbuf_4 with a clkbuf_8 next to the driver).

Review
------

One reviewer read the requirements, the plan, the scripts and a trial
layout, hunting failures of the tree (rows K1 to K12 in
``doc/design_review.rst``). K2 to K4 changed the scripts before the
release: ribs pair only like gates, the balance ends on the extracted
routing, the delay cell next to a driver is clkbuf_8, and wires take the
channels beside macros. K5 added a stop on the load of a rib hub. K1
changed the integration notes. K6 to K12 are listed with the check that
covers each, and K7 and K11 stay open.

Tree
----

Cells of the ``clk`` tree by level below the pin, in the final base layout
of release 1.3 (trunk: spine, arms, column and rib drivers, hubs and taps;
delay: the balance's cells; builder: the builder's cells below gates,
columns and taps) and of release 1.2 (all buffers were the builder's):

.. list-table:: Cells of the ``clk`` tree by level
   :header-rows: 1

   * - Level
     - 1.3 trunk
     - 1.3 delay
     - 1.3 gates
     - 1.3 builder
     - 1.2 buffers
     - 1.2 gates
   * - 1 to 2
     - 2
     - 0
     - 0
     - 0
     - 2
     - 0
   * - 3 to 5
     - 10
     - 35
     - 0
     - 0
     - 5
     - 0
   * - 6 to 8
     - 24
     - 118
     - 4
     - 0
     - 13
     - 0
   * - 9 to 11
     - 50
     - 23
     - 44
     - 228
     - 37
     - 3
   * - 12 to 14
     - 19
     - 0
     - 16
     - 351
     - 281
     - 12
   * - 15 to 17
     - 0
     - 0
     - 0
     - 0
     - 963
     - 16
   * - All
     - 105
     - 176
     - 64
     - 579
     - 1,301
     - 31

The registers sit 12 to 15 cells below the pin in release 1.3 (1,980, 2,986,
1,060 and 228 sinks at levels 12 to 15, the delay cells counted), and 16 or
17 in release 1.2. By the clock report's tree pins, the ``clk`` tree holds
860 buffers, inverters and delay cells against 1,286 in release 1.2.
``apb_pclk`` has 18 trunk cells, 13 delay cells, 138 builder cells and its
20 bank gates.

Results
-------

Whole sign-offs with ``--record`` on the working tree at the release 1.3
flow: SIGNOFF PASS ``fbc`` (29 passed) and SIGNOFF PASS ``fbc_eco`` (30
passed). The release run of commit c13a342 from one clean checkout repeated
every figure (``signoff-release-c13a342.txt``). Clock figures are from
``make clock-report`` and ``make eco-clock-report`` (ss_100C_1v60, ``func``), timing from the sign-off
reports, power from ``make power-modes`` and ``make eco-power-modes``
(tt_025C_1v80, estimates on the SRAMs' typical views).

.. list-table:: Release 1.3 against release 1.2 and the release's targets
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2
     - 1.3 base
     - 1.3 ECO
   * - ``clk`` insertion at registers, mean (min to max)
     - 3.0 ns at most
     - 4.751 (4.364 to 4.992)
     - 2.872 (2.656 to 3.018)
     - 2.873 (2.656 to 3.017)
   * - Spread, max minus min
     - 0.50 ns at most
     - 0.628
     - 0.362
     - 0.361
   * - Worst tree-pin slew, ``clk`` / ``apb_pclk``
     - 0.23 ns at most
     - 0.201 / 0.194
     - 0.203 / 0.226
     - 0.203 / 0.226
   * - ``apb_pclk`` insertion, mean
     - -
     - 2.493
     - 1.992
     - 1.992
   * - Clock class, active / self-refresh / idle (mW)
     - 14.0 / 8.0 / 3.0
     - 19.2 / 11.7 / 4.4
     - 15.82 / 11.51 / 7.45
     - 15.83 / 11.52 / 7.46
   * - Total, active / self-refresh / idle (mW)
     - 80.0 / 56.0 / 33.0
     - 84.2 / 58.8 / 33.6
     - 80.04 / 57.99 / 36.68
     - 80.12 / 58.01 / 36.68
   * - Setup / hold at sign-off (ns)
     - +0.30 / +0.05
     - +0.435 / +0.096 (ECO +0.399 / +0.096)
     - +0.338 / +0.076
     - +0.286 / +0.076
   * - Port skew on ``clk`` at ss (ns)
     - 0.30 at most
     - 0.387 (ECO 0.389)
     - 0.141
     - 0.142

The insertion, spread, slew, port skew and the base's slack meet their
targets. The power targets are missed. In idle the clock class is 7.5 mW
against 4.4 mW in release 1.2: every gate now sits beside its registers, so
the ungated trunk and ribs carry the clock across the die (3.26 mW in
idle), the 189 delay cells of the balance toggle in every cycle (1.59 mW),
and the builder's trees under the column drivers and taps take 2.44 mW.
Release 1.2 carried most of that distance below the gates, where it stops
in idle. With the link active the clock class fell from 19.2 to 15.8 mW.
This release made one attempt at the power targets, the trunk itself; the
next ones would put each copy's gate at the junction end of its rib, so that
the rib is gated, use fewer and smaller delay cells, and fewer copies.

The ECO's setup at sign-off is +0.286 ns, below the +0.30 ns target. Its
worst path runs from ``u_enc.u_rc.step[2]`` through base inverters whose
net the ECO's new gates load (an inv_8 with ten loads) into
``u_enc.u_group.store_residual[57]``, the base's worst path region. A
repair margin of 0.4 ns in the ECO (from 0.1) did not move it, because the
ECO holds every base cell; the base meets +0.338 ns on the same path region.
