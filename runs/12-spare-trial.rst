Spare-cell trial of a step-sized change
=======================================

The specification sizes the spare groups so that a change the size of the
step increment fits within 300 um of a unit's registers. Until now that
rested on the step increment's cell count, not on a trial. ``make
eco-spare-trial`` (``checks/spare_trial.py``) now takes the cells that the
step ECO itself added to the routed base and asks whether the spare cells of
the base could have supplied them:

- the added cells are the ECO's final DEF against its start DEF, fill left
  out;
- each is rewritten as cells of the spare mix by a fixed table (an
  ``a22oi`` as ``a21oi(A1, A2, and2(B1, B2))``, an ``or4`` as
  ``nand2(nor2, nor2)`` and so on). Every row met, and every spare master,
  is checked against the function in the kit's typical Liberty on every
  input value;
- each spare cell that the change needs takes the nearest free spare of
  its kind, measured centre to centre from the place where the ECO put the
  cell it stands for. The logic and flops of the change go first, then its
  repair buffers, and within each the cell with the fewest free spares in
  reach goes first.

It is a trial of mix and reach only. Nothing is placed, connected, routed
or timed. The distances are from the ECO's own cell positions, which its
placement chose next to their loads.

Result
------

The layout of the release run of 672e6f5 (``build/eco``, the same DEFs
byte for byte as the working build):

.. code-block:: text

   spare trial: 39 masters checked against the library function on every input value
   spare trial: 162 cells added by the ECO (fill left out) and 3 removed, 2280 spare cells in the start layout, reach 300 um
   spare trial: logic near u_dec.u_rc: 50 cells as 70 spare cells, worst 292.8 um
   spare trial: logic near u_enc.u_rc: 46 cells as 72 spare cells, worst 257.1 um
   spare trial: logic: 96 cells as 142 spare cells (a21o 1, a21oi 21, and2 13, inv 10, nand2 23, nand3 9, nor2 22, nor3 4, o21ai 20, or2 19), nearest-free distance mean 169.6 um, worst 292.8 um
   spare trial: logic: spares from 23 groups
   spare trial: flop: 2 cells as 2 spare cells (sdfrtp 2), nearest-free distance mean 91.9 um, worst 97.0 um
   spare trial: buffer: 57 cells as 57 spare cells (buf 57), nearest-free distance mean 166.2 um, worst 298.7 um
   spare trial: buffer: SHORT within 300 um: buf 14
   spare trial: without a spare counterpart: diode 7
   SPARE TRIAL PASS: the change proper (logic and flops) fits the spares within 300 um; its repair buffers and diodes are reported above

What it shows:

- The change proper fits: the 96 logic cells and 2 flops of the two rate
  controls become 142 spare gates and 2 spare flops, and every one finds a
  free spare of its kind within 300 um. The fit is at the edge: the worst
  gate is 292.8 um from its place and the mean is 169.6 um, drawn from 23
  groups. About 70 spare gates a unit is two thirds of the 100 that the
  reach rule guarantees, but the rule counts every kind, and the change
  needs ``a21oi``, ``o21ai`` and ``or2``, of which a group holds one each.
- The ECO's repairs do not fit: 14 of its 57 buffers find no spare buffer
  within 300 um (a group holds two), and its 7 antenna diodes have no
  spare at all. A metal-only change would need its antenna faults fixed by
  layer changes, and wires of up to 300 um from the spares would change the
  very timing that those buffers were added for.
- The rewrite costs 46 cells: a change made from spares takes half as many
  cells again as the same change synthesized freely.

The specification's sentence on the step increment said that it took
"about 100 cells in each of the two rate controls"; it took 46 and 50 logic
cells, 2 flops, and 57 buffers and 7 diodes from its repairs. The
specification now gives these figures.

Seen to fail
------------

- ``--radius 150``: FAIL, exit 1, with 81 logic spare cells short (31 near
  ``u_dec.u_rc``, 50 near ``u_enc.u_rc``).
- A start DEF with every spare line taken out: exit 2, "the start layout
  has no spare cells".
- An ECO DEF with ``o21ai_0`` swapped for ``o2111ai_1``, which the table
  does not hold: exit 2, "no entry for sky130_fd_sc_hd__o2111ai_1".
- A table row with two inputs swapped (``a21oi(A1, B1, and2(A2, B2))`` for
  ``a22oi``): exit 2, "is not ... the table is wrong"; and a wrong
  ``nand2`` model, caught on ``a22o``.

Not run: a build of the change from spares (placement of nothing, but
connection, routing and timing), and any choice of spares by timing rather
than by distance.
