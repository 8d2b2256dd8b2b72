# Slice flow targets

SLICE_WORK := $(abspath build/ce_slice)
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/ce_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/ce_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/ce_slice/base
SLICE_THREADS ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, and yosys would map every flip-flop to it.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The stock flow's make runs with -j1 whatever the caller's -j: its goals
# are stages that must run in the order given, and its floorplan target
# needs a file that only an earlier stage writes.
SLICE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/ce_slice/config.mk) \
	WORK_HOME=$(SLICE_WORK) NUM_CORES=$(SLICE_THREADS) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-early slice-timing slice-picture ci-flow check-floorplan-case

# Synthesise the slice
slice-synth:
	$(SLICE_ORFS) synth

# Plan the outline, macros and pins from the netlist, then run the floorplan
slice-floorplan: slice-synth
	openroad -python -exit scripts/slice_floorplan.py --odb $(SLICE_RESULTS)/1_synth.odb --out $(SLICE_WORK)/floorplan
	$(SLICE_ORFS) clean_floorplan
	$(SLICE_ORFS) do-2_1_floorplan
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/macro_place.tcl) RUN_LOG_NAME_STEM=2_2_floorplan_macro
	test -f $(SLICE_RESULTS)/2_2_floorplan_macro.odb
	$(SLICE_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Place, with the scan chains stitched after the first placement
slice-place: slice-floorplan
	$(SLICE_ORFS) clean_place
	$(SLICE_ORFS) place
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_WORK)/placed.odb
	cp $(SLICE_RESULTS)/3_place.sdc $(SLICE_WORK)/placed.sdc

# Place a slice that has no placement yet
# The later stages start from this file. It has no prerequisites, so that a
# resumed or repeated run keeps the placement that its later stages used.
$(SLICE_RESULTS)/3_place.odb:
	$(MAKE) slice-place

# Stop on an unconstrained endpoint, an unmatched constraint, an illegal
# macro or an unconnected supply in every mode, then hold the layout to the
# floorplan and scan targets
SLICE_MODES := func shift capture bist flow
SLICE_VARS = $(SLICE_WORK)/objects/asap7/ce_slice/base/vars
slice-check:
	$(SLICE_ORFS) vars
	set -o pipefail; for mode in $(SLICE_MODES); do \
	  echo "== placed gate: $$mode"; \
	  CHECK_VARS=$(SLICE_VARS).tcl CHECK_ODB=$(SLICE_WORK)/placed.odb CHECK_SDC=constraints/ce_slice_$$mode.sdc \
	    openroad -exit -no_init -threads $(SLICE_THREADS) flow/common/check_placed.tcl > $(SLICE_WORK)/check_$$mode.log 2>&1 || { tail -20 $(SLICE_WORK)/check_$$mode.log; exit 1; }; \
	  if sed -n '/constraints begin/,/constraints end/p' $(SLICE_WORK)/check_$$mode.log | grep -E 'WARNING STA|ERROR'; then exit 1; fi; \
	  grep '^check_placed:' $(SLICE_WORK)/check_$$mode.log; \
	done
	openroad -python -exit scripts/check_floorplan.py --odb $(SLICE_WORK)/placed.odb --start-odb $(SLICE_RESULTS)/2_floorplan.odb \
	  --vars $(SLICE_VARS).sh --chains $(SLICE_WORK)/scan/chains.txt --targets flow/ce_slice/targets.json

# Show the floorplan check failing on a layout with a macro turned the wrong way
check-floorplan-case:
	bash tests/cases/floorplan_bad_macro/run.sh $(SLICE_WORK)/placed.odb

# Hold the placed slice to its constraints and tap rule
slice-early:
	signoff run signoff/ce_slice.toml --early $(SLICE_WORK)/placed.odb --out build/signoff/ce_slice.early

# Report placed timing in every sign-off mode at both corners
slice-timing:
	$(SLICE_ORFS) vars
	mkdir -p $(SLICE_WORK)/timing
	for mode in func shift capture bist; do \
	  TIMING_VARS=$(SLICE_VARS).tcl TIMING_ODB=$(SLICE_WORK)/placed.odb TIMING_SDC=constraints/ce_slice_$$mode.sdc \
	  TIMING_OUT=$(SLICE_WORK)/timing/$$mode openroad -exit -no_init -threads $(SLICE_THREADS) scripts/timing_report.tcl \
	    > $(SLICE_WORK)/timing/$$mode.log 2>&1 || { tail -20 $(SLICE_WORK)/timing/$$mode.log; exit 1; }; \
	  echo "== $$mode"; grep '^timing_report:' $(SLICE_WORK)/timing/$$mode.log; \
	done

# Draw the placed and the final slice
slice-picture:
	bash scripts/slice_picture.sh $(SLICE_WORK)/placed.odb $(SLICE_WORK)/placed.png
	if [ -f $(SLICE_RESULTS)/6_final.odb ]; then bash scripts/slice_picture.sh $(SLICE_RESULTS)/6_final.odb $(SLICE_WORK)/final.png; fi

