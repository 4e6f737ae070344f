# Wire and via resistance as the technology LEF gives them
# The kit's RC settings, a fit to other designs, give Via1 to Via4 2 ohms where the
# technology LEF gives 20, and the metals figures of their own. They are written into the
# database's layers, which the extraction then reads. The sign-off reads the LEF's, and
# a 520 um net round the lane's bank stack read 1.33 ns of slew there and under 1.2 ns
# here, so every session takes the LEF's resistance back. Capacitance stays the kit's.

set lef_layer {}
set lef_file [open $::env(TECH_LEF)]
foreach line [split [read $lef_file] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set lef_layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $lef_layer} {
    set lef_layer {}
  } elseif {$lef_layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> per_square value]} {
    set layer [[ord::get_db_tech] findLayer $lef_layer]
    if {$layer eq "NULL"} continue
    if {[$layer getType] eq "CUT"} {
      set_layer_rc -via $lef_layer -resistance [expr {$value / 1000.0}]
    } elseif {[$layer getType] eq "ROUTING" && $per_square ne ""} {
      set_layer_rc -layer $lef_layer -resistance [expr {$value / [ord::dbu_to_microns [$layer getWidth]] / 1000.0}]
    }
  }
}
close $lef_file
