#!/bin/sh
# The portability check must fail on each kind of hit, and when it cannot run
set -u
cases=tools/tests/cases
work=${1:-build/tests/portability}
mkdir -p "$work"
status=0

# Each hit fails with exit 1 and names its kind.
expect_hit() {
    python3 tools/portability.py check "$1" > "$work/out.txt" 2>&1
    code=$?
    if [ $code -ne 1 ] || ! grep -q "$2" "$work/out.txt"; then
        echo "portability check gave exit $code on $1, expected 1 and: $2"
        cat "$work/out.txt"
        status=1
    else
        echo "fails as it must on $1: $2"
    fi
}
expect_hit $cases/extraction_rules_call.tcl "own command set_extraction_rules_file"
expect_hit $cases/route_summary.mk "own message GRT-9010"
expect_hit $cases/quoted_message.rst "own text of DRT-9910"
expect_hit $cases/tool_name.rst "names laypnr"

# A script in OpenROAD's commands passes.
if ! python3 tools/portability.py check $cases/extraction_plain.tcl > "$work/out.txt" 2>&1; then
    echo "portability check failed on the plain script $cases/extraction_plain.tcl"
    cat "$work/out.txt"
    status=1
else
    echo "passes as it must on $cases/extraction_plain.tcl"
fi

# A check without its interpreters or its id list cannot run, which is a failure (exit 2).
expect_cannot_run() {
    code=$?
    if [ $code -ne 2 ] || ! grep -q "cannot run" "$work/out.txt"; then
        echo "portability check gave exit $code $1, expected 2"
        cat "$work/out.txt"
        status=1
    else
        echo "fails as it must $1"
    fi
}
env PATH=/usr/bin:/bin python3 tools/portability.py check $cases/extraction_plain.tcl > "$work/out.txt" 2>&1
expect_cannot_run "without the layout tool on PATH"
python3 tools/portability.py check --messages /dev/null $cases/extraction_plain.tcl > "$work/out.txt" 2>&1
expect_cannot_run "with an empty list of message ids"

exit $status
