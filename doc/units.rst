Units and internal interfaces
=============================

The block is one flat level, ``reflection_profiler``. Each unit below is one
module in one file under ``rtl/``. Instance names are fixed, because the
floorplan and the constraints find cells by them.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_lane0`` to ``u_lane3``
     - ``lane_capture``
     - ``lane_clkN`` (write side), ``core_clk`` (read side)
   * - ``u_word``
     - ``word_assembler``
     - ``core_clk``
   * - ``u_history``
     - ``decision_history``
     - ``core_clk``
   * - ``u_canceller``
     - ``echo_canceller``
     - ``core_clk``
   * - ``u_snapshot``
     - ``snapshot``
     - ``core_clk``
   * - ``u_correlator``
     - ``correlator``
     - ``core_clk``
   * - ``u_accumulators``
     - ``accumulator_bank``, with ``u_ram0`` to ``u_ram7`` (``accumulator_ram``, each holding ``u_macro``, a ``fakeregfile_64x64``)
     - ``core_clk``
   * - ``u_picker``
     - ``peak_picker``
     - ``core_clk``
   * - ``u_ring``
     - ``ring_node``
     - ``ring_clk``
   * - ``u_registers``
     - ``control_registers``
     - ``core_clk``

Wrappers: ``clock_gate`` (ports ``clock``, ``enable``, ``scan_enable``,
``gated_clock``), ``synchronizer`` (two flops, ports ``clock``, ``reset``,
``data_in``, ``data_out``, parameter ``WIDTH`` of independent bits, reset
value 0) and ``reset_synchronizer`` (ports ``clock``, ``reset_n_in``,
``reset_out``: asynchronous assertion, release after two rising edges, output
active high). No other module instantiates a kit cell or describes a flop with
an asynchronous clear.

Core resets
-----------

``core_reset`` is the output of the core's reset synchronizer. The soft reset
adds ``datapath_reset``, a registered signal from ``control_registers`` that
is high during ``core_reset`` and for 16 core cycles after a write of
``COMMAND.soft_reset``. Every unit of the core datapath (history, canceller,
snapshot, correlator, accumulators, picker) uses ``datapath_reset`` as its
synchronous reset. The picker also gates ``tap_valid`` and its update flag
with ``core_reset``. ``word_assembler`` and ``control_registers`` use
``core_reset``. Datapath registers that are qualified by a valid bit need no
reset.

Signals between units
---------------------

Times are core cycles. "Visible in cycle t" means the register output holds
the value during cycle t, after the rising edge that starts cycle t.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - to
     - meaning
   * - ``word_valid``
     - 1
     - ``u_word``
     - history, canceller
     - a word is presented in this cycle
   * - ``word_start``
     - 1
     - ``u_word``
     - history
     - the presented word is a start word
   * - ``word_decisions``
     - 128
     - ``u_word``
     - history
     - decision code of symbol s at ``[2s+1:2s]``
   * - ``word_errors``
     - 96
     - ``u_word``
     - canceller
     - error j at ``[6j+5:6j]``
   * - ``history``
     - 1168
     - ``u_history``
     - canceller, snapshot
     - decision code of symbol s (s = -520 to 63, relative to the newest word) at ``[2(s+520)+1:2(s+520)]``
   * - ``history_new``
     - 1
     - ``u_history``
     - canceller, snapshot
     - 1 in the first cycle in which a new word is visible in ``history``
   * - ``history_full``
     - 1
     - ``u_history``
     - snapshot, registers
     - at least 10 words have entered since ``datapath_reset``, a resync or a start word
   * - ``residuals``
     - 128
     - ``u_canceller``
     - snapshot
     - r_j at ``[8j+7:8j]``, two's complement
   * - ``group_lag``
     - 40
     - ``u_canceller``
     - picker, registers
     - L_g at ``[10g+9:10g]``
   * - ``group_placed``
     - 4
     - ``u_canceller``
     - picker, registers
     - group g is placed
   * - ``coefficients``
     - 80
     - ``u_canceller``
     - registers
     - c_gi at ``[10(2g+i)+9:10(2g+i)]``
   * - ``place_valid``, ``place_group``, ``place_lag``
     - 1, 2, 10
     - ``u_picker``
     - canceller
     - a group update is accepted in this cycle (``tap_valid`` and ``tap_ready``, not a removal)
   * - ``group_write``, ``group_index``, ``group_write_lag``, ``group_write_placed``
     - 1, 2, 10, 1
     - ``u_registers``
     - canceller, picker
     - a ``GROUP`` write, already checked for a legal lag and, with ``placed`` 1, for a waiting removal of its group
   * - ``removal_pending``
     - 4
     - ``u_picker``
     - ``u_registers``
     - group g's removal is requested, queued or at the port; a ``GROUP`` write with ``placed`` 1 to group g is dropped
   * - ``coef_write``, ``coef_index``, ``coef_write_value``
     - 1, 3, 10
     - ``u_registers``
     - canceller
     - a ``COEF`` write, with ``coef_index`` = 2g+i
   * - ``enable``, ``hold``, ``step``, ``dwell``
     - 1, 1, 4, 4
     - ``u_registers``
     - canceller, accumulators, picker
     - ``CONTROL`` fields
   * - ``profile_request``, ``profile_index``
     - 1, 9
     - ``u_registers``
     - accumulators
     - a profile read of lag 8 + ``profile_index``; the request is a one-cycle pulse, and the next comes only after ``profile_done``
   * - ``profile_done``, ``profile_data``, ``generation``
     - 1, 32, 16
     - ``u_accumulators``
     - registers
     - the read is served, with ``profile_data`` and ``generation`` valid in the cycle of ``profile_done``
   * - ``sweep_count``, ``sweeping``, ``offered``
     - 32, 1, 1
     - accumulators, picker
     - registers
     - ``SWEEPS``, ``STATUS.sweeping``, ``STATUS.offered`` (``tap_valid``, for an update or a removal)
   * - ``removal_queued``
     - 1
     - ``u_picker``
     - accumulators
     - a removal is queued and not yet at the port

