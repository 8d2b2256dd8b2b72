# Naturalist-CE build

SHELL := /bin/bash
export TMPDIR := /tmp

LEVELS := ce_slice naturalist_ce
MUTANT_THREADS ?= $(shell nproc)

.PHONY: all test check-lock check-bench check-mutants ci-top signoff model clean

all: test

# Content stamps of the flow stages' source inputs (scripts/stamp.sh): a
# stage depends on its stamp, not on the files' dates
STAMPS := build/stamps
.PHONY: FORCE
FORCE:
$(STAMPS)/%.sum: FORCE
	@scripts/stamp.sh $@ $(STAMP_INPUTS_$*)

-include flow/flow.mk
-include flow/top.mk
-include flow/top_fix.mk
-include tb/tb.mk
-include model/model.mk
-include verif/verif.mk
-include flow/flat.mk
-include flow/handoff.mk

# Run the landing checks
# The slice's flow and the top's synthesis run beside the function checks.
# Coverage and mutants start only once both benches have passed, so that the
# bench runs, whose processor time the bench check holds to 40 s, do not
# share the machine with the mutant runs. The top's mutants take longest and
# get the most threads.
test:
	@$(MAKE) --no-print-directory -j 2 ci-levels ci-function
	@echo "landing checks: all passed"

.PHONY: ci-levels ci-function
ci-function: check-lock
	@$(MAKE) --no-print-directory -j 2 check-bench BENCH_THREADS=2
	@$(MAKE) --no-print-directory -j 2 check-mutants MUTANT_THREADS_ce_slice=2 MUTANT_THREADS_naturalist_ce=6

# Run the slice's flow, then the top's synthesis, which reads the slice's
# floorplan plan. Both run with -j1, because the flow's make takes its
# stages as goals that must run in order.
ci-levels:
	@set -o pipefail; $(MAKE) --no-print-directory -j1 ci-flow 2>&1 | sed -u 's/^/ci-flow: /'
	@set -o pipefail; $(MAKE) --no-print-directory -j1 ci-top 2>&1 | sed -u 's/^/ci-top: /'

check-lock:
	@echo "== lock"
	signoff lock

# Run the benches of both levels, each line marked with its level
BENCH_THREADS ?= $(shell nproc)
CHECK_BENCH := $(addprefix check-bench-,$(LEVELS))
.PHONY: $(CHECK_BENCH)
check-bench: $(CHECK_BENCH)
$(CHECK_BENCH): check-bench-%:
	@echo "== design and bench: $*"
	@set -o pipefail; signoff run signoff/$*.toml --only lock,design,bench -j $(BENCH_THREADS) --out build/signoff/$*.bench 2>&1 \
	  | sed -u 's/^/$*.bench: /'

# Run coverage and mutants of both levels, each line marked with its level
CHECK_MUTANTS := $(addprefix check-mutants-,$(LEVELS))
.PHONY: $(CHECK_MUTANTS)
check-mutants: $(CHECK_MUTANTS)
$(CHECK_MUTANTS): check-mutants-%:
	@echo "== coverage and mutants: $*"
	@set -o pipefail; signoff run signoff/$*.toml --only coverage,mutants -j $(or $(MUTANT_THREADS_$*),$(MUTANT_THREADS)) \
	  --out build/signoff/$*.mutants 2>&1 | sed -u 's/^/$*.mutants: /'

# Synthesise the top and hold it to its constraints
ci-top:
	$(MAKE) top-synth
	$(MAKE) top-early-synth

# Rebuild every level and run the sign-off command and the own checks
# The slice's checks run beside the top's flow, and the flat checks and
# the final-netlist simulations beside the top's sign-off. Every step runs
# even after a failure, and the target fails at the end, listing the steps
# that failed.
# A run takes longer than a working session on this machine. One that was
# stopped goes on with SIGNOFF_RESUME=1, which keeps the step list and the
# top's results, so that every stage whose inputs are unchanged stands.
SIGNOFF_LOG ?= build/signoff/steps.txt
SIGNOFF_RESUME ?=
signoff_step = start=$$(date +%s); if $(2); then result=PASS; else result=FAIL; failed="$$failed $(1)"; fi; \
	echo "$(1) $$result $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_LOG)
.PHONY: signoff signoff-slice-checks signoff-flat
signoff:
	@mkdir -p $(dir $(SIGNOFF_LOG)); failed=""; \
	if [ -z "$(SIGNOFF_RESUME)" ]; then rm -f $(SIGNOFF_LOG); fi; \
	echo "start $$(git rev-parse --short HEAD) $$(date -u +%FT%TZ)$(if $(SIGNOFF_RESUME), resumed)" | tee -a $(SIGNOFF_LOG); \
	$(call signoff_step,slice-flow,$(MAKE) slice-final slice-views); \
	$(call signoff_step,slice-checks-and-top-flow,$(MAKE) -k -j2 signoff-slice-checks top-flow $(if $(SIGNOFF_RESUME),TOP_FLOW_CLEAN=)); \
	$(call signoff_step,top-signoff-flat-verif,$(MAKE) -k -j3 top-signoff signoff-flat verif-all VERIF_SLICE_STAGE=final VERIF_TOP_STAGE=final); \
	$(call signoff_step,top-measure,$(MAKE) top-measure); \
	$(call signoff_step,ir-power,python3 scripts/ir_power_check.py --slice build/signoff/ce_slice --top build/signoff/naturalist_ce); \
	$(call signoff_step,ir-power-case,bash tests/cases/ir_power/run.sh build/cases/ir_power); \
	$(call signoff_step,handoff,$(MAKE) handoff); \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Measure the slice even when its sign-off fails, so that both verdicts stand
signoff-slice-checks:
	status=0; $(MAKE) slice-signoff || status=1; $(MAKE) slice-measure || status=1; exit $$status

signoff-flat:
	$(MAKE) -j2 flat-timing flat-clock

clean:
	rm -rf build/*
