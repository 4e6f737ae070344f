# Placement estimate of a level's parasitics, for the flat checks until the level is routed

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/lef_rc.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
