Verification of the release 1.5 freeze
======================================

The RTL freeze candidate 5217d87 restructures the requester, the writer, the
unpacker, the parser and the encoder's group unit and step select for the
100 MHz grade, and gates the handshake outputs with the reset pins. We ran
the sign-off's function checks at both grades, the project's simulations,
the unit benches and the equivalence of both placed netlists on it. The
verification notes (Restructured RTL) keep the verdicts. This record keeps
what the comparison with release 1.1 showed and what was changed for it.

Function checks
---------------

Both grades pass design, bench, coverage and mutants:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  mutants      2 of 2 items passed, 393 s
         note: survivor 14 (all): rtl/fbc_sram_256x32.sv:55: u_dec.u_rate_s0.wr_en stuck at 1 in '~wr_en', in the logic of u_dec.u_rate_s0.macro_rd_data
         note: survivor 91 (control): rtl/fbc_fm_wr.sv:391: u_fm_wr.out_last_header inverted in 'if (can_load) begin', in the logic of u_fm_wr.out_last_header

.. list-table::
   :header-rows: 1

   * - Grade
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``fbc`` (12.2 ns)
     - 99.18 %
     - 98.44 %
     - 29 of 30
     - 19 of 20
   * - ``fbc_100`` (10.0 ns)
     - 99.08 %
     - 98.32 %
     - 29 of 30
     - 19 of 20

Survivor 91 lets the framer admit pixels from the first header beat taken
instead of the last. The encoder unit bench now checks that the framer
admits nothing from the pop of a header until the frame memory takes its
last beat, found by address. On the freeze it passes every case it passed
before. With the mutant applied by hand, 10 of its 12 cases fail on that
check. Survivor 14 writes the decoder's slice-0 rate buffer in reset and in
the cycle after each burst. The decoder path bench passes with it at window
96 on all five cases. A monitor added to a scratch copy of that bench
counted 59 extra writes in ``workload``, 29 of them into a full buffer, and
printed the first three:

.. code-block:: text

   spurious at full: cycle 286 addr 0 data 100c4851 base0 0 slice 0 read_word 14 fill0 256
   spurious at full: cycle 3726 addr 120 data 319ccc11 base0 120 slice 0 read_word 10 fill0 256
   spurious at full: cycle 4826 addr 240 data 001e0070 base0 240 slice 0 read_word 10 fill0 256

Each lands on the first word of the slot that the unpacker is reading, after
it was read, so it stays unanswered.

The placed netlists of both grades are equivalent to the RTL, and the
enable rule, the four-state run and the model tests pass. The register file
unit bench fails 670 to 3,247 checks a seed, with the same counts on release
1.4, and the scanout unit bench no longer built since ``buf_state`` was added
in release 1.2. It now declares the port and passes.

Comparison with release 1.1
---------------------------

The first run of ``make gating-trace`` on the freeze failed all twelve runs.
Every run differed in registers of the restructured units, and eleven also
at the north write port:

.. code-block:: text

   test=workload,seed=1: 96 signals differ, 10 listed and 86 not
   test=scanout,seed=7: 18 signals differ, 9 listed and 9 not
   test=reset_sweep,seed=11: 94 signals differ, 23 listed and 71 not
   test=workload,seed=1:   port:fm_wr_addr: first at 46170900 ps, clk edge 3784, 16694 edges (001408 in the reference, 001407 in the design): NOT LISTED

We read the first differences of each run, before any input from the bench
differs, and sorted them by cause:

- The group unit's slots load at every pipeline edge, its predicted sizes
  come from the group's registered step, and ``midpoint_bits`` is a second
  stage. The parser's ``x_field[1]`` comes from the window shifted by the
  first length, which equals the unpacker's field whenever it is used. The
  requester counts a taken request a cycle late, and its sequence runs one
  request ahead while a request waits in the queue. The writer builds the
  slot address over nine cycles and forms beats into the held register.
  These registers are now listed, each with its cause.
- The writer's new schedule reaches the port. After each header one cycle
  passes without a beat (``001407`` held with ``fm_wr_valid`` at 0 where
  release 1.1 shows ``001408``), and after a stall beats resume a cycle
  earlier. Addresses, data and order are unchanged, and the bench passes.
  The frame completes a few cycles earlier or later, which moves the
  scanout's buffer flags, the ``BUFFERS`` status transfers and the encoder's
  rate-buffer reads. None of this is listed, since ports are compared as
  before.
- In eight runs the bench answers the new write timing, and its inputs
  (``fm_rd_data``, ``pix_out_line_start``, ``apb_*``) differ from then on,
  so later differences compare different stimulus.

The reset gating of the handshake outputs shows at no port, because the
resets take effect without delay in simulation.

.. list-table::
   :header-rows: 1

   * - Run
     - Before: listed, not listed
     - After: listed, not listed
   * - ``workload``
     - 10, 86
     - 75, 21
   * - ``scanout``
     - 9, 9
     - 18, 0
   * - ``reset_sweep``
     - 23, 71
     - 81, 13
   * - other nine runs
     - 10 to 15, 382 to 658
     - 80 to 87, 311 to 586

Every entry matches a difference in some run. ``scanout`` passes and the
eleven others still fail on ``fm_wr_*``, so ``make gating-trace`` fails.

Gates behind restructured registers
-----------------------------------

To test that no register behind ``u_fm_rd.u_gate`` or ``u_fm_wr.u_gate``
misses an edge at which it would load, we committed the freeze with both
gates' test enables tied to 1 in a scratch clone and ran the comparison
script with that commit as reference, the unchanged freeze as design and
an empty list:

.. code-block:: text

   gating-trace: registers compared: 761 (7203 bits), 713 on clk and 48 on apb_pclk, two-state, from zero at time 0
   gating-trace: 12 passed, 0 failed, 28 s, two-state simulation

The same run with the encoder's and decoder's pipeline gates held open
differed only in ``u_enc.u_group.midpoint_bits`` and ``mode_mask``, which
keep their reset values after a reset until the first pixel opens the gate.
No port differed. Holding every gate open fails the bench, because the SRAM
wrappers' gated clocks are the only load enables of their capture flops.

Open
----

- The north write port's beat timing against release 1.1 (eleven runs), and
  with it the frame completion, buffer flags, status transfers and encoder
  rate-buffer reads, are neither listed nor changed.
- Survivor 14 has no answering test.
- The register file unit bench fails, as on release 1.4.
- The comparison with gates held open is not a make target. It was run from
  a scratch clone and commit.
