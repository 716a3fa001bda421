# TILE VIEWS
# One session writes one corner, because with several corners loaded every
# view gets the slow clock-to-output. The views are written without the
# SDC's driving cells: the top brings its own buffers, and set_drive 0 does
# not remove a driving cell once set, so a driving cell on a clock input
# would be counted into every clock-to-output arc and make the top's hold
# at the tile's outputs look better than it is.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

set stage 3_place
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
set views $::env(RESULTS_DIR)
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
rename set_driving_cell ::views_set_driving_cell
proc set_driving_cell {args} {}
load_design $stage.odb $stage.sdc
rename set_driving_cell {}
rename ::views_set_driving_cell set_driving_cell

if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_drive 0 [all_inputs]

# BYPASSED TRACK INPUTS
# A bypassed track input that ends in a flop bank is bounded in the tile by
# its own share of the spine segment, because the bitstream registers such a
# route at the track input register. A view would turn that bound into a
# single-cycle setup at trk_in, so the view leaves these paths out and the
# tile's own sign-off keeps the bound.
set_false_path -from [get_ports trk_in*] -to [get_cells -of_objects [get_pins -hierarchical *u_flop_bank?*/CLK]]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set liberty $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $liberty

# PIN LIMITS
# write_timing_model gives the pins no design rules, and its checks are
# scalars taken at a sharp input edge. Each input pin gets the cells' own
# 320 ps transition limit and each output pin the 10 fF load of the tile's
# port budget, so that the top repairs its nets to the tiles and sign-off
# judges them there: top-20 reached tile inputs with up to 849 ps.
set file [open $liberty]
set text [read $file]
close $file
regsub -all {direction : input;} $text "direction : input;\n      max_transition : 320;" text
regsub -all {direction : output;} $text "direction : output;\n      max_capacitance : 10;" text
set file [open $liberty w]
puts -nonewline $file $text
close $file
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
