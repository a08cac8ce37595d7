Specification
=============

The reflection profiler finds the reflections on one 106.25 Gb/s PAM4
receive lane and has the lane's equalizer cancel them. It takes each
64-symbol word that the equalizer DSP decides, subtracts the echoes that it
already knows from the slicer errors, and correlates the remaining error with
the decisions 8 to 519 symbols earlier. The strongest new echo is offered to
the equalizer as a floating group of two taps, and the block's canceller
starts tracking the same group when the offer is accepted. Up to four groups
are placed.

The block is one flat level, ``reflection_profiler``, of about 50,000 cells
and eight ``fakeregfile_64x64`` macros in ASAP7, clocked at 1062.5 MHz. What
is seen at its ports and registers is specified in :doc:`interface`, and its
units, instance names and cycle timing in :doc:`units`. Numbers given there
are not repeated here.

Operation
---------

Capture and word assembly
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane carries a quarter of the word (16 decisions and 4 slicer errors in
56 bits) and a valid bit on its own forwarded clock. The 57 pins of a lane are
registered beside the pins, and valid words are written into an 8-entry
asynchronous FIFO. A lane writes only after it has seen a start gap, and it
marks the first word after each gap of 8 or more low cycles as a start word.

The word assembler pops one entry from each FIFO in the same core cycle when
all four are non-empty and the heads agree on the start mark, and it presents
the 224-bit word to the history and the canceller. The core clock is 1.28
times the word rate, so in continuous traffic a word arrives on 25 of every
32 core cycles and the FIFOs stay nearly empty.

Lanes armed a few lane cycles apart can still start on different words, when
a lone word follows a gap that only the earlier lanes have counted to 8. The
assembler therefore also resyncs the lanes when one FIFO has held an entry
for 9 core cycles while another has stayed empty, and sets ``misaligned``.
Nine cycles also catch a lane that runs ahead before its FIFO wraps, which
the overflow flag cannot, because the core's view of the occupancy lags the
writer by up to 4 entries.
The entries of one word reach the four FIFOs within 3 core cycles (see
`Lane FIFO depth`_), so aligned traffic never trips the check. It works on
registered copies of the FIFOs' non-empty flags and adds no logic to the pop.

Decision history
~~~~~~~~~~~~~~~~

The history is a flop delay line of 584 decisions that shifts by one word
(128 bits) for each assembled word. It holds the newest word and the 520
decisions before it. ``history_full`` is set once 10 words have entered since
the last reset, resync or start word, because 584 / 64 = 9.1 words are needed
before the oldest position holds a real decision.

Echo canceller
~~~~~~~~~~~~~~

Each placed group has two taps at lags L and L+1. For each word, a lag
selector per tap picks the decision 4j - L - i for each of the 16 errors, the
estimate is formed from the coefficients, and the residual r_j is the error
minus the estimate, rounded and saturated to 8 bits. Sign-sign LMS moves
the coefficients of all placed groups by ``step`` from the signs of their
votes. Only a fresh residual set drives an update, and each set drives at most
one (see `Echo canceller loop`_). Coefficients therefore hold while no words
arrive.

Profiling
~~~~~~~~~

A sweep correlates one word's residuals with all 512 lags in 32 core cycles.
At the sweep boundary B the snapshot copies the history and then rotates it by
16 symbols a cycle, and the residual bank copies the residuals of the
snapshot's newest word four cycles later. In sweep cycle c the 16 correlator
slots form the sums for lags 8 + 16c to 23 + 16c, and the accumulator channel
adds them to the accumulating set in the macros. Sweeps follow each other
without a gap while words arrive.

A dwell is 2^n sweeps, where n is ``CONTROL.dwell``. Its first sweep replaces
the accumulators instead of adding to them. On its last sweep the peak picker
watches the words written back, and after it the two sets are swapped and the
pick is offered on the tap-update port. The swap leaves the finished dwell in
the profile set for read-out over the ring. A dwell that ``hold``, an
unaccepted offer or a queued removal keeps open goes on sweeping, but every
sweep after the first 2^n writes the accumulators back unchanged, so the
profile and the pick are those of 2^n sweeps while n does not change. A
dwell that has made more sweeps than a new, smaller 2^n keeps the sums of all
of them (interface, Profiling).

The equalizer must also drop the taps of groups that the profiler has
forgotten. A reset queues a removal for each of the four groups, and a
``GROUP`` write that clears a placed group queues one for that group. The
picker offers queued removals on the tap-update port, one at a time and
lowest group first, ahead of any group update, and a dwell cannot end while
one is queued or offered. A ``GROUP`` write that places a group is ignored
while a removal of that group waits, so the equalizer never drops a group
that the profiler keeps placed.

The picker's three compare stages (keys, quarters and best so far) are
clocked only in the valid cycles of a last sweep, through a clock gate each,
so they hold 813 flops still for about 98% of the workload. A stage reads
the one before it only in a valid cycle. Three values cross from one sweep
cycle to the next: the top and fifteenth magnitudes of cycle c, read with
the keys of cycle c+1, and the first key of cycle c+1, read with the
quarters of cycle c except in cycle 31. They are read only inside a last
sweep, whose 32 cycles follow each other from cycle 0 without a gap, so
each was loaded in a valid cycle of the same sweep.

Register ring
~~~~~~~~~~~~~

