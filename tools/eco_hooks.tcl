# Layout tool commands that the ECO stages call by purpose

# Repairs setup and hold of the changed nets. Every other cell and net is held by the
# stage, and the repair must not place the die again around its buffers.
proc repair_changed_timing {setup_margin hold_margin} {
  repair_timing -setup -setup_margin $setup_margin -max_passes 50 -skip_placing_again
  repair_timing -hold -hold_margin $hold_margin -max_passes 50 -skip_placing_again
}
