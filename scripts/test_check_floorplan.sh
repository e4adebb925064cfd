#!/bin/bash
set -u
cd "$(dirname "$0")/.."

database=${1:-build/flow/plover_cluster/results/asap7/plover_cluster/base/3_place.odb}
settings=flow/plover_cluster/config.mk
work=build/check_floorplan
mkdir -p $work
status=0

check() {
  CHECK_LEVEL=cluster CHECK_DB=$1 CHECK_SETTINGS="$2" openroad -exit -no_init -no_splash scripts/check_floorplan.tcl >$3 2>&1
}

expect_failure() {
  local name=$1 rule=$2 log=$work/$1.log
  if check "$3" "$4" $log; then
    echo "FAIL $name: the check passed"
    status=1
  elif ! grep -q "^FAIL $rule:" $log; then
    echo "FAIL $name: no '$rule' violation in $log"
    status=1
  else
    echo "ok   $name: $(grep -c '^FAIL' $log) violation(s), first: $(grep -m1 "^FAIL $rule:" $log)"
  fi
}

if [ ! -f "$database" ]; then
  echo "FAIL no placed database at $database"
  exit 1
fi

if check $database $settings $work/placed.log; then
  echo "ok   placed: $(tail -1 $work/placed.log)"
else
  echo "FAIL placed: see $work/placed.log"
  status=1
fi

expect_failure top_layer_m7 layers $database "$settings tests/cases/cluster_top_layer_m7.mk"

for case in pin_north:pins cell_in_keepout:keepout; do
  name=${case%%:*}
  rule=${case##*:}
  cat >$work/$name.tcl <<TCL
read_db $database
source tests/cases/cluster_$name.tcl
write_db $work/$name.odb
TCL
  openroad -exit -no_init -no_splash $work/$name.tcl >$work/$name.make.log 2>&1 || { echo "FAIL $name: case not applied"; status=1; continue; }
  expect_failure $name $rule $work/$name.odb $settings
done

exit $status
