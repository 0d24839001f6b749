ECO placement toward the drivers
================================

The ECO revision of run record 22 changed 271 cells against the limit of
300, and the spare trial placed its 120 repair buffers only by a maximum
matching, the worst 296.4 um from its spare. Both margins were listed as
thin.

Cause
-----

The ECO script drew each new cell to the centre of its loads alone, so the
comparators of the two rate controls gathered at the new flops ``high_q``,
which take a clock leaf near the step logic. The comparators read the next
fullness of the rate control, whose drivers in the base are ``o21ai_0``
gates next to the fullness registers, and the registers' outputs, up to
260 um away. Before the repair the script's check found 282 slew,
capacitance and fanout violations, with slews up to 4.30 ns at the slow
corner on those nets:

.. code-block:: text

   eco_cell_12/C                           1.00    4.30   -3.30 (VIOLATED)
   eco_cell_46/A                           1.00    4.22   -3.22 (VIOLATED)
   u_enc.u_rc.fullness[1]$_DFFE_PP0P_/D    1.00    4.22   -3.22 (VIOLATED)
   _55903_/Y                               1.00    4.22   -3.22 (VIOLATED)

Of the 120 buffers that the repair added, 23 hung on ``o21ai_0`` outputs,
30 on base flops' outputs and the rest on other base gates, on new cells
or on each other. The base's cells are held while the ECO repairs, so a
weak base driver can only be buffered.

Fix (commit 7e83edf)
--------------------

``flow/eco.tcl`` now draws every new cell to the centre of its loads and of
the drivers of its inputs, as it already did in the register file. A
comparator with four inputs from the base and one load settles near the
base gates, and only its output runs to the new flop.

An earlier trial on release 1.0's base (``runs/eco.rst``) had found the
centre of all pins worse for setup than the centre of the loads. There the
repair could not recover the step paths. On this base the repair meets
them, in two rounds, with 19 buffers.

Results
-------

The script's figures come from its log on the base of run record 22, with
the same netlist. The trial with the old placement was run again first and
gave the figures of run record 22 exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Loads alone (run record 22)
     - Loads and input drivers
   * - Violations before the repair (slew, capacitance, fanout)
     - 282
     - 66
   * - Worst setup slack before the repair
     - -6.76 ns
     - -1.94 ns
   * - Buffers for slew and capacitance
     - 73
     - 26
   * - Buffers for setup
     - 47
     - 19
   * - Cells added (flops, by the repairs), removed
     - 274 (2, 123), 37
     - 199 (2, 48), 37
   * - Sign-off count of changed cells
     - 271
     - 196
   * - Spare trial: worst logic cell, worst of the repair buffers
     - 260.0 um, 296.4 um (120 buffers)
     - 271.1 um, 177.4 um (45 buffers)
   * - Setup / hold at sign-off
     - +0.462 / +0.071 ns
     - +0.462 / +0.072 ns
   * - ``clk`` insertion at ss: mean, spread
     - 2.820 ns, 0.246 ns
     - 2.817 ns, 0.250 ns
   * - Wire length at sign-off
     - 2,434,990 um
     - 2,417,570 um
   * - Power with the link active, self-refresh, idle (tt)
     - 81.62, 57.93, 34.83 mW
     - 81.60, 57.92, 34.82 mW

Sign-off
--------

Both ECO revisions were laid out again on the base of run record 22 and
given their whole sign-off with ``--record`` (``runs/signoff-eco-7e83edf.txt``):

- ``fbc_eco``: SIGNOFF PASS, 30 passed, with the change counted as 196
  cells by ``goals``. The equivalence jobs, flag proof, frozen layout, scan
  shift, four-state simulation, clock report (2.817 ns mean, 0.250 ns
  spread, worst tree pin 0.226 ns) and hand-off check pass, and the timing
  targets are met (+0.462 / +0.072 ns, port skew 0.111 ns).
- ``fbc_eco_fix``: SIGNOFF PASS, 30 passed. The metal fix uses the same
  twelve spares, changes met1 to met3 on 33 nets and no cell, and leaves
  met4 and above as they were. Clock report 2.817 ns and 0.249 ns, timing
  +0.462 / +0.072 ns, port skew 0.111 ns.
- The spare trial passes with 272 spares for the 199 cells. Power by mode
  moves by at most 0.02 mW, and the ECO's power rows in ``signoff/pending``
  take the new figures (81.60, 57.92 and 34.82 mW).

``fbc``, ``fbc_fix`` and ``fbc_100`` were not signed off again, because no
input of theirs changed. The ECO's worst setup endpoint of its own cone,
``u_enc.u_rc.step[1]``, has +0.363 ns in the script's analysis against
+0.379 ns before, and the revision's worst path stays the base's
(``u_dec.u_unpacker.window[68]``, +0.462 ns). Still open: the placement rule
is judged on this one change, and the step paths now meet the repair's
margin only after its second round.
