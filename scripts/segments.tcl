set failures {}

proc fail_now {message} {
  puts "SEGMENTS FAIL: $message"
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

proc finish {} {
  close $::report
  if {[llength $::failures]} {
    puts "SEGMENTS FAIL: [llength $::failures] failures, see $::report_file"
    exit 1
  }
  puts "SEGMENTS PASS: see $::report_file"
  exit 0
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

# SETTINGS
set design [require_file [require_env SEGMENTS_DESIGN]]
set corner [require_env SEGMENTS_CORNER]
set sdc constraints/efpga_tile/func.sdc
if {[info exists ::env(SEGMENTS_SDC)]} { set sdc $::env(SEGMENTS_SDC) }
require_file $sdc
set report_file build/constraints/segments_$corner.rpt
if {[info exists ::env(SEGMENTS_REPORT)]} { set report_file $::env(SEGMENTS_REPORT) }
set platform [require_env FLOW_HOME]/platforms/asap7
# Shift and capture hold route_en low, so their constraints have no segments and only clocked paths are checked.
set clocked_only [expr {[info exists ::env(SEGMENTS_CLOCKED_ONLY)] && $::env(SEGMENTS_CLOCKED_ONLY)}]

switch $corner {
  slow { set process SS; set derate 1.05; set side max }
  fast { set process FF; set derate 0.95; set side min }
  default { fail_now "SEGMENTS_CORNER must be slow or fast, not $corner" }
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
note "segments: $design, $sdc, $corner corner"

# Budgets at SS with OCV. A spine entry is this tile's share of a 700 ps spine segment (with the spine budget added
# to feed or through where the segment runs on into a cluster), measured from the port or to it. The last column
# says whether the path passes an element output (1), passes none (0), or either.
set budgets {
  launch          300  {cluster_flop track_flop}  {sb}                       0
  launch_through  760  {cluster_flop track_flop}  {sb}                       1
  launch_feed     610  {cluster_flop track_flop}  {element link}             any
  hop             100  {sb}                       {sb}                       0
  feed            400  {sb element}               {element link}             any
  link            250  {link}                     {element link}             any
  through         550  {sb element link}          {sb}                       1
  capture         500  {sb element link}          {cluster_flop track_flop}  any
  spine_out       140  {sb}                       {trk_out}                  any
  spine_in        140  {trk_in}                   {sb}                       0
  spine_feed      540  {trk_in}                   {element link}             any
  spine_through   690  {trk_in}                   {sb}                       1
  spine_capture   720  {trk_in}                   {cluster_flop}             any
}
set clocked_starts {cluster_flop track_flop trk_in}
set clocked_ends {cluster_flop track_flop trk_out}
set route_limit 1078
set hold_uncertainty 8

# LIBRARIES AND DESIGN
if {[file extension $design] ne ".odb"} {
  read_lef [require_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} { read_lef [require_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef] }
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]]
    if {![llength $found]} { fail_now "no $group $vt $process Liberty in $platform/lib/NLDM" }
    read_liberty [lindex $found 0]
  }
  read_liberty [require_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design efpga_tile
}
read_sdc $sdc
if {[info exists ::env(SEGMENTS_SPEF)]} {
  read_spef [require_file $::env(SEGMENTS_SPEF)]
} elseif {[file extension $design] eq ".odb"} {
  source [require_file $platform/setRC.tcl]
  estimate_parasitics -placement
}

# CUTS AND REGISTERS
set kind_of [dict create]
foreach {kind pattern} {sb *u_sb_cut?u_cut_gate element *u_element_cut?u_cut_gate link *u_link_cut?u_cut_gate} {
  set cuts($kind) [get_cells -quiet -hierarchical $pattern]
  if {![llength $cuts($kind)]} { fail_now "no $kind cut cells match $pattern" }
  foreach cell $cuts($kind) { dict set kind_of [get_full_name $cell] $kind }
  note "cuts: [llength $cuts($kind)] $kind"
}
foreach {kind pattern} {cluster_flop *u_flop_bank?*/CLK track_flop *u_track_port?*/CLK} {
  set clock_pins [get_pins -quiet -hierarchical $pattern]
  if {![llength $clock_pins]} { fail_now "no registers match $pattern" }
  set flops($kind) [get_cells -of_objects $clock_pins]
  foreach cell $flops($kind) { dict set kind_of [get_full_name $cell] $kind }
  note "registers: [llength $flops($kind)] $kind"
}
set cluster_outputs [get_pins -quiet -of_objects [get_nets -quiet -hierarchical *u_cluster?cluster_out*] -filter "direction == output"]
if {![llength $cluster_outputs]} { fail_now "no cluster output nets match *u_cluster?cluster_out*" }
set element_outputs [get_pins -quiet -of_objects [get_nets -quiet -hierarchical *u_cluster?element_out*] -filter "direction == output"]
if {![llength $element_outputs]} { fail_now "no element output nets match *u_cluster?element_out*" }

# LOOP BREAKS AS SIGN-OFF SEES THEM
# OpenSTA breaks each structural loop at an arc of its own choice and ignores set_disable_timing when it does so.
set stray 0
foreach edge [sta::disabled_edges_sorted] {
  if {![$edge is_disabled_loop]} continue
  if {![string match *u_cut_gate [get_full_name [[$edge from_pin] instance]]]} { incr stray }
}
if {$stray} {
  fail "the timer breaks loops at $stray arcs that are not cut data arcs, and paths through them are untimed with the mode constraints"
}

# MODE CONSTRAINTS
# Each class must be bounded by its own exception in the SDC: a bound of exactly its value at a cut input, and no
# looser one at a flop or port, where uncertainty and setup come off.
set sdc_bounds [dict create launch 300 launch_through 760 launch_feed 610 hop 80 feed 380 link 230 through 530 \
  capture 480 spine_out 680 spine_in 680 spine_feed 1080 spine_through 1230 spine_capture 1260]
foreach kind {sb element link} {
  set sdc_starts($kind) [get_pins -of_objects $cuts($kind) -filter "direction == output"]
  set sdc_ends($kind) [get_pins -of_objects $cuts($kind) -filter "lib_pin_name =~ A*"]
}
foreach kind {cluster_flop track_flop} {
  set sdc_starts($kind) $flops($kind)
  set sdc_ends($kind) $flops($kind)
}
set sdc_starts(trk_in) [get_ports trk_in*]
set sdc_ends(trk_out) [get_ports trk_out*]
if {$side eq "max" && !$clocked_only} {
  foreach {class budget from_kinds to_kinds through} $budgets {
    set from {}
    foreach kind $from_kinds { set from [concat $from $sdc_starts($kind)] }
    set to {}
    foreach kind $to_kinds { set to [concat $to $sdc_ends($kind)] }
    set arguments [list -path_delay max -group_path_count 100000 -endpoint_path_count 4 -from $from -to $to]
    if {$through == 1} { lappend arguments -through $element_outputs -through $cluster_outputs }
    set expected [dict get $sdc_bounds $class]
    set bounded 0
    foreach path_end [find_timing_paths {*}$arguments] {
      if {![$path_end is_path_delay]} continue
      set required [ps [$path_end data_required_time]]
      if {[string match *u_cut_gate/A* [get_full_name [$path_end pin]]]} {
        if {abs($required - $expected) < 0.5} { incr bounded }
      } elseif {$required <= $expected + 0.5} {
        incr bounded
      }
    }
    if {!$bounded} { fail "the constraints bound no $class path at $expected ps" }
  }
}

# CUT DATA ARCS
# Each cut's own data-arc delay at its actual slew and load, with OCV, before the arcs are taken out below. Element
# and link cuts have one data pin (A), a switch-block cut two (A1 and A2).
foreach kind {sb element link} {
  set worst 0
  foreach cell $cuts($kind) {
    set name [get_full_name $cell]
    foreach data_pin [get_pins -of_objects $cell -filter "lib_pin_name =~ A*"] {
      sta::redirect_string_begin
      report_dcalc -$side -from $data_pin -to [get_pins $name/Y]
      set text [sta::redirect_string_end]
      set delays [regexp -all -inline {Delay = ([-0-9.]+)} $text]
      if {![llength $delays]} { fail_now "no delay for the data arc of [get_full_name $data_pin]" }
      set values {}
      foreach {whole value} $delays { lappend values $value }
      set delay [expr {$derate * [tcl::mathfunc::$side {*}$values]}]
      if {$side eq "max"} { set worst [expr {max($worst, $delay)}] } elseif {$worst == 0 || $delay < $worst} { set worst $delay }
    }
  }
  set cut_worst($kind) $worst
  note [format "cut arc: %-8s %6.1f ps" $kind $worst]
}

# ACYCLIC SESSION
# Each cut input is disconnected, so the graph has no loop and nothing is broken by the timer. A segment then ends at
# the pin that drove the cut, and each class is measured there against the budgets above.
set cut_end [dict create]
foreach kind {sb element link} {
  set ends($kind) {}
  foreach cell $cuts($kind) {
    foreach pin [get_pins -of_objects $cell -filter "lib_pin_name =~ A*"] {
      set net [$pin net]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} { fail_now "[get_full_name $pin] has no single driver" }
      disconnect_pin [get_full_name $net] [get_full_name $pin]
      lappend ends($kind) $driver
      dict set cut_end [get_full_name $driver] $kind
    }
  }
}
# A bound far above any budget makes a cut end an endpoint without judging it. Switch-block ends drive nothing else
# now. Element ends also feed the flop bank and the cluster outputs, so they are endpoints only while their own
# classes are measured.
set_max_delay 100000 -to $ends(sb)
set loops 0
foreach edge [sta::disabled_edges_sorted] { if {[$edge is_disabled_loop]} { incr loops } }
if {$loops} { fail "$loops loops remain with every cut input disconnected" }

