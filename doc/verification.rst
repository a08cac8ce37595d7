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

Run ``reflections`` (lines 2506 to 2558) puts echoes at lags 8, 180 (split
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
     - resets 2884 to 2920
     - yes
   * - alone
     - soft reset
     - resets 2859 to 2882, exact 1414 to 1423
     - yes
   * - alone
     - resync
     - resets 2837 to 2846, lanes 4055 to 4090
     - yes
   * - alone
     - lane
     - lanes 4014 to 4035 and 4068 to 4082
     - yes
   * - alone
     - core, ring
     - resets 3100 to 3154, 3051 to 3098
     - yes
   * - in mid-traffic
     - ``rst_n``, soft reset, resync, lane
     - resets 2884, 2859, 2837, reset_min 3243 to 3277, lanes 4068
     - yes
   * - in mid-traffic
     - core, ring
     - resets 3110 to 3118, 3064 to 3080
     - yes
   * - access in the first cycle after the reset
     - ``rst_n``
     - resets 2888 to 2913
     - yes
   * - access in the first cycle after the reset
     - soft reset
     - resets 2859 to 2882, reset_sweep 3377 to 3461 (``tap_ready``) and
       3566 to 3619 (ring request)
     - yes, see below
   * - access in the first cycle after the reset
     - resync, lane
     - lanes 4092 to 4101 and 4112 to 4124, reset_random 3713 to 3744
     - yes
   * - access in the first cycle after the reset
     - core, ring
     - resets 3134 to 3148, 3082 to 3092, reset_random 3795 to 3809 and
       3843 to 3850
     - yes
   * - minimum length, alone
     - every reset
     - resets 2890, 3068 and 3116, reset_min 3265, lanes 4014
     - yes
   * - minimum length, together
     - soft reset with resync, ``rst_n`` during a soft reset or behind a
       resync, ``rst_n`` with late lanes
     - resets 2922 to 2956
     - yes
   * - from a random start state
     - ``rst_n``
     - reset_min 3243 to 3277
     - yes
   * - from a random start state
     - soft reset, resync, lane, core, ring
     - reset_random 3622 to 3860 and 3961 to 3997
     - yes
   * - in each cycle of a transfer between clocks
     - ``rst_n`` against a lane word
     - reset_min 3281 to 3293 (eight lane phases)
     - yes
   * - in each cycle of a transfer between clocks
     - ``rst_n`` against a passing ring packet
     - ring, from 4453 (every nibble offset 0 to 37)
     - yes
   * - in each cycle of a transfer between clocks
     - ``rst_n`` against a ring request handshake
     - reset_min 3253 to 3277, reset_sweep 3951 to 3956
     - yes: every ring cycle of the request, and every core cycle of the
       hand-over in ``tests/resets/run.sh``
   * - in each cycle of a transfer between clocks
     - soft reset, resync, core against a lane word
     - reset_sweep 3902 to 3930
     - yes: every core cycle in ``tests/resets/run.sh``
   * - in each cycle of a transfer between clocks
     - core, ring against a ring request
     - reset_sweep 3943 to 3956
     - yes: every ring cycle, and for the ring every core cycle of the
       hand-over, in ``tests/resets/run.sh``
   * - in each cycle of a transfer between clocks
     - soft reset, resync against a ring request
     - reset_sweep 3932 to 3941
     - partly: only the header of a request behind the ``COMMAND`` write

The bench runs ``reset_random`` and ``reset_sweep`` take a seed-dependent
sample of the swept offsets and every fourth or sixth offset.
``tests/resets/run.sh`` (``make resets``) runs ``reset_sweep`` with
``+full=1``, which covers every offset, and ``reset_random`` for three seeds
from random flops. ``tests/resets/broken.sh`` (``make resets-fails``) runs
each new check once with its expected outcome inverted, and the checks of
`Requests that meet`_ that pass on the released RTL as well.

The port monitor checks ``tap_valid`` in every ``rst_n`` reset. It must be
0 at every falling core edge from the fall of ``rst_n`` until 2 core cycles
after its rise (line 877), and at every rising core edge while ``rst_n`` is
low (line 959), where the equalizer model would otherwise take an update. A
core edge in the same time step as the fall of ``rst_n`` is not judged,
because the simulator may order the two events either way.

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
ends. The check is exact: with 0 to 2 idle nibbles between the packets the
write gets status 2 (busy) and does nothing, and with 3 it is accepted, as
for any two requests (see `Requests that meet`_).

The rule that the core drops a request that it had not acknowledged while
the ring alone is in reset is reached only in part. ``rst_n`` resets the
core and the ring together, so the closest state is a ``GROUP[1]`` write cut
by ``rst_n`` at every core cycle around its hand-over, with ``ring_clk``
stopped across the reset while the core runs on. The check is that the core
never places group 1 afterwards. A core that is out of reset while the ring
alone enters reset with a request pending is not reached, because no port
resets the ring alone.

No stale lane entry survives a core reset alone (reset_random 3774 to 3822).
While ``core_clk`` is stopped the lanes take a start gap, a start word and
two more words, and then continuous words without a gap. The stale start word
is the only one, so ``STATUS.started`` stays 0 after the release exactly when
the core's first read is a new word, and ``SWEEPS`` stays 0.

Requests that meet
------------------

The cases below are requests that meet on one register, handshake, group or
port. Each test is written from the outcome that :doc:`interface` gives or,
where it gives none, from the outcome listed here. Tasks are in
``tb/reflection_profiler_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - case
     - bench run and task
     - checked outcome
   * - write or read request 0 to 4 idle nibbles behind the status nibble of
       an accepted write or read request, at any address
     - ring, ``request_spacing_cases``; reset_sweep,
       ``command_then_request``
     - status 2 and nothing captured at 0 to 2 idle nibbles, accepted at 3
       and 4, for write then write, write then read, read then write, read
       then read and profile read then write
   * - collect 0 to 4 idle nibbles behind a register read request
     - ring, ``collect_spacing_cases``
     - status 3 with data and tag unchanged at 0 to 2, status 1 with the
       data at 3 and 4
   * - ``GROUP[0]`` write with ``placed`` 0 of a placed group at core
       cycles -6 to +6 of a pick's update, port idle
     - cases, ``group_clear_at_pick``
     - no update of group 0 is offered before its removal, and ``GROUP[0]``
       agrees with the equalizer model afterwards
   * - resync in mid-traffic with ``history_full`` 1, a sweep running
     - resets, ``resync_history``
     - ``history_full`` 0 until 10 words after a new start word, at most the
       8 sweeps that can start before the resync and a swap after the
       eighth, then no change of ``SWEEPS`` or ``GENERATION`` after 2 us and
       after a start word and 8 more
   * - ``GROUP[3]`` write with ``placed`` 1 at the coming peak at core cycles
       -44 to +2 of the pick's update
     - cases, ``group_place_at_pick``
     - the offered taps overlap no group that is placed in the cycle in
       which ``tap_valid`` rises, or the pick is dropped and a later update
       is offered
   * - ``GROUP[2]`` write with ``placed`` 1 at the peak of a pick that waits
       behind a removal, taken 3 cycles before to 3 after the write
     - cases, ``group_place_in_wait``
     - as above
   * - ``COEF0[0]`` write against the acceptance of group 0's update, 2
       cycles before to 1 after
     - cases, ``coefficient_at_accept``
     - a write in the acceptance cycle has no effect and one before it is
       cleared by the placement, so the group is placed with zero
       coefficients, and a write after the acceptance sets the coefficient
   * - ``hold`` written during the last sweep of a dwell, 30, 20 and 14
       cycles before its update
     - cases, ``hold_in_last_sweep``
     - the sweep swaps and the update is offered in the predicted cycle, and
       no further swap or update follows while ``hold`` is 1
   * - soft reset in traffic
     - resets, ``resync_history``
     - ``STATUS.started`` stays 1
   * - ``GROUP[0]`` write with ``placed`` 1 while the removal of group 0 is
       offered
     - cases, ``place_while_removal_offered``
     - the write is ignored and the removal is sent once, so ``GROUP[0]``
       reads 0 and the equalizer model holds no group 0, and the ``COEF0[0]``
       write behind it sets the coefficient
   * - ``GROUP[1]`` write with ``placed`` 1 while the removal of group 1 is
       queued behind that of group 0
     - cases, ``place_while_removal_queued``
     - the write is ignored, each removal is sent once, and ``GROUP[0]`` and
       ``GROUP[1]`` agree with the equalizer model, which holds neither
   * - ``GROUP`` writes while the removals after ``rst_n`` wait, with
       ``placed`` 1 then 0 for group 0 (offered) and group 2 (queued), and
       ``placed`` 1 with both coefficients for group 3 (queued)
     - backpressure, ``test_removals``
     - the four removals are sent once each and in group order, ``GROUP[3]``
       reads 0 while ``COEF0[3]`` and ``COEF1[3]`` read 50 and -50, and a
       later write with ``placed`` 0 to ``GROUP[3]`` sends no removal within
       200 core cycles
   * - removal held at the port while the first dwell of case 3 ends
     - exact, ``check_extended_dwell``
     - no offer and no swap while the dwell grows past 64 sweeps, then the
       removal alone and an update of group 1 at a dwell above 64 sweeps
       whose peak and profile are those of 4 sweeps of case 3. The removal
       comes from placing and clearing group 1, which case 3 leaves free,
       after the soft reset's removals have been taken, because a placing
       write is ignored while they wait
   * - resync with a removal offered
     - resets, ``resync_history``
     - the removal stays at the port until it is taken
   * - soft reset against the acceptance of an update, 2 cycles before to 1
       after the cycle in which the reset acts
     - cases, ``accept_at_soft_reset``
     - an update taken up to the reset's own cycle is removed again by the
       queued removals, so the equalizer ends with no group and ``GROUP[0]``
       reads 0
   * - ``rst_n`` falling 20, 100, 250, 420 or 700 ps before the rising core
       edge at which the equalizer raises ``tap_ready`` against a waiting
       update (at 700 ps the falling core edge lies between them)
     - reset_min, ``reset_at_acceptance``
     - ``tap_valid`` is 0 at that edge and no update is taken while
       ``rst_n`` is low, so the equalizer model holds no group and the
       update's ``GROUP`` register reads 0 after the reset
   * - ``CONTROL`` write that changes ``dwell`` from 4 to 5 at 40 and 490
       core cycles after the update that ends a dwell, and from 4 to 2 at 40
       and 300 cycles after it, every later update taken at once
     - cases, ``dwell_at_write``
     - the open dwell and the next one last 32 and 32, 16 and 32, 4 and 4,
       and 11 or 12 and 4 sweeps by the dwell field of their updates, and each
       update rises 32 cycles per sweep after the one before
   * - ``GROUP`` writes that place groups 0 and 1 at lag 200 and groups 2 and 3
       at lag 199, with coefficients of 32, 16, 32 and 16 on the taps at lag
       200 against an echo of 6 error steps there, ``step`` 0
     - cases, ``overlapping_groups``
     - the four groups read back placed, the profile at lag 200 after a dwell
       of 16 sweeps is below 160, against 640 for a missing share of one error
       step, and with ``COEF0[0]`` cleared it is 320 to 1920 (1,280 expected)
   * - register read against the acceptance of group 0's update, taken 3
       cycles before to 2 after the cycle in which a write of the same timing
       acts
     - cases, ``reads_at_accept``
     - ``STATUS`` shows the offer with group 0 not placed, or the reverse, and
       changes once, which gives the read's own cycle. ``GROUP[0]`` and
       ``COEF0[0]`` read in the acceptance cycle return 0 and the written
       0x155, and read in the cycle after it the placement and 0
   * - profile read whose request reaches the core in the last sweep of a
       dwell, at lags 480 and 496 (each with an echo of its own) and 512, in
       the sweep cycles 29, 30 and 31 whose writes can be in flight at the
       swap, with the next update left waiting at the port
     - cases, ``reads_at_swap``
     - the read is served after the swap, with the swapped set's tag, and
       returns the same value as a later read of that generation

The testbench's own view of the groups follows the same rule. A ``GROUP``
write with ``placed`` 1 leaves a group free while a removal of that group is
queued or at the port, counted from the reset or clearing write that queued
it to its acceptance at the port. The view is updated when the write is sent,
so a removal taken while the write is still on the ring would be modelled
wrongly. None of the twelve bench runs sends a write in that window.

The picker cases aim a register write at a core cycle from the ports alone.
A write acts a fixed number of core cycles after the first core edge behind
a fixed ring edge of its packet, and eight ring cycles are exactly 85 core
cycles, so ``calibrate_hand_over`` finds both numbers from the removals of
``GROUP[3]`` clears with headers at all eight ring phases while no sweep
runs. ``calibrate_write_cycle`` then takes group 0's update 3 cycles before
to 3 after its estimate against a ``GROUP[0]`` clear. The first acceptance
that queues no removal is the write's own cycle, because the acceptance wins
in that cycle. The pick is placed on the ports' time scale by the update that
waits at the port after a soft reset. Sweeps run back to back in continuous
traffic, so picks rise on a 32-cycle grid, and taking the waiting update in
a chosen cycle starts the next last sweep (``learn_pick_delay`` measures 63
cycles to its update). Each case is one soft reset, one aimed write and one
chosen acceptance.

``+picker=NAME`` runs one group of picker cases after the calibration
(``coefficient``, ``hold``, ``clear``, ``place``, ``wait``, ``removal``,
``soft``, ``dwell``, ``read``, ``overlap`` or ``swap``), so that each group
can be shown failing on its own.

The start of a sweep is not seen at the ports, so ``dwell_at_write`` judges
the dwell lengths against every start that the documents allow. The update
that ends a dwell rises d cycles after the 32 cycles of its last sweep, and d
lies between 0 and the measured pick delay less 33, because the sweep after
an acceptance starts no earlier than the next cycle. With the sweeps back to
back, the bench forms the lengths that the rule for a new ``dwell`` gives
for each d, taking either value for a sweep that starts 1 cycle after the
write. Writes far from the sweep that would end the dwell have one outcome
for every d. At 300 cycles in the shrinking case the dwell ends with the
first sweep that starts after the write, the 11th or the 12th.

The documents bound the cycle in which a register read acts (at most 4 core
cycles after the request toggles) but do not tie it to the cycle of a write
with the same timing. A first version of the check assumed that they act
in the same cycle, and it failed (``read of 010 in core cycle 171314,
update of group 0 taken in cycle 171313``), so ``reads_at_accept`` now finds
the read's cycle from ``STATUS.offered``, which is ``tap_valid`` in that
cycle. In the ``cases`` run of ``tb-cases`` a read acts one core cycle
before a write whose header arrives at the same ring edge. Every register read is served
with the same latency, so ``GROUP[0]`` and ``COEF0[0]`` are read in that
cycle and the one after.

The swap is not seen at the ports either, so ``reads_at_swap`` finds the
dwell's last sweep from the tags. After a soft reset the waiting update is
taken at once, so the open dwell ends after exactly 16 sweeps at a fixed
cycle after the first pick, and the next update, left waiting, keeps the
following dwell open, so that a second read of the lag returns the swapped
set. Read requests are aimed 8 cycles apart, from 496 cycles after the pick
less the pick delay (433 with the measured 63), each at the first ring edge
whose write of the same timing would act at or after the aim. They are served
before the swap, with the old tag, until one is served after it. A request
that acts no earlier than that one and no later than 32 cycles after the last
request served before the swap reaches the core within the last sweep, and each
of the three lags is read there once more. Every read served after the swap
must equal the second read. The check reads values and tags only: at which
boundary a read is served is not seen at the ports. Four faults of the
in-flight guard in ``rtl/sweep_control.sv``, one for each of the three
cycles and one for the two earlier cycles together, each fail it (run
``swap-mutants``, runs/interface_cases.rst).

Four outcomes are checked only in part or not at all. The write cycle is
defined by the acceptance that wins against a ``GROUP`` clear, so that
outcome is used rather than checked. The peak rule against a placed group (P
outside L_g-1 to L_g+2) is checked as taps that do not overlap, because the
bench reads no profile in these cases. A register read in the cycle of an
LMS update is not aimed, because the cycle of an LMS update is not seen at
the ports. The adaptation cases only require every coefficient read to be a
state of the LMS trajectory, in order. ``dwell_at_write`` checks the dwell
lengths and not the profile, so the sums of a dwell whose ``dwell`` shrinks
below the sweeps that it has already made (interface, Profiling) are not
checked.

Dwell after held removals
-------------------------

The last section of ``test_removals`` (run ``backpressure``) holds the
removals that follow a soft reset in traffic. It checks that the first dwell
grows until all four removals are taken, that it adds only the sweeps of
its set length (through the peak size), and that the update which follows
is at an echo. The section ran at ``dwell`` 2, and after the run's earlier steps
changed it failed at seed 1 with ``update 0005ffffffc966c0 after held
removals is at no echo``. The offer was the correct peak of that profile.
With every coefficient at zero and slicer errors that saturate at 6 bits, 4
sweeps leave noise about as large as the echo peaks, and a sampled model of
the channel put the peak at no echo in 18% of such dwells.

The section now writes ``dwell`` 4 before its soft resets, so the dwell adds
16 sweeps. The dwell is held open for about 95 sweeps in either case, and
only the ``CONTROL`` write adds simulated time (0.2 us per run). The model
draws the section's echoes (lags 90, 210, 330 and 450 with amplitudes 6, -6,
5 and -5), noise from -1 to 1 and the 6-bit saturation, and judges the pick
and the peak size as the testbench does. It fails 3 of 200,000 dwells of 16
sweeps (0.002%). Check 31 of ``tests/resets/broken.sh`` inverts the echo
check.

Surviving mutants
-----------------

Three drawn mutants survived in every sign-off run of release 1.3. The
RTL of release 1.4, which ``rtl/`` now holds, changes the draw: in run
``eco-w2`` two survive, 6 and 94, which is the snapshot mutant numbered 95
before, and the ``reset_last`` mutant is not drawn. The same two survive on
the folded RTL (run ``fold-check``). Each was applied by hand
to a copy of the RTL, and the ports ``tap_valid``, ``tap_data``, ``ring_out``
and ``scan_out`` were recorded at every core and ring edge over all ten bench
runs and five more seeds of release 1.3: they equal those of the unchanged
RTL. That comparison was not repeated on the RTL and testbench of release
1.4, where the arguments below were only read again. The mutated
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
   * - 95 (94 in release 1.4), ``shifts_left != 0`` stuck at 1
       (``rtl/snapshot.sv`` line 73)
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
