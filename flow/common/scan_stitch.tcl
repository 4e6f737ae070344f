# Scan stitch by placement: one chain for each scan_in port, in a serpentine over the placed flops

source flow/common/open.tcl

set block [ord::get_db_block]
set max_chain_length 500
set band_height 60.0

# scan flops and chain ports
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# The level's own chains are the scan inputs that no hardened block takes, since a block's
# chains pass through the level on their own ports.
proc feeds_block {net} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {![$pin isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [feeds_block $output]} {
        return 1
      }
    }
  }
  return 0
}
set chain_ports {}
foreach name [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || ![feeds_block $net]} {
    lappend chain_ports [regsub {^scan_in} $name {}]
  }
}
set chains [llength $chain_ports]
if {!$chains} {
  error "scan stitch: no scan_in port is free for the level's own chains"
}
set chain_length [expr {int(ceil(double([llength $flops]) / $chains))}]
if {$chain_length > $max_chain_length} {
  error "scan stitch: [llength $flops] flops in $chains chains need $chain_length a chain, over $max_chain_length"
}

# serpentine order
# Bands of 60 um run across the level from the south edge, where the scan ports are,
# alternately west to east and east to west. Cutting that path into equal pieces gives
# chains whose neighbours sit close together.
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $along [$inst getName] $inst]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]

# The chain starts behind the scan input's port buffer, where it has one.
proc chain_start {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [[[lindex $loads 0] getInst] findITerm X]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block ${name}_buffered]
    }
    set net [$output getNet]
  }
  return $net
}

# A synchronizer's first stage may go metastable, so it never drives a scan output.
proc first_stage {inst} {
  string match *stage1_n* [$inst getName]
}

# stitch
set report [open $::env(RESULTS_DIR)/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [lindex $chain_ports $chain]
  set members [lrange $ordered [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  if {[llength $members] > 1 && [first_stage [lindex $members end]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  set previous [chain_start $block scan_in$index]
  foreach inst $members {
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm Q] connect $previous
    }
  }

  # The RTL drives the scan outputs with a placeholder, whose logic goes once the port
  # buffer, or else the port itself, moves to the chain.
  set port [$block findBTerm scan_out$index]
  set old [$port getNet]
  set driver NULL
  if {$old ne "NULL"} {
    foreach pin [$old getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$old ne "NULL"} {
      $port disconnect
    }
    $port connect $previous
  }
  puts $report "chain $index length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
}
close $report

# placeholder logic
# Cells whose outputs no longer reach anything are removed, repeatedly, so the cone that
# drove the old scan outputs goes with them. Held cells, the spares and the revision's
# ties, stay.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst isDoNotTouch]} continue
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {![llength $outputs]} continue
    set used 0
    foreach pin $outputs {
      set net [$pin getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set used 1
      }
    }
    if {$used || [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set nets [lmap pin $outputs {expr {[$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}

puts "scan stitch: [llength $flops] flops in $chains chains of at most $chain_length, $removed unloaded cells removed"

source flow/common/save.tcl
