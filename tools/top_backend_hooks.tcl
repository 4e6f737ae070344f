# Layout tool commands that the top's back-end stages call by purpose

# Keeps the given nets to a range of routing layers, apart from the way into their pins.
# The plain layer setting for clocks leaves out nets that reach a clock gate.
proc keep_net_layers {nets bottom top} {
  if {[llength $nets]} {
    set_net_routing -layers $bottom-$top [get_nets $nets]
  }
}

# Repairs setup, hold and limits on the routed design with extracted parasitics, and
# routes each round again; rounds that lose slack are taken back.
proc repair_routed {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(MAX_RC_RULES)]
}

# Has timing, repairs and reports read delays as the sign-off timer does, long wires
# above all, which the layout tool's own timer reads faster. Coupling stays at 1: the
# sign-off timer counts none, and buffering against it would only crowd the spine.
proc aim_at_signoff {} {
  set_signoff_aim -coupling 1
}
