Spare mix sized from the trial
==============================

The spare-cell trial (``runs/12-spare-trial.rst``) showed that the 19-cell
groups hold the step increment's logic and flops within 300 um, but at the
edge (292.8 um worst), and that 14 of its 57 repair buffers found no spare
buffer in reach and its 7 antenna diodes had no spare kind at all. We made
the trial count those as failures, sized the mix and the groups from its
figures, and built the base and the step ECO again on this branch's base
(the 82 MHz constraints of d967cd8).

Changes
-------

- ``checks/spare_trial.py`` fails (exit 1, a ``SHORT`` line) when any cell
  of the change finds no free spare of its kind within the reach, buffers
  and diodes included. A diode takes a spare ``diode_2``. The table gained
  ``a32oi``, ``o32ai``, ``maj3``, ``nand2b`` and ``clkinv``, which the ECO
  met on the later bases, each checked against the library function.
- Groups of 26 cells in place of 19: a second ``or2_1``, ``a21oi_1`` and
  ``o21ai_0``, four ``buf_2`` beside the ``buf_8`` in place of one, and a
  ``diode_2``. The specification derives the counts from the most that one
  rate control asked for of each kind.
- Six groups beside each rate control (``SPARE_SITES``,
  ``SPARE_SITE_GROUPS``), placed before the grid, within 60 um of the
  centre of the unit's registers.
- Each spare tie is placed between the group's ``diode_2`` and a
  ``nand2_1``, a free site away on each side (see below).

A fault on the way
------------------

The first build with site groups failed in the ECO's own spare check::

   FAULT spares: eco_cell_74 abuts spare_g010_conb_0
   Error: eco.tcl, 1295 spares: after the ECO, 1 faults

The ECO legalizes its new cells inside the rate control's area without the
``conb_1`` placement padding that the base flow sets, and the site groups put
spare ties into that area. Before, no spare tie happened to lie where the ECO
placed a cell. The tie is now placed as one block with two cells of its own
group, each a free site away, so that only fill fits beside it. The ECO
script should also set the padding before it legalizes, for the design's own
ties (review row P12).

Results
-------

Trial on the base before the change (19-cell groups) and after (26-cell
groups). The ECO is rebuilt on each base, so its cells differ:

.. code-block:: text

   before:
   spare trial: 128 cells added by the ECO (fill left out) and 3 removed, 2394 spare cells in the start layout, reach 300 um
   spare trial: logic near u_dec.u_rc: 47 cells as 70 spare cells, worst 293.7 um
   spare trial: logic near u_enc.u_rc: 45 cells as 64 spare cells, worst 297.9 um
   spare trial: logic: 92 cells as 134 spare cells (...), nearest-free distance mean 172.6 um, worst 297.9 um
   spare trial: buffer: 34 cells as 34 spare cells (buf 34), nearest-free distance mean 163.9 um, worst 274.6 um
   spare trial: diode: no cells added
   SPARE TRIAL PASS: the change with its repair buffers and diodes fits the spares within 300 um

   after:
   spare trial: 164 cells added by the ECO (fill left out) and 3 removed, 2990 spare cells in the start layout, reach 300 um
   spare trial: logic near u_dec.u_rc: 51 cells as 74 spare cells, worst 109.9 um
   spare trial: logic near u_enc.u_rc: 53 cells as 72 spare cells, worst 187.1 um
   spare trial: logic: 104 cells as 146 spare cells (...), nearest-free distance mean 80.8 um, worst 187.1 um
   spare trial: flop: 2 cells as 2 spare cells (sdfrtp 2), nearest-free distance mean 52.0 um, worst 87.1 um
   spare trial: buffer: 58 cells as 58 spare cells (buf 58), nearest-free distance mean 45.0 um, worst 106.1 um
   spare trial: diode: no cells added
   SPARE TRIAL PASS: the change with its repair buffers and diodes fits the spares within 300 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Groups (sites, grid, beside short registers)
     - 126 (0, 46, 80)
     - 115 (12, 46, 57)
   * - Spare cells, area
     - 2,394, 17,342 um2
     - 2,990, 19,713 um2
   * - Share of cell area, of core
     - 3.71%, 0.35%
     - 4.22%, 0.40%
   * - Fewest spares within 300 um of a register
     - 6 flops, 102 gates
     - 5 flops, 115 gates, 5 diodes
   * - Utilization after the clock tree
     - 49% (2,401,658 um2)
     - 49% (2,402,181 um2)
   * - Routed base, setup / hold (flow)
     - +0.34 / +0.11 ns
     - +0.48 / +0.11 ns
   * - Global route
     - 77 edges over adjusted capacity, all with free tracks
     - 85 edges over adjusted capacity, all with free tracks
   * - Step ECO
     - 128 added, 0 moved, 3 removed, +0.28 ns
     - 164 added, 0 moved, 3 removed, +0.29 ns
   * - Trial, worst logic / buffer
     - 297.9 / 274.6 um
     - 187.1 / 106.1 um

Detailed routing ended with no violations on both bases and the antenna
check of the route found none. ``make check_floorplan`` passes on the new
base. The ECO's cell count rose with the base's repairs (70 against 34
cells from its repairs), well inside the 300-cell limit.

Seen to fail
------------

- The layout of release 1.4 (19-cell groups, no diodes): exit 1 with
  ``buffer: SHORT within 300 um: buf 14`` and ``diode: SHORT within
  300 um: diode 7``.
- The new base with every spare buffer taken out of both DEFs: exit 1,
  ``buffer: SHORT within 300 um: buf 58``, the logic still fitting.
- The new ECO has no diodes, so a copy of its DEF was given seven
  ``diode_2`` on the places of seven of its gates, as the release 1.4 ECO
  had. With the spare diodes: PASS, worst diode 148.1 um from 7 groups.
  With every spare diode taken out of both DEFs: exit 1, ``diode: SHORT
  within 300 um: diode 7``.

Not run: a full sign-off of either revision on the new base, the fix
revisions on the new base, a fix built from spare buffers or diodes, and
the ECO's repairs on a base whose site groups stand outside the rate
controls' areas.
