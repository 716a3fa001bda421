# OWN CHECKS
# The project's own scripts for what sign-off does not measure: flat timing
# across the hierarchy, the physical targets and the one-cycle cluster path.
# Each reads the final results of its level unless given other files.
OWN_WORK = build/own
OWN_CASES = $(OWN_WORK)/cases

FLAT_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
FLAT_TILE_NETLIST ?= $(TILE_FINAL)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_FINAL)/6_final.spef
FLAT_TILE_SPEF ?= $(TILE_FINAL)/6_final.spef

PHYSICAL_TILE_DATABASE ?= $(TILE_FINAL)/6_final.odb
PHYSICAL_TILE_SPEF ?= $(TILE_FINAL)/6_final.spef
PHYSICAL_TOP_DATABASE ?= $(TOP_FINAL)/6_final.odb
PHYSICAL_TOP_SPEF ?= $(TOP_FINAL)/6_final.spef

CLUSTER_DESIGN ?= $(TILE_FINAL)/6_final.odb
CLUSTER_SPEF ?= $(TILE_FINAL)/6_final.spef

OWN_OPENROAD = openroad -no_splash -exit -threads 1

# The tile's slow view for the top, where the flow writes it now or wrote it before.
OWN_TILE_LIB ?= $(firstword $(wildcard $(TILE_VIEWS)/efpga_tile_slow.lib $(TILE_RESULTS)/efpga_tile_slow.lib) $(TILE_VIEWS)/efpga_tile_slow.lib)

.PHONY: flat-timing physical-targets physical-targets-tile physical-targets-top cluster-path
.PHONY: own-cases own-case-inputs flat-timing-case physical-targets-case cluster-path-case
.PHONY: configuration-monitor-case flop-bank-equiv-case bench-fault-case ring-read-case

# FLAT TIMING
# Eight sta sessions, four modes at SS and FF, two at a time.
flat-timing:
	FLOW_HOME=$(FLOW_HOME) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) scripts/flat_timing.sh

# PHYSICAL TARGETS
physical-targets-tile:
	@mkdir -p $(OWN_WORK)
	FLOW_HOME=$(FLOW_HOME) PHYSICAL_DATABASE=$(PHYSICAL_TILE_DATABASE) PHYSICAL_SPEF=$(PHYSICAL_TILE_SPEF) \
	  $(OWN_OPENROAD) scripts/physical_targets.tcl > $(OWN_WORK)/physical_efpga_tile.log 2>&1; \
	  status=$$?; grep -h '^PHYSICAL TARGETS' $(OWN_WORK)/physical_efpga_tile.log || echo "PHYSICAL TARGETS FAIL: no verdict"; \
	  test $$status -eq 0

physical-targets-top:
	@mkdir -p $(OWN_WORK)
	FLOW_HOME=$(FLOW_HOME) PHYSICAL_DATABASE=$(PHYSICAL_TOP_DATABASE) PHYSICAL_SPEF=$(PHYSICAL_TOP_SPEF) \
	  PHYSICAL_TILE_LIB=$(OWN_TILE_LIB) \
	  $(OWN_OPENROAD) scripts/physical_targets.tcl > $(OWN_WORK)/physical_efpga_top.log 2>&1; \
	  status=$$?; grep -h '^PHYSICAL TARGETS' $(OWN_WORK)/physical_efpga_top.log || echo "PHYSICAL TARGETS FAIL: no verdict"; \
	  test $$status -eq 0

physical-targets:
	@failed=0; for level in tile top; do $(MAKE) -s physical-targets-$$level || failed=1; done; test $$failed = 0

# ONE-CYCLE CLUSTER PATH
cluster-path:
	@mkdir -p $(OWN_WORK)
	FLOW_HOME=$(FLOW_HOME) CLUSTER_DESIGN=$(CLUSTER_DESIGN) CLUSTER_SPEF=$(CLUSTER_SPEF) \
	  $(OWN_OPENROAD) scripts/cluster_path.tcl > $(OWN_WORK)/cluster_path.log 2>&1; \
	  status=$$?; grep -h '^CLUSTER PATH' $(OWN_WORK)/cluster_path.log || echo "CLUSTER PATH FAIL: no verdict"; \
	  test $$status -eq 0

# BAD INPUTS
# Each check is run on a copy of the placed tile that a script under
# tests/cases/ has broken, and must fail for that reason. The placed
# databases are copied first, since the flow may rebuild them meanwhile.
# The flat case runs on placement estimates of both levels, written by
# scripts/write_spef.tcl, and also runs without parasitics.
own-case-inputs:
	@mkdir -p $(OWN_CASES)
	cp $(TILE_RESULTS)/3_place.odb $(OWN_CASES)/tile_place.odb
	cp $(TOP_RESULTS)/3_place.odb $(OWN_CASES)/top_place.odb

