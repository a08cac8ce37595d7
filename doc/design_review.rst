Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in writing it. Each finding came with a case that
failed under the plan as it then stood, and every fix is now part of the
specification and the interface.

The last column names the testbench run (``+test=NAME``) or the flow run that
checks the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - checked by
   * - R1
     - Words enter the history on 25 of 32 cycles and their residuals leave
       the canceller 4 cycles later. A sweep that copied history and residuals
       in the same cycle paired a word's residuals with decisions of a word up
       to three newer, which moved every peak by 64 to 192 lags and lost the
       far lags.
     - high
     - The snapshot copies the history at the boundary B, the residual bank
       copies the residuals at B+4, and the window taps pass through four
       stages. Specification, Snapshot and residual bank.
     - ``reflections``: echoes at both ends of the lag range and a split echo
       under irregular word gaps, each peak checked at its true lag.
   * - R2
     - In continuous traffic after ``rst_n`` or a resync, valid never falls and
       no lane starts. With a one-word gap, lanes armed a word apart started on
       different words and stayed misaligned.
     - high
     - The DSP holds valid low on all four lanes for at least 16 lane cycles
       when it starts or restarts traffic. A lane starts after 8 low cycles and
       marks the start word, the assembler compares the marks, a resync acts on
       all four lanes, and an overflow resyncs. Interface, Lane words.
     - ``resets``: ``rst_n`` and resync in continuous traffic. ``lanes``: one
       lane drops one word, and the misalignment shows at the next gap.
   * - R3
     - A lane clock can be absent while ``rst_n`` is low. Its synchronous
       reset then leaves the write pointer random, and the core, released
       first, pops garbage or sees more entries than the FIFO holds.
     - high
     - A lane-running flag, cleared asynchronously by the lane's reset
       synchronizer and set once the lane runs, is synchronized to the core,
       which keeps the lane's read side idle until then. Specification, Resets.
     - ``lanes``: one lane clock starts long after reset. The four-state reset
       simulation with late lane clocks. ``reset_random``: a lane clock
       stopped across ``rst_n`` in random traffic, from random flops in
       ``tests/resets/run.sh``.
   * - R4
     - At the worst lane phase a writer-side full flag read 7 or 8 of 8 in
       normal traffic, and a Gray read pointer popped on consecutive core
       cycles could be sampled out of order under a one-period bound.
     - medium
     - No full flag and no read pointer crossing back, since the reader is
       faster. True occupancy is at most 5, and the core flags overflow when
       its view exceeds 6. Specification, Lane FIFO depth.
     - ``lanes``: a stopped lane forces the overflow path, and random lane
       phases in continuous traffic raise no overflow.
   * - R5
     - A group accepted part-way through the picker's sweep was not excluded
       for the lags already compared, so its uncancelled echo won again and
       was placed twice.
     - medium
     - A group excludes its lags from the cycle it is chosen. A sweep becomes
       the last of its dwell only if no update is offered and the previous
       pick is complete at its start. Interface, Profiling.
     - ``backpressure``: ``tap_ready`` rising at every cycle offset of a
       sweep, with one-sweep and long dwells.
   * - R6
     - A group at P and P+1 left a stronger lower neighbour P-1 uncancelled
       and excluded for good, and P = 519 gave an illegal first lag.
     - medium
     - L = P-1 when P is 519 or the lower neighbour is larger, and L = P
       otherwise. A group excludes L-1 to L+2. Interface, Profiling.
     - ``reflections``: echoes at lags 8 and 519, and split echoes with either
       lag the stronger.
   * - R7
     - Reading all 512 accumulators takes longer than a dwell of 2^11 sweeps,
       so a read-out mixed dwells. At one-sweep dwells every boundary is a swap
       with writes in flight, so profile reads starved and blocked the
       register handshake.
     - medium
     - A ``hold`` bit stops swaps, every profile read returns its generation,
       reads are acknowledged at once and collected later, and a read waits
       while a write to its address is in flight. Interface, Profile read-out.
     - ``exact``: reads across swaps at a one-sweep dwell, a held profile, and
       a register write behind a pending profile read.
   * - R8
     - Products, six carry-save levels and a 14-bit adder take about 1,170 ps
       at LVT against 941 ps, and 16 slots on SLVT would need about 34% of the
       cells against the limit of 28%.
     - high
     - Two stages, with a register after about four carry-save levels.
       Specification, Correlator.
     - Run ``place-2`` in ``runs/``, timed at SS with scan flops, clock gates,
       OCV and uncertainty: core_clk worst slack -1.4 ps, SLVT 3.4% of cells.
   * - R9
     - The plan's first area implied an average cell smaller than the smallest
       usable gate, left out the 19,000 cells of the canceller's lag selectors
       and the hold buffers at the macros, and filled the canceller's band to
       75 to 93%.
     - medium
     - Area derived again at 0.11 um² a cell, with scan flops, macros and hold
       buffers, for a core of about 19,500 um², and replaced by the first
       synthesis's figures. Specification, Size and floorplan.
     - Runs ``synth-r16`` and ``synth-r8`` (64,798 cells) and ``place-2``
       (core 21,648 um², 55.8% placed) in ``runs/``.
   * - R10
     - A cleared history reads as level -3 everywhere, which biased every lag
       of the first dwell after a reset by the sum of its residuals.
     - low
     - The first sweep starts only when the history is full (10 words).
       Interface, Profiling.
     - ``exact``: the first dwell after ``rst_n`` and after soft resets,
       compared bit for bit with the model.
   * - R11
     - Reserved M7 tracks written as obstructions in the abstract stop the top
       routing its buses on them. A die width that is not a multiple of three
       M7 pitches puts a mirrored copy's reserved tracks off the top's grid.
     - high
     - The tracks are blocked for the block's router and grid vias only, left
       open in the abstract, and the rest of M7 is obstructed there. The die
       width is a multiple of 0.192 um. Specification, Area and outline, and
       Power grid.
     - The floorplan check script: no M7 wire, via or obstruction of the block
       on a reserved track. It passes on the placed database of ``place-2``.
       The routed database and the abstract are not built yet.
   * - R12
     - With words on 25 of 32 cycles a fixed 4-cycle update sometimes used a
       residual computed before the last coefficient change. In a long
       valid-low gap every update reused one residual and walked the
       coefficients to saturation.
     - medium
     - Updates use only fresh residual sets, each at most once, so they come at
       most once every 4 cycles and stop when words stop. Specification, Echo
       canceller loop.
     - ``workload``: coefficients hold over an idle period. No run yet places
       a word gap at each phase of the 4-cycle grid.

