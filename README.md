# Marinera-REFL reflection profiler

`reflection_profiler` is the reflection profiler of one 106.25 Gb/s PAM4
receive lane. It takes every 64-symbol word that the equalizer DSP decides,
removes the echoes that it already cancels from the slicer errors, correlates
the remaining error with the decision history at 512 lags (8 to 519 symbols),
and offers the strongest new echo to the equalizer as a floating group of two
taps. It is one flat block in ASAP7 at 1062.5 MHz, with eight
`fakeregfile_64x64` accumulator macros, taken from RTL to sign-off with the
project's own Yosys and OpenROAD flow driven by make.

![placed layout: registers coloured by unit, logic grey, macros black](runs/place.png)

The block is not signed off. The RTL, testbench, constraints and the flow up
to timing-driven placement are in place; clock trees, routing and the
sign-off run are the next work.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| setup, core_clk, SS 0.63 V 100 C, 5% OCV, ideal clocks | met after routing | -1.4 ps at placement (within the 47 ps allowed at this stage) | `place-2` |
| setup, lane clocks and ring_clk | met | met, lane worst +176 ps at placement | `place-2` |
| setup and hold, both modes, SS and FF, routed | met | not run yet | |
| hold at SS, ideal clocks | met | met at placement | `place-2` |
| per-lane capture clock spread / insertion | 20 ps / 150 ps | not measured, no clock tree yet | |
| core_clk skew / insertion | 80 ps / 350 ps | not measured, no clock tree yet | |
| SLVT share | at most 28% of cells | 3.4% | `place-2` |
| outline | rectangle 1.25:1, long side west | die 133.632 x 167.040 um, 1.2500 | `place-2` |
| starting utilization | 50% | 50% at floorplan, 55.8% after placement | `place-2` |
| pins | west lanes and tap port, north ring, south clock, reset, scan | as specified | `place-2` |
| routing layers | M1 to M7 signals, M8 and M9 supplies, every third M7 track free | met at placement, no block M7 shape on a reserved track | `place-2` |
| static IR drop | 3% per rail with 2.0 mW per SRAM | not run yet | |
| throughput | at least 15.8 lag updates per cycle | 16.03, from two reads of `SWEEPS` over the ring, so within one sweep of the true 16.0 | bench `workload` |
| size | about 50,000 cells, at most 100,000 | 64,798 cells at synthesis (RESIDUALS = 8) | `synth-r8` |

The run names are those of `runs/runs.rst`. The figures come from commit
6c6610e of the RTL and the flow as committed with this README. Timing that
involves the macros rests on their typical-only Liberty model and is an
estimate. The block is flat, so flat timing across a hierarchy does not
apply.

## Building and testing

The tools are those of this machine: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus and KLayout, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which the project
needs for its sign-off checks.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of CI: lock, design and bench checks, the flow through placement, the floorplan check and its damaged-input run, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement under `build/reflection_profiler/` |
| `make check-floorplan` | holds the placed database to the floorplan targets |
| `signoff run signoff/reflection_profiler.toml --only lock,design,bench` | the testbench on the RTL |
| `tests/fourstate/run.sh` | four-state simulation: no control output unknown after reset |
| `tests/scan/run.sh NETLIST CHAINS` | scan shift through every chain of a stitched netlist |

`build/` may be a link to a cache folder. Each stage is redone when the
content of its inputs changes, not their dates.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the macro's own model |
| `tb/`, `tests/`, `model/` | testbench, own checks and generated cases, reference model |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/`, `Makefile` | one Tcl script per stage |
| `scripts/` | floorplan check and layout picture |
| `signoff/` | sign-off configuration, the specification's locked limits and open items |
| `doc/` | specification, interface, units, integration notes, design review |
| `runs/` | run table and records |

## Open items

No whole sign-off run has been made yet, so `signoff/pending` and
`tb/pending` are empty: every check that has run passes. What is open:

- Clock trees, routing, GDS, the hand-off views and a whole `signoff run`
  in both modes at SS, TT and FF.
- Scan chains are not stitched in the flow yet. `flow/scan_stitch.tcl` and
  `tests/scan/run.sh` work on a database stitched before port buffering; the
  stitcher still expects every SE pin on the `scan_en` net itself, which the
  placed database no longer has.
- Static IR drop: a flow estimate (not the sign-off check) read 2.8% on VDD
  and 2.9% on VSS, and 4.2% at a macro's lumped supply point, at 130 mW of
  pessimistic SS power.
- Coverage is not in CI yet. Three mutants survive (47 of 50 caught in
  `signoff run --only design,bench,mutants`). Reading the RTL, each changes
  nothing at the ports: idle reads of one macro, the snapshot shifting after
  its 32 cycles, and the core's handshake bits cleared one cycle earlier in a
  reset. This was reasoned, not proved.
- The testbench has no word gap at every phase of the canceller's 4-cycle
  update grid (review finding R12), and it sees FIFO occupancy only through
  `STATUS.overflow` (R4).
