# Top routing: global route with timing repair, antenna repair, detailed route

# corners, as in the clock tree stage
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::env(LIB_FILES) {}

# The tree is built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source flow/vpu/output_margin.tcl
source flow/common/open.tcl
source $::env(TOP_BACKEND_HOOKS)
set_propagated_clock [all_clocks]

# layers
# The trunk nets keep to Metal4 and Metal5. The layer setting for clocks passes over the
# nets into clock gates, so each trunk net is held there by name as well.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule long_life_trunk]
set trunk_nets [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq $trunk_rule ? [$net getName] : [continue]}}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
keep_net_layers $trunk_nets Metal4 Metal5
puts "route: [llength $trunk_nets] trunk nets held to Metal4 and Metal5"

# Metal2 carries the cells' pin access under the spine, so it keeps more in hand.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-$::env(MAX_ROUTING_LAYER) 0.15

# hold margin into the load buffers, as in the clock tree stage
set buffer_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.15 $buffer_clock_pins

# Timing and repairs read long wires as the sign-off does.
aim_at_signoff

# global route
global_route -allow_congestion -congestion_report_file $::env(RESULTS_DIR)/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on global routes
# Port nets and test pins as in the clock tree stage
global_route -start_incremental
set_dont_touch [get_nets -of_objects [get_ports * -filter "name != clk && name !~ scan_in* && name != VDD && name != VSS"]]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 45
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# antennas
# The diodes beside the lanes' pins are placed already. Repair here covers the spine's
# own long nets.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental

# detailed route
detailed_route -output_drc $::env(RESULTS_DIR)/reports/route_drc.rpt

# repair on extracted wires
# The last misses of the global-route estimate, at the load buffers and the ports, are
# repaired on the extracted layout, each round routed again. Sign-off extracts the slow
# corner at maximum RC and read the worst paths up to 0.4 ns slower than the router's own
# timer did, so setup aims 0.5 ns past zero, and 0.4 ns in the repair on global routes.
repair_routed 0.5 0.05

# long nets
# The sign-off timer read 1.67 ns of slew at the far end of a 1.8 mm net that the
# router's own timer passed, behind a 4x inverter. Each buffer or inverter that drives a
# routed net of over 1.3 mm becomes the 16x cell of its kind. Only those cells may move
# in legalization, and their nets are routed again.
set dbu [$block getDbUnitsPerMicron]
set long_length [expr {1300 * $dbu}]
set resized {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[[$net getWire] getLength] < $long_length} continue
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size] || $size >= 16} continue
    lappend resized $inst
  }
}
set resized [lsort -unique $resized]
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $resized {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind
  $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $resized {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/reports/route_drc.rpt
puts "route: [llength $resized] drivers of nets over 1.3 mm made 16x"

source flow/common/slew_repair.tcl
source flow/common/trunk_reroute.tcl

check_antennas -report_file $::env(RESULTS_DIR)/reports/antennas.rpt

source flow/common/save.tcl
