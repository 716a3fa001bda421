set failures {}

proc fail_now {message} {
  puts "CLUSTER PATH FAIL: $message"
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

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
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
set design [require_file [require_env CLUSTER_DESIGN]]
set platform [require_env FLOW_HOME]/platforms/asap7
set sdc [require_file constraints/efpga_tile/func.sdc]
set report_file build/own/cluster_path.rpt
if {[info exists ::env(CLUSTER_REPORT)]} { set report_file $::env(CLUSTER_REPORT) }
set spef ""
if {[info exists ::env(CLUSTER_SPEF)] && $::env(CLUSTER_SPEF) ne ""} { set spef [require_file $::env(CLUSTER_SPEF)] }
if {[file extension $design] ne ".odb" && $spef eq ""} { fail_now "a netlist is timed only with its SPEF (CLUSTER_SPEF)" }

file mkdir [file dirname $report_file]
set report [open $report_file w]
note "cluster path: $design in func at SS"

# Cluster layout and configuration offsets.
set cluster_bits 407
set lane_count 32
set group_bits 32
set crossbar_offset 111
set cascade_offset 107
set data_select_offset 191
set enable_select_offset 207
set data_steps {0 1 4 5}

# LIBRARIES AND DESIGN
if {[file extension $design] ne ".odb"} {
  read_lef [require_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} { read_lef [require_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef] }
}
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt [flavours] {
  foreach {group date} $dates {
    read_liberty [require_file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz]
  }
  read_liberty [require_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design efpga_tile
}

# A placed tile has no clock tree yet, so its clocks stay ideal. A tree shows as a phase mux that drives a few
# buffers instead of every register.
set phase_net [get_nets -of_objects [get_pins u_phase_mux_0/u_clock_select/Y]]
set tree_built [expr {[llength [get_pins -of_objects $phase_net]] < 64}]
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef
} else {
  source [require_file $platform/setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
  note "parasitics: $parasitics, clocks propagated"
} else {
  note "parasitics: $parasitics, clocks ideal (no clock tree)"
}

# LOOP BREAKS
# The timer breaks the fabric's combinational loops at arcs of its own choice, inside crossbars and cones too, and
# paths through those arcs go untimed whatever the cut arcs' exceptions say. Every loop passes a cut, so each cut's
# output is disconnected instead. The paths timed here meet no cut, and the cut inputs keep their load.
set cut_count 0
foreach cell [get_cells -hierarchical *u_cut_gate] {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} { disconnect_pin [get_full_name $net] [get_full_name $pin] }
  incr cut_count
}
if {!$cut_count} { fail_now "no cut cells match *u_cut_gate" }
set loops 0
foreach edge [sta::disabled_edges_sorted] { if {[$edge is_disabled_loop]} { incr loops } }
if {$loops} { fail_now "$loops loop arcs remain with the $cut_count cut outputs disconnected" }
note "loops: none with the $cut_count cut outputs disconnected"

# CLUSTERS AND FLOP BANKS
set banks [dict create]
foreach pin [get_pins -hierarchical *u_flop_bank?*/CLK] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![regexp {^(g_row\[(\d+)\]\.g_col\[(\d+)\]\.u_cluster)/u_flop_bank/flop_q\[(\d)\]} $cell -> cluster row column k]} {
    fail_now "flop bank register $cell has an unexpected name"
  }
  dict set banks $cluster $k [get_cells -of_objects $pin]
  dict set place $cluster [list $row $column]
}
set rows 0
dict for {cluster flops} $banks {
  if {[dict size $flops] != 8} { fail_now "$cluster has [dict size $flops] flop bank registers, not 8" }
  set rows [expr {max($rows, [lindex [dict get $place $cluster] 0] + 1)}]
}
if {[dict size $banks] != 3 * $rows} { fail_now "[dict size $banks] clusters in $rows rows" }
note "clusters: [dict size $banks] in $rows rows"

