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
-include tb/tb.mk
-include model/model.mk
-include verif/verif.mk
-include flow/flat.mk

# Run the landing checks
test: check-lock check-bench check-mutants ci-flow ci-top
	@echo "landing checks: all passed"

check-lock:
	@echo "== lock"
	signoff lock

# Run the benches of both levels
check-bench:
	@for level in $(LEVELS); do \
	  echo "== design and bench: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

check-mutants:
	@for level in $(LEVELS); do \
	  echo "== coverage and mutants: $$level"; \
	  signoff run signoff/$$level.toml --only coverage,mutants -j $(MUTANT_THREADS) --out build/signoff/$$level.mutants || exit 1; \
	done

# Synthesise the top and hold it to its constraints
ci-top:
	$(MAKE) top-synth
	$(MAKE) top-early-synth

# Rebuild every level and run the sign-off command and the own checks
signoff:
	$(MAKE) slice-final slice-views
	$(MAKE) slice-signoff
	$(MAKE) slice-measure
	$(MAKE) top-flow
	$(MAKE) top-signoff
	$(MAKE) -j2 flat-timing flat-clock
	$(MAKE) verif-all VERIF_SLICE_STAGE=final VERIF_TOP_STAGE=final

clean:
	rm -rf build/*
