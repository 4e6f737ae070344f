# Layout tool commands that the back-end stages call by purpose

# Keeps the given nets to a range of routing layers, apart from the way into their pins.
# The plain layer setting for clocks leaves out nets that reach a clock gate.
proc keep_net_layers {nets bottom top} {
  if {[llength $nets]} {
    set_net_routing -layers $bottom-$top [get_nets $nets]
  }
}

# Repairs setup, hold and limits on the routed design with extracted parasitics, and
# routes each round; rounds that lose slack are taken back. The slew margin is a percent
# of the limit, kept in hand by the design repair.
proc repair_routed {setup_margin hold_margin slew_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin] \
    -extract_args [list -ext_model_file $::env(MAX_RC_RULES)]
}

# Times a copy of the design at the fast corner, in a session of its own, since a stage
# loads one corner only. Returns each input pin of the given macro whose hold slack there
# is under the margin, with its slack. HOLD_LIB_FILES names the fast corner's views.
proc fast_hold_misses {macro margin} {
  set base $::env(RESULTS_DIR)/reports/fast_hold
  write_db $base.odb
  set commands [join [list \
    "set_thread_count $::env(THREADS)" \
    "read_db $base.odb" \
    "foreach lib {$::env(HOLD_LIB_FILES)} { read_liberty \$lib }" \
    "set ::clock_tree_built 1" \
    "read_sdc $::env(SDC_FILE)" \
    "source $::env(PLATFORM_DIR)/setRC.tcl" \
    "source flow/common/lef_rc.tcl" \
    "set_propagated_clock \[all_clocks\]" \
    "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -for_timing" \
    "set pins \[get_pins -of_objects \[get_cells -filter {ref_name == $macro}\] -filter {direction == input}\]" \
    "foreach path \[find_timing_paths -path_delay min -to \$pins -slack_max $margin -group_path_count 100000 -endpoint_path_count 1\] {" \
    "  puts \"hold_miss \[get_full_name \[get_property \$path endpoint\]\] \[get_property \$path slack\]\"" \
    "}"] \n]
  exec env FLOW_CORNER=fast laypnr -no_init -no_splash -threads $::env(THREADS) << $commands > $base.log 2>@1
  file delete $base.odb
  set misses {}
  foreach line [split [read [set log [open $base.log]]] \n] {
    if {[lindex $line 0] eq "hold_miss"} {
      lappend misses [lindex $line 1] [lindex $line 2]
    }
  }
  close $log
  return $misses
}
