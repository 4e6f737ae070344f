# Synthesis of one level at the slow corner

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)
file mkdir $out

# libraries
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_fill_* sg13g2_decap_*]

# sources
set rtl_options [list -top $top]
foreach dir $::env(RTL_INCLUDES) {
  lappend rtl_options -include $dir
}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# rules
# Registers keep their names and polarity, so that equivalence and sign-off pair them
# with the RTL one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
unset_dont_use sg13g2_slgcp_1
# Up to eight flops a gate, the kit's fanout limit. The layout regroups them by place and
# puts no buffer behind a gate.
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Both tie cells of each ID revision bit stay, for a metal-only change of the revision.
if {$top eq "vpu"} {
  set_dont_touch u_csr.u_revision
}

# constraints
# The functional SDC sources the long-life set-up from the project and the port budget
# helper from the sign-off installation.
set ::env(DESIGN_HOME) [pwd]
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
write_hints $out/hints
report_results
write_netlist $out/synth.v
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 5 > $out/timing.txt
