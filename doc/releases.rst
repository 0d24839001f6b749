Releases
========

Every release so far is of the 82 MHz grade. From release 1.1 the block stops
the clocks of every unit without work and of every SRAM port between
accesses, so that self-refresh takes 56.7 mW and idle 34.3 mW against
79.3 mW with the link active (release 1.3, estimates on the SRAMs' typical
views). Release 1.2 clears each side of the handshakes between its two clock
domains only on its own clock's edge, and shows software which frame buffer
holds the newest frame (``BUFFERS``). Release 1.3 replaces the builder's
clock root by a designed inverter trunk with every unit gate at one of its
junctions: the registers see ``clk`` 2.72 ns after the pin at the slow
corner, against 4.75 ns in release 1.2. Release 1.4 adds spare cells to the
base and makes a new ``STATUS`` bit, set by a core reset, a fix that changes
only met1 to met3 and their contacts and vias of both routed revisions.

Each release was rebuilt and checked by ``make signoff
SIGNOFF_FLAGS=--release`` on one clean checkout of its commit, and its
record is an excerpt of that run in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Revisions
     - Record
   * - 1.0
     - e999ffc
     - ``fbc``, ``fbc_eco``
     - ``runs/signoff-release-e999ffc.txt``
   * - 1.0.1
     - c42c156
     - ``fbc``, ``fbc_eco``
     - ``runs/signoff-release-c42c156.txt``
   * - 1.1
     - e85d49a
     - ``fbc``, ``fbc_eco``
     - ``runs/signoff-release-e85d49a.txt``
   * - 1.2
     - f80a557
     - ``fbc``, ``fbc_eco``
     - ``runs/signoff-release-f80a557.txt``
   * - 1.3
     - ca2a457
     - ``fbc``, ``fbc_eco``
     - ``runs/signoff-release-ca2a457.txt``
   * - 1.4
     - 672e6f5
     - ``fbc``, ``fbc_eco``, ``fbc_fix``, ``fbc_eco_fix``
     - ``runs/signoff-release-672e6f5.txt``

Releases 1.0.1 to 1.3 each rebuild from their own commit: ``git checkout``
with the commit above, then ``make signoff`` (or ``make views`` and ``make
eco-views``).

Release 1.4
-----------

Release 1.4 is commit 672e6f5. It prepares the base for fixes that change
no base layer, and makes the first one
(``runs/11-spare-cells-and-metal-fix.rst``). The RTL is the freeze a46b646.
Floorplan, outline, macros, pins and grid are unchanged. What changed:

- Plan: the specification's Spare cells and Metal-only fixes sections, the
  ``CORE_RESET`` bit and the revision field of ``ID`` in the interface, and
  the duty-cycle and ``scan_en`` budgets in Timing budgets. The plan had one
  fresh review with trial runs (rows P1 to P11, each with its fix and what
  covers it).
- Spare cells: ``flow/spares.tcl`` places 120 groups of 19 cells on free
  sites after detailed placement, and the clock-tree stage builds the tree
  with them lifted out, so the tree and the design's placement are what
  they would be without them. ``flow/spare_check.tcl`` checks them after
  every stage.
- Clock tree: a rib whose clkinv_8 head would drive over 350 um takes one
  segment more (a clkbuf_16 head), and five gates take a junction net
  instead of six.
- Constraints: 0.61 ns more uncertainty between opposite edges of ``clk`` in
  ``func`` (45 to 55 % duty cycle), and ``scan_en`` timed in ``shift`` from
  both clocks, which are timed as one there. Synthesis reads the flow's own
  constraints.
- The fix: ``eco/core_reset.patch`` and its bench steps ``eco/tb_fix.patch``
  on copies of the RTL and bench, ``flow/metal_fix.tcl`` on each routed
  revision (``make fix-layout``, ``make eco-fix-layout``), and the sign-off
  configurations ``signoff/fbc_fix.toml`` and ``signoff/fbc_eco_fix.toml``
  with a ``[frozen]`` table that keeps the base layers, pins, outline, met4,
  via3, met5 and via4.
