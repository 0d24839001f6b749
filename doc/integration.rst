Integration notes
=================

Two instances of ``fbc`` sit on the chip, one for each 960-pixel half of the
panel. Each is a hard block, handed off in four revisions (see Revisions
below). ``make views`` builds the base revision's views in ``build/final``,
``make eco-views`` the ECO revision's in ``build/eco/final``, and ``make
fix-views eco-fix-views`` the two fix revisions' in ``build/fix/final`` and
``build/eco_fix/final``, all from a clean checkout.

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

Resets
------

Both resets are asynchronous and active low, and each must be held low for
at least 50 ns with both clocks running. Each clears its own domain at once
and is released through a two-flop synchronizer of its own clock. From
release 1.2 the other domain's side of the configuration and status
handshakes is cleared only on an edge of that domain's clock, and neither
side comes up again before it has seen the other side down (specification,
Handshake resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports
     - Registers
   * - ``rst_n`` alone
     - every core output goes to 0 when ``rst_n`` falls (``pix_in_ready``,
       ``fm_wr_valid``, ``fm_rd_req_valid``, ``fm_rd_data_ready``,
       ``pix_out_valid``); the APB port keeps answering
     - core units, pending copy, buffer flags; ``BUSY`` and
       ``STRAY_COUNT`` clear within four ``apb_pclk`` periods. ``CTRL``,
       the configuration registers, ``STATUS`` and ``BUFFERS`` keep their
       values
   * - ``apb_presetn`` alone
     - ``apb_pready`` and ``apb_pslverr`` are 0; the core ports keep running
     - every APB register takes its reset value; the core keeps its pending
       copy unless the reset met a copy being taken, and then takes its
       reset values (specification, Handshake resets)
   * - both
     - both of the above
     - everything, ``BUFFERS.VALID`` 0

The flops that clear each side are placed beside that side's handshake flops
in the register file (``flow/place.tcl`` checks them within 30 um).

- A core reset alone in self-refresh clears the buffer flags, and the panel
  goes dark. Software reads ``BUFFERS``: with ``VALID`` at 1 and the complete
  bit of the buffer named by ``NEWEST`` set, it writes ``CTRL`` (``DEC_EN``)
  and then ``COMMIT`` with ``CONFIG`` and that buffer's ``MARK`` bit. The
  decoder takes the buffer at once, and the panel is refreshed from the
  newest complete frame without a frame from the link. With ``clk`` running,
  a frame completed within 350 ns before the reset can be missing, and the
  register then names the older complete frame.
- ``COMMIT`` answers ``PSLVERR`` while the core side of the handshakes is not
  up: during a core reset, until ``clk`` has run after one, and after an APB
  reset until the core side has been cleared and come up again (at most 3
  ``clk`` and 12 ``apb_pclk`` periods with both clocks running). A write of 0
  to ``COMMIT`` does nothing and can be used to wait. If ``clk`` can be
  stopped across an APB reset, software must wait so before it writes the
  configuration registers.
- In the fix revisions ``STATUS.CORE_RESET`` (bit 14) tells software that
  a core reset happened: it is set within four ``apb_pclk`` periods of the
  fall of ``rst_n`` and kept until software writes 1 to it, and an APB
  reset, alone or with a core reset, leaves it 0 (``interface.rst``).
- After scan, both resets must be applied before functional use.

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
``make signoff`` runs it for every revision, the 100 MHz grade included.
On the release 1.1 run:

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
     - 0.6785
     - 0.6791
     - 0.4781
     - 0.4781
   * - func
     - tt_025C_1v80
     - 3.0647
     - 3.0644
     - 0.2096
     - 0.2096
   * - func
     - ff_n40C_1v95
     - 4.1804
     - 4.1799
     - 0.0996
     - 0.0996
   * - shift
     - ss_100C_1v60
     - 10.2000
     - 10.2000
     - 0.4781
     - 0.4781
   * - shift
     - tt_025C_1v80
     - 11.2321
     - 11.2321
     - 0.2075
     - 0.2063
   * - shift
     - ff_n40C_1v95
     - 11.6147
     - 11.6147
     - 0.0996
     - 0.0996

The table is the base revision's. The ECO revision's agrees with its own
sign-off as closely (``runs/signoff-release-e85d49a.txt``). The small
differences are on port paths. Sign-off picks a budget's reference pin in
each corner's session, while the handed-off SDC names one pin for all three
corners, which lies within a few ps of the mean arrival at each.

Clocks that stop in each mode
-----------------------------

From release 1.1 the block gates its own clocks (specification, Clock
gating). The chip keeps ``clk`` and ``apb_pclk`` running in every mode and
sees no change at the ports. ``make gating-trace`` compares every port and
every register, edge by edge, with the same RTL with its gates open on all
twelve bench runs. What stops inside the block:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocked
     - Stopped
   * - Link active
     - nearly everything; SRAM ports only in their access cycles and the
       cycle after
     - each SRAM port between accesses, the frame-memory requester between
       requests and returns
   * - Self-refresh (encoder enabled, no pixels)
     - decoder datapath, requester, decoder SRAM ports in their cycles, the
       always-clocked registers below
     - encoder pipeline, frame-memory writer, all four encoder SRAMs, the
       decoder in most of vertical blanking
   * - Idle (``CTRL`` at 0)
     - the framer, the requester's return stage, the scanout sequencer, the
       register file, the reset synchronizers and the root of the tree up
       to the gates
     - every unit gate and every SRAM port

The load on the chip's clock nets is the block's clock pin alone, as before,
so the chip's tree sees no change of load between modes. The supply current
changes with the mode (Power in each mode, below), by about 50 mW between
link active and idle, and it steps from one cycle to the next when traffic
starts or stops, which the chip's grid and decoupling must take.

Clocks at the block's pins
--------------------------

``clk`` and ``apb_pclk`` each drive the block's own tree, an inverter trunk
from the pin up the middle channel and along the logic band, with the unit
gates and their copies at the trunk's junctions, each driving a rib of its
own to its registers, and the tree builder's short branches below them
(specification, Clock tree). The insertion delay is the
arrival of the rising edge at the sinks, after the block's clock pin, the
midpoint of early and late arrival, from ``make clock-report`` on the
handed-off SPEF. Its mean at the registers equals sign-off's
``clock_latency`` figure. The sinks of ``clk`` include the registers behind
every clock gate, and the SRAM clock pins hang on their port gates, so these
are the arrivals of an edge that the gates pass. The table gives the clock
report's figures of the layout that is handed off (the freeze e9b008e, run
record 22); the report gives the SRAM clock pins' range, not their mean.

