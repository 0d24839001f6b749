# Lucknow-FBC

Lucknow-FBC is the panel-self-refresh frame-buffer compression codec of an
automotive display timing controller. Each of the chip's two instances codes
one 960x720 half of the cluster display into the frame memory at 8 bits per
pixel while the host link is active, and refreshes the panel half from that
compressed copy while the link sleeps. Encoder and decoder run at once, one
pixel per cycle each. The block is one flat level, `fbc`, in sky130hd at
82 MHz, with about 33,400 standard cells and eight SRAM macros. From release
1.1 it stops the clocks of every unit without work and of every SRAM port
between accesses, so that self-refresh takes 56.7 mW and idle 34.3 mW
against 79.3 mW with the link active (release 1.3, estimates on the SRAMs'
typical views).
Release 1.2 clears each side of the handshakes between its two clock domains
only on its own clock's edge, and shows software which frame buffer holds
the newest frame (`BUFFERS`). Release 1.3 replaces the builder's clock root
by a designed inverter trunk with every unit gate at one of its junctions:
the registers see `clk` 2.72 ns after the pin at the slow corner, against
4.75 ns in release 1.2.
Release 1.4 adds spare cells to the base and makes a new `STATUS` bit, set
by a core reset, a fix that changes only met1 to met3 and their contacts
and vias of both routed revisions.

Four revisions are handed off. The base revision (`fbc`) is the design as
frozen, with 120 groups of spare cells from release 1.4. The ECO revision
(`fbc_eco`) adds one function: when a slice's rate-buffer fullness passes
seven eighths, the next group's quantization step rises one above the range
table's. It is a patch (`eco/`) and a script on the base's routed database
(`flow/eco.tcl`), with 155 cells added and none moved. The fix revisions
(`fbc_fix` on the base, `fbc_eco_fix` on the ECO revision) add the
`STATUS.CORE_RESET` bit (review row H11) from spare cells alone
(`eco/core_reset.patch`, `flow/metal_fix.tcl`). `ID` reads 0x46424301 in
`fbc`, 0x46424302 in `fbc_eco`, and 0x46424311 and 0x46424312 in the fix
revisions.

![Routed layout](runs/layout.png)

The routed base block (3164.7 x 1593.9 um die): rate buffers in the north
row, line buffers in the south row, encoder west and decoder east. The
picture is made by `make picture` from the final DEF.

![Clock tree](runs/clock_tree.png)

