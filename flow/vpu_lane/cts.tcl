# Lane clock tree from the clk pin, its trunk under the double-width rule, then timing repair

source flow/common/open.tcl

set block [ord::get_db_block]

set share_ties 0
source flow/common/constant_trees.tcl

# port buffers
# The scan chains start at their scan_in ports, whose first flop has no buffer ahead of
# it. Every input but the clock gets one at its pin, where it has none yet.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set base [regsub -all {\W} $name _]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${base}_port_buffer -net_name ${base}_buffered
}
detailed_placement
estimate_parasitics -placement

# gates at their flops
set ::gate_load_ff 28
set ::gate_buffer sg13g2_buf_2
set ::gate_span_um 120
source flow/common/gate_clusters.tcl
estimate_parasitics -placement

# tree
# Leaves take at most 8 sinks, the kit's fanout limit, which binds clock nets too. The
# tree is built on the clk net alone, so the clock gates are its leaves and drive their
# own flops with no buffer behind them. The leaf clusters get the smallest buffer that
# holds the slew, and the larger ones stay on the trunk, which gets its wire rule below,
# once repair is done.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_buffer sg13g2_buf_4 -clk_nets clk \
  -sink_clustering_size 8 -apply_ndr none {*}$::env(CLOCK_TREE_ARGS)
source flow/common/root_buffer.tcl

# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold margin into the banks
# The kit's SRAMs need about 0.1 ns more hold margin than the flops to pass at the
# sign-off, so repair aims that far past the uncertainty at the banks' clock pins.
set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.15 $bank_clock_pins

# timing repair
# The test pins are freed of case analysis for the design repair, so that their trees,
# which timing repair may rebuffer, are held to the slew limit too. The sign-off reads
# the slew at the far end of a long net up to 2.6 times the router's figure (1.73 ns
# against 0.66 ns round the banks), so the design repair keeps 40% of the limit in hand.
repair_design -slew_margin 40
repair_timing -setup

# power recovery
# Cells on paths with slack to spare are made smaller, down to a setup margin that
# leaves room for the routed wires. The slew and hold repairs below come after it.
repair_timing -recover_power 100 -setup_margin 0.4
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# trunk wire rule
# Every clock net that reaches no register or bank, from the root to the last buffer
# ahead of the leaves, takes the double-width rule of the grade set-up.
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule [$block findNonDefaultRule long_life_trunk]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets on the rule long_life_trunk"

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source flow/common/save.tcl
