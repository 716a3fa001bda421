# TOP CLOCK TREE
TOP_CTS_FILES = flow/efpga_top/layer_rc.tcl flow/efpga_top/cts_regions.tcl flow/efpga_top/cts_repair.tcl \
	flow/efpga_top/scan_enable_tree.tcl \
	flow/efpga_top/cts_balance.tcl

$(TOP_STAMPS)/cts.sha: $(TOP_STAMPS)/place.sha flow-force
	$(call write_stamp,$(TOP_STAMPS)/place.sha $(TOP_CTS_FILES),$(TOP_CONFIG),DESIGN CLOCK TREE,$(FLOW_DONT_USE) $(TILE_CLOCK_INSERTION))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha | $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts

top-cts: $(TOP_RESULTS)/4_cts.odb

# TOP GLOBAL ROUTE
TOP_GRT_FILES = flow/efpga_top/grt_layers.tcl

$(TOP_STAMPS)/grt.sha: $(TOP_STAMPS)/cts.sha flow-force
	$(call write_stamp,$(TOP_STAMPS)/cts.sha $(TOP_GRT_FILES),$(TOP_CONFIG),DESIGN GLOBAL ROUTE,$(FLOW_DONT_USE))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sha | $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-grt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# TOP DETAILED ROUTE
$(TOP_STAMPS)/route.sha: $(TOP_STAMPS)/grt.sha flow-force
	$(call write_stamp,$(TOP_STAMPS)/grt.sha,$(TOP_CONFIG),DESIGN DETAILED ROUTE,)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sha | $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-route: $(TOP_RESULTS)/5_route.odb

# TOP FINISH AND GDS
# The GDS takes the tile's layout. Its merge is a stage of its own, so that
# a new tile GDS with the same views remakes only the merges, here and for
# the ECO, and not the databases.
TOP_FINAL_FILES = flow/efpga_top/final_rc.tcl

$(TOP_STAMPS)/final.sha: $(TOP_STAMPS)/route.sha flow-force
	$(call write_stamp,$(TOP_STAMPS)/route.sha $(TOP_FINAL_FILES),$(TOP_CONFIG),DESIGN FINISH,)

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final.sha | $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish

$(TOP_STAMPS)/gds.sha: $(TOP_STAMPS)/final.sha flow-force
	$(call write_stamp,$(TOP_STAMPS)/final.sha $(TILE_GDS),$(TOP_CONFIG),DESIGN,)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds.sha | $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) do-gds

top-final: $(TOP_RESULTS)/6_final.gds

# TOP ECO
# The last misses mended on the routed database, under the flow SDC (all
# five clocks, test controls free): hold by buffers in front of each
# endpoint that misses while its setup slack stays above 20 ps, and setup by
# moving the cells of each failing path to SLVT after the route, which
# needs no new wires (flow/common/eco_setup.tcl). The changed nets are
# routed again in two passes, and the stage fails on any marker on a net it
# routed. Each pass visits the whole die (20 minutes on eight threads in
# top-17) and keeps about 700 markers on untouched clock wires against the
# rails, which the base route left and sign-off's routing check passes. Top-14's ECO also moved the balance buffers, repaired
# slew and ran setup repair before the route, and failed with 749 markers
# after seven passes (25 on its own nets, 12 of them shorts,
# runs/top-14.rst); since top-15 the balance places its buffers at their
# registers' centre and the repair after the tree keeps a slew margin, so
# those steps are left out.
# Slew buffers (ECO_SLEW_BUFFER_MARGIN, flow/common/eco_setup.tcl) are not
# used. Top-18's routed database was 27.5 ps over the slew limit at a lane
# flop's scan input, 100 um from its driver, and up to 8.1 ps over at the
# far test-enable pins of a net of 22 lane clock gates; on top-19 a buffer
# halfway from the driver for every load within 5% of the limit (32 buffers
# in front of 88 pins) left 596 markers on the nets that the ECO routed
# after its two passes, most of them on the buffers' own nets and on the
# configuration shift nets that they split (runs/top-19.rst).
# As at the tile, markers on the nets that the ECO routed are named in its
# log, and up to twelve are let through to the clearing stage below.
# net1218, the scan enable of a group of lane flops, loses its wires before
# the route: on top-19 the router found no access to one of its pins and
# stopped (DRT-1231) on it in both of the ECO's first two tries.
TOP_VARIANTS = $(TOP_WORK)/results/asap7/efpga_top
top_orfs_variant = $(subst FLOW_VARIANT=base,FLOW_VARIANT=$(1),$(TOP_ORFS)) \
	ECO_SOURCE=$(abspath $(TOP_RESULTS))

