# Scan, X and memory BIST simulations

VERIF_WORK := build/verif
VERIF_THREADS ?= 3

# Results and chain lists of each level, where the flows write them
# The final stage reads 6_final.odb, which the flows' final report writes
# beside 6_final.v. Each can be pointed at another run's folder.
VERIF_SLICE_BASE ?= $(SLICE_RESULTS)
VERIF_TOP_BASE ?= $(TOP_RESULTS)
VERIF_SLICE_CHAINS ?= $(SLICE_WORK)/scan/chains.txt
VERIF_TOP_CHAINS ?= $(TOP_WORK)/scan/chains.txt

# Netlist stage of each level: synth, place or final
# By default each level takes its newest database, so verif-all runs on the
# current netlists. Sign-off sets both to final.
verif_newest = $(if $(wildcard $(1)/6_final.odb),final,$(if $(wildcard $(1)/3_place.odb),place,synth))
VERIF_SLICE_STAGE ?= $(call verif_newest,$(VERIF_SLICE_BASE))
VERIF_TOP_STAGE ?= $(call verif_newest,$(VERIF_TOP_BASE))

VERIF_SLICE_IN := $(VERIF_WORK)/inputs/slice_$(VERIF_SLICE_STAGE)
VERIF_TOP_IN := $(VERIF_WORK)/inputs/top_$(VERIF_TOP_STAGE)
VERIF_SLICE_NETLIST := $(VERIF_SLICE_IN)/ce_slice.v
VERIF_TOP_NETLIST := $(VERIF_TOP_IN)/naturalist_ce.v

VERIF_SLICE_RTL = $(addprefix ./,$(shell python3 scripts/design_files.py designs/ce_slice.json))
VERIF_TOP_RTL = $(addprefix ./,$(shell python3 scripts/design_files.py designs/naturalist_ce.json))
VERIF_MODELS := verif/models/fakeram_256x128.sv

VERILATOR_VERIF = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-j $(VERIF_THREADS) --build-jobs $(VERIF_THREADS)

# Fail unless a simulation log ends with its pass line
# Verilator's own closing lines begin with "- " and are skipped.
verif_judge = last=$$(grep -v '^- ' $(1) | grep -v '^$$' | tail -1); \
	if [ "$$last" = "$(2)" ]; then echo "$(3): PASS"; else echo "$(3): FAIL ($$last)"; exit 1; fi

.PHONY: verif-all verif-inputs-slice verif-inputs-top verif-scan-slice verif-scan-top verif-scan-case

# Copy a level's database or netlist and write its netlist
# The flows may rewrite their results at any time, so every simulation reads
# a copy. VERIF_REUSE_INPUTS=1 keeps the last copy of that stage.
export VERIF_REUSE_INPUTS
verif-inputs-slice:
	@bash scripts/verif_inputs.sh slice $(VERIF_SLICE_STAGE) $(VERIF_SLICE_BASE) $(VERIF_SLICE_CHAINS) $(VERIF_SLICE_IN)

verif-inputs-top:
	@bash scripts/verif_inputs.sh top $(VERIF_TOP_STAGE) $(VERIF_TOP_BASE) $(VERIF_TOP_CHAINS) $(VERIF_TOP_IN)

# Build and run a scan shift simulation
# Arguments: run directory, testbench top, netlists, chain arguments command
define verif_scan_run
	@mkdir -p $(1)
	python3 scripts/verif_cells.py --out $(1)/cells $(3)
	$(4) --out $(1)/chains.args
	@echo "== building $(2) in $(1)"
	$(VERILATOR_VERIF) --top-module $(2) -Mdir $(1)/obj $(1)/cells/liberty_cells.v $(1)/cells/own_cells.sv \
	  $(VERIF_MODELS) $(3) verif/tb/verif_scan_checker.sv verif/tb/$(2).sv > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	@echo "== shifting"
	$(1)/obj/V$(2) $$(cat $(1)/chains.args) > $(1)/sim.log 2>&1; grep -v '^- ' $(1)/sim.log
	@$(call verif_judge,$(1)/sim.log,SCAN PASS,scan shift $(1))
endef

# Stop where a level's netlist has no chains yet
verif_need_chains = if [ ! -s $(1)/chains.txt ]; then echo "scan: the $(2) netlist has no scan chains"; exit 1; fi

# Shift through every chain of the slice netlist
verif-scan-slice: verif-inputs-slice
	@$(call verif_need_chains,$(VERIF_SLICE_IN),slice $(VERIF_SLICE_STAGE))
	$(call verif_scan_run,$(VERIF_WORK)/scan/slice_$(VERIF_SLICE_STAGE),verif_scan_slice_tb,$(VERIF_SLICE_NETLIST),\
	  python3 scripts/verif_chains.py --chains $(VERIF_SLICE_IN)/chains.txt --netlist $(VERIF_SLICE_NETLIST))

# Shift through every chain of the top, through the slices' chains
verif-scan-top: verif-inputs-slice verif-inputs-top
	@$(call verif_need_chains,$(VERIF_SLICE_IN),slice $(VERIF_SLICE_STAGE))
	@$(call verif_need_chains,$(VERIF_TOP_IN),top $(VERIF_TOP_STAGE))
	$(call verif_scan_run,$(VERIF_WORK)/scan/top_$(VERIF_TOP_STAGE),verif_scan_top_tb,$(VERIF_TOP_NETLIST) $(VERIF_SLICE_NETLIST),\
	  python3 scripts/verif_chains.py --chains $(VERIF_TOP_IN)/chains.txt --netlist $(VERIF_TOP_NETLIST) \
	    --slice-chains $(VERIF_SLICE_IN)/chains.txt --slice-netlist $(VERIF_SLICE_NETLIST))

