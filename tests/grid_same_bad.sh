#!/bin/sh
# The grid check must fail on a moved strap and on a DEF without special nets, and pass on the start itself.
start=$1
work=$2
mkdir -p "$work"
status=0

awk '/^SPECIALNETS/ { inside = 1 } inside && !done && / NEW M6 / { sub(/ NEW M6 /, " NEW M5 "); done = 1 } { print }' \
    "$start" > "$work/moved.def"
if python3 scripts/grid_same.py "$start" "$work/moved.def" > "$work/moved.log" 2>&1; then
    echo "grid test: a strap moved to another layer passed"
    status=1
fi
awk '/^SPECIALNETS/ { skip = 1 } !skip { print } /^END SPECIALNETS/ { skip = 0 }' "$start" > "$work/no_grid.def"
if python3 scripts/grid_same.py "$start" "$work/no_grid.def" > "$work/no_grid.log" 2>&1; then
    echo "grid test: a DEF without special nets passed"
    status=1
fi
python3 scripts/grid_same.py "$start" "$start" > "$work/same.log" 2>&1 || { echo "grid test: the start failed against itself"; status=1; }
[ $status -eq 0 ] && echo "grid test: a moved strap and a missing grid fail, the start passes"
exit $status
