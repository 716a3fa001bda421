# PARASITICS OF AN ECO DATABASE
# A session of its own: OpenRCX, as the flow's final report runs it, on
# ECO_EXTRACT_INPUT, written to ECO_EXTRACT_SPEF. A stage that extracts
# and then routes in the same session is not used: in the first try of
# flow/common/eco_clone.tcl, which did so, the router counted 320,732
# violations at 30% of its first pass, on nets the stage had not touched,
# against 207 to 248 in the ECO's own routes; with the SPEF read from here
# it counted 248. So a stage that edits and routes reads its SPEF from a
# session of this script.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {![file readable $::env(ECO_EXTRACT_INPUT)]} {
  utl::error FLW 945 "ECO extract: database $::env(ECO_EXTRACT_INPUT) cannot be read."
}
read_db $::env(ECO_EXTRACT_INPUT)
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)

# With ECO_EXTRACT_REPORT_SDC, the session also reports the worst slacks
# and the worst setup path on those parasitics, under that SDC.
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
