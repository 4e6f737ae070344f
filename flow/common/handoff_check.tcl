# Hand-off SDC check: a fresh session times one level, mode and corner from the hand-off
# files alone, and every endpoint's slack and every input port's slack must equal the
# sign-off's within the tolerance

package require json

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set session "$level $mode $corner"
set tolerance_ps $::env(HANDOFF_TOLERANCE_PS)

proc verdict {status text} {
  puts "HANDOFF SDC $status $::session: $text"
  exit [expr {$status ne "PASS"}]
}

# The SDC must stand alone, without the sign-off's installation or any sourced file.
set channel [open $::env(HANDOFF_SDC)]
set constraints [read $channel]
close $channel
if {[string first /opt/signoff $constraints] >= 0} {
  verdict FAIL "the SDC names /opt/signoff"
}
if {[regexp -line {^\s*source\M} $constraints]} {
  verdict FAIL "the SDC sources another file"
}

# sign-off's figures
# The worst slacks come from its report. Its list of endpoints holds the worst slack of
# every endpoint on each side, and the input delays and drives that it timed.
set channel [open $::env(HANDOFF_REPORT)]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel
foreach side {setup hold} {
  set name ${side}_slack_${mode}_$::env(HANDOFF_CORNER_NAME)_ns
  if {![dict exists $figures $name]} {
    verdict FAIL "the sign-off's report has no $name"
  }
  set signoff($side) [dict get $figures $name]
}

set signoff_ends [dict create]
set signoff_port_constraints {}
set channel [open $::env(HANDOFF_ENDPOINTS)]
foreach line [split [read $channel] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      lassign $fields kind path_side role port slack endpoint
      dict set signoff_ends [list $path_side $endpoint] $slack
    }
    sdc {
      if {[lindex $fields 1] in {set_input_delay set_driving_cell}} {
        lappend signoff_port_constraints [lrange $fields 1 end]
      }
    }
  }
}
close $channel
if {[dict size $signoff_ends] == 0} {
  verdict FAIL "the sign-off's list $::env(HANDOFF_ENDPOINTS) holds no endpoint"
}

# session as a chip team would open it
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set ::SIGNOFF_ROLE $corner
source flow/common/long_life.tcl

# The grade's early and late derates need on-chip variation. The sign-off also times
# recovery, removal and clock gating checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_parasitic_annotation
set handoff(setup) [sta::worst_slack -max]
set handoff(hold) [sta::worst_slack -min]
report_checks -path_delay max -digits 4 -format full_clock_expanded
report_checks -path_delay min -digits 4 -format full_clock_expanded

# endpoints
# The sign-off lists each endpoint once a side with its worst path, as does this search.
set handoff_ends [dict create]
foreach path_side {max min} {
  foreach end [find_timing_paths -path_delay $path_side -group_path_count 10000000] {
    set key [list $path_side [get_full_name [$end pin]]]
    set slack [get_property $end slack]
    if {![dict exists $handoff_ends $key] || $slack < [dict get $handoff_ends $key]} {
      dict set handoff_ends $key $slack
    }
  }
}

# A difference is kept as {ps what here sign-off}. A slack that one side times and the
# other does not counts as an infinite difference.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}
proc difference {what here there} {
  if {[finite $here] && [finite $there]} {
    set ps [expr {abs($here - $there) * 1000.0}]
  } elseif {$here eq $there} {
    set ps 0.0
  } else {
    set ps Inf
  }
  list $ps $what $here $there
}
set differences {}
proc compare {what here there} {
  lappend ::differences [difference $what $here $there]
}

set only_signoff {}
set only_handoff {}
array set compared {setup 0 hold 0}
dict for {key slack} $signoff_ends {
  lassign $key path_side endpoint
  set side [expr {$path_side eq "max" ? "setup" : "hold"}]
  if {[dict exists $handoff_ends $key]} {
    compare "$endpoint ($side)" [dict get $handoff_ends $key] $slack
    incr compared($side)
  } else {
    lappend only_signoff "$endpoint ($side)"
  }
}
dict for {key slack} $handoff_ends {
  if {![dict exists $signoff_ends $key]} {
    lassign $key path_side endpoint
    lappend only_handoff "$endpoint ([expr {$path_side eq "max" ? "setup" : "hold"}])"
  }
}
foreach side {setup hold} {
  compare "worst $side" $handoff($side) $signoff($side)
}

# input ports
# A path from an input port decides no endpoint's slack where another path to that
# endpoint is worse, and at the top some ports decide none, so a wrong input delay there
# would pass the endpoint comparison. The sign-off's list has no slack per start point, so
# we time the inputs again under the sign-off's own input delays and drives and compare
# each port's worst slack, which moves with its delay or drive on every path alike.

# A port that reaches no endpoint, being unconnected or held by a case, still shows a
# slack in this timer, made up from its arrival alone. Such ports are left out and counted.
set input_ports {}
set unreached 0
foreach port [all_inputs -no_clocks] {
  if {[llength [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]]} {
    lappend input_ports $port
  } else {
    incr unreached
  }
}
foreach port $input_ports {
  foreach name {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set port_slack([get_full_name $port],$name) [get_property $port $name]
  }
}

