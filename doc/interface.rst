Lucknow-FBC interface
=====================

Every port is registered at the boundary, with no logic between the pin and
its flop, with two exceptions. The first is ``fm_wr_ready`` and
``fm_rd_req_ready``, which steer the update of their port's output
registers in the same cycle, because a
valid/ready source whose ``ready`` is sampled a cycle late either issues a
request twice or drops it. Their paths are timed within the north budget
(6.1 ns at 82 MHz, 5.0 ns at 100 MHz). The five core handshake outputs
(``pix_in_ready``, ``pix_out_valid``, ``fm_wr_valid``, ``fm_rd_req_valid``,
``fm_rd_data_ready``) are the other exception: each is its register ANDed
with ``rst_n``, so that it falls with the pin (specification, Clocks, modes
and resets).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 82 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pix_in_data[23:0]``
     - in
     - ``clk``
     - R in 23:16, G in 15:8, B in 7:0
   * - ``pix_in_valid``
     - in
     - ``clk``
     - pixel present
   * - ``pix_in_sof``
     - in
     - ``clk``
     - pixel is column 0 of line 0
   * - ``pix_in_eol``
     - in
     - ``clk``
     - pixel is the last of its line
   * - ``pix_in_ready``
     - out
     - ``clk``
     - pixel accepted when valid and ready are both 1
   * - ``pix_out_data[23:0]``
     - out
     - ``clk``
     - decoded RGB, same bit order
   * - ``pix_out_valid``
     - out
     - ``clk``
     - one pixel a cycle, 960 a line
   * - ``pix_out_line_start``
     - in
     - ``clk``
     - line-start strobe from the formatter, one cycle at 1
   * - ``fm_wr_addr[23:0]``
     - out
     - ``clk``
     - beat address
   * - ``fm_wr_data[63:0]``
     - out
     - ``clk``
     - beat
   * - ``fm_wr_valid``
     - out
     - ``clk``
     - held with address and data until ``fm_wr_ready``
   * - ``fm_wr_ready``
     - in
     - ``clk``
     - write taken in a cycle with valid and ready at 1
   * - ``fm_rd_req_addr[23:0]``
     - out
     - ``clk``
     - beat address of one read
   * - ``fm_rd_req_valid``
     - out
     - ``clk``
     - held with the address until ``fm_rd_req_ready``
   * - ``fm_rd_req_ready``
     - in
     - ``clk``
     - request taken in a cycle with valid and ready at 1
   * - ``fm_rd_data[63:0]``
     - in
     - ``clk``
     - returned beat, in request order
   * - ``fm_rd_data_valid``
     - in
     - ``clk``
     - beat present
   * - ``fm_rd_data_ready``
     - out
     - ``clk``
     - beat taken in a cycle with valid and ready at 1
   * - ``apb_pclk``
     - in
     -
     - APB clock, 40 MHz
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - ``apb_pclk``
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_pclk``
     - APB3 response
   * - ``scan_mode``, ``scan_en``
     - in
     - static, shift
     - test mode and shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - shift
     - chains 0 to 6 in ``clk``, chain 7 in ``apb_pclk``

Handshakes
----------

- West: the encoder samples ``pix_in_*`` every cycle. A pixel counts only in
  a cycle where ``pix_in_ready`` is 1. ``pix_in_ready`` comes from a register
  and does not depend on ``pix_in_valid``.
- North write: address and data stay constant while ``fm_wr_valid`` is 1 and
  ``fm_wr_ready`` is 0. Beats of one slot leave in address order. The order
  between the header and slots, and between the two slices, is the order of
  coding. The bench compares the memory contents, which do not depend on it.
- North read: a request stays constant until it is taken. Every beat returns
  exactly once, in request order. The controller may return a beat in the
  cycle after its request at the earliest, and one beat a cycle at most.
- East: ``pix_out_valid`` is 1 for exactly the cycles that carry a pixel.
  ``pix_out_data`` is 0 while ``pix_out_valid`` is 0.
