#!/bin/sh
# The view comparison must fail on an abstract with one coordinate changed, a DEF with one pin moved, a DEF without
# pins, another outline, a lost row and a missing abstract, and name the line where each starts to differ.
# Usage: unchanged_views_bad.sh LEF DEF
set -u
lef=$1
def=$2
python=${PYTHON_EXE:-python3}
status=0

for file in "$lef" "$def"; do
    [ -s "$file" ] || { echo "unchanged views test: $file is needed to build the cases"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Each case must fail with its own message and leave every other item the same.
check_case() {
    name=$1
    message=$2
    shift 2
    if "$python" scripts/unchanged_views.py "$@" > "$work/$name.log" 2>&1; then
        echo "unchanged views test: the $name case passed, but must fail"
        status=1
    elif ! grep -qF "$message" "$work/$name.log"; then
        echo "unchanged views test: the $name case failed for another reason"
        cat "$work/$name.log"
        status=1
    elif [ "$(grep -cv ': same (' "$work/$name.log")" -ne 1 ]; then
        echo "unchanged views test: the $name case failed on more than its own item"
        cat "$work/$name.log"
        status=1
    else
        echo "unchanged views test: the $name case fails as it must ($(grep -v ': same (' "$work/$name.log"))"
    fi
}

# The inputs against themselves
if ! "$python" scripts/unchanged_views.py --base-lef "$lef" --lef "$lef" --base-def "$def" --def "$def" \
    > "$work/same.log" 2>&1; then
    echo "unchanged views test: the inputs differ from themselves, so the cases show nothing"
    cat "$work/same.log"
    exit 1
fi

# First signal pin shape of the abstract, 48 nm longer at the top
line=$(awk '/^  PIN / && $2 != "VDD" && $2 != "VSS" { pin = 1 } pin && $1 == "RECT" { print NR; exit }' "$lef")
awk -v line="$line" 'NR == line { sub(/[-0-9.]+ ;$/, ($5 + 0.048) " ;") } { print }' "$lef" > "$work/coordinate.lef"
check_case coordinate "abstract: differs from line $line of" --base-lef "$lef" --lef "$work/coordinate.lef" \
    --base-def "$def" --def "$def"

# First pin of the DEF, 144 units to the right
line=$(awk '/^PINS / { pins = 1 } pins && /\+ (FIXED|PLACED) \(/ { print NR; exit }' "$def")
awk -v line="$line" 'NR == line { sub(/\( [-0-9]+ /, "( " ($4 + 144) " ") } { print }' "$def" > "$work/moved.def"
check_case moved "pins: differs from line $line of" --base-lef "$lef" --lef "$lef" --base-def "$def" \
    --def "$work/moved.def"
rm -f "$work/moved.def"

# No PINS section
sed '/^PINS /,/^END PINS/d' "$def" > "$work/nopins.def"
check_case nopins "pins: missing, $work/nopins.def has no PINS section" --base-lef "$lef" --lef "$lef" --base-def "$def" \
    --def "$work/nopins.def"
rm -f "$work/nopins.def"

# Die one row taller
line=$(grep -n -m1 '^DIEAREA ' "$def" | cut -d: -f1)
awk '/^DIEAREA / { $(NF - 2) = $(NF - 2) + 270 } { print }' "$def" > "$work/outline.def"
check_case outline "outline: differs from line $line of" --base-lef "$lef" --lef "$lef" --base-def "$def" \
    --def "$work/outline.def"
rm -f "$work/outline.def"

# Last row gone
line=$(grep -n '^ROW ' "$def" | tail -1 | cut -d: -f1)
sed "${line}d" "$def" > "$work/row.def"
check_case row "rows: differs from line $line of" --base-lef "$lef" --lef "$lef" --base-def "$def" --def "$work/row.def"
rm -f "$work/row.def"

# No abstract
check_case nolef "abstract: missing, $work/none.lef is missing" --base-lef "$lef" --lef "$work/none.lef" \
    --base-def "$def" --def "$def"
exit $status