# Show the scan check failing on a slice netlist whose chain 1 skips a flip-flop
VERIF_SCAN_CASE := $(VERIF_WORK)/cases/scan_skip_flop
verif-scan-case: verif-inputs-slice
	@$(call verif_need_chains,$(VERIF_SLICE_IN),slice $(VERIF_SLICE_STAGE))
	@mkdir -p $(VERIF_SCAN_CASE)
	python3 tests/cases/verif/scan_skip_flop/skip_flop.py --netlist $(VERIF_SLICE_NETLIST) \
	  --chains $(VERIF_SLICE_IN)/chains.txt --out $(VERIF_SCAN_CASE)/ce_slice.v
	@if $(MAKE) --no-print-directory verif-scan-slice-netlist VERIF_SCAN_DIR=$(VERIF_SCAN_CASE)/run \
	    VERIF_SCAN_NETLIST=$(VERIF_SCAN_CASE)/ce_slice.v > $(VERIF_SCAN_CASE)/make.log 2>&1; then \
	  cat $(VERIF_SCAN_CASE)/make.log; echo "scan case: the broken chain passed: FAIL"; exit 1; fi
	@grep -E '^chain|^SCAN' $(VERIF_SCAN_CASE)/run/sim.log
	@if grep -q '^chain 1: length [0-9]* expected, pattern seen after [0-9]* cycles' $(VERIF_SCAN_CASE)/run/sim.log && \
	    [ $$(grep -c ': PASS$$' $(VERIF_SCAN_CASE)/run/sim.log) -eq 3 ]; then \
	  echo "scan case: chain 1 fails as it must: PASS"; else echo "scan case: unexpected result: FAIL"; exit 1; fi

# Run the slice scan simulation on a given netlist, for the case above
verif-scan-slice-netlist:
	$(call verif_scan_run,$(VERIF_SCAN_DIR),verif_scan_slice_tb,$(VERIF_SCAN_NETLIST),\
	  python3 scripts/verif_chains.py --chains $(VERIF_SLICE_IN)/chains.txt --netlist $(VERIF_SCAN_NETLIST))

.PHONY: verif-chains verif-chains-case verif-bist-netlist-case

# Trace every chain through both netlists, hold it to the stitch list and
# the balance limit, and write the shift order
VERIF_CHAINS := $(VERIF_WORK)/chains
verif-chains: verif-inputs-slice verif-inputs-top
	@$(call verif_need_chains,$(VERIF_SLICE_IN),slice $(VERIF_SLICE_STAGE))
	@$(call verif_need_chains,$(VERIF_TOP_IN),top $(VERIF_TOP_STAGE))
	@mkdir -p $(VERIF_CHAINS)
	python3 scripts/verif_chains.py --order $(VERIF_CHAINS)/ce_slice_$(VERIF_SLICE_STAGE).txt --design ce_slice \
	  --netlist $(VERIF_SLICE_NETLIST) --chains $(VERIF_SLICE_IN)/chains.txt --balance 5
	python3 scripts/verif_chains.py --order $(VERIF_CHAINS)/naturalist_ce_$(VERIF_TOP_STAGE).txt --design naturalist_ce \
	  --netlist $(VERIF_TOP_NETLIST) --chains $(VERIF_TOP_IN)/chains.txt \
	  --slice-netlist $(VERIF_SLICE_NETLIST) --slice-chains $(VERIF_SLICE_IN)/chains.txt --balance 5
	@echo "chain trace: every chain of both levels: PASS"

# Show the trace failing on a top netlist whose chain 2 skips a flip-flop
VERIF_CHAINS_CASE := $(VERIF_WORK)/cases/chains_skip_flop
verif-chains-case: verif-inputs-slice verif-inputs-top
	@$(call verif_need_chains,$(VERIF_TOP_IN),top $(VERIF_TOP_STAGE))
	@mkdir -p $(VERIF_CHAINS_CASE)
	python3 tests/cases/verif/scan_skip_flop/skip_flop.py --netlist $(VERIF_TOP_NETLIST) \
	  --chains $(VERIF_TOP_IN)/chains.txt --chain 2 --out $(VERIF_CHAINS_CASE)/naturalist_ce.v
	@if python3 scripts/verif_chains.py --order $(VERIF_CHAINS_CASE)/order.txt --design naturalist_ce \
	    --netlist $(VERIF_CHAINS_CASE)/naturalist_ce.v --chains $(VERIF_TOP_IN)/chains.txt \
	    --slice-netlist $(VERIF_SLICE_NETLIST) --slice-chains $(VERIF_SLICE_IN)/chains.txt > $(VERIF_CHAINS_CASE)/trace.log 2>&1; then \
	  cat $(VERIF_CHAINS_CASE)/trace.log; echo "chains case: the broken chain passed: FAIL"; exit 1; fi
	@tail -1 $(VERIF_CHAINS_CASE)/trace.log
	@if tail -1 $(VERIF_CHAINS_CASE)/trace.log | grep -q '^verif_chains: chain 2 position 101 is '; then \
	  echo "chains case: chain 2 fails at the skipped flip-flop as it must: PASS"; else echo "chains case: unexpected result: FAIL"; exit 1; fi

# Show the top BIST run failing on a netlist that never reports the faulty
# macro: slice 5's fail flag of macro 45 is left open and its net tied low
VERIF_BIST_CUT := $(VERIF_WORK)/cases/bist_fail_cut
verif-bist-netlist-case: verif-inputs-slice verif-inputs-top
	@mkdir -p $(VERIF_BIST_CUT)
	python3 tests/cases/verif/bist_fail_cut/cut_fail.py --netlist $(VERIF_TOP_NETLIST) --instance u_slice_5 --bit 5 \
	  --out $(VERIF_BIST_CUT)/naturalist_ce.v
	python3 scripts/verif_cells.py --out $(VERIF_BIST_CUT)/cells $(VERIF_BIST_CUT)/naturalist_ce.v $(VERIF_SLICE_NETLIST)
	@echo "== building verif_bist_top_tb in $(VERIF_BIST_CUT)"
	$(VERILATOR_VERIF) --top-module verif_bist_top_tb -Mdir $(VERIF_BIST_CUT)/obj $(VERIF_BIST_CUT)/cells/liberty_cells.v \
	  $(VERIF_BIST_CUT)/cells/own_cells.sv $(VERIF_MODELS) $(VERIF_BIST_CUT)/naturalist_ce.v $(VERIF_SLICE_NETLIST) \
	  verif/tb/verif_bist_top_tb.sv > $(VERIF_BIST_CUT)/build.log 2>&1 || { tail -30 $(VERIF_BIST_CUT)/build.log; exit 1; }
	$(VERIF_BIST_CUT)/obj/Vverif_bist_top_tb $$(cat $(VERIF_FAULT)) > $(VERIF_BIST_CUT)/sim.log 2>&1 || true
	@grep -E 'unexpected|^BIST|MBIST_RES' $(VERIF_BIST_CUT)/sim.log
	@if grep -q '^BIST FAIL' $(VERIF_BIST_CUT)/sim.log && \
	    [ "$$(grep unexpected $(VERIF_BIST_CUT)/sim.log)" = "macro 45 slice 5 bank 2 meta: pass (unexpected)" ]; then \
	  echo "bist netlist case: the unreported faulty macro fails the run at bit 45 alone: PASS"; \
	else echo "bist netlist case: unexpected result: FAIL"; exit 1; fi

