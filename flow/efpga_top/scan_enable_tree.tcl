# SCAN ENABLE TREE
# Placement repair buffers scan_en as one chain of about 46 buffers, each
# tapped by up to 49 scan enables, with the tiles' pins at its far end. At
# global route the port reached u_tile_7 1.0 ns after it, 171 ps too late
# for phase 0 under the 2.5 ns scan budget, and with the tiles taken off
# the chain its taps alone were 499 ps late. The chain is taken apart here
# and scan_en is built again as a tree: a buffer for each 24 scan enables
# of a 20 um square, one above those for each 80 um square, and a trunk
# from a buffer beside the port to those and to the tiles' pins, which
# repair then buffers for its length.
set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm scan_en]
set port_net [$port getNet]

# CHAIN
set chain {}
set sinks {}
set nets [list $port_net]
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend chain $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $chain {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
utl::info FLW 947 "Scan enable tree: [llength $chain] buffers taken off scan_en, [llength $sinks] loads."

# TREE
set count 0
proc tree_buffer {cell x y name} {
  set master [[ord::get_db] findMaster $cell]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect [odb::dbNet_create $block ${name}_out]
  return $inst
}
proc group_by {items size} {
  set groups [dict create]
  foreach {item x y} $items {
    dict lappend groups "[expr {int($x / $size)}] [expr {int($y / $size)}]" [list $item $x $y]
  }
  return $groups
}

set dbu [$block getDbUnitsPerMicron]
set leaves {}
set trunk_loads {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "efpga_tile"} {
    lappend trunk_loads $iterm
    continue
  }
  set box [$inst getBBox]
  lappend leaves $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A leaf takes at most 24 scan enables. On top-22 one leaf took every scan
# enable of its square, up to 110 in the lanes, and repair then split the
# densest ones behind chains of small buffers whose far pins reached 326 ps
# of slew, over the 320 ps limit.
set leaf_loads 24
set branches {}
dict for {key square} [group_by $leaves [expr {20 * $dbu}]] {
  set square [lsort -integer -index 1 [lsort -integer -index 2 $square]]
  set parts [expr {([llength $square] + $leaf_loads - 1) / $leaf_loads}]
  set size [expr {([llength $square] + $parts - 1) / $parts}]
  for {set first 0} {$first < [llength $square]} {incr first $size} {
    set members [lrange $square $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set cell [expr {[llength $members] > 12 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set leaf [tree_buffer $cell $x $y scan_en_leaf_[incr count]]
    foreach member $members {
      [lindex $member 0] connect [[$leaf findITerm Y] getNet]
    }
    lappend branches [$leaf findITerm A] $x $y
  }
}

dict for {key members} [group_by $branches [expr {80 * $dbu}]] {
  set x 0
  set y 0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  set branch [tree_buffer BUFx12f_ASAP7_75t_L [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] \
    scan_en_branch_[incr count]]
  foreach member $members {
    [lindex $member 0] connect [[$branch findITerm Y] getNet]
  }
  lappend trunk_loads [$branch findITerm A]
}

set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set root [tree_buffer BUFx24_ASAP7_75t_SL [$pin_box xMin] [$pin_box yMin] scan_en_root]
[$root findITerm A] connect $port_net
foreach iterm $trunk_loads {
  $iterm connect [[$root findITerm Y] getNet]
}
utl::info FLW 948 "Scan enable tree: $count buffers, [llength $trunk_loads] loads on the trunk."

# LEGALISE AND REPAIR
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement
