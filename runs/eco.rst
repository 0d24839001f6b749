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
  ended without an answer (exit 2) after 1275 s, with the same three points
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

Rework
------

Wrong reuse in the decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~

The signatures tell nets apart only where some pattern separates them, and a
net that differs on rare inputs, such as a wide compare near 7168, passes.
The script's check simulated both cones on the same kind of patterns, so it
passed the same nets. We reran the first script's reuse on the base of
2182100 with the first patch, and had a SAT solver (z3 on the clauses of both
cones down to registers, macro outputs and ports) judge every pair that it
took. It refuted 14 of them:

.. code-block:: text

   eco: _23451_ has the signature of _23557_ but is not equal to it
   eco: 14 candidates with equal signatures refuted, 603 proofs in 3.4 s

``_23451_`` is the output of ``_50036_``, one of the suspects of the failed
equivalence job. With the reuse left to signatures and the new check at the
end, the script stops on the decoder's step, as the sign-off did:

.. code-block:: text

   eco: u_dec.u_rc.step\[0\]$_DFFE_PP0P_/D is not proved equal to the patched netlist
   eco: u_dec.u_rc.step\[1\]$_DFFE_PP0P_/D is not proved equal to the patched netlist
   eco: u_dec.u_rc.step\[2\]$_DFFE_PP0P_/D is not proved equal to the patched netlist
   eco: 3 register pins are not proved equal to the patched netlist

The fix in ``flow/eco.tcl``:

- Signatures only propose pairs. A net is reused, and a register pin is left
  as it is, only where the solver proves it equal.
- The check at the end proves each changed register pin equal to its pin in
  the patched netlist, with both cones taken whole, so it trusts no earlier
  proof.
- A proof holds for both instances, but each instance takes the candidate
  that suits it, ranked by late arrival at the slow corner and distance to
  the register fed. The first script gave the encoder's reset net to both
  new flops.

Registered flag
~~~~~~~~~~~~~~~

``eco/fbc_rc.patch`` adds ``high_q`` to each ``fbc_rc``. It is loaded every
cycle from the compare of the value that the fullness register loads, so it
always equals ``fullness > 7168``: the next fullness after a group, and
``RC_INIT`` at a line start. The guard cycle raises the candidate by
``high_q``, and a line start by the same compare of ``RC_INIT``.

