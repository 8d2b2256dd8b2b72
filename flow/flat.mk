# Flat timing across the hierarchy

FLAT_WORK := $(abspath build/flat)
FLAT_THREADS ?= 1
FLAT_MODES := func shift capture bist
FLAT_CORNERS := slow fast

# Inputs
# Sign-off reads the final top with its parasitics. FLAT_DEVELOPMENT=1
# reads the placed top without them instead, and every figure it prints
# says that it is no sign-off figure. FLAT_TOP_SPEF may name one file for
# each corner with CORNER in its place.
FLAT_SLICE_DIR ?= $(SLICE_RESULTS)
FLAT_SLICE_FINAL ?= $(FLAT_SLICE_DIR)/6_final.odb
FLAT_TOP_DIR ?= $(TOP_RESULTS)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/6_final.spef
FLAT_DEVELOPMENT_ODB ?= $(FLAT_TOP_DIR)/3_place.odb
FLAT_SRAM_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
FLAT_DEVELOPMENT ?=
export FLAT_DEVELOPMENT

# The flows may rewrite their results at any time, so every session reads
# a copy
FLAT_RUN := $(FLAT_WORK)/$(if $(FLAT_DEVELOPMENT),development,signoff)
FLAT_IN := $(FLAT_RUN)/inputs
FLAT_SLICE_FILES := ce_slice.v ce_slice_slow.spef ce_slice_fast.spef

.PHONY: flat-inputs flat-timing flat-clock flat-timing-case flat-clock-case flat-scan-case

# Copy the slice and top files, refusing views older than the final slice
# A frozen copy of a slice, whose files were copied in any order, is read
# with FLAT_SLICE_FINAL set empty.
flat-inputs:
	$(SLICE_ORFS) vars
	rm -rf $(FLAT_IN)
	mkdir -p $(FLAT_IN)
	@for file in $(FLAT_SLICE_FILES); do \
	  if [ ! -s $(FLAT_SLICE_DIR)/$$file ]; then echo "flat: missing $(FLAT_SLICE_DIR)/$$file"; exit 1; fi; \
	  if [ -n "$(FLAT_SLICE_FINAL)" ] && [ $(FLAT_SLICE_DIR)/$$file -ot $(FLAT_SLICE_FINAL) ]; then \
	    echo "flat: $(FLAT_SLICE_DIR)/$$file is older than $(FLAT_SLICE_FINAL), so run make slice-views"; exit 1; fi; \
	  cp $(FLAT_SLICE_DIR)/$$file $(FLAT_IN)/$$file; \
	done
	cp $(SLICE_VARS).tcl $(FLAT_IN)/vars.tcl
	@echo "flat: slice netlist and parasitics from $(FLAT_SLICE_DIR)"
ifeq ($(FLAT_DEVELOPMENT),)
	@for file in $(FLAT_TOP_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(FLAT_TOP_SPEF))); do \
	  if [ ! -s $$file ]; then echo "flat: missing $$file, which sign-off needs"; exit 1; fi; \
	done
	cp $(FLAT_TOP_NETLIST) $(FLAT_IN)/naturalist_ce.v
	$(foreach corner,$(FLAT_CORNERS),cp $(subst CORNER,$(corner),$(FLAT_TOP_SPEF)) $(FLAT_IN)/naturalist_ce_$(corner).spef;)
	@echo "flat: top netlist $(FLAT_TOP_NETLIST) and parasitics $(FLAT_TOP_SPEF)"
else
	@if [ ! -s $(FLAT_DEVELOPMENT_ODB) ]; then echo "flat: missing $(FLAT_DEVELOPMENT_ODB)"; exit 1; fi
	cp $(FLAT_DEVELOPMENT_ODB) $(FLAT_IN)/naturalist_ce.odb
	printf '%s\n' 'read_db $(FLAT_IN)/naturalist_ce.odb' 'source $$::env(FLOW_HOME)/scripts/util.tcl' \
	  'write_verilog -remove_cells [find_physical_only_masters] $(FLAT_IN)/naturalist_ce.v' > $(FLAT_IN)/netlist.tcl
	REPORTS_DIR=$(FLAT_IN) openroad -exit -no_init -threads 1 $(FLAT_IN)/netlist.tcl > $(FLAT_IN)/netlist.log 2>&1 \
	  || { tail -20 $(FLAT_IN)/netlist.log; exit 1; }
	@echo "flat: top netlist from $(FLAT_DEVELOPMENT_ODB), without parasitics (development, not a sign-off figure)"
