# Views of the routed lane for the top: the abstract LEF, or the Liberty of this session's corner

# The lane's own SDC drives its inputs with a cell of the slow library, which would go
# into every arc of the model, so the views are timed from a copy without those lines.
file mkdir $::env(RESULTS_DIR)/views
set constraints [read [open $::env(SDC_FILE)]]
set kept [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*set_driving_cell\M}]
set view_sdc $::env(RESULTS_DIR)/views/$::env(FLOW_LEVEL).views.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
set ::env(SDC_FILE) $view_sdc

# The model carries the tree's own latency, so the clock is propagated, and the
# parasitics are those of the routed lane.
set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]

# The lane keeps every signal layer and TopMetal1 to itself, so the abstract blocks them
# whole. Only the TopMetal1 supply pins and the ports stay open to the top.
if {$::env(FLOW_STAGE) eq "views/lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/$::env(FLOW_LEVEL).lef
} else {
  read_spef $::env(RESULTS_DIR)/final.spef
  write_timing_model -library_name $::env(FLOW_LEVEL)_$::env(FLOW_CORNER) \
    $::env(RESULTS_DIR)/views/$::env(FLOW_LEVEL)_$::env(FLOW_CORNER).lib
}
