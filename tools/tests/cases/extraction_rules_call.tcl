# Extraction on the final layout with the layout tool's own rules command

set start_db $::env(FINAL)/final.odb
source flow/setup.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_checks
