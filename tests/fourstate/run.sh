#!/bin/bash
# usage: tests/fourstate/run.sh [--rtl DIR | --netlist FILE] [--work DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=rtl
netlist=
work=
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR | --netlist FILE] [--work DIR]"; exit 2 ;;
  esac
done
if [ -n "$netlist" ]; then
  design=$netlist
  work=${work:-build/fourstate/netlist}
else
  design=$rtl
  work=${work:-build/fourstate/rtl}
fi
time_limit=${FOURSTATE_TIME_LIMIT:-3600}

fail() {
  echo "fourstate FAIL ($design): $*"
  exit 1
}

for tool in iverilog vvp yosys; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$work"
start=$(date +%s)

if [ -n "$netlist" ]; then
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  models=$FLOW_HOME/platforms/asap7/verilog/stdcell
  for file in "$netlist" rtl/fakeregfile_64x64.sv "$models"/empty.v; do
    [ -f "$file" ] || fail "$file not found"
  done

  # The kit ships RVT models only. LVT and SLVT cells behave the same, so
  # copies with the _L and _SL names are made for the run.
  : > "$work/cells.v"
  for flavor in R L SL; do
    for file in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$models"/empty.v; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file" >> "$work/cells.v" || fail "cannot copy $file"
    done
  done
  sources=("$netlist" "$work/cells.v" rtl/fakeregfile_64x64.sv)
else
  for file in "$rtl"/reflection_profiler.sv "$rtl"/clock_gate.sv "$rtl"/fakeregfile_64x64.sv; do
    [ -f "$file" ] || fail "$file not found"
  done

  # Icarus does not parse all of the RTL's SystemVerilog, so the design is
  # elaborated by the synthesis front end and written back as Verilog
  # processes. Its if statements become multiplexers, which pass an unknown
  # select on as the gates would. The clock gate and the macro model are
  # simulated from their own sources.
  read_options="--top reflection_profiler --keep-hierarchy --ignore-assertions"
  read_options+=" --blackboxed-module clock_gate --blackboxed-module fakeregfile_64x64"
  TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$work/elaborate.log" -p "
    read_slang $read_options $(ls "$rtl"/*.sv | tr '\n' ' ');
    hierarchy -check -top reflection_profiler;
    proc;
    memory;
    opt_clean;
    write_verilog -noattr $work/elaborated.v" > /dev/null 2>&1 \
    || { tail -5 "$work/elaborate.log"; fail "elaboration failed, see $work/elaborate.log"; }
  sources=("$work/elaborated.v" "$rtl"/clock_gate.sv "$rtl"/fakeregfile_64x64.sv)
fi

iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb tests/fourstate/fourstate_tb.sv "${sources[@]}" > "$work/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$work/compile.log" | head -20; fail "compile failed, see $work/compile.log"; }
set +e
timeout "$time_limit" vvp -n "$work/fourstate.vvp" > "$work/sim.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"

grep -E "^(UNKNOWN|checked|tap_valid high|STATUS)" "$work/sim.log" || true
if grep -qx "RESULT PASS" "$work/sim.log"; then
  echo "fourstate PASS ($design): no unknown on tap_valid, tap_data, ring_out or scan_out after reset (${seconds} s)"
  exit 0
fi
grep -q "^RESULT FAIL" "$work/sim.log" || fail "no result in $work/sim.log"
fail "$(grep "^RESULT FAIL" "$work/sim.log" | sed 's/^RESULT FAIL //') (${seconds} s)"
