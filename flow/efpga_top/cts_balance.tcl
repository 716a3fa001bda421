# CLOCK BALANCE
# The tree builder stops at the phase muxes and at the 160 lane clock gates,
# so the lane flops are clocked up to 150 ps after the I/O band and the
# controller. Sign-off holds every port register to 5% of the period from
# its clock's mean arrival. Round by round, the registers of a net that come
# more than 10 ps early at the slow corner are moved behind one more buffer
# beside the net's driver, until none is early. The target is the mean
# before the first round: in top-13 the registers balanced in each round
# counted in the next round's mean, and scan_clk_3's mean rose 3.8 ps a
# round for 24 rounds, to 731.7 ps at SS.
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
  set fanout $::env(CLOCK_BALANCE_FANOUT)
  set count 0
  set groups {}
  dict for {name entries} $early_by_net {
    set entries [lsort -real -index 0 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first $fanout} {
      lappend groups [lrange $entries $first [expr {$first + $fanout - 1}]]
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
    set location [[$driver getInst] getLocation]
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
