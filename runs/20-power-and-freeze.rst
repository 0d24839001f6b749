Power of the restructured RTL and the release 1.5 freeze
========================================================

The restructured RTL (commit 1c06bf9) was built at both grades and its
power measured with the link active (``make power-active``, tt, the
workload's active window). Against release 1.4 the 82 MHz grade rose by
2.2 mW, over the 1.0 mW that release 1.5 allows, and the 100 MHz grade came
out 0.9 mW over its 100.0 mW bound.

.. list-table::
   :header-rows: 1

   * - Build, link active
     - Total (mW)
     - Clock
     - Sequential
     - Combinational
     - Macros
   * - release 1.4 (672e6f5) rebuilt, 82 MHz
     - 78.868
     - 14.32
     - 18.50
     - 9.99
     - 36.06
   * - 1c06bf9, 82 MHz
     - 81.081
     - 15.38
     - 19.39
     - 10.26
     - 36.05
   * - 1c06bf9, 100 MHz
     - 100.913
     - 18.97
     - 23.65
     - 14.31
     - 43.98

The rebuilt release 1.4 gave its release figure to the last digit, so the
two builds compare cell by cell. Summed by instance, the flops rose from
6,918 to 7,234 and their power by 0.90 mW, most of it in
``u_enc.u_group`` (+129 flops, +0.51 mW), ``u_fm_wr`` (+130, +0.19 mW)
and the unpacker (+40, +0.11 mW). The clock tree rose by 0.85 mW, spread
over the builder's leaf buffers and the trunk's ribs. The ``u_fm_wr`` gate
now clocks 463 registers and gets a fourth copy, with a rib of 832 um in
three stages.

Attempts
--------

Each attempt changed one cause that the comparison pointed to, and was
built and measured in full at both grades, or at the grade it concerns.

.. list-table::
   :header-rows: 1

   * - Attempt
     - 82 MHz (mW)
     - 100 MHz (mW)
   * - restructured RTL, as built
     - 81.081
     - 100.913
   * - encoder group's restructuring taken back (its 129 flops that load
       in every cycle)
     - 81.730
     - 101.439
   * - write unit's restructuring taken back (its held beat, 130 flops and
       the gate copy)
     - 82.032
     - 100.839
   * - duty-cycle margin out of the 82 MHz grade's layout flow
     - 81.037
     -
   * - repair with 0.1 ns of setup margin, then power recovery of the slack
       beyond it, 100 MHz only
     -
     - 100.640

Neither restructuring is the cause: taking either back left more
combinational logic and a clock tree no smaller, and each figure moved by
about the spread that the tree alone shows between builds (15.00 to
15.85 mW of clock at 82 MHz). The power recovery is kept for the 100 MHz
grade, where it also gave the routed layout +0.13 ns in the flow against
+0.07 ns. The other three were dropped.

The misses stand as rows of ``signoff/pending`` with the figures of the
candidate run below.

The freeze
----------

The RTL of release 1.5 is frozen at commit ada3639. Before it, the reset
gate on the APB response was taken out again (review row T1): timed
against its clock, the path from ``apb_presetn`` failed sign-off's
``port_hold`` and ``input_delay`` checks, and bounded as a crossing it
cannot meet 10.0 ns less APB's 10 ns output budget. The run
``reset_apb`` seed 9 fails at 10.0 ns again and is listed.

The routed layouts of the freeze, in the flow (slow corner, after repair):

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup (ns)
     - Hold (ns)
     - Global route, before its repair (ns)
     - Cells in synthesis
   * - 100 MHz, 0.1 ns margin and power recovery
     - +0.16
     - +0.11
     - -0.06
     - 38,855
   * - 82 MHz
     - +0.59
     - +0.10
     - +0.16
     - 34,910

Candidate sign-off of the 100 MHz grade
---------------------------------------

``make g100-signoff`` on the working build of e2c57be (the freeze and its
documents), without the release bars
(``runs/signoff-candidate-100-e2c57be.txt``):

