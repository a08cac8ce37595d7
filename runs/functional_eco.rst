Functional ECO
==============

Release 1.4 corrects three outcomes that the interface states and the RTL of
release 1.3 did not give (design review, I3 to I5). The frozen RTL, flow and
database stay as released: ``make`` still builds ``6_1_eco`` (run ``eco-8``),
``eco/rtl.patch`` changes a copy of the RTL in ``build/patched/``, and stage
``6_2_functional`` (``flow/functional.tcl``) changes only the cells that the
patch calls for on the routed database. The sign-off configuration of the
ECO is ``signoff/eco/reflection_profiler.toml``.

Reason
------

The new tests of ``eco/tb.patch`` fail on the released RTL, each with its
first message (``runs/interface_cases.rst``):

- I3, ``cases``, ``group_clear_at_pick``: ``GROUP[0] clear -2 cycles after a
  pick: update 0005b00000b52074 for group 0 offered in core cycle 183131
  before the removal that its GROUP write queued``
- I4, ``resets``, ``resync_history``: ``resync 235 core cycles after sweeps
  were enabled: STATUS 0000102f, history_full or started before a new start
  word``
- I5, ``cases``, ``group_place_at_pick``: ``GROUP[3] placed at lag 30 -35
  cycles after a pick: update 0005f000008c7075 offered in core cycle 196254
  overlaps group 3, placed at lag 30 from cycle 196220``
- I5, ``cases``, ``group_place_in_wait``: ``GROUP[2] placed at lag 30 while a
  pick waits, removal taken -1 cycles after it: update 00058000008ca075
  offered in core cycle 181324 overlaps group 2, placed at lag 30 from cycle
  181324``

The RTL patch
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - case
     - RTL change
     - netlist change in ``6_2_functional``
   * - I3
     - ``peak_picker``: no update turn while a removal request is in flight
       (``removal_request`` not yet queued)
     - an AND5 of the queue-empty net and the four ``removal_request`` QN
       outputs drives the update side of the queue-empty net (``_107858_``,
       ``_108810_``)
   * - I4
     - ``decision_history``: the word count clears on a resync or the lanes'
       resync request
     - an AND3 in front of the D pin of each ``u_history.word_count`` register
   * - I5
     - ``peak_picker``: the peak is compared with L-1 to L+2 of every placed
       group and of a ``GROUP`` write in the issue cycle, and an update that
       falls there is dropped
     - the comparison widens the all-placed net at ``_107862_`` and
       ``_107866_``, and ``_109638_`` (``place_group[1]``) takes the issue in
       place of the turn

Synthesis had built the hold term of ``place_group[1]`` from the update's
turn, which was correct while a turn without a free group left the register
alone. ``equiv`` found it on run ``func-3`` (``u_picker.place_group[1]_reg``
differed from the patched synthesis), and ``func-4`` rewires that pin.

Runs
----

Each run is ``flow/functional.tcl`` on the database of ``eco-8``. The cells
are mapped from ``flow/functional_logic.sv`` by Yosys and ABC with the
flow's libraries, created with their nets, placed at the mean of the pins on
their nets, and legalized with every other cell locked. Fill within 2 um of
each new cell gives way and is placed again in the gaps. Only the nets whose
pins changed are routed again. The slack is the flow's own report at SS,
where ``eco-8`` read +13.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 34

   * - run
     - change
     - cells added
     - result
   * - ``func-1``
     - the comparison as a 10-bit difference, in the flavors that ABC chose
     - 218
     - -125.5 ps at ``tap_data[51]``: the slot registers, ten levels of the
       comparison and the update's fan-out to 64 registers
   * - ``func-2``
     - the upper bits compared with L-9 and L-5, so the slot side is one
       equality, and every added cell in the SL flavor
     - 283
     - +75.7 ps through the added cells, but -58.3 ps from
       ``group_lag[37]`` to the canceller's windows, whose registers now
       drove the added cells too
   * - ``func-3``
     - one SL buffer beside each register that the added logic reads
     - 354
     - +3.6 ps, 0 router violations; with every reserved track wired
       (``make coupling``) -6.6 ps from ``group_lag[38]``; ``equiv`` and
       ``rtl`` failed at ``place_group[1]``
   * - ``func-4``
     - the 30 group lag registers that were not SL take the SL flavor of the
       same footprint, and ``_109638_`` is rewired
     - 354
     - +7.2 ps, coupled +3.9 ps, hold met at every corner, 0 router
       violations

The cells of ``func-4`` are 283 of logic and 71 input buffers, all SL: 66
XNOR2, 25 AND3, 19 XOR2, 18 AOI21, 18 AO21 and smaller counts of 25 other
cells. 242 of the 283 logic cells lie between x = 60 and 76 um and y = 30
and 50 um, beside the picker's registers, and the rest within x = 31 to 76
um and y = 16 to 64 um. Each buffer lies beside its register. The legalizer
moved a new cell 0.84 um from its start on average and 2.72 um at most.
2,237 fill cells were taken out and 2,132 placed again. No cell of the
release moved or was removed. The stage took 18 minutes, most of it in
detailed routing, and left 0 violations.

Sign-off
--------

``signoff run signoff/eco/reflection_profiler.toml`` on ``func-4``
(run ``eco-w2``) passed every check but ``record``, which had no row for the
new configuration yet: 29 passed, and antenna, rebuilt, levels and faults
not applicable. ``frozen`` passed 10 of 10, with 354 cells added, 30
resized (the group lag registers), none moved or removed, and 545 nets
rerouted. ``equiv`` proved the netlist against the patched synthesis, and
``rtl`` against the patched RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1.3``
     - ``eco-w2``
   * - setup, SS
     - +13.2 ps
     - +7.2 ps
   * - setup, TT and FF
     - +166 and +231 ps
     - +165.8 and +229.4 ps
   * - setup with every reserved track wired (own check)
     - +5.7 ps
     - +3.9 ps
   * - hold, FF, TT and SS
     - +5.0, +8.1 and +14.5 ps
     - +4.9, +8.1 and +14.4 ps
   * - placed cells
     - 74,670
     - 75,024
   * - cells synthesized
     - 66,290
     - 66,481 (patched RTL)
   * - static drop, worst rail
     - 1.04%
     - 1.04%
   * - power (estimate)
     - 101.2 mW
     - 101.2 mW
   * - coverage, lines and branches
     - 99.2% and 98.7%
     - 99.2% and 98.7%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24

A second run on the same database with ``--record`` (run ``eco-rec``) gave
SIGNOFF PASS with 29 checks passed, and wrote the configuration's rows of
``runs/signoff.csv``. The own checks on ``func-4`` passed: the layout and
clock checks with an abstract of its database (core skew 54.2 ps, SLVT
share 6.7%), scan shift through all 16 chains of its netlist, the four-state
run, the reset sweeps and random start states on the patched sources
(318 s), and ``tests/resets/broken.sh``, in which all 24 inverted checks
failed.

The slack lost at SS is on the canceller's window paths from the group lag
registers, which each drive one more pin. Timing through the macros, the
drop and the power rest on the macros' typical-only model and are
estimates.
