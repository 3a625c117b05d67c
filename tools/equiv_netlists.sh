#!/bin/sh
# Equivalence of two layout netlists of one design, register by register.
# Arguments: top, reference netlist, revised netlist, work folder.
set -e
if [ $# -ne 4 ]; then
    echo "usage: equiv_netlists.sh TOP REFERENCE REVISED WORK" >&2
    exit 2
fi
top=$1
reference=$2
revised=$3
work=$4
for netlist in "$reference" "$revised"; do
    [ -s "$netlist" ] || { echo "equiv_netlists: no netlist at $netlist" >&2; exit 1; }
done

# The checker refuses paths through links and inputs in its own folder.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
cp "$reference" "$work/in/reference.v"
cp "$revised" "$work/in/revised.v"

libs=""
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libs="$libs $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group"
    done
done
libs="$libs $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib"

# Registers pair by name and scan_en stays free, so the scan paths and scan_out are compared too. The SRAMs
# have no function in their Liberty and are compared at their pins.
{
    echo "input_paths: ['in/reference.v', 'in/revised.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " $libs | sed 's/, $//'
    echo "]"
    echo "registers: paired"
    echo "mode: strict"
    echo "clock: [clk, tck]"
    echo "threads: 8"
    echo "budget_wall_s: 1800"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