.. list-table:: Insertion delay in ns, base revision (minimum / mean / maximum)
   :header-rows: 1

   * - Clock
     - Sinks
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - registers
     - 2.699 / 2.816 / 2.950
     - 1.506 / 1.578 / 1.676
     - 1.006 / 1.072 / 1.145
   * - ``clk``
     - 16 SRAM clock pins
     - 2.698 to 2.989
     - 1.508 to 1.662
     - 1.001 to 1.128
   * - ``apb_pclk``
     - registers
     - 1.887 / 1.977 / 2.069
     - 1.044 / 1.103 / 1.175
     - 0.703 / 0.749 / 0.807

The ECO revision has two more ``clk`` registers, on existing leaves of the
gate copies' branches of the two rate controls, and its mean at the
registers is 2.817 ns at ss_100C_1v60 with 0.250 ns between the earliest
and the latest. The fix revisions add two ``apb_pclk`` registers on
existing leaves; their ``clk`` figures are their start revisions'.

Release 1.0.1 had 3.008 ns at the registers at ss_100C_1v60, release 1.1
4.251 ns and release 1.2 4.751 ns, each tree built by the builder from the
pins down (``runs/08-clock-gating.rst``, ``runs/09-handshake-resets.rst``).
Release 1.3 has 2.722 ns, with the registers 0.274 ns apart, against
0.628 ns in release 1.2 (``runs/10-clock-trunk.rst``); its first tree,
commit c13a342, had 2.872 ns and 0.362 ns. Release 1.4 had 2.740 ns and
0.268 ns (6,238 registers), and the layout of release 1.5 has 2.816 ns and
0.251 ns.

