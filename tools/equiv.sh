#!/bin/sh
# Equivalence of a layout netlist with the RTL, scan held in functional mode.
# Arguments: top, netlist, synthesis stages folder, work folder, then the RTL files.
set -e
top=$1
netlist=$2
stages=$3
work=$4
shift 4

# The checker refuses paths through links and inputs in its own folder.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libs="$libs $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group"
    done
done
libs="$libs $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib"
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)

# Reference without the scan outputs, which the RTL ties low and the layout drives from the chains
gatesyn ref --top "$top" $lib_flags --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
python3 scripts/drop_ports.py "$netlist" scan_out > "$work/in/net.v"

# Every read of the RTL is defined, so the netlist must agree with the reference whatever value an x of the
# reference holds (golden_x free). The only x left are the don't-care data of registers whose enable is off.
golden_x=free
cp -r "$stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " $libs | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [clk, tck]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: 8"
    echo "budget_wall_s: 3000"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
