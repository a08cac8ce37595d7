#!/bin/bash
# usage: tests/scan/run.sh [NETLIST [CHAIN_FILE [WORK_DIR]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-build/reflection_profiler/6_final.v}
chains=${2:-build/reflection_profiler/scan_chains.txt}
work=${3:-build/scan_sim}
time_limit=${SCAN_TIME_LIMIT:-3600}

fail() {
  echo "scan shift FAIL: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$netlist" "$chains" rtl/fakeregfile_64x64.sv "$models"/empty.v; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work"

# cell models
# The kit ships RVT models only. LVT and SLVT cells behave the same, so
# copies with the _L and _SL names are made for the run.
: > "$work/cells.v"
for flavor in R L SL; do
  for file in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$models"/empty.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file" >> "$work/cells.v" || fail "cannot copy $file"
  done
done

# chain lengths and parities
awk '
  $1 == "chain" {
    if (NF != 8 || $3 != "clock" || $5 != "length" || $7 != "parity" || $6 !~ /^[0-9]+$/ || $6 == 0 || ($8 != "odd" && $8 != "even")) {
      print "bad line " NR ": " $0 > "/dev/stderr"
      failed = 1
      exit 1
    }
    if ($2 in length_of) {
      print "chain " $2 " listed twice" > "/dev/stderr"
      failed = 1
      exit 1
    }
    length_of[$2] = $6
    parity_of[$2] = ($8 == "odd")
    flops[$2] = 0
    next
  }
  $1 == "flop" { flops[$2]++; next }
  /^#/ { next }
  { print "bad line " NR ": " $0 > "/dev/stderr"; failed = 1; exit 1 }
  END {
    if (failed)
      exit 1
    print "task automatic load_chains;"
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in length_of) || flops[chain] != length_of[chain]) {
        print "chain " chain " missing or its flop list does not match its length" > "/dev/stderr"
        exit 1
      }
      print "  chain_length[" chain "] = " length_of[chain] ";"
      print "  chain_parity[" chain "] = " parity_of[chain] ";"
    }
    print "endtask"
  }
' "$chains" > "$work/chains.svh" || fail "cannot read $chains"

# even and odd parity must follow the chain length, because every SDFH
# stage inverts
awk '$1 == "chain" && ($6 % 2 == 1) != ($8 == "odd") { print "chain " $2 ": parity " $8 " with length " $6; bad = 1 } END { exit bad }' "$chains" \
  || fail "recorded parity does not match an inverting stage per flop"

start=$(date +%s)
iverilog -g2012 -o "$work/scan.vvp" -s scan_tb -I "$work" \
  tests/scan/scan_tb.sv "$netlist" "$work/cells.v" rtl/fakeregfile_64x64.sv > "$work/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$work/compile.log" | head -20; fail "compile failed, see $work/compile.log"; }
set +e
timeout "$time_limit" vvp -n "$work/scan.vvp" > "$work/sim.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"

grep -E "^chain [0-9]+ (PASS|FAIL)" "$work/sim.log" || true
passed=$(grep -cE "^chain [0-9]+ PASS" "$work/sim.log" || true)
grep -qx "RESULT PASS" "$work/sim.log" && [ "$passed" -eq 16 ] \
  || fail "$((16 - passed)) of 16 chains failed ($netlist, ${seconds} s)"
echo "scan shift PASS: 16 chains of $netlist shift with their recorded length and parity (${seconds} s)"
