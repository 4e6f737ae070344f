# Placed top: spine utilization as planned, slow-corner setup slack and unconstrained endpoints

source flow/common/open.tcl

set block [ord::get_db_block]
set halo 10.0
estimate_parasitics -placement

# cells and macros
# The spine is the core below the lanes and their halos. Its utilization is cell area
# over the spine less the load buffers and their halos.
set cell_area 0.0
set cells 0
set flops 0
set diodes 0
set buffer_kept_area 0.0
set kept_area 0.0
set lane_bottom {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set kept [expr {($width + 2 * $halo) * ($height + 2 * $halo)}]
    set kept_area [expr {$kept_area + $kept}]
    if {[$master getName] eq "vpu_lane"} {
      lappend lane_bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
    } else {
      set buffer_kept_area [expr {$buffer_kept_area + $kept}]
    }
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $width * $height}]
  incr cells
  if {[string match sg13g2_sdfrbp* [$master getName]]} {
    incr flops
  }
  if {[$master getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_area [expr {$core_width * [ord::dbu_to_microns [$core dy]]}]
set spine_height [expr {[tcl::mathfunc::min {*}$lane_bottom] - $halo - [ord::dbu_to_microns [$core yMin]]}]
set spine_area [expr {$core_width * $spine_height - $buffer_kept_area}]

# unconstrained endpoints
with_output_to_variable setup_text {check_setup -unconstrained_endpoints -verbose}
set unconstrained [regexp -all -line {^\s+\S} $setup_text]

set report [open $::env(RESULTS_DIR)/reports/placed.txt w]
puts $report [format "core                     %.2f x %.2f um, spine %.2f um high" $core_width [ord::dbu_to_microns [$core dy]] $spine_height]
puts $report [format "cells                    %d (%d scan flops, %d antenna diodes, macros aside)" $cells $flops $diodes]
puts $report [format "cell area                %.0f um2" $cell_area]
puts $report [format "spine utilization        %.1f %% of %.0f um2 (spine less load buffers with %.0f um halos)" \
  [expr {100 * $cell_area / $spine_area}] $spine_area $halo]
puts $report [format "core utilization         %.1f %% of %.0f um2 (core less every macro with %.0f um halos)" \
  [expr {100 * $cell_area / ($core_area - $kept_area)}] [expr {$core_area - $kept_area}] $halo]
puts $report [format "worst setup slack        %.3f ns (slow corner, long-life derates, ideal clock)" [sta::worst_slack -max]]
puts $report [format "total negative slack     %.3f ns" [sta::total_negative_slack -max]]
puts $report "unconstrained endpoints  $unconstrained"
puts $report ""
puts $report $setup_text
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
  > $::env(RESULTS_DIR)/reports/placed_paths.txt
report_check_types -max_slew -max_capacitance -violators > $::env(RESULTS_DIR)/reports/placed_limits.txt
puts [read [open $::env(RESULTS_DIR)/reports/placed.txt]]