foreach kind {sb element link} {
  set starts($kind) [get_pins -of_objects $cuts($kind) -filter "direction == output"]
}
foreach kind {cluster_flop track_flop} {
  set starts($kind) $flops($kind)
  set ends($kind) $flops($kind)
}
set starts(trk_in) [get_ports trk_in*]
set ends(trk_out) [get_ports trk_out*]

# CLOCKED PATHS
# Register to register paths that meet no cut, with nothing lost to a loop break.
set worst [ps [sta::worst_slack_cmd $side]]
note [format "clocked: worst %s slack %.1f ps with every cut input disconnected" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
if {$worst < 0} { fail "clocked paths miss by [format %.1f [expr {-$worst}]] ps" }

if {$clocked_only} finish

# STRUCTURAL WALK
# From every start, follow the timing graph through wires and combinational arcs to each cut end, register data pin
# or port, and note whether the path passed an element output on the way.
proc end_kind {vertex} {
  global kind_of cut_end
  set pin [$vertex pin]
  set name [get_full_name $pin]
  if {[dict exists $cut_end $name]} { return [dict get $cut_end $name] }
  if {[$pin is_top_level_port]} {
    if {[string match trk_out* $name]} { return trk_out }
    return port:$name
  }
  # A timing check is an edge from the clock pin into the data pin.
  set edges [$vertex in_edge_iterator]
  set checked 0
  while {[$edges has_next]} {
    set role [[$edges next] role]
    if {[string match *setup* $role] || [string match *hold* $role]} { set checked 1 }
  }
  $edges finish
  if {!$checked} { return "" }
  # Scan data inputs take shift paths only, which the shift mode times.
  if {[get_property $pin lib_pin_name] eq "SI"} { return "" }
  set instance [get_full_name [$pin instance]]
  if {[dict exists $kind_of $instance]} { return [dict get $kind_of $instance] }
  return register:[get_full_name [[$pin instance] cell]]
}

proc walk {vertices} {
  set found [dict create]
  set stack {}
  foreach vertex $vertices { lappend stack [list $vertex 0 1] }
  set seen [dict create]
  while {[llength $stack]} {
    lassign [lindex $stack end] vertex via first
    set stack [lrange $stack 0 end-1]
    set name [get_full_name [$vertex pin]]
    if {[dict exists $seen $name,$via]} continue
    dict set seen $name,$via 1
    if {!$first} {
      set kind [end_kind $vertex]
      if {$kind ne ""} { dict set found "$kind $via" 1 }
      if {$kind in {element link}} { set via 1 }
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} continue
      if {[$edge is_disabled_constraint] || [$edge is_disabled_constant]} continue
      lappend stack [list [$edge to] $via 0]
    }
    $edges finish
  }
  return [dict keys $found]
}

