# fab_clk latency at the top's I/O band registers at SS, grouped by the net
# that clocks them, latest group first. A report for reading a layout before
# sign-off; sign-off's clocks check judges the port skew.
#
#   PORT_CLOCK_DESIGN=DB.odb PORT_CLOCK_TILE_LIB=efpga_tile_slow.lib \
#   [PORT_CLOCK_PARASITICS=placement|global_route|SPEF_FILE] \
#   openroad -no_splash -exit -threads 2 scripts/port_clock_report.tcl
#
# The cells' SS Liberty comes from $FLOW_HOME's ASAP7 platform in the top's
# three flavours, the parasitics from the placement estimate, the global
# route's estimate (a database that holds its guides) or a SPEF file.
proc fail_now {message} {
  puts "PORT CLOCK REPORT FAILED: $message"
  exit 1
}
foreach name {PORT_CLOCK_DESIGN PORT_CLOCK_TILE_LIB FLOW_HOME} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail_now "$name is not set or names no file" }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt {R L SL} {
  foreach {group date} $dates { read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $::env(PORT_CLOCK_TILE_LIB)
read_db $::env(PORT_CLOCK_DESIGN)
set ::env(PLATFORM_DIR) $platform
source flow/efpga_top/layer_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/efpga_top/func.sdc
set_propagated_clock [all_clocks]
set parasitics placement
if {[info exists ::env(PORT_CLOCK_PARASITICS)]} { set parasitics $::env(PORT_CLOCK_PARASITICS) }
switch -- $parasitics {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  default {
    if {![file exists $parasitics]} { fail_now "no SPEF file $parasitics" }
    read_spef $parasitics
  }
}
set all [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $all fab_clk]} { fail_now "fab_clk reaches no register" }
set groups [dict create]
set times {}
dict for {pin corners} [dict get $all fab_clk] {
  set name [get_full_name $pin]
  if {![string match u_io_band/* $name]} { continue }
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  lappend times $time
  dict lappend groups [get_full_name [$pin net]] [list $time $name]
}
if {![llength $times]} { fail_now "no I/O band register on fab_clk" }
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
puts [format "I/O band registers on fab_clk at SS (%s parasitics): %d, %.1f to %.1f ps, mean %.1f ps, latest %.1f ps after it, earliest %.1f ps before it" \
  $parasitics [llength $times] $low $high $mean [expr {$high - $mean}] [expr {$mean - $low}]]
set rows {}
dict for {net entries} $groups {
  set arrivals {}
  foreach entry $entries { lappend arrivals [lindex $entry 0] }
  lappend rows [list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals] [llength $arrivals] $net \
    [lindex [lsort -real -index 0 $entries] end 1]]
}
puts "earliest  latest  registers  clock net  latest register"
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row high low count net latest
  puts [format "%7.1f %7.1f %4d  %s  %s" $low $high $count $net $latest]
}
