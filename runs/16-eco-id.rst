ID of the step ECO
==================

Review row P10: ``fbc`` and ``fbc_eco`` read the same ``ID``, so software
could not tell which rate control it drives. ``eco/fbc_rc.patch`` now also
sets the revision byte of ``ID`` to 2. The fix revisions set bit 4 in the
read data of ``ID`` (``eco/core_reset.patch``) instead of rewriting the
constant, so one patch gives 0x46424311 on the base and 0x46424312 on the
ECO revision. ``flow/metal_fix.tcl`` already builds that bit from spares, as
an OR of the ``ID`` read into ``prdata_q[4]``, so it is unchanged. The
bench patches expect each revision's value, the fix revisions' through a
small patch each (``eco/tb_fix_id.patch``, ``eco/tb_eco_fix_id.patch``).

Synthesis of the patched RTL changes the data inputs of ``step[2:0]`` in
both rate controls, as before, and those of ``u_regs.prdata_q[0]`` and
``[1]``. The ECO script compared the registers of the two rate controls
only, so it now compares the register file too, as an instance without ECO
rows. Its proofs grew from 367 to 2,080, and their time from 30 s to 42 s.

First run
---------

The register file's area was the box of its two changed flops, widened by
25 um. The flops lie 650 um apart (``prdata_q[0]`` beside the south pins,
``prdata_q[1]`` with the other read-data flops), and the new cells were
drawn to their loads, far from the read multiplexer whose nets they read.
After three repair rounds base cells there still drove too slow an edge,
and the script stopped:

.. code-block:: text

   eco: u_regs area x 1450.7 to 1545.8, y 13.08 to 713.16 um
   _30162_/Y                               1.00    1.44   -0.44 (VIOLATED)
   _30953_/Y                               1.00    1.34   -0.34 (VIOLATED)
   _30174_/Y                               1.00    1.05   -0.05 (VIOLATED)
   eco: 21 slew, capacitance and fanout violations

The drivers (a nor2_1, an o2bb2ai_1, a nor2_2 and a nand2_1 near x 1265,
y 815 um) lie outside that box. A repair buffer placed beside them was
pulled back into the box, or handed to ``u_enc.u_rc`` as the nearest
instance and moved into its area.

Fix
---

- The area of an instance without ECO rows also spans the old cone of each
  changed pin, down to registers and ports.
- Its new cells are drawn to the drivers of their inputs as well as to
  their loads, so a chain spreads between the old cone and the flop.
- A repair cell belongs to the instance whose area holds it, and only
  otherwise to the nearest one.

Result
------

The second run closed in two repair rounds. The before column is the
previous patch and script on the same base (``make final`` of d967cd8),
counted by the script.

.. list-table::
   :header-rows: 1

   * - ECO on the current base
     - Before
     - After
   * - Cells added, sign-off count
     - not run
     - 164 (release 1.4: 155)
   * - Cells added, script count
     - 128
     - 164, 31 of them in ``u_regs``
   * - Cells moved, removed
     - 0, 3
     - 0, 18
   * - Worst setup at an ECO endpoint, layout tool, slow corner
     - +0.429 ns (``u_enc.u_rc.step[0]``)
     - +0.210 ns (``u_enc.u_rc.step[0]``)
   * - Worst hold at an ECO endpoint
     - +0.237 ns
     - +0.229 ns

The sign-off's own timing puts the worst setup of the whole revision at
+0.388 ns, so the layout tool's figure above is the more pessimistic. The
setup loss is not in the register file. The patched synthesis differs
from the earlier one throughout (33,617 cells against 33,706), and the rate
controls' new cones with it. The repair aims at 0.4 ns and stops short on
held base cells, as before.

Checks on this build: ``make eco-equivalence`` (both jobs), ``make
eco-frozen`` and ``make eco-flag-proof`` pass. ``signoff run
signoff/fbc_eco.toml`` passes ``design`` and ``bench`` (all twelve runs),
``equiv``, ``rtl``, ``frozen``, ``goals`` for ``eco_cells_changed``,
``slack`` (setup +0.388 ns, hold +0.057 ns over all modes and corners) and
``electrical``.
With the RTL's ``ID`` left at 0x46424301 under the new bench patch, run
``reset_apb`` fails with three errors, the first ``apb: ID reads 46424301
in the first access after APB reset``. Both fix revisions pass ``design``,
``bench``, ``equiv``, ``rtl`` and ``frozen``, and their layer comparison
shows no cell changed and met4, via3, met5 and via4 unchanged. ``make
fix-reset-window`` and ``make eco-fix-reset-window``, whose bench now reads
``ID_VALUE``, pass with the counts of ``runs/13-core-reset-window.rst``.
The shift simulation passes on all eight chains of the ECO and both fix
netlists, and the four-state simulation on the RTL of all three revisions.

The fix revisions pass ``slack`` (setup +0.498 ns and +0.388 ns, hold
+0.058 ns and +0.057 ns) but fail ``electrical``, each with four pins over
the slew limit at the slow corner:

.. code-block:: text

   fbc_fix      fail slew/func/ss_100C_1v60: 4 pins over; worst spare_g119_nand2_1/B 1.117 ns (at most 1), rebuffer508/A 1.115 ns (at most 1)
   fbc_eco_fix  fail slew/func/ss_100C_1v60: 4 pins over; worst spare_g119_nand2_1/B 1.131 ns (at most 1), rebuffer508/A 1.128 ns (at most 1)

The net is ``u_regs.wdata_q[14]``, which the fix routes from its flop at
the south edge (x 1540, y 35 um) to the spare NAND of the clear at
(1438, 496) um. ``fbc_fix`` is built from the unchanged base by the
unchanged fix script, so this comes from the base of d967cd8, not from the
``ID`` change. It is not mended here.

Not run: the whole sign-off of any revision, the netlist simulations
(``gatesim``), coverage, mutants, the views, GDS, DRC and LVS.
