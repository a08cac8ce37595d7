Release 1.5 run
===============

Run ``release-1.5`` is one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit 19bad32 with an
empty ``build/`` folder. The checkout lay beside the specification's locked
copy, so the lock check compared it. Commit 19bad32 holds the RTL, flow and
testbench of ``repair-1`` and its record ``repair-1-record`` in
``runs/signoff.csv``. Against 72c703a, whose testbench and checks
``repair-1`` ran, it changes only documents, run records, the layout picture
and ``runs/signoff.csv``.

The run started at 10:17 UTC and ended after 9,049 s with exit status 2,
because two own checks failed (below). The checkout was not moved during the
run.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 63
   * - floorplan, grid, scan
     - 35
   * - placement
     - 563
   * - side stage
     - 20
   * - clock trees
     - 505
   * - global route
     - 413
   * - detailed route
     - 1,818
   * - final
     - 279
   * - ECO
     - 3,039
   * - GDS, views, sign-off command and own checks
     - about 2,300

Database
--------

The database is ``repair-1``'s. The DEFs and the netlist are equal by MD5.
The GDS files differ only in their library and structure dates. They were
compared record by record with those dates blanked, using a scratch script
that is not kept.

.. list-table::
   :header-rows: 1

   * - file
     - ``repair-1``
     - ``release-1.5``
   * - ``1_synth.v``
     - 747ca5194dd79123094ad29d31972600
     - equal
   * - ``6_final.def``
     - 76a520b31819bf772681246198db078d
     - equal
   * - ``6_1_eco.def``
     - f681a191df90103a27ac1297ffc644bd
     - equal
   * - ``6_1_eco.v``
     - d985dfd9ce63b255c569d88bf2146104
     - equal

Sign-off
--------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        48 of 48 items passed, 230 s
   PASS  bench        20 of 20 items passed, 480 s
   PASS  clocks       40 of 40 items passed, 631 s
   PASS  drc          3 of 3 items passed, 690 s
   PASS  gatesim      24 of 24 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 1030 s
   PASS  rtl          7 of 7 items passed, 1047 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_lag_updates_per_cycle=15.977 synth_cells=66362 die_area_um2=22644 core_area_um2=21986 cell_area_um2=10389 wire_length_um=4.9273e+05 power_mw=96.475 period_ns=0.94118 setup_slack_ns=0.009301 hold_slack_ns=0.005013 timed_endpoints=43834 exceptions=22 excepted_endpoints=1660 max_delays_ns=10.941
   SIGNOFF PASS reflection_profiler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of ``repair-1``. The record check compared them
with ``runs/signoff.csv`` from ``repair-1-record``. Power, IR drop and
every path through the macros rest on the macros' typical-only model and
are estimates.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - coupled setup (``make coupling``)
     - PASS, +5.1 ps, coupling x2.0
   * - scan shift, 16 chains of ``6_1_eco.v``
     - PASS (149 s)
   * - four-state run
     - PASS (66 s)
   * - reset sweeps and random start states
     - PASS, full sweeps and 3 random start states (375 s)
   * - layout checks
     - FAIL on ``starting_utilization_pct`` alone, 50.03 against at most 50
   * - clock checks
     - FAIL on ``core_clk_skew_ps`` alone, 142.5 ps against at most 80. The
       flops spread over 65.9 ps (``core_clk_flop_skew_ps``), and the macro
       clock pins are 91.8 to 101.1 ps ahead of the mean flop
   * - floorplan check on the routed database
     - PASS

Both failures are the listed misses of ``repair-1``, with the same figures.
The sign-off command passed, but the specification counts the design as
signed off only when the own checks pass as well, so release 1.5 is not
signed off.

Not run
-------

``make check-layout-fails`` was not run on this database. Its result on the
same DEF is that of ``broken-repair-1`` (:doc:`rtl_repairs`). ``make
hold-buffers`` and ``make power-groups`` were not run again. Their figures are
those of ``repair-1``, whose DEF this run reproduced.
