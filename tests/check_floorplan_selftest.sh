#!/usr/bin/env bash
set -u

odb=${1:?usage: tests/check_floorplan_selftest.sh PLACED_ODB [--config FILE] [--before-stitch]}
shift
config=flow/config.mk
before_stitch=""
while [ $# -gt 0 ]; do
  case $1 in
    --config) config=$2; shift 2 ;;
    --before-stitch) before_stitch=--before-stitch; shift ;;
    *) echo "unknown argument $1"; exit 2 ;;
  esac
done

openroad_python="openroad -python -exit -no_splash -no_init"
check=scripts/check_floorplan.py
floorplan=$(dirname "$odb")/2_floorplan.odb
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in "$odb" "$floorplan" "$config" "$check"; do
  if [ ! -f "$file" ]; then
    echo "FAILED missing $file"
    exit 1
  fi
done

say() {
  echo "$*" | tee -a "$work/summary"
}

run_check() {
  local name=$1
  shift
  $openroad_python $check --floorplan "$floorplan" "$@" > "$work/$name.log" 2>&1
}

# damage a copy, then the check must fail on every listed item
damage_and_check() {
  local case=$1 items=$2 text=$3
  local copy=$work/$case.odb
  # The case's settings include the real file rather than copy it, since a
  # copy would look for its includes in the scratch folder.
  echo "include $(realpath "$config")" > "$work/$case.mk"
  case $case in
    *.mk) cat "tests/cases/$case" >> "$work/$case.mk"; cp "$odb" "$copy" ;;
    *) $openroad_python "tests/cases/$case" "$odb" "$copy" > "$work/$case.damage.log" 2>&1 ;;
  esac
  if [ ! -f "$copy" ]; then
    echo "FAILED $case wrote no damaged copy: $(tail -1 "$work/$case.damage.log")"
    return
  fi
  run_check "$case" --config "$work/$case.mk" $before_stitch "$copy"
  local status=$?
  if [ "$case" != chains_unstitched.py ]; then
    rm -f "$copy"
  fi
  if [ $status -eq 0 ]; then
    echo "FAILED $case passes the check"
    return
  fi
  for item in $items; do
    if ! grep -q "^FAIL $item " "$work/$case.log"; then
      echo "FAILED $case does not fail $item: $(grep -c '^FAIL' "$work/$case.log") other failures"
      return
    fi
  done
  if [ -n "$text" ] && ! grep -q "^FAIL .*$text" "$work/$case.log"; then
    echo "FAILED $case does not report '$text'"
    return
  fi
  echo "ok $case fails $items"
}

# the good database must pass every item but those that signoff/pending lists
run_check good --config "$config" $before_stitch "$odb"
unlisted=""
for item in $(awk '$1 == "FAIL" {print $2}' "$work/good.log" | sort -u); do
  grep -q "^floorplan_$item " signoff/pending || unlisted="$unlisted $item"
done
if grep -q '^PASS' "$work/good.log" && [ -z "$unlisted" ]; then
  say "ok good database passes$(grep -q '^FAIL' "$work/good.log" && echo ', but for items listed in signoff/pending')"
else
  say "FAILED good database does not pass:${unlisted}"
  grep -v '^PASS' "$work/good.log" | tee -a "$work/summary"
fi

cases="core_taller.py|utilization aspect|
macro_missing.py|macro_count|
macro_r90.py|macro_orientation|
fifo_lowered.py|north_row|
macro_off_row.py|bank_row|
macro_flipped.py|macro_pairs|
cell_in_halo.py|halo|
cell_in_band.py|bus_band|
south_band_crowded.py|region_density|south_band y
banks_removed.py|region_density|no bank macros to find
axi_pin_west.py|pin_sides|
pin_on_m3.py|pin_layers|
bus_pin_off_band.py|bus_pins|
routing_above_m7.mk|routing_layers|
wire_above_m7.py|routing_layers|
straps_removed.py|supply_straps|
flop_not_scan.py|scan_flops|
scan_en_tied.py|scan_enable|"
if [ -z "$before_stitch" ]; then
  cases+="
chain_broken.py|chains|
chain_ends_on_sync.py|chains|ends on synchronizer
chains_unstitched.py|chains|unstitched"
fi

while IFS='|' read -r case items text; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  damage_and_check "$case" "$items" "$text" > "$work/$case.result" &
done <<< "$cases"
wait
while IFS='|' read -r case items text; do
  tee -a "$work/summary" < "$work/$case.result"
done <<< "$cases"

# the stage argument lets an unstitched database through, and only with it
if [ -z "$before_stitch" ]; then
  run_check unstitched_allowed --config "$config" --before-stitch "$work/chains_unstitched.py.odb"
  if grep -q '^PASS chains not stitched at this stage' "$work/unstitched_allowed.log"; then
    say "ok chains_unstitched.py passes chains with --before-stitch"
  else
    say "FAILED chains_unstitched.py with --before-stitch: $(grep chains "$work/unstitched_allowed.log")"
  fi
else
  run_check unstitched_refused --config "$config" "$odb"
  if grep -q '^FAIL chains unstitched' "$work/unstitched_refused.log"; then
    say "ok good database fails chains without --before-stitch"
  else
    say "FAILED good database without --before-stitch: $(grep chains "$work/unstitched_refused.log")"
  fi
  say "not run: chain_broken.py, chain_ends_on_sync.py and chains_unstitched.py, since the database is not stitched"
fi

! grep -q '^FAILED' "$work/summary"
