# Lucknow-FBC

Lucknow-FBC is the panel-self-refresh frame-buffer compression codec of an
automotive display timing controller. Each of the chip's two instances codes
one 960x720 half of the cluster display into the frame memory at 8 bits per
pixel while the host link is active, and refreshes the panel half from that
compressed copy while the link sleeps. Encoder and decoder run at once, one
pixel per cycle each. The block is one flat level, `fbc`, in sky130hd at
82 MHz, with about 33,400 standard cells and eight SRAM macros.

Two revisions are handed off. The base revision (`fbc`) is the design as
frozen. The ECO revision (`fbc_eco`) adds one function: when a slice's
rate-buffer fullness passes seven eighths, the next group's quantization step
rises one above the range table's. It is a patch (`eco/`) and a script on the
base's routed database (`flow/eco.tcl`), with 129 cells added and none moved.

![Routed layout](runs/layout.png)

The routed base block (3164.7 x 1593.9 um die): rate buffers in the north
row, line buffers in the south row, encoder west and decoder east. The
picture is made by `make picture` from the final DEF.

## Targets and results

Each figure names its source. "Sign-off" means the whole sign-off of that
revision on a clean checkout, with the figures recorded in
`runs/signoff.csv`: the base revision at commit 9355ebe
(`runs/signoff-9355ebe.txt`, `runs/06-rebuilt-base.rst`), the ECO revision at
commit 6239bf7 (`runs/signoff-eco-6239bf7.txt`, `runs/eco.rst`). Paths that
touch the SRAMs use their typical-only view with a 10% derate, so those
figures are estimates.

| Target | Specification | Base (`fbc`) | ECO (`fbc_eco`) | Source |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.37 ns uncertainty | 12.2 ns (82 MHz) | +0.311 ns | +0.309 ns | sign-off |
| Hold at ss and ff, both modes, 50 ps uncertainty | met | +0.057 ns (shift, ff); func +0.094 ns (ff) | +0.057 ns (shift, ff) | sign-off |
| APB clock, asynchronous | 25 ns | timed in func, crossings bounded at 12.2 ns | same | sign-off |
| Scan shift mode | 40 ns | 8 chains shift through | 8 chains shift through (chains 1 and 6 one flop longer) | sign-off, `make scan-sim`, `make eco-scan-sim` |
| Port budgets (west 4.9, east 5.5, north 6.1, APB 10 ns) | locked | met; port skew 0.192 ns on `clk` at ss | met | sign-off |
| Outline | about 2:1 at 46% starting utilization; die 5.02 to 5.07 mm2 | core 3144.56 x 1572.16 um (2.00:1), 46.0% at the floorplan; die 5.044 mm2 | unchanged (frozen) | `make check_floorplan`, sign-off |
| Layers | signals met1 to met4, power met4 and met5 | no signal wire above met4 | same | sign-off |
| Static IR drop | 3% per rail | 0.040% (0.718 mV) | 0.040% (0.718 mV) | sign-off |
| Throughput, each direction | 1 pixel a cycle | 1.0 encode, 1.0 decode | 1.0, 1.0 | testbench workload |
| Sustained rate | 41.5 Mpixel/s | 74.0 Mpixel/s | 74.0 Mpixel/s | testbench workload |
| Scanout latency | at most 10 cycles | 4 cycles | 4 cycles | testbench workload |
| Size | about 36,000 cells (locked ceiling 72,000) | 33,427 cells | 33,784 cells in its own synthesis; 129 cells added to the layout | sign-off |
| ECO change | at most 300 cells added or moved | | 129 added, 0 moved, 0 removed | sign-off |
| Frozen in the ECO | macros, clock tree, grid, pins, outline | | 0 changes; macros and special nets equal | sign-off, `make eco-frozen` |
| Routing | no overflow, no pin-access fault | 0 router violations, no edge over its real capacity (60 over the adjusted capacity, all with free tracks) | 0 router violations, no edge over its real capacity | sign-off, flow |
| DRC and LVS | clean | clean (SRAMs as black boxes) | clean | sign-off |
| Equivalence | proved | `equiv` and `rtl` pass; the flow's job proves the placed netlist | `equiv` and `rtl` pass; the flow's job proves the ECO netlist (16 s) | sign-off, `make equivalence`, `make eco-equivalence` |
| Coverage | 90% lines and branches | 98.6% lines, 97.8% branches | 98.6%, 97.8% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| Power | | 98.4 mW at tt_025C_1v80, whole workload run (estimate); by mode in `doc/integration.rst` | 98.4 mW (estimate) | sign-off, `make power-modes` |

