Release 1.5 candidate
=====================

The recovered design of ``rec-2`` failed two items on its way to a release:
the sign-off command's ``electrical`` check on 13 scan-enable pins, and the
own layout check's starting utilization. The design review also left the
macro trims (G3) and a comment in the peak picker (G4) open. This record
covers the changes made for them and the development run ``cand-1.5`` of
the candidate commit, from which ``runs/signoff.csv`` was recorded.
OpenROAD ran at 6 threads, 8 for detailed routing. Figures that involve the
macros rest on their typical-only Liberty and are estimates.

Starting utilization
--------------------

The own layout check reads the floorplan database and divides its logic
cells and macros by the core. ``rec-2`` read 50.03% against at most 50%,
where release 1.4 read 49.96%. ``scripts/floorplan_cells.tcl`` (``make
floorplan-cells``) counts what the floorplan stage adds to the synthesized
netlist, by master, and the masters whose Liberty area differs from their
LEF footprint. Run ``floorplan-cells-1`` ran it on the build folders of
``rebuild-1.4`` and ``rec-2``::

   added TAPCELL_ASAP7_75t_L          CORE_WELLTAP        0 ->   3272    95.41 um2
   added TIEHIx1_ASAP7_75t_L          CORE_TIEHIGH        1 ->     87     3.76 um2
   added TIELOx1_ASAP7_75t_L          CORE_TIELOW         1 ->     22     0.92 um2
   added logic cells 4.68 um2 (taps and end caps not counted)
   differs fakeregfile_64x64 Liberty 229.324 LEF 234.080, 8 instances
   netlist area, Liberty 10957.1 um2, LEF 10995.2 um2

The lines are the same for both runs but the last, which reads 10942.3 and
10980.4 um2 for ``rebuild-1.4``. So the 42.7 um2 between the synthesis
report and the floorplan is 38.1 um2 of macro footprint, which synthesis
counts at the Liberty area, and 4.7 um2 of tie cells. Release 1.4's
floorplan added exactly the same. The rise from 49.96% to 50.03% is the
synthesized logic, 14.8 um2 more in ``rec-2``, of which 13.6 um2 is in the
peak picker (``synth_units.txt``, 8,700 to 8,824 cells) after its stage
clocks went in.

.. list-table::
   :header-rows: 1

   * - area (um2)
     - release 1.4 (``rebuild-1.4``)
     - ``rec-2`` and ``cand-1.5``
   * - synthesis report, Liberty areas
     - 10,942.3
     - 10,957.1
   * - macros at their LEF footprint
     - +38.1
     - +38.1
   * - tie cells, 86 TIEHIx1 and 21 TIELOx1
     - +4.7
     - +4.7
   * - floorplan, cells and macros
     - 10,985.0
     - 10,999.8
   * - starting utilization, core 21,986.3
     - 49.96%
     - 50.03%

Of the 109 tie cells in the floorplan, 64 tie the macros' write masks (eight pins to a
cell), 16 hold the unused set or reset pins of asynchronous flops, 6 feed
the reset synchronizers, 4 load the lanes' running flags, and 3 feed
constant bits of the picker's quarter slots. The remaining 16 TIELOx1
hold the RTL's ``scan_out`` ties, each through a BUFx2 that synthesis
inserts ahead of an output port. The scan stage replaces those 32 cells
by the chains' output gates, so they are in the floorplan's figure
(1.9 um2) and in no later database. The three quarter-slot flops
(``u_picker.quarter_slot[1][2]``, ``[2][3]`` and ``[3][2]``) hold a
constant after their first load, because the slot number's upper bits
are the quarter's own; with their tie cells they take 1.0 um2.

Even with both taken out, the floorplan would hold 10,996.9 um2 and read
50.02%. The 6.7 um2 that separate 50.03% from 50% are the picker's growth
from its stage clocks, which serve the recovery's power target. The die
cannot grow (22,643.8 um2 against the limit of 22,644), and the check's
window stays at 49 to 50%. So the item stays a listed miss at 50.03%, and
no cell was removed: the ``scan_out`` drivers are gone before placement,
and folding the three constant flops is an RTL change that this release
does not make. ``tests/layout/broken.sh`` therefore still cannot judge its
narrowed-core case on this design.

Macro clock trims
-----------------

A trim is a BUFx4 ahead of one macro clock pin. The review found that a
trim adds 41 to 43 ps, so that a pin 20 to 23 ps early could end late and
outside the window, and that no trim was ever taken out (design review,
G3). ``flow/cts.tcl`` now measures every macro pin before a round's trims
go in, tries a trim on each pin early by more than 20 ps, measures again,
and takes a trim out unless its pin came nearer the schedule. The stage
fails when any macro pin ends outside its window of 20 ps.

Two faults were found in scratch runs of the tree stage on ``rec-2``'s
database and fixed before the development run. A trim on ``wclk`` changed
the reading of ``rclk``, which shares its buffer's net, by about 10 ps,
because pins were measured one after another as trims went in. And the
undo looked the trim up by the name given to ``insert_buffer``, which
appends a number to it; it now takes the driver of the pin's net.

