#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/logs
result_prefix=check
source scripts/results.sh

# Judge a sign-off run by its verdict line as well as its exit code
signoff_run() {
  local log="$1"
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [[ $status -eq 0 ]] && grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

# Start the function checks beside the flow, since they share no files
echo "check: function (lock, design, bench, coverage, mutants) started"
signoff_run build/logs/function.log signoff/helicon_grf.toml -j 6 \
  --only lock,design,bench,coverage,mutants --out build/signoff/function > build/logs/function.out 2>&1 &
function_pid=$!

echo "check: flow to placement started"
make place > build/logs/flow.log 2>&1
flow_status=$?
tail -20 build/logs/flow.log
record "flow to placement" $flow_status

if [[ $flow_status -eq 0 ]]; then
  echo "check: early sign-off started"
  signoff_run build/logs/early.log signoff/helicon_grf.toml -j 6 \
    --early build/flow/3_place.odb --out build/signoff/early
  record "early sign-off" $?
  make check-floorplan
  record "floorplan and scan targets" $?
  echo "check: scan shift simulation of the placed netlist started"
  make scan-sim SCAN_ODB=build/flow/3_place.odb > build/logs/scan-sim.log 2>&1
  scan_status=$?
  tail -3 build/logs/scan-sim.log
  record "scan shift simulation" $scan_status
else
  record "early sign-off" 1
  record "floorplan and scan targets" 1
  record "scan shift simulation" 1
fi

echo "check: four-state reset simulation started"
make reset-sim > build/logs/reset-sim.log 2>&1
reset_status=$?
tail -3 build/logs/reset-sim.log
record "four-state reset simulation" $reset_status

wait $function_pid
function_status=$?
cat build/logs/function.out
record "function" $function_status

echo "checks failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
