# Lucknow-FBC

Lucknow-FBC is the panel-self-refresh frame-buffer compression codec of an
automotive display timing controller. Each of the chip's two instances codes
one 960x720 half of the cluster display into the frame memory at 8 bits per
pixel while the host link is active, and refreshes the panel half from that
compressed copy while the link sleeps. Encoder and decoder run at once, one
pixel per cycle each. The block is one flat level in sky130hd, with about
33,400 standard cells and eight SRAM macros. It is built in two speed grades
from the same RTL: `fbc` at 82 MHz for the 60 Hz display, and `fbc_100` at
100 MHz for the panel maker's 120 Hz variant (specification, Speed grades).

Four revisions are handed off at 82 MHz. The base revision (`fbc`) is the
design as frozen, with spare cells. The ECO revision (`fbc_eco`) adds one
function: when a slice's rate-buffer fullness passes seven eighths, the next
group's quantization step rises one above the range table's. It is a patch
(`eco/`) and a script on the base's routed database (`flow/eco.tcl`), with 155
cells added and none moved. The fix revisions (`fbc_fix` on the base,
`fbc_eco_fix` on the ECO revision) add the `STATUS.CORE_RESET` bit (review row
H11) from spare cells alone (`eco/core_reset.patch`, `flow/metal_fix.tcl`).
`ID` reads 0x46424301 in `fbc` and `fbc_100`, 0x46424302 in `fbc_eco`, and
0x46424311 and 0x46424312 in the fix revisions. The 100 MHz grade exists as
the base revision only.

![Routed layout](runs/layout.png)

The routed base block at 82 MHz (3164.7 x 1593.9 um die, `make picture`), with
the rate buffers north, the line buffers south, the encoder west and the
decoder east.

## Targets and results

