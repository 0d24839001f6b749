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
     - ``write_timing_model`` with that corner's SPEF, one corner a session,
       without the SDC's driving cells (``flow/views.tcl``)
   * - Parasitics
     - ``fbc_slow.spef``, ``fbc_typical.spef``, ``fbc_fast.spef``
     - OpenROAD's ``extract_parasitics`` on the final DEF with the kit's
       maximum, nominal and minimum RC rules and the kit's cut resistances,
       one corner a session (``flow/extract.tcl``), as at sign-off
   * - Netlist
     - ``fbc.v``, ``fbc_power.v`` (with supply pins)
     - ``write_verilog`` on the final database
   * - Constraints
     - ``fbc_func.sdc``, ``fbc_shift.sdc``
     - ``write_sdc`` of each mode on the final database with the built tree
       and all three corners' parasitics (``flow/handoff_sdc.tcl``)

The SRAMs have typical views only. The arcs of the Liberty views that pass
through an SRAM use its typical timing at every corner, with a 10% derate.
The power uses the same typical views. Those figures are estimates.

Release 1.0 handed off SPEF extracted with the platform's rules at every
corner, Liberty views written with no parasitics on the wires, and SDC files
that sourced ``constraints/fbc.sdc``. All three are replaced from release
1.0.1 on (``runs/07-handoff-views.rst``). The layout is unchanged.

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

Constraints
-----------

The handed-off ``fbc_func.sdc`` and ``fbc_shift.sdc`` are written by
``write_sdc`` from the final database, after the mode's constraints are read
with the built tree and all three corners' parasitics, so that each port
budget's reference pin is the register clock pin nearest the mean arrival at
every corner. Clocks, case analysis, port delays with their reference pins,
drivers, loads, derates, the slew limit and the exceptions stand as plain
commands, and the files source nothing. The source constraints in
``constraints/`` stay as they are.

