# FULL SIGN-OFF
# Both levels from the sources to GDS, sign-off on each level for both
# workloads and the project's own checks. It takes hours, so CI leaves it out.
.PHONY: signoff

signoff:
	THREADS=$(THREADS) bash scripts/signoff_all.sh

# HAND-OFF VIEWS
# What chip integration takes: the GDS, netlist and SPEF of each level, the
# tile's LEF and Liberty at three corners, and the constraints by mode.
HANDOFF = build/handoff
.PHONY: handoff

handoff: tile-eco-views top-eco
	mkdir -p $(HANDOFF)/efpga_tile $(HANDOFF)/efpga_top
	cp $(TILE_FINAL)/6_final.gds $(TILE_FINAL)/6_final.v $(TILE_FINAL)/6_final.spef $(HANDOFF)/efpga_tile/
	cp $(TILE_VIEWS)/efpga_tile.lef $(TILE_VIEWS)/efpga_tile_*.lib $(HANDOFF)/efpga_tile/
	cp $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(HANDOFF)/efpga_top/
	cp -r constraints/efpga_tile $(HANDOFF)/efpga_tile/constraints
	cp -r constraints/efpga_top $(HANDOFF)/efpga_top/constraints
