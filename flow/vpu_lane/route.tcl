# Lane routing: global route, antenna repair, detailed route

# The tree is built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source flow/common/open.tcl
source $::env(BACKEND_HOOKS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# trunk layers
# The trunk nets carry the wire rule from the clock tree stage and keep to Metal4 and
# Metal5 outside their pins. The clock setting alone misses the nets into clock gates.
set trunk_rule [$block findNonDefaultRule long_life_trunk]
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    lappend trunk_nets [$net getName]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
keep_net_layers $trunk_nets Metal4 Metal5
puts "route: [llength $trunk_nets] trunk nets on Metal4 and Metal5"

# global route
# Repair on global routes made things worse here. Each update after a repair rerouted
# the neighbours of the repaired nets round the banks, and setup went from -0.04 ns to
# -3.0 ns, so the last repair is left to the routed design.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
global_route -congestion_report_file $::env(RESULTS_DIR)/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# antennas
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental

# detailed route
detailed_route -output_drc $::env(RESULTS_DIR)/reports/route_drc.rpt
check_antennas -report_file $::env(RESULTS_DIR)/reports/antennas.rpt

source flow/common/save.tcl
