# Lane power grid: rails on Metal1, horizontal straps on Metal5, vertical straps and pins on TopMetal1

source flow/common/open.tcl

# supply nets
# The banks bring VDD!, VDDARRAY! and VSS! upright on Metal4. The array supply joins VDD,
# since the lane has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps feed the rails and are the lane's supply pins, on which the top's
# TopMetal2 straps land. At a 25.2 um pitch the placed lane dropped 0.43% at the default
# activity, against 1.29% at 50.4 um, which leaves margin in the lane's 1.5% share.
# Metal5 straps tie the TopMetal1 straps into a mesh across the whole lane. They sit
# midway between two rails and repeat every 14 rows, so that they never cover a rail and
# block its via stack. At 1.4 um they are as wide as the kit's minimum-cut rule lets a
# single cut join. The rail width is the cells' own.
set cell [[ord::get_db] findMaster sg13g2_inv_1]
foreach shape [[lindex [[$cell findMTerm VDD] getMPins] 0] getGeometry] {
  if {[$shape xMin] == 0 && [$shape xMax] == [$cell getWidth]} {
    set rail_width [ord::dbu_to_microns [expr {[$shape yMax] - [$shape yMin]}]]
  }
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set strap_width 1.4
# The offset places the strap's centre midway between two rails, clear of the rails' via
# stacks by the Metal5 spacing of 0.21 um.
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch [expr {14 * $row_height}] \
  -offset [expr {3.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 25.2 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# bank grid
# Over each bank the Metal5 straps come every 25.2 um, so that at least one power strap
# crosses the 38.8 um band of VDD! pins at the foot of the bank and two cross the VDDARRAY!
# band above it.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid banks -layer Metal5 -width $strap_width -pitch 25.2 -offset 3.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

source flow/common/save.tcl
