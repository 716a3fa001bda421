# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The rails and the M5 and M6 straps repeat the tile's own grid in the spine
# and the south band. M7 crosses the tiles and lands on their M6 straps. M8
# and M9 carry eight pairs of straps in every 50 um of the bump pitch, so the
# footprint of every bump covers straps of both nets wherever the array sits.
# The straps are 2 um wide, the deck's widest (M8.W.5, M9.W.5), 1.125 um
# apart. With four pairs of 1.6 um (top-14) the virus workload dropped VSS by
# 1.81% against the top's 1.8%, and cells in the spine, which draw little,
# already read about 9 mV of the 12.7, so most of the drop lay in the grid
# above the rails; with these straps (top-15) it dropped 0.60% on VSS and
# 0.59% on VDD, and three straps of each net lie under every bump's pad.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0 -extend_to_boundary

# pdngen's default via arrays break the V6 spacing rule between M6 and M7 and
# fail the GDS wire check between M8 and M9, so both take a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -macro -cells efpga_tile -name tiles -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