Second review
-------------

A second reading of the plan against the requirements gave six more cases,
each worked through by hand. The cases that held are below, with IDs S1 to
S6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - checked by
   * - S1
     - Lanes armed up to 4 lane cycles apart see a lone word after a gap of 8
       to 11 cycles differently. The earlier lanes mark it as their start
       word and the later ones mark the next word, so all heads carry the
       mark and the lanes are joined a word apart. Where the gap was exactly
       8 cycles, the leading lane could also wrap its FIFO before the core's
       lagging view of the occupancy exceeded 6, so no overflow was flagged.
     - high
     - A lane that holds an entry for 9 core cycles while another stays
       empty resyncs all four lanes and sets ``misaligned``. Aligned entries
       appear within 3 core cycles of each other, and 9 cycles come before a
       leading lane can wrap. Interface, Lane words.
     - ``lanes``: lane 0 armed 4 lane cycles ahead of the others, a lone word
       after its gap, then continuous traffic.
   * - S2
     - A dwell held open by ``hold`` or by ``tap_ready`` kept adding. Lags
       near a strong echo saturated at 2^31 within seconds, the tie rule then
       picked the lowest of them, and the group was placed one lag off for
       good.
     - medium
     - Sweeps after the first 2^``dwell`` of a dwell write the accumulators
       back unchanged. ``dwell`` is a 4-bit field, so a dwell adds at most
       2^15 sweeps, below 2^28. Interface, Profiling.
     - ``exact``: a dwell held open for about 180 sweeps by ``hold`` and by a
       waiting removal, its offer and profile compared with the model's 4
       sweeps.
   * - S3
     - After a soft reset or a group clear the equalizer kept groups that
       the profiler had forgotten, so the next picks overwrote them one by
       one and an echo was left uncancelled.
     - high
     - A removal update (lag 0) is queued for every group that a reset or a
       ``GROUP`` write clears, and sent before the next group update.
       Interface, Tap-update port.
     - ``backpressure``: the bench's equalizer model refuses an update for a
       group that it still holds; removals after ``rst_n``, soft resets and
       group clears. ``reset_random``: the removal is the first offer after a
       soft reset from a random state.
   * - S4
     - A ring node reset in mid-packet replaced the packet's tail with idle
       nibbles, and a later node acted on the cut packet. A node released
       while a packet passed could take a payload nibble for a header.
     - high
     - A CRC-8 check in nibbles 16 and 17, status 5 on a mismatch, and no
       forwarding after a ring reset until 19 idle nibbles. A cut after the
       hop count still escapes the check once in 256 cuts, so software reads
       back a write that must not be lost. Interface, Register ring.
     - ``ring``: bad checks, packets cut after 1 to 17 nibbles, and a reset
       at every other nibble of passing traffic; ``resets``: requests in the
       first ring cycle after the reset. ``reset_sweep``: a core or ring
       reset alone at every ring cycle of a request, and the ring reset at
       every core cycle of its hand-over in ``tests/resets/run.sh``.
   * - S5
     - Every block M7 wire runs beside a reserved track along its whole
       length. Extraction sees empty space there, but in the chip a bus at
       minimum spacing switches independently of the block, so long M7 nets
       could pass sign-off and fail setup.
     - medium
     - The flow extracts a copy of the final layout with a minimum-width
       wire on every reserved track and doubles the coupling to them, as for
       a neighbour switching the opposite way, and setup is closed on it at
       the slow corner. Hold keeps the extraction with empty tracks.
     - The coupling stage (``make coupling``). In run ``route-1`` it reads
       -25.1 ps against -14.0 ps with empty tracks, so setup is not closed
       on it yet.
   * - S6
     - With the die width a multiple of 0.192 um, a mirrored copy puts its
       reserved tracks at 0.176 um modulo 0.192 um from its west edge, not
       at 0.016 um, so on the same placement grid the top's buses would run
       over the abstract's M7 obstructions.
     - medium
     - The integration notes place a mirrored copy's west edge 0.032 um east
       of the grid of unmirrored copies, which puts all its M7 tracks on the
       top's grid.
     - The layout check tests the abstract's M7 in both orientations; it
       passes on the abstract of run ``route-1``.

