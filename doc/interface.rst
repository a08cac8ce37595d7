Interface
=========

The reflection profiler is seen from outside through four lane inputs from the
equalizer DSP, the tap-update port to the equalizer, the register ring, and the
clock, reset and scan pins. This chapter specifies what is seen at each of
them and at every register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     -
     - forwarded lane clock, 830.078125 MHz, one per lane
   * - ``lane0_data`` to ``lane3_data``
     - in
     - 56
     - ``lane_clkN``
     - 16 decisions and 4 slicer errors of the current word
   * - ``lane0_valid`` to ``lane3_valid``
     - in
     - 1
     - ``lane_clkN``
     - the lane carries a word in this cycle
   * - ``tap_valid``
     - out
     - 1
     - ``core_clk``
     - a tap update is offered
   * - ``tap_data``
     - out
     - 64
     - ``core_clk``
     - tap-update payload
   * - ``tap_ready``
     - in
     - 1
     - ``core_clk``
     - the equalizer takes the offered update
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``ring_in``
     - in
     - 4
     - ``ring_clk``
     - nibble stream from the previous ring node
   * - ``ring_out``
     - out
     - 4
     - ``ring_clk``
     - nibble stream to the next ring node
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1062.5 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of every domain, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs, one bit per chain
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, one bit per chain

In the RTL ``scan_in`` is not read and ``scan_out`` is tied low. The chains are
stitched after placement.

Lane words
----------

One 64-symbol word arrives on every ``lane_clkN`` cycle in which
``laneN_valid`` is high. Symbol 0 is the oldest symbol of the word and
symbol 63 the newest. Lane N carries symbols 16N to 16N+15 and slicer errors
4N to 4N+3 of the same word. Error j belongs to symbol 4j.

.. list-table::
   :header-rows: 1

   * - bits of ``laneN_data``
     - content
   * - ``[2i+1:2i]``, i = 0 to 15
     - decision code of symbol 16N+i
   * - ``[32+6m+5:32+6m]``, m = 0 to 3
     - error 4N+m, six-bit two's complement

.. list-table::
   :header-rows: 1

   * - decision code
     - level
   * - 0
     - -3
   * - 1
     - -1
   * - 2
     - +1
   * - 3
     - +3

The four lanes of one word are launched on the same DSP cycle, but each lane
clock has its own unknown phase. A lane writes words only after it has seen
``laneN_valid`` low for at least 8 consecutive lane cycles since its reset.
The first valid word after every run of 8 or more low cycles is marked as a
start word. The core assembles a word from the four lanes only when their
heads agree on the start mark. Heads that lack the mark are discarded until
all four carry it, and the misaligned status bit is set.

Lanes that were armed up to 4 lane cycles apart can still start on different
words when a single word follows a gap of 8 to 11 cycles. The core therefore
also watches for a lane that runs ahead: when one lane FIFO, as the core sees
it, has held an entry for 9 consecutive core cycles while another lane FIFO
stayed empty, the core sets ``misaligned``, clears ``started`` and resyncs all
four lanes, which then wait for a new start gap. This automatic resync keeps
the sticky status bits. In aligned traffic the entries of one word appear in
all four FIFOs within 3 core cycles of each other, so this never happens
there. Nine cycles (7 lane cycles) is shorter than the 8 lane cycles in which
a lane running ahead would fill its FIFO, so the lane is caught before an
entry is overwritten. The same rule resyncs the lanes when one lane stops.

The DSP must hold ``laneN_valid`` low on all four lanes for at least 16 lane
cycles whenever it starts or restarts traffic, including after ``rst_n`` and
after a lane resync. Until such a gap arrives the profiler idles, and
``STATUS.started`` stays 0. A valid-low gap of 8 or more cycles restarts the
history fill, because the decision history is no longer contiguous across it.

Tap-update port
---------------

