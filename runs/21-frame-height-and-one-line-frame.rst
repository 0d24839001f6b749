FRAME_HEIGHT's upper bits and the frame after a one-line frame
================================================================

Two faults of the base RTL, and so of all five revisions, were found by
the locked testbench's new checks:

- ``FRAME_HEIGHT`` took writes whose bits 31:10 were not zero. The register
  file kept only ``apb_pwdata[23:0]`` and checked bits 9:0, so 0x10005 was
  written as 5, and bits 31:24 were never read. The structure check had named
  those eight inputs unread, and every configuration waived them.
- After a one-line frame the next, taller frame was blanked. The decoder's
  feeder compared line 0 against the live header height, which the next
  buffer's header replaces during a one-line frame, because the parser runs
  ahead of the feeder. The line count went on to 1, the next frame's first
  group was fed as line 1, and its line-0 strobe flushed the decoder.

The mends are in commit ac50a5a. The register file registers a flag of
``apb_pwdata[31:24]`` with the write data, and a ``FRAME_HEIGHT`` write is
valid only with bits 23:10 zero and that flag clear. The feeder's wrap and the
stop of its reads of the line above both use the height latched at the
frame's first group. The other users of the header height latch it while it
is still the frame's own (the parser at the frame start, the scanout at the
line-0 strobe, the requester before the next header is read). The
``unread_input`` waiver of the five configurations now lists only
``apb_paddr[1:0]``.

Bench runs
----------

The locked bench writes 0x401, 0x10005 and 0x80000001 to ``FRAME_HEIGHT`` in
run ``reset_apb``, and adds run ``one_line_then_taller``, the back-to-back
test with a one-line frame preloaded in buffer 0 and coded frames of four
lines. Its case comes from ``model/gen_extra_cases.py`` and is the same
under the ECO's rule, so the ECO revision reads the base vectors.
``signoff run --only bench`` with the two runs:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_apb`` seed 9
     - ``one_line_then_taller`` seed 13
   * - f004fb5, 12.2 ns
     - fails: ``write of 00000401 to 014 answered pslverr 0, expected 1``,
       and three more errors
     - fails: ``line 0 started 2653 cycles after its strobe``, ``STATUS``
       0900 with ``REALIGN`` unexpected
   * - ac50a5a, 12.2 ns
     - passes
     - passes
   * - ac50a5a, 10.0 ns
     - fails at 712,680 ns on ``pready while the APB domain is in reset``
       (review row T1, listed)
     - passes

The sign-off command allows twelve bench runs, and the bench now has
thirteen. Its design check fails that one item (``bench/runs: 13 runs (at
most 12)``), which ``signoff/pending`` lists as a tool row. Every other check
still builds and runs all thirteen runs: bench, gatesim on both netlists,
coverage and mutants. So each revision ends SIGNOFF OPEN rather than PASS.

A new freeze
------------

The layouts were rebuilt from the mended RTL, since the faults sit in the
base's logic and a new freeze rebuilds every revision by the same scripts.
The step ECO, the core-reset fix and their bench patches apply to the new
sources without fuzz. ``make signoff SIGNOFF_FLAGS=--record`` ran once on
the working tree of commit ac50a5a, with this record's documents and the
spare trial's new rows added after it, and wrote every revision's row of
``runs/signoff.csv``. Excerpts are in ``runs/signoff-ac50a5a.txt``.

In the flow, at the slow corner after repair, the 82 MHz layout has
+0.60 ns of setup and +0.10 ns of hold, and the 100 MHz layout +0.14 and
+0.10 ns.

Sign-off of the five revisions
------------------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup, hold (ns)
     - Port skew (ns)
     - ``clk`` insertion mean, spread (ns)
     - Changed cells
   * - ``fbc``
     - OPEN, 28 passed
     - +0.611, +0.066
     - 0.106
     - 2.795, 0.212
     - 34,922 cells in synthesis
   * - ``fbc_eco``
     - OPEN, 29 passed
     - +0.606, +0.066
     - 0.107
     - 2.798, 0.214
     - 220 added, 0 moved, 28 removed
   * - ``fbc_fix``
     - OPEN, 29 passed
     - +0.611, +0.065
     - 0.108
     - 2.797, 0.212
     - none; met1 to met3 on 32 nets
   * - ``fbc_eco_fix``
     - OPEN, 29 passed
     - +0.606, +0.066
     - 0.108
     - 2.799, 0.214
     - none; met1 to met3 on 32 nets
   * - ``fbc_100``
     - FAIL, 23 passed
     - +0.213, +0.053
     - 0.085
     - 2.793, 0.251
     - 37,237 cells in synthesis

Every 82 MHz revision passed every check but the design check's run count,
and every project check: the four-state run, the gate rule and the gating
comparison on all thirteen runs, scan shift through the eight chains, the
clock reports, the floorplan check, the hand-off check, and for the ECO the
flag proof, both equivalence jobs and the frozen-layout check. Coverage is
99.18 % of lines and 98.44 % of branches, and the mutant check catches
29 of 30 and 19 of 20. The survivors are a rate buffer's write enable held
on and the write unit's last-header flag inverted; neither has a test yet.

The metal fix passed on this base in both fix revisions. It took eight spare
cells and a spare buffer as a repeater on ``core_reset_seen`` (1.31 ns at
the slow corner before it), routed 29 nets anew and extended three base nets
below met4, and the layer comparison found met4, via3, met5 and via4
unchanged. The base of run record 20 had stopped it. Its router can still
change a base net's met4 when it extends that net, and only the layer
comparison stops such a layout.

The spare trial could not run at first, because the ECO's synthesis on
this freeze used ``or3b``, ``o31a`` and ``a2bb2o``, which its table lacked.
With those rows, each checked against the library function, it passed
after the run: 127 logic cells as 197 spare cells within 224.3 um, 2 flops
within 36.7 um, 91 repair buffers within 193.8 um and 1 diode within
177.2 um.

``fbc_100`` met its timing and clock targets and failed DRC on six
``nwell.2a`` faults. In two rows a free ECO-row piece of 0.57 um lies
between a tap cell and the edge of its strip. The hard blockage that
``flow/eco_rows.tcl`` makes there ends between sites, so the filler leaves
two sites empty and the nwells of the tap and the next filler are 0.54 um
apart. The script neither snaps its pieces to the site grid nor drops pieces
narrower than four sites, which would leave the nwells at least 1.27 um
apart. The four 82 MHz layouts pass DRC. The fault is listed, and mending it
means a new placement of both grades. Its run ``reset_apb`` seed 9 still
fails (review row T1), so its coverage and mutants did not run.

Power at tt, estimates on the SRAMs' typical views (``make power-modes``):

.. list-table::
   :header-rows: 1

   * - Revision
     - Link active, total and clock (mW)
     - Self-refresh
     - Idle
   * - ``fbc``
     - 82.31, 16.13
     - 58.55, 10.80
     - 35.06, 5.91
   * - ``fbc_eco``
     - 82.38, 16.14
     - 58.57, 10.81
     - 35.06, 5.91
   * - ``fbc_100``
     - 100.98, 19.39
     - 71.48, 12.80
     - 42.40, 6.86

Against run record 20 the clock class rose by 0.49 mW with the link active
and 0.48 mW in self-refresh, with the same trunk and gates; the builder's
tree varies by about that much between builds. The self-refresh clock class
now misses its rise bound of 10.61 mW as well, and is listed with no attempt
made yet.

Not run
-------

No release run (``--release``), and no rebuilt release 1.4. ``make
port-groups`` was not run on these layouts, so the port-group slacks of the
integration notes are those of run record 20.
