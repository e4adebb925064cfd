#!/bin/bash
# Both levels rebuilt to gds, both sign-off runs and every own check, with a table of verdicts at the end.
# Steps that read the same databases run in order; groups that share no output run side by side:
#   1. cluster flow to its views and landings
#   2. the tile flow, and beside it the cluster's sign-off run, the cluster's own checks and its stage reports
#   3. the tile's sign-off run (after the cluster's, since its levels check reads that run), and beside it the tile's
#      stage reports, scan shift, the netlist four-state check, the SLVT share, the floorplan and abstract checks and
#      the manual's layout tables
#   4. flat timing and the tile's BIST, which read both sign-off runs' layouts
# Each step leaves NAME.log and NAME.result (verdict and seconds) in the log folder; a step without a result is NOT-RUN.
# SIGNOFF_THREADS is the number of cores that the command may use. The flow steps keep their own fixed thread counts
# (6 for the cluster, 8 for the tile), and each sign-off run gets the cores left by what runs beside it.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
logs=${SIGNOFF_LOGS:-$build/signoff_all}
cores=${SIGNOFF_THREADS:-15}
tile_flow_threads=8
cluster_threads=$(( cores - tile_flow_threads - 1 ))
tile_threads=$(( cores - 5 ))
[ $cluster_threads -ge 1 ] && [ $tile_threads -ge 1 ] || { echo "SIGNOFF_THREADS=$cores leaves no core for a sign-off run"; exit 1; }
# the tile's levels check looks for the cluster's run in its default folder
cluster_out=$(realpath -m -s ${SIGNOFF_CLUSTER_OUT:-$build/signoff/plover_cluster})
tile_out=$(realpath -m -s ${SIGNOFF_TILE_OUT:-$build/signoff/plover_tile})
cluster_final=${CLUSTER_FINAL:-$PWD/$build/flow/plover_cluster/results/asap7/plover_cluster/eco6}
tile_final=${TILE_FINAL:-$PWD/$build/flow/plover_tile/results/asap7/plover_tile/eco_cuts}
dry_run=0
[ "${1:-}" = --dry-run ] && dry_run=1

make_final=(make --no-print-directory CLUSTER_FINAL=$cluster_final TILE_FINAL=$tile_final)

# record a verdict for the summary
result() {
  echo "$2 $3" > $logs/$1.result
  echo "$2 $1 ($3 s)"
}

# a step runs its command into $logs/NAME.log and passes on exit status 0
step() {
  local name=$1
  shift
  if [ $dry_run -eq 1 ]; then
    echo "$name: $*"
    return 0
  fi
  local started=$(date +%s)
  local verdict=FAIL
  echo "$name: $*" > $logs/$name.log
  "$@" >> $logs/$name.log 2>&1 && verdict=PASS
  result $name $verdict $(( $(date +%s) - started ))
  [ $verdict = PASS ]
}