The canceller latency Lc is 4. If ``history_new`` is 1 in cycle t, the
residuals of that word are visible at ``residuals`` from cycle t+4 until the
next word's residuals replace them. The canceller registers ``word_errors``
when ``word_valid`` is 1, and the history takes the word at the same edge, so
``history_new`` is 1 in the cycle after ``word_valid``.

Canceller pipeline
------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - t
     - word visible in ``history``, errors registered; lag selectors, first half (each group's lag shifts the history)
   * - t+1
     - lag selectors, second half
   * - t+2
     - decisions x_gij visible; products c_gi * x_gij and partial sums, with the coefficients visible in t+2
   * - t+3
     - estimate, residual and saturation
   * - t+4
     - residuals visible; sign votes v_gi
   * - t+5
     - votes visible; coefficients updated if the residuals were fresh, new values visible in t+6

A residual is fresh when no coefficient changed (LMS update, ``COEF`` or
``GROUP`` write, placement) between its product stage and its update. With
the product stage at t+2 and new coefficients visible from t+6, the loop is
four cycles, and a fresh residual can follow every update.

Profiling pipeline
------------------

The snapshot takes the history visible in the boundary cycle B and rotates it
by 16 symbols in each of the 32 sweep cycles. The residual bank takes the
canceller's ``residuals`` visible in cycle B+4, which belong to the newest word
of the snapshot. The snapshot's window taps pass through four register stages,
so that sweep cycle c of the window and the residual bank meet at the products
in the same cycle. In sweep cycle c, slot k computes the sum for lag
L = 8 + 16c + k over j from 0 to ``RESIDUALS``-1 of r_j * d[4j - L] in at
least two stages, a carry-save tree with a register after about four levels
and one final adder, and registers the 14-bit sum where it enters the
accumulator channel. Slot k uses ``u_ram`` k/2, bits [31:0] for even k and
[63:32] for odd k, at address {set, c}. The set bit and c travel down the
pipeline with the sums. The channel reads the macro, adds with 32-bit
saturation and writes the word back a few cycles later. Address {set, c} is
read again only 32 cycles later. A profile read borrows one macro read in an
idle cycle at a sweep boundary.

Sweep control marks each sweep with two flags that travel with it. The first
sweep of a dwell replaces the accumulators. A sweep that starts after the
dwell's first 2^``dwell`` sweeps writes back the word it read, so that a dwell
held open by ``hold``, an offer or a queued removal keeps the sums of exactly
2^``dwell`` sweeps. Both flags are set from registered counts at the sweep's
start.

Tap-update port
---------------

The picker holds one removal bit per group. ``datapath_reset`` sets all four.
A ``GROUP`` write with ``placed`` 0 sets the bit of its group if the group is
placed, not at the port and not already queued. The bit is set two cycles
after ``group_write`` is visible. The port takes the lowest queued removal
whenever it holds no offer, so after a reset the removal of group 0 is at the
port in the second cycle after ``datapath_reset`` falls. For ``rst_n`` that is
the third cycle after ``core_reset`` falls, because ``datapath_reset`` is a
register. An offer leaves the port in the cycle after its acceptance, and the
next offer follows one cycle later.

The pick of a last sweep is complete three cycles after its last words are
watched. It then waits while a removal is queued or any offer is at the port,
and goes out, or is dropped when all four groups are placed. ``pick_done`` is
1 for one cycle, in the first cycle of the offer. Sweep control starts no last
sweep while ``offered`` or ``removal_queued`` is 1 or a pick is not done.

Word assembly
-------------

Besides the start-mark rule, the assembler registers each lane's non-empty
flag and counts for how many cycles the flag has kept its value, up to 9.
When one lane has been non-empty and another empty for 9 cycles, the
assembler raises ``resync_request`` as an overflow does, sets ``misaligned``
and clears ``started``, all in the fourth cycle after the ninth. This set
of ``misaligned`` has priority over its clear by ``COMMAND.resync`` or a soft
reset, so the automatic resync keeps it.

The accumulator macro
---------------------

``fakeregfile_64x64`` has a read port (``rclk``, ``ren_in``, ``raddr_in``
[5:0], ``rdata_out`` [63:0]) and a write port (``wclk``, ``wen_in``,
``waddr_in`` [5:0], ``wdata_in`` [63:0], ``wmask_in`` [63:0]). Both clocks are
``core_clk``. A read with ``ren_in`` high at a rising edge of ``rclk`` gives
the word at ``raddr_in`` on ``rdata_out`` after that edge, and ``rdata_out``
holds until the next read. A write with ``wen_in`` high at a rising edge of
``wclk`` replaces the bits of the word at ``waddr_in`` for which ``wmask_in``
is 1. A read and a write of the same address at the same edge return the old
word. ``accumulator_ram`` wraps the macro, and the project's own behavioural
model of the macro (``rtl/fakeregfile_64x64.sv``) has exactly these pins and
semantics.