.PHONY: verif-xcheck-slice-rtl verif-xcheck-top-rtl verif-xcheck-slice-netlist verif-xcheck-top-netlist verif-xcheck-case \
	verif-xcheck-top-rtl-apart verif-xcheck-top-netlist-apart verif-xcheck-slice-sources verif-scan-slice-netlist

# Build and run a four-state reset simulation in Icarus
# Arguments: run directory, testbench top, design sources, netlists for the cell models, plusargs
define verif_xcheck_run
	@mkdir -p $(1)
	python3 scripts/verif_cells.py --out $(1)/cells $(4)
	@echo "== building $(2) in $(1) with iverilog"
	iverilog -g2012 -o $(1)/sim.vvp -s $(2) $(if $(4),$(1)/cells/liberty_cells.v) $(1)/cells/own_cells.sv \
	  $(VERIF_MODELS) $(3) verif/tb/$(2).sv > $(1)/build.log 2>&1 || { grep -v 'sorry: constant selects' $(1)/build.log | tail -30; exit 1; }
	@echo "== simulating"
	vvp -n $(1)/sim.vvp $(5) > $(1)/sim.log 2>&1; grep -E '^verif_xcheck|unknown|^XCHECK' $(1)/sim.log | head -40
	@grep -v '\$$finish called' $(1)/sim.log > $(1)/judged.log; $(call verif_judge,$(1)/judged.log,XCHECK PASS,four-state reset $(1))
endef

# Check the control outputs of the RTL after each reset
verif-xcheck-slice-rtl:
	$(call verif_xcheck_run,$(VERIF_WORK)/xcheck/slice_rtl,verif_xcheck_slice_tb,$(VERIF_SLICE_RTL),)

verif-xcheck-top-rtl:
	$(call verif_xcheck_run,$(VERIF_WORK)/xcheck/top_rtl,verif_xcheck_top_tb,$(VERIF_TOP_RTL),)

# Release the domains one after another from the unknown start
verif-xcheck-top-rtl-apart:
	$(call verif_xcheck_run,$(VERIF_WORK)/xcheck/top_rtl_apart,verif_xcheck_top_tb,$(VERIF_TOP_RTL),,+apart)

# Check the control outputs of the netlists after each reset
verif-xcheck-slice-netlist: verif-inputs-slice
	$(call verif_xcheck_run,$(VERIF_WORK)/xcheck/slice_$(VERIF_SLICE_STAGE),verif_xcheck_slice_tb,$(VERIF_SLICE_NETLIST),$(VERIF_SLICE_NETLIST))

verif-xcheck-top-netlist: verif-inputs-slice verif-inputs-top
	$(call verif_xcheck_run,$(VERIF_WORK)/xcheck/top_$(VERIF_TOP_STAGE),verif_xcheck_top_tb,$(VERIF_TOP_NETLIST) $(VERIF_SLICE_NETLIST),$(VERIF_TOP_NETLIST) $(VERIF_SLICE_NETLIST))

verif-xcheck-top-netlist-apart: verif-inputs-slice verif-inputs-top
	$(call verif_xcheck_run,$(VERIF_WORK)/xcheck/top_$(VERIF_TOP_STAGE)_apart,verif_xcheck_top_tb,$(VERIF_TOP_NETLIST) $(VERIF_SLICE_NETLIST),$(VERIF_TOP_NETLIST) $(VERIF_SLICE_NETLIST),+apart)

# Show the check failing on slice RTL whose input credits lose their reset
VERIF_XCHECK_CASE := $(VERIF_WORK)/cases/xcheck_credit_no_reset
verif-xcheck-case:
	@mkdir -p $(VERIF_XCHECK_CASE)
	python3 tests/cases/verif/xcheck_credit_no_reset/drop_reset.py rtl/slice/ce_ingress.sv $(VERIF_XCHECK_CASE)/ce_ingress.sv
	@if $(MAKE) --no-print-directory verif-xcheck-slice-sources VERIF_XCHECK_DIR=$(VERIF_XCHECK_CASE)/run \
	    VERIF_XCHECK_SOURCES="$(subst ./rtl/slice/ce_ingress.sv,$(VERIF_XCHECK_CASE)/ce_ingress.sv,$(VERIF_SLICE_RTL))" \
	    > $(VERIF_XCHECK_CASE)/make.log 2>&1; then \
	  cat $(VERIF_XCHECK_CASE)/make.log; echo "xcheck case: unknown credits passed: FAIL"; exit 1; fi
	@grep -m 3 'unknown control output' $(VERIF_XCHECK_CASE)/run/sim.log || true
	@if grep -q '^XCHECK FAIL' $(VERIF_XCHECK_CASE)/run/sim.log && grep -q 'credits x' $(VERIF_XCHECK_CASE)/run/sim.log; then \
	  echo "xcheck case: unknown credits found as they must be: PASS"; else echo "xcheck case: unexpected result: FAIL"; exit 1; fi

# Run the slice check on given sources, for the case above
verif-xcheck-slice-sources:
	$(call verif_xcheck_run,$(VERIF_XCHECK_DIR),verif_xcheck_slice_tb,$(VERIF_XCHECK_SOURCES),)

.PHONY: verif-bist-top-rtl verif-bist-top-netlist verif-bist-slice-rtl verif-bist-slice-netlist verif-bist-case verif-bist-sequence \
	verif-bist-sequence-check

# The faulty macro: bit 77 of word 90 of the metadata macro of bank 2 of
# slice 5 stuck at 0, which must fail macro bit 45 and no other
VERIF_FAULT := tests/cases/verif/bist_stuck_bit/fault.args

