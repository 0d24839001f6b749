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

Figures come from the full sign-off run at commit 0b7e37f (`signoff run
signoff/fbc.toml --record`, recorded in `runs/signoff.csv`) unless the row
names another source. Paths that touch the SRAMs use their typical-only view
with a 10% derate, so those figures are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV and 0.37 ns uncertainty | 12.2 ns (82 MHz) | +0.410 ns slack | sign-off |
| Hold at ss and ff, 50 ps uncertainty | met | +0.451 ns (ss), +0.107 ns (ff) in func; +0.033 ns in shift | sign-off |
| APB clock, asynchronous | 25 ns | timed in func, crossings bounded at 12.2 ns | sign-off |
| Scan shift mode | 40 ns | +10.21 ns setup, +0.033 ns hold; 8 chains shift through | sign-off, `make scan-sim` |
| Port budgets (west 4.9, east 5.5, north 6.1, APB 10 ns) | locked | met; port skew 0.140 ns | sign-off |
| Outline | about 2:1 at 46% starting utilization | core 3144.56 x 1572.16 um (2.00:1), 46.0% at the floorplan, 48.1% placed | `make check_floorplan`, sign-off |
| Layers | signals met1 to met4, power met4 and met5 | no signal wire on met5 | sign-off |
| Static IR drop | 3% per rail | 0.04% (0.72 mV), block fed over its met5 straps | sign-off |
| Throughput, each direction | 1 pixel a cycle | 1.0 encode, 1.0 decode | testbench workload |
| Sustained rate | 41.5 Mpixel/s | 75.0 Mpixel/s | testbench workload |
| Scanout latency | at most 10 cycles | 4 cycles | testbench workload |
| Size | about 36,000 cells | 33,169 cells at the largest window (128 bits) | sign-off |
| Routing | no overflow, no pin-access fault | 0 router violations, 0 antenna faults, no edge over its real capacity | sign-off, flow |
| DRC and LVS | clean | clean (SRAMs as black boxes) | sign-off |
| Coverage | 90% lines and branches | 99.2% lines, 98.2% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off |
| Power | | 99.7 mW at tt_025C_1v80, workload activity (estimate) | sign-off |

## Status

The base design is signed off: the whole sign-off of commit 0b7e37f, run
from a clean checkout of that commit, ended `SIGNOFF PASS fbc: 29 passed`.
The RTL and the outline were frozen at that commit. Since then only the
testbench (a table-switch case), the documents and the ECO have changed. The
extended testbench passes the function checks again on the frozen netlists
(bench, gate-level runs, coverage and mutants, all PASS).

Closed:

- specification, interface, review table (R1 to R12, S1 to S5), reference
  model with 62 tests, and the vectors of eleven cases;
- full RTL at size, with its twelve-run testbench passing in Verilator;
- constraints by mode, synthesis, floorplan, power grid, scan (eight chains),
  clock tree, routing, GDS and the hand-off views (LEF, Liberty at three
  corners, SPEF, netlist, SDC);
- the project's own checks: four-state simulation after reset, scan shift
  through every chain (seen to fail on a cut chain and on swapped outputs),
  clock-tree report at each corner, floorplan and scan check (seen to fail on
  a flipped macro and a misplaced pin).

Open, with the reason:

- The functional ECO (seven-eighths step increment) is not signed off. The
  patch (`eco/`) and the script on the routed database (`flow/eco.tcl`,
  `make eco`) add 239 cells and move none, with the clock tree, pins and
  outline frozen, and the encoder's rate control comes out equal to the
  patched RTL. The decoder's copied cone is wrong (equiv fails on
  `u_dec.u_rc.step`, and `eco_noise` fails at gate level), setup misses by
  0.509 ns, 49 pins exceed the slew limit, and four bench cases need
  rule-coded preloads for this revision. `runs/eco.rst` and
  `signoff/pending` give each figure.
- The register-level comparison of the sign-off finds next states of the
  decoder's parser and group FIFO that differ from arbitrary start states. The
  flow's equivalence job proves the netlist equal to the RTL from reset, and
  both modules are listed under `[[retimed]]` in `signoff/fbc.toml`, so their
  cones rest on random cycles, which the sign-off notes never moved the
  decoder. The cause is not found.
- With nothing displayed, frames that arrive back to back with no blanking
  all go to buffer 0 and supersede each other, so none is marked complete
  and the panel stays blank (review row R13, seen in the four-state run). A
  link with vertical blanking is not affected. The fix, alternating buffers
  while nothing is displayed, waits for the next RTL change after the ECO.
- One mutant survives: the decoder rate buffer's write select stuck on
  (`fbc_sram_256x32.sv`, line 18). It rewrites an idle word that is always
  written again before it is read, so no port shows it.
- 60 global-route edges are over the adjusted capacity, all with free
  tracks; none is over its real capacity. `runs/congestion.png` shows where
  (red, enlarged) against the macros: the band above the decoder line
  buffers and the mouth of the channel between the encoder rate buffers.
- The constraints set no clock-path slew limit, so the clock report checks
  none; the trunk buffers reach 0.345 ns at the slow corner.
- The decoder's parsed-group FIFO falls to one group in mid-line on the
  all-step-0 noise case; the output did not pause in any run.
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
