Lucknow-FBC specification
=========================

Lucknow-FBC is the panel-self-refresh codec of one 960x720 half of a cluster
display. While the host link is active the encoder codes every incoming frame
into the frame memory at 8 bits per pixel. While the link sleeps the decoder
reads the newest complete frame back and refreshes the panel half from it.
Encoder and decoder run at the same time, each at one pixel per ``clk``
cycle. The block is one flat level named ``fbc`` (``fbc_100`` in the
100 MHz grade) in sky130hd, with eight OpenRAM macros, and closes at the
slow corner in two speed grades, 82 MHz and 100 MHz.

This note is the plan of the block. Port and register behaviour is in
``interface.rst``, and the review of the plan in ``design_review.rst``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Used by
   * - ``clk``
     - 12.2 ns (82 MHz), 10.0 ns (100 MHz) in the 100 MHz grade
     - encoder, decoder, frame-memory ports, scanout, both ports of all
       eight macros
   * - ``apb_pclk``
     - 25 ns (40 MHz)
     - APB register file; asynchronous to ``clk``

- Mode ``func`` runs both clocks at their own periods. Mode ``shift`` runs
  both at 40 ns with ``scan_mode`` and ``scan_en`` at 1 and the resets held
  inactive.
- ``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Each
  asserts asynchronously and is released through a two-flop reset
  synchronizer of its own domain. With ``scan_mode`` at 1 the synchronizers
  are bypassed and the tester drives the resets directly.
- The configuration and status handshakes between the domains are cleared
  by either reset, but each side is cleared only on an edge of its own
  clock, except by its own domain's reset (Handshake resets, below). A reset
  of one domain alone therefore clears the handshake on both sides, and
  neither side waits for the other after it.
- Each reset must be held low for at least 50 ns, two ``apb_pclk`` periods,
  with both clocks running at their own periods (Handshake resets gives the
  count). A core reset is applied to the core's registers also with ``clk``
  stopped, but the core leaves it only at the second ``clk`` edge after
  ``rst_n`` rises. The first access after release is accepted in the third
  cycle of the reset domain's own clock, once its synchronizer has released;
  ``COMMIT`` is accepted only once both sides of the handshakes are up
  again.
- While a domain is in reset, no port of that domain accepts a transfer:
  ``pix_in_ready``, ``fm_rd_data_ready``, ``fm_wr_valid``,
  ``fm_rd_req_valid`` and ``pix_out_valid`` are 0 during core reset, and
  ``apb_pready`` is 0 during APB reset.
- The five core outputs are gated with ``rst_n``, so they fall with the pin
  itself. The port registers behind them are cleared through the reset
  synchronizer and the reset tree, which at ss takes up to 8.9 ns, most of
  a 10.0 ns period, and without the gate a neighbour could see a transfer
  offered or taken at a clock edge after the pin fell. The paths from
  ``rst_n`` to these outputs are bounded like the pin's other paths, by one
  core period less the port's budget. The APB response is not gated: a path
  from ``apb_presetn`` to it would have to meet the crossing bound less
  APB's 10 ns output budget, which leaves 2.2 ns at 82 MHz and nothing at
  100 MHz. It falls one reset-to-output delay after the APB domain's
  synchronizer clears, so at an ``apb_pclk`` edge that coincides with the
  fall of ``apb_presetn`` it still shows the value registered at the edge
  before.

Handshake resets
~~~~~~~~~~~~~~~~

Each side of the two handshakes has its own handshake reset:
``core_hs_rst_n`` in ``clk`` and ``apb_hs_rst_n`` in ``apb_pclk``. Up to
release 1.1 both were synchronizers of ``rst_n & apb_presetn``, so a reset of
one domain cleared the other domain's side asynchronously, at any point of
that domain's clock cycle (review row G4; a core reset alone did the same
to the APB side). From release 1.2 each side is cleared by its own domain's
reset at once, by the other domain's reset only on an edge of its own clock,
and comes up again only after it has seen the other side down:

- ``hs_open`` is an ``apb_pclk`` flop, cleared by the APB reset
  (``apb_rst_n``). It is 0 from an APB reset until the APB side has seen the
  core side down, and then 1. It is the APB domain's request that the core
  side of the handshakes run.
- ``u_core_hs_reset_sync`` is the reset-synchronizer wrapper, whose first
  flop takes a hold input that is 1 in the plain synchronizers. Its
  asynchronous clear is ``rst_n`` and its hold input ``hs_open & (core_live
  | ~apb_seen)``: two ``clk`` flops, ``meta`` and ``released``.
  ``core_hs_rst_n`` is ``released``, also called ``core_live``. A core reset
  clears it at once; an APB reset clears it at the second ``clk`` edge after
  ``hs_open`` falls, on a ``clk`` edge.
- ``u_apb_seen_sync`` is a two-flop ``clk`` synchronizer of ``apb_hs_up``
  (below) whose flops the core reset sets to 1. After a core reset the core
  side stays down until ``apb_seen`` has been 0, that is until the APB side
  has been cleared.
- ``u_core_live_sync`` is a two-flop ``apb_pclk`` synchronizer of
  ``core_live`` whose flops the APB reset sets to 1: ``core_seen``.
- ``hs_open`` rises at the first ``apb_pclk`` edge after ``core_seen`` is 0,
  and stays 1 until the next APB reset.
- ``apb_hs_rst_n`` is the ``apb_pclk`` flop ``apb_hs_up``, cleared by the APB
  reset and loaded with ``hs_open & core_seen``. A core reset clears it at
  the third or fourth ``apb_pclk`` edge after ``rst_n`` falls, on an
  ``apb_pclk`` edge.
- With ``scan_mode`` at 1 both handshake resets are ``rst_n & apb_presetn``,
  as every reset synchronizer is bypassed in scan mode. After scan, both
  resets must be applied before functional use, since the handshake flops
  hold shifted values.

The flops that clear an APB-side register asynchronously right after an
``apb_pclk`` edge (``apb_hs_up``) make that register change as if clocked,
one reset-to-output delay later, and the timing of that path is checked with
the rest of ``apb_pclk``.

Sequences, with both clocks running (bounds count one more edge for an input
that lands in a synchronizer's setup window):

- Core reset alone: the core side clears when ``rst_n`` falls, the APB side
  within four ``apb_pclk`` periods after that. The core leaves its reset at
  the second ``clk`` edge after ``rst_n`` rises, but the core side of the
  handshakes only after it has seen the APB side down: at most seven ``clk``
  periods after ``rst_n`` rises, or four ``clk`` periods after the APB side
  clears, whichever is later. ``COMMIT`` is accepted again at most 5
  ``apb_pclk`` periods after that. A ``COMMIT`` open at the reset is lost
  and ``BUSY`` reads 0; neither side ever meets the other's state from before
  the reset.
- APB reset alone: the APB side clears when ``apb_presetn`` falls, the core
  side at the second or third ``clk`` edge after that. Once the APB domain
  is out of reset, ``core_seen`` falls within three ``apb_pclk`` edges,
  ``hs_open`` rises at the next, the core side comes up at most three
  ``clk`` periods later, and ``COMMIT`` is accepted at most 5 ``apb_pclk``
  periods after that.
- Both resets: the sides clear when their resets fall, and come up as after
  an APB reset alone.
- Core clock stopped: a core reset still clears the core side at once, and
  the core side stays down until the clock runs. An APB reset while ``clk``
  is stopped clears the APB side; ``core_seen`` stays 1, so ``hs_open``
  stays 0 and ``COMMIT`` is refused until the clock runs and the core side
  has been cleared and come up again.

The configuration registers are cleared by the APB reset at once, but the
core hears of it only two or three ``clk`` edges later, and a copy that it
takes in that time can hold the reset values, or a mix of committed and
reset values if the reset fell inside the setup window of the taking edge.
The core therefore takes the copy again at the ``clk`` edge after its side is
cleared, if it took one at any of the three edges before. The registers then
hold their reset values, which are stable while the APB domain is in reset,
so the pending copy ends either as it was (the reset came before the core
saw the request), as committed (the reset came more than three edges after
the take), or at its reset values, whole. For at most three ``clk`` cycles
before that second take, a copy taken inside the reset's setup window can be
used as it was taken. With ``clk`` stopped across an APB reset, a take that
was due when the clock stopped happens at its first edge, with the registers
as they are then, and is taken again two edges later; software must not
write the configuration registers until a write of 0 to ``COMMIT`` answers
without ``PSLVERR`` (interface, Resets).

Minimum reset lengths, counting the added stages:

- ``rst_n``: 50 ns, two ``apb_pclk`` periods. ``core_live`` is 0 from the
  fall of ``rst_n`` until the core side has seen the APB side down, so for at
  least the reset's length plus one ``clk`` period, which
  ``u_core_live_sync`` samples surely in more than one ``apb_pclk`` period
  plus setup and hold. The core side cannot come up before the APB side has
  cleared, so no added length is needed for the order of the two sides.
- ``apb_presetn``: 50 ns. The core side does not depend on its length,
  because ``hs_open`` holds the request until the APB side has seen the core
  side down. 50 ns covers the asynchronous assertion of every APB flop and
  the APB domain's own synchronizer, and keeps the configuration registers
  at their reset values beyond the core's second take (at most four ``clk``
  periods after ``apb_presetn`` falls, against at least 75 ns of
  ``apb_rst_n``).

Speed grades
------------

The block is built in two speed grades from the same RTL. The 82 MHz grade
(level ``fbc``) serves the 60 Hz cluster display. The 100 MHz grade (level
``fbc_100``) serves the panel maker's 120 Hz variant of the same display.

At 120 Hz a frame lasts 8.33 ms, so a line of the 720 lasts at most
11.57 us, and less once vertical blanking is taken out of the frame. A half
line of 960 pixels leaves the block at one pixel a cycle, after a scanout
latency of at most 10 cycles. At 82 MHz that takes 11.83 us, which is longer
than the line. At 100 MHz it takes 9.70 us. The active half panel also
takes 960 x 720 x 120 = 82.9 Mpixel/s while the link is active, against
41.5 Mpixel/s at 60 Hz, so the 100 MHz grade's limits ask for a sustained
rate of at least 83.0 Mpixel/s.

.. list-table::
   :header-rows: 1

   * - Limit
     - ``fbc`` (82 MHz)
     - ``fbc_100`` (100 MHz)
   * - ``clk`` period in ``func``
     - 12.2 ns
     - 10.0 ns
   * - ``apb_pclk`` period, ``shift`` period
     - 25 ns, 40 ns
     - 25 ns, 40 ns
   * - Crossing and asynchronous-input bound
     - 12.2 ns
     - 10.0 ns
   * - West, east, north port delay
     - 4.9, 5.5, 6.1 ns
     - 4.0, 4.5, 5.0 ns
   * - APB port delay
     - 10 ns
     - 10 ns
   * - IR load of a 512x32 / 256x32 macro
     - 4.0 / 2.5 mW
     - 4.88 / 3.05 mW
   * - Sustained rate
     - 41.5 Mpixel/s
     - 83.0 Mpixel/s
   * - Setup / hold slack at sign-off
     - +0.30 / +0.05 ns
     - +0.10 / +0.05 ns
   * - Power with the link active (tt)
     - release 1.4 plus 1.0 mW
     - 100.0 mW

The neighbours of the block run on ``clk`` too, so each edge keeps the
share of the period that it has at 82 MHz (west 40 %, east 45 %, north
50 %). The IR loads of the macros scale with the clock, by 100/82.

The grades share the RTL, the floorplan and outline, the macro placement,
the pins, the power grid, the spare-cell plan and the design of the clock
trunk. They differ in the constraints (``sdc_grade``), in synthesis and
timing repair, which size the cells for the period, and in the built clock
tree. Each grade has its own build folder and sign-off configuration.

The 100 MHz grade exists as the base revision only, with its spare cells.
The step-increment ECO and the two core-reset fix revisions are built at
82 MHz alone. The 100 MHz grade reads the base revision's ``ID``.

Timing at 10.0 ns
~~~~~~~~~~~~~~~~~

