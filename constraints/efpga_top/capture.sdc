set constraints [file dirname [info script]]

# MODE
# Scan capture selects the scan clocks at the phase muxes.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so that its path to every scan enable is timed here. Each flop takes its functional data for the one capture pulse of its phase once scan_en is low.

# fab_clk and ring_clk are stopped in test.
set_case_analysis 0 [get_ports {fab_clk ring_clk}]

source $constraints/scan_clk.sdc
source $constraints/ports.sdc
source $constraints/scan_en.sdc

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
