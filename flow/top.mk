# Top level flow targets

TOP_WORK ?= $(abspath build/naturalist_ce)
TOP_RESULTS := $(TOP_WORK)/results/asap7/naturalist_ce/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/naturalist_ce/base
TOP_FLOORPLAN := $(TOP_WORK)/floorplan
TOP_PLACEHOLDER := $(TOP_WORK)/placeholder
TOP_THREADS ?= 4

# Threads of each stage, as in the runs on record, since a stage repeats
# exactly only at the same count
TOP_PLACE_THREADS ?= 6
TOP_TREE_THREADS ?= 8
TOP_ROUTE_THREADS ?= 10
TOP_SIGNOFF_THREADS ?= 10

# Slice abstract
# Take the slice's own views once its flow has written them. Until then a
# placeholder stands in, with the slice's outline and pins from its
# floorplan plan where that exists, else from the planned outline, and every
# figure that rests on it is an estimate.
SLICE_VIEWS ?= $(abspath build/ce_slice/results/asap7/ce_slice/base)
ifneq ($(wildcard $(SLICE_VIEWS)/ce_slice.lef),)
SLICE_LEF ?= $(SLICE_VIEWS)/ce_slice.lef
SLICE_GDS ?= $(SLICE_VIEWS)/6_final.gds
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/ce_slice_slow.lib
SLICE_LIB_TYPICAL ?= $(SLICE_VIEWS)/ce_slice_typical.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/ce_slice_fast.lib
else
SLICE_LEF ?= $(TOP_PLACEHOLDER)/ce_slice_placeholder.lef
SLICE_LIB_SLOW ?= $(TOP_PLACEHOLDER)/ce_slice_placeholder_slow.lib
SLICE_LIB_TYPICAL ?= $(TOP_PLACEHOLDER)/ce_slice_placeholder_typical.lib
SLICE_LIB_FAST ?= $(TOP_PLACEHOLDER)/ce_slice_placeholder_fast.lib
endif

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin. SDFH stays usable so that repair can size
# the scan flip-flops.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
# The stock flow's make runs with -j1 whatever the caller's -j (make
# signoff runs the top's flow under -j2): its goals are stages that must
# run in the order given, and under -j2 its floorplan target failed in a
# clean build on 2_1_floorplan.sdc, which only the floorplan stage writes.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/naturalist_ce/config.mk) \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	SLICE_LEF=$(SLICE_LEF) SLICE_GDS=$(SLICE_GDS) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST)

TOP_VARS := $(TOP_WORK)/objects/asap7/naturalist_ce/base/vars.tcl

# Give sign-off the same slice views as the flow
TOP_SIGNOFF_VIEWS = -D slice_lef=$(SLICE_LEF) -D slice_gds=$(SLICE_GDS) -D slice_lib_slow=$(SLICE_LIB_SLOW) \
	-D slice_lib_typical=$(SLICE_LIB_TYPICAL) -D slice_lib_fast=$(SLICE_LIB_FAST)

.PHONY: top-views top-synth top-floorplan top-place top-check top-timing top-early top-early-synth top-picture top-flow

# Write the placeholder slice views where the slice has none yet
top-views:
	@if [ "$(SLICE_LEF)" = "$(TOP_PLACEHOLDER)/ce_slice_placeholder.lef" ]; then \
	  echo "top: no slice abstract in $(SLICE_VIEWS), using a placeholder"; \
	  python3 scripts/top_slice_placeholder.py --out $(TOP_PLACEHOLDER) --floorplan build/ce_slice/floorplan; \
	else \
	  echo "top: slice abstract $(SLICE_LEF)"; \
	fi

# Synthesise the top with the slices as black boxes
top-synth: top-views
	$(TOP_ORFS) synth

# Derive the outline from the slice abstract
STAMP_INPUTS_top_outline = scripts/top_floorplan.py
$(TOP_FLOORPLAN)/outline.mk: $(SLICE_LEF) $(STAMPS)/top_outline.sum
	openroad -python -exit scripts/top_floorplan.py outline \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --slice-lef $(SLICE_LEF) --out $@

