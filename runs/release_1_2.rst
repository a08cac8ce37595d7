Release 1.2 run
===============

Run ``release-1.2`` is the sign-off of ``eco-8``'s database (record
:doc:`third_route`): the ECO stage of ea935dd on ``route-3``, the flow from
synthesis whose floorplan gives eight write-mask pins one tie cell. Every
run below was made from a clean checkout, with ``build/`` linked to the
cache that held ``route-3`` and ``eco-8``; only the GDS and the views were
rebuilt, since every other stage's inputs equalled those of the databases.
The lock check had nothing to compare from a clean checkout (N/A).

1. ``make signoff SIGNOFF_FLAGS="--record --release"`` at daafec7. The
   sign-off command refused the pair (``SIGNOFF ERROR: CI and releases
   compare figures with the record; write it in a run of your own``); the
   rest of the target ran, and its own checks are those given below.
2. ``signoff run signoff/reflection_profiler.toml -D final=6_1_eco
   --record`` in the same checkout, which wrote ``runs/signoff.csv``
   (committed in 0445753)::

      PASS  design, placement, size, structure, grid, equiv, bench, macros
      PASS  crossings, parasitics, electrical, corners, coverage
      PASS  slack        48 of 48 items passed
      PASS  lvs          7 of 7 items passed
      PASS  power, gatesim, drc, constrained, exceptions, sdc, ir
      PASS  clocks       40 of 40 items passed
      PASS  routing      6 of 6 items passed
      PASS  mutants, rtl, goals
      N/A   record       14 figures were written to runs/signoff.csv, not compared
      figures: setup_slack_ns=0.013217 hold_slack_ns=0.004994 power_mw=101.19 cell_area_um2=10766 wire_length_um=5.1043e+05
      SIGNOFF PASS reflection_profiler: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

3. ``make signoff SIGNOFF_FLAGS=--release`` at 0445753, with
   ``signoff/pending`` gone. The release bars applied, and the record check
   compared this run's figures with ``runs/signoff.csv``::

      PASS  record       16 of 16 items passed
      SIGNOFF PASS reflection_profiler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   The own checks passed again, with the figures of run 1 below, and
   ``make signoff`` ended without ``a check failed``. ``make coupling``
   found its report up to date and printed nothing: the report was made in
   run 1 from the same database, after that database was written.

The project's own checks of run 1::

   PASS coupled setup worst slack 5.7 ps, coupling x2.0
   scan shift PASS: 16 chains of build/reflection_profiler/6_1_eco.v shift with their recorded length and parity
   fourstate PASS (rtl): no unknown on tap_valid, tap_data, ring_out or scan_out after reset
   PASS starting_utilization_pct 49.96 50
   PASS lane_clk1_capture_spread_ps 12.2 20 (lane_clk0 4.1, lane_clk2 11.7, lane_clk3 3.2)
   PASS lane_clk3_capture_insertion_ps 127.6 150 (lane_clk0 115.5, lane_clk1 117.5, lane_clk2 119.3)
   PASS core_clk_skew_ps 54.1 80
   PASS core_clk_insertion_ps 308.5 350
   PASS clock_pins_with_wire_parasitics 10487 10487
   check_layout: all within limits
   check_clocks: all within limits
   layout checks PASS

Figures
-------

Setup +13.2 ps at SS in ``func`` (``u_canceller.group_lag[17]`` to a
selector window register), +166 ps at TT, +231 ps at FF, +6.6 ns in
``shift``. Hold +5.0 ps at FF (``u_lane1.entries[284]`` to the scan input of
``entries[399]``), +8.1 ps at TT, +14.5 ps at SS, the same in both modes.
Lane port skew 18.0 to 24.5 ps at SS, clock slew 29.3 ps at TT, worst slew
261.9 ps at SS, 0 open nets of 75,184, 0 router violations and 0 deck
markers judged, drop VDD 0.79% and VSS 1.04%, power 101.2 mW at TT (62.9
mW in the macros), 74,670 placed cells, 2,959 um of M7 wire. The macros'
typical-only model makes the timing through them, the drop and the power
estimates.

Against ``release-1.1``: setup +13.2 ps for +9.2 ps, coupled setup +5.7 ps
for +5.3 ps, hold at FF +5.0 ps for +3.4 ps and at TT +8.1 ps for +10.1 ps;
the lane capture spread grew from 2.9 to 3.6 ps to 3.2 to 12.2 ps (limit
20 ps), and core skew fell from 60.6 to 54.1 ps.
