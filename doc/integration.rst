Integration notes
=================

Two instances of ``fbc`` sit on the chip, one for each 960-pixel half of the
panel. Each is a hard block with its own abstract (``build/final/fbc.lef``),
timing views at the slow, typical and fast corners
(``build/final/fbc_{slow,typical,fast}.lib``), the routed netlist, the GDS and
the constraints by mode. ``make views`` builds them all from a clean checkout.

Connections
-----------

- Supplies are the block's met5 straps (``VDD``, ``VSS``), which the chip's
  grid must tie to along their length. Signals stay on met1 to met4, so the
  chip may route met5 over the block.
- ``clk`` and ``apb_pclk`` enter at the south centre. Both must run in
  ``func``, and both at 40 ns in ``shift``.
- ``rst_n`` must also reset the frame-memory controller's port of this
  instance. After a core reset alone the block drops every return that it
  did not request, and counts it in ``STRAY_COUNT``, but a controller that
  keeps old requests in flight will cost bandwidth until they drain.
- A start of frame that finds no free frame buffer is skipped and sets
  ``STATUS.FRAME_SKIP`` (see the specification, Frame buffers). Before the
  link stops for self-refresh, software clears ``STATUS``, sends the final
  image, waits one output frame, and reads ``STATUS``. If ``FRAME_SKIP`` is
  set it clears it and sends the image again. The first image sent without a
  skip is coded, completes, and is shown from the decoder's next frame
  boundary. With the wait of one output frame, the second send is never skipped.
- The controller must return read beats in request order, one beat each, at
  most one a cycle, from the cycle after the request on. The block may have
  up to 256 reads outstanding (128 for each slice), so the controller's
  queue should allow that or apply ``fm_rd_req_ready``.
- ``fm_wr_ready`` and ``fm_rd_req_ready`` reach the block's output registers
  in the same cycle. Their paths are timed within the 6.1 ns north budget, so
  the controller must drive them from a register.
- Each instance needs its own ``FB_BASE0`` and ``FB_BASE1``. A frame takes
  8 + 120 x height beats, 86,408 beats at 720 lines, so the two buffers of
  one instance need at least that spacing.

Channel congestion
------------------

Base revision (commit 9355ebe). Global routing leaves every gcell edge below
its real capacity. Against the adjusted capacity (met1 0.45, met2 0.35, met3
and met4 0.1 held back for pin access), the router's final report counts 60
edges over by 67 tracks in all, each with free tracks left
(``runs/congestion.png``). Usage on them is at most 1.3 times the adjusted
capacity, and the tightest area is 105% of what detailed routing can fill.
The report lists them at 56 places, mostly in two areas:

- 49 in the band above the decoder line buffers, where the
  unpacker's window and the parser meet (x 2200 to 2600 um, y 800 to
  1000 um, tightest at x 2415 to 2443 um, y 814 to 842 um);
- 3 at the mouth of the channel between the encoder rate buffers (around
  x 850 um, y 1090 um), where the header and configuration bus reaches
  ``u_fm_wr``; the other four are single places elsewhere.

The macro channels themselves are not congested, because their soft
blockages keep the placer out of the mouths, and detailed routing ends with no
violation and no pin-access fault at the macro pins.

The ECO
-------

The ECO revision changes only the rate control, in both of its instances. Its
cells land in the free rows kept beside ``u_enc.u_rc`` and ``u_dec.u_rc``. The
macros, the clock tree and the power grid are unchanged. The ECO as scripted
so far adds no flop and no scan cell. ``runs/eco.rst`` records where it
landed.

Test
----

In ``shift`` mode, with ``scan_mode`` and ``scan_en`` at 1 and both resets
held high, chains 0 to 6 shift on ``clk`` and chain 7 on ``apb_pclk``, from
``scan_in[i]`` to ``scan_out[i]``. ``make scan-sim`` traces the chain lengths
from the final netlist and shifts a pattern through each.
