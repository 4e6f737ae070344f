# ECO session with timing: both corners, the built tree and the back end's layer rules

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::env(LIB_FILES) {}

set ::clock_tree_built 1
source flow/vpu/output_margin.tcl
source flow/common/open.tcl
source $::env(TOP_BACKEND_HOOKS)
source $::env(ECO_HOOKS)
source flow/eco/eco.tcl
set_propagated_clock [all_clocks]

# layers and margins as in the top's route stage
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule long_life_trunk]
set trunk_nets [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq $trunk_rule ? [$net getName] : [continue]}}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
keep_net_layers $trunk_nets Metal4 Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-$::env(MAX_ROUTING_LAYER) 0.15
set buffer_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.15 $buffer_clock_pins
aim_at_signoff

# The cells of the release are held for the whole stage, since repair legalizes its
# buffers on its own and would push neighbours aside. Cells that the ECO added stay free.
set eco_held {}
set channel [open $::env(RESULTS_DIR)/reports/start_cells.txt]
foreach name [split [string trim [read $channel]] \n] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend eco_held $inst
  }
}
close $channel
proc eco_release_held {} {
  foreach inst $::eco_held {
    $inst setPlacementStatus PLACED
  }
  set ::eco_held {}
}