- APB3: every transfer takes at least one wait state. ``apb_pready`` rises in
  the second cycle of the access phase at the earliest, for one cycle.
  ``apb_prdata`` is valid in that cycle and 0 otherwise. ``apb_pslverr`` is 1
  with ``apb_pready`` for a refused transfer and 0 in every other cycle.
- An access whose setup phase falls while the APB domain is still leaving
  reset (its synchronizer not yet released) is answered once the domain is
  out of reset, because the master holds the access phase until
  ``apb_pready``.
- The header's beats leave in order 0 to 7, ahead of the frame's first slot.
- A line is being output from the strobe that starts it to its 958th pixel.
  A strobe in the cycle of the 959th pixel or later starts the next line.

Registers
---------

Addresses are byte addresses on ``apb_paddr``; bits 1:0 are ignored. Fields
not listed read 0 and ignore writes. An address that is not listed reads 0
and answers ``PSLVERR``. The registers marked *cfg* are configuration: a
write to them while ``COMMIT.BUSY`` is 1 answers ``PSLVERR`` and changes
nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``CTRL``
     - rw, cfg
     - 0 ``ENC_EN``, 1 ``DEC_EN``
     - 0
   * - 0x004
     - ``COMMIT``
     - w, r
     - write 0 ``CONFIG``, 4 ``MARK0``, 5 ``MARK1``; read 0 ``BUSY``
     - 0
   * - 0x008
     - ``STATUS``
     - r, w1c
     - sticky event bits, below
     - 0
   * - 0x00C
     - ``FB_BASE0``
     - rw, cfg
     - 23:0 beat address of buffer 0
     - 0x000000
   * - 0x010
     - ``FB_BASE1``
     - rw, cfg
     - 23:0 beat address of buffer 1
     - 0x020000
   * - 0x014
     - ``FRAME_HEIGHT``
     - rw, cfg
     - 9:0 lines a frame, 1 to 720; a written value (all 32 bits) outside
       that range answers ``PSLVERR``
     - 720
   * - 0x018
     - ``RC_INIT``
     - rw, cfg
     - 12:0 starting fullness of each slice line
     - 6656
   * - 0x01C
     - ``VBLANK_MIN``
     - rw, cfg
     - 15:0 strobe-free cycles that mark a frame start
     - 4096
   * - 0x020
     - ``STRAY_COUNT``
     - r
     - 7:0 stray returns dropped since core reset, saturating
     - 0
   * - 0x024
     - ``BUFFERS``
     - r
     - 0 ``COMPLETE0``, 1 ``COMPLETE1``, 2 ``NEWEST``: the core's buffer
       flags and newest index as last carried by the status handshake; 3
       ``VALID``: flags carried since the last APB reset
     - 0
   * - 0x040 + 4k
     - ``RANGE_k``, k = 0 to 14
     - rw, cfg
     - 12:0 ``T_k``, 18:16 ``S_k``
     - table below
   * - 0x0FC
     - ``ID``
     - r
     - 31:8 0x464243, 7:0 revision
     - 

- ``COMMIT.CONFIG`` opens the configuration request and sets ``BUSY``, which
  clears when the core has copied the registers and its acknowledge has
  returned to 0, so a ``COMMIT`` accepted after ``BUSY`` reads 0 always
  starts a new four-phase transfer. A write with ``CONFIG``, ``MARK0`` or
  ``MARK1`` set while ``BUSY`` is 1 answers ``PSLVERR``.
- ``MARK0`` and ``MARK1`` travel with the same request and declare buffer 0
  or 1 complete, buffer 1 winning as newest when both are set. They are
  applied when the core copies the registers, and only to a buffer in which
  the encoder has started no frame since the core reset. A write that sets
  ``MARK0`` or ``MARK1`` without ``CONFIG`` opens the same request, and the
  registers are copied as for ``CONFIG``.
