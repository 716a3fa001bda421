# ECO MARKER CLEARING
# A session of its own after the ECO (flow/common/eco_hold.tcl), on the
# ECO's database in the same results folder. Each net named in
# ECO_CLEAR_NETS loses its wires and is routed again while obstructions
# from ECO_CLEAR_OBSTRUCTIONS (layer,x0,y0,x1,y1 in um, several separated by
# spaces) keep the router off the tracks where it left a marker; the
# obstructions are then taken off again, so that neither the database nor
# the views keep them.
#
# The router's own choice on the tile was a one-track staircase on M5 whose
# two V4 cuts stand 48 nm apart (the deck's V4 spacing), and it made the
# same choice when that net alone was routed again (runs/tile-23.rst). With
# the M5 track under the staircase obstructed, the net goes round it on
# tracks two and more apart (runs/tile-24.rst).
#
# With ECO_CLEAR_MARKED=1, every marker of the ECO's route that names a net
# the ECO routed (the list that flow/common/eco_hold.tcl writes) has every
# signal net it names routed again as well, the ECO's and the other. The
# top's ECO on top-19 left two M2 shorts, each between a new hold buffer's
# net and a lane net, which sign-off's routing check and LVS then found; the
# nets differ from run to run, so the top names none and takes them from the
# markers. Top-20's second try routed only the ECO's own nets again, and
# the router put six of its seven shorts back in the same places against
# the other nets' fixed wires, at pins that both reach (runs/top-20.rst).
#
# ECO_CLEAR_INPUT names the database to start from (the results folder's
# 6_1_fill.odb unless given), so that the stage can run again on the ECO's
# own database; it writes 6_1_fill.odb.
#
# The stage fails when a named net or layer is missing, when the router's
# report or the ECO's list of nets cannot be read, when a marker remains on
# a net routed here, or when the die has more markers than the ECO's route
# left.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set named {}
if {[info exists ::env(ECO_CLEAR_NETS)]} {
  set named [string trim $::env(ECO_CLEAR_NETS)]
}
set marked [expr {[info exists ::env(ECO_CLEAR_MARKED)] && $::env(ECO_CLEAR_MARKED)}]
if {$named eq "" && !$marked} {
  utl::info FLW 922 "ECO clear: no net named, the ECO's database stays as it is."
  exit
}

set input $::env(RESULTS_DIR)/6_1_fill.odb
if {[info exists ::env(ECO_CLEAR_INPUT)] && $::env(ECO_CLEAR_INPUT) ne ""} {
  set input $::env(ECO_CLEAR_INPUT)
}
if {![file readable $input]} {
  utl::error FLW 941 "ECO clear: database $input cannot be read."
}
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# MARKERS BEFORE
proc marker_list {path} {
  if {![file readable $path]} {
    utl::error FLW 923 "ECO clear: marker report $path cannot be read."
  }
  set report [open $path]
  set text [read $report]
  close $report
  set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text]
  if {[llength $markers] == 0 && [string length [string trim $text]] > 0} {
    utl::error FLW 924 "ECO clear: marker report $path could not be parsed."
  }
  return $markers
}
# Read as a Tcl list, a marker's net names lose their escapes
# (write_gray_q\[1\] becomes write_gray_q[1]), which the database keeps, so
# a name is found by its spelling without escapes.
set ::plain_names [dict create]
foreach net [$block getNets] {
  dict set ::plain_names [string map {\\ ""} [$net getName]] [$net getName]
}
proc marker_net_name {block origin} {
  set plain [string map {\\ ""} [string range $origin 4 end]]
  if {![dict exists $::plain_names $plain]} {
    utl::error FLW 942 "ECO clear: no net [string range $origin 4 end], which a marker names."
  }
  return [dict get $::plain_names $plain]
}
set eco_markers [marker_list $::env(REPORTS_DIR)/eco_route_drc.rpt]
set before [expr {[llength $eco_markers] / 4}]

# NETS FROM THE MARKERS
set names $named
if {$marked} {
  set list_path $::env(REPORTS_DIR)/eco_routed_nets.txt
  if {![file readable $list_path]} {
    utl::error FLW 938 "ECO clear: the ECO's list of routed nets $list_path cannot be read."
  }
  set list_file [open $list_path]
  set routed [dict create]
  foreach name [split [read $list_file] \n] {
    if {$name ne ""} {
      dict set routed $name 1
    }
  }
  close $list_file
  foreach {match kind sources box} $eco_markers {
    set marker_nets {}
    set ours 0
    foreach origin $sources {
      if {![string match net:* $origin]} {
        continue
      }
      set name [marker_net_name $block $origin]
      lappend marker_nets $name
      if {[dict exists $routed $name]} {
        set ours 1
      }
    }
    if {!$ours} {
      continue
    }
    foreach name $marker_nets {
      if {[[$block findNet $name] isSpecial] || [lsearch -exact $names $name] >= 0} {
        continue
      }
      lappend names $name
      utl::info FLW 939 "ECO clear: net $name routed again for its marker: $kind, $box"
    }
  }
  if {[llength $names] == 0} {
    utl::info FLW 940 "ECO clear: no marker on the nets that the ECO routed, the ECO's database stays as it is."
    exit
  }
}

source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental

foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 925 "ECO clear: no net $name."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set obstructions {}
if {[info exists ::env(ECO_CLEAR_OBSTRUCTIONS)]} {
  foreach entry $::env(ECO_CLEAR_OBSTRUCTIONS) {
    lassign [split $entry ,] layer x0 y0 x1 y1
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || $y1 eq ""} {
      utl::error FLW 926 "ECO clear: obstruction '$entry' is not layer,x0,y0,x1,y1 on a known layer."
    }
    lappend obstructions [odb::dbObstruction_create $block $tech_layer \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    utl::info FLW 927 "ECO clear: obstruction on $layer from ($x0, $y0) to ($x1, $y1) um for the route."
  }
}

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco_clear_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 1 -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# MARKERS AFTER
set own 0
set markers [marker_list $drc_report]
foreach {match kind sources box} $markers {
  foreach origin $sources {
    if {[string match net:* $origin] && [lsearch -exact $names [marker_net_name $block $origin]] >= 0} {
      incr own
      utl::info FLW 928 "ECO clear: marker on a net routed here: $kind, $sources, $box"
      break
    }
  }
}
set after [expr {[llength $markers] / 4}]
utl::info FLW 929 "ECO clear: $after routing markers ($before after the ECO's route), $own of them on the [llength $names] nets routed here."
if {$own > 0} {
  utl::error FLW 930 "ECO clear: $own markers on nets routed here."
}
if {$after > $before} {
  utl::error FLW 934 "ECO clear: the route left more markers than the ECO's."
}
filler_placement $::env(FILL_CELLS)

# SUPPLY PINS
# As in the ECO: the dont_touch track drivers are released for the
# connection only, and the new fill cells join the rails.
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
  utl::error FLW 935 "ECO clear: $open_pins supply pins left unconnected."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
