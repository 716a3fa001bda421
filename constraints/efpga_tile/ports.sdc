source /opt/signoff/sdc.tcl

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Data ports are launched and captured on phase 0 in every mode.
if {[llength [get_clocks -quiet fab_clk]]} {
  set port_edge [at_mean_arrival fab_clk]
} else {
  set port_edge [at_mean_arrival scan_clk_0]
}

# TRACK PORT
# A spine segment runs from a switch-block cut of one tile to a cut of another, 680 ps after the cut allowance. We
# give the sending tile 120 ps from its cut output to trk_out, the top 420 ps from trk_out to trk_in, and the
# receiving tile 140 ps from trk_in to its cut input. The input delay is then 120 + 420 = 540 ps. The output delay is
# 420 + 140 = 560 ps less the 33 ps setup uncertainty, which the timer also takes from the unclocked bypass segment
# because the port is timed against fab_clk. A registered track launches from a clock pin in place of a cut and
# keeps the same delays, so it has 551 ps to its port and 538 ps from its port.
set_input_delay {*}$port_edge -max 540 [get_ports trk_in*]
set_input_delay {*}$port_edge -min 0 [get_ports trk_in*]
set_output_delay {*}$port_edge -max 527 [get_ports trk_out*]
set_output_delay {*}$port_edge -min 0 [get_ports trk_out*]

# CONFIGURATION AND RESET
set control_inputs [get_ports {cfg_data* cfg_shift fab_rst_n route_en}]
set_input_delay {*}$port_edge -max 600 $control_inputs
set_input_delay {*}$port_edge -min 0 $control_inputs

# SCAN PORTS
if {[llength [get_clocks -quiet scan_clk_0]]} {
  set_input_delay {*}[at_mean_arrival scan_clk_0] -max 2500 [get_ports scan_in*]
  set_input_delay {*}[at_mean_arrival scan_clk_0] -min 0 [get_ports scan_in*]
  set_output_delay {*}[at_mean_arrival scan_clk_3] -max 2500 [get_ports scan_out*]
  set_output_delay {*}[at_mean_arrival scan_clk_3] -min 0 [get_ports scan_out*]
} else {
  set_input_delay {*}$port_edge -max 600 [get_ports scan_in*]
  set_input_delay {*}$port_edge -min 0 [get_ports scan_in*]
  set_output_delay {*}$port_edge -max 600 [get_ports scan_out*]
  set_output_delay {*}$port_edge -min 0 [get_ports scan_out*]
}

# TEST CONTROL
# The scan modes hold test_mode by case analysis. Where fab_clk runs as well,
# in the flow's own SDC, a 2.5 ns budget against phase 0 would reach the
# phase 1 to 3 flops inside one phase step and send repair after a path that
# never toggles in use, so it is timed as in the functional modes there.
if {[llength [get_clocks -quiet fab_clk]]} {
  set_input_delay {*}$port_edge -max 600 [get_ports test_mode]
  set_input_delay {*}$port_edge -min 0 [get_ports test_mode]
} else {
  set_input_delay {*}[at_mean_arrival scan_clk_0] -max 2500 [get_ports test_mode]
  set_input_delay {*}[at_mean_arrival scan_clk_0] -min 0 [get_ports test_mode]
}

# SCAN ENABLE
# scan_en has the scan port budget against phase 0 wherever the scan clocks
# are defined, and only there, because it changes while fab_clk is stopped.
if {[llength [get_clocks -quiet scan_clk_0]]} {
  set_input_delay {*}[at_mean_arrival scan_clk_0] -max 2500 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival scan_clk_0] -min 0 [get_ports scan_en]
} else {
  set_input_delay {*}$port_edge -max 600 [get_ports scan_en]
  set_input_delay {*}$port_edge -min 0 [get_ports scan_en]
}