Interface review after release 1.3
----------------------------------

A reading of the interface against the RTL of release 1.3 looked for
requests that meet on one register, handshake, group or port where the
interface gave no outcome, or one that the RTL did not give. Cases I1, I2
and I6 were missing outcomes and are now stated. I3, I4 and I5 were outcomes
that the RTL did not give, and the functional ECO of release 1.4 corrects
them, first as a patch and a functional ECO stage on the database of
release 1.3, and from release 1.5 in ``rtl/`` itself. Each test names its
bench run and task, and its results on both RTL versions are in
``runs/interface_cases.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - checked by
   * - I1
     - A write or read request that follows an accepted request's status
       nibble by 0 to 2 idle nibbles gets status 2, at any address. The
       interface gave neither the spacing nor the clock ratio behind it.
     - low
     - Stated. Interface, Register ring.
     - ``ring``: ``request_spacing_cases`` at 0 to 4 idle nibbles for every
       pair of write and read. ``reset_sweep``: ``command_then_request``,
       now exact.
   * - I2
     - A collect less than 3 idle nibbles behind a register read request gets
       status 3. The interface said only "within a few core cycles".
     - low
     - Stated. Interface, Register ring.
     - ``ring``: ``collect_spacing_cases`` at 0 to 4 idle nibbles.
   * - I3
     - A ``GROUP`` clear in the cycle in which a pick finishes frees the
       group one cycle before its removal is queued, so the update for that
       group leaves first and the equalizer then drops the taps it was just
       given.
     - high
     - The group whose removal is requested holds the update back until the
       removal is queued. Functional ECO.
     - ``cases``: ``group_clear_at_pick`` at core cycle offsets -6 to +6. It
       fails on release 1.3 at offset -2.
   * - I4
     - A resync leaves the history fill, so ``history_full`` stays 1 and one
       more sweep can run on words from before the resync.
     - medium
     - The resync clears the word count. Functional ECO.
     - ``resets``: ``resync_history``. It fails on release 1.3.
   * - I5
     - A group placed by a ``GROUP`` write during the last sweep, after its
       lags were compared, or while the pick waits behind a removal, can
       overlap the offered lag.
     - high
     - The peak is checked against every group placed when the update is
       offered, and the update is dropped as when no group is free.
       Functional ECO.
     - ``cases``: ``group_place_at_pick`` through the last sweep and
       ``group_place_in_wait``. They fail on release 1.3 at offsets -35 and
       -1.
   * - I6
     - A ``COEF`` write in the cycle of an accepted update of its group has no
       effect, a ``hold`` written during a last sweep still lets it swap,
       ``dwell`` applies with a latency, and a soft reset keeps
       ``STATUS.started``. The interface gave none of these.
     - low
     - Stated. Interface, Registers, Profile read-out and Where requests meet.
     - ``cases``: ``coefficient_at_accept`` and ``hold_in_last_sweep``.
       ``resets``: ``resync_history`` for ``STATUS.started``. The dwell
       latency is not tested.

