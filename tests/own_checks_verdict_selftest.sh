#!/bin/bash
# make own-checks-verdict on status lists written here: it must pass when
# every check passed or is pending, and fail on an unlisted miss or a
# missing status
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
checks=$(make --no-print-directory -s own-checks-list)
printf 'enable_count  listed miss\n' > "$work/pending"

verdict() {
  make --no-print-directory own-checks-verdict OWN_LOGS="$work" PENDING="$work/pending" > "$work/out.txt" 2>&1
}

failures=0
expect() {
  local want=$1 what=$2
  if verdict; then got=pass; else got=fail; fi
  if [ "$got" != "$want" ]; then
    echo "selftest: $what gave $got, expected $want"
    cat "$work/out.txt"
    failures=$((failures + 1))
  else
    echo "selftest: $what: $got as expected"
  fi
}

for check in $checks; do echo "$check 0"; done > "$work/status.txt"
expect pass "every check passing"

sed -i 's/^enable-count 0$/enable-count 1/' "$work/status.txt"
expect pass "a pending miss"

sed -i 's/^fourstate 0$/fourstate 1/' "$work/status.txt"
expect fail "an unlisted miss"

sed -i 's/^fourstate 1$/fourstate 0/; /^scan-shift /d' "$work/status.txt"
expect fail "a missing status"

rm "$work/status.txt"
expect fail "no status list"

test $failures -eq 0
