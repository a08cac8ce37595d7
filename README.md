# Marinera-REFL reflection profiler

`reflection_profiler` is the reflection profiler of one 106.25 Gb/s PAM4
receive lane. It takes every 64-symbol word that the equalizer DSP decides,
removes the echoes that it already cancels from the slicer errors, correlates
the remaining error with the decision history at 512 lags (8 to 519 symbols),
and offers the strongest new echo to the equalizer as a floating group of two
taps. It is one flat block in ASAP7 at 1062.5 MHz, with eight
`fakeregfile_64x64` accumulator macros, taken from RTL to sign-off with the
project's own Yosys and OpenROAD flow driven by make.

![routed layout of run repair-1, whose DEF release 1.5 reproduced: registers coloured by unit, logic grey, macros black](runs/route.png)

## Status

Release 1.5 (run `release-1.5`, tag `v1.5` on commit 19bad32) passed the
sign-off command with the release bars and the lock compared (SIGNOFF
PASS, 29 checks). It ran as one uninterrupted `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout with an empty build folder
(runs/release_1_5.rst). Release 1.5 is not signed off, because two own
checks fail: the `core_clk` skew over every sink and the starting
utilization (Open items). Its DEFs and netlist equal those of the
development run `repair-1` (runs/rtl_repairs.rst). Release 1.4 is signed
off (run `release-1.4`, tag `v1.4`, commit 6a7e29b). Main adds testbench
cases and documents to release 1.5, and no input of a flow stage.

Release 1.5 is a new implementation of the released function from one RTL
and one flow:

- `rtl/` and `tb/` hold the RTL and testbench of release 1.4, with the
  functional ECO's patches folded in, the two repairs under RTL changes
  after freeze, and the testbench cases that show them.
- The flow synthesizes that RTL directly. The functional ECO stage, the
  patched copies and their sign-off configuration are gone; tag `v1.4`
  keeps them.
- The macros' clock pins are scheduled 90 ps (SS) ahead of their registers
  on a short tree of their own, so that clock arrival rather than hold
  buffers covers their 50 ps hold time (doc/specification.rst, Macro clock
  schedule). A delay buffer ahead of a macro pin stays only where it brings
  the pin nearer its schedule, and the tree stage fails on a pin outside
  its window.
- The peak picker's three compare stages are clocked only in the cycles of
  a last sweep, core clock leaves are driven by BUFx12 instead of BUFx16f,
  timing-driven global placement repairs only virtually, and the synthesis
  buffers are removed before placement.
- The ECO stage repairs slew with `scan_en` free. On the final extraction,
  a driver still over the slew limit, and every cell on a path below 2 ps
  in the coupled case of `make coupling`, takes a faster flavor of its cell.
- Every stage reports through the shared `report_stage`, and
  `scripts/check_floorplan.tcl` reads the routed database as well (`make
  check-floorplan-final`, part of `make signoff`).

### Releases 1.4 and 1.5

Release 1.4's figures are those of run `release-1.4`, and the hold buffers
and power groups those of `rebuild-1.4`, its rebuild from tag `v1.4`
measured by the current scripts. Release 1.5's figures are those of run
`release-1.5`, and the hold buffers and power groups those of `repair-1`
(`make hold-buffers` and `make power-groups` on its database and sign-off
run), whose DEFs `release-1.5` equals. Power is at TT on the testbench's sustained
workload; every figure that involves the macros rests on their
typical-only Liberty and is an estimate.

| figure | target | release 1.4 | release 1.5 |
|---|---|---|---|
| hold buffers on scan inputs | | 419 | 411 |
| hold buffers on macro inputs | at most 192 (10% of 1.4) | 1,921 | 4 |
| hold buffers, lane pin registers to FIFO entries | | 0 | 0 |
| hold buffers on other paths | | 600 | 541 |
| hold buffers in all | at most 1,470 (half of 1.4) | 2,940 | 956 |
| placed cells | | 75,024 | 69,042 |
| cell area | at most 10,480 um2 (97% of 1.4) | 10,805 um2 | 10,389 um2 |
| clock network power | | 8.13 mW | 6.56 mW |
| register power | | 15.38 mW | 14.42 mW |
| combinational power | | 14.80 mW | 12.63 mW |
| macro power (estimate) | | 62.89 mW | 62.87 mW |
| leakage, within the groups above | | 1.13 mW | 1.15 mW |
| logic power, the total less the macros | at most 34.5 mW (90% of 1.4) | 38.31 mW | 33.61 mW |
| `power_mw` (estimate) | at most 97.4 | 101.2 | 96.47 |

### Targets of the specification

| target | specification | release 1.4 (`release-1.4`) | release 1.5 (`release-1.5`) |
|---|---|---|---|
| setup, both modes, SS 0.63 V 100 C, 5% OCV | met | +7.2 ps in `func` at SS (TT +165.8, FF +229.4); `shift` +6.6 ns | +9.3 ps in `func` at SS (TT +139.7, FF +208.1); `shift` +6.56 ns |
| hold, both modes, SS, TT and FF | met | +4.9 ps at FF, +8.1 at TT, +14.4 at SS | +5.0 ps at FF, +10.4 at TT, +17.9 at SS |
| setup with every reserved M7 track wired, coupling doubled | met | +3.9 ps | +5.1 ps (`make coupling`) |
| per-lane capture clock spread | at most 20 ps | 3.2 to 12.2 ps | 3.5 to 8.5 ps (own check) |
| per-lane insertion from the pin | at most 150 ps | 115.5 to 127.6 ps | 114.9 to 132.4 ps (own check) |
| lane port skew | at most 60 ps | up to 24.5 ps at SS | up to 23.7 ps at SS |
| core_clk skew | at most 80 ps | 54.2 ps over every sink at its arrival | **142.5 ps over every sink at its arrival, fails the own check**; 65.9 ps over the flops, and 65.9 ps with the macro pins at arrival + 90 ps (own check) |
| macro clock schedule | 90 +- 20 ps ahead of their registers at SS | 13 to 33 ps after the mean flop (`rebuild-1.4`'s final stage) | 91.8 to 101.1 ps ahead of the mean flop, 0.0 to 11.7 ps off (own check) |
| core_clk insertion | at most 350 ps | 309.5 ps | 325.8 ps (own check) |
| clock slew | at most 60 ps at TT | 29.3 ps | 30.5 ps |
| slew | at most 320 ps | 261.9 ps at SS, no pin over | 299.0 ps at SS, no pin over; 277.1 ps at TT |
| SLVT share | at most 28% of cells | 6.7% | 10.0% (6,909 of 69,042, own check) |
| outline | rectangle 1.25:1, long side west, at most 22,644 um2 | die 134.592 x 168.240 um | the same (own check and sign-off) |
| starting utilization | 50% | 49.96% at floorplan | **50.03% at floorplan, fails the own check's at most 50%**; 56.2% after the ECO |
| pins | west lanes and tap port, north ring, south clock, reset, scan | as specified | as specified (own check) |
| routing layers | M1 to M7 signals, M8 and M9 supplies | met, 0 open nets | met, 0 open nets |
| reserved M7 tracks | no block shape on every third track | none | none in the layout or the abstract (own check) |
| DRC | no class beyond a stock block's | 0 judged, 0 router violations | 0 judged, 0 router violations |
| static IR drop | 3% per rail | 1.04% (estimate) | 1.25% (estimate) |
| power | | 101.2 mW, 62.9 in the macros (estimate) | 96.47 mW, 62.87 in the macros (estimate) |
| RTL comparison | every register and macro input | `rtl` 7 of 7, `equiv` 6 of 6 | `rtl` 7 of 7, `equiv` 6 of 6 |
| throughput | at least 15.8 lag updates per cycle | 15.977 | 15.977 |
| size | about 50,000 cells, at most 100,000 | 66,481 synthesized, 75,024 placed | 66,362 synthesized, 69,042 placed |
| coverage | 90% of lines and branches | 99.2%, 98.7% | 99.2%, 98.7% |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |

Own checks are the project's scripts; every other figure is from the
sign-off command. In `release-1.5` the sign-off command passed 29 checks
with `--release`, its record check against `runs/signoff.csv` of
`repair-1-record` included. `make coupling` and the scan shift,
four-state, reset and floorplan checks passed, and the layout and clock
checks failed only the starting utilization and the `core_clk` skew over
every sink. Release 1.4's figures were judged with its functional ECO's
configuration.

### Rebuilding releases 1.5, 1.4 and 1.3

Each release is rebuilt from its tag in a clean checkout with an empty
`build/` folder. Where a clone holds no tags, the commits are those given.

| release | tag | commit | command | database signed off |
|---|---|---|---|---|
| 1.5 | `v1.5` | 19bad32 | `make signoff SIGNOFF_FLAGS=--release` | `6_1_eco` |
| 1.4 | `v1.4` | 6a7e29b | `make signoff SIGNOFF_FLAGS=--release` | `6_2_functional`, the functional ECO on `6_1_eco` |
| 1.3 | `v1.3` | 252de5a | `make signoff SIGNOFF_FLAGS=--release` | `6_1_eco` |

`make signoff` of release 1.4 builds every stage, the patched RTL and the
functional ECO before it signs off `signoff/eco/reflection_profiler.toml`.
Run `rebuild-1.4` did so from tag `v1.4` in an empty build folder: SIGNOFF
PASS with 29 checks, every own check passed, and the DEFs of `6_final` and
`6_1_eco` equal to those of release 1.4 (runs/power_area_recovery.rst).

## Building and testing

The tools are those of this machine: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus and KLayout, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which the project
needs for its sign-off checks.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of CI: lock, design, bench, coverage and mutant checks beside the flow through placement, the floorplan check and its damaged-input run, and `signoff run --early` on the placed database |
| `make` | the flow to GDS and the hand-off views under `build/reflection_profiler/`; the ECO stage's database (`6_1_eco`) is the one signed off and handed off |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow up to a stage; each stage writes its database, and the ECO stage repairs slew, setup and hold on the routed one and routes only the nets it touched, then, in a session of its own (`flow/eco_finish.tcl`), routes again the nets that the router's remaining markers name |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF (one session each, from constraints without port drivers), netlist, SPEF and the SDC of each mode, in `build/reflection_profiler/views/` |
| `make integration-tables RUN=name` | the clock, port and scan tables of `doc/integration.rst` from the views and the own clock checks |
| `make coupling` | setup at SS with a wire on every reserved M7 track and its coupling doubled |
| `make signoff` | the whole flow, `signoff run signoff/reflection_profiler.toml -D final=6_1_eco`, the coupling stage, and the own checks below; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures, and `SIGNOFF_FLAGS=--release` applies the release bars, in a run of its own |
| `make check-floorplan`, `make check-floorplan-final` | hold the placed or the final database to the floorplan and scan targets; `make check-floorplan-fails` shows the check failing on a damaged copy |
| `make hold-buffers` | hold buffers of the final database by class: scan inputs, macro inputs, lane pin registers to FIFO entries, other paths (`HOLD_DB` names another database) |
| `make floorplan-cells` | cells that the floorplan stage adds to the synthesized netlist, by master, and the masters whose Liberty area differs from their footprint |
| `make power-groups` | power of a sign-off run by group: clock network, registers, combinational logic, macros and leakage, with the registers that hold their value on the workload (`SIGNOFF_RUN` names another run) |
| `tests/layout/run.sh` | own checks on the routed database: lane capture spread and insertion, core skew over every sink and over the flops, insertion, each macro pin against its schedule, SLVT share, outline, starting utilization, pin sides and order, reserved M7 tracks in the layout and the abstract; `tests/layout/broken.sh` shows each failing on a damaged input |
| `tests/fourstate/run.sh` | four-state simulation: no control output unknown after reset, lane clocks starting late |
| `tests/resets/run.sh` (`make resets`) | the reset sweeps of the testbench at every offset, and resets from random start states for three seeds from random flops; `tests/resets/broken.sh` (`make resets-fails`) runs each reset and interface check once with its expected outcome inverted |
| `tests/scan/run.sh NETLIST CHAINS` | scan shift through every chain of the final netlist, in the order of `scan_chains_cts.txt` (chains reordered by clock leaf after the trees) |

The `signoff` command is installed on this machine and is a tool that the
project needs; only its SIGNOFF PASS signs the block off.

`build/` may be a link to a cache folder. Each stage is redone when the
content of its inputs changes, not their dates.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the macro's own model |
| `tb/`, `tests/`, `model/` | testbench, own checks and generated cases, reference model |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/`, `Makefile` | one Tcl script per stage |
| `scripts/` | floorplan, layout and clock checks, hold-buffer and power measures, the layout picture |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list of own-check misses |
| `doc/` | specification, interface, units, integration notes, design review |
| `runs/` | run table and records |

