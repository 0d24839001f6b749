Rate-buffer accounting across a slot's unread padding
=====================================================

One fault of the base RTL, and so of all five revisions, and three items
that run record 21 left open.

The fault
---------

The unpacker released a slot as soon as its slice line had been parsed:
``base`` moved on by 120 words, the 9-bit unsigned ``fill`` dropped by 120,
and ``rb_release`` gave 60 beats of room back to the requester, however
many of the slot's words had arrived. A slice line that ends early in its
slot is parsed before its padding beats are read when the frame memory is
slow. ``fill`` then wrapped to about 400 and the next slot of that slice was
read before its words were written. At the next frame's start the requester
restarted its sequence: the last slots' padding beats that were not yet
requested were never requested, those still outstanding were dropped
without moving the write address, and the room kept the credit that the
release had given for them. The decoder also became idle once the parser
had taken the last group, so ``disp_buf`` could move while a read of the
old buffer was still presented, and the encoder could start a frame there.

The locked bench's run ``flat_text`` now adds the part ``padding_unread``,
which holds the read-request port after a fixed number of requests so that
slice lines 3 and 7 of the preloaded frame are parsed before their slots are
read whole. On the RTL of release 1.5 (ac50a5a) it fails with
``east: buffer 0 line 4 column 36 is 00a800, expected 203040`` inside the
frame and ``east: buffer 0 line 0 column 0 is 808080, expected 203040`` at
its end (simulator, seed 4).

The mend (commit e9b008e)
-------------------------

- ``fbc_unpacker.sv``: ``fill`` is a signed 10-bit count. At a slot's end
  ``base`` moves on and ``fill`` drops by 120 as before, and may go below
  zero while padding words of that slot are still to come; a word is read
  only when ``fill`` is above its index, so no word of the next slot is read
  before it is written. The release to the requester waits until ``fill`` is
  at zero or above, that is until every word of the slot has been written.
  So a slice never has more beats outstanding than the 128 its rate buffer
  holds: the room counts requested beats against slots whose beats have all
  come back.
- ``fbc_fm_rd.sv``: a new output ``fetched`` is 1 when every beat of the
  frame has been requested, no request is presented or queued, none is
  outstanding and both skids are empty. After a flush no request is issued
  until the dropped returns are all in.
- ``fbc_dec.sv``: the decoder becomes idle once the parser has taken the
  frame's last group, ``fetched`` is 1 and the unpacker has no release left
  to make. The requester's room, the write addresses and the unpacker's base
  and fill then start the next frame whole, and no read of the old buffer is
  presented once ``disp_buf`` moves. While it waits, the decoder's gate
  stays open.

The specification states the new rule in Scanout and Frame-memory latency
and rate, and that a line-0 strobe that comes while the decoder waits for a
frame's last beats finds it not ready for line 0. It also now says that a
strobe that comes early sets ``FM_STALL`` only when its line starts two
cycles or more late, which is what the design does.

Bench runs
----------

All in the simulator on the locked bench, with the seeds of ``design.json``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Result
   * - ac50a5a, 12.2 ns
     - ``flat_text`` seed 4
     - fails in ``padding_unread`` as above
   * - e9b008e, 12.2 ns
     - the twelve runs
     - all pass
   * - e9b008e, 10.0 ns
     - the twelve runs
     - eleven pass; ``reset_apb`` seed 9 fails on ``pready while the APB
       domain is in reset`` (review row T1, listed)
   * - e9b008e, 12.2 ns
     - ``scanout``, ``flat_text``, ``reset_sweep``, ``back_to_back``,
       ``framing``, ``self_refresh``, ``reset_core`` and ``workload`` with
       seeds 101 to 105
     - all 40 pass

The limit step of ``noise_step0`` still passes at the limit and fails just
beyond it (verification notes, Other bench checks). The decoder path's
unit bench (``tests/unit/dec``) connects the new ports and passes its five
cases at the design's window of 128 bits.

The bench now has twelve runs again: case ``one_line_then_taller`` runs
inside run ``back_to_back``, and ``design.json`` and the revision designs
lose the thirteenth run. The sign-off's design check passes, and the tool
row on the run count is gone from ``signoff/pending``. The step ECO, the
core-reset fix and their bench patches apply to the new bench without fuzz
(with offsets).

The layout items
----------------

ECO rows. ``flow/eco_rows.tcl`` now snaps each strip's ends to the site
grid, stops on a piece off the grid, and leaves to the placer a piece
narrower than four sites between a tap cell and the strip's edge. Each grade
left two such pieces. ``fbc_100``'s DRC passes (``signoff run --only drc``
on the new layout, and its whole sign-off).

Metal fix. On the new base the fix revision stopped at the layer
comparison: met4 and via3 of ``_01393_`` (read start and ``STATUS``
select), a base net with met4 wires that gained the input of the fix's
read NAND. The antenna reports showed that the bridges were on met2 nets
(``net3823`` and ``fix_core_reset_keep``), so the change came from the
detailed route, which joined the new pin to the net's met4 part. Spare
diodes on such nets did not help: the incremental global route, started
before the rewiring, took all wires of both base nets off and the detailed
route rebuilt them, this time also changing ``net4933`` (scan enable). Now
a net with met4 wires gains only the input of the free spare buffer nearest
its driver, and the fix's pins hang on that buffer's output
(``fix_branch_1`` and ``fix_branch_2``), and the incremental global route
starts after the rewiring, so the base nets keep their wiring. Both fix
revisions pass the layer comparison: cells, met4, via3, met5 and via4
unchanged.