Macro clock schedule review
---------------------------

The macros' clock schedule (specification, Macro clock schedule, and the
changed rows of Clock trees) was read before the flow changed, by a reader
who had no part in it and got the requirements and those sections. The
reader worked the macro paths at SS and FF, the skew and insertion checks,
scan shift at 100 MHz on the same trees and the read word into the
correlator, from the macro's and the cells' Liberty. The draft had A = 120 ps
at SS against the mean flop, a tap on the register tree within 30 um, and a
skew rule that counted each macro pin at its arrival plus A.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - checked by
   * - C1
     - The read word's hold was judged at FF only. The macro's 196 ps clock to
       output does not scale with the corner while A does, so at SS, A = 120
       ps and a read register 40 ps late, it held by 6 ps with 5% OCV.
     - high
     - A is 90 ps at SS, and the table has SS rows for both macro paths; the
       read word's hold now bounds A from above.
     - sign-off hold at SS and FF on the final database
   * - C2
     - One tree level is 30 to 40 ps at SS, so the nearest tap missed A by up
       to a level, and no tolerance on A was stated or checked.
     - high
     - Each macro pin must lie within 20 ps of its schedule; its own tree
       arrives early and BUFx4 delay buffers trim it.
     - ``flow/cts.tcl`` log of every run; own clock check,
       ``*_schedule_miss_ps``
   * - C3
     - The tap rule chose the net nearest to t - A and left out the tap
       buffer's own delay, so A came out near 68 ps at SS.
     - medium
     - The trim measures each pin's arrival, buffer included.
     - ``flow/cts.tcl`` log
   * - C4
     - The wrapper register's clock to output at the macro pin is 84 to 91 ps
       at SS and at least 43 ps at FF, not 60 and 30, and s is 40 ps at SS.
     - low
     - Figures corrected.
     - specification
   * - C5
     - The skew rule did not hold a macro to its schedule: with flops at
       t +- 40 ps, a macro 40 ps off its schedule and its read register late
       passed at 80 ps of skew while its read word missed hold by 36 ps.
     - high
     - Each macro pin is measured against the registers that drive and
       capture it, within the window, and fails outside it.
     - own clock check; fails on release 1.4's database, whose macros are
       12 to 26 ps after their flops
   * - C6
     - Counting macro pins at arrival plus A lets a chosen constant meet the
       80 ps target.
     - medium
     - The skew is taken over every sink at its own arrival, the flops
       alone are held to 80 ps as well, and each macro's offset is reported
       beside the skew. The skew over every sink then misses the target by
       design (specification, Clock trees).
     - own clock check, ``core_clk_skew_ps`` and ``core_clk_flop_skew_ps``
   * - C7
     - The corner of the skew measurement was not stated; at FF the rule
       would add the SS advance to a smaller one.
     - low
     - Stated: every clock figure is taken at SS.
     - specification, Clock trees

