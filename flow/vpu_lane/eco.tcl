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
# (12% each way) and its slower far-end slews.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_routed 0.25 0.1 40
set_case_analysis 0 [get_ports {scan_en test_mode}]

# port buffers
# Timing repair in the clock tree stage takes out some of the buffers that it puts at the
# ports (scan_in[5] and scan_in[7] lost theirs), so each input without one gets it back
# here, after the last repair. Antenna diodes on the port net don't count as loads.
global_route -start_incremental
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set net [[$block findBTerm $name] getNet]
  set loads [lmap pin [$net getITerms] {expr {[string match sg13g2_antenna* [[[$pin getInst] getMaster] getName]] ? [continue] : $pin}}]
  if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set base [regsub -all {\W} $name _]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${base}_port_buffer -net_name ${base}_buffered
  puts "eco: buffer at port $name"
}

# fast corner hold
# The stages time the slow corner alone. At the fast corner the clock of bank 0 comes late
# over its long last wire, and its address and data pins missed hold by up to 60 ps at
# sign-off, with 0.135 ns in hand here. This extraction reads that wire 0.13 ns faster than
# the sign-off, so each bank pin under 0.2 ns at the fast corner gets a delay cell, where
# setup has room for it at the slow corner. The cell stands at the pin, because a delay cell
# that drives the long wire to a bank takes over 1 ns at the slow corner.
set hold_cells 0
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    global_route -start_incremental
  }
  set misses [fast_hold_misses RM_IHPSG13_1P_256x48_c2_bm_bist 0.2]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -for_timing
  set added 0
  foreach {name slack} $misses {
    set pin [sta::find_pin $name]
    set setup [get_property $pin slack_max]
    if {$setup < 0.6} {
      puts "eco: hold at the fast corner, $name ($slack ns) keeps only $setup ns of setup"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name hold_fast -net_name hold_fast \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr added
  }
  puts "eco: round $round, [expr {[llength $misses] / 2}] hold misses at the fast corner, $added delay cells"
  incr hold_cells $added
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/reports/eco_drc.rpt
  if {!$added} break
}
puts "eco: $hold_cells delay cells for hold at the fast corner"

source flow/common/slew_repair.tcl
source flow/common/trunk_reroute.tcl
check_antennas -report_file $::env(RESULTS_DIR)/reports/antennas.rpt

source flow/common/save.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
