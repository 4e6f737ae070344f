# ECO finish: the top's finish, then the new paths on the extracted layout

source flow/vpu/finish.tcl

set channel [open $::env(RESULTS_DIR)/reports/eco_pins.txt]
set new_pins [get_pins [split [string trim [read $channel]] \n]]
close $channel
set report $::env(RESULTS_DIR)/reports/eco_final_timing.txt
set channel [open $report w]
puts $channel "Worst path through each pin that the change connects, on the extracted layout"
close $channel
foreach pin $new_pins {
  report_checks -path_delay max -through $pin -format end -digits 3 >> $report
  report_checks -path_delay min -through $pin -format end -digits 3 >> $report
}
report_checks -path_delay max -through $new_pins -group_path_count 10 -digits 3 >> $report
report_checks -path_delay min -through $new_pins -group_path_count 10 -digits 3 >> $report
