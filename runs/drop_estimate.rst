The final stage's drop estimate
===============================

The final stage (``flow/final.tcl``) estimates the static drop with
OpenROAD's ``analyze_power_grid`` before sign-off measures it. In the stage
log of a clean rebuild of the released flow it read 10.38% on VDD and 9.61%
on VSS at SS, against 0.79% and 1.04% in sign-off run ``release-1.2``::

   Net              : VDD
   Corner           : SS
   Total power      : 1.92e-01 W
   Average IR drop  : 3.76e-03 V
   Worstcase IR drop: 6.54e-02 V
   Percentage drop  : 10.38 %

The stage named a report file after the command with ``>``, which
``analyze_power_grid`` does not take as a redirection, so the report was
never written. Its error file is written only when the solver finds a fault.

Where and why
-------------

Run ``drop-probe`` repeated the estimate on the database of ``route-3``'s
final stage (the one under ``eco-8``) with a voltage file. The worst VDD
nodes are standard cells in the top row, at x = 81 to 85 um and y = 166.05 um
(an ``AO22x1`` and an ``OA33x2`` of ``u_canceller.g_vote[6]``, 65.4 mV). The
worst VSS node is beside them (79.6, 166.32 um, 60.6 mV). A second area of
20 to 28 mV lies west of the first macro column at y = 48 to 72 um. The
rails there are whole, with M1 and M2 joined along their length and a full
via stack to M9 every 5.76 um, like every other row. Feeding the grid over
all M9 shapes (``-source_type FULL``) or over the straps gave the same
10.38%, since the solver feeds a net at its M9 pins in each case.

The cause is the activity. With no activity given, OpenSTA propagates its
default input rate through the logic and adds it up through XOR and adder
trees, so that the sign-vote and adder trees get several transitions a cycle.
The 609 cells in the 18 x 8 um window at the top edge draw:

.. list-table::
   :header-rows: 1

   * - activity
     - window (mW)
     - logic, whole block (mW)
     - corner
   * - OpenSTA's default, propagated (the old estimate)
     - 8.19
     - 149.0
     - SS
   * - workload, in sign-off ``release-1.2``
     - 0.149
     - 38.3
     - TT
   * - every net 0.1 a cycle, unpropagated
     - 0.062
     - 28.8
     - SS
   * - every net 0.2 a cycle, unpropagated
     - 0.114
     - 37.7
     - SS
   * - every net 0.3 a cycle, unpropagated
     - 0.166
     - 46.6
     - SS

The old estimate put 57 W/mm2 on that window, 55 times the workload's. The
drop figure was an artefact of the activity, not a weakness of the grid.

Change
------

The stage now sets every net to 0.3 transitions a cycle of its clock,
unpropagated (``set_power_activity -global``), the lowest tenth that draws
more than the workload over the block and in the window. Each macro draws its
Liberty power at that rate and the specification's 2.0 mW on top, as in
sign-off. The solver joins a macro's supply pins at one node of the
instance with 1 mOhm links, so its current enters the grid over all its
pins. The report goes to ``reports/6_final_ir_VDD.txt`` and
``6_final_ir_VSS.txt`` through ``tee``, with the worst node appended, and
the voltage of every node to the ``.csv`` beside it.

.. list-table::
   :header-rows: 1

   * - estimate
     - power (mW)
     - VDD
     - VSS
     - worst node
   * - before (OpenSTA default activity, 2.0 mW a macro)
     - 192
     - 10.38%
     - 9.61%
     - top row, x = 83 um (VDD); x = 79.6 um (VSS)
   * - after (0.3 a cycle, Liberty power plus 2.0 mW a macro)
     - 110
     - 1.35%
     - 1.94%
     - the macros' supply pins, 8.5 mV (VDD); a cell on the pin side of
       ``u_ram3``, 12.3 mV (VSS)
   * - sign-off ``release-1.2`` (workload at TT, 0.70 V)
     - 101.2
     - 0.79%
     - 1.04%
     -

The "after" row is from run ``final-drop``, the final stage of commit
a8e6cad on ``route-3``'s routed database, which wrote these reports::

   Percentage drop  : 1.35 %
   worst node: u_accumulators.u_ram1.u_macro on M1 at (100.9480, 102.4800) um, 0.621499 V
   Percentage drop  : 1.94 %
   worst node: u_accumulators.u_ram3.u_macro_279 on M1 at (107.3250, 29.7000) um, 0.012251 V

The macro's node is its instance's own node on M1, which the solver links
to each of its M4 supply pins. The stage's DEF and netlist equal those of
the final stage under ``eco-8`` byte for byte (``cmp``), since the shared
fill and write lines in ``flow/outputs.tcl`` run the same commands in the
same order. VSS reads higher than VDD in both, as in sign-off, since each macro lies
under one VSS strap of M9 and two VDD straps.
Figures that include the macros rest on their typical-only model and are
estimates.
