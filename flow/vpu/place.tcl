# Top global placement, timing driven at the slow corner under the long-life derates

source flow/common/open.tcl

# port buffers
# Every port that switches gets a buffer at its pin. The test pins are held by case
# analysis in this mode, which the port buffering passes over, so they get theirs here.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach name {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# load buffer capture registers
# A load buffer's read data leaves the macro 5.8 ns after the clock at the slow corner,
# and the registers that take it also drive a lane some 400 um to the north, where the
# placer draws them. Each macro's capture registers, the first ones that its data pins
# reach through logic, are held to a strip of rows along its pin edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_height [expr {4 * $row_height}]
set core_y0 [[$block getCoreArea] yMin]

proc capture_registers {macro} {
  set registers {}
  set seen {}
  set front {}
  foreach pin [$macro getITerms] {
    if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend front [$pin getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || [dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
        dict set seen $inst 1
        if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend registers $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $registers
}

foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} continue
  set box [$macro getBBox]
  set data_pins [lmap pin [$macro getITerms] {expr {[string match A_DOUT* [[$pin getMTerm] getName]] ? $pin : [continue]}}]
  set pin_y [[[lindex $data_pins 0] getBBox] yMin]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set y0 [expr {$core_y0 + int(ceil(double([$box yMax] + $halo - $core_y0) / $row_height)) * $row_height}]
    set y1 [expr {$y0 + $strip_height}]
  } else {
    set y1 [expr {$core_y0 + int(floor(double([$box yMin] - $halo - $core_y0) / $row_height)) * $row_height}]
    set y0 [expr {$y1 - $strip_height}]
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
  set region [odb::dbRegion_create $block ${name}_capture]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region ${name}_capture]
  set registers [capture_registers $macro]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "place: [llength $registers] capture registers of [$macro getName] held to y [ord::dbu_to_microns $y0] to [ord::dbu_to_microns $y1] um"
}

# All placeable rows lie in the spine. A target density a little over the planned
# utilization keeps the port registers by their pins and the buffer logic by the stacks.
global_placement -timing_driven -density 0.62 {*}$::env(GLOBAL_PLACEMENT_ARGS)

# revision cells
# The open tie cell of each ID revision bit has no load, so the placer leaves it anywhere.
# It goes beside the one in use, where a metal-only change can reach it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revision_pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_csr\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
    dict set revision_pairs $bit $side $inst
  }
}
if {[dict size $revision_pairs] != 8} {
  error "place: [dict size $revision_pairs] revision bits found, not 8"
}
dict for {bit pair} $revision_pairs {
  set high [dict get $pair high]
  set high_net [[$high findITerm L_HI] getNet]
  set used [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1 ? $high : [dict get $pair low]}]
  set open [expr {$used eq $high ? [dict get $pair low] : $high}]
  lassign [$used getLocation] x y
  $open setLocation [expr {$x + round(4.0 * $dbu)}] $y
  $open setPlacementStatus PLACED
}

# spares
# The configuration registers get four extra groups, each with a second flop on clk_cfg,
# and the scheduler, issue queue and dispatch one each.
set spare_clocks {flop clk flop_cfg u_cfg_gate.u_gate/GCLK}
set spare_dense {u_csr.* 4 flop_cfg u_scheduler.* 1 {} u_issue_queue.* 1 {} u_dispatch.* 1 {}}
source flow/common/spares.tcl

# test pin trees
# Scan enable reaches every flop and test mode every clock gate. The timer holds both by
# case analysis, and repair passes constant nets over, so the case analysis is lifted
# while their buffer trees are built.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

source flow/common/save.tcl
