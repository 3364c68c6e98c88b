#!/usr/bin/env bash
set -u

odb=${1:?usage: tests/ci_checks_selftest.sh GLOBAL_PLACEMENT_ODB}
sdc=constraints/func.sdc
check=flow/ci_checks.tcl
parallel=${PARALLEL:-4}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in "$odb" "$sdc" "$check"; do
  if [ ! -f "$file" ]; then
    echo "FAILED missing $file"
    exit 1
  fi
done
odb=$(realpath "$odb")
sdc=$(realpath "$sdc")

say() {
  echo "$*" | tee -a "$work/summary"
}

# Each run has its own flow tree for its log, and two threads, so that
# several can run side by side.
run_check() {
  local name=$1 database=$2 constraints=$3
  make --no-print-directory ci-checks CI_ODB="$database" CI_SDC="$constraints" \
    FLOW_WORK="$work/$name.flow" FLOW_CORES=2 > "$work/$name.log" 2>&1
}

# damage a copy, then the check must fail on every listed item
damage_and_check() {
  local case=$1 items=$2
  local database=$odb constraints=$sdc
  case $case in
    *.sdc)
      constraints=$work/$case.sdc
      cat "$sdc" "tests/cases/$case" > "$constraints"
      ;;
    *)
      database=$work/$case.odb
      openroad -python -exit -no_splash -no_init "tests/cases/$case" "$odb" "$database" > "$work/$case.damage.log" 2>&1
      if [ ! -f "$database" ]; then
        echo "FAILED $case wrote no damaged copy: $(tail -1 "$work/$case.damage.log")"
        return
      fi
      ;;
  esac
  run_check "$case" "$database" "$constraints"
  local status=$?
  rm -rf "$work/$case.odb" "$work/$case.flow"
  if [ $status -eq 0 ]; then
    echo "FAILED $case passes the check"
    return
  fi
  for item in $items; do
    if ! grep -q "^FAIL $item " "$work/$case.log"; then
      echo "FAILED $case does not fail $item: $(grep '^FAIL' "$work/$case.log" | head -3 | tr '\n' ' ')"
      return
    fi
  done
  echo "ok $case fails $items"
}

# the good database must pass every item
run_check good "$odb" "$sdc"
status=$?
if [ $status -eq 0 ] && grep -q '^PASS unconstrained ' "$work/good.log" && ! grep -q '^FAIL' "$work/good.log"; then
  say "ok good database passes"
else
  say "FAILED good database does not pass:"
  grep '^FAIL' "$work/good.log" | tee -a "$work/summary"
  tail -3 "$work/good.log" | tee -a "$work/summary"
fi

cases="macro_outside_core.py|macro_inside
macro_off_track.py|macro_grid
macro_overlap.py|macro_overlap
macro_r90.py|macro_orientation
macro_placed.py|macro_fixed
supply_rule_dropped.py|supply_pins
supply_pin_swapped.py|supply_pins
rail_floating.py|grid_vdd grid_vss
constraint_unmatched.sdc|sdc_matches
flop_unclocked.py|unconstrained"

while IFS='|' read -r case items; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  damage_and_check "$case" "$items" > "$work/$case.result" &
done <<< "$cases"
wait
while IFS='|' read -r case items; do
  tee -a "$work/summary" < "$work/$case.result"
done <<< "$cases"

! grep -q '^FAILED' "$work/summary"