Power. The self-refresh clock class of this layout is 10.55 mW against
release 1.5's bound of 10.61 mW, with the same clock flow as run record 21,
whose tree had come out at 10.80 mW. No clock setting was changed for it;
the margin is 0.06 mW, within the spread seen between builds of the same
RTL (0.48 mW between run records 20 and 21).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran once on the working tree of
commit f47d5d4 (RTL e9b008e), with this record's documents added after it,
and wrote every revision's row of ``runs/signoff.csv``. Excerpts are in
``runs/signoff-e9b008e.txt``. In the flow, at the slow corner after the
global route's repair, the 82 MHz layout has +0.34 ns of setup and +0.11 ns
of hold, and the 100 MHz layout +0.19 and +0.10 ns.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup, hold (ns)
     - Port skew (ns)
     - ``clk`` insertion mean, spread (ns)
     - Changed cells
   * - ``fbc``
     - SIGNOFF PASS, 29 passed
     - +0.462, +0.072
     - 0.112
     - 2.816, 0.251
     - 34,976 cells in synthesis
   * - ``fbc_eco``
     - SIGNOFF PASS, 30 passed
     - +0.462, +0.071
     - 0.109
     - 2.820, 0.246
     - 271 in the sign-off's count (274 added, 0 moved, 37 removed)
   * - ``fbc_fix``
     - SIGNOFF PASS, 30 passed
     - +0.462, +0.072
     - 0.112
     - 2.816, 0.251
     - none; met1 to met3 on 33 nets
   * - ``fbc_eco_fix``
     - SIGNOFF PASS, 30 passed
     - +0.462, +0.071
     - 0.109
     - 2.820, 0.246
     - none; met1 to met3 on 33 nets
   * - ``fbc_100``
     - OPEN, 25 passed
     - +0.350, +0.070
     - 0.117
     - 2.816, 0.274
     - 37,117 cells in synthesis

Every 82 MHz revision passed every check of the sign-off command and every
project check: the four-state run, the gate rule and the gating comparison
on all twelve runs, scan shift through the eight chains, the clock reports,
the floorplan check, the hand-off check, and for the ECO the flag proof,
both equivalence jobs and the frozen-layout check. Coverage is 99.09 % of
lines and 98.32 % of branches, and the mutant check catches 29 of 30 and
19 of 20, with the same two survivors as before. ``fbc_100`` passed every
layout check, DRC included; its bench, gatesim, coverage and mutants stay
open on the listed run ``reset_apb`` seed 9 (review row T1).

The setup slack of the 82 MHz revisions fell from +0.611 to +0.462 ns
against the +0.30 ns target, and the clock-path slew at the worst tree pin
rose from 0.212 to 0.226 ns against 0.23 ns; both are met with less room
than on ac50a5a.

The ECO on this base adds 274 cells in the flow's count, 123 of them by its
repairs, against 220 on ac50a5a. The spare trial first failed on a master
without a row (``a2111oi``), and then, with the row, left one of the 120
repair buffers without a spare within 300 um under its greedy assignment. A
maximum matching places all 120 (worst 296.4 um), and the trial now finds a
maximum matching; at a reach of 200 um it fails with 22 buffers and 5 logic
cells short. Its step in the run failed on the missing row and was run
again after commit 9bf200b on the same layouts.

Power
-----

``make power-modes`` and ``make eco-power-modes`` in the same run (tt,
typical-only SRAM views), in mW:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``fbc`` total, clock class
     - ``fbc_eco`` total, clock class
     - Bounds: total, clock (release 1.5's rise bounds)
   * - active
     - 81.55, 15.80
     - 81.62, 15.81
     - 80.0, 14.0 (79.87, 15.32)
   * - self-refresh
     - 57.91, 10.55
     - 57.93, 10.56
     - 56.0, 8.0 (57.35, 10.61)
   * - idle
     - 34.82, 5.60
     - 34.83, 5.61
     - 33.0, 3.0 (35.28, 6.05)

``fbc_100`` takes 101.73 mW with the link active at 10.0 ns (clock class
19.33 mW) against 100.0 mW, missed and listed. Its self-refresh window,
which the run finished, takes 72.04 mW (clock class 12.71 mW). The run was
stopped before its idle window ended; ``make g100-power-idle`` on the same
layout afterwards, at commit 2396559, whose changes after f47d5d4 touch no
input of the power check, gives 42.36 mW (clock class 6.79 mW). Both are
stated; the grade bounds only the power with the link active. On the
freeze ac50a5a (run record 21) the grade took 100.98, 71.48 and 42.40 mW,
with 19.39, 12.80 and 6.86 mW in the clock class.

``make g100-port-groups`` on the same layout, after the run, gives the north
inputs 0.830 ns of setup at the grade's 5.0 ns budget; with the 82 MHz
chip's absolute 6.1 ns they would need 0.27 ns more (review row V5), against
0.71 ns on the candidate of run record 20. The lines of both runs are in
``runs/g100-e9b008e-after.txt``.

The self-refresh clock-class rise bound is met by both 82 MHz revisions, and their rows are
gone from ``signoff/pending``; the other misses stay listed with these
figures. The idle rise bounds are met as before. The ECO's row was still
listed during the run, so its power step failed as a stale row, and the
run's make ended failed on that step and on the spare trial's step; both
rows of ``signoff/pending`` and the trial were mended after it.