The ring node passes nibble-serial packets of 19 nibbles with a delay of 3
``ring_clk`` cycles and takes the packet addressed to it by a hop count of
zero. Writes and read requests cross to the core by a toggle handshake. A
profile read is served in an idle cycle at a sweep boundary and collected by a
later packet, so a slow read never blocks the handshake.

Each packet carries a CRC-8 check of its command, address, data and tag. The
node computes the check of the nibbles as they arrive and compares it with
the check nibbles, and it hands a request to the core only at the status
nibble and only on a match. On a collect the node replaces the data and tag
and writes the check of the nibbles that it sends, which it computes in a
second register. Those nibbles leave before the incoming check has arrived,
so a collect whose check does not match still carries them, with status 5.
After its ring reset the node forwards nothing and drives idle until
``ring_in`` has been idle for 19 nibbles. No packet holds that many zeros
after its header, so a packet that was passing when the reset ended is never
taken apart.

Reading a whole profile takes a read request and a collect packet for each
lag, at least 512 x 2 x 19 ring cycles = 195 us. A dwell of 2^11 sweeps lasts
2048 x 32 x 0.941 ns = 61.7 us, so a profile can change under a read-out.
Software sets ``hold`` to keep one dwell for a whole read-out, and the tag of
a profile read carries the generation it came from.

Main sizes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - size
     - derivation
   * - word rate
     - 830.078125 MHz
     - 53.125 GBd / 64 symbols
   * - lane word
     - 56 bits and valid
     - 16 decisions x 2 bits + 4 errors x 6 bits
   * - decision history
     - 584 decisions, 1,168 bits
     - the newest word (64) and 520 before it, one more than the oldest
       decision used (symbol -519, at L = 519 and j = 0)
   * - sweep
     - 32 core cycles
     - 512 lags / 16 slots
   * - slot sum
     - 14 bits
     - at most 16 x 3 x 128 = 6,144 in magnitude, below 2^13
   * - accumulator
     - 32 bits
     - a dwell adds at most 2^15 sweeps, 2^15 x 6,144 < 2^28, eight times
       below saturation, however long it is held open
   * - accumulator memory
     - 32,768 bits
     - 2 sets x 512 lags x 32 bits = 8 macros x 64 words x 64 bits
   * - lane FIFO
     - 8 entries, 4-bit Gray pointers
     - at most 5 entries in use (see `Lane FIFO depth`_)
   * - ring packet
     - 19 nibbles
     - header, hop count (2), address (3), data (8), tag (2), check (2),
       status

Clocks and timing
-----------------

Clocks
~~~~~~

Each clock has a pin of its own, and all six are asynchronous to each
other. Setup uncertainty is 3% of the period and hold uncertainty is 8 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - setup / hold uncertainty (ps)
     - source
     - registers
   * - ``core_clk``
     - 941.176
     - 28.24 / 8
     - lane PLL, 1062.5 MHz
     - everything else, and both clock pins of the macros
   * - ``lane_clk0`` to ``lane_clk3``
     - 1204.706
     - 36.15 / 8
     - forwarded by the DSP with each lane
     - pin registers and FIFO write side of the lane
   * - ``ring_clk``
     - 10000
     - 300 / 8
     - configuration ring, 100 MHz
     - ring node

There are two modes. In ``func`` the case analysis holds ``scan_en`` at 0. In
``shift`` it holds ``scan_en`` at 1 and all clocks run at 10000 ps with 300
ps setup and 8 ps hold uncertainty. Timing is signed off at SS (0.63 V,
100 C) for setup and hold, with 5% OCV on cells and nets, and at FF (0.77 V,
0 C) for hold. The macros have a typical view only, so figures that pass
through them are estimates, and the macros carry 10% derate.

Flops and clock buffers are LVT. SLVT cells are used only on paths that
still fail at LVT, and they stay within 28% of all cells.

Crossings
~~~~~~~~~

Each crossing either passes a two-flop synchronizer or carries data that a
synchronized signal holds stable. It is bounded with ``set_max_delay
-ignore_clock_latency`` of one period of the faster clock (941.176 ps in
``func``, 10000 ps in ``shift``) and ``set_false_path -hold``. Clock groups are
not used, because they would remove the bound. The bound counts the data path
alone, so the clock trees' insertion does not eat into it.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - why one core period is enough
   * - ``lane_clkN``
     - ``core_clk``
     - Gray write pointer, lane-running flag
     - writes are 1204.7 ps apart, so a pointer whose bits arrive within
       941 ps is sampled as the old or the new value
   * - ``lane_clkN``
     - ``core_clk``
     - FIFO entries
     - an entry is read at least three core cycles after its pointer changed
   * - ``core_clk``
     - ``lane_clkN``
     - lane reset request
     - it reaches the lane reset synchronizers, which assert asynchronously
   * - ``ring_clk``
     - ``core_clk``
     - request toggle, address, data, read flag
     - the payload is held from before the toggle until the acknowledge
       returns
   * - ``core_clk``
     - ``ring_clk``
     - acknowledge and done toggles, read data, core reset
     - the read data is held until the next request
   * - ``rst_n``
     - every domain
     - reset synchronizers
     - assertion is asynchronous and release is synchronized in each domain

Macro clock schedule
~~~~~~~~~~~~~~~~~~~~

