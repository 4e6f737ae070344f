# Placed lane: utilization as planned, slow-corner setup slack and unconstrained endpoints

source flow/common/open.tcl

set block [ord::get_db_block]
set halo 10.0
estimate_parasitics -placement

# utilization over the core less the banks and their halos
set cell_area 0.0
set cells 0
set flops 0
set kept_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set kept_area [expr {$kept_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $width * $height}]
  incr cells
  if {[string match sg13g2_sdfrbp* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# unconstrained endpoints
with_output_to_variable setup_text {check_setup -unconstrained_endpoints -verbose}
set unconstrained [regexp -all -line {^\s+\S} $setup_text]

set report [open $::env(RESULTS_DIR)/reports/placed.txt w]
puts $report [format "core                     %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $report [format "cells                    %d (%d scan flops, banks aside)" $cells $flops]
puts $report [format "cell area                %.0f um2" $cell_area]
puts $report [format "utilization              %.1f %% of %.0f um2 (core less banks with %.0f um halos)" \
  [expr {100 * $cell_area / ($core_area - $kept_area)}] [expr {$core_area - $kept_area}] $halo]
puts $report [format "worst setup slack        %.3f ns (slow corner, long-life derates, ideal clock)" [sta::worst_slack -max]]
puts $report [format "total negative slack     %.3f ns" [sta::total_negative_slack -max]]
puts $report "unconstrained endpoints  $unconstrained"
puts $report ""
puts $report $setup_text
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
  > $::env(RESULTS_DIR)/reports/placed_paths.txt
puts [read [open $::env(RESULTS_DIR)/reports/placed.txt]]
