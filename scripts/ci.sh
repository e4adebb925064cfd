#!/bin/bash
# checks of every landing: bench and mutants at both levels, the cluster through global placement and held to
# its floorplan, and each level's constraints by signoff --early
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
logs=build/ci
rm -rf $logs
mkdir -p $logs
status=0

step() {
  local name=$1
  local begin=$SECONDS
  shift
  if "$@" >$logs/$name.log 2>&1; then
    echo "ok   $name ($((SECONDS - begin)) s)"
  else
    echo "FAIL $name (see $logs/$name.log)"
    tail -20 $logs/$name.log
    return 1
  fi
}

verdict() {
  # a run counts only if signoff printed its verdict and no check failed
  local log=$1
  grep -q "^SIGNOFF \(PARTIAL\|PASS\|OPEN\)" $log && ! grep -q "^FAIL " $log
}

signoff_step() {
  local name=$1
  local begin=$SECONDS
  shift
  if signoff run -j 4 "$@" >$logs/$name.log 2>&1 && verdict $logs/$name.log; then
    echo "ok   $name ($((SECONDS - begin)) s): $(tail -1 $logs/$name.log)"
  else
    echo "FAIL $name (see $logs/$name.log)"
    grep -E "^(FAIL|PASS|SIGNOFF)|note: survivor" $logs/$name.log | head -40
    return 1
  fi
}

# cluster through global placement, then its floorplan rules and constraints
cluster_layout() {
  local placed=$PWD/build/flow/plover_cluster/results/asap7/plover_cluster/base/3_3_place_legal.odb
  local result=0
  # eight threads here, since this placement is the path that sets CI's time; the count stays pinned
  step cluster_place make cluster-global-place CLUSTER_FLOW_ARGS=NUM_CORES=8 || return 1
  signoff_step cluster_early signoff/plover_cluster.toml --early $placed --out build/signoff/ci_cluster_early &
  local early=$!
  step cluster_check make cluster-check CLUSTER_PLACED=$placed || result=1
  step cluster_vt make cluster-vt vt-selftest || result=1
  wait $early || result=1
  return $result
}

# tile constraints on its synthesized netlist, which needs nothing from the cluster's layout
tile_netlist() {
  step tile_synth make tile-netlist || return 1
  signoff_step tile_early signoff/plover_tile.toml --early build/flow/plover_tile/results/asap7/plover_tile/base/1_2_yosys.v \
    --out build/signoff/ci_tile_early
}

# model self-test and generated cases up to date, before any bench reads the cases
step model python3 model/plover_model.py || status=1
step cases bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat tests/cases' || status=1

# the cluster's synthesis and placement are the longest chain and start first, and the other jobs, which have time
# to spare, run beside them at a lower priority
yield_cpu() {
  renice -n 10 -p $BASHPID >/dev/null
  "$@"
}

cluster_layout &
jobs_started=($!)
yield_cpu signoff_step tile_function signoff/plover_tile.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_tile &
jobs_started+=($!)
yield_cpu signoff_step cluster_function signoff/plover_cluster.toml --only lock,design,bench,mutants \
  --out build/signoff/ci_cluster &
jobs_started+=($!)
yield_cpu tile_netlist &
jobs_started+=($!)

# four-state reset check on the RTL, and the own checks against their bad cases
step xcheck make xcheck-rtl xcheck-selftest || status=1
step lef_check make tile-lef-selftest || status=1

for job in "${jobs_started[@]}"; do
  wait $job || status=1
done

echo "wall time $SECONDS s"
if [ $status -eq 0 ]; then
  echo "CI PASS"
else
  echo "CI FAIL"
fi
exit $status
