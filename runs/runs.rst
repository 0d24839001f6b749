Runs
====

One row for each run that decided something. Slack is the worst over modes
and corners at the stage reached; overflow counts global-route edges over the
real capacity, with edges over the adjusted capacity (which all keep free
tracks) in parentheses.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, area
   * - first synthesis (``01``)
     - before 6687373
     - synthesis
     -
     -
     -
     -
     -
     - 33,818 cells, 2,236,135 um2 with macros
   * - encoder trial (``02``)
     - 2b274c9 to 6687373
     - synthesis of ``u_enc``
     - -1.43 to +1.34
     -
     -
     -
     -
     - 13,360 to 13,987 cells
   * - window sweep (``01``)
     - 6687373
     - synthesis
     -
     -
     -
     -
     -
     - 31,985 / 32,770 / 33,429 cells at 64 / 96 / 128 bits
   * - first routed layout (``03``)
     - 3b6761a, 96-bit window
     - sign-off timing on the routed layout
     - +0.330
     - 0
     - +0.061
     - 0 (27)
     - 0
     - 32,770 cells
   * - first full sign-off (``04``)
     - 77557bf
     - full sign-off, SIGNOFF FAIL
     - +0.461
     - 0
     - +0.028
     - 0 (77)
     - 0
     - 33,421 cells, 434,760 um2 of cells
   * - second full sign-off (``04``)
     - 0b7e37f
     - full sign-off, SIGNOFF PASS
     - +0.410
     - 0
     - +0.033
     - 0 (77)
     - 0
     - 33,169 cells, 426,519 um2 of cells
   * - rebuilt base at the second RTL freeze (``06``)
     - 9355ebe (RTL 8092d68)
     - full sign-off, SIGNOFF PASS
     - +0.311
     - 0
     - +0.057
     - 0 (60)
     - 0
     - 33,427 cells, 433,665 um2 of cells
   * - ECO revision, recorded sign-off (``eco.rst``)
     - 6239bf7 (RTL 8092d68 and ``eco/``)
     - full sign-off of ``fbc_eco``, SIGNOFF PASS
     - +0.309
     - 0
     - +0.057
     - 0 (30)
     - 0
     - 129 cells added, 0 moved, 0 removed
   * - release 1.0, base (``signoff-release-e999ffc.txt``)
     - e999ffc
     - ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS ``fbc``
     - +0.311
     - 0
     - +0.057
     - 0 (60)
     - 0
     - 33,427 cells, 433,665 um2 of cells
   * - release 1.0, ECO (``signoff-release-e999ffc.txt``)
     - e999ffc
     - same run, SIGNOFF PASS ``fbc_eco``
     - +0.309
     - 0
     - +0.057
     - 0 (30)
     - 0
     - 129 cells added, 0 moved, 0 removed
   * - hand-off views (``07``)
     - 0564898
     - hand-off SDC timed alone on the views' SPEF, before and after OpenROAD's extraction
     - -0.010, then +0.311
     -
     -
     -
     -
     - layout of release 1.0
   * - release 1.0.1, base (``signoff-release-c42c156.txt``)
     - c42c156
     - ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS ``fbc``
     - +0.311
     - 0
     - +0.057
     - 0 (60)
     - 0
     - 33,427 cells, 433,665 um2 of cells
   * - release 1.0.1, ECO (``signoff-release-c42c156.txt``)
     - c42c156
     - same run, SIGNOFF PASS ``fbc_eco``
     - +0.309
     - 0
     - +0.057
     - 0 (30)
     - 0
     - 129 cells added, 0 moved, 0 removed
   * - gated RTL on 1.0.1's tree scripts (``08``, layout A)
     - c551103
     - routed, power of each mode
     - +0.57 (flow)
     - 0
     - +0.10 (flow)
     -
     -
     - active 75.8, self-refresh 54.1, idle 32.5 mW
   * - gates as branch points, 0.23 ns clock slew limit (``08``, layout B)
     - a90d8a8
     - routed, power of each mode, timing sign-off
     - +0.679
     - 0
     - +0.100
     - 0 (77)
     -
     - active 82.6, self-refresh 57.7, idle 33.0 mW
   * - recorded sign-off of release 1.1, base
     - a90d8a8 with 90348af's Makefile
     - whole sign-off with ``--record``, SIGNOFF PASS ``fbc``
     - +0.679
     - 0
     - +0.100
     - 0 (77)
     - 0
     - 33,449 cells, 447,095 um2 of cells
   * - recorded sign-off of release 1.1, ECO
     - same
     - whole sign-off with ``--record``, SIGNOFF PASS ``fbc_eco``
     - +0.458
     - 0
     - +0.100
     - 0 (4)
     - 0
     - 157 cells added, 0 moved, 0 removed
   * - release 1.1, base (``signoff-release-e85d49a.txt``)
     - e85d49a
     - ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS ``fbc``
     - +0.679
     - 0
     - +0.100
     - 0 (77)
     - 0
     - 33,449 cells; active 82.6, self-refresh 57.7, idle 33.0 mW
   * - release 1.1, ECO (``signoff-release-e85d49a.txt``)
     - e85d49a
     - same run, SIGNOFF PASS ``fbc_eco``
     - +0.458
     - 0
     - +0.100
     - 0 (4)
     - 0
     - 157 cells added, 0 moved, 0 removed; 82.6, 57.7, 33.0 mW
   * - first rebuilt base of release 1.2 (``09``)
     - 8a834f5
     - partial sign-off, all layout and timing checks pass
     - +0.444
     - 0
     - +0.097
     - 0
     -
     - 33,768 cells; the ECO on it missed by 1.17 ns
   * - ECO with the buffer-aware reuse (``09``)
     - be50aaf
     - ECO layout, partial sign-off
     - +0.449
     - 0
     - +0.097
     -
     -
     - 179 cells added, 0 moved, 6 removed
   * - base after the framer fix (``09``)
     - a46b646
     - base layout; ECO missed by 0.38 ns, ``make clock-report`` failed at 6 pins (0.239 ns)
     - 
     -
     -
     -
     -
     - led to ``ECO_MARGIN`` and the trunk split at 1/1.4
   * - recorded sign-off of release 1.2, base
     - 712755b (the RTL, bench and flow of f80a557)
     - whole sign-off with ``--record``, SIGNOFF PASS ``fbc``
     - +0.435
     - 0
     - +0.096
     - 0 (105)
     - 0
     - 33,445 cells, 451,280 um2 of cells
   * - recorded sign-off of release 1.2, ECO
     - same
     - whole sign-off with ``--record``, SIGNOFF PASS ``fbc_eco``
     - +0.399
     - 0
     - +0.096
     - 0
     - 0
     - 152 cells added, 0 moved, 3 removed
   * - release 1.2, base (``signoff-release-f80a557.txt``)
     - f80a557
     - ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS ``fbc``
     - +0.435
     - 0
     - +0.096
     - 0 (105)
     - 0
     - 33,445 cells; active 84.2, self-refresh 58.8, idle 33.6 mW
   * - release 1.2, ECO (``signoff-release-f80a557.txt``)
     - f80a557
     - same run, SIGNOFF PASS ``fbc_eco``
     - +0.399
     - 0
     - +0.096
     - 0
     - 0
     - 152 cells added, 0 moved, 3 removed; 84.2, 58.8, 33.6 mW
   * - clock trunk, trial: taps only (``10``)
     - working tree
     - route and clock report; 143 tree pins over 0.23 ns
     - -
     - -
     - -
     - 0
     - -
     - ``clk`` 2.912 ns mean, spread 0.486 ns
   * - clock trunk, trial: gate copies and ribs (``10``)
     - working tree
     - route and clock report; 20 tree pins over 0.23 ns
     - -
     - -
     - -
     - 0
     - -
     - ``clk`` 2.472 ns mean, spread 0.625 ns
   * - recorded sign-off of release 1.3, base (``10``)
     - 951a65a and later flow
     - whole sign-off with ``--record``, SIGNOFF PASS ``fbc``
     - +0.338
     - 0
     - +0.076
     - 0 (75)
     - 0
     - 33,445 cells; ``clk`` 2.872 ns mean, spread 0.362 ns; active 80.04, self-refresh 57.99, idle 36.68 mW
   * - recorded sign-off of release 1.3, ECO (``10``)
     - same
     - whole sign-off with ``--record``, SIGNOFF PASS ``fbc_eco``
     - +0.286
     - 0
     - +0.076
     - 0
     - 0
     - 156 cells added, 0 moved, 3 removed; 80.12, 58.01, 36.68 mW
   * - release 1.3, base (``signoff-release-c13a342.txt``)
     - c13a342
     - ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS ``fbc``
     - +0.338
     - 0
     - +0.076
     - 0 (75)
     - 0
     - 33,445 cells; active 80.04, self-refresh 57.99, idle 36.68 mW (targets missed)
   * - release 1.3, ECO (``signoff-release-c13a342.txt``)
     - c13a342
     - same run, SIGNOFF PASS ``fbc_eco``
     - +0.286
     - 0
     - +0.076
     - 0
     - 0
     - 156 cells added, 0 moved, 3 removed; 80.12, 58.01, 36.68 mW
   * - power attempt 2, trial: delay cells below the gates (``10``)
     - working tree
     - route, clock report and idle power; 15 tree pins over 0.23 ns
     - -
     - -
     - -
     - 0
     - -
     - ``clk`` 2.695 ns mean, spread 0.244 ns; idle clock class 6.24 mW
   * - power attempt 3, trial: eight gates a junction (``10``)
     - working tree
     - route, clock report and idle power; 2 tree pins over 0.23 ns
     - -
     - -
     - -
     - 0
     - -
     - ``clk`` 2.795 ns mean, spread 0.312 ns; idle 34.31 mW, clock class 5.06 mW
   * - recorded sign-off of release 1.3, gates at their junctions, base (``10``)
     - 97c89a4 and 9a93742
     - whole sign-off with ``--record``, SIGNOFF PASS ``fbc``
     - +0.420
     - 0
     - +0.076
     - 0 (136)
     - 0
     - 33,445 cells; ``clk`` 2.722 ns mean, spread 0.274 ns; active 79.32, self-refresh 56.68, idle 34.31 mW
   * - recorded sign-off of release 1.3, gates at their junctions, ECO (``10``)
     - same
     - whole sign-off with ``--record``, SIGNOFF PASS ``fbc_eco``
     - +0.419
     - 0
     - +0.076
     - 0
     - 0
     - 147 cells added, 0 moved, 3 removed; 79.40, 56.70, 34.31 mW
   * - release 1.3, base (``signoff-release-ca2a457.txt``)
     - ca2a457
     - ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS ``fbc``
     - +0.420
     - 0
     - +0.076
     - 0 (136)
     - 0
     - 33,445 cells; ``clk`` 2.722 ns mean, spread 0.274 ns; active 79.32, self-refresh 56.68, idle 34.31 mW (clock class and two totals missed)
   * - release 1.3, ECO (``signoff-release-ca2a457.txt``)
     - ca2a457
     - same run, SIGNOFF PASS ``fbc_eco``
     - +0.419
     - 0
     - +0.076
     - 0
     - 0
     - 147 cells added, 0 moved, 3 removed; 79.40, 56.70, 34.31 mW
   * - spares before detailed placement (``11``)
     - d22d428
     - routed base, power in the active window
     - +0.36 (flow)
     - 0
     - +0.10 (flow)
     -
     -
     - 128 groups of 15; active 80.20 mW, clock class 15.01 mW
   * - spares in whitespace, tree built without them (``11``)
     - 61c4f02
     - routed base, power in the active window, clock report
     - +0.36 (flow)
     - 0
     - +0.10 (flow)
     -
     -
     - 120 groups of 19; active 79.21 mW (14.42); a rib head at 0.233 ns
   * - kept base of release 1.4 (``11``)
     - 4c1a233
     - routed base, sign-off timing, power of each mode, clock report
     - +0.376
     - 0
     - +0.074
     -
     -
     - ``clk`` 2.740 ns mean, spread 0.268 ns, worst tree pin 0.211 ns; active 78.87, self-refresh 56.35, idle 34.28 mW
   * - recorded sign-off of release 1.4, ``fbc_fix`` (``11``)
     - 0c804bf
     - whole sign-off with ``--record``, SIGNOFF PASS ``fbc_fix``
     - +0.376
     - 0
     - +0.073
     - 0
     - 0
     - 0 cells changed, 31 nets rerouted; lock not applicable outside the project's place
   * - recorded sign-off of release 1.4, ``fbc``, ``fbc_eco``, ``fbc_eco_fix`` (``11``)
     - 0c804bf
     - the checks that carry recorded figures, with ``--record``, all passing
     - +0.376, +0.338, +0.338
     - 0
     - +0.074, +0.074, +0.073
     - 0
     -
     - ECO 155 cells added, 0 moved, 3 removed; ``fbc_eco_fix`` 0 cells changed, 31 nets rerouted
   * - release 1.4 candidate, base (``signoff-release-b894002.txt``)
     - b894002
     - ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS ``fbc``
     - +0.376
     - 0
     - +0.074
     - 0
     - 0
     - 33,445 cells and 2,280 spares; ``clk`` 2.740 ns mean, spread 0.268 ns; active 78.87, self-refresh 56.35, idle 34.28 mW (bounds open)
   * - release 1.4 candidate, ECO (``signoff-release-b894002.txt``)
     - b894002
     - same run, SIGNOFF FAIL ``fbc_eco`` on ``record`` alone (``eco_cells_changed`` 155 recorded as 147)
     - +0.338
     - 0
     - +0.074
     - 0
     - 0
     - 155 cells added, 0 moved, 3 removed; 78.95, 56.37, 34.28 mW
   * - release 1.4 candidate, fix revisions (``signoff-release-b894002.txt``)
     - b894002
     - same run, SIGNOFF PASS ``fbc_fix`` and ``fbc_eco_fix``
     - +0.376, +0.338
     - 0
     - +0.073, +0.073
     - 0
     - 0
     - 0 cells changed, 31 nets rerouted, met4 and above unchanged
   * - ECO with its recorded figure renewed (``signoff-eco-4a85dba.txt``)
     - 4a85dba
     - ``make eco-signoff SIGNOFF_FLAGS=--release`` on a clean checkout, SIGNOFF PASS ``fbc_eco``; hand-off check passed
     - +0.338
     - 0
     - +0.074
     - 0
     - 0
     - 155 cells added, 0 moved, 3 removed
   * - release 1.4, base (``signoff-release-672e6f5.txt``)
     - 672e6f5
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout beside the locked files, 110 minutes, exit 0; SIGNOFF PASS ``fbc`` (30, ``lock`` compared)
     - +0.376
     - 0
     - +0.074
     - 0
     - 0
     - 33,445 cells and 2,280 spares; ``clk`` 2.740 ns mean, spread 0.268 ns; active 78.87, self-refresh 56.35, idle 34.28 mW (bounds open)
   * - release 1.4, ECO (``signoff-release-672e6f5.txt``)
     - 672e6f5
     - same run, SIGNOFF PASS ``fbc_eco`` (31), flag proof, both equivalence jobs, frozen layout and hand-off check passed
     - +0.338
     - 0
     - +0.074
     - 0
     - 0
     - 155 cells added, 0 moved, 3 removed; 78.95, 56.37, 34.28 mW
   * - release 1.4, fix revisions (``signoff-release-672e6f5.txt``)
     - 672e6f5
     - same run, SIGNOFF PASS ``fbc_fix`` (31) and ``fbc_eco_fix`` (31), layer comparison and hand-off checks passed
     - +0.376, +0.338
     - 0
     - +0.073, +0.073
     - 0
     - 0
     - 0 cells changed, 31 nets rerouted, met4 and above unchanged
   * - spare-cell trial of the step ECO (``12``)
     - after 5774045
     - ``make eco-spare-trial`` on the ECO layout of the release run of 672e6f5, PASS for the change proper; mix and reach only, nothing routed or timed
     -
     -
     -
     -
     -
     - 96 logic cells and 2 flops as 142 spare gates and 2 spare flops within 300 um (worst 292.8 um, 23 groups); 14 of 57 repair buffers short, 7 diodes without a spare
   * - core reset window sweep, both fix revisions (``13``)
     - 646ae06
     - ``make fix-reset-window``, ``make eco-fix-reset-window`` on the RTL, PASS
     -
     -
     -
     -
     -
     - 161 offsets each: 65 down read 0, 26 between (6 read 0, 20 read 1), 70 seen up read 1
   * - spare mix sized from the trial (``14``)
     - 5364cab
     - routed base and step ECO, ``make eco-spare-trial`` PASS with buffers and diodes counted, ``make check_floorplan`` PASS
     - +0.48 (flow), ECO +0.29 (flow)
     - 0
     - +0.11, ECO +0.07 (flow)
     - 0 (85)
     - 0
     - 115 groups of 26, 2,990 spare cells, 19,713 um2 (126, 2,394 and 17,342 before); worst spare 187.1 um (297.9 before); ECO 164 cells added, 0 moved, 3 removed
   * - trial of the 100 MHz grade, release 1.4 RTL at 10.0 ns (``15``)
     - d967cd8
     - routed (flow only); bench at 10.0 ns 10 of 12 runs pass
     - -0.075 placed without repair; +0.03 routed after repair
     - -0.91 placed without repair; 0.00 routed
     - +0.10 routed
     - 0 (107 edges over the adjusted capacity)
     - 0
     - 461,449 um2 of cells at placement, 10,299 cells upsized; 50.1 % routed
   * - ``ID`` per revision in the step ECO and fix revisions (``16``)
     - 97de503
     - ECO and both fix revisions at 82 MHz on the base of d967cd8; partial sign-offs (``design``, ``bench``, ``equiv``, ``rtl``, ``frozen``, ``slack``, ``electrical``)
     - ECO +0.388 (sign-off ``slack``)
     -
     - +0.057
     -
     -
     - ECO 164 cells added, 0 moved, 18 removed; both fix revisions failed ``electrical`` (4 pins over the slew limit, mended in run 17)
   * - step ECO and metal fixes on the new freeze (``17``)
     - 292a5e0
     - base routed (flow); ECO and both fixes through ``slack`` and ``electrical`` of their sign-off, ``make eco-spare-trial`` PASS
     - base +0.63 (flow); ECO +0.54 (flow), +0.694 (sign-off); fixes +0.696 and +0.694 (sign-off)
     - 0
     - base +0.11 (flow); ECO and fixes +0.057 (sign-off)
     -
     - 0
     - ECO 234 cells added, 0 moved, 21 removed (259, 8, 21 with inverters in the repair); fix revisions take one repeater, worst fix net 0.518 ns at ss
   * - verification of the release 1.5 freeze, both grades (``18``)
     - 5217d87
     - function checks pass at both grades (29 of 30 and 19 of 20 mutants), placed netlists equivalent; ``make gating-trace`` fails 11 of 12 runs at ``fm_wr_*``
     - +0.74, 100 MHz +0.30 (placed)
     - 0
     - +0.05, 100 MHz +0.05 (placed)
     -
     -
     - 2,386,423 um2 and 2,393,010 um2 with macros at placement, 48 %
   * - gating comparison against the RTL with its gates open (``19``)
     - 3d690ad
     - RTL simulation at 12.2 ns; ``make gating-trace`` passes 12 of 12 runs, 761 registers and every port, 6 registers listed
     -
     -
     -
     -
     -
     -
   * - power attempts and the release 1.5 freeze; candidate sign-off of ``fbc_100`` (``20``)
     - ada3639 (freeze), e2c57be (sign-off)
     - sign-off of ``fbc_100``: FAIL on coverage, mutants and record, bench and gatesim open, every layout check passed
     - +0.208 (``fbc_100`` sign-off); flow +0.16 at 10.0 ns, +0.59 at 12.2 ns
     - 0
     - +0.058
     - 0
     - 0
     - 38,855 cells at 10.0 ns, 34,910 at 12.2 ns; active power 100.85 mW at 10.0 ns, 81.08 mW at 12.2 ns (release 1.4: 78.87)
   * - candidate sign-offs of ``fbc`` and ``fbc_eco`` on the freeze (``20``)
     - e2c57be
     - both SIGNOFF PASS with their project checks; fix revisions stopped in the metal fix
     - +0.632, ECO +0.398
     - 0
     - +0.087, ECO +0.088
     - 0
     - 0
     - 35,081 cells; ECO 177 added, 0 moved, 40 removed; active power 81.61 and 81.67 mW
   * - ``FRAME_HEIGHT`` upper bits and the frame after a one-line frame, new freeze, all five revisions (``21``)
     - ac50a5a
     - whole sign-off of all five with ``--record``: SIGNOFF OPEN on the design check's thirteen bench runs (tool row) for the four 82 MHz revisions; ``fbc_100`` SIGNOFF FAIL on 6 ``nwell.2a`` faults (listed) with ``reset_apb`` seed 9 open
     - +0.611, ECO +0.606, fix +0.611, ECO fix +0.606, 100 MHz +0.213
     - 0
     - +0.066, ECO +0.066, fix +0.065, ECO fix +0.066, 100 MHz +0.053
     - 0
     - 0 at 82 MHz; 6 at 100 MHz
     - 34,922 cells at 12.2 ns, 37,237 at 10.0 ns; ECO 220 added, 0 moved, 28 removed; fix revisions 0 cells changed, met1 to met3 on 32 nets; active power 82.31 mW (ECO 82.38) at 12.2 ns and 100.98 mW at 10.0 ns
   * - Rate-buffer accounting across a slot's unread padding, twelve bench runs, ECO rows on the site grid, metal fix branch buffers (``22``)
     - e9b008e (flow f47d5d4)
     - whole sign-off of all five with ``--record``: SIGNOFF PASS for ``fbc``, ``fbc_eco``, ``fbc_fix`` and ``fbc_eco_fix``; ``fbc_100`` SIGNOFF OPEN on the listed ``reset_apb`` seed 9 (T1), DRC clean
     - +0.462, ECO +0.462, fix +0.462, ECO fix +0.462, 100 MHz +0.350
     - 0
     - +0.072, ECO +0.071, fix +0.072, ECO fix +0.071, 100 MHz +0.070
     - 0
     - 0
     - 34,976 cells at 12.2 ns, 37,117 at 10.0 ns; ECO 274 added, 0 moved, 37 removed (271 in the sign-off's count); fix revisions 0 cells changed, met1 to met3 on 33 nets; active power 81.55 mW (ECO 81.62) at 12.2 ns and 101.73 mW at 10.0 ns
   * - ECO cells drawn to their input drivers, ``fbc_eco`` and ``fbc_eco_fix`` again (``23``)
     - 7e83edf on the base of ``22``
     - whole sign-off of both with ``--record``: SIGNOFF PASS for both, project checks and spare trial passing
     - +0.462, ECO fix +0.462
     - 0
     - +0.072, ECO fix +0.072
     - 0
     - 0
     - ECO 199 added (48 by the repairs), 0 moved, 37 removed (196 in the sign-off's count; was 271); spare trial worst buffer 177.4 um (was 296.4); active power 81.60 mW