The budgets are derived as at 12.2 ns (Timing budgets, below). Setup
uncertainty takes 0.37 ns, the 5 % derate about 0.4 ns of a full path,
clock-to-output and setup about 1.05 ns and the scan mux about 0.18 ns,
which leaves about 8.0 ns of logic and wire.

.. list-table::
   :header-rows: 1

   * - Path
     - At 12.2 ns
     - At 10.0 ns
   * - West inputs and outputs, left on chip
     - 6.9 ns
     - 5.6 ns
   * - East, left on chip
     - 6.3 ns
     - 5.1 ns
   * - North, left on chip
     - 5.7 ns
     - 4.6 ns
   * - APB, left on chip (of 25 ns)
     - 14.6 ns
     - 14.6 ns
   * - Duty-cycle margin between opposite edges
     - 0.61 ns
     - 0.50 ns
   * - Shortest phase of ``clk``
     - 5.49 ns
     - 4.50 ns
   * - SRAM read path, falling edge to the capture flop
     - 6.1 ns less 0.98 ns
     - 5.0 ns less 0.87 ns
   * - Left-sample loop, step loop, decoder loop
     - one cycle, three cycles a group, one cycle
     - the same cycles

- The macros return read data after the falling edge, and the capture flop
  at the macro's pins takes it at the next rising edge. At 55 % duty cycle
  the low phase is 4.50 ns, and the read path's setup has 0.87 ns of
  uncertainty (0.37 + 0.50); its hold has 0.55 ns (0.05 + 0.50). The trial
  below left the worst read path 1.97 ns of setup slack.
  The 2 kbyte SRAM's pulse-width requirement (1.08 ns with its derate)
  fits in 4.50 ns.
- The reconstructed left sample feeds the next pixel's prediction in the
  following cycle, and each group's step and midpoint are set from the
  previous group within that group's three cycles. Neither loop gains a
  cycle at 100 MHz, so both are closed by logic structure.
- The scanout latency stays 4 cycles as at 82 MHz (the bench's figure at
  both periods), within the limit of 10 cycles. The decode path gains no
  stage.

Trial at 10.0 ns
~~~~~~~~~~~~~~~~

The release 1.4 RTL was synthesized and placed at 10.0 ns with the
grade's constraints, scan flops, clock gates, OCV, uncertainty and the
duty-cycle margin (run record 15). At placement without timing repair the
worst slack at ss was -0.075 ns, and with the flow's repair +0.18 ns, for
10,299 upsized cells. After the clock tree and before its repair the worst
was -0.64 ns, and the routed layout ended at +0.03 ns after repair. Sign-off
asks for +0.10 ns, and the upsizing costs power at a limit of 100 mW, so
the RTL restructures the worst path classes:

.. list-table::
   :header-rows: 1

   * - Path class (endpoints)
     - Placed slack at ss, no repair
     - Change in the RTL
   * - ``u_dec.u_unpacker.window`` (384)
     - -0.075 ns
     - window shift by a log-depth shifter on an amount taken one cycle
       earlier, in place of the chain of selects behind ``queue_head``
   * - ``u_dec.u_parser.param`` (450)
     - -0.064 ns
     - parameter capture from a count decoded ahead
   * - ``u_fm_rd.room`` (48)
     - -0.057 ns
     - ``fm_rd_req_ready`` meets a register before the room count
   * - ``u_enc.u_group.store_residual``, ``store_recon`` (531)
     - +0.002, +0.083 ns
     - the step's decode taken out of the store path
   * - ``u_fm_wr.fm_wr_data``, ``beat_addr`` (264)
     - +0.211, +0.228 ns (worst after the tree)
     - address add split, data select registered earlier

The new freeze is declared on routed layouts of both grades (review row
V1): at least +0.10 ns of setup at 10.0 ns and +0.30 ns at 12.2 ns after the
flow's repair, hold at least +0.05 ns at ss and ff, and the count of
upsized cells and the power at tt stated. Placement at 10.0 ns must also be
within about 5 % of the period.

The RTL of release 1.5 is frozen at commit e9b008e. Routed in the flow, at
the slow corner after the global route's repair, it has +0.19 ns of setup at
10.0 ns and +0.34 ns at 12.2 ns, and hold +0.10 ns at 10.0 ns and +0.11 ns
at 12.2 ns; its sign-off figures are those of run record 22.

Colour transform
----------------

Pixels are transformed to reversible YCoCg-R on input and back on output.
All shifts are arithmetic.

::

   Co = R - B            t = B + (Co >>> 1)
   Cg = G - t            Y = t + (Cg >>> 1)

Y lies in 0..255 and Co, Cg in -255..255. The codec works on unsigned
components with an offset of 256 on the chroma:

.. list-table::
   :header-rows: 1

   * - Component
     - Value coded
     - Bits ``B``
     - Midpoint ``M``
   * - 0 (Y)
     - Y
     - 8
     - 128
   * - 1 (Co)
     - Co + 256
     - 9
     - 256
   * - 2 (Cg)
     - Cg + 256
     - 9
     - 256

A reconstructed pixel is stored in a 32-bit word as Y in bits 7:0, Co + 256
in bits 16:8 and Cg + 256 in bits 25:17, with bits 31:26 at 0. On output the
reconstructed components are turned back with the exact inverse and each of
R, G and B is clamped to 0..255::

   Co = Co' - 256        Cg = Cg' - 256
   t = Y - (Cg >>> 1)    G = Cg + t
   B = t - (Co >>> 1)    R = B + Co

Slices, groups and steps
------------------------

- A line has 960 pixels and two slices of 480, slice 0 on the left. The
  slices are coded in turn, slice 0 first, each from its own line buffer and
  into its own rate buffer.
- A slice line has 160 groups of three pixels. Group ``g`` holds columns
  ``3g``, ``3g+1`` and ``3g+2`` of the slice.
- Every group has one quantization step exponent ``e`` in 0..7, the same for
  its three components. The rate control sets it (below). ``h`` is
  ``(1 << e) >> 1``, which is 0 for ``e = 0``.
- For component ``c`` the midpoint size is ``m = B_c - e`` (1..8 for Y,
  2..9 for chroma).

Prediction
----------

Let ``x`` be a component of the pixel at column ``i`` of the slice (0..479)
on line ``n`` of the frame. ``A[j]`` is the reconstructed value of that
component at column ``j`` of line ``n-1`` in the same slice, with
``A[-1] = A[0]`` and ``A[480] = A[479]``. The above samples are smoothed and
held within half a step of the unsmoothed value, using the step ``e`` of the
group that holds column ``i``::

   f(j)     = (A[j-1] + 2*A[j] + A[j+1] + 2) >> 2
   blend(j) = A[j] + clamp(f(j) - A[j], -h, h)

The prediction ``P`` in normal mode is:

.. list-table::
   :header-rows: 1

   * - Case
     - ``P``
   * - line 0, column 0
     - ``M``
   * - line 0, column ``i > 0``
     - ``a``
   * - line ``n > 0``, column 0
     - ``blend(0)``
   * - line ``n > 0``, column ``i > 0``
     - ``median(a, b, a + b - c)`` with ``b = blend(i)``, ``c = blend(i-1)``

Here ``a`` is the final reconstructed value of the same component at column
``i-1`` of the current line. The median equals ``a + b - c`` clamped to
``[min(a, b), max(a, b)]``, so ``P`` always lies in ``0 .. 2^B - 1``.

Within a group ``a`` of columns ``3g+1`` and ``3g+2`` is the normal-mode
reconstruction of the previous column. At column ``3g`` it is the final
reconstruction of column ``3g-1``, which depends on the midpoint decision of
group ``g-1``. The decision is known only after that group's third residual,
so the encoder predicts column ``3g`` from both candidates and selects late.

Quantization and reconstruction
-------------------------------

Normal mode, for each of the three pixels::

   r     = x - P
   q     = (r + h) >>> e
   recon = clamp(P + (q << e), 0, 2^B - 1)

The unclamped reconstruction equals ``(x + h) - (((x + h) - P) mod 2^e)``, so
it depends on ``P`` only through the low ``e`` bits of ``P``. This is what
lets the loop close in one cycle: the late left sample passes one add, the
median select, a compare of the low bits and a 2:1 select.

