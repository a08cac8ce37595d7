#!/bin/bash
# usage: tests/resets/run.sh [--work DIR] [--design FILE] [--rtl DIR] [--seeds N] [--build-only] [-- PLUSARGS]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/resets
design=design.json
rtl=rtl
seeds=3
build_only=0
extra=()
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --build-only) build_only=1; shift ;;
    --) shift; extra=("$@"); break ;;
    *) echo "usage: $0 [--work DIR] [--design FILE] [--rtl DIR] [--seeds N] [--build-only] [-- PLUSARGS]"; exit 2 ;;
  esac
done

fail() {
  echo "resets FAIL: $*"
  exit 1
}

for tool in verilator make c++ python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
start=$(date +%s)

# the sources and their order come from design.json
[ -f "$design" ] || fail "$design not found"
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
rtl = sys.argv[2]
for name in design["files"]:
    print(name.replace("rtl/", rtl + "/", 1) if name.startswith("rtl/") else name)
for name in design["bench"]["files"]:
    print(name)
' "$design" "$rtl")
[ ${#sources[@]} -gt 0 ] || fail "no sources in $design"
includes=()
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file not found"
  folder=$(dirname "$file")
  [[ " ${includes[*]} " == *" -I$folder "* ]] || includes+=("-I$folder")
done

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
  --prefix Vbench --top-module reflection_profiler_tb -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 "${includes[@]}" -I. "${sources[@]}" \
  --build -j 4 > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "build failed, see $work/build.log"; }
[ -x "$work/obj/bench" ] || fail "no bench binary in $work/obj"
if [ $build_only -eq 1 ]; then
  echo "resets: bench built in $work/obj"
  exit 0
fi

# Every offset of the sweeps, then the random start states from random flops
# for a few seeds.
runs=("+test=reset_sweep +full=1")
for seed in $(seq 1 "$seeds"); do
  runs+=("+test=reset_random +seed=$seed +verilator+rand+reset+2")
done
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/ +verilator+rand+reset+2//; s/+//g; s/=/-/g; s/ /_/g')
  log="$work/$name.log"
  run_start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  "$work/obj/bench" +verilator+seed+1 $run "${extra[@]}" +period_ns=0.941176 > "$log" 2>&1
  code=$?
  set -e
  seconds=$(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" "$run_start" "$(date +%s.%N)")
  last=$(grep -v -e '^SIGNOFF' -e '^- ' -e '^$' "$log" | tail -n 1)
  if grep -q "BENCH FAIL" "$log"; then
    echo "FAIL $run ($seconds s): $(grep -B1 'BENCH FAIL' "$log" | head -n 1)"
    status=1
  elif [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "FAIL $run ($seconds s): exit $code, no BENCH PASS, see $log"
    status=1
  else
    echo "PASS $run ($seconds s)"
  fi
done
seconds=$(( $(date +%s) - start ))
[ $status -eq 0 ] || fail "see the logs in $work (${seconds} s)"
echo "resets PASS: full sweeps and ${seeds} random start states (${seconds} s)"
