BENCH_DIR    := build/bench
BENCH_JOBS   ?= 3
BENCH_PERIOD ?= 1.111
BENCH_RUNS   := passthrough virus shift reset_fab reset_ring ring functions sweep sweep_second enable_after_frame capture reset_clocks ring_reset_enable wilton

BENCH_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/efpga_top.json'))['files']))")
BENCH_FILES  := tb/models/asap7_cells.v $(BENCH_RTL) tb/efpga_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/Vefpga_tb

.PHONY: vectors vectors-check bench $(addprefix bench-,$(BENCH_RUNS))

vectors:
	python3 model/make_vectors.py --out tb/vectors

vectors-check:
	python3 model/make_vectors.py --check --out tb/vectors

# C++ at -O1, as the sign-off build does. This build alone adds the bench's
# configuration monitor, which reads the lanes inside the design, and the
# switch-block probe of the wilton run, which forces tracks inside it.
BENCH_DEFINES ?= +define+CONFIGURATION_MONITOR +define+SWITCH_BLOCK_PROBE
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps --top-module efpga_tb $(BENCH_DEFINES) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --threads 1 --build-jobs $(BENCH_JOBS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(BENCH_BINARY): $(BENCH_FILES) mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/obj $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) +verilator+seed+1 +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -v '^FIGURE\|^- ' $(BENCH_DIR)/$*.log | grep -v '^ *$$' | tail -1); \
	printf '%-12s %-40s %6.1f s\n' $* "$$verdict" $$(echo "$$end - $$start" | bc); \
	grep -h '^FIGURE' $(BENCH_DIR)/$*.log || true; \
	test "$$verdict" = "BENCH PASS"

bench: $(BENCH_BINARY)
	@failed=0; for run in $(BENCH_RUNS); do $(MAKE) -s -f mk/bench.mk bench-$$run || failed=1; done; \
	test $$failed = 0
