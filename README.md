# Lucknow-FBC

Lucknow-FBC is the panel-self-refresh frame-buffer compression codec of an
automotive display timing controller. Each of the chip's two instances codes
one 960x720 half of the cluster display into the frame memory at 8 bits per
pixel while the host link is active, and refreshes the panel half from that
compressed copy while the link sleeps. Encoder and decoder run at once, one
pixel per cycle each. The block is one flat level in sky130hd, with about
35,000 standard cells and eight SRAM macros. It is built in two speed grades
from the same RTL: `fbc` at 82 MHz for the 60 Hz display, and `fbc_100` at
100 MHz for the panel maker's 120 Hz variant (specification, Speed grades).

Four revisions are handed off at 82 MHz. The base revision (`fbc`) is the
design as frozen, with spare cells. The ECO revision (`fbc_eco`) adds one
function: when a slice's rate-buffer fullness passes seven eighths, the next
group's quantization step rises one above the range table's. It is a patch
(`eco/`) and a script on the base's routed database (`flow/eco.tcl`). The fix
revisions (`fbc_fix` on the base, `fbc_eco_fix` on the ECO revision) add the
`STATUS.CORE_RESET` bit (review row H11) from spare cells alone
(`eco/core_reset.patch`, `flow/metal_fix.tcl`). `ID` reads 0x46424301 in
`fbc` and `fbc_100`, 0x46424302 in `fbc_eco`, and 0x46424311 and 0x46424312
in the fix revisions. The 100 MHz grade exists as the base revision only.

![Routed layout](runs/layout.png)

The routed base block at 82 MHz (3164.8 x 1593.9 um die, `make picture`), with
the rate buffers north, the line buffers south, the encoder west and the
decoder east.

## Targets and results

The figures of `fbc`, `fbc_fix` and `fbc_100` come from one run of `make
signoff SIGNOFF_FLAGS=--record` on the RTL freeze e9b008e with the flow of
f47d5d4 (run record 22, `runs/signoff-e9b008e.txt`). The run rebuilt all
five revisions from the committed files and made the whole sign-off of each
with the project's checks and targets; the spare trial's a2111oi row and
matching (9bf200b) came after its trial step, which was run again on the
same layouts. The figures of `fbc_eco` and `fbc_eco_fix` come from the ECO
placement of commit 7e83edf on the same base (run record 23,
`runs/signoff-eco-7e83edf.txt`): both were laid out again and given their
whole sign-off with `--record`, the project's level checks, the spare
trial, the power of each mode and the timing targets. No input of the other
three revisions changed. A clean clone of 234ecc1 gave `fbc` SIGNOFF PASS
under `--release` with every recorded figure matched
(`runs/release-234ecc1-fbc.txt`); that run was stopped after `fbc`'s
sign-off to make run record 23. The clock
figures come from `make clock-report` and the power of each mode from the
sign-off command's power check on the bench's `active`, `selfrefresh` and
`idle` windows (`make power-modes`). The run was stopped before the idle
window of `fbc_100` ended; that window was measured after it on the same
layout (`make g100-power-idle` at 2396559, whose changes after f47d5d4
touch no input of the power check), and so was the grade's port-group
timing (`make g100-port-groups`). Paths that touch the SRAMs, and all
power figures, use their typical-only view, so those figures are estimates.
Release 1.4's figures are in [doc/releases.rst](doc/releases.rst).