## RTL changes after freeze

The RTL was frozen at commit c2b9da0, the RTL of run `route-1`. Since then an
RTL change needs a reason from a report, a review or a failing test, named in
its commit message.

- The functional ECO of release 1.4 (doc/design_review.rst, I3 to I5) is
  folded into `rtl/`, and its testbench changes into `tb/`, which now
  equals the released testbench.
- The peak picker's compare stages get clock gates of their own. The reason
  is the workload's activity: 663 of the picker's 863 flops hold their
  value in 98% of core cycles, and release 1.4 clocked every one of them
  in every cycle (runs/power_area_recovery.rst).
- `tap_valid` falls as soon as the core reset asserts. It used to fall one
  core edge later, with the datapath reset, so an equalizer that raised
  `tap_ready` in the cycle in which `rst_n` fell took the update and the
  canceller placed its group at that edge.
- A `GROUP` write with `placed` 1 is ignored while a removal of its group
  is requested, queued or offered. Before, the write placed the group and
  the removal still went out, so the equalizer dropped a group that the
  profiler kept placed, and its echo was never picked again.

## Open items

- The `core_clk` skew over every sink at its own arrival is 142.5 ps
  against at most 80 ps in `release-1.5`: the flops spread over 65.9 ps, and
  the macro clock pins arrive 91.8 to 101.1 ps ahead of the mean flop by
  the macro clock schedule (doc/specification.rst, Clock trees). The
  schedule is kept because it covers the macros' hold time with clock
  arrival (4 hold buffers on macro inputs, against 1,921 in release 1.4).
  The miss is listed in `signoff/pending`.
