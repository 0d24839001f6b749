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
report on extracted parasitics. All are at ss_100C_1v60, ``func`` mode.

The first tree was released as commit c13a342 and missed the power targets
and the ECO's setup target. Two more attempts at the power followed, and
the kept tree is the last of them: every unit gate stands at its junction
and drives a rib of its own, with its balance below it.

Attempts on the first tree
--------------------------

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

Power and ECO attempts after the first release run
--------------------------------------------------

The first release run (commit c13a342) met the insertion, spread, slew,
port-skew and base slack targets and missed the power targets and the ECO's
setup target. In idle its clock class took 7.45 mW: the ungated trunk, hubs
and ribs that carried the clock to gates beside their registers (3.26 mW),
the balance's 189 delay cells ahead of ribs and drivers (1.59 mW, 97 of them
clkbuf_8), and the builder's cells under the column drivers and taps
(2.44 mW). Two more attempts followed, each from the same placement, judged
by ``make clock-report`` on the routed and extracted trial layout (``func``,
ss_100C_1v60) and by the sign-off command's power check on the idle window
(``--only power``, its own ``--out``), in that order.

Attempt 2: delay cells below the gates
    The balance took each gate of a rib as a point of its own and put its
    delay cells between the gate's output and its branch, where they stop
    with the gate; chains became clkbuf_1 cells (0.016 pJ a cycle against
    0.044 for clkbuf_4 at about the same delay), with clkbuf_4 next to a
    buffer or a branch and clkbuf_8 only next to an inverter. Idle clock
    power fell to 6.63 mW, and to 6.24 mW with clkbuf_4 also open to the
    builder, whose small clusters of free registers it then drives instead
    of clkbuf_8 (2.695 ns mean, 2.577 to 2.821 ns). But without delay cells
    ahead of them the ribs' clkinv_16 inputs (38 fF each) sat on the hubs
    and junctions: 15 tree pins over the limit, up to 0.275 ns, at a hub
    with four ribs and at junction e2. Ribs grouped by direction, since
    each gate is now balanced on its own, with two ribs a hub, put five hubs
    on that junction (0.350 ns, 12 pins over). Decided: the delay cells
    belong below the gates, and the clkbuf_4 for the builder stays, but the
    ribs' own inputs have to leave the junctions.
Attempt 3: gates at their junctions (kept)
    Each unit gate moves to its junction and drives a rib of its own, so
    that the rib stops with the gate and the junctions carry only the
    gates' clock pins (4.3 fF each). With all twenty gates of junction e2 on
    the junction net, 24 pins were over the limit at 0.250 ns. With eight
    gates a junction and the rest on hubs of twelve, the mean was 2.795 ns
    (2.677 to 2.990), two pins were at 0.234 ns on one rib's first stage,
    and idle clock power was 5.06 mW (total 34.31 mW), with the builder's
    clkbuf_4. A clkbuf_8 ahead of an even rib's first inverter passed
    every pin but raised the mean to 2.947 ns (2.851 to 3.098), too near
    the target; two more rib stages where a clkinv_8 stage would run past
    300 um gave a spread of 0.454 ns, when the last round's delay cells were
    legalized away from a junction crowded with gates. The gates were
    therefore set 60 um from the junction toward their registers: with
    eight gates a junction the worst pin was 0.229 ns, with four a rib
    stage reached 0.231 ns, and with six, kept, 0.222 ns on the junction
    net, 2.722 ns mean (2.576 to 2.850) and a spread of 0.274 ns. Letting
    the rib's last stage stand in for the builder's root buffer of the
    branch (71 roots) lowered the mean to 2.578 ns but left 104 pins over
    the limit at the branch's second level, and 20 pins when limited to
    roots with four loads within 120 um; dropped.
