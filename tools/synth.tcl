# Synthesis of mysid_gc at the slow corner
# Arguments: top, netlist, stages folder, SDC, then the RTL files.

lassign $argv top netlist stages sdc
set sources [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)

set_thread_count 8

# Libraries
# LVT comes first, so flip-flops and clock buffers are LVT; the macros come last, since the first file sets
# the units (ps, fF).
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Cells left out
# Flops without a scan twin (DFFHQx4, DFFLQx4) and the scan flops themselves, which the layout swaps in.
# Flops are LVT only. Clock gates come only from the RTL's clock_gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages
report_results
write_netlist $netlist
