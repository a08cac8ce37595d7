First synthesis
===============

The whole RTL was synthesized with ``flow/synth.tcl`` (Yosys, ASAP7 SS
libraries, LVT first, RVT and SLVT allowed, no adder map) at the two ends of
the accepted range of ``RESIDUALS``. The per-unit counts were written from a
hierarchical statistic taken before flattening. The synthesis took 150 s and
400 MB at ``RESIDUALS`` = 16.

.. list-table::
   :header-rows: 1

   * - unit
     - plan estimate
     - ``synth-r16`` cells
     - ``synth-r8`` cells
     - flops (r8)
   * - four lanes (``u_lane0`` to ``u_lane3``)
     - 3,500
     - 5,084
     - 5,084
     - 2,176
   * - word assembly, history, snapshot (``u_word``, ``u_history``, ``u_snapshot``)
     - 4,500
     - 9,525
     - 7,903
     - 3,031
   * - echo canceller (``u_canceller``)
     - 22,000
     - 26,370
     - 26,370
     - 1,932
   * - correlator (``u_correlator``)
     - 16,500
     - 16,039
     - 8,277
     - 913
   * - accumulators and peak picker (``u_accumulators``, ``u_picker``)
     - 5,000
     - 15,919
     - 15,931
     - 2,120
   * - ring, registers, top (``u_ring``, ``u_registers``)
     - 2,500
     - 1,233
     - 1,233
     - 217
   * - total
     - about 54,000
     - 74,170
     - 64,798
     -

The count is 37% above the plan at ``RESIDUALS`` = 16. Most of the excess is
in the accumulator channel and the peak picker, which registers the macro
inputs and outputs beside each macro (1,136 flops) and compares 16 values in
every sweep cycle, and in the history, which is all flops. Only the
correlator and the snapshot scale with ``RESIDUALS``, at about 1,200 cells per
residual, so no value in the accepted range reaches 50,000 cells.
``RESIDUALS`` was set to 8, the value nearest the planned size, and the
specification's limit of 100,000 cells (150,000 synthesized) is met with room.

Each sweep then correlates 8 of the 16 residuals of a word, which halves the
products per lag and raises the noise of a profile by a factor of about 1.4
for the same dwell. The testbench's reflective channel still places all four
groups at the default dwell of 2^6 sweeps.

Excerpt of ``runs/synth_residuals8_units.txt``::

   u_canceller      echo_canceller          26370     1932     3358.5
   u_correlator     correlator               8277      913     1196.4
   u_picker         peak_picker              8472      882     1069.6
   total                                    64798        -    10742.5
