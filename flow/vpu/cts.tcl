# Top clock tree: trunk from the clk pin along the spine to the lanes, load buffers and spine sinks, then timing repair

# corners
# The session holds both corners, so that hold is repaired where it binds. The derates of
# the grade set-up are not kept apart by corner, so the fast corner is timed aged too,
# which only makes its setup pessimistic. Early delays stay unaged at both.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::env(LIB_FILES) {}
source flow/common/open.tcl
source $::env(TOP_BACKEND_HOOKS)

set block [ord::get_db_block]
estimate_parasitics -placement

# lane clock diodes
# The lanes' clk pins have antenna diodes beside them on the clk net, which the tree
# builder leaves on the root. They are moved to the net at their lane's pin afterwards.
set lane_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpu_lane"} {
    lappend lane_clock_pins [$inst findITerm clk]
  }
}
set clock_diodes {}
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
  lassign [$inst getLocation] x y
  set nearest {}
  set best Inf
  foreach lane_pin $lane_clock_pins {
    set box [$lane_pin getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $lane_pin
    }
  }
  lappend clock_diodes $pin $nearest
}

# gates at their flops
set ::gate_load_ff 28
set ::gate_buffer sg13g2_buf_2
set ::gate_span_um 120
source flow/common/gate_clusters.tcl
estimate_parasitics -placement

# tree
# Leaves take at most 8 sinks, the kit's fanout limit. The larger buffers drive the
# trunk, which spans 3.3 mm from the pin to the outer lanes, and the leaf clusters get
# the smallest buffer that holds the slew. The trees are built on clk_cfg, the
# configuration gate's output, and then on clk, so every other gate is a leaf that
# drives its own flops. The spine's sinks are balanced against the lanes' own
# insertion, which the builder reads from the lane's timing view.
set config_gate [$block findInst u_cfg_gate.u_gate]
set config_clock [[$config_gate findITerm GCLK] getNet]
foreach root [list [$config_clock getName] clk] {
  clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_buffer sg13g2_buf_4 -clk_nets $root \
    -sink_clustering_size 8 -apply_ndr none {*}$::env(TOP_CLOCK_TREE_ARGS)
}
source flow/common/root_buffer.tcl

foreach {pin lane_pin} $clock_diodes {
  $pin disconnect
  $pin connect [$lane_pin getNet]
}
puts "cts: [expr {[llength $clock_diodes] / 2}] clock diodes moved to their lanes' clock nets"

# early load buffer clocks
# A load buffer's read data leaves the macro 6.06 ns after its clock, aged, so the read
# into the capture registers binds. Each macro's clock pin moves one level up the tree,
# ahead of its leaf buffer, which gives the read about one buffer delay more. A second
# level took the unit's skew over every clock pin to 0.79 ns. The macro's own inputs
# have some 5 ns to spare and gain hold margin by it.
set early_levels 1
set load_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    lappend load_buffers $inst
  }
}
foreach macro $load_buffers {
  set pin [$macro findITerm A_CLK]
  set net [$pin getNet]
  set passed {}
  for {set level 0} {$level < $early_levels} {incr level} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    lappend passed [$driver getName]
  }
  set leaf_net [$pin getNet]
  $pin disconnect
  $pin connect $net
  puts "cts: [$macro getName] clocked ahead of [join $passed {, }]"

  # A leaf buffer that clocked the macro alone is left without a load, so it goes.
  set loads 0
  set leaf_driver NULL
  foreach other [$leaf_net getITerms] {
    if {[$other isOutputSignal]} {
      set leaf_driver [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $leaf_driver ne "NULL"} {
    puts "cts: [$leaf_driver getName] removed, its only load moved up"
    odb::dbInst_destroy $leaf_driver
    odb::dbNet_destroy $leaf_net
  }
}

# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# configuration clock ahead
# The builder gives the configuration gate's pin too little lead for the tree behind it
# (about 0.8 ns), so the configuration flops came 1.1 ns after the core's latest. The
# gate's pin moves up the clk tree a level at a time until they come no later.
proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}
set config_pins [all_registers -clock clk_cfg -clock_pins]
set config_names [lmap pin $config_pins {get_full_name $pin}]
set core_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_full_name $pin] ni $config_names} {
    lappend core_pins $pin
  }
}
set core_latest [latest_arrival $core_pins]
set config_pin [$config_gate findITerm CLK]
for {set level 0} {$level < 6} {incr level} {
  set config_latest [latest_arrival $config_pins]
  puts [format "cts: configuration clock at %.3f ns, core clock at %.3f ns" $config_latest $core_latest]
  if {$config_latest <= $core_latest} break
  set net [$config_pin getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
  $config_pin disconnect
  $config_pin connect [[$driver findITerm A] getNet]
  puts "cts: configuration gate clocked ahead of [$driver getName]"
  if {[llength [$net getITerms]] == 1} {
    puts "cts: [$driver getName] removed, its only load moved up"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
}

report_clock_skew -digits 3

# hold margin into the load buffers
# The macros' hold checks are steeper than a flop's, so repair aims 0.1 ns past the
# uncertainty at their clock pins, as in the lane.
set buffer_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.15 $buffer_clock_pins

# Timing and repairs read long wires as the sign-off does.
aim_at_signoff

# port nets
# Every port keeps its own buffer, so the nets between port and buffer are left alone.
# Logic that repair rebuilds would otherwise take a port straight into a gate. The scan
# inputs run straight to their chains' first flops and stay free for hold repair. The
# supplies stay free too, or the fill cells are never joined to them.
set port_nets [get_nets -of_objects [get_ports * -filter "name != clk && name !~ scan_in* && name != VDD && name != VSS"]]
set_dont_touch $port_nets

# timing repair
# Repair buffers nets of over 500 um, such as the resets' branches across the spine, whose
# far ends the sign-off timer sees with slews past the limit. The test pins are freed of
# case analysis meanwhile, so that their trees are kept within limits too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 500 -slew_margin 45
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.2

# power recovery
# Cells on paths with slack to spare are made smaller, down to a setup margin that
# leaves room for the routed wires. Hold repair comes after it.
repair_timing -recover_power 100 -setup_margin 0.4
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement

# trunk nets
# The walk starts at the clk port and passes through buffers and clock gates. A net that
# reaches a register or load buffer clock pin is a leaf. Every other one is trunk, the
# nets to the lanes' clk pins included, and keeps to Metal4 and Metal5 at double width.
proc passes_clock {inst} {
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_*lgcp_* sg13g2_dlygate*} {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set trunk_rule [$block findNonDefaultRule long_life_trunk]
set pending [list [[$block findBTerm clk] getNet]]
set seen {}
set trunk_nets {}
set leaf_nets 0
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set leaf 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[passes_clock $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {$master ni {vpu_lane sg13g2_antennanp}} {
      set leaf 1
    }
  }
  if {$leaf} {
    incr leaf_nets
  } else {
    $net setNonDefaultRule $trunk_rule
    lappend trunk_nets [$net getName]
  }
}
keep_net_layers $trunk_nets Metal4 Metal5
puts "cts: [llength $trunk_nets] trunk nets on the rule long_life_trunk, $leaf_nets leaf nets"

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/common/save.tcl
