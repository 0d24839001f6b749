Step increment ECO
==================

The ECO raises the quantization step of the next group by one, saturating at
7, when the slice's fullness is above 7168 bits (seven eighths of the
capacity). The increment also applies to the starting step of groups 0 and 1
when ``RC_INIT`` is above 7168. The change is in ``fbc_rc``, so it lands in
both ``u_enc.u_rc`` and ``u_dec.u_rc``. The decoder must choose the same steps
as the encoder.

RTL and bench
-------------

``eco/fbc_rc.patch`` compares the fullness register against 7168 at the guard
cycle. That register holds the same ``F`` that ``below_q`` was taken from, so
the RTL change adds no register. The raised candidate feeds both the guard and
the step register. ``eco/tb.patch`` adds the run ``+test=eco_noise``. It
preloads the ``eco_noise`` frame, checks ``out.hex``, codes the input frames
and checks ``fm.hex``, like ``noise_default``.

Synthesis of the patched RTL kept the same 6,625 registers. Only the data
inputs of ``step[2:0]`` in the two instances changed.

Layout
------

``flow/eco.tcl`` edits a copy of the base's final database:

- It removes the 68 row blockages of the four ECO strips.
- It compares every register of the two instances by simulating 512 random
  patterns through the old and the new cones.
- It copies the new cones of the six changed pins. A net whose signature
  matches a net of the old cones is reused, and one that matches a
  complement gets an inverter. Old gates that no longer drive anything are
  removed.
- The new gates get x2 drive, and x4 where they drive a net over 40 um or
  three loads or more. They are placed at the centre of what they connect to,
  pulled into the nearest ECO row and legalized with every other cell
  locked.
- The changed nets are rerouted incrementally, and fill is added last.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells added
     - ECO strips (x, y in um)
   * - ``u_enc.u_rc``
     - 131
     - 761.6 to 1027.8, 886.72 to 892.16 and 1011.84 to 1017.28
   * - ``u_dec.u_rc``
     - 108
     - 2354.1 to 2504.1, 1218.56 to 1224.00 and 1444.32 to 1449.76

Of the 239 new cells, 191 are in the ECO rows and 48 in gaps that the
removed gates left inside the two instances. 188 old gates were removed. No
start cell was moved, no flop was added, and the clock tree and scan chains
are unchanged. The router finished with no violations, and the antenna check
of the layout found none.

Results
-------

The ECO script runs in about 6 s. The sign-off run of ``signoff/fbc_eco.toml``
gave ``SIGNOFF FAIL``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Cells added, moved, removed
     - (start)
     - 239, 0, 188
   * - Nets rerouted
     - (start)
     - 775
   * - Setup slack, func ss_100C_1v60 (ns)
     - +0.410 (sign-off of 0b7e37f)
     - -0.509
   * - Hold slack, worst (ns)
     - +0.033
     - +0.033

These passed: frozen (clock tree, pins, pin order, outline), goals (cells
added and moved 239 of 300), rtl, placement, routing, antenna, grid, ir,
lvs, clocks, crossings and the timing set-up checks.

These failed:

- equiv: ``3 of 6625 registers' next states differ from the synthesised
  netlist: u_dec.u_rc.step[0], u_dec.u_rc.step[1], u_dec.u_rc.step[2]``. The
  gate-level run of ``eco_noise`` on the final netlist fails at line 0,
  column 75 of the decoded frame, while it passes on the RTL and on the
  patched synthesis. The decoder's copied cone is wrong. The script's own
  check simulates the new cones against the patched netlist after the sweep
  and finds no difference, so its leaf mapping shares the fault, which is not
  yet found. The encoder's cone is equal.
- The flow's equivalence job on the ECO netlist (``make eco-equivalence``)
  ended ``INCONCLUSIVE (exit 2)`` after 1275 s, with the same three points
  of ``u_dec.u_rc.step`` and suspects ``_50034_``, ``_49990_``, ``_50036_``
  and ``eco_cell_224``.
- slack: ``-0.50941 ns, u_dec.u_header.rc_init[3]$_DFFE_PP0P_/Q to
  u_dec.u_rc.step[0]$_DFFE_PP0P_/D; 3 of 13640 endpoints miss``. The
  decoder's ECO rows are 150 um wide and 220 um apart, and the script
  does no buffering, to stay within the cell limit.
- electrical: 49 pins over the slew limit (worst ``eco_cell_141/C``,
  2.324 ns) and two over the capacitance limit (``_49129_/Y``, a reused
  old gate that now drives the ECO row).
- bench, coverage, mutants and gatesim: ``noise_default``, ``noise_step0``,
  ``reset_core`` and ``reset_both`` preload frames coded without the
  increment (``meta[5] = 0``), which the changed decoder reads differently.
  Those cases need versions coded with the rule for this revision.
- design: ``bench/runs: 13 runs (at most 12)``, since ``eco_noise`` is a
  thirteenth run.
- record: ``runs/signoff.csv`` has no row for ``fbc_eco``.
