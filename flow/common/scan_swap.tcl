# Scan swap: every flop becomes its scan twin, on scan enable, and every clock gate opens in test mode

source flow/common/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan swap: the level has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}
set scan_enable [port_net $block scan_en]
set test_mode [port_net $block test_mode]

# flops
# The twin has two pins more, which the database can't swap in place, so each flop is
# made again under its own name with its connections.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master_name -> flop]} continue
  set twin [$db findMaster sg13g2_s$flop]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for [$inst getName] ($master_name)"
  }
  set name [$inst getName]
  set connections {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {terminal net} $connections {
    [$inst findITerm $terminal] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

# clock gates
# Synthesis ties the test pin of the gates it infers to 0. Test mode must open every gate,
# so those pins move to test_mode. Gates whose test pin the RTL already drives keep it.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    set driver_is_tie 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set driver_is_tie 1
      }
    }
    if {!$driver_is_tie} continue
    $pin disconnect
  }
  $pin connect $test_mode
  incr opened
}

# unloaded tie cells
# The ID revision's held ties stay, loaded or not.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan swap: $swapped flops to scan twins, $opened clock gates opened by test_mode"

source flow/common/save.tcl