# Build a BIST testbench and run it clean and with the faulty macro
# Arguments: run directory, testbench top, design sources, netlists for the cell models
define verif_bist_run
	@mkdir -p $(1)
	python3 scripts/verif_cells.py --out $(1)/cells $(4)
	@echo "== building $(2) in $(1)"
	$(VERILATOR_VERIF) --top-module $(2) -Mdir $(1)/obj $(if $(4),$(1)/cells/liberty_cells.v) $(1)/cells/own_cells.sv \
	  $(VERIF_MODELS) $(3) verif/tb/$(2).sv > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	@echo "== clean run"
	$(1)/obj/V$(2) > $(1)/clean.log 2>&1; grep -v '^- ' $(1)/clean.log | grep -v ': pass $$'
	@echo "== run with a faulty macro"
	$(1)/obj/V$(2) $$(cat $(VERIF_FAULT)) > $(1)/fault.log 2>&1; grep -v '^- ' $(1)/fault.log | grep -v ': pass $$'
	@$(call verif_judge,$(1)/clean.log,BIST PASS,memory BIST clean $(1))
	@$(call verif_judge,$(1)/fault.log,BIST PASS,memory BIST faulty macro $(1))
endef

# Run BIST from the TAP on the top
verif-bist-top-rtl:
	$(call verif_bist_run,$(VERIF_WORK)/bist/top_rtl,verif_bist_top_tb,$(VERIF_TOP_RTL),)

verif-bist-top-netlist: verif-inputs-slice verif-inputs-top
	$(call verif_bist_run,$(VERIF_WORK)/bist/top_$(VERIF_TOP_STAGE),verif_bist_top_tb,$(VERIF_TOP_NETLIST) $(VERIF_SLICE_NETLIST),$(VERIF_TOP_NETLIST) $(VERIF_SLICE_NETLIST))

# Run BIST from bist_start on the slice
verif-bist-slice-rtl:
	$(call verif_bist_run,$(VERIF_WORK)/bist/slice_rtl,verif_bist_slice_tb,$(VERIF_SLICE_RTL),)

verif-bist-slice-netlist: verif-inputs-slice
	$(call verif_bist_run,$(VERIF_WORK)/bist/slice_$(VERIF_SLICE_STAGE),verif_bist_slice_tb,$(VERIF_SLICE_NETLIST),$(VERIF_SLICE_NETLIST))

# Show the BIST check failing when the faulty macro meets the clean run's expectation
verif-bist-case:
	@test -x $(VERIF_WORK)/bist/top_rtl/obj/Vverif_bist_top_tb || $(MAKE) --no-print-directory verif-bist-top-rtl
	@mkdir -p $(VERIF_WORK)/cases/bist_stuck_bit
	$(VERIF_WORK)/bist/top_rtl/obj/Vverif_bist_top_tb $$(cat $(VERIF_FAULT)) +expect_all_pass > $(VERIF_WORK)/cases/bist_stuck_bit/sim.log 2>&1 || true
	@grep -E 'unexpected|^BIST' $(VERIF_WORK)/cases/bist_stuck_bit/sim.log
	@if grep -q '^BIST FAIL' $(VERIF_WORK)/cases/bist_stuck_bit/sim.log && \
	    [ "$$(grep unexpected $(VERIF_WORK)/cases/bist_stuck_bit/sim.log)" = "macro 45 slice 5 bank 2 meta: fail (unexpected)" ]; then \
	  echo "bist case: the faulty macro fails the clean run at bit 45 alone: PASS"; else echo "bist case: unexpected result: FAIL"; exit 1; fi

# Write the BIST sequence for hand-off, and check that the committed one is current
verif-bist-sequence:
	python3 scripts/verif_bist_sequence.py --out verif/bist_sequence.rst

verif-bist-sequence-check:
	@mkdir -p $(VERIF_WORK)/bist
	python3 scripts/verif_bist_sequence.py --out $(VERIF_WORK)/bist/bist_sequence.rst
	@if diff -q verif/bist_sequence.rst $(VERIF_WORK)/bist/bist_sequence.rst; then echo "bist sequence: current: PASS"; \
	else echo "bist sequence: verif/bist_sequence.rst differs from its generator: FAIL"; exit 1; fi

# Run every simulation on the current netlists, and every case that must fail
# Each run keeps its log under build/verif/all, and the table at the end
# lists every target, so a run that could not start shows as FAIL.
VERIF_ALL := verif-xcheck-slice-rtl verif-xcheck-top-rtl verif-xcheck-top-rtl-apart verif-xcheck-slice-netlist \
	verif-xcheck-top-netlist verif-xcheck-top-netlist-apart \
	verif-scan-slice verif-scan-top verif-bist-slice-rtl verif-bist-top-rtl verif-bist-slice-netlist \
	verif-bist-top-netlist verif-bist-sequence-check verif-chains verif-scan-case verif-xcheck-case verif-bist-case \
	verif-chains-case verif-bist-netlist-case verif-bus-reset-hold verif-bus-reset-hold-case
verif-all:
	@mkdir -p $(VERIF_WORK)/all
	@echo "verif-all: slice netlist $(VERIF_SLICE_STAGE), top netlist $(VERIF_TOP_STAGE)"
	@failed=0; rm -f $(VERIF_WORK)/all/summary.txt; \
	for target in $(VERIF_ALL); do \
	  echo "== $$target"; \
	  if $(MAKE) --no-print-directory $$target VERIF_SLICE_STAGE=$(VERIF_SLICE_STAGE) VERIF_TOP_STAGE=$(VERIF_TOP_STAGE) \
	      > $(VERIF_WORK)/all/$$target.log 2>&1; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  grep -E ': (PASS|FAIL)|^chain|^verif_inputs|^scan:' $(VERIF_WORK)/all/$$target.log | sed 's/^/   /'; \
	  printf "%-30s %s\n" "$$target" "$$result" >> $(VERIF_WORK)/all/summary.txt; \
	done; \
	echo "verif-all summary (slice $(VERIF_SLICE_STAGE), top $(VERIF_TOP_STAGE))"; cat $(VERIF_WORK)/all/summary.txt; \
	echo "$$failed failed"; [ $$failed -eq 0 ]

.PHONY: verif-issue-path verif-issue-path-case

