# REPAIR AFTER THE TREE
# The port delays count from the mean clock arrival at the top's flops, which
# the SDC reads from the built tree, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(CLOCK_BALANCE_TCL)
estimate_parasitics -placement

# Top-12 ended with 83 pins over the slew limit, the worst at the test
# enable of a lane clock gate that the tree had cloned, after the last
# design repair at placement. Top-14 repaired them here without margin, on
# placement parasitics, and 85 pins were over the limit once routed (the
# worst 392 ps against 320 at SS), so the repair keeps SLEW_MARGIN and
# CAP_MARGIN percent in hand.
repair_design_helper
estimate_parasitics -placement

# Setup and hold keep SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN ps in hand:
# top-14 lost up to 37 ps of setup and 17 ps of hold between these
# parasitics and the routed ones.
# HOLD CELLS
# The platform bars every cell with "xp" in its name, its hold buffers
# among them. At FF, HB4xp67 in RVT delays about 34 ps for 0.102 um2 and
# BUFx2 about 13 ps for 0.073 um2, so the hold buffers are let in for the
# hold repair alone; top-16 repaired hold with BUFx2 (5,766 cells, 11.57% of
# cell area).
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing_helper

# HOLD LEFT BY REPAIR
# In top-13 hold repair stopped at -108.7 ps (RSZ-0064) on the first lane
# flop of chain tails, whose clock comes about 0.5 ns after the clock pin of
# the tile whose scan_out feeds it. Each endpoint still under the margin
# gets buffers in front of it, one at a time, while its setup slack stays
# above CLOCK_HOLD_SETUP_KEEP ps, at most CLOCK_HOLD_BUFFERS of them.
# Slack and its limits are in the SDC's unit, ps.
set margin $::env(HOLD_SLACK_MARGIN)
set keep $::env(CLOCK_HOLD_SETUP_KEEP)
set misses {}
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend misses [get_full_name [get_property $path_end endpoint]]
}
set misses [lsort -unique $misses]
utl::info FLW 993 "[llength $misses] endpoints under the hold margin after repair."
set added 0
foreach pin $misses {
  for {set count 0} {$count < $::env(CLOCK_HOLD_BUFFERS)} {incr count} {
    set hold [get_property [get_pins $pin] slack_min]
    set setup [get_property [get_pins $pin] slack_max]
    if {$hold >= $margin || $setup < $keep} {
      break
    }
    insert_buffer -buffer_cell $::env(CLOCK_HOLD_BUFFER) -load_pins [get_pins $pin] \
      -buffer_name hold_tail -net_name hold_tail_net
    incr added
  }
  utl::info FLW 994 [format "hold %.1f ps, setup %.1f ps at %s after %d buffers" \
    [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max] $pin $count]
}
utl::info FLW 995 "$added buffers added in front of hold endpoints."
set_dont_use $hold_cells
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
detailed_placement
check_placement -verbose
foreach clock {fab_clk scan_clk_0 scan_clk_3} {
  report_spread $clock "after repair and legalisation"
}