- While the core side of the handshakes is not up, a write to ``COMMIT``
  that sets ``CONFIG``, ``MARK0`` or ``MARK1`` answers ``PSLVERR`` and has no
  effect, and ``BUSY`` reads 0. The core side is not up while the core is in
  reset, until ``clk`` has run two edges after ``rst_n`` rose (also when
  ``clk`` is stopped), and after an APB reset until ``clk`` has run and the
  core side has been cleared and come up again (Resets, below).
- ``STATUS`` bits are set by core events carried across by the status
  handshake, at most 9 ``apb_pclk`` and 6 ``clk`` periods after the ``clk``
  cycle in which the core flags the event (298 ns at 82 MHz, 285 ns at
  100 MHz). The bound holds also for an event that waits for an open
  transfer to finish its four phases before its own is sent. Writing 1
  clears a bit. If a set arrives in the cycle of the clearing write, the bit
  stays 1. Bit 14 (``CORE_RESET``, fix revisions only) is set by the APB side
  itself (Status bits, below).
- ``STRAY_COUNT`` is carried with the status handshake. After an APB reset
  alone it reads 0 until the next status transfer.
- ``BUFFERS`` is loaded by each status transfer that carries the buffer
  flags, and the core sends them whenever they differ from those it sent
  last. A core reset alone leaves ``BUFFERS`` as it was, so after a core reset
  in self-refresh it names the buffer that holds the newest complete frame:
  software marks that buffer with ``COMMIT`` (``CONFIG`` and ``MARKn``,
  ``DEC_EN`` set) and the panel is refreshed from it without a link frame. An
  APB reset clears ``BUFFERS``; the core sends its current flags again once
  the handshake is up, and ``VALID`` rises with them. With ``clk`` running, a
  change of the flags in the last 350 ns before a core reset can be missing,
  and the outcome of a ``MARK`` shows at most 350 ns after ``BUSY`` reads 0.
- Writes to ``ID``, ``STRAY_COUNT`` and ``BUFFERS`` are ignored without an
  error.
- ``ID`` gives each functional revision a revision byte of its own. Bits
  3:0 count the functional changes (1 for the base, 2 with the step
  increment) and bit 4 marks the metal fix. The 100 MHz grade has the
  base's RTL and reads the base's value.

  .. list-table::
     :header-rows: 1

     * - Revision
       - ``ID``
     * - ``fbc``
       - 0x46424301
     * - ``fbc_100``
       - 0x46424301
     * - ``fbc_eco``
       - 0x46424302
     * - ``fbc_fix``
       - 0x46424311
     * - ``fbc_eco_fix``
       - 0x46424312

Resets
------