# The slice before the issue-path change, against the current slice, in
# function mode (scan_en at 0). A copy of the old slice gets a wire for each
# queue's new head field (verif/equiv/issue_path_map.py), so that every new
# register has a signal of its name on the old side. The proof is an
# induction over all signals that share a name: they are all equal in the
# zero start state, and all equal in the next cycle whenever all are equal
# now. The step took 35 minutes on one thread.
VERIF_ISSUE_BASE := 29b69f8^
VERIF_ISSUE_DIR = $(VERIF_WORK)/equiv/issue_path
VERIF_SLICE_FILES = $(shell python3 scripts/design_files.py designs/ce_slice.json)

# Write the slice sources of the base commit, with the state map
define verif_issue_base
	@rm -rf $(1) && mkdir -p $(1)
	@for file in $(VERIF_SLICE_FILES); do mkdir -p $(1)/$$(dirname $$file); \
	  git show $(VERIF_ISSUE_BASE):$$file > $(1)/$$file || exit 1; done
	python3 verif/equiv/issue_path_map.py $(1)
endef

verif-issue-path:
	$(call verif_issue_base,$(VERIF_ISSUE_DIR)/base)
	python3 verif/equiv/equiv_check.py --name issue_path --top ce_slice --hold scan_en=0 --timeout 5400 \
	  --gold $(addprefix $(VERIF_ISSUE_DIR)/base/,$(VERIF_SLICE_FILES)) --gate $(VERIF_SLICE_FILES) --out $(VERIF_ISSUE_DIR)/induct

# Show the proof failing where the versions do differ: with scan_en free, a
# queue entry loaded through its clock gate's test enable leaves the early
# head field behind in the new slice
verif-issue-path-case:
	$(call verif_issue_base,$(VERIF_ISSUE_DIR)/base)
	@if python3 verif/equiv/equiv_check.py --name issue_path_scan --top ce_slice --timeout 5400 \
	    --gold $(addprefix $(VERIF_ISSUE_DIR)/base/,$(VERIF_SLICE_FILES)) --gate $(VERIF_SLICE_FILES) \
	    --out $(VERIF_ISSUE_DIR)/scan_free > $(VERIF_ISSUE_DIR)/scan_free.log 2>&1; then \
	  cat $(VERIF_ISSUE_DIR)/scan_free.log; echo "issue path case: scan_en free passed: FAIL"; exit 1; fi
	@grep -E 'step:|base:|unproven:|^EQUIV' $(VERIF_ISSUE_DIR)/scan_free.log
	@if grep -q '^EQUIV FAIL: issue_path_scan: not proved' $(VERIF_ISSUE_DIR)/scan_free.log; then \
	  echo "issue path case: the proof fails with scan_en free, as it must: PASS"; \
	else echo "issue path case: unexpected result: FAIL"; exit 1; fi

.PHONY: verif-snapshot-mutant verif-snapshot-mutant-case

# Top mutant 16 (ce_req_send.sv:75 in the register port's snapshot sender):
# the request toggles in each confirm cycle before done. The miter runs the
# original and the mutated sender, each with the core's receiver, the
# register port's pacing and both copies, on clk at twice the rate of hclk in
# each of four phases, and proves with PDR that the copies, their capture,
# done and send stay equal after both domains leave reset together. It says
# nothing of resets after the start or of other clock ratios.
VERIF_SNAPSHOT_DIR = $(VERIF_WORK)/equiv/snapshot

# Write a mutated sender and the proof's configuration
# Arguments: run directory, change
define verif_snapshot_prepare
	@rm -rf $(1) && mkdir -p $(1)
	python3 verif/equiv/snapshot_mutant.py --change $(2) --out $(1)/ce_req_send_mutant.sv
	sed -e 's|ROOT|$(CURDIR)|' -e 's|RUN|$(abspath $(1))|' verif/equiv/snapshot.sby > $(1)/snapshot.sby
endef

verif-snapshot-mutant:
	$(call verif_snapshot_prepare,$(VERIF_SNAPSHOT_DIR)/toggle,toggle)
	@(cd $(VERIF_SNAPSHOT_DIR)/toggle && timeout 3600 sby -f snapshot.sby > sby.log 2>&1); \
	  grep -E 'summary|DONE' $(VERIF_SNAPSHOT_DIR)/toggle/sby.log
	@if grep -q 'DONE (PASS' $(VERIF_SNAPSHOT_DIR)/toggle/sby.log; then echo "snapshot mutant: equal to the original: PASS"; \
	else echo "snapshot mutant: not proved: FAIL"; exit 1; fi

# Show the proof failing on a sender that leaves its request high after done
verif-snapshot-mutant-case:
	$(call verif_snapshot_prepare,$(VERIF_SNAPSHOT_DIR)/held,held)
	@(cd $(VERIF_SNAPSHOT_DIR)/held && timeout 3600 sby -f snapshot.sby > sby.log 2>&1); \
	  grep -E 'summary|DONE|failed assertion' $(VERIF_SNAPSHOT_DIR)/held/sby.log
	@if grep -q 'DONE (FAIL' $(VERIF_SNAPSHOT_DIR)/held/sby.log; then echo "snapshot mutant case: the held request is found: PASS"; \
	else echo "snapshot mutant case: unexpected result: FAIL"; exit 1; fi

.PHONY: verif-bus-reset-hold verif-bus-reset-hold-case

# The top SDC drops the hold check of hresetn, which also clears the register
# port's data phase flag synchronously at the pin. With the bus IDLE while
# hresetn is low, as the AMBA 3 AHB-Lite specification (Reset) requires, the
# proof shows by induction that after any hclk edge in reset the flag and its
# take are 0, so the flag takes 0 at the release edge with either value of
# the pin.
VERIF_BUS_RESET_DIR = $(VERIF_WORK)/equiv/bus_reset_hold

# Write the proof's configuration
# Arguments: run directory, defines
define verif_bus_reset_prepare
	@rm -rf $(1) && mkdir -p $(1)
	sed -e 's|ROOT|$(CURDIR)|' -e 's|DEFINES|$(2)|' verif/equiv/bus_reset_hold.sby > $(1)/bus_reset_hold.sby
endef

