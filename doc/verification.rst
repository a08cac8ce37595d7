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
netlist (``gatesim``) in sign-off run ``release-1.3``.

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
     - resets 1894 to 1903, lanes 2977 to 3012
     - yes
   * - alone
     - lane
     - lanes 2936 to 2957 and 2990 to 3004
     - yes
   * - alone
     - core, ring
     - resets 2069 to 2123, 2020 to 2067
     - yes
   * - in mid-traffic
     - ``rst_n``, soft reset, resync, lane
     - resets 1941, 1916, 1894, reset_min 2166 to 2200, lanes 2990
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
     - resets 1916 to 1939, reset_sweep 2300 to 2384 (``tap_ready``) and
       2489 to 2542 (ring request)
     - yes, see below
   * - access in the first cycle after the reset
     - resync, lane
     - lanes 3014 to 3023 and 3034 to 3046, reset_random 2636 to 2667
     - yes
   * - access in the first cycle after the reset
     - core, ring
     - resets 2103 to 2117, 2051 to 2061, reset_random 2706 to 2720 and
       2765 to 2772
     - yes
   * - minimum length, alone
     - every reset
     - resets 1947, 2028 and 2078, reset_min 2192, lanes 2936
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
     - reset_random 2545 to 2782 and 2883 to 2919
     - yes
   * - in each cycle of a transfer between clocks
     - ``rst_n`` against a lane word
     - reset_min 2204 to 2216 (eight lane phases)
     - yes
   * - in each cycle of a transfer between clocks
     - ``rst_n`` against a passing ring packet
     - ring, from 3375 (every nibble offset 0 to 37)
     - yes
   * - in each cycle of a transfer between clocks
     - ``rst_n`` against a ring request handshake
     - reset_min 2176 to 2200, reset_sweep 2873 to 2878
     - yes: every ring cycle of the request, and every core cycle of the
       hand-over in ``tests/resets/run.sh``
   * - in each cycle of a transfer between clocks
     - soft reset, resync, core against a lane word
     - reset_sweep 2824 to 2852
     - yes: every core cycle in ``tests/resets/run.sh``
   * - in each cycle of a transfer between clocks
     - core, ring against a ring request
     - reset_sweep 2865 to 2878
     - yes: every ring cycle, and for the ring every core cycle of the
       hand-over, in ``tests/resets/run.sh``
   * - in each cycle of a transfer between clocks
     - soft reset, resync against a ring request
     - reset_sweep 2854 to 2863
     - partly: only the header of a request behind the ``COMMAND`` write

The bench runs ``reset_random`` and ``reset_sweep`` take a seed-dependent
sample of the swept offsets and every fourth or sixth offset.
``tests/resets/run.sh`` (``make resets``) runs ``reset_sweep`` with
``+full=1``, which covers every offset, and ``reset_random`` for three seeds
from random flops. ``tests/resets/broken.sh`` (``make resets-fails``) runs
each new check once with its expected outcome inverted.

The swept windows follow from the latencies of :doc:`specification`. A lane
word is sampled at its pins and popped at most 5 core cycles after its FIFO
write (Lane FIFO depth), so the reset starts from 2 core cycles before to 8
after the edge that samples the word. The soft reset shows its start as the
fall of ``tap_valid`` with an offer at the port. The resync is not seen at
the ports and is placed by the soft reset's latency, since both are
``COMMAND`` writes through the same handshake. A ring request is handed over
at its status nibble, 18 ring cycles after its header, and its acknowledge
returns through two-flop synchronizers. The ring-side sweep therefore runs
from the ring cycle before the header to 26 ring cycles after it, and the
core-side sweep from one ring cycle before the status nibble to 4 ring
cycles after it, in 54 steps of one core cycle.

A ring request cannot meet a soft reset or a resync at its hand-over,
because the node takes one request per packet and the next packet's status
nibble arrives at least 19 ring cycles after that of the ``COMMAND`` write,
long after the 16 core cycles of the soft reset. What is reached is a
``GROUP`` write whose header arrives 0 to 3 ring cycles after the
``COMMAND`` write, which includes the first ring cycle after the soft reset
ends. With 0 to 2 idle nibbles between the packets the write gets status 2
(busy) and does nothing, with 3 it is accepted. :doc:`interface` does not
give the time in which the node hands a request over, so both outcomes are
allowed there and the check takes the one that the status reports.

The rule that the core drops a request that it had not acknowledged while
the ring alone is in reset is reached only in part. ``rst_n`` resets the
core and the ring together, so the closest state is a ``GROUP[1]`` write cut
by ``rst_n`` at every core cycle around its hand-over, with ``ring_clk``
stopped across the reset while the core runs on. The check is that the core
never places group 1 afterwards. A core that is out of reset while the ring
alone enters reset with a request pending is not reached, because no port
resets the ring alone.

No stale lane entry survives a core reset alone (reset_random 2674 to 2733).
While ``core_clk`` is stopped the lanes take a start gap, a start word and
two more words, and then continuous words without a gap. The stale start word
is the only one, so ``STATUS.started`` stays 0 after the release exactly when
the core's first read is a new word, and ``SWEEPS`` stays 0.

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
