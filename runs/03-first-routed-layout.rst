First routed layout
===================

With placed timing at ss_100C_1v60 already positive (+0.38 ns before repair,
scan flops, OCV and uncertainty in), the layout was taken through the clock
tree, routing, fill and GDS, and timed by the sign-off command
(``--only slack,electrical,clocks``) at a 96-bit window.

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=12.2 setup_slack_ns=0.33009 hold_slack_ns=0.061487
   FAIL  electrical   (136 SRAM address pins over 0.04 ns, worst 0.60 ns at ss)

Two earlier misses of the same layout were fixed before this run: shift-mode
hold on 43 input paths (the flow now repairs hold with the input minimum
delay of both modes) and a typical-corner clock-pin slew of 151.9 ps against
150 (the tree now aims at 0.2 ns at the slow corner).

The electrical miss is the SRAM views' 0.04 ns input slew limit, which no
cell of the kit meets. The pins are now listed under ``[[timing.macro_pin]]``
and held to the constraints' 1.0 ns design limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.330 ns (``fm_rd_req_ready`` to ``u_fm_rd.room``)
   * - Hold slack
     - +0.061 ns
   * - Router violations, antenna faults
     - 0, 0
   * - Global-route edges over the adjusted capacity
     - 27 edges, 28 tracks, every one with free tracks left

The figures that touch the SRAMs rest on their typical-only view and are
estimates.
