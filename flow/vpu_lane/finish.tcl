# Lane finish: fill cells, then the final database, DEF, netlist, constraints and parasitics

set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]

# The kit's decap cells break the Metal1 spacing rule beside some cells, so the rows
# take plain fill only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

source flow/common/save.tcl

set final $::env(RESULTS_DIR)/final
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_sdc $final.sdc

# The extraction drops the router's patches from the session, so it comes after the
# database is written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