The macros' ``wclk`` and ``rclk`` are clocked ahead of their registers, so
that clock arrival, not hold buffers, covers the macros' 50 ps hold time.
The advance A is 90 ps at SS, counted from the mean arrival t of the
registers that drive the macro's inputs and capture its read word, and each
macro pin must lie within 20 ps of t - A at SS. The register tree's delays
at FF are 0.62 of those at SS, but the macro tree's two column wires, about
140 um each without a repeater, only shrink to 0.77, so A is about half as
large at FF: 44 to 49 ps for 90 to 97 ps at SS in the tree stage of run
``rec-2``. The two trees part at the clock port, so no common path is
credited.

Figures: the macro's view is typical only and carries 10% derate, so its
setup and hold are 50 ps at every corner and its clock to output is 218 ps
(196 early, 240 late); because that figure does not scale with the corner
while A does, the read word's hold binds at SS. Each macro input is driven
by a wrapper register beside it, an SDFHx1 whose clock to QN at the macro
pin is at least 43 ps at FF and 84 to 91 ps at SS; its hold is about 7 ps at
FF and 9 ps at SS. A register is clocked at t + s, with s within 25 ps at FF
and 40 ps at SS, and a macro at t - A. The read word is captured in a
register beside the macro (cycle r+1 of the read-modify-write below), so the
correlator's adders only see registered data.

.. list-table::
   :header-rows: 1

   * - path
     - check
     - condition
     - at A = 90 ps SS, 44 ps FF
   * - register to macro input
     - hold, FF
     - clock to output + wire >= 50 + 8 - A - s
     - 39 ps at s = -25 ps, against at least 43 ps; release 1.4, with the
       macros clocked about 40 ps after the flops, needed 98 ps at s = 0
   * - register to macro input
     - hold, SS
     - the same
     - 8 ps at s = -40 ps, against at least 84 ps
   * - register to macro input
     - setup, SS
     - clock to output + wire <= 941 - 50 - 28.2 - A - s
     - at most 733 ps at s = +40 ps; release 1.4's worst took 344 ps
   * - macro output to read register
     - hold, SS
     - 196 + wire >= A + s + 9 + 8
     - 196 against 147 at s = +40 ps, 49 ps to spare, or about 37 ps with 5%
       OCV on the clock paths that part
   * - macro output to read register
     - hold, FF
     - 196 + wire >= A + s + 7 + 8
     - 196 against 84 at s = +25 ps, 112 ps to spare
   * - macro output to read register
     - setup, SS
     - 240 + wire <= 941 - 28.2 - setup + A + s
     - gains A; release 1.4 had 589 ps of slack
   * - scan shift, 10 ns, same trees
     - hold and setup
     - hold is as in ``func``, since it does not depend on the period
     - setup has over 9 ns to spare

The read word's hold at SS bounds A from above, at about 196 - 40 - 17 - 12
= 127 ps with OCV, and the write side's hold at FF bounds it from below, at
58 + 25 - 43 = 40 ps at FF, or about 80 ps at SS with the macro tree's
ratio. The window of 90 +- 20 ps at SS keeps 17 ps to the upper bound. Its
lower part, 70 to 80 ps, lies below the lower bound: a pin there costs hold
buffers on its earliest inputs at FF, not a failure. Paths into the
macros lose A of setup, which they can spare many times over, and the read
registers gain it.

The macros' clock pins are taken off the clock net before the register tree
is built and get a short tree of their own: a BUFx24 beside the clock
port's buffer and in parallel with it on the port's net, one BUFx24 for each
macro column on its net, and a BUFx16f beside each macro's clock pins.
Column wires on the port buffer's own net slowed the flops' tree as well,
and a buffer after the port buffer made the macros 12 to 26 ps late. A
BUFx4 delay buffer, 39 to 43 ps at SS ahead of the macro's 25 fF clock
pin, is tried ahead of a pin that arrives more than 20 ps before t - A. It
stays only if the pin's measured arrival then lies nearer t - A, and the
tree stage fails when any macro pin ends outside its window. Taps on the
register tree itself came too late even from its root nets, because its upper levels pass
far from the macros, and the tree builder, given the macros, hung the clock
gates on their branch (runs/power_area_recovery.rst).

Port budgets
~~~~~~~~~~~~

The lane ports are timed against the lane clock pin, the others against the
mean clock arrival at their registers. The internal share is what remains of
the period for the path inside the block, after uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
     - internal share
   * - ``laneN_data``, ``laneN_valid``
     - ``lane_clkN``, at the pin
     - input delay max 904.8 ps, min 300 ps
     - see below
   * - ``tap_valid``, ``tap_data``
     - ``core_clk``
     - output delay 380 ps
     - 941.176 - 28.24 - 380 = 532.9 ps
   * - ``tap_ready``
     - ``core_clk``
     - input delay 420 ps
     - 941.176 - 28.24 - 420 = 492.9 ps
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 4500 ps each way
     - 10000 - 300 - 4500 = 5200 ps
   * - ``scan_in``, ``scan_out``
     - the clock of the chain
     - a quarter of that clock's period (2500 ps in ``shift``)
     - 10000 - 300 - 2500 = 7200 ps in ``shift``