cluster-path-case: own-case-inputs
	CLUSTER_FAULT_IN=$(OWN_CASES)/tile_place.odb CLUSTER_FAULT_OUT=$(OWN_CASES)/cluster_slow_cone.odb \
	  $(OWN_OPENROAD) tests/cases/cluster_slow_cone.tcl > $(OWN_CASES)/cluster_slow_cone.log 2>&1
	FLOW_HOME=$(FLOW_HOME) CLUSTER_DESIGN=$(OWN_CASES)/cluster_slow_cone.odb CLUSTER_REPORT=$(OWN_CASES)/cluster_path.rpt \
	  $(OWN_OPENROAD) scripts/cluster_path.tcl > $(OWN_CASES)/cluster_path.log 2>&1; \
	  status=$$?; grep -h '^CLUSTER PATH' $(OWN_CASES)/cluster_path.log; \
	  test $$status -ne 0 && grep -q 'g_row\[1\].g_col\[1\].u_cluster cone 3 misses' $(OWN_CASES)/cluster_path.log
	@echo "cluster-path-case: fails on tests/cases/cluster_slow_cone.tcl as it must"

physical-targets-case: own-case-inputs
	PHYSICAL_FAULT_IN=$(OWN_CASES)/tile_place.odb PHYSICAL_FAULT_OUT=$(OWN_CASES)/physical_slvt_hold.odb \
	  $(OWN_OPENROAD) tests/cases/physical_slvt_hold.tcl > $(OWN_CASES)/physical_slvt_hold.log 2>&1
	FLOW_HOME=$(FLOW_HOME) PHYSICAL_DATABASE=$(OWN_CASES)/physical_slvt_hold.odb PHYSICAL_REPORT=$(OWN_CASES)/physical_efpga_tile.rpt \
	  $(OWN_OPENROAD) scripts/physical_targets.tcl > $(OWN_CASES)/physical_targets.log 2>&1; \
	  status=$$?; grep -h '^PHYSICAL TARGETS' $(OWN_CASES)/physical_targets.log; \
	  test $$status -ne 0 && grep -q '^SLVT cells .* FAIL$$' $(OWN_CASES)/physical_targets.log && \
	  grep -q '^hold buffer area .* FAIL$$' $(OWN_CASES)/physical_targets.log
	@echo "physical-targets-case: fails on tests/cases/physical_slvt_hold.tcl as it must"

flat-timing-case: own-case-inputs
	FLAT_FAULT_IN=$(OWN_CASES)/tile_place.odb FLAT_FAULT_OUT=$(OWN_CASES)/flat_slow_track.odb \
	  $(OWN_OPENROAD) tests/cases/flat_slow_track.tcl > $(OWN_CASES)/flat_slow_track.log 2>&1
	FLOW_HOME=$(FLOW_HOME) SPEF_DATABASE=$(OWN_CASES)/flat_slow_track.odb SPEF_OUT=$(OWN_CASES)/flat_slow_track.spef \
	  SPEF_NETLIST=$(OWN_CASES)/flat_slow_track.v $(OWN_OPENROAD) scripts/write_spef.tcl > $(OWN_CASES)/spef_tile.log 2>&1
	FLOW_HOME=$(FLOW_HOME) SPEF_DATABASE=$(OWN_CASES)/top_place.odb SPEF_OUT=$(OWN_CASES)/top_place.spef \
	  SPEF_NETLIST=$(OWN_CASES)/top_place.v SPEF_TILE_LIB=$(OWN_TILE_LIB) \
	  $(OWN_OPENROAD) scripts/write_spef.tcl > $(OWN_CASES)/spef_top.log 2>&1
	FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=FF FLAT_TOP_NETLIST=$(OWN_CASES)/top_place.v \
	  FLAT_TILE_NETLIST=$(OWN_CASES)/flat_slow_track.v FLAT_TOP_SPEF=$(OWN_CASES)/top_place.spef \
	  FLAT_TILE_SPEF=$(OWN_CASES)/flat_slow_track.spef FLAT_REPORT=$(OWN_CASES)/flat_func_FF.rpt \
	  timeout 3600 sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(OWN_CASES)/flat_timing.log 2>&1; \
	  status=$$?; grep -h '^FLAT TIMING' $(OWN_CASES)/flat_timing.log; \
	  test $$status -ne 0 && grep -q '^FLAT TIMING FAIL: func FF, .*setup misses' $(OWN_CASES)/flat_timing.log && \
	  grep -q 'flat_fault_delay_23/Y' $(OWN_CASES)/flat_func_FF.rpt
	FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=FF FLAT_TOP_NETLIST=$(OWN_CASES)/top_place.v \
	  FLAT_TILE_NETLIST=$(OWN_CASES)/flat_slow_track.v FLAT_TOP_SPEF=$(OWN_CASES)/missing.spef \
	  FLAT_TILE_SPEF=$(OWN_CASES)/flat_slow_track.spef \
	  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(OWN_CASES)/flat_timing_missing.log 2>&1; \
	  status=$$?; tail -1 $(OWN_CASES)/flat_timing_missing.log; \
	  test $$status -ne 0 && grep -q '^FLAT TIMING FAIL: .*missing.spef is missing' $(OWN_CASES)/flat_timing_missing.log
	rm -rf $(OWN_CASES)/no_bound && mkdir -p $(OWN_CASES)/no_bound/flow/efpga_tile $(OWN_CASES)/no_bound/flow/efpga_top
	cp -r scripts constraints $(OWN_CASES)/no_bound/
	cp flow/efpga_tile/config.mk $(OWN_CASES)/no_bound/flow/efpga_tile/
	cp flow/efpga_top/config.mk $(OWN_CASES)/no_bound/flow/efpga_top/
	sed -i 's/-to \$$cluster_flops$$/-to $$track_flops/' $(OWN_CASES)/no_bound/constraints/efpga_tile/segments.sdc
	cd $(OWN_CASES)/no_bound && FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=FF FLAT_NO_SPEF=1 \
	  FLAT_TOP_NETLIST=../top_place.v FLAT_TILE_NETLIST=../flat_slow_track.v \
	  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > ../flat_timing_no_bound.log 2>&1; \
	  status=$$?; tail -1 ../flat_timing_no_bound.log; \
	  test $$status -ne 0 && grep -q '^FLAT TIMING FAIL: .*no bound from trk_in to the flop banks' ../flat_timing_no_bound.log
	@echo "flat-timing-case: fails on tests/cases/flat_slow_track.tcl, without a SPEF file and without the tile's bypass bound as it must"

