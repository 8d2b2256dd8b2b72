# Top's last hold repair, after the threshold swaps
# Hold buffers on the paths that the split stage's new clock drivers left
# under the hold target, in the flow's modes and in shift, with only the
# changed cells' nets routed anew (flow/naturalist_ce/eco_fix.tcl). A try
# whose router stops on a pin without an access point (DRT-1231) lists the
# pin, and the next try routes its net anew too; four tries at most. The
# stage writes the layout unchanged when every path meets the target.
STAMP_INPUTS_top_fix = flow/naturalist_ce/eco_fix.tcl flow/top_fix.mk flow/common/eco.tcl constraints/naturalist_ce_shift.sdc $(TOP_ROUTE_INPUTS)
$(TOP_WORK)/eco_fix.odb: $(TOP_WORK)/eco_vt.odb $(STAMPS)/top_fix.sum
	$(TOP_ORFS) vars
	rm -f $(TOP_WORK)/eco_vt.spef $@ $(TOP_WORK)/eco_fix_extra_pins.txt
	ECO_STEP=extract ECO_VARS=$(TOP_VARS) ECO_IN=$(TOP_WORK)/eco_vt.odb ECO_SPEF=$(TOP_WORK)/eco_vt.spef \
	  openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/common/eco.tcl > $(TOP_WORK)/eco_fix_extract.log 2>&1
	test -f $(TOP_WORK)/eco_vt.spef
	for try in 1 2 3 4; do \
	  ECO_VARS=$(TOP_VARS) ECO_IN=$(TOP_WORK)/eco_vt.odb ECO_SPEF=$(TOP_WORK)/eco_vt.spef ECO_OUT=$@ \
	    ECO_EXTRA_PINS=$(TOP_WORK)/eco_fix_extra_pins.txt \
	    openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/naturalist_ce/eco_fix.tcl > $(TOP_WORK)/eco_fix.log 2>&1; \
	  if [ -f $@ ] && grep -q '^eco_fix: .*wrote' $(TOP_WORK)/eco_fix.log; then break; fi; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_WORK)/eco_fix.log); \
	  if [ -z "$$pins" ]; then tail -5 $(TOP_WORK)/eco_fix.log; exit 1; fi; \
	  cp $(TOP_WORK)/eco_fix.log $(TOP_WORK)/eco_fix_try$$try.log; \
	  echo "$$pins" >> $(TOP_WORK)/eco_fix_extra_pins.txt; \
	  echo "eco_fix: try $$try stopped with DRT-1231 on $$pins"; \
	done
	grep '^eco_fix:' $(TOP_WORK)/eco_fix.log | grep -v '^eco_fix: [^ ]* [^ ]*_ASAP7_75t_[A-Z]*$$'
	test -f $@
	cp $@ $(TOP_RESULTS)/5_route.odb

.PHONY: top-eco-fix
top-eco-fix: $(TOP_WORK)/eco_fix.odb

# The final database and its GDS (flow/top.mk) come from this stage
$(TOP_RESULTS)/6_final.gds: $(TOP_WORK)/eco_fix.odb
