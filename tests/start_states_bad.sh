#!/bin/sh
# The start state runs must fail on a missing netlist and on one that does not build:
# tests/start_states_bad.sh WORK NETLIST COMMAND...
set -u
work=$1
netlist=$2
shift 2
rm -rf "$work"
mkdir -p "$work"
status=0

# No netlist
if "$@" --netlist "$work/absent.v" --design design.json --work "$work/absent" > "$work/absent.log" 2>&1; then
  echo "FAIL: the runs passed without a netlist"
  status=1
elif ! grep -q "absent.v is missing" "$work/absent.log"; then
  echo "FAIL: the runs failed without naming the missing netlist"
  tail -5 "$work/absent.log"
  status=1
else
  echo "ok: the runs fail without a netlist"
fi

# A netlist cut off in its first module, for the registers run alone
head -c 20000 "$netlist" > "$work/cut.v"
if "$@" --runs registers --netlist "$work/cut.v" --design design.json --work "$work/cut" > "$work/cut.log" 2>&1; then
  echo "FAIL: the runs passed on a netlist that does not build"
  status=1
elif [ "$(grep -c "no bench verdict" "$work/cut/summary.txt")" -ne "$(grep -c " s  " "$work/cut/summary.txt")" ]; then
  echo "FAIL: a run on a netlist that does not build has a verdict"
  cat "$work/cut/summary.txt"
  status=1
else
  echo "ok: the runs fail on a netlist that does not build"
fi

exit $status
