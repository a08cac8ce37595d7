#!/bin/bash
# usage: tests/resets/broken.sh [--work DIR] [--design FILE]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/resets_broken
design=design.json
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    *) echo "usage: $0 [--work DIR] [--design FILE]"; exit 2 ;;
  esac
done

# +broken=N inverts the expected outcome of check N alone, so each run must
# fail with that check's own message. A run's further plusargs follow the
# test name after commas.
checks=(
  "1 reset_sweep soft reset kept the offer"
  "2 reset_sweep expected the removal of group 0 16 cycles later"
  "3 reset_sweep the lanes lost their alignment"
  "4 reset_random reads [0-9a-f]* after a (soft reset|resync)"
  "5 reset_sweep passing packet:"
  "6 reset_sweep resync dropped the offer"
  "7 reset_sweep started without a new start gap"
  "8 reset_random stopped across rst_n"
  "9 reset_sweep with the core alone in reset came back as"
  "10 reset_random first removal in core cycle"
  "11 reset_random a start word written during the reset was read"
  "12 reset_sweep while the ring alone is in reset"
  "13 reset_random in the first ring cycle after the ring reset came back"
  "14 reset_sweep GROUP\[1\] reads"
  "15 reset_sweep GROUP\[2\]"
  "16 reset_sweep into a (lane word|ring request)"
  "17 ring second request status"
  "18 ring idle nibbles behind a register read request came back"
  "19 cases,picker=coefficient COEF0\[0\] write in core cycle"
  "20 cases,picker=hold hold written in core cycle"
  "21 resets after a soft reset in traffic: started cleared"
  "22 cases,picker=removal GROUP\[0\] placed while its removal was offered"
  "23 resets resync with the removal of group 1 offered"
  "24 cases,picker=soft soft reset with the update taken in cycle"
  "25 reset_min rst_n [0-9.]* ns before the edge that takes update"
  "26 reset_min tap_valid is high while the core is in reset"
  "27 reset_min tap_valid is 0 at a rising core edge"
  "28 cases,picker=removal GROUP\[1\] placed while its removal was queued"
  "29 backpressure GROUP\[3\] placed while its removal was queued"
  "30 exact dwell held by a removal: [0-9]* tap events before offer"
  "31 backpressure update [0-9a-f]* after held removals is at no echo"
  "32 cases,picker=dwell CONTROL.dwell written from 4 to 5 40 cycles after an update"
  "33 cases,picker=overlap overlapping groups with all four shares"
  "34 cases,picker=overlap overlapping groups without group 0's share"
  "35 cases,picker=read STATUS read against an acceptance"
  "36 cases,picker=read read of 01[01] in the (acceptance cycle|cycle after the acceptance)"
  "37 cases,picker=swap profile read of lag [0-9]* [0-9]* cycles after a pick reads"
)

tests/resets/run.sh --work "$work" --design "$design" --build-only || exit 1
status=0
for entry in "${checks[@]}"; do
  read -r check test expected <<< "$entry"
  log="$work/broken_$check.log"
  set +e
  # shellcheck disable=SC2086
  "$work/obj/bench" +verilator+seed+1 +test=${test//,/ +} +broken=$check +period_ns=0.941176 > "$log" 2>&1
  set -e
  message=$(grep -B1 "^BENCH FAIL" "$log" | head -n 1 || true)
  if grep -q "^BENCH FAIL" "$log" && echo "$message" | grep -Eq "$expected"; then
    echo "caught $check ($test):$message"
  else
    echo "MISSED $check ($test): expected a failure matching '$expected', got '${message:-$(tail -n 1 "$log")}'"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "resets broken PASS: every check failed on its inverted expectation"
else
  echo "resets broken FAIL: some checks did not fail"
fi
exit $status
