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
release 1.5 candidate run (below).