Lane data is centre-aligned. At the pins it is stable from 300 ps before to
300 ps after each rising edge of its clock, and the DSP's launch and wire take
the other 604.7 ps. Counted from the previous edge, the input delay is
1204.706 - 300 = 904.7 ps at most, taken as 904.8 ps, and 300 ps at least.
With the capture registers clocked I ps after the pin and a data path of d ps
from the pin:

* setup slack = 1204.706 - 36.15 - 904.8 + I - d - t_setup
  = 263.8 + I - d - t_setup
* hold slack = 300 - 8 - I + d - t_hold
  = 292 - I + d - t_hold

Insertion of at most 150 ps keeps at least 142 ps of hold margin before the
data path and flop are counted, and the 20 ps spread keeps all 57 registers of
a lane in the same part of the window.

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive 4 fF. The block
abuts its DSP and equalizer, whose ports are buffered or registered at their
own edge. A small buffer is a fair model of such a driver, and 4 fF covers the
input of a BUFx2 (0.55 fF) and about 18 um of M4 at 0.19 fF/um. The hand-off
Liberty views are written from constraints without the driving cell, so that
the top counts its own driver once.

Lane FIFO depth
---------------

Words are written at 830.078 MHz and read at 1062.5 MHz, 1.28 times faster.
No read pointer crosses back and the writer never checks for full, because
the reader is faster. The depth is set by how long an entry waits before it is
popped.

The write pointer of word W changes at a lane edge. Its Gray value is caught
by the first synchronizer flop at the next core edge, or one edge later if
that flop resolves to the old value, and it then passes the second flop and
the register that converts it to binary. The assembler pops in the cycle after
that. Entry W is therefore popped at most 5 core cycles, 4.71 ns, after its
write. The four lanes are launched together but clocked at their own phase, so
at the worst lane phase the last lane writes W almost one lane cycle after the
first. The first lane's entry then waits at most 1.205 + 4.706 = 5.91 ns, less
than 5 lane cycles (6.02 ns), so that FIFO holds W and at most the four words
after it. True occupancy is at most 5 of 8 entries in continuous traffic.
For the same reason the four entries of one word become visible to the core
within 3 core cycles of each other: the lanes write them less than one lane
cycle (1.28 core cycles) apart, and each synchronizer adds up to one core
cycle.

The core sees occupancy as its synchronized write pointer minus its read
pointer, which lags the true value, so its view is also at most 5 in normal
traffic. Overflow is flagged when the view exceeds 6, which leaves one entry
of margin above the normal bound. A view of 7 means that a lane has stopped or
a clock is wrong. By then the true occupancy is at most 7 + 4 = 11, since at
most four words are written during the 4.71 ns lag, so the 4-bit pointer
difference has not wrapped and the flag is reliable. Entries may already have
been overwritten, which is why an overflow resyncs all four lanes and empties
their FIFOs.

Pipelines
---------

Echo canceller loop
~~~~~~~~~~~~~~~~~~~

The canceller's critical structure is the loop from a coefficient register
through the estimate, residual and sign vote back to the coefficient. It takes
4 core cycles. Cycle t is the first cycle in which a word is visible
in ``history``.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
     - reason
   * - t, t+1
     - lag selectors, half in each cycle
     - a 10-bit lag selects one of 511 positions, nine levels of 2:1
       selection on a 1,168-bit bus with heavy fan-out
   * - t+2
     - products c x (+-1 or +-3) and carry-save sum of the eight taps, with
       the coefficients visible in t+2
     - the coefficients enter the loop here
   * - t+3
     - final add of the estimate, residual, rounding and saturation
     -
   * - t+4
     - residuals visible, sign votes over the 16 errors
     - the decision signs travel down the pipeline with the word
   * - t+5
     - coefficient +- ``step`` with saturation, if the set is fresh
     - new values are visible in t+6, four cycles after the products

A residual set is fresh when no group changed during its lag selection and no
coefficient changed (LMS update, ``COEF`` or ``GROUP`` write, placement)
between its products and its update. An update at the end of t+5 makes the
sets of the words whose products fell in t+3 to t+5 stale, so updates come at
most once every 4 cycles, and the next word to reach its products in t+6 or
later is fresh again. In a gap with no words, the last fresh set is used once
and the coefficients then hold instead of walking on an old residual.

Snapshot and residual bank
~~~~~~~~~~~~~~~~~~~~~~~~~~

The residuals of a word leave the canceller 4 cycles after the word entered
the history. In those 4 cycles 4 x 25/32 = 3.1 words arrive on average, so a
history and residuals copied in the same cycle would belong to different
words. The products would then pair r_j with decisions 64 to 192 symbols off,
smearing the peaks and losing the lags that fall off the end of the history.

The snapshot therefore copies the history at the boundary B, and the residual
bank copies ``residuals`` at B+4. The newest word of the snapshot became
visible at some t <= B and the next word at some t' > B, so the newest word's
residuals are visible from t+4 until t'+4, which includes B+4. The window
taps pass through 4 register stages, so that the window of sweep cycle c and
the residual bank meet at the products in the same cycle.

Correlator
~~~~~~~~~~

Slot k in sweep cycle c forms, for L = 8 + 16c + k, the sum over j of r_j x
d[4j - L]. A level of -3, -1, +1 or +3 makes each product a signed multiple of
r_j or 3r_j, and the residual bank holds both. At ``RESIDUALS`` = 16 the
products are reduced by a carry-save tree of six levels (16, 11, 8, 6, 4, 3, 2
operands) and one final adder. The reduction follows "Binäre Multiplikations-
und Divisionswerke", sections on the carry-save technique and the Wallace tree.

