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
     - (entry in place: 826, the decoder rate control among them)
   * - after
     - packed arrays
     - 0b7e37f layout
     - PASS, 7 of 7
     - 318 of 20,524, none in ``u_parser``, ``u_groups`` or ``u_rc``
   * - after
     - packed arrays
     - new synthesis
     - PASS, 7 of 7
     - 302, none in those three

Still open
----------

Synthesis warns of six reads past the end of an array (four in
``fbc_dec_parser.sv``, one in ``fbc_dec_fifo.sv`` and one in
``fbc_dec_recon.sv``). They are reached only from states that reset never reaches. The
only effect seen in the check is an X in the RTL's next ``x_mid[0]`` when
``param[1].largest`` is 7, which the check accepts as either value. They are
left as they are. The whole sign-off of the rebuilt base repeats the check on
its own layout (``runs/06-rebuilt-base.rst``).
