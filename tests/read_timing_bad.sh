#!/bin/sh
# The placed reads of the log must fail on registers that show the log and STATUS.IDLE a cycle late, and on a
# log count shown a cycle early: tests/read_timing_bad.sh WORK
# SIMULATE names the four-state simulator's command, as the Makefile gives it.
set -u
work=$1
rm -rf "$work"
mkdir -p "$work"
status=0
models="models/fakeram_256x128.sv models/fakeram_256x64.sv models/ICGx1_ASAP7_75t_L.sv models/TIEHIx1_ASAP7_75t_L.sv
models/TIELOx1_ASAP7_75t_L.sv"

# Placed reads that a late or early copy must miss, as the bench reports them
late_reads="LOG_LOCATION read on E+2 after a LOG_POP written on E
STATUS read on E+2 after a LOG_POP written on E
LOG_LENGTH read on E+2 after a LOG_POP written on E
LOG_LOCATION read on R+2 after a dead copy answered on R
LOG_LENGTH read on R+2 after a dead copy answered on R
STATUS read on R+2 after a dead copy answered on R
STATUS read on R+2 after a live update answered on R"
early_reads="STATUS read on R+1 after a dead copy answered on R"

# Reads of the register unit's bench that a late copy must miss
late_unit="STATUS with IDLE and LOG_COUNT changed on its edge
STATUS with IDLE and the log falling on its edge
LOG_LOCATION changed on its edge
LOG_LENGTH changed on its edge
LOG_LOCATION of a first entry on its edge
LOG_LENGTH of a log emptied on its edge
LOG_LOCATION read on E+2 after a LOG_POP written on E
STATUS read on E+2 after a LOG_POP written on E
LOG_LENGTH read on E+2 after a LOG_POP written on E"

# The register run on a copy of rtl/, and the register unit's bench on it
run_copy() {
    copy=$work/$1
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    if [ "$1" != unchanged ] && ! patch -s -p1 -d "$copy" < "tests/cases/read_timing_$1.patch"; then
        echo "read timing test: the $1 patch does not apply"
        return 1
    fi
    {
        ls "$copy"/rtl/*.sv
        for file in $models tb/gc_model.sv tb/gc_read_path_model.sv tb/gc_index_engine_model.sv tb/gc_host_model.sv \
            tb/gc_back_end_model.sv tb/gc_axil_master.sv tb/gc_tap_driver.sv tb/mysid_gc_tb.sv; do
            echo "$file"
        done
    } > "$copy/files.f"
    $SIMULATE -f "$copy/files.f" --top mysid_gc_tb +test=registers +period_ns=0.941 > "$copy/run.log" 2>&1
    # shellcheck disable=SC2046,SC2086
    $SIMULATE $(ls "$copy"/rtl/*.sv) $models tb/unit/gc_regs_tb.sv --top gc_regs_tb > "$copy/unit.log" 2>&1
    return 0
}

# Every name in the list must stand in a failing line of the log
all_missed() {
    checked_log=$1
    prefix=$2
    names=$3
    missed=0
    while IFS= read -r name; do
        if ! grep -Fq "$prefix$name" "$checked_log"; then
            echo "read timing test: the $(basename "$(dirname "$checked_log")") copy passes \"$name\""
            missed=1
        fi
    done <<EOF
$names
EOF
    return $missed
}

# The unchanged registers pass every placed read
if run_copy unchanged; then
    log=$work/unchanged/run.log
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" &&
        grep -Eq "^read_timing: [0-9]+ placed reads, 0 differ" "$log" &&
        tail -1 "$work/unchanged/unit.log" | grep -q "^UNIT PASS"; then
        echo "read timing test: unchanged registers passed: $(grep -E '^read_timing: [0-9]+ placed reads' "$log")"
    else
        echo "read timing test: unchanged registers failed:"
        grep -E "BENCH FAIL|^read_timing:|Error|ERROR|UNIT" "$log" "$work/unchanged/unit.log" | head -10
        status=1
    fi
else
    status=1
fi

# The late copy misses every read on E+2 and R+2, in both benches, and the early copy the read on R+1
for variant in late early; do
    if ! run_copy $variant; then
        status=1
        continue
    fi
    log=$work/$variant/run.log
    if grep -q "^BENCH PASS" "$log" || ! grep -q "BENCH FAIL" "$log"; then
        echo "read timing test: the $variant copy passed"
        status=1
        continue
    fi
    if [ $variant = late ]; then
        all_missed "$log" "read_timing: " "$late_reads" || status=1
        if tail -1 "$work/late/unit.log" | grep -q "^UNIT PASS"; then
            echo "read timing test: the late copy passed the register unit's bench"
            status=1
        else
            all_missed "$work/late/unit.log" "" "$late_unit" || status=1
        fi
    else
        all_missed "$log" "read_timing: " "$early_reads" || status=1
    fi
    echo "read timing test: the $variant copy failed: $(grep -m1 "^BENCH FAIL" "$log")"
done

exit $status
