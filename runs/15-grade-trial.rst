Trial of the 100 MHz grade
==========================

The release 1.4 RTL (commit d967cd8) was synthesized and laid out at a
10.0 ns core period with the grade's constraints (``constraints/fbc_100.sdc``:
the grade's port budgets, 0.37 ns setup uncertainty, 5 % OCV, and the
duty-cycle margin of 0.50 ns between opposite edges of ``clk``, which the
flow's constraints now carry as sign-off's do). Everything else was the
82 MHz grade's flow and settings, with 8 threads:
``make BUILD=... SDC_FILE=constraints/fbc_100.sdc route``, and a second
placement with ``PLACE_REPAIR_TIMING=0`` to see the paths before repair.

Slack by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner)
     - Worst setup (ns)
     - Worst hold (ns)
     - Cells, area
   * - synthesis, its own estimate
     - -2.46
     -
     - 2,276,026 um2 with macros
   * - placement, no timing repair
     - -0.075 (TNS -0.91)
     - +0.05
     - 450,532 um2 of cells
   * - placement, with repair (10,299 cells upsized)
     - +0.18
     - +0.05
     - 461,449 um2 of cells, 48 %
   * - clock tree, before / after repair
     - -0.64 / +0.14
     - -0.10 / +0.10
     -
   * - routed, before / after repair
     - -0.10 / +0.03
     - +0.08 / +0.10
     - 50.1 %

The placed timing is already within 5 % of the period, and the routed
layout has no overflow (107 edges over the adjusted capacity, all with free
tracks) and no DRC or antenna fault. The margin is thin against sign-off's
+0.10 ns, and it rests on the repair's upsizing, which costs power.

Path classes
------------

Worst slack by endpoint register at placement (estimated wires, ideal
clock), from a full endpoint report of both placements:

.. code-block:: text

   no repair  repair  ends  class
    -0.075    0.284   384  u_dec.u_unpacker.window[*]
    -0.064    0.178   450  u_dec.u_parser.param[*]
    -0.057    0.318    48  u_fm_rd.room[*][*]
     0.002    0.282   297  u_enc.u_group.store_residual[*]
     0.005    0.253     9  u_dec.u_unpacker.queue_count[*]
     0.021    0.599    81  u_dec.u_recon.recon[*]
     0.051    0.465    21  u_enc.u_group.group_bits[*]
     0.071    0.424   117  u_dec.u_recon.s3_k[*]
     0.083    0.293   234  u_enc.u_group.store_recon[*]
     0.093    0.309    27  u_enc.u_predict_cg.left_normal[*]
     0.211    0.370   192  u_fm_wr.fm_wr_data[*]
     0.228    0.591    72  u_fm_wr.beat_addr[*]
     1.966    1.675    96  u_enc.u_rate_s1.rd_data[*]   (worst SRAM read path)

After the clock tree the worst were ``u_fm_wr.fm_wr_data`` and
``u_enc.u_group.store_residual``, and at routing ``u_dec.u_unpacker.window``
and ``u_dec.u_parser.param``. The specification's Speed grades section
lists the change planned for each class.

Bench at 10.0 ns
----------------

The locked bench at ``+period_ns=10.0`` (``signoff run signoff/fbc_100.toml
--only lock,design,bench``) passed ten of its twelve runs on this RTL. The
sustained rate was 90.29 Mpixel/s and the scanout latency 4 cycles. Two
runs failed:

.. code-block:: text

   fail run/test=reset_apb,seed=9: [696179.7 ns] BENCH ERROR: apb: pready while the APB domain is in reset
   fail run/test=reset_sweep,seed=11: [141715.0 ns] BENCH ERROR: core port active in core reset (at a clock edge): pix_in_ready 1 fm_rd_data_ready 1 ...

Both runs pass at 12.2 ns. Their cause is taken up with the new freeze.

Not checked
-----------

Nothing of this trial went through sign-off. Power was not measured.
