# Long-life grade set-up: aging derate, transition limits and the clock trunk wire rule

# corner of this session
# Sign-off names the corner's role for each session it opens. The flow passes its own
# corner in FLOW_CORNER. A session that names neither is taken as slow, the binding one.
set long_life_role slow
foreach name {SIGNOFF_ROLE SIGNOFF_CORNER FLOW_CORNER} {
  if {[info exists ::$name]} {
    set long_life_role [set ::$name]
    break
  } elseif {[info exists ::env($name)]} {
    set long_life_role $::env($name)
    break
  }
}

# derates
# The 7% aging applies at the slow corner only, on cell delays and on clock wires, on top of
# the 5% variation. Data wires keep 5%. Early delays are never aged, so hold stays unaged.
if {[string match -nocase *slow* $long_life_role]} {
  set_timing_derate -late -cell_delay 1.1235
  set_timing_derate -late -net_delay -clock 1.1235
  set_timing_derate -late -net_delay -data 1.05
} else {
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# transition limits
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# clock trunk wire rule
# Only a layout session defines it, once, from the kit's own minimum widths, and keeps it in
# the database. Metal4 and Metal5 get twice their width and spacing, the other layers their
# own. The clock tree stage assigns it to the trunk nets.
if {[info exists ::env(FLOW_LEVEL)] && [info commands create_ndr] ne ""
    && [info commands ord::get_db_block] ne "" && [ord::get_db_block] ne "NULL"} {
  set long_life_block [ord::get_db_block]
  if {[$long_life_block findNonDefaultRule long_life_trunk] eq "NULL"} {
    set long_life_widths {}
    set long_life_spacings {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set factor [expr {[$layer getName] in {Metal4 Metal5} ? 2.0 : 1.0}]
      lappend long_life_widths [$layer getName] [expr {$factor * [ord::dbu_to_microns [$layer getWidth]]}]
      lappend long_life_spacings [$layer getName] [expr {$factor * [ord::dbu_to_microns [$layer getSpacing]]}]
    }
    create_ndr -name long_life_trunk -width $long_life_widths -spacing $long_life_spacings
    puts "long_life: trunk rule widths $long_life_widths spacings $long_life_spacings"
  }
}