Midpoint mode, for each of the three pixels::

   q     = (x - M) >>> e          (fits m bits, two's complement)
   recon = M + (q << e) + h       (always within 0 .. 2^B - 1)

Midpoint recon does not depend on the left sample.

Entropy coding
--------------

Each component of a group is coded as a size prefix followed by its three
residuals, in the order Y, Co, Cg. The bit stream of a slice line is written
most significant bit first.

- ``bits(q)`` is 0 for ``q = 0``, else the least ``n`` with
  ``-2^(n-1) <= q <= 2^(n-1) - 1``.
- The required size of a component in normal mode is
  ``rs = max(bits(q0), bits(q1), bits(q2))``.
- The predicted size is ``p = min(s_prev, m - 1)``, where ``s_prev`` is the
  carried size of the same component in the previous group of the slice line,
  and 0 for group 0. The carried size is ``rs`` for a component coded in
  normal mode and ``m`` (at that group's step) for one coded in midpoint
  mode. Note that it is the required size, not the coded size, so that the
  size can fall again.
- ``D = min(5, m - p)`` is the largest prefix value. Let
  ``s = max(rs, p)`` and ``d = s - p``.

.. list-table::
   :header-rows: 1

   * - Condition
     - Mode
     - Prefix
     - Residuals
   * - ``d < D``
     - normal
     - ``d`` ones, then one zero
     - three values of ``s`` bits
   * - ``d >= D``
     - midpoint
     - ``D`` ones
     - three values of ``m`` bits

The decoder reads up to ``D`` ones. Fewer than ``D`` ones followed by a zero
gives a normal component of size ``p + d``, and ``D`` ones give a midpoint
component. It computes ``rs`` from the decoded residuals to carry the size.

Bound on a component's code
---------------------------

A normal component has at most ``D`` prefix bits and ``3(m - 1)`` residual
bits, and a midpoint component ``D + 3m``. With ``D <= min(5, m)`` the
largest code of one component is ``min(5, m) + 3m``, which is 32 bits for
chroma at ``e = 0`` and less everywhere else. No component is longer than one
32-bit word, so a packer that emits one word a cycle never falls behind a
source of one component a cycle. It holds at most 31 bits after emitting and
takes at most 32, so its window is 64 bits at every setting, because wider
flops would never be loaded. ``WINDOW_BITS`` (64 to 128, set to 128) sizes
the unpacker, where a wider window lets the parser take two components in one
cycle more often. The worst sequence for the unpacker is a flat run at ``e = 0``
(components of 1 bit) followed by a full-range chroma edge (32-bit midpoint
components), which asks for a full word of new bits every cycle.

The largest group at step ``e`` is ``Gmax(e)``, the sum over the three
components:

.. list-table::
   :header-rows: 1

   * - ``e``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``Gmax`` (bits)
     - 93
     - 84
     - 75
     - 66
     - 56
     - 44
     - 32
     - 20

Slots and padding
-----------------

A slice line is padded with zeros to exactly 3840 bits (8 bits per pixel),
which is 120 words of a rate buffer and 60 beats of the frame memory. Bit 31
of the first word is the first bit of the slice line. A 64-bit beat holds two
words, the earlier one in bits 63:32.

The decoder reads a slot only up to the end of its slice line and skips the
padding, but the padding is still fetched: the requester reads every beat of
each slot in order, and the unpacker reads no word of a slot before the
words ahead of it in its rate buffer, the previous slot's padding included,
have been written.

Rate control
------------

Each slice line runs its own fullness model. ``F`` starts the slice line at
``RC_INIT`` and after group ``j`` becomes::

   F = clamp(F + bits_j - 24, 0, 8191)

where ``bits_j`` is the coded size of group ``j``, prefixes included. The
model's capacity is 8192 bits, one rate buffer.

The range table has 15 entries, each an upper threshold ``T_k`` (13 bits) and
a step ``S_k`` (3 bits). ``table(F)`` is ``S_k`` for the least ``k`` with
``F < T_k``, and ``S_14`` when there is none, so ``T_14`` is never compared.

Steps are chosen two groups ahead. During the three cycles of group ``g``
the rate control takes ``bits_{g-1}``, updates ``F``, and chooses the step of
group ``g+1``:

1. The candidate is ``table(F)``, ``F`` being the fullness after group
   ``g-1``.
2. The slot guard: ``L`` is 3840 minus the bits of groups 0 to ``g-1``, and
   ``R = 158 - g`` is the number of groups after ``g+1``. If
   ``L < Gmax(e_g) + Gmax(candidate) + 20 * R`` the step of group ``g+1`` is
   7, else it is the candidate.

Groups 0 and 1 both take ``table(RC_INIT)``, which the guard always allows.
The ECO's increment, where it applies, acts on this candidate too.

The guard keeps ``L >= Gmax(e_g) + 20 * (R + 1)`` when the step of group
``g+1`` is chosen. That holds at ``g = 0`` (3840 against at most 3273) and
is carried to the next group by either branch, so the last group always
fits and no slice line passes its slot, whatever the table says. The group
still being coded is reserved at its own step, so the case of a step-0 group
in flight near the end of the line is covered.

The decoder follows the same schedule from the sizes it parses, so both
sides choose the same steps.

``RC_INIT`` and reachable fullness
----------------------------------

The guard lets a slice line code at most ``3840 - 20 * 159 = 660`` bits more
than 24 a group before it forces the top step. ``F`` therefore never rises
more than about 660 above ``RC_INIT`` and falls as low as 0 on flat content.
The default ``RC_INIT`` is 6656, so the fullness can pass seven eighths of
the capacity (7168) when the image is busy and the table holds a step under 7
there. The default table is in ``interface.rst``.

Frame memory layout
-------------------

Frame-memory addresses count 64-bit beats. Two frame buffers start at
``FB_BASE0`` and ``FB_BASE1``.

.. list-table::
   :header-rows: 1

   * - Beats from the buffer's base
     - Content
   * - 0 to 7
     - frame header
   * - ``8 + (2n + s) * 60`` to ``8 + (2n + s) * 60 + 59``
     - slot of slice ``s`` of line ``n``

The header is 16 words, taken in pairs as beats (word ``2k`` in bits 63:32
of beat ``k``):

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - bits 31:16 ``0x4642``, bits 9:0 frame height in lines
   * - 1
     - bits 12:0 ``RC_INIT``
   * - 2 to 9
     - range entries ``2(w-2)`` in bits 15:0 and ``2(w-2)+1`` in bits 31:16,
       each entry ``{S_k[2:0], T_k[12:0]}``; the upper half of word 9 is 0
   * - 10 to 15
     - 0

Frame buffers
-------------

The core keeps for each buffer a flag saying that it holds a complete frame,
a flag saying that a coded frame is still draining into it, and the index of
the newest complete buffer.

- At each accepted start of frame the encoder chooses its target buffer: the
  one the decoder is not displaying, or, when nothing is displayed, the one
  it did not start last (buffer 0 after reset). It clears the target's
  complete flag and writes the header and then the slots in order.
- When the last beat of the frame's last slot has been accepted by the frame
  memory, the buffer is marked complete and becomes the newest. A frame cut
  short by a new start of frame or a framing error is never marked.
- The target is busy while a coded frame drains into it, and, while the
  decoder displays the other buffer with ``DEC_EN`` at 1, when it holds the
  newest complete frame, which the decoder has not taken yet. A start of frame that finds its target
  busy is skipped. The encoder then discards pixels with ``pix_in_ready``
  high, without framing checks, up to the next pixel flagged ``pix_in_sof``,
  which is tried again as a start of frame. Status ``FRAME_SKIP``.
- The busy check is made when the start could otherwise be admitted, that
  is once the previous header is written and both rate buffers have room. A
  skip at column 0 of a line other than line 0 still sets ``SHORT_FRAME``.
  Pixels discarded while skipping set no ``SYNC_DROP``, also with
  ``ENC_EN`` at 0. The next start of frame then finds the encoder disabled
  and goes out of sync.
- The decoder chooses its buffer only when it is idle: after reset, after
  the last line of a frame, or after a flush. It takes the newest complete
  buffer, else the other one if that is complete, else it stays idle and the
  panel gets no pixels. The choice holds until the frame's last line.
- When encoder and decoder act in the same cycle, the decoder's choice is
  made first, and the encoder's target follows it. From the cycle after the
  start, the target is barred from the decoder's choice, one cycle before
  its complete flag clears.
- Software can declare a buffer complete with the ``MARK`` bits of
  ``COMMIT``. This serves a core reset during self-refresh, which clears the
  flags. A mark is ignored for a buffer in which the encoder has started a
  frame since the core reset, so a mark can never expose a frame that is
  being written.
- The flags and the newest index are shown to software in ``BUFFERS``
  (``COMPLETE0``, ``COMPLETE1``, ``NEWEST`` and ``VALID``), an ``apb_pclk``
  register that only an APB reset clears. The core side sends the three bits
  with a status transfer whenever they differ from the three it sent last,
  and marks that transfer as one that carries the flags. Only such a
  transfer loads ``BUFFERS`` and sets ``VALID``; a transfer for events or the
  stray count alone leaves it. A core reset clears the flags and the copy
  last sent alike, so nothing is sent and ``BUFFERS`` keeps the state from
  before the core reset. After an APB reset alone the core side marks its
  copy as not sent, so it sends the current flags once its side is up again,
  also when they are 0, and ``VALID`` tells software that they have
  arrived. After both resets ``VALID`` stays 0 until the flags first change.
- After a core reset during self-refresh, software reads ``BUFFERS``, and if
  ``VALID`` is 1 and the buffer named by ``NEWEST`` has its complete bit set,
  writes ``COMMIT`` with ``CONFIG`` and the ``MARK`` bit of that buffer
  (``DEC_EN`` set in ``CTRL``). The decoder then takes that buffer at once
  and the panel is refreshed from the newest complete frame without a frame
  from the link. With ``clk`` running, a change of the flags in the last
  350 ns before the core reset (one status transfer in flight, behind
  another) can be missing from ``BUFFERS``. It then names the buffer
  completed before, which still holds that older complete frame, since the
  encoder clears a buffer's complete bit only when it starts a frame there,
  and that change is sent first. The outcome of a ``MARK`` shows in
  ``BUFFERS`` at most 350 ns after ``BUSY`` reads 0.

These rules give three properties, which the bench checks:

- The encoder never writes the buffer being displayed, and a buffer is never
  written by two frames at once, so every coded frame is completed.
- An incomplete frame is never chosen.
- A frame that completes while the decoder displays the other buffer is taken
  at the decoder's next frame boundary, and nothing overwrites it before.
  With nothing displayed and ``DEC_EN`` at 1 it is taken at once. So, while
  ``DEC_EN`` stays 1 and the strobes run, every completed frame is displayed
  within one output frame.

When frames arrive faster than the decoder takes them, the encoder skips
the frames that find no free buffer. With equal input and output frame rates
the panel shows every second input frame at most phases, every third where
a frame's drain outlasts the input blanking and the decoder's frame boundary
falls inside that drain, and every frame where the drain ends inside the
input blanking and the decoder's frame boundary falls between a completion
and the next start of frame. The panel never stays on a stale frame for
longer than one output frame after a newer one has completed.

With two buffers, a frame is either skipped or overwritten when the decoder
has not yet taken the one before it. We keep the older one, because
overwriting it can hold the panel on a stale frame for as long as the
phases of the two frame rates stay locked. The cost is that the last frame
before the link stops can be skipped. ``FRAME_SKIP`` tells software so, and
the integration notes give the rule for ending a burst of frames.

Configuration transfer
----------------------

The range table, ``RC_INIT``, the frame height, the buffer bases, the
blanking threshold and the enables are written in ``apb_pclk`` registers.
Software then writes ``COMMIT.CONFIG``. The APB side raises a four-phase
request, the core side copies every configuration register into its pending
copy, and answers. The registers are held stable while the request is open,
so the core copies them as qualified data whose enable comes from the
request's synchronizer. An APB write to a configuration register while the
request is open is refused with ``PSLVERR`` and changes nothing.

- The encoder takes the pending copy into its active copy when it starts a
  frame, before group 0 of line 0 enters prediction, so the first group of
  the frame is coded with the table that its header carries. The header is
  written from the active copy.
- The encoder starts a new frame only once the previous frame's header has
  been written, so the active copy is never changed under a header that is
  still waiting.
- The decoder loads its own copy from the header of the buffer it chooses,
  so a stored frame is always decoded with the table that coded it.
- The scanout takes the blanking threshold from the pending copy.

Status crosses back through a handshake of the same kind: the core collects
sticky event bits and sends them, and the APB side ORs them into ``STATUS``.
The same transfer carries the stray-return count into ``STRAY_COUNT`` and the
buffer flags into ``BUFFERS`` (Frame buffers). A transfer starts when an event
bit is pending, or when the count or the flags differ from those last sent,
and only while the core side of the handshakes is up. The collected event
bits are cleared only by a core reset, so events that meet an APB reset are
kept and sent once the handshake is up again, and can appear in ``STATUS``
after that reset. The transfer's data flops have no reset and load only when
a transfer starts, so a take at the APB side in the edges after a core reset
still finds the whole data of the transfer that was open: a status transfer
open at a core reset is delivered whole or lost whole.

West input and framing
----------------------

A pixel is accepted in a cycle where ``pix_in_valid`` and ``pix_in_ready``
are both 1. Gaps in ``pix_in_valid`` are allowed anywhere, and the encoder
advances only on accepted pixels.

- ``pix_in_ready`` is decided per line while the encoder is in sync. It
  rises for a new line only when both encoder rate buffers have room for a
  whole slice line (120 words) and a frame is not waiting for its header, and
  it stays high to the end of the line.
- After reset, a framing error, or with the encoder disabled, the encoder is
  out of sync. It keeps ``pix_in_ready`` high and discards pixels until one
  flagged ``pix_in_sof``, which becomes column 0 of line 0.
- A line cut short by ``pix_in_eol`` is completed by coding copies of its
  last pixel, with ``pix_in_ready`` low. Status ``SHORT_LINE``.
- Pixels past the 960th are dropped up to and including the next one with
  ``pix_in_eol``. Status ``LONG_LINE``.
- A pixel with ``pix_in_sof`` that arrives inside a line (not at column 0)
  is held. The line is completed with copies of the last pixel, the frame is
  left incomplete, and the held pixel starts a new frame. Status
  ``SOF_IN_LINE`` alone, also when the frame lacked lines.
- A pixel with ``pix_in_sof`` at column 0 of a line other than line 0 starts
  a new frame at once, leaving the old one incomplete. Status
  ``SHORT_FRAME``.
- After the last line of a frame (``FRAME_HEIGHT`` lines) the next accepted
  pixel must carry ``pix_in_sof``. If it does not, the encoder drops it and
  goes out of sync. Status ``LONG_FRAME``.

The remaining corner cases follow from these rules and are fixed here so
that the model and the RTL agree:

- Padding copies the RGB value of the last accepted pixel of the line.
- A pixel with both ``pix_in_sof`` and ``pix_in_eol`` starts a frame and ends
  line 0 at column 0, which is then a short line.
- While a long line is being dropped, a pixel with ``pix_in_sof`` ends the
  drop and starts a new frame (``SHORT_FRAME`` if the old frame lacked
  lines). This also holds for the drop of a frame's last line, and that
  frame is complete. ``LONG_LINE`` is set only when at least one pixel was
  dropped.
- When the last line of a frame is long, its drop comes first, and the pixel
  after its ``pix_in_eol`` must carry ``pix_in_sof``.
- ``pix_in_sof`` inside the last line of a frame leaves that frame
  incomplete, although all its lines are coded.
- The pixel that causes ``LONG_FRAME`` sets only that bit. ``SYNC_DROP``
  comes from the pixels discarded after it.
- An incomplete frame still writes its header and every line that it coded.
  It is only never marked complete.
- ``CTRL.ENC_EN`` is checked at the first pixel of each line. At 0 that
  pixel is discarded and the encoder goes out of sync. A line in progress is
  completed.
- ``pix_in_ready`` is a register, so one more pixel can arrive after the
  encoder decides to lower it. A two-pixel hold queue takes it, and a start
  of frame that cannot be admitted yet waits there.
- The header of a frame is written to the frame memory just before the
  frame's first slot, from the active copy taken at its start of frame.

Pipeline and loops
------------------

Encoder, in cycles after the pixel is accepted: input flop, colour
transform, alignment with the above samples, prediction and reconstruction,
residual sizes, group assembly, packer. The line buffer of each slice is
read at least two columns ahead and its output is captured by a flop at the
macro's pins, because the macros return read data after the falling edge
and only half a cycle is left for the wire from pin to flop.

The step reaches the three prediction loops through a single 2:1 select. A
register set a cycle ahead chooses between the rate control's step register,
which the first pixel of a group takes when its step arrives in that same
cycle, and a held step from the queue or the group. The group unit takes
the loop's outputs into its third slot in every cycle, without an enable,
and moves the first two pixels of a group to their own slots as it folds
their sizes. Its predicted sizes are registered in two stages, because the
carried size and the group's step are both settled two cycles before the
decision. In the decision cycle the midpoint decision and the size window
of each component test the third residual against registered masks, so the
decision that returns to the loop does not wait for a size to be formed.

Rate control, per group ``g`` (cycles ``t0``, ``t1``, ``t2`` of the group in
the encoder): in ``t0`` the coded size of group ``g-1`` is formed from
running per-component maxima, and in ``t1`` and ``t2`` the fullness is
updated, the fifteen compares and the guard are made and the step of group
``g+1`` is registered. The step's seven-eighths increment of the ECO fits in
the same two cycles.

Decoder: rate-buffer read, unpacker window, parser (one component a cycle,
two when both fit), a short FIFO of parsed groups, dequantization and
reconstruction in the same one-cycle loop, colour transform, output flop.
The parser runs ahead of reconstruction and parses the first groups of a line
before its strobe arrives. The decode path has no stage to spare against the
scanout latency, so its timing is closed by logic structure, never by adding
a stage.

The unpacker's window loop is built so that the late decisions act last. The
head of the word queue is kept in its own register, which is zero while the
queue is empty, and merges below the valid bits without a mask. The window
then moves in two steps. The first shifts by the first component's length,
plus the second component's base length (three times its predicted size plus
one) when the second also fits. The second step adds the rest of the second
component, four bits per prefix one or the escape extra, as a one-hot select
among copies of the first result, and a cycle without a take selects the
unshifted window instead. The fill count follows the same selects. In the
parser, the fit of each length is compared for all three components before
the component is selected, and the next parameters are formed for each
carried size from the step alone, so that the carried size only selects. The
window, the parsed groups and the scanout timing are the same as with a plain
shifter.

Scanout
-------

- A strobe on ``pix_out_line_start`` that follows a strobe-free interval
  longer than ``VBLANK_MIN`` cycles starts line 0 of a frame. Other strobes
  start the next line.
- When the decoder holds line 0 ready, the 960 pixels of each line leave on
  consecutive cycles, starting at most 10 ``clk`` cycles after the strobe,
  unless the frame memory has stalled. Missing data pauses the output and sets
  ``FM_STALL``.
- A strobe while a line is being output is ignored, whatever the
  strobe-free interval before it. Status ``STROBE_IN_LINE``.
- A line-0 strobe that finds the decoder anywhere but ready for line 0
  flushes the decoder. That frame stays blank, and the decoder prepares line
  0 for the next line-0 strobe. Status ``REALIGN``.
- Strobes past the frame's last line give no pixels. Status ``EXTRA_LINE``.
- After reset the output stays blank until the decoder has chosen a buffer,
  prepared line 0, and seen a line-0 strobe.

The remaining scanout cases are settled as follows:

- The decoder becomes idle, and may choose its next buffer, once the parser
  has taken the last group of the frame's last line and every beat of the
  frame, the padding of its last slots included, has been requested, has
  returned and has been written to its rate buffer. ``disp_buf`` can then
  move before the last pixel leaves, and no read of the frame's buffer is
  presented or outstanding after it moves. A slow frame memory may hold the
  decoder in the frame past its last group; a line-0 strobe that comes
  meanwhile finds the decoder not ready for line 0.
- On the complete flags, an encoder clear wins over a set of the same buffer
  in the same cycle, and a mark wins newest over a frame done in that cycle.
- With ``DEC_EN`` at 0 no new buffer is chosen. A frame being shown finishes.
- The strobe-free counter starts at 0 after reset and saturates. It must be
  strictly greater than ``VBLANK_MIN`` to mark line 0.
- A line-0 strobe with no buffer chosen does nothing. A header without the
  magic, or with a height outside 1 to 720, is bad: the frame stays blank,
  ``HEADER_BAD`` is set, its line-0 strobe sets no ``REALIGN``, and the
  header is read again for the next frame.
- Slot contents are not checked. A slot that the encoder did not write gives
  undefined pixels in its frame, but line timing and later frames are kept.
- Lines after line 0 start at their strobe even if data is missing, with
  ``FM_STALL`` set. Line 0 starts only once column 0 is ready.
- Strobes in a blanked frame give no pixels and no status. ``EXTRA_LINE`` is
  set only while a frame is shown.
- At a flush a request already presented is held until it is taken, and every
  return still outstanding is dropped without counting as stray. No new
  request is issued until the last of them has returned.

Frame-memory reads
------------------

``u_fm_rd`` reads the header of the chosen buffer and then prefetches each
line, alternating slice 0 and slice 1 beat by beat. The controller returns
beats in request order. A request is issued only when the destination rate
buffer has room for it and every beat already requested. A 64-bit beat takes
two write cycles of a 32-bit rate buffer, so each buffer has a one-beat skid
register, and ``fm_rd_data_ready`` is low while the skid of the buffer that
the next return belongs to is full. Returns that arrive with nothing
outstanding are dropped and counted (status ``STRAY_RETURN``). At a flush the
beats still outstanding are dropped as they arrive.

``fm_rd_req_ready`` steers only the request port register and a one-request
queue behind it. A request issued while the port holds an earlier one waits
in the queue and is presented as soon as the port register is free. With
``fm_rd_req_ready`` at 1 every request is presented in the cycle after it is
issued. A queued request has not been presented, so a flush discards it. The
address of the next request is kept as its seven low bits, which add the step
(+1, +60 or -59), and the bits above, which take a registered copy plus or
minus one on a carry or a borrow. A taken request is counted as outstanding
one cycle later, which is still before its beat can be accepted.

Frame-memory writes
-------------------

``u_fm_wr`` pops a slot descriptor, writes the frame header first when the
descriptor asks for it, and then the 60 beats of the slot in address order.
A beat is formed as soon as its data is ready and the held register behind
the output register is empty, and ``fm_wr_ready`` steers only those two
registers. A beat formed
while the port holds the previous one waits in the held register and leaves
next.

The slot address (frame base plus 8 plus 60 times the slot index) is added
six bits a cycle in the eight cycles after the pop, first ``64 * index + 8``
and then minus ``4 * index``, and the ninth cycle forms the upper 16 bits
plus one. Slot beats wait for the address, so the first beat of a slot is
formed ten cycles after its pop at the earliest. Each further beat adds one
to the low byte and takes the upper copy when the byte wraps. The wait is
small beside the 120 cycles in which the words of a slot are read from its
rate buffer, one a cycle.

Frame-memory latency and rate
-----------------------------

The read latency ``L`` is counted from the cycle in which a request is
accepted to the cycle in which its beat is accepted, and the controller is
taken to return at least one beat every ``K`` cycles while beats are
outstanding. We size both for the worst-case slot, in which a slice line
fills all 3840 bits and the slot guard puts ten step-0 groups of up to 93
bits at its start and groups of about 20 bits after them. We assume that
``fm_rd_req_ready`` takes every request at once and that writes do not slow
the reads. Lines start at least ``P = 965`` cycles apart, because after the
last pixel of a line the reconstruction needs five cycles to bring column 0
of the next line to its output. A strobe that comes after the last pixel
but sooner than that is taken, its line starts late by the difference, and
``FM_STALL`` is set when that is two cycles or more.
With a strobe every 964 cycles the lag grows by one cycle a line until a
strobe falls inside a line and is ignored.

- A line takes 120 beats. The controller keeps up only if ``120 K <= P``,
  which at ``P = 965`` means one beat every 8 cycles (0.125 beat a cycle,
  the 8 bits a pixel of the output).
- Each rate buffer holds two slots and eight beats, and a slot is freed
  only when its slice line has been parsed and all its beats, padding
  included, have been written. Because requests alternate
  between the slices, the reads of line ``n + 2`` beyond the first eight
  beats of each slot wait until slice 1 of line ``n`` is freed, 945 cycles
  after line ``n`` starts. Beat 59 of slice 0 is the 102nd return after
  that. It must reach the pins 446 cycles after line ``n + 2`` starts,
  22 cycles before reconstruction reaches group 156, which covers the path
  from the pins to the parser and the parser's lead. This gives
  ``L + 101 K <= 2P - 499`` for ``K`` from 5 to 8. For ``K`` up to 4 the
  first beats of the refill set the limit instead, because the step-0
  groups at the start of a slot take about a beat every two cycles.
- At a slot change the parser stops for about seven cycles and then takes
  the step-0 groups at the unpacker's 32 bits a cycle. The group FIFO falls
  from five groups to one or two there even when every beat is on chip, and
  a late end of slice 0 shows as a pause just after column 480.
- Line 0 starts as soon as column 0 is ready, which needs only the first
  eleven beats of slice 0, and the slot reads of a frame start only after
  its header has returned. Line 0 runs without a pause if its strobe comes
  at least ``2L + 125 K - 441`` cycles after the decoder chooses the buffer
  (``K`` from 5 to 8). For a frame that follows another, the choice is made
  945 cycles after the previous frame's last line starts. The strobe-free
  interval before line 0 must then be at least ``2L + 125 K + 504``
  cycles, which a ``VBLANK_MIN`` of at least that value guarantees. The
  first frame after reset or after ``DEC_EN`` rises has no such bound, and
  its line 0 can pause if the strobe comes as soon as the decoder is ready.

The table gives the longest latency at ``P = 965`` and the interval before
line 0 that goes with it. The interval also covers the time that line 0
needs to become ready, which a line-0 strobe must find, or the frame is
blanked.

.. list-table::
   :header-rows: 1

   * - ``K`` (cycles a beat)
     - Rate (beat a cycle)
     - Longest ``L`` within a frame (cycles)
     - Strobe-free interval before line 0 (cycles)
   * - 1
     - 1
     - 986
     - 2961
   * - 2
     - 0.5
     - 980
     - 2968
   * - 4
     - 0.25
     - 962
     - 2993
   * - 8
     - 0.125
     - 623
     - 2750
   * - 9
     - 0.111
     - none, the output falls 115 cycles behind each line
     -

Unit interfaces
---------------

All core signals are in ``clk`` and reset by the synchronized ``rst_n``.
``cfg_*`` is the core's pending copy of the configuration, and the range
table travels as ``logic [14:0][12:0] cfg_thr`` and
``logic [14:0][2:0] cfg_step``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``u_regs``
     - all core units
     - ``cfg_thr``, ``cfg_step``, ``cfg_rc_init[12:0]``,
       ``cfg_height[9:0]``, ``cfg_fb_base0[23:0]``, ``cfg_fb_base1[23:0]``,
       ``cfg_vblank_min[15:0]``, ``cfg_enc_en``, ``cfg_dec_en``
   * - ``u_regs``
     - ``u_scanout``
     - ``mark_pulse[1:0]``
   * - core units
     - ``u_regs``
     - ``status_set[15:0]``, one-cycle event pulses ORed at the top
   * - ``u_scanout``
     - ``u_enc``
     - ``disp_valid``, ``disp_buf``
   * - ``u_enc``
     - ``u_scanout``
     - ``enc_frame_start``, ``enc_frame_buf`` (clears the flag),
       ``enc_frame_coded`` (the last pixel of a complete frame was framed,
       and the buffer drains from the next cycle)
   * - ``u_scanout``
     - ``u_enc``
     - ``disp_valid``, ``disp_buf`` (the target follows them),
       ``buf_busy[1:0]`` (a start into a busy target is skipped)
   * - ``u_fm_wr``
     - ``u_scanout``
     - ``wr_frame_done``, ``wr_frame_buf`` (sets the flag and newest). The
       buffer travels with the frame's last beat, because the next frame's
       header can be taken while that beat still waits for the frame memory.
   * - ``u_enc``
     - ``u_fm_wr``
     - rate-buffer port 1 (``rb_rd_en[1:0]``, ``rb_rd_addr0[7:0]``,
       ``rb_rd_addr1[7:0]``, ``rb_rd_data0[31:0]``, ``rb_rd_data1[31:0]``),
       the descriptor queue (``desc_valid``, ``desc``, ``desc_pop``), the
       active configuration for the header, ``hdr_busy`` back
   * - ``u_scanout``
     - ``u_fm_rd``, ``u_dec``
     - ``rd_start``, ``rd_buf``, ``dec_flush``, ``line_go``
   * - ``u_fm_rd``
     - ``u_dec``
     - header words, decoder rate-buffer port 0 writes, credits back
   * - ``u_dec``
     - ``u_scanout``
     - ``line_ready``, ``line_done``, ``frame_height``

The status bit numbers are in ``interface.rst``.

Floorplan
---------

The outline follows from the scan netlist at 46% starting utilization
(standard cells and macros over the core) and a 2:1 aspect ratio. At a
128-bit window the scan netlist's cells covered 375,727 um2 when the plan
was made and the macros 1,901,004 um2, which gave a core of 3146.4 x
1572.2 um inside a 10 um margin. The outline was frozen at RTL freeze
(0b7e37f) as a core of 3144.56 x 1572.16 um through ``CORE_WIDTH`` and
``CORE_HEIGHT`` in ``flow/config.mk``, with 373,625 um2 of cells then.

.. list-table::
   :header-rows: 1

   * - Macro
     - Row
     - Orientation
     - Reason
   * - ``u_enc.u_rate_s0``, ``u_enc.u_rate_s1``
     - north, west half
     - R0
     - port 1 on the top edge faces ``u_fm_wr`` in the north strip
   * - ``u_dec.u_rate_s0``, ``u_dec.u_rate_s1``
     - north, east half
     - MX
     - port 0 faces ``u_fm_rd`` in the strip, port 1 faces the unpacker
   * - all four line buffers
     - south
     - R0
     - port 1 read data on the top edge faces the prediction loops

- Both rows keep their top edges 0.8 um above a multiple of 6.9 um (470.0
  and 1505.0 um), which the kit's SRAM pins need to be reached on the
  routing grid. The north strip is 84.9 um and the south strip 42.6 um, and
  the logic band runs from 470.0 to 1100.6 um.
- Channels in the south row, west to east, are 60, 60, 194, 60 and 39 um. A
  channel between two line buffers carries about 46 nets (port-0 pins on the
  west side, the far-side port-1 address pins of R10 and their register
  copies). At about 1.6 nets a micron on met2 and met4 at half use that needs
  29 um, so the 60 um spacing between SRAMs governs. The middle channel also
  takes the 103 south pins (APB, clocks, resets and scan), about 93 um, and
  takes what the row leaves.
- Channels in the north row are 120, 240, 507, 240 and 120 um. The channel
  between the encoder pair carries the header and configuration bus to
  ``u_fm_wr`` (about 305 nets), and the others the ``u_fm_rd`` and
  configuration nets (about 155).
- Every macro has a 4 um halo, and soft blockages cover the channels (whole
  up to 160 um, 40 um along each macro side beyond that), so that the placer
  leaves the channel mouths to the routes.
- Pins: ``pix_in_*`` on the west edge and ``pix_out_*`` on the east edge
  across the logic band, ``fm_wr_*`` above the encoder pair and ``fm_rd_*``
  above the decoder pair, and the south pins inside the middle channel.
- Two free rows are kept above and below the cells of both ``u_rc``
  instances for the ECO, as hard blockages that the ECO script removes.

Spare cells
-----------

From release 1.4 the base carries spare cells, so that a later fix can be
made by changing met1 to met3 and their contacts and vias only, without new
masks for the base layers. The cells are added by the layout flow
(``flow/spares.tcl``, at the end of the placement stage), not by the RTL, so
the synthesized netlist and its cell count stay as they were and every
spare comes on top of the count given above.

We size the spares from the two changes this block has met. The step
increment lands in the two rate controls, and ``make eco-spare-trial``
rewrites its cells as spare kinds (an ``a22oi`` as an ``and2`` and an
``a21oi``, and so on). On the base of release 1.4 and on two later bases it
took, in one rate control, up to 58 logic cells and one flop, and from its
repairs up to 44 buffers and 7 antenna diodes. The ``CORE_RESET`` fix of
release 1.4 (``interface.rst``) takes two flops and up to eight gates in the
register file, and a spare buffer for each of its nets that needs a
repeater. Each change is local to its unit, so what matters is the
stock within reach of the unit, not the total.

Sizing
~~~~~~

The reach is 300 um, cell centre to cell centre. Near a rate control at
least 11 groups lie within it: its own six site groups, which stand within
60 um of the centre of its registers, and the five that the reach rule
below puts within 280 um of every register. The mix is set so that 11 groups
hold the most that one rate control asked for of each kind, with some margin
on the kinds that it asks for most:

.. list-table::
   :header-rows: 1

   * - Kind
     - Most asked in one unit
     - In a group
     - In 11 groups
   * - ``nand2_1``
     - 14
     - 2
     - 22
   * - ``nor2_1``
     - 13
     - 2
     - 22
   * - ``or2_1``
     - 12
     - 2
     - 22
   * - ``a21oi_1``
     - 11
     - 2
     - 22
   * - ``o21ai_0``
     - 15
     - 2
     - 22
   * - ``inv_2``
     - 13
     - 2
     - 22
   * - ``and2_1``, ``nand3_1``
     - 7
     - 1
     - 11
   * - ``nor3_1``
     - 3
     - 1
     - 11
   * - ``a21o_1``, ``xor2_1``, ``mux2_1``
     - 1
     - 1
     - 11
   * - ``buf_2``, ``buf_8``
     - 44
     - 4 and 1
     - 55
   * - ``diode_2``
     - 7
     - 1
     - 11
   * - ``sdfrtp_1``
     - 1
     - 1
     - 11

Buffers set the count of site groups. They are 40% of the change once its
repairs are in, and they spread over the loads of the rate control (up to
300 um from its registers), so the site groups must hold most of them. Six
groups of five buffers with five more groups of the reach rule give 55
against 44. The ``xor2_1`` and ``mux2_1`` stay for changes other than the
step increment. The inverters of the repairs count as logic, which is why
two ``inv_2`` stay in a group.

- A group holds 26 cells: one ``sdfrtp_1`` (the scan flop with
  asynchronous reset that every register of the design uses), the 23 logic
  gates of the table, one ``diode_2`` and one ``conb_1`` as the group's
  tie.
- Every input, the diode's included, is tied to the group's ``conb_1`` low
  output, except the flop's ``RESET_B``, which is tied high. Outputs are
  left open. The flop's ``CLK``, ``D``, ``SCD`` and ``SCE`` are low, so a
  spare flop is in no scan chain and no clock tree, and the spares draw no
  clock or switching power.
- Reach: within 300 um of every register of the base there are at least 4
  spare flops and at least 100 spare logic gates (diodes not counted). With
  23 gates a group that takes at least five groups within 300 um of any
  register.
- Sites: six groups stand beside each rate control (``u_enc.u_rc`` and
  ``u_dec.u_rc``), as near the centre of its registers as they fit. The
  register file, the other unit that a fix has touched, needs no site
  groups, because its fix (two flops and eight gates) is well inside the
  reach rule.
- The groups go in after the design's detailed placement, on free sites
  only, so that no cell of the design moves: first the site groups, then a
  250 um grid over the standard-cell area outside the macros, their halos
  and the blocked rows, then groups beside the registers that are still
  short. Each cell takes the free site nearest its group's point, within
  20 um. The clock tree is built with the spares taken out and put back
  before its cells are legalized, since with them in the netlist the tree
  builder made a different tree (0.4 mW more clock power in a trial).
  ``flow/spare_check.tcl`` checks count, mix, ties, open outputs and reach
  after every stage and stops on a fault.
- A ``conb_1`` beside another cell breaks the n-well rule npc.2. The tie is
  therefore placed as a block with the group's two narrowest cells (the
  ``diode_2`` and a ``nand2_1``), each one free site away from it. Apart from fill, no later
  cell is narrower than two sites, so none can be legalized against the tie
  by a step that does not know its padding, such as the ECO's.