ECO setup, attempt 3
    On the first tree the ECO's worst path ran from ``u_enc.u_rc.step[2]``
    through base inverters that its new gates load into the encoder's group
    unit (+0.286 ns), and a repair margin of 0.4 ns in place of 0.1 had not
    moved it. The third attempt let the ECO's repair resize the base's
    buffers and inverters whose nets its new gates read, legalized and
    routed again with the new cells (``ECO_RESIZE_READ`` in
    ``eco/eco.mk``). On the gated-rib base it resized one inverter, and the
    ECO's sign-off setup was +0.418 ns; without it, +0.419 ns. The target is
    met by the new base, where the worst path of the ECO runs from
    ``u_enc.u_rc.step[0]`` to ``u_enc.u_rc.margin_q[12]``, inside the ECO's
    own cone, so the option is left off and every base cell stays held.

Review
------

One reviewer read the requirements, the plan, the scripts and a trial
layout, hunting failures of the tree (rows K1 to K12 in
``doc/design_review.rst``). K2 to K4 changed the scripts before the
release: ribs pair only like gates, the balance ends on the extracted
routing, the delay cell next to a driver is clkbuf_8, and wires take the
channels beside macros. K5 added a stop on the load of a rib hub. K1
changed the integration notes. K6 to K12 are listed with the check that
covers each, and K7 and K11 stay open. Rows K13 to K16 come from the
project's own analysis of the gated ribs, not from a second reading: the
gates' enables now cross to the junctions (K13), the junction net is the
stage nearest the slew limit (K14), the gates' delay chains share nothing
below a junction (K15), and the ECO's resize option (K16).

Tree
----