# CONFIGURATION FLOPS
# Bits follow the tile's linear order: row blocks of the track port bits and three clusters, snaking, then cut into 32
# lanes. Lane flops are named by lane, clock-gate group and position in the group.
set track_span [expr {(64 + $rows - 1) / $rows}]
set total_bits [expr {128 + 3 * $rows * $cluster_bits}]
set lane_bits [expr {($total_bits + $lane_count - 1) / $lane_count}]
set lane_flops [dict create]
foreach cell [get_cells -hierarchical *u_config_lanes?g_lane*lane_q*] {
  if {[regexp {g_lane\[(\d+)\]\.g_group\[(\d+)\]\.lane_q\[(\d+)\]} [get_full_name $cell] -> lane group bit]} {
    dict set lane_flops [expr {$lane * $lane_bits + $group * $group_bits + $bit}] $cell
  }
}
if {[dict size $lane_flops] != $total_bits} { fail_now "[dict size $lane_flops] lane flops, not $total_bits" }

proc cluster_base {row column} {
  global rows cluster_bits track_span
  set tracks [expr {$row == $rows - 1 ? 64 - $row * $track_span : $track_span}]
  set row_base [expr {2 * $row * $track_span + 3 * $row * $cluster_bits}]
  if {$row % 2 == 0} { return [expr {$row_base + 2 * $tracks + $column * $cluster_bits}] }
  return [expr {$row_base + (2 - $column) * $cluster_bits}]
}

# A lane flop stores its bit and drives QN, so QN is held at the inverse. The next flop of the lane reads the bit at
# its D pin, which confirms the polarity.
proc set_bit {cluster offset value} {
  global place lane_flops lane_bits
  set index [expr {[cluster_base {*}[dict get $place $cluster]] + $offset}]
  set flop [dict get $lane_flops $index]
  set output [get_pins -of_objects $flop -filter "lib_pin_name == QN"]
  if {[llength $output] != 1} { fail_now "[get_full_name $flop] has no QN" }
  set_case_analysis [expr {!$value}] $output
  lappend ::held $output
  if {($index + 1) % $lane_bits != 0 && [dict exists $lane_flops [expr {$index + 1}]]} {
    set next [get_pins -of_objects [dict get $lane_flops [expr {$index + 1}]] -filter "lib_pin_name == D"]
    lappend ::polarity_checks [list $next $value $cluster $offset]
  }
}

proc set_field {cluster offset width value} {
  for {set b 0} {$b < $width} {incr b} { set_bit $cluster [expr {$offset + $b}] [expr {($value >> $b) & 1}] }
}