# The ECO times under constraints/efpga_top/eco.sdc, the flow SDC with the
# ring ports also against scan_clk_3: top-19's ECO, under the flow SDC, did
# not see ring_in_valid's hold miss in shift and capture (-11.4 ps at FF).
# wire1179, the repeater of test_mode to 20 lane clock gates, sits at the
# south end of its loads, which reach 98 um north of it on its routed net,
# and top-19 missed the slew limit by up to 14.4 ps at the far ones (its
# own output slew is 14 ps: the wire makes the rest); the ECO moves it to
# the centre of its loads (ECO_MOVE_PATTERN), which halves the longest
# wire from it, and routes its nets again. The name is that of the routed
# base of top-19's flow, which the ECO starts from.
# After the ECO, the clearing stage (flow/common/eco_clear.tcl,
# ECO_CLEAR_MARKED) routes again, in a session of its own, every signal net
# that a marker of the ECO's route names together with one of the ECO's
# nets: top-19's ECO left two M2 shorts between its hold buffers' nets and
# lane nets. The clearing stage fails on any marker left on those nets, so
# the ECO lets up to twelve through to it: top-20's first try, which allowed
# four, stopped on seven shorts on its nets (five at new hold buffers by the
# ring node and the lanes, one between two ring node nets, one on the moved
# repeater's net against a lane clock net on M4). In its second try the
# clearing stage routed only the ECO's own seven nets again, and six of the
# shorts came back in the same places, so it now takes the other nets too.
# The ECO and the clearing stage are stages of their own: the clearing stage
# starts from the ECO's database (6_0_eco.odb) and reruns alone when only
# its script or settings change.
# The two names belong to top-19's routed base, and top-20's ECO ran with
# TOP20_ECO_SETTINGS (commit 7bc62a4). A new base names its own, if any.
TOP20_ECO_SETTINGS = ECO_SDC=constraints/efpga_top/eco.sdc ECO_HOLD_BUFFERS=12 ECO_HOLD_SETUP_KEEP=20 ECO_ROUTE_PASSES=2 \
	ECO_VT_SWAP=1 ECO_VT_SHARE=25 ECO_MARKERS_ALLOWED=12 ECO_ROUTE_AGAIN_NETS=net1218 \
	ECO_MOVE_PATTERN=wire1179 ECO_MOVE_DISTANCE=60
# Since top-23 every endpoint under 5 ps of hold slack gets buffers, each in
# front of the pin on its path with the most setup slack, as at the tile;
# top-22's ECO (commit bf547bd) took only endpoints below 0. Top-23's routed
# base reached the 320 ps slew limit at 13 lane clock gates' test enables
# (351 ps at SS, behind one repeater of test_mode) and loaded one tile's
# trk_out with 10.29 fF against its 10 fF, where global route had shown no
# pin over, so the ECO repairs slew and capacitance at no margin first.
TOP_ECO_SETTINGS = ECO_SDC=constraints/efpga_top/eco.sdc ECO_HOLD_BUFFERS=12 ECO_HOLD_SETUP_KEEP=20 ECO_ROUTE_PASSES=2 \
	ECO_VT_SWAP=1 ECO_VT_SHARE=25 ECO_MARKERS_ALLOWED=12 ECO_HOLD_FIND=5 ECO_HOLD_AT_PATH=1 \
	ECO_DESIGN_REPAIR=1 ECO_SLEW_MARGIN=0
TOP_CLEAR_SETTINGS = ECO_CLEAR_MARKED=1 ECO_CLEAR_INPUT=$(abspath $(TOP_VARIANTS))/eco/6_0_eco.odb

