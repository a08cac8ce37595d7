Release 1.4 run
===============

Run ``release-1.4`` rebuilt the block in an empty ``build/`` folder of a
clean checkout and signed off the functional ECO (:doc:`functional_eco`).
It ran in two steps in the same checkout and folder:

1. ``make all`` from a clean checkout of commit 5a3ca3f with an empty
   ``build/`` folder and an empty home folder. It rebuilt every stage from
   synthesis to the functional ECO, its GDS and the hand-off views in
   9,814 s.
2. The checkout was fast-forwarded to commit 23271c1, and
   ``make signoff SIGNOFF_FLAGS=--release`` ran in it. Between the two
   commits no input of a flow stage changed: they add the testbench patch
   ``eco/tb.patch``, documents, run records, ``runs/signoff.csv`` and test
   scripts. The stamps therefore rebuilt only the patched copy of the RTL and
   testbench and the patched synthesis, which step 1 had not built, and then
   the command and the own checks ran.

This is not one uninterrupted ``make signoff`` from a clean checkout of the
final commit: the stages were built from 5a3ca3f, and step 2 relied on the
content stamps to show that nothing they read had changed.

Database
--------

The rebuilt ECO stage's database is that of ``eco-8``, and the functional
ECO's database is that of ``func-4``, byte for byte (``md5sum``, ``cmp``).

.. list-table::
   :header-rows: 1

   * - file
     - earlier run
     - ``release-1.4``
   * - ``6_final.def``
     - 3249af8b162d316a10c99306c414d1cd (``eco-8``)
     - 3249af8b162d316a10c99306c414d1cd
   * - ``6_1_eco.def``
     - bbb835636cb966a0ed018261a4e63395 (``eco-8``)
     - bbb835636cb966a0ed018261a4e63395
   * - ``6_1_eco.v``
     - equal (``cmp``, ``eco-8``)
     - equal
   * - ``6_2_functional.def``
     - eaf79f393bcd04a62bda261088d2bde4 (``func-4``)
     - eaf79f393bcd04a62bda261088d2bde4
   * - ``6_2_functional.v``
     - b43bd9772d4d8f2af4e22eea4be61078 (``func-4``)
     - b43bd9772d4d8f2af4e22eea4be61078

``make signoff`` then took 1,849 s and exited 0. Stage times: ECO 4,638 s, functional ECO 1,198 s, its GDS 11 s. The whole
of step 1 took 9,814 s.

Sign-off
--------

::

   PASS  frozen       10 of 10 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  slack        48 of 48 items passed, 195 s
   PASS  bench        20 of 20 items passed, 647 s
   PASS  gatesim      24 of 24 items passed, 778 s
   PASS  coverage     3 of 3 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 1021 s
   PASS  ir           2 of 2 items passed, 894 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_lag_updates_per_cycle=15.977 synth_cells=66481 die_area_um2=22644 core_area_um2=21986 cell_area_um2=10805 wire_length_um=5.1364e+05 power_mw=101.2 period_ns=0.94118 setup_slack_ns=0.007224 hold_slack_ns=0.004913 timed_endpoints=43828 exceptions=22 excepted_endpoints=1660 max_delays_ns=10.941
   SIGNOFF PASS reflection_profiler-functional: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The checkout lay outside the project's folder, so the lock check had
nothing to compare there. ``signoff run signoff/eco/reflection_profiler.toml
--only lock`` from a checkout of 23271c1 beside the lock passed (2 of 2
items). Every figure equals that of ``eco-w2`` and of the ``--record`` run
``eco-rec`` on ``func-4``, so no new record was written.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - coupled setup (``make coupling``)
     - PASS, +3.9 ps
   * - scan shift, 16 chains of ``6_2_functional.v``
     - PASS (121 s)
   * - four-state run on the patched RTL
     - PASS (60 s)
   * - reset sweeps and random start states on the patched sources
     - PASS, full sweeps and 3 random start states (303 s)
   * - layout and clock checks
     - PASS: core skew 54.2 ps, SLVT share 6.7%, the outline, pins and reserved M7 tracks in the layout and the abstract
