# Lane global placement, timing driven at the slow corner under the long-life derates

source flow/common/open.tcl

# port buffers
# Every port that switches gets a buffer at its pin. The test pins are held by case
# analysis in this mode, which the port buffering passes over, so they get theirs here.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach name {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# global placement
# The target density sits just over the planned 52% utilization. At 0.55 the placed slack
# stayed positive over three seeds on two netlists, where 0.62 once fell to -0.69 ns with
# bank logic strewn between the banks. The router's own placement options come from the
# tool settings.
global_placement -timing_driven -density 0.55 {*}$::env(GLOBAL_PLACEMENT_ARGS)

# spares
# The lane's control registers, the frame sequencer and the check stage, each get an
# extra group beside the grid's.
set spare_clocks {flop clk}
set spare_dense {frame_* 1 {} x3_* 1 {}}
source flow/common/spares.tcl

# test pin trees
# Scan enable reaches every flop and test mode every clock gate. The timer holds both by
# case analysis, and repair passes constant nets over, so the case analysis is lifted
# while their buffer trees are built.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

source flow/common/save.tcl
