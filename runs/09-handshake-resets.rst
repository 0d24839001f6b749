Handshake resets, BUFFERS and COMMIT in reset
=============================================

Release 1.1 handed off a known hazard (review row G4). Both handshake resets
were synchronizers of ``rst_n & apb_presetn``, so an APB reset alone cleared
the core side of the configuration handshake asynchronously, and
``config_take``, the enable of the pending-copy gate, could fall inside the
gate latch's window while the pending copy was out of reset. A core reset
alone did the same to the APB side and the enables of the 20 APB bank gates.
Release 1.2 clears each side only on an edge of its own clock, and lets
neither side up before it has seen the other side down (specification,
Handshake resets). It also adds ``BUFFERS`` (row R16) and states the outcome
of every APB access while the core is in reset or its clock is stopped.

Review
------

The plan was read by one reviewer who had only the requirements and the
plan, hunting failures at resets and crossings. Of its 16 findings (rows H1
to H16 in ``doc/design_review.rst``), six were high. The first RTL draft was
changed for four of them before the freeze: neither side comes up before it
has seen the other side down (H4, which would otherwise have needed a core
reset of 100 ns), transfers carry a flag saying whether they carry the buffer
flags (H2), the status transfer's data flops have no reset (H3), and an APB
reset that meets a take makes the core take the reset values again (H1, in
part). H5 is handled by a software rule in the interface, and H6 (port
outputs cleared asynchronously by a core reset) and H11 (no sign of a core
reset) stay open.

Enable rule
-----------

``make gate-rule`` builds the bench with a checker bound to each of the 51
gates, with the reset that may move its enable, and fails an enable that
ends a time step with another value without a rising edge of its clock in
that step while the reset is high. The sign-off's design check refuses binds
in the bench, so the checker is not part of ``design.json`` and runs as its
own target. On release 1.1 it fails in an existing run:

::

   FAIL run test=reset_sweep,seed=11
     [357813.8 ns] BENCH ERROR: gate rule: enable of fbc_tb.dut.u_regs.u_pending.u_gate went 1 to 0
       at 357812058 ps, no rising edge of its clock in that step, fbc_tb.dut.u_regs.u_pending.rst_n is 1

That is an APB reset alone of the sweep, 4.358 ns after the ``clk`` edge at
which ``config_take`` rose. A directed bench asserts ``apb_presetn`` alone
0.5, 3.0, 6.1, 9.0 and 11.7 ns after that edge and fails five times of five
on 1.1. A third bench drives an enable from a port and passes only when the
checker reports exactly its six moves between edges. On the frozen RTL every
bench run and both directed benches pass, with 51 gates bound.

Bench
-----

The sign-off command takes at most twelve runs, so the four new steps follow
four of the reset runs, after their own checks (``doc/verification.rst``,
Resets and the handshakes). On the RTL of release 1.1 every step fails
(``BUFFERS`` answers ``PSLVERR``, ``COMMIT`` is accepted with the core clock
stopped and its configuration applied later, an event that meets an APB
reset is lost). On the first 1.2 RTL the steps found one fault that release
1.0 already had: with ``ENC_EN`` at 0 at a line boundary or after a frame's
last line, ``pix_in_ready`` stayed 0, so a disabled encoder stalled the link
instead of going out of sync. The freeze (a46b646) opens the port there.

