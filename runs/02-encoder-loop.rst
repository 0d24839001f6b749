Encoder loop timing
===================

The first encoder RTL matched the model on every base case, but its trial
synthesis at ss_100C_1v60 (5% derate, 0.37 ns uncertainty, no scan, wires
estimated) missed the 12.2 ns clock:

::

   u_group.store_residual -> u_group.group_bits   -1.08 ns   (group size, t0)
   l_sum_left -> u_group.store_residual           -1.06 ns   (prediction loop)

The loop still ran the blend, the median, a full subtract for the residual and
the late candidate select in series, and the group size was summed after the
last residual.

Fix, with the cycle behaviour unchanged (per-cycle traces of the west port,
the buffers, descriptors and steps were identical in 76 runs):

- the three median candidates go straight to their reconstruction and
  residual, and compares against the late left sample pick one at the end;
- the blend clamp flags for all eight steps are registered a stage early, so
  the step that has just arrived only selects;
- sizes are kept as thermometers, so the group size needs ORs and one add;
- the colour transform is one sum per output.

.. list-table::
   :header-rows: 1

   * - Encoder trial synthesis
     - Worst slack (ns)
     - Cells
   * - before
     - -1.43
     - 13,360
   * - after
     - +1.34
     - 13,987

Both rows use the same constraints and the synthesis settings that make its
estimate count the 5% derate and aim at 85% of the period. The figures come
from synthesis alone; placed timing is in the next records.
