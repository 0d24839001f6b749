Spare cells and the metal-only fix
==================================

Release 1.4 puts spare cells into the base, makes the ``CORE_RESET`` bit of
review row H11 a metal-only fix of both routed revisions, and times the
duty-cycle range and ``scan_en`` in shift (review rows K7 and K11). The RTL
is the freeze a46b646 of release 1.2 and the floorplan, outline, macros,
pins and grid are unchanged. Every layout below was built from scratch at
eight threads and judged by ``make clock-report``, the route stage's
``worst slack`` lines and, where named, the sign-off command's power or
timing checks, each with its own ``--out``.

Spare groups
------------

Before detailed placement
    The first flow put the groups in after global placement and let
    detailed placement legalize them with the design. That moved 1,231
    design cells (266 of them registers) by 1.8 um on average, and the tree
    came out different: active power rose from 79.32 to 80.20 mW, the clock
    class from 14.43 to 15.01 mW, and the route stage's setup fell from
    +0.40 to +0.36 ns. Pitches of 300 and 400 um moved the setup to +0.20
    and +0.30 ns. Dropped.
After detailed placement, tree built without them
    The groups now go onto free sites after the design's detailed placement,
    so no design cell moves (all 78,032 placed cells compared by script). The
    tree still differed with the spares in the netlist (0.39 mW more), so
    the clock-tree stage lifts them out while the trunk and the builder work
    and puts them back, fixed, before its cells are legalized. Active power
    was then 79.21 mW with a clock class of 14.42 mW, within 0.12 mW of the
    flow without spares. Kept. One rib head came out at 0.233 ns (below).

The mix went from 15 to 19 cells a group after the plan's review (row P5):
``nand3``, ``nor3``, ``a21oi`` and ``o21ai`` were added, and the reach rule
rose to 100 spare gates and 4 spare flops within 300 um of every register.

Clock-path slew on the spare base
---------------------------------

With the spares in whitespace, ``clktrunk_clk_e2_rib_59``, a clkinv_8 rib
head, drove a 366 um first segment at 0.233 ns (0.180 to 0.198 ns on the
three other heads at 328 to 337 um). Three fixes were tried.

clkinv_16 head over 300 um
    Four ribs changed. The gate behind each then drove twice the input, its
    branch came later, and the balance added delay chains whose heads sit
    on the junction nets: the w2 junction went to 0.232 to 0.234 ns.
    Dropped.
Raising the head after routing
    A step after the last balance raised the head to a clkinv_16 on the
    extracted wires. The gate's own output then reached 0.268 ns. Dropped.
One segment more, five gates a junction
    A rib whose clkinv_8 head would drive more than 350 um takes one segment
    more, so it starts on a clkbuf_16, which also loads the gate less. On
    its own that again moved the balance and put 0.232 ns on the w2
    junction, so a junction net now takes five gates instead of six (review
    row K14), the rest hubs. Kept: worst tree pin 0.211 ns.

A build in between had 34,082 cells instead of 33,453. The duty-cycle
margin of K7, written as extra uncertainty between opposite edges of
``clk``, was read by synthesis as uncertainty on every ``clk`` path.
Synthesis now reads the flow's own constraints, and the margin stands in
``func`` at sign-off only; the netlist is again the one of release 1.3,
byte for byte.

.. list-table:: Base at the route stage and in the clock report (ss, ``func``)
   :header-rows: 1

   * - Build
     - Setup (route)
     - clk mean (spread)
     - Worst tree pin
     - Active power (clock class)
   * - release 1.3 flow, no spares
     - +0.40 ns
     - 2.722 ns (0.274)
     - 0.222 ns
     - 79.32 mW (14.43)
   * - spares before detailed placement
     - +0.36 ns
     - 2.754 ns (0.246)
     - 0.233 ns
     - 80.20 mW (15.01)
   * - spares in whitespace, tree without them
     - +0.36 ns
     - 2.735 ns (0.266)
     - 0.233 ns
     - 79.21 mW (14.42)
   * - kept: one segment more, five gates a junction
     - +0.30 ns
     - 2.740 ns (0.268)
     - 0.211 ns
     - 78.87 mW (14.32)

The kept base's sign-off timing (``--only timing``) gave setup +0.376 ns
and hold +0.074 ns, with 39,653 timed endpoints.

The fix on the routed databases
-------------------------------

``flow/metal_fix.tcl`` takes two spare flops and six to eight spare gates
and reconnects them and existing nets, then routes the touched nets again
on met1 to met3. Two problems came up on the rebuilt base.

