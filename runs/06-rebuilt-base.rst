Rebuilt base at the second RTL freeze
=====================================

The RTL changed once more after the first sign-off (0b7e37f): the buffer
rule of review rows R13 to R18, the frame writer's buffer of a frame done,
and the packed parser arrays of ``runs/05``. The RTL is frozen again at
8092d68, and the outline stays as frozen at 0b7e37f. The tests grew in
9355ebe. We checked out 9355ebe clean, rebuilt it with ``make views picture
congestion-map`` (8 threads), and ran the whole sign-off with ``--record``
and then the project's own checks::

   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=33427 die_area_um2=5.0444e+06 cell_area_um2=4.3366e+05
            power_mw=98.367 period_ns=12.2 setup_slack_ns=0.31148 hold_slack_ns=0.057178

   FOURSTATE PASS   (pixels in 39990, pixels out 12598)
   SCAN SHIFT PASS: 8 chains, 1143 cycles
   CLOCK REPORT PASS
   PASS utilization: 46.03% of the core in scan cells and macros, target 46%
   PASS outline: core 3144.56 x 1572.16 um, 2.000:1 east-west
   check: 0 failures

``runs/signoff-9355ebe.txt`` has every check's line, and ``runs/signoff.csv``
the recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0b7e37f
     - 9355ebe
   * - Setup, func ss_100C_1v60 (ns)
     - +0.410
     - +0.311
   * - Hold, func ss / ff (ns)
     - +0.451 / +0.107
     - +0.391 / +0.094
   * - Hold, shift ss / ff (ns)
     - not recorded / +0.033
     - +0.343 / +0.057
   * - Cells after synthesis
     - 33,169
     - 33,427
   * - Cell area (um2)
     - 426,519
     - 433,665
   * - Static IR drop, worst rail
     - 0.04%
     - 0.040% (0.718 mV, VSS)
   * - Power, tt_025C_1v80, workload (estimate)
     - 99.7 mW
     - 98.4 mW
   * - Coverage, lines / branches
     - 99.2% / 98.2%
     - 98.6% / 97.8%
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 19 of 20
   * - Sustained rate (workload)
     - 75.0 Mpixel/s
     - 74.0 Mpixel/s

The sustained rate fell because the workload now waits for the decoder to
take its first frame before it sends the second, as the new buffer rule
needs. DRC and LVS are clean, with the SRAMs as black boxes.

Setup
-----

The worst path is the same as before: ``u_dec.u_unpacker.queue_head[0]`` to
``u_dec.u_unpacker.window[104]``, a chain of 18 ``a22o`` selects of the
unpacker's window shift behind a 0.88 ns clock-to-output. The new RTL adds
no path near it; the 0.1 ns difference from 0b7e37f is placement variation
between the two netlists.

Hold in shift
-------------

The worst hold, +0.057 ns in shift at ff_n40C_1v95, is a real port path:
``pix_in_data[3]`` into ``u_enc.u_framer.west_data[3]``. In shift every input
has a hold budget of 0 ns against its reference pin on the clock tree, which
arrives 0.08 ns before the capturing flop's clock. The path is one input
buffer (0.13 ns) against a hold time of 0.06 ns and 0.05 ns of uncertainty.
The flow repairs hold with a margin of 0.1 ns on its own estimate and added
no buffer here, because its estimate of the two clock arrivals was closer
than the extracted one. So the figure is set by the path and the shift
budget, and a repair margin read at the flow's estimate leaves it at
+0.057 ns after extraction.

Routing and overflow
--------------------

The router's own final report after the last incremental global route is
quoted in ``tools/log-excerpts.rst`` (run of 9355ebe). Its total row gives 67
tracks over the adjusted capacity, on 60 gcell edges, with free tracks left on
every one of them; its tightest area is at x 2415 to 2443 um, y 814 to
842 um, at 105% of what detailed routing can fill.

The router's total of 67 counts tracks over the adjusted capacity, which
holds back part of each lower layer for pin access. The 60 edges that carry
them are a separate figure. Every one of them still has free tracks of its
real capacity, so no edge overflows, and detailed routing ends with 0
violations. ``runs/congestion.png`` (made from this layout's report) shows
them in red against the macros: most lie in the band above the decoder line
buffers, where the unpacker and the parser meet.

What was not rechecked
----------------------

The ECO revision is not rebuilt on this base in this record; it follows in
``runs/eco.rst``.