proc classes_of {start end via} {
  global budgets
  set matches {}
  foreach {class budget from to through} $budgets {
    if {$start in $from && $end in $to && ($through eq "any" || $through == $via)} { lappend matches $class }
  }
  return $matches
}

set combinations [dict create]
foreach kind {sb element link cluster_flop track_flop trk_in} {
  foreach object $starts($kind) {
    if {$kind in {cluster_flop track_flop}} {
      set pins [get_pins -of_objects $object -filter "direction == output"]
    } elseif {$kind eq "trk_in"} {
      set pins [sta::find_pin [get_full_name $object]]
    } else {
      set pins $object
    }
    set vertices {}
    foreach pin $pins { lappend vertices [lindex [$pin vertices] end] }
    foreach combination [walk $vertices] {
      lassign $combination end via
      dict incr combinations "$kind $end $via"
    }
  }
}

note ""
note "start         end           element  starts  class"
dict for {combination count} $combinations {
  lassign $combination start end via
  set matches [classes_of $start $end $via]
  if {[llength $matches] == 1} {
    set verdict [lindex $matches 0]
  } elseif {$start in $clocked_starts && $end in $clocked_ends} {
    set verdict clocked
  } elseif {![llength $matches]} {
    set verdict none
    fail "paths from $start to $end (element $via) fall in no class"
  } else {
    set verdict [join $matches ,]
    fail "paths from $start to $end (element $via) fall in classes $verdict"
  }
  note [format "%-13s %-13s %-7s  %6d  %s" $start $end $via $count $verdict]
}

