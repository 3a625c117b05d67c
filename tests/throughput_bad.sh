#!/bin/sh
# The depth runs must fail on a depth that is not a whole number: tests/throughput_bad.sh WORK
set -u
work=$1
rm -rf "$work"
mkdir -p "$work"

if THROUGHPUT_OUT="$work" tb/throughput.sh x > "$work/run.log" 2>&1; then
  echo "FAIL: the depth runs passed with WINDOW_DEPTH x"
  exit 1
fi
if ! grep -Eq "^x +- +not a window depth$" "$work/page_cycles.txt"; then
  echo "FAIL: the depth runs failed without naming the bad depth"
  cat "$work/page_cycles.txt"
  exit 1
fi
echo "ok: the depth runs fail on WINDOW_DEPTH x"