# The bench's configuration monitor must fail its enable_after_frame run on a
# frame engine that does not wait for the lanes to take the last frame before
# it raises route_en, and no other check of the bench may fail there.
MONITOR_CASE = $(OWN_CASES)/configuration_monitor
MONITOR_CASE_RTL = $(patsubst rtl/efpga_frame_engine.v,$(MONITOR_CASE)/rtl/efpga_frame_engine.v,$(BENCH_RTL))

configuration-monitor-case:
	rm -rf $(MONITOR_CASE) && mkdir -p $(MONITOR_CASE)/rtl
	cp rtl/efpga_frame_engine.v $(MONITOR_CASE)/rtl/
	patch -s -d $(MONITOR_CASE) -p1 < tests/cases/frame_engine_no_drain.patch
	$(BENCH_VERILATOR) --Mdir $(MONITOR_CASE)/obj tb/models/asap7_cells.v $(MONITOR_CASE_RTL) tb/efpga_tb.sv \
	  > $(MONITOR_CASE)/build.log 2>&1 || { tail -20 $(MONITOR_CASE)/build.log; exit 1; }
	$(MONITOR_CASE)/obj/Vefpga_tb +verilator+seed+1 +test=enable_after_frame +period_ns=$(BENCH_PERIOD) \
	  > $(MONITOR_CASE)/enable_after_frame.log 2>&1; \
	  grep -h '^ERROR\|^FIGURE configuration\|^BENCH' $(MONITOR_CASE)/enable_after_frame.log; \
	  grep -q '^BENCH FAIL' $(MONITOR_CASE)/enable_after_frame.log && \
	  grep -q 'configuration changed at a fab_clk edge with route_en 1 before and 1 after' $(MONITOR_CASE)/enable_after_frame.log && \
	  ! grep '^ERROR' $(MONITOR_CASE)/enable_after_frame.log | grep -qv 'configuration changed at a fab_clk edge'
	@echo "configuration-monitor-case: fails on tests/cases/frame_engine_no_drain.patch as it must"

# The bench's ring run must fail on a ring node that takes read-status
# (opcode 5) for a command, so that a full FIFO refuses it, and no other
# check of that run may fail there.
RING_READ_CASE = $(OWN_CASES)/ring_node_read
RING_READ_CASE_RTL = $(patsubst rtl/efpga_ring_node.v,$(RING_READ_CASE)/rtl/efpga_ring_node.v,$(BENCH_RTL))

