#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
logs=${SIGNOFF_LOGS:-$build/signoff_all}
threads=${SIGNOFF_THREADS:-4}
# the tile's levels check looks for the cluster's run in its default folder
cluster_out=$(realpath -m -s ${SIGNOFF_CLUSTER_OUT:-$build/signoff/plover_cluster})
tile_out=$(realpath -m -s ${SIGNOFF_TILE_OUT:-$build/signoff/plover_tile})
cluster_final=${CLUSTER_FINAL:-$PWD/$build/flow/plover_cluster/results/asap7/plover_cluster/eco6}
tile_final=${TILE_FINAL:-$PWD/$build/flow/plover_tile/results/asap7/plover_tile/eco_clock}
dry_run=0
[ "${1:-}" = --dry-run ] && dry_run=1

make_final=(make --no-print-directory CLUSTER_FINAL=$cluster_final TILE_FINAL=$tile_final)
names=()
verdicts=()
seconds=()
failed=0

# a step runs its command into $logs/NAME.log and passes on exit status 0
step() {
  local name=$1
  shift
  local started=$(date +%s)
  local verdict
  if [ $dry_run -eq 1 ]; then
    echo "$name: $*"
    return 0
  fi
  echo "$name: $*" > $logs/$name.log
  if "$@" >> $logs/$name.log 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  names+=($name)
  verdicts+=($verdict)
  seconds+=($(( $(date +%s) - started )))
  echo "$verdict $name ($(( $(date +%s) - started )) s)"
  [ $verdict = PASS ]
}

# a sign-off run passes only on SIGNOFF PASS, since OPEN exits 0 but leaves the design unsigned
signoff_step() {
  local name=$1
  local out=$2
  shift 2
  local started=$(date +%s)
  local verdict
  if [ $dry_run -eq 1 ]; then
    echo "$name: signoff run $* -j $threads --out $out"
    return 0
  fi
  signoff run "$@" -j $threads --out $out > $logs/$name.log 2>&1
  verdict=$(tail -1 $logs/$name.log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p')
  [ -n "$verdict" ] || verdict="NONE"
  [ $verdict = PASS ] || failed=1
  names+=($name)
  verdicts+=($verdict)
  seconds+=($(( $(date +%s) - started )))
  echo "$verdict $name ($(( $(date +%s) - started )) s)"
}

not_run() {
  for name in "$@"; do
    names+=($name)
    verdicts+=("NOT-RUN")
    seconds+=(0)
  done
  failed=1
}

if [ $dry_run -eq 0 ]; then
  mkdir -p $logs
  rm -f $logs/*.log
fi
echo "cluster final: $cluster_final"
echo "tile final: $tile_final"
echo "sign-off threads: $threads"

# both levels to gds in order, stopping at a failed stage since every later one reads it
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
esac
tile_stages+=(tile-views tile-bumps)
built=1
for stage in "${cluster_stages[@]}" "${tile_stages[@]}"; do
  if [ $built -eq 0 ]; then
    not_run $stage
  elif ! step $stage "${make_final[@]}" $stage; then
    built=0
  fi
done

# sign-off of each level, the cluster first since the tile's levels check reads its run
checks=(flat-timing cluster-scan-shift tile-scan-shift xcheck-netlist cluster-vt tile-vt cluster-check tile-check
  cluster-bist tile-bist)
if [ $built -eq 0 ]; then
  not_run signoff-cluster signoff-tile "${checks[@]}"
else
  signoff_step signoff-cluster $cluster_out signoff/plover_cluster.toml -D variant=$(basename $cluster_final)
  signoff_step signoff-tile $tile_out signoff/plover_tile.toml -D variant=$(basename $tile_final)

  # own checks, each on the final databases and the sign-off runs above
  step flat-timing "${make_final[@]}" flat-timing FLAT_CLUSTER_OUT=$cluster_out FLAT_TILE_OUT=$tile_out
  step cluster-scan-shift "${make_final[@]}" cluster-scan-shift
  step tile-scan-shift "${make_final[@]}" tile-scan-shift
  step xcheck-netlist "${make_final[@]}" xcheck-netlist "XCHECK_NETLIST=$tile_final/6_final.v $cluster_final/6_final.v"
  step cluster-vt "${make_final[@]}" cluster-vt
  step tile-vt "${make_final[@]}" tile-vt
  step cluster-check "${make_final[@]}" cluster-check
  step tile-check "${make_final[@]}" tile-check
  step cluster-bist env BIST_CLUSTER_NETLIST=$cluster_out/layout/final.v "${make_final[@]}" cluster-bist
  step tile-bist env BIST_CLUSTER_NETLIST=$cluster_out/layout/final.v BIST_TILE_NETLIST=$tile_out/layout/final.v \
    "${make_final[@]}" tile-bist
fi
[ $dry_run -eq 1 ] && exit 0

# summary
echo
printf '%-20s %-8s %8s  %s\n' step verdict seconds log
for index in "${!names[@]}"; do
  log=$logs/${names[$index]}.log
  [ -f $log ] || log=-
  printf '%-20s %-8s %8s  %s\n' ${names[$index]} ${verdicts[$index]} ${seconds[$index]} $log
done
if [ $failed -eq 0 ]; then
  echo "make signoff: PASS"
else
  echo "make signoff: FAIL ($(printf '%s\n' "${verdicts[@]}" | grep -vcx PASS) of ${#names[@]} steps not passed)"
fi
exit $failed
