Gating comparison against the RTL with its gates open
=====================================================

``make gating-trace`` compared the freeze with release 1.1 and failed eleven
of twelve runs at the north write port, because the restructured writer
presents the same beats in other cycles. That is a change of function that
the interface allows, and the bench passes it. What the comparison must
show is that no gate takes away an edge at which a register would load a
new value, so we changed its reference to the working RTL with its gates
open. The comparison now needs no commit from history.

Reference
---------

The script copies the RTL into the build folder and replaces
``fbc_clock_gate`` with a wrapper of the same ports that passes ``clk``
whatever its enable. Three kinds of gate are the only load enable of their
flops and stay closed as in the design:

- the 21 ``fbc_regs_bank`` gates, whose banks take ``d`` at every edge that
  they see
- ``u_enc.u_config_gate``, whose active configuration loads at every edge
- the 8 SRAM ``u_capture_gate`` instances, because the macro's read data is
  valid only in the cycle after a read

With no gate kept, the reference failed its bench in all twelve runs, ten
of them first on a frame-memory access outside both frame buffers:

.. code-block:: text

   test=workload,seed=1: reference BENCH FAIL, ran to 47683 ns, 40 errors, first: north: read at 000011 outside both frame buffers

The other 21 gates are open in the reference: both pipeline gates, the
requester, the writer, the decoder's header copy and the 16 SRAM port
gates. The design is elaborated once for the register list of both sides.

Result
------

We ran it on RTL and bench identical to 5217d87, at 12.2 ns. Every run
passed its bench on both sides.

.. code-block:: text

   gating-trace: registers compared: 761 (7203 bits), 713 on clk and 48 on apb_pclk, two-state, from zero at time 0
   test=workload,seed=1:   u_enc.u_group.midpoint_bits[0]: first at 189100 ps, clk edge 15, 3252 edges (1d in the reference, 00 in the design)
   gating-trace: 12 passed, 0 failed, 46 s, two-state simulation

No port differed in any run. The only registers that differed are
``u_enc.u_group.midpoint_bits`` and ``mode_mask`` (three each), in all
twelve runs, from each reset until the first pixel. The pipeline gate's
trail passes one edge after reset, at which the first stage of the
predicted size leaves its reset value, and then closes, so the second stage
keeps its reset value. It is loaded again before the first decision. These
six registers are the whole list of expected differences.

.. list-table::
   :header-rows: 1

   * - Reference
     - Runs passed
     - Port differences
     - Listed entries
   * - release 1.1 (e85d49a)
     - 1 of 12
     - ``fm_wr_*`` in 11 runs
     - 63
   * - working RTL, gates open
     - 12 of 12
     - none
     - 2 (six registers)

Seen to fail
------------

Three scratch cases, each run on all twelve runs:

.. list-table::
   :header-rows: 1

   * - Change
     - Comparison
     - Bench
   * - ``request_taken_q`` removed from ``u_fm_rd``'s gate enable
     - fails 11 runs, first at ``u_fm_rd.outstanding`` (edge 3132 in
       ``workload``)
     - fails 11 runs
   * - ``wr_frame_done`` removed from ``u_fm_wr``'s gate enable
     - fails 10 runs at ``u_fm_wr.wr_frame_done`` and the register file's
       status transfers, no port
     - passes all 12
   * - ``mode_mask`` entry removed from the list
     - fails 12 runs on the three ``mode_mask`` registers
     - passes all 12

.. code-block:: text

   test=workload,seed=1:   u_fm_wr.wr_frame_done: first at 229732100 ps, clk edge 18830, at least 5027 edges (0 in the reference, 1 in the design; 54 windows of 1024 edges differ, 6 dumped): NOT LISTED
   gating-trace: 2 passed, 10 failed, 46 s, two-state simulation

Not checked
-----------

- The kept gates are not compared against an open clock. The bench checks
  their function, and ``make gate-rule`` their enables.
- The run is at 12.2 ns only. The 100 MHz grade has the same RTL, bench
  and runs, and was not run at 10.0 ns.
- The simulation is two-state from zero and sees nothing between edges.
- The writer's beat timing against release 1.1 is no longer compared. The
  bench checks the beats' addresses, data and order.
