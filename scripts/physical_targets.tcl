set failures {}
set rows {}

proc fail_now {message} {
  puts "PHYSICAL TARGETS FAIL: $message"
  exit 1
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail_now "$name is not set" }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} { fail_now "$path is missing" }
  return $path
}

proc row {target limit measured verdict} {
  lappend ::rows [list $target $limit $measured $verdict]
  if {$verdict eq "FAIL"} { lappend ::failures "$target $measured" }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc square_microns {area} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / double($unit) / $unit}]
}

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
set database [require_file [require_env PHYSICAL_DATABASE]]
set corner SS
if {[info exists ::env(PHYSICAL_CORNER)]} { set corner $::env(PHYSICAL_CORNER) }
switch $corner {
  SS { set view slow }
  FF { set view fast }
  default { fail_now "PHYSICAL_CORNER must be SS or FF, not $corner" }
}
set platform [require_env FLOW_HOME]/platforms/asap7
set slvt_limit 28.0
set hold_limit 8.0

# LIBRARIES AND DESIGN
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt [flavours] {
  foreach {group date} $dates {
    read_liberty [require_file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz]
  }
  read_liberty [require_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
# The top's tiles are timed by the tile's Liberty view of the same corner, which must be read ahead of the database.
set scratch [odb::dbDatabase_create]
odb::read_db $scratch $database
set design [[[$scratch getChip] getBlock] getName]
odb::dbDatabase_destroy $scratch
if {$design ni {efpga_tile efpga_top}} { fail_now "$database holds $design, not efpga_tile or efpga_top" }
if {$design eq "efpga_top"} {
  set tile_view build/flow/efpga_tile/views/efpga_tile_$view.lib
  if {[info exists ::env(PHYSICAL_TILE_LIB)]} { set tile_view $::env(PHYSICAL_TILE_LIB) }
  read_liberty [require_file $tile_view]
}
read_db $database
set block [ord::get_db_block]
set report_file build/own/physical_$design.rpt
if {[info exists ::env(PHYSICAL_REPORT)]} { set report_file $::env(PHYSICAL_REPORT) }

# CELL CLASSES
# Fill and decap cells (the flow's FILL_CELLS) and taps are physical only, and the tiles are macros. Every other
# instance is a standard cell of the logic, the clock tree or a repair.
set counts [dict create fill 0 tap 0 macro 0 logic 0 slvt 0 hold 0]
set areas [dict create fill 0.0 tap 0.0 macro 0.0 logic 0.0 hold 0.0]
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    set class fill
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $name]} {
    set class tap
  } else {
    set class logic
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
    # Hold repair in OpenROAD's resizer names each buffer it inserts
    # hold<number>; the top's repair after the tree adds hold_tail<number>
    # and the tile's ECO eco_hold<number>. Before top-17 only the first were
    # counted.
    if {[regexp {(^|/)(hold|hold_tail|eco_hold)[0-9]+$} [$inst getName]]} {
      dict incr counts hold
      dict set areas hold [expr {[dict get $areas hold] + $area}]
      dict incr hold_masters $name
    }
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}
if {![dict get $counts logic]} { fail_now "$database has no standard cells" }

# SLVT SHARE
set logic [dict get $counts logic]
set share [expr {100.0 * [dict get $counts slvt] / $logic}]
row "SLVT cells" "at most [format %.0f $slvt_limit]%" \
  [format "%d of %d, %.1f%%" [dict get $counts slvt] $logic $share] [expr {$share <= $slvt_limit ? "pass" : "FAIL"}]

# HOLD BUFFERS
set logic_area [dict get $areas logic]
set hold_share [expr {100.0 * [dict get $areas hold] / $logic_area}]
row "hold buffer area" "under [format %.0f $hold_limit]%" \
  [format "%d cells, %.1f of %.1f um2, %.2f%%" [dict get $counts hold] [square_microns [dict get $areas hold]] \
    [square_microns $logic_area] $hold_share] [expr {$hold_share < $hold_limit ? "pass" : "FAIL"}]

# UTILIZATION
# Standard cells and taps over the core, less the tiles' outlines at the top.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {$core_area - [dict get $areas macro]}]
set used [expr {$logic_area + [dict get $areas tap]}]
row utilization report [format "%.1f%% (%.1f of %.1f um2)" [expr {100.0 * $used / $free_area}] \
  [square_microns $used] [square_microns $free_area]] reported