Three scratch runs of the tree stage then ran on ``rec-2``'s placed
database (``4_1_side``) with the final ``flow/cts.tcl`` of 6f9a1d4, each
with one setting changed in a copy of the checkout:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - macro pins before trimming
     - trims
     - result
   * - ``trim-69``
     - schedule moved 21 ps earlier (A = 69 ps)
     - 20.5 to 27.7 ps early
     - 16, one on each pin, every one kept
     - 12.6 to 19.7 ps late, inside the window; the stage went on
   * - ``trim-111``
     - schedule moved 21 ps later (A = 111 ps)
     - 14.3 to 21.5 ps late
     - none; a trim only delays
     - three pins outside the window (``u_ram0`` 21.5 and 21.4 ps, ``u_ram4`` ``wclk`` 20.0 ps); the stage failed
   * - ``trim-undo``
     - trims tried on pins early by more than 5 ps (``trim_delay`` 10)
     - 0.5 ps late to 6.7 ps early
     - six tried on ``u_ram1``, ``u_ram5`` and ``u_ram6``, each taken out
       (5.2 to 6.7 ps early would have become 33.6 to 35.0 ps late)
     - every pin back at its reading before the trial; the stage went on

From ``trim-undo`` and ``trim-111``::

   u_accumulators.u_ram1.u_macro/wclk: trim u_accumulators_u_ram1_u_macro_wclk_delay019292 taken out, -5.2 ps would become 35.0 ps
   u_accumulators.u_ram1.u_macro/rclk: trim u_accumulators_u_ram1_u_macro_rclk_delay019293 taken out, -5.2 ps would become 34.0 ps
   ...
   u_accumulators.u_ram1.u_macro/wclk: -5.2 ps from its scheduled arrival

   u_accumulators.u_ram0.u_macro/wclk: 21.5 ps from its scheduled arrival, outside the window
   Error: cts.tcl, 394 macro clock pins outside the +-20.0 ps window: u_accumulators.u_ram0.u_macro/wclk u_accumulators.u_ram0.u_macro/rclk u_accumulators.u_ram4.u_macro/wclk

With both pins of a macro trimmed, a trim moved its pin by 39.3 to 40.3 ps
in ``trim-69`` and ``trim-undo``, less than the review's 41 to 43 ps for
a trim on one pin alone. So a pin early by more than about 20 ps gains
from a trim, and one within the window is never trimmed by the flow's
threshold; ``trim-undo`` lowers that threshold to show the undo. The repeater on each column wire that review finding G2 proposes
was not built, so G2 stays open.

Slew in the ECO stage
---------------------

``rec-2`` failed the sign-off command's slew limit on 13 scan-enable pins,
because the ECO stage's slew repair ran with ``scan_en`` held at 0 and so
skipped its fanout tree. The stage now releases ``scan_en`` for
``repair_design`` (1d6f7a3). Run ``eco-check`` ran the ECO stage of
4de133b on a copy of ``rec-2``'s ``6_final`` database, to see the fix
before the development run reached that stage. Its first round repaired
88 nets where ``rec-2``'s repaired 87, and its final report had none of
the 13 pins, but one new pin over the limit::

   output16305/A                         320.00  321.13   -1.13 (VIOLATED)

The pin is the input of the output buffer of ``tap_data[17]``, 75 um west
of the INVx1 that drives it. In ``rec-2`` the same pin read 319.8 ps. A
``repair_design`` on ``eco-check``'s final database and extraction found
the violation and changed nothing, because it sizes the driver on
estimated wires. The last part of the ECO stage (``flow/eco_finish.tcl``)
therefore reads the final extraction, and the driver of each pin over its
limit takes the next faster flavor of its cell (RVT to LVT, LVT to SLVT),
which keeps its footprint and pins, so no wire moves. On ``eco-check``'s
database that swap turned the INVx1 to LVT and left no pin over the limit
(``eco-swap``, the stage's last part without the reroute, in a build folder
of its own).

Peak picker comment
-------------------

The comment above the picker's stage clocks in ``rtl/peak_picker.sv`` now
names all three values that cross sweep cycles: ``previous_top`` and
``magnitude_14``, read with the next cycle's keys, and ``key[0]``, read
with the previous cycle's quarters (design review, G4). Only the comment
changed. The synthesized netlist of ``cand-1.5`` has the MD5 sum of
``rec-2``'s (``1_synth.v``, d4d7a3a3...).

Development run
---------------

Run ``cand-1.5`` ran ``make signoff`` in a cached build folder. It was
started at 301d5de, and stopped and started again from the tree stage as
``flow/cts.tcl`` changed (4de133b) and from the ECO stage as
``flow/eco_finish.tcl`` changed (47b93ee); the content stamps kept every
stage whose inputs were unchanged. Synthesis gave the netlist of ``rec-2``
(above), no macro pin needed a trim, and the DEF of ``6_final`` has the
MD5 sum of ``rec-2``'s (85459826...). The ECO stage released ``scan_en``
for its slew repair and swapped one driver on the final extraction::

   slew: _102177_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L
   slew: 1 drivers swapped, 0 pins over the limit