# Place slices, pins and the power grid, and swap in the scan flip-flops
top-floorplan: top-synth $(TOP_FLOORPLAN)/outline.mk
	$(TOP_ORFS) floorplan

# Place, with the scan chains stitched after global placement
# The stock flow judges its stages by dates, so the floorplan and placement
# are cleared first when their own scripts' content has changed since the
# last placement.
STAMP_INPUTS_top_place = flow/naturalist_ce/config.mk flow/naturalist_ce/floorplan.tcl flow/naturalist_ce/post_floorplan.tcl \
	flow/naturalist_ce/post_macro_place.tcl flow/naturalist_ce/pdn.tcl flow/naturalist_ce/post_global_place.tcl \
	flow/naturalist_ce/port_buffers.tcl flow/naturalist_ce/post_detail_place.tcl scripts/top_scan_stitch.tcl \
	scripts/check_port_buffers.tcl scripts/top_floorplan.py constraints/naturalist_ce/naturalist_ce.sdc
top-place: top-synth $(TOP_FLOORPLAN)/outline.mk $(STAMPS)/top_place.sum
	if [ ! -f $(TOP_WORK)/placed.odb ] || [ $(STAMPS)/top_place.sum -nt $(TOP_WORK)/placed.odb ] \
	  || [ $(TOP_FLOORPLAN)/outline.mk -nt $(TOP_WORK)/placed.odb ]; then \
	  $(TOP_ORFS) clean_floorplan clean_place; \
	fi
	$(TOP_ORFS) NUM_CORES=$(TOP_PLACE_THREADS) floorplan
	$(TOP_ORFS) NUM_CORES=$(TOP_PLACE_THREADS) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_WORK)/placed.sdc

# Stop on an unconstrained endpoint, an unmatched constraint, an illegal
# macro or an unconnected supply in the placed top, in every mode
TOP_MODES := func shift capture bist flow
top-check:
	$(TOP_ORFS) vars
	set -o pipefail; for mode in $(TOP_MODES); do \
	  echo "== placed top: $$mode"; \
	  CHECK_VARS=$(TOP_VARS) CHECK_ODB=$(TOP_WORK)/placed.odb CHECK_SDC=constraints/naturalist_ce_$$mode.sdc \
	    openroad -exit -no_init -threads $(TOP_THREADS) flow/common/check_placed.tcl > $(TOP_WORK)/check_$$mode.log 2>&1 || { tail -20 $(TOP_WORK)/check_$$mode.log; exit 1; }; \
	  if sed -n '/constraints begin/,/constraints end/p' $(TOP_WORK)/check_$$mode.log | grep -E 'WARNING STA|ERROR'; then exit 1; fi; \
	  grep '^check_placed:' $(TOP_WORK)/check_$$mode.log; \
	done
	bash tests/cases/port_buffers/run.sh $(TOP_WORK)/placed.odb

# Report placed timing at both corners in function mode
top-timing:
	$(TOP_ORFS) vars
	TIMING_VARS=$(TOP_VARS) TIMING_ODB=$(TOP_WORK)/placed.odb TIMING_SDC=constraints/naturalist_ce_func.sdc \
	  TIMING_OUT=$(TOP_WORK)/timing openroad -exit -no_init scripts/timing_report.tcl 2>&1 | tee $(TOP_WORK)/timing.log

# Hold the placed top to its constraints
top-early:
	signoff run signoff/naturalist_ce.toml --early $(TOP_WORK)/placed.odb $(TOP_SIGNOFF_VIEWS)

# Hold the synthesised top to its constraints, for a checkout that has not placed it
top-early-synth:
	signoff run signoff/naturalist_ce.toml --early $(TOP_RESULTS)/1_2_yosys.v $(TOP_SIGNOFF_VIEWS)