# CLOCKS
# Each clock is propagated from the level's own clock definitions with test_mode held for its mode. Every register's
# clock pin is traced back through the tree to the clock mux that feeds it, which names its tree. Arrivals are the
# rising-edge latency at each register, midway between early and late, at this corner.
source /opt/signoff/sdc.tcl
set constraints constraints/$design
if {[info exists ::env(PHYSICAL_SPEF)]} {
  read_spef [require_file $::env(PHYSICAL_SPEF)]
  set parasitics $::env(PHYSICAL_SPEF)
} else {
  source [require_file $platform/setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc tree_root {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return "" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return [expr {[llength [get_ports -quiet -of_objects $net]] ? "port" : ""}] }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[string match *u_clock_select $name]} { return [file dirname $name] }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input && lib_pin_name =~ CLK"]
    if {![llength $input]} { set input [get_pins -quiet -of_objects $cell -filter "direction == input && lib_pin_name == A"] }
    if {[llength $input] != 1} { return "" }
    set pin $input
  }
  return ""
}

proc clock_rows {mode} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  # Clock pins of the tiles at the top.
  foreach cell [get_cells -quiet *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set vertex [lindex [$pin vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] { dict set latencies $clock $pin $corners }
    }
  }
  if {![dict size $latencies]} { fail_now "no clock reaches a register in $mode" }
  set means {}
  dict for {clock pins} $latencies {
    set groups {}
    dict for {pin corners} $pins {
      set root [tree_root $pin]
      if {$root eq ""} { set root "untraced" }
      dict lappend groups $root [ps [lindex [dict values $corners] 0]]
    }
    dict for {root arrivals} $groups {
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      lappend means $mean
      row "$mode $clock via $root" report [format "%d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
        [llength $arrivals] $low $high [expr {$high - $low}]] reported
    }
  }
  if {[llength $means] > 1} {
    row "$mode trees" report [format "mean arrivals %.1f to %.1f ps, %.1f ps apart" [tcl::mathfunc::min {*}$means] \
      [tcl::mathfunc::max {*}$means] [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]] reported
  }
}

# Functional mode: fab_clk, and ring_clk at the top, through the phase muxes.
source [require_file $constraints/fab_clk.sdc]
if {$design eq "efpga_top"} { source [require_file $constraints/ring_clk.sdc] }
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports scan_clk_*]
set_propagated_clock [all_clocks]
clock_rows func

# Shift mode: the four scan phases. test_mode is held at the clock muxes alone, because the timer passes no clock
# through a clock gate whose test enable is held at 1, and the lane flops would go missing.
delete_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_ports scan_clk_*]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_pins -hierarchical *u_clock_select/A2]
set_case_analysis 1 [get_pins -hierarchical *u_clock_select/B2]
set stopped [get_ports fab_clk]
if {$design eq "efpga_top"} { lappend stopped [get_ports ring_clk] }
set_case_analysis 0 $stopped
source [require_file $constraints/scan_clk.sdc]
set_propagated_clock [all_clocks]
clock_rows shift

# REPORT
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "physical targets: $design from $database at $corner, parasitics: $parasitics"
puts $report [format "cells: %d standard cells counted; left out are %d fill and decap (FILLER*, DECAP*), %d taps (TAPCELL*) and %d tiles" \
  $logic [dict get $counts fill] [dict get $counts tap] [dict get $counts macro]]
puts $report "hold buffers: instances named hold<number>, hold_tail<number> or eco_hold<number> by hold repair, by master: [expr {[dict size $hold_masters] ? $hold_masters : "none"}]"
puts $report "clock skew and insertion have no limit in the specification, so they are reported only"
puts $report ""
puts $report [format "%-44s %-16s %-60s %s" target limit measured verdict]
foreach item $rows {
  puts $report [format "%-44s %-16s %-60s %s" {*}$item]
  puts [format "%-44s %-16s %-60s %s" {*}$item]
}
close $report

if {[llength $failures]} {
  puts "PHYSICAL TARGETS FAIL: $design, [join $failures {; }] (see $report_file)"
  exit 1
}
puts "PHYSICAL TARGETS PASS: $design (see $report_file)"
exit 0
