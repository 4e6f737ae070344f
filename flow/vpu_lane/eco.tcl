# Lane repair on the routed design, with extracted parasitics

set ::clock_tree_built 1
source flow/common/open.tcl
source $::env(BACKEND_HOOKS)
set_propagated_clock [all_clocks]

# Rerouted nets keep the rules of the route stage.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule long_life_trunk]
set trunk_nets [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq $trunk_rule ? [$net getName] : [continue]}}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
keep_net_layers $trunk_nets Metal4 Metal5

# hold margin into the banks, as in the clock tree stage
set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.15 $bank_clock_pins

# The test pins are freed of case analysis here too, so that the repair holds their trees
# to the slew limit. The margins cover the sign-off's wider spread of wire capacitance
# (12% each way), which this extraction does not take, and its slower far-end slews.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_routed 0.25 0.1 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
check_antennas -report_file $::env(RESULTS_DIR)/reports/antennas.rpt

source flow/common/save.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
