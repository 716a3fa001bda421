# ORFS SETUP
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= $(THREADS)
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile

# The platform sets DONT_USE_CELLS with '=', so the whole list goes on the
# command line. DFFHQx4 is added so that flops map to DFFHQN, which has a scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ABC maps a third of the cells to SLVT when it may, which leaves no room
# under the specification's 28%. Synthesis maps to LVT and RVT, and SLVT comes
# in only by the cut cell script and by timing repair.
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
design_keys = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); print(d["top"], d.get("inc"), d.get("defines"))')

TILE_WORK = build/flow/efpga_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/efpga_tile/base
TILE_STAMPS = $(TILE_WORK)/stamps
TILE_CONFIG = flow/efpga_tile/config.mk
TILE_SDC ?= constraints/efpga_tile/flow.sdc
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) FLOW_VARIANT=base \
	SDC_FILE=$(TILE_SDC) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

TOP_WORK = build/flow/efpga_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/efpga_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_CONFIG = flow/efpga_top/config.mk
TOP_SDC ?= constraints/efpga_top/flow.sdc
# The top's final database is its ECO on the routed one (mk/top.mk).
TOP_FINAL = $(TOP_WORK)/results/asap7/efpga_top/eco

# The top reads the tile by its views and its layout, by default those of
# the tile's hold ECO on its routed database. A run on other views names their folder on the command line, and
# sets TILE_GDS empty when they come without a layout.
TILE_FINAL = $(TILE_WORK)/results/asap7/efpga_tile/eco
TILE_VIEWS ?= $(TILE_WORK)/views_eco
TILE_GDS ?= $(TILE_FINAL)/6_final.gds
TOP_TILE_VIEWS = $(addprefix $(TILE_VIEWS)/,efpga_tile.lef efpga_tile_slow.lib efpga_tile_fast.lib)

TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
	SDC_FILE=$(TOP_SDC) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	TILE_VIEWS=$(TILE_VIEWS) TILE_GDS=$(TILE_GDS) TOP_FLOW_SDC=$(TOP_SDC)

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-picture top-synth
.PHONY: top-floorplan top-place top-placed-timing top-picture tile-placed-timing
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top flow-force

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, whatever their dates.
# The stamp is rewritten only when the hash differs, so make sees a new date
# exactly then. The hash takes the files, the config sections that the stage
# reads (by their capital headings), the settings given on the command line
# and the stamp of the stage before.
config_sections = awk '/^\# [A-Z][A-Z ]+$$/ { keep = index(" $(2) ", " " substr($$0, 3) " ") > 0 } keep' $(1)

define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && $(call config_sections,$(2),$(3)) && echo '$(4)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

flow-force:

# TILE SYNTHESIS
# Yosys reruns for the RTL and the synthesis settings. A change of the
# constraints alone only reloads the netlist with the new SDC.
$(TILE_STAMPS)/yosys.sha: flow-force
	$(call write_stamp,$(call design_files,efpga_tile),$(TILE_CONFIG),DESIGN SYNTHESIS,$(FLOW_SYNTH_DONT_USE) $(call design_keys,efpga_tile))

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_STAMPS)/yosys.sha
	$(TILE_ORFS) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys

