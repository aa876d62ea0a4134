#!/usr/bin/env bash
# Helicon-GRF sign-off from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/logs
result_prefix=signoff
source scripts/results.sh

# Build the level to GDS
echo "signoff: flow to GDS started"
make final > build/logs/signoff-flow.log 2>&1
flow_status=$?
tail -20 build/logs/signoff-flow.log
record "flow to GDS" $flow_status
if [[ $flow_status -ne 0 ]]; then
  echo "signoff: $passed passed, $failed failed (${failures[*]}); nothing after the flow was run"
  exit 1
fi

# Run the sign-off command in full, judged by its verdict line. It records the run's figures in runs/signoff.csv,
# which the record check holds later runs to; without --record the release run R14 failed that check on the figures
# of the run before it.
echo "signoff: sign-off command started"
signoff run signoff/helicon_grf.toml -j 8 --record > build/logs/signoff-run.log 2>&1
signoff_status=$?
tail -40 build/logs/signoff-run.log
verdict=$(grep -E '^SIGNOFF ' build/logs/signoff-run.log | tail -1)
echo "signoff: verdict ${verdict:-none}"
[[ $signoff_status -eq 0 && $verdict =~ ^SIGNOFF\ PASS\  ]]
record "sign-off command (${verdict:-no verdict})" $?

# Run the project's own checks on the final database
for target in check-floorplan scan-sim scan-sim-broken reset-sim reset-sim-broken clock-tree-check clock-tree-check-final \
    clock-tree-check-broken views abstract-check abstract-check-broken liberty-check liberty-check-broken block-image \
    integration-figures; do
  echo "signoff: make $target started"
  FLOORPLAN_DB=build/flow/final/helicon_grf.odb make "$target" > "build/logs/signoff-$target.log" 2>&1
  status=$?
  tail -5 "build/logs/signoff-$target.log"
  record "$target" $status
done

# Remake the flow's tables from this run. They read copies of the stage databases, because the databases in
# build/flow have rules of the flow, and the tables that they write are inputs of those rules: make would run
# the stages again. The correlation and the guard bands go before the RC table, which rewrites the layer RC
# of every stage's session.
mkdir -p build/tables_flow
for stage in 3_place 4_cts 4_groute 5_route; do
  cp build/flow/$stage.odb build/tables_flow/
done
ln -sfn ../flow/tech build/tables_flow/tech
for target in gr-correlation guard-bands rc-table; do
  echo "signoff: make $target started"
  make "$target" TABLES_FLOW_BUILD=build/tables_flow TABLES_BUILD=build/flow/tables > "build/logs/signoff-$target.log" 2>&1
  status=$?
  tail -5 "build/logs/signoff-$target.log"
  record "$target" $status
done

echo "signoff: $passed passed, $failed failed${failures[*]:+ (${failures[*]})}"
[[ $failed -eq 0 ]]