## Status

The RTL is frozen at commit 8092d68, and the outline as it was frozen at
0b7e37f. Release 1.0.1 (below) passed the sign-off of both revisions with
the release bars, with the project's own checks and the check of the
handed-off constraints. Both revisions also pass the whole sign-off on a clean checkout
with their figures recorded: the base
at 9355ebe (`SIGNOFF PASS fbc: 29 passed`), the ECO revision at 6239bf7
(`SIGNOFF PASS fbc_eco: 30 passed`). The project's own checks pass on both:
four-state simulation after reset (12,598 pixels out), scan shift through
all eight chains, the clock-tree report at each corner, the floorplan and scan
check with utilization and outline (base), and the comparison of the ECO's
macros and special nets with the base's (ECO).

Closed:

- specification, interface, review table (R1 to R18, S1 to S5), reference
  model with its tests, and the vectors of every case, with rule-coded
  vectors for the ECO revision;
- full RTL at size, with its twelve-run testbench passing in Verilator for
  both revisions;
- the frame-buffer rule of R13: with nothing displayed the encoder
  alternates buffers, and a start whose buffer is busy is skipped with
  `FRAME_SKIP`, so frames back to back from reset are shown;
- the register-level comparison (`rtl`) passes on both revisions; it
  proves every register of the decoder's group FIFO, while which registers
  of the parser and the rate controls it proves depends on the speed and
  load of the machine, and the others fall back to its random cycles, which its note
  counts (`runs/05-register-comparison.rst`);
- hand-off constraints that load on their own: each mode's SDC is written
  from the final database, and `make handoff-check` times it outside the
  project with only the handed-off netlist, Liberty and SPEF, within 3 ps of
  the sign-off at every mode and corner (seen to fail on release 1.0's SDC);
- clock insertion delay, port arcs and power in each operating mode for chip
  integration (`doc/integration.rst`);
- the decoder's frame-memory latency and rate limits are derived in the
  specification, and the noise_step0 run decodes at the limit with no pause
  inside a line;
- the ECO: each reused net proved equal by a solver, a registered
  seven-eighths flag in each rate control, proved by k-induction equal to
  the first patch's compare (`make eco-flag-proof`, seen to fail on a flag
  one count off and on a time-out), new flops on existing clock leaves and
  scan chains, and all timing and electrical limits met;
- constraints by mode, synthesis, floorplan, power grid, scan (eight chains),
  clock tree, routing, GDS and the hand-off views of both revisions (LEF,
  Liberty at three corners, SPEF at three corners, netlist with and without
  supply pins, SDC of each mode);
- the project's own checks: four-state simulation after reset, scan shift
  through every chain (seen to fail on a cut chain and on swapped outputs),
  clock-tree report at each corner, floorplan and scan check (seen to fail on
  a flipped macro and a misplaced pin), and the ECO's frozen-layout check
  (seen to fail on a moved macro).

Open, with the reason:

- Review row R16: after a core reset during self-refresh, software cannot
  read which buffer holds the newest frame. Until a register shows it,
  software recovers by having the link send one frame.
- The `rtl` check proves a compare point only where its solver pass ends
  within the check's time. On a slower or busier machine, parser registers
  (`carried`, `param`, `x_field`, `group_bits_sum`), both rate controls'
  `margin_q` and some encoder and unpacker registers rest on its 64 random
  runs of 20,000 cycles, which found no difference.