Cells of the ``clk`` tree by level below the pin, in the final base layout
of the first tree of release 1.3 (c13a342; trunk: spine, arms, column and
rib drivers, hubs and taps; delay: the balance's cells; builder: the
builder's cells below gates, columns and taps) and of release 1.2 (all
buffers were the builder's):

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

The kept tree, with the gates at their junctions (same classes; trunk now
also holds the gates' ribs; ``runs/clock_tree.png``, made by ``make
clock-map``, draws it over the macros):

.. list-table:: Cells of the ``clk`` tree by level, gates at their junctions
   :header-rows: 1

   * - Level
     - Trunk
     - Delay
     - Gates
     - Builder
   * - 1 to 2
     - 2
     - 0
     - 0
     - 0
   * - 3 to 5
     - 10
     - 25
     - 30
     - 0
   * - 6 to 8
     - 34
     - 145
     - 17
     - 6
   * - 9 to 11
     - 65
     - 35
     - 1
     - 314
   * - 12 to 14
     - 19
     - 2
     - 14
     - 247
   * - 15 to 17
     - 1
     - 0
     - 2
     - 13
   * - All
     - 131
     - 207
     - 64
     - 580

The unit gates now sit 5 to 7 cells below the pin, and the SRAM port gates,
which stay on the column nets, 11 to 15. The registers and macro pins sit 11
to 16 cells below the pin (1,427, 1,880, 2,328, 425, 114 and 80 sinks at
levels 11 to 16). The ``clk`` tree holds 918 buffers, inverters and delay
cells, more than the first tree's 860, but 101 of the delay cells and every
rib now stand below a gate: 43 gates have a chain of up to five delay cells
below them, and 25 drivers ahead of columns and taps chains of up to ten.
``apb_pclk`` has 19 trunk cells, 13 delay cells, 139 builder cells and its
20 bank gates.

Results
-------

Whole sign-offs with ``--record`` on the working tree of the kept tree
(commits 97c89a4 and 9a93742): SIGNOFF PASS ``fbc`` (29 passed) and SIGNOFF
PASS ``fbc_eco`` (30 passed). The release run of commit ca2a457 from one
clean checkout repeated every figure (``signoff-release-ca2a457.txt``). In that run the ECO's hand-off views were left
from an ECO layout made before ``ECO_RESIZE_READ`` was turned off, and
``make eco-handoff-check`` failed on them (1,332 names of the SPEF not in
the netlist); ``make eco-views`` made them again from the final ECO layout,
and the check then passed. The first tree's figures are from the release
run of c13a342 (``signoff-release-c13a342.txt``). Clock figures are from
``make clock-report`` and ``make eco-clock-report`` (ss_100C_1v60,
``func``), timing from the sign-off reports and ``make timing-targets``,
power from ``make power-modes`` and ``make eco-power-modes``
(tt_025C_1v80, estimates on the SRAMs' typical views).

.. list-table:: Release 1.3 against release 1.2 and the release's targets
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2
     - First tree, base (c13a342)
     - 1.3 base
     - 1.3 ECO
   * - ``clk`` insertion at registers, mean (min to max)
     - 3.0 ns at most
     - 4.751 (4.364 to 4.992)
     - 2.872 (2.656 to 3.018)
     - 2.722 (2.576 to 2.850)
     - 2.723 (2.576 to 2.851)
   * - Spread, max minus min
     - 0.50 ns at most
     - 0.628
     - 0.362
     - 0.274
     - 0.275
   * - Worst tree-pin slew, ``clk`` / ``apb_pclk``
     - 0.23 ns at most
     - 0.201 / 0.194
     - 0.203 / 0.226
     - 0.222 / 0.200
     - 0.223 / 0.200
   * - ``apb_pclk`` insertion, mean
     - -
     - 2.493
     - 1.992
     - 1.976
     - 1.976
   * - Clock class, active / self-refresh / idle (mW)
     - 14.0 / 8.0 / 3.0
     - 19.2 / 11.7 / 4.4
     - 15.82 / 11.51 / 7.45
     - 14.43 / 9.68 / 5.08
     - 14.44 / 9.68 / 5.08
   * - Total, active / self-refresh / idle (mW)
     - 80.0 / 56.0 / 33.0
     - 84.2 / 58.8 / 33.6
     - 80.04 / 57.99 / 36.68
     - 79.32 / 56.68 / 34.31
     - 79.40 / 56.70 / 34.31
   * - Setup / hold at sign-off (ns)
     - +0.30 / +0.05
     - +0.435 / +0.096 (ECO +0.399 / +0.096)
     - +0.338 / +0.076 (ECO +0.286)
     - +0.420 / +0.076
     - +0.419 / +0.076
   * - Port skew on ``clk`` at ss (ns)
     - 0.30 at most
     - 0.387 (ECO 0.389)
     - 0.141
     - 0.114
     - 0.114
   * - ECO cells added / moved / removed
     - 300 added or moved at most
     - -
     - 156 / 0 / 3
     - -
     - 147 / 0 / 3

The insertion, spread, slew, port skew, both revisions' slack and the total
with the link active meet their targets. The clock class in every mode and
the totals in self-refresh and idle are missed after three attempts; the
best figures are the kept tree's. In idle the clock class is now 5.08 mW:
the builder's trees of the 656 free registers under the column drivers and
taps (2.06 mW, 143 cells), the strip taps' wires (1.46 mW), the trunk and
hubs (0.97 mW), the delay cells ahead of columns and taps (0.43 mW) and the
gates' clock pins (0.15 mW). These carry the clock across a die of 3.2 by
1.6 mm to 84 gates and to free registers in fourteen of its 400 um squares.
Read from the typical SPEF and the idle power report, the running cells
drive 5.8 pF of wire and 6.6 pF of pins (1.2 pF of them the free registers'
clock pins), for 3.1 mW of switching, and take 1.8 mW inside the cells (the
first tree: 8.3 and 8.6 pF, 4.3 and 3.0 mW). The 3.0 mW target would need
both about halved, while the wire is what reaches the gates and the free
registers; the free registers are set by the RTL, which this release keeps
frozen.
In self-refresh the decoder's gated branches take 4.7 mW more, most of it
the builder's cells below its gates (3.96 mW, leaves of up to 48 registers
on clkbuf_16, where two clkbuf_8 would cost the same). With the link active
the clock class is 0.43 mW over its target.
