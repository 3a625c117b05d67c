#!/bin/sh
# The power breakdown must fail on a power table without a column, with a garbled row or with an instance that the
# netlist lacks, and on a missing table.
# Usage: power_parts_bad.sh INSTANCES_TSV FINAL_NETLIST
set -u
tsv=$1
netlist=$2
python=${PYTHON_EXE:-python3}
status=0

[ -s "$tsv" ] || { echo "power parts test: $tsv is needed to build the cases"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Cases
cut -f1,2,3,4,6 "$tsv" > "$work/column.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 3 { $4 = "0.0.1" } { print }' "$tsv" > "$work/garbled.tsv"
{ cat "$tsv"; printf 'ghost_buffer\tBUFx2_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\n'; } > "$work/unknown.tsv"

for item in "column:has no column leakage_w" "garbled:line 3 has a power that is not a number" \
            "unknown:lists ghost_buffer, which" "missing:missing.tsv is missing"; do
    name=${item%%:*}
    message=${item#*:}
    if "$python" scripts/power_parts.py --tsv "$work/$name.tsv" --netlist "$netlist" > "$work/$name.log" 2>&1; then
        echo "power parts test: the $name case passed, but must fail"
        status=1
    elif ! grep -q "$message" "$work/$name.log"; then
        echo "power parts test: the $name case failed for another reason"
        tail -3 "$work/$name.log"
        status=1
    else
        echo "power parts test: the $name case fails as it must ($(tail -1 "$work/$name.log"))"
    fi
done
exit $status
