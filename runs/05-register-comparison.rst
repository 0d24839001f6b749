Register-level comparison of the decoder parser
===============================================

The sign-off configuration carried a ``[[retimed]]`` entry for
``u_dec.u_parser.*`` and ``u_dec.u_groups.*``. Its reason said that the
parser's next states differed only from states that reset never reaches.
That was never shown, and the synthesis script keeps every register, so we
took the entry out and ran the register-level check alone (``signoff run
--only rtl``) on the layout of 0b7e37f.

::

   FAIL  rtl
     fail registers: 781 of 6631 registers' next states differ from the RTL:
          u_dec.u_groups.entry[0][0], u_dec.u_groups.entry[0][10], ... and 776 more

The 781 registers were ``u_groups.entry`` (522), ``u_parser.param`` (150),
``assembly`` (87), ``carried`` (12), ``param_valid`` (3), ``carried_valid``
(3), ``x_valid`` (2) and ``x_mid`` (2). All of them lie in the fan-out of
``x_valid`` and ``x_mid``.

Cause
-----

``x_valid`` and ``x_mid`` were unpacked arrays of single bits (``logic
x_valid [2]``). The check's RTL reader flattens such an array with element 0
in the top bit, while synthesis names the flop of element 0 ``x_valid[0]``.
The names match, so the check compared each element with the other one's
flop, and everything behind them differed. A separate miter of the RTL and
the same netlist over the 1,067 registers of ``u_parser``, ``u_groups`` and
``u_rc`` proved all of them equal when paired element by element, and
reproduced the 781 failures when paired by bit name (with ``x_valid[0]`` at 1
and ``x_valid[1]`` at 0, the RTL's next ``x_valid[0]`` is ``take_second`` and
the netlist's is ``take_first``). The other parser arrays had been packed
earlier for the same reason.

So the entry's reason was wrong: nothing differed from unreachable states.

Fix
---

The two declarations are now packed (``logic [1:0] x_valid``, ``logic [1:0]
x_mid``). Every use indexes 0 or 1, so the function is the same in every
state. The ``[[retimed]]`` entry is gone.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Netlist
     - ``rtl`` check
     - Points on random cycles
   * - before
     - 0b7e37f
     - 0b7e37f layout
     - FAIL, 781 registers differ
     - the parser and the decoder's rate control among them (entry in place)
   * - after
     - packed arrays
     - 0b7e37f layout
     - PASS, 7 of 7
     - none in ``u_parser``, ``u_groups`` or ``u_rc`` in that run
   * - after
     - packed arrays
     - new synthesis
     - PASS, 7 of 7
     - none in those three in that run

The last two rows hold only for runs in which the check's solver pass ended
in time. The next section shows that this depends on the machine.

Points left to random cycles
----------------------------

The repeated release run on a slower machine noted parser registers among the
points that rest on random cycles, for both revisions. We ran the check
alone three times on the base's release layout (RTL of 8092d68): twice as it
is, and once with the check's process pinned to two CPUs. All three runs
printed the same lines as that slower machine, and their ``points.txt``
files are identical::

   PASS  rtl          7 of 7 items passed
           note: not a full proof: 507 of 20548 compare points rest on 20000 random cycles
           (u_dec.u_parser.carried[0], u_dec.u_parser.carried[4], u_dec.u_parser.carried[8] and 504 more)

   report.json, item registers:
           6140 of 6647 registers' next states proved equal to the RTL

The check first gives every compare point to one solver pass with a
conflict limit for each point (``abc.log.cmd`` in its folder: ``&fraig -x -C
3000; &sat -a -z -C 3000``). In the earlier runs of the table above that pass
ended normally, wrote ``abc.log`` and ``abc.rest.aig``, and left no parser
register undecided. In all three runs above it ended with an empty
``abc.log`` and no ``abc.rest.aig``, and in the two runs where we watched the
process list it was stopped after the same elapsed time, a little longer than
the earlier passes had taken. The check then decided the points on its own
and left more of them undecided. Every point left undecided by the earlier
runs is also in the new list. Whether the pass ends in time depends on the
speed and load of the machine and on the size of the netlist, so the
registers below move between the two columns from one machine to another.

.. list-table::
   :header-rows: 1

   * - Registers
     - Pass ended in time
     - Pass stopped at its limit
   * - ``u_dec.u_groups``, every register
     - proved
     - proved
   * - ``u_dec.u_parser``: ``carried`` (bit 0 of each component), ``param``
       (bits 0 to 2), ``x_field`` (second slot), ``x_count`` (bits 9 to 11),
       ``x_mid[1]``, ``group_bits_sum``, ``rc_group_bits``
     - proved
     - random cycles
   * - ``u_dec.u_parser``, all other registers
     - proved
     - proved
   * - ``u_dec.u_rc.margin_q`` (bits 4 to 10), ``u_enc.u_rc.margin_q`` (bits 4 to 9)
     - proved
     - random cycles
   * - ``u_enc``: ``l_delta``, ``l_over``, ``l_under``, ``c_sample``; ``u_dec.u_recon``:
       ``s1_delta``, ``s3_k``; ``u_dec.u_unpacker``: ``window_bits``,
       ``queue_count``, ``queue_head``; ``u_fm_wr.beat_addr``
     - proved
     - random cycles
   * - ``u_enc.u_group.store_residual``, ``store_recon``,
       ``u_enc.u_predict_*.left_normal``, part of ``u_dec.u_unpacker.window``
     - random cycles
     - random cycles

The 64 random runs of 20,000 cycles found no difference in any run.

Reads past the end of an array
------------------------------

Synthesis warns of six reads past the end of an array, and the parser has a
seventh that it does not warn of. Each is reached only from a state that
reset never reaches, because ``next_comp`` only moves from 0 to 1 or 2 and
from 2 back to 0, ``param_calc`` caps ``largest`` at 5, and ``feed_phase`` and
the FIFO's ``head`` wrap before 3 and 6.

.. list-table::
   :header-rows: 1

   * - File, line
     - Read
     - Past the end when
   * - ``fbc_dec_parser.sv``, 203
     - ``param_valid[comp_first]``
     - ``next_comp`` is 3
   * - ``fbc_dec_parser.sv``, 433
     - ``next_group[comp_first]``
     - ``next_comp`` is 3
   * - ``fbc_dec_parser.sv``, 421 and 422
     - ``count_first[param_first.largest]``, ``count_second[...]``
     - ``largest`` is 6 or 7
   * - ``fbc_dec_parser.sv``, 81 (``prefix_count``, no warning)
     - ``head[4-k]`` at k = 5
     - ``largest`` is 6 or 7
   * - ``fbc_dec_fifo.sv``, 27
     - ``entry[head]``
     - ``head`` is 6 or 7
   * - ``fbc_dec_recon.sv``, 363
     - ``group_data[28*c + 9*feed_phase +: 9]``
     - ``feed_phase`` is 3 (c = 2)

They are not the cause of the points on random cycles. We checked this on
the parser alone, outside the repository, with Yosys:

- From any defined state with defined inputs, the next state of ``carried``,
  ``param``, ``x_field``, ``x_param``, ``assembly``, ``steps_seen`` and
  ``height`` can never be X. The next state of ``x_valid``, ``x_mid``,
  ``x_count``, ``param_valid``, ``carried_valid``, ``next_group``,
  ``next_comp``, ``group``, ``group_bits_sum``, ``rc_group_bits``,
  ``slot_on``, ``slot_end``, ``frame_on`` and ``frame_parsed`` can.
- ``carried``, ``param`` and ``x_field`` fall back to random cycles
  although no X reaches them, while ``x_valid``, ``param_valid``,
  ``carried_valid`` and ``next_group`` are proved in every run although X
  reaches them. ``u_rc`` has no such read and still falls back. The check
  takes an X of the RTL as either value, so an X only widens what a point
  accepts.
- A scratch copy with the four parser reads bounded has no register whose
  next state can be X, and is proved equal to the original wherever the
  original is defined. Compared register by register with a netlist of the
  parser alone, ``carried`` and ``param`` were proved with and without the
  bounds, in about the same time.

The reads stay as they are in this release, because the RTL is frozen. They
still put an X into the parser's next state from unreachable states, which
the check accepts as either value.

Not checked
-----------

We did not rerun the ECO revision's check. The release run on the slower
machine noted the same parser registers for it. The check's time limit is
inferred from the solver pass's missing output, since the check prints no
time-out. The
parser-alone comparison used a netlist of our own synthesis, not the
layout's.
