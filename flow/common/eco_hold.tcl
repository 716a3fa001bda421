source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

source flow/common/eco_setup.tcl

set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
set block [ord::get_db_block]

# ECO_REPAIR=0 leaves cells and wires alone and only joins the supply pins.
set repair 1
if {[info exists ::env(ECO_REPAIR)]} {
  set repair $::env(ECO_REPAIR)
}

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

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

if {$repair} {
  # TIMING
  # The SDC reads the mean clock arrival, so the parasitics come first.
  source $::env(LAYER_PARASITICS_FILE)
  foreach corner {slow fast} {
    read_spef -corner $corner $source/6_final.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1

  # CELLS BEFORE
  set before [net_pins $block]
  source $::env(PLATFORM_DIR)/fastroute.tcl
  remove_fillers
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # REPAIR
  # Only the endpoints that miss hold get buffers, one at a time in front of
  # the endpoint until it has the margin. repair_timing would also buffer
  # every endpoint that is already inside the margin (18 buffers where
  # sign-off misses two endpoints), and each net it touches must be routed
  # again among fixed wires.
  global_route -start_incremental

  # CLOCK BUFFERS NEAR THEIR LOADS
  # With ECO_MOVE_PATTERN, each buffer whose name matches and whose farthest
  # load lies more than ECO_MOVE_DISTANCE um away moves to the centre of its
  # loads' bounding box; repeated so that a chain follows its last buffer.
  # The moved cells are legalized with the new ones. Their nets keep the
  # routed parasitics until they are routed again, so the repair below
  # times them as they were.
  set moved [dict create]
  if {[info exists ::env(ECO_MOVE_PATTERN)]} {
    set reach [expr {$::env(ECO_MOVE_DISTANCE) * [$block getDbUnitsPerMicron]}]
    for {set pass 0} {$pass < 4} {incr pass} {
      set count 0
      foreach inst [$block getInsts] {
        if {![string match $::env(ECO_MOVE_PATTERN) [$inst getName]]} {
          continue
        }
        lassign [$inst getLocation] bx by
        set xs {}
        set ys {}
        set far 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
          if {[$iterm getInst] eq $inst} {
            continue
          }
          lassign [[$iterm getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
          if {abs($x - $bx) + abs($y - $by) > $reach} {
            set far 1
          }
        }
        if {!$far} {
          continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
        set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set moved [$inst getName] 1
        incr count
      }
      if {$count == 0} {
        break
      }
    }
    utl::info FLW 978 "ECO: [dict size $moved] buffers moved next to their loads."
  }

  # SLEW AND SETUP
  # A level whose routed database misses slew or setup by a little repairs
  # them here, before the hold buffers: ECO_DESIGN_REPAIR=1 runs
  # repair_design with ECO_SLEW_MARGIN percent of margin on slew and
  # capacitance, and ECO_SETUP_REPAIR=1 runs repair_timing for setup with
  # ECO_SETUP_MARGIN ps. Both are off unless given.
  if {[info exists ::env(ECO_DESIGN_REPAIR)] && $::env(ECO_DESIGN_REPAIR)} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    report_worst_slack -max -digits 1
  }
  if {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
    report_worst_slack -min -digits 1
  }

  # ECO_UPSIZE=1 gives the cells on each path that misses setup their next
  # drive where that helps (flow/common/eco_setup.tcl); a larger drive is a
  # new outline, routed again below.
  if {[info exists ::env(ECO_UPSIZE)] && $::env(ECO_UPSIZE)} {
    set sized [eco_upsize 4]
    utl::info FLW 975 "ECO: [llength $sized] cells at a larger drive."
  }
  report_worst_slack -max -digits 1
  report_tns -digits 1

  # ECO_SLEW_BUFFER_MARGIN gives the loads within that many percent of the
  # slew limit a buffer halfway from their driver (flow/common/eco_setup.tcl),
  # before the hold buffers, which then see its delay.
  if {[info exists ::env(ECO_SLEW_BUFFER_MARGIN)]} {
    set buffered [eco_slew_buffers $block $::env(ECO_SLEW_BUFFER_MARGIN) $::env(ECO_SLEW_BUFFER)]
    utl::info FLW 964 "ECO: $buffered buffers for slew."
    if {[llength [eco_slew_violators]] > 0} {
      utl::warn FLW 963 "ECO: [llength [eco_slew_violators]] pins still over the slew limit on the routed wires."
    }
  }

  # HOLD BUFFER PLACE
  # With ECO_HOLD_AT_PATH=1 the buffer goes in front of the input pin on the
  # worst hold path that has the most setup slack, rather than at the
  # endpoint. Tile-26's misses ran from a lane flop through a flop bank's
  # input gates, 22 ps from setup at D but 878 ps at the gate where the
  # configuration bit enters.
  proc eco_hold_pin {endpoint} {
    if {![info exists ::env(ECO_HOLD_AT_PATH)] || !$::env(ECO_HOLD_AT_PATH)} {
      return $endpoint
    }
    set best $endpoint
    set best_slack [get_property [get_pins $endpoint] slack_max]
    set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0]
    foreach point [lrange [get_property $path_end points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[$iterm getInst] isDoNotTouch] || [[$iterm getNet] isDoNotTouch]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack} {
        set best [get_full_name $pin]
        set best_slack $slack
      }
    }
    utl::info FLW 978 [format "ECO: hold buffer for %s in front of %s (setup slack %.1f ps)." $endpoint $best $best_slack]
    return $best
  }

  # ECO_HOLD_FIND takes every endpoint under that many ps of hold slack (0
  # unless given), since the SLVT swaps after the route shorten hold paths
  # that share cells with failing setup paths: on tile-26 they took two
  # endpoints that the buffers had left at +0.2 ps to -1.9 ps.
  set margin $::env(HOLD_SLACK_MARGIN)
  set find 0
  if {[info exists ::env(ECO_HOLD_FIND)]} {
    set find $::env(ECO_HOLD_FIND)
  }
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $find -group_path_count 200 -endpoint_path_count 1] {
    lappend misses [get_full_name [get_property $path_end endpoint]]
  }
  set misses [lsort -unique $misses]
  utl::info FLW 988 "ECO: [llength $misses] endpoints under $find ps of hold slack."
  # At most ECO_HOLD_BUFFERS buffers an endpoint (4 unless given). With
  # ECO_HOLD_SETUP_KEEP, an endpoint gets no more buffers once the pin in
  # front of which the next one would go has less setup slack than that.
  set most 4
  if {[info exists ::env(ECO_HOLD_BUFFERS)]} {
    set most $::env(ECO_HOLD_BUFFERS)
  }
  foreach pin $misses {
    for {set count 0} {$count < $most} {incr count} {
      set slack [get_property [get_pins $pin] slack_min]
      utl::info FLW 987 "ECO: hold slack [format %.1f $slack] at $pin"
      if {$slack >= $margin} {
        break
      }
      set target [eco_hold_pin $pin]
      if {[info exists ::env(ECO_HOLD_SETUP_KEEP)] && [get_property [get_pins $target] slack_max] < $::env(ECO_HOLD_SETUP_KEEP)} {
        utl::info FLW 979 "ECO: setup slack [format %.1f [get_property [get_pins $target] slack_max]] at $target, no more buffers."
        break
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $target] -buffer_name eco_hold -net_name eco_hold_net
    }
  }
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1

  # PLACEMENT
  # Every cell that repair left as it was is locked, so that legalization
  # moves only the new and resized cells and no routed pin leaves its wires.
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [eco_vt_base [dict get $masters $name]] eq [eco_vt_base [[$inst getMaster] getName]] && ![dict exists $moved $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  utl::info FLW 983 "ECO: [llength $changed] new or resized cells, [llength $locked] locked."

  # NETS TO ROUTE AGAIN
  # A net whose pins, cells or places changed loses its wires. So does every
  # net with M1 inside a changed cell, because the router keeps old wires as
  # they are and would leave them on the new cell's pins.
  set reroute [dict create]
  dict for {name terms} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      dict set reroute $name 1
    }
  }
  set areas {}
  foreach inst $changed {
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
  # NETS NAMED FOR THE ROUTE
  # ECO_ROUTE_AGAIN_NETS names nets that lose their wires with the ECO's
  # own before the route. On top-19 the router stopped 21 minutes into its
  # first pass with DRT-1231 at a lane flop's scan enable pin (net1218),
  # which the ECO had not touched, and the route that the script then
  # started again in the same session ended its first pass with 1,306
  # markers against 703 on top-18 (runs/top-19.rst), so that net is named
  # here and routed with the rest from the start.
  if {[info exists ::env(ECO_ROUTE_AGAIN_NETS)]} {
    foreach name $::env(ECO_ROUTE_AGAIN_NETS) {
      if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 936 "ECO: no net $name to route again."
      }
      dict set reroute $name 1
      utl::info FLW 937 "ECO: net $name routed again as named."
    }
  }

  set destroyed 0
  foreach name [dict keys $reroute] {
    incr destroyed [destroy_wire [$block findNet $name]]
  }
  utl::info FLW 980 "ECO: [dict size $reroute] nets to route again, $covered of them on M1 in a changed cell, $destroyed wires destroyed."

  # ROUTE
  # The router keeps the old wires fixed in its first three passes, and each
  # pass still visits the whole die (30 to 40 minutes on four threads). It
  # also holds the clock nets' double-spacing rule against the M1 and M2
  # rails and finds about 900 markers there on untouched wires, which the
  # base route left and sign-off's routing check passed. The route stops
  # after two passes, the ECO fails on any marker that touches a net it
  # routed, and the rest is left to sign-off's routing check.
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt

  # ECO_ROUTE_PASSES gives the router more passes (2 unless given): at the
  # top, whose passes take minutes, the new wires are left clean there too.
  set last_pass 1
  if {[info exists ::env(ECO_ROUTE_PASSES)]} {
    set last_pass [expr {$::env(ECO_ROUTE_PASSES) - 1}]
  }

  # A pin whose access the old wires block stops the router with DRT-1231.
  # Its net loses its wires and the route starts again, at most three times.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $last_pass -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$blocked eq "" || $attempt == 3} {
      utl::error FLW 984 "ECO: detailed route failed: $message"
    }
    foreach {line pin} $blocked {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        destroy_wire [$iterm getNet]
        dict set reroute [[$iterm getNet] getName] 1
        utl::info FLW 985 "ECO: no access to $pin, net [[$iterm getNet] getName] routed again."
      }
    }
  }

  # MARKERS ON THE NETS ROUTED HERE
  # The stage fails on more than ECO_MARKERS_ALLOWED of them (0 unless
  # given); each one is named in the log. Routing the marked nets again in
  # the same session did not clear them: on tile-23, a second detailed_route
  # counted 1,654 markers in all against the first one's 827, and the marked
  # nets' count rose from one to two; four passes in one route stopped
  # twice in the third pass on pins without access (DRT-1231). A marker let
  # through is left to sign-off's DRC, which reads the GDS.
  set allowed 0
  if {[info exists ::env(ECO_MARKERS_ALLOWED)]} {
    set allowed $::env(ECO_MARKERS_ALLOWED)
  }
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
      # Read as a Tcl list, the report's net names lose their escapes
      # (write_gray_q\[1\] becomes write_gray_q[1]), while the database
      # keeps them, so both are compared without; before top-20 a marker on
      # a net with a bracket or slash in its name was not counted.
      if {[string match net:* $origin] && [dict exists $reroute_plain [string map {\\ ""} [string range $origin 4 end]]]} {
        incr own
        utl::info FLW 962 "ECO: marker on a net routed here: $kind, $sources, $box"
        break
      }
    }
  }
  utl::info FLW 986 "ECO: $markers routing markers, $own of them on nets routed here."
  # The nets routed here, one a line, for the clearing stage
  # (flow/common/eco_clear.tcl, ECO_CLEAR_MARKED).
  set routed_list [open $::env(REPORTS_DIR)/eco_routed_nets.txt w]
  puts $routed_list [join [lsort [dict keys $reroute]] \n]
  close $routed_list
  if {$markers == 0 && [string length [string trim $text]] > 0} {
    utl::error FLW 961 "ECO: the router's marker report could not be read."
  }
  if {$own > $allowed} {
    write_db $::env(RESULTS_DIR)/6_0_eco_markers.odb
    utl::error FLW 989 "ECO: $own markers on nets routed here, $allowed allowed."
  }
  filler_placement $::env(FILL_CELLS)

  # THRESHOLD VOLTAGE
  # ECO_VT_SWAP=1 moves the cells on every path that misses setup to SLVT,
  # while the share of SLVT cells stays under ECO_VT_SHARE percent. A swap
  # keeps the cell's outline, pins and wires, so it comes after the route:
  # made ahead of it (tile-17's second try), the router took up the swapped
  # cells' nets again, and its two passes left 36 shorts that sign-off found
  # while the script's marker count, kept to the nets it had changed, saw
  # none.
  if {[info exists ::env(ECO_VT_SWAP)] && $::env(ECO_VT_SWAP)} {
    lassign [eco_slvt_count $block] cells slvt
    utl::info FLW 973 [format "ECO: %d of %d cells in SLVT before the swap, worst setup slack %.1f ps." $slvt $cells [eco_worst_setup]]
    eco_vt_swap $block $::env(ECO_VT_SHARE)
    lassign [eco_slvt_count $block] cells slvt
    utl::info FLW 974 [format "ECO: %d of %d cells in SLVT after the swap (%.1f%%)." $slvt $cells [expr {100.0 * $slvt / $cells}]]
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
  }
}

# SUPPLY PINS
# global_connect skips dont_touch cells, and the switch-block track drivers
# are dont_touch so that the floorplan's buffer removal keeps them. They are
# released for the connection only.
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
utl::info FLW 981 "ECO: [llength $fixed_cells] dont_touch cells, $open_pins supply pins on no net."
if {$open_pins > 0} {
  utl::error FLW 982 "ECO: supply pins left unconnected."
}

# The flow SDC goes on with the database, so that the views keep all five
# clocks and free test controls. The final report writes no SDC of its own.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach stage {6_1_fill 6_final} {
  file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/$stage.sdc
}