Each reset is held low for at least 50 ns with both clocks running (the
specification's Handshake resets gives the count). A write of 0 to
``COMMIT`` does nothing, and answers ``PSLVERR`` exactly while the core side
of the handshakes is not up, so software can use it to wait for the core.
The outcome of every APB access while the core is in reset or its clock is
stopped:

.. list-table::
   :header-rows: 1

   * - State of the core
     - APB access
     - Outcome
   * - in reset (``rst_n`` low), ``clk`` running or stopped
     - read of any register
     - answered in the usual time; ``STATUS`` and ``BUFFERS`` keep their
       values (``STATUS.CORE_RESET`` aside), ``COMMIT`` reads 0,
       ``STRAY_COUNT`` reads 0 from at most four ``apb_pclk`` periods after
       ``rst_n`` falls
   * - same
     - write of a cfg register
     - accepted while ``BUSY`` is 0, as at any time; ``BUSY`` is 0 from at
       most four ``apb_pclk`` periods after ``rst_n`` falls
   * - same
     - write of ``COMMIT``
     - ``PSLVERR``, no effect; nothing is applied when the core comes up.
       The APB side hears of the reset within four ``apb_pclk`` periods of
       the fall of ``rst_n``; a ``COMMIT`` answered before that can be
       accepted, and is then lost with ``BUSY`` reading 0
   * - ``rst_n`` high, but ``clk`` stopped since before it rose (the core is
       still in reset)
     - any
     - as in reset, until the clock has run; ``COMMIT`` is accepted at most
       7 ``clk`` and 5 ``apb_pclk`` periods after the clock starts
   * - out of reset, ``clk`` stopped
     - write of ``COMMIT``
     - accepted; ``BUSY`` reads 1 until the clock runs and the core takes
       the copy; cfg writes answer ``PSLVERR`` meanwhile
   * - ``clk`` stopped across an APB reset
     - write of ``COMMIT`` after the APB reset
     - ``PSLVERR`` until the clock runs and the core side has been cleared
       and come up again, at most 6 ``clk`` and 9 ``apb_pclk`` periods after
       the clock starts. Software writes no cfg register before then, since
       a copy that was due when the clock stopped is taken at its first edges
   * - running, after an APB reset
     - write of ``COMMIT``
     - ``PSLVERR`` for at most 3 ``clk`` and 12 ``apb_pclk`` periods after
       ``apb_presetn`` rises, then accepted
   * - running, after a core reset alone
     - write of ``COMMIT``
     - ``PSLVERR`` until at most 7 ``clk`` and 5 ``apb_pclk`` periods after
       ``rst_n`` rises, or 4 ``clk`` and 9 ``apb_pclk`` periods after it
       falls, whichever is later

After scan, both resets must be applied before functional use.

Status bits
-----------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``SHORT_LINE``
     - a line ended by ``pix_in_eol`` before column 959
   * - 1
     - ``LONG_LINE``
     - pixels past column 959 were dropped
   * - 2
     - ``SOF_IN_LINE``
     - ``pix_in_sof`` arrived inside a line
   * - 3
     - ``SHORT_FRAME``
     - a frame started between lines before the last one had all its lines
   * - 4
     - ``LONG_FRAME``
     - a pixel without ``pix_in_sof`` followed a frame's last line
   * - 5
     - ``SYNC_DROP``
     - pixels were discarded while out of sync
   * - 6
     - ``FM_STALL``
     - a decoded pixel was due and its data was missing
   * - 7
     - ``STROBE_IN_LINE``
     - a strobe arrived while a line was being output
   * - 8
     - ``REALIGN``
     - a line-0 strobe flushed the decoder, except after a bad header
   * - 9
     - ``EXTRA_LINE``
     - a strobe came after the frame's last line
   * - 10
     - ``STRAY_RETURN``
     - a returned beat had nothing outstanding
   * - 11
     - ``FRAME_DONE``
     - the encoder completed a frame in the frame memory
   * - 12
     - ``HEADER_BAD``
     - a header read back without ``0x4642``; that frame stays blank
   * - 13
     - ``FRAME_SKIP``
     - a start of frame found its target buffer busy and the frame was discarded
   * - 14
     - ``CORE_RESET``
     - a core reset took the core side of the handshakes down (fix revisions
       only)

``CORE_RESET`` exists in ``fbc_fix`` and ``fbc_eco_fix`` only. In ``fbc``
and ``fbc_eco`` bit 14 reads 0 and ignores writes.

The bit is not carried by the status handshake. The APB side sets it when it
sees the core side of the handshakes go down while it holds the handshakes
open, which a core reset does whether ``clk`` runs or not. An APB reset
closes the handshakes on the APB side before the core side goes down, so it
never sets the bit, and neither does the core side coming up again. Like the
other bits, ``CORE_RESET`` is sticky and cleared by writing 1 or by the APB
reset, and a set in the cycle of a clearing write wins.

.. list-table::
   :header-rows: 1

   * - Case
     - ``CORE_RESET``
   * - core reset alone, ``apb_pclk`` running, ``clk`` running or stopped
     - reads 1 from at most four ``apb_pclk`` periods after ``rst_n``
       falls, until software writes 1 to it
   * - APB reset alone
     - reads 0
   * - both resets overlapping
     - reads 0
   * - core reset that starts after an APB reset has ended, while
       ``COMMIT`` still answers ``PSLVERR``
     - reads 0 if the core reset starts before the core side has come up
       again, 1 if it starts once the APB side has seen the core side up
       (at most two ``apb_pclk`` periods later), and either value in
       between. Software that needs the bit waits after an APB reset until
       ``COMMIT`` is accepted
   * - first access after ``apb_presetn`` rises
     - answered normally, also in the first ``apb_pclk`` cycle, and
       ``STATUS`` reads 0
   * - first access after ``rst_n`` rises
     - answered as the Resets table says (``COMMIT`` may answer
       ``PSLVERR``); the bit reads 1 if at least four ``apb_pclk`` periods
       have passed since ``rst_n`` fell, and 0 or 1 before that

Default range table
-------------------

.. list-table::
   :header-rows: 1

   * - k
     - ``T_k``
     - ``S_k``
   * - 0
     - 5632
     - 0
   * - 1
     - 5888
     - 0
   * - 2
     - 6144
     - 1
   * - 3
     - 6400
     - 1
   * - 4
     - 6528
     - 2
   * - 5
     - 6656
     - 2
   * - 6
     - 6784
     - 3
   * - 7
     - 6912
     - 3
   * - 8
     - 7040
     - 4
   * - 9
     - 7168
     - 4
   * - 10
     - 7296
     - 5
   * - 11
     - 7424
     - 5
   * - 12
     - 7680
     - 6
   * - 13
     - 7936
     - 6
   * - 14
     - 8191
     - 6

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Port-0 write and port-1 read of one macro on one word in one cycle
     - never happens; the wrapper asserts it
   * - APB write of a cfg register while the request is open
     - ``PSLVERR``, register unchanged
   * - ``COMMIT.CONFIG`` in the cycle the core takes a start of frame
     - the encoder starts the frame with the pending copy it had before; the
       new copy serves the next frame
   * - Strobe while a line is output
     - ignored, ``STROBE_IN_LINE``
   * - Core reset during a frame-memory read burst
     - returns of the old requests are dropped as stray, ``STRAY_RETURN``
   * - Return with nothing outstanding
     - dropped, ``STRAY_RETURN``, ``STRAY_COUNT`` plus 1
   * - Event and ``STATUS`` clear in one cycle
     - bit stays 1
   * - Encoder start of frame and decoder buffer choice in one cycle
     - the decoder chooses first, from the flags before the encoder clears one,
       and the encoder's target is the buffer not chosen
   * - Decoder buffer choice in the cycle after an encoder start
     - the started buffer is barred from the choice, although its complete
       flag clears only at the end of that cycle
   * - Encoder start of frame and frame done of the same buffer
     - the buffer is busy until the cycle after the last beat is accepted, so
       a start in that cycle is still skipped
   * - ``MARK`` and an encoder start of the same buffer in one cycle
     - the start wins: the buffer ends incomplete, and later marks of it are
       ignored
   * - ``MARK`` and a frame done in one cycle
     - the mark wins newest
   * - Reset of either domain while a configuration transfer is open
     - both sides of the handshake clear, the reset's own side at once and
       the other on an edge of its own clock; ``BUSY`` reads 0. A core reset
       clears the pending copy. After an APB reset the pending copy is the
       one from before the transfer, the committed one, or its reset values,
       each whole (specification, Handshake resets); no register behind the
       pending-copy gate sees a cut clock pulse
   * - Reset of either domain while a status transfer is open
     - the transfer is delivered whole or lost whole; event bits that meet
       an APB reset are sent once the handshake is up again
   * - Core reset while a status transfer carrying a change of the buffer
       flags is open
     - if the transfer is lost, ``BUFFERS`` keeps the state sent before