- The cells are fixed and marked so that repair and buffer removal leave
  them, and are named ``spare_gNNN_CELL_K`` (for example
  ``spare_g012_nand3_0``), with tie nets ``spare_gNNN_lo`` and
  ``spare_gNNN_hi``. The sign-off's structure check reports nothing on
  them, and the step ECO leaves every spare free and in place.
- A fix that uses a spare flop connects its ``CLK`` to the nearest leaf net
  that reaches the clock pin through buffers and inverters only, so that no
  unit gate lies on it, its ``RESET_B`` to the reset tree of its domain,
  and stitches it into the nearest scan chain of the same domain (``SCE``
  to a ``scan_en`` net, ``SCD`` from the predecessor, ``Q`` to the
  successor), so that scan stays complete. Its hold is then judged by the
  fix revision's own sign-off.

``make eco-spare-trial`` matches every cell that the step increment needs,
its repair buffers and diodes included, to a free spare of its kind within
300 um by a maximum matching, and fails if one is left without a spare. On
the base of e9b008e, with the ECO's cells drawn to their input drivers
(run record 23), the worst logic cell is 271.1 um from its spare and the
worst of the 45 repair buffers 177.4 um. With the cells drawn to their loads
alone the repair needed 120 buffers, the worst 296.4 um away, and the
nearest-spare assignment used before left one of them short. The ECO's repairs buffer with buffers
only, because a group holds two inverters and the repair's inverter pairs
left the trial short of them.