The `clk` tree of the same layout, each net drawn straight from its driver
to its loads (`make clock-map`): in red what runs in every cycle (the trunk
up the middle channel and along the band, hubs, column drivers and the
wires to the strips' taps), in green the unit gates (white) and the ribs
that each drives from its junction to its registers, in magenta the delay
cells, in orange the builder's branches of the free registers and in blue
its branches below the gates.

## Targets and results

Each figure names its source. "Sign-off" means the whole sign-off of that
revision in the release run of commit 672e6f5 (release 1.4) on one clean
checkout beside the locked files (`runs/signoff-release-672e6f5.txt`), with
the figures recorded in `runs/signoff.csv`. The clock figures come from `make
clock-report` and the sign-off's `clocks` check, and the power of each mode
from the sign-off command's power check on the `active`, `selfrefresh` and
`idle` windows (`make power-modes`, `make eco-power-modes`), in the same
release run. Paths that touch the SRAMs, and all power figures, use their
typical-only view, so those figures are estimates.

| Target | Specification | `fbc` | `fbc_eco` | `fbc_fix` | `fbc_eco_fix` | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.37 ns uncertainty, 0.98 ns between opposite edges | 12.2 ns (82 MHz), 45 to 55 % duty; +0.30 ns at least | +0.376 ns | +0.338 ns | +0.376 ns | +0.338 ns | sign-off, `make timing-targets` and the three others |
| Hold at ss and ff, both modes, 50 ps uncertainty | +0.05 ns at least | +0.074 ns | +0.074 ns | +0.073 ns | +0.073 ns | same |
| APB clock, asynchronous | 25 ns | timed in func, crossings bounded at 12.2 ns | same | same | same | sign-off |
| Scan shift mode, `scan_en` timed from both clocks | 40 ns | 8 chains shift through | 8 chains | 8 chains, chain 7 two flops longer | 8 chains, chain 7 two longer | sign-off, `make scan-sim` and the three others |
| Port budgets (west 4.9, east 5.5, north 6.1, APB 10 ns, test pins 40 %) | locked; port skew on `clk` at ss 0.30 ns at most | met; port skew 0.105 ns | 0.104 ns | 0.105 ns | 0.104 ns | sign-off, `make timing-targets` and the three others |
| `clk` insertion at the registers, ss, mean | 3.0 ns at most | 2.740 ns (2.590 to 2.857) | 2.742 ns | 2.740 ns | 2.742 ns | `make clock-report`; sign-off `clocks` |
| `clk` insertion, max minus min | 0.50 ns at most | 0.268 ns | 0.269 ns | 0.268 ns | 0.269 ns | same |
| Clock-path slew | 0.23 ns at every tree pin, derived in the specification | 0.211 ns (`clk`), 0.200 ns (`apb_pclk`) worst at ss, both modes | within the limit | within the limit | within the limit | `make clock-report` and the three others |
| Outline | about 2:1 at 46% starting utilization; die 5.02 to 5.07 mm2 | core 3144.56 x 1572.16 um (2.00:1), frozen; die 5.044 mm2 | unchanged (frozen) | unchanged | unchanged | `make check_floorplan`, sign-off |
| Layers | signals met1 to met4, power met4 and met5 | no signal wire above met4 | same | same; only mcon to met3 changed | same | sign-off, `flow/layer_changes.py` |
| Static IR drop | 3% per rail | within the limit | within the limit | 0.028% (0.50 mV) | within the limit | sign-off |
| Throughput, rate, latency | 1 pixel a cycle, 41.5 Mpixel/s, 10 cycles | 1.0 and 1.0, 74.0 Mpixel/s, 4 cycles | same | same | same | testbench workload |
| Size | about 36,000 cells (locked ceiling 72,000) | 33,445 cells, and 2,280 spare cells added by the flow | 33,461 in its own synthesis | 33,465 | 33,685 | sign-off |
| Spare cells | within 300 um of every register, 4 flops and 100 gates | 120 groups; worst register 6 and 102 | all free | 8 used | 8 used | flow (`spares:` lines) |
| ECO change | at most 300 cells added or moved | | 155 added, 0 moved, 3 removed | | | sign-off |
| Metal-only fix | no cell added, moved, resized or removed; met4, via3, met5, via4, base layers, pins, outline unchanged | | | 0 cells changed, 31 nets rerouted | 0 cells changed, 31 nets rerouted | sign-off `frozen` |
| Routing | no overflow, no pin-access fault | 0 router violations | 0 | 0 | 0 | sign-off, flow |
| DRC and LVS | clean | clean (SRAMs as black boxes) | clean | clean | clean | sign-off |
| Equivalence | proved | `equiv` and `rtl` pass; the flow's job proves the placed netlist | `equiv`; the flow's two jobs prove the patched synthesis and the final netlist | `equiv` and `rtl` against the patched RTL | `equiv` | sign-off, `make equivalence`, `make eco-equivalence` |
| Coverage | 90% lines and branches | met | met | 99.2% lines, 98.3% branches | met | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | met | met | 29 of 30, 19 of 20 | met | sign-off |
| Clock class power, active / self-refresh / idle | 14.0 / 8.0 / 3.0 mW at most; release 1.4: at most 0.1 mW above release 1.3 (14.43 / 9.68 / 5.08) | 14.32 / 9.61 / 5.05 mW (the first bounds missed after three attempts, the second met) | 14.33 / 9.61 / 5.05 mW (missed, met) | | | `make power-modes`, `make eco-power-modes` |
| Power, link active | 80.0 mW at most; release 1.4: 79.42 | 78.87 mW | 78.95 mW | | | same |
| Power, self-refresh (8 lines) | 56.0 mW at most; release 1.4: 56.78 | 56.35 mW (missed, met) | 56.37 mW (missed, met) | | | same |
| Power, idle | 33.0 mW at most; release 1.4: 34.41 | 34.28 mW (missed, met) | 34.28 mW (missed, met) | | | same |

## Status

The RTL is frozen at commit a46b646 (release 1.2: handshake resets,
`BUFFERS`, `COMMIT` with the core in reset), and the outline as it was
frozen at 0b7e37f. Release 1.3 built the clock trunk by script. Release 1.4
(below) adds 120 groups of spare cells to the base, the `CORE_RESET` fix of
review row H11 as a metal-only change of both routed revisions, the clock's
duty-cycle range and `scan_en` timing in shift. All four revisions meet
their timing targets; the power rule of release 1.4 (at most 0.1 mW above
release 1.3 in each mode) is met, and the specification's clock-class
bounds and the self-refresh and idle totals stay missed after three
attempts, each an open row of `signoff/pending`. In the release run of
672e6f5 (release 1.4) all four revisions, `fbc`, `fbc_eco`, `fbc_fix` and
`fbc_eco_fix`, ended SIGNOFF PASS, with the project's checks passing or
their misses listed, and the run exited 0 after 110 minutes. The commits
after it add a spare-cell trial of a step-sized change and a sweep of the
core reset window (review row P4), both outside the sign-off and with the
design unchanged.

Closed:

- spare cells (release 1.4): 120 groups of 19 tied, unclocked cells placed
  by the flow after detailed placement, so that no design cell moves, with
  at least 4 spare flops and 100 spare gates within 300 um of every
  register; `flow/spare_check.tcl` checks count, mix, ties and reach after
  every stage (seen to fail on a swapped master, a connected output, a
  missing cell and a raised requirement), and the ECO leaves them free;
- review row H11 in the fix revisions: `STATUS.CORE_RESET`, made by
  `flow/metal_fix.tcl` from eight spare cells on each routed revision with
  no cell added, moved or resized and met4 and above unchanged
  (`flow/layer_changes.py`, seen to fail on a rerouted met4 net, and the
  sign-off's `frozen` check); its bench test runs in `reset_core` and on
  the final netlist, and fails on the base RTL and on three wrong variants;
- review rows K7 and K11: the half-cycle read paths are timed at both ends
  of a 45 to 55 % duty cycle, and `scan_en` is timed in shift from both
  clocks with its budget;
- the ECO's own equivalence is proved again in two jobs (the patched
  synthesis against the patched RTL, the final netlist against that
  synthesis with gate copies), and runs in `make signoff`;
- the project's target checks read `signoff/pending`: a listed miss is
  open, an unlisted one fails, and a row whose target is met fails as
  stale (each seen once on a bad input);
- specification, interface, review table (R1 to R18, S1 to S5, G1 to G13
  from the review of the clock-gating plan, H1 to H16 from the review of
  the reset plan, with H1 in part and H6 open and H11 closed in the fix
  revisions, K1 to K12 from the review of the clock trunk, and P1 to P11
  from the review of release 1.4's plan, with P10 open), reference model with
  its tests, and the vectors of every case, with rule-coded vectors for the
  ECO revision;
- full RTL at size, with its twelve-run testbench passing for both
  revisions;
- handshake resets (release 1.2, review row G4): each side of the
  configuration and status handshakes is cleared by the other domain's reset
  only through a synchronizer, on an edge of its own clock, and comes up
  only after it has seen the other side down; so every clock gate's enable
  moves between edges only with the reset of the registers behind it. `make
  gate-rule` binds a checker to all 51 gates in every bench run (seen to fail
  on release 1.1 in `reset_sweep` and in a directed APB reset inside the
  take, and on an enable driven from a port);
- `BUFFERS` (release 1.2, review row R16): the buffer flags and the newest
  index, carried by the status handshake and kept through a core reset, so
  software recovers the refresh after a core reset in self-refresh without a
  link frame (step `core_reset_refresh` of the `reset_core` run);
- `COMMIT` is refused while the core side of the handshakes is not up,
  also with `clk` stopped, and every APB access in core reset or with a
  stopped clock has a stated outcome (interface, Resets), checked by step
  `commit_in_reset` of the `reset_sweep` run;
- a disabled encoder at a line boundary no longer holds `pix_in_ready` low
  (found by the new bench steps, present since release 1.0);
- clock gating (release 1.1): the encoder pipeline stops on activity, not on
  the enable bit, and the frame-memory writer, the decoder datapath and the
  requester each stop without work; every SRAM port is clocked only in its
  access cycles and the cycle after, and the capture flops only after a
  read. `make gating-trace` finds all twelve bench runs identical to release
  1.0.1 at every port and at every register the two share, on every clock
  edge (seen to fail on a register gated one case short that the bench
  missed), and the four-state run checks the enable and output of all 51
  gates after reset;
- the seven reads past the end of an array in the decoder are bounded
  (`next_comp` below 3, `largest` at most 5, the FIFO's `head` below 6,
  `feed_phase` below 3), without a change to any state reachable from reset;
- a designed clock trunk (release 1.3): `clk` reaches the registers
  2.722 ns after its pin at ss_100C_1v60 (2.576 to 2.850 ns, a spread of
  0.274 ns), against 4.751 ns and 0.628 ns in release 1.2, with 64 gates (33
  of them copies), each unit gate at a junction of the trunk driving a rib
  of its own, and 918 buffers, inverters and delay cells against 1,286
  buffers; `make clock-report` fails above a mean of 3.0 ns or a spread of
  0.50 ns (seen to fail on release 1.2's layout), and port skew, setup and
  hold are held by `make timing-targets` (seen to fail on release 1.2's
  port skew of 0.387 ns); release 1.4 has 2.740 ns and 0.268 ns with the
  spare cells in place;
- the ECO's setup target: +0.419 ns against +0.30 ns at release 1.3, on the
  base with the gates at their junctions (the first tree gave +0.286 ns),
  and +0.338 ns at release 1.4;
- a clock-path slew limit of 0.23 ns in the constraints, derived in the
  specification, which the tree meets at every pin and corner in both modes
  and `make clock-report` enforces (seen to fail at 57 and 178 pins on
  earlier trees);
- power checks of every mode on both revisions, `make power-modes` and
  `make eco-power-modes` (seen to fail on release 1.0.1's idle figure), with
  release 1.4's rule of at most 0.1 mW above release 1.3 met;
- the frame-buffer rule of R13: with nothing displayed the encoder
  alternates buffers, and a start whose buffer is busy is skipped with
  `FRAME_SKIP`, so frames back to back from reset are shown;
- hand-off constraints that load on their own, checked outside the project
  by `make handoff-check` within 2 ps of the sign-off at every mode and
  corner;
- clock insertion delay, stopped clocks by mode, port arcs and power in each
  operating mode for chip integration (`doc/integration.rst`);
- the decoder's frame-memory latency and rate limits are derived in the
  specification, and the noise_step0 run decodes at the limit with no pause
  inside a line;
- the ECO on the gated base: each reused net proved equal by a solver, a
  registered seven-eighths flag in each rate control, proved by k-induction
  equal to the first patch's compare (`make eco-flag-proof`), each new flop
  on an existing leaf of its own unit's gated branch and in an existing scan
  chain, and all timing and electrical limits met;
- constraints by mode, synthesis, floorplan, power grid, scan (eight chains),
  clock tree, routing, GDS and the hand-off views of both revisions (LEF,
  Liberty at three corners, SPEF at three corners, netlist with and without
  supply pins, SDC of each mode);
- the project's own checks: four-state simulation after reset, scan shift
  through every chain (seen to fail on a cut chain and on swapped outputs),
  clock-tree report, floorplan and scan check (seen to fail on a flipped
  macro and a misplaced pin), the ECO's frozen-layout check (seen to fail on
  a moved macro), and the gating comparison.

Open, with the reason:

- The specification's power bounds, missed on the base and ECO revisions
  after three attempts (the first tree, delay cells below the gates, gates
  at their junctions): the clock class takes 14.32, 9.61 and 5.05 mW
  (bounds 14.0, 8.0 and 3.0) with the link active, in self-refresh and
  idle, and the totals in self-refresh and idle are 56.35 and 34.28 mW
  (bounds 56.0 and 33.0); the active total, 78.87 mW, meets its 80.0 mW,
  and every mode meets release 1.4's rule of at most 0.1 mW above release
  1.3. In idle what runs is the builder's trees of the 656 free registers,
  the strip taps, the trunk and hubs and the delay cells ahead of columns
  and taps: 5.8 pF of wire and 6.6 pF of pins, where the bound would need
  about half (`runs/10-clock-trunk.rst`). Each miss is a row of
  `signoff/pending`, which `make signoff` prints as open.
- In `shift` the two clocks are timed as one, as the tester drives them,
  and hold between them stays untimed; a test program must not capture
  across the domains in one cycle (integration notes, Test).
- No step-sized change has been built from the spare cells. `make
  eco-spare-trial` (after the release, on the ECO layout of the release
  run of 672e6f5) rewrites the step ECO's 96 logic cells and 2 flops as
  142 spare gates and 2 spare flops and finds each a free spare of its
  kind within the 300 um reach, the worst at 292.8 um, from 23 groups; but
  14 of the ECO's 57 repair buffers find no spare buffer within reach, its
  7 antenna diodes have no spare, and nothing was connected, routed or
  timed (`runs/12-spare-trial.rst`).
- `CORE_RESET` for a core reset that starts while the handshakes come up
  after an APB reset is stated as either value in a window of about two
  `apb_pclk` periods. `make fix-reset-window` and `make
  eco-fix-reset-window` (after the release) sweep a core reset from 50 to
  250 ns after an APB reset in 161 steps on each fix revision's RTL, and
  every outcome follows the interface (0 with the core side down, 1 once
  seen up, 0 or 1 between; `runs/13-core-reset-window.rst`). The sweep is
  not one of the sign-off's twelve bench runs and was not run on the
  netlists (review row P4).
- Software cannot tell the ECO revisions from their bases by `ID`, as
  before release 1.4 (review row P10).
- The balance adds delay cells and never takes one out, so a driver that a
  later reading finds late stays padded; the spread at the registers is
  0.274 ns against the 0.50 ns target (review row K2).
- The junction nets are the tree's nearest stage to the clock-path limit:
  a shift of the balance put 0.232 to 0.234 ns on one with six gates, so
  release 1.4 lets five gates take a junction net (0.211 ns worst pin, review
  row K14). `make clock-report` checks every pin; nothing else holds a
  margin.
- Review row H1, in part: an APB reset clears the configuration registers
  at once, and the core hears of it two or three `clk` edges later. A copy
  taken in that time is taken again with the reset values, so the pending
  copy always ends whole, but for at most three cycles before that a copy
  taken inside the reset's setup window can be used as taken.
- Review row H6: a core reset alone clears the port output flops
  asynchronously, so a partner that stays out of reset can see a valid or
  ready change inside its setup window. The ports have reset so since 1.0.
- Review row H11 in `fbc` and `fbc_eco`: only the fix revisions tell
  software that a core reset happened.
- The four new reset steps follow four of the twelve runs, because the
  sign-off command takes at most twelve runs. `make gating-trace` compares
  the twelve runs with release 1.1 without those steps (`+no_steps`); on
  release 1.1 the steps themselves fail, as `doc/verification.rst` lists.
- The `rtl` check proves a compare point only where its solver pass ends
  within the check's time. At release 1.3, 199 of 20,684 points of the
  base and 202 of 20,690 of the ECO, and on the layouts of 0c804bf 193 of
  20,690 of `fbc_fix` (`u_enc.u_group.store_recon` and others), rest on
  20,000 random cycles, which found no difference; which points they are
  depends on the machine (`runs/05-register-comparison.rst`).
- Two mutants survive in both revisions. Survivor 111 drops `l_valid` from
  the encoder's gate enable; `l_valid` is 1 only in the cycle after
  `a_valid`, when `pipe_trail` already holds the gate open, so the mutant is
  equivalent. Survivor 12 (13 at release 1.1, renumbered by the new code)
  holds the decoder rate buffer's port 0 selected;
  in the cycle after a write it rewrites the word at the writer's current
  address, the word just written or the next free one, which no read sees.
- The encoder unit bench (`tests/unit/enc`) fails on two cases, kept as
  listed misses: `eco_noise`, whose vectors are coded with the ECO's rule,
  and `table_switch`, which needs a table committed between its two frames,
  as only the top-level bench does.
- The first frame after reset or after `DEC_EN` rises has no bound on how
  soon its line-0 strobe may come, so with a slow frame memory its line 0
  can pause (specification, Frame-memory latency and rate).
- The gating comparison is a simulation of the twelve bench runs, in two
  states; no formal proof shows, gate by gate, that a register behind a
  closed gate would have held its value.
- The ECO script proves its reused nets with Z3, which must be on the path.
- Paths through the SRAMs and the power use the macros' typical-only views
  and are estimates. The static IR drop assumes the chip feeds every met5
  strap of the block.

## Release 1.4

Release 1.4 is commit 672e6f5. It prepares the base for fixes that change
no base layer, and makes the first one
(`runs/11-spare-cells-and-metal-fix.rst`). The RTL is the freeze a46b646;
floorplan, outline, macros, pins and grid are unchanged. What changed:

- plan: the specification's Spare cells and Metal-only fixes sections,
  the `CORE_RESET` bit and the revision field of `ID` in the interface, and
  the duty-cycle and `scan_en` budgets in Timing budgets; one fresh review
  of the plan with trial runs (rows P1 to P11, each with its fix and what
  covers it);
- spare cells: `flow/spares.tcl` places 120 groups of 19 cells on free
  sites after detailed placement, and the clock-tree stage builds the tree
  with them lifted out, so the tree and the design's placement are what
  they would be without them; `flow/spare_check.tcl` checks them after
  every stage;
- clock tree: a rib whose clkinv_8 head would drive over 350 um takes one
  segment more (a clkbuf_16 head), and five gates take a junction net
  instead of six;
- constraints: 0.61 ns more uncertainty between opposite edges of `clk` in
  `func` (45 to 55 % duty cycle), and `scan_en` timed in `shift` from both
  clocks, which are timed as one there; synthesis reads the flow's own
  constraints;
- the fix: `eco/core_reset.patch` and its bench steps `eco/tb_fix.patch`
  on copies of the RTL and bench, `flow/metal_fix.tcl` on each routed
  revision (`make fix-layout`, `make eco-fix-layout`), and the sign-off
  configurations `signoff/fbc_fix.toml` and `signoff/fbc_eco_fix.toml`
  with a `[frozen]` table that keeps the base layers, pins, outline, met4,
  via3, met5 and via4;
- checks: the target scripts read `signoff/pending`, the power targets keep
  the specification's bounds and add release 1.4's rule, `make signoff`
  signs off all four revisions, and `make eco-equivalence` proves the ECO
  again in two jobs.

On one clean checkout of 672e6f5 beside the locked files, `make signoff
SIGNOFF_FLAGS=--release` rebuilt the four revisions to GDS and their views
and signed them off in 110 minutes, exit status 0
(`runs/signoff-release-672e6f5.txt`, made by `runs/excerpt.sh`; the ECO's
equivalence verdicts in `tools/log-excerpts.rst`):

- `fbc` SIGNOFF PASS (30 passed, `lock` included), with the four-state
  run, the enable rule at all 51 gates, the comparison with release 1.1,
  scan shift, the clock report (2.740 ns, spread 0.268 ns, worst pin
  0.211 ns), the floorplan check and the hand-off check passing;
- `fbc_eco` SIGNOFF PASS (31 passed), with the flag proof, both
  equivalence jobs, the frozen layout, scan shift, four-state run, clock
  report (2.742 ns, spread 0.269 ns, worst pin 0.213 ns) and hand-off check
  passing;
- `fbc_fix` SIGNOFF PASS (31 passed) and `fbc_eco_fix` SIGNOFF PASS (31
  passed), each with the layer comparison (met4, via3, met5 and via4
  unchanged, no cell changed), scan shift, four-state run, hand-off check
  and clock report passing;
- the timing targets of all four revisions passed (setup +0.376, +0.338,
  +0.376, +0.338 ns, hold +0.074, +0.074, +0.073, +0.073 ns, port skew
  0.105, 0.104, 0.105, 0.104 ns), and the power checks of base and ECO
  (active, self-refresh, idle: 78.87, 56.35, 34.28 mW and 78.95, 56.37,
  34.28 mW) met release 1.4's rule, with the specification's bounds open as
  listed in `signoff/pending`.

Every figure equals the earlier candidate runs below. The commits after
672e6f5 change the records (README, `runs/`, `tools/log-excerpts.rst`),
three passages of the specification, and add `make eco-spare-trial`
(`checks/spare_trial.py`) and `make fix-reset-window` and `make
eco-fix-reset-window` (`eco/tb_window.patch` on copies of the fix
revisions' sources), which `make signoff` does not run; RTL, constraints,
flow, the revisions' benches and the sign-off configurations are as in
672e6f5.

The earlier candidate: on one clean checkout of b894002 beside the locked
files, `make signoff SIGNOFF_FLAGS=--release` rebuilt the four revisions to
GDS and their views and signed them off in 120 minutes
(`runs/signoff-release-b894002.txt`, made by `runs/excerpt.sh`):

- `fbc` SIGNOFF PASS (30 passed, `lock` included), with the four-state
  run, the enable rule at all 51 gates, the comparison with release 1.1,
  scan shift, the clock report (2.740 ns, spread 0.268 ns, worst pin
  0.211 ns), the floorplan check and the hand-off check passing;
- `fbc_eco` SIGNOFF FAIL on `record` alone (30 passed): `eco_cells_changed`
  155 against the 147 of release 1.3; its flag proof passed, and its other
  checks did not run after the failure;
- `fbc_fix` SIGNOFF PASS (31 passed) and `fbc_eco_fix` SIGNOFF PASS (31
  passed), each with scan shift, four-state run, hand-off check and clock
  report passing;
- the timing targets of all four revisions passed (setup +0.376, +0.338,
  +0.376, +0.338 ns, hold +0.074, +0.074, +0.073, +0.073 ns, port skew
  0.105, 0.104, 0.105, 0.104 ns), and the power checks of base and ECO met
  release 1.4's rule with the specification's bounds open as listed;
- the run ended with exit status 2 for the ECO's step.

Commit 4a85dba records the ECO's figure. On a clean checkout of it, `make
eco-signoff SIGNOFF_FLAGS=--release` ended SIGNOFF PASS `fbc_eco` (31
passed), with both equivalence jobs, the frozen layout, scan shift,
four-state run and clock report passing, and `make eco-views
eco-handoff-check` passed the hand-off check
(`runs/signoff-eco-4a85dba.txt`).

Release 1.3 rebuilds from its own commit: `git checkout ca2a457`, then
`make signoff` (or `make views` and `make eco-views`).

## Release 1.3

Release 1.3 builds each clock's trunk by script instead of leaving the whole
tree to the builder, on both revisions (`runs/10-clock-trunk.rst`). The RTL
is the freeze a46b646 of release 1.2; floorplan, outline, macros, pins, grid
and constraints are unchanged. What changed:

- plan: the clock structure in the specification (Clock tree), with the
  slew and delay of each trunk stage calculated from the Liberty and the
  layer RC (`flow/clock_stages.py`), and the release's targets; one fresh
  review of the plan, its scripts and a trial layout (rows K1 to K12), and
  rows K13 to K16 from the project's own analysis of the gated ribs;
- tree (`flow/trunk.tcl`, called from `flow/cts.tcl` and `flow/route.tcl`):
  clkinv_16 every 400 um from each pin up the middle channel and along the
  band; copies of every unit gate over 150 registers (33 copies); each unit
  gate at its junction, on the junction net (the six deepest of a column)
  or on a hub, driving a rib of its own to its registers' centre, so that
  the rib stops with the gate; a column driver whose net the builder spreads
  for the band's other loads, and wires of their own, beside the macros, to
  taps in the strips; the builder only below gates and taps, with clusters
  of 48 within 120 um and clkbuf_4 for small ones; delay cells (clkbuf_1
  chains) below each gate and ahead of columns and taps, at placement,
  global route and on the extracted routing; stops where a count, distance,
  load or inversion is not what the plan says;
- checks: `make clock-report` holds the `clk` insertion mean and spread,
  `make power-modes` and `make eco-power-modes` the clock class and the new
  mode totals, and `make timing-targets` and `make eco-timing-targets` setup,
  hold and port skew on each revision's sign-off report; each fails on
  release 1.2's figures;
- ECO: a new flop takes a leaf of any copy of its unit's gate, and its
  repair holds a setup margin of 0.4 ns (`ECO_SETUP_MARGIN`); an option to
  resize the base cells whose nets the ECO reads (`ECO_RESIZE_READ`) is off.

The first tree of release 1.3, commit c13a342, hung the gates beside their
registers on shared ribs with the delay cells ahead of them. On one clean
checkout of it `make signoff SIGNOFF_FLAGS=--release` ended SIGNOFF PASS for
both revisions, with 2.872 ns of insertion, and missed the power targets
and the ECO's setup (+0.286 ns); its record is
`runs/signoff-release-c13a342.txt`.

Release 1.3 is commit ca2a457. On one clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both revisions to GDS and their views in 78
minutes on this machine (CI ran beside it for the first ten) and ran the
whole sign-off of each with the release bars: SIGNOFF PASS `fbc` (29 passed)
and SIGNOFF PASS `fbc_eco` (31 passed), with `signoff/pending` empty and
every figure equal to the recorded one. The checkout had no locked files
beside it when the base's sign-off ran, so its `lock` check was not applicable; `lock`
run on the same checkout afterwards passed (3 of 3), and the ECO's sign-off,
which started after, ran it and passed. The project's own checks passed
(four-state run, enable rule at all 51 gates in every bench run, comparison
with release 1.1 against its list, scan shift, clock report with the
insertion targets, floorplan check, hand-off check of both revisions, frozen
layout, flag proof), and so did the timing targets of both revisions. The
run then ended with exit status 2, because the clock-class targets of every
mode and the self-refresh and idle totals of both revisions are missed, as
listed under Status (`runs/signoff-release-ca2a457.txt`, made by
`runs/excerpt.sh`, notes kept). CI (`.ci/run`, empty HOME, clean clone of
ca2a457): 6 passed, 0 failed, 9.2 minutes. Later commits add the clock map
(`make clock-map`, `runs/clock_tree.png`) and change the README, the
documents and the run records.

Release 1.2 rebuilds from its own commit: `git checkout f80a557`, then
`make signoff` (or `make views` and `make eco-views`).

## Release 1.2

Release 1.2 closes review rows G4 and R16 and states
the outcome of `COMMIT` with the core in reset or its clock stopped, on both
revisions (`runs/09-handshake-resets.rst`). What changed:

- RTL (freeze a46b646): each side of the configuration and status
  handshakes is cleared by the other domain's reset only through a
  synchronizer, on an edge of its own clock, and comes up only after it has
  seen the other side down (`hs_open`, `u_core_hs_reset_sync`,
  `u_core_live_sync`, `u_apb_seen_sync`, `apb_hs_up`); an APB reset that
  meets a configuration take makes the core take the reset values again;
  status events are kept through an APB reset, and the transfer's data
  flops have no reset; `BUFFERS` at 0x024 with `VALID`; a disabled encoder
  no longer holds `pix_in_ready` low at a line boundary;
- the plan was reviewed once more (rows H1 to H16), and the bench has four
  new steps after the reset runs; `make gate-rule` checks the enable rule at
  all 51 gates in every run, and `make gating-trace` compares with release
  1.1 against a list of expected differences;
- layout: the handshake reset flops are placed beside their side's
  handshake flops; the base repairs the rate controls' step paths with
  1.5 ns of room for the ECO; drivers of slow clock nets are raised one size
  at global route, and trunk nets are split at 1/1.4 of the clock-path limit
  (1/1.3 before);
- the ECO script reuses the signal ahead of a base buffer or hold delay cell.

Release 1.2 is commit f80a557. On one clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both revisions to GDS and their views in 68
minutes on this machine and ran the whole sign-off of each with the release
bars, the project's own checks (four-state run, enable rule at all 51 gates
in every bench run, comparison with release 1.1 against its list, scan shift,
clock report, floorplan check, hand-off check of both revisions, frozen
layout, flag proof) and the power of every mode of both revisions. Both
ended SIGNOFF PASS (`fbc`: 30 passed, `fbc_eco`: 31 passed), with
`signoff/pending` empty and every figure equal to the recorded one
(`runs/signoff-release-f80a557.txt`, made by `runs/excerpt.sh`, notes kept).
Every mode met its power target on both revisions: 84.2 mW link active,
58.8 mW self-refresh and 33.6 mW idle. CI (`.ci/run`, empty HOME, clean clone
of f80a557): 6 passed, 0 failed, 8.9 minutes. Later commits change only the
README, the run records and this excerpt.

Release 1.1 rebuilds from its own commit: `git checkout e85d49a`, then
`make signoff` (or `make views` and `make eco-views`).

## Release 1.1

Release 1.1 is commit e85d49a. It recovers self-refresh power by clock
gating on both revisions (`runs/08-clock-gating.rst`). What changed:

- RTL (freeze ed23438): four unit clock gates on activity, three gates in
  each SRAM wrapper, every gate open in reset, and the decoder's seven
  array reads bounded; port and register behaviour as in 1.0.1;
- the clock tree is built from the gates as branch points, with the gates
  placed at their loads, and meets a 0.23 ns clock-path slew limit that the
  constraints now set;
- the ECO's new flops join leaves of their unit's gated branch;
- `make signoff` also runs `make gating-trace`, and `make power-modes` and
  `make eco-power-modes`, which fail over each mode's target.

On one clean checkout of e85d49a, `make signoff SIGNOFF_FLAGS=--release`
rebuilt both revisions to GDS and their views in 77 minutes on this machine,
ran the whole sign-off of each with the release bars, the project's own
checks, the check of the handed-off constraints of each revision, the
gating comparison, the flag proof, and the power of every mode of both
revisions against its target. Both ended SIGNOFF PASS (`fbc`: 30 passed,
`fbc_eco`: 31 passed), with `signoff/pending` empty and the figures within
2% of those recorded (`runs/signoff-release-e85d49a.txt`, notes kept). Every
mode of both revisions met its power target: 82.6 mW link active, 57.7 mW
self-refresh and 33.0 mW idle, the ECO revision within 0.1 mW of the base. Later commits change only
the README, the documents and the run records.

Release 1.0.1 rebuilds from its own commit: `git checkout c42c156`, then
`make signoff` (or `make views` and `make eco-views`).

## Release 1.0.1

Release 1.0.1 is commit c42c156. The RTL, the flow up to the final
database and both layouts are those of release 1.0. What changed:

- the handed-off SDC of each mode is written from the final database and
  loads on its own (`make handoff-check`, run by `make signoff`);
- the handed-off SPEF is extracted as at sign-off (kit's rules for each
  corner), and the Liberty views are written from it; release 1.0's views
  had no wire parasitics and its SPEF the platform's nominal rules;
- the integration notes give the clock insertion delay, the port arcs and
  the power in each operating mode; the bench marks the power windows;
- the k-induction proof of the ECO's seven-eighths flag is a make target
  (`make eco-flag-proof`, run by `make signoff`);
- the record of the register comparison states what the runs show.

On one clean checkout of c42c156, `make signoff SIGNOFF_FLAGS=--release`
rebuilt both revisions to GDS and their views in 66 minutes on this machine, ran
the whole sign-off of each with the release bars, the project's own checks,
the check of the handed-off constraints of each revision and the flag proof.
Both ended SIGNOFF PASS (`fbc`: 30 passed, `fbc_eco`: 31 passed), with
`signoff/pending` empty (`runs/signoff-release-c42c156.txt`, notes kept). Its
netlists and DEFs are byte for byte those of the earlier build of the same
RTL and flow kept on this machine, and its figures are those of the README
at that commit. The power of each mode was measured on the same layouts at
c42c156 (`make power-modes`, `make eco-power-modes`): 101.2 mW link active,
95.8 mW self-refresh and 89.2 mW idle (base).

## Release 1.0

Release 1.0 is commit e999ffc. On one clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both revisions to GDS and their hand-off
views in 45 minutes on this machine (a repeat on a slower machine took 1 h 42
min, so the time depends on the machine), ran the whole sign-off of each with the release bars,
and the project's own checks; both ended SIGNOFF PASS (`fbc`: 30 passed,
`fbc_eco`: 31 passed), with `signoff/pending` empty
(`runs/signoff-release-e999ffc.txt`). Its figures equal those recorded in
`runs/signoff.csv` from the runs of 9355ebe (base) and 6239bf7 (ECO), which
the README carried then. Its excerpt leaves out the command's `note:` lines;
the excerpts from release 1.0.1 on keep them.

To rebuild a revision: `make views` (base, in `build/final`), then `make
eco-views` (ECO, in `build/eco/final`), or `make signoff` for both with
their checks.

## Building and testing

The test command is `make ci`. It runs the model's tests, the sign-off
command's function checks (lock, design, bench, coverage, mutants), synthesis
and placement with the floorplan and scan check, the equivalence of the placed
netlist with the RTL, and the early sign-off on the placed DEF. `.ci/run`
installs what it needs and calls it.

`make signoff` rebuilds both revisions from a clean checkout to GDS and the
hand-off views, and runs the whole sign-off of each with the project's own
checks: the four-state simulation after reset, the enable rule at every
clock gate in every bench run (`make gate-rule`), the comparison of every
bench run with release 1.1 at the ports and registers against the list of
expected differences (`make gating-trace`), the scan shift simulation
through every chain, the
clock-tree report at each corner in both modes with the insertion targets,
the floorplan check (base), the frozen-layout check and the k-induction
proof of the seven-eighths flag (`make eco-flag-proof`, ECO), and for each
revision the check of the handed-off constraints (`make handoff-check`,
`make eco-handoff-check`), and last the release's targets, all run even
where one misses: `make power-modes` and `make eco-power-modes`, which
measure the power of each operating mode with the sign-off command's power
check on the final layouts and fail over each mode's targets, and `make
timing-targets` and `make eco-timing-targets` on each sign-off's slack and
port skew. The ECO's equivalence jobs (`make eco-equivalence`) run with its
other checks. After the base and the ECO it signs off the two fix revisions
(`make fix-signoff`, `make eco-fix-signoff`) with their clock reports, and
the timing targets cover all four revisions. Every step runs even where an
earlier one failed. Outside `make signoff`, `make eco-spare-trial` tries
the step ECO's cells against the base's spare cells, and `make
fix-reset-window` and `make eco-fix-reset-window` sweep a core reset across
the handshakes' coming up after an APB reset on the fix revisions' RTL. A missed target that a row of `signoff/pending` lists
under its key (such as `eco-power-idle-clock`, with the figure and cause) is
printed as open, and a listed target that is met fails as a stale row. The
run's time depends on the machine.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars. The block is
one flat level with no hardened partition, so there is no flat timing across
levels to run.

Each revision rebuilds on its own: `make views` builds the base revision's
views in `build/final` (`fbc.gds`, `fbc.lef`, `fbc_{slow,typical,fast}.lib`
and `.spef`, `fbc.v`, `fbc_power.v`, the SDC of each mode), and `make
eco-views` builds the ECO revision's in `build/eco/final` from the base's
final database, and `make fix-views` and `make eco-fix-views` the fix
revisions' in `build/fix/final` and `build/eco_fix/final` from the base's
and the ECO's.

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Yosys,
Verilator, Z3, SBY, Python 3.11 with pytest, and the sky130A kit with
sky130_fd_sc_hd and the sky130 SRAM macros under `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `files.f` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, its tests and the vector generators |
| `tests/` | vectors (`cases/`, rule-coded `cases_eco/`), SRAM simulation models, unit benches, four-state bench |
| `constraints/` | SDC by mode (`fbc_func.sdc`, `fbc_shift.sdc`, shared `fbc.sdc`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, extraction and view scripts |
| `checks/` | scan shift simulation, clock-tree report, frozen-layout comparison, hand-off constraint check, port arcs, power by mode against its target, comparison with release 1.1 and its expected differences, the clock-gate enable rule |
| `signoff/` | sign-off configurations of the four revisions, locked limits, pending items and the project's open target rows |
| `tools/` | everything that names the implementation tools |
| `doc/` | specification, interface, design review, verification and integration notes |
| `eco/` | the ECO's and the fix's RTL and bench patches, their make rules and the flag proof |
| `designs/` | the other revisions' design descriptions for the sign-off (the base's is `design.json`) |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