# The ECO reruns when its scripts, constraints or settings change in
# content, or when the routed base is made again.
$(TOP_STAMPS)/eco.sha: $(TOP_STAMPS)/final.sha flow-force
	$(call write_stamp,$(TOP_STAMPS)/final.sha flow/common/eco_hold.tcl flow/common/eco_setup.tcl \
	  $(wildcard constraints/efpga_top/*.sdc) $(TOP_SDC),$(TOP_CONFIG),,$(TOP_ECO_SETTINGS))

$(TOP_VARIANTS)/eco/6_0_eco.odb: $(TOP_STAMPS)/eco.sha | $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	$(call top_orfs_variant,eco) $(TOP_ECO_SETTINGS) run RUN_SCRIPT=flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(@D)/6_1_fill.odb $@

$(TOP_STAMPS)/eco_clear.sha: $(TOP_STAMPS)/eco.sha flow-force
	$(call write_stamp,$(TOP_STAMPS)/eco.sha flow/common/eco_clear.tcl,$(TOP_CONFIG),,$(TOP_CLEAR_SETTINGS))

$(TOP_VARIANTS)/eco/6_final.odb: $(TOP_STAMPS)/eco_clear.sha | $(TOP_VARIANTS)/eco/6_0_eco.odb
	$(call top_orfs_variant,eco) $(TOP_CLEAR_SETTINGS) run RUN_SCRIPT=flow/common/eco_clear.tcl RUN_LOG_NAME_STEM=6_0_eco_clear
	$(call top_orfs_variant,eco) do-6_report

$(TOP_STAMPS)/eco_gds.sha: $(TOP_STAMPS)/eco_clear.sha flow-force
	$(call write_stamp,$(TOP_STAMPS)/eco_clear.sha $(TILE_GDS),$(TOP_CONFIG),DESIGN,)

$(TOP_VARIANTS)/eco/6_final.gds: $(TOP_STAMPS)/eco_gds.sha | $(TOP_VARIANTS)/eco/6_final.odb
	$(call top_orfs_variant,eco) do-gds

top-eco: $(TOP_VARIANTS)/eco/6_final.gds

.PHONY: top-eco

# DESIGN REPAIR BY ECO (a try, not in the top's flow)
# The ECO above with repair_design at no margin ahead of the hold buffers,
# on tile views that carry their pins' limits, in a variant of its own
# (runs/top-21.rst). Its clearing stage stopped on 17 markers at the new
# buffers in the spine, and the report stage was then run on the ECO's
# own database to read its timing (make top-eco-repair-report).
TOP_REPAIR_SETTINGS = $(TOP_ECO_SETTINGS) ECO_DESIGN_REPAIR=1 ECO_SLEW_MARGIN=0 ECO_MARKERS_ALLOWED=40

top-eco-repair:
	mkdir -p $(TOP_VARIANTS)/eco21
	$(call top_orfs_variant,eco21) $(TOP_REPAIR_SETTINGS) run RUN_SCRIPT=flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(TOP_VARIANTS)/eco21/6_1_fill.odb $(TOP_VARIANTS)/eco21/6_0_eco.odb
	$(call top_orfs_variant,eco21) ECO_CLEAR_MARKED=1 ECO_CLEAR_INPUT=$(abspath $(TOP_VARIANTS))/eco21/6_0_eco.odb \
	  run RUN_SCRIPT=flow/common/eco_clear.tcl RUN_LOG_NAME_STEM=6_0_eco_clear

top-eco-repair-report:
	$(call top_orfs_variant,eco21) do-6_report

.PHONY: top-eco-repair top-eco-repair-report

# REPAIR WITH MARGIN (a try, not in the top's flow)
# Top-23's ECO repaired slew and capacitance at no margin on its own
# extraction, and sign-off still found five lane clock gates' test enables
# 4.3 ps over 320 ps at SS and one tile output at 10.29 fF at FF. This
# variant repairs with a tenth of each limit in hand, in a folder of its
# own, and clears, reports and merges as the ECO does. On top-23 it added
# 18 buffers and its clearing stage stopped on one V4 cut spacing marker on
# a new buffer's net (runs/top-23.rst).
TOP_MARGIN_SETTINGS = $(subst ECO_SLEW_MARGIN=0,ECO_SLEW_MARGIN=10,$(TOP_ECO_SETTINGS))

top-eco-margin:
	mkdir -p $(TOP_VARIANTS)/eco_margin
	$(call top_orfs_variant,eco_margin) $(TOP_MARGIN_SETTINGS) run RUN_SCRIPT=flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(TOP_VARIANTS)/eco_margin/6_1_fill.odb $(TOP_VARIANTS)/eco_margin/6_0_eco.odb
	$(call top_orfs_variant,eco_margin) ECO_CLEAR_MARKED=1 ECO_CLEAR_INPUT=$(abspath $(TOP_VARIANTS))/eco_margin/6_0_eco.odb \
	  run RUN_SCRIPT=flow/common/eco_clear.tcl RUN_LOG_NAME_STEM=6_0_eco_clear
	$(call top_orfs_variant,eco_margin) do-6_report do-gds

.PHONY: top-eco-margin

# ROUTED PICTURE
doc/top_routed.png: $(TOP_FINAL)/6_final.gds flow/efpga_top/placement_picture.py
	PICTURE_ODB=$(TOP_FINAL)/6_final.odb PICTURE_PNG=$@ openroad -python -no_splash -exit flow/efpga_top/placement_picture.py

top-routed-picture: doc/top_routed.png

# TOP SIGN-OFF
# The checks read the final database and GDS above. Sign-off takes the tile
# from the same views as the flow.
TOP_SIGNOFF_VARS = -D tile_views=$(TILE_VIEWS) $(if $(TILE_GDS),-D tile_gds=$(TILE_GDS))

top-signoff: $(TOP_FINAL)/6_final.gds
	$(SIGNOFF) run signoff/efpga_top.toml $(TOP_SIGNOFF_VARS) --out build/signoff/top_full

.PHONY: top-cts top-grt top-route top-final top-routed-picture top-signoff

# SCAN ENABLE SETTLE TIMES
# The figures of the integration notes' Scan section, from the final database.
top-scan-enable-settle:
	$(call top_orfs_variant,$(TOP_SETTLE_VARIANT)) run RUN_SCRIPT=scripts/scan_enable_settle.tcl RUN_LOG_NAME_STEM=scan_enable_settle

TOP_SETTLE_VARIANT ?= eco

.PHONY: top-scan-enable-settle