The port budgets of the specification count from the mean arrival at the
registers, not from the clock pin. The chip's clock tree must therefore treat
each clock pin as a sink whose own insertion is the mean above, and reach it
that much earlier than the registers of the chip that exchange data with the
block: 2.8 ns at ss_100C_1v60, 1.6 ns at tt_025C_1v80 and 1.1 ns at
ff_n40C_1v95 for ``clk``, and 1.98, 1.10 and 0.75 ns for ``apb_pclk``. The two
instances need the same treatment. A tree built to release 1.2's figures
(4.8, 2.6 and 1.8 ns for ``clk``) would clock the block about 2.0 ns ahead
of its own registers at the slow corner and take that from every input's
setup. A tree that balances the pin like a register's clock pin instead
clocks the block's registers 2.8 ns late at the slow corner; the inputs must
then be held for about 2.1 ns after the chip's edge (the hold arc of
``pix_in_valid``, below).

The chip must deliver ``clk`` to the pin with a duty cycle of 45 to 55 %,
so that each phase is at least 5.49 ns. The SRAM read data settle after the
falling edge, so the read paths are half-cycle paths, and the block is timed
at both ends of that range (review row K7). ``apb_pclk`` has no path between
opposite edges and is timed at a 50 % duty cycle.

Port arcs
---------

The Liberty views give the port timing from the clock pin, so the insertion
delay is inside every arc. ``checks/port_arcs.py`` prints them for one input
and one output of each interface, at a transition of 0.1 ns on the clock and
on the data, with the output loads of the constraints:

.. list-table:: Base revision, arcs in ns from the clock pin (the views of run record 22)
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
     - -1.395 / 2.069
     - -0.886 / 1.220
     - -0.661 / 0.887
   * - West
     - ``pix_in_ready``
     - clock to output, 10 fF
     - 4.787
     - 2.633
     - 1.756
   * - West
     - ``pix_in_ready``
     - from ``rst_n``, 10 fF
     - 3.438
     - 1.869
     - 1.205
   * - East
     - ``pix_out_line_start``
     - setup / hold
     - -0.197 / 0.943
     - -0.181 / 0.555
     - -0.177 / 0.431
   * - East
     - ``pix_out_valid``
     - clock to output, 10 fF
     - 4.433
     - 2.407
     - 1.590
   * - East
     - ``pix_out_valid``
     - from ``rst_n``, 10 fF
     - 3.275
     - 1.760
     - 1.144
   * - North
     - ``fm_rd_data_valid``
     - setup / hold
     - -0.373 / 1.296
     - -0.414 / 0.842
     - -0.345 / 0.612
   * - North
     - ``fm_wr_valid``
     - clock to output, 20 fF
     - 5.023
     - 2.740
     - 1.810
   * - North
     - ``fm_wr_valid``
     - from ``rst_n``, 20 fF
     - 3.171
     - 1.749
     - 1.153
   * - APB
     - ``apb_psel``
     - setup / hold (``apb_pclk``)
     - 0.175 / 0.667
     - -0.061 / 0.458
     - -0.089 / 0.327
   * - APB
     - ``apb_pready``
     - clock to output, 10 fF
     - 2.821
     - 1.545
     - 1.038

The outputs that the top level gates with the reset pins also have a
combinational arc from ``rst_n``, which the views carry (``from rst_n``
above).

Moved to the registers' mean arrival, as the chip's tree above places them,
each arc becomes a share of the period inside the block. At the slow corner
``pix_in_valid`` needs -1.395 + 2.816 = 1.42 ns before the registers' edge
and holds for 2.069 - 2.816 = -0.75 ns, so data may change before the edge.
With the west budget of 4.9 ns outside and 0.37 ns of uncertainty, 6.93 ns
remain for the inside, and the 0.2 ns hold budget is met with 0.9 ns to
spare after the 0.05 ns uncertainty.
``pix_in_ready`` leaves the block 4.787 - 2.816 = 1.97 ns after the
registers' edge, within the 12.2 - 4.9 - 0.37 = 6.93 ns that the budget
leaves. The north and APB ports follow in the same way from their budgets of
6.1 and 10 ns (``apb_pclk``'s mean 1.977 ns in place of 2.816). The figures
come from the views of the freeze e9b008e's layout (run record 22), which
``python3 checks/port_arcs.py build/final`` prints; those of the 100 MHz
grade come from ``build/g100/final`` in the same way.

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
   * - Idle
     - ``test=self_refresh,seed=6``
     - 4,000 cycles at the end of the run
     - none, with ``CTRL`` at 0 and both clocks running

The macro class holds the SRAMs' Liberty power (about 10.1 mW with the link
active, 4.4 mW in self-refresh and 0.1 mW in idle) and the fixed
load of 4 mW for each 512x32 and 2.5 mW for each 256x32 SRAM that the
specification's limits give the IR analysis (26.0 mW), which the check adds
in every mode. Leakage is contained in the classes.

