set failures {}

proc fail_now {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

proc fail {message} {
  lappend ::failures $message
  note "FAIL $message"
}

proc note {line} {
  puts $line
  puts $::report $line
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail_now "$name is not set" }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} { fail_now "$path is missing" }
  return $path
}

proc flag {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" && $::env($name) ne "0"}]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc captured {script} {
  sta::redirect_string_begin
  uplevel #0 $script
  return [sta::redirect_string_end]
}

# Every Vt flavour that either level may use, from the flow's own settings.
proc flavours {} {
  set found {}
  foreach config {flow/efpga_tile/config.mk flow/efpga_top/config.mk} {
    set handle [open [require_file $config]]
    set text [read $handle]
    close $handle
    if {![regexp -line {^export ASAP7_USE_VT\s*\??=\s*(.*)$} $text -> list]} { fail_now "$config sets no ASAP7_USE_VT" }
    foreach vt $list { if {$vt ni $found} { lappend found $vt } }
  }
  return $found
}

# SETTINGS
set mode [require_env FLAT_MODE]
set corner [require_env FLAT_CORNER]
if {$mode ni {func config shift capture}} { fail_now "FLAT_MODE must be func, config, shift or capture, not $mode" }
if {$corner ni {SS FF}} { fail_now "FLAT_CORNER must be SS or FF, not $corner" }
set top_netlist [require_file [require_env FLAT_TOP_NETLIST]]
set tile_netlist [require_file [require_env FLAT_TILE_NETLIST]]
set platform [require_env FLOW_HOME]/platforms/asap7
set top_sdc [require_file constraints/efpga_top/$mode.sdc]

# The tile's bound on a bypassed track input that ends in a flop bank, read from the tile's own constraints.
set handle [open [require_file constraints/efpga_tile/segments.sdc]]
set tile_segments [read $handle]
close $handle
if {![regexp {set_max_delay \[expr \{(\d+) \+ \$spine_offset\}\] -from \[get_ports trk_in\*\] -to \$cluster_flops} $tile_segments -> bypass_bound]} {
  fail_now "constraints/efpga_tile/segments.sdc has no bound from trk_in to the flop banks"
}
set report_file build/own/flat_${mode}_$corner.rpt
if {[info exists ::env(FLAT_REPORT)]} { set report_file $::env(FLAT_REPORT) }

