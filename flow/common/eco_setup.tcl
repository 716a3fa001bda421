# SETUP BY THRESHOLD VOLTAGE AND DRIVE
# Procedures for the ECO on a routed database (flow/common/eco_hold.tcl).
# repair_timing -setup stopped with a segmentation fault on the routed tile
# whenever its move list was given (vt_swap, sizeup, sizeup with buffer), so
# these moves are made here, one cell at a time, with the timer's own
# incremental update after each.

# The kit's LVT, RVT and SLVT cells of one name have the same outline and the
# same pin shapes; only the implant layers differ. A swap between them needs
# no new wires.
proc eco_vt_base {master} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base]} {
    return $base
  }
  return $master
}

# Sequential cells, clock gates and latches keep their threshold voltage:
# a faster clock-to-output on a flop would shorten every hold path it
# launches.
proc eco_vt_swappable {inst} {
  set cell [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $cell -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DLL|DHL|DFH|TIE|FILLER|TAPCELL|DECAP)} $base]} {
    return ""
  }
  set db [sta::sta_to_db_inst $inst]
  if {$db eq "NULL" || [$db isDoNotTouch]} {
    return ""
  }
  set target [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
  if {$target eq ""} {
    return ""
  }
  return $target
}

# Worst setup slack in ps, the SDC's unit.
proc eco_worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# Cells (taps, fill and decaps left out) and those in SLVT.
proc eco_slvt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# The worst path to each endpoint that misses setup, as the endpoint's name
# and the names of the instances that drive along it. Paths are read out in
# full before any cell changes, since a change frees the timer's paths.
proc eco_failing_paths {} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    set drivers {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      lappend drivers [get_full_name $inst]
    }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] $drivers]
  }
  return $paths
}

# Every swappable cell on the worst path to each endpoint that misses setup
# goes to SLVT, round by round, until no failing path has a cell left to
# swap or the SLVT share would pass the given percentage.
proc eco_vt_swap {block most_share} {
  set total 0
  lassign [eco_slvt_count $block] cells slvt
  set most [expr {int($cells * $most_share / 100.0)}]
  for {set round 0} {$round < 8} {incr round} {
    set ends [eco_failing_paths]
    set count 0
    foreach path $ends {
      foreach name [lindex $path 1] {
        set inst [get_cells $name]
        set target [eco_vt_swappable $inst]
        if {$target eq ""} {
          continue
        }
        if {$slvt >= $most} {
          utl::warn FLW 970 "ECO: SLVT share at [format %.1f $most_share]%, no more swaps."
          return [incr total $count]
        }
        replace_cell $inst $target
        incr slvt
        incr count
      }
    }
    incr total $count
    utl::info FLW 971 [format "ECO: round %d, %d endpoints miss setup, %d cells to SLVT, worst slack %.1f ps." \
      $round [llength $ends] $count [eco_worst_setup]]
    if {$count == 0} {
      break
    }
  }
  return $total
}