The bench also found two mutants of the first freeze candidate alive (26,
the APB reset synchronizer's first flop not reset, and 107, the core-side
handshake synchronizer's first flop not reset); checks on the earliest
answer after an APB reset and on restarts of ``clk`` just before an
``apb_pclk`` edge kill both.

Comparison with release 1.1
---------------------------

``make gating-trace`` takes release 1.1 as its reference and runs the twelve
runs without the new steps (``+no_steps``), comparing every port and 703
registers at every edge. Every run differs, and every difference is listed
with its cause in ``checks/gating_expected.txt``:

.. list-table::
   :header-rows: 1

   * - Runs
     - Signals that differ
     - Cause
   * - every run
     - handshake reset flops, ``core_up``, the status handshake's flops and
       data
     - the power-on reset is both resets, and the core side now comes up
       only after the APB side has seen it down; status transfers also
       start on a change of the buffer flags
   * - ``framing``
     - ``status_q``, ``status_pending``
     - ``SHORT_LINE`` reaches ``STATUS`` seven ``apb_pclk`` cycles later,
       behind a transfer of the buffer flags
   * - ``self_refresh``
     - ``pix_in_ready`` (port)
     - the framer opens the port at a line boundary while the encoder is
       disabled
   * - ``noise_step0``, ``self_refresh``, ``reset_core``
     - ``mark_req``
     - a core reset clears the APB side on an ``apb_pclk`` edge, not at once
   * - ``reset_core``, ``reset_both``
     - ``STRAY_COUNT``, ``STATUS``
     - after the reset they arrive later, behind transfers of the buffer
       flags, and events wait for the handshake to come up
   * - ``reset_sweep``
     - ``apb_prdata``, ``apb_pslverr`` (ports), request and acknowledge
       flops, pending copy
     - events kept through APB resets, each side cleared on its own clock's
       edge, a ``COMMIT`` answered before the APB side hears of a core reset
       accepted and lost, reset values taken again after an APB reset met a
       take

No run differs in a way that the list does not name, and no entry goes
unused. The new steps themselves are not compared, since the bench reacts to
the new register and refusals and its stimulus then differs from the run on
1.1.

Layout
------

Floorplan, outline, macros, pins, grid, the tree's scripts and its 0.23 ns
clock-path slew limit are those of release 1.1. ``flow/place.tcl`` places the
new flops beside the handshake flops of their side of the register file and
fails if one ends more than 30 um away; after legalization they lie 1.7 to
10.8 um from their side's flops.

The ECO revision did not close on the first rebuilt base. Its script reused,
for the rate controls' new step logic, the net that had fed the step
register, and the base's hold repair had put a 1.45 ns delay cell there:

::

   hold9877/X (sky130_fd_sc_hd__dlygate4sd3_1)   1.45  16.46
   ...
   u_dec.u_rc.step[0]$_DFFE_PP0P_/D                     17.43   data arrival
                                                 -1.17   slack (VIOLATED)

The script now ranks a net behind a buffer or delay cell 0.5 ns late, so the
same signal ahead of the cell wins, and the delay cells left without a load
are removed (-1.17 to -0.18 ns). After the framer fix moved the placement
again it missed by 0.38 ns, because only the new cells may change and the
base cone of the step registers had little slack left. The base flow now
repairs those six registers' paths with 1.5 ns of setup uncertainty in place
of the clock's 0.37 ns (``ECO_MARGIN`` in ``flow/config.mk``), which leaves
the ECO's gates their room, and the ECO met its paths after one repair round
with 152 cells added (sign-off's count), none moved and 3 dead delay cells
removed.

The rebuilt base then had six tree pins up to 9 ps over the 0.23 ns
clock-path limit at ss_100C_1v60 (``make clock-report``), on trunk nets that
routing made up to 1.33 times slower than their estimate at placement. The
tree now splits trunk nets above 1/1.4 of the limit (1/1.3 before), and the
route stage raises a clock driver one size where its net comes within a
tenth of the limit at global route. The worst pin is then 0.201 ns, but the
insertion at the registers rose by 0.50 ns.

Results
-------

Whole sign-offs with ``--record`` on the working tree at the release 1.2 RTL
and flow: SIGNOFF PASS ``fbc`` (29 passed) and SIGNOFF PASS ``fbc_eco`` (30
passed, setup +0.399 ns, hold +0.096 ns, 152 cells added, 0 moved, 3
removed). The power of every mode comes from the same layouts, identical for
both revisions to 0.1 mW. The release run repeats all of it from a clean
checkout.

.. list-table:: Base revision, release 1.1 against release 1.2
   :header-rows: 1

   * - Figure
     - 1.1 (e85d49a)
     - 1.2
   * - Setup slack at ss_100C_1v60 (ns)
     - +0.679
     - +0.435
   * - Hold slack (ns)
     - +0.100
     - +0.096
   * - Port skew on ``clk`` at ss (ns)
     - 0.273
     - 0.387
   * - Insertion at the registers, mean at ss (ns)
     - 4.251
     - 4.751
   * - Worst tree-pin slew at ss (ns, limit 0.23)
     - 0.204
     - 0.201
   * - Cells (synthesis)
     - 33,449
     - 33,445
   * - Coverage, lines and branches (%)
     - 98.6, 97.6
     - 99.2, 98.3
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Power active, self-refresh, idle (mW)
     - 82.6, 57.7, 33.0
     - 84.2, 58.8, 33.6
   * - ECO cells added, moved, removed
     - 157, 0, 0
     - 152, 0, 3

The setup slack fell with the new placement. The worst paths run from
``u_dec.u_unpacker.queue_head[0]`` to the unpacker's window (+0.435 ns), and
none of the five worst touches the register file.
Every limit holds. Not run: a gate-level simulation of the new reset steps
beyond the sign-off's own netlist runs, and any check of the reset paths at
sub-cycle offsets on the netlist with delays.

Release run: on one clean checkout of f80a557, ``make signoff
SIGNOFF_FLAGS=--release`` took 68 minutes and ended SIGNOFF PASS for
``fbc`` (30 passed) and ``fbc_eco`` (31 passed), with every project check
and power target passing and the figures equal to those above
(``runs/signoff-release-f80a557.txt``).