The reader showed no fault in the paths into the macros (setup at SS and
hold at both corners), the insertion check, scan shift (hold does not
depend on the period, setup has over 9 ns to spare) or the read word into
the correlator, which only sees the word once a register beside the macro
has captured it.

Picker clock gates and macro tree review
----------------------------------------

The clock gates of the peak picker's compare stages and the macro tree's
root on the clock port's net (specification, Profiling, Macro clock
schedule and Clock trees) were read by a reader who had no part in them,
with the requirements, those sections, the RTL and the tree script. This
reading came after the RTL and flow change, while run ``rec-2`` was being
built. The reader timed ``rec-2``'s tree stage with placement estimates,
compared the picker before and after the change cycle by cycle in a
harness of its own, and ran the testbench's benches on the gated RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - checked by
   * - G1
     - The own clock check computed the ``core_clk`` skew and insertion but
       no longer judged them, so it passed a tree that missed either
       target. Its flop list held the macros' ``rclk`` pins, which made the
       flops' own skew 142 ps where it is 64 ps.
     - high
     - The macro pins leave the flop list. The check judges the flops' skew,
       the skew over every sink with the macro pins at their arrival plus
       A, and the insertion over every sink, and estimates clock wires as
       M5, as the flow does.
     - ``scripts/check_clocks.tcl``, seen failing on release 1.4's
       database (macros 13 to 33 ps after the mean flop, skew 145 ps);
       ``tests/layout/broken.sh``
   * - G2
     - The macro tree's column wires scale 0.77 from SS to FF where the
       register tree scales 0.62, so A at FF is 44 to 49 ps, not 55. The
       write side's hold at FF binds: a macro at the window's lower edge
       (70 ps at SS) misses it by about 5 ps before hold repair.
     - medium
     - The FF figures and the lower bound (about 80 ps at SS) are
       corrected. The schedule stays at 90 +- 20 ps; a pin below 80 ps
       costs hold buffers at FF. A repeater midway on each column wire, or
       A of about 105 ps, would remove the gap and is not built.
     - sign-off hold at FF; ``make hold-buffers`` counts the macro inputs'
       buffers
   * - G3
     - ``wclk`` and ``rclk`` share one buffer's net, so a trim adds 41 to
       43 ps, and a pin 20 to 23 ps early would end as late. Trims are
       never undone.
     - low
     - ``flow/cts.tcl`` measures every macro pin before a round's trims,
       takes a trim out again unless its pin came nearer the schedule,
       and fails the stage when a pin ends outside its window. No pin of
       ``cand-1.5`` needed a trim.
     - ``flow/cts.tcl`` log; scratch runs ``trim-69``, ``trim-111`` and
       ``trim-undo`` (runs/candidate_1_5.rst)
   * - G4
     - The specification text omitted the first key of cycle c+1, which
       the third stage reads, and gave 818 flops where the netlist has 813.
     - low
     - Specification corrected, and the comment in
       ``rtl/peak_picker.sv`` names all three values. The netlist is
       unchanged.
     - specification; ``1_synth.v`` of ``cand-1.5`` equal to ``rec-2``'s

The reader showed no fault in the values that cross picker stages or
sweep cycles, for first and last sweep cycles, back-to-back dwells, a
profile read at a boundary, hold, a datapath or soft reset inside a last
sweep, a resync and reset release. Its harness compared the picker of
d3159fc with the gated one on all eight outputs over 200,000 cycles with
random resets and group writes, 200,000 cycles of back-to-back last sweeps
and 60,000 cycles with unknown inputs before reset: no output differed and
none was unknown after reset. A one-cycle gap forced inside a last sweep,
which the design never produces, gave 99 mismatches in 20,000 cycles. Scan
shift opens all three gates through ``scan_en``. The enables arrive with
at least 517 ps of setup and 79 ps of hold at the gates.
