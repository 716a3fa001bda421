# TILE CLOCK TREE
TILE_CTS_FILES = flow/efpga_tile/cts.tcl flow/common/layer_rc.tcl

$(TILE_STAMPS)/cts.sha: $(TILE_STAMPS)/place.sha flow-force
	$(call write_stamp,$(TILE_STAMPS)/place.sha $(TILE_CTS_FILES),$(TILE_CONFIG),DESIGN CLOCK TREE,)

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.sha | $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) FLOW_SDC_SOURCE=$(TILE_SDC) do-cts

tile-cts: $(TILE_RESULTS)/4_cts.odb

# TILE GLOBAL ROUTE
TILE_GRT_FILES =

$(TILE_STAMPS)/grt.sha: $(TILE_STAMPS)/cts.sha flow-force
	$(call write_stamp,$(TILE_STAMPS)/cts.sha $(TILE_GRT_FILES),$(TILE_CONFIG),DESIGN GLOBAL ROUTE,)

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/grt.sha | $(TILE_RESULTS)/4_cts.odb
	$(TILE_ORFS) do-grt

tile-grt: $(TILE_RESULTS)/5_1_grt.odb

# TILE DETAILED ROUTE
$(TILE_STAMPS)/route.sha: $(TILE_STAMPS)/grt.sha flow-force
	$(call write_stamp,$(TILE_STAMPS)/grt.sha,$(TILE_CONFIG),DESIGN DETAILED ROUTE,)

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route.sha | $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

tile-route: $(TILE_RESULTS)/5_route.odb

# TILE FINISH AND GDS
$(TILE_STAMPS)/final.sha: $(TILE_STAMPS)/route.sha flow-force
	$(call write_stamp,$(TILE_STAMPS)/route.sha,$(TILE_CONFIG),DESIGN FINISH,)

$(TILE_RESULTS)/6_final.odb: $(TILE_STAMPS)/final.sha | $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS) do-gds

tile-final: $(TILE_RESULTS)/6_final.gds

# ROUTED TILE VIEWS
# The top's sign-off reads these, one corner written per session.
TILE_VIEWS_ROUTED = $(TILE_WORK)/views

$(TILE_STAMPS)/views.sha: $(TILE_STAMPS)/final.sha flow-force
	$(call write_stamp,$(TILE_STAMPS)/final.sha flow/efpga_tile/abstract.tcl,$(TILE_CONFIG),,)

