# Lane floorplan: register-file banks stacked in the north, datapath in the south, ports on the south edge

source flow/common/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# banks, by master name, in bank order
set bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
set bank_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend bank_names [$inst getName]
  }
}
set banks [lmap name [lsort -dictionary $bank_names] {$block findInst $name}]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 instances of $bank_master, found [llength $banks]"
}
set bank_width [ord::dbu_to_microns [[$db findMaster $bank_master] getWidth]]
set bank_height [ord::dbu_to_microns [[$db findMaster $bank_master] getHeight]]

# core size
# The height stays at the 339 rows of the frozen outline, so the lane grows in width and
# the unit keeps its outline near 2 to 1. The width gives the planned utilization of the
# final layout: cell area over the rows, which are the core less the banks, their halos
# and the rows that the halos cut short. The scan netlist's area, flops counted at their
# scan twins' area since the swap follows this stage, grows by 12.0% to the final layout
# (buffers, the clock tree and repair, measured on this outline in run 016). We size for
# 51.5%, inside the 50% to 52% that the utilization report takes.
set halo 10.0
set pin_channel 35.0
set side_channel 170.0
set utilization 0.515
set growth 1.120
set core_height [expr {339 * $row_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [$db findMaster [regsub {^sg13g2_(dfrbp)} [$master getName] {sg13g2_s\1}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set kept_area [expr {4 * ($bank_width + 2 * $halo) * ($bank_height + 2 * $halo + $row_height)}]

# The spare groups join after placement and do not grow: 23 groups of 185 um2.
set spare_area [expr {23 * 185.07}]
set core_width [expr {(($growth * $cell_area + $spare_area) / $utilization + $kept_area) / $core_height}]
set core_width [expr {ceil(max($core_width, $bank_width + 2 * $halo + $side_channel) / $site_width) * $site_width}]
set stack_height [expr {$halo + 4 * $bank_height + 4 * $pin_channel}]
if {$stack_height + 100.0 > $core_height} {
  error "floorplan: the bank stack of $stack_height um leaves no datapath rows"
}
puts [format "floorplan: cells %.0f um2, %.0f um2 expected at the end, banks with halos %.0f um2, core %.2f x %.2f um" \
  $cell_area [expr {$growth * $cell_area}] $kept_area $core_width $core_height]

set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks
# The cells' pins sit on a 0.48 um by 0.42 um grid, which the platform's own tracks miss,
# so the lower five layers get that pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# bank stack
# Bank 3 sits at the top and bank 0 at the bottom, each R0 with its pin edge facing south
# onto its own pin channel. The side channel on the east carries the bank buses south.
set bank_x [expr {$core_x0 + ceil($halo / $site_width) * $site_width}]
for {set index 0} {$index < 4} {incr index} {
  set top_edge [expr {$core_y1 - $halo - (3 - $index) * ($bank_height + $pin_channel)}]
  set bank_y [expr {$core_y0 + floor(($top_edge - $bank_height - $core_y0) / $row_height) * $row_height}]
  place_macro -macro_name [[lindex $banks $index] getName] -location [list $bank_x $bank_y] -orientation R0 -exact
  [lindex $banks $index] setPlacementStatus FIRM
}

# keep-outs
# Rows stop short of each bank by its halo, and a blockage over bank and halo keeps the
# global placer out too.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach bank $banks {
  set box [$bank getBBox]
  create_blockage -region [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
}

# ports
# Inputs from the spine take the west half of the south edge and outputs the east half,
# with the clock in the middle and the scan chains at the east end. Groups follow the
# order of the data through the lane.
set west_groups {
  {scan_en test_mode rst_n lane_id*}
  {cmd_frame cmd_valid cmd_op* cmd_bscalar cmd_vd* cmd_vs1* cmd_vs2* cmd_quad* cmd_first_bank*}
  {cmd_seq* cmd_vl* cmd_scalar* cmd_scalar_res* cmd_scrub cmd_steal cmd_scrub_row*}
  {init_wr init_row*}
  {ld_word*}
  {inj_*}
}
set east_groups {
  {chk_*}
  {cm_*}
  {res_*}
  {ecc_*}
  {scan_in* scan_out*}
}
set pin_layer Metal4
set track [ord::dbu_to_microns [[[$db getTech] findLayer $pin_layer] getPitch]]
set pin_pitch [expr {4 * $track}]
set group_gap [expr {4 * $pin_pitch}]
set middle [expr {floor(($core_x0 + $core_x1) / 2 / $track) * $track}]

proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -unique -dictionary $names
}

# The clock pin is as wide as the trunk rule, so the trunk reaches it without narrowing.
place_pin -pin_name clk -layer $pin_layer -location [list $middle 0.4] -pin_size {0.4 0.8}

set x [expr {$middle - $group_gap}]
foreach group [lreverse $west_groups] {
  foreach name [lreverse [port_list $group]] {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0.4] -pin_size {0.2 0.8}
    set x [expr {$x - $pin_pitch}]
  }
  set x [expr {$x - $group_gap + $pin_pitch}]
}
if {$x < $core_x0} {
  error "floorplan: west ports run past the core edge at $x um"
}
set x [expr {$middle + $group_gap}]
foreach group $east_groups {
  foreach name [port_list $group] {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0.4] -pin_size {0.2 0.8}
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x + $group_gap - $pin_pitch}]
}
if {$x > $core_x1} {
  error "floorplan: east ports run past the core edge at $x um"
}

source flow/common/save.tcl