| Target | Specification | `fbc` | `fbc_eco` | `fbc_fix` | `fbc_eco_fix` | `fbc_100` | Source |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | OPEN, 25 passed; bench, gatesim, coverage and mutants open on run `reset_apb` seed 9 (listed, T1) | first row |
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.37 ns uncertainty, duty 45 to 55 % | 12.2 ns, +0.30 ns at least; `fbc_100` 10.0 ns, +0.10 ns | +0.462 ns | +0.462 ns | +0.462 ns | +0.462 ns | +0.350 ns | sign-off, `make timing-targets` |
| Hold at ss and ff, both modes, 50 ps uncertainty | +0.05 ns at least | +0.072 ns | +0.072 ns | +0.072 ns | +0.072 ns | +0.070 ns | same |
| Port budgets (82 MHz: west 4.9, east 5.5, north 6.1 ns; 100 MHz: 4.0, 4.5, 5.0 ns; APB 10 ns; test pins 40 %) | locked; port skew on `clk` 0.30 ns at most | met; 0.112 ns | met; 0.111 ns | met; 0.112 ns | met; 0.111 ns | met; 0.117 ns | sign-off, `make timing-targets` |
| APB clock, asynchronous; shift | 25 ns; 40 ns | crossings bounded at 12.2 ns; 8 chains shift | the same | the same | the same | crossings bounded at 10.0 ns; 8 chains shift | sign-off, `make scan-sim` |
| `clk` insertion at the registers, ss: mean, max minus min | 3.0 ns, 0.50 ns at most | 2.816 ns, 0.251 ns | 2.817 ns, 0.250 ns | 2.816 ns, 0.251 ns | 2.817 ns, 0.249 ns | 2.816 ns, 0.274 ns | `make clock-report` |
| Clock-path slew at every tree pin | 0.23 ns | 0.226 ns | 0.226 ns | 0.226 ns | 0.226 ns | 0.218 ns | same |
| Outline | about 2:1 at 46% starting utilization; die 5.02 to 5.07 mm2 | core 3144.56 x 1572.16 um, frozen; 49.10 % placed; die 5.044 mm2 | unchanged | unchanged | unchanged | the same outline; 49.79 % placed | `make check_floorplan`, sign-off |
| Static IR drop | 3% per rail (100 MHz: 4.88 and 3.05 mW a macro) | within the limit | within the limit | within the limit | within the limit | within the limit | sign-off `ir` |
| Routing, DRC and LVS | no overflow, no pin-access fault; clean | clean (SRAMs as black boxes) | clean | clean | clean | clean | sign-off |
| Throughput, rate, latency | 1 pixel a cycle; 41.5 (100 MHz: 83.0) Mpixel/s; 10 cycles | 1.0 and 1.0, 74.01 Mpixel/s, 4 cycles | the same | the same | the same | 1.0 and 1.0, 90.29 Mpixel/s, 4 cycles | testbench workload |
| Size | about 36,000 cells (locked ceiling 72,000) | 34,976 cells, and 2,886 spare cells | 35,390 cells | 35,232 cells | 35,251 cells | 37,117 cells, and 2,964 spare cells | sign-off, flow |
| Spare cells | within 300 um of every register: 4 flops, 100 gates | 111 groups of 26; worst register 5 flops, 115 gates, 5 diodes | trial: the change's 199 cells as 272 spares within 300 um (worst buffer 177.4 um, worst logic cell 271.1 um) | 9 spare cells, 2 spare buffers that branch base nets with met4 wires, 1 as repeater | the same | 114 groups; worst register 5 flops, 115 gates | flow, `make eco-spare-trial` |
| ECO change | at most 300 cells added or moved | | 196 changed (199 added, 0 moved, 37 removed in the flow's count) | | | | sign-off `goals` |
| Metal-only fix | no cell changed; met4 and above, pins, outline unchanged | | | 0 cells changed; met1 to met3 on 33 nets | 0 cells changed; met1 to met3 on 33 nets | | `flow/layer_changes.py`, sign-off `frozen` |
| Equivalence, coverage, mutants | proved; 90% lines and branches; 26 of 30, 14 of 20 | `equiv`, `rtl`; 99.09 / 98.32 %; 29 of 30, 19 of 20 | `equiv`, `rtl`; two equivalence jobs, flag proof, frozen layout | `equiv`, `rtl`, frozen layout | `equiv`, `rtl`, frozen layout | `equiv`, `rtl`; coverage and mutants not run (listed) | sign-off |
| Power with the link active (tt) | 80.0 mW; release 1.4 plus 1.0 mW (79.87); `fbc_100` 100.0 mW | 81.55 mW (missed, listed) | 81.60 mW (missed, listed) | | | 101.73 mW (missed, listed) | `make power-modes` |
| Power, self-refresh and idle | 56.0 and 33.0 mW; release 1.4 plus 1.0 mW (57.35, 35.28) | 57.91 mW (missed, listed), 34.82 mW (bound missed, rule met) | 57.92 mW, 34.82 mW (the same) | | | 72.04 mW, 42.36 mW (stated) | same |
| Clock class power, active / self-refresh / idle | 14.0 / 8.0 / 3.0 mW; release 1.4 plus 1.0 mW (15.32 / 10.61 / 6.05) | 15.80 / 10.55 / 5.60 mW (bounds missed, listed; self-refresh and idle rise met) | 15.81 / 10.56 / 5.61 mW (the same) | | | 19.33 / 12.71 / 6.79 mW (stated) | same |

## Status

The design is not signed off. No one `make signoff` run has yet given
SIGNOFF PASS at every level with all of the project's scripts passing: in
the run of run record 22 the four 82 MHz revisions ended SIGNOFF PASS, but
`fbc_100` ended SIGNOFF OPEN, the power scripts ended OPEN on their listed
misses, and the make ended failed on a stale row of the power step and on
the spare trial, both mended after the run (2396559 and 9bf200b). In
`fbc_100` every layout check passed, DRC included; only the listed run
`reset_apb` seed 9 (review row T1) and the checks that need every run to
pass stay open. The ECO revisions of the new ECO placement (7e83edf) were
signed off on their own (run record 23), not in one run with the others,
and both ended SIGNOFF PASS with their project checks passing and their
power misses listed.

The RTL is frozen for release 1.5 at commit e9b008e (specification, Speed
grades), and the outline as it was frozen at 0b7e37f. Release 1.4 is commit
672e6f5; it rebuilds from its own checkout with `make signoff`. Release 1.5
is not yet made. Its release run, `make signoff SIGNOFF_FLAGS=--release` on
one clean checkout beside the locked files, was started on 234ecc1 and
stopped after the sign-off of `fbc`, which passed the release bars with
every recorded figure matched (`runs/release-234ecc1-fbc.txt`). The other
four revisions have not been signed off under `--release`, and `fbc_100`
and the power steps cannot pass it while their misses stand.

Closed in this release's work, each with its record: the plan of the 100 MHz
grade and its review (rows V1 to V10, T1), the RTL restructured for 10.0 ns
(`runs/15-grade-trial.rst`), the grade as a parameter of the flow and the
sign-off (`make GRADE=100 ...`, `make g100-...`), the spare mix sized so that
a step-sized change with its repair buffers and diodes fits within 300 um
(`runs/14-spare-mix.rst`, `make eco-spare-trial`), `ID` per revision (row
P10, `runs/16-eco-id.rst`), the ECO revision on the new freeze
(`runs/17-eco-on-new-freeze.rst`), the RTL checks of the freeze
(`runs/18-freeze-verification.rst`), the gating comparison against the same
RTL with its gates open (`runs/19-gating-open-reference.rst`), the power
study (`runs/20-power-and-freeze.rst`), `FRAME_HEIGHT`'s check of all 32
written bits and the frame after a one-line frame
(`runs/21-frame-height-and-one-line-frame.rst`), and
(`runs/22-rate-buffer-accounting.rst`) the rate buffers' accounting when a
slice line ends before its slot's padding is read, the bench back at twelve
runs, ECO-row pieces on the site grid (the `nwell.2a` faults of `fbc_100`
are gone), the metal fix's branch buffers for base nets with met4 wires,
the spare trial's maximum matching, and the self-refresh clock class back
under its rise bound. The ECO's new cells are drawn to the drivers of
their inputs as well as to their loads, which cuts its change from 271 to
196 cells and its worst spare buffer in the trial from 296.4 to 177.4 um
(`runs/23-eco-placement.rst`). The register-file unit bench
(`tests/unit/top`) is brought to the current interface and passes on its
eight seeds (verification notes, Unit benches). Earlier closed items and
the release history are in [doc/releases.rst](doc/releases.rst).

Open, with the reason:

- Power. The 82 MHz grade takes 81.55 mW with the link active, 2.68 mW
  over release 1.4 against the 1.0 mW that release 1.5 allows, and
  `fbc_100` takes 101.73 mW against 100.0 mW. Three attempts at each
  grade missed (`runs/20-power-and-freeze.rst`); the rise follows the
  restructuring's 316 added flops and a larger clock tree. The self-refresh
  clock class is under its rise bound at 10.55 mW against 10.61 mW, by a
  margin within the spread between builds of the same clock flow. The
  specification's clock-class bounds and the self-refresh and idle totals
  stay missed from release 1.4 (`runs/10-clock-trunk.rst`). Each miss is a
  row of `signoff/pending`.
- `fbc_100`: bench run `reset_apb` seed 9 fails at 10.0 ns, where an APB
  reset falls exactly on the `apb_pclk` edge at which `apb_pready` answers,
  and the locked crossing bound less the locked APB output budget leaves no
  time for a gate from `apb_presetn` (review row T1). Coverage and mutants of
  `fbc_100` cannot run while one run fails; the same RTL passes both at
  12.2 ns.
- North inputs of `fbc_100` would miss the 82 MHz chip's absolute 6.1 ns by
  0.27 ns; the grade's own 5.0 ns budget is met with 0.830 ns (row V5,
  integration notes, `make g100-port-groups` on the layout of run record
  22).