Cost, against the previous mix, on the base on which the mix was sized
(``runs/14-spare-mix.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 19-cell groups
     - 26-cell groups
   * - Groups (sites, grid, beside short registers)
     - 126 (0, 46, 80)
     - 115 (12, 46, 57)
   * - Spare cells
     - 2,394
     - 2,990
   * - Spare area
     - 17,342 um2
     - 19,713 um2
   * - Share of the cell area
     - 3.71%
     - 4.22%
   * - Share of the core
     - 0.35%
     - 0.40%
   * - Leakage at typical
     - 8.7 nW
     - 9.9 nW

The leakage is the library's cell leakage at typical summed over the
spares, the only power that they draw. Placement reports 49% utilization
after the clock tree with either mix. The base of e9b008e holds 111 groups
(12 at the sites, 46 on the grid and 53 beside short registers), 2,886
spare cells and 19,027 um2, 4.21 % of the cell area at placement and
4.00 % after routing.

Antennas in a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix routes its nets on met1 to met3 only, and they must meet the kit's
antenna rules like every other net. The sky130 rules are per layer, so a net
fails when the wire of one layer that reaches a gate before the next layer
is made is too long for the gate area. A fix meets them as follows:

- A long met1 or met2 run is taken up to the next layer near the input pin
  that it feeds (a jumper), so that the long piece is not connected to the
  gate while it is etched. This needs no cell.
- A long met3 run cannot be jumped, since met4 is frozen. Such a net would
  take the ``diode_2`` of the nearest group with a free one, connected near
  the input pin, off its group's tie. ``flow/metal_fix.tcl`` does not do this
  yet: it mends antennas with jumpers alone and stops if a violation is
  left, and the layer comparison stops a jumper that lands on met4. On the
  base of e9b008e the fix's two antenna violations were on met2 and took
  jumpers on met3.
- The fix revision's sign-off runs the antenna check as on the base.

On the base of release 1.4 the step ECO's own repair added 7 diodes, all
within about 120 um of each other in the encoder's rate control. Each group now
holds one, so at least 11 lie within reach of either rate control.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix revision is built from a routed revision by ``flow/metal_fix.tcl``,
which reconnects spare cells and existing nets only. No cell is added,
moved, resized or removed, fill stays as it is, and the touched nets are
routed again incrementally on met1 to met3. A net that carries met4 wires
keeps them. It never loses a pin, so the script cuts in on a net below met4,
moving back through buffers or, behind a NAND, into one of its inputs. It
gains no pin of the fix either, because the router joins a new pin to the
nearest part of the net, which may be on met4: it gains only the input of
the free spare buffer nearest its driver, where its wiring starts low, and
the fix's pins hang on that buffer's output. So met4, via3,
met5 and via4 stay as they were, and only the masks of met1 to met3 and of
the contacts and vias from li1 up to met3 change. The script finds every object
by query and stops if a count is not the planned one. The sign-off of a fix
revision (``signoff/fbc_fix.toml``, ``signoff/fbc_eco_fix.toml``) proves its
netlist equal to the resynthesis of its patched RTL, and its ``[frozen]``
table keeps the base layers, pins and outline and those four layers against
the start database. The fix ORs bit 4 into the read data of ``ID``, so each
fix revision reads its start revision's value with that bit set.

Each gate of the fix is the free spare of its kind nearest a point. A gate
that feeds the status flop or a read data flop is aimed at that flop, and
every other gate at the drivers of its inputs, so that a net of the base
gains a short branch only. After routing, the touched nets are extracted at
the slow corner. Where a pin of a net that gained pins sees more than
0.8 ns, the pins that the fix joined to it move behind the free spare
buffer nearest its driver, and the touched nets are routed again. The
margin below the 1.0 ns slew limit covers the difference between the
layout tool's extraction and the sign-off's. The script stops if the fix
adds a slew violation at either corner.

.. list-table::
   :header-rows: 1

   * - Revision
     - Built from
     - ``ID``
   * - ``fbc``
     - the RTL
     - 0x46424301
   * - ``fbc_eco``
     - ``fbc`` with the step increment and revision 2 in ``ID``
       (``eco/fbc_rc.patch``)
     - 0x46424302
   * - ``fbc_fix``
     - ``fbc`` with the ``CORE_RESET`` fix (``eco/core_reset.patch``),
       metal only
     - 0x46424311
   * - ``fbc_eco_fix``
     - ``fbc_eco`` with the same fix, metal only
     - 0x46424312

Clocking and power
------------------

- Each clock has a designed trunk of clkinv_16 inverters from its pin to
  the unit gates and to taps beside the other loads (Clock tree, below). The
  tree builder works only below the gates and taps, with clkbuf_8,
  clkbuf_16, clkinv_8 and clkinv_16, clusters of 48 within 120 um, a slew aim
  of 0.2 ns and a skew bound of 0.3 ns. Both SRAM clock pins of every macro
  hang on their port gates beside the macro, and ``make clock-report`` shows
  their insertion delay at each corner beside the registers'.
- Scan: every flop is swapped for its scan twin after the floorplan, and
  eight chains are stitched by location after global placement, seven in
  ``clk`` and one in ``apb_pclk``. No chain ends on a synchronizer's first
  stage, and ``scan_en`` is buffered as a tree.
- Power uses met1 rails, met4 straps every 27.1 um and met5 straps every
  27.2 um. A macro grid ties each SRAM's met4 ring to the met5 straps, and the
  block's supply pins are its met5 straps. Signals route on met1 to met4.

Clock gating
------------

Self-refresh is the block's main mode, and in it the encoder is enabled but
receives nothing. We therefore stop the clock of every unit that has no work,
and the clock of each SRAM port in every cycle where that port is not
selected. Gating changes no function at the ports or registers: a register
may miss only edges at which it would have loaded its own value, so every
change happens in the same cycle as without gating.

Every gate is ``fbc_clock_gate``, the latch-based sky130_fd_sc_hd__sdlclkp
with its test enable on ``scan_en``. The latch is open while ``clk`` is low,
so an enable that is 1 in a cycle passes the rising edge that ends the cycle.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers and pins behind it
     - Enable, 1 in a cycle where
   * - ``u_enc.u_pipe_gate``
     - encoder from the colour-transform flop to the packer: alignment and
       loop stages, step queue, prediction loops, group assembly, packer,
       ``u_enc.u_rc`` and ``u_enc.u_ratebuf``
     - the framer holds or hands over a pixel (``f_valid``, its padding and
       source flags), a pixel is in the colour, alignment or loop stage, a
       step is delivered, the group unit or the packer has work left (a
       fold or decision, a code, line-buffer writes, a window word, a slot
       tail), ``u_fm_wr`` reads a rate-buffer word or pops a descriptor, the
       cycle after any of these (``pipe_trail``), or the core reset
   * - ``u_fm_wr.u_gate``
     - frame-memory writer
     - a descriptor waits, the writer is in its header or slot phase, a
       rate-buffer read is in flight, ``fm_wr_valid`` is 1,
       ``wr_frame_done`` is 1, or the core reset
   * - ``u_dec.u_pipe_gate``
     - decoder frame state, unpacker, parser, ``u_dec.u_rc``, group FIFO,
       reconstruction and east output flops
     - a start, flush or ``line_go`` arrives, ``u_fm_rd`` writes a
       rate-buffer word or a header beat, the header check changes, a step
       is delivered, ``pix_out_valid`` is 1, the unpacker, parser or
       reconstruction has a move it can make (a read, a capture, a take, a
       free stage after a full one, a line in progress, a slot release that
       its last word allows), the frame is parsed and waits for its last
       beats, the three cycles after any of these (``pipe_settle``), or the
       core reset
   * - ``u_fm_rd.u_gate``
     - requester address and beat counters, header capture and skids
     - a start or a flush arrives from ``u_scanout``, a slot is released by
       the decoder, a request is wanted or presented or was taken in the
       previous cycle, a bad header ends the
       frame, a return is accepted, a skid holds a beat, the first cycle
       after reset, or the core reset
   * - ``u_write_gate`` of each SRAM wrapper
     - ``clk0`` of the macro
     - the wrapper's ``wr_en``, or ``wr_pending`` (a write in the previous
       cycle)
   * - ``u_read_gate`` of each SRAM wrapper
     - ``clk1`` of the macro
     - the wrapper's ``rd_en``, or ``rd_pending``
   * - ``u_capture_gate`` of each SRAM wrapper
     - the 32 read capture flops
     - ``rd_pending``, a read in the previous cycle
   * - ``u_enc.u_config_gate``
     - active configuration of the encoder
     - an accepted start of frame
   * - ``u_dec.u_header.u_gate``
     - decoder header copy
     - a header beat arrives or the copy is cleared
   * - ``u_regs`` bank gates
     - configuration registers of the APB side (frame-buffer bases, height,
       ``RC_INIT``, ``VBLANK_MIN``, the range table) and the core pending copy
     - an APB write of that register, or the taking of a configuration, or
       the bank's reset

