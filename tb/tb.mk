# Top-level testbench runs

TB_TOP_DIR ?= build/tb_top
TB_TOP_OBJ = $(TB_TOP_DIR)/obj$(if $(STANDIN),_standin)
TB_TOP_BIN = $(TB_TOP_OBJ)/Vnaturalist_ce_tb
TB_TOP_JOBS ?= 3

# Design files in compile order, or the scratch stand-in with STANDIN=1
TB_TOP_RTL = $(if $(STANDIN),$(TB_TOP_DIR)/standin/naturalist_ce.sv,$(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv))
TB_TOP_MODELS = $(if $(STANDIN),,tb/models/fakeram_256x128.sv $(TB_TOP_ICG))
TB_TOP_ICG = $(if $(wildcard tb/models/ICGx1_ASAP7_75t_L.sv),tb/models/ICGx1_ASAP7_75t_L.sv,$(TB_TOP_DIR)/ICGx1_ASAP7_75t_L.sv)
TB_TOP_SOURCES = tb/naturalist_ce_tb.sv
TB_TOP_DEFINES ?=

# Runs of the bench, plusargs joined by commas
TOP_RUNS = test=workload test=collide test=order test=backpressure+abort_backpressure+drain_boundary test=regs+irq_job_end \
           test=bist,fault_macro=53,disturb_bank=0 test=control test=reset_core+irq_core_reset test=reset_other+bus_reset_access \
           test=reset_min,seed=1 test=reset_min,seed=2,sweep=start test=reset_min,seed=3,sweep=bist

TEST ?= workload
SEED ?= 1
ARGS ?=

.PHONY: top-vectors top-bench top-sim top-runs top-faults

# Regenerate the committed vectors
top-vectors:
	python3 model/gen_top_vectors.py --out tests/cases/top

# Write the clock gate model that the bench needs when no other exists
$(TB_TOP_DIR)/ICGx1_ASAP7_75t_L.sv:
	@mkdir -p $(TB_TOP_DIR)
	@printf '%s\n' '// Clock gate model for simulation' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch <= ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

# Build the bench with Verilator
top-bench: $(TB_TOP_MODELS)
	@mkdir -p $(TB_TOP_OBJ)
	@echo "== building the top-level bench in $(TB_TOP_OBJ)"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --top-module naturalist_ce_tb -Mdir $(TB_TOP_OBJ) -j $(TB_TOP_JOBS) $(TB_TOP_DEFINES) \
	  $(TB_TOP_RTL) $(TB_TOP_MODELS) $(TB_TOP_SOURCES) > $(TB_TOP_OBJ)/build.log 2>&1 || (tail -40 $(TB_TOP_OBJ)/build.log; exit 1)
	@grep -c "%Warning" $(TB_TOP_OBJ)/build.log | xargs echo "   warnings:"

# Run one test, for example make top-sim TEST=reset_min SEED=2 ARGS=+sweep=start
top-sim: top-bench
	@mkdir -p $(TB_TOP_DIR)/logs
	$(TB_TOP_BIN) +test=$(TEST) +seed=$(SEED) $(ARGS) +period_ns=1 | tee $(TB_TOP_DIR)/logs/$(TEST).log | tail -5

# Run every run of the bench and time it; the simulator's own closing lines begin with "- "
top-runs: top-bench
	@mkdir -p $(TB_TOP_DIR)/logs
	@passed=0; failed=0; total_start=$$(date +%s.%N); \
	for run in $(TOP_RUNS); do \
	  args=$$(echo "$$run" | sed 's/^/+/; s/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(TB_TOP_BIN) $$args +period_ns=1 > $(TB_TOP_DIR)/logs/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_TOP_DIR)/logs/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(TB_TOP_DIR)/logs/$$run.log; then result=PASS; passed=$$((passed+1)); \
	  else result=FAIL; failed=$$((failed+1)); fi; \
	  printf "%-36s %7.2f s  %s\n" "$$run" "$$(echo "$$end - $$start" | bc)" "$$result"; \
	done; \
	total_end=$$(date +%s.%N); \
	printf "%-36s %7.2f s\n" "total" "$$(echo "$$total_end - $$total_start" | bc)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run the bench on each one-line fault of tests/cases/faults, which it must show
TOP_FAULTS = $(wildcard tests/cases/faults/*.fault)
top-faults:
	@for case in $(TOP_FAULTS); do \
	  bash scripts/bench_fault.sh $$case $(TB_TOP_DIR)/faults/$$(basename $$case .fault) || exit 1; \
	done
