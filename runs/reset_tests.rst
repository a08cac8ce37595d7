Reset tests
===========

Two bench runs were added for the resets of Interface (Resets), and a
script runs their sweeps at every offset. The RTL was not changed. Every
expected outcome is taken from the interface and the specification, and the
check that would see another outcome calls the bench's fail task.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - check
     - task
     - expected outcome
   * - 1
     - ``command_cut``, ``random_command``
     - a soft reset withdraws an offer at the port (``tap_valid`` falls)
   * - 2
     - ``command_cut``, ``random_command``
     - the removal of group 0 is the first offer after a soft reset, 16 core
       cycles after the fall of ``tap_valid`` (15 to 17 accepted), and
       ``tap_ready`` is high through the reset without a transfer
   * - 3
     - ``command_cut``
     - after a soft reset at a swept cycle of a lane word, the lanes keep
       their alignment: ``STATUS`` shows no misalignment or overflow and
       ``SWEEPS`` counts again without a new start gap
   * - 4
     - ``random_command``
     - a soft reset clears ``GROUP`` and ``COEF`` and keeps ``CONTROL``, a
       resync keeps ``GROUP``
   * - 5
     - ``command_cut``, ``random_command``
     - a packet for the next node passes the node unchanged but for its hop
       count while a soft reset or resync runs
   * - 6
     - ``command_cut``, ``random_command``
     - a resync keeps the offer at the port
   * - 7
     - ``command_cut``, ``random_command``
     - after a resync the lanes start only at a new start gap, and then
       without misalignment
   * - 8
     - ``random_late_lane``, ``test_reset_random``
     - a lane whose clock is stopped across ``rst_n`` is not shown running,
       and the words in its first cycles after it starts are not written
   * - 9
     - ``ring_request_cut``, ``random_core_alone``
     - a write with the core alone in reset gets status 4, also when the
       core reset ends in the ring cycle before its header
   * - 10
     - ``random_core_alone``
     - the first removal is offered 3 to 5 core cycles after a core reset
       alone ends
   * - 11
     - ``random_core_alone``
     - no stale lane entry: a start word written while the core alone is in
       reset is never read, so ``STATUS.started`` and ``SWEEPS`` stay 0
   * - 12
     - ``ring_request_cut``, ``random_ring_alone``
     - ``ring_out`` is 0 while the ring alone is in reset
   * - 13
     - ``random_ring_alone``
     - a write in the first ring cycle after the ring reset ends is dropped
   * - 14
     - ``ring_request_cut``, ``random_core_alone``, ``random_ring_alone``
     - a ``GROUP[1]`` write cut by any reset leaves group 1 not placed
   * - 15
     - ``command_then_request``
     - a ``GROUP[2]`` write 0 to 3 ring cycles behind a soft reset or resync
       gets status 1 and is done, or status 2 and does nothing
   * - 16
     - ``core_alone_lane_cut``, ``ring_request_cut``
     - after a cut by ``rst_n`` or a core reset alone, ``STATUS`` and
       ``CONTROL`` read their reset values and the lanes start at the next
       start gap

Runs
----

``signoff run signoff/reflection_profiler.toml --only design,bench`` passed
with the twelve runs. Their times below are the simulator's wall times in
that run.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall time
   * - ``+test=reset_random``
     - 54 us
     - 1.4 s
   * - ``+test=reset_sweep``
     - 83 us
     - 2.1 s
   * - all twelve runs
     - 857 us
     - 19.4 s

``tests/resets/run.sh`` built the bench in 3.5 minutes and passed. The full
sweep (``+test=reset_sweep +full=1``) simulated 538 us in 13.7 s (17.3 s in
a repeat at the last commit, on a loaded machine) and cut
about 210 resets: a soft reset started at every core cycle from 3 before to
9 after the edge that samples a lane word, a resync and a core reset alone
at every core cycle from 2 before to 8 after, the ring-side sweep of a core
reset alone and a ring reset alone over 28 ring cycles, and the core-side
sweep of ``rst_n`` and a ring reset alone over 54 core cycles. Three
``reset_random`` seeds from random flops took 1.0 to 1.8 s each.

