# Copy a flat netlist with one output port turned into an inner wire, for the equivalence check
# usage: tclsh tools/drop_port.tcl PORT IN.v OUT.v

lassign $argv port source target
set text [read [open $source]]

# header
set start [string first "(" $text]
set end [string first ");" $text $start]
set names [lmap name [split [string range $text [expr {$start + 1}] [expr {$end - 1}]] ","] {string trim $name}]
set kept [lsearch -all -inline -not -exact $names $port]
if {[llength $kept] == [llength $names]} {
  error "drop_port: $source has no port $port"
}
set text [string replace $text [expr {$start + 1}] [expr {$end - 1}] [join $kept ",\n    "]]

# declaration
set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]
if {$count != 1} {
  error "drop_port: no single output declaration of $port in $source"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