$(TILE_STAMPS)/synth.sha: $(TILE_STAMPS)/yosys.sha flow-force
	$(call write_stamp,$(TILE_STAMPS)/yosys.sha flow/common/synth_scan.tcl flow/common/scan_flops.tcl \
	  $(wildcard constraints/efpga_tile/*.sdc) $(TILE_SDC),$(TILE_CONFIG),DESIGN,)

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha | $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) run RUN_SCRIPT=flow/common/synth_scan.tcl RUN_LOG_NAME_STEM=1_synth

tile-synth: $(TILE_RESULTS)/1_synth.odb

# TILE FLOORPLAN
TILE_FLOORPLAN_FILES = flow/efpga_tile/cut_cells.tcl \
	flow/efpga_tile/floorplan.tcl flow/efpga_tile/pdn.tcl flow/efpga_tile/pins.tcl \
	flow/efpga_tile/pin_order_rows4.txt

$(TILE_STAMPS)/floorplan.sha: $(TILE_STAMPS)/synth.sha flow-force
	$(call write_stamp,$(TILE_STAMPS)/synth.sha $(TILE_FLOORPLAN_FILES),$(TILE_CONFIG),DESIGN FLOORPLAN,$(FLOW_DONT_USE))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sha | $(TILE_RESULTS)/1_synth.odb
	$(TILE_ORFS) do-floorplan

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

# TILE PLACEMENT
TILE_PLACE_FILES = flow/efpga_tile/region_members.tcl flow/scan/stitch.tcl flow/scan/chains.tcl

$(TILE_STAMPS)/place.sha: $(TILE_STAMPS)/floorplan.sha flow-force
	$(call write_stamp,$(TILE_STAMPS)/floorplan.sha $(TILE_PLACE_FILES),$(TILE_CONFIG),DESIGN PLACEMENT SCAN,$(FLOW_DONT_USE))

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place.sha | $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) do-place

tile-place: $(TILE_RESULTS)/3_place.odb

# TILE VIEWS
# The views come from the placed tile, so the top can start before the tile
# is routed. Each corner is written in a session of its own.
$(TILE_STAMPS)/abstract.sha: $(TILE_STAMPS)/place.sha flow-force
	$(call write_stamp,$(TILE_STAMPS)/place.sha flow/efpga_tile/abstract.tcl,$(TILE_CONFIG),DESIGN,)

$(TILE_RESULTS)/efpga_tile.lef: $(TILE_STAMPS)/abstract.sha | $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) CORNERS=slow run RUN_SCRIPT=flow/efpga_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow
	$(TILE_ORFS) CORNERS=fast run RUN_SCRIPT=flow/efpga_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast
	$(TILE_ORFS) CORNERS=typical run RUN_SCRIPT=flow/efpga_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical

tile-abstract: $(TILE_RESULTS)/efpga_tile.lef

# TOP SYNTHESIS
# The top reads every RTL file and keeps the tile as a black box, which the
# tile's views then fill. Of the design file only the top, include paths
# and defines count, so a change to the bench alone reruns nothing. The
# netlist does not depend on the views, but the database from 1_synth on
# holds the tile's LEF, so new views rerun the flow from there.
# The ECO's own constraints (constraints/efpga_top/eco.sdc) are read by the
# ECO alone, so they rerun nothing before it.
TOP_FLOW_CONSTRAINTS = $(filter-out constraints/efpga_top/eco.sdc,$(wildcard constraints/efpga_top/*.sdc))

$(TOP_STAMPS)/yosys.sha: flow-force
	$(call write_stamp,$(call design_files,efpga_top),$(TOP_CONFIG),DESIGN SYNTHESIS,$(FLOW_SYNTH_DONT_USE) $(call design_keys,efpga_top))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/yosys.sha | $(TILE_VIEWS)/efpga_tile.lef
	$(TOP_ORFS) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys

$(TOP_STAMPS)/synth.sha: $(TOP_STAMPS)/yosys.sha flow-force | $(TILE_VIEWS)/efpga_tile.lef
	$(call write_stamp,$(TOP_STAMPS)/yosys.sha flow/common/synth_scan.tcl flow/common/scan_flops.tcl \
	  $(TOP_FLOW_CONSTRAINTS) $(TOP_SDC) $(TOP_TILE_VIEWS),$(TOP_CONFIG),DESIGN,)

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha | $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/synth_scan.tcl RUN_LOG_NAME_STEM=1_synth

top-synth: $(TOP_RESULTS)/1_synth.odb

# TOP FLOORPLAN
TOP_FLOORPLAN_FILES = flow/efpga_top/floorplan.tcl flow/efpga_top/regions.tcl \
	flow/efpga_top/pdn.tcl flow/efpga_top/pins.tcl

$(TOP_STAMPS)/floorplan.sha: $(TOP_STAMPS)/synth.sha flow-force
	$(call write_stamp,$(TOP_STAMPS)/synth.sha $(TOP_FLOORPLAN_FILES),$(TOP_CONFIG),DESIGN FLOORPLAN,$(FLOW_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha | $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# TOP PLACEMENT
TOP_PLACE_FILES = flow/efpga_top/region_members.tcl flow/scan/stitch.tcl flow/scan/chains.tcl

$(TOP_STAMPS)/place.sha: $(TOP_STAMPS)/floorplan.sha flow-force
	$(call write_stamp,$(TOP_STAMPS)/floorplan.sha $(TOP_PLACE_FILES),$(TOP_CONFIG),DESIGN PLACEMENT SCAN,$(FLOW_DONT_USE))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha | $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place

top-place: $(TOP_RESULTS)/3_place.odb

# The placed tile is timed in the functional mode at the slow corner, as
# sign-off reads it, into logs/.../report_func_slow.log.
tile-placed-timing: tile-place
	$(TILE_ORFS) CORNERS=slow REPORT_SDC=constraints/efpga_tile/func.sdc \
	  run RUN_SCRIPT=flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_func_slow

# The placed top is timed in the functional mode at the slow corner, as
# sign-off reads it, into logs/.../report_func_slow.log.
top-placed-timing: top-place
	$(TOP_ORFS) CORNERS=slow REPORT_SDC=constraints/efpga_top/func.sdc \
	  run RUN_SCRIPT=flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_func_slow

# PICTURE AND CHECKS
doc/tile_placed.png: $(TILE_RESULTS)/3_place.odb flow/common/placement_picture.py
	PICTURE_ODB=$(TILE_RESULTS)/3_place.odb PICTURE_PNG=$@ openroad -python -no_splash -exit flow/common/placement_picture.py

tile-picture: doc/tile_placed.png

doc/top_placed.png: $(TOP_RESULTS)/3_place.odb flow/efpga_top/placement_picture.py
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$@ openroad -python -no_splash -exit flow/efpga_top/placement_picture.py

top-picture: doc/top_placed.png

check-floorplan-tile: tile-place
	LEVEL=tile openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

check-floorplan-top: top-place
	LEVEL=top openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

check-floorplan: check-floorplan-tile check-floorplan-top
