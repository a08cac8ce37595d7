RTL repairs and layout repair-1
===============================

Two defects of the tap-update port and the removal queue were mended in the
RTL, the testbench gained the cases that show them, and the repaired RTL
was laid out once from synthesis in run ``repair-1``. The own clock check
now judges the ``core_clk`` skew over every sink at its own arrival.
OpenROAD ran at 6 threads, 8 for detailed routing. Figures that involve
the macros rest on their typical-only Liberty and are estimates.

Tap port in reset
-----------------

``tap_valid`` was formed from the datapath reset, which
``control_registers`` registers from the core reset, so it fell one core
edge after ``rst_n``. An equalizer that raised ``tap_ready`` in the cycle
in which ``rst_n`` fell took the update at the next edge, and the
canceller placed its group there. ``tap_valid`` and the update flag that
drives ``place_valid`` are now gated by the core reset as well, which
asserts as soon as ``rst_n`` falls (f9eb9f0).

The testbench's reset monitor allowed ``tap_valid`` high for two core
edges after the fall. It now requires ``tap_valid`` low at every falling
and rising core edge while ``rst_n`` is low, and ``reset_at_acceptance``
(run ``reset_min``) drops ``rst_n`` 20, 100, 250, 420 and 700 ps before the
edge at which a ready equalizer would take a held update. On the RTL of
e815cd8 the new bench failed ``reset_min``, ``resets``, ``reset_random``
and ``reset_sweep`` (run ``tb-e815``)::

   reset_min: tap_valid is 1 at a rising core edge 0.020 ns after rst_n fell
   resets: tap_valid is high while the core is in reset

Removal of a group placed again
-------------------------------

A ``GROUP[g]`` write with ``placed`` 1 placed the group while its removal
was queued or at the port, and the removal still went out, so the
equalizer dropped a group that the profiler kept placed and whose lags
it left out of every later pick. Such a write is now ignored from the
write or reset that queues the removal until the equalizer takes it. The
picker gives ``control_registers`` the groups whose removal is requested,
queued or offered (``removal_pending``), and the register block drops the
write as it drops one with an illegal lag.

``place_while_removal_offered`` now expects ``GROUP[0]`` to read 0 after
the removal, and ``place_while_removal_queued`` covers a removal queued
behind another. On e815cd8 the first failed::

   cases: GROUP[0] placed while its removal was offered: 1 removals of group 0, GROUP[0] reads 000100c8, equalizer holds group 0: 0

Three more places of the bench rested on the old row. The bench's own
group model counted such a write as placing the group, the group-3 check
of ``test_removals`` expected it placed, and the held-removal dwell of
``exact`` loaded case 3 while the soft reset's removals were held. The
model and the group-3 check now follow the row, and the held-removal dwell
holds the removal of a group that case 3 leaves free.

With those in place, the last check of ``backpressure`` failed at seed 1,
``update 0005ffffffc966c0 after held removals is at no echo``. The
profile of that dwell peaked at lag 432 (-874), while the echo at 450 read
-258, so the offer was the right pick of a profile of only 4 sweeps whose
6-bit errors leave noise as large as the echoes. A channel model put 18%
of such dwells off every echo. The dwell there now adds 16 sweeps, for
which the model gives 0.0015%, and seeds 1 to 5 pass.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - testbench
     - result
   * - ``tb-r0``
     - f9eb9f0
     - of e815cd8
     - 17 of 20; ``exact``, ``cases`` and ``backpressure`` fail on the old row
   * - ``tb-e815``
     - e815cd8
     - new cases
     - 15 of 20; ``cases``, ``resets``, ``reset_min``, ``reset_random``, ``reset_sweep`` fail
   * - ``tb-r1``
     - f9eb9f0
     - new cases
     - 18 of 20; ``exact`` and ``backpressure`` fail on the old row
   * - ``tb-r2``
     - f9eb9f0
     - model, group-3 check and ``exact`` setup follow the row
     - 19 of 20; ``backpressure`` fails on the 4-sweep dwell
   * - ``tb-r3``
     - f9eb9f0
     - 72c703a
     - 20 of 20

Each new or changed check fails with its inversion (``+broken=22`` and 25
to 31). ``tests/resets/broken.sh`` ran its 30 inversions with the
testbench of ``tb-r2`` and caught each, and on 72c703a all 31 (``resets
broken PASS``), followed by ``tests/resets/run.sh`` (``resets PASS: full
sweeps and 3 random start states``). Run ``fn-r3``, the function checks
of CI (``signoff run ... --only lock,design,bench,mutants,coverage``) in a
clean clone of 72c703a, passed design, bench, coverage (99.2% of lines,
98.7% of branches) and mutants (29 of 30, 19 of 20 control, survivors 6
and 94 as before); ``lock`` had no locked copy beside that clone to
compare.

