# Lucknow-FBC

Lucknow-FBC is the panel-self-refresh frame-buffer compression codec of an
automotive display timing controller. Each of the chip's two instances codes
one 960x720 half of the cluster display into the frame memory at 8 bits per
pixel while the host link is active, and refreshes the panel half from that
compressed copy while the link sleeps. Encoder and decoder run at once, one
pixel per cycle each. The block is one flat level, `fbc`, in sky130hd at
82 MHz, with about 33,400 standard cells and eight SRAM macros.

![Routed layout](runs/layout.png)

The routed block (3164.7 x 1593.9 um die): rate buffers in the north row,
line buffers in the south row, encoder west and decoder east. The picture is
made by `make picture` from the final DEF.

## Targets and results

The base revision's figures come from the whole sign-off of commit 9355ebe,
run on a clean checkout (`signoff run signoff/fbc.toml --record`, recorded in
`runs/signoff.csv`, excerpt in `runs/signoff-9355ebe.txt`, record in
`runs/06-rebuilt-base.rst`) unless the row names another source. Paths that
touch the SRAMs use their typical-only view with a 10% derate, so those
figures are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.37 ns uncertainty | 12.2 ns (82 MHz) | +0.311 ns slack | sign-off |
| Hold at ss and ff, 50 ps uncertainty | met | func +0.391 ns (ss), +0.094 ns (ff); shift +0.343 ns (ss), +0.057 ns (ff) | sign-off |
| APB clock, asynchronous | 25 ns | timed in func, crossings bounded at 12.2 ns | sign-off |
| Scan shift mode | 40 ns | 8 chains shift through | sign-off, `make scan-sim` |
| Port budgets (west 4.9, east 5.5, north 6.1, APB 10 ns) | locked | met; port skew 0.192 ns on `clk` at ss | sign-off |
| Outline | about 2:1 at 46% starting utilization; die 5.02 to 5.07 mm2 | core 3144.56 x 1572.16 um (2.00:1), 46.0% at the floorplan; die 5.044 mm2 | `make check_floorplan`, sign-off |
| Layers | signals met1 to met4, power met4 and met5 | no signal wire above met4 | sign-off |
| Static IR drop | 3% per rail | 0.040% (0.718 mV), block fed over its met5 straps | sign-off |
| Throughput, each direction | 1 pixel a cycle | 1.0 encode, 1.0 decode | testbench workload |
| Sustained rate | 41.5 Mpixel/s | 74.0 Mpixel/s | testbench workload |
| Scanout latency | at most 10 cycles | 4 cycles | testbench workload |
| Size | about 36,000 cells (locked ceiling 72,000) | 33,427 cells | sign-off |
| Routing | no overflow, no pin-access fault | 0 router violations, 0 antenna faults, no edge over its real capacity (60 edges over the adjusted capacity, all with free tracks) | sign-off, flow |
| DRC and LVS | clean | clean (SRAMs as black boxes) | sign-off |
| Coverage | 90% lines and branches | 98.6% lines, 97.8% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off |
| Power | | 98.4 mW at tt_025C_1v80, workload activity (estimate) | sign-off |

## Status

The RTL is frozen at commit 8092d68, and the outline as it was frozen at
0b7e37f. The base revision at commit 9355ebe, rebuilt from a clean checkout,
ends `SIGNOFF PASS fbc: 29 passed`, and the project's own checks pass on it:
four-state simulation after reset (12,598 pixels out), scan shift through all
eight chains, the clock-tree report at each corner, and the floorplan and
scan check with utilization and outline.

Closed:

- specification, interface, review table (R1 to R18, S1 to S5), reference
  model with its tests, and the vectors of every case;
- full RTL at size, with its twelve-run testbench passing in Verilator;
- the frame-buffer rule of R13: with nothing displayed the encoder
  alternates buffers, and a start whose buffer is busy is skipped with
  `FRAME_SKIP`, so frames back to back from reset are shown;
- the register-level comparison proves every register of the decoder's
  parser, group FIFO and rate control (`runs/05-register-comparison.rst`);
  the `[[retimed]]` entry is gone;
- the decoder's frame-memory latency and rate limits are derived in the
  specification, and the noise_step0 run decodes at the limit with no pause
  inside a line;
- constraints by mode, synthesis, floorplan, power grid, scan (eight chains),
  clock tree, routing, GDS and the hand-off views (LEF, Liberty at three
  corners, SPEF, netlist, SDC);
- the project's own checks: four-state simulation after reset, scan shift
  through every chain (seen to fail on a cut chain and on swapped outputs),
  clock-tree report at each corner, floorplan and scan check (seen to fail on
  a flipped macro and a misplaced pin).

Open, with the reason:

- The functional ECO (seven-eighths step increment) is not signed off yet.
  Its bench, coverage and mutants pass on the patched RTL (twelve runs, the
  rule seen changing steps in both encoder and decoder); the script on the
  routed database is being mended (`runs/eco.rst`, `signoff/pending`).
- Review row R16: after a core reset during self-refresh, software cannot
  read which buffer holds the newest frame. Until a register shows it,
  software recovers by having the link send one frame.
- Two mutants survive. The decoder rate buffer's write select stuck on
  (`fbc_sram_256x32.sv`, line 18) rewrites, on idle cycles, a word that is
  free or already read, and a probe over all twelve runs saw no read of a
  changed word. The core-side handshake synchronizer's first stage without
  reset (`fbc_reset_sync.sv`, line 12) is released one `clk` cycle before the
  core logic, when no event can be raised; it would show only with the core
  clock stopped across the release.
- With the core clock stopped while its reset is released, the APB side
  takes a `COMMIT` that the core still holds in reset. The interface notes
  do not cover a stopped core clock.
- The constraints set no clock-path slew limit, so the clock report checks
  none; the clock tree's slew reaches 0.373 ns at the slow corner.
- The first frame after reset or after `DEC_EN` rises has no bound on how
  soon its line-0 strobe may come, so with a slow frame memory its line 0
  can pause (specification, Frame-memory latency and rate).
- The encoder unit bench (`tests/unit/enc`) fails on two cases, kept as
  listed misses: `eco_noise`, whose vectors are coded with the ECO's rule,
  and `table_switch`, which needs a table committed between its two frames,
  as only the top-level bench does.
- Paths through the SRAMs and the power use the macros' typical-only views
  and are estimates. The static IR drop assumes the chip feeds every met5
  strap of the block.

## Building and testing

The test command is `make ci`. It runs the model's tests, the sign-off
command's function checks (lock, design, bench, coverage, mutants), synthesis
and placement with the floorplan and scan check, the equivalence of the placed
netlist with the RTL, and the early sign-off on the placed DEF. `.ci/run`
installs what it needs and calls it.

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs the whole sign-off, and then the project's own checks:
the four-state simulation after reset, the scan shift simulation through
every chain, the clock-tree report at each corner and the floorplan check.
The block is one flat level with no hardened partition, so there is no flat
timing across levels to run.

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Yosys,
Verilator, Python 3.11 with pytest, and the sky130A kit with
sky130_fd_sc_hd and the sky130 SRAM macros under `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `files.f` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, its tests and the vector generators |
| `tests/` | vectors (`cases/`), SRAM simulation models, unit benches, four-state bench |
| `constraints/` | SDC by mode (`fbc_func.sdc`, `fbc_shift.sdc`, shared `fbc.sdc`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `checks/` | scan shift simulation and clock-tree report |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tools/` | everything that names the implementation tools |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
