#!/bin/sh
# The ECO's bench must fail on the revision 1 RTL of rtl/: its registers run on the ID, and, with the ID alone
# put forward to revision 2, on every counter event placed in the cycle in which a clear acts.
# Arguments: the folder of the patched copies (holding tb/), a work folder, then the RTL files of design.json.
src=$1
work=$2
shift 2
status=0

for variant in revision1 revision1_counters; do
    dir=$work/$variant
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "$@" "$dir/rtl/"
    if [ $variant = revision1_counters ]; then
        sed -i "s/32'h4D47_4301/32'h4D47_4302/" "$dir/rtl/gc_regs.sv"
        grep -q "32'h4D47_4302" "$dir/rtl/gc_regs.sv" || { echo "revision 1 test: the ID was not put forward"; exit 1; }
    fi
    {
        for file in "$@"; do echo "$dir/rtl/$(basename "$file")"; done
        echo models/fakeram_256x128.sv
        echo models/fakeram_256x64.sv
        echo models/ICGx1_ASAP7_75t_L.sv
        for file in gc_model gc_read_path_model gc_index_engine_model gc_host_model gc_back_end_model \
                    gc_axil_master gc_tap_driver mysid_gc_tb; do
            echo "$src/tb/$file.sv"
        done
    } > "$dir/files.f"
    # Split output and light optimization keep the build to minutes; one large file took twenty.
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module mysid_gc_tb -Mdir "$dir/obj" \
        --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        -o bench -j 4 -f "$dir/files.f" > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 1; }
    "$dir/obj/bench" +test=registers +period_ns=0.941 > "$dir/registers.log" 2>&1
    if tail -1 "$dir/registers.log" | grep -q "^BENCH PASS"; then
        echo "revision 1 test: the registers run passed on $variant"
        status=1
    elif [ $variant = revision1 ] && ! grep -q "ID reads 4d474301" "$dir/registers.log"; then
        echo "revision 1 test: $variant failed, but not on the ID"
        status=1
    elif [ $variant = revision1_counters ] && ! grep -q "counter readings differ" "$dir/registers.log"; then
        echo "revision 1 test: $variant failed, but not on the counters"
        status=1
    else
        echo "revision 1 test: $variant fails, as it must: $(grep -m1 'BENCH FAIL' "$dir/registers.log")"
    fi
done
exit $status