``make handoff-check`` (``make eco-handoff-check`` for the ECO revision)
reads each handed-off SDC in a fresh OpenSTA session in a temporary folder
outside the project, with only the handed-off netlist, the kit's Liberty of
the cells and SRAMs and the handed-off SPEF of the corner. It fails on any
error or any name that matches nothing, and prints the worst slack beside the
sign-off's. It failed on the SDC of release 1.0, which sourced
``constraints/fbc.sdc`` (``couldn't read file "constraints/fbc.sdc"``).
``make signoff`` runs it for both revisions. On the release 1.0.1 run:

.. list-table:: Worst slack in ns, handed-off SDC and SPEF against sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Sign-off
     - Hold
     - Sign-off
   * - func
     - ss_100C_1v60
     - 0.3115
     - 0.3115
     - 0.3910
     - 0.3910
   * - func
     - tt_025C_1v80
     - 3.0166
     - 3.0145
     - 0.1784
     - 0.1784
   * - func
     - ff_n40C_1v95
     - 4.0967
     - 4.0970
     - 0.0937
     - 0.0937
   * - shift
     - ss_100C_1v60
     - 9.9795
     - 9.9795
     - 0.3451
     - 0.3428
   * - shift
     - tt_025C_1v80
     - 11.1259
     - 11.1259
     - 0.1419
     - 0.1437
   * - shift
     - ff_n40C_1v95
     - 11.5382
     - 11.5382
     - 0.0574
     - 0.0572

The table is the base revision's. The ECO revision's agrees with its own
sign-off as closely (``runs/signoff-release-c42c156.txt``). The small
differences are on port paths. Sign-off picks a budget's reference pin in
each corner's session, while the handed-off SDC names one pin for all three
corners, which lies within 2.4 ps of the mean arrival at each.

Clocks at the block's pins
--------------------------

``clk`` and ``apb_pclk`` each drive the block's own tree. The insertion delay
is the arrival of the rising edge at the sinks, after the block's clock pin,
the midpoint of early and late arrival, from ``make clock-report`` on the
handed-off SPEF. Its mean at the registers equals sign-off's
``clock_latency`` figure (3.008 ns at ss_100C_1v60).

.. list-table:: Insertion delay in ns, base revision (minimum / mean / maximum)
   :header-rows: 1

   * - Clock
     - Sinks
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - 6,204 registers
     - 2.802 / 3.008 / 3.165
     - 1.568 / 1.684 / 1.745
     - 1.042 / 1.125 / 1.164
   * - ``clk``
     - 16 SRAM clock pins
     - 2.857 / 2.950 / 3.045
     - 1.601 / 1.651 / 1.706
     - 1.064 / 1.100 / 1.134
   * - ``apb_pclk``
     - 429 registers
     - 2.151 / 2.194 / 2.247
     - 1.170 / 1.214 / 1.260
     - 0.769 / 0.804 / 0.840

The ECO revision has two more ``clk`` registers (6,206), on existing leaves.
Its figures differ from these by at most 2 ps (``clk`` at the registers:
2.801 / 3.010 / 3.167 at ss_100C_1v60).

The port budgets of the specification count from the mean arrival at the
registers, not from the clock pin. The chip's clock tree must therefore treat
each clock pin as a sink whose own insertion is the mean above, and reach it
that much earlier than the registers of the chip that exchange data with the
block: 3.0 ns at ss_100C_1v60, 1.7 ns at tt_025C_1v80 and 1.1 ns at
ff_n40C_1v95 for ``clk``, and 2.2, 1.2 and 0.8 ns for ``apb_pclk``. The two
instances need the same treatment. A tree that balances the pin like a
register's clock pin instead clocks the block's registers 3.0 ns late at the
slow corner. The inputs must then be held for over 2 ns after the chip's edge,
and the outputs come about 3 ns later than the budgets allow for.

Port arcs
---------

The Liberty views give the port timing from the clock pin, so the insertion
delay is inside every arc. ``checks/port_arcs.py`` prints them for one input
and one output of each interface, at a transition of 0.1 ns on the clock and
on the data, with the output loads of the constraints:

.. list-table:: Base revision, arcs in ns from the clock pin
   :header-rows: 1

   * - Interface
     - Port
     - Arc
     - Slow
     - Typical
     - Fast
   * - West
     - ``pix_in_valid``
     - setup / hold
     - -1.565 / 2.259
     - -0.954 / 1.301
     - -0.674 / 0.904
   * - West
     - ``pix_in_ready``
     - clock to output, 10 fF
     - 4.299
     - 2.342
     - 1.554
   * - East
     - ``pix_out_line_start``
     - setup / hold
     - -0.445 / 1.326
     - -0.343 / 0.782
     - -0.277 / 0.567
   * - East
     - ``pix_out_valid``
     - clock to output, 10 fF
     - 4.341
     - 2.370
     - 1.565
   * - North
     - ``fm_rd_data_valid``
     - setup / hold
     - -1.156 / 1.938
     - -0.735 / 1.130
     - -0.524 / 0.784
   * - North
     - ``fm_wr_valid``
     - clock to output, 20 fF
     - 5.388
     - 2.926
     - 1.917
   * - APB
     - ``apb_psel``
     - setup / hold (``apb_pclk``)
     - -0.563 / 1.241
     - -0.360 / 0.701
     - -0.270 / 0.483
   * - APB
     - ``apb_pready``
     - clock to output, 10 fF
     - 3.394
     - 1.847
     - 1.216

Moved to the registers' mean arrival, as the chip's tree above places them,
each arc becomes a share of the period inside the block. At the slow corner
``pix_in_valid`` needs -1.565 + 3.008 = 1.44 ns before the registers' edge
and holds for 2.259 - 3.008 = -0.75 ns, so data may change before the edge.
With the west budget of 4.9 ns outside and 0.37 ns of uncertainty, 6.93 ns
remain for the inside, and the 0.2 ns hold budget is met with 0.9 ns to
spare after the 0.05 ns uncertainty.
``pix_in_ready`` leaves the block 4.299 - 3.008 = 1.29 ns after the
registers' edge, within the 12.2 - 4.9 - 0.37 = 6.93 ns that the budget
leaves. The north and APB ports follow in the same way from their budgets of
6.1 and 10 ns (``apb_pclk``'s mean 2.194 ns in place of 3.008). The figures
come from the views of the release 1.0.1 run.

Power in each mode
------------------

The power is measured by the sign-off command's power check on each
revision's final layout, at tt_025C_1v80 in ``func`` with ``clk`` at 12.2 ns
and ``apb_pclk`` at 25 ns, with the activity of a bench run on the final
netlist over a window that the bench marks with ``FIGURE`` lines (``make
power-modes``, ``make eco-power-modes``, one ``--out`` for each mode). Each
window counts its traffic, and its run fails if the window holds another
mode. Glitches are not counted. The SRAMs have typical views only, so every
figure is an estimate.

.. list-table:: Windows
   :header-rows: 1

   * - Mode
     - Run
     - Window
     - Traffic in the window
   * - Link active
     - ``test=workload,seed=1``
     - output frame 1, 32,495 to 244,152 ns (17,349 cycles)
     - 15,360 pixels in and 15,360 out, both directions at once
   * - Self-refresh
     - ``test=self_refresh,seed=6``
     - output frame 1, 32,482 to 148,492 ns (9,509 cycles, 8 lines)
     - 7,680 pixels out, encoder enabled with no pixel in and no beat written
   * - Self-refresh, 16 lines
     - ``test=workload,seed=1``
     - output frame 2, 244,152 to 455,810 ns (17,349 cycles)
     - 15,360 pixels out, no pixel in and no beat written
   * - Idle
     - ``test=self_refresh,seed=6``
     - 4,000 cycles at the end of the run
     - none, with ``CTRL`` at 0 and both clocks running

The macro class holds the SRAMs' Liberty power (about 30.8 mW) and the fixed
load of 4 mW for each 512x32 and 2.5 mW for each 256x32 SRAM that the
specification's limits give the IR analysis (26.0 mW), which the check adds
in every mode. Leakage is contained in the classes.

.. list-table:: Power at tt_025C_1v80 in mW (estimates), commit c42c156
   :header-rows: 1

   * - Mode
     - Revision
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Leakage
   * - Link active
     - base
     - 101.2
     - 11.8
     - 22.0
     - 10.5
     - 56.9
     - 0.11
   * - Link active
     - ECO
     - 101.3
     - 11.8
     - 22.0
     - 10.6
     - 56.9
     - 0.11
   * - Self-refresh
     - base
     - 95.8
     - 11.8
     - 21.1
     - 6.1
     - 56.8
     - 0.11
   * - Self-refresh
     - ECO
     - 95.8
     - 11.8
     - 21.1
     - 6.1
     - 56.8
     - 0.11
   * - Self-refresh, 16 lines
     - base
     - 96.7
     - 11.8
     - 21.2
     - 6.9
     - 56.8
     - 0.11
   * - Idle
     - base
     - 89.2
     - 11.8
     - 20.1
     - 0.4
     - 56.8
     - 0.11
   * - Idle
     - ECO
     - 89.2
     - 11.8
     - 20.2
     - 0.4
     - 56.8
     - 0.11

The whole workload run, which the sign-off measures, gives 98.4 mW for both
revisions (both directions busy in two of its five output frames).

In self-refresh the SRAMs dominate: 56.8 mW of the 95.8 mW, of which the
typical views charge about 30.8 mW for clock edges whether a macro is
selected or not, and the fixed IR load 26.0 mW. The views cannot show a
difference between modes there. Among the logic, the sequential class is
next (21.1 mW), and 20.2 mW of it remains in idle, because the encoder and
decoder pipelines have no clock gating. The clock tree takes 11.8 mW in every
mode. The largest units in self-refresh, from the per-instance list (which
leaves out the fixed IR load), are:

.. list-table:: Self-refresh, base revision, largest units (mW)
   :header-rows: 1

   * - Unit
     - Power
   * - clock tree buffers
     - 11.77
   * - ``u_dec`` (flops and named cells)
     - 9.34
   * - ``u_enc`` (flops and named cells)
     - 7.81
   * - each line-buffer SRAM (four)
     - 4.56
   * - logic without a unit name (flat synthesis)
     - 3.49
   * - each rate-buffer SRAM (four)
     - 3.16
   * - repair and port buffers
     - 2.59

Traffic adds 6.6 mW above idle in self-refresh and 12.0 mW with the link
active. The bench's pixel rate is about 1.6 to 1.75 times the panel's, so
this part is on the high side. This table is the baseline for later power
work. The encoder's 7.8 mW, the same in self-refresh as in idle, is the
first candidate for clock gating.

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