The sign-off command then passed ``electrical``, which ``rec-2`` had failed,
and failed ``lvs``, ``drc`` and ``routing``::

   FAIL  lvs          6 of 7 items passed, 198 s
           fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS: on M2 at 2.856 29.043 um, on M2 at 2.856 31.743 um, on M2 at 37.056 43.245 um, on M2 at 104.874 45.945 um, on M2 at 9.114 53.883 um and 14 more
   PASS  electrical   13 of 13 items passed, 297 s
   FAIL  drc          2 of 7 items passed, 1122 s
           fail rule/M2.S.6: 188 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 1078 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/V1.M2.EN.2: 14518 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/V1.S.3: 2 of 'Min. corner-to-corner spacing between two V1 instances ...' ...
   FAIL  routing      5 of 19 items passed, 1515 s
           fail rules/Corner_Spacing/M2: 823 in .../routing/violations.txt ...
           fail rules/Corner_Spacing/M3: 5155 in .../routing/violations.txt ...
   SIGNOFF FAIL reflection_profiler (not signed off): 25 passed; failed: routing, drc, lvs; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ECO stage had written its outputs twice in one session: once, then
again after the swap. The first write extracts the wires, and the DEF of
the second write held 344 wire patches (``RECT``) where ``eco-check``'s DEF
held 126,729. The GDS is streamed from the DEF, so it missed 19 shapes of
the database, and the deck found the vias and corners that the patches
had covered. The database of the second write shows the same loss to the
router's rule check (``routing``). The stage now extracts the final wires
for the slew check in a session of its own (``flow/extract.tcl`` on a
written copy), reads that SPEF, swaps, and writes its outputs once
(782fb60). The same steps on ``eco-check``'s database (run ``eco-swap-2``,
the stage's last part without the reroute) swapped the same INVx1, left no
pin over the limit, and wrote a DEF with 126,729 patches. Its GDS passed
the sign-off command's ``lvs`` and ``drc`` checks, each run alone
(``lvs-fix``, 7 of 7, and ``drc-fix``, 3 of 3). No flow run has yet made
the ECO stage of 782fb60, so ``cand-1.5`` is not the release
candidate, and ``runs/signoff.csv`` still holds the record of ``rec-2``.

The other figures of ``cand-1.5`` stay close to ``rec-2``'s, and its
figures lay within the record's bounds (``record`` 16 of 16). They are of
a database whose wires lack the lost patches, so the ECO stage of 782fb60
can move them slightly. Power is at TT on the workload; the macro figures
are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rec-2`` (``rec-2-record``)
     - ``cand-1.5``
   * - setup at SS, TT, FF (``func``)
     - +12.4, +150.1, +215.5 ps
     - +9.3, +149.9, +213.2 ps
   * - hold at FF, TT, SS
     - +3.8, +10.1, +17.1 ps
     - +4.1, +9.8, +16.0 ps
   * - worst slew at SS
     - 340.3 ps on 13 scan-enable pins, over 320
     - 299.7 ps, no pin over
   * - placed cells, cell area
     - 69,023, 10,385.1 um2
     - 69,025, 10,385.3 um2
   * - ``power_mw``, macros
     - 96.46, 62.87 mW
     - 96.46, 62.87 mW
   * - clock, registers, combinational
     - 6.50, 14.43, 12.67 mW
     - 6.50, 14.43, 12.66 mW
   * - IR drop, clock slew at TT
     - 1.05%, 34.1 ps
     - 1.05%, 34.8 ps

The own checks of ``make signoff`` passed but two. The layout check failed
the starting utilization alone (50.03%, above), and its clock check
passed, with the macro pins 0.4 to 6.4 ps off their schedule. ``make
coupling`` failed by 0.1 ps on one endpoint::

   FAIL coupled setup worst slack -0.0 ps, coupling x2.0
   u_picker.contender_key[83]_reg/D (SDFHx1_ASAP7_75t_L) 1156.3 1156.4    0.0 (VIOLATED)

``rec-2`` held +4.9 ps there. The same coupling stage on ``eco-swap-2``'s
database (``coupling-check``), whose wires keep every patch, failed on the
same endpoint by 0.1 ps, so this miss is not the lost patches: the ECO
stage's repair with ``scan_en`` free changed the picker's paths, and its
setup repair against the coupled extraction (5 ps of margin) left this
endpoint short. It is open, and the next development run needs it closed.

Not made for ``cand-1.5``: the hold buffer count and power groups by
script, the layout picture, ``tests/layout/broken.sh`` and the integration
tables. The record run ``cand-1.5-record`` (``signoff run ... --record``
in an ``--out`` of its own) ran on the same database and its
``runs/signoff.csv`` was not kept, since the design failed.