``tap_valid``, ``tap_data`` and ``tap_ready`` form a valid/ready port on
``core_clk``. An update is accepted at the rising edge at which both
``tap_valid`` and ``tap_ready`` are high. While ``tap_valid`` is high,
``tap_data`` is stable and ``tap_valid`` stays high until the update is
accepted. The only exception is a reset of the core (``rst_n`` or a soft
reset), which withdraws the offer. ``tap_ready`` may be high at any time.
``tap_valid`` is low while the core is in reset. It falls as soon as
``rst_n`` falls, through the asynchronous set of the core reset synchronizer
and one gate. Static timing does not trace that path, so the fall reaches
the pin an untimed delay after ``rst_n``, and no update is taken at a core
edge that comes later than that delay after the fall. An update taken at an
edge within that delay is followed by the removals that the reset queues.
After a soft reset acts, ``tap_valid`` is low from the next core cycle on.
``tap_data`` is 0 from the second core edge after ``rst_n`` falls, and from
the second core cycle after a soft reset acts, until the first offer. Before
then, while ``tap_valid`` is low, it may show the last offer or the pick of
a last sweep that is never offered. Afterwards it holds the last offer while
``tap_valid`` is low.

The equalizer is told only of groups that it accepts from this port and of
their removals. A ``GROUP`` write that places a group sends nothing, so a
host that places a group by a write gives the equalizer its taps itself.

.. list-table::
   :header-rows: 1

   * - bits of ``tap_data``
     - field
   * - ``[1:0]``
     - group index, the lowest group that is not placed
   * - ``[11:2]``
     - lag L of the group's first tap (the second tap is at L+1), 8 to 518
   * - ``[43:12]``
     - accumulator value at the peak lag P, 32-bit two's complement
   * - ``[63:44]``
     - length of the dwell in sweeps, saturating at 2^20-1

When an update is accepted the group is placed in the echo canceller at the
offered lag with both coefficients zero, from the next core cycle on.

An update with lag 0 is a removal. It tells the equalizer to drop the taps of
the group in ``[1:0]``, and its other fields are 0. A removal is queued for
all four groups by ``rst_n`` and by a soft reset, and for group g by a write of
``GROUP[g]`` with ``placed`` 0 while group g is placed and not offered.
Queued removals are offered one at a time, lowest group first, from the second
core cycle after a soft reset ends or the third after ``rst_n`` ends in the
core, and always before the next group update.
A removal changes nothing in the profiler. Its group was cleared when the
removal was queued, and a ``GROUP`` write cannot place it again until the
equalizer has taken the removal.

Register ring
-------------

The ring carries nibble-serial packets of 19 nibbles on ``ring_clk``. A node
passes every nibble from ``ring_in`` to ``ring_out`` with a fixed delay of 3
``ring_clk`` cycles, changing only the fields named below. Between packets the
ring carries the idle nibble 0. Packets may follow each other without idle
nibbles.

After its ring reset ends, a node drives idle and neither acts on nor passes
``ring_in`` until it has seen 19 consecutive idle nibbles there. No packet
holds 18 zero nibbles after its header, so the next nonzero nibble is then a
header, and a packet that was already passing when the reset ended is dropped
at this node instead of being taken apart.

.. list-table::
   :header-rows: 1

   * - nibble
     - field
   * - 0
     - header: bit 3 is 1 (start), bit 2 is ``done``, bits 1:0 are the command
   * - 1 and 2
     - hop count, 8 bits, high nibble first
   * - 3 to 5
     - register address, 12 bits, high nibble first
   * - 6 to 13
     - data, 32 bits, high nibble first
   * - 14 and 15
     - tag, 8 bits, high nibble first
   * - 16 and 17
     - check, 8 bits, high nibble first
   * - 18
     - status

.. list-table::
   :header-rows: 1

   * - command
     - meaning
   * - 0
     - write the data to the address
   * - 1
     - read request for the address
   * - 2
     - collect the data of the last read request
   * - 3
     - no operation: passed unchanged by every node, whatever its hop count,
       and taken by none

A packet whose ``done`` bit is 1 is passed unchanged. A node that receives a
packet with ``done`` 0 and a hop count other than 0 passes it with the hop
count decreased by one. A node that receives a packet with ``done`` 0 and hop
count 0 takes it: it sets ``done``, keeps the hop count at 0, acts on the
command and writes the status nibble, and on a collect also the data and tag.
The sender writes status 0, so a packet that returns with status 0 was taken by
no node.

