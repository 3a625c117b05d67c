#!/bin/sh
# The netlist equivalence must pass a copy of a netlist and fail on a copy in which one NAND2 is a NOR2.
# Usage: equiv_netlists_bad.sh TOP NETLIST WORK
set -e
top=$1
netlist=$2
work=$3
check=${EQUIVALENCE_NETLISTS:-sh tools/equiv_netlists.sh}
mkdir -p "$work"

# Same pins, other function
instance=$(grep -m1 -oE '^ NAND2x1_ASAP7_75t_(L|R|SL) _[0-9]+_ ' "$netlist" | awk '{print $2}')
if [ -z "$instance" ]; then
    echo "netlist equivalence test: no NAND2 found in $netlist"
    exit 1
fi
cp "$netlist" "$work/same.v"
sed -E "s/^ NAND2x1_ASAP7_75t_(L|R|SL) $instance \(/ NOR2x1_ASAP7_75t_\1 $instance (/" "$netlist" > "$work/changed.v"
if ! grep -qE "^ NOR2x1_ASAP7_75t_(L|R|SL) $instance \(" "$work/changed.v"; then
    echo "netlist equivalence test: $instance was not changed"
    exit 1
fi

if ! $check "$top" "$netlist" "$work/same.v" "$work/same" > "$work/same.log" 2>&1; then
    echo "netlist equivalence test: the unchanged copy failed, so the bad case shows nothing"
    tail -3 "$work/same.log"
    exit 1
fi
if $check "$top" "$netlist" "$work/changed.v" "$work/changed" > "$work/changed.log" 2>&1; then
    echo "netlist equivalence test: the check passed $instance as a NOR2"
    exit 1
fi
if ! grep -q "$instance" "$work/changed.log"; then
    echo "netlist equivalence test: the check failed, but without naming $instance"
    tail -3 "$work/changed.log"
    exit 1
fi
echo "netlist equivalence test: the unchanged copy passes and $instance as a NOR2 fails, as it must"
