#!/bin/sh
# The model check must fail on a Liberty view with one port's arcs removed (functional and shift views), on a
# shift view whose hold arcs are too short, on a mode the wrapper does not know, on a slack table beyond the
# limits, cut short, empty or with a line it cannot read, and on a missing table.
# LAYOUT names the layout command, as the Makefile gives it.
build=$1
work=$2
cases=tests/cases/model_check
check=$build/model_check
rm -rf "$work"
mkdir -p "$work/views"
status=0

expect_failure() {
    name=$1
    message=$2
    shift 2
    if python3 scripts/model_compare.py --reference flat --candidate model --optimistic 3 --pessimistic 50 \
        --unjudged rst_n trst_n --table "$work/$name.rst" "$@" > "$work/$name.log" 2>&1; then
        echo "model check test: $name passed"
        status=1
    elif ! grep -q "$message" "$work/$name.log"; then
        echo "model check test: $name failed for another reason:"
        tail -3 "$work/$name.log"
        status=1
    else
        echo "model check test: $name failed, as it must: $(grep -m1 "$message" "$work/$name.log")"
    fi
}

# Slack tables
python3 scripts/model_compare.py --reference flat --candidate model --optimistic 3 --pessimistic 50 \
    --table "$work/good.rst" --pair slow setup $cases/flat.txt $cases/model.txt > "$work/good.log" 2>&1 \
    || { echo "model check test: the good tables failed"; cat "$work/good.log"; status=1; }
expect_failure optimistic "more optimistic" --pair slow setup $cases/flat.txt $cases/model_optimistic.txt
expect_failure cut "cut short" --pair slow setup $cases/flat.txt $cases/model_cut.txt
expect_failure empty "holds no port" --pair slow setup $cases/flat.txt $cases/model_empty.txt
expect_failure unparsed "not understood" --pair slow setup $cases/flat.txt $cases/model_unparsed.txt
expect_failure missing "is missing" --pair slow setup $cases/flat.txt $work/no_such_table.txt

# Views with one pin's arcs removed, or with its hold arcs lowered by a number of ps
edit_view() {
    python3 - "$@" <<'PYTHON'
import re
import sys
source, target, pin, change = sys.argv[1:5]
text = open(source).read()
start = text.index(f'pin("{pin}")')
end = text.index('\n    pin(', start)
block = text[start:end]
if change == "remove":
    kept = []
    depth = 0
    skipping = False
    for line in block.splitlines(keepends=True):
        if not skipping and line.strip() == "timing() {":
            skipping = True
            depth = 0
        if skipping:
            depth += line.count("{") - line.count("}")
            if depth == 0:
                skipping = False
            continue
        kept.append(line)
    if "timing()" in "".join(kept) or len(kept) == len(block.splitlines()):
        sys.exit("no arcs removed")
    block = "".join(kept)
else:
    step = float(change)
    arcs = block.split("timing() {")
    changed = 0
    for index, arc in enumerate(arcs):
        if "timing_type : hold_rising;" in arc:
            arcs[index] = re.sub(r'values\(([^;]*)\);',
                                 lambda match: "values(" + re.sub(r"-?\d+(\.\d+)?",
                                     lambda number: f"{float(number.group(0)) - step:g}", match.group(1)) + ");", arc)
            changed += 1
    if not changed:
        sys.exit("no hold arcs changed")
    block = "timing() {".join(arcs)
open(target, "w").write(text[:start] + block + text[end:])
PYTHON
}

# Port slacks of an edited view: mode, corner, view file, table
model_session() {
    CHECK_SIDE=model CHECK_MODE=$1 CORNER=$2 CHECK_MODEL=$3 VIEWS=$work/views CHECK_SDC=constraints/model_top.sdc \
        CHECK_WRAPPER=$check/wrapper.v CHECK_LATENCY=$check/flat_$1_$2.txt CHECK_TABLE=$4 \
        $LAYOUT -log "${4%.txt}.log" scripts/model_check.tcl > /dev/null 2>&1
}

ln -sf "$(realpath "$build/views/mysid_gc.lef")" "$work/views/mysid_gc.lef"

# Functional view without the arcs of pg_tvalid
edit_view "$build/views/mysid_gc_slow.lib" "$work/views/mysid_gc_slow.lib" pg_tvalid remove \
    || { echo "model check test: the view without arcs could not be written"; exit 1; }
model_session func_1200 slow "$work/views/mysid_gc_slow.lib" "$work/model_no_arcs.txt" \
    || { echo "model check test: the session on the view without arcs failed"; tail -5 "$work/model_no_arcs.log"; status=1; }
expect_failure no_arcs "pg_tvalid is timed in one run only" --pair slow setup $check/flat_func_1200_slow.txt $work/model_no_arcs.txt

# Shift view without the arcs of scan_in[0]
edit_view "$build/views/mysid_gc_shift_slow.lib" "$work/views/mysid_gc_shift_slow.lib" "scan_in[0]" remove \
    || { echo "model check test: the shift view without arcs could not be written"; exit 1; }
model_session shift slow "$work/views/mysid_gc_shift_slow.lib" "$work/model_shift_no_arcs.txt" \
    || { echo "model check test: the session on the shift view without arcs failed"; tail -5 "$work/model_shift_no_arcs.log"; status=1; }
expect_failure shift_no_arcs "scan_in\[0\] is timed in one run only" --label-columns Mode Grade Corner \
    --pair "shift both slow" setup $check/flat_shift_slow.txt $work/model_shift_no_arcs.txt

# Shift view whose tdi hold arcs are 10 ps short
edit_view "$build/views/mysid_gc_shift_slow.lib" "$work/views/mysid_gc_shift_short.lib" tdi 10 \
    || { echo "model check test: the shift view with short hold arcs could not be written"; exit 1; }
model_session shift slow "$work/views/mysid_gc_shift_short.lib" "$work/model_shift_short.txt" \
    || { echo "model check test: the session on the shift view with short hold arcs failed"; tail -5 "$work/model_shift_short.log"; status=1; }
expect_failure shift_short "tdi is 1[0-9].[0-9] ps more optimistic" --label-columns Mode Grade Corner \
    --pair "shift both slow" hold $check/flat_shift_slow.txt $work/model_shift_short.txt

# A mode that the wrapper's constraints do not know stops the session
if CHECK_SIDE=model CHECK_MODE=capture CORNER=slow CHECK_MODEL=$build/views/mysid_gc_slow.lib VIEWS=$work/views \
    CHECK_SDC=constraints/model_top.sdc CHECK_WRAPPER=$check/wrapper.v CHECK_LATENCY=$check/flat_func_1200_slow.txt \
    CHECK_TABLE=$work/model_capture.txt $LAYOUT -log "$work/model_capture.log" scripts/model_check.tcl > /dev/null 2>&1; then
    echo "model check test: capture passed"
    status=1
elif ! grep -q "no mode capture" "$work/model_capture.log"; then
    echo "model check test: capture failed for another reason:"
    tail -3 "$work/model_capture.log"
    status=1
else
    echo "model check test: capture failed, as it must: $(grep -m1 "no mode capture" "$work/model_capture.log")"
fi

[ $status -eq 0 ] && echo "model check test: every bad input failed the check"
exit $status
