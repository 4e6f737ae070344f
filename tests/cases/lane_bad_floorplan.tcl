# Bad lane floorplan for the targets check: bank 2 turned by 90 degrees and cmd_valid on the north edge

source flow/common/open.tcl

set block [ord::get_db_block]
set bank_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    lappend bank_names [$inst getName]
  }
}
set bank [$block findInst [lindex [lsort -dictionary $bank_names] 2]]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM

set die [$block getDieArea]
place_pin -pin_name cmd_valid -layer Metal4 -pin_size {0.2 0.8} \
  -location [list [ord::dbu_to_microns [$die xCenter]] [expr {[ord::dbu_to_microns [$die yMax]] - 0.4}]]

source flow/checks/targets.tcl