A first version written as the plain RTL change made synthesis rebuild the
whole step logic, and the cone copy needed 296 cells and swept 237 old ones.
The patch now keeps three nets (``fullness_load``, ``candidate`` and
``base_step``, the base's own choice of step) and writes the increment on top
of them, so that the copy reuses the base's logic. On the same base the copy
then needed 91 cells and removed none.

The model tests pass (85), and the patched RTL passes ``noise_default`` with
``eco_noise`` and ``eco_rc_init`` and ``noise_step0``. ``make
eco-flag-proof`` proves the patched ``fbc_rc`` equal from reset to that of
the first patch, which compares the fullness in the guard cycle as the model
does (Flag proof, below).

Flag proof
~~~~~~~~~~

``make eco-flag-proof`` proves that the ECO's ``fbc_rc``, with the registered
``high_q``, gives the same steps as the first patch, which compares the
fullness register against 7168 in the guard cycle as the model does. The
first patch is kept as ``eco/fbc_rc_first.patch``. The rule builds both
versions from ``rtl/fbc_rc.sv`` in ``$(ECO_DIR)/proof`` and runs SBY on the
miter ``eco/proof/flag_miter.sv`` in prove mode (k-induction, depth 3). Yosys
reads the sources with ``read_slang``, and the engine is smtbmc with z3. The
asynchronous resets are made synchronous for the proof (``async2sync``).

Both instances start in reset. ``rst_n`` is low in the first cycle and free
after it, and every other input is free in every cycle, the range table and
``RC_INIT`` included. From the second cycle on, the miter asserts that:

- ``step_valid`` and ``step`` of the two instances are equal,
- ``fullness``, ``bits_left``, ``reserve``, ``group_count``,
  ``choose_pending``, ``below_q``, ``margin_q`` and ``repeat_step`` are equal,
- ``high_q`` equals ``fullness > 7168``.

The outputs alone are not inductive at depth 3. With the register asserts
taken out, the induction step fails and SBY ends undecided, so the registers
are compared as well. The rule passes only when SBY ends with ``PASS`` and
reports a proof by k-induction. It fails on a counterexample, an undecided
result, an error, and a time-out (``FLAG_PROOF_TIMEOUT``, 600 s by default).
``make signoff`` runs it before the ECO revision's own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (s)
   * - Committed patches
     - ``FLAG PROOF PASS``, base case and induction pass
     - 14 to 18
   * - ``FLAG_PROOF_PATCH=eco/proof/wrong_flag.patch`` (flag set from
       ``fullness >= 7168``)
     - ``FLAG PROOF FAIL: counterexample``, the flag assert fails at step 2
     - 1
   * - ``FLAG_PROOF_TIMEOUT=1``
     - ``FLAG PROOF FAIL: time-out after 1 s``
     - 1

With the flag assert taken out, a bounded run of the wrong flag still fails
at step 2, on ``step``, at a line start with ``RC_INIT`` equal to 7168.

The proof covers one ``fbc_rc``. That the encoder's and decoder's instances
choose the same steps rests on the bench, and the routed netlist is compared
with the patched RTL by the equivalence checks.

Placement, repair and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

New cells go into the instance's area, the box of its registers with its ECO
rows, where the fill is taken out. Each cell is drawn to the centre of its
loads, so the logic gathers at the step registers, where the wires of the
reused nets end. Placement estimates of the routed nets showed misses all
over the block (worst -1.18 ns), so the script extracts the layout with the
kit's rules at both corners, routes the changed nets, extracts again, and
repairs only the new cells and the nets that they drive or that new gates
read. The reset, scan and clock nets of the new flops stay as they are.

The encoder's step paths decided the placement. Their base slack was about
1 ns, and the init path runs from ``act_rc_init`` through the base's compare
and table:

.. list-table::
   :header-rows: 1

   * - Placement of the new cells
     - Worst ECO setup slack after repair, own extraction (ns)
   * - centre of all their pins
     - -0.039 (``u_enc.u_rc.step[0]``)
   * - centre of their inputs
     - -0.050
   * - centre of their loads
     - +0.145

Each new flop takes the nearest leaf of ``clk`` whose sinks stay under nine
tenths of the tree's slew aim, and goes into a chain just ahead of the
nearest scan flop on such a leaf.

Equivalence job
~~~~~~~~~~~~~~~

With the stages of both syntheses as hints, the job on the correct netlist
ended without an answer (exit 2) after 1,794 s, with 483 points undecided. With the patched synthesis's
stages alone it proved the netlists equal (exit 0) in 17 s, and the job now has a
budget of 600 s. The same job on the first script's netlist ends
ends without an answer (exit 2) after 528 s with ``_50036_`` among the suspects, so
it does not pass a wrong cone.

Frozen layout
~~~~~~~~~~~~~

``[frozen]`` keeps the clock tree, pins, pin order, outline and ``met5``,
which carries only the grid, and lets off the two new flops as clock sinks.
``make eco-frozen`` compares the macros and the special nets of the start and
final DEF. On a copy of the final DEF with ``u_dec.u_rate_s0.u_macro`` moved
10 um east it fails:

.. code-block:: text

   frozen layout: 8 macros and 2 special nets (212249 wire statements) compared
   frozen layout: macro u_dec.u_rate_s0.u_macro differs: start 'sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1835400 1100600 ) FS ;', final 'sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1845400 1100600 ) FS ;'
   FROZEN LAYOUT FAIL: 1 differences

Results after the rework
~~~~~~~~~~~~~~~~~~~~~~~~

On the base of d91e990, ``make eco-layout`` takes 112 s. The sign-off of
``signoff/fbc_eco.toml`` was run with ``--only`` on the checks that need no
bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - First script (2182100)
     - Rework (d91e990)
   * - Cells added, moved, removed
     - 239, 0, 188
     - 129, 0, 0 (2 flops, 94 copied gates, 33 buffers and inverters)
   * - Nets rerouted
     - 775
     - 301
   * - Setup slack, worst, func ss_100C_1v60 (ns)
     - -0.509
     - +0.309 (base +0.311); ECO endpoints +0.403
   * - Hold slack, worst (ns)
     - +0.033
     - +0.057, shift ff_n40C_1v95 (base +0.057)
   * - Slew, capacitance misses
     - 49, 2
     - 0, 0
   * - equiv
     - fail, ``u_dec.u_rc.step[2:0]``
     - pass, 6635 of 6635 registers
   * - Equivalence job
     - no answer (exit 2), 1275 s
     - proved equal (exit 0), 16 s
   * - Scan chains
     - unchanged
     - chains 1 and 6 one flop longer (887, 888), shift passes

These passed: equiv, rtl, slack, electrical, frozen, clocks, placement,
routing, antenna, grid, parasitics, corners, structure, crossings, sdc,
constrained, exceptions, macros, drc and lvs, and the goal
``eco_cells_changed`` (129 of 300). ``make eco-scan-sim`` passes on all eight
chains. The new flops' clock pins see 0.204 and 0.211 ns at
ss_100C_1v60 on our extraction, where 871 sinks of the base tree are over the
0.2 ns aim already.

Not run here: bench, gatesim, coverage, mutants, power, ir and record, and
the goals from the bench. Our own gate-level run of ``noise_default`` and
``noise_step0`` on the final netlist (kit models, unit-delay flops) matched
every frame-memory beat and pixel, ``eco_rc_init`` included; it reports the
ports active just after a core reset asserts, which the base netlist shows in
that set-up too.

Recorded sign-off
~~~~~~~~~~~~~~~~~

On a clean checkout of 6239bf7 we ran ``make final eco-layout eco-gds``, the
whole ``signoff run signoff/fbc_eco.toml --record``, and then ``make
eco-frozen eco-scan-sim eco-equivalence``::

   SIGNOFF PASS fbc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... synth_cells=33784 cell_area_um2=4.345e+05 power_mw=98.416
            setup_slack_ns=0.3089 hold_slack_ns=0.057334 eco_cells_changed=129
   FROZEN LAYOUT PASS
   SCAN SHIFT PASS: 8 chains, 1144 cycles
   make eco-equivalence: exit 0 (proved equal)

The bench runs twelve times with the rule-coded vectors, and coverage is
98.6% of lines and 97.8% of branches. Mutants: 29 of 30 and 19 of 20, with
the base's two survivors. The frozen tables show no change of the clock tree,
pins, pin order, outline or met5. ``runs/signoff-eco-6239bf7.txt`` has every
check's line, and ``runs/signoff.csv`` the ``fbc_eco`` rows.
