# Last slew repair
# The repair on the routed design narrows its slew margin to a few percent where a wider
# one would take in many pins, and the rounds after it reroute nets. Long nets then read
# up to 1.4 ns at the sign-off: round the lane's bank stack, and the top's reset branches.
# Buffer trees on constant nets go first, since the router's timer sees no slew on them.
# The output port nets, which the top holds from repair, are freed for this one, since a
# port's driver can end up far from its pin.
# One more design repair on the maximum-capacitance extraction, with the test pins freed
# of case analysis, takes the rest under the limit, and setup repair wins back what its
# buffers cost on the paths through them.

global_route -start_incremental
set share_ties 1
source flow/common/constant_trees.tcl
extract_parasitics -ext_model_file $::env(MAX_RC_RULES) -for_timing
unset_case_analysis [get_ports {scan_en test_mode}]
set held_nets {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && [$port getNet] ne "NULL" && [[$port getNet] isDoNotTouch]} {
    lappend held_nets [$port getNet]
    [$port getNet] setDoNotTouch 0
  }
}
repair_design -slew_margin 10
foreach net $held_nets {
  $net setDoNotTouch 1
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.3
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/reports/slew_drc.rpt
