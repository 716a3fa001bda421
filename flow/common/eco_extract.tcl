source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {![file readable $::env(ECO_EXTRACT_INPUT)]} {
  utl::error FLW 945 "ECO extract: database $::env(ECO_EXTRACT_INPUT) cannot be read."
}
read_db $::env(ECO_EXTRACT_INPUT)
source $::env(LAYER_PARASITICS_FILE)
# OpenRCX as in the flow's final report. It reorders the database's wires in
# memory: a stage that extracted and then routed in one session saw 320,732
# router violations on nets it had not touched, so editing stages read the
# SPEF written here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)

# REPORT
if {[info exists ::env(ECO_EXTRACT_REPORT_SDC)] && $::env(ECO_EXTRACT_REPORT_SDC) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_EXTRACT_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(ECO_EXTRACT_REPORT_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -fields {fanout cap slew} -digits 4
}
