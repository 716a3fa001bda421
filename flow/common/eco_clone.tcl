source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/common/eco_setup.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set input [env_or ECO_CLONE_INPUT $::env(RESULTS_DIR)/6_1_fill.odb]
if {![file readable $input]} {
  utl::error FLW 951 "ECO clone: database $input cannot be read."
}
set min_fanout [env_or ECO_CLONE_FANOUT 5]
set keep_slack [env_or ECO_CLONE_SLACK_KEEP 20]
set allowed [env_or ECO_CLONE_MARKERS_ALLOWED 0]

read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING
# Parasitics come from a session of flow/common/eco_extract.tcl, because
# extracting here would upset the route below.
if {![file readable $::env(ECO_CLONE_SPEF)]} {
  utl::error FLW 946 "ECO clone: parasitics $::env(ECO_CLONE_SPEF) cannot be read."
}
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_CLONE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [eco_vt_base [[$inst getMaster] getName]]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      lappend boxes [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# CANDIDATES
# Output pins on the worst path to each failing endpoint, with five or more
# loads (ECO_CLONE_FANOUT).
set candidates [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # A copy of a cut cell would carry a path round its disabled arcs.
    if {[$inst isDoNotTouch] || [regexp {^(DFF|SDF|ICG|DLL|DHL|DFH|TIE)} $master]
        || [string match *u_cut_gate [$inst getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads < $min_fanout} {
      continue
    }
    dict incr candidates [$inst getName]/[[$iterm getMTerm] getName]
  }
}
utl::info FLW 952 "ECO clone: [dict size $candidates] cells on failing paths drive $min_fanout or more loads."

# LOAD SPLIT
# Loads with ECO_CLONE_SLACK_KEEP ps of slack stay on the cell. Up to three
# others move to the copy; four or more are split by place, and the copy
# takes the group farther from the cell.
set plans {}
dict for {name endpoints} $candidates {
  set iterm [$block findITerm $name]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lassign [$inst getLocation] dx dy
  set keep {}
  set move {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set slack [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slack_max]
    if {$slack eq "INF" || $slack eq "inf" || $slack >= $keep_slack} {
      lappend keep $load
    } else {
      lappend move $load
    }
  }
  if {[llength $move] >= 4} {
    # two-means, seeded with the two loads farthest apart
    set far 0
    set seeds [list [lindex $move 0] [lindex $move 1]]
    foreach a $move {
      foreach b $move {
        lassign [[$a getInst] getLocation] ax ay
        lassign [[$b getInst] getLocation] bx by
        set d [expr {abs($ax - $bx) + abs($ay - $by)}]
        if {$d > $far} {
          set far $d
          set seeds [list $a $b]
        }
      }
    }
    set centres {}
    foreach seed $seeds {
      lappend centres [[$seed getInst] getLocation]
    }
    for {set round 0} {$round < 8} {incr round} {
      set groups [list {} {}]
      foreach load $move {
        lassign [[$load getInst] getLocation] lx ly
        set best 0
        set best_d ""
        foreach index {0 1} {
          lassign [lindex $centres $index] cx cy
          set d [expr {abs($lx - $cx) + abs($ly - $cy)}]
          if {$best_d eq "" || $d < $best_d} {
            set best $index
            set best_d $d
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $load]]
      }
      set centres {}
      foreach group $groups {
        set sx 0
        set sy 0
        foreach load $group {
          lassign [[$load getInst] getLocation] lx ly
          incr sx $lx
          incr sy $ly
        }
        set n [expr {max(1, [llength $group])}]
        lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
    set dist {}
    foreach centre $centres {
      lassign $centre cx cy
      lappend dist [expr {abs($cx - $dx) + abs($cy - $dy)}]
    }
    set far_group [expr {[lindex $dist 1] > [lindex $dist 0] ? 1 : 0}]
    set keep [concat $keep [lindex $groups [expr {1 - $far_group}]]]
    set move [lindex $groups $far_group]
  }
  if {[llength $move] == 0 || [llength $keep] == 0} {
    utl::info FLW 953 "ECO clone: $name left as it is ([llength $move] loads to move, [llength $keep] to keep)."
    continue
  }
  lappend plans [list $name $move]
}

# COPIES
set before [net_pins $block]
source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental

set copies {}
set index 0
foreach plan $plans {
  lassign $plan name move
  set iterm [$block findITerm $name]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set copy_name eco_clone_$index
  set net_name eco_clone_net_$index
  incr index
  if {[$block findInst $copy_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    utl::error FLW 954 "ECO clone: $copy_name or $net_name is already in the database."
  }
  set copy [odb::dbInst_create $block $master $copy_name]
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
    }
  }
  set new_net [odb::dbNet_create $block $net_name]
  [$copy findITerm [[$iterm getMTerm] getName]] connect $new_net
  set sx 0
  set sy 0
  foreach load $move {
    lassign [[$load getInst] getLocation] lx ly
    incr sx $lx
    incr sy $ly
    $load disconnect
    $load connect $new_net
  }
  set n [llength $move]
  lassign [$inst getLocation] dx dy
  set x [expr {($dx + $sx / $n) / 2}]
  set y [expr {($dy + $sy / $n) / 2}]
  $copy setOrient [$inst getOrient]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend copies $copy
  set names {}
  foreach load $move {
    lappend names [[$load getInst] getName]/[[$load getMTerm] getName]
  }
  utl::info FLW 955 [format "ECO clone: %s (%s) copied as %s at (%.3f, %.3f) um for %d of its loads: %s" \
    $name [$master getName] $copy_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $n [join $names {, }]]
}
utl::info FLW 956 "ECO clone: [llength $copies] copies."
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PLACEMENT
# The copy starts halfway to its loads, and every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $copies $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set reroute [dict create]
dict for {name terms} [net_pins $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    dict set reroute $name 1
  }
}
set areas {}
foreach inst $copies {
  set box [$inst getBBox]
  lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set covered 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $reroute [$net getName]]} {
    continue
  }
  foreach box [wire_boxes [$net getWire]] {
    lassign $box layer x0 y0 x1 y1
    if {$layer ne "M1"} {
      continue
    }
    foreach area $areas {
      lassign $area ax0 ay0 ax1 ay1
      if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
        dict set reroute [$net getName] 1
        incr covered
        break
      }
    }
    if {[dict exists $reroute [$net getName]]} {
      break
    }
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 957 "ECO clone: [dict size $reroute] nets to route again, $covered of them on M1 under a copy, $destroyed wires destroyed."

# ROUTE
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco_clone_drc.rpt
set passes [env_or ECO_CLONE_ROUTE_PASSES 2]
detailed_route -output_drc $drc_report -droute_end_iter [expr {$passes - 1}] -verbose 1

set report [open $drc_report]
set text [read $report]
close $report
set markers 0
set own 0
set reroute_plain [dict create]
foreach name [dict keys $reroute] {
  dict set reroute_plain [string map {\\ ""} $name] 1
}
foreach {match kind sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
  incr markers
  foreach origin $sources {
    if {[string match net:* $origin] && [dict exists $reroute_plain [string map {\\ ""} [string range $origin 4 end]]]} {
      incr own
      utl::info FLW 958 "ECO clone: marker on a net routed here: $kind, $sources, $box"
      break
    }
  }
}
if {$markers == 0 && [string length [string trim $text]] > 0} {
  utl::error FLW 959 "ECO clone: the router's marker report could not be read."
}
utl::info FLW 960 "ECO clone: $markers routing markers, $own of them on nets routed here."
if {$own > $allowed} {
  write_db $::env(RESULTS_DIR)/6_0_eco_clone_markers.odb
  utl::error FLW 943 "ECO clone: $own markers on nets routed here, $allowed allowed."
}
filler_placement $::env(FILL_CELLS)

# SUPPLY PINS
# The dont_touch track drivers are released for the connection only.
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend fixed_cells $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $fixed_cells {
  $inst setDoNotTouch 1
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  utl::error FLW 944 "ECO clone: $open_pins supply pins left unconnected."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
