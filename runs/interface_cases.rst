Interface cases
===============

Cases where two requests meet on one register, handshake, group or port
were added to the bench runs ``ring``, ``resets`` and ``cases``, with no new
run. They are listed in Verification (Requests that meet). Each was run on
the released RTL (``rtl/`` of release 1.3) and on a copy of it with the
functional ECO's changes to ``decision_history``, ``peak_picker`` and
``reflection_profiler``. The bench was built with Verilator as in
``tests/resets/run.sh``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - case
     - run and task
     - released RTL
     - ECO RTL
   * - request 0 to 4 idle nibbles behind an accepted request
     - ring, ``request_spacing_cases``
     - pass
     - pass
   * - collect 0 to 4 idle nibbles behind a register read
     - ring, ``collect_spacing_cases``
     - pass
     - pass
   * - request behind a ``COMMAND`` write, exact status
     - reset_sweep, ``command_then_request``
     - pass
     - pass
   * - ``GROUP`` clear around a pick, port idle
     - cases, ``group_clear_at_pick``
     - fail at offset -2
     - pass, -6 to +6
   * - resync in mid-traffic
     - resets, ``resync_history``
     - fail
     - pass, 8 sweeps and one swap
   * - ``GROUP`` placed at the coming peak in a last sweep
     - cases, ``group_place_at_pick``
     - fail at offset -35
     - pass, -35 to -1 dropped
   * - ``GROUP`` placed while the pick waits behind a removal
     - cases, ``group_place_in_wait``
     - fail at offset -1
     - pass, -1 to +3 dropped
   * - ``COEF`` write against the acceptance
     - cases, ``coefficient_at_accept``
     - pass
     - pass
   * - ``hold`` written in a last sweep
     - cases, ``hold_in_last_sweep``
     - pass
     - pass
   * - ``STATUS.started`` across a soft reset
     - resets, ``resync_history``
     - pass
     - pass
   * - ``GROUP`` placed while its removal is offered
     - cases, ``place_while_removal_offered``
     - pass
     - pass
   * - resync with a removal offered
     - resets, ``resync_history``
     - pass
     - pass
   * - soft reset against an acceptance
     - cases, ``accept_at_soft_reset``
     - pass
     - pass

The first failures on the released RTL, each run alone (``+picker=NAME``
runs one group of the picker cases)::

   +test=resets
   40873.290 ns  resets: resync 235 core cycles after sweeps were enabled: STATUS 0000102f, history_full or started before a new start word
   +test=cases +picker=clear
   172358.502 ns  cases: GROUP[0] clear -2 cycles after a pick: update 0005b00000b52074 for group 0 offered in core cycle 183131 before the removal that its GROUP write queued
   +test=cases +picker=place
   184709.555 ns  cases: GROUP[3] placed at lag 30 -35 cycles after a pick: update 0005f000008c7075 offered in core cycle 196254 overlaps group 3, placed at lag 30 from cycle 196220
   +test=cases +picker=wait
   170657.797 ns  cases: GROUP[2] placed at lag 30 while a pick waits, removal taken -1 cycles after it: update 00058000008ca075 offered in core cycle 181324 overlaps group 2, placed at lag 30 from cycle 181324

The resync leaves ``history_full`` set (``STATUS`` bit 5). The ``GROUP[0]``
clear that acts 2 cycles before the update rises frees group 0 while its
removal is requested but not yet queued, so the update for group 0 goes
out first. The placement at lag 30 acts after lag 30 has been compared in
the last sweep, or in the cycle in which the waiting update is issued, and
the update overlaps it. On the ECO RTL the same writes give the removal
first, or drop the pick, after which the next dwell offers an update
elsewhere.

The calibration of the picker cases found the same figures on both RTL
versions::

   hand-over: removal 92 core cycles after the first core edge behind ring edge 12 of the packet
   the next pick rises 63 core cycles after the cycle that takes the pending update
   a write acts 89 core cycles after the hand-over edge

Damaged inputs
--------------

