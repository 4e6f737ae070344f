# Lane detailed placement, after the scan chains are stitched

source flow/common/open.tcl

# The scan chains are new nets, and the test pins are freed of case analysis again so
# that their trees are kept within limits.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup

# Timing repair can leave long nets over the transition limit, so a last design repair
# follows it.
repair_design
detailed_placement
improve_placement
check_placement

source flow/common/save.tcl
