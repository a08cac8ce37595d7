Verification
============

The testbench (``tb/reflection_profiler_tb.sv``) drives the block from its
ports alone: four lanes of decided words with a reflective channel behind
them, an equalizer model on the tap-update port, and a register ring node on
``ring_in`` and ``ring_out``. It checks every offer, every register read and
the port behaviour of each reset. The sign-off command runs it on the RTL
(``bench``), on the synthesized and final netlists (``gatesim``), for line
and branch coverage and against drawn mutants.

Reflective channel
------------------

Run ``reflections`` (lines 1575 to 1627) puts echoes at lags 8, 180 (split
with 181), 300 and 519 with the equalizer refusing updates, reads the profile
around each, and checks the first offer, the peak sizes and that no echo
leaks to other lags. The equalizer then accepts, and the run requires all
four groups to be placed, at lags 8, 180, 299 or 300, and 518, before it
checks the coefficients. It passes at RTL (``bench``) and on the final
netlist (``gatesim``) in sign-off run ``release-1.2``.

Reset tests
-----------

Each reset of :doc:`interface` (Resets) is exercised as follows. Line numbers
refer to ``tb/reflection_profiler_tb.sv``. The lane reset is a lane clock
that starts late or stops. The core alone and the ring alone are held in
reset by stopping ``core_clk`` or ``ring_clk`` across ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - test
     - reset
     - bench run and lines
     - covered
   * - alone
     - ``rst_n``
     - resets 1941 to 1977
     - yes
   * - alone
     - soft reset
     - resets 1916 to 1939, exact 1293 to 1302
     - yes
   * - alone
     - resync
     - resets 1894 to 1903, lanes 2261 to 2296
     - yes
   * - alone
     - lane
     - lanes 2220 to 2241 and 2274 to 2288
     - yes
   * - alone
     - core, ring
     - resets 2069 to 2123, 2020 to 2067
     - yes
   * - in mid-traffic
     - ``rst_n``, soft reset, resync, lane
     - resets 1941, 1916, 1894, reset_min 2166 to 2200, lanes 2274
     - yes
   * - in mid-traffic
     - core, ring
     - resets 2079 to 2087, 2033 to 2049
     - yes
   * - access in the first cycle after the reset
     - ``rst_n``
     - resets 1945 to 1970
     - yes
   * - access in the first cycle after the reset
     - soft reset
     - resets 1916 to 1939 (tap-update port and lane words)
     - partly: no ring request in the first cycle after
   * - access in the first cycle after the reset
     - resync, lane
     - lanes 2298 to 2307 and 2318 to 2330
     - yes
   * - access in the first cycle after the reset
     - core, ring
     - resets 2103 to 2117, 2051 to 2061
     - yes
   * - minimum length, alone
     - every reset
     - resets 1947, 2028 and 2078, reset_min 2192, lanes 2220
     - yes
   * - minimum length, together
     - soft reset with resync, ``rst_n`` during a soft reset or behind a
       resync, ``rst_n`` with late lanes
     - resets 1979 to 2013
     - yes
   * - from a random start state
     - ``rst_n``
     - reset_min 2166 to 2200
     - yes
   * - from a random start state
     - soft reset, resync, lane, core, ring
     -
     - no
   * - in each cycle of a transfer between clocks
     - ``rst_n`` against a lane word
     - reset_min 2204 to 2216 (eight lane phases)
     - yes
   * - in each cycle of a transfer between clocks
     - ``rst_n`` against a passing ring packet
     - ring, from 2659 (every nibble offset 0 to 37)
     - yes
   * - in each cycle of a transfer between clocks
     - ``rst_n`` against a ring request handshake
     - reset_min 2176 to 2200
     - partly: every ring cycle of the request, the core side only at a
       random point
   * - in each cycle of a transfer between clocks
     - soft reset, resync, core, ring
     -
     - no

The rows marked no or partly are misses of the testbench. Two more parts go
untested: the core dropping an unacknowledged ring request while the ring
alone is in reset (``rst_n`` always resets the core too), and the lanes' rule
that no stale entry survives a core reset alone, which is checked only
through the exact case that follows it.

Surviving mutants
-----------------

Three drawn mutants survive in every sign-off run. Each was applied by hand
to a copy of the RTL, and the ports ``tap_valid``, ``tap_data``, ``ring_out``
and ``scan_out`` were recorded at every core and ring edge over all ten bench
runs and five more seeds: they equal those of the unchanged RTL. The mutated
design reaches the testbench as a flat netlist, so an assertion on an
internal signal cannot be bound to it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no port shows it
   * - 6, ``u_accumulators.u_ram6.read_enable_q`` stuck at 1
       (``rtl/accumulator_ram.sv`` line 22)
     - The channel takes a macro's read word only in the cycle after a read
       that a sweep or a profile read asked for, and a read never changes the
       macro's contents. An idle read changes ``rdata_out`` only in cycles in
       which nothing takes it, so only the macro's activity changes.
   * - 95, ``shifts_left != 0`` stuck at 1 (``rtl/snapshot.sv`` line 73)
     - ``shifts_left`` wraps from 0 to 31 after a sweep and the snapshot
       shifts zeros between sweeps. Every sweep reloads the snapshot from the
       history and restarts the count, and the macro write follows the sweep
       token alone, so the sums formed between sweeps reach no accumulator.
   * - 109, ``u_registers.reset_last`` inverted
       (``rtl/control_registers.sv`` line 73)
     - The ring handshake's toggles are cleared at the first core edge of a
       core reset instead of the second. ``rst_n`` resets the core and the
       ring together, the node ignores toggles while it sees the core in
       reset, and a core reset lasts at least two core edges, so the toggles
       are 0 at its end either way. The second edge is a margin against a
       late-resolving reset synchronizer, which a zero-delay simulation does
       not model.
