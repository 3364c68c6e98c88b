#!/bin/bash
# the skip-rate check on logs written here: it must pass on cases within
# 1.1 times the stated cost and fail on one above it, on a missing case, on
# an unparsed line and on a run that did not pass
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

write_log() {
  local measured=$1 count=$2
  : > "$work/log.txt"
  for case in $(seq 1 "$count"); do
    echo "RATE case $case: measured $measured stated 100" >> "$work/log.txt"
  done
  echo "BENCH PASS" >> "$work/log.txt"
}

failures=0
expect() {
  local want=$1 what=$2
  if python3 scripts/skip_rate.py --log "$work/log.txt" > "$work/out.txt" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" != "$want" ]; then
    echo "selftest: $what gave $got, expected $want"
    cat "$work/out.txt"
    failures=$((failures + 1))
  else
    echo "selftest: $what: $got as expected"
  fi
}

write_log 110 51
expect pass "every case at 1.1"

write_log 111 51
expect fail "every case at 1.11"

write_log 100 50
expect fail "a missing case"

write_log 100 51
sed -i '3s/.*/RATE case 3: measured many stated 100/' "$work/log.txt"
expect fail "an unparsed line"

write_log 100 51
sed -i 's/^BENCH PASS$/BENCH FAIL 1 failures/' "$work/log.txt"
expect fail "a failed run"

test $failures -eq 0