verif-bus-reset-hold:
	$(call verif_bus_reset_prepare,$(VERIF_BUS_RESET_DIR)/idle,)
	@(cd $(VERIF_BUS_RESET_DIR)/idle && timeout 600 sby -f bus_reset_hold.sby > sby.log 2>&1); \
	  grep -E 'summary|DONE' $(VERIF_BUS_RESET_DIR)/idle/sby.log
	@if grep -q 'DONE (PASS' $(VERIF_BUS_RESET_DIR)/idle/sby.log; then echo "bus reset hold: the flag takes 0 at the release: PASS"; \
	else echo "bus reset hold: not proved: FAIL"; exit 1; fi

# Show the proof failing when the bus may start a transfer during reset
verif-bus-reset-hold-case:
	$(call verif_bus_reset_prepare,$(VERIF_BUS_RESET_DIR)/active,-D BUS_ACTIVE_IN_RESET)
	@(cd $(VERIF_BUS_RESET_DIR)/active && timeout 600 sby -f bus_reset_hold.sby > sby.log 2>&1); \
	  grep -E 'summary|DONE|failed assertion' $(VERIF_BUS_RESET_DIR)/active/sby.log
	@if grep -q 'DONE (FAIL' $(VERIF_BUS_RESET_DIR)/active/sby.log; then echo "bus reset hold case: a take in reset is found: PASS"; \
	else echo "bus reset hold case: unexpected result: FAIL"; exit 1; fi

.PHONY: verif-collect-pick verif-collect-pick-case

# The collector before its stage select read the registered pick, against
# the current collector, in function mode (scan_en at 0). Every signal of one
# name is proved equal by induction, as for the issue path above. The new
# select signals have names of their own, because they differ from the old
# ones in cycles without a push. The step took 45 minutes on one thread.
VERIF_PICK_BASE := 1dc9a2f
VERIF_PICK_DIR = $(VERIF_WORK)/equiv/collect_pick
VERIF_PICK_FILES := rtl/lib/ce_clkgate.sv rtl/top/ce_collect.sv

define verif_pick_base
	@rm -rf $(1) && mkdir -p $(1)
	@for file in $(VERIF_PICK_FILES); do mkdir -p $(1)/$$(dirname $$file); \
	  git show $(VERIF_PICK_BASE):$$file > $(1)/$$file || exit 1; done
endef

verif-collect-pick:
	$(call verif_pick_base,$(VERIF_PICK_DIR)/base)
	python3 verif/equiv/equiv_check.py --name collect_pick --top ce_collect --hold scan_en=0 --timeout 5400 \
	  --gold $(addprefix $(VERIF_PICK_DIR)/base/,$(VERIF_PICK_FILES)) --gate $(VERIF_PICK_FILES) --out $(VERIF_PICK_DIR)/induct

# Show the proof failing where the versions do differ: with scan_en free, a
# stage entry loaded through its clock gate's test enable takes the picked
# beat in the new collector and nothing in the old one when no push is granted
verif-collect-pick-case:
	$(call verif_pick_base,$(VERIF_PICK_DIR)/base)
	@if python3 verif/equiv/equiv_check.py --name collect_pick_scan --top ce_collect --timeout 5400 \
	    --gold $(addprefix $(VERIF_PICK_DIR)/base/,$(VERIF_PICK_FILES)) --gate $(VERIF_PICK_FILES) \
	    --out $(VERIF_PICK_DIR)/scan_free > $(VERIF_PICK_DIR)/scan_free.log 2>&1; then \
	  cat $(VERIF_PICK_DIR)/scan_free.log; echo "collect pick case: scan_en free passed: FAIL"; exit 1; fi
	@grep -E 'step:|base:|unproven:|^EQUIV' $(VERIF_PICK_DIR)/scan_free.log
	@if grep -q '^EQUIV FAIL: collect_pick_scan: not proved' $(VERIF_PICK_DIR)/scan_free.log; then \
	  echo "collect pick case: the proof fails with scan_en free, as it must: PASS"; \
	else echo "collect pick case: unexpected result: FAIL"; exit 1; fi

.PHONY: verif-mutant-job verif-mutant-job-case verif-mutant-job-reach verif-mutant-probe verif-mutant-probe-case \
	verif-mutant-keyce verif-mutant-keyce-case verif-mutant-bench verif-mutant-bench-case

# Top mutants 11 and 13 on one slice. The slice port rules of the top
# (verif/equiv/slice_rules.sv) are the environment of every proof here, and
# verif-mutant-bench checks them at every slice of the top bench.
# verif/equiv/mutant_equiv.py reads the slice flat, in function mode, with
# each macro's read word as a free input. verif-mutant-job proves with PDR
# that the original slice keeps verif/equiv/slice_job_invariant.sv from three
# cycles after a reset on. Each mutant proof then joins the original and the
# mutant on the names of their registers and ports: the mutant reads the
# original's value at each register, the two share every macro word, and one
# assertion holds every register, output port and macro pin of the mutant
# to the original's, with the invariant taken as an assumption.
VERIF_MUTANT_DIR := build/verif_mutants
VERIF_MUTANT = timeout 4000 python3 verif/equiv/mutant_equiv.py --files $(VERIF_SLICE_FILES) --hold scan_en=0 --timeout 3600
VERIF_MUTANT_STATE := clearing draining start_q drain_q in_valid_q in_end_q u_ingress.end_held \
	'u_ingress.gen_input[0].u_fifo.count' 'u_ingress.gen_input[1].u_fifo.count' u_probe.u_walk.count \
	u_probe.p1_valid u_probe.p2_valid u_probe.p3_valid bist_q u_mbist.running
VERIF_MUTANT_JOB := --invariant-module verif/equiv/slice_job_invariant.sv

# Report a run that must find a counterexample, and fail unless it did
# Arguments: name, log
verif_mutant_judge_case = grep -E 'summary|DONE|^MUTANT' $(2); \
	if grep -q '^MUTANT FAIL: $(1): a counterexample is reachable' $(2); then \
	  echo "$(1): a counterexample is found, as it must be: PASS"; else echo "$(1): unexpected result: FAIL"; exit 1; fi

# SBY runs PDR with ABC's anytime schedule, which is meant for many outputs.
# These proofs have one, and the extra -l turns the schedule off again.
verif-mutant-job:
	$(VERIF_MUTANT) --name slice_job --single --expose $(VERIF_MUTANT_STATE) $(VERIF_MUTANT_JOB) --engine "abc pdr -l" \
	  --out $(VERIF_MUTANT_DIR)/slice_job

