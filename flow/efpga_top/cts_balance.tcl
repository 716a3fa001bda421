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

# LATE REGISTERS
# The balance below only delays registers that come early, so a register
# that comes late sets the spread. In top-16 the lane clock gates' own trees
# (one or two buffer levels under each gate), the far-register splits and
# phase 0's register leaves came up to 85 ps after the mean at the slow
# corner on placement parasitics, and phase 0's registers spread over 124 ps
# once routed; hold was then bought with 5,766 buffers (11.57% of cell area)
# and still missed by 15.9 ps at FF. Round by round, each group of registers
# that comes more than CLOCK_HOIST_LATE ps after the mean moves up the tree
# at the highest node above it whose registers all come after the mean (a
# clock buffer or a clock gate): that node's clock input goes to the input
# net of the buffer that drove it, which takes that buffer's delay out of
# every register below. Only plain buffers are skipped, never a clock gate,
# a phase mux or an inverter, so no register changes clock or polarity. A
# move that does not make its group at least CLOCK_HOIST_GAIN ps earlier is
# undone, and that node is not moved again. The balance then evens out any
# register that a move made early.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# The instance that drives the clock input of $inst, if it is a clock buffer
# or a clock gate, else "".
proc tree_parent {inst} {
  set input [clock_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set parent [$driver getInst]
  if {[regexp {^(BUF|ICG)} [[$parent getMaster] getName]]} {
    return $parent
  }
  return ""
}

# {instance name: earliest latency of the registers below it}.
proc subtree_earliest {all clock} {
  set earliest [dict create]
  dict for {pin corners} [dict get $all $clock] {
    set time [dict get $corners slow]
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set node [$driver getInst]
    for {set depth 0} {$node ne "" && $depth < 16} {incr depth} {
      set name [$node getName]
      if {![dict exists $earliest $name] || $time < [dict get $earliest $name]} {
        dict set earliest $name $time
      }
      set node [tree_parent $node]
    }
  }
  return $earliest
}

# The move for a late group driven by $inst: {iterm old_net new_net} or {}.
# The mover is the highest node above the group whose registers all come
# after the mean, so that a late subtree moves at its root: in top-17's
# second try every leaf of phase 0's register tree came 40 to 55 ps late
# behind a wire repeater, and moving the leaves one at a time gained
# nothing. A node moves only above a plain buffer; a lane clock gate moves
# as a whole, since its weak output cannot drive its tree's lower levels.
proc hoist_move {inst earliest threshold barred} {
  set chain [list $inst]
  set node $inst
  while {1} {
    set parent [tree_parent $node]
    if {$parent eq "" || ![dict exists $earliest [$parent getName]] || [dict get $earliest [$parent getName]] <= $threshold} {
      break
    }
    lappend chain $parent
    set node $parent
  }
  foreach mover [lreverse $chain] {
    if {[dict exists $barred [$mover getName]]} {
      continue
    }
    set above [tree_parent $mover]
    if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
      continue
    }
    set upper [[$above findITerm A] getNet]
    if {$upper eq "NULL"} {
      continue
    }
    set input [clock_input $mover]
    return [list $input [$input getNet] $upper]
  }
  return {}
}

proc group_latest {all clock} {
  set latest [dict create]
  dict for {pin corners} [dict get $all $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    set time [dict get $corners slow]
    if {![dict exists $latest $name] || $time > [dict get $latest $name]} {
      dict set latest $name $time
    }
  }
  return $latest
}

