# SCAN ENABLE PHASES
# scan_en changes within its 2.5 ns budget after the phase 0 edge of a scan
# period in which the scan clocks do not pulse. Each phase next pulses one
# period after its first edge following that phase 0 edge, so phases 1 to 3
# take setup at their second edge, and phase 0 keeps the default single cycle.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks {scan_clk_1 scan_clk_2 scan_clk_3}]
# Their last pulses before the change come one period before their first edge after it.
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks {scan_clk_1 scan_clk_2 scan_clk_3}]