Clock skew over every sink
--------------------------

``scripts/check_clocks.tcl`` added the 90 ps advance to each macro clock
pin before it took the spread, so ``rec-2`` printed 62.5 ps where its
sinks spread over 142.4 ps. The check now takes ``core_clk_skew_ps`` over
every flop and macro clock pin at its own arrival, beside the flop-only
skew and, for information, the spread with the macro pins moved by their
advance. The macro clock schedule and the 80 ps target cannot both hold,
so the item is a miss by design (specification, Clock trees).
``tests/layout/broken.sh`` now expects its delayed macro pin to fail that
pin's own schedule.

Coupled setup in the ECO stage
------------------------------

``cand-1.5`` ended at -0.1 ps in ``make coupling``. The ECO stage now reads
the coupled extraction of the final wires after the slew swap and, for at
most three rounds, gives every cell on a path below 2 ps the next faster
flavor, which moves no wire. In ``repair-1`` the coupled worst slack was
already 5.1 ps, so no cell was swapped::

   setup: round 1, coupled worst slack 5.1 ps
   setup: 0 cells swapped, coupled worst slack 5.1 ps, hold worst slack 5.0 ps

Layout ``repair-1``
-------------------

``make signoff`` ran in a clean clone of f9eb9f0 with an empty build
folder, from synthesis to the sign-off command and the own checks. The
clone was moved to 72c703a during the ECO stage; no stage input differs
between the two commits, so the stages stood and the sign-off command and
own checks ran with the final testbench and clock check. Stage times:
placement 13 min, detailed routing 40 min with 0 violations, ECO stage
52 min, from synthesis to the GDS 2 h 15 min.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rec-2``
     - ``repair-1``
   * - synthesized cells
     - 66,435
     - 66,362
   * - placed cells, cell area
     - 69,023, 10,385 um2
     - 69,042, 10,389 um2
   * - setup at SS, ``func``
     - +12.4 ps
     - +9.3 ps
   * - setup with the reserved tracks wired (``make coupling``)
     - +4.9 ps
     - +5.1 ps
   * - hold at FF
     - +3.8 ps
     - +5.0 ps
   * - worst slew at SS
     - 340.3 ps, fails
     - 299.0 ps
   * - hold buffers in all, on macro inputs
     - 910, 2
     - 956, 4
   * - ``power_mw`` (estimate)
     - 96.46
     - 96.47
   * - ``core_clk`` skew over every sink
     - 142.4 ps
     - 142.5 ps
   * - flop skew, insertion
     - 62.5 ps, 321.4 ps
     - 65.9 ps, 325.8 ps
   * - macro pins off their schedule
     - 0.6 to 6.0 ps
     - 0.0 to 11.7 ps

The sign-off command passed every check::

   SIGNOFF PASS reflection_profiler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable because the clone had no locked copy beside
it; ``signoff lock`` in the project passes. The record run
``repair-1-record`` on the same database passed 27 checks and wrote
``runs/signoff.csv``. Of the own checks, ``make coupling`` (+5.1 ps), scan
shift of all 16 chains, four-state, the reset sweeps and the floorplan
check of the final database passed. The layout and clock checks failed
two items, both listed misses::

   FAIL starting_utilization_pct 50.03 50
   FAIL core_clk_skew_ps 142.5 80
   PASS core_clk_flop_skew_ps 65.9 80
   INFO core_clk_scheduled_skew_ps 65.9 (macro pins plus 90 ps)
   INFO core_clk_macro_offset_ps 91.8 to 101.1 ahead of the mean flop at 284.4

The starting utilization is the same 50.03% as in ``cand-1.5``, for the
same cause (:doc:`candidate_1_5`). ``make hold-buffers`` counted 411
buffers on scan inputs, 4 on macro inputs, none between lane pin
registers and FIFO entries and 541 on other paths. ``make power-groups``
agreed with the sign-off run's report in every group.

``make check-layout-fails`` on the same database (run ``broken-repair-1``)
failed each damaged input on its item but one. The narrowed core cannot be
judged while the clean database already fails the starting utilization,
as in ``broken-rec-2``::

   layout broken PASS: delayed macro clock pin
   layout broken FAIL: narrower floorplan core, the clean input already fails starting_utilization_pct
