# Save the stage's database, DEF and netlist

# Cells that the stage added join the supplies by the rules of the grid stage.
global_connect

set stage_base $::env(RESULTS_DIR)/$::env(FLOW_STAGE)
write_db $stage_base.odb
write_def $stage_base.def
write_verilog $stage_base.v
