# Placed level: constraints, macro placement and supplies must be whole before it goes on

source flow/common/open.tcl

set block [ord::get_db_block]
set failures {}
set lines {}

# constraints
# Ports without delays, unclocked registers, loops and unconstrained endpoints all fail.
# Constraints that match nothing already stopped the stage that read them.
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
}
set setup_lines [regexp -all -line {^\S.*$} $setup_text]
lappend lines "constraints: [expr {$setup_lines ? $setup_text : {check_setup clean}}]"
if {$setup_lines} {
  lappend failures constraints
}

# macros
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
lappend lines "macros: [llength $macros] placed"

# supplies
# Every cell and macro has each supply pin on VDD or VSS, and the grid reaches them all.
set open_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on VDD or VSS"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net is not connected: $message"
  }
}
lappend lines "supplies: $open_pins open supply pins"

set verdict [expr {[llength $failures] ? "PLACED CHECKS FAIL" : "PLACED CHECKS PASS"}]
set report [open $::env(RESULTS_DIR)/$::env(FLOW_STAGE).txt w]
puts $report [join [concat $lines $failures [list $verdict]] \n]
close $report
puts [join [concat $failures [list $verdict]] \n]
if {[llength $failures]} {
  exit 1
}