The restructuring of release 1.5 added or retimed registers behind the
requester's and the writer's gates, and several of them load one or more
edges after the event that starts them. Each is covered by a term of its gate's enable in every cycle where it
loads:

.. list-table::
   :header-rows: 1

   * - Register
     - Loads when
     - Enable term
   * - ``u_fm_rd.queued_valid``
     - a request is issued while the port holds one, or the queued one moves
       to the port
     - ``want`` (an issue), ``fm_rd_req_valid`` (a request waits only behind
       a presented one)
   * - ``u_fm_rd.queued_addr``
     - a request is issued
     - ``want``
   * - ``u_fm_rd.addr_low``, ``addr_high``, ``addr_high_up``,
       ``addr_high_down``, ``step_slot``, ``step_back``
     - a request is issued, or a start or flush arrives
     - ``want``, ``rd_start``, ``dec_flush``
   * - ``u_fm_rd.outstanding``, ``drop_count``
     - a cycle after a request is taken, a return is accepted, or a start
       or flush arrives
     - ``request_taken_q``, ``accepted``, ``rd_start``, ``dec_flush``
   * - ``u_fm_wr.slot_index``, ``addr_count``, ``addr_carry``,
       ``span_part``
     - a descriptor is popped, and in the nine cycles after it while the
       slot address is built
     - ``desc_valid``, then ``phase`` not ``IDLE`` (a slot beat waits for
       ``addr_count`` 0, so the phase cannot end first)
   * - ``u_fm_wr.beat_high_up``
     - the slot address is complete, or a slot beat carries into bit 8
     - ``phase`` not ``IDLE``
   * - ``u_fm_wr.held_addr``, ``held_data``, ``held_last_header``,
       ``held_frame_end``, ``held_frame_buf``
     - a beat is formed
     - ``phase`` not ``IDLE``
   * - ``u_fm_wr.held_valid``
     - a beat is formed while the port holds one, or the held beat moves to
       the output register
     - ``phase`` not ``IDLE``, ``fm_wr_valid`` (a beat is held only behind a
       presented one)

``u_fm_rd.request_taken_q`` is on the free clock, because it must see the
edge after every taking whatever the gate does.

The rules that every enable keeps are these:

- Whenever an enable is 0, every register behind the gate would load its own
  value at that edge. This is the condition for gating without a change of
  function. It covers every event input from a neighbouring unit as well as
  from the ports, and the cycle after a change that returns a register to its
  rest value, such as the end of a one-cycle pulse. ``make gating-trace``
  compares the ports and the registers of every bench run, edge by edge,
  with the same RTL with its gates open, except the gates that are the only
  load enable of their flops (the register banks, ``u_enc.u_config_gate``
  and the SRAM read captures).
- Status, commit, stray-count and ``BUFFERS`` registers of the register
  file, the handshake flops and the handshake reset flops stay on the
  ungated clocks. Only the configuration
  registers sit behind write gates.
- An enable is formed from register outputs of the same clock and never
  depends on a port. Most terms are flags. The deepest are the decoder's
  read and request decisions (a 10-bit compare with a 4-bit add, a line
  compare and a room select), about 2 ns at the slow corner. The SRAM
  selects are registers or one gate from registers (``rd_en_q &&
  rd_slice_q`` and the like). An enable must meet the gate's setup, which
  comes earlier than a flop's by the difference in insertion delay, about
  1.5 to 2 ns for a unit gate near the root and about 0.5 ns for an SRAM gate
  at a leaf, so several ns remain. Sign-off times every gate's enable as a
  clock-gating check.
- Events from the ports are taken by registers that stay clocked: the
  framer, which accepts or discards pixels even with the encoder disabled,
  the return stage of ``u_fm_rd`` (input flops, header beats,
  ``fm_rd_data_ready`` and the stray count), which loads from the pins in
  every cycle, the scanout sequencer, which counts strobes and blanking, the
  reset synchronizers and the core side of the register handshakes. A gated
  unit hears of an event from one of these registers, in the cycle where it
  must act on it.
- Some registers copy another register one to three cycles after it moved
  (read addresses and slices, the group unit's predicted sizes, the parser's
  extract stage). The encoder gate therefore stays open one cycle after its
  last event and the decoder gate three, counted by ``pipe_trail`` and
  ``pipe_settle`` on the ungated clock.
- The decoder gate does not use ``dec_idle``, because the decoder leaves idle
  as soon as a frame is parsed and chooses the next one, so it is almost never
  idle in self-refresh. It closes in vertical blanking once every stage has
  drained and no beat arrives.
- An SRAM port's gate opens in exactly the cycles where the port was
  selected before gating, and ``csb0`` and ``csb1`` keep their selects, so the
  macros see the same accesses. The wrappers, their ``rd_pending`` flops and
  their gates are clocked from the ungated ``clk``, so a port's clock does
  not depend on the gate of the unit that drives it.

The read hazard is the one known from the macros: ``dout1`` settles after
the falling edge of a read cycle and is unknown after the next rising edge of
``clk1``. The macro latches its select at the rising edge and keeps a
selected port's word line on while the clock is low, so a port that stopped
right after an access would stay selected. Each port gate therefore also
passes the edge after the last access, at which the macro latches the
deselect, as it did at every edge before gating. The capture gate opens in
the cycle after a read from ``rd_pending``, and the capture flops take
``dout1`` at that rising edge, the same edge and the same hold case as a
read followed by another read. They do not load again until after the next
read, so the prediction loops, the above-sample prefetch and the unpacker see
only data of a read cycle, exactly as before.

