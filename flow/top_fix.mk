# Top's last clock-slew and hold repair, after the threshold swaps
# Leaf drivers for clock nets whose pins are over the slew that stands in
# for the clock slew limit, and hold buffers on the paths under the hold
# target, in the flow's modes and in shift, with only the changed cells'
# nets routed anew (flow/naturalist_ce/eco_fix.tcl, run by
# scripts/eco_fix_run.sh). A second pass judges the first on its routed
# wires, and writes the layout unchanged when every path and clock pin
# meets its target.
STAMP_INPUTS_top_fix = flow/naturalist_ce/eco_fix.tcl scripts/eco_fix_run.sh flow/top_fix.mk flow/common/eco.tcl constraints/naturalist_ce_shift.sdc $(TOP_ROUTE_INPUTS)
$(TOP_WORK)/eco_fix.odb: $(TOP_WORK)/eco_vt.odb $(STAMPS)/top_fix.sum
	$(TOP_ORFS) vars
	rm -f $@ $(TOP_WORK)/eco_fix_1.odb
	ECO_VARS=$(TOP_VARS) scripts/eco_fix_run.sh $(TOP_WORK)/eco_vt.odb $(TOP_WORK)/eco_fix_1.odb $(TOP_ROUTE_THREADS)
	test -f $(TOP_WORK)/eco_fix_1.odb
	ECO_VARS=$(TOP_VARS) scripts/eco_fix_run.sh $(TOP_WORK)/eco_fix_1.odb $@ $(TOP_ROUTE_THREADS)
	test -f $@
	cp $@ $(TOP_RESULTS)/5_route.odb

.PHONY: top-eco-fix
top-eco-fix: $(TOP_WORK)/eco_fix.odb

# The final database and its GDS (flow/top.mk) come from this stage
$(TOP_RESULTS)/6_final.gds: $(TOP_WORK)/eco_fix.odb
