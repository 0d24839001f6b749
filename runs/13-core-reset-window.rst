Core reset window sweep
=======================

Review row P4: the interface states ``CORE_RESET`` after a core reset that
starts while the handshakes come up again after an APB reset as 0 if the
core side is not up yet, 1 once the APB side has seen it up, and either
value in between. The fix revisions' bench test ``core_reset`` covers
overlapping resets and a core reset starting as the APB reset ends; the
window itself was not swept.

``eco/tb_window.patch`` adds the test ``core_reset_window`` to a copy of the
fix revision's patched bench. ``make fix-reset-window`` and ``make
eco-fix-reset-window`` build it on the RTL of ``fbc_fix`` and
``fbc_eco_fix`` and run it. Each of 161 steps resets the APB side for
50 ns, waits 50 to 250 ns (steps of 1.25 ns, after a random phase of
``apb_pclk``), resets the core for 50 ns, waits until ``COMMIT`` is accepted
and reads ``STATUS``. The outcome is judged by ``core_live``, ``core_seen``
and ``hs_open`` as ``rst_n`` falls.

Result, both revisions alike (seed 13, run on 646ae06, the commit that
adds this record):

.. code-block:: text

   core reset window: core side down: 65 read 0, 0 read 1
   core reset window: between: 6 read 0, 20 read 1
   core reset window: seen up: 0 read 0, 70 read 1
   RESET WINDOW PASS: 161 offsets

Depending on the phase of ``apb_pclk``, the core side was first up at an
offset of 127.5 ns and always from 145 ns; the APB side had seen it up at
158.75 ns at the earliest and always from 168.75 ns.

Seen to fail: with ``hs_open`` taken out of the set, every step read 1
with the core side down (the first at 50 ns); with ``core_live`` added to
the set, steps seen up read 0 (the first at 151.25 ns).

Not run: the sweep on the final netlists, other seeds, and the window
after an APB reset with ``clk`` stopped.
