Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it. Each reading worked concrete cases through the plan and kept only faults
that it could show. The table keeps the failing case, its severity, the fix
now in the specification, and the test or run that covers it. Rows S1 to S5
come from a second reading of the plan, R12 from reviewing the change that
S1 made, R14 to R18 from reviewing the change that fixed R13, G1 to G13
from a reading of the clock-gating plan of release 1.1, hunting failures at
mode changes, H1 to H16 from a reading of the reset plan of release 1.2,
hunting failures at resets and crossings, and K1 to K12 from a reading of the
clock trunk of release 1.3 with its scripts and a trial layout, hunting
failures of the tree. Rows K13 to K16 were found while the gates were moved
to their junctions in release 1.3 (``runs/10-clock-trunk.rst``), by the
project's own analysis of that change, not by a separate reading. P1 to P11 come from a reading of the spare-cell, metal-fix
and constraint plan of release 1.4, with trial runs on the release 1.3
layout and a first spare-cell layout. P12 was found in the runs that
resized the spare mix (``runs/14-spare-mix.rst``). V1 to V10 come from a
reading of the plan of the 100 MHz grade and its trial, hunting failures of
the restructured paths, the patches on the new RTL, hold, the half-cycle
reads, IR and the spare cells' reach. T1 was found by the project's own
analysis of the first bench runs at 10.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Noise at step 0 codes about 80 bits a group, so a table that keeps the
       step low lets a slice line run to about 7000 bits against a 3840-bit
       slot and overwrite the next slot.
     - high
     - Slot guard in the rate control, independent of the table; steps
       saturate at 7.
     - bench runs ``noise_default`` and ``noise_step0``
   * - R2
     - The straightforward loop (subtract, median, rounding shift,
       reconstruction add, clamp) is about nine adder delays, 10.8 ns at the
       slow corner, against about 10.1 ns available.
     - high
     - Reconstruction uses only the low ``e`` bits of the prediction; the
       clamp is formed early; column ``3g`` is predicted from both
       candidates.
     - placed timing at ss_100C_1v60; exact match with the model
   * - R3
     - Sixty back-to-back returns for one slice arrive at one beat a cycle,
       while a 32-bit rate buffer takes one word a cycle, so half the beats
       have nowhere to go.
     - high
     - Slices alternate beat by beat, one-beat skid per buffer,
       ``fm_rd_data_ready`` falls when the skid is full.
     - bench run with returns every cycle and bursts after stalls
   * - R4
     - After a core reset alone the controller still returns beats of old
       requests, which become the first words of line 0 and shift every slot.
     - high
     - Returns with nothing outstanding are dropped and counted; integration
       resets the controller's port with ``rst_n``.
     - bench reset run with beats outstanding
   * - R5
     - A frame coded with table A is refreshed after software writes table B,
       and is dequantized with B.
     - high
     - The encoder writes its table into an 8-beat frame header; the decoder
       loads its table from the header of the frame it shows.
     - bench run ``table_b`` and a core reset during self-refresh
   * - R6
     - A core reset at panel line 400 restarts the line count, so stored
       line 0 lands on panel line 401 for good.
     - high
     - A strobe after a strobe-free interval longer than ``VBLANK_MIN``
       starts line 0; strobes in an active line are ignored.
     - bench scanout run with a reset in mid-frame and a strobe in a line
   * - R7
     - A reset while pixel 300 of line 200 is presented makes it pixel 0 of
       line 0 and moves every later slot.
     - medium
     - Out of sync until ``pix_in_sof`` with ready high; short lines padded,
       long lines cut, each with a status bit.
     - bench run ``framing`` and the reset runs
   * - R8
     - The third pixel of group ``g-1`` leaves the loop at cycle ``c`` and
       group ``g+1`` enters it at ``c+4``, leaving one cycle for the add,
       fifteen compares and the select.
     - medium
     - The group size is formed from running maxima in the first cycle of
       group ``g``, leaving two cycles for the rest.
     - placed timing of the rate-control paths
   * - R9
     - A chroma size jump from 0 to 9 at step 0 needs 37 bits, more than a
       64-bit window holds after a component, and the parser cannot win a
       cycle back.
     - medium
     - The prefix is capped at 5, so no component exceeds 32 bits; the
       parser takes two components a cycle when both fit.
     - packer and unpacker unit tests at 64, 96 and 128 bits; bench run
       ``flat_text``
   * - R10
     - Port-1 address pins sit on three sides of each macro and carry a
       0.04 ns slew limit that no cell meets; 56 nets were missing from the
       channel counts.
     - medium
     - Copies of the read-address registers beside each pin group, nets
       counted in the channels, pins listed with a limit in the constraints.
     - routed congestion map, pin-access report, electrical check
   * - R11
     - The ECO's increment of a 3-bit step wraps 7 to 0 just when the
       buffer is nearly full.
     - medium
     - The increment saturates at 7.
     - ECO bench case with the fullness held above seven eighths
   * - S1
     - The encoder writes a new frame over the one that scanout reads; if the
       link stops at line 100, memory holds a header of table B with lines
       coded in A below.
     - high
     - Two frame buffers with complete flags; scanout changes buffer only at
       its frame boundary and only to a complete frame; the encoder writes
       the other one.
     - bench check of every write address against the displayed buffer;
       ``framing`` run with cut frames
   * - S2
     - The guard did not reserve the group still in flight: 104 bits left
       after group 157 with group 158 at step 0 allows step 0 for 159 and
       overflows by 58 bits.
     - high
     - The guard reserves ``Gmax`` of the group in flight at its own step.
     - bench run ``noise_step0``; model test that no slot passes 3840 bits
   * - S3
     - The table was requested from the APB domain after the start of frame
       was accepted, so group 0 was quantized with the old table while the
       header carried the new one.
     - high
     - A committed configuration is copied into a core pending copy in
       advance; the encoder switches to it at the accepted start of frame.
     - bench run ``self_refresh``, second step (``table_switch``): a new
       table committed between two frames, and a commit swept across the
       start of frame
   * - S4
     - The fullness model restarts each slice line and can rise only about
       660 bits, so a start at half capacity never reaches seven eighths and
       the ECO changes nothing.
     - medium
     - ``RC_INIT`` defaults to 6656, within reach of 7168; a test must show
       the ECO changing a step.
     - model test and ECO bench case ``eco_noise``
   * - S5
     - With every ``ready`` input registered, a request taken in cycle ``t``
       is still presented in ``t+1`` and taken twice.
     - high
     - ``fm_wr_ready`` and ``fm_rd_req_ready`` steer their output registers
       in the same cycle, timed within the 6.1 ns budget.
     - bench runs with random ready on both ports
   * - R12
     - With two buffers, frame k+1 can start in buffer b while frame k, also in
       b and complete, is still draining; k's completion then marks b
       complete and newest under frame k+1, and the decoder may choose it.
     - high
     - A start into a buffer whose frame is coded but not yet done marks that
       frame superseded, and its completion is dropped.
     - bench run ``back_to_back`` (both buffers); scanout flag unit test
   * - R13
     - With nothing displayed, every frame goes to buffer 0. When frames
       arrive back to back with no blanking, each starts before the previous
       one has drained, every completion is dropped by R12's rule, and no
       frame ever becomes complete. The four-state run (2-line frames with no
       gap, 80% write ready) wrote 4,876 beats and the decoder never chose a
       buffer.
     - medium
     - With nothing displayed, the encoder alternates buffers. A start whose
       target still drains a frame is skipped (``FRAME_SKIP``), which
       replaces R12's dropped completion, so every coded frame completes. A
       newest complete frame that the decoder has not taken yet is not
       overwritten, so a completed frame is shown at the decoder's next frame
       boundary.
     - bench run ``back_to_back`` (nothing displayed, frames back to back from
       reset, 80% write ready); model tests of the buffer rule
   * - R14
     - Input and panel at 60 Hz, input frames back to back. The decoder shows
       buffer 0, and frame k-1 has completed in buffer 1 but is not taken
       yet. Frame k, the last before the link sleeps, finds buffer 1 busy and
       is skipped, so the panel is refreshed from frame k-1. With the strobes
       stopped the decoder keeps its chosen buffer and every start after the
       next completion is skipped.
     - high
     - Kept as the price of R13's fix, which the specification explains:
       with two buffers either a frame is skipped or the panel can stay on a
       stale frame. ``FRAME_SKIP`` tells software, and the integration notes
       give the rule for ending a burst (send again after a skip). With
       ``DEC_EN`` at 0 an untaken frame no longer makes its buffer busy, so
       software stops the skips while the panel timing is off.
     - bench run ``back_to_back`` (the skipped last image sent again after an
       output frame, coded into the free buffer and shown whole)
   * - R15
     - ``MARK`` is applied whenever the core copies a commit. After a core
       reset, frame 0 starts in buffer 0, and a second commit marks buffer 0.
       The idle decoder chooses it in the next cycle and reads a frame that
       the encoder is still writing (S1).
     - medium
     - A mark is ignored for a buffer in which the encoder has started a
       frame since the core reset. The table of meeting requests gives a mark
       against a start and against a frame done.
     - scanout unit test (a mark after a start is ignored and not chosen, one
       before any start is applied and chosen)
   * - R16
     - After a core reset during self-refresh, software must mark the buffer
       that holds the newest complete frame, and nothing tells it which. No
       register shows the complete flags or the newest index, and in the
       frame memory a frame cut short has a valid header like a complete one.
     - medium
     - Release 1.2: the core sends the flags and the newest index over the
       status handshake into ``BUFFERS``, which only an APB reset clears, so
       it keeps the state from before a core reset; software marks the
       buffer it names (H2, H8 refine it).
     - step ``core_reset_refresh`` of bench run ``reset_core``
   * - R17
     - At equal input and output rates the specification expected at worst
       every second frame shown. When a frame drains for longer than the
       input blanking and the decoder's frame boundary falls within the
       drain, the next two starts are skipped and only every third frame is
       shown.
     - low
     - The specification gives the third with its condition.
     - model test of the buffer rule at equal frame rates, swept over the
       phase
   * - R18
     - The model and the older cases still followed R12's rule: the framing,
       table switch and back-to-back cases expected frames in one buffer or a
       start into a draining buffer, and the unit benches of the encoder and
       the scanout did not connect ``buf_busy``.
     - medium
     - The model takes the new rule, the vectors are generated again, and the
       unit benches drive and check ``buf_busy``.
     - every bench run, ``tests/unit``

   * - G1
     - ``u_fm_rd``'s gate listed only its own state, so after reset a start
       from the scanout found the gate closed, the header read never opened
       and the panel stayed blank.
     - high
     - The enable takes every event from a neighbour: start and flush from
       ``u_scanout``, slot release from the decoder, a wanted request, and
       the first cycle after reset.
     - every bench run; ``make gating-trace``
   * - G2
     - A one-cycle pulse register behind a gate (``wr_frame_done``) could
       stay 1 once the unit went idle, setting a complete flag again after
       the encoder had cleared it.
     - high
     - The hold rule covers the return of a pulse to 0. ``wr_frame_done`` is
       a term of the writer's enable, and the encoder's status pulses stay on
       the ungated clock.
     - ``make gating-trace`` (registers); ``back_to_back``
   * - G3
     - A port whose clock stopped right after an access stays selected, its
       word line on, and a later write of the same word meets it. The first
       draft hid this by changing the SRAM models' same-word check.
     - high
     - Each port gate also passes the edge after the last access
       (``wr_pending``, ``rd_pending``) and is open in reset, so the macro
       latches a deselect. The models are those of 1.0.1.
     - bench on RTL and netlists with the 1.0.1 models; ``make gating-trace``
   * - G4
     - An APB reset alone clears the core side of the configuration handshake
       asynchronously, which can drop the pending-copy gate's enable inside
       the latch's setup window and send a runt pulse to registers that this
       reset does not clear.
     - high
     - Release 1.2: each side of the handshakes is cleared by the other
       domain's reset only through a synchronizer, on an edge of its own
       clock (specification, Handshake resets), so every gate's enable moves
       between edges only with the reset of the registers behind it.
     - step ``reset_handshake`` of bench run ``reset_apb``; the enable-rule check bound to all 51
       gates in every run (seen to fail on release 1.1)
   * - G5
     - ``desc_pop`` was not in the encoder's enable, so a descriptor popped
       after the pipeline emptied would not advance the queue.
     - medium
     - ``desc_pop`` is a term of ``u_enc.u_pipe_gate``.
     - ``make gating-trace``; ``back_to_back``
   * - G6
     - The last header beat could wait in the return register with every
       enable term at 0.
     - medium
     - The return stage stays on the ungated clock, and an accepted return
       is a term of ``u_fm_rd``'s enable.
     - ``make gating-trace`` (``u_fm_rd`` registers)
   * - G7
     - ``pix_out_valid`` could stay 1 after the last pixel of a frame with
       the decoder disabled.
     - medium
     - ``pix_out_valid`` is a term of the decoder's enable.
     - ``make gating-trace`` (ports); ``scanout``
   * - G8
     - The plan did not say which registers sit behind the register-bank
       gates. Status, commit and stray-count updates come without an APB
       write.
     - medium
     - The plan lists the banks. Status, commit, stray count and the
       handshake flops stay on the ungated clocks, as in 1.0.1.
     - ``reset_apb``, ``reset_sweep``; status checks of every run
   * - G9
     - The SRAM selects were not stated to be registers, and no budget
       covered the enables, which meet their setup earlier than a flop.
     - medium
     - The plan states the selects' logic and the enables' depth and
       margin. Sign-off times every enable as a clock-gating check.
     - sign-off ``slack`` at ss_100C_1v60 and ff
   * - G10
     - A comparison at the ports sees a register that missed an edge only
       when the error reaches a port, or never.
     - medium
     - ``make gating-trace`` also compares every register common to both
       revisions at every edge of its root clock (694 registers, 6,810 bits)
       and names the first that differs. No formal proof per gate was made.
     - ``make gating-trace`` (seen to fail on a register gated one case
       short, where the bench passed)
   * - G11
     - The plan did not state what a core reset alone does to the pending
       and active copies.
     - medium
     - Both take their reset values; their gates are open while the reset is
       low.
     - ``reset_core``, ``reset_both``
   * - G12
     - Wording: the port skew limit was not given in ns, and "every register
       sees exactly the edges at which it changes" overstated the rule.
     - low
     - Corrected in the plan.
     - none needed
   * - G13
     - In shift mode every macro port is clocked with random selects, which
       writes random words into the macros.
     - low
     - No change. 1.0.1 clocked the macros at every shift edge too, and the
       macros' contents are not part of the scan test.
     - ``make scan-sim``
   * - H1
     - An APB reset clears the configuration registers at once, while the core
       side still copies them for two more ``clk`` edges: the pending copy can
       take the reset values, or a mix of committed and reset values if the
       reset falls in the taking edge's setup window.
     - high
     - The core takes the copy again at the edge after its side is cleared,
       when the registers hold stable reset values, if it took one at any of
       the three edges before. The copy then ends as before, as committed, or
       at its reset values, each whole. The reviewer's fix (registers held
       through the APB reset) was not taken, since the registers must read
       their reset values at once after the reset. For at most three cycles
       before the second take, a copy taken inside the setup window is used
       as taken: listed as open.
     - step ``reset_handshake`` of bench run ``reset_apb`` (APB reset swept over every cycle of a
       transfer, pending copy checked)
   * - H2
     - A status transfer after a core reset in self-refresh (stray returns)
       would carry the cleared flags and wipe ``BUFFERS``.
     - high
     - Each transfer says whether it carries the flags; only such a transfer
       loads ``BUFFERS``.
     - step ``core_reset_refresh`` of bench run ``reset_core`` (reads outstanding at the reset)
   * - H3
     - After ``rst_n`` falls the APB side can still take status data for up
       to three ``apb_pclk`` edges, and the core reset had cleared that data.
     - high
     - The transfer's data flops have no reset and load only when a transfer
       starts, so such a take finds whole data.
     - steps ``reset_minimum`` (in ``reset_both``), ``reset_core``
   * - H4
     - With a 50 ns core reset the core side could come up before the APB
       side had cleared, take an old request, or end a new status transfer on
       the old acknowledge.
     - high
     - Neither side comes up before it has seen the other down
       (``u_apb_seen_sync``), so 50 ns stays the minimum.
     - step ``reset_minimum`` of bench run ``reset_both``
   * - H5
     - With ``clk`` stopped across an APB reset, a take that was due when the
       clock stopped happens at its first edges, with the registers as
       software is writing them.
     - high
     - Stated in the interface: a write of 0 to ``COMMIT`` answers
       ``PSLVERR`` until the core side is up, and software writes no cfg
       register before. The second take then loads stable values.
     - step ``commit_in_reset`` of bench run ``reset_sweep``
   * - H6
     - A core reset alone clears the port output flops asynchronously, so a
       partner that is not in reset can see ``fm_wr_valid`` or
       ``pix_in_ready`` change inside its setup window.
     - high
     - Not changed in 1.2. The ports have reset this way since 1.0, and a
       synchronous assertion changes every port's reset behaviour. Listed as
       open.
     - none
   * - H7
     - ``BUSY`` could fall before the four-phase return to zero ends, so a
       quick second ``COMMIT`` could complete without a take.
     - medium
     - ``BUSY`` is the request or the synchronized acknowledge, so it reads 1
       until the acknowledge is seen low. Stated in the interface.
     - steps ``reset_handshake`` (in ``reset_apb``), ``table_switch`` (commits back to back)
   * - H8
     - After an APB reset, ``BUFFERS`` reads 0 with no sign that the flags
       have not arrived.
     - medium
     - ``BUFFERS.VALID``; the core sends its flags once after an APB reset
       alone, also when they are 0.
     - step ``core_reset_refresh`` of bench run ``reset_core``
   * - H9
     - After a ``MARK``, ``BUSY`` reads 0 before ``BUFFERS`` shows the outcome.
     - medium
     - The interface bounds it: at most 350 ns after ``BUSY`` reads 0.
     - step ``core_reset_refresh`` of bench run ``reset_core``
   * - H10
     - Status events around an APB reset had no stated outcome.
     - medium
     - The collected events are cleared only by a core reset and are sent
       once the handshake is up again.
     - step ``reset_minimum`` of bench run ``reset_both``
   * - H11
     - Software cannot see that a core reset happened.
     - medium
     - No change: a new ``STATUS`` bit would change every run's status
       checks, and the chip's reset controller reports its resets. Listed as
       open.
     - none
   * - H12
     - The enable table and the Resets table disagreed on cfg writes while
       the APB side of the handshake is down.
     - medium
     - One rule: a cfg write is accepted while ``BUSY`` is 0.
     - steps ``commit_in_reset`` (in ``reset_sweep``), ``reset_apb``
   * - H13
     - The crossing bounds counted no edge for an input that lands in a
       synchronizer's setup window.
     - low
     - Each bound counts one more edge of the receiving clock.
     - steps ``commit_in_reset`` (in ``reset_sweep``), ``reset_handshake`` (bounds measured)
   * - H14
     - The enable table did not say which reset is meant, listed no scan-mode
       inputs, and left ``BUFFERS`` out of the ungated registers.
     - low
     - Corrected: the synchronized resets, a scan-mode sentence, ``BUFFERS``
       listed.
     - the enable-rule check
   * - H15
     - "The transfer is lost" contradicted the APB-reset row, and the 350 ns
       bound held only with ``clk`` running.
     - low
     - Rows reworded; the bound says ``clk`` running.
     - none needed
   * - H16
     - Leaving scan mode did not require a reset.
     - low
     - Stated in the specification and interface.
     - ``make scan-sim`` ends in scan mode; not covered by a functional run
   * - K1
     - The integration notes gave the chip release 1.2's insertion (4.8 ns
       early at ss). A chip tree built to them would clock the block about
       2 ns ahead of its own registers and take that from every input's
       setup.
     - high
     - The notes give the handed-off layout's insertion from ``make
       clock-report`` at each corner for both clocks (release 1.3's when
       the row was closed).
     - ``make clock-report`` of the release run; the notes quote it
   * - K2
     - The balance read placement estimates only. A rib with a long wire set
       a target that was 0.5 ns late at global route, every other driver was
       padded to it, and no step could take a delay cell out again; two
       gates of unlike branches on one rib could not be balanced apart
       (spreads of 0.51 to 0.69 ns in trial layouts).
     - high
     - Ribs pair only gates whose branches differ by 0.2 ns at most. The
       balance is topped up at global route and again on the extracted
       routing, with delay cells placed and routed incrementally, and also
       holds each driver's earliest register within 0.4 ns of the latest.
       From the gated ribs on, every gate is balanced on its own, below its
       output.
     - ``make clock-report`` (spread at most 0.50 ns); no delay cell is ever
       removed, so an overshoot stays
   * - K3
     - The last delay cell ahead of a rib driver was clkbuf_4 into a
       clkinv_16 input, 0.213 to 0.220 ns at ss.
     - medium
     - The delay cell next to a driver is clkbuf_8.
     - ``make clock-report`` slew at every tree pin
   * - K4
     - A capture gate in the north strip hung on a rib 870 um from its
       junction, 0.224 ns at its clock pin; the rib's repeaters fell on a
       macro and were legalized far off.
     - medium
     - A wire whose vertical run would cross a macro takes the channel
       beside it; a gate beyond 800 um gets a rib of its own with a
       repeater every pitch.
     - ``make clock-report``
   * - K5
     - A rib hub can drive up to twelve clkinv_16 inputs where no delay cell
       stands ahead of a rib, about 0.5 pF.
     - medium
     - The stage stops if a hub's pins add up to more than 0.25 pF (checked
       at each balance).
     - ``flow/trunk.tcl`` stop; ``make clock-report``
   * - K6
     - The SRAM port gates sit on column nets and the capture gates on
       ribs, so a macro's clock pin and its capture flops are balanced
       apart; the half-cycle read path from ``dout1`` sees their
       difference.
     - medium
     - Not changed. The arrival of the macro pins is reported beside the
       registers'.
     - sign-off setup and hold at every corner; no separate bound
   * - K7
     - No duty cycle is stated for the chip's clock, and the read paths
       from the macros are half-cycle paths.
     - medium
     - From release 1.4 the block takes 45 to 55 % at its pin: paths
       between opposite edges of ``clk`` carry 0.61 ns more uncertainty in
       ``func``, and the integration notes state the range.
     - sign-off setup and hold in ``func`` at every corner
   * - K8
     - One enable net reaches copies of a gate across half the die; at the
       clock-tree stage the worst setup end was a copy's enable at
       -0.43 ns before repair.
     - medium
     - Repair buffers the enable nets; sign-off times every gate and copy
       as a clock-gating check.
     - sign-off setup (clock-gating checks) at ss
   * - K9
     - Delay chains of up to eight cells sit on unshared clock paths, so
       OCV derates cost hold between drivers, most of all on scan paths in
       shift, and the fast corner orders the drivers differently.
     - low
     - Hold is repaired on the routed tree in both modes.
     - sign-off hold in shift and func mode at ff and ss
   * - K10
     - The ECO's new flop takes the nearest leaf and the nearest chain
       position apart, so its scan hop can cross gate copies.
     - low
     - Not changed.
     - ECO sign-off hold in shift mode
   * - K11
     - ``scan_en`` is held by case analysis in both sign-off modes, so its
       own paths to the gates' test enables are timed only in the flow.
     - low
     - From release 1.4 it is timed in ``shift`` with its port budget from
       both clocks (row P1); ``func`` holds it at 0.
     - sign-off setup and hold in ``shift`` at every corner
   * - K12
     - Parity is checked for the trunk only; the builder places inverters
       below it.
     - low
     - Not changed.
     - ``make clock-report`` insertion per register (an inverted register
       would show half a period late); no parity check of its own
   * - K13
     - With the gates at their junctions, each gate's enable and test
       enable run from its unit to the junction, up to about 900 um, and a
       copied gate's enable to several junctions; the gate's clock now
       arrives about 1 ns earlier, which the enable's setup loses.
     - medium
     - Repair buffers the enable nets; sign-off times every gate and copy
       as a clock-gating check. The worst enable has 1.75 ns of setup slack
       at ss (1.80 ns on the first tree).
     - sign-off setup (clock-gating checks) at ss
   * - K14
     - A junction net carries the next arm inverter, the column driver,
       the gates that take it, a hub and the heads of delay chains; by the
       stage calculation it reaches the 0.23 ns limit, and with eight gates
       on it trial layouts gave 0.229 to 0.250 ns.
     - medium
     - At most six gates take a junction net in release 1.3 (0.222 ns at
       its worst tree pin) and five from release 1.4, where trial layouts
       with six gave 0.232 to 0.234 ns once the balance moved; the rest take
       hubs.
     - ``make clock-report`` at every pin; no margin of its own
   * - K15
     - The delay cells now stand between a gate and its rib, up to five on
       one gate's path (a clkbuf_4 and four clkbuf_1), and the gates of one junction are
       balanced each on its own; their paths share nothing below the
       junction, so derates and the fast corner's order cost hold between
       the branches.
     - low
     - Hold is repaired on the routed tree in both modes.
     - sign-off hold in shift and func mode at ff and ss
   * - K16
     - The ECO can resize base buffers and inverters whose nets its gates
       read (``ECO_RESIZE_READ``); a resized cell is legalized and routed
       again with the new cells and is a change to the base outside the
       ECO's own cells.
     - low
     - Left off: on the gated-rib base it changed one inverter and the
       ECO's setup by 1 ps.
     - ECO sign-off ``frozen`` and ``goals`` would count such a cell
   * - P1
     - Timed in ``shift`` from ``clk`` alone, ``scan_en`` reaches the 455
       ``apb_pclk`` scan enables as a crossing, and its 16 ns budget can
       never meet the 12.2 ns crossing bound (-9.1 ns on release 1.3's
       layout); a false path instead leaves the crossing unbounded.
     - high
     - In ``shift`` the tester drives both clocks at one period and phase,
       and the constraints time the paths between them as one clock's there;
       ``scan_en`` takes its budget from both clocks, so each domain's
       enables get hold from their own clock.
     - sign-off ``slack``, ``constrained``, ``sdc`` and ``crossings`` in
       ``shift`` on every revision
   * - P2
     - The nearest ``apb_pclk`` leaf to a spare flop is most often behind a
       register-bank gate, so ``CORE_RESET`` would be clocked only when that
       bank is written.
     - high
     - ``flow/metal_fix.tcl`` takes only leaves that reach ``apb_pclk``
       through buffers and inverters, as ``status_q`` does.
     - sign-off ``equiv`` of both fix revisions (gates compared as
       enables); bench run ``reset_core`` on the final netlist
       (``gatesim``)
   * - P3
     - The spare flops' ``RESET_B`` stays tied high unless the fix wires it,
       and on ``apb_hs_rst_n`` the bit would be held clear exactly when a
       core reset sets it.
     - high
     - Both flops take the ``apb_rst_n`` tree, traced from ``status_q``'s
       reset pin, and the previous ``core_seen`` resets to 0 as in the
       fix's RTL.
     - sign-off ``equiv`` (resets); bench run ``reset_core``
   * - P4
     - A core reset that starts after an APB reset, before ``COMMIT`` is
       accepted again, can set ``CORE_RESET``, which the first plan said
       reads 0.
     - medium
     - The interface states 0 before the core side is up again, 1 once the
       APB side has seen it up, and either value in between.
     - bench test ``core_reset`` covers overlapping resets and a core reset
       starting as the APB reset ends; ``make fix-reset-window`` and
       ``make eco-fix-reset-window`` sweep the window on the RTL of both fix
       revisions (``eco/tb_window.patch``, ``runs/13-core-reset-window.rst``)
   * - P5
     - The step increment was about 100 cells of and-or-invert and
       three-input gates in each of two units, more than 66 gates of the
       first mix within 300 um give; with its repairs it also needs up to
       44 buffers and 7 antenna diodes in one unit, which the 19-cell mix
       could not supply (14 buffers short, no diode).
     - medium
     - Groups of 26 cells sized from the trial (two each of ``nand2``,
       ``nor2``, ``or2``, ``a21oi``, ``o21ai`` and ``inv``, four ``buf_2``
       and a ``buf_8``, a ``diode_2``), six groups beside each rate control,
       and at least 100 spare gates and 4 spare flops within 300 um of every
       register.
     - ``flow/spare_check.tcl`` at every stage; ``make eco-spare-trial``,
       which fails on any cell short: on the base of e9b008e the change,
       its 45 repair buffers included, fits within 271.1 um by a maximum
       matching (run record 23; 58 buffers within 187.1 um in
       ``runs/14-spare-mix.rst``); no change built from spares
   * - P6
     - The nets where the fix would cut in can carry met4, and rerouting
       such a net changes met4.
     - medium
     - The script reroutes only nets below met4. A net with met4 wires
       gains only the input of a spare buffer near its driver, and the
       fix's pins hang on that buffer's output. A cut moves to a net below
       met4 where needed.
     - sign-off ``frozen`` (layers) and ``flow/layer_changes.py`` on both
       fix revisions
   * - P7
     - A used spare output has no contact to met1, so the fix adds li1 to
       met1 contacts, which the plan did not name.
     - low
     - The specification names the contacts as changed; li1 itself does not
       change.
     - ``flow/layer_changes.py`` lists every changed layer
   * - P8
     - An inter-clock uncertainty of 0.61 ns replaces the 0.37 ns instead of
       adding to it.
     - low
     - The constraints give 0.98 ns (0.37 + 0.61) between opposite edges.
     - ``report_checks`` on the worst SRAM read path shows 0.98 ns
   * - P9
     - Release 1.4's rule of 0.1 mW above release 1.3 is looser than the
       specification's power targets on five figures, and the misses of
       release 1.3 stood nowhere.
     - low
     - The specification's targets stay, the 0.1 mW rule is judged beside
       them, and each miss is an open row of ``signoff/pending``.
     - ``make power-modes``, ``make eco-power-modes``
   * - P10
     - Software cannot tell the step-ECO revisions from their bases by
       ``ID``.
     - low
     - The step ECO sets the revision byte to 2 in its RTL patch, and the
       ECO script copies the two read-data bits that change
       (``u_regs.prdata_q[0]`` and ``[1]``) from the patched synthesis. The
       metal fix sets bit 4 on either start revision, so ``fbc`` and
       ``fbc_100`` read 0x46424301, ``fbc_eco`` 0x46424302, ``fbc_fix``
       0x46424311 and ``fbc_eco_fix`` 0x46424312.
     - bench runs of ``fbc_eco``, ``fbc_fix`` and ``fbc_eco_fix`` on RTL,
       each expecting its own ``ID`` (the ``fbc_eco`` bench fails with the
       base's value); ECO sign-off ``equiv``, ``rtl`` and ``goals``; fix
       sign-off ``equiv`` and ``frozen``
   * - P11
     - The planned spare cost (about 100 groups, 12,000 um2) was below the
       trial's.
     - low
     - The specification gives the built figures: 115 groups, 2,990 cells
       and 19,713 um2 (4.22% of the cell area) with the 26-cell mix, against
       126 groups and 17,342 um2 with the 19-cell mix on the same base. The
       base of e9b008e holds 111 groups, 2,886 cells and 19,027 um2 (4.21%
       at placement).
     - ``spares:`` lines of the final stage's log
   * - P12
     - The ECO legalizes its new cells without the tie cells' placement
       padding, so a new cell can abut a spare ``conb_1`` and break npc.2.
       Seen once site groups stood inside a rate control's ECO area
       (``eco_cell_74`` against ``spare_g010_conb_0``).
     - medium
     - Each spare tie is placed between two cells of its own group, a free
       site away on each side, so no later cell fits against it. The ECO
       sets the ties' padding of one site on each side before every
       legalization, as placement does, so the design's own ties and any
       new tie are also kept clear. The metal fix moves no cell.
     - ``flow/spare_check.tcl`` after the ECO (abutment check);
       ``runs/14-spare-mix.rst``
   * - T1
     - At 10.0 ns a reset can fall exactly on a clock edge (the clocks meet
       every 50 ns): the bench's reset sweeps put APB reset 19 on the edge
       where ``apb_pready`` answers ``COMMIT``, and core reset 30 on an edge
       with ``pix_in_ready`` and ``fm_rd_data_ready`` at 1. The port
       registers clear after the edge, through the synchronizer and a reset
       tree of up to 8.9 ns at ss, so the ports still show 1 at an edge
       where the pin is already low.
     - medium
     - The five core handshake outputs are gated with ``rst_n`` in the top
       level, within the pin's crossing bound. The APB response is not: a
       path from ``apb_presetn`` to it is held to the 10.0 ns crossing bound
       less the 10 ns APB output budget, both locked, and sign-off failed
       it when it was timed against the clock instead. ``reset_apb`` seed 9
       at 10.0 ns stays a listed miss of ``fbc_100``.
     - bench run ``reset_sweep`` at 10.0 ns (failed before on every seed)
       and at 12.2 ns; ``reset_apb`` at 10.0 ns listed in
       ``signoff/pending``
   * - V1
     - The freeze rule (placement at 10.0 ns within 5 % of the period) is
       met by the release 1.4 RTL unchanged (-0.075 ns); the trial lost
       0.82 ns from placement to the tree, so a placed -0.4 ns could end
       near -0.3 ns routed, and hold and power were not in the rule.
     - medium
     - The freeze is declared on a routed layout of each grade: +0.10 ns
       setup at 10.0 ns and +0.30 ns at 12.2 ns in the flow, hold at least
       +0.05 ns at ss and ff, the upsized-cell count and the power at tt
       stated.
     - the freeze's run record; each grade's sign-off
   * - V2
     - A register on ``fm_rd_req_ready`` ahead of the room count makes
       ``room`` drop a cycle after the acceptance; with requests
       alternating between slices the next request of a slice can be
       issued against room already given away, and a return in the cycle
       after its request could be taken as stray.
     - medium
     - ``fm_rd_req_ready`` is not registered ahead of the count. It steers
       only the port register and a one-request queue behind it, and the
       room count drops when a request is issued, before it is presented.
       A taken request is counted outstanding a cycle late, from a flop,
       as is every return, which is known from the input flops a cycle
       after the pins, so a return in the cycle after its request still
       finds it outstanding.
     - locked bench at both periods (frame-memory traffic, ``STRAY_RETURN``)
   * - V3
     - A restructured register behind ``u_fm_rd.u_gate`` or
       ``u_fm_wr.u_gate`` that loads one edge after the event (a pending
       acceptance, a split address carry) loses that edge when the gate's
       enable has already fallen.
     - medium
     - Every register added by the restructuring either sits on a free
       clock or is covered by its gate's enable in the cycle it loads;
       the specification's Clock gating section lists each with the enable
       term that covers it.
     - ``make gate-rule``, locked bench, and ``make gating-trace``, which
       compares every register and port with the gates open
       (``runs/19-gating-open-reference.rst``)
   * - V4
     - ``make gating-trace`` compares registers edge by edge with release
       1.1, so every register that the restructuring retimes or adds
       shows as a difference.
     - medium
     - The reference is the working RTL with every gate open except the
       register banks, the encoder's configuration gate and the SRAM read
       captures, whose gated clocks are the only load enables of their
       flops. Ports and all registers are compared, so the comparison
       checks the gating alone, and the function at the ports is left to
       the bench.
     - ``make gating-trace``: 12 of 12 runs pass, 761 registers and every
       port, with only ``u_enc.u_group.midpoint_bits`` and ``mode_mask``
       listed (``runs/19-gating-open-reference.rst``)
   * - V5
     - The 100 MHz port delays (4.0, 4.5, 5.0 ns) are shares of the
       period; the requirements' 4.9, 5.5 and 6.1 ns are absolute, and the
       north figure holds a wire beyond the frame RAM that does not shrink
       with the clock.
     - medium
     - Not changed: the grade's budgets are the specification's for the
       120 Hz chip. The integration notes give each port group's worst
       slack at 10.0 ns, which shows the delays that it would also meet:
       all but the north inputs, which would need 0.71 ns more on the
       candidate of e2c57be and 0.27 ns more on the handed-off layout of
       e9b008e.
     - ``make GRADE=100 port-groups``, integration notes
   * - V6
     - The macros' IR loads scale by 100/82 with the clock, while the
       macros are gated per access and the 120 Hz pixel rate doubles.
     - medium
     - Not changed: the loads are the specification's. The drop is
       linear in the load, and release 1.4's worst drop was 0.028 % of the
       supply, so doubling every load would leave it far inside 3 %.
     - the grade's sign-off ``ir``
   * - V7
     - The 120 Hz part ships without the step increment and the
       ``CORE_RESET`` fix, and the increment's fit in two cycles at
       10.0 ns is not shown.
     - medium
     - Not changed: the specification builds the 100 MHz grade as the base
       alone. The integration notes state the exclusion; a 100 MHz ECO
       would be a job of its own.
     - integration notes
   * - V8
     - The 120 Hz frame-memory demands (line spacing, read and write beat
       rate) are not stated; a controller that serves 60 Hz can stall every
       120 Hz line.
     - low
     - The integration notes give the grade's line spacing and beat rates.
     - integration notes
   * - V9
     - "About 8.1 ns of logic" at 10.0 ns is 8.0 ns by the 82 MHz
       derivation; the read path's setup is set by the low phase at 55 %
       duty; the hold uncertainty between opposite edges (0.55 ns) is not
       stated.
     - low
     - Corrected in the Speed grades section.
     - none (text)
   * - V10
     - The interface and the timing sections give 82 MHz figures only
       (``clk`` at 82 MHz, the 6.1 ns north budget, the 12.2 ns crossing
       bound), and the targets table has no 100 MHz column.
     - low
     - Each grade's figures are given where the grades differ, and the
       README's targets table has a column for ``fbc_100``.
     - README, ``make GRADE=100`` checks