- The read-data net of ``u_regs.prdata_q[14]`` carried met4, and ahead of
  it stood a NAND, not a buffer. The script now ORs the term in on a NAND
  input below met4, as an AND with its complement (two spare gates in place
  of the a21o). On the kept base the net came out below met4 again and the
  a21o served.
- The spare flop nearest the read-data flop had its nearest clean
  ``apb_pclk`` leaf 133 um away, and that leaf reached 0.233 ns. The flops
  are now chosen by the distance to a leaf with 0.02 ns of room (judged on
  the start database extracted at the slow corner) and, at half weight, by
  the distance to their logic: 0.163 and 0.185 ns.

On both revisions the fix leaves every cell, fill included, where it was,
and changes mcon, met1, via, met2, via2 and met3 only; met4, via3, met5 and
via4 are unchanged (``flow/layer_changes.py``).

Spare cells used and layers changed
-----------------------------------

On the layouts of 0c804bf the fix took the same eight spares on the base
and on the ECO revision (``build/fix/metal_fix.log``,
``build/eco_fix/metal_fix.log``):

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Place (um)
     - Takes the part of
   * - ``spare_g018_sdfrtp_0``
     - 1390.3, 888.1
     - ``core_was_seen``, on leaf ``clknet_leaf_11_clktrunk_apb_pclk_w1_135_clk``, in chain 7 ahead of ``u_regs.status_q[11]``
   * - ``spare_g119_sdfrtp_0``
     - 1458.4, 923.4
     - ``u_regs.core_reset_status``, on leaf ``clknet_leaf_1_clktrunk_apb_pclk_e0_137_clk``, in chain 7 ahead of ``u_regs.status_q[6]``
   * - ``spare_g018_nand2_0``
     - 1389.4, 879.9
     - ``core_was_seen & hs_open``, inverted
   * - ``spare_g018_nor2_0``
     - 1393.1, 885.4
     - the set, ``core_reset_seen``
   * - ``spare_g017_nand2_1``
     - 1390.8, 632.4
     - the clear of bit 14 (``_01996_``, the STATUS write strobe, with ``wdata_q[14]``), inverted
   * - ``spare_g119_a21o_0``
     - 1462.3, 920.7
     - the bit's next state
   * - ``spare_g023_a21o_0``
     - 1635.3, 640.6
     - read data bit 14 (``_01772_``, the STATUS read strobe)
   * - ``spare_g018_or2_0``
     - 1387.6, 879.9
     - read data bit 4, the ID's revision bit

Thirty nets gained or lost a pin, and 31 were routed again: the new nets,
the taps on ``core_seen``, ``hs_open``, the two strobes, ``wdata_q[14]``, two
``apb_pclk`` leaves, two ``apb_rst_n`` nets, two ``scan_en`` nets, the two
read-data nets and the two chain links, the spare tie nets, and one
neighbour that the router moved on met1 and mcon. The changed layers are
mcon, met1, via, met2, via2 and met3; li1, met4, via3, met5, via4 and every
cell, fill included, are as in the start layout. ``net2803`` (the ID read
strobe) carries met4 and only gained a pin, reached below met4.

Constraints
-----------

- K7: 0.61 ns more setup and hold uncertainty between opposite edges of
  ``clk`` in ``func``. On release 1.3's layout the worst half-cycle read
  path went from 3.936 to 3.326 ns at ss; the SRAM's 0.978 ns minimum pulse
  width leaves 4.38 ns at 45 %.
- K11: timed from ``clk`` alone, ``scan_en`` met its ``apb_pclk`` loads as a
  crossing that the 16 ns budget can never meet within the 12.2 ns bound
  (-9.1 ns); a false path failed the sign-off's ``constrained`` check, and a
  40 ns bound its ``sdc`` check. In ``shift`` the two clocks are now timed
  as one (the tester drives both at 40 ns in phase), and ``scan_en`` takes
  its budget from both. On release 1.3's layout the timing and crossing
  checks passed with 39,653 timed endpoints against 32,896.

Release run
-----------

On one clean checkout of 672e6f5 beside the locked files, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt all four revisions from the committed
files and ended SIGNOFF PASS for ``fbc`` (30 passed, ``lock`` compared),
``fbc_eco``, ``fbc_fix`` and ``fbc_eco_fix`` (31 each), with the project's
checks passing and the power bounds open as listed, in 110 minutes with
exit status 0 (``signoff-release-672e6f5.txt``). Its figures equal those of
the earlier candidate run of b894002
(``signoff-release-b894002.txt``).

Not run here: a trial of the step increment built from spare cells, and
any check on a fix revision's silicon behaviour beyond simulation of the
final netlist.
