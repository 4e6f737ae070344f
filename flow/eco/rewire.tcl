# Metal-only ECO: the change's pins move to the spares and their new nets, the new paths
# are timed on the release's extracted parasitics, and only the touched nets are routed

# corners and layers as in the top's route stage
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::env(LIB_FILES) {}

set ::clock_tree_built 1
source flow/vpu/output_margin.tcl
source flow/common/open.tcl
source $::env(TOP_BACKEND_HOOKS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule long_life_trunk]
set trunk_nets [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq $trunk_rule ? [$net getName] : [continue]}}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
keep_net_layers $trunk_nets Metal4 Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-$::env(MAX_ROUTING_LAYER) 0.15
aim_at_signoff

# release parasitics
# Every net that the change leaves alone keeps the release's extracted wiring. The timer
# drops a net's parasitics when its pins change, and those nets get estimates below.
read_spef -corner slow $::env(ECO_BASE_SPEF)
read_spef -corner fast $::env(ECO_BASE_SPEF)

# instances by their RTL or spare names
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [lindex [split [string map {\\ {}} [$inst getName]] $] 0] $inst
}
proc instance {name} {
  if {![dict exists $::instances $name]} {
    error "eco: no instance $name"
  }
  dict get $::instances $name
}

# signals found in the release's netlist
set signals [dict create]
set channel [open $::env(ECO_SIGNALS)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name polarity net
  dict set signals "[expr {$polarity eq "-" ? "~" : ""}]$name" $net
}
close $channel
proc signal_net {name} {
  if {![dict exists $::signals $name]} {
    error "eco: no net in the release's netlist carries $name"
  }
  set net [$::block findNet [dict get $::signals $name]]
  if {$net eq "NULL"} {
    error "eco: no net [dict get $::signals $name]"
  }
  return $net
}

proc group_net {inst level} {
  if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    error "eco: [$inst getName] is not a spare, so it has no tie net"
  }
  set names [expr {$level eq "high" ? [list ${group}_high] : [list ${group}_low0 ${group}_low1]}]
  lmap name $names {$::block findNet $name}
}

# The count of a sweep is taken from SCRUB_SWEEPS bit 0 changing, which holds only while
# that register's clock is not gated: its enable must sit in front of D.
set counter_clock [[[instance u_csr.u_perf.scrub_sweeps\[0\]] findITerm CLK] getNet]
foreach pin [$counter_clock getITerms] {
  if {[$pin isOutputSignal] && [string match sg13g2_*lgcp* [[[$pin getInst] getMaster] getName]]} {
    error "eco: SCRUB_SWEEPS bit 0 is on a gated clock, so its D and Q do not show a count"
  }
}