proc hoist_late_registers {clock late gain rounds} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    return
  }
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    lappend times [dict get $corners slow]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set barred [dict create]
  set kept 0
  set undone 0
  for {set round 0} {$round < $rounds} {incr round} {
    set latest [group_latest $all $clock]
    set earliest [subtree_earliest $all $clock]
    set moves {}
    set moved [dict create]
    dict for {name time} $latest {
      if {$time <= $mean + $late} {
        continue
      }
      set move [hoist_move [$block findInst $name] $earliest $mean $barred]
      if {![llength $move]} {
        continue
      }
      set mover [[lindex $move 0] getInst]
      if {[dict exists $moved [$mover getName]]} {
        continue
      }
      dict set moved [$mover getName] 1
      lappend moves [list $name $time {*}$move]
    }
    if {![llength $moves]} {
      break
    }
    foreach move $moves {
      lassign $move name time iterm old new
      $iterm disconnect
      $iterm connect $new
    }
    estimate_parasitics -placement
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set after [group_latest $all $clock]
    set reverted 0
    foreach move $moves {
      lassign $move name time iterm old new
      if {[dict exists $after $name] && [dict get $after $name] > $time - $gain} {
        $iterm disconnect
        $iterm connect $old
        dict set barred [[$iterm getInst] getName] 1
        incr reverted
      } else {
        incr kept
      }
    }
    incr undone $reverted
    if {$reverted} {
      estimate_parasitics -placement
      set all [::clock_arrival::latencies [::clock_arrival::macros]]
    }
    utl::info FLW 996 [format "%s round %d: %d groups later than %.1f ps at slow moved up the tree, %d of them undone." \
      $clock $round [llength $moves] [expr {($mean + $late) * 1e12}] $reverted]
  }
  # Buffers left without a load are removed.
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  utl::info FLW 997 "$clock: $kept moves up the tree kept, $undone undone, $removed buffers left without a load removed."
}

proc report_spread {clock label} {
  estimate_parasitics -placement
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    return
  }
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    lappend times [expr {[dict get $corners slow] * 1e12}]
  }
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set square 0.0
  foreach time $times {
    set square [expr {$square + ($time - $mean) ** 2}]
  }
  set times [lsort -real $times]
  utl::info FLW 998 [format "%s %s: %d registers at slow, %.1f to %.1f ps, mean %.1f, deviation %.1f ps." \
    $clock $label $count [lindex $times 0] [lindex $times end] $mean [expr {sqrt($square / $count)}]]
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

report_spread fab_clk "from the tree builder"
split_far_registers $::env(CLOCK_SPLIT_DISTANCE) $::env(CLOCK_BALANCE_FANOUT) $::env(CLOCK_SPLIT_REACH)
report_spread fab_clk "after the far-register split"
hoist_late_registers fab_clk [expr {$::env(CLOCK_HOIST_LATE) * 1e-12}] [expr {$::env(CLOCK_HOIST_GAIN) * 1e-12}] 8
report_spread fab_clk "after the moves up the tree"

set mean [clock_mean fab_clk slow]
for {set round 0} {$mean ne "" && $round < 16} {incr round} {
  if {[balance_early_registers fab_clk slow 10e-12 $round $mean] == 0} {
    break
  }
}

# PORT REGISTERS
# Sign-off holds the port registers to 55.6 ps from their own mean, and
# top-22 missed that by 7.1 ps: one leaf of ten I/O band registers came 61 ps
# after the others' mean here, and 35 ps once routed. The port registers
# that come more than CLOCK_PORT_SPREAD ps before the latest of them are
# delayed up to that point, as the balance above does for every register.
proc port_pins {clock patterns} {
  estimate_parasitics -placement
  set pins [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set name [get_full_name [$pin instance]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set pins $pin [dict get $corners slow]
        break
      }
    }
  }
  return $pins
}
# LATE PORT LEAVES
# Pulling every port register up to the latest one works while the latest
# is close to the rest. In the top built from a clean checkout at eight
# threads, one tree leaf of eleven I/O band registers in the die's
# bottom-left corner, behind two long-wire repeaters, came 91 ps after the
# port registers' mean at slow on placement parasitics; the balance below
# then delayed the other 311 behind 114 buffers to within 40 ps of it, and
# the routed top missed sign-off's port skew. So first, each buffer that
# clocks port registers more than CLOCK_PORT_LATE ps after their mean takes
# its input from the input net of the nearest buffer whose port registers
# all come within that of the mean, under the same phase mux, which makes
# the two leaves siblings. A move that does not take at least
# CLOCK_HOIST_GAIN ps off the port registers' latest arrival less their
# mean is undone.
proc tree_top_net {inst} {
  set node $inst
  for {set depth 0} {$depth < 32} {incr depth} {
    set parent [tree_parent $node]
    if {$parent eq ""} {
      break
    }
    set node $parent
  }
  set input [clock_input $node]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [[$input getNet] getName]
}

