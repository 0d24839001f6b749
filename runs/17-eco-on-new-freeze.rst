Step ECO and metal fixes on the new freeze
==========================================

The four 82 MHz revisions were rebuilt on the restructured RTL: ``make
final`` for the base, then the step ECO, then both metal fixes, each in one
build folder with the flow's eight threads. The ECO patches
(``eco/fbc_rc.patch``, ``eco/tb.patch``) and the fix patches apply to the
new RTL unchanged, the fix path with ``--fuzz=0``. The base routed with
+0.63 ns setup and +0.11 ns hold in the layout tool, and its final stage
placed 111 spare groups (2,886 cells, 3.93% of the cell area).

ECO repair and the spare trial
------------------------------

The first ECO run closed in one repair round, with 259 cells added, 8
moved and 21 removed (267 against the limit of 300). Of the 140 repair
cells, 36 were inverters and 3 clock inverters that the timing repair had
inserted in pairs. ``make eco-spare-trial`` first stopped on two masters
of the new synthesis that its table lacked (``o2bb2ai``, ``o2111ai``),
which now have entries, and then failed on the inverters:

.. code-block:: text

   spare trial: logic near u_enc.u_rc: 105 cells as 150 spare cells, worst 292.2 um, 4 short
   spare trial: logic: SHORT within 300 um: inv 4
   SPARE TRIAL FAIL: the change with its repair buffers and diodes does not fit the spares within 300 um

A group holds two inverters against five buffers, so the ECO's repairs
now buffer with buffers only (inverters are dont_use while they run). The
same patched netlist on the same base then needed 25 cells fewer, moved
no base cell, and gained setup at the ECO's endpoints.

.. list-table::
   :header-rows: 1

   * - Step ECO on the new freeze
     - Inverters allowed
     - Buffers only
   * - Cells added (flops, by the repairs)
     - 259 (2, 140)
     - 234 (2, 115)
   * - Cells moved, removed
     - 8, 21
     - 0, 21
   * - Cells changed, sign-off count (at most 300)
     - 267
     - 234
   * - Worst setup at an ECO endpoint, layout tool
     - +0.484 ns (``u_enc.u_rc.step[0]``)
     - +0.729 ns (``u_enc.u_rc.step[0]``)
   * - Worst setup and hold of the revision, layout tool
     - +0.48 ns, +0.06 ns
     - +0.54 ns, +0.06 ns
   * - Setup and hold, sign-off ``slack``
     - +0.695 ns, +0.057 ns
     - +0.694 ns, +0.057 ns
   * - Spare trial
     - FAIL, 4 inverters short
     - PASS, worst buffer 297.0 um, worst gate 280.5 um

The 8 moved cells were base cells at the west edge of ``u_enc.u_rc``'s
area, shifted one or two sites. A run of the earlier script without the
ties' padding moved the same 8, so the padding added for review row P12
did not cause them, and the layout tool's wiring check found no fault.

Slew of the metal fix
---------------------

On the release 1.4 base both fix revisions failed ``electrical`` at ss on
``u_regs.wdata_q[14]`` (1.117 ns at ``spare_g119_nand2_1/B``). The NAND of
the clear was aimed at the midpoint between the write data register and
the status flop. The status flop is chosen near ``prdata_q[14]`` for its
clock leaf, far from the write data register at the south edge (1540,
35) um, so the NAND nearest the midpoint lay at (1438, 496) um, 460 um
from the register, whose flop output drove that whole branch.

- The NAND is now aimed at the drivers of its two inputs, both nets of the
  base, so those nets gain a short branch only.
- After routing, the fix's nets are extracted at ss. A net that gained
  pins and sees more than 0.6 ns has the fix's pins moved behind the free
  spare buffer nearest its driver, and the touched nets are routed again.
- The fix stops if it adds a slew violation at either corner.

On the new base the registers lie close together, and only
``core_reset_seen`` (a ``nor2_1`` driving the ``a21o`` at the status flop,
0.787 ns) took a repeater, ``spare_g095_buf_1``. The worst touched net is
then 0.518 ns (``_03409_``) on both fix revisions, and the layer comparison
shows no cell changed and met4, via3, met5 and via4 unchanged. A trial
with the threshold at 0.25 ns put 15 repeaters in and stopped, as it
should, on a net with met4 wiring that would have had to lose a pin.

.. list-table::
   :header-rows: 1

   * - Sign-off ``electrical``, ss_100C_1v60
     - Release 1.4 base
     - New freeze
   * - ``fbc_fix``
     - fail, 4 pins over, worst 1.117 ns
     - pass, 0 pins over, worst 0.576 ns (an SRAM address pin)
   * - ``fbc_eco_fix``
     - fail, 4 pins over, worst 1.131 ns
     - pass, 0 pins over, worst 0.576 ns (an SRAM address pin)

Checks
------

On the final ECO (buffers only): ``make eco-layout``, ``eco-frozen``,
``eco-flag-proof``, both ``eco-equivalence`` jobs, ``eco-scan-sim`` (8
chains), ``eco-fourstate`` and ``eco-spare-trial`` pass, and ``signoff
run signoff/fbc_eco.toml --only
design,bench,equiv,rtl,frozen,slack,electrical,goals`` passes the first
seven and, in ``goals``, ``eco_cells_changed`` (234, at most 300).
``make fix-layout`` and ``eco-fix-layout`` pass with their layer
comparison, as do ``fix-reset-window`` and ``eco-fix-reset-window`` (161
offsets each, with the counts of ``runs/13-core-reset-window.rst``), the
shift simulation of both fix netlists (chain 7 of 437 flops) and the
four-state run of both fix sources. ``signoff run signoff/fbc_fix.toml
--only design,bench,equiv,rtl,frozen,slack,electrical`` passes all seven
checks (setup +0.696 ns, hold +0.057 ns), and so does the same run for
``fbc_eco_fix`` (setup +0.694 ns, hold +0.057 ns).

Not run: the whole sign-off of any revision, the netlist simulations,
coverage, mutants, DRC, LVS, antennas and IR drop from the sign-off, the
views and the GDS. The ``goals`` check of the partial ECO run reports an
error for ``die_area_um2``, which only the checks left out measure.
