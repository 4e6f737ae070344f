# ECO scan: the new registers join the scan enable tree and one existing chain
#
# Each new register takes the nearest scan enable net that has room for one more load.
# The chain is the one, among those that stay within the chain limit, where the new
# registers as one run cost the least wire, and the run goes in at that point.

source flow/common/open.tcl
source flow/eco/eco.tcl

set block [ord::get_db_block]
set fanout 8
set chain_limit $::env(ECO_CHAIN_LIMIT)
set registers [eco_registers $block]
set changed {}

# scan enable
set enable_nets {}
foreach net [$block getNets] {
  set flops 0
  set gates 0
  foreach pin [eco_loads $net] {
    if {[[$pin getMTerm] getName] ne "SCE"} continue
    if {[regexp {^sg13g2_sdf} [[[$pin getInst] getMaster] getName]]} {
      incr flops
    } else {
      incr gates
    }
  }
  if {$flops && !$gates} {
    lappend enable_nets [list $net [eco_center [eco_driver $net]] [llength [eco_loads $net]]]
  }
}
foreach inst $registers {
  set place [eco_center $inst]
  set best -1
  set index 0
  foreach item $enable_nets {
    lassign $item net driver loads
    if {$loads < $fanout} {
      set distance [eco_distance $place $driver]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "eco scan: no scan enable net has room"
  }
  lassign [lindex $enable_nets $best] net driver loads
  [$inst findITerm SCE] connect $net
  lappend changed $net
  lset enable_nets $best 2 [expr {$loads + 1}]
}

# chains of the release
set channel [open $::env(ECO_SCAN_CHAINS)]
set chains {}
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\S+) length} $line -> port]} {
    set current $port
    dict set chains $current {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $current [string map {\\[ [ \\] ]} $name]
  }
}
close $channel

# the new registers as one run, nearest neighbour first, from the west
set left [lsort -integer -index {1 0} [lmap inst $registers {list $inst [eco_center $inst]}]]
set run [list [lindex $left 0]]
set left [lrange $left 1 end]
while {[llength $left]} {
  set last [lindex $run end 1]
  set best 0
  for {set index 1} {$index < [llength $left]} {incr index} {
    if {[eco_distance $last [lindex $left $index 1]] < [eco_distance $last [lindex $left $best 1]]} {
      set best $index
    }
  }
  lappend run [lindex $left $best]
  set left [lreplace $left $best $best]
}
set run_length 0
for {set index 1} {$index < [llength $run]} {incr index} {
  incr run_length [eco_distance [lindex $run $index-1 1] [lindex $run $index 1]]
}

# cheapest place, either way round
set best_cost -1
dict for {port members} $chains {
  if {[llength $members] + [llength $registers] > $chain_limit} continue
  set places [lmap name $members {eco_center [$block findInst $name]}]
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set before [lindex $places $index]
    set after [lindex $places $index+1]
    set direct [eco_distance $before $after]
    foreach way {forward backward} {
      set first [lindex $run [expr {$way eq "forward" ? 0 : "end"}] 1]
      set last [lindex $run [expr {$way eq "forward" ? "end" : 0}] 1]
      set cost [expr {[eco_distance $before $first] + [eco_distance $last $after] - $direct}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best [list $port $index $way]
      }
    }
  }
}
if {$best_cost < 0} {
  error "eco scan: no chain has room for [llength $registers] more registers"
}
lassign $best port index way
set members [dict get $chains $port]
set ordered [lmap item $run {[lindex $item 0] getName}]
if {$way eq "backward"} {
  set ordered [lreverse $ordered]
}

# stitch after member index
set next [$block findInst [lindex $members $index+1]]
set previous [[$next findITerm SCD] getNet]
foreach name $ordered {
  set inst [$block findInst $name]
  [$inst findITerm SCD] connect $previous
  lappend changed $previous
  set previous [[$inst findITerm Q] getNet]
}
set pin [$next findITerm SCD]
$pin disconnect
$pin connect $previous
lappend changed $previous
dict set chains $port [linsert $members $index+1 {*}$ordered]
puts "eco scan: [llength $ordered] registers into chain $port after [lindex $members $index], now [llength [dict get $chains $port]] long"

set report [open $::env(RESULTS_DIR)/reports/scan_chains.txt w]
dict for {port members} $chains {
  set members [lmap name $members {string map {\\ {}} $name}]
  puts $report "chain $port length [llength $members] first [lindex $members 0] last [lindex $members end]"
  foreach name $members {
    puts $report "  $name"
  }
}
close $report
eco_mark_nets $changed

source flow/common/save.tcl