# Route the clock trunk and H-tree of a top tree database alone and time
# the slice pins at SS and the trunk's slews at TT (scripts/tree_probe.tcl),
# to compare trees before a full route. Not a sign-off figure.
TREE_PROBE_ODB ?= $(TOP_RESULTS)/4_cts.odb
TREE_PROBE_OUT ?= $(TOP_WORK)/tree_probe
TREE_PROBE_THREADS ?= 3
.PHONY: top-tree-probe
top-tree-probe:
	$(TOP_ORFS) vars
	mkdir -p $(TREE_PROBE_OUT)
	PROBE_STEP=route PROBE_VARS=$(TOP_VARS) PROBE_ODB=$(TREE_PROBE_ODB) PROBE_OUT=$(TREE_PROBE_OUT) \
	  openroad -exit -no_init -threads $(TREE_PROBE_THREADS) scripts/tree_probe.tcl > $(TREE_PROBE_OUT)/route.log 2>&1 \
	  || { tail -20 $(TREE_PROBE_OUT)/route.log; exit 1; }
	PROBE_STEP=slow PROBE_VARS=$(TOP_VARS) PROBE_ODB=$(TREE_PROBE_ODB) PROBE_OUT=$(TREE_PROBE_OUT) PROBE_SLICE_LIB=$(SLICE_LIB_SLOW) \
	  openroad -exit -no_init -threads $(TREE_PROBE_THREADS) scripts/tree_probe.tcl > $(TREE_PROBE_OUT)/slow.log 2>&1 \
	  || { tail -20 $(TREE_PROBE_OUT)/slow.log; exit 1; }
	PROBE_STEP=typical PROBE_VARS=$(TOP_VARS) PROBE_ODB=$(TREE_PROBE_ODB) PROBE_OUT=$(TREE_PROBE_OUT) PROBE_SLICE_LIB=$(SLICE_LIB_TYPICAL) \
	  openroad -exit -no_init -threads $(TREE_PROBE_THREADS) scripts/tree_probe.tcl > $(TREE_PROBE_OUT)/typical.log 2>&1 \
	  || { tail -20 $(TREE_PROBE_OUT)/typical.log; exit 1; }
	grep -h '^tree_probe:' $(TREE_PROBE_OUT)/route.log $(TREE_PROBE_OUT)/slow.log $(TREE_PROBE_OUT)/typical.log

# Draw the placed top
top-picture:
	openroad -python -exit scripts/top_picture.py --odb $(TOP_WORK)/placed.odb --png $(TOP_WORK)/placed.png

# Run the top from a clean start to its GDS, with the placed checks
# TOP_FLOW_CLEAN set empty keeps the results of a stopped run.
TOP_FLOW_CLEAN ?= 1
top-flow:
	if [ -n "$(TOP_FLOW_CLEAN)" ]; then \
	  rm -rf $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_FLOORPLAN) $(TOP_WORK)/routed.odb; \
	fi
	$(MAKE) top-place
	$(MAKE) top-check
	$(MAKE) top-early
	$(MAKE) top-final

# Clock trees, from the placed database
TOP_CTS_INPUTS := flow/naturalist_ce/config.mk flow/naturalist_ce/pre_cts.tcl flow/naturalist_ce/post_cts.tcl flow/naturalist_ce/clock_groups.tcl flow/naturalist_ce/repair.tcl constraints/naturalist_ce/naturalist_ce.sdc
STAMP_INPUTS_top_cts = $(TOP_CTS_INPUTS)
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(STAMPS)/top_cts.sum
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) NUM_CORES=$(TOP_TREE_THREADS) do-cts

.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_RESULTS)/4_cts.odb

# Global route, with timing repair on its parasitics
TOP_ROUTE_INPUTS := flow/naturalist_ce/config.mk flow/naturalist_ce/pre_global_route.tcl constraints/naturalist_ce/naturalist_ce.sdc
STAMP_INPUTS_top_route = $(TOP_ROUTE_INPUTS)
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/top_route.sum
	$(TOP_ORFS) NUM_CORES=$(TOP_TREE_THREADS) do-5_1_grt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed route, antenna repair and fill cells
$(TOP_WORK)/routed.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

