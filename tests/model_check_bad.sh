#!/bin/sh
# The model check must fail on a Liberty view with one port's arcs removed, on a slack table beyond the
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
        --table "$work/$name.rst" "$@" > "$work/$name.log" 2>&1; then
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

# Liberty view with the arcs of pg_tvalid removed
python3 - "$build/views/mysid_gc_slow.lib" "$work/views/mysid_gc_slow.lib" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("pg_tvalid")')
end = text.index('\n    pin(', start)
block = text[start:end]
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
open(sys.argv[2], "w").write(text[:start] + "".join(kept) + text[end:])
PYTHON
[ $? -eq 0 ] || { echo "model check test: the view without arcs could not be written"; exit 1; }
ln -sf "$(realpath "$build/views/mysid_gc.lef")" "$work/views/mysid_gc.lef"
CHECK_SIDE=model CORNER=slow VIEWS=$work/views CHECK_SDC=constraints/model_top.sdc CHECK_WRAPPER=$check/wrapper.v \
    CHECK_LATENCY=$check/flat_func_1200_slow.txt CHECK_TABLE=$work/model_no_arcs.txt \
    $LAYOUT -log "$work/model_no_arcs.log" scripts/model_check.tcl > /dev/null 2>&1 \
    || { echo "model check test: the session on the view without arcs failed"; tail -5 "$work/model_no_arcs.log"; status=1; }
expect_failure no_arcs "pg_tvalid is timed in one run only" --pair slow setup $check/flat_func_1200_slow.txt $work/model_no_arcs.txt

[ $status -eq 0 ] && echo "model check test: every bad input failed the check"
exit $status