A decoder line buffer is idle while the other slice is decoded and in
blanking, and the encoder's line buffers and rate buffers are idle while no
line is coded, so their port clocks stop there. In self-refresh only the decoder, ``u_fm_rd`` and their macros'
selected ports are clocked, and with both units disabled only the always
clocked registers above are.

Resets and scan
~~~~~~~~~~~~~~~

- Every unit gate and both port gates of each SRAM are open while their
  reset is low, as the register-bank gates were in 1.0.1. The gated
  registers take their asynchronous reset without a clock edge in any case,
  but a reset that is low from power-up clears a flop in simulation only at a
  clock edge, and the macros latch a deselect of both ports at each edge in
  reset, so no word line stays on from power-up. The trail and settle
  registers reset to 1, so the gates also pass the first edge after reset,
  at which some registers leave their reset values in 1.0.1 too.
- The gate's latch has no reset; it follows the enable in each low phase of
  ``clk``. A reset that asserts while the latch holds 1 lets that pulse end
  normally, and the registers behind it are held in reset.
- A core reset alone clears the core pending copy and the encoder's active
  copy to their reset values, through their banks' asynchronous reset, whose
  gate stays open while the reset is low.
- An APB reset alone closes the register-bank gates of the APB side. From
  release 1.2 it clears the core side of the handshakes only on a ``clk``
  edge (Handshake resets), so it can end the taking of a configuration only
  between two edges and never inside the latch window of the pending-copy
  gate. The outcome at the ports is stated in ``interface.rst``.
- Enable rule: the enable of every gate changes only on a rising edge of its
  own clock, except while every register behind the gate is held in reset by
  the reset that moves the enable. The gates and the one reset that may move
  each enable between edges:

  .. list-table::
     :header-rows: 1

     * - Gates
       - Clock
       - Enable
       - May move between edges
     * - ``u_regs.u_fb_base0``, ``u_fb_base1``, ``u_height``,
         ``u_rc_init``, ``u_vblank``, ``g_range[0..14].u_range`` (20 banks)
       - ``apb_pclk``
       - an accepted write to the register, or ``~apb_rst_n`` (the
         synchronized APB reset); the write is accepted while ``BUSY`` is 0
       - ``apb_presetn`` (``apb_rst_n`` and ``apb_hs_rst_n`` fall with it),
         which resets every bank register; a core reset moves ``BUSY`` only
         on an ``apb_pclk`` edge
     * - ``u_regs.u_pending``
       - ``clk``
       - ``config_take`` (core side of the configuration handshake), the
         second take after an APB reset, or ``~rst_n`` (the synchronized
         core reset ``core_rst_n``)
       - ``rst_n`` (``core_hs_rst_n`` and ``core_rst_n`` fall with it), which
         resets the pending copy; an APB reset moves the enable only on a
         ``clk`` edge
     * - ``u_enc.u_config_gate``, ``u_enc.u_pipe_gate``, ``u_fm_wr.u_gate``,
         ``u_dec.u_pipe_gate``, ``u_dec.u_header.u_gate``, ``u_fm_rd.u_gate``
       - ``clk``
       - core registers (Clock gating table)
       - ``rst_n``, which resets every register behind them
     * - write, read and capture gates of the eight SRAM wrappers (24)
       - ``clk``
       - ``wr_en``, ``rd_en``, the pending flops, ``~rst_n`` (``core_rst_n``)
       - ``rst_n``. The macros have no reset, but they hold only line and
         rate-buffer words, and after a core reset every word is written
         before it is read, so a clock pulse cut by the reset's assertion
         can spoil no word that is used; the flops behind the capture gates
         are reset by ``rst_n``

  Every enable is a function of registers of the gate's own domain and of
  that domain's resets, and no port reaches an enable without a register, so
  nothing else can move it between edges. In scan mode the rule does not
  hold and need not: ``scan_en`` opens every gate through its test enable in
  shift, and in capture the resets come from the ports and are held inactive
  by the tester. A simulation check bound to every
  gate (``tb/fbc_gate_rule.sv``, ``make gate-rule``) fails an enable that
  changes in a time step
  without a rising edge of the gate's clock while the gate's listed reset is
  high, in every bench run.
- After a core reset ends, a unit is clocked from the first cycle in which
  one of its enable registers is set, and the first edge through the gate is
  the one at which the register that asked for it would change. An access in
  the first cycle after reset is taken by the ungated registers above.
- In ``shift`` mode ``scan_en`` at 1 opens every gate, so every scan flop and
  every macro port is clocked at each shift edge. In capture (``scan_mode``
  at 1 and ``scan_en`` at 0) the gates follow their enables, which are scan
  flops themselves.

Clock tree
~~~~~~~~~~

Release 1.2 left the tree to the builder from the pins down. Its root was a
chain of up to nine clkbuf_16 stages ahead of the unit gates, each about
0.3 ns at the slow corner, because the builder balances the gates' deep
branches against the free registers and then cuts every upper net that
breaks the clock-path limit. The registers saw 4.36 to 4.99 ns. From release
1.3 the part of the tree that crosses the die is designed, and the builder
only fills in the short branches below it.

The plan rests on one fact of the library: at ss_100C_1v60 clkinv_16 passes
an edge in about 0.2 ns into 0.15 pF, while clkbuf_16, whose first stage is
small, needs 0.3 ns into the same load and 0.23 ns into none. An inverter
every 400 um therefore carries the clock about 2.5 times as far per
nanosecond as the builder's buffers did.

Trunk
    Each clock leaves its pin at the south centre (x = 1606 um) through a
    clkinv_16 beside the pin, runs north on met4 up the middle channel to a
    hub at the centre of the logic band (y = 785 um, halfway between the
    macro rows at 470 and 1101 um), and from the hub west and east on met3
    along the band. An inverter sits at every pitch of 400 um, both on the
    spine and on the arms. The arm nodes are the junctions of the columns
    at x = 1606 ± 400 k um, k = 1 to 4, clipped to the core.
Columns, hubs and ribs
    Every load of the clock pin is given to the column whose junction is
    nearest in x. A unit gate (20 or more registers behind it) moves to its
    junction, 60 um from it toward its registers, and drives a rib of its
    own from there to the place it had among its registers (a copy's at
    their centre), where the rib's last stage drives the gate's branch. The rib has a
    clkinv_16 every pitch of 400 um; it starts on a clkbuf_16 where its
    inverters alone would invert the clock, and else on a clkinv_8, so that
    it arrives upright and the gate drives a light input. A clkinv_8 has
    half the drive, so a rib whose first segment would run over 350 um takes
    one segment more and a clkbuf_16 head (release 1.4: a 366 um segment
    behind a clkinv_8 reached 0.233 ns). A rib so stops
    with its gate, and in idle only the trunk to the gates' clock pins
    toggles. The gate takes the clock upright at its junction: the five
    gates of a column with the deepest branch and rib (the builder's branch
    delay and 0.22 ns a rib stage) take an upright junction net itself, and
    the others a hub beside the junction, a clkbuf_16 after an upright
    junction and a clkinv_16 after an inverted one, with at most twelve
    gates each. The other loads of the logic band (free registers, SRAM
    port gates with their one macro pin) hang on a column driver beside the
    junction, one inverter or two to make it upright, whose net the builder
    spreads. Loads in the strips north and south of the macros are grouped
    by column and halved until a group spans 300 um at most; each group gets
    a tap on its load nearest the group's centre, fed by a wire of its own
    from the junction (a clkbuf_16 and then an inverter every pitch), and the
    builder spreads the tap's net. A wire whose vertical run would cross a
    macro takes the channel beside it, so that no repeater lands on a
    macro. (The first tree of release 1.3, commit c13a342, left the gates
    beside their registers and hung them on shared ribs of like gates,
    which carried the clock ungated to every gate.)
Gate copies
    A unit gate with more than 150 registers is copied in the layout, so
    that each copy clocks at most 150 registers that lie together, found by
    halving the loads along the longer side and six rounds of reassigning
    each load to the nearest copy. A copy has the gate's own cell, enable,
    test enable and clock, so it passes the same edges, and the netlist
    comparisons take copied gates as the same function. The encoder and
    decoder pipeline gates, the register file's pending copy, the
    frame-memory units, the configuration gate and the header copy are
    copied (36 copies on the layout of e9b008e, 33 in releases 1.3 and 1.4). Without copies the two pipeline gates each
    drove one branch across half the die, five to seven builder levels and
    1.5 ns deep.
Below the gates
    The builder builds every gate's branch first, with the gate still among
    its registers, then the tap and column nets with the gates as
    sinks that carry their branch's delay. The root buffer that it puts
    behind a tap or column driver is removed and its loads join the
    driver's net, since the driver stands in for it. Clusters of 48 within
    120 um let a branch of 150 registers end in two levels: at 1.8 fF a
    clock pin, 48 pins and their wire are about 0.15 pF, which clkbuf_16
    drives with a 0.2 ns edge; a small cluster of free registers takes a
    clkbuf_4. The builder's upper nets that exceed the clock-path limit
    over 1.4 at placement get the largest cell of their kind or a copy of
    their driver, as in release 1.2; the trunk's own nets are left alone.
Balance
    After legal placement each gate on a rib, column driver and strip wire
    is timed at the slow corner, and every one whose registers come earlier
    than the latest of its clock by more than 0.2 ns gets delay cells,
    about 0.22 ns each. A gate gets them between its output and its rib (a
    clkbuf_4 next to the rib, clkbuf_1 above it), so that they stop with
    the gate; a driver gets them ahead of its input (clkbuf_8 next to an
    inverter, whose clkinv_16 input it drives, clkbuf_4 next to a buffer,
    clkbuf_1 above). The same is done again on the global route's
    parasitics, which read long clock wires up to 0.5 ns faster than the
    placement estimate, and last on the detailed routing, extracted with
    the slow corner's rules, with the new cells placed and routed
    incrementally; a later round adds its cells at the head of a chain.
    These two also add cells to a point whose earliest register leads the
    clock's last by more than 0.4 ns, as far as its own last register
    allows. No step takes a delay cell out again. Release 1.2 had balanced
    with the builder's chains, 0.63 ns apart at the registers.
apb_pclk
    The same scripts build ``apb_pclk``: its loads lie in two columns near
    the middle channel (the register file and the APB interface), and its
    bank gates, each with 10 to 24 registers, stand at their junctions.

Every stage of the trunk, calculated from the kit's Liberty at
ss_100C_1v60 and the platform's layer RC (met3 0.215 fF and 0.157 ohm per
um, met4 0.148 fF and 0.157 ohm per um) by ``flow/clock_stages.py``, with
the loads that the stage carries in the layout (at a junction the next arm
inverter, the column driver, six gates, a hub and five delay chains):

.. list-table:: Trunk stages at ss_100C_1v60 (input edge 0.2 ns at the pin)
   :header-rows: 1

   * - Stage
     - Cell
     - Wire
     - Load (pF)
     - Delay (ns)
     - Edge (ns)
   * - pin to spine repeater
     - clkinv_16
     - 392 um met4
     - 0.096
     - 0.196
     - 0.127
   * - spine repeater to hub
     - clkinv_16
     - 385 um met4
     - 0.178
     - 0.234
     - 0.200
   * - arm, each pitch
     - clkinv_16
     - 400 um met3
     - 0.207
     - 0.288
     - 0.230
   * - hub buffer, twelve gates
     - clkbuf_16
     - 120 um met3
     - 0.077
     - 0.373
     - 0.149
   * - gate to a clkinv_8 rib
     - sdlclkp_4
     - 20 um
     - 0.025
     - 0.416
     - 0.155
   * - rib, clkinv_8 stage
     - clkinv_8
     - 340 um met4
     - 0.089
     - 0.232
     - 0.178
   * - rib, clkbuf_16 stage
     - clkbuf_16
     - 400 um met4
     - 0.098
     - 0.392
     - 0.178
   * - rib, clkinv_16 stage
     - clkinv_16
     - 400 um met4
     - 0.098
     - 0.194
     - 0.127
   * - column driver
     - clkinv_16
     - 150 um met3
     - 0.062
     - 0.163
     - 0.094
   * - delay cell into a delay cell
     - clkbuf_1
     - 10 um
     - 0.004
     - 0.232
     - 0.101