``tests/resets/broken.sh`` on the released RTL caught all 24 inverted
checks (19 s), among them the new ones::

   caught 17 (ring): ring: write then write with 0 idle nibbles between them: second request status 2, expected 1
   caught 18 (ring): ring: collect 0 idle nibbles behind a register read request came back as e000190000abcd00bd3, expected status 1
   caught 19 (cases,picker=coefficient): cases: COEF0[0] write in core cycle 171081, update of group 0 taken in cycle 171079: COEF0[0] reads 00000155, expected 00000155
   caught 20 (cases,picker=hold): cases: hold written in core cycle 172589 of the last sweep before a pick due in 172619: no swap and offer there
   caught 21 (resets): resets: STATUS 0000003f after a soft reset in traffic: started cleared
   caught 22 (cases,picker=removal): cases: GROUP[0] placed while its removal was offered: 1 removals of group 0, GROUP[0] reads 000100c8
   caught 23 (resets): resets: resync with the removal of group 1 offered: tap_valid 1, tap_data 0000000000000001
   caught 24 (cases,picker=soft): cases: soft reset with the update taken in cycle 171078, tap_valid fell in 171079: the equalizer holds groups 0000, GROUP[0] reads 00000000
   caught 15 (reset_sweep): reset_sweep: GROUP[2] write 0 ring cycles behind a soft reset came back as c000180001012c00ba2 (ok 1), expected status 2

The messages print the expected value without the inversion. The full
reset sweeps (``tests/resets/run.sh``) passed on both RTL versions in 14 s.

Run times
---------

Wall time of each bench run, one at a time on this machine. Before is the
released bench on the released RTL, after is this bench on the ECO RTL.

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - workload
     - 0.61
     - 0.64
   * - exact
     - 2.21
     - 2.30
   * - cases
     - 2.99
     - 8.31
   * - reflections
     - 1.20
     - 0.97
   * - backpressure
     - 0.78
     - 0.79
   * - resets
     - 0.79
     - 1.08
   * - reset_min
     - 1.45
     - 1.50
   * - lanes
     - 0.99
     - 1.04
   * - lanes, seed 2
     - 0.96
     - 1.31
   * - ring
     - 1.69
     - 2.26
   * - reset_random
     - 1.01
     - 1.06
   * - reset_sweep
     - 1.50
     - 1.48
   * - total
     - 16.18
     - 22.74

The run ``cases`` grows from 145 to 395 us of simulated time, most of it in
the 47 placements of ``group_place_at_pick``.

Not checked
-----------

The write cycle is defined by the acceptance that wins against a ``GROUP``
clear, so that outcome is used and not checked. The peak rule against a
placed group is checked as taps that do not overlap. The dwell latency of a
``CONTROL`` write is not checked. No sign-off run was made, and nothing ran
on a netlist.

Dwell after a write, overlapping groups and reads at an acceptance
------------------------------------------------------------------

Three outcomes of the interface that no run had checked went into the run
``cases`` as the tasks ``dwell_at_write``, ``overlapping_groups`` and
``reads_at_accept`` (1e6d356). Run ``tb-cases`` (``signoff run ... --only
design,bench`` on the testbench of 1e6d356 over the RTL of 19bad32) passed
all twelve bench runs, and each new group passed alone
(``+picker=dwell``, ``read`` and ``overlap``). The run ``cases`` grew from
398 to 437 us of simulated time, and from 7.2 to 9.4 s in the sign-off
command.

.. list-table::
   :header-rows: 1

   * - case
     - seen
   * - ``dwell`` from 4 to 5, written 40 and 490 cycles after an update
     - dwells of 32 and 32, and 16 and 32 sweeps
   * - ``dwell`` from 4 to 2, written 40 and 300 cycles after an update
     - dwells of 4 and 4, and 11 and 4 sweeps
   * - four groups at lags 200 and 199 with shares of 32, 16, 32 and 16
     - profile 17 at lag 200 (limit 160); 1,262 with ``COEF0[0]`` cleared
       (320 to 1,920)
   * - ``STATUS``, ``GROUP[0]`` and ``COEF0[0]`` read against an acceptance
     - a read acts one core cycle before a write whose header arrives at
       the same ring edge; in the acceptance cycle it returns the values
       from before the update