The check is a CRC-8 with the generator x^8 + x^2 + x + 1 and the initial
value 0xFF, without final inversion, over 14 nibbles, each taken high bit
first: the command as the nibble {00, command}, then nibbles 3 to 15. The hop
count, ``done`` and status are not covered, because nodes change them. A node
that takes a packet acts on it only if the check matches, and otherwise writes
status 5 and does nothing. A node that writes the data and tag of a collect
also writes the check of the nibbles that it sends, and every other node passes
the check unchanged. The data and tag of a collect leave the node before its
check has arrived, so a collect that finds a served read carries the node's
data, tag and check even when its own check does not match, and its status 5
tells the sender to discard them. The sender checks every packet that returns, so a packet
cut short by a reset further along the ring is seen as failed. A packet cut
short by a reset ahead of the taking node is seen there as a check mismatch,
unless the check of the nibbles before the cut happens to equal the zeros
that replace the rest. A cut within the hop count is always caught, because
the check of a command followed by 13 zero nibbles is not 0. A cut further
on is caught with a probability of 255 in 256, so software that must not
lose a write reads the register back.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - not taken
   * - 1
     - done: a write or read request is accepted, or a collect returns data
   * - 2
     - busy: an earlier write or read request has not been handed to the core yet, or a read request finds an earlier read not yet served; nothing is done
   * - 3
     - not ready: a collect finds no served read since the last read request or since reset; data and tag are unchanged
   * - 4
     - core in reset: nothing is done
   * - 5
     - check mismatch: nothing is done

Writes and read requests are handed to the core by a request/acknowledge
handshake. A read request is acknowledged as soon as the core has taken the
address, and the read is served later. A collect returns the data of the most
recent read request once it has been served, and returns it again on every
later collect until the next read request is accepted. Register reads are
served in the cycle after the request reaches the core. Profile reads are
served at the next sweep boundary, as described under Profile read-out.

A node holds one write or read request at a time. The core acts on a write
or read request in the cycle in which it toggles the acknowledge. It toggles the
acknowledge, and for a register read also the done flag, at most 4
``core_clk`` cycles after the request toggles, which is within one
``ring_clk`` cycle. Both cross back through a two-flop synchronizer and an
edge detector, so the node stays busy for 3 ``ring_clk`` cycles after the
status nibble of a request that it accepted. Counted from that status
nibble, the outcome of the next packet that the node takes depends on the
nibbles before its header, idle or of packets for other nodes:

.. list-table::
   :header-rows: 1

   * - nibbles between
     - write or read request, any address
     - collect after a register read
     - collect after a profile read while no sweep runs
   * - 0 to 2
     - status 2, nothing is done
     - status 3, data and tag unchanged
     - status 3, data and tag unchanged
   * - 3
     - handled normally
     - status 1 with the data and tag
     - status 3, data and tag unchanged
   * - 4 or more
     - handled normally
     - status 1 with the data and tag
     - status 1 with the data and tag

A collect after a write is handled normally at any spacing, and a packet
whose check does not match gets status 5 at any spacing.

The spacing rests on the ``ring_clk`` period being longer than 4
``core_clk`` periods plus the synchronizer's setup, as at the specified
10 ns and 0.941 ns. A faster ring clock would need a longer spacing.

The node treats the core as in reset from the moment the core reset is
asserted until 3 ``ring_clk`` cycles after it ends. A write or read request
that is taken in that time gets status 4 and is dropped, a request that was
handed over but not yet acknowledged is dropped, and a read that was requested
but not served is dropped, so a later collect returns status 3.

Registers
---------