$(TILE_VIEWS_ROUTED)/efpga_tile.lef: $(TILE_STAMPS)/views.sha | $(TILE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	for corner in slow fast typical; do \
	  $(TILE_ORFS) CORNERS=$$corner ABSTRACT_STAGE=6_final VIEWS_DIR=$(abspath $(@D)) \
	    run RUN_SCRIPT=flow/efpga_tile/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

tile-views: $(TILE_VIEWS_ROUTED)/efpga_tile.lef

.PHONY: tile-cts tile-grt tile-route tile-final tile-views

# TILE ECO
# Both variants start from the routed base database. connect only joins the
# supply pins of the dont_touch track drivers. eco moves the cells on the
# paths that miss setup to SLVT (tile-16 missed by 142.1 ps on capture
# segments of mostly LVT cells), repairs hold in the functional mode, which
# times scan_in against fab_clk as sign-off does, and routes the changed nets
# again. A larger drive for the cells still on failing paths (ECO_UPSIZE=1)
# gained 1.0 ps for 61 cells in tile-17's first try, and their 146 nets left
# 7 markers after the two route passes, so it is not used. Each variant then runs the flow's final
# report and GDS steps.
# The route takes two passes and may leave one marker on the nets it
# routed, which the stage names in its log and lets through; sign-off's
# routing check and DRC then judge it. Tile-19's and tile-22's hold buffers
# each kept one there (a V4 cut spacing on the scan_in buffer's net), and
# three tries to clear it failed on tile-23 (runs/tile-23.rst): four passes
# stopped twice in the third pass on pins without access, a second route
# of the marked net in the same session reported every marker twice, and a
# route of that net alone in a session of its own put the same two cuts in
# the same place. The two cuts are the ends of a one-track staircase on M5,
# so a fourth try (tile-24) routes that net again in a session of its own
# with the staircase's M5 track obstructed (flow/common/eco_clear.tcl),
# which cleared the marker and left no new one.
TILE_VARIANTS = $(TILE_WORK)/results/asap7/efpga_tile
tile_orfs_variant = $(subst FLOW_VARIANT=base,FLOW_VARIANT=$(1),$(TILE_ORFS)) \
	FLOW_SDC_SOURCE=$(TILE_SDC) ECO_SOURCE=$(abspath $(TILE_RESULTS))

TILE_ECO_FILES = flow/common/eco_hold.tcl flow/common/eco_setup.tcl flow/common/eco_clear.tcl \
	$(wildcard constraints/efpga_tile/*.sdc)
# Tile-24's ECO ran with TILE24_ECO_SETTINGS (commit 7bc62a4); the net and
# obstruction belong to that layout alone. Since tile-26 the clearing stage
# takes the nets from the ECO's markers, as at the top.
# Tile-26's ECO buffered only endpoints below 0 at the endpoint itself
# (commit bf547bd), and its SLVT swaps then took two of them to -1.8 ps at
# sign-off. Since tile-27 every endpoint under 5 ps gets buffers, each in
# front of the pin on its path with the most setup slack. A flop bank's D
# input is reached through several configuration bits, each needing a buffer
# of its own, and four an endpoint left one at -1.3 ps, so eight are allowed.
TILE24_ECO_SETTINGS = ECO_SDC=constraints/efpga_tile/func.sdc ECO_VT_SWAP=1 ECO_VT_SHARE=25 ECO_MARKERS_ALLOWED=1 \
	ECO_CLEAR_NETS=u_scan_in_buffer_1_out ECO_CLEAR_OBSTRUCTIONS=M5,63.490,62.600,63.542,62.900
TILE_ECO_SETTINGS = ECO_SDC=constraints/efpga_tile/func.sdc ECO_VT_SWAP=1 ECO_VT_SHARE=25 ECO_MARKERS_ALLOWED=12 \
	ECO_CLEAR_MARKED=1 ECO_HOLD_FIND=5 ECO_HOLD_AT_PATH=1 ECO_HOLD_SETUP_KEEP=20 ECO_HOLD_BUFFERS=8

# Each variant reruns when its scripts, constraints or settings change in
# content, or when the routed base is made again.
$(TILE_STAMPS)/connect.sha: $(TILE_STAMPS)/final.sha flow-force
	$(call write_stamp,$(TILE_STAMPS)/final.sha $(TILE_ECO_FILES),$(TILE_CONFIG),,ECO_REPAIR=0)

$(TILE_STAMPS)/eco.sha: $(TILE_STAMPS)/final.sha flow-force
	$(call write_stamp,$(TILE_STAMPS)/final.sha $(TILE_ECO_FILES),$(TILE_CONFIG),,$(TILE_ECO_SETTINGS))

$(TILE_STAMPS)/eco_views.sha: $(TILE_STAMPS)/eco.sha flow-force
	$(call write_stamp,$(TILE_STAMPS)/eco.sha flow/efpga_tile/abstract.tcl,$(TILE_CONFIG),,)

$(TILE_VARIANTS)/connect/6_final.gds: $(TILE_STAMPS)/connect.sha | $(TILE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	$(call tile_orfs_variant,connect) ECO_REPAIR=0 run RUN_SCRIPT=flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call tile_orfs_variant,connect) do-6_report do-gds

$(TILE_VARIANTS)/eco/6_final.gds: $(TILE_STAMPS)/eco.sha | $(TILE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	$(call tile_orfs_variant,eco) $(TILE_ECO_SETTINGS) \
	  run RUN_SCRIPT=flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call tile_orfs_variant,eco) $(TILE_ECO_SETTINGS) \
	  run RUN_SCRIPT=flow/common/eco_clear.tcl RUN_LOG_NAME_STEM=6_0_eco_clear
	$(call tile_orfs_variant,eco) do-6_report do-gds

# Views of the ECO tile, one corner per session as for the base tile.
$(TILE_WORK)/views_eco/efpga_tile.lef: $(TILE_STAMPS)/eco_views.sha | $(TILE_VARIANTS)/eco/6_final.gds
	mkdir -p $(@D)
	for corner in slow fast typical; do \
	  $(call tile_orfs_variant,eco) CORNERS=$$corner ABSTRACT_STAGE=6_final VIEWS_DIR=$(abspath $(@D)) \
	    run RUN_SCRIPT=flow/efpga_tile/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# CLONES (a try, not in the tile's flow)
# flow/common/eco_clone.tcl on the ECO's final database: each cell on a
# path that still misses setup and drives five or more loads gets a copy
# that takes part of its loads, from the parasitics that
# flow/common/eco_extract.tcl writes in a session of its own. Tile-24's 34
# failing endpoints (at most -15.8 ps) all passed a cone's last XNOR2x1 with
# seven loads or a track port's OAI21x1 with five, every cell on them
# already SLVT. The try (runs/tile-25-clone.rst) made 13 copies, and its two
# router passes left 6 markers on the nets it routed; on that database the
# worst setup slack in func at SS read -24.1 ps, worse than before, so the
# stage is not part of tile-eco. The variant is written to its own folder
# and lets those markers through so that its database can be read.
TILE_CLONE_SETTINGS = ECO_SDC=constraints/efpga_tile/func.sdc ECO_CLONE_FANOUT=5 ECO_CLONE_SLACK_KEEP=20 \
	ECO_CLONE_MARKERS_ALLOWED=6 ECO_CLONE_ROUTE_PASSES=2

$(TILE_VARIANTS)/clone/6_1_fill.odb: $(TILE_VARIANTS)/eco/6_final.gds flow/common/eco_clone.tcl flow/common/eco_extract.tcl
	mkdir -p $(@D)
	$(call tile_orfs_variant,clone) ECO_EXTRACT_INPUT=$(abspath $(TILE_VARIANTS))/eco/6_1_fill.odb \
	  ECO_EXTRACT_SPEF=$(abspath $(@D))/6_0_eco_cleared.spef run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract
	$(call tile_orfs_variant,clone) $(TILE_CLONE_SETTINGS) ECO_CLONE_INPUT=$(abspath $(TILE_VARIANTS))/eco/6_1_fill.odb \
	  ECO_CLONE_SPEF=$(abspath $(@D))/6_0_eco_cleared.spef run RUN_SCRIPT=flow/common/eco_clone.tcl RUN_LOG_NAME_STEM=6_0_eco_clone
	$(call tile_orfs_variant,clone) ECO_EXTRACT_INPUT=$(abspath $@) \
	  ECO_EXTRACT_SPEF=$(abspath $(@D))/6_1_fill.spef ECO_EXTRACT_REPORT_SDC=constraints/efpga_tile/func.sdc \
	  run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_1_extract

tile-eco-clone: $(TILE_VARIANTS)/clone/6_1_fill.odb

.PHONY: tile-eco-clone

tile-connect: $(TILE_VARIANTS)/connect/6_final.gds
tile-eco: $(TILE_VARIANTS)/eco/6_final.gds
tile-eco-views: $(TILE_WORK)/views_eco/efpga_tile.lef

.PHONY: tile-connect tile-eco tile-eco-views

# ROUTED PICTURE
doc/tile_routed.png: $(TILE_RESULTS)/6_final.odb flow/common/placement_picture.py
	PICTURE_ODB=$(TILE_RESULTS)/6_final.odb PICTURE_PNG=$@ openroad -python -no_splash -exit flow/common/placement_picture.py

tile-routed-picture: doc/tile_routed.png

.PHONY: tile-routed-picture
