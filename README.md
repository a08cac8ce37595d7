# Marinera-REFL reflection profiler

`reflection_profiler` is the reflection profiler of one 106.25 Gb/s PAM4
receive lane. It takes every 64-symbol word that the equalizer DSP decides,
removes the echoes that it already cancels from the slicer errors, correlates
the remaining error with the decision history at 512 lags (8 to 519 symbols),
and offers the strongest new echo to the equalizer as a floating group of two
taps. It is one flat block in ASAP7 at 1062.5 MHz, with eight
`fakeregfile_64x64` accumulator macros, taken from RTL to sign-off with the
project's own Yosys and OpenROAD flow driven by make.

![routed layout of run func-4: registers coloured by unit, the functional ECO's cells red, logic grey, macros black](runs/route.png)

Release 1.4 is a functional ECO on release 1.3. The frozen RTL, flow and
database stay as released (tag `v1.3`, run `release-1.3`): `make` still
builds the ECO stage `6_1_eco` of run `eco-8`, `eco/rtl.patch` and
`eco/tb.patch` change copies of the RTL and testbench in `build/patched/`,
and the stage `6_2_functional` (`flow/functional.tcl`) adds 354 cells in
fill gaps beside their cones, rewires 9 pins and gives 30 registers the SL
flavor of the same footprint. It corrects three cases where requests meet
and the RTL did not give the outcome that doc/interface.rst states
(doc/design_review.rst, I3 to I5).

Release 1.4 is signed off: run `release-1.4` rebuilt every stage in an
empty build folder of a clean checkout (`make all` at commit 5a3ca3f), then,
in the same folder with the checkout moved to commit 23271c1, which changes
no input of a flow stage, `make signoff SIGNOFF_FLAGS=--release` gave
SIGNOFF PASS with 29 checks passed (`frozen` 10 of 10, `equiv` and `record`
among them) and lock, antenna, rebuilt, levels and faults not applicable,
and every own check passed. The lock check passed from a checkout beside the
lock. The rebuilt `6_1_eco` is that of `eco-8` and the functional ECO's
database that of `func-4`, byte for byte. The records are
[runs/release_1_4.rst](runs/release_1_4.rst),
[runs/functional_eco.rst](runs/functional_eco.rst) and
[runs/interface_cases.rst](runs/interface_cases.rst).

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| setup, both modes, SS 0.63 V 100 C, 5% OCV | met | +7.2 ps in `func` at SS (TT +165.8 ps, FF +229.4 ps); `shift` +6.6 ns | `release-1.4`, sign-off |
| hold, both modes, SS, TT and FF | met | +4.9 ps at FF, +8.1 ps at TT, +14.4 ps at SS, both modes | `release-1.4`, sign-off |
| setup with every reserved M7 track wired, coupling doubled | met | +3.9 ps | `release-1.4`, `make coupling` |
| per-lane capture clock spread | at most 20 ps | 3.2 to 12.2 ps | `release-1.4`, own check |
| per-lane insertion from the pin | at most 150 ps | 115.5 to 127.6 ps | `release-1.4`, own check |
| lane port skew | at most 60 ps | up to 24.5 ps at SS | `release-1.4`, sign-off |
| core_clk skew | at most 80 ps | 54.2 ps over all 8,375 sinks | `release-1.4`, own check |
| core_clk insertion | at most 350 ps | 309.5 ps | `release-1.4`, own check |
| clock slew | at most 60 ps at TT | 29.3 ps | `release-1.4`, sign-off |
| slew | at most 320 ps | 261.9 ps at SS, no pin over | `release-1.4`, sign-off |
| SLVT share | at most 28% of cells | 6.7% (4,999 of 75,024) | `release-1.4`, own check |
| outline | rectangle 1.25:1, long side west, at most 22,644 um2 | die 134.592 x 168.240 um, 1.2500 | `release-1.4`, own check, and `release-1.4`, sign-off |
| starting utilization | 50% | 49.96% at floorplan, 58.1% after the ECO | `release-1.4`, own check, and `release-1.4`, sign-off |
| pins | west lanes and tap port, north ring, south clock, reset, scan | as specified | `release-1.4`, own check |
| routing layers | M1 to M7 signals, M8 and M9 supplies | met; 3.0 mm of M7 wire; 0 open nets | `release-1.4`, sign-off |
| reserved M7 tracks | no block shape on every third track | none in the routed database or in the abstract, placed and mirrored | `release-1.4`, own check |
| DRC | no class beyond a stock block's | 0 markers judged, 0 router violations | `release-1.4`, sign-off |
| static IR drop | 3% per rail, 2.0 mW per SRAM | 1.04% on the worst rail, with the Liberty's 7.9 mW per macro (estimate) | `release-1.4`, sign-off |
| power | | 101.2 mW on the sustained workload at TT, 62.9 mW of it in the macros (estimate) | `release-1.4`, sign-off |
| RTL comparison | every register and macro input | 7 of 7 items against the patched RTL; `equiv` 6 of 6 against its synthesis | `release-1.4`, sign-off |
| throughput | at least 15.8 lag updates per cycle | 15.977 | `release-1.4`, bench `workload` |
| size | about 50,000 cells, at most 100,000 | 66,481 cells synthesized from the patched RTL, 75,024 placed | `release-1.4`, sign-off |
| coverage | 90% of lines and branches | 99.2% lines, 98.7% branches | `release-1.4`, sign-off |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | `release-1.4`, sign-off |
| functional ECO | the [frozen] table and the ECO's own goals | 354 cells added, 30 resized, none moved or removed; `frozen` 10 of 10 | `release-1.4`, sign-off |

The run names are those of `runs/runs.rst`. Timing that involves the macros
rests on their typical-only Liberty model and is an estimate. The block is
flat, so flat timing across a hierarchy does not apply to it. The testbench's
reflective channel places all four groups (run `reflections`, lines 1575 to
1627 of the testbench) at RTL and on the final netlist (`gatesim` 24 of 24)
in `release-1.4`; see doc/verification.rst.

## Building and testing

The tools are those of this machine: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus and KLayout, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which the project
needs for its sign-off checks.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of CI: lock, design, bench, coverage and mutant checks of the functional ECO on the patched sources beside the flow through placement, the floorplan check and its damaged-input run, and `signoff run --early` on the placed database |
| `make` | the flow to GDS and the hand-off views under `build/reflection_profiler/`; the functional ECO's database (`6_2_functional`) is the one signed off and handed off |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow up to a stage; each stage writes its database, and the ECO stage repairs slew, setup and hold on the routed one and routes only the nets it touched, then, in a session of its own (`flow/eco_finish.tcl`), routes again the nets that the router's remaining markers name |
| `make patched` | the RTL and testbench with `eco/rtl.patch` and `eco/tb.patch` applied, in `build/patched/`, with a `design.json` that names the copies; a patch that does not apply exactly stops it |
| `make patched-synth` | synthesis of the patched RTL by `flow/synth.tcl` into `build/reflection_profiler/patched/1_synth.v` |
| `make functional` | the functional ECO (`flow/functional.tcl`) on the database of `make eco` and the patched synthesis |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF (one session each, from constraints without port drivers), netlist, SPEF and the SDC of each mode, from the functional ECO's database, in `build/reflection_profiler/views/` |
| `make integration-tables RUN=name` | the clock, port and scan tables of `doc/integration.rst` from the views and the own clock checks |
| `make coupling` | setup at SS with a wire on every reserved M7 track and its coupling doubled |
| `make signoff` | the whole flow, `signoff run signoff/eco/reflection_profiler.toml -D final=6_2_functional`, the coupling stage, and the own checks below on the patched sources and the functional ECO's database |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `tests/layout/run.sh` | own checks on the routed database: lane capture spread and insertion, core skew and insertion, SLVT share, outline, starting utilization, pin sides and order, reserved M7 tracks in the layout and the abstract; `tests/layout/broken.sh` shows each failing on a damaged input |
| `tests/fourstate/run.sh` | four-state simulation: no control output unknown after reset, lane clocks starting late |
| `tests/resets/run.sh` (`make resets`) | the reset sweeps of the testbench at every offset, and resets from random start states for three seeds from random flops; `tests/resets/broken.sh` (`make resets-fails`) runs each of the sixteen reset checks and the eight interface checks that pass on the released RTL once with its expected outcome inverted |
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
| `scripts/` | floorplan, layout and clock checks, and the layout picture |
| `eco/` | patches of the functional ECO to the frozen RTL and testbench |
| `signoff/` | sign-off configuration, the specification's locked limits and open items; `signoff/eco/` holds the functional ECO's |
| `doc/` | specification, interface, units, integration notes, design review |
| `runs/` | run table and records |

## RTL freeze

The RTL is frozen at commit c2b9da0, the RTL of run `route-1`. From here an
RTL change needs a reason from a report, a review or a failing test, named in
its commit message. Coverage runs in CI. The functional ECO of release 1.4
changes the RTL only through `eco/rtl.patch`, whose reason is the failing
tests that it names; `rtl/` stays as frozen, so that `make` rebuilds the
released database. The sign-off rules read design.json for the RTL, so the
ECO's configuration reads `build/patched/design.json`, which `make patched`
writes with the copies' paths, and the bench, coverage, mutants, `equiv`,
`rtl` and `gatesim` judge the patched RTL.

## Open items

- The report calls of `flow/place.tcl` and `flow/grt.tcl` have the shape of
  the shared `report_stage` of `flow/outputs.tcl` with other report names.
  They were left as they are, since editing them reruns every stage from
  placement.
- The sign-off of release 1.4 ran in two steps in one build folder (the
  stages from a clean checkout of 5a3ca3f, then `make signoff --release`
  after a move to 23271c1 that changed no stage input), not as one
  uninterrupted run of the final commit (runs/release_1_4.rst).
- Two mutants survive in the patched RTL's draw (6 and 94);
  doc/verification.rst gives the argument for each. Two reset cases are reached only in part (a ring request against a soft
  reset or resync at its hand-over, and a running core that sees the ring
  alone enter reset), with the reasons in doc/verification.rst, Reset tests.
- With `tb/` and `rtl/` as frozen, the testbench is that of release 1.3.
  The tests of the cases where requests meet are in `eco/tb.patch`, and its
  runs `cases` and `resets` fail on the frozen RTL by design
  (runs/interface_cases.rst).
- A `GROUP[g]` write that places group g again while its removal is queued
  or offered leaves the removal in place, so the equalizer drops the taps of
  a group that the profiler reports placed (doc/interface.rst, Where
  requests meet). The interface states it; the RTL does not prevent it.
- Not tested: the `dwell` latency after a `CONTROL` write, two groups placed
  at overlapping lags, and a register read in the cycle of an update. The
  I5 test checks the offered taps against the placed groups, not the peak
  against L-1 to L+2.
- A ring packet cut short after its hop count escapes the CRC-8 check once
  in 256 cuts (specification, Register ring).
- At the global route of `route-2`, 1,836 of 2,358 hold buffers sit on
  macro inputs, whose flat 50 ps hold time the macros' clock pins do not
  cover (runs/second_route.rst).
- `scripts/check_floorplan.tcl`, which CI runs on the placed database, cannot
  read wire patches and stops on a routed one; the routed database is checked
  by `scripts/check_layout.tcl`, which reads them from the wire's opcodes.
