# Output budgets read with the unit's flat clock reference in hand

# The port budgets count from the mean clock arrival over the unit's registers. With the
# lanes as blocks only the spine's registers count in these stages, and their mean lies
# 0.4 ns later than that of the whole unit (run 014), so flat timing read two outputs
# short that the stages had met. The back-end stages read every maximum output delay
# 0.45 ns larger. The final SDC is written without it.
set ::output_budget_margin 0.45

rename set_output_delay set_output_delay_as_written
proc set_output_delay {args} {
  set index [lsearch -exact $args -max]
  if {$index >= 0} {
    incr index
    lset args $index [expr {[lindex $args $index] + $::output_budget_margin}]
  }
  uplevel 1 [list set_output_delay_as_written {*}$args]
}
