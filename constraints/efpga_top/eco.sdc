# ECO CONSTRAINTS
# The ECO on the top's routed database (flow/common/eco_hold.tcl) repairs
# hold under this file: the flow SDC, with the ring ports also timed against
# scan_clk_3, as the shift and capture modes time them (ports.sdc). The flow
# SDC defines fab_clk and ring_clk, so ports.sdc sets the ring ports against
# ring_clk alone there, and top-19's ECO did not see a hold miss of 11.4 ps
# at FF in shift and capture from ring_in_valid into the ring node, which
# the scan clock launches 3,750 ps into its period. Both budgets stand
# here, so that hold repair meets the tighter, as the flow SDC does for the
# scan ports against fab_clk. The flow's stages before the ECO do not read
# this file.
source [file dirname [info script]]/flow.sdc

# RING PORTS AGAINST THE SCAN CLOCK
set ring_scan_edge [at_mean_arrival scan_clk_3]
set_input_delay {*}$ring_scan_edge -max 2200 -add_delay [get_ports ring_in_*]
set_input_delay {*}$ring_scan_edge -min 0 -add_delay [get_ports ring_in_*]
set_output_delay {*}$ring_scan_edge -max 2200 -add_delay [get_ports ring_out_*]
set_output_delay {*}$ring_scan_edge -min 0 -add_delay [get_ports ring_out_*]
