Release 1.1 run
===============

Run ``release-1.1`` is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit d4dbf5b (tag ``v1.1``), with ``build/`` linked to the
cache that held the databases of ``route-2`` and its ECO run ``eco-5``
(record :doc:`third_route`). No stage was rebuilt, since every stage's inputs
equalled those of the databases. The lock check had nothing to compare
from the clean checkout (N/A). The sign-off command's verdict::

   PASS  design, placement, size, grid, structure, equiv, coverage, macros, bench
   PASS  lvs          7 of 7 items passed
   PASS  crossings, parasitics, electrical, corners
   PASS  slack        48 of 48 items passed
   PASS  power, drc, gatesim, ir
   PASS  routing      6 of 6 items passed
   PASS  clocks       40 of 40 items passed
   PASS  constrained, sdc, exceptions, rtl, mutants, goals
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.009154 hold_slack_ns=0.003444 power_mw=101.07 cell_area_um2=10769 wire_length_um=5.0746e+05
   SIGNOFF PASS reflection_profiler: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks of the same run::

   scan shift PASS: 16 chains of build/reflection_profiler/6_1_eco.v shift with their recorded length and parity
   fourstate PASS (rtl): no unknown on tap_valid, tap_data, ring_out or scan_out after reset
   FAIL starting_utilization_pct 50.05 50
   PASS lane_clk0_capture_spread_ps 2.9 20 (lane_clk1 3.6, lane_clk2 2.9, lane_clk3 3.5)
   PASS lane_clk3_capture_insertion_ps 131.6 150 (lane_clk0 114.5, lane_clk1 115.2, lane_clk2 118.0)
   PASS core_clk_skew_ps 60.6 80
   PASS core_clk_insertion_ps 309.0 350
   PASS clock_pins_with_wire_parasitics 10487 10487
   make signoff: a check failed

``make coupling`` found its report up to date and printed nothing: the
report had been made from the same database for ``eco-5``, after that
database was written. It reads::

   PASS coupled setup worst slack 5.3 ps, coupling x2.0

Figures
-------

Setup +9.2 ps at SS in ``func`` (``u_accumulators.watch_values[448]`` to
``u_picker.key[14][29]``), +156 ps at TT, +221 ps at FF, +6.6 ns in
``shift``. Hold +3.4 ps at FF (``watch_values[500]`` to ``u_ram7``'s
``wdata_in[52]``), +10.1 ps at TT, +19.4 ps at SS, the same in both modes.
Lane port skew 16.0 to 21.6 ps at SS, clock slew 32.6 ps at TT, worst slew
314.8 ps, 0 open nets, 0 router violations and 0 deck markers judged, drop
VDD 0.83% and VSS 1.18%, power 101.1 mW at TT (62.9 mW in the macros). The
macros' typical-only model makes the timing through them, the drop and the
power estimates.

Not signed off
--------------

The starting utilization misses by 0.05 points; ``signoff/pending`` keeps
the row, and ``signoff run --release`` was therefore not run.
