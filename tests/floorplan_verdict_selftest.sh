#!/bin/bash
# make floorplan-verdict on reports written here: a failed item passes only
# when it is pending, and a report without items or a crash fails
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
printf 'floorplan_utilization  listed miss\n' > "$work/pending"

failures=0
expect() {
  local want=$1 status=$2 what=$3
  if make --no-print-directory floorplan-verdict FLOORPLAN_REPORT="$work/report.txt" PENDING="$work/pending" \
       FLOORPLAN_STATUS="$status" > "$work/out.txt" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" != "$want" ]; then
    echo "selftest: $what gave $got, expected $want"
    cat "$work/out.txt"
    failures=$((failures + 1))
  else
    echo "selftest: $what: $got as expected"
  fi
}

printf 'PASS aspect 1.201\nPASS halo 0\n' > "$work/report.txt"
expect pass 0 "every item passing"

printf 'FAIL utilization 53.8%%\nPASS aspect 1.201\n' > "$work/report.txt"
expect pass 1 "a pending item failing"

printf 'PASS utilization 52.0%%\nFAIL halo 3 cells\n' > "$work/report.txt"
expect fail 1 "an unlisted item failing"

printf 'Traceback (most recent call last)\n' > "$work/report.txt"
expect fail 1 "a crash"

printf 'PASS aspect 1.201\n' > "$work/report.txt"
expect fail 1 "a failed exit with no FAIL line"

test $failures -eq 0