- The metal fix's router may still change a base net's met4 when it joins a
  branch buffer's input to it; only the layer comparison stops such a
  layout. It mends antennas with jumpers alone, so an antenna on a long met3
  run would stop it (specification, Antennas in a metal-only fix).
- An event pulsed in the two or three `clk` edges before `apb_presetn`
  falls is sent to the APB side as that side goes into reset, and is lost,
  where the specification (Configuration transfer) says that events that
  meet an APB reset are sent once the handshake is up again. The register
  file bench accepts either outcome (verification notes, Unit benches).
- In `shift` the two clocks are timed as one and hold between them stays
  untimed (integration notes, Test).
- No step-sized change has been built from the spare cells; the trial fits
  it but nothing is connected, routed or timed.
- Review rows H1 (in part), H6, K2 and K14, H11 in `fbc` and `fbc_eco`, and
  the `CORE_RESET` window of row P4, as in release 1.4.
- The `rtl` check leaves some compare points to random cycles
  (`runs/05-register-comparison.rst`).
- Mutant survivors: one of 30 and one of 20 in each revision (a rate
  buffer's write enable held on, and the write unit's last-header flag
  inverted) survive the locked bench, which the sign-off's mutant check
  runs. Each now fails a unit bench: the encoder bench on the header flag
  and the decoder path bench, through a monitor of the rate buffers' write
  ports, on the write enable (verification notes, survivors).
