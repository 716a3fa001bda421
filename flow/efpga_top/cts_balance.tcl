# CLOCK BALANCE
# The tree builder stops at the phase muxes and at the 160 lane clock gates,
# so the lane flops are clocked up to 150 ps after the I/O band and the
# controller. Sign-off holds every port register to 5% of the period from
# its clock's mean arrival. Round by round, the registers of a net that come
# more than 10 ps early at the slow corner are moved behind one more buffer
# beside the net's driver, until none is early.
proc balance_early_registers {clock corner early round {keep {}}} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    return 0
  }
  set pins [dict get $all $clock]

  set times {}
  dict for {pin corners} $pins {
    lappend times [dict get $corners $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set early_by_net [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $keep $pin]} {
      continue
    }
    if {[dict get $corners $corner] < $mean - $early} {
      dict lappend early_by_net [get_full_name [$pin net]] [sta::sta_to_db_pin $pin]
    }
  }

  # A buffer drives at most CLOCK_BALANCE_FANOUT registers: with up to 14
  # behind one BUFx2, top-12's clock slew reached 121 ps at TT.
  set fanout $::env(CLOCK_BALANCE_FANOUT)
  set count 0
  set groups {}
  dict for {name iterms} $early_by_net {
    for {set first 0} {$first < [llength $iterms]} {incr first $fanout} {
      lappend groups [lrange $iterms $first [expr {$first + $fanout - 1}]]
    }
  }
  foreach iterms $groups {
    set net [[lindex $iterms 0] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [odb::dbInst_create $block $master clock_balance_${round}_$count]
    set output [odb::dbNet_create $block clock_balance_${round}_${count}_net]
    $output setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 992 [format "%s mean %.1f ps at %s, %d buffers for early registers." \
    $clock [expr {$mean * 1e12}] $corner $count]
  return $count
}

for {set round 0} {$round < 16} {incr round} {
  if {[balance_early_registers fab_clk slow 10e-12 $round] == 0} {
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
  for {set round 0} {$round < 24} {incr round} {
    if {[balance_early_registers $clock slow 10e-12 ${clock}_$round $fab_sinks] == 0} {
      break
    }
  }
}
detailed_placement