.. list-table:: Power at tt_025C_1v80 in mW (estimates), the freeze e9b008e's layout (base run record 22, ECO run record 23)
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
     - 81.55
     - 15.80
     - 19.45
     - 10.26
     - 36.05
     - 0.11
   * - Link active
     - ECO
     - 81.60
     - 15.81
     - 19.45
     - 10.29
     - 36.05
     - 0.11
   * - Self-refresh
     - base
     - 57.91
     - 10.55
     - 10.88
     - 6.09
     - 30.39
     - 0.11
   * - Self-refresh
     - ECO
     - 57.92
     - 10.56
     - 10.89
     - 6.10
     - 30.39
     - 0.11
   * - Idle
     - base
     - 34.82
     - 5.60
     - 2.71
     - 0.39
     - 26.11
     - 0.11
   * - Idle
     - ECO
     - 34.82
     - 5.61
     - 2.71
     - 0.39
     - 26.11
     - 0.11

Release 1.2 had 84.2, 58.8 and 33.6 mW, with 19.2, 11.7 and 4.4 mW in the
clock class, and the first tree of release 1.3 (c13a342) 80.04, 57.99 and
36.68 mW, with 15.82, 11.51 and 7.45 mW, release 1.3 79.32, 56.68 and
34.31 mW, with 14.43, 9.68 and 5.08 mW, and release 1.4 78.87, 56.35 and
34.28 mW, with 14.32, 9.61 and 5.05 mW. The specification's bounds (80.0,
56.0 and 33.0 mW, clock class 14.0, 8.0 and 3.0 mW) are all missed by the
layout of release 1.5, whose restructuring for 10.0 ns added 316 flops
(``runs/20-power-and-freeze.rst``); the clock-class bounds and the
self-refresh and idle totals were missed from release 1.3 on
(``runs/10-clock-trunk.rst``). Release 1.5's rule of at most 1.0 mW above
release 1.4 in each mode is met in idle (total and clock class) and by the
self-refresh clock class, and missed by the totals with the link active and
in self-refresh and by the clock class with the link active. Each miss is
an open row of ``signoff/pending``. The fix revisions' power by mode was
not measured; over the whole workload run the sign-off gives 68.46 mW for
``fbc_fix`` against 68.46 mW for the base (68.462 and 68.457 mW).

``make power-modes`` and ``make eco-power-modes`` fail over a target that
``signoff/pending`` does not list.
Release 1.0.1 measured 101.2, 95.8 and 89.2 mW on the same windows, release
1.1 82.6, 57.7 and 33.0 mW, and release 1.2 84.2, 58.8 and 33.6 mW. The
whole workload run, which the sign-off measures, gives 66.8 mW for the base
revision of release 1.3 (67.8 mW on its first tree, 70.1 mW in release 1.2).

The macro class is now mostly the fixed IR load of 26.0 mW. The SRAM views
charge their power at clock edges whether a macro is selected or not, and the
port gates pass an edge only in an access cycle and the cycle after, so in
idle the eight macros add 0.1 mW to the fixed load, and in self-refresh the
four decoder macros add 4.4 mW. The clock class is the tree above the gates
and the branches that run. On release 1.4's layout, in idle it split into the builder's cells under
the column drivers and taps, which clock the free registers (2.06 mW, 143
cells), the strip taps' wires (1.46 mW, 56 cells), the trunk and hubs
(0.97 mW, 35 cells), the delay cells ahead of columns and taps (0.43 mW, 119
cells) and the gates' clock pins (0.15 mW); the gates' ribs and delay
cells and the builder's cells below the gates were still. With the link
active the cells below the gates took 9.17 mW there; this split was not
made again on release 1.5's layout. In self-refresh the
decoder's gate is open in most of the window's cycles and closes in
vertical blanking, and the encoder's and the writer's stay shut. What stays
in idle is the trunk up to the gates and the tree of the registers that
watch the ports (656 on release 1.4's layout), which also take 2.71 mW of sequential power (run record
22).

