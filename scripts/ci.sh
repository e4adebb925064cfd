#!/bin/bash
# checks of every landing: bench and mutants at both levels, the cluster placed and held to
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
  shift
  if "$@" >$logs/$name.log 2>&1; then
    echo "ok   $name"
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
  shift
  if signoff run -j 4 "$@" >$logs/$name.log 2>&1 && verdict $logs/$name.log; then
    echo "ok   $name: $(tail -1 $logs/$name.log)"
  else
    echo "FAIL $name (see $logs/$name.log)"
    grep -E "^(FAIL|PASS|SIGNOFF)|note: survivor" $logs/$name.log | head -40
    return 1
  fi
}

# model self-test and generated cases up to date
step model python3 model/plover_model.py || status=1
step cases bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat tests/cases' || status=1

# four-state reset check on the RTL, and the own checks against their bad cases
step xcheck make xcheck-rtl xcheck-selftest || status=1

# function at both levels, beside the cluster's placement
signoff_step tile_function signoff/plover_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile &
tile_function=$!
signoff_step cluster_function signoff/plover_cluster.toml --only lock,design,bench,mutants --out build/signoff/ci_cluster &
cluster_function=$!

# cluster through global placement, then its floorplan rules and constraints
placed=build/flow/plover_cluster/results/asap7/plover_cluster/base/3_place.odb
if step cluster_place make cluster-place; then
  signoff_step cluster_early signoff/plover_cluster.toml --early $placed --out build/signoff/ci_cluster_early &
  cluster_early=$!
  step cluster_check make cluster-check || status=1
  step cluster_vt make cluster-vt vt-selftest || status=1
  wait $cluster_early || status=1
else
  status=1
fi

# tile constraints on its synthesized netlist
if step tile_synth make tile-netlist; then
  signoff_step tile_early signoff/plover_tile.toml --early build/flow/plover_tile/results/asap7/plover_tile/base/1_2_yosys.v \
    --out build/signoff/ci_tile_early || status=1
else
  status=1
fi

wait $tile_function || status=1
wait $cluster_function || status=1

if [ $status -eq 0 ]; then
  echo "CI PASS"
else
  echo "CI FAIL"
fi
exit $status
