Runs
====

Every run below used the flow in this repository on this machine, with
OpenROAD at 6 threads. Timing is at the SS corner (0.63 V, 100 C) with 5%
derates early and late on cells and nets, 10% on the macros, the
specification's uncertainty and ideal clocks. Figures that involve the
macros rest on their typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``synth-r16``
     - 5f67cc0, ``RESIDUALS`` = 16
     - synthesis
     -
     -
     -
     -
     -
     - 74,170 cells, 11,950 um2
   * - ``synth-r8``
     - 5f67cc0, ``RESIDUALS`` = 8
     - synthesis
     -
     -
     -
     -
     -
     - 64,798 cells, 10,742 um2
   * - ``place-1``
     - 5f67cc0
     - placement
     - -2.2
     - -5.8
     - met
     - not run
     - not run
     - 11,941 um2 (55%)
   * - ``place-2``
     - 6c6610e
     - placement
     - -1.4
     - -5.8
     - met
     - not run
     - not run
     - 69,875 cells, 10,120 um2 of cells, 12,088 um2 with taps (56%)

The records are :doc:`first_synthesis` (``synth-r16`` and ``synth-r8``) and
:doc:`first_placement` (``place-1`` and ``place-2``). Global routing,
detailed routing and DRC have not been run yet, so the overflow and DRC
columns are empty.