- Unit benches: the encoder bench fails `eco_noise` and `table_switch`,
  kept as listed misses.
- The first frame after reset or after `DEC_EN` rises can pause in line 0
  with a slow frame memory (specification, Frame-memory latency and rate).
  A frame memory so slow that a frame's last padding beats return after the
  next line-0 strobe blanks the next frame with `REALIGN` (specification,
  Scanout).
- The gating comparison is a two-state simulation, not a formal proof, and
  30 of the 51 gates stay closed in its reference.
- Paths through the SRAMs and the power use the macros' typical-only views
  and are estimates. The static IR drop assumes the chip feeds every met5
  strap of the block.

## Building and testing

The test command is `make ci`. It runs the model's tests, the sign-off
command's function checks (lock, design, bench, coverage, mutants),
synthesis and placement of both grades with the floorplan and scan check, the
equivalence of each placed netlist with the RTL, and the early sign-off of
each placed DEF. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds the four 82 MHz revisions and the 100 MHz grade from
a clean checkout to GDS and the hand-off views, and runs the whole sign-off of
each, one at a time, with the project's own checks: the four-state simulation
after reset, the enable rule at every clock gate (`make gate-rule`), the
comparison of every bench run with the same RTL with its gates open (`make
gating-trace`), scan shift through every chain, the clock-tree report with the
insertion targets, the floorplan check, the ECO's frozen-layout check, flag
proof, equivalence and spare trial, the check of each revision's handed-off
constraints, and last the power of each mode and the slack and port skew of
every revision against its targets. Every step runs even where an earlier one
failed. A missed target that a row of `signoff/pending` lists is printed as
open, and a listed target that is met fails as a stale row. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. `make GRADE=100 TARGET`
(or `make g100-TARGET`) builds and checks the 100 MHz grade in `build/g100`.

Each revision rebuilds on its own: `make views` builds the base revision's
views in `build/final` (`fbc.gds`, `fbc.lef`, `fbc_{slow,typical,fast}.lib`
and `.spef`, `fbc.v`, `fbc_power.v`, the SDC of each mode), `make eco-views`,
`make fix-views` and `make eco-fix-views` the other 82 MHz revisions' in
`build/eco/final`, `build/fix/final` and `build/eco_fix/final`, and `make
g100-views` the 100 MHz grade's in `build/g100/final`. Outside `make
signoff`, `make fix-reset-window` and `make eco-fix-reset-window` sweep a core
reset across the handshakes' coming up on the fix revisions' RTL, and `make
port-groups` times each port group on the final layout.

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
| `checks/` | scan shift simulation, clock-tree report, frozen-layout comparison, hand-off constraint check, port groups, power by mode, the gating comparison, the clock-gate enable rule, the spare trial |
| `signoff/` | sign-off configurations of the four revisions and the 100 MHz grade, locked limits, and the open rows |
| `tools/` | everything that names the implementation tools |
| `doc/` | specification, interface, design review, verification, integration notes and release history |
| `eco/` | the ECO's and the fix's RTL and bench patches, their make rules and the flag proof |