- Checks: the target scripts read ``signoff/pending``, the power targets
  keep the specification's bounds and add release 1.4's rule, ``make
  signoff`` signs off all four revisions, and ``make eco-equivalence``
  proves the ECO again in two jobs.

On one clean checkout of 672e6f5 beside the locked files, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt the four revisions to GDS and their views
and signed them off in 110 minutes, exit status 0
(``runs/signoff-release-672e6f5.txt``, made by ``runs/excerpt.sh``; the
ECO's equivalence verdicts in ``tools/log-excerpts.rst``):

- ``fbc`` SIGNOFF PASS (30 passed, ``lock`` included), with the four-state
  run, the enable rule at all 51 gates, the comparison with release 1.1,
  scan shift, the clock report (2.740 ns, spread 0.268 ns, worst pin
  0.211 ns), the floorplan check and the hand-off check passing.
- ``fbc_eco`` SIGNOFF PASS (31 passed), with the flag proof, both
  equivalence jobs, the frozen layout, scan shift, four-state run, clock
  report (2.742 ns, spread 0.269 ns, worst pin 0.213 ns) and hand-off check
  passing.
- ``fbc_fix`` SIGNOFF PASS (31 passed) and ``fbc_eco_fix`` SIGNOFF PASS (31
  passed), each with the layer comparison (met4, via3, met5 and via4
  unchanged, no cell changed), scan shift, four-state run, hand-off check
  and clock report passing.
- The timing targets of all four revisions passed (setup +0.376, +0.338,
  +0.376, +0.338 ns, hold +0.074, +0.074, +0.073, +0.073 ns, port skew
  0.105, 0.104, 0.105, 0.104 ns), and the power checks of base and ECO
  (active, self-refresh, idle: 78.87, 56.35, 34.28 mW and 78.95, 56.37,
  34.28 mW) met release 1.4's rule, with the specification's bounds open as
  listed in ``signoff/pending``.

Every figure equals the earlier candidate runs below. The commits after
672e6f5 change the records (README, ``runs/``, ``tools/log-excerpts.rst``),
three passages of the specification, and add ``make eco-spare-trial``
(``checks/spare_trial.py``) and ``make fix-reset-window`` and ``make
eco-fix-reset-window`` (``eco/tb_window.patch`` on copies of the fix
revisions' sources), which ``make signoff`` does not run. Up to those
commits, RTL, constraints, flow, the revisions' benches and the sign-off
configurations are as in 672e6f5. The 100 MHz grade's commits that follow
change the shared ``constraints/fbc.sdc``, so that synthesis and the layout
flow also take the duty-cycle margin on the opposite-edge paths of ``clk``,
and synthesis reads the constraints file that the flow names. The spare-cell
commits after them place groups of 26 cells in place of 19, six of them
beside each rate control, 115 groups in all (``runs/14-spare-mix.rst``). No
sign-off run of the 82 MHz revisions is recorded since 672e6f5.

The earlier candidate: on one clean checkout of b894002 beside the locked
files, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the four revisions
to GDS and their views and signed them off in 120 minutes
(``runs/signoff-release-b894002.txt``, made by ``runs/excerpt.sh``):

- ``fbc`` SIGNOFF PASS (30 passed, ``lock`` included), with the four-state
  run, the enable rule at all 51 gates, the comparison with release 1.1,
  scan shift, the clock report (2.740 ns, spread 0.268 ns, worst pin
  0.211 ns), the floorplan check and the hand-off check passing.
- ``fbc_eco`` SIGNOFF FAIL on ``record`` alone (30 passed):
  ``eco_cells_changed`` 155 against the 147 of release 1.3. Its flag proof
  passed, and its other checks did not run after the failure.
- ``fbc_fix`` SIGNOFF PASS (31 passed) and ``fbc_eco_fix`` SIGNOFF PASS (31
  passed), each with scan shift, four-state run, hand-off check and clock
  report passing.
- The timing targets of all four revisions passed (setup +0.376, +0.338,
  +0.376, +0.338 ns, hold +0.074, +0.074, +0.073, +0.073 ns, port skew
  0.105, 0.104, 0.105, 0.104 ns), and the power checks of base and ECO met
  release 1.4's rule with the specification's bounds open as listed.
- The run ended with exit status 2 for the ECO's step.

Commit 4a85dba records the ECO's figure. On a clean checkout of it, ``make
eco-signoff SIGNOFF_FLAGS=--release`` ended SIGNOFF PASS ``fbc_eco`` (31
passed), with both equivalence jobs, the frozen layout, scan shift,
four-state run and clock report passing, and ``make eco-views
eco-handoff-check`` passed the hand-off check
(``runs/signoff-eco-4a85dba.txt``).

Release 1.3
-----------

Release 1.3 builds each clock's trunk by script instead of leaving the whole
tree to the builder, on both revisions (``runs/10-clock-trunk.rst``). The
RTL is the freeze a46b646 of release 1.2. Floorplan, outline, macros, pins,
grid and constraints are unchanged. What changed:

- Plan: the clock structure in the specification (Clock tree), with the
  slew and delay of each trunk stage calculated from the Liberty and the
  layer RC (``flow/clock_stages.py``), and the release's targets. The plan,
  its scripts and a trial layout had one fresh review (rows K1 to K12), and
  rows K13 to K16 come from our own analysis of the gated ribs.
- Tree (``flow/trunk.tcl``, called from ``flow/cts.tcl`` and
  ``flow/route.tcl``):

  - clkinv_16 every 400 um from each pin up the middle channel and along
    the band
  - copies of every unit gate over 150 registers (33 copies)
  - each unit gate at its junction, on the junction net (the six deepest of
    a column) or on a hub, driving a rib of its own to its registers'
    centre, so that the rib stops with the gate
  - a column driver whose net the builder spreads for the band's other
    loads, and wires of their own, beside the macros, to taps in the strips
  - the builder only below gates and taps, with clusters of 48 within
    120 um and clkbuf_4 for small ones
  - delay cells (clkbuf_1 chains) below each gate and ahead of columns and
    taps, at placement, global route and on the extracted routing
  - the script stops where a count, distance, load or inversion is not what
    the plan says

- Checks: ``make clock-report`` holds the ``clk`` insertion mean and
  spread, ``make power-modes`` and ``make eco-power-modes`` the clock class
  and the new mode totals, and ``make timing-targets`` and ``make
  eco-timing-targets`` setup, hold and port skew on each revision's
  sign-off report. Each fails on release 1.2's figures.
- ECO: a new flop takes a leaf of any copy of its unit's gate, and its
  repair holds a setup margin of 0.4 ns (``ECO_SETUP_MARGIN``). An option to
  resize the base cells whose nets the ECO reads (``ECO_RESIZE_READ``) is
  off.

The first tree of release 1.3, commit c13a342, hung the gates beside their
registers on shared ribs with the delay cells ahead of them. On one clean
checkout of it ``make signoff SIGNOFF_FLAGS=--release`` ended SIGNOFF PASS
for both revisions, with 2.872 ns of insertion, and missed the power targets
and the ECO's setup (+0.286 ns). Its record is
``runs/signoff-release-c13a342.txt``.

Release 1.3 is commit ca2a457. On one clean checkout of it, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both revisions to GDS and their views in
78 minutes on this machine (CI ran beside it for the first ten) and ran the
whole sign-off of each with the release bars: SIGNOFF PASS ``fbc`` (29
passed) and SIGNOFF PASS ``fbc_eco`` (31 passed), with ``signoff/pending``
empty and every figure equal to the recorded one. The checkout had no locked
files beside it when the base's sign-off ran, so its ``lock`` check was not
applicable. ``lock`` run on the same checkout afterwards passed (3 of 3),
and the ECO's sign-off, which started after, ran it and passed.

The project's own checks passed (four-state run, enable rule at all 51 gates
in every bench run, comparison with release 1.1 against its list, scan
shift, clock report with the insertion targets, floorplan check, hand-off
check of both revisions, frozen layout, flag proof), and so did the timing
targets of both revisions. The run then ended with exit status 2, because
the clock-class targets of every mode and the self-refresh and idle totals
of both revisions are missed, as listed under Open items
(``runs/signoff-release-ca2a457.txt``, made by ``runs/excerpt.sh``, notes
kept). CI (``.ci/run``, empty HOME, clean clone of ca2a457): 6 passed, 0
failed, 9.2 minutes. Later commits add the clock map (``make clock-map``,
below) and change the README, the documents and the run records.

.. image:: ../runs/clock_tree.png
   :alt: Clock tree of the routed base layout

The ``clk`` tree of the routed base layout, each net drawn straight from its
driver to its loads (``make clock-map``). In red is what runs in every cycle
(the trunk up the middle channel and along the band, hubs, column drivers
and the wires to the strips' taps). In green are the unit gates (white) and
the ribs that each drives from its junction to its registers. The delay
cells are in magenta, the builder's branches of the free registers in
orange, and its branches below the gates in blue.

Release 1.2
-----------

Release 1.2 closes review rows G4 and R16 and states the outcome of
``COMMIT`` with the core in reset or its clock stopped, on both revisions
(``runs/09-handshake-resets.rst``). What changed:

- RTL (freeze a46b646): each side of the configuration and status
  handshakes is cleared by the other domain's reset only through a
  synchronizer, on an edge of its own clock, and comes up only after it has
  seen the other side down (``hs_open``, ``u_core_hs_reset_sync``,
  ``u_core_live_sync``, ``u_apb_seen_sync``, ``apb_hs_up``). An APB reset
  that meets a configuration take makes the core take the reset values
  again. Status events are kept through an APB reset, and the transfer's
  data flops have no reset. ``BUFFERS`` is at 0x024 with ``VALID``. A
  disabled encoder no longer holds ``pix_in_ready`` low at a line boundary.
- The plan was reviewed once more (rows H1 to H16), and the bench has four
  new steps after the reset runs. ``make gate-rule`` checks the enable rule
  at all 51 gates in every run, and ``make gating-trace`` compares with
  release 1.1 against a list of expected differences.
- Layout: the handshake reset flops are placed beside their side's
  handshake flops. The base repairs the rate controls' step paths with
  1.5 ns of room for the ECO. Drivers of slow clock nets are raised one size
  at global route, and trunk nets are split at 1/1.4 of the clock-path limit
  (1/1.3 before).
- The ECO script reuses the signal ahead of a base buffer or hold delay
  cell.

Release 1.2 is commit f80a557. On one clean checkout of it, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both revisions to GDS and their views in
68 minutes on this machine and ran the whole sign-off of each with the
release bars, the project's own checks (four-state run, enable rule at all
51 gates in every bench run, comparison with release 1.1 against its list,
scan shift, clock report, floorplan check, hand-off check of both revisions,
frozen layout, flag proof) and the power of every mode of both revisions.
Both ended SIGNOFF PASS (``fbc``: 30 passed, ``fbc_eco``: 31 passed), with
``signoff/pending`` empty and every figure equal to the recorded one
(``runs/signoff-release-f80a557.txt``, made by ``runs/excerpt.sh``, notes
kept). Every mode met its power target on both revisions: 84.2 mW link
active, 58.8 mW self-refresh and 33.6 mW idle. CI (``.ci/run``, empty HOME,
clean clone of f80a557): 6 passed, 0 failed, 8.9 minutes. Later commits
change only the README, the run records and its excerpt.

Release 1.1
-----------

Release 1.1 is commit e85d49a. It recovers self-refresh power by clock
gating on both revisions (``runs/08-clock-gating.rst``). What changed:

- RTL (freeze ed23438): four unit clock gates on activity, three gates in
  each SRAM wrapper, every gate open in reset, and the decoder's seven array
  reads bounded. Port and register behaviour is as in 1.0.1.
- The clock tree is built from the gates as branch points, with the gates
  placed at their loads, and meets a 0.23 ns clock-path slew limit that the
  constraints now set.
- The ECO's new flops join leaves of their unit's gated branch.
- ``make signoff`` also runs ``make gating-trace``, and ``make power-modes``
  and ``make eco-power-modes``, which fail over each mode's target.

On one clean checkout of e85d49a, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt both revisions to GDS and their views in 77 minutes on this machine,
ran the whole sign-off of each with the release bars, the project's own
checks, the check of the handed-off constraints of each revision, the gating
comparison, the flag proof, and the power of every mode of both revisions
against its target. Both ended SIGNOFF PASS (``fbc``: 30 passed,
``fbc_eco``: 31 passed), with ``signoff/pending`` empty and the figures
within 2% of those recorded (``runs/signoff-release-e85d49a.txt``, notes
kept). Every mode of both revisions met its power target: 82.6 mW link
active, 57.7 mW self-refresh and 33.0 mW idle, the ECO revision within
0.1 mW of the base. Later commits change only the README, the documents and
the run records.

Release 1.0.1
-------------

Release 1.0.1 is commit c42c156. The RTL, the flow up to the final database
and both layouts are those of release 1.0. What changed:

- The handed-off SDC of each mode is written from the final database and
  loads on its own (``make handoff-check``, run by ``make signoff``).
- The handed-off SPEF is extracted as at sign-off (kit's rules for each
  corner), and the Liberty views are written from it. Release 1.0's views
  had no wire parasitics and its SPEF the platform's nominal rules.
- The integration notes give the clock insertion delay, the port arcs and
  the power in each operating mode. The bench marks the power windows.
- The k-induction proof of the ECO's seven-eighths flag is a make target
  (``make eco-flag-proof``, run by ``make signoff``).
- The record of the register comparison states what the runs show.

On one clean checkout of c42c156, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt both revisions to GDS and their views in 66 minutes on this machine,
ran the whole sign-off of each with the release bars, the project's own
checks, the check of the handed-off constraints of each revision and the
flag proof. Both ended SIGNOFF PASS (``fbc``: 30 passed, ``fbc_eco``: 31
passed), with ``signoff/pending`` empty (``runs/signoff-release-c42c156.txt``,
notes kept). Its netlists and DEFs are byte for byte those of the earlier
build of the same RTL and flow kept on this machine, and its figures are
those of the README at that commit. The power of each mode was measured on
the same layouts at c42c156 (``make power-modes``, ``make
eco-power-modes``): 101.2 mW link active, 95.8 mW self-refresh and 89.2 mW
idle (base).

Release 1.0
-----------

Release 1.0 is commit e999ffc. On one clean checkout of it, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both revisions to GDS and their hand-off
views in 45 minutes on this machine (a repeat on a slower machine took
1 h 42 min, so the time depends on the machine), ran the whole sign-off of
each with the release bars, and the project's own checks. Both ended
SIGNOFF PASS (``fbc``: 30 passed, ``fbc_eco``: 31 passed), with
``signoff/pending`` empty (``runs/signoff-release-e999ffc.txt``). Its
figures equal those recorded in ``runs/signoff.csv`` from the runs of
9355ebe (base) and 6239bf7 (ECO), which the README carried then. Its excerpt
leaves out the command's ``note:`` lines. The excerpts from release 1.0.1 on
keep them.

To rebuild a revision of release 1.0: ``make views`` (base, in
``build/final``), then ``make eco-views`` (ECO, in ``build/eco/final``), or
``make signoff`` for both with their checks.

Closed items
------------

We closed the following items on the way to release 1.4, each with the
check that covers it.

- Spare cells (release 1.4): 120 groups of 19 tied, unclocked cells placed
  by the flow after detailed placement, so that no design cell moves, with
  at least 4 spare flops and 100 spare gates within 300 um of every
  register. ``flow/spare_check.tcl`` checks count, mix, ties and reach after
  every stage (seen to fail on a swapped master, a connected output, a
  missing cell and a raised requirement), and the ECO leaves them free.
- Review row H11 in the fix revisions: ``STATUS.CORE_RESET``, made by
  ``flow/metal_fix.tcl`` from eight spare cells on each routed revision with
  no cell added, moved or resized and met4 and above unchanged
  (``flow/layer_changes.py``, seen to fail on a rerouted met4 net, and the
  sign-off's ``frozen`` check). Its bench test runs in ``reset_core`` and on
  the final netlist, and fails on the base RTL and on three wrong variants.
- Review rows K7 and K11: the half-cycle read paths are timed at both ends
  of a 45 to 55 % duty cycle, and ``scan_en`` is timed in shift from both
  clocks with its budget.
- The ECO's own equivalence is proved again in two jobs (the patched
  synthesis against the patched RTL, the final netlist against that
  synthesis with gate copies), and runs in ``make signoff``.
- The project's target checks read ``signoff/pending``: a listed miss is
  open, an unlisted one fails, and a row whose target is met fails as stale
  (each seen once on a bad input).
- Specification, interface, review table (R1 to R18, S1 to S5, G1 to G13
  from the review of the clock-gating plan, H1 to H16 from the review of the
  reset plan, with H1 in part and H6 open and H11 closed in the fix
  revisions, K1 to K12 from the review of the clock trunk, and P1 to P11
  from the review of release 1.4's plan, with P10 open), reference model
  with its tests, and the vectors of every case, with rule-coded vectors for
  the ECO revision.
- Full RTL at size, with its twelve-run testbench passing for both
  revisions.
- Handshake resets (release 1.2, review row G4): each side of the
  configuration and status handshakes is cleared by the other domain's reset
  only through a synchronizer, on an edge of its own clock, and comes up
  only after it has seen the other side down. Every clock gate's enable
  therefore moves between edges only with the reset of the registers behind
  it. ``make gate-rule`` binds a checker to all 51 gates in every bench run
  (seen to fail on release 1.1 in ``reset_sweep`` and in a directed APB
  reset inside the take, and on an enable driven from a port).
- ``BUFFERS`` (release 1.2, review row R16): the buffer flags and the newest
  index, carried by the status handshake and kept through a core reset, so
  software recovers the refresh after a core reset in self-refresh without a
  link frame (step ``core_reset_refresh`` of the ``reset_core`` run).
- ``COMMIT`` is refused while the core side of the handshakes is not up,
  also with ``clk`` stopped, and every APB access in core reset or with a
  stopped clock has a stated outcome (interface, Resets), checked by step
  ``commit_in_reset`` of the ``reset_sweep`` run.
- A disabled encoder at a line boundary no longer holds ``pix_in_ready`` low
  (found by the new bench steps, present since release 1.0).
- Clock gating (release 1.1): the encoder pipeline stops on activity, not on
  the enable bit, and the frame-memory writer, the decoder datapath and the
  requester each stop without work. Every SRAM port is clocked only in its
  access cycles and the cycle after, and the capture flops only after a
  read. ``make gating-trace`` finds all twelve bench runs identical to
  release 1.0.1 at every port and at every register the two share, on every
  clock edge (seen to fail on a register gated one case short that the bench
  missed), and the four-state run checks the enable and output of all 51
  gates after reset.
- The seven reads past the end of an array in the decoder are bounded
  (``next_comp`` below 3, ``largest`` at most 5, the FIFO's ``head`` below
  6, ``feed_phase`` below 3), without a change to any state reachable from
  reset.
- A designed clock trunk (release 1.3): ``clk`` reaches the registers
  2.722 ns after its pin at ss_100C_1v60 (2.576 to 2.850 ns, a spread of
  0.274 ns), against 4.751 ns and 0.628 ns in release 1.2, with 64 gates (33
  of them copies), each unit gate at a junction of the trunk driving a rib
  of its own, and 918 buffers, inverters and delay cells against 1,286
  buffers. ``make clock-report`` fails above a mean of 3.0 ns or a spread of
  0.50 ns (seen to fail on release 1.2's layout), and port skew, setup and
  hold are held by ``make timing-targets`` (seen to fail on release 1.2's
  port skew of 0.387 ns). Release 1.4 has 2.740 ns and 0.268 ns with the
  spare cells in place.
- The ECO's setup target: +0.419 ns against +0.30 ns at release 1.3, on the
  base with the gates at their junctions (the first tree gave +0.286 ns),
  and +0.338 ns at release 1.4.
- A clock-path slew limit of 0.23 ns in the constraints, derived in the
  specification, which the tree meets at every pin and corner in both modes
  and ``make clock-report`` enforces (seen to fail at 57 and 178 pins on
  earlier trees).
- Power checks of every mode on both revisions, ``make power-modes`` and
  ``make eco-power-modes`` (seen to fail on release 1.0.1's idle figure),
  with release 1.4's rule of at most 0.1 mW above release 1.3 met.
- The frame-buffer rule of R13: with nothing displayed the encoder
  alternates buffers, and a start whose buffer is busy is skipped with
  ``FRAME_SKIP``, so frames back to back from reset are shown.
- Hand-off constraints that load on their own, checked outside the project
  by ``make handoff-check`` within 2 ps of the sign-off at every mode and
  corner.
- Clock insertion delay, stopped clocks by mode, port arcs and power in each
  operating mode for chip integration (integration notes).
- The decoder's frame-memory latency and rate limits are derived in the
  specification, and the noise_step0 run decodes at the limit with no pause
  inside a line.
- The ECO on the gated base: each reused net proved equal by a solver, a
  registered seven-eighths flag in each rate control, proved by k-induction
  equal to the first patch's compare (``make eco-flag-proof``), each new
  flop on an existing leaf of its own unit's gated branch and in an existing
  scan chain, and all timing and electrical limits met.
- Constraints by mode, synthesis, floorplan, power grid, scan (eight
  chains), clock tree, routing, GDS and the hand-off views of both revisions
  (LEF, Liberty at three corners, SPEF at three corners, netlist with and
  without supply pins, SDC of each mode).
- The project's own checks: four-state simulation after reset, scan shift
  through every chain (seen to fail on a cut chain and on swapped outputs),
  clock-tree report, floorplan and scan check (seen to fail on a flipped
  macro and a misplaced pin), the ECO's frozen-layout check (seen to fail on
  a moved macro), and the gating comparison.

Open items
----------

These items of the 82 MHz revisions are open, each with its reason. The
100 MHz grade is not yet built (specification, Speed grades).

- The specification's power bounds, missed on the base and ECO revisions
  after three attempts (the first tree, delay cells below the gates, gates
  at their junctions). The clock class takes 14.32, 9.61 and 5.05 mW
  (bounds 14.0, 8.0 and 3.0) with the link active, in self-refresh and idle,
  and the totals in self-refresh and idle are 56.35 and 34.28 mW (bounds
  56.0 and 33.0). The active total, 78.87 mW, meets its 80.0 mW, and every
  mode meets release 1.4's rule of at most 0.1 mW above release 1.3. In
  idle what runs is the builder's trees of the 656 free registers, the strip
  taps, the trunk and hubs and the delay cells ahead of columns and taps:
  5.8 pF of wire and 6.6 pF of pins, where the bound would need about half
  (``runs/10-clock-trunk.rst``). Each miss is a row of ``signoff/pending``,
  which ``make signoff`` prints as open.
- In ``shift`` the two clocks are timed as one, as the tester drives them,
  and hold between them stays untimed. A test program must not capture
  across the domains in one cycle (integration notes, Test).
- No step-sized change has been built from the spare cells. ``make
  eco-spare-trial`` (after the release, on the ECO layout of the release run
  of 672e6f5) rewrites the step ECO's 96 logic cells and 2 flops as 142
  spare gates and 2 spare flops and finds each a free spare of its kind
  within the 300 um reach, the worst at 292.8 um, from 23 groups. But 14 of
  the ECO's 57 repair buffers find no spare buffer within reach, its 7
  antenna diodes have no spare, and nothing was connected, routed or timed
  (``runs/12-spare-trial.rst``). The trial now fails on such a shortfall.
  With the 26-cell groups the change, its 58 repair buffers included, fits
  within 187.1 um (``runs/14-spare-mix.rst``), and a full sign-off of that
  base, the fix revisions on it and a fix built from spare buffers or diodes
  were not run.
- Review row P12, in part: the ECO legalizes its new cells without the tie
  cells' placement padding. Each spare tie now stands a free site from its
  neighbours, but the design's own ties still rely on the padding, which the
  ECO should also set before it legalizes.
- ``CORE_RESET`` for a core reset that starts while the handshakes come up
  after an APB reset is stated as either value in a window of about two
  ``apb_pclk`` periods. ``make fix-reset-window`` and ``make
  eco-fix-reset-window`` (after the release) sweep a core reset from 50 to
  250 ns after an APB reset in 161 steps on each fix revision's RTL, and
  every outcome follows the interface (0 with the core side down, 1 once
  seen up, 0 or 1 between, ``runs/13-core-reset-window.rst``). The sweep is
  not one of the sign-off's twelve bench runs and was not run on the
  netlists (review row P4).
- Software cannot tell the ECO revisions from their bases by ``ID``, as
  before release 1.4 (review row P10).
- The balance adds delay cells and never takes one out, so a driver that a
  later reading finds late stays padded. The spread at the registers is
  0.274 ns against the 0.50 ns target (review row K2).
- The junction nets are the tree's nearest stage to the clock-path limit. A
  shift of the balance put 0.232 to 0.234 ns on one with six gates, so
  release 1.4 lets five gates take a junction net (0.211 ns worst pin,
  review row K14). ``make clock-report`` checks every pin, and nothing else
  holds a margin.
- Review row H1, in part: an APB reset clears the configuration registers
  at once, and the core hears of it two or three ``clk`` edges later. A copy
  taken in that time is taken again with the reset values, so the pending
  copy always ends whole, but for at most three cycles before that a copy
  taken inside the reset's setup window can be used as taken.
- Review row H6: a core reset alone clears the port output flops
  asynchronously, so a partner that stays out of reset can see a valid or
  ready change inside its setup window. The ports have reset so since 1.0.
- Review row H11 in ``fbc`` and ``fbc_eco``: only the fix revisions tell
  software that a core reset happened.
- The four new reset steps follow four of the twelve runs, because the
  sign-off command takes at most twelve runs. ``make gating-trace`` compares
  the twelve runs with release 1.1 without those steps (``+no_steps``). On
  release 1.1 the steps themselves fail, as the verification notes list.
- The ``rtl`` check proves a compare point only where its solver pass ends
  within the check's time. At release 1.3, 199 of 20,684 points of the base
  and 202 of 20,690 of the ECO, and on the layouts of 0c804bf 193 of 20,690
  of ``fbc_fix`` (``u_enc.u_group.store_recon`` and others), rest on 20,000
  random cycles, which found no difference. Which points they are depends
  on the machine (``runs/05-register-comparison.rst``).
- Two mutants survive in both revisions. Survivor 111 drops ``l_valid`` from
  the encoder's gate enable. ``l_valid`` is 1 only in the cycle after
  ``a_valid``, when ``pipe_trail`` already holds the gate open, so the
  mutant is equivalent. Survivor 12 (13 at release 1.1, renumbered by the
  new code) holds the decoder rate buffer's port 0 selected. In the cycle
  after a write it rewrites the word at the writer's current address, the
  word just written or the next free one, which no read sees.
- The encoder unit bench (``tests/unit/enc``) fails on two cases, kept as
  listed misses: ``eco_noise``, whose vectors are coded with the ECO's rule,
  and ``table_switch``, which needs a table committed between its two
  frames, as only the top-level bench does.
- The first frame after reset or after ``DEC_EN`` rises has no bound on how
  soon its line-0 strobe may come, so with a slow frame memory its line 0
  can pause (specification, Frame-memory latency and rate).
- The gating comparison is a simulation of the twelve bench runs, in two
  states. No formal proof shows, gate by gate, that a register behind a
  closed gate would have held its value.
- The ECO script proves its reused nets with Z3, which must be on the path.
- Paths through the SRAMs and the power use the macros' typical-only views
  and are estimates. The static IR drop assumes the chip feeds every met5
  strap of the block.
