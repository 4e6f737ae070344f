# Open a level's layout from its DEF, with the kit's LEF views and the lane's abstract

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set note [expr {$::env(CHECK_FINAL) ? "" : " (placed level: not final)"}]