# Placement may buffer a cone's output net, and the flop bank can then hang on another branch. The path is named at
# the cone's last gate, ahead of any buffer.
proc cone_output {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    if {![string match {BUF*} [get_property $cell ref_name]] && ![string match {HB*} [get_property $cell ref_name]]} {
      return $driver
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

# PATHS
# Cone e takes its six leaves from the crossbar, each set to its flop bank candidate, with the cascade off. Every flop
# bank register that can load the cone's output selects it and loads every cycle. The leaf inversions stay free, so
# the timer takes the worst of them. A path is named by the launching flop, the leaf and the capturing flop.
note ""
note [format "%-26s %-4s %-5s %-8s %-8s %9s %9s %9s" cluster cone leaf launch capture delay required slack]
set worst ""
foreach e {0 1 2 3} {
  set ::held {}
  set ::polarity_checks {}
  set leaves {}
  dict for {cluster flops} $banks {
    for {set p 0} {$p < 6} {incr p} {
      set n [expr {16 + 6 * $e + $p}]
      set launch [expr {$n % 8}]
      set select [expr {((24 + $launch - $n) % 32 + 32) % 32 / 8}]
      set_field $cluster [expr {$crossbar_offset + 2 * $n}] 2 $select
      dict set leaves $cluster $launch $p
    }
    if {$e > 0} { set_bit $cluster [expr {$cascade_offset + $e}] 0 }
    foreach d {0 1 2 3} {
      set capture [expr {(4 + $e - [lindex $data_steps $d] + 8) % 8}]
      set_field $cluster [expr {$data_select_offset + 2 * $capture}] 2 $d
      set_field $cluster [expr {$enable_select_offset + 2 * $capture}] 2 0
    }
  }
  # FULL TIMING FIRST
  # Each query below is filtered (-from, -through, -to). With the arrivals of
  # the new case analysis not yet found, each such query searched the whole
  # tile from scratch: on the final databases of tile-17 (three and a half
  # hours) and tile-24 (16 minutes) not one row came out. Found once here,
  # the 72 queries of a round take about 50 ms each.
  report_worst_slack -max -digits 1
  foreach check $::polarity_checks {
    lassign $check pin value cluster offset
    if {[sta::pin_sim_logic_value $pin] ne $value} {
      fail_now "$cluster bit $offset reads [sta::pin_sim_logic_value $pin] at [get_full_name $pin], not $value"
    }
  }

  # The delay runs from the launching register's clock pin, so that the
  # clock insertion is left out once the clocks are propagated. The clock
  # arrivals are read here, ahead of the filtered queries: read between
  # them, they start a search that frees the queries' paths.
  set clock_arrival [dict create]
  dict for {cluster flops} $banks {
    dict for {k flop} $flops {
      set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
      if {[llength $clock_pin] != 1} { fail_now "[get_full_name $flop] has no CLK pin" }
      dict set clock_arrival $cluster $k [get_property $clock_pin arrival_max_rise]
    }
  }

  dict for {cluster flops} $banks {
    set output [get_nets -quiet [list "$cluster/element_out\[[expr {4 + $e}]\]"]]
    set driver [cone_output $output]
    if {$driver eq ""} { fail_now "no single driver of $cluster/element_out\[[expr {4 + $e}]\]" }
    set captures {}
    foreach d {0 1 2 3} { lappend captures [dict get $flops [expr {(4 + $e - [lindex $data_steps $d] + 8) % 8}]] }
    set found [dict create]
    set pairs [dict create]
    dict for {launch leaf} [dict get $leaves $cluster] {
      foreach end [find_timing_paths -path_delay max -from [dict get $flops $launch] -through $driver -to $captures \
        -group_path_count 4 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        regexp {flop_q\[(\d)\]} [get_full_name [$end pin]] -> capture
        dict set pairs $launch,$capture 1
        set slack [ps [$end slack]]
        if {[dict exists $found $cluster] && [lindex [dict get $found $cluster] end] <= $slack} continue
        set delay [expr {[ps [$end data_arrival_time]] - [dict get $clock_arrival $cluster $launch]}]
        dict set found $cluster [list $launch $capture $delay [ps [$end data_required_time]] $slack]
      }
    }
    if {![dict size $found]} { fail "no constrained path through cone $e of $cluster"; continue }
    # Six leaves into four registers give 24 paths, and each must be sensitised.
    if {[dict size $pairs] != 24} { fail "only [dict size $pairs] of 24 leaf paths through cone $e of $cluster are timed" }
    lassign [dict get $found $cluster] launch capture delay required slack
    set leaf [dict get $leaves $cluster $launch]
    note [format "%-26s %-4d %-5d %-8s %-8s %9.1f %9.1f %9.1f" $cluster $e $leaf flop_q\[$launch\] flop_q\[$capture\] \
      $delay $required $slack]
    if {$worst eq "" || $slack < [lindex $worst end]} { set worst [list $cluster $e $leaf $launch $capture $delay $slack] }
    if {$slack < 0} { fail [format "%s cone %d misses by %.1f ps" $cluster $e [expr {-$slack}]] }
  }
  unset_case_analysis $::held
}

# VERDICT
note ""
note "set by case analysis on the lane flops' QN pins of each cluster: the crossbar selects of the cone's six leaves\
  (each to its flop bank candidate), the cone's cascade enable off, and the data select and enable select (every\
  cycle) of the four flop bank registers that can load the cone; leaf and node inversions free"
note "required time: 1,111 ps less the 33.3 ps setup uncertainty and the register's setup, with 5% OCV on the path;\
  with a clock tree, the capture clock's insertion and the common path's pessimism are added to it, and the delay\
  runs from the launching register's clock pin"
lassign $worst cluster e leaf launch capture delay slack
note [format "worst: %s cone %d leaf %d, flop_q\[%d\] to flop_q\[%d\], %.1f ps, slack %.1f ps" $cluster $e $leaf $launch \
  $capture $delay $slack]
close $report
if {[llength $failures]} {
  puts "CLUSTER PATH FAIL: [llength $failures] failures, worst slack [format %.1f $slack] ps (see $report_file)"
  exit 1
}
puts "CLUSTER PATH PASS: worst [format %.1f $delay] ps, slack [format %.1f $slack] ps (see $report_file)"
exit 0
