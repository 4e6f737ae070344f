# Flat session: both levels' netlists linked at the checked level, with parasitics and constraints

lassign $::env(CHECK_SESSION) mode corner
set level $::env(CHECK_LEVEL)
set top $::env(CHECK_TOP)
set final [expr {$::env(CHECK_FINAL) eq "1"}]

# The long-life set-up picks its derates by this name.
set ::SIGNOFF_ROLE $corner

foreach lib $::env(CHECK_LIBS_$corner) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# parasitics
# Every hardened lane takes the lane's own file under its instance name.
proc read_parasitics {level corner} {
  read_spef $::env(CHECK_SPEF_${level}_$corner)
  if {$::top eq "vpu"} {
    foreach lane [get_cells -filter "ref_name == vpu_lane" *] {
      read_spef -path [get_full_name $lane] $::env(CHECK_SPEF_vpu_lane_$corner)
    }
  }
}
read_parasitics $level $corner

# constraints
# Port budgets count from the built tree only once it exists. A placed level has no tree,
# so its clocks stay ideal there.
if {$final || [info exists ::env(CHECK_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/$top.$mode.sdc
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Loads set by the constraints are timed right only after the parasitics are read again.
read_parasitics $level $corner