Addresses are word addresses of 32-bit registers. Reads of unmapped addresses
return 0, and writes to read-only or unmapped addresses are accepted and have
no effect. The tag of a register read is 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CONTROL``
     - read/write
     - 0x0000_0621
     - [0] ``enable``, [1] ``hold``, [7:4] ``step``, [11:8] ``dwell``
   * - 0x001
     - ``COMMAND``
     - write
     - 0
     - [0] ``soft_reset``, [1] ``resync``, both act when written as 1 and read as 0
   * - 0x002
     - ``STATUS``
     - read
     - 0
     - see below
   * - 0x003
     - ``GENERATION``
     - read
     - 0
     - [15:0] swaps of the accumulator sets since reset
   * - 0x004
     - ``SWEEPS``
     - read
     - 0
     - [31:0] completed sweeps since reset, wrapping
   * - 0x010 + 4g
     - ``GROUP[g]``
     - read/write
     - 0
     - [9:0] ``lag`` L of the first tap, [16] ``placed``
   * - 0x011 + 4g
     - ``COEF0[g]``
     - read/write
     - 0
     - [9:0] coefficient of the tap at L, two's complement, read sign-extended
   * - 0x012 + 4g
     - ``COEF1[g]``
     - read/write
     - 0
     - [9:0] coefficient of the tap at L+1, two's complement, read sign-extended
   * - 0x200 + i
     - ``PROFILE[i]``
     - read
     -
     - accumulator of lag 8+i in the profile set, 32-bit two's complement, tagged with ``GENERATION[7:0]``

``CONTROL.enable`` lets sweeps start. ``hold`` stops swaps of the
accumulator sets, so that a whole profile can be read from one dwell.
``step`` is the LMS step in coefficient units, and 0 stops adaptation.
``dwell`` is n in a dwell length of 2^n sweeps. A new ``step`` applies to LMS
updates from the next core cycle. A new ``enable``, ``hold`` or ``dwell``
applies from the next sweep that starts 2 or more core cycles after the write
is acted on, and a sweep that starts 1 core cycle after it may still use the
old value. For whether a sweep adds to the sums, a new ``dwell`` applies one
core cycle later.

``STATUS`` fields: [3:0] lanes running as seen by the core, [4] ``started``
(the core has assembled an aligned start word since the last ``rst_n`` or
resync; a soft reset keeps the lanes' alignment and this bit), [5] ``history_full``, [6] ``misaligned`` and [7] ``overflow`` (both
sticky until the next ``rst_n``, soft reset or resync), [11:8] groups placed,
[12] ``offered`` (``tap_valid``), [13] ``sweeping``.

A write of ``GROUP[g]`` with ``placed`` 1 places group g at the written lag
with both coefficients zero. A write with ``placed`` 1 and a lag outside 8 to
518 is ignored. So is one from the write or reset that queues a removal of
group g until the equalizer has taken that removal, because the equalizer
drops the group when it takes it.
A write with ``placed`` 0 clears the group and its coefficients whatever its
lag, and ``GROUP[g]`` then reads 0. A
write of ``COEF0[g]`` or ``COEF1[g]`` sets the coefficient, whether or not the
group is placed, and takes precedence over an LMS update in the same cycle.
A ``COEF`` write in the cycle in which an update of its group is accepted
has no effect, because the placement clears both coefficients.

Echo canceller
--------------

The canceller holds four groups. Group g, when placed, has taps at lags L_g
and L_g+1 with coefficients c_g0 and c_g1 in units of 1/16 of an error step.
For each word, with d[s] the level of the decision at symbol s of the word
(negative s are earlier words) and e_j the slicer errors:

* x_gij = d[4j - L_g - i]
* est_j = sum over placed groups g and taps i of c_gi * x_gij
* r_j = saturate to -128..127 of floor((16 * e_j - est_j + 8) / 16)

An LMS update changes every coefficient of every placed group by
``step`` * sign(v_gi), saturating to -512..511, where
v_gi = sum over j of sign(r_j) * sign(x_gij), and sign(0) is 0. Updates use
only fresh residuals: the residuals of a word whose estimate was formed with
the coefficients as they are when the update is made. A residual set is used
at most once, and the loop from coefficient to coefficient takes 4 core
cycles, so updates come at most once every 4 cycles. Coefficients hold while no
words arrive. Which words drive an update depends on the core cycles at which
they arrive, so only the rule, not the sequence of updates, is visible at the
ports.

Profiling
---------

A sweep takes one snapshot of the decision history and the residuals r_j of
the newest word in it (j from 0 to ``RESIDUALS``-1, ``RESIDUALS`` = 8, set by the first synthesis) and
adds, for every lag L from 8 to 519, the sum over j of r_j * d[4j - L] to the
accumulator of lag L in the accumulating set. It takes 32 core cycles. A sweep
starts only while ``enable`` is 1, the history holds at least 10 words since
the last reset, resync or start word, and a word has arrived since the last
snapshot. Accumulators saturate at 32 bits. The first sweep of a dwell
replaces the accumulators instead of adding to them.