# A development run may leave out the parasitics. Its figures are reported, and its verdict is always a failure.
set without_spef [flag FLAT_NO_SPEF]
if {!$without_spef} {
  set top_spef [require_file [require_env FLAT_TOP_SPEF]]
  set tile_spef [require_file [require_env FLAT_TILE_SPEF]]
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
note "flat timing: efpga_top in $mode at $corner"
note "netlists: $top_netlist, $tile_netlist"

# LIBRARIES
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt [flavours] {
  foreach {group date} $dates {
    read_liberty [require_file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz]
  }
  read_liberty [require_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
note "liberty: [join [flavours] {, }] at $corner"

# DESIGN
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design efpga_top]} { fail_now "efpga_top does not link" }
set tiles {}
for {set t 0} {$t < 8} {incr t} {
  set cell [get_cells -quiet u_tile_$t]
  if {![llength $cell]} { fail_now "no instance u_tile_$t" }
  if {[get_property $cell ref_name] ne "efpga_tile"} { fail_now "u_tile_$t is a [get_property $cell ref_name]" }
  if {![llength [get_cells -quiet u_tile_$t/*]]} { fail_now "u_tile_$t is empty, the tile netlist did not link into it" }
  lappend tiles u_tile_$t
}
note "cells: [llength [get_cells -hierarchical *]] leaf and hierarchical, 8 tiles linked"

# PARASITICS
if {$without_spef} {
  note "parasitics: none (development run)"
} else {
  read_spef $top_spef
  foreach tile $tiles { read_spef -path $tile $tile_spef }
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  puts $report [join [lrange [split $annotation \n] 0 40] \n]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail_now "report_parasitic_annotation printed no driver count" }
  # A tie cell or half adder output that drives nothing has no wire to extract, and is no miss.
  set unannotated 0
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set loads {}
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} { set loads [get_pins -quiet -of_objects $net -filter "direction == input"] }
    }
    if {[llength $pin] == 1 && ![llength $loads]} { incr unloaded } else { incr unannotated }
  }
  note "parasitics: $top_spef, and $tile_spef at each tile; $unannotated loaded drivers not fully annotated ($unloaded without loads)"
  if {$unannotated} { fail "$unannotated loaded drivers have no or partial parasitics" }
}

# CLOCK TREES
# Before the trees are built, a clock mux drives every register of its phase, and the clocks stay ideal.
set ideal_clocks 0
set muxes [get_pins -quiet -hierarchical *u_clock_select/Y]
if {![llength $muxes]} { fail_now "no clock mux outputs match *u_clock_select/Y" }
foreach pin $muxes {
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 64} {
    set ideal_clocks 1
  }
}

# LOOP CUTS
# The timer breaks the fabric's combinational loops at arcs of its own choice, inside crossbars, cones and the spine
# too, whatever the cut arcs' exceptions say, and paths through those arcs go untimed. Every loop passes a cut, so
# each cut's data inputs are disconnected instead, as the segment script does in the tile. What remains is every
# clocked path across both levels. The segments between cuts, the spine's among them, are left to the segment script
# and to each level's sign-off.
set cut_enable {}
set cut_outputs {}
set cut_inputs 0
foreach tile $tiles {
  current_instance $tile
  set cuts [get_cells -quiet -hierarchical *u_cut_gate]
  current_instance
  if {![llength $cuts]} { fail_now "no cut cells in $tile" }
  lappend cut_outputs {*}[get_pins -of_objects $cuts -filter "direction == output"]
  foreach pin [get_pins -of_objects $cuts -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "B"} {
      lappend cut_enable $pin
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      disconnect_pin [get_full_name $net] $pin
      incr cut_inputs
    }
  }
}
set loops 0
foreach edge [sta::disabled_edges_sorted] { if {[$edge is_disabled_loop]} { incr loops } }
if {$loops} { fail_now "$loops loop arcs remain with the cut inputs disconnected" }
note "cuts: [llength $cut_enable] in the tiles, $cut_inputs data inputs disconnected, no loop left"

# MODE CONSTRAINTS
# The top's SDC measures its port budgets from the mean clock arrival, which needs the tree.
if {!$ideal_clocks} { set ::clock_tree_built 1 }
read_sdc $top_sdc

# route_en reaches every cut's enable within one cycle of the frame engine's register, as the tile's bound from its
# port gives it. The top's own bound names the tiles' pins, which are no endpoints in a flat netlist.
if {$mode in {func config}} {
  set tile_enable [get_pins u_tile_*/route_en]
  if {[llength $tile_enable] != 8} { fail_now "[llength $tile_enable] route_en pins on the tiles, not 8" }
  suppress_msg 1551
  set_max_delay 1078 -ignore_clock_latency -through $tile_enable -to $cut_enable
}

# BYPASSED TRACK ROUTES
# A bypassed track input that ends in a flop bank is bounded in each tile's own constraints, from the launching edge
# through the port's input delay to the flop, and not timed as single-cycle, because the bitstream registers such a
# route at the receiving tile's track input register (Tile constraints, spine into a flop). The tile's views leave
# these paths out. The flat session carries the same bound from the launching register, through each tile's trk_in
# pins, to its flop banks, with both clock latencies in the path as the tile's own bound has them.
if {$mode in {func config}} {
  set bank_flops {}
  foreach tile $tiles {
    current_instance $tile
    lappend bank_flops {*}[get_cells -quiet -of_objects [get_pins -quiet -hierarchical *u_flop_bank?*/CLK]]
    current_instance
  }
  if {![llength $bank_flops]} { fail_now "no flop bank flops match *u_flop_bank?*/CLK in the tiles" }
  set_max_delay $bypass_bound -through [get_pins u_tile_*/trk_in*] -to $bank_flops
  note "bypassed track routes: $bypass_bound ps from the launching edge to [llength $bank_flops] flop bank flops through the tiles' trk_in pins"
}

# CONFIGURATION FLOPS
# No path from a lane flop, of a tile or of the top, is timed in the functional mode. The lanes shift
# only in a load, while route_en is low, and route_en rises with the enable that ends the load. The
# bench's configuration monitor fails any run in which a lane flop changes at a fab_clk edge with
# route_en high before or after it. This holds only if the frame engine takes the enable three or
# more fab_clk cycles after the last frame. An enable queued behind the last frame while fab_clk was
# stopped comes sooner, and the monitor fails that run (make configuration-monitor-case). The config
# mode keeps these paths timed, and so do shift and capture, where the lane flops toggle.
if {$mode eq "func"} {
  set lane_pattern u_config_lanes*g_lane*lane_q*
  set lane_flops {}
  set counts {}
  foreach level [concat $tiles top] {
    if {$level ne "top"} { current_instance $level }
    set found [get_cells -quiet $lane_pattern]
    current_instance
    if {![llength $found]} { fail_now "no lane flops match $lane_pattern in $level" }
    foreach cell $found {
      if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        fail_now "[get_full_name $cell] matches $lane_pattern but is a [get_property $cell ref_name]"
      }
    }
    lappend counts "[llength $found] in $level"
    lappend lane_flops {*}$found
  }
  set_false_path -from $lane_flops
  note "configuration flops: no path from [llength $lane_flops] lane flops ([join $counts {, }])"
}

if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
  note "clocks: [llength [all_clocks]] propagated"
} else {
  note "clocks: ideal, a level has no clock tree"
}

# TEST MODES
# The tiles' shift and capture constraints hold route_en low, so every cut output is 0. The top's controller must
# give that whenever test_mode is 1.
if {$mode in {shift capture}} {
  set live 0
  foreach pin $cut_outputs {
    if {[sta::pin_sim_logic_value $pin] ne 0} { incr live }
  }
  if {$live} { fail "$live cut outputs are not held at 0 in $mode" } else { note "route_en: every cut output held at 0 in $mode" }

  # The timer passes no clock edge through a clock gate whose test enable is held at 1, and the lane flops behind it
  # would go untimed. Those test enables are disconnected, which leaves each gate open to its clock.
  set opened 0
  foreach pin [get_pins -quiet -hierarchical *u_icg/SE] {
    if {[sta::pin_sim_logic_value $pin] eq 1} {
      disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
      incr opened
    }
  }
  if {!$opened} { fail_now "no clock gate has its test enable held at 1 in $mode" }
  note "clock gates: $opened opened by disconnecting their test enable"
}

# SLACK
set setup [ps [sta::worst_slack_cmd max]]
set hold [ps [sta::worst_slack_cmd min]]
set setup_total [ps [sta::total_negative_slack_cmd max]]
set hold_total [ps [sta::total_negative_slack_cmd min]]
if {abs($setup) > 1e20 || abs($hold) > 1e20} { fail_now "no constrained path in $mode" }

# Worst slack inside each tile and in the top's own logic, by endpoint.
foreach side {max min} {
  foreach region [concat $tiles top] { set worst($side,$region) "" }
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    set region top
    if {[regexp {^(u_tile_\d+)/} [get_full_name $pin] -> instance]} { set region $instance }
    if {$worst($side,$region) eq "" || $slack < $worst($side,$region)} { set worst($side,$region) $slack }
  }
}

