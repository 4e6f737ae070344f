# Hand-off parasitics of a finished level, extracted from its DEF as the sign-off extracts them

set_thread_count $::env(THREADS)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The cuts' resistances come from the technology LEF, as in the sign-off's session.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