# sources, all read before any pin moves
set edits {}
set channel [open $::env(ECO_CHANGE)]
foreach line [split [read $channel] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  set source [lassign $line name pin kind]
  set inst [instance $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  switch $kind {
    signal {
      set net [signal_net [lindex $source 0]]
    }
    pin {
      set net [[[instance [lindex $source 0]] findITerm [lindex $source 1]] getNet]
      if {$net eq "NULL"} {
        error "eco: [lindex $source 0]/[lindex $source 1] has no net"
      }
    }
    net {
      set net eco_[lindex $source 0]
    }
    low - high {
      set nets [group_net $inst $kind]
      set net [expr {[$iterm getNet] in $nets ? "keep" : [lindex $nets 0]}]
    }
    default {
      error "eco: unknown source $kind in '$line'"
    }
  }
  lappend edits $iterm $net
}
close $channel

# pins
global_route -start_incremental
set touched [dict create]
set lost [dict create]
set added [dict create]
foreach {iterm net} $edits {
  if {$net eq "keep"} continue
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    dict set lost [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {$net ne ""} {
    if {[string match eco_* $net]} {
      set name $net
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched [$net getName] $net
    dict lappend added [$net getName] $iterm
  }
  $inst setDoNotTouch $held
}
# A net that the change leaves without pins, such as the revision cell's open output, goes.
dict for {name net} $touched {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
    puts "eco: net $name left without pins, removed"
  }
}
set touched_nets [dict values $touched]
puts "eco: [expr {[llength $edits] / 2}] pins, [llength $touched_nets] nets touched"
set report [open $::env(RESULTS_DIR)/reports/eco_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched_nets] {
  puts $report "[$net getName] [llength [$net getITerms]] pins"
}
close $report

# clocks of the spare flops
# Each spare flop has sat on a leaf of its clock since release 2.1. Its leaf, the leaf's
# sinks and the flop's clock arrival are listed for the plan.
set channel [open $::env(RESULTS_DIR)/reports/spare_flop_clocks.txt w]
puts $channel "flop x_um y_um leaf sinks arrival_ns"
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d+_flop} [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  puts $channel [format "%s %.1f %.1f %s %d %.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [$net getName] [expr {[llength [$net getITerms]] - 1}] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
}
close $channel

# new paths before routing
# Every net that the change leaves alone keeps the release's extracted parasitics. The
# timer drops them from a net whose pins change, so each touched net is estimated as the
# bounding box of its pins on Metal2 and Metal3, 0.173 fF a micron as in the spares'
# reach. The estimates are taken off again before the route.
foreach net $touched_nets {
  set box [$net getTermBBox]
  set_load [expr {0.000173 * [ord::dbu_to_microns [expr {[$box getDX] + [$box getDY]}]]}] [get_nets [$net getName]]
}

# The paths through every pin that the change connects, and through the driver of every
# net that it touches, since a net that gains a load slows its other loads too.
set new_pins {}
foreach {iterm net} $edits {
  if {[$iterm isOutputSignal] || [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
    lappend new_pins [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
}
foreach net $touched_nets {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend new_pins [get_full_name [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
    }
  }
}
set new_pins [get_pins [lsort -unique $new_pins]]
set channel [open $::env(RESULTS_DIR)/reports/eco_pins.txt w]
puts $channel [join [lmap pin $new_pins {get_full_name $pin}] \n]
close $channel
set plan [open $::env(RESULTS_DIR)/reports/eco_plan_timing.txt w]
puts $plan "Worst path through each pin that the change connects, before routing: release parasitics and estimates of the touched nets"
close $plan
foreach pin $new_pins {
  report_checks -path_delay max -through $pin -format end -digits 3 >> $::env(RESULTS_DIR)/reports/eco_plan_timing.txt
  report_checks -path_delay min -through $pin -format end -digits 3 >> $::env(RESULTS_DIR)/reports/eco_plan_timing.txt
}
report_checks -path_delay max -through $new_pins -group_path_count 10 -digits 3 >> $::env(RESULTS_DIR)/reports/eco_plan_timing.txt
report_checks -path_delay min -through $new_pins -group_path_count 10 -digits 3 >> $::env(RESULTS_DIR)/reports/eco_plan_timing.txt

foreach net $touched_nets {
  set_load 0 [get_nets [$net getName]]
}

# routing of the touched nets alone
# They keep to Metal2 and Metal3, so that Metal4, Metal5 and the vias between them stay
# release 2.1's masks. Every cell pin is on Metal1, which the change touches anyway.
# Nets that lose a pin lose their wiring. Every net that the change leaves alone is held,
# so that the router does not route it again, although it may still shift one aside to
# make way.
keep_net_layers [lmap net $touched_nets {$net getName}] Metal2 Metal3
foreach net $touched_nets {
  if {[dict exists $lost [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
detailed_route -output_drc $::env(RESULTS_DIR)/reports/route_drc.rpt
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "eco: [llength $held_nets] nets held through the route"

# The router drops the trunk's jog patches of release 2.1 where it passes, and the
# patch step of the route stage puts them back.
source flow/common/trunk_patch.tcl
check_antennas -report_file $::env(RESULTS_DIR)/reports/antennas.rpt

source flow/common/save.tcl
