Clock gating for self-refresh power
===================================

Release 1.0.1 measured the block at 101.2 mW with the link active, 95.8 mW
in self-refresh and 89.2 mW idle (integration notes of that release, power
check at tt_025C_1v80 over the bench's windows, with the fixed 26.0 mW SRAM
load). Idle cost 88% of link-active power. The flops' clock pins took
20.2 mW in idle, the tree 11.8 mW and the SRAM clock pins 30.8 mW, because
only the configuration, header and register-bank clocks had gates. Release
1.1 gates the encoder pipeline, the frame-memory writer, the decoder
datapath, the frame-memory requester and every SRAM port (specification,
Clock gating), with targets of at most 70.0 mW in self-refresh, 40.0 mW idle
and no more than 101.2 mW active.

All power figures rest on the SRAMs' typical views and are estimates.

Function
--------

The rule is that a gated register may miss only edges at which it would load
its own value. ``make gating-trace`` simulates the twelve bench runs on the
RTL of release 1.0.1 and on the working RTL and compares every port and all
694 registers (6,810 bits) that the two share, at every edge of their root
clock. It found the first decoder RTL different in reset: seven registers
reached their reset values one edge late in simulation, because the bench's
reset is low from time 0 and a flop behind a closed gate saw no edge. Every
unit gate and both SRAM port gates are therefore open while their reset is
low. After that all twelve runs were identical, ports and registers. The
check was seen to fail on a register gated one case short
(``u_fm_rd.hdr_data``), where the bench and the port comparison both passed.

The first wrapper draft stopped each SRAM port right after its access and
changed the models' same-word check so that the stale select did not count.
The review (row G3) showed that the macro then keeps the port selected with
its word line on. The port gates now pass the edge after the last access,
and the models are those of 1.0.1. Without the reset opening, the register
comparison also failed on ``u_enc.u_line_s1.rd_data``: the model's write
select starts at 0 in two-state simulation, a port never clocked before its
first write keeps it, and the first read of word 0 looked like a collision.

Mutants: 29 of 30 and 19 of 20 caught. Survivor 111 removes ``l_valid``
from the encoder's enable; ``l_valid`` is 1 only in the cycle after
``a_valid``, when ``pipe_trail`` holds the gate open, so the mutant is
equivalent. Survivor 13 holds the decoder rate buffer's port 0 selected; it
rewrites, in the cycle after a write, the word at the writer's current
address, which is the word just written or the next free one.

Clock tree
----------

.. list-table:: Routed layouts of the gated RTL, ``clk`` at ss_100C_1v60
   :header-rows: 1

   * - Figure
     - 1.0.1
     - A: 1.0.1's tree scripts
     - B: gates as branch points, 0.23 ns limit
   * - Insertion at registers, mean (ns)
     - 3.008
     - not measured
     - 4.251
   * - Tree pins over 0.23 ns
     - (no limit; 0.457 ns worst)
     - not measured
     - 0
   * - Setup / hold at the flow's last stage (ns)
     - +0.311 / +0.057
     - +0.57 / +0.10
     - +0.51 / +0.10
   * - Clock power, active (mW)
     - 11.8
     - 10.8
     - 17.7

The placer left the SRAM port gates up to 430 um from their macro pins and
``u_enc.u_config_gate`` 330 um from its registers, so the gates are now
moved to the centre of their loads. The tree builder holds its slew aim at
the registers only. Upper nets drove 9 to 15 leaf buffers over about 400 um
and routed up to 1.3 times slower than estimated, which left 178 tree pins
over the limit. Slow nets are now split or their drivers upsized until the
estimate is within the limit over 1.3, and each tree cell may drive only 12%
of its capacitance limit (``CTS_LOAD_SHARE``), which took the mean insertion
from 4.81 to 4.24 ns at the tree stage with 52 fewer buffers.

Insertion stays 1.24 ns above 1.0.1's. Three attempts were made to bring it
down while meeting the limit: the load share above (kept), a double-width
rule on the trunk nets (no gain), and a tree of clock buffers only (5.03 to
5.08 ns, worse). On the netlist of 1.0.1 the tree builder's own estimate is
2.58 to 3.00 ns without a limit, 3.43 to 3.81 ns at 0.30 ns and 3.94 to
4.15 ns at 0.23 ns, so the limit, not the gates, sets the insertion. The
larger tree costs about 7 mW of clock power in active mode.

Power
-----

Layout B, ``make power-modes`` at a90d8a8 (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Active 1.0.1
     - Active B
     - Self-refresh 1.0.1
     - Self-refresh B
     - Idle 1.0.1
     - Idle B
   * - clock
     - 11.80
     - 17.71
     - 11.80
     - 10.75
     - 11.80
     - 3.88
   * - sequential
     - 21.99
     - 18.44
     - 21.06
     - 10.58
     - 20.15
     - 2.61
   * - combinational
     - 10.52
     - 10.33
     - 6.08
     - 5.96
     - 0.43
     - 0.40
   * - macro (26.0 fixed included)
     - 56.87
     - 36.06
     - 56.83
     - 30.39
     - 56.79
     - 26.11
   * - leakage
     - 0.11
     - 0.11
     - 0.11
     - 0.11
     - 0.11
     - 0.11
   * - total
     - 101.2
     - 82.6
     - 95.8
     - 57.7
     - 89.2
     - 33.0

Layout A, with 1.0.1's tree scripts, gave 75.8, 54.1 and 32.5 mW.

In idle the clock tree above the gates (3.8 mW), the requester's return
stage, which loads from the pins every cycle (0.9 mW), the framer (0.9 mW),
the register file and the scanout sequencer remain. In self-refresh the
decoder's gate is open in 85% of the window's cycles, the requester's in 11%,
and the encoder's and the writer's in none.

Release run
-----------

On one clean checkout of e85d49a, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt layout B's flow for both revisions and ended SIGNOFF PASS for each
(``runs/signoff-release-e85d49a.txt``), and its power runs gave the base the
figures above to 0.1 mW. The ECO revision gave 82.6 mW active (clock 17.72,
sequential 18.46, combinational 10.38, macro 36.06), 57.7 mW in self-refresh
and 33.0 mW idle; its two new flops sit on leaves of the encoder's and the
decoder's gated branches.

Not run: a formal proof that each gated register holds its value whenever
its gate is closed, and the gating comparison on the ECO revision.