Channel congestion
------------------

On the handed-off base revision (run record 22) global routing leaves every
gcell edge below its real capacity. Against the adjusted capacity (met1
0.45, met2 0.35, met3 and met4 0.1 held back for pin access), the router's
final report counts 292 edges over by 322 tracks in all, each with free
tracks left (``runs/congestion.png``). The tightest area, at x 2374 to
2401 um and y 869 to 897 um, is at 109 % of what detailed routing can fill,
and 0.1 % of the die is above 100 %. The first round's report lists its
edges at 262 places, with usage at most 1.45 times the adjusted capacity,
mostly in two areas:

- 236 in the band above the decoder line buffers, where the unpacker's
  window and the parser meet (x 2200 to 2600 um, y 600 to 1000 um);
- 16 around the mouth of the channel between the encoder rate buffers
  (x 800 to 1200 um, y 800 to 1200 um), where the header and configuration
  bus reaches ``u_fm_wr``; the other ten lie elsewhere, eight of them just
  above the decoder band.

Release 1.1 (commit e85d49a) had 77 edges over by 86 tracks, in the same
two areas.

The macro channels themselves are not congested, because their soft
blockages keep the placer out of the mouths, and detailed routing ends with no
violation and no pin-access fault at the macro pins. The clock gates of the
SRAM ports sit just outside each macro's halo, beside its clock pins.

Revisions
---------

Four revisions of the block are handed off. The base revision (``fbc``,
``signoff/fbc.toml``) is the design as frozen. The ECO revision
(``fbc_eco``, ``signoff/fbc_eco.toml``) adds the step increment: when a
slice's fullness passes seven eighths, its next group's step rises one above
the range table's. It is made by ``eco/fbc_rc.patch`` and the script
``flow/eco.tcl`` on the base's routed database, and its views are in
``build/eco/final`` (``make eco-views``). Both have the same ports, pins,
outline, macros, clock tree, clock gates and power grid. The same patch
moves the revision byte of ``ID`` from 1 to 2, so that software can tell
which rate control it runs against.

