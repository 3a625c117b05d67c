# Extraction on the final layout with OpenROAD's own option

set start_db $::env(FINAL)/final.odb
source flow/setup.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks
