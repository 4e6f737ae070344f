# Top power grid: the spine's grid as in the lane, and TopMetal2 straps over the whole block as the unit's supply pins

source flow/common/open.tcl

set block [ord::get_db_block]

# supply nets
# The lanes bring VDD and VSS on TopMetal1. The load buffers bring VDD!, VDDARRAY! and
# VSS! upright on Metal4, and the array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine grid
# Rails, Metal5 and TopMetal1 straps are built as in the lane. The TopMetal2 straps run
# east to west across lanes and spine alike. At 10 um wide they fall under the kit's
# wide-metal spacing rule, and every neighbour stands 10 um off (half the 40 um pitch
# less the width), twice the 5 um that it asks. The placed top then dropped 0.46% on
# VDD and 0.86% on VSS at the default activity, within the top's 1.5% share.
set cell [[ord::get_db] findMaster sg13g2_inv_1]
foreach shape [[lindex [[$cell findMTerm VDD] getMPins] 0] getGeometry] {
  if {[$shape xMin] == 0 && [$shape xMax] == [$cell getWidth]} {
    set rail_width [ord::dbu_to_microns [expr {[$shape yMax] - [$shape yMin]}]]
  }
}
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set strap_width 1.4
set top_strap_width 10.0
set top_strap_pitch 40.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# The offset places the strap's centre midway between two rails, clear of the rails' via
# stacks by the Metal5 spacing of 0.21 um.
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch [expr {14 * $row_height}] \
  -offset [expr {3.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 25.2 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4 - $top_strap_width / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lanes
# A lane's supply pins are its TopMetal1 straps, so the top only drops vias onto them
# from the TopMetal2 straps that cross it.
define_pdn_grid -name lanes -macro -cells vpu_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# load buffers
# Metal5 straps every 25.2 um cross the buffers' Metal4 supply columns, three to a macro.
define_pdn_grid -name buffers -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid buffers -layer Metal5 -width $strap_width -pitch 25.2 -offset 3.0
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}

pdngen

# TopMetal2 spacing
# Where a TopMetal2 line is over 5 um wide, no other may run within 5 um of it alongside
# for more than 50 um. The rule is measured here on every supply shape, pins included.
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $layer && ![$box isVia]} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
set faults 0
foreach first $shapes {
  lassign $first ax0 ay0 ax1 ay1
  foreach second $shapes {
    if {$first eq $second} continue
    lassign $second bx0 by0 bx1 by1
    if {min($ay1 - $ay0, $ax1 - $ax0) <= $wide && min($by1 - $by0, $bx1 - $bx0) <= $wide} continue
    set x_run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_run [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {($x_run > $run && $y_gap >= 0 && $y_gap < $wide) || ($y_run > $run && $x_gap >= 0 && $x_gap < $wide)} {
      incr faults
      if {$faults <= 5} {
        puts "grid: TopMetal2 shapes $first and $second stand closer than 5 um over more than 50 um"
      }
    }
  }
}
puts "grid: [llength $shapes] TopMetal2 shapes, $faults pairs under the wide-metal spacing"
if {$faults} {
  error "grid: TopMetal2 wide-metal spacing broken in $faults pairs"
}

source flow/common/save.tcl