The single-cycle path was estimated with OpenSTA from a chain of the kit's SS
LVT cells at 3 fF a net. Fan-out and wire are estimates.

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - window register, clock to output
     - 77
   * - window fan-out to the slots (estimate)
     - 70
   * - select r_j or 3r_j and negate
     - 95
   * - six carry-save levels, two XOR2 each, 6 x 97
     - 580
   * - 14-bit final adder
     - 205
   * - wire to the accumulator channel (estimate)
     - 25
   * - setup
     - 37
   * - 5% derate on 1,052 ps of cells and nets
     - 53
   * - setup uncertainty
     - 28
   * - total
     - about 1,170

This misses the 941 ps period by about 230 ps, and 16 identical slots on SLVT
would take about a third of all cells. The path is split in two stages, with a
register after about four carry-save levels. The first stage then needs about
77 + 70 + 95 + 4 x 97 + 37 + 32 + 28 = 727 ps, and the second, with two levels,
the adder and the wire, about 590 ps. Both fit the period at LVT in this
estimate. The products and
trees sit beside the snapshot window, and only the 16 sums of 14 bits travel
east, registered where they enter the accumulator channel.

Accumulator read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each sweep cycle a macro reads the word that holds two slots'
accumulators, the channel adds both slot sums, and the word is written back.
Each macro pin is driven by or captured in a register of the wrapper beside
it. Counting from the cycle r in which the read address is at the macro:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - r
     - read address at the macro, read at the end of the cycle
   * - r+1
     - read word leaves the macro and is registered
   * - r+2
     - 32-bit add of the slot sum with saturation, or replacement on the first
       sweep of a dwell
   * - r+3
     - write word at the macro, written at the end of the cycle, and watched by
       the picker

The write lands 3 cycles after the read. The same address is read again only
in the next sweep, at least 32 cycles later, so no read finds a write still in
flight and no bypass is needed. At any edge the macro reads and writes
different addresses. Only the writes of the last three sweep cycles (lags 472
to 519) can still be in flight at a boundary, and a profile read of one of
those lags waits for a later boundary.

Throughput
~~~~~~~~~~

In continuous traffic a new word always arrives within a sweep, so sweeps run
back to back and the correlator updates 16 lags in each core cycle. The only
idle cycle is the one that a profile read takes at a boundary. With one read
every k sweeps the rate is 16 x 32k / (32k + 1). Reads over the ring come at
most every 38 ring cycles (380 ns, 404 core cycles, about 12 sweeps), which
gives at least 16 x 384 / 385 = 15.96. The specification's limit is at least
15.8 lag updates per cycle, and the workload run of the testbench prints it as
``FIGURE lag_updates_per_cycle``.

Size and floorplan
------------------

The figures in this section are estimates made before synthesis. The first
synthesis's cell counts, the value of ``RESIDUALS`` it sets and the cell, core
and die areas replace them, and its table is kept in ``runs/`` with the run's
record.

Cell estimate
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - capture, four lanes
     - 3,500
     - 2,150
   * - word assembly, history, snapshot, residual bank
     - 4,500
     - 3,600
   * - echo canceller (lag selectors about 19,000)
     - 22,000
     - 900
   * - correlator at ``RESIDUALS`` = 16
     - 16,500
     - 1,100
   * - accumulators and peak picker
     - 5,000
     - 800
   * - ring, registers, control
     - 2,500
     - 600
   * - total
     - about 54,000
     - about 9,150

The lag selectors need about 2,366 two-input selections a tap, 19,000 cells
for eight taps. Each residual adds 16 products a cycle and about 1,000
correlator cells (16,500 / 16). The total is above the planned 50,000 cells,
and ``RESIDUALS`` is chosen from 8 to 16 by the first synthesis's count.

First synthesis
~~~~~~~~~~~~~~~

The first synthesis (runs ``synth-r16`` and ``synth-r8``, recorded in
``runs/first_synthesis.rst``) counted 74,170 cells at ``RESIDUALS`` = 16 and
64,798 at ``RESIDUALS`` = 8. The canceller came to 26,370 cells, and the
accumulator channel and peak picker to 15,931, three times the estimate,
because the macro inputs and outputs are registered beside each macro and
the picker compares 16 values a cycle. Only the correlator and the snapshot
scale with ``RESIDUALS``, at about 1,170 cells a residual, so ``RESIDUALS`` is
8, the accepted value nearest 50,000 cells. The flow sizes the die from the
synthesized area of 10,758 um² (cells and macros): a core of 21,516 um² at
50% gives a die width of sqrt(21,516 / 1.25) + 2 x 1.08 = 133.35 um, rounded up
to 696 x 0.192 = 133.632 um, and a height of 167.040 um. The figures of the
derivation below are the plan's estimates, kept to show the method.

Area and outline
~~~~~~~~~~~~~~~~

The platform's usable cells (no xp or x1p sizes) average about 0.11 um² for
this logic, and a scan flop (``SDFHx1``) is 0.3645 um².

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area each (um²)
     - area (um²)
   * - logic cells
     - 40,850
     - 0.11
     - 4,494
   * - scan flops
     - 9,150
     - 0.3645
     - 3,335
   * - macros, 8.36 x 28 um
     - 8
     - 234.08
     - 1,873
   * - synthesized design
     -
     -
     - 9,702
   * - hold buffers at the macro inputs (``BUFx2``)
     - about 3,000
     - 0.0729
     - 219

