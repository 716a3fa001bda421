# CLOCK BALANCE
# The tree builder stops at the phase muxes and at the 160 lane clock gates,
# so the lane flops are clocked up to 150 ps after the I/O band and the
# controller. Sign-off holds every port register to 5% of the period from
# its clock's mean arrival. Round by round, the registers of a net that come
# more than 10 ps early at the slow corner are moved behind one more buffer
# among those registers, until none is early. The target is the mean
# before the first round: in top-13 the registers balanced in each round
# counted in the next round's mean, and scan_clk_3's mean rose 3.8 ps a
# round for 24 rounds, to 731.7 ps at SS.
# NEAR GROUPS
# Splits a list of {key iterm} entries into groups of at most $fanout whose
# registers lie within $reach um (Manhattan) of the group's first one, taken
# in order of x and then y. Top-15 grouped a net's early registers by their
# arrival alone, and some groups of seven spanned 100 um of the die.
proc near_groups {entries fanout reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set placed {}
  foreach entry $entries {
    lassign [[[lindex $entry 1] getInst] getLocation] x y
    lappend placed [list $y $x $entry]
  }
  set left [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
  set groups {}
  while {[llength $left]} {
    lassign [lindex $left 0] y0 x0
    set group {}
    set rest {}
    foreach item $left {
      lassign $item y x entry
      if {[llength $group] < $fanout && abs($x - $x0) + abs($y - $y0) <= $limit} {
        lappend group $entry
      } else {
        lappend rest $item
      }
    }
    lappend groups $group
    set left $rest
  }
  return $groups
}

proc group_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

# FAR REGISTERS
# The tree builder's leaf clusters and the trees below the lane clock gates
# left registers up to 74 um from the buffer that clocks them (top-15: clock
# slew 94.8 ps at TT at 71 register clock pins, against 60), and some leaf
# buffers stood up to 144 um from the one lane clock gate that they drive.
# Each flop, latch or clock gate further than CLOCK_SPLIT_DISTANCE um from
# its clock net's driver moves, with its near neighbours of the same net,
# behind a buffer of its own at their centre, driven from that net. The
# balance below then evens out the extra buffer's delay.
proc split_far_registers {distance fanout reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  set limit [expr {$distance * $dbu}]
  set jobs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {![regexp {^(SDF|DFF|ICG|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far [list 0 $iterm]
      }
    }
    if {[llength $far]} {
      lappend jobs $net $far
    }
  }
  set count 0
  set moved 0
  foreach {net far} $jobs {
    foreach group [near_groups $far $fanout $reach] {
      set iterms {}
      foreach entry $group {
        lappend iterms [lindex $entry 1]
      }
      set buffer [odb::dbInst_create $block $master clock_split_$count]
      set output [odb::dbNet_create $block clock_split_${count}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}[group_centre $iterms]
      $buffer setPlacementStatus PLACED
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
      incr count
    }
  }
  utl::info FLW 991 "$moved registers further than $distance um from their clock driver moved behind $count buffers."
  return $count
}

proc clock_mean {clock corner} {
  estimate_parasitics -placement
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    return {}
  }
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    lappend times [dict get $corners $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc balance_early_registers {clock corner early round mean {keep {}}} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    return 0
  }
  set pins [dict get $all $clock]

  set early_by_net [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $keep $pin]} {
      continue
    }
    set time [dict get $corners $corner]
    if {$time < $mean - $early} {
      dict lappend early_by_net [get_full_name [$pin net]] [list $time [sta::sta_to_db_pin $pin]]
    }
  }

  # A buffer drives at most CLOCK_BALANCE_FANOUT registers: with up to 14
  # behind one BUFx2, top-12's clock slew reached 121 ps at TT.
  # The registers of a group lie within CLOCK_SPLIT_REACH um of each other.
  set fanout $::env(CLOCK_BALANCE_FANOUT)
  set count 0
  set groups {}
  dict for {name entries} $early_by_net {
    foreach group [near_groups $entries $fanout $::env(CLOCK_SPLIT_REACH)] {
      lappend groups [lsort -real -index 0 $group]
    }
  }

  # A group that is early by several buffer delays gets a chain of buffers
  # in one round, one for each CLOCK_BALANCE_STEP by which its latest
  # register is early. The step is above a BUFx4's delay at SS with eight
  # registers behind it, so a chain does not carry a register past the target.
  set step $::env(CLOCK_BALANCE_STEP)
  foreach entries $groups {
    set iterms {}
    foreach entry $entries {
      lappend iterms [lindex $entry 1]
    }
    set latest [lindex $entries end 0]
    set length [expr {max(1, int(($mean - $latest) / ($step * 1e-12)))}]
    set net [[lindex $iterms 0] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    # The chain stands at the centre of its registers' bounding box. At the
    # net's driver (top-14), 76 of 931 buffers had a register 10 to 80 um
    # away, and clock slew at those registers reached 87.5 ps at TT.
    set location [group_centre $iterms]
    set input $net
    for {set stage 0} {$stage < $length} {incr stage} {
      set buffer [odb::dbInst_create $block $master clock_balance_${round}_${count}_$stage]
      set output [odb::dbNet_create $block clock_balance_${round}_${count}_${stage}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set input $output
      incr count
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $input
    }
  }
  set times {}
  dict for {pin corners} $pins {
    lappend times [dict get $corners $corner]
  }
  set now [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  utl::info FLW 992 [format "%s target %.1f ps, mean before the round %.1f ps at %s, %d buffers for early registers." \
    $clock [expr {$mean * 1e12}] [expr {$now * 1e12}] $corner $count]
  return $count
}

split_far_registers $::env(CLOCK_SPLIT_DISTANCE) $::env(CLOCK_BALANCE_FANOUT) $::env(CLOCK_SPLIT_REACH)

set mean [clock_mean fab_clk slow]
for {set round 0} {$mean ne "" && $round < 16} {incr round} {
  if {[balance_early_registers fab_clk slow 10e-12 $round $mean] == 0} {
    break
  }
}

# In shift the ring domain takes scan_clk_3 through its own mux, about
# 360 ps ahead of the balanced phase 3 registers that share its chains, and
# hold repair could not mend that. The registers that fab_clk reaches stay
# where its balance put them, and the others are balanced to each scan clock.
estimate_parasitics -placement
set fab_sinks [dict get [::clock_arrival::latencies [::clock_arrival::macros]] fab_clk]
foreach clock {scan_clk_0 scan_clk_1 scan_clk_2 scan_clk_3} {
  set mean [clock_mean $clock slow]
  for {set round 0} {$mean ne "" && $round < 24} {incr round} {
    if {[balance_early_registers $clock slow 10e-12 ${clock}_$round $mean $fab_sinks] == 0} {
      break
    }
  }
}
detailed_placement
