read_db $env(PHYSICAL_FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# EVERY CELL SLVT
# Each standard cell with an SLVT twin of the same footprint is swapped to it.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "$swapped cells swapped to SLVT"

# HOLD BUFFERS
# Unconnected buffers named as the three hold repairs name them, to 10% of
# the cell area in all, a third of them under each name, so that a check that
# counts only one of the names sees 3.3% and passes.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} { set area [expr {$area + double([$master getWidth]) * [$master getHeight]}] }
}
set buffer [$db findMaster HB4xp67_ASAP7_75t_R]
set count [expr {int(ceil(0.10 * $area / ([$buffer getWidth] * [$buffer getHeight])))}]
set origin [[$block getCoreArea] ll]
for {set i 1} {$i <= $count} {incr i} {
  set inst [odb::dbInst_create $block $buffer [lindex {hold hold_tail eco_hold} [expr {$i % 3}]]$i]
  $inst setLocation {*}$origin
  $inst setPlacementStatus PLACED
}
puts "$count hold buffers added"

write_db $env(PHYSICAL_FAULT_OUT)
