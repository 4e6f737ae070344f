# Constant trees
# Timing repair buffers a few tie nets into trees of buffers and inverters, such as the
# tied resets of flops without one. The router's timer computes no slew on a constant
# net, and after routing such trees reached 1.4 to 1.9 ns at the sign-off. Each tree goes,
# and every load it fed gets a tie cell of its own. On a routed design the hub nets lose
# their wires, to be routed again with the new tie nets.

set block [ord::get_db_block]
set hubs {}
set trees {}
set loads {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName] -> level] || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] getNet]
  if {$net eq "NULL"} continue
  dict set hubs $level $net
  set queue [list $net $level 0]
  while {[llength $queue]} {
    set queue [lassign $queue net level in_tree]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set load [$pin getInst]
      set kind {}
      regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName] -> kind
      set output NULL
      if {$kind ne ""} {
        set output [[$load findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      }
      # A buffer that drives a port net held by dont_touch stays, as a load of the tree.
      if {$kind eq "" || $output eq "NULL" || [$output isDoNotTouch]} {
        if {$in_tree && ![$net isDoNotTouch]} {
          lappend loads $pin $level
        }
        continue
      }
      lappend trees $load
      lappend queue $output [expr {$kind eq "buf" ? $level : ($level eq "hi" ? "lo" : "hi")}] 1
    }
  }
}
foreach {pin level} $loads {
  $pin disconnect
  $pin connect [dict get $hubs $level]
}
dict for {level hub} $hubs {
  if {[llength $trees] && [$hub getWire] ne "NULL"} {
    odb::dbWire_destroy [$hub getWire]
  }
}
foreach inst $trees {
  set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  set net [$output getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "constant trees: [llength $trees] buffers and inverters on tie nets removed"
if {!$share_ties} {
  repair_tie_fanout sg13g2_tiehi/L_HI
  repair_tie_fanout sg13g2_tielo/L_LO
  return
}
if {![llength $trees]} return

# ties by neighbourhood
# On a routed design every tied pin, tree loads and the rest, goes to a tie cell shared
# with at most seven neighbours in a 30 um square, within the kit's fanout of 8. A tie
# cell for each pin took 8,600 cells (62,000 um2) at the top. Before the tree is built,
# the lane keeps a tie cell for each pin, as its layout of record had. The new tie nets are held from repair, which
# would otherwise buffer them into trees again. Ties on port nets stay as they are.
set tie_outputs {hi L_HI lo L_LO}
set bin [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
set tied [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName] -> level] || [$inst isDoNotTouch]} continue
  set output [$inst findITerm [dict get $tie_outputs $level]]
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getBTerms]] || [$net isDoNotTouch])} continue
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {$pin eq $output} continue
      lassign [$pin getAvgXY] found x y
      dict lappend tied [list $level [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y $pin]
      $pin disconnect
    }
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
set tie_count 0
dict for {key members} $tied {
  set level [lindex $key 0]
  set members [lsort -integer -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first 8} {
    set chunk [lrange $members $first [expr {$first + 7}]]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tie$level] tie_cell_${level}_$tie_count]
    set net [odb::dbNet_create $block tie_${level}_$tie_count]
    [$tie findITerm [dict get $tie_outputs $level]] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $chunk {
      lassign $member x y pin
      $pin connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
    $tie setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr tie_count
  }
}
global_connect
puts "constant trees: $tie_count tie cells for [dict size $tied] neighbourhoods"