# CLASS FIGURES
# Classes that pass no element are measured with the element output drivers disabled. The others name the element
# outputs and then the cluster outputs.
proc class_paths {class from through to} {
  global side
  set arguments [list -path_delay $side -unconstrained -group_path_count 100000 -endpoint_path_count 1 -from $from -to $to]
  foreach pins $through { lappend arguments -through $pins }
  return [find_timing_paths {*}$arguments]
}

set isolated [get_cells -of_objects $element_outputs]
note ""
note [format "%-14s %7s %9s %9s %7s" class budget segment with_cut slack]
foreach {class budget from_kinds to_kinds through} $budgets {
  set from {}
  foreach kind $from_kinds { set from [concat $from $starts($kind)] }
  set to {}
  foreach kind $to_kinds { set to [concat $to $ends($kind)] }
  set via {}
  if {$through == 1} { set via [list $element_outputs $cluster_outputs] }
  if {$through == 0} { set_disable_timing $isolated }
  set element_ends [expr {"element" in $to_kinds || "link" in $to_kinds}]
  if {$element_ends} { set_max_delay 100000 -to [concat $ends(element) $ends(link)] }
  set path_ends [class_paths $class $from $via $to]
  if {![llength $path_ends]} {
    fail "class $class has no paths"
    if {$through == 0} { unset_disable_timing $isolated }
    if {$element_ends} { unset_path_exceptions -to [concat $ends(element) $ends(link)] }
    continue
  }
  set figure ""
  foreach path_end $path_ends {
    set path [$path_end path]
    set segment [ps [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]]
    # The start path of a register is its output pin, so count from the clock edge to keep the clock-to-output delay.
    if {[lindex $from_kinds 0] in {cluster_flop track_flop}} {
      set segment [ps [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]]
    }
    if {$side eq "max" && [$path_end is_path_delay] && ![[$path_end pin] is_top_level_port]} {
      set segment [expr {$segment + [ps [$path_end margin]]}]
    }
    if {$figure eq "" || ($side eq "max" && $segment > $figure) || ($side eq "min" && $segment < $figure)} { set figure $segment }
  }
  if {$through == 0} { unset_disable_timing $isolated }
  if {$element_ends} { unset_path_exceptions -to [concat $ends(element) $ends(link)] }
  set cut 0
  foreach kind $from_kinds { if {[info exists cut_worst($kind)]} { set cut $cut_worst($kind) } }
  set total [expr {$figure + $cut}]
  set measured($class) $total
  set slack [expr {$budget - $total}]
  note [format "%-14s %7.0f %9.1f %9.1f %7.1f" $class $budget $figure $total $slack]
  if {$side eq "max" && $slack < 0} { fail "class $class takes [format %.1f $total] ps of its $budget ps" }
}

