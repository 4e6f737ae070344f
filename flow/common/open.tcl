# Open the level at the previous stage's database, with the kit's views and the constraints

set_thread_count $::env(THREADS)

if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[file extension $::env(FLOW_INPUT)] ne ".odb"} {
  read_verilog $::env(FLOW_INPUT)
  link_design $::env(FLOW_LEVEL)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/lef_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
