Runs
====

Every run below used the flow in this repository on this machine, with
OpenROAD at 6 threads, 8 for detailed routing. Timing is at the SS corner (0.63 V, 100 C) with 5%
derates early and late on cells and nets, 10% on the macros, the
specification's uncertainty, with ideal clocks up to placement and
propagated clocks after the trees. Figures that involve the
macros rest on their typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``synth-r16``
     - 5f67cc0, ``RESIDUALS`` = 16
     - synthesis
     -
     -
     -
     -
     -
     - 74,170 cells, 11,950 um2
   * - ``synth-r8``
     - 5f67cc0, ``RESIDUALS`` = 8
     - synthesis
     -
     -
     -
     -
     -
     - 64,798 cells, 10,742 um2
   * - ``place-1``
     - 5f67cc0
     - placement
     - -2.2
     - -5.8
     - met
     - not run
     - not run
     - 11,941 um2 (55%)
   * - ``place-2``
     - 6c6610e
     - placement
     - -1.4
     - -5.8
     - met
     - not run
     - not run
     - 69,875 cells, 10,120 um2 of cells, 12,088 um2 with taps (56%)
   * - ``cts-a`` to ``cts-c``
     - c2b9da0 and the working copy before it
     - clock trees
     - -26.6 (``cts-c``)
     -
     - 5,822 hold buffers
     -
     -
     - see :doc:`clock_trees`
   * - ``route-1``
     - c2b9da0
     - GDS, views, whole sign-off run
     - -14.0
     - -206.1
     - -17.2 at FF
     - 0
     - 36 router, 34 deck markers
     - 76,827 cells, 10,890 um2 of cells, 58.5%
   * - ``eco-1``
     - c2b9da0
     - ECO on ``route-1``, not taken
     - met
     - 0
     - met at FF
     -
     - 565 router
     - see :doc:`first_route`

   * - ``route-2``
     - c2b9da0, flow 62823ff
     - routed database
     - +0.7
     - 0
     - -2.4 at FF
     - 0
     - 0 router
     - 74,391 cells, 57.8%
   * - ``eco-2``
     - c2b9da0, flow 62823ff
     - ECO on ``route-2``, whole sign-off run
     - +12.1
     - 0
     - -12.2 at FF in ``shift``
     - 0
     - 0 router, 0 deck
     - 74,449 cells, 10,731 um2 of cells, 57.8%
   * - ``eco-3``
     - c2b9da0
     - ECO on ``route-2``, not taken
     - +12.1
     - 0
     - -13.1 at FF
     -
     - 0 router
     - see :doc:`second_route`

   * - ``eco-4``
     - c2b9da0
     - two-round ECO on ``route-2``
     - +1.3
     - 0
     - +4.2 at FF
     -
     - 0 router, 3 nets unrouted
     - 74,984 cells, 10,771 um2 of cells, 57.9%
   * - ``release-1.0``
     - c2b9da0, a9b2436
     - whole sign-off run of ``eco-4``
     - +1.3 (coupled -0.7)
     - 0
     - +4.2 at FF
     - 0
     - 0 deck, 3 opens
     - see :doc:`release_1_0`

   * - ``eco-5``
     - c2b9da0, flow 8daed32
     - two-round ECO on ``route-2``, whole sign-off run
     - +9.2 (coupled +5.3)
     - 0
     - +3.4 at FF
     - 0
     - 0 router, 0 deck, 0 opens
     - 74,947 cells, 10,769 um2 of cells, 57.9%
   * - ``route-3``
     - c2b9da0, flow 5d5071a (merged in fca428f)
     - final stage, write-mask ties shared
     - met
     - 0
     -
     - 0
     - 0 router
     - see :doc:`third_route`
   * - ``eco-6``
     - c2b9da0, flow 5d5071a
     - two-round ECO on ``route-3``, not taken
     - met
     - 0
     -
     -
     - 34 router
     - see :doc:`third_route`
   * - ``eco-7``
     - c2b9da0, flow 901db24
     - ECO on ``route-3``, stopped in its first round
     -
     -
     -
     -
     - 34 router after an in-session reroute
     - see :doc:`third_route`
   * - ``reroute-a``
     - c2b9da0
     - scratch reroute of ``eco-6``'s 36 marker nets
     -
     -
     -
     -
     - 0 router
     - see :doc:`third_route`
   * - ``reroute-b``
     - c2b9da0, flow ea935dd
     - ``flow/eco_finish.tcl`` on ``reroute-a``'s database, sign-off run
     - +13.2
     - 0
     - +5.0
     -
     - 0 router
     - see :doc:`third_route`
   * - ``eco-8``
     - c2b9da0, flow ea935dd
     - two-round ECO on ``route-3``, finished in a fresh session
     - met
     - 0
     - met
     -
     - 0 router
     - see :doc:`third_route`
   * - ``release-1.2``
     - c2b9da0, daafec7
     - whole sign-off run of ``eco-8``
     - +13.2 (coupled +5.7)
     - 0
     - +5.0 at FF
     - 0
     - 0 router, 0 deck, 0 opens
     - 74,670 cells, 10,766 um2 of cells, 57.9%
   * - ``final-drop``
     - c2b9da0, flow a8e6cad
     - final stage on ``route-3``, drop estimate at 0.3 a cycle
     - met
     - 0
     - met
     -
     - DEF equal to ``eco-8``'s final stage
     - drop estimate VDD 1.35%, VSS 1.94%; see :doc:`drop_estimate`
   * - ``eco-9``
     - c2b9da0, flow a8e6cad
     - ECO stage on ``final-drop``, the fill and write lines shared
     - met
     - 0
     - met
     -
     - 0 router
     - DEF and netlist equal to ``eco-8``'s; see :doc:`release_1_3`
   * - ``release-1.3``
     - c2b9da0, 252de5a
     - whole ``make signoff`` from a clean checkout, ``eco-8``'s database rebuilt
     - +13.2 (coupled +5.7)
     - 0
     - +5.0 at FF
     - 0
     - 0 router, 0 deck, 0 opens
     - 74,670 cells, 10,766 um2 of cells, 57.9%
   * - ``func-1``
     - c2b9da0 and ``eco/rtl.patch``
     - functional ECO on ``eco-8``, flow report
     - -125.5
     - -4,026
     - met
     - not reported
     - 0 router
     - 218 cells added
   * - ``func-2``
     - c2b9da0 and ``eco/rtl.patch``
     - functional ECO on ``eco-8``, flow report
     - -58.3
     - -2,677
     - met
     - not reported
     - 0 router
     - 283 cells added
   * - ``func-3``
     - c2b9da0 and ``eco/rtl.patch``
     - functional ECO on ``eco-8``, flow report; sign-off ``eco-w1``
     - +3.6 (coupled -6.6)
     - 0
     - met
     - not reported
     - 0 router
     - 354 cells added
   * - ``func-4``
     - c2b9da0 and ``eco/rtl.patch``
     - functional ECO on ``eco-8``; sign-off ``eco-w2``
     - +7.2 (coupled +3.9)
     - 0
     - +4.9 at FF
     - not reported
     - 0 router, 0 deck, 0 opens
     - 75,024 cells, 10,805 um2 of cells, 58.1%
   * - ``release-1.4``
     - c2b9da0 and ``eco/rtl.patch``; 5a3ca3f, 23271c1
     - ``make all`` from a clean checkout, then ``make signoff --release``; ``eco-8`` and ``func-4`` rebuilt
     - +7.2 (coupled +3.9)
     - 0
     - +4.9 at FF
     - not reported
     - 0 router, 0 deck, 0 opens
     - 75,024 cells, 10,805 um2 of cells, 58.1%
   * - ``rebuild-1.4``
     - tag ``v1.4`` (6a7e29b)
     - ``make signoff`` from a clean checkout, SIGNOFF PASS; power check on
       its functional ECO
     - as ``release-1.4``
     -
     -
     -
     - 0 router
     - DEFs equal to ``eco-8``'s; 2,940 hold buffers, 101.2 mW
   * - ``rec-1``
     - folded RTL; d3159fc
     - global route; stopped in detailed route
     - 0.0 at the global-route estimate
     - 0
     -
     - 0
     -
     - 71,268 cells, 10,613 um2 of cells; macros 12 to 26 ps late
   * - ``rec-2``
     - folded RTL with the picker's stage clocks; 3ed2c73
     - ECO stage, sign-off ``rec-2-record``
     - +12.4 (coupled +4.9)
     - 0
     - +3.8 at FF
     - 0
     - 0 router, 0 deck, 0 opens; slew 340 ps on 13 pins
     - 69,023 cells, 10,385 um2 of cells, 56.2%; 96.46 mW
   * - ``trim-69``, ``trim-111``, ``trim-undo``
     - folded RTL with the picker's stage clocks; 4de133b, one setting
       changed each
     - tree stage on ``rec-2``'s placement
     -
     -
     -
     -
     -
     - macro trims kept (``trim-69``), a pin outside the window failing
       the stage (``trim-111``), trims taken out (``trim-undo``)
   * - ``eco-check``
     - the same; 4de133b
     - ECO stage on ``rec-2``'s ``6_final``
     - met (flow report)
     - 0
     -
     -
     - 0 router; slew 321.1 ps on one pin
     - 69,025 cells, 10,385 um2 of cells
   * - ``cand-1.5``
     - the same; 301d5de, tree stage on 4de133b, ECO stage on 47b93ee
     - ECO stage, ``make signoff`` and ``cand-1.5-record``
     - +9.3 (coupled -0.1)
     - 0
     - +4.1 at FF
     - 0
     - fails ``routing``, ``drc``, ``lvs`` (wire patches lost in the ECO stage's second write)
     - 69,025 cells, 10,385 um2 of cells; 96.46 mW
   * - ``repair-1``
     - f9eb9f0 (tap port and removal queue repaired); checks of 72c703a
     - ``make signoff`` from an empty build folder, and ``repair-1-record``
     - +9.3 (coupled +5.1)
     - 0
     - +5.0 at FF
     - 0
     - 0 judged, 0 router violations; SIGNOFF PASS, 28 checks
     - 69,042 cells, 10,389 um2 of cells; 96.47 mW
   * - ``release-1.5``
     - 19bad32, the RTL and flow of ``repair-1``
     - ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder
     - +9.3 (coupled +5.1)
     - 0
     - +5.0 at FF
     - 0
     - 0 judged, 0 router violations; SIGNOFF PASS, 29 checks with the lock
     - 69,042 cells, 10,389 um2 of cells; 96.47 mW; DEFs equal to ``repair-1``'s

The records are :doc:`first_synthesis` (``synth-r16`` and ``synth-r8``),
:doc:`first_placement` (``place-1`` and ``place-2``), :doc:`clock_trees`
(``cts-a`` to ``cts-c``), :doc:`first_route` and :doc:`first_signoff`
(``route-1``), :doc:`second_route` (``route-2`` and its ECO runs), :doc:`release_1_0`, :doc:`third_route` (``eco-5``, ``route-3``,
``eco-6`` to ``eco-8``, ``reroute-a`` and ``reroute-b``), :doc:`release_1_1`,
:doc:`release_1_2`, :doc:`release_1_3` (``eco-9`` and ``release-1.3``) and
:doc:`functional_eco` (``func-1`` to ``func-4``, ``eco-w1``, ``eco-w2`` and
``eco-rec``), :doc:`release_1_4` and :doc:`power_area_recovery`
(``rebuild-1.4``, ``rec-base``, ``rec-p1``, ``rec-c1`` to ``rec-c8``,
``cts-t1``, ``cts-t2``, ``rec-r1``, ``activity-1``, ``fold-check``,
``gate-func``, ``rec-1``, ``rec-2``, ``rec-2-power``, ``rec-2-record`` and
``broken-rec-2``), and :doc:`candidate_1_5` (``floorplan-cells-1``,
``trim-69``, ``trim-111``, ``trim-undo``, ``eco-check``, ``eco-swap``,
``eco-swap-2``, ``lvs-fix``, ``drc-fix``, ``coupling-check``, ``cand-1.5``
and ``cand-1.5-record``), and :doc:`rtl_repairs` (``tb-r0`` to ``tb-r3``,
``tb-e815``, ``fn-r3``, ``repair-1``, ``repair-1-record`` and
``broken-repair-1``), and :doc:`release_1_5` (``release-1.5``). The final stage's drop estimate (``drop-probe`` and
``final-drop``) is in :doc:`drop_estimate`. Timing from ``route-1`` on is on extracted
parasitics with propagated clocks.

The bench runs for the resets, which involve no flow run, are recorded in
:doc:`reset_tests`. The cases where requests meet, run on the released RTL and on
the functional ECO's RTL, are recorded in :doc:`interface_cases`, with the
later runs ``tb-cases``, ``broken-cases``, ``fn-r4``, ``swap-cases``,
``swap-mutants``, ``tb-swap``, ``broken-swap`` and ``fn-r5``.