A gate in the second column west of the hub is so reached in about 1.2 ns
(pin, 2 spine and 2 arm stages with the pin's own 0.16 ns), or 1.5 ns
through a hub. The gate takes 0.42 ns, its rib of two stages about 0.43 ns
and its copy's branch two builder levels of about 0.3 ns, so that its
registers see about 2.6 ns plus the balance. The junction is the stage to watch: by this calculation an arm
stage that carries six gates, a hub and five delay chains reaches the
0.23 ns limit. Release 1.3 let six gates take a junction net (0.222 ns in
its layout), and release 1.4 five, since a shift of the balance put 0.232
to 0.234 ns on a junction net with six in trial layouts of the base with
spare cells. The rest take a hub.

The trunk script (``flow/trunk.tcl``, called from ``flow/cts.tcl``) finds
the clock pins, macros, gates and loads by query and stops when what it
finds is not what this plan says: a clock pin more than 100 um from the
core's centre or above the south edge, a count of macros other than eight,
a trunk segment longer than the pitch, a gate more than 900 um from its
junction, a load more than 900 um from its tap, a rib or tap whose
inversions from the pin are odd, or a rib hub whose loads' pins add up to
more than 0.25 pF.

.. list-table:: Targets of release 1.3, held by project checks
   :header-rows: 1

   * - Figure
     - Target
     - Check
   * - ``clk`` insertion at the registers, ss, mean
     - 3.0 ns at most
     - ``make clock-report``
   * - ``clk`` insertion at the registers, ss, max minus min
     - 0.50 ns at most
     - ``make clock-report``
   * - Every tree pin, every corner, both modes
     - 0.23 ns at most
     - ``make clock-report``
   * - Clock class power, active / self-refresh / idle
     - 14.0 / 8.0 / 3.0 mW at most
     - ``make power-modes``
   * - Total power, active / self-refresh / idle
     - 80.0 / 56.0 / 33.0 mW at most
     - ``make power-modes``, ``make eco-power-modes``
   * - Port skew on ``clk`` at ss
     - 0.30 ns at most
     - ``make timing-targets``
   * - Setup and hold slack at sign-off, both revisions
     - +0.30 ns and +0.05 ns at least
     - ``make timing-targets``, ``make eco-timing-targets``

Clock-path slew limit
~~~~~~~~~~~~~~~~~~~~~

The constraints hold every pin of both trees (buffers, gates, macro and
register clock pins) to 0.23 ns in every mode and at every corner. The limit
follows from the clock pins of the registers. Sign-off allows 150 ps there at
typical, and the cells of the tree have a slew ratio between ss_100C_1v60 and
tt_025C_1v80 of 1.53 (clkbuf_16 at 100 fF) to 1.72 (sdlclkp_4 at 20 fF) for
the same load. The smallest ratio gives 150 ps x 1.53 = 0.23 ns as the
largest slow-corner slew that still meets the typical limit for any of them.
The tree aims at 0.2 ns at the registers (``CTS_MAX_SLEW``), which leaves
30 ps for what routing adds to the placement estimate.

The cost of a slower clock edge is small at the registers and gates but adds
up along the tree, so the same limit is held at every pin. At ss_100C_1v60,
from the kit's Liberty:

.. list-table:: Growth with clock slew between 0.2 and 0.4 ns, ss_100C_1v60
   :header-rows: 1

   * - Cell and arc
     - At 0.20 ns
     - Growth (ps per ps of slew)
   * - sdfrtp_1, CLK to Q at 5 fF
     - 0.740 ns
     - +0.39
   * - sdfrtp_1, setup of D
     - 0.640 ns
     - -0.25
   * - sdfrtp_1, hold of D
     - -0.193 ns
     - +0.12
   * - sdfrtp_1, least high pulse on CLK
     - 0.602 ns
     - +1.55
   * - sdlclkp_4, CLK to GCLK at 20 fF
     - 0.400 ns
     - +0.35
   * - sdlclkp_4, setup of GATE
     - 0.259 ns
     - -0.16
   * - clkbuf_4, A to X at 30 fF
     - 0.375 ns
     - +0.45
   * - clkbuf_16, A to X at 30 fF
     - 0.296 ns
     - +0.42

A register-to-register path whose ends both see the limit instead of the aim
loses about 4 ps (clock to output +12 ps, setup -8 ps). Each buffer stage on
a slow edge is 13 ps later, and the ratio of slow to fast corner edges of
the tree's cells (2.0 to 2.4) moves such a branch differently at each
corner. That is why the buffer inputs inside the tree keep the same limit as
the registers.

The limit lengthens the tree. On the netlist of release 1.0.1 the tree
builder's own estimate of insertion at the slow corner was 2.58 to 3.00 ns
without a limit, 3.43 to 3.81 ns at 0.30 ns and 3.94 to 4.15 ns at 0.23 ns,
because the upper nets must be cut into shorter spans. The gates themselves
add no insertion: with all of them the tree is 3.87 to 4.06 ns by the same
estimate.

``make clock-report`` reads the slew at every pin of the tree in each mode
(``fbc_func.sdc`` and ``fbc_shift.sdc``, one session each) at the three
corners, on the hand-off parasitics, and fails if any pin is over the limit.
It also gives the insertion delay at the registers and the SRAM clock pins.

.. list-table:: Routed layout, clk, ns (sign-off and ``make clock-report``)
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Release 1.2
     - Release 1.3, first tree (c13a342)
     - Release 1.3
   * - Insertion at registers, ss (min / mean / max)
     - 2.802 / 3.008 / 3.165
     - 3.938 / 4.251 / 4.522
     - 4.364 / 4.751 / 4.992
     - 2.656 / 2.872 / 3.018
     - 2.576 / 2.722 / 2.850
   * - Insertion at SRAM clock pins, ss
     - 2.857 / 2.950 / 3.045
     - 4.092 / 4.229 / 4.330
     - 4.430 / 4.666 / 4.784
     - 2.802 / 2.908 / 3.034
     - 2.688 / 2.758 / 2.884
   * - Worst clock slew, ss: buffers / gates / registers
     - 0.457 / - / 0.203
     - 0.204 / 0.201 / 0.151
     - 0.201 / 0.201 / 0.184
     - 0.203 / 0.179 / 0.185
     - 0.222 / 0.222 / 0.190
   * - Tree pins over 0.23 ns at ss
     - -
     - 0
     - 0
     - 0
     - 0
   * - Port skew on ``clk`` at ss (sign-off)
     - 0.192
     - 0.273
     - 0.387
     - 0.141
     - 0.114
   * - Worst setup / hold (sign-off)
     - +0.311 / +0.057
     - +0.679 / +0.100
     - +0.435 / +0.096
     - +0.338 / +0.076
     - +0.420 / +0.076

Every pin of both trees is within the limit in both modes at every corner.
In release 1.3 the ``clk`` tree holds 131 trunk, hub, column, tap and rib
cells, 207 delay cells and 580 cells of the builder, and 64 gates (the 31
gates of the RTL and 33 copies); its first tree had 105, 176 and 579, and
release 1.2 had 1,286 buffers and inverters and 31 gates (half the buffer
pins of its clock report). The unit gates sit 5 to 7 cells below the pin
and the registers 11 to 16, counting the delay cells. The worst setup path
at sign-off enters at the north port ``fm_rd_req_ready`` and ends at
``u_fm_rd.room[1][6]``, +0.420 ns; the first tree's was a register path of
the encoder (``u_enc.step_count[1]`` to
``u_enc.u_group.store_residual[57]``) at +0.338 ns. On the layout of
e9b008e (run record 22) the ``clk`` tree has 67 gates (31 and 36 copies),
and the worst setup path at sign-off runs from
``u_dec.u_unpacker.window_bits[1]`` to ``u_dec.u_unpacker.window[68]``
with +0.462 ns.

Timing budgets
--------------

The core period is 12.2 ns. Setup uncertainty takes 0.37 ns and the 5%
derate about 0.5 ns of a full path, and the scan mux about 0.18 ns, which
leaves about 10.1 ns of logic and wire after clock-to-output and setup.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay (ns)
     - Left on chip (ns)
   * - West (``pix_in_*``)
     - 4.9
     - 6.9
   * - East (``pix_out_*``)
     - 5.5
     - 6.3
   * - North (``fm_*``)
     - 6.1
     - 5.7
   * - APB (of 25 ns)
     - 10.0
     - 14.6

Crossings between ``clk`` and ``apb_pclk`` and the asynchronous resets are
bounded at one core period, 12.2 ns, without clock latency. The SRAM input
pins carry a 0.04 ns slew limit in their views that no cell meets, so the
flow reads copies without it and the constraints hold those pins to the
design limit of 1.0 ns.

Duty cycle of ``clk``
~~~~~~~~~~~~~~~~~~~~~

``clk`` may reach the pin with a duty cycle of 45 to 55 %, so either phase
can be 5 % of the period, 0.61 ns, shorter than half a period. Only paths
between opposite edges of ``clk`` see this. In this design they are the SRAM
read paths: ``dout0`` and ``dout1`` change after the falling edge at the
macro's clock pin and are taken by flops at the next rising edge (232
endpoints). No path runs from a rising to a falling edge, no register is
clocked on the falling edge, and the clock gates check their enables at the
rising edge, so none of these depends on the duty cycle.

At 55 % the low phase is 5.49 ns, which the read path's setup loses. At 45 %
the high phase is 5.49 ns, which brings the read path's hold edge 0.61 ns
closer. The constraints therefore add 0.61 ns to the uncertainty between
opposite edges of ``clk`` in ``func`` and in the flow:

.. list-table::
   :header-rows: 1

   * - Edges of ``clk``
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - Rise to rise
     - 0.37
     - 0.05
   * - Rise to fall, fall to rise
     - 0.98
     - 0.66

On release 1.3's layout the worst read path (``u_dec.u_rate_s0`` bit 24 at
ss) then has 3.33 ns of setup slack instead of 3.94 ns, and the read paths'
hold slack is 5.64 ns instead of 6.25 ns.

The shortest phase, 5.49 ns, must also cover the pulse widths. The largest
Liberty requirement is the 2 kbyte SRAM's 0.978 ns on its clock pins
(1.08 ns with the 10 % derate), and a flop needs under 0.9 ns at ss. The
sign-off's pulse-width check uses the 50 % waveform, and its smallest margin
is 4.99 ns at an SRAM clock pin at ss, which leaves 4.38 ns at 45 %. No
pulse-width setting is needed in the constraints.

``shift`` runs at 40 ns, where a read path has about 20 ns to spare, and
gets no duty-cycle margin.

``scan_en`` in shift
~~~~~~~~~~~~~~~~~~~~

``func`` holds ``scan_en`` at 0. In ``shift`` it is timed like the other
test pins, with an input delay of at most 16 ns (40 % of the 40 ns period)
and at least 0 ns, from the mean arrival of each clock. It drives the scan
enables of 6,657 flops and clock gates in the ``clk`` domain (67 of them
gates) and 456 in the ``apb_pclk`` domain (20 gates) on the layout of
e9b008e.

- A delay from one clock alone makes the other domain's enables a crossing,
  and the crossing bound of 12.2 ns can never hold a 16 ns input delay. In
  ``shift`` the tester drives both clocks at the same 40 ns period and in
  phase, so the constraints time the paths between the two clocks as
  paths of one clock there, without the crossing bound. Hold between the
  two clocks stays untimed in ``shift`` as in ``func``.
- ``scan_en`` takes its budget from both clocks, so the setup and hold of
  every enable is timed, the hold of each domain's enables from its own
  clock.
- Functional paths are timed in ``shift`` too, now that ``scan_en`` is free,
  at the 40 ns period.

The slack of the enables is given by the release's run record.