# Run the slice from a clean start through placement and its checks, with
# the early check beside slice-check. The floorplan case reads the vars file
# that slice-check writes, so it comes last.
ci-flow:
	rm -rf $(SLICE_WORK)
	$(MAKE) slice-place
	$(MAKE) -j2 --output-sync=target slice-check slice-early
	$(MAKE) check-floorplan-case

# Clock tree, from the placed database
SLICE_CTS_INPUTS := flow/ce_slice/config.mk flow/ce_slice/stage_setup.tcl flow/ce_slice/pre_cts.tcl flow/ce_slice/post_cts.tcl constraints/ce_slice/ce_slice.sdc
STAMP_INPUTS_slice_cts = $(SLICE_CTS_INPUTS)
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(STAMPS)/slice_cts.sum
	$(SLICE_ORFS) clean_cts
	$(SLICE_ORFS) do-cts

.PHONY: slice-cts
slice-cts: $(SLICE_RESULTS)/4_cts.odb

# Global route, with timing repair on its parasitics
SLICE_ROUTE_INPUTS := flow/ce_slice/config.mk flow/ce_slice/stage_setup.tcl constraints/ce_slice/ce_slice.sdc
STAMP_INPUTS_slice_route = $(SLICE_ROUTE_INPUTS)
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(STAMPS)/slice_route.sum
	$(SLICE_ORFS) do-5_1_grt

.PHONY: slice-grt
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb

# Detailed route, antenna repair and fill cells
$(SLICE_WORK)/routed.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SLICE_RESULTS)/5_route.odb $@
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_WORK)/routed.sdc

.PHONY: slice-route
slice-route: $(SLICE_WORK)/routed.odb

# Repair what routing left, on the routed database
STAMP_INPUTS_slice_eco = flow/common/eco.tcl flow/ce_slice/eco_pre.tcl scripts/eco_run.sh $(SLICE_ROUTE_INPUTS)
$(SLICE_WORK)/eco.odb: $(SLICE_WORK)/routed.odb $(STAMPS)/slice_eco.sum
	$(SLICE_ORFS) vars
	rm -f $(SLICE_WORK)/routed.spef
	ECO_STEP=extract ECO_VARS=$(SLICE_VARS).tcl ECO_IN=$(SLICE_WORK)/routed.odb ECO_SPEF=$(SLICE_WORK)/routed.spef \
	  openroad -exit -no_init -threads $(SLICE_THREADS) flow/common/eco.tcl 2>&1 | tee $(SLICE_WORK)/eco_extract.log
	test -f $(SLICE_WORK)/routed.spef
	ECO_VARS=$(SLICE_VARS).tcl ECO_IN=$(SLICE_WORK)/routed.odb ECO_SPEF=$(SLICE_WORK)/routed.spef ECO_OUT=$@ \
	  ECO_PRE_TCL=flow/ce_slice/eco_pre.tcl \
	  scripts/eco_run.sh $(SLICE_WORK)/eco.log $(SLICE_THREADS)
	test -f $@
	cp $@ $(SLICE_RESULTS)/5_route.odb
	cp $(SLICE_WORK)/routed.sdc $(SLICE_RESULTS)/5_route.sdc

.PHONY: slice-eco
slice-eco: $(SLICE_WORK)/eco.odb

# Swap the cells of paths that still miss setup to SLVT, which keeps the
# routed wires, on the ECO's extracted parasitics
STAMP_INPUTS_slice_vt = flow/common/eco_vt.tcl flow/common/eco.tcl $(SLICE_ROUTE_INPUTS)
$(SLICE_WORK)/eco_vt.odb: $(SLICE_WORK)/eco.odb $(STAMPS)/slice_vt.sum
	$(SLICE_ORFS) vars
	rm -f $(SLICE_WORK)/eco.spef
	ECO_STEP=extract ECO_VARS=$(SLICE_VARS).tcl ECO_IN=$(SLICE_WORK)/eco.odb ECO_SPEF=$(SLICE_WORK)/eco.spef \
	  openroad -exit -no_init -threads $(SLICE_THREADS) flow/common/eco.tcl > $(SLICE_WORK)/eco_vt_extract.log 2>&1
	test -f $(SLICE_WORK)/eco.spef
	ECO_VARS=$(SLICE_VARS).tcl ECO_IN=$(SLICE_WORK)/eco.odb ECO_SPEF=$(SLICE_WORK)/eco.spef ECO_OUT=$@ \
	  openroad -exit -no_init -threads $(SLICE_THREADS) flow/common/eco_vt.tcl 2>&1 | tee $(SLICE_WORK)/eco_vt.log | grep '^eco_vt:'
	test -f $@
	cp $@ $(SLICE_RESULTS)/5_route.odb