A sweep adds to the accumulators only if fewer than 2^``dwell`` sweeps of its
dwell started before it. Every other sweep reads and writes them back
unchanged, so a dwell held open for seconds by ``hold`` or by ``tap_ready``
neither saturates nor moves its peak, and a dwell that has made more sweeps
than a new, smaller 2^``dwell`` keeps the sums of all of them. With
``dwell`` at most 15 and ``RESIDUALS`` at most 16, a sum of 2^15 sweeps stays
below 2^28 in magnitude (each sweep adds at most 16 x 128 x 3 = 6,144), so
the 32-bit saturation is never reached within a dwell.

A dwell is 2^``dwell`` sweeps long. A dwell that is open when ``dwell``
changes ends with between the old and the new 2^``dwell`` sweeps. A sweep
becomes the last of its dwell only
if, at its start, no update or removal is offered or queued, the pick of the
previous dwell is complete and ``hold`` is 0. Otherwise the dwell grows by one sweep. On the
last sweep the peak picker finds the lag P with the largest accumulator
magnitude, leaving out the lags L_g-1 to L_g+2 of every group that is placed
or offered, and the lowest lag on ties. The group's first tap is L = P-1 when
P is 519 or when the magnitude at P-1 is larger than the magnitude at P+1, and
L = P otherwise (P = 8 has no lower neighbour). Excluded lags still count as
neighbours. After the last sweep the sets are swapped, ``GENERATION``
increases by one, and, if a group is not placed, the update is offered for
the lowest such group. With four groups placed, no update is offered and
profiling goes on. A group can be placed by a ``GROUP`` write after its lags
have been compared, during the last sweep or while the update waits behind a
removal. When the update is about to be offered, P is checked once more
against the lags L_g-1 to L_g+2 of every group placed then, including a
``GROUP`` write that takes effect in that cycle, and if it falls within them
the update is dropped as when no group is free.

Profile read-out
----------------