# Show the invariant failing when records may come during the clear
verif-mutant-job-case:
	@mkdir -p $(VERIF_MUTANT_DIR)
	@$(VERIF_MUTANT) --name slice_job_records --single --expose $(VERIF_MUTANT_STATE) $(VERIF_MUTANT_JOB) \
	  --rule RECORD_RULE=0 --engine "abc pdr -l" --out $(VERIF_MUTANT_DIR)/slice_job_records \
	  > $(VERIF_MUTANT_DIR)/slice_job_records.log 2>&1; \
	  $(call verif_mutant_judge_case,slice_job_records,$(VERIF_MUTANT_DIR)/slice_job_records.log)

# Show that the rules block neither a probe nor the drain: a search to
# depth 290 must find a probe in P3 and a drain sent, both after the clear
# of 256 cycles. A whole drain takes over a thousand cycles more, which is
# too deep to search.
VERIF_MUTANT_REACH := --single --bmc 290 --bmc-engine "abc bmc3"

verif-mutant-job-reach:
	@mkdir -p $(VERIF_MUTANT_DIR)
	@$(VERIF_MUTANT) --name slice_job_probe $(VERIF_MUTANT_REACH) --expose u_probe.p3_valid \
	  --invariant '!exposed_u_probe_p3_valid' --out $(VERIF_MUTANT_DIR)/slice_job_probe \
	  > $(VERIF_MUTANT_DIR)/slice_job_probe.log 2>&1; \
	  $(call verif_mutant_judge_case,slice_job_probe,$(VERIF_MUTANT_DIR)/slice_job_probe.log)
	@$(VERIF_MUTANT) --name slice_job_drain $(VERIF_MUTANT_REACH) --invariant '!rules_drain_sent' \
	  --out $(VERIF_MUTANT_DIR)/slice_job_drain > $(VERIF_MUTANT_DIR)/slice_job_drain.log 2>&1; \
	  $(call verif_mutant_judge_case,slice_job_drain,$(VERIF_MUTANT_DIR)/slice_job_drain.log)

# Mutant 11 (ce_slice.sv:147): the probe runs while the slice clears or
# drains. The invariant keeps both FIFOs and the walk queue empty then, so
# the walk issue, the record take and the read of the picked bank, which
# run gates, do not change. The probe's decision (other_key, replace) is cut
# to free inputs, which keeps the key compare out of the proof and only
# widens what the slice can do.
VERIF_MUTANT_PROBE := --change run --state-only --cut u_probe.other_key u_probe.replace

verif-mutant-probe: verif-mutant-job
	$(VERIF_MUTANT) --name probe_run $(VERIF_MUTANT_PROBE) --expose $(VERIF_MUTANT_STATE) $(VERIF_MUTANT_JOB) \
	  --engine "smtbmc yices" --depth 4 --out $(VERIF_MUTANT_DIR)/probe_run

# Show the mutant differing, without the invariant, when records may come
# during the clear
verif-mutant-probe-case:
	@mkdir -p $(VERIF_MUTANT_DIR)
	@$(VERIF_MUTANT) --name probe_run_records $(VERIF_MUTANT_PROBE) --rule RECORD_RULE=0 --bmc 20 \
	  --out $(VERIF_MUTANT_DIR)/probe_run_records > $(VERIF_MUTANT_DIR)/probe_run_records.log 2>&1; \
	  $(call verif_mutant_judge_case,probe_run_records,$(VERIF_MUTANT_DIR)/probe_run_records.log)

# Mutant 13 (ce_sram.sv:28): the key macro of bank 3 is always enabled.
# The mutant's copy reads a word of its own from that macro after each cycle
# in which the original leaves the macro off and, outside BIST, where the
# metadata word read with it has a free type. read_line, p3_stored and
# last_result load a read word in every cycle, so they are not compared.
# The facts below tie their two copies together where the slice uses them,
# and are proved with the rest. That the extra writes leave every key of a
# line that is not free as it was is checked by verif-mutant-bench, not
# proved.
VERIF_MUTANT_PAIR := pair_u_probe
VERIF_MUTANT_KEY := --state-only --blacklist u_probe.read_line u_probe.p3_stored u_probe.last_result
VERIF_MUTANT_FACTS := --pair u_probe.read_line u_probe.p3_stored u_probe.last_result --fact \
	"!((exposed_u_probe_p1_valid || exposed_u_drain_read_valid) && exposed_u_probe_read_bank == 2'd3) || (free_read_enabled && !free_read_bist)" \
	"$(VERIF_MUTANT_PAIR)_read_line_gold[255:128] == $(VERIF_MUTANT_PAIR)_read_line_gate[255:128]" \
	"!(exposed_u_probe_p2_valid || exposed_u_drain_line_valid) || $(VERIF_MUTANT_PAIR)_read_line_gold[127:0] == $(VERIF_MUTANT_PAIR)_read_line_gate[127:0] || $(VERIF_MUTANT_PAIR)_read_line_gold[191:184] == 8'h00" \
	"$(VERIF_MUTANT_PAIR)_p3_stored_gold[255:128] == $(VERIF_MUTANT_PAIR)_p3_stored_gate[255:128]" \
	"!exposed_u_probe_p3_valid || $(VERIF_MUTANT_PAIR)_p3_stored_gold[127:0] == $(VERIF_MUTANT_PAIR)_p3_stored_gate[127:0] || $(VERIF_MUTANT_PAIR)_p3_stored_gold[191:184] == 8'h00" \
	"!exposed_u_probe_p3_use_last || $(VERIF_MUTANT_PAIR)_last_result_gold == $(VERIF_MUTANT_PAIR)_last_result_gate" \
	"!exposed_u_mbist_check || (free_read_enabled && free_read_bist)"
VERIF_MUTANT_KEY_STATE := $(VERIF_MUTANT_STATE) u_probe.read_bank u_drain.read_valid u_drain.line_valid u_probe.p3_use_last \
	u_mbist.check