note ""
note [format "%-10s %12s %12s" endpoints "setup ps" "hold ps"]
foreach region [concat $tiles top] {
  set figures {}
  foreach side {max min} {
    lappend figures [expr {$worst($side,$region) eq "" ? "-" : [format %.1f $worst($side,$region)]}]
  }
  note [format "%-10s %12s %12s" $region {*}$figures]
}
# The tile's own worst slack in this mode and corner, from its sign-off, if given as "setup hold" in ps.
if {[info exists ::env(FLAT_BLOCK_SLACK)] && [llength $::env(FLAT_BLOCK_SLACK)] == 2} {
  lassign $::env(FLAT_BLOCK_SLACK) block_setup block_hold
  set inside_setup ""
  set inside_hold ""
  foreach tile $tiles {
    if {$worst(max,$tile) ne "" && ($inside_setup eq "" || $worst(max,$tile) < $inside_setup)} { set inside_setup $worst(max,$tile) }
    if {$worst(min,$tile) ne "" && ($inside_hold eq "" || $worst(min,$tile) < $inside_hold)} { set inside_hold $worst(min,$tile) }
  }
  note ""
  note [format "inside the tiles against the tile alone: setup %.1f ps for %.1f, hold %.1f ps for %.1f" \
    $inside_setup $block_setup $inside_hold $block_hold]
}
note ""
note [format "setup: WNS %.1f ps, TNS %.1f ps" $setup $setup_total]
note [format "hold:  WNS %.1f ps, TNS %.1f ps" $hold $hold_total]
if {$setup < 0} { fail [format "setup misses by %.1f ps" [expr {-$setup}]] }
if {$hold < 0} { fail [format "hold misses by %.1f ps" [expr {-$hold}]] }

# WORST PATHS
puts $report ""
puts $report [captured {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}]
puts $report [captured {report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1}]
puts $report [captured {check_setup -verbose -unconstrained_endpoints -loops -generated_clocks}]

# VERDICT
if {$without_spef} { fail "no parasitics were read, so this run cannot pass" }
close $report
if {[llength $failures]} {
  puts "FLAT TIMING FAIL: $mode $corner, [join $failures {; }] (see $report_file)"
  exit 1
}
set clocks [expr {$ideal_clocks ? "ideal clocks" : "propagated clocks"}]
puts [format "FLAT TIMING PASS: %s %s, %s, setup %.1f ps, hold %.1f ps (see %s)" $mode $corner $clocks $setup $hold $report_file]
exit 0