From release 1.4 two fix revisions add the ``CORE_RESET`` bit of
``STATUS`` (``interface.rst``): ``fbc_fix`` on the base and ``fbc_eco_fix``
on the ECO revision (``signoff/fbc_fix.toml``, ``signoff/fbc_eco_fix.toml``).
Each is made by ``eco/core_reset.patch`` and the script
``flow/metal_fix.tcl`` on its start revision's routed database, from spare
cells only: no cell is added, moved or resized, and only the masks of met1
to met3 and the contacts and vias up to via2 differ from the start
revision's. The fix sets bit 4 of the revision byte on the start
revision's value, so each fix revision reads an ``ID`` of its own. Ports,
pins, outline, macros, clock trunk, grid and the base layers are those of
the start revision; two spare flops join the
``apb_pclk`` leaves and chain 7, which grows from 436 to 438 flops.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off configuration
     - ``ID``
   * - ``fbc``
     - ``signoff/fbc.toml``
     - 0x46424301
   * - ``fbc_100`` (100 MHz grade, the base's RTL)
     - ``signoff/fbc_100.toml``
     - 0x46424301
   * - ``fbc_eco``
     - ``signoff/fbc_eco.toml``
     - 0x46424302
   * - ``fbc_fix``
     - ``signoff/fbc_fix.toml``
     - 0x46424311
   * - ``fbc_eco_fix``
     - ``signoff/fbc_eco_fix.toml``
     - 0x46424312

The base of e9b008e holds 111 groups of 26 spare cells (2,886 cells), tied
off and unclocked, within 300 um of every register, for further metal-only
changes (specification, Spare cells). The fix revisions use twelve of them:
nine for the function, two buffers that branch base nets with met4 wires,
and one repeater.

The ECO
-------

The ECO changes the rate control, in both of its instances, and the two
read-data bits of ``ID`` that differ in the register file. The rate-control
cells sit in gaps inside each instance's area and in the free rows beside
it. The register file has no free rows, so its cells take the gaps in the
box of ``u_regs.prdata_q[0]`` and ``[1]`` and of the logic that fed them.
Every new cell is drawn to the centre of its loads and of the drivers of
its inputs, so that the comparators of the rate controls sit between the
base gates whose nets they read and the new flops (run record 23). Figures
of the handed-off ECO revision (run record 23, the script's log):

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells added
     - Area searched (um)
   * - ``u_enc.u_rc``
     - 89 (one flop), three in the free rows kept beside it
     - x 897.0 to 1211.6, y 701.8 to 971.0
   * - ``u_dec.u_rc``
     - 51 (one flop)
     - x 2350.6 to 2500.1, y 1218.6 to 1468.8
   * - ``u_regs``
     - 59
     - x 1255.6 to 1619.4, y 10.9 to 955.2

The script adds 199 cells, 2 flops and 48 repair cells among them, and
moves none. The sign-off counts 196 changed cells against the limit
of 300. Thirty-seven cells of the old cones lose every load and are
removed. The script routes again only the nets whose pins changed (345
nets, then 370 and 390 after its two repair rounds). Each
new flop (``high_q``, a scan flop) takes a nearby leaf of its own unit's
gated branch, below ``u_enc.u_pipe_gate`` or ``u_dec.u_pipe_gate``, and
joins a scan chain just ahead of an existing scan flop on such a leaf, so
the two chains that take them are one flop longer than in the base.
``runs/eco.rst`` has the method.

Channel congestion of the ECO revision
--------------------------------------

The ECO's global route is incremental: only the nets whose pins changed are
routed again. In its last round the router counts 1 gcell edge over the
adjusted capacity by 1 track, with free tracks left, and no edge over
its real capacity. Detailed routing ends with no violation. Elsewhere the
wires are the base revision's, so its congestion above holds for the ECO
revision too.

The 100 MHz grade
-----------------

The block is also built at 100 MHz (10.0 ns) for the 120 Hz variant of the
panel, as the level ``fbc_100`` (``signoff/fbc_100.toml``). It has the same
RTL, ports, pins, outline, macros, power grid, spare cells and clock trunk
design as the base revision. Its constraints, its synthesis and repair, and
the tree that the flow builds on that trunk are its own. Only the base
revision exists at this grade: the step ECO and the fix revisions are made
at 82 MHz alone.

``make GRADE=100 views`` builds the grade from the same scripts into
``build/g100``, and its views into ``build/g100/final``, with the file names
of the table above except the constraints, which are ``fbc_100_func.sdc``
and ``fbc_100_shift.sdc``. From the default grade, ``make g100-TARGET`` does
the same as ``make GRADE=100 TARGET``.

The neighbours run on the same core clock, so each port budget keeps the
share of the period that it has at 82 MHz. APB keeps its own clock and
budget, and scan shift is unchanged.

.. list-table::
   :header-rows: 1

   * - Ports
     - 82 MHz budget (ns)
     - 100 MHz budget (ns)
   * - West pixel input and ``pix_in_ready``
     - 4.9
     - 4.0
   * - East pixel output and line-start strobe
     - 5.5
     - 4.5
   * - North frame-memory ports
     - 6.1
     - 5.0
   * - APB
     - 10.0
     - 10.0

On the layout that is handed off (the freeze e9b008e, run record 22) the
grade's ``clk`` reaches its registers 2.816 ns after the pin on average at
ss (2.660 to 2.934 ns) and 1.070 ns at ff, and ``apb_pclk`` 2.207 ns at ss
(2.044 to 2.314 ns) and 0.842 ns at ff. The tree
allows a duty cycle of 45 to 55 %, with 0.50 ns of margin between opposite
edges for the SRAM read paths. The port arcs of the handed-off Liberty
(``build/g100/final/fbc_{slow,typical,fast}.lib``) count from the pins with
that insertion. Power at tt of the same layout, estimates on the SRAMs'
typical views (run record 22; the idle window was measured after the run,
on the same layout):

.. list-table::
   :header-rows: 1

   * - Mode
     - Total (mW)
     - Clock class (mW)
   * - Link active
     - 101.73
     - 19.33
   * - Self-refresh
     - 72.04
     - 12.71
   * - Idle
     - 42.36
     - 6.79

``make GRADE=100 port-groups`` times each port group on the final layout at
ss with its extracted parasitics. On the layout that is handed off (the
freeze e9b008e, run record 22) the worst setup slacks at the 100 MHz budgets
are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst setup slack (ns)
     - Slack with the 82 MHz budget in ns
   * - West inputs, ``pix_in_ready``
     - 3.949, 2.708
     - 3.049, 1.808
   * - East strobe, outputs
     - 2.530, 1.937
     - 1.530, 0.937
   * - North inputs, outputs
     - 0.830, 1.317
     - -0.270, 0.217
   * - APB inputs, outputs
     - 12.307, 12.200
     - the same

The last column takes the 82 MHz grade's absolute delays (4.9, 5.5 and
6.1 ns) at 10.0 ns (review row V5): a 120 Hz chip whose frame-memory
controller keeps the 6.1 ns of the 60 Hz chip would need 0.27 ns more on
the north inputs, where ``fm_wr_ready`` and ``fm_rd_req_ready`` steer the
port registers. On the candidate build of e2c57be (run record 20) the north
inputs had 0.386 ns and would have needed 0.71 ns more.

The grade is held to the targets of the base revision, with two
differences: the setup slack target is +0.10 ns against +0.30 ns, and power
is bounded only with the link active, at 100.0 mW. Self-refresh and idle
power are measured and stated by ``make GRADE=100 power-modes``. For the IR
analysis each SRAM's load is scaled by the clock, to 4.88 mW for a 512x32
macro and 3.05 mW for a 256x32 macro.

The flow settings that differ by grade stand in ``flow/config.mk``. The
setup uncertainty that the base's repair adds at the rate controls' step
registers, room for the step ECO, is dropped at 100 MHz, where no ECO is
made. The settings of the tree and the hold margin do not depend on the
period and are shared.

The 120 Hz chip takes the base function only. It has neither the
seven-eighths step increment nor ``STATUS.CORE_RESET``, and ``ID`` reads
0x46424301 as in ``fbc``. A 100 MHz build of either change would be a job of
its own, and the increment's fit in its two cycles at 10.0 ns has not been
shown (review row V7).

At 120 Hz the frame memory must keep up with twice the 60 Hz line rate. A
frame of 8.33 ms leaves at most 11.57 us a line, and the scanout takes up
to 970 cycles a line (960 pixels after a latency of at most 10 cycles),
9.70 us at 100 MHz, so the panel may have at most 859 lines a frame,
blanking included. Each line is 120
beats of 64 bits, two slices of 60. The controller must return one read beat
every 8 to 9.6 cycles on average (80 to 96 ns) while the panel is refreshed,
and take write beats at the same rate while the link is active (review row
V8). A controller that serves 60 Hz at one beat in 12 cycles stalls every
120 Hz line and sets ``FM_STALL``.

``make signoff`` signs off the grade after the four 82 MHz revisions, with
its scan shift simulation, clock report, floorplan check, hand-off check
(on ``build/signoff/fbc_100/report.json``) and its timing and power
targets. The simulations of the RTL alone are shared with the base revision.
CI places the grade and runs its floorplan check, the equivalence check of
its placed netlist against the RTL and its early sign-off.

Test
----

In ``shift`` mode, with ``scan_mode`` and ``scan_en`` at 1 and both resets
held high, chains 0 to 6 shift on ``clk`` and chain 7 on ``apb_pclk``, from
``scan_in[i]`` to ``scan_out[i]``. ``make scan-sim`` traces the chain lengths
from the final netlist and shifts a pattern through each.

``scan_en`` is timed in ``shift`` against both clocks like the scan inputs.
The tester must not change it before a clock edge and must settle it within
16 ns (40 % of the 40 ns period) after the edge, counted as every port
budget from the mean clock arrival at the block's registers. In ``shift``
the tester drives ``clk`` and ``apb_pclk`` at the same period and in phase,
and the constraints time the paths between them as one clock's. Capture
cycles that clock both domains at once are not timed for hold between
them, so the test program must not capture across the two domains in one
cycle.
