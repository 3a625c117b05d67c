#!/bin/sh
# The landing flow's checks must fail on constraints that match nothing, on an output without a delay and on
# registers without a clock other than the spare flops.
# LAYOUT names the layout command, as the Makefile gives it.
build=$1
work=$2
mkdir -p "$work"
status=0

BUILD=$build CHECK_SDC=tests/cases/func_unmatched.sdc $LAYOUT -log "$work/unmatched.log" \
    flow/checks.tcl > /dev/null 2>&1
if python3 scripts/sdc_warnings.py "$work/unmatched.log" > /dev/null 2>&1; then
    echo "bad-constraints test: a constraint on a missing port passed"
    status=1
elif ! grep -q "port 'no_such_port' not found" "$work/unmatched.log"; then
    echo "bad-constraints test: the unmatched constraint failed for another reason"
    status=1
fi

if BUILD=$build CHECK_SDC=tests/cases/func_open_output.sdc $LAYOUT -log "$work/open_output.log" \
    flow/checks.tcl > /dev/null 2>&1; then
    echo "bad-constraints test: an output without a delay passed"
    status=1
elif ! grep -q "FINDING check_setup: Warning: There is 1 output port missing set_output_delay" "$work/open_output.log"; then
    echo "bad-constraints test: the open output failed for another reason"
    status=1
fi

if BUILD=$build CHECK_SDC=tests/cases/func_unclocked.sdc $LAYOUT -log "$work/unclocked.log" \
    flow/checks.tcl > /dev/null 2>&1; then
    echo "bad-constraints test: flops without a clock passed"
    status=1
elif ! grep -q "FINDING check_setup: Warning: There are [0-9]* unclocked register/latch pins" "$work/unclocked.log"; then
    echo "bad-constraints test: the unclocked flops failed for another reason"
    status=1
fi

[ $status -eq 0 ] && echo "bad-constraints test: all three cases failed the checks, as they must"
exit $status
