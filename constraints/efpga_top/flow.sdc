# ORFS reads a copy of this file from its results folder, so the flow passes the folder of the sources in CONSTRAINTS_DIR.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
} else {
  set constraints [file dirname [info script]]
}

source $constraints/fab_clk.sdc
source $constraints/ring_clk.sdc
source $constraints/scan_clk.sdc

# CLOCK MUXES
# test_mode and scan_en stay free here so that shift paths get hold repair. Every top flop is then clocked through a phase mux by a functional clock and a scan clock, which test_mode switches together, so the two never time against each other. The groups are logically exclusive because all clocks run at their ports and only the muxes keep them apart.
set_clock_groups -logically_exclusive -group [get_clocks {fab_clk ring_clk}] -group [get_clocks scan_clk_*]

source $constraints/ports.sdc

# SCAN PORTS AGAINST fab_clk
# With the scan clocks defined, ports.sdc times the scan ports against them
# alone, while the functional and configuration modes time the same ports
# against fab_clk with the SoC budget. Both are given here, so that repair
# sees the tighter one: top-15, repaired against the scan clocks alone, missed
# setup by 43.4 ps in func at SS from scan_in[1] to the head of its chain.
set_input_delay {*}$soc_edge -max 600 -add_delay [get_ports scan_in*]
set_input_delay {*}$soc_edge -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$soc_edge -max 600 -add_delay [get_ports scan_out*]
set_output_delay {*}$soc_edge -min 0 -add_delay [get_ports scan_out*]

# TEST CONTROL IN THE FLOW
# Every sign-off mode holds test_mode by case analysis, so its own paths are timed in none. Left free here, its loads across the die send timing repair after a path that never toggles in use, so the flow leaves them out. scan_en keeps its scan budget, as in capture.
set_false_path -from [get_ports test_mode]
source $constraints/scan_en.sdc

source $constraints/crossings.sdc
source $constraints/spine.sdc

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