The first version of the read check assumed that a read acts in the same
core cycle as such a write, which the documents do not state, and it failed
with ``read of 010 in core cycle 171314, update of group 0 taken in cycle
171313: reads 00000000, expected 0001012c`` (seed 1, ``+picker=read``). The
check now finds the read's cycle from ``STATUS.offered`` first.

Run ``broken-cases`` (``tests/resets/broken.sh``, all 36 inversions) caught
each, with inversions 32 to 36 failing on their own messages, and printed
``resets broken PASS`` after 428 s. Run ``fn-r4``, the function checks of CI
in a clean clone of 1e6d356 at 4 threads, passed design, bench (20 of 20),
coverage (99.2% of lines, 98.7% of branches) and mutants (29 of 30, 19 of
20 control, survivors 6 and 94). Nothing ran on a netlist, since the RTL is
unchanged. A register read in the cycle of an LMS update is not aimed,
because that cycle is not seen at the ports.

Profile reads at the swap
-------------------------

A profile read of a lag whose last write of a dwell is still in flight at
the swap waits for a later boundary (interface, Profile read-out). The run
``cases`` reads such lags against the swap in the task ``reads_at_swap``
(``+picker=swap``, doc/verification.rst). Run ``swap-cases``
(``+test=cases +picker=swap``, seed 1, on the RTL of 1ec77f1) passed:

.. list-table::
   :header-rows: 1

   * - requests, cycles after the pick
     - seen
   * - 434 to 466, lags 480 and 496
     - served before the swap with tag 1
   * - 477 (lag 496), 478 (lags 480 and 496), 487 (lag 512)
     - served after the swap with tag 2, each equal to the second read
       (1,219, 1,722, 754 and -95)

Requests from 477 to 498 cycles after the pick therefore reach the last
sweep. In the twelve bench runs of run ``tb-swap`` (``signoff run ...
--only design,bench`` on the testbench of this change), the ``cases`` run
found 467 to 487 and passed, the twelve runs passed (bench 20 of 20), and
``cases`` grew from 437 to 453 us of simulated time.

Run ``swap-mutants`` applied four faults by hand to copies of
``rtl/sweep_control.sv`` and ran ``+test=cases +picker=swap`` and the whole
``+test=cases`` on each (``tests/resets/run.sh --rtl``, seed 1). Each run
failed on the first read served after the swap at a lag that the fault
leaves unguarded:

.. list-table::
   :header-rows: 1

   * - fault in ``in_flight``
     - ``+picker=swap``
     - whole ``cases`` run
   * - line 68 emptied: no term for the tokens of the two cycles before
     - lag 496 at 477 cycles reads 1,042, the later read 1,219
     - lag 496 at 467 cycles reads 815, the later read 735
   * - loop over ``i < 1`` only: no term for the token of cycle 29
     - lag 480 at 478 cycles reads 1,663, the later read 1,722
     - lag 480 at 467 cycles reads 1,763, the later read 1,803
   * - loop from ``i = 1`` only: no term for the token of cycle 30
     - lag 496 at 477 cycles reads 1,042, the later read 1,219
     - lag 496 at 467 cycles reads 815, the later read 735
   * - line 66 set to 0: no term for the current token (cycle 31)
     - lag 512 at 487 cycles reads -181, the later read -95
     - lag 512 at 467 cycles reads -268, the later read -345

Run ``broken-swap`` (``tests/resets/broken.sh``, all 37 inversions) caught
each; inversion 37 failed on ``profile read of lag 496 477 cycles after a
pick reads 1219 with tag 2, and a later read of that generation 1219``, and
the script printed ``resets broken PASS`` after 497 s. The lag 512 has no
echo of its own, so whether its read shows a fault depends on the last
sweep's sum there being non-zero, as it was in these runs (-95 against
-181, and -345 in ``tb-swap``). Nothing ran on a netlist, since the RTL is
unchanged.

Run ``fn-r5``, the function checks of CI (``.ci/run``, empty HOME) in a
clean clone of 34c952f, passed design (14 of 14), bench (20 of 20, 31.0 s of
simulation over the twelve runs), coverage (99.2% of lines, 98.7% of
branches) and mutants (29 of 30, 19 of 20 control, survivors 6 and 94), and
the rest of CI passed with it.
