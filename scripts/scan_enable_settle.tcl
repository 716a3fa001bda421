# SCAN ENABLE SETTLE TIMES
# The integration notes' settle times for scan_en, read from the top's
# final database under the flow SDC, which times scan_en as capture does
# and keeps the gated lane registers clocked (test_mode free). Phase k must
# not rise again for 2.5 + 1.25k ns, less its worst setup slack at SS,
# after a change at the port, and phases 1 to 3 must have last risen
# 5 - 1.25k ns, less their worst hold slack at FF, before it (phase 0 its
# hold slack's negative). The tiles' scan enables are reached through their
# views' setup and hold arcs at the scan_en pins.
source $::env(SCRIPTS_DIR)/load.tcl
set stage 6_final
if {[info exists ::env(SETTLE_STAGE)]} {
  set stage $::env(SETTLE_STAGE)
}
load_design $stage.odb $stage.sdc
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

set enables [concat [get_pins -hierarchical */SE] [get_pins u_tile_*/scan_en]]
if {[llength $enables] < 9} {
  puts "SCAN ENABLE SETTLE FAIL: [llength $enables] scan enable pins found"
  exit 1
}
foreach {side corner} {max slow min fast} {
  foreach path [find_timing_paths -to $enables -path_delay $side -corner $corner -group_path_count 1 \
      -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if {$start ne "scan_en"} {
      puts "SCAN ENABLE SETTLE FAIL: a path to a scan enable starts at $start"
      exit 1
    }
    set slack($side,[get_name [get_property $path endpoint_clock]]) [get_property $path slack]
  }
}

# With the phases a quarter period apart, phase k's first edge after the change comes 1.25k ns after phase 0's,
# and its last edge before it 3.75 - 1.25k ns before phase 3's.
set before ""
set after ""
for {set k 0} {$k < 4} {incr k} {
  if {![info exists slack(max,scan_clk_$k)] || ![info exists slack(min,scan_clk_$k)]} {
    puts "SCAN ENABLE SETTLE FAIL: no path from scan_en to phase $k"
    exit 1
  }
  set next [expr {2500 + 1250 * $k - $slack(max,scan_clk_$k)}]
  set last [expr {$k == 0 ? -$slack(min,scan_clk_$k) : 5000 - 1250 * $k - $slack(min,scan_clk_$k)}]
  puts [format "scan_en to phase %d: setup %.1f ps at SS, hold %.1f ps at FF; next edge at least %.1f ps after a change, last edge at least %.1f ps before it" \
    $k $slack(max,scan_clk_$k) $slack(min,scan_clk_$k) $next $last]
  set first [expr {$next - 1250 * $k}]
  set final [expr {$last - (3750 - 1250 * $k)}]
  if {$before eq "" || $first > $before} { set before $first }
  if {$after eq "" || $final > $after} { set after $final }
}
puts [format "SCAN ENABLE SETTLE: scan_en settled %.1f ps before the first scan clock edge after a change, and changing no sooner than %.1f ps after the last edge before it" $before $after]