- The own layout check reads a starting utilization of 50.03% against at
  most 50% (release 1.4: 49.96%). The floorplan stage adds the same
  42.7 um2 to the synthesized netlist as in release 1.4 (38.1 um2 of macro
  footprint over the Liberty area and 4.7 um2 of tie cells); the rise is
  the peak picker's 13.6 um2 of growth after its stage clocks went in. The
  16 `scan_out` ties and their buffers (1.9 um2), which the scan stage
  replaces, and three picker flops that hold a constant (1.0 um2) serve no
  function, but without them the floorplan would still read 50.02%, and
  the die cannot grow under the limit of 22,644 um2. While the clean
  database fails that item, `tests/layout/broken.sh` cannot show the
  narrowed-core damage failing it (runs `broken-rec-2` and
  `broken-repair-1`). `release-1.5` read the same 50.03%. The miss is
  listed in `signoff/pending`.
- Three flops of the peak picker (`u_picker.quarter_slot[1][2]`, `[2][3]`
  and `[3][2]`) hold a constant after their first load, because the upper
  bits of a quarter's slot number are the quarter's own. Folding them is
  an RTL change that has not been made.
- The macro tree's column wires scale less than the register tree from SS
  to FF, so the advance at FF is 44 to 49 ps, and a macro pin in the lower
  part of its window (70 to 80 ps at SS) costs hold buffers at FF
  (doc/design_review.rst, G2). A repeater on each column wire is not built.