# a sign-off run passes only on SIGNOFF PASS, since OPEN exits 0 but leaves the design unsigned
signoff_step() {
  local name=$1
  local out=$2
  local threads=$3
  shift 3
  if [ $dry_run -eq 1 ]; then
    echo "$name: signoff run $* -j $threads --out $out"
    return 0
  fi
  local started=$(date +%s)
  signoff run "$@" -j $threads --out $out > $logs/$name.log 2>&1
  local verdict=$(tail -1 $logs/$name.log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p')
  [ -n "$verdict" ] || verdict=NONE
  result $name $verdict $(( $(date +%s) - started ))
  [ $verdict = PASS ]
}

# steps in order, stopping at the first that fails since every later one reads it
chain() {
  local stage
  for stage in "$@"; do
    step $stage "${make_final[@]}" $stage || return 1
  done
}

if [ $dry_run -eq 0 ]; then
  mkdir -p $logs
  rm -f $logs/*.log $logs/*.result
fi
echo "cluster final: $cluster_final"
echo "tile final: $tile_final"
echo "cores: $cores, cluster sign-off run: $cluster_threads, tile sign-off run: $tile_threads"

cluster_stages=(cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-finish)
case $(basename $cluster_final) in
  eco) cluster_stages+=(cluster-eco) ;;
  eco2) cluster_stages+=(cluster-eco cluster-eco2) ;;
  eco3) cluster_stages+=(cluster-eco cluster-eco2 cluster-eco3) ;;
  eco4) cluster_stages+=(cluster-eco cluster-eco2 cluster-eco3 cluster-eco4) ;;
  eco5) cluster_stages+=(cluster-eco cluster-eco2 cluster-eco3 cluster-eco5) ;;
  eco6) cluster_stages+=(cluster-eco cluster-eco2 cluster-eco3 cluster-eco6) ;;
esac
cluster_stages+=(cluster-views cluster-landings)
tile_stages=(tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-finish)
case $(basename $tile_final) in
  eco) tile_stages+=(tile-eco) ;;
  eco_clock) tile_stages+=(tile-eco tile-eco-clock) ;;
  eco_cuts) tile_stages+=(tile-eco tile-eco-clock tile-eco-cuts) ;;
esac
tile_stages+=(tile-views tile-bumps)
cluster_checks=(cluster-scan-shift cluster-vt cluster-check cluster-bist cluster-reports)
tile_checks=(tile-reports tile-scan-shift xcheck-netlist tile-vt tile-check tile-lef-check integration-tables-check)
every_step=("${cluster_stages[@]}" "${tile_stages[@]}" signoff-cluster "${cluster_checks[@]}" signoff-tile \
  "${tile_checks[@]}" flat-timing tile-bist)

cluster_group() {
  signoff_step signoff-cluster $cluster_out $cluster_threads signoff/plover_cluster.toml \
    -D variant=$(basename $cluster_final)
  step cluster-scan-shift "${make_final[@]}" cluster-scan-shift
  step cluster-vt "${make_final[@]}" cluster-vt
  step cluster-check "${make_final[@]}" cluster-check
  # the sign-off run writes the netlist that the bench reads
  [ -f $cluster_out/layout/final.v ] || [ $dry_run -eq 1 ] || return 1
  step cluster-bist env BIST_CLUSTER_NETLIST=$cluster_out/layout/final.v "${make_final[@]}" cluster-bist
  step cluster-reports "${make_final[@]}" cluster-reports
}

# the stage reports' four modes one thread each, beside the scan shift's one
tile_checks_group() {
  local shift_pid=
  if [ $dry_run -eq 1 ]; then
    step tile-scan-shift "${make_final[@]}" tile-scan-shift
  else
    step tile-scan-shift "${make_final[@]}" tile-scan-shift > $logs/tile_scan_shift.out 2>&1 &
    shift_pid=$!
  fi
  step tile-reports "${make_final[@]}" tile-reports TILE_REPORT_THREADS=1
  step xcheck-netlist "${make_final[@]}" xcheck-netlist "XCHECK_NETLIST=$tile_final/6_final.v $cluster_final/6_final.v"
  step tile-vt "${make_final[@]}" tile-vt
  step tile-check "${make_final[@]}" tile-check
  step tile-lef-check "${make_final[@]}" tile-lef-check tile-lef-selftest
  step integration-tables-check "${make_final[@]}" integration-tables-check integration-tables-selftest
  if [ -n "$shift_pid" ]; then
    wait $shift_pid
    cat $logs/tile_scan_shift.out
  fi
}

if chain "${cluster_stages[@]}"; then
  if [ $dry_run -eq 1 ]; then
    cluster_group
    chain "${tile_stages[@]}"
    tile_checks_group
    signoff_step signoff-tile $tile_out $tile_threads signoff/plover_tile.toml -D variant=$(basename $tile_final)
    step flat-timing "${make_final[@]}" flat-timing FLAT_CLUSTER_OUT=$cluster_out FLAT_TILE_OUT=$tile_out
    step tile-bist env BIST_CLUSTER_NETLIST=$cluster_out/layout/final.v BIST_TILE_NETLIST=$tile_out/layout/final.v \
      BIST_JOBS=4 "${make_final[@]}" tile-bist
    exit 0
  fi
  cluster_group > $logs/cluster_group.out 2>&1 &
  cluster_pid=$!
  chain "${tile_stages[@]}"
  tile_built=$?
  wait $cluster_pid
  cat $logs/cluster_group.out
  if [ $tile_built -eq 0 ]; then
    tile_checks_group > $logs/tile_checks.out 2>&1 &
    checks_pid=$!
    if signoff_step signoff-tile $tile_out $tile_threads signoff/plover_tile.toml -D variant=$(basename $tile_final) ||
      [ -f $tile_out/layout/final.v ]; then
      step flat-timing "${make_final[@]}" flat-timing FLAT_CLUSTER_OUT=$cluster_out FLAT_TILE_OUT=$tile_out \
        > $logs/flat.out 2>&1 &
      flat_pid=$!
      step tile-bist env BIST_CLUSTER_NETLIST=$cluster_out/layout/final.v BIST_TILE_NETLIST=$tile_out/layout/final.v \
        BIST_JOBS=4 "${make_final[@]}" tile-bist
      wait $flat_pid
      cat $logs/flat.out
    fi
    wait $checks_pid
    cat $logs/tile_checks.out
  fi
fi
[ $dry_run -eq 1 ] && exit 0

# summary, in the order of every_step; a step with no result did not run and fails the whole
echo
failed=0
not_passed=0
printf '%-26s %-8s %8s  %s\n' step verdict seconds log
for name in "${every_step[@]}"; do
  verdict=NOT-RUN
  seconds=0
  [ -f $logs/$name.result ] && read verdict seconds < $logs/$name.result
  log=$logs/$name.log
  [ -f $log ] || log=-
  printf '%-26s %-8s %8s  %s\n' $name $verdict $seconds $log
  if [ "$verdict" != PASS ]; then
    failed=1
    not_passed=$((not_passed + 1))
  fi
done
if [ $failed -eq 0 ]; then
  echo "make signoff: PASS"
else
  echo "make signoff: FAIL ($not_passed of ${#every_step[@]} steps not passed)"
fi
exit $failed
