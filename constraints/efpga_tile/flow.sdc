# ORFS reads a copy of this file from its results folder, so the flow passes the folder of the sources in CONSTRAINTS_DIR.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
} else {
  set constraints [file dirname [info script]]
}

source $constraints/fab_clk.sdc
source $constraints/scan_clk.sdc

# CLOCK MUX
# test_mode and scan_en stay free here so that shift paths get hold repair. Both clocks then reach every flop through the phase muxes, which test_mode switches together, so fab_clk and the scan clocks never time against each other. The groups are logically exclusive because both clocks run at their ports and only the muxes keep them apart.
set_clock_groups -logically_exclusive -group [get_clocks fab_clk] -group [get_clocks scan_clk_*]

# A cut segment that ends at a flop is timed against both clocks of the flop. The scan clocks get the fabric's setup uncertainty here so that these segments are not repaired against 150 ps; shift setup has over 4 ns of slack at 200 MHz.
set_clock_uncertainty -setup 33.33 [get_clocks scan_clk_*]

source $constraints/ports.sdc

# TEST CONTROL
# The scan modes hold test_mode by case analysis, and the test controller
# changes it only while the scan clocks are stopped. Left free here, it
# reaches the phase muxes of every flop, which repair would chase with nothing
# to gain. Setup from it is false in the flow alone, and hold stays timed.
set_false_path -setup -from [get_ports test_mode]
source $constraints/scan_en.sdc

source $constraints/cuts.sdc
source $constraints/segments.sdc

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