- The register activity of `activity-1` comes from a two-state simulation
  of one seed of the workload.
- Two mutants survive (6 and 94), with the argument for each in
  doc/verification.rst. No test has been added for them.
- Two reset cases are reached only in part (a ring request against a soft
  reset or resync at its hand-over, and a running core that sees the ring
  alone enter reset), with the reasons in doc/verification.rst, Reset
  tests.
- Not tested: a register read in the cycle of an LMS update, whose cycle is
  not seen at the ports, and the sums that a dwell keeps when `dwell` shrinks
  below the sweeps it has already made (doc/interface.rst, Profiling).
  The I5 test checks the offered taps against the placed groups, not the
  peak against L-1 to L+2.
- The interface bounds the core cycle in which a register read acts but
  does not tie it to the cycle of a write with the same timing. In run
  `tb-cases` a read acted one core cycle before such a write
  (runs/interface_cases.rst).
- The testbench's model of the `GROUP` registers decides whether a write
  with `placed` 1 is ignored at the time the bench sends it. A removal
  taken while such a write is still on the ring would be modelled wrongly;
  no run of the bench does that.
- A ring packet cut short after its hop count escapes the CRC-8 check once
  in 256 cuts (specification, Register ring).
- The sign-off of release 1.4 ran in two steps in one build folder
  (runs/release_1_4.rst), not as one uninterrupted run of its final commit.
