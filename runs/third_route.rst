ECO runs after release 1.0, and the write-mask ties
===================================================

These runs follow ``release-1.0``:

- ``eco-5``: the ECO stage of commit 8daed32 on the routed database of
  ``route-2``, and a whole sign-off run of its result from the working tree
  (``signoff run signoff/reflection_profiler.toml -D final=6_1_eco``, with
  ``make coupling`` and ``tests/layout/run.sh``).
- ``route-3`` and its ECO ``eco-6``: the flow from synthesis with a
  floorplan that gives eight write-mask pins one tie cell (commit 5d5071a,
  then on the branch write-mask-ties).
- ``eco-7``, stopped, ``reroute-a`` and ``reroute-b``, each on
  ``route-3``'s databases: the router markers that ``eco-6`` left.
- ``eco-8``: the ECO stage of ea935dd on ``route-3``, merged into main
  (fca428f), whose database is that of ``release-1.2``.

eco-5: every net routed, coupled setup met
------------------------------------------

The stage now makes its new nets (the ``scan_in[1]`` and ``scan_in[2]``
port buffers and each macro's clock leaf) inside the global router's
incremental window, and repairs setup at SS once more after each round's
hold repair, without removing buffers. Its log::

   [INFO RSZ-0094] Found 39 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 36 hold buffers.
   [INFO RSZ-0032] Inserted 350 hold buffers.
   [INFO RSZ-0098] No setup violations found
   nets to reroute: 861
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 142 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 153 hold buffers.
   [INFO RSZ-0098] No setup violations found
   second round: 306 nets rerouted
   eco detailed route violations 0

The first round is the same as that of ``eco-4``. The setup pass after hold
repair found no endpoint inside its 5 ps margin in either round, so it
changed nothing in this run; it stays in the stage as the repair that the
hold buffers may need. The second round differs: 142 hold endpoints and 153
buffers against ``eco-4``'s 161 and 190. In ``eco-4`` the second round timed
``u_ram1``'s clock leaf without a wire, since the first round had left that
net unrouted; here it is routed and extracted. That is the one input of the
second round that changed, so it is the cause of the fewer buffers on the
accumulator outputs, read from the counts and not traced path by path.

The sign-off command on ``eco-5``::

   PASS  slack        48 of 48 items passed
   PASS  clocks       40 of 40 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/opens: nothing fails under the pending row reflection_profiler:routing:opens: remove the row
   figures: setup_slack_ns=0.009154 hold_slack_ns=0.003444 power_mw=101.07 cell_area_um2=10769
   SIGNOFF FAIL reflection_profiler (not signed off): 26 passed; failed: routing, lvs, parasitics

``routing``, ``lvs`` and ``parasitics`` failed only on their pending rows,
which named the three open nets of ``release-1.0``: ``opens`` itself passed
(0 of 75,466 signal nets open), and so did every parasitics corner. The rows
were removed in 6db0949. Setup is +9.2 ps at SS, hold +3.4 ps at FF, +10.1
ps at TT, +19.4 ps at SS, both modes. The own checks::

   PASS coupled setup worst slack 5.3 ps, coupling x2.0
   FAIL starting_utilization_pct 50.05 50
   PASS core_clk_skew_ps 60.6 80
   PASS core_clk_insertion_ps 309.0 350
   PASS clock_pins_with_wire_parasitics 10487 10487

Starting utilization
--------------------

The outline is fixed by the limits at the die of ``route-1``, which the
floorplan then sized at 50% from the netlist of its time. Synthesis now
keeps the macro wrappers' 124 registers, and the check counts the netlist's
cells and macros at the floorplan over the core: 50.05%. Three changes
were tried on the floorplan stage alone (about 15 s each, in a separate
build folder), each for a reason of its own:

.. list-table::
   :header-rows: 1

   * - floorplan
     - reason
     - starting utilization
     - taken
   * - ABC's 3,132 buffers removed, as the stock flow does at its floorplan
     - repair_design buffers each net again by its placed load
     - 48.9% (the floorplan's own count)
     - no: under the check's window of one point below 50%, and further
       from 50% than before
   * - core margin 0.81 um (three rows) in place of 1.08 um
     - the pins reach 0.24 um into the die
     - 49.6% (the floorplan's own count)
     - no: moves the west pins and the macro columns, and the margin has no
       cause to change
   * - eight neighbouring write-mask pins share a tie cell
     - the floorplan gave each of the 512 tied-high ``wmask_in`` pins a tie
       cell of its own, in front of the macro pin edges where the macro
       inputs' hold buffers go
     - 49.96% (512 tie cells become 64), from the cell areas of the
       floorplan database; the check read 49.96% in ``release-1.2``
     - taken: ``route-3``, whose ECO ``eco-8`` is the database of
       ``release-1.2``; its first ECO, ``eco-6``, had left 34 router
       violations (below)

The floorplan's own count (``floorplan: ... starting utilization``) is
taken before the tie cells are split, so it reads 49.9% for the netlist of
``eco-5``; the check counts the floorplan database, tie cells included.

route-3 and eco-6
-----------------

The flow from synthesis with the shared write-mask ties, in a build folder
of its own, placed, routed and reached the ECO stage like ``route-2``: no
global-route overflow, -7.3 ps on 4 endpoints after repair at global route
(``route-2``: met), 0 router violations after detailed routing (34 min),
setup met at the final stage. Its floorplan check on the placed database
passed, with 55.6% placed utilization.

Its ECO took 70 minutes, against 42 for ``eco-5``: 7 setup endpoints, 66 and
382 hold buffers in the first round, 140 in the second, and one pin without
an access point (``u_snapshot.window_stage[1][17]_reg/SE``) that the stage's
DRT-1231 loop handled. It ended with 34 router violations::

   eco detailed route violations 34
        17 Short, 9 Lef58EolKeepOut, 4 Metal Spacing, 2 Lef58SpacingEndOfLine,
         1 Lef58CutSpacingTable, 1 Cut Short

There was no time left in that session for another ECO round on it, so
``eco-5`` was taken for ``release-1.1``, and the starting utilization stayed
open at 50.05%.

The markers of eco-6
--------------------

The router's log shows where the 34 markers came from. The first round's
route stopped at a pin without an access point
(``u_snapshot.window_stage[1][17]_reg/SE``); the stage took up that cell's
nets and called the router again in the same session. That second call
began with 23,208 markers, came down to 34 in its 12th iteration, and kept
34 to its 64th, each later iteration taking under a second::

   [INFO DRT-0199]   Number of violations = 23208.
   [INFO DRT-0199]   Number of violations = 3154.
   ...
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00, ...

The second round kept the same 34. They name 36 signal nets (and VDD once,
beside an M6 strap). Of the 34 markers, 21 lie within 16 um of the west
core edge on M2 and M3, most between the net of a buffer that the ECO added
(net16387 to net16810) and a routed neighbour; five are at one spot on M3 near the middle, four at one spot on
M2 by the south edge, and four on M5, M6 and V4 at x = 104 to 114 um.

- ``eco-7`` (901db24): after each route, the wires of every net that a
  marker names are taken up and the router is called again, in the same
  session. Its first such call went from 86 markers to 34 in one iteration
  and then kept 34, each iteration again under a second. The run was
  stopped in its first round.
- ``reroute-a``: a scratch session that read ``eco-6``'s database, took up
  the wires of the same 36 nets and called the router once. 44 markers after
  the first iteration, 0 after the second (14 minutes).
- ``reroute-b``: ``flow/eco_finish.tcl`` of ea935dd on ``reroute-a``'s
  database, in a build folder of its own, with ``eco-7``'s marker report,
  so that the same 36 nets were taken up once more: 51 markers, then 0;
  fill, extraction and reports followed. A sign-off run on
  that database (``-D build=``) passed every check but three, which failed
  only on rows of the branch's pending list that main had already removed
  (the ``opens`` rows of ``release-1.0``): setup +13.2 ps, hold +5.0 ps.

The markers came from router calls after the first in a session: the call
after the DRT-1231 stop, and ``eco-7``'s further calls. A fresh session
cleared them. ``eco-5``'s second round, also a later call in its session,
routed clean, so such a call does not always leave markers; the cause
inside the router was not traced.
From ea935dd, ``flow/eco.tcl`` writes its routed database after the second
round and runs ``flow/eco_finish.tcl`` in a session of its own: that file
takes up the wires of the nets that the remaining markers name, routes once,
fills, and writes the stage's database, DEF, netlist, SPEF and reports.

eco-8
-----

The ECO stage of ea935dd on ``route-3``, 98 minutes (``make eco``, in the
build folder of ``route-3``). Its two rounds are those of ``eco-6``, step
for step: 7 setup endpoints, 66 and 382 hold buffers in the first round,
the same pin without an access point, 140 hold buffers in the second, and
the same 34 markers after it. The session of ``flow/eco_finish.tcl`` then
took up the wires of their 36 nets and routed once (20 minutes)::

   router markers 34 on 36 nets, their wires taken up
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 0.
   eco detailed route violations 0

Setup and hold are met on the stage's own extraction at every corner, with
no slew, capacitance or fanout violation. Its database is the one signed
off in ``release-1.2`` (record :doc:`release_1_2`).
