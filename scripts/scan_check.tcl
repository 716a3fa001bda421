set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL $message"
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# DESIGN
set design_file [setting SCAN_CHECK_DESIGN ""]
set out_file [setting SCAN_CHECK_OUT ""]
set excluded [setting SCAN_CHECK_EXCLUDE {*_reset_sync/*}]
set balance_limit 5.0
set phase_limit 1.0

if {$design_file eq "" || ![file readable $design_file]} {
  puts "SCAN CHECK FAIL: no readable design in SCAN_CHECK_DESIGN"
  exit 1
}
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [setting SCAN_CHECK_LEFS ""] {
    read_lef $lef
  }
  read_verilog $design_file
  link_design [setting SCAN_CHECK_TOP efpga_tile]
}
set block [ord::get_db_block]
set design [$block getName]

if {$design eq "efpga_top"} {
  set muxes {u_clock_mux_phase_0 0 u_clock_mux_phase_3 3 u_clock_mux_ring 3}
  set tile_chains [setting SCAN_CHECK_TILE_CHAINS ""]
  if {[llength $tile_chains] != 2} {
    puts "SCAN CHECK FAIL: SCAN_CHECK_TILE_CHAINS must give the two chain lengths of the tile"
    exit 1
  }
} else {
  set muxes {u_phase_mux_0 0 u_phase_mux_1 1 u_phase_mux_2 2 u_phase_mux_3 3}
}

# NET WALKING
# Names are compared without escapes, since a netlist read back from Verilog
# escapes the hierarchy separator. Buffers and hold cells on a scan or clock
# path are looked through.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc phase_of {inst muxes} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set source [$driver getInst]
    foreach {prefix phase} $muxes {
      if {[string match $prefix/* [plain_name $source]]} {
        return $phase
      }
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# Scan loads of a net: scan inputs of flops, data inputs of latches, scan
# inputs of tiles and output ports, seen through buffers.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $cell] && $pin eq "SI"} {
      lappend loads [list inst $inst]
    } elseif {[string match DLL* $cell] && $pin eq "D"} {
      lappend loads [list inst $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend loads [list tile $inst $pin]
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

# scan_en crosses the top's whole height through a repeater chain of more
# than 32 buffers, so the search goes deep.
proc reaches_port {net port} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# FLOPS
set flops [dict create]
set phase_counts [dict create 0 0 1 0 2 0 3 0]
set latch_count 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {[string match DLL* $cell]} {
    incr latch_count
    continue
  }
  if {![regexp {^(SDF|DFF)} $cell]} {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {![string match SDFH* $cell]} {
    fail "$name is a $cell, not a scan flop"
    continue
  }
  if {![reaches_port [[$inst findITerm SE] getNet] scan_en]} {
    fail "SE of $name is not on scan_en"
  }
  set phase [phase_of $inst $muxes]
  if {$phase < 0} {
    fail "the clock of $name comes from no phase mux"
    continue
  }
  dict set flops $name 0
  dict incr phase_counts $phase
}

# CHAINS
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]

set lengths {}
set summaries {}
set lockups_on_chains 0
foreach chain $chain_ports {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set phase 0
  set length 0
  set segments {}
  set run 0
  set pending_latch ""
  set last_flop ""
  set ended 0
  for {set step 0} {$step < 200000} {incr step} {
    if {$net eq "NULL"} {
      fail "chain $chain stops after $length flops"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain has [llength $loads] scan loads after $length flops, on [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind target pin

    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        fail "chain $chain leaves at $target"
      }
      if {$pending_latch ne ""} {
        fail "chain $chain ends on lockup latch $pending_latch"
      }
      if {$last_flop ne "" && [string match *stage1_q* $last_flop]} {
        fail "chain $chain ends on synchronizer first stage $last_flop"
      }
      set ended 1
      break
    }

    if {$kind eq "tile"} {
      set index [regsub {^scan_in\[([0-9]+)\]$} $pin {\1}]
      if {$phase != 0} {
        fail "chain $chain enters [$target getName] from phase $phase"
      }
      set tile_length [lindex $tile_chains $index]
      incr length $tile_length
      lappend segments "$phase:$run" "[$target getName].$index:$tile_length"
      set run 0
      set phase 3
      set net [[$target findITerm scan_out\[$index\]] getNet]
      continue
    }

    set name [plain_name $target]
    set cell [[$target getMaster] getName]
    set target_phase [phase_of $target $muxes]
    if {[string match DLL* $cell]} {
      incr lockups_on_chains
      if {$pending_latch ne ""} {
        fail "chain $chain has two lockup latches in a row, $pending_latch and $name"
      }
      if {$target_phase != $phase} {
        fail "lockup $name is clocked by phase $target_phase, not by launching phase $phase"
      }
      set pending_latch $name
      set net [[$target findITerm Q] getNet]
      continue
    }

    if {![dict exists $flops $name]} {
      fail "chain $chain passes $name, which is not a checked scan flop"
    } elseif {[dict get $flops $name]} {
      fail "chain $chain passes $name a second time"
      break
    }
    dict set flops $name 1
    if {$target_phase < $phase} {
      fail "chain $chain goes back from phase $phase to $target_phase at $name"
    } elseif {$target_phase == $phase && $pending_latch ne ""} {
      fail "lockup $pending_latch on chain $chain sits inside phase $phase"
    } elseif {$target_phase > $phase} {
      if {$target_phase != $phase + 1} {
        fail "chain $chain skips from phase $phase to $target_phase at $name"
      }
      if {$pending_latch eq ""} {
        fail "chain $chain advances from phase $phase to $target_phase at $name without a lockup latch"
      }
      lappend segments "$phase:$run"
      set run 0
      set phase $target_phase
    }
    set pending_latch ""
    incr length
    incr run
    set last_flop $name
    set net [[$target findITerm QN] getNet]
  }
  lappend segments "$phase:$run"
  if {$ended && $design ne "efpga_top" && [llength $segments] != 4} {
    fail "chain $chain walks [llength $segments] phases, not 0, 1, 2 and 3"
  }
  lappend lengths $length
  lappend summaries [format "%5d  %6d  %s" $chain $length [join $segments { }]]
}

# REPORT
puts "chain  flops   segments (phase:flops)"
puts [join $summaries \n]

if {[llength $lengths] == 0} {
  fail "$design has no scan_in port"
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  puts [format "balance: longest %d, shortest %d, spread %.2f%% (limit %.1f%%)" $longest $shortest $spread $balance_limit]
  if {$spread > $balance_limit} {
    fail "chains differ by [format %.2f $spread]%"
  }
}

set total [expr {[dict get $phase_counts 0] + [dict get $phase_counts 1] + [dict get $phase_counts 2] + [dict get $phase_counts 3]}]
set line "flops per phase:"
foreach phase {0 1 2 3} {
  append line " [dict get $phase_counts $phase]"
}
puts $line
if {$design ne "efpga_top" && $total > 0} {
  set mean [expr {$total / 4.0}]
  foreach phase {0 1 2 3} {
    set deviation [expr {100.0 * abs([dict get $phase_counts $phase] - $mean) / $mean}]
    if {$deviation > $phase_limit} {
      fail "phase $phase holds [dict get $phase_counts $phase] flops, [format %.2f $deviation]% from the mean"
    }
  }
}

puts "lockup latches: $lockups_on_chains on chains, $latch_count in the design"
if {$lockups_on_chains != $latch_count} {
  fail "[expr {$latch_count - $lockups_on_chains}] latches are on no chain"
}

set missing 0
dict for {name seen} $flops {
  if {!$seen} {
    incr missing
    if {$missing <= 10} {
      fail "$name is on no chain"
    }
  }
}
puts "flops on no chain: $missing"
if {$missing > 10} {
  fail "[expr {$missing - 10}] more flops are on no chain"
}

if {$out_file ne ""} {
  file mkdir [file dirname $out_file]
  set channel [open $out_file w]
  foreach chain $chain_ports length $lengths {
    puts $channel "$chain $length"
  }
  close $channel
}

if {[llength $failures] > 0} {
  puts "SCAN CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "SCAN CHECK PASS"
exit 0