.. code-block:: text

   OPEN  bench        15 of 16 items passed, 124 s
   OPEN  gatesim      22 of 24 items passed, 847 s
   SIGNOFF FAIL fbc_100 (not signed off): 25 passed; failed: coverage, mutants, record; open: bench, gatesim
   TIMING TARGET: g100-timing-setup setup slack 0.208 ns, at least 0.100 ns, PASS
   TIMING TARGET: g100-timing-hold hold slack 0.058 ns, at least 0.050 ns, PASS
   TIMING TARGET: g100-timing-port-skew clk port skew (port_skew/func/ss_100C_1v60/clk) 0.115 ns, at most 0.300 ns, PASS
   CLOCK TARGET: g100-clock-insertion-mean clk mean insertion 2.894 ns at slow, at most 3.000 ns, PASS
   CLOCK TARGET: g100-clock-insertion-spread clk insertion spread 0.233 ns at slow, at most 0.500 ns, PASS
   POWER TARGET: g100-power-active-total 100.854 mW, at most 100.00 mW, MISSED

Every layout check passed: DRC, LVS, routing, antennas, the grid and static
IR drop with the scaled macro loads, parasitics, slack at every corner and
mode, clocks, the constraints, the scan shift through all eight chains,
the floorplan check (46.74 % starting utilization, reported in the frozen
outline) and the hand-off check. Coverage and mutants could not run,
because both need every bench run to pass, and ``record`` found no row for
the new level. Self-refresh and idle took 71.21 and 42.37 mW. The sustained
rate was 90.29 Mpixel/s and the scanout latency 4 cycles.

Candidate sign-off of the 82 MHz base
-------------------------------------

After it, on the same build, the base ``fbc`` with ``--record``, its
project checks and targets (``runs/signoff-candidate-e2c57be.txt``):

.. code-block:: text

   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FOURSTATE PASS
   GATING TRACE PASS
   scan shift: 8 passed, 0 failed
   CLOCK TARGET: clock-insertion-mean clk mean insertion 2.803 ns at slow, at most 3.000 ns, PASS
   CLOCK TARGET: clock-insertion-spread clk insertion spread 0.212 ns at slow, at most 0.500 ns, PASS
   HANDOFF CHECK PASS
   TIMING TARGET: timing-setup setup slack 0.632 ns, at least 0.300 ns, PASS
   TIMING TARGET: timing-hold hold slack 0.087 ns, at least 0.050 ns, PASS
   TIMING TARGET: timing-port-skew clk port skew (port_skew/func/ss_100C_1v60/clk) 0.102 ns, at most 0.300 ns, PASS
   power in mode active: 81.610 mW
   power in mode selfrefresh: 57.895 mW
   power in mode idle: 34.653 mW

The active power came out 0.53 mW above the first build of the same RTL
(81.08 mW): the reset gate's rebuild moved the tree, and the clock class
alone went from 15.38 to 15.64 mW. The rows of ``signoff/pending`` carry
this run's figures. The run's ``--record`` wrote the base's row of
``runs/signoff.csv``.

The ECO revision followed on the same build: ``SIGNOFF PASS fbc_eco: 30
passed``, both equivalence jobs EQUIVALENT, the flag proof and the frozen
layout check passed, 177 cells added, 0 moved and 40 removed, setup
+0.398 ns, hold +0.088 ns, port skew 0.104 ns, and 81.67 / 57.93 /
34.66 mW. Its ``--record`` wrote the ECO's rows of ``runs/signoff.csv``,
as the base's run wrote the base's. The spare trial could not run at first:
the ECO's synthesis on the freeze used ``nor2b``, ``o21bai``, ``nand3b`` and
``a221o``, which its table lacked. With those rows, each checked against the
library function, it passed: 139 logic cells as 216 spare cells within
178.7 um, 2 flops within 56.2 um and 36 repair buffers within 127.7 um.

The fix revisions
-----------------

The metal fix stopped on the freeze's base. It asked a repeater on
``_02710_``, a base net with met4 wires, which it may not route again
(``fix: _02710_ loses a pin and has wires on met4``). With the repeater
threshold raised from 0.6 to 0.8 ns, 0.2 ns under the limit (that net's
worst pin was 0.745 ns), it routed a pin of the fix onto base net
``net2895``, whose met4 and via3 then changed, and the layer comparison
failed as it must (``layers: FAIL met4 is frozen and changed on 1 nets``).
The fix revisions therefore have no layout on the freeze, and their
sign-offs did not run. Their last build is that of run record 17, on the
base of 5217d87.

Not run
-------

No run of the 100 MHz grade with ``--record``, no fix revision on the
freeze, and no release run of any revision.