.PHONY: slice-eco-vt
slice-eco-vt: $(SLICE_WORK)/eco_vt.odb

# Metal fill, the final database and its GDS
$(SLICE_RESULTS)/6_final.gds: $(SLICE_WORK)/eco_vt.odb
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SLICE_ORFS) do-gds

.PHONY: slice-final
slice-final: $(SLICE_RESULTS)/6_final.gds

# Write the views for the top, each Liberty in a session of its own
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
SLICE_VIEW_FILES := $(SLICE_RESULTS)/ce_slice.lef $(foreach corner,slow typical fast,$(SLICE_RESULTS)/ce_slice_$(corner).lib)
STAMP_INPUTS_slice_views = scripts/slice_views.tcl constraints/ce_slice_views.sdc constraints/ce_slice/ce_slice.sdc
$(SLICE_RESULTS)/ce_slice.lef: $(SLICE_RESULTS)/6_final.gds $(STAMPS)/slice_views.sum
	$(SLICE_ORFS) vars
	for corner in slow typical fast; do \
	  VIEWS_VARS=$(SLICE_VARS).tcl VIEWS_ODB=$(SLICE_RESULTS)/6_final.odb VIEWS_CORNER=$$corner VIEWS_OUT=$(SLICE_RESULTS) \
	    openroad -exit -no_init -threads $(SLICE_THREADS) scripts/slice_views.tcl > $(SLICE_WORK)/views_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_WORK)/views_$$corner.log; exit 1; }; \
	  grep '^slice_views:' $(SLICE_WORK)/views_$$corner.log; \
	done

.PHONY: slice-views
slice-views: $(SLICE_RESULTS)/ce_slice.lef

# Write early views from the slice's clock tree database, with wires
# estimated from placement, so that the top can be placed and its tree built
# while the slice routes. The top's routed and final stages and its sign-off
# take the final views.
SLICE_EARLY_VIEWS := $(SLICE_WORK)/early_views
$(SLICE_EARLY_VIEWS)/ce_slice.lef: $(SLICE_RESULTS)/4_cts.odb $(STAMPS)/slice_views.sum
	$(SLICE_ORFS) vars
	mkdir -p $(SLICE_EARLY_VIEWS)
	for corner in slow typical fast; do \
	  VIEWS_VARS=$(SLICE_VARS).tcl VIEWS_ODB=$(SLICE_RESULTS)/4_cts.odb VIEWS_CORNER=$$corner VIEWS_OUT=$(SLICE_EARLY_VIEWS) VIEWS_WIRES=placement \
	    openroad -exit -no_init -threads $(SLICE_THREADS) scripts/slice_views.tcl > $(SLICE_WORK)/early_views_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_WORK)/early_views_$$corner.log; exit 1; }; \
	  grep '^slice_views:' $(SLICE_WORK)/early_views_$$corner.log; \
	done

.PHONY: slice-early-views
slice-early-views: $(SLICE_EARLY_VIEWS)/ce_slice.lef

# Measure the targets that sign-off does not: clock insertion and skew,
# SLVT share, hold-buffer share, utilization and bank channels
SLICE_MEASURE_ODB ?= $(SLICE_RESULTS)/6_final.odb
SLICE_MEASURE_SPEF ?= $(SLICE_RESULTS)/ce_slice_CORNER.spef
.PHONY: slice-measure slice-measure-case
slice-measure:
	$(SLICE_ORFS) vars
	mkdir -p $(SLICE_WORK)/measure
	status=0; \
	MEASURE_VARS=$(SLICE_VARS).tcl MEASURE_ODB=$(SLICE_MEASURE_ODB) MEASURE_SDC=constraints/ce_slice_func.sdc MEASURE_SPEF=$(SLICE_MEASURE_SPEF) \
	  openroad -exit -no_init -threads $(SLICE_THREADS) scripts/clock_skew.tcl > $(SLICE_WORK)/measure/clock.log 2>&1 || status=1; \
	grep '^clock_skew:' $(SLICE_WORK)/measure/clock.log || status=1; \
	for measure in vt hold area; do \
	  openroad -python -exit scripts/slice_cells.py --measure $$measure --odb $(SLICE_MEASURE_ODB) > $(SLICE_WORK)/measure/$$measure.log 2>&1 || status=1; \
	  grep '^slice_cells:' $(SLICE_WORK)/measure/$$measure.log || status=1; \
	done; \
	exit $$status

# Show each measurement failing on a spoiled copy of the layout
slice-measure-case:
	$(SLICE_ORFS) vars
	bash tests/cases/slice_measure/run.sh $(SLICE_MEASURE_ODB) $(SLICE_VARS).tcl

# Run every sign-off check on the final slice
.PHONY: slice-signoff
slice-signoff:
	signoff run signoff/ce_slice.toml -j $(SLICE_THREADS) --out build/signoff/ce_slice