``PROFILE[i]`` reads the profile set, the set that is not accumulating. A
profile read is served in an idle cycle at the first sweep boundary at which
no write to its address is in flight, or at once while no sweep is running.
It returns the value after every write of the dwell that filled the set, and
the tag returns the ``GENERATION`` count of that set. A swap between the read
request and its service is visible only through the tag. Before the first swap
after reset the profile set holds no defined values. While ``hold`` is 1 no
swap happens, so every read returns the same generation.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - profile read and swap at the same boundary
     - the read is served after the swap, from the new profile set, with its generation
   * - profile read of a lag whose last write is in flight
     - the read waits for a later boundary
   * - profile read while ``hold`` is 1
     - served at the next boundary, generation unchanged
   * - ``GROUP[g]`` write with ``placed`` 0 while group g is offered
     - no effect on the offer; on acceptance group g is placed at the offered lag
   * - ``GROUP[g]`` write with ``placed`` 1 while group g is offered
     - group g is placed at the written lag; on acceptance it is placed again at the offered lag with zero coefficients
   * - ``COEF`` write and LMS update in the same cycle
     - the write wins
   * - update accepted and ``GROUP`` write of the same group in the same cycle
     - the acceptance wins
   * - soft reset with an update offered
     - ``tap_valid`` falls in the next cycle and the offer is dropped, groups, coefficients, history, sweeps and dwell are cleared, and removals of all four groups are queued. An update accepted in the cycle in which the soft reset is written is removed again by those removals
   * - resync with an update offered
     - the offer stays, and the history refills before the next sweep
   * - resync while the history is full
     - ``history_full`` falls, and no sweep starts until the history holds 10
       words from the new start word on. A sweep already running completes,
       and if it is the last of its dwell it swaps and may offer an update
   * - resync with a removal offered
     - the removal stays at the port until it is accepted
   * - ``GROUP[g]`` write with ``placed`` 1 while a removal of group g is queued or offered
     - the write is ignored and the removal is sent once, so group g is placed
       in neither the profiler nor the equalizer, and its echo can be picked
       again
   * - ``COEF`` write of group g while an update of group g is offered
     - the coefficient is set, and cleared again when the update is accepted
   * - ``GROUP`` writes that place two groups at overlapping lags
     - both groups are placed, and the canceller adds both estimates
   * - register read in the cycle of an accepted update or an LMS update
     - the read returns the value from before the update
   * - ``GROUP[g]`` write with ``placed`` 0 in the cycle in which the pick of a dwell finishes
     - the removal of group g is offered first, and the update, which may be
       for group g, follows its acceptance
   * - ``GROUP[h]`` write with ``placed`` 1 during the last sweep, or while the pick waits behind a removal of another group
     - group h is placed at once. If the peak lies within L_h-1 to L_h+2 the
       update is dropped, otherwise it is offered as usual
   * - ``COEF`` write of group g in the cycle an update of group g is accepted
     - the write has no effect, and group g is placed with both coefficients zero
   * - ``hold`` written to 1 during the last sweep of a dwell
     - that sweep still swaps, and no later sweep swaps while ``hold`` is 1
   * - soft reset after a start word
     - ``STATUS.started`` stays 1, because the lanes keep their alignment
   * - ring write or read request in the first ring cycle after the ring reset ends
     - dropped at that node, which passes nothing until ``ring_in`` has been idle for 19 nibbles. A request after that is handled normally, with status 4 while the core is still seen in reset
   * - ring packet in the first 3 ring cycles after the core reset ends
     - status 4, nothing done
   * - ``tap_ready`` high in the first core cycle after a core reset ends
     - no transfer, because ``tap_valid`` is low
   * - lane word in the first lane cycle after a lane reset ends
     - not written, because the lane has not yet seen 8 low cycles
   * - ``GROUP[g]`` write with ``placed`` 0 while a removal of group g is queued or offered
     - the removal stays and is sent once
   * - soft reset with a removal offered
     - ``tap_valid`` falls in the next cycle, and removals of all four groups are queued again
   * - removal queued and a group update ready at the end of a dwell
     - the dwell grows until every queued removal has been accepted, and the group update follows. A removal queued after the last sweep has started goes out before that sweep's group update
   * - ring packet passing a node when the node's ring reset ends
     - dropped at that node, whose ``ring_out`` stays idle until ``ring_in`` has been idle for 19 nibbles
   * - ring reset of a node while a packet passes it
     - the tail of the packet is replaced by idle nibbles, so a later node that takes it finds a check mismatch, and the sender sees a failed check

Resets
------

``rst_n`` is asserted asynchronously and released synchronously in each
domain by its own reset synchronizer. It must be held low for at least 40 ns
(4 ``ring_clk`` cycles) while ``ring_clk`` and ``core_clk`` run. A lane whose
clock is not running stays in reset until its clock starts, and the core
ignores it until then.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it keeps
   * - ``rst_n``
     - 40 ns
     - everything
     - accumulator contents
   * - soft reset (``COMMAND.soft_reset``)
     - self-timed, 16 core cycles
     - history, groups, coefficients, sweeps, dwell, picker, offer, ``GENERATION``, ``SWEEPS``, sticky status
     - ``CONTROL``, the lanes and their alignment, the register handshake
   * - resync (``COMMAND.resync``)
     - self-timed
     - all four lanes and their FIFOs, history fill, sticky status
     - groups, coefficients, dwell, offer
   * - core reset alone
     - as ``rst_n``
     - the core, and the ring node drops its pending request and read
     - the ring and the lanes' own state
   * - ring reset alone
     - as ``rst_n``
     - the ring node, and ``ring_out`` is 0 while it lasts and until ``ring_in`` has been idle for 19 nibbles
     - the core, which drops a request that was not acknowledged

During the soft reset the core keeps popping all four lane FIFOs together and
discards the words, so lane alignment is kept. A resync resets the four lane
domains through their reset synchronizers, empties the FIFOs, and waits for
a new start gap.

The residual, snapshot and correlator registers are not cleared by the soft
reset. They are not visible at the ports, and no sweep can read them before
the history has refilled with 10 new words, by which time every one of them
has been loaded again.