::

   PASS +test=reset_sweep +full=1 (13.7 s)
   PASS +test=reset_random +seed=1 +verilator+rand+reset+2 (1.8 s)
   resets PASS: full sweeps and 3 random start states (234 s)

The hand-over of a ``COMMAND`` write was also seen to be busy for a second
request. A ``GROUP[2]`` write 0 to 2 idle nibbles behind it gets status 2,
with 3 idle nibbles or more it is accepted, whether the ``COMMAND`` write is
a soft reset, a resync, no command or a ``CONTROL`` write. The header that
arrives in the first ring cycle after the soft reset ends is the one with 3
idle nibbles::

   GROUP[2] write 2 idle nibbles behind a soft reset: status 2
   GROUP[2] write 3 idle nibbles behind a soft reset, header in the first ring cycle after it: status 1

The interface does not give the time in which a request is handed to the
core, so check 15 allows both outcomes.

First failures
--------------

No new check failed on the released RTL once its expectation matched the
documents. The first versions failed five times, each time on an
expectation of the testbench:

- A lane clock started late: the check expected ``STATUS`` without the
  misaligned and overflow bits. A lane that stays empty resyncs the others
  and both bits are sticky (Interface, Registers), so check 8 now holds only
  the lanes' running bits and ``STATUS.started``.
- A removal after a ``GROUP`` write was awaited while an offer waited at the
  port with ``tap_ready`` low. Removals queue behind the offer at the port
  (Interface, Tap-update port).
- A read soon after ``core_clk`` restarted came back with status 4. The node
  answers status 4 to a packet in the first 3 ring cycles after the core
  reset ends (Interface, Where requests meet), so the
  read now waits for that.
- A group read after a soft reset found a group placed, because the
  equalizer model had taken new offers with ``tap_ready`` high. The runs now
  hold ``tap_ready`` high only through the soft reset itself.
- One ring offset scheduled a negative delay, which stopped Verilator. The
  ring sweep now starts one ring cycle before the header, and the task fails
  if an offset lies before the packet was sent.

Damaged inputs
--------------

``tests/resets/broken.sh`` runs the bench once for each check with
``+broken=N``, which inverts that check's expected outcome. Each of the 16
runs failed with the check's own message, and the script passed (220 s
with its build)::

   caught 2 (reset_sweep): reset_sweep: soft reset: tap_valid fell in cycle 1081 and rose in cycle 1098 with 0000000000000000, expected the removal of group 0 16 cycles later
   caught 3 (reset_sweep): reset_sweep: soft reset 0 core cycles into a lane word: STATUS 0000303f, the lanes lost their alignment
   caught 11 (reset_random): reset_random: STATUS 0000008f after the core reset alone: a start word written during the reset was read
   caught 13 (reset_random): reset_random: packet 80000000000521003f0 in the first ring cycle after the ring reset came back
   caught 15 (reset_sweep): reset_sweep: GROUP[2] write 0 ring cycles behind a soft reset came back as c000180001012c00ba2 (ok 1)
   resets broken PASS: every check failed on its inverted expectation

Not reached
-----------

A ring request cannot meet a soft reset or a resync at its hand-over,
because the next packet's status nibble comes 19 ring cycles after that of
the ``COMMAND`` write. A core that is out of reset while the ring alone
enters reset with an unacknowledged request is not reached, because
``rst_n`` resets every domain. The closest states, and the rule for the
stale lane entry, are described in Verification (Reset tests).
In sign-off run ``release-1.3`` the twelve runs passed at RTL and on both
netlists (``gatesim`` 24 of 24), coverage stayed at 99.2% of lines and 98.7%
of branches, and the mutants at 29 of 30 and 18 of 20 with the same three
survivors, so the new runs killed no further mutant
(:doc:`release_1_3`).
