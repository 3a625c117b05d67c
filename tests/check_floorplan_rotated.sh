#!/bin/sh
# The floorplan check must fail on a placed DEF in which one ingest macro is turned on its side (R90).
set -e
placed=$1
work=$2
mkdir -p "$work"
sed -E 's/^( *- u_ingest\.u_buf_a_hi\.u_macro fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/\1 W ;/' "$placed" > "$work/rotated.def"
if ! grep -q "u_ingest.u_buf_a_hi.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* ) W ;" "$work/rotated.def"; then
    echo "rotated-macro test: the macro line was not found in $placed"
    exit 1
fi
if CHECK_STAGE=place CHECK_DEF="$work/rotated.def" openroad -no_splash -exit scripts/check_floorplan.tcl > "$work/rotated.log" 2>&1; then
    echo "rotated-macro test: the check passed a turned macro"
    exit 1
fi
if ! grep -q "MISS macro u_ingest.u_buf_a_hi.u_macro is turned R90" "$work/rotated.log"; then
    echo "rotated-macro test: the check failed, but not on the turned macro"
    tail -5 "$work/rotated.log"
    exit 1
fi
echo "rotated-macro test: the check failed on the turned macro, as it must"
