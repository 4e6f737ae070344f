# Top floorplan: four lanes in a row along the north side, the spine with its load buffer stacks along the south edge

source flow/common/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc instances_of {block master_name count} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "floorplan: expected $count instances of $master_name, found [llength $names]"
  }
  lmap name [lsort -dictionary $names] {$block findInst $name}
}

# A value already on the grid stays put, whatever rounding the division left.
proc snap {value grid {direction floor}} {
  expr {[tcl::mathfunc::$direction [expr {$value / $grid - 1e-9 * ($direction eq "ceil" ? 1 : -1)}]] * $grid}
}

# lanes and load buffers, in lane order
set lane_master vpu_lane
set buffer_master RM_IHPSG13_1P_64x64_c2_bm_bist
set lanes [instances_of $block $lane_master 4]
set buffers [instances_of $block $buffer_master 4]
set lane_width [ord::dbu_to_microns [[$db findMaster $lane_master] getWidth]]
set lane_height [ord::dbu_to_microns [[$db findMaster $lane_master] getHeight]]
set buffer_width [ord::dbu_to_microns [[$db findMaster $buffer_master] getWidth]]
set buffer_height [ord::dbu_to_microns [[$db findMaster $buffer_master] getHeight]]

# core size
# The width is the four lanes with their channels and halos. The spine takes the height
# that gives the planned utilization of the final layout: cell area over the spine's rows,
# which are the spine less the load buffers, their halos and the rows that the halos cut
# short. The scan netlist's area, flops counted at their scan twins' area since the swap
# follows this stage, grows by 18.6% to the final layout (port buffers, the clock tree,
# repair and antenna diodes, measured on this outline in run 016). We size for 51.5%,
# inside the 50% to 52% that the utilization report takes.
set halo 10.0
set lane_channel [snap 40.0 $site_width]
set buffer_channel 60.0
set utilization 0.515
set growth 1.186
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
set buffer_kept_area [expr {4 * ($buffer_width + 2 * $halo) * ($buffer_height + 2 * $halo + $row_height)}]
set lane_margin [snap $halo $site_width ceil]
set core_width [expr {4 * $lane_width + 3 * $lane_channel + 2 * $lane_margin}]
set stack_height [expr {2 * $halo + 2 * $buffer_height + $buffer_channel}]

# The spare groups join after placement and do not grow: 49 groups of 185 um2, and a
# second flop of 64 um2 in four of them.
set spare_area [expr {49 * 185.07 + 4 * 63.50}]
set spine_height [expr {(($growth * $cell_area + $spare_area) / $utilization + $buffer_kept_area) / $core_width}]
set spine_height [snap [expr {max($spine_height, $stack_height + 60.0)}] $row_height ceil]
set core_height [snap [expr {$spine_height + 2 * $halo + $lane_height}] $row_height ceil]
puts [format "floorplan: cells %.0f um2, %.0f um2 expected at the end, load buffers with halos %.0f um2, spine %.2f um high, core %.2f x %.2f um" \
  $cell_area [expr {$growth * $cell_area}] $buffer_kept_area $spine_height $core_width $core_height]

set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks
# The cells' pins sit on a 0.48 um by 0.42 um grid, which the platform's own tracks miss,
# so the lower five layers get that pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# revision cells
# Both tie cells of every ID revision bit stay through repair, so that a metal-only change
# can move the bit's net from one to the other.
foreach inst [$block getInsts] {
  if {[string match u_csr.u_revision.* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [$pin isOutputSignal]} {
        [$pin getNet] setDoNotTouch 1
      }
    }
  }
}

# lanes
# Lane 0 sits at the west end. Every lane is R0, its ports on its south edge facing the
# spine, and its halo inside the core's north edge.
set lane_y [snap [expr {$core_y1 - $halo - $lane_height}] $row_height]
for {set index 0} {$index < 4} {incr index} {
  set lane_x [expr {$core_x0 + $lane_margin + $index * ($lane_width + $lane_channel)}]
  place_macro -macro_name [[lindex $lanes $index] getName] -location [list $lane_x $lane_y] -orientation R0 -exact
  [lindex $lanes $index] setPlacementStatus FIRM
}

# memory port window
# The memory port's pins take Metal2 and Metal4 in turn, two tracks apart on each, in
# the middle of the south edge. Write channels go west of the clock and read channels
# east, so the window is as wide as the larger half needs, and 300 um at least.
set west_memory_groups {
  {mem_awvalid mem_awready mem_awaddr* mem_awlen* mem_awsize*}
  {mem_wvalid mem_wready mem_wlast mem_wstrb* mem_wdata* mem_wuser*}
  {mem_bvalid mem_bready mem_bresp*}
}
set east_memory_groups {
  {mem_arvalid mem_arready mem_araddr* mem_arlen* mem_arsize*}
  {mem_rvalid mem_rready mem_rlast mem_rresp* mem_rdata* mem_ruser*}
}
set track 0.48
set pair_pitch [expr {2 * $track}]
set group_gap [expr {4 * $pair_pitch}]

proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -unique -dictionary $names
}

proc window_span {groups pitch gap} {
  set span 0.0
  foreach group $groups {
    set span [expr {$span + ceil([llength [port_list $group]] / 2.0) * $pitch + $gap}]
  }
  return $span
}
set half_window [expr {max(150.0, [window_span $west_memory_groups $pair_pitch $group_gap],
  [window_span $east_memory_groups $pair_pitch $group_gap]) + $group_gap}]
set middle [snap [expr {$die_x1 / 2}] $track]
puts [format "floorplan: memory port window %.1f um" [expr {2 * $half_window}]]

# load buffer stacks
# Buffers 0 and 1 stack west of the window and 2 and 3 east of it. Both macros of a stack
# are mirrored (MX), so the lower one's pins face the channel between the two and the
# upper one's face the spine logic to the north.
set stack_y0 [snap [expr {$core_y0 + $halo}] $row_height ceil]
set stack_y1 [snap [expr {$stack_y0 + $buffer_height + $buffer_channel}] $row_height ceil]
set west_x [snap [expr {$middle - $half_window - $halo - $buffer_width}] $site_width]
set east_x [snap [expr {$middle + $half_window + $halo}] $site_width ceil]
foreach index {0 1 2 3} x [list $west_x $west_x $east_x $east_x] y [list $stack_y0 $stack_y1 $stack_y0 $stack_y1] {
  place_macro -macro_name [[lindex $buffers $index] getName] -location [list $x $y] -orientation MX -exact
  [lindex $buffers $index] setPlacementStatus FIRM
}

# keep-outs
# Rows stop short of every macro by its halo, and a blockage over macro and halo keeps
# the global placer out too. The lane band, channels included, carries no rows, so the
# channels between lanes stay plain.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach macro $buffers {
  set box [$macro getBBox]
  create_blockage -region [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
}
set band_y0 [expr {$lane_y - $halo}]
create_blockage -region [list $core_x0 $band_y0 $core_x1 $core_y1]
set band_dbu [expr {round($band_y0 * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_dbu} {
    odb::dbRow_destroy $row
  }
}

# ports
# Memory port and clock on the south edge, the clock in the middle of the window.
# Dispatch, scalar return, configuration, resets and interrupt on the west edge, test on
# the east edge, both on Metal3 from the south corner up.
# The clock pin is as wide as the trunk rule, so the trunk reaches it without narrowing.
place_pin -pin_name clk -layer Metal4 -location [list $middle 0.4] -pin_size {0.4 0.8}

proc place_south_pairs {names x pitch} {
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    set pin_x [expr {$x + ($index / 2) * $pitch + ($index % 2) * 0.48}]
    place_pin -pin_name $name -layer $layer -location [list $pin_x 0.4] -pin_size {0.2 0.8}
    incr index
  }
}

set x [expr {$middle - $group_gap}]
foreach group [lreverse $west_memory_groups] {
  set names [port_list $group]
  set x [expr {$x - ceil([llength $names] / 2.0) * $pair_pitch}]
  place_south_pairs $names $x $pair_pitch
  set x [expr {$x - $group_gap}]
}
set x [expr {$middle + $group_gap}]
foreach group $east_memory_groups {
  set names [port_list $group]
  place_south_pairs $names $x $pair_pitch
  set x [expr {$x + ceil([llength $names] / 2.0) * $pair_pitch + $group_gap}]
}

set side_layer Metal3
set side_pitch [expr {3 * 0.42}]
set side_gap [expr {4 * $side_pitch}]
set west_groups {
  {rst_n cfg_rst_n cfg_phase}
  {irq}
  {csr_awvalid csr_awready csr_awaddr* csr_wvalid csr_wready csr_wstrb* csr_wdata* csr_bvalid csr_bready csr_bresp*}
  {csr_arvalid csr_arready csr_araddr* csr_rvalid csr_rready csr_rresp* csr_rdata*}
  {sres_valid sres_ready sres_data*}
  {disp_valid disp_ready disp_instr* disp_rs1* disp_rs2*}
}
set east_groups {
  {scan_en test_mode}
  {scan_in*}
  {scan_out*}
}
foreach edge {west east} x [list 0.4 [expr {$die_x1 - 0.4}]] {
  set y [snap [expr {$core_y0 + 2 * $row_height}] 0.42 ceil]
  foreach group [set ${edge}_groups] {
    foreach name [port_list $group] {
      place_pin -pin_name $name -layer $side_layer -location [list $x $y] -pin_size {0.8 0.2}
      set y [expr {$y + $side_pitch}]
    }
    set y [expr {$y + $side_gap - $side_pitch}]
  }
  if {$y > $band_y0} {
    error "floorplan: $edge ports run past the spine at $y um"
  }
}

source flow/common/save.tcl