# CLOCK SKEW
# Between any two fabric registers. Ideal clocks before the tree give none.
set skew 0
if {[get_property [get_clocks fab_clk] is_propagated]} {
  lassign [::clock_arrival::measure fab_clk] name latencies means
  set arrivals {}
  foreach kind {cluster_flop track_flop} {
    foreach cell $flops($kind) {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[dict exists $latencies $pin]} { lappend arrivals {*}[dict values [dict get $latencies $pin]] }
      }
    }
  }
  if {![llength $arrivals]} { fail "no clock arrival at the fabric registers" }
  set skew [ps [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  note [format "skew: %.1f ps between fabric registers" $skew]
} else {
  note "skew: 0, the clocks are ideal"
}

# ROUTES
# Registered routes built from this tile's classes. A spine segment also takes the top's 420 ps and the receiving
# tile's 140 ps share, at their budgets. A required route must fit. Any other that does not fit is not a
# single-cycle route, and the bitstream tools register it.
set shares [dict create top 420 receiving 140 skew $skew]
set routes {
  required {launch skew capture}
  required {launch hop skew capture}
  required {launch hop hop skew capture}
  optional {launch_through skew capture}
  optional {launch_through hop skew capture}
  optional {launch_feed skew capture}
  optional {launch_feed link skew capture}
  optional {launch spine_out top receiving skew}
  optional {launch hop spine_out top receiving skew}
  optional {launch_through spine_out top receiving skew}
  optional {spine_out top spine_capture skew}
}
note ""
if {$side eq "max"} {
  foreach {kind route} $routes {
    set sum 0
    foreach item $route {
      if {[dict exists $shares $item]} { set sum [expr {$sum + [dict get $shares $item]}] } else { set sum [expr {$sum + $measured($item)}] }
    }
    set verdict fits
    if {$sum > $route_limit} { set verdict [expr {$kind eq "required" ? "FAILS" : "registered"}] }
    note [format "route: %-52s %7.1f ps of %d, %s" [join $route " + "] $sum $route_limit $verdict]
    if {$verdict eq "FAILS"} { fail "the route [join $route " + "] takes [format %.1f $sum] ps" }
  }
} else {
  set hold_time 0
  foreach path_end [find_timing_paths -path_delay min -to $flops(cluster_flop) -group_path_count 1000 -endpoint_path_count 1] {
    set hold_time [expr {max($hold_time, [ps [$path_end margin]])}]
  }
  set first [tcl::mathfunc::min $measured(launch) $measured(launch_through) $measured(launch_feed)]
  set route [expr {$first + $measured(capture)}]
  set needed [expr {$hold_time + $hold_uncertainty + $skew}]
  note [format "hold: shortest route %.1f ps, needs %.1f (hold %.1f, uncertainty %d, skew %.1f)" $route $needed $hold_time $hold_uncertainty $skew]
  if {$route < $needed} { fail "the shortest registered route misses hold by [format %.1f [expr {$needed - $route}]] ps" }
}

finish