# The next drive of the same cell, in the same threshold voltage, among the
# cells that the flow may use; "" when there is none.
proc eco_next_drive {cell} {
  if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $cell -> stem drive suffix vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach candidate [get_lib_cells */${stem}x*_ASAP7_75t_$vt] {
    set name [get_name $candidate]
    if {![regexp "^[string map {[ \\[ ] \\]} $stem]x(\[0-9\]+)(f?)_ASAP7_75t_$vt\$" $name -> other]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} {
      continue
    }
    if {$other > $drive && ($best eq "" || $other < $best_drive)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# Along the worst path to each endpoint that still misses setup, each cell
# gets its next drive, kept only where the endpoint's slack improves by at
# least half a picosecond and the worst slack gets no worse. Returns the
# names of the cells whose outline changed.
proc eco_upsize {rounds} {
  set sized {}
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [eco_failing_paths]
    set kept 0
    foreach path $ends {
      set endpoint [get_pins [lindex $path 0]]
      foreach name [lindex $path 1] {
        set inst [get_cells $name]
        set cell [get_property $inst ref_name]
        if {[regexp {^(DFF|SDF|ICG|DLL|DHL|DFH|TIE)} $cell]} {
          continue
        }
        set db [sta::sta_to_db_inst $inst]
        if {$db eq "NULL" || [$db isDoNotTouch]} {
          continue
        }
        set target [eco_next_drive $cell]
        if {$target eq ""} {
          continue
        }
        set before [get_property $endpoint slack_max]
        set worst [eco_worst_setup]
        replace_cell $inst [lindex [get_lib_cells */$target] 0]
        set after [get_property $endpoint slack_max]
        if {$after > $before + 0.5 && [eco_worst_setup] >= $worst - 0.01} {
          lappend sized [get_full_name $inst]
          incr kept
        } else {
          replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        }
      }
    }
    utl::info FLW 972 [format "ECO: round %d, %d endpoints miss setup, %d cells at a larger drive, worst slack %.1f ps." \
      $round [llength $ends] $kept [eco_worst_setup]]
    if {$kept == 0} {
      break
    }
  }
  return [lsort -unique $sized]
}

# SLEW BY A BUFFER HALFWAY
# The load pins whose routed slew is within margin_pct percent of the
# limit, grouped by net, get one buffer of the given cell in front of them,
# placed halfway between the net's driver and the centre of those loads;
# the legalization and route that follow take it like a hold buffer. Top-18
# missed the slew limit at a lane flop's scan input, 100 um from the flop
# that drives it, and at the far test-enable pins of a net of 22 lane clock
# gates, both nets repaired at placement and longer once routed. Returns
# the number of buffers.
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      if {[llength [get_pins -quiet $pin]] == 1} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

proc eco_slew_buffers {block margin_pct buffer_cell} {
  # The library's limit, read from the worst pin of the design.
  sta::redirect_string_begin
  report_check_types -max_slew
  set text [sta::redirect_string_end]
  set limit ""
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
      break
    }
  }
  if {$limit eq ""} {
    utl::error FLW 968 "ECO: no slew limit found in the timer's report."
  }
  # The tighter limit is set on the design for the search and put back to
  # the library's value after it. That value then holds at the ports as
  # well, which have none of their own, so ports are left out of the list.
  set target [expr {$limit * (100.0 - $margin_pct) / 100.0}]
  set_max_transition $target [current_design]
  set pins [eco_slew_violators]
  set_max_transition $limit [current_design]
  utl::info FLW 967 [format "ECO: %d pins over %.1f, %.0f%% under the slew limit of %.1f." [llength $pins] $target $margin_pct $limit]

  # A driver's output is left out: the loads on the same net carry the
  # repair.
  set by_net [dict create]
  foreach name $pins {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend by_net [$net getName] [list $pin $iterm]
  }
  set count 0
  foreach net_name [dict keys $by_net] {
    set net [$block findNet $net_name]
    set load_pins {}
    set loads {}
    set xs {}
    set ys {}
    foreach entry [dict get $by_net $net_name] {
      lassign $entry pin iterm
      lappend load_pins $pin
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] getLocation]
      }
    }
    if {$source eq ""} {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set source [list [$box xMin] [$box yMin]]
      }
    }
    if {$source eq ""} {
      utl::warn FLW 966 "ECO: net $net_name has no driver, left as it is."
      continue
    }
    lassign $source sx sy
    insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins -buffer_name eco_slew -net_name eco_slew_net
    set new_net [[lindex $loads 0] getNet]
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        $buffer setLocation [expr {($sx + $cx) / 2}] [expr {($sy + $cy) / 2}]
        $buffer setPlacementStatus PLACED
        utl::info FLW 965 "ECO: [$buffer getName] for [llength $loads] loads of $net_name."
      }
    }
    incr count
  }
  return $count
}