"Sign-off" means the whole sign-off of that revision in the release run of
commit 672e6f5 (release 1.4) on one clean checkout beside the locked files
(`runs/signoff-release-672e6f5.txt`), with the figures recorded in
`runs/signoff.csv`. The clock figures come from `make clock-report` and the
sign-off's `clocks` check, and the power of each mode from the sign-off
command's power check on the `active`, `selfrefresh` and `idle` windows (`make
power-modes`, `make eco-power-modes`), in the same release run. Paths that
touch the SRAMs, and all power figures, use their typical-only view, so those
figures are estimates. The `fbc_100` column gives the grade's limits from
`signoff/fbc_100.limits.toml`, with its slack and power targets from the
specification (Speed grades).

| Target | Specification (82 MHz) | `fbc` | `fbc_eco` | `fbc_fix` | `fbc_eco_fix` | `fbc_100` | Source |
|---|---|---|---|---|---|---|---|
| Source run | | release run of 672e6f5 | release run of 672e6f5 | release run of 672e6f5 | release run of 672e6f5 | none, not yet built | `runs/signoff-release-672e6f5.txt` |
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.37 ns uncertainty, 0.98 ns between opposite edges | 12.2 ns (82 MHz), 45 to 55 % duty; +0.30 ns at least | +0.376 ns | +0.338 ns | +0.376 ns | +0.338 ns | 10.0 ns (100 MHz); +0.10 ns at least; not yet built | sign-off, `make timing-targets` and the three others |
| Hold at ss and ff, both modes, 50 ps uncertainty | +0.05 ns at least | +0.074 ns | +0.074 ns | +0.073 ns | +0.073 ns | +0.05 ns at least; not yet built | same |
| APB clock, asynchronous | 25 ns | timed in func, crossings bounded at 12.2 ns | same | same | same | 25 ns, crossings bounded at 10.0 ns; not yet built | sign-off |
| Scan shift mode, `scan_en` timed from both clocks | 40 ns | 8 chains shift through | 8 chains | 8 chains, chain 7 two flops longer | 8 chains, chain 7 two longer | 40 ns; not yet built | sign-off, `make scan-sim` and the three others |
| Port budgets (west 4.9, east 5.5, north 6.1, APB 10 ns, test pins 40 %) | locked; port skew on `clk` at ss 0.30 ns at most | met; port skew 0.105 ns | 0.104 ns | 0.105 ns | 0.104 ns | west 4.0, east 4.5, north 5.0, APB 10 ns, test pins 40 %; not yet built | sign-off, `make timing-targets` and the three others |
| `clk` insertion at the registers, ss, mean | 3.0 ns at most | 2.740 ns (2.590 to 2.857) | 2.742 ns | 2.740 ns | 2.742 ns | not yet built | `make clock-report`; sign-off `clocks` |
| `clk` insertion, max minus min | 0.50 ns at most | 0.268 ns | 0.269 ns | 0.268 ns | 0.269 ns | not yet built | same |
| Clock-path slew | 0.23 ns at every tree pin, derived in the specification | 0.211 ns (`clk`), 0.200 ns (`apb_pclk`) worst at ss, both modes | within the limit | within the limit | within the limit | not yet built | `make clock-report` and the three others |
| Outline | about 2:1 at 46% starting utilization; die 5.02 to 5.07 mm2 | core 3144.56 x 1572.16 um (2.00:1), frozen; die 5.044 mm2 | unchanged (frozen) | unchanged | unchanged | die 5.02 to 5.07 mm2, the 82 MHz outline; not yet built | `make check_floorplan`, sign-off |
| Layers | signals met1 to met4, power met4 and met5 | no signal wire above met4 | same | same; only mcon to met3 changed | same | signals to met4, power to met5; not yet built | sign-off, `flow/layer_changes.py` |
| Static IR drop | 3% per rail | within the limit | within the limit | 0.028% (0.50 mV) | within the limit | 3% per rail, with 4.88 and 3.05 mW per macro; not yet built | sign-off |
| Throughput, rate, latency | 1 pixel a cycle, 41.5 Mpixel/s, 10 cycles | 1.0 and 1.0, 74.0 Mpixel/s, 4 cycles | same | same | same | 1 pixel a cycle, 83.0 Mpixel/s, 10 cycles; not yet built | testbench workload |
| Size | about 36,000 cells (locked ceiling 72,000) | 33,445 cells, and 2,280 spare cells added by the flow | 33,461 in its own synthesis | 33,465 | 33,685 | ceiling 72,000; not yet built | sign-off |
| Spare cells | within 300 um of every register, 4 flops and 100 gates | 120 groups; worst register 6 and 102 | all free | 8 used | 8 used | not yet built | flow (`spares:` lines) |
| ECO change | at most 300 cells added or moved | | 155 added, 0 moved, 3 removed | | | | sign-off |
| Metal-only fix | no cell added, moved, resized or removed; met4, via3, met5, via4, base layers, pins, outline unchanged | | | 0 cells changed, 31 nets rerouted | 0 cells changed, 31 nets rerouted | | sign-off `frozen` |
| Routing | no overflow, no pin-access fault | 0 router violations | 0 | 0 | 0 | not yet built | sign-off, flow |
| DRC and LVS | clean | clean (SRAMs as black boxes) | clean | clean | clean | not yet built | sign-off |
| Equivalence | proved | `equiv` and `rtl` pass; the flow's job proves the placed netlist | `equiv`; the flow's two jobs prove the patched synthesis and the final netlist | `equiv` and `rtl` against the patched RTL | `equiv` | not yet built | sign-off, `make equivalence`, `make eco-equivalence` |
| Coverage | 90% lines and branches | met | met | 99.2% lines, 98.3% branches | met | not yet built | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | met | met | 29 of 30, 19 of 20 | met | not yet built | sign-off |
| Clock class power, active / self-refresh / idle | 14.0 / 8.0 / 3.0 mW at most; release 1.4: at most 0.1 mW above release 1.3 (14.43 / 9.68 / 5.08) | 14.32 / 9.61 / 5.05 mW (the first bounds missed after three attempts, the second met) | 14.33 / 9.61 / 5.05 mW (missed, met) | | | not yet built | `make power-modes`, `make eco-power-modes` |
| Power, link active | 80.0 mW at most; release 1.4: 79.42 | 78.87 mW | 78.95 mW | | | 100.0 mW at most (tt); not yet built | same |
| Power, self-refresh (8 lines) | 56.0 mW at most; release 1.4: 56.78 | 56.35 mW (missed, met) | 56.37 mW (missed, met) | | | not yet built | same |
| Power, idle | 33.0 mW at most; release 1.4: 34.41 | 34.28 mW (missed, met) | 34.28 mW (missed, met) | | | not yet built | same |

## Status

The RTL is frozen at commit a46b646 (release 1.2), and the outline as it was
frozen at 0b7e37f. In the release run of 672e6f5 (release 1.4) all four 82 MHz
revisions ended SIGNOFF PASS, with the project's checks passing or their misses
listed, and the run exited 0 after 110 minutes. All four meet their timing
targets and release 1.4's power rule, while the specification's clock-class
bounds and the self-refresh and idle totals stay missed after three attempts,
each an open row of `signoff/pending`.

The commits after 672e6f5 add a spare-cell trial of a step-sized change and a
sweep of the core reset window (review row P4), both outside the sign-off. The
100 MHz grade's change to the shared `constraints/fbc.sdc` gives synthesis and
the layout flow of both grades the duty-cycle margin on the opposite-edge paths
of `clk`. The spare cells are now 115 groups of 26 cells, six of them beside
each rate control, sized from the trial (`runs/14-spare-mix.rst`). The base and
the ECO revision were rebuilt with them, but no sign-off run of the 82 MHz
revisions is recorded after 672e6f5.

Closed are the RTL at size with its testbench, the flow to GDS and the views of
every revision, the ECO, the spare cells, the `CORE_RESET` fix (review row
H11), clock gating, the handshake resets, the clock trunk and the project's own
checks. [doc/releases.rst](doc/releases.rst) lists them with their evidence,
beside the release history and the open items in full.

Open, with the reason:

- The specification's power bounds on `fbc` and `fbc_eco`, missed after
  three attempts (`runs/10-clock-trunk.rst`), as listed in the table.
- The 100 MHz grade is not yet built. Its trial at 10.0 ns routed at
  +0.03 ns against the +0.10 ns it needs (`runs/15-grade-trial.rst`), and
  the specification plans RTL changes for the worst path classes.
- In `shift` the two clocks are timed as one and hold between them stays
  untimed, so a test program must not capture across the domains in one
  cycle (integration notes, Test).
- No step-sized change has been built from the spare cells. The trial (`make
  eco-spare-trial`) finds no spare for 14 repair buffers and 7 antenna diodes
  on the layout of release 1.4 (`runs/12-spare-trial.rst`), and fits the
  change within 187.1 um with the 26-cell groups (`runs/14-spare-mix.rst`).
  Nothing was connected, routed or timed.
- Review row P12, in part: the ECO legalizes its new cells without the tie
  cells' placement padding, which the design's own ties still rely on.
- `CORE_RESET` is stated as either value for a core reset in a window of
  about two `apb_pclk` periods while the handshakes come up. The sweep
  (`runs/13-core-reset-window.rst`) ran on the RTL alone (review row P4).
- Software cannot tell the ECO revisions from their bases by `ID` (row P10).
- The clock balance adds delay cells and never takes one out (row K2), and
  only `make clock-report` holds the junction nets' slew margin (row K14).
- Review row H1, in part: the core hears of an APB reset two or three `clk`
  edges later, and for at most three cycles a copy taken inside the reset's
  setup window can be used as taken.
- Review row H6: a core reset alone clears the port output flops
  asynchronously, so a partner that stays out of reset can see a valid or
  ready change inside its setup window.
- Review row H11 in `fbc` and `fbc_eco`: only the fix revisions report a core reset.
- The four new reset steps follow four of the twelve bench runs, the command's limit.
- The `rtl` check leaves 193 to 202 compare points of `fbc`, `fbc_eco` and
  `fbc_fix` to 20,000 random cycles (`runs/05-register-comparison.rst`).
- Two mutants survive in both revisions (111 and 12).
- The encoder unit bench (`tests/unit/enc`) fails on `eco_noise` and
  `table_switch`, kept as listed misses.
- The first frame after reset or after `DEC_EN` rises can pause in line 0
  with a slow frame memory (specification, Frame-memory latency and rate).
- The gating comparison is a two-state simulation, not a formal proof.
- Paths through the SRAMs and the power use the macros' typical-only views
  and are estimates. The static IR drop assumes the chip feeds every met5
  strap of the block.

## Building and testing

The test command is `make ci`. It runs the model's tests, the sign-off
command's function checks (lock, design, bench, coverage, mutants), synthesis
and placement with the floorplan and scan check, the equivalence of the placed
netlist with the RTL, and the early sign-off on the placed DEF. `.ci/run`
installs what it needs and calls it.

`make signoff` rebuilds the four 82 MHz revisions from a clean checkout to GDS
and the hand-off views, and runs the whole sign-off of each with the project's
own checks: the four-state simulation after reset, the enable rule at every
clock gate (`make gate-rule`), the comparison of every bench run with release
1.1 (`make gating-trace`), scan shift through every chain, the clock-tree
report with the insertion targets, the floorplan check, the ECO's frozen-layout
check, flag proof and equivalence (`make eco-flag-proof`, `make
eco-equivalence`), and the check of each revision's handed-off constraints
(`make handoff-check`, `make eco-handoff-check`). The fix revisions are signed
off by `make fix-signoff` and `make eco-fix-signoff`. Last come the release's
targets: `make power-modes` and `make eco-power-modes` on the power of each
mode, and `make timing-targets` and `make eco-timing-targets` on the slack and
port skew of all four revisions. Every step runs even where an earlier one
failed. A missed target that a row of `signoff/pending` lists under its key is
printed as open, and a listed target that is met fails as a stale row. `make
signoff SIGNOFF_FLAGS=--release` applies the release bars. The block is one
flat level, so there is no flat timing across levels to run.

Outside `make signoff`, `make eco-spare-trial` tries the step ECO's cells
against the base's spare cells, and `make fix-reset-window` and `make
eco-fix-reset-window` sweep a core reset across the handshakes' coming up after
an APB reset on the fix revisions' RTL.

Each revision rebuilds on its own: `make views` builds the base revision's
views in `build/final` (`fbc.gds`, `fbc.lef`, `fbc_{slow,typical,fast}.lib` and
`.spef`, `fbc.v`, `fbc_power.v`, the SDC of each mode), `make eco-views` the
ECO revision's in `build/eco/final`, and `make fix-views` and `make
eco-fix-views` the fix revisions' in `build/fix/final` and
`build/eco_fix/final`. The table's figures come from commit 672e6f5 (release
1.4), and earlier releases rebuild from their own commits
([doc/releases.rst](doc/releases.rst)).

Required tools: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Yosys, Verilator, Z3,
SBY, Python 3.11 with pytest, and the sky130A kit with sky130_fd_sc_hd and the
sky130 SRAM macros under `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `files.f` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, its tests and the vector generators |
| `tests/` | vectors (`cases/`, rule-coded `cases_eco/`), SRAM simulation models, unit benches, four-state bench |
| `constraints/` | SDC by mode and grade (`fbc_func.sdc`, `fbc_shift.sdc`, `fbc_100_func.sdc`, `fbc_100_shift.sdc`, shared `fbc.sdc`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, extraction and view scripts |
| `checks/` | scan shift simulation, clock-tree report, frozen-layout comparison, hand-off constraint check, port arcs, power by mode against its target, comparison with release 1.1 and its expected differences, the clock-gate enable rule |
| `signoff/` | sign-off configurations of the four revisions and the 100 MHz grade, locked limits, pending items and the project's open target rows |
| `tools/` | everything that names the implementation tools |
| `doc/` | specification, interface, design review, verification, integration notes and release history |
| `eco/` | the ECO's and the fix's RTL and bench patches, their make rules and the flag proof |
| `designs/` | the other revisions' and the grade's design descriptions for the sign-off (the base's is `design.json`) |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