ring-read-case:
	rm -rf $(RING_READ_CASE) && mkdir -p $(RING_READ_CASE)/rtl
	cp rtl/efpga_ring_node.v $(RING_READ_CASE)/rtl/
	patch -s -d $(RING_READ_CASE) -p1 < tests/cases/ring_node_read_opcode.patch
	$(BENCH_VERILATOR) --Mdir $(RING_READ_CASE)/obj tb/models/asap7_cells.v $(RING_READ_CASE_RTL) tb/efpga_tb.sv \
	  > $(RING_READ_CASE)/build.log 2>&1 || { tail -20 $(RING_READ_CASE)/build.log; exit 1; }
	$(RING_READ_CASE)/obj/Vefpga_tb +verilator+seed+1 +test=ring +period_ns=$(BENCH_PERIOD) \
	  > $(RING_READ_CASE)/ring.log 2>&1; \
	  grep -h '^ERROR\|^BENCH' $(RING_READ_CASE)/ring.log; \
	  grep -q '^BENCH FAIL' $(RING_READ_CASE)/ring.log && \
	  grep -q 'read opcode 5 refused with a full FIFO' $(RING_READ_CASE)/ring.log && \
	  ! grep '^ERROR' $(RING_READ_CASE)/ring.log | grep -qv 'read opcode 5 refused with a full FIFO'
	@echo "ring-read-case: fails on tests/cases/ring_node_read_opcode.patch as it must"

own-cases: cluster-path-case physical-targets-case flat-timing-case configuration-monitor-case flop-bank-equiv-case \
  bench-fault-case ring-read-case

# The flop bank's equivalence proof must fail on a flop bank whose first
# and-or takes its second data choice in place of its first.
FLOP_BANK_CASE = $(OWN_CASES)/flop_bank

flop-bank-equiv-case:
	rm -rf $(FLOP_BANK_CASE) && mkdir -p $(FLOP_BANK_CASE)/rtl
	cp rtl/efpga_flop_bank.v $(FLOP_BANK_CASE)/rtl/
	patch -s -d $(FLOP_BANK_CASE) -p1 < tests/cases/flop_bank_swapped_choice.patch
	FLOP_BANK_WORK=$(FLOP_BANK_CASE)/work scripts/flop_bank_equiv.sh $(FLOP_BANK_CASE)/rtl/efpga_flop_bank.v; \
	  test $$? -ne 0 && grep -q 'Unproven' $(FLOP_BANK_CASE)/work/yosys.log
	@echo "flop-bank-equiv-case: fails on tests/cases/flop_bank_swapped_choice.patch as it must"

# The bench must fail on faults that sign-off's mutants once left alive:
# code 2 of one cluster input of one connection block inverted
# (sweep_second's connection-block meshes), one cascade link cut and one
# element cut that stay open while route_en is low, and one lane clock gate
# whose test enable is stuck at 0 (capture). The patch places each fault in
# the instance named by a plusarg, and each run must name it in its log.
FAULT_CASE = $(OWN_CASES)/bench_faults
FAULT_CASE_FILES = efpga_connection_block.v efpga_cut.v efpga_clock_gate.v
FAULT_CASE_RTL = $(foreach file,$(BENCH_RTL),$(if $(filter $(notdir $(file)),$(FAULT_CASE_FILES)),$(FAULT_CASE)/$(file),$(file)))
FAULT_CASE_RUNS = \
  sweep_second:fault_connection=u_tile_7.g_row[2].g_col[2].u_cluster.u_connection_block \
  capture:fault_cut=u_tile_2.g_row[2].g_col[1].u_cluster.g_cone[2].g_cascade.u_link_cut \
  capture:fault_cut=u_tile_5.g_row[2].g_col[0].u_cluster.g_element[5].u_element_cut \
  capture:fault_gate=u_tile_3.u_config_lanes.g_lane[13].g_group[1].u_clock_gate

bench-fault-case:
	rm -rf $(FAULT_CASE) && mkdir -p $(FAULT_CASE)/rtl
	cp $(addprefix rtl/,$(FAULT_CASE_FILES)) $(FAULT_CASE)/rtl/
	patch -s -d $(FAULT_CASE) -p1 < tests/cases/cut_gate_connection_faults.patch
	$(BENCH_VERILATOR) --Mdir $(FAULT_CASE)/obj tb/models/asap7_cells.v $(FAULT_CASE_RTL) tb/efpga_tb.sv \
	  > $(FAULT_CASE)/build.log 2>&1 || { tail -20 $(FAULT_CASE)/build.log; exit 1; }
	@set -f; failed=0; index=0; for item in $(FAULT_CASE_RUNS); do \
	  index=$$((index + 1)); run=$${item%%:*}; fault=$${item#*:}; log=$(FAULT_CASE)/$$index.log; \
	  $(FAULT_CASE)/obj/Vefpga_tb +verilator+seed+1 +test=$$run +$$fault +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  hits=$$(grep -c '^CASE FAULT at' $$log); verdict=$$(grep -h '^BENCH' $$log | tail -1); \
	  printf '%-13s %-75s %s\n' $$run "$$fault" "$$verdict"; \
	  if [ "$$hits" != 1 ] || ! echo "$$verdict" | grep -q '^BENCH FAIL'; then failed=1; fi; \
	done; test $$failed = 0
	@echo "bench-fault-case: every run fails on tests/cases/cut_gate_connection_faults.patch as it must"
