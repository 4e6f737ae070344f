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
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]
}