proc port_spread {clock patterns} {
  set times [dict values [port_pins $clock $patterns]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [expr {[tcl::mathfunc::max {*}$times] - $mean}]
}

proc graft_late_port_leaves {clock patterns late gain} {
  set ports [port_pins $clock $patterns]
  set times [dict values $ports]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  # {driver instance: latest arrival of its port registers}
  set latest [dict create]
  dict for {pin time} $ports {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    if {![dict exists $latest $name] || $time > [dict get $latest $name]} {
      dict set latest $name $time
    }
  }
  set block [ord::get_db_block]
  set late_leaves {}
  set timely {}
  dict for {name time} $latest {
    set inst [$block findInst $name]
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] eq "NULL"} {
      continue
    }
    if {$time > $mean + $late} {
      lappend late_leaves [list $time $inst]
    } else {
      lappend timely $inst
    }
  }
  set kept 0
  set undone 0
  foreach entry [lsort -real -decreasing -index 0 $late_leaves] {
    lassign $entry time inst
    set top [tree_top_net $inst]
    lassign [$inst getLocation] x y
    set best ""
    set distance 0
    foreach other $timely {
      if {$other eq $inst || [tree_top_net $other] ne $top} {
        continue
      }
      lassign [$other getLocation] ox oy
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $d < $distance} {
        set best $other
        set distance $d
      }
    }
    if {$best eq ""} {
      continue
    }
    set before [port_spread $clock $patterns]
    set input [$inst findITerm A]
    set old [$input getNet]
    set new [[$best findITerm A] getNet]
    $input disconnect
    $input connect $new
    set after [port_spread $clock $patterns]
    set move [format "%s (%.1f ps) onto the input of %s, %.1f um away: port registers' latest %.1f ps after their mean, %.1f before" \
      [$inst getName] [expr {$time * 1e12}] [$best getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] \
      [expr {$after * 1e12}] [expr {$before * 1e12}]]
    if {$after > $before - $gain} {
      $input disconnect
      $input connect $old
      incr undone
      utl::info FLW 989 "Late port leaf $move; undone."
    } else {
      incr kept
      utl::info FLW 989 "Late port leaf $move."
    }
  }
  utl::info FLW 988 [format "%d late port leaves (over %.1f ps after the mean of %.1f ps at slow) moved, %d moves undone." \
    $kept [expr {$late * 1e12}] [expr {$mean * 1e12}] $undone]
}
graft_late_port_leaves fab_clk $::env(CLOCK_PORT_REGISTERS) [expr {$::env(CLOCK_PORT_LATE) * 1e-12}] \
  [expr {$::env(CLOCK_HOIST_GAIN) * 1e-12}]

set ports [port_pins fab_clk $::env(CLOCK_PORT_REGISTERS)]
set latest [tcl::mathfunc::max {*}[dict values $ports]]
set others [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] fab_clk] {
  if {![dict exists $ports $pin]} {
    dict set others $pin 1
  }
}
set target [expr {$latest - $::env(CLOCK_PORT_SPREAD) * 1e-12}]
utl::info FLW 990 [format "%d port registers at slow, %.1f to %.1f ps, target %.1f ps." [dict size $ports] \
  [expr {[tcl::mathfunc::min {*}[dict values $ports]] * 1e12}] [expr {$latest * 1e12}] [expr {$target * 1e12}]]
for {set round 0} {$round < 8} {incr round} {
  if {[balance_early_registers fab_clk slow 10e-12 port_$round $target $others] == 0} {
    break
  }
}
set ports [port_pins fab_clk $::env(CLOCK_PORT_REGISTERS)]
set times [dict values $ports]
utl::info FLW 990 [format "%d port registers at slow after their balance, %.1f to %.1f ps, mean %.1f ps." [llength $times] \
  [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]]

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
foreach clock {fab_clk scan_clk_0 scan_clk_1 scan_clk_2 scan_clk_3} {
  report_spread $clock "after the balance"
}
detailed_placement
