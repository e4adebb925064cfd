#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
build=${BUILD:-build}
signoff=${BIST_SIGNOFF:-$build/signoff}
cluster_netlist=${BIST_CLUSTER_NETLIST:-$signoff/plover_cluster/layout/final.v}
tile_netlist=${BIST_TILE_NETLIST:-$signoff/plover_tile/layout/final.v}
work=${BIST_WORK:-$build/bist/$level}
cells=$build/bist/cells
jobs=${BIST_JOBS:-3}
run_seconds=${BIST_TIMEOUT:-3600}
kit=$flow_home/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL bist $level: $*"
  exit 1
}

# each run is a name and its plusargs, where fail_banks and fail_spine give the srams that must fail as hex masks
case $level in
  cluster)
    netlists=($cluster_netlist)
    models=(tb/models/fakeram_256x128.v)
    defines=()
    runs=(
      "clean|"
      "stuck_sram_2|+sram_stuck=g_sram[2]. +sram_stuck_bit=5 +fail_banks=4"
    )
    ;;
  tile)
    netlists=($tile_netlist $cluster_netlist)
    models=(tb/models/fakeram_256x128.v tb/models/fakeram7_2048x39.v)
    defines=(-DBIST_TILE)
    runs=(
      "clean|"
      "stuck_cluster_2_sram_1|+sram_stuck=u_cluster_2.*g_sram[1]. +sram_stuck_bit=77 +fail_banks=200"
      "stuck_weight_sram_1|+sram_stuck=u_weight_sram_1. +sram_stuck_bit=100 +fail_spine=2"
      "stuck_neighbor_sram|+sram_stuck=u_neighbor_sram. +sram_stuck_bit=30 +fail_spine=4"
    )
    ;;
  selftest)
    netlists=($cluster_netlist)
    models=(tb/models/fakeram_256x128.v)
    defines=()
    runs=("stuck_unexpected|+sram_stuck=g_sram[3]. +sram_stuck_bit=0")
    ;;
  *)
    echo "usage: $0 cluster|tile|selftest"
    exit 2
    ;;
esac
for tool in iverilog vvp timeout md5sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for netlist in "${netlists[@]}"; do
  [ -s $netlist ] || fail "no netlist $netlist"
  echo "netlist: $netlist $(md5sum < $netlist | cut -c1-12) $(date -r $netlist '+%F %T')"
done
started=$(date +%s)
mkdir -p $work $cells

# the kit ships RVT models only; the renamed copies give each flop 20 ps from clock to output, since with the
# clock tree at zero delay a flop deeper in the tree would otherwise take its neighbour's new value
kit_models=$(ls $kit/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
[ -n "$kit_models" ] && [ -f $kit/empty.v ] || fail "no cell models in $kit"
for flavor in L SL; do
  sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
    -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' $kit_models $kit/empty.v > $cells/asap7_$flavor.v.$$
  grep -q 'buf #0.02 (QN' $cells/asap7_$flavor.v.$$ || fail "no flop output found to delay in $kit"
  mv $cells/asap7_$flavor.v.$$ $cells/asap7_$flavor.v
done

# compile
iverilog -g2012 "${defines[@]}" -s bist_tb -o $work/bist.vvp tb/plover_tb_pkg.sv tests/bist_tb.sv "${netlists[@]}" \
  "${models[@]}" -l $cells/asap7_L.v -l $cells/asap7_SL.v > $work/compile.log 2>&1 || \
  { grep -v 'sorry:' $work/compile.log | head -5; fail "bench not compiled, see $work/compile.log"; }

# runs, a few at a time
pids=()
for run in "${runs[@]}"; do
  name=${run%%|*}
  read -r -a plusargs <<< "${run#*|}"
  echo "run $name: ${plusargs[*]:-no fault}"
  timeout $run_seconds vvp -n $work/bist.vvp "${plusargs[@]}" > $work/$name.log 2>&1 &
  pids+=($!)
  while [ $(jobs -rp | wc -l) -ge $jobs ]; do
    wait -n
  done
done
statuses=()
for pid in "${pids[@]}"; do
  wait $pid
  statuses+=($?)
done
echo "wall time: $(( $(date +%s) - started )) s"

# a run passes on a clean end that prints BIST PASS, whatever it was told to expect
failed=0
for index in "${!runs[@]}"; do
  name=${runs[$index]%%|*}
  log=$work/$name.log
  grep -E '^BIST (cluster|weight|neighbor|ring: (BIST_FAIL|STATUS)|ERROR|FAIL|PASS|:)' $log | sed "s/^/$name: /"
  if [ ${statuses[$index]} -eq 124 ]; then
    echo "$name: timed out after $run_seconds s"
    failed=1
  elif [ ${statuses[$index]} -ne 0 ] || ! grep -qx 'BIST PASS' $log || grep -q '^BIST ERROR' $log; then
    failed=1
  fi
done
if [ $level = selftest ]; then
  log=$work/stuck_unexpected.log
  [ $failed -eq 1 ] || fail "the bench passed with SRAM 3 stuck and no failure expected"
  grep -q '^BIST cluster bank SRAM 3: FAIL, unexpected$' $log && [ $(grep -c 'unexpected' $log) -eq 1 ] || \
    fail "the bench did not fail on SRAM 3 alone, see $log"
  echo "ok   bist selftest: $(grep -m1 '^BIST ERROR' $log | sed 's/ at [0-9.]* ns//')"
  exit 0
fi
[ $failed -eq 0 ] || fail "see the logs in $work"
echo "ok   bist $level: ${#runs[@]} runs"
