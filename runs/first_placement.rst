First placement
===============

The whole design at ``RESIDUALS`` = 8 was taken through ``make place``:
synthesis, the floorplan (die from 50% starting utilization at 1.25:1, macro
columns by query, pins by side and order, every third M7 track left out of
the block's track grid), the power grid, the swap of every plain flop for its
scan twin (10,385 flops; 16 with an asynchronous clear kept), then
timing-driven global placement, ``repair_design``, ``repair_timing`` and
detailed placement at 6 threads. Timing is read at SS with 5% derates early
and late on cells and nets, 10% on the macros, the specification's
uncertainty and ideal clocks.

``place-1`` and ``place-2``
---------------------------

In ``place-1`` the scan enable net was left unbuffered, because the case
analysis that holds ``scan_en`` at 0 in the functional constraints hides it
from ``repair_design``. Its 10,385 SE pins showed a slew of 113 ns in the
electrical report::

   u_lane0.entries[119]_reg/SE           320.00 113118.75 -112798.75 (VIOLATED)

The flow now lifts that case analysis while it buffers the ports and repairs
slew and capacitance, and sets it again for setup repair. ``place-2`` has no
slew, capacitance or fanout violation.

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-1``
     - ``place-2``
   * - core_clk WNS after global placement (ps)
     - -215.9
     - -215.9
   * - core_clk WNS after repair (ps)
     - -2.2
     - -1.4
   * - core_clk TNS (ps)
     - -5.8
     - -5.8
   * - lane clocks and ring_clk
     - met
     - met, lane worst +176 ps
   * - electrical violations
     - every SE pin
     - 0
   * - cells
     -
     - 69,875 (LVT 18,230, RVT 49,268, SLVT 2,377 = 3.4%)
   * - utilization
     - 55%
     - 56%
   * - core
     - 131.436 x 164.700 um
     - 131.436 x 164.700 um
   * - stage time
     - 983 s, 1.8 GB
     - 915 s, 1.8 GB

The six failing endpoints are all within 1.4 ps, well inside the 47 ps that
this stage allows. Five are in the canceller's residual and sign-vote
stages, and one is a correlator sum into the peak picker's watch register::

   u_canceller.residuals[13]_reg/QN -> u_canceller.vote_increase[6]_reg/D   -1.4
   u_canceller.g_residual[8].u_residual.sum_registered[1]_reg/QN -> u_canceller.residuals[70]_reg/D   -1.2
   u_correlator.sums[141]_reg/QN -> u_accumulators.watch_values[345]_reg/D   -0.5

The worst path spends 450 ps in a chain of ten XNOR gates that adds the
sixteen sign disagreements one by one (``rtl/sign_vote.sv``). A balanced
count tree would take about half of that. It was not changed in this run,
because the path already lies within the allowance, and the clock tree and
routing will show whether it needs the change.

In ``place-1`` the power grid also left M7 shapes on the reserved tracks,
which the floorplan check reported as a failure::

   FAIL reserved_tracks: 38103 block M7 shapes, 1044 on or beside a reserved track

The grid script now keeps its via stacks off those tracks, and in ``place-2``
the check passes with none. Every other floorplan item passed in both runs
(outline 133.632 x 167.040 um at 1.2500, utilization 55.8%, macro
orientations and columns, keep-outs, pin sides and order, layers), and
``signoff run --early`` on the ``place-2`` database passes lock, placement,
sdc, constrained and exceptions.

Not run: clock trees, global and detailed routing, hold with propagated
clocks, the FF corner and the shift mode's timing.

A clean clone of commit e38c67f, run through ``.ci/run`` with an empty HOME,
rebuilt ``place-2`` from nothing in 1,134 s (placement 938 s) with the same
figures to the last digit: 69,875 cells, core_clk -1.4 ps and -5.8 ps. The
whole ``.ci/run`` took about 28 minutes, 392 s of it the bench and mutant
checks.
