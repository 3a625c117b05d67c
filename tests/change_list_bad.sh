#!/bin/sh
# The change list check must pass a release with one cell swapped and one removed when both are listed, and fail
# on a wrong master_before, a wrong master_after and a change left off the list, naming the line or the cell.
# Usage: change_list_bad.sh DEF
set -u
def=$1
python=${PYTHON_EXE:-python3}
status=0

[ -s "$def" ] || { echo "change list test: $def is needed to build the cases"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# A release of the base: the first BUFx2 becomes its LVT flavour, the first hold buffer is taken out
swapped=$(awk '/^    - / && $3 == "BUFx2_ASAP7_75t_R" && $2 !~ /^hold/ { print $2; exit }' "$def")
removed=$(awk '/^    - hold[0-9]+ BUFx/ { print $2 " " $3; exit }' "$def")
set -- $removed
removed=$1
removed_master=$2
[ -n "$swapped" ] && [ -n "$removed" ] || { echo "change list test: no BUFx2 or hold buffer in $def"; exit 1; }
awk -v swapped="$swapped" -v removed="$removed" '
    /^COMPONENTS / { $2 = $2 - 1; print $0; next }
    /^    - / && $2 == removed { next }
    /^    - / && $2 == swapped { sub(/BUFx2_ASAP7_75t_R/, "BUFx2_ASAP7_75t_L") }
    { print }' "$def" > "$work/release.def"

write_list() {
    {
        echo "# class instance master_before master_after setup_before setup_after hold_before hold_after"
        echo "logic_flavour $swapped $1 $2 50.0 48.0 20.0 21.0"
        [ "$3" = "-" ] || echo "hold_removed $removed $3 - 30.0 - 25.0 -"
    } > "$work/list.txt"
}

check_case() {
    name=$1
    message=$2
    if "$python" scripts/change_list.py --base-def "$def" --def "$work/release.def" --list "$work/list.txt" \
        > "$work/$name.log" 2>&1; then
        echo "change list test: the $name case passed, but must fail"
        status=1
    elif ! grep -qF "$message" "$work/$name.log"; then
        echo "change list test: the $name case failed for another reason"
        cat "$work/$name.log"
        status=1
    else
        echo "change list test: the $name case fails as it must ($(grep -F "$message" "$work/$name.log"))"
    fi
}

# The true list
write_list BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L "$removed_master"
if ! "$python" scripts/change_list.py --base-def "$def" --def "$work/release.def" --list "$work/list.txt" \
    > "$work/true.log" 2>&1; then
    echo "change list test: the true list fails, so the cases show nothing"
    cat "$work/true.log"
    exit 1
fi

# The removed buffer's master_before given as the delay cell
write_list BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_R
check_case before "list.txt:3: $removed master_before HB2xp67_ASAP7_75t_R, the base DEF has $removed_master"

# The swapped cell's master_after given as SLVT
write_list BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL "$removed_master"
check_case after "list.txt:2: $swapped master_after BUFx2_ASAP7_75t_SL, the release DEF has BUFx2_ASAP7_75t_L"

# The removal left off
write_list BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L -
check_case unlisted "$removed: removed ($removed_master) but not on the list"
exit $status