# The sign-off's list names each object as KIND:NAME.
proc objects {field} {
  set found {}
  foreach word [split $field " "] {
    if {![regexp {^(clocks|pins|ports):(.+)$} $word -> kind name]} {
      return $field
    }
    lappend found [list $kind $name]
  }
  return $found
}

# input delays of each side by port, as clock and clock edge
set handoff_delays [dict create]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_input_delay\M} $line]} continue
  set clock {}
  regexp {\s-clock\s+\[get_clocks \{([^\}]*)\}\]} $line -> clock
  set edge [expr {[regexp {\s-clock_fall\M} $line] ? "fall" : "rise"}]
  foreach {-> port} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
    dict lappend handoff_delays $port [list $clock $edge]
  }
}
set signoff_delays [dict create]
set signoff_records [dict create]
foreach record $signoff_port_constraints {
  set clock {}
  set ports {}
  set command [lindex $record 0]
  foreach field [lrange $record 1 end] {
    set found [objects $field]
    if {$found eq $field} {
      if {$field ne "-add_delay"} {
        lappend command $field
      }
      continue
    }
    foreach object $found {
      lassign $object kind name
      switch $kind {
        clocks { set clock $name }
        ports { lappend ports $name }
      }
    }
    lappend command [lmap object $found { get_[lindex $object 0] [lindex $object 1] }]
  }
  set edge [expr {"-clock_fall" in $record ? "fall" : "rise"}]
  foreach port $ports {
    if {[lindex $record 0] eq "set_input_delay"} {
      dict lappend signoff_delays $port [list $clock $edge]
    }
    dict lappend signoff_records $port $command
  }
}

# Removing an input delay, or setting one that replaces a delay on another clock edge,
# crashes this timer (3.1.0) once it has timed the design. A port whose delays differ in
# clock or edge is therefore refused here, and on the others the sign-off's delays are set
# without -add_delay, which replaces each value in place.
foreach port [lsort -unique [concat [dict keys $handoff_delays] [dict keys $signoff_delays]]] {
  set here [lsort -unique [expr {[dict exists $handoff_delays $port] ? [dict get $handoff_delays $port] : {}}]]
  set there [lsort -unique [expr {[dict exists $signoff_delays $port] ? [dict get $signoff_delays $port] : {}}]]
  if {$here ne $there} {
    compare "input $port (clocks)" [join [lmap key $here { join $key " " }] ", "] [join [lmap key $there { join $key " " }] ", "]
    dict unset signoff_records $port
  }
}
dict for {port commands} $signoff_records {
  foreach command $commands {
    {*}$command
  }
}

# Delays changed after a timing update leave their ports untimed in this timer until every
# delay is calculated afresh.
sta::delays_invalid
set port_count 0
foreach port $input_ports {
  set name [get_full_name $port]
  set timed 0
  foreach side {setup hold} path_side {max min} {
    set worse {}
    foreach edge {rise fall} {
      set here $port_slack($name,slack_${path_side}_$edge)
      set there [get_property $port slack_${path_side}_$edge]
      if {![finite $here] && ![finite $there]} continue
      set difference [difference "input $name ($side)" $here $there]
      if {$worse eq "" || [lindex $difference 0] > [lindex $worse 0]} {
        set worse $difference
      }
    }
    if {$worse ne ""} {
      lappend differences $worse
      set timed 1
    }
  }
  incr port_count $timed
}

# verdict
set over {}
set largest [lrange [lindex $differences 0] 0 1]
foreach difference $differences {
  lassign $difference ps what
  if {$ps > [lindex $largest 0]} {
    set largest [list $ps $what]
  }
  if {$ps > $tolerance_ps} {
    lappend over $difference
  }
}
set over [lsort -real -decreasing -index 0 $over]
proc shown {value} {
  if {[finite $value]} {
    return [format "%+.4f ns" $value]
  }
  return [expr {$value eq "" ? "none" : $value}]
}
foreach difference [lrange $over 0 19] {
  lassign $difference ps what here there
  puts [format "Over the limit: %s, %s here, %s in the sign-off" $what [shown $here] [shown $there]]
}

set text [list [format "%d endpoint slacks (%d setup, %d hold) and %d input ports compared (%d reach no endpoint)" \
  [expr {$compared(setup) + $compared(hold)}] $compared(setup) $compared(hold) $port_count $unreached]]
if {[lindex $largest 0] eq "Inf"} {
  lappend text "largest difference at [lindex $largest 1], present on one side only"
} else {
  lappend text [format "largest difference %.1f ps at %s (limit %s ps)" {*}$largest $tolerance_ps]
}
foreach side {setup hold} {
  lappend text [format "%s %+.4f ns (sign-off %+.4f)" $side $handoff($side) $signoff($side)]
}
set failed 0
if {[llength $over]} {
  set first [lmap difference [lrange $over 0 2] { lindex $difference 1 }]
  lappend text "[llength $over] over the limit, first [join $first {, }]"
  set failed 1
}
foreach {names where} [list $only_signoff "only in the sign-off's list" $only_handoff "only in this session"] {
  if {[llength $names]} {
    lappend text "[llength $names] endpoints $where, first [join [lrange $names 0 2] {, }]"
    set failed 1
  }
}
verdict [expr {$failed ? "FAIL" : "PASS"}] [join $text ", "]
