# Top detailed placement, after the scan chains are stitched, with antenna diodes at the lanes' pins

source flow/common/open.tcl

set block [ord::get_db_block]
set halo 10.0

# The scan chains are new nets, and the test pins are freed of case analysis again so
# that their trees are kept within limits. Every port keeps its own buffer, so the port
# nets are held as in the clock tree stage: timing repair would otherwise fold a port's
# buffer into the gate behind it.
estimate_parasitics -placement
set_dont_touch [get_nets -of_objects [get_ports * -filter "name != clk && name !~ scan_in* && name != VDD && name != VSS"]]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
detailed_placement
improve_placement

# antenna diodes
# The lane's abstract has no antenna areas, so the router can't see a top wire that ends
# on a lane's gate, nor a lane's output that charges a long wire into a top gate. Each
# lane input, and each gate that a lane output drives, gets a diode beside it before
# global routing. They come after the placement improvement, which would move them
# anywhere along their nets, and only the last legalization places them.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set offset [expr {round(($halo + $row_height) * [$block getDbUnitsPerMicron])}]
set diodes 0

proc add_diode {block master net x y} {
  upvar diodes diodes
  set inst [odb::dbInst_create $block $master antenna_diode_$diodes]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}

foreach lane [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "vpu_lane" ? $inst : [continue]}}] {
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {[$pin getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    if {[$pin isInputSignal]} {
      set box [$pin getBBox]
      add_diode $block $diode $net [$box xMin] [expr {[$box yMin] - $offset}]
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      add_diode $block $diode $net $x $y
    }
  }
}
puts "detail: $diodes antenna diodes at the lanes' pins"

detailed_placement
check_placement

source flow/common/save.tcl