verif-mutant-keyce: verif-mutant-job
	$(VERIF_MUTANT) --name key_ce $(VERIF_MUTANT_KEY) --free-read 'gen_bank[3].u_bank.u_key.u_ram' \
	  --free-line 'gen_bank[3].u_bank.u_meta.u_ram' --expose $(VERIF_MUTANT_KEY_STATE) $(VERIF_MUTANT_JOB) \
	  $(VERIF_MUTANT_FACTS) --engine "smtbmc yices" --depth 4 --out $(VERIF_MUTANT_DIR)/key_ce

# Show the comparison failing, without the invariant, when the drain may
# come at any time: it can then run while BIST or the clear holds the key
# macros off, and it queues a word read then. Bank 0 is taken because the
# drain reads it first.
verif-mutant-keyce-case:
	@mkdir -p $(VERIF_MUTANT_DIR)
	@$(VERIF_MUTANT) --name key_ce_drain $(VERIF_MUTANT_KEY) --free-read 'gen_bank[0].u_bank.u_key.u_ram' \
	  --free-line 'gen_bank[0].u_bank.u_meta.u_ram' --rule DRAIN_RULE=0 --bmc 20 \
	  --out $(VERIF_MUTANT_DIR)/key_ce_drain > $(VERIF_MUTANT_DIR)/key_ce_drain.log 2>&1; \
	  $(call verif_mutant_judge_case,key_ce_drain,$(VERIF_MUTANT_DIR)/key_ce_drain.log)

# Run every run of the top bench with the slice port rules at each slice and
# a key macro that is always on beside each bank (verif/equiv/key_shadow.sv)
VERIF_MUTANT_BENCH := $(VERIF_MUTANT_DIR)/bench
VERIF_MUTANT_CHECKS := verif/equiv/slice_rules.sv verif/equiv/slice_rules_bind.sv verif/equiv/key_shadow.sv \
	verif/equiv/key_shadow_bind.sv

# Run the bench binary of a folder on given runs and judge each log
# Arguments: bench folder, log folder, runs, extra plusargs
define verif_mutant_bench_runs
	@mkdir -p $(2)
	@failed=0; for run in $(3); do \
	  args=$$(echo "$$run" | sed 's/^/+/; s/,/ +/g'); \
	  timeout 1800 $(1)/obj/Vnaturalist_ce_tb $$args $(4) +period_ns=1 > $(2)/$$run.log 2>&1; \
	  rules=$$(grep -c '^slice rules: .* checked$$' $(2)/$$run.log); \
	  shadows=$$(grep -c '^key shadow: .* changed a key$$' $(2)/$$run.log); \
	  broken=$$(grep -cE '^slice rules: .* at [0-9]|^key shadow: .* at [0-9]' $(2)/$$run.log); \
	  if grep -q '^BENCH PASS' $(2)/$$run.log && ! grep -q 'BENCH FAIL' $(2)/$$run.log && \
	      [ $$rules -eq 8 ] && [ $$shadows -eq 32 ] && [ $$broken -eq 0 ]; then result=PASS; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-40s %s slices, %s banks, %s broken: %s\n" "$$run" $$rules $$shadows $$broken $$result; \
	done; echo "$$failed failed"; echo $$failed > $(2)/failed
endef

verif-mutant-bench:
	$(MAKE) --no-print-directory top-bench TB_TOP_DIR=$(VERIF_MUTANT_BENCH) TB_TOP_SOURCES="tb/naturalist_ce_tb.sv $(VERIF_MUTANT_CHECKS)"
	$(call verif_mutant_bench_runs,$(VERIF_MUTANT_BENCH),$(VERIF_MUTANT_BENCH)/logs,$(TOP_RUNS),)
	@if [ "$$(cat $(VERIF_MUTANT_BENCH)/logs/failed)" = 0 ]; then \
	  echo "mutant bench: slice port rules and key shadows hold in every run: PASS"; \
	else echo "mutant bench: FAIL"; exit 1; fi

# Show both checks failing: a job controller that stops waiting for the
# slices' cleared flags sends records during the clear, and a shadow that
# takes no excuse for a free line differs at the first probe of a line that
# the clear of a second job freed
VERIF_MUTANT_BENCH_CASE := $(VERIF_MUTANT_DIR)/bench_case
verif-mutant-bench-case:
	@mkdir -p $(VERIF_MUTANT_BENCH_CASE)/rtl
	@test -x $(VERIF_MUTANT_BENCH)/obj/Vnaturalist_ce_tb || $(MAKE) --no-print-directory verif-mutant-bench
	sed "s/end else if (cleared == 8'hFF) begin/end else begin/" rtl/top/ce_job.sv > $(VERIF_MUTANT_BENCH_CASE)/rtl/ce_job.sv
	@if cmp -s rtl/top/ce_job.sv $(VERIF_MUTANT_BENCH_CASE)/rtl/ce_job.sv; then echo "mutant bench case: ce_job.sv not changed: FAIL"; exit 1; fi
	$(MAKE) --no-print-directory top-bench TB_TOP_DIR=$(VERIF_MUTANT_BENCH_CASE) TB_TOP_SOURCES="tb/naturalist_ce_tb.sv $(VERIF_MUTANT_CHECKS)" \
	  TB_TOP_RTL="$(filter-out rtl/top/ce_job.sv,$(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)) $(VERIF_MUTANT_BENCH_CASE)/rtl/ce_job.sv"
	$(call verif_mutant_bench_runs,$(VERIF_MUTANT_BENCH_CASE),$(VERIF_MUTANT_BENCH_CASE)/logs,test=workload,)
	$(call verif_mutant_bench_runs,$(VERIF_MUTANT_BENCH),$(VERIF_MUTANT_BENCH_CASE)/strict,test=reset_other,+shadow_strict)
	@grep -m 1 '^slice rules: .* at [0-9]' $(VERIF_MUTANT_BENCH_CASE)/logs/test=workload.log || true
	@grep -m 1 '^key shadow: .* at [0-9]' $(VERIF_MUTANT_BENCH_CASE)/strict/test=reset_other.log || true
	@if grep -q '^slice rules: .*record outside the ingest window' $(VERIF_MUTANT_BENCH_CASE)/logs/test=workload.log && \
	    grep -q '^key shadow: .* type 00, bist 0 at' $(VERIF_MUTANT_BENCH_CASE)/strict/test=reset_other.log; then \
	  echo "mutant bench case: both checks fail as they must: PASS"; else echo "mutant bench case: unexpected result: FAIL"; exit 1; fi
