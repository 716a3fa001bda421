# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = efpga_top
export DESIGN_NICKNAME = efpga_top
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/efpga_top.json"))["files"]))')
export CONSTRAINTS_DIR = constraints/efpga_top

# The tile comes in as a macro, by the views written from the routed tile.
# A run on other views (those of the placed tile) names their folder in
# TILE_VIEWS, and TILE_GDS empty when they come without a layout.
TILE_VIEWS ?= build/flow/efpga_tile/views_eco
TILE_GDS ?= build/flow/efpga_tile/results/asap7/efpga_tile/eco/6_final.gds
export ADDITIONAL_LEFS = $(TILE_VIEWS)/efpga_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/efpga_tile_slow.lib
export ADDITIONAL_GDS = $(TILE_GDS)

# Without the tile's layout the tile stays an empty cell in the GDS.
ifeq ($(strip $(TILE_GDS)),)
export GDS_ALLOW_EMPTY = efpga_tile
endif

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/efpga_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/efpga_tile_fast.lib
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES = efpga_tile
export ABC_CLOCK_PERIOD_IN_PS = 1111

# FLOORPLAN
# The sizes are derived in flow/efpga_top/floorplan.tcl, which places the
# tiles and stops if this area leaves them off the grid.
export DIE_AREA = 0 0 196.182 493.830
export CORE_AREA = 4.860 4.860 191.322 488.970
export MAX_ROUTING_LAYER = M7

# Synthesis buffers are sized without wires, so they are removed and
# placement buffers from real wires.
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = flow/efpga_top/floorplan.tcl
export POST_MACRO_PLACE_TCL = flow/efpga_top/regions.tcl
export PDN_TCL = flow/efpga_top/pdn.tcl
export POST_PDN_TCL = flow/efpga_top/pins.tcl

# Rows end 2 um beside a tile's pin edge and 2.7 um above and below a tile,
# so the 3.51 um channels between the tiles of a column hold no row.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2.7

# PLACEMENT
# The top's own cells fill about 12% of the rows outside the tiles. At the
# platform's 0.60 every spine row packed into the western 13 um of the spine,
# and at 0.30 global placement diverged.
export PLACE_DENSITY = 0.40

# Timing-driven placement inserts buffers that join no region and would be
# pushed into the band, so the placer runs without timing and the resize
# step repairs.
export GPL_TIMING_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = flow/efpga_top/region_members.tcl

# Slew and capacitance are repaired with a fifth of the limit in hand, at
# placement and after the tree: top-14, repaired without margin on placement
# parasitics, had 85 pins over the slew limit once routed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# SCAN
# Chains are stitched by location once global placement has spread the
# flops, so the resize step buffers the chain nets and detailed placement
# legalises the port buffers.
export POST_GLOBAL_PLACE_TCL = flow/scan/stitch.tcl

# CLOCK TREE
# fab_clk reaches the eight tiles' pins straight and the top's flops through
# the phase muxes. The trees use LVT buffers of drive 4 to 12. In the hook,
# once the SDC has been read against the built tree, the early registers are
# balanced with BUFx4, at most eight registers each, the slew
# of every non-clock net is repaired (the tree's gate clones add loads), and
# timing is repaired.
export LAYER_PARASITICS_FILE = flow/efpga_top/layer_rc.tcl

# The routed tile's views time its inside with its own tree, and the tree
# builder takes their insertion off the tiles' pins. The placed tile's views
# time it with an ideal clock, and their latency arcs come from unbuffered
# clock nets, so a run on them builds without it (TILE_CLOCK_INSERTION=0).
TILE_CLOCK_INSERTION ?= 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  $(if $(filter 0,$(TILE_CLOCK_INSERTION)),-no_insertion_delay)
export PRE_CTS_TCL = flow/efpga_top/cts_regions.tcl
export CLOCK_BALANCE_TCL = flow/efpga_top/cts_balance.tcl
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_FANOUT = 8
export CLOCK_BALANCE_STEP = 30
export CLOCK_SPLIT_DISTANCE = 25
export CLOCK_SPLIT_REACH = 15
# Groups that come more than CLOCK_HOIST_LATE ps after the mean at the slow
# corner move up the tree while each move gains CLOCK_HOIST_GAIN ps
# (top-16: phase 0's registers spread over 124 ps once routed).
export CLOCK_HOIST_LATE = 10
export CLOCK_HOIST_GAIN = 3
# The I/O band's registers are the port registers of fab_clk, balanced to
# within CLOCK_PORT_SPREAD ps of the latest of them at the slow corner on
# placement parasitics, against sign-off's 55.6 ps from their mean.
export CLOCK_PORT_REGISTERS = u_io_band/*
export CLOCK_PORT_SPREAD = 40
# Before that, a tree leaf whose port registers come more than CLOCK_PORT_LATE
# ps after their mean takes the input of the nearest timely one.
export CLOCK_PORT_LATE = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/efpga_top/cts_repair.tcl
export TOP_FLOW_SDC ?= constraints/efpga_top/flow.sdc
# Routing cost top-14 up to 37 ps of setup and 17 ps of hold against the
# placement parasitics that the repair after the tree judges by. The clock
# arrivals at the top's registers moved 7.7 ps (one standard deviation at
# SS, 5.5 at FF) against each other from placement parasitics to the routed
# ones in top-16, so a hold margin of 15 ps keeps about two deviations of the
# skew between two registers; 20 ps with the spread of top-16 took 11.57% of
# cell area in hold buffers.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 15
export CLOCK_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export CLOCK_HOLD_BUFFERS = 16
export CLOCK_HOLD_SETUP_KEEP = 50

# GLOBAL ROUTE
# The floorplan stores the platform's layer settings, so the top's own are
# set again ahead of global routing.
export PRE_GLOBAL_ROUTE_TCL = flow/efpga_top/grt_layers.tcl

# Timing repair with the global route's parasitics chased the bypassed
# trk_in inputs of the placed tile's view (640 endpoints) at three moves a
# second and left the worst slack where it was, so the top is repaired once,
# after the tree.
export SKIP_INCREMENTAL_REPAIR = 1

# test_mode selects the clocks at the phase muxes ahead of the port delays'
# reference pins, and the metrics report after global routing did not end
# in seven minutes.
export SKIP_REPORT_METRICS = 1

# FINISH
export PRE_FINAL_REPORT_TCL = flow/efpga_top/final_rc.tcl
