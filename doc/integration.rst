Integration notes
=================

Two instances of ``fbc`` sit on the chip, one for each 960-pixel half of the
panel. Each is a hard block, handed off in two revisions (see Revisions
below). ``make views`` builds the base revision's views in ``build/final``,
and ``make eco-views`` the ECO revision's in ``build/eco/final``, both from a
clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Layout
     - ``fbc.gds``
     - KLayout streams the final DEF with the cells' and SRAMs' GDS
   * - Abstract
     - ``fbc.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - Timing
     - ``fbc_slow.lib``, ``fbc_typical.lib``, ``fbc_fast.lib``
     - ``write_timing_model``, one corner a session, without the SDC's
       driving cells (``flow/views.tcl``)
   * - Parasitics
     - ``fbc_slow.spef``, ``fbc_typical.spef``, ``fbc_fast.spef``
     - ``extract_parasitics`` with the platform's rules, one corner a session
   * - Netlist
     - ``fbc.v``, ``fbc_power.v`` (with supply pins)
     - ``write_verilog`` on the final database
   * - Constraints
     - ``fbc_func.sdc``, ``fbc_shift.sdc`` (both source ``fbc.sdc``)
     - copied from ``constraints/``

The SRAMs have typical views only. The arcs of the Liberty views that pass
through an SRAM use its typical timing at every corner, with a 10% derate.
The power uses the same typical views. Those figures are estimates.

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

Revisions
---------

Two revisions of the block are handed off. The base revision (``fbc``,
``signoff/fbc.toml``) is the design as frozen. The ECO revision
(``fbc_eco``, ``signoff/fbc_eco.toml``) adds the step increment: when a
slice's fullness passes seven eighths, its next group's step rises one above
the range table's. It is made by ``eco/fbc_rc.patch`` and the script
``flow/eco.tcl`` on the base's routed database, and its views are in
``build/eco/final`` (``make eco-views``). Both have the same ports, pins,
outline, macros, clock tree and power grid.

The ECO
-------

The ECO changes only the rate control, in both of its instances. Its cells
sit in gaps inside each instance's area, drawn to the centre of their loads:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells added
     - Where (lower-left corners, um)
   * - ``u_enc.u_rc``
     - 67 (one flop), 2 of them in the free rows kept beside it
     - x 890 to 1091, y 729 to 998
   * - ``u_dec.u_rc``
     - 62 (one flop)
     - x 2376 to 2455, y 1297 to 1338

No cell is moved or removed, and the script routes again only the nets whose
pins changed (181, 212 and 214 nets in its three routing rounds). Each new
flop (``high_q``, a scan flop) takes a nearby leaf of the ``clk`` tree and
joins a scan chain just ahead of an existing scan flop, so chains 1 and 6
are one flop longer (887 and 888). ``runs/eco.rst`` has the figures.

Channel congestion of the ECO revision
--------------------------------------

The ECO's global route is incremental: only the nets whose pins changed are
routed again. In its last round the router counts 30 gcell edges over the
adjusted capacity by 40 tracks, each with free tracks left
(``tools/log-excerpts.rst``). The report lists
them at 27 places, all around the new cells: 19 beside ``u_enc.u_rc`` (x 800
to 1000 um, y 600 to 800 um) and 8 beside ``u_dec.u_rc`` (x 2400 to 2600 um,
y 1200 to 1400 um), with usage up to 1.75 times the adjusted capacity and no
edge over its real capacity. None lies in a macro channel, and detailed
routing ends with no violation. Elsewhere the wires are the base revision's,
so its congestion above holds for the ECO revision too.

Test
----

In ``shift`` mode, with ``scan_mode`` and ``scan_en`` at 1 and both resets
held high, chains 0 to 6 shift on ``clk`` and chain 7 on ``apb_pclk``, from
``scan_in[i]`` to ``scan_out[i]``. ``make scan-sim`` traces the chain lengths
from the final netlist and shifts a pattern through each.