- Seven reads past the end of an array in the decoder (four in the parser,
  one each in the group FIFO and the reconstruction, listed in
  `runs/05-register-comparison.rst`) put an X into the next state from states
  that reset never reaches. They are not the cause of the points above. The
  planned RTL fix bounds each index (`next_comp` below 3, `largest` at most
  5, the FIFO's `head` below 6, `feed_phase` below 3) at the next RTL change;
  the RTL stays frozen in this release.
- Two mutants survive in both revisions. The decoder rate buffer's write
  select stuck on (`fbc_sram_256x32.sv`, line 18) rewrites, on idle cycles, a
  word that is free or already read, and a probe over all twelve runs saw no
  read of a changed word. The core-side handshake synchronizer's first stage
  without reset (`fbc_reset_sync.sv`, line 12) is released one `clk` cycle
  before the core logic, when no event can be raised; it would show only with
  the core clock stopped across the release.
- With the core clock stopped while its reset is released, the APB side
  takes a `COMMIT` that the core still holds in reset. The interface notes
  do not cover a stopped core clock.
- The encoder unit bench (`tests/unit/enc`) fails on two cases, kept as
  listed misses: `eco_noise`, whose vectors are coded with the ECO's rule,
  and `table_switch`, which needs a table committed between its two frames,
  as only the top-level bench does.
- The constraints set no clock-path slew limit, so the clock report checks
  none. On the handed-off parasitics of release 1.0.1 the tree's slew
  reaches 0.457 ns at a buffer input at the slow corner, and 0.203 ns at a
  register's clock pin, with 39 registers above the tree's 0.2 ns aim. In the
  ECO revision the two new flops see 0.197 and 0.191 ns, and its registers
  reach 0.220 ns (`u_enc.step_queue`). Release 1.0 quoted higher figures,
  taken on the platform's nominal extraction.
- The first frame after reset or after `DEC_EN` rises has no bound on how
  soon its line-0 strobe may come, so with a slow frame memory its line 0
  can pause (specification, Frame-memory latency and rate).
- The ECO script proves its reused nets with Z3, which must be on the path.
- Paths through the SRAMs and the power use the macros' typical-only views
  and are estimates. The static IR drop assumes the chip feeds every met5
  strap of the block.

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
RTL and flow kept on this machine, and its figures equal those in the table
above. The power of each mode was measured on the same layouts at
c42c156 (`make power-modes`, `make eco-power-modes`). Later commits change
only the README, the integration notes and the run records.

## Release 1.0

Release 1.0 is commit e999ffc. On one clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both revisions to GDS and their hand-off
views in 45 minutes on this machine (a repeat on a slower machine took 1 h 42
min, so the time depends on the machine), ran the whole sign-off of each with the release bars,
and the project's own checks; both ended SIGNOFF PASS (`fbc`: 30 passed,
`fbc_eco`: 31 passed), with `signoff/pending` empty
(`runs/signoff-release-e999ffc.txt`). Its figures equal those recorded in
`runs/signoff.csv` from the runs of 9355ebe (base) and 6239bf7 (ECO), which
the table above carried. Its excerpt leaves out the command's `note:` lines;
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
checks: the four-state simulation after reset, the scan shift simulation
through every chain, the clock-tree report at each corner, the floorplan
check (base), the equivalence job, the frozen-layout check and the
k-induction proof of the seven-eighths flag (`make eco-flag-proof`, ECO), and
for each revision the check of the handed-off constraints (`make
handoff-check`, `make eco-handoff-check`). Its time depends on the machine.
`make power-modes` and `make eco-power-modes` measure the power of each
operating mode with the sign-off command's power check on the final layouts.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars. The block is
one flat level with no hardened partition, so there is no flat timing across
levels to run.

Each revision rebuilds on its own: `make views` builds the base revision's
views in `build/final` (`fbc.gds`, `fbc.lef`, `fbc_{slow,typical,fast}.lib`
and `.spef`, `fbc.v`, `fbc_power.v`, the SDC of each mode), and `make
eco-views` builds the ECO revision's in `build/eco/final` from the base's
final database.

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
| `checks/` | scan shift simulation, clock-tree report, frozen-layout comparison, hand-off constraint check, port arcs, power by mode |
| `signoff/` | sign-off configurations of both revisions, locked limits, pending items |
| `tools/` | everything that names the implementation tools |
| `doc/` | specification, interface, design review, verification and integration notes |
| `eco/` | the ECO revision's RTL and bench patches, its make rules and the flag proof |
| `designs/` | the ECO revision's design description for the sign-off (the base's is `design.json`) |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