top-route: $(TOP_WORK)/routed.odb

# The top's ECO routes every net anew from its guide. Three ECOs of run
# naturalist_ce_route_5 that kept the untouched wires each stopped on
# DRT-1231 in the router's third pass, on a different pin each time.
TOP_ECO_REROUTE_ALL ?= 1

# Repair what routing left, on the routed database: the grid's stacked
# vias, the router's last markers, bare output ports, slew, setup and hold
STAMP_INPUTS_top_eco = flow/common/eco.tcl flow/naturalist_ce/eco_pre.tcl flow/naturalist_ce/eco_clock.tcl flow/naturalist_ce/clock_groups.tcl flow/naturalist_ce/eco_post.tcl flow/naturalist_ce/eco_gates.tcl scripts/eco_run.sh $(TOP_ROUTE_INPUTS)
$(TOP_WORK)/eco.odb: $(TOP_WORK)/routed.odb $(STAMPS)/top_eco.sum
	$(TOP_ORFS) vars
	rm -f $(TOP_WORK)/routed.spef $(TOP_WORK)/routed_gates.odb
	ECO_IN=$(TOP_WORK)/routed.odb ECO_OUT=$(TOP_WORK)/routed_gates.odb \
	  openroad -exit -no_init flow/naturalist_ce/eco_gates.tcl 2>&1 | tee $(TOP_WORK)/eco_gates.log | grep '^eco_gates:'
	test -f $(TOP_WORK)/routed_gates.odb
	ECO_STEP=extract ECO_VARS=$(TOP_VARS) ECO_IN=$(TOP_WORK)/routed_gates.odb ECO_SPEF=$(TOP_WORK)/routed.spef \
	  openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/common/eco.tcl 2>&1 | tee $(TOP_WORK)/eco_extract.log
	test -f $(TOP_WORK)/routed.spef
	ECO_VARS=$(TOP_VARS) ECO_IN=$(TOP_WORK)/routed_gates.odb ECO_SPEF=$(TOP_WORK)/routed.spef ECO_OUT=$@ \
	  ECO_PRE_TCL=flow/naturalist_ce/eco_pre.tcl ECO_POST_TCL=flow/naturalist_ce/eco_post.tcl ECO_REROUTE_ALL=$(TOP_ECO_REROUTE_ALL) \
	  scripts/eco_run.sh $(TOP_WORK)/eco.log $(TOP_ROUTE_THREADS)
	test -f $@
	cp $@ $(TOP_RESULTS)/5_route.odb
	bash tests/cases/eco_clock/run.sh $(TOP_WORK)/routed.odb $(TOP_VARS)

.PHONY: top-eco
top-eco: $(TOP_WORK)/eco.odb

# Put a repeater halfway along each long net whose routed slew the ECO,
# which judged its repair on estimated wires, left over or near the limit,
# and route every net anew from its guide (run naturalist_ce_split_2). The
# margin covers the other nets, whose wires the new route moves too: at
# 10% (288 ps), wire3297/A of run release_2 read 264 ps before the new
# route and 407 ps after it, its wire's capacitance up from 29.1 to 40.0 fF
# beside its new neighbours at about the same resistance. At 20% (256 ps)
# the stage splits 360 pins instead of 47 on that layout. This file is a
# stamp input, since it holds the margin.
TOP_SPLIT_MARGIN ?= 0.2
STAMP_INPUTS_top_split = flow/common/eco_split.tcl flow/common/eco.tcl flow/top.mk $(TOP_ROUTE_INPUTS)
$(TOP_WORK)/eco_split.odb: $(TOP_WORK)/eco.odb $(STAMPS)/top_split.sum
	$(TOP_ORFS) vars
	rm -f $(TOP_WORK)/eco.spef $@
	ECO_STEP=extract ECO_VARS=$(TOP_VARS) ECO_IN=$(TOP_WORK)/eco.odb ECO_SPEF=$(TOP_WORK)/eco.spef \
	  openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/common/eco.tcl > $(TOP_WORK)/eco_split_extract.log 2>&1
	test -f $(TOP_WORK)/eco.spef
	ECO_VARS=$(TOP_VARS) ECO_IN=$(TOP_WORK)/eco.odb ECO_SPEF=$(TOP_WORK)/eco.spef ECO_OUT=$@ \
	  ECO_SPLIT_MARGIN=$(TOP_SPLIT_MARGIN) ECO_REROUTE_ALL=1 \
	  openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/common/eco_split.tcl > $(TOP_WORK)/eco_split.log 2>&1
	grep '^eco_split:' $(TOP_WORK)/eco_split.log
	test -f $@