The macros need 50 ps of hold at their inputs, and the 624 driven macro
inputs (8 x 78) take about five buffers each. These buffers and the clock tree
arrive after the floorplan and add about two points of utilization.

At 50% starting utilization the core needs 9,702 / 0.5 = 19,404 um². At
1.25:1 with the long side west, the die is sqrt(19,404 / 1.25) + 2 x 1.08 =
126.75 um wide, rounded up to a multiple of 0.192 um (three M7 pitches) as
661 x 0.192 = 126.912 um, and 1.25 x 126.912 = 158.64 um high. Inside a margin
of 1.08 um the core is 124.74 x 156.33 um (2,310 sites by 579 rows), or
19,501 um², which starts at 9,702 / 19,501 = 49.8% utilization.

The die width is a multiple of 0.192 um so that copies of the block placed
side by side keep the top's reserved M7 tracks in the same phase (see
`Power grid`_). A mirrored copy needs its west edge 0.032 um east of that
grid, as the integration notes give.

Bands
~~~~~

The floorplan follows the data from west to east. The bands below are at the
estimate and are resized from each unit's placed area.

.. list-table::
   :header-rows: 1

   * - x in the core (um)
     - content
   * - 0 to 15
     - four lane clusters, lane 0 at the north, each beside its pins, with the
       tap-update port registers at the south end
   * - 15 to 55
     - word assembly, decision history, echo canceller
   * - 55 to 88
     - snapshot, window stages, correlator trees
   * - 88 to 96.4
     - macro column A
   * - 96.4 to 116.4
     - accumulator channel (read, add and write, profile read-out, peak
       picker, sweep control)
   * - 116.4 to 124.7
     - macro column B, flush with the east edge of the core

The ring node and the control registers sit at the south edge, beside the
accumulator channel. The ring pins stay on the north edge. The node exchanges
about 70 signals with the registers, whose main loads are the accumulators,
the peak picker and the snapshot, against nine ring pins. Placed under the
north edge, its crossings to the registers would add about 10 mm of wire,
while at the south edge the ring pins' wires of about 165 um fit easily in
the 4.5 ns ring budgets.

Macro columns
~~~~~~~~~~~~~

The macros' pins are all on one edge, on M4, so they are never turned by 90
degrees. Column A holds ``u_ram0`` to ``u_ram3`` from north to south, mirrored
(MY) so that their pins face east into the channel. Column B holds ``u_ram4``
to ``u_ram7`` in R0, pins facing west, flush with the east edge of the core.
The channel between them is 20 um wide.

Macros in a column sit on a 2.16 um grid (eight rows, 45 M4 pitches), which
puts their pins on M4 tracks. The macro pitch is 38.88 um, a gap of 10.88 um,
so a column is 3 x 38.88 + 28 = 144.64 um high, centred in the 156.33 um core.
Each macro has a 2 um halo. The sums and control cross column A on M6 and
through the gaps.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pins, in order
   * - west, north to south
     - M4
     - for each lane 0 to 3: ``laneN_data[0]`` to ``[27]``, ``lane_clkN``,
       ``laneN_valid``, ``laneN_data[28]`` to ``[55]``, then four empty slots.
       Then ``tap_valid``, ``tap_ready``, ``tap_data[0]`` to ``[63]``.
   * - north, west to east
     - M5
     - ``ring_clk``, ``ring_in[0]`` to ``[3]``, ``ring_out[0]`` to ``[3]``,
       centred
   * - south, west to east
     - M5
     - ``core_clk`` at the centre of the edge, then ``rst_n``, ``scan_en``,
       ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
   * - east
     -
     - none
   * - over the core
     - M9
     - ``VDD`` and ``VSS`` straps

Each lane clock sits amid its 57 data and valid pins. The west side has
4 x 62 + 66 = 314 slots over about 154 um, 0.48 um apart (ten M4 pitches).
North and south pins are 0.96 um apart (twenty M5 pitches).

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - target
   * - ``core_clk``
     - about 7,000 flops and the 16 macro clock pins
     - skew 80 ps over every sink, each macro pin held to its scheduled
       arrival, and insertion at most 350 ps
   * - ``lane_clkN``
     - the lane's 57 pin registers, and its FIFO write side on a branch of its
       own
     - spread of the pin registers 20 ps, insertion at most 150 ps from the pin
   * - ``ring_clk``
     - the ring node and its registers
     - built with the same rules

Clock buffers are LVT. Clock trunks are routed on M5 and M6 under a
non-default rule of double spacing at the minimum width, because a
double-width wire on these layers breaks the kit's width and bend rules. The platform's default estimate for
clock wire is 51.4 ohm/um, while M5 has 19.3 and M6 11.9 ohm/um, and the
350 ps insertion across a core of 156 um needs the lower figure. The
``core_clk`` root is at the centre of the south edge.

The macros' clock pins are clocked by a short tree of their own, trimmed to
the schedule as `Macro clock schedule`_ gives. All clock figures are taken
at SS. The skew of ``core_clk`` is taken over every flop and macro clock pin
at its own arrival, and over the flops alone, each against 80 ps. Each macro
pin is held to its own schedule, within 20 ps of t - A from the registers it
serves, and its offset from the mean flop arrival is reported beside the
skew, with the spread that the sinks would have if every macro pin arrived A
later. Insertion is the latest arrival of any sink.