endif

# Run one session of scripts/flat_timing.tcl
# Arguments: check, mode, corner, log. A failed session leaves its exit
# status beside the log, and the summary below judges it.
define flat_session
	@mkdir -p $(dir $(4))
	@echo "== flat $(1): $(2) at $(3)"
	FLAT_CHECK=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(basename $(4)) FLAT_VARS=$(FLAT_IN)/vars.tcl \
	  FLAT_TOP_NETLIST=$(FLAT_IN)/naturalist_ce.v \
	  FLAT_TOP_SPEF=$(if $(FLAT_DEVELOPMENT),,$(FLAT_IN)/naturalist_ce_$(3).spef) \
	  FLAT_SLICE_NETLIST=$(FLAT_IN)/ce_slice.v FLAT_SLICE_SPEF=$(FLAT_IN)/ce_slice_$(3).spef FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(4) 2>&1; echo $$? > $(4).status
	@grep -E '^flat_timing: (RESULT|FAIL|PASS)|^Error' $(4) || true
endef

# Judge sessions by their exit status and RESULT lines
# Arguments: logs, pattern of a RESULT line, lines each log must have
define flat_judge
	@status=0; \
	for log in $(1); do \
	  if [ ! -f $$log.status ] || [ "$$(cat $$log.status)" != 0 ]; then \
	    echo "flat: FAIL $$log: $$(grep -E '^Error|FAIL' $$log | head -1)"; status=1; fi; \
	  results=$$(grep '^flat_timing: RESULT' $$log); \
	  if [ $$(printf '%s\n' "$$results" | grep -c .) -ne $(3) ]; then \
	    echo "flat: FAIL $$log has $$(printf '%s\n' "$$results" | grep -c .) RESULT lines, not $(3)"; status=1; fi; \
	  if printf '%s\n' "$$results" | grep . | grep -v -E '$(2)'; then \
	    echo "flat: FAIL unparsed RESULT line in $$log"; status=1; fi; \
	  printf '%s\n' "$$results" | grep . | sed 's/^flat_timing: RESULT /flat: /'; \
	done; \
	exit $$status
endef

# Setup at SS and hold at FF in every mode
FLAT_SLACK_LOGS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/slack/$(mode)_$(corner).log))
$(FLAT_SLACK_LOGS): $(FLAT_RUN)/slack/%.log: flat-inputs
	$(call flat_session,slack,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)

FLAT_SLACK_RESULT := ^flat_timing: RESULT (func|shift|capture|bist) (slow setup|fast hold) wns -?[0-9.]+ tns -?[0-9.]+ violations [0-9]+ \((sign-off|development, not a sign-off figure)\)$$
flat-timing: $(FLAT_SLACK_LOGS)
	$(call flat_judge,$(FLAT_SLACK_LOGS),$(FLAT_SLACK_RESULT),1)
	@echo "flat timing: PASS"

# Clock insertion and skew at SS and FF, in function mode
FLAT_CLOCK_LOGS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/clock/func_$(corner).log)
$(FLAT_CLOCK_LOGS): $(FLAT_RUN)/clock/%.log: flat-inputs
	$(call flat_session,clock,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)

FLAT_CLOCK_RESULT := ^flat_timing: RESULT clock (slow|fast) .* [-+]?[0-9.]+ ps .*\((sign-off|development, not a sign-off figure)\)$$
flat-clock: $(FLAT_CLOCK_LOGS)
	$(call flat_judge,$(FLAT_CLOCK_LOGS),$(FLAT_CLOCK_RESULT),6)
	@echo "flat clock: PASS"

# Show each check failing on a spoiled copy of its inputs
flat-timing-case: flat-inputs
	bash tests/cases/flat_timing/run.sh timing $(FLAT_IN) $(FLAT_WORK)/cases
flat-clock-case: flat-inputs
	bash tests/cases/flat_timing/run.sh clock $(FLAT_IN) $(FLAT_WORK)/cases
flat-scan-case:
	bash tests/cases/scan_si_proof/run.sh $(FLAT_WORK)/cases/scan_si_proof
