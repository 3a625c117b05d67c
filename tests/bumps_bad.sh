#!/bin/sh
# The feed points must not be written for a grid whose west pads cover three straps of their rail (the M9
# pattern one pitch east, without the pair at the west edge), nor for one with a strap missing under an inner pad,
# and must be written for the grid as built.
# Usage: bumps_bad.sh PDN_DEF WORK
set -e
grid=$1
work=$2
status=0
rm -rf "$work"
mkdir -p "$work"

# The first strap pair and one inner VSS strap, by their x in database units
first_vdd=$(grep -o "M9 [0-9]* + SHAPE STRIPE ( [0-9]* " "$grid" | awk '{print $7}' | sort -n | head -1)
first_vss=$(grep -o "M9 [0-9]* + SHAPE STRIPE ( [0-9]* " "$grid" | awk '{print $7}' | sort -n | uniq | sed -n 2p)
[ -n "$first_vdd" ] && [ -n "$first_vss" ] || { echo "bumps test: no M9 straps in $grid"; exit 1; }
inner_vss=$((first_vss + 100000))
sed -e "/M9 [0-9]* + SHAPE STRIPE ( $first_vdd /d" -e "/M9 [0-9]* + SHAPE STRIPE ( $first_vss /d" "$grid" \
  > "$work/west.def"
sed -e "/M9 [0-9]* + SHAPE STRIPE ( $inner_vss /d" "$grid" > "$work/inner.def"

for case in west inner; do
    mkdir -p "$work/$case"
    if python3 scripts/bumps.py "$work/$case.def" "$work/$case" > "$work/$case.log" 2>&1; then
        echo "bumps test: feed points written for the $case case"; status=1
    elif grep -q "pads do not cover 4 straps" "$work/$case.log"; then
        echo "bumps test: $case case stops: $(grep -c "covers" "$work/$case.log") pads short"
    else
        echo "bumps test: $case case stops for another reason"; cat "$work/$case.log"; status=1
    fi
done

mkdir -p "$work/built"
python3 scripts/bumps.py "$grid" "$work/built" > "$work/built.log" 2>&1 \
  || { echo "bumps test: the grid as built stops"; cat "$work/built.log"; status=1; }
exit $status