The schedule and the skew target cannot both be met. A macro pin that
arrives A = 90 ps ahead of flops whose own spread is 55 to 65 ps puts the
skew over every sink at about 140 ps, so the block misses the 80 ps target
over every sink by design. The schedule is kept because clock arrival
rather than hold buffers then covers the macros' 50 ps hold time, which
took 1,921 hold buffers in release 1.4 against 2 with the schedule (run
``rec-2``). The flops alone meet the target.
The four lane trees are short and sit beside their pins, clear of the
core tree.

Each clock port drives one BUFx16f placed and fixed beside its pin, and
``core_clk`` also the macros' root buffer beside it, so the port's driver
sees a short net and the trunk to the middle of the tree is
driven strongly. The trees are built in two stages, because the clock gates
call for opposite settings in the lanes and in the core. In a lane, the
register tree is not delayed to match the eight gated branches of the FIFO
entries: such delay buffers would sit ahead of every pin register, whose
insertion is limited to 150 ps, while the entries have more than half a lane
period to spare. The entries are therefore clocked about 100 ps after the
pin registers, and hold repair covers the words passing from one to the
other. In the core, the eight gated branches (history, snapshot, residual
bank, residuals, errors and the picker's three stages) hang high in the tree, so buffers ahead of each
gate's clock pin move its branch to the mean arrival of the ungated flops.
Leaves of up to 20 flops, at most 30 um across, are driven by BUFx12.

Power grid
----------

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1, M2
     - followpins on the row boundaries, 0.018 um wide
   * - M3 to M7
     - signal routing and the via stacks of the grid
   * - M7
     - every third track (x = 0.016 + 0.192 m um from the west die edge)
       belongs to the top
   * - M8
     - horizontal straps, 0.24 um wide, each centred on a followpin of its own
       net, every 9.72 um (18 row pairs)
   * - M9
     - vertical VDD and VSS straps, 1.6 um wide and 0.5 um apart, one pair
       every 9.6 um, which are the block's supply pins over their whole length

Stacked vias join each M9 strap to the M2 followpins of its net that it
crosses, and over the macros to their M4 supply bars. An M8 strap covers only
one followpin of its own net, because a wide horizontal strap would lie over
followpins of the other net and cut them off from the stacks. The strap pitch
is a multiple of 0.96 um, which is on the M9 grid (0.08 um) and on the
reserved-track period (0.192 um), so all straps meet the reserved tracks in
the same way. The strap offset puts one VDD and one VSS strap across the
middle of each macro, and one offset serves both columns.

The reserved M7 tracks are blocked for the block's router and for the grid's
vias over the whole die. The LEF abstract leaves them open, so the top can
route on them, and obstructs the rest of M7.

Power estimate
~~~~~~~~~~~~~~

Power was estimated at TT (0.70 V, 25 C) and 1062.5 MHz from per-cell
figures that OpenSTA reported for the kit's LVT cells at 20 ps input slew and
2 fF load, scaled by the cell estimate above. Activity is a transition
probability per cycle. All figures in the table are estimates.

.. list-table::
   :header-rows: 1

   * - part
     - basis
     - mW
   * - flops
     - 9,150 x 1.4 uW (``SDFHx1``, 1.22 uW clock only, 1.46 uW at data
       activity 0.3)
     - 12.8
   * - clock network
     - 9,150 x 0.49 fF of clock pins, doubled for wire and buffer inputs, is
       9.0 pF, and 9.0 pF x 0.70² V² x 1.0625 GHz = 4.7 mW, plus about 600
       buffers x 2.5 uW
     - 6.2
   * - logic
     - 40,850 x 0.25 uW (NAND2 0.15 to FA 0.43 uW at activity 0.2)
     - 10.2
   * - hold buffers
     - 3,000 x 0.3 uW
     - 0.9
   * - macros
     - 8 x 2.0 mW, the specification's figure
     - 16.0
   * - leakage
     - about 2 nW a cell
     - 0.1
   * - total
     -
     - about 46

Static drop
~~~~~~~~~~~

The static drop is limited to 3% per rail from the supply to every cell. The
block's drop and the top's add, so the limit is shared. The block takes 1%
(7 mV at 0.70 V) from its M9 pins, and the top 2% up to those pins.

Without the macros the cells draw 30.2 mW / 0.70 V = 43.1 mA over
19,501 - 1,873 = 17,628 um², or 2.45 uA/um². The estimate doubles it for the
dense correlator and history bands, 4.9 uA/um². Each followpin feeds the rows
on both its sides, 0.54 um of height, so a rail carries
i = 4.9 x 0.54 = 2.65 uA per um of length.

The resistances are the platform's RC figures, and the M9 straps, being the
block's pins, are taken as the feed. A rail is M1 and M2 in parallel, 0.018 um
wide at 70.4 and 46.2 ohm/um, together R' = 27.9 ohm/um. A stack from M2 to M9
with one cut a level (V2 to V8) is R_s = 17.2 + 17.2 + 11.8 + 11.8 + 8.2 + 8.2
+ 6.3 = 80.7 ohm. With stacks every p um along a rail, the worst point is
midway between two of them:

   drop = i x (R' x p² / 8 + R_s x p)

.. list-table::
   :header-rows: 1

   * - strap pitch p
     - rail
     - stacks
     - drop
   * - 9.6 um (chosen)
     - 0.85 mV
     - 2.05 mV
     - 2.9 mV, 0.41%
   * - 18.3 um
     -
     -
     - 7 mV, 1% (the block's share)
   * - 37.5 um
     -
     -
     - 21 mV, 3% (the whole limit)

Each macro draws 2.0 mW / 0.70 V = 2.86 mA a rail through the strap that
crosses its 18 VDD bars (19 VSS bars), 159 uA a crossing. A stack from M9 to
M4 with four cuts a level is 46.3 / 4 = 11.6 ohm, which drops 1.8 mV. The bar
is 0.096 um wide, 5.07 ohm/um, and fed about 3.2 um from one end, so its
longer side of 5.1 um carries 99 uA and drops 99 uA x 5.07 x 5.1 / 2 =
1.3 mV. The macro sees about 3.1 mV, 0.45%.

The chosen 9.6 um pitch keeps both estimates under half of the block's 1%
share, which leaves room for the error of an estimate made before synthesis.
The drop from the workload's activity replaces these figures, and it rests
on the macros' typical-only model, so it is an estimate too.

Resets
------

``rst_n`` resets each domain through a reset synchronizer of its own, which
asserts at once and releases two rising edges of that domain's clock after
``rst_n`` rises. Apart from those synchronizers and the four lane-running
flags, all flops have a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. The soft reset and the resync act on parts of the
core and on the lanes. What each reset clears and keeps, and what a reset of
one domain alone does at the ports, is given in :doc:`interface` (Resets).

A domain is reset alone when its synchronizer releases at a different edge from
the others, when its clock starts late, or by a resync. While the core alone is
in reset, the ring node answers with status 4 and drops its pending request and
read, and the core discards what the lanes write by keeping its read pointers
on their write pointers, so no stale entry is read afterwards. While the ring
alone is in reset, ``ring_out`` carries 0 and the core drops a request it had
not yet acknowledged, and after the release ``ring_out`` stays 0 until
``ring_in`` has been idle for 19 nibbles. A lane alone in reset discards words
until it has seen its start gap, and the core keeps that lane's read side idle
until it sees the lane's running flag again.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - why it is enough
   * - ``rst_n``
     - 40 ns with ``ring_clk`` and ``core_clk`` running
     - see below
   * - soft reset
     - 16 core cycles, self-timed
     - twice the deepest datapath pipeline, the 8 cycles from a sweep
       boundary to the macro write
   * - resync
     - self-timed, at least 3 core cycles
     - the core holds the lane resets until it has seen all four running flags
       low through their synchronizers
   * - lane with a stopped clock
     - until its clock has made two rising edges
     - the lane-running flag is cleared asynchronously, so the core ignores
       the lane until then

The length of ``rst_n`` is set by the slowest clock. The ring node sees the
core's reset and the core's toggles through two-flop synchronizers that are
not themselves reset, so that they follow the core. They need two ring edges
after the core's signals settle, which happens within one core cycle of
``rst_n`` falling, and one more for a sample taken during the change. A
40 ns pulse holds 4 ring edges, at least 3 of them clear of the asynchronous
assertion, and the release adds 2 more. The other domains see far more than
they need.

.. list-table::
   :header-rows: 1

   * - clock
     - edges in 40 ns
     - needed
   * - ``ring_clk``
     - 4, and 2 at release
     - 3, for the node's synchronizers of the core's state
   * - ``core_clk``
     - 42, and 2 at release
     - 5, for its view of the lanes to settle through the synchronizers and
       the pointer conversion
   * - ``lane_clkN``, when running
     - 33, and 2 at release
     - 1, for the lane's synchronous reset

The resync needs no minimum beyond that handshake. A lane whose
clock runs gets at least two edges of reset from its synchronizer's release
alone, which clears its state, and a lane whose clock is stopped stays in reset
until the clock starts.

Test and scan
-------------

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops (estimate)
   * - 0 to 3
     - ``lane_clk0`` to ``lane_clk3``
     - about 525 each, the lane's pin registers, FIFO entries, write pointer
       and gap counter
   * - 4
     - ``ring_clk``
     - the ring node
   * - 5 to 15
     - ``core_clk``
     - the remaining core flops, balanced, about 630 each

Each chain stays in one clock domain, so no lockup latches are needed, and
``scan_in[N]`` and ``scan_out[N]`` belong to chain N. The twelve
reset-synchronizer flops and the four lane-running flags have an asynchronous
clear and stay out of the chains. No chain ends on a synchronizer's first
stage, because that flop must drive only the second stage. Clock gates are
the kit's ICGs behind the ``clock_gate`` wrapper with SE on ``scan_en``, so
gated flops shift.

Scan shift runs at 100 MHz on every clock. The longest core chain sets the
shift time, about 630 x 10 ns = 6.3 us for each pattern at the estimate.

Scan is inserted by the project's own OpenROAD script, because the stock scan
replacement fails on ASAP7. The script swaps each chained flop for a scan flop
(``SDFHx1`` and its sizes, which have an inverted output only) after the
floorplan, and stitches the chains by location after global placement.
