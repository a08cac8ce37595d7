Release 1.3 run
===============

Run ``release-1.3`` rebuilt the block from a clean checkout of commit
252de5a with an empty ``build/`` folder and signed it off:
``make signoff SIGNOFF_FLAGS=--release``. That commit adds the reset tests
(:doc:`reset_tests`), the final stage's new drop estimate
(:doc:`drop_estimate`) and the fill and write lines that the final and ECO
stages now share in ``flow/outputs.tcl``. The RTL is that of the freeze
(c2b9da0), and no functional ECO was needed, since no new check failed on
it. The whole target took 12,007 s (200 minutes) on this machine, which also
ran a CI run and ``eco-9`` during its first 86 minutes.

Database
--------

The rebuilt ECO stage's database is that of ``eco-8``: its DEF and its
netlist equal those of ``release-1.2`` byte for byte (``md5sum`` and
``cmp``), as did the final stage's DEF before it. ``eco-9``, the ECO stage
of the same flow in the working cache, gave the same files an hour earlier.

.. list-table::
   :header-rows: 1

   * - file
     - ``eco-8`` (``release-1.2``)
     - ``release-1.3``
   * - ``6_final.def``
     - 3249af8b162d316a10c99306c414d1cd
     - 3249af8b162d316a10c99306c414d1cd
   * - ``6_1_eco.def``
     - bbb835636cb966a0ed018261a4e63395
     - bbb835636cb966a0ed018261a4e63395
   * - ``6_1_eco.v``
     - equal (``cmp``)
     - equal (``cmp``)

Stage times: synthesis 114 s, placement 755 s, trees 507 s, global route
415 s, detailed route 2,185 s, final 340 s, ECO 5,647 s (both of its
sessions).

Sign-off
--------

::

   PASS  bench        20 of 20 items passed, 203 s
   PASS  gatesim      24 of 24 items passed, 714 s
   PASS  coverage     3 of 3 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 958 s
   PASS  slack        48 of 48 items passed, 357 s
   PASS  ir           2 of 2 items passed, 805 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_lag_updates_per_cycle=15.977 synth_cells=66290 die_area_um2=22644 core_area_um2=21986 cell_area_um2=10766 wire_length_um=5.1043e+05 power_mw=101.19 period_ns=0.94118 setup_slack_ns=0.013217 hold_slack_ns=0.004994 timed_endpoints=43828 exceptions=22 excepted_endpoints=1660 max_delays_ns=10.941
   SIGNOFF PASS reflection_profiler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The checkout lay outside the project's folder, so the lock check had
nothing to compare there. ``signoff run signoff/reflection_profiler.toml
--only lock`` from a checkout of the same commit beside the lock passed
(2 of 2 items). ``gatesim`` ran all twelve bench runs, ``reset_random`` and
``reset_sweep`` among them, on the synthesized and the final netlists from
three random starts and from all ones. Every recorded figure equals that of
``runs/signoff.csv`` (``release-1.2``), so no new record was written.

The project's own checks, from the same target::

   PASS coupled setup worst slack 5.7 ps, coupling x2.0
   scan shift PASS: 16 chains of build/reflection_profiler/6_1_eco.v shift with their recorded length and parity (127 s)
   fourstate PASS (rtl): no unknown on tap_valid, tap_data, ring_out or scan_out after reset (63 s)
   resets PASS: full sweeps and 3 random start states (214 s)
   PASS slvt_share_pct 6.18 28
   PASS starting_utilization_pct 49.96 50
   PASS lane_clk1_capture_spread_ps 12.2 20
   PASS lane_clk3_capture_insertion_ps 127.6 150
   PASS core_clk_skew_ps 54.1 80
   PASS core_clk_insertion_ps 308.5 350
   PASS clock_pins_with_wire_parasitics 10487 10487
   layout checks PASS

The target ended with exit status 0.

Figures
-------

Every figure equals that of ``release-1.2``: setup +13.2 ps at SS in
``func``, +166 ps at TT, +231 ps at FF, +6.6 ns in ``shift``; hold +5.0 ps
at FF, +8.1 ps at TT, +14.5 ps at SS in both modes; lane port skew up to
24.5 ps; clock slew 29.3 ps at TT; drop VDD 0.79% and VSS 1.04%; power
101.2 mW at TT with 62.9 mW in the macros; 74,670 placed cells; 2,959 um of
M7 wire; coverage 99.2% of lines and 98.7% of branches; mutants 29 of 30
and 18 of 20 with the same three survivors. The new bench runs killed no
further mutant. Timing through the macros, the drop and the power rest on
their typical-only model and are estimates.

The final stage's own drop estimate now reads 1.35% on VDD and 1.94% on VSS
at SS in this run's reports (``reports/6_final_ir_VDD.txt`` and
``6_final_ir_VSS.txt``), where the last release's rebuild read 10.38% and
9.61% (:doc:`drop_estimate`).