.PHONY: top-eco-split
top-eco-split: $(TOP_WORK)/eco_split.odb

# Swap the cells of paths that still miss setup to SLVT, which keeps the
# routed wires, on the extracted parasitics of the split stage, and then
# the launching cells of paths under the hold target to a slower flavour
# (flow/common/eco_hold.tcl), on the same wires
STAMP_INPUTS_top_vt = flow/common/eco_vt.tcl flow/common/eco_hold.tcl flow/common/eco.tcl $(TOP_ROUTE_INPUTS)
$(TOP_WORK)/eco_vt.odb: $(TOP_WORK)/eco_split.odb $(STAMPS)/top_vt.sum
	$(TOP_ORFS) vars
	rm -f $(TOP_WORK)/eco_split.spef
	ECO_STEP=extract ECO_VARS=$(TOP_VARS) ECO_IN=$(TOP_WORK)/eco_split.odb ECO_SPEF=$(TOP_WORK)/eco_split.spef \
	  openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/common/eco.tcl > $(TOP_WORK)/eco_vt_extract.log 2>&1
	test -f $(TOP_WORK)/eco_split.spef
	rm -f $(TOP_WORK)/eco_vt_setup.odb
	ECO_VARS=$(TOP_VARS) ECO_IN=$(TOP_WORK)/eco_split.odb ECO_SPEF=$(TOP_WORK)/eco_split.spef ECO_OUT=$(TOP_WORK)/eco_vt_setup.odb \
	  openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/common/eco_vt.tcl 2>&1 | tee $(TOP_WORK)/eco_vt.log | grep '^eco_vt:'
	test -f $(TOP_WORK)/eco_vt_setup.odb
	rm -f $@
	ECO_VARS=$(TOP_VARS) ECO_IN=$(TOP_WORK)/eco_vt_setup.odb ECO_SPEF=$(TOP_WORK)/eco_split.spef ECO_OUT=$@ \
	  openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/common/eco_hold.tcl 2>&1 | tee $(TOP_WORK)/eco_hold.log | grep '^eco_hold:'
	test -f $@
	cp $@ $(TOP_RESULTS)/5_route.odb

.PHONY: top-eco-vt
top-eco-vt: $(TOP_WORK)/eco_vt.odb

# Metal fill, the final database and its GDS
$(TOP_RESULTS)/6_final.gds: $(TOP_WORK)/eco_vt.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-gds

top-final: $(TOP_RESULTS)/6_final.gds

# Run every sign-off check on the final top, with the flow's slice views
.PHONY: top-signoff
top-signoff:
	signoff run signoff/naturalist_ce.toml $(TOP_SIGNOFF_VIEWS) -j $(TOP_SIGNOFF_THREADS) --out build/signoff/naturalist_ce

# Hold the final top's own cells to the hold-buffer and Vt limits
TOP_MEASURE_ODB ?= $(TOP_RESULTS)/6_final.odb
.PHONY: top-measure
top-measure:
	mkdir -p $(TOP_WORK)/measure
	status=0; \
	for measure in vt hold; do \
	  openroad -python -exit scripts/slice_cells.py --measure $$measure --odb $(TOP_MEASURE_ODB) > $(TOP_WORK)/measure/$$measure.log 2>&1 || status=1; \
	  grep '^slice_cells:' $(TOP_WORK)/measure/$$measure.log || status=1; \
	done; \
	exit $$status
