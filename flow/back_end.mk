# rxfec back end: clock tree to GDS and hand-off views
# Included from the Makefile, which sets FLOW_DIR, FLOW_COMMON and the placed database's rule.

# Threads are pinned, since the detailed router's result depends on their number.
BACK_END_THREADS ?= 12
export BACK_END_THREADS
BACK_END_OPENROAD = openroad -no_init -exit -threads $(BACK_END_THREADS)
VIEWS_DIR := $(FLOW_DIR)/views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Run a stage with its log, run time and peak memory
back_end_run = mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && \
	/usr/bin/time -f "$(2): %e s, peak %M kB" -o $(FLOW_DIR)/logs/$(2).time env $(1) 2>&1 | tee $(FLOW_DIR)/logs/$(2).log && \
	cat $(FLOW_DIR)/logs/$(2).time

.PHONY: cts route eco final views rules clock-report clock-report-fast clock-report-groute check-back-end-faults routed-image

cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/8_route.odb
eco: $(FLOW_DIR)/8_eco_4.odb
final: $(FLOW_DIR)/9_final.odb $(FLOW_DIR)/9_final.gds $(FLOW_DIR)/reports/9_final.rpt
views: $(VIEWS_DIR)/rxfec.lef $(VIEWS_DIR)/rxfec_slow.lib $(VIEWS_DIR)/rxfec_fast.lib

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/padding.txt $(FLOW_COMMON) flow/cts_htree.tcl flow/clock_trunks.tcl \
		flow/clock_trim.tcl flow/fanout_tree.tcl flow/hold_leftovers.tcl
	$(call back_end_run,$(BACK_END_OPENROAD) flow/cts_htree.tcl,6_cts)

$(FLOW_DIR)/7_groute_trim.odb: $(FLOW_DIR)/6_cts.odb flow/route_global.tcl flow/clock_trim.tcl flow/fanout_tree.tcl
	$(call back_end_run,GROUTE_STEP=trim $(BACK_END_OPENROAD) flow/route_global.tcl,7_groute_trim)

$(FLOW_DIR)/7_groute_repair.odb: $(FLOW_DIR)/7_groute_trim.odb flow/route_global.tcl flow/hold_leftovers.tcl \
		flow/fanout_tree.tcl flow/clock_leaf_split.tcl
	$(call back_end_run,GROUTE_STEP=repair $(BACK_END_OPENROAD) flow/route_global.tcl,7_groute_repair)

$(FLOW_DIR)/7_groute.odb: $(FLOW_DIR)/7_groute_repair.odb flow/route_global.tcl flow/trunk_guides.tcl
	$(call back_end_run,GROUTE_STEP=limits $(BACK_END_OPENROAD) flow/route_global.tcl,7_groute)

# Detailed route
# By default the clock trunk is routed alone first, in a session of its own, and the rest in the next
# (run route-5). TRUNK_FIRST=0 routes every net in one session, which left about 1,450 trunk shapes
# below Metal4 (signoff-12). The setting is kept in route_mode.txt, which is rewritten only when it
# changes, so a build with the other setting routes again from 7_groute.
TRUNK_FIRST ?= 1
ifneq ($(words $(filter 0 1,$(TRUNK_FIRST))) $(words $(TRUNK_FIRST)),1 1)
$(error TRUNK_FIRST must be 0 or 1)
endif
ROUTE_MODE := $(FLOW_DIR)/route_mode.txt
$(ROUTE_MODE): FORCE
	@mkdir -p $(@D)
	@echo "TRUNK_FIRST=$(TRUNK_FIRST)" | cmp -s - $@ || echo "TRUNK_FIRST=$(TRUNK_FIRST)" > $@

ifeq ($(TRUNK_FIRST),1)
$(FLOW_DIR)/8_route_trunk.odb: $(FLOW_DIR)/7_groute.odb $(ROUTE_MODE) flow/route_detail.tcl flow/route_trunk.tcl flow/trunk_count.tcl
	$(call back_end_run,ROUTE_STEP=trunk $(BACK_END_OPENROAD) flow/route_detail.tcl,8_route_trunk)

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/8_route_trunk.odb $(ROUTE_MODE) flow/route_detail.tcl flow/route_trunk.tcl flow/trunk_count.tcl
	$(call back_end_run,ROUTE_STEP=rest $(BACK_END_OPENROAD) flow/route_detail.tcl,8_route)
else
$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/7_groute.odb $(ROUTE_MODE) flow/route_detail.tcl flow/route_trunk.tcl flow/trunk_count.tcl
	$(call back_end_run,ROUTE_STEP=all $(BACK_END_OPENROAD) flow/route_detail.tcl,8_route)
endif

# Extracted parasitics and checks of the routed block
$(FLOW_DIR)/8_route_slow.spef: $(FLOW_DIR)/8_route.odb scripts/eco_parasitics.tcl
	$(call back_end_run,ECO_STAGE=8_route $(BACK_END_OPENROAD) scripts/eco_parasitics.tcl,8_route_checks)

# Repair slew, capacitance, setup and hold on the routed block, and route the changes
$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/8_route.odb $(FLOW_DIR)/8_route_slow.spef flow/eco.tcl flow/limits.tcl flow/fanout_tree.tcl flow/trunk_count.tcl flow/clock_leaf_split.tcl flow/unrouted.tcl flow/route_trunk.tcl
	$(call back_end_run,$(BACK_END_OPENROAD) flow/eco.tcl,8_eco)

# Repair once more from the first pass's extracted result
# The first pass's design repair saw estimated parasitics on the nets that it changed, and left the
# reset tree's fanout buffers too weak. A second pass on the extracted block sizes them up.
$(FLOW_DIR)/8_eco_slow.spef: $(FLOW_DIR)/8_eco.odb scripts/eco_parasitics.tcl
	$(call back_end_run,ECO_STAGE=8_eco $(BACK_END_OPENROAD) scripts/eco_parasitics.tcl,8_eco_checks)

$(FLOW_DIR)/8_eco_2.odb: $(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco_slow.spef flow/eco.tcl flow/limits.tcl flow/fanout_tree.tcl flow/trunk_count.tcl flow/clock_leaf_split.tcl flow/unrouted.tcl flow/route_trunk.tcl
	$(call back_end_run,ECO_INPUT=8_eco ECO_OUTPUT=8_eco_2 $(BACK_END_OPENROAD) flow/eco.tcl,8_eco_2)

# Repair again while the extracted block misses
# Each pass judges the nets that it changes by placement estimates, which read up to 0.16 ns better than
# the extraction that follows (signoff-6), so a pass can leave a small miss of its own. Two more passes
# each start from the extraction of the one before, and save their input unchanged when that extraction
# has nothing to repair.
$(FLOW_DIR)/8_eco_2_slow.spef: $(FLOW_DIR)/8_eco_2.odb scripts/eco_parasitics.tcl
	$(call back_end_run,ECO_STAGE=8_eco_2 $(BACK_END_OPENROAD) scripts/eco_parasitics.tcl,8_eco_2_checks)

$(FLOW_DIR)/8_eco_3.odb: $(FLOW_DIR)/8_eco_2.odb $(FLOW_DIR)/8_eco_2_slow.spef flow/eco.tcl flow/limits.tcl flow/fanout_tree.tcl flow/trunk_count.tcl flow/clock_leaf_split.tcl flow/unrouted.tcl flow/route_trunk.tcl
	$(call back_end_run,ECO_INPUT=8_eco_2 ECO_OUTPUT=8_eco_3 ECO_ONLY_MISSES=1 $(BACK_END_OPENROAD) flow/eco.tcl,8_eco_3)

$(FLOW_DIR)/8_eco_3_slow.spef: $(FLOW_DIR)/8_eco_3.odb scripts/eco_parasitics.tcl
	$(call back_end_run,ECO_STAGE=8_eco_3 $(BACK_END_OPENROAD) scripts/eco_parasitics.tcl,8_eco_3_checks)

$(FLOW_DIR)/8_eco_4.odb: $(FLOW_DIR)/8_eco_3.odb $(FLOW_DIR)/8_eco_3_slow.spef flow/eco.tcl flow/limits.tcl flow/fanout_tree.tcl flow/trunk_count.tcl flow/clock_leaf_split.tcl flow/unrouted.tcl flow/route_trunk.tcl
	$(call back_end_run,ECO_INPUT=8_eco_3 ECO_OUTPUT=8_eco_4 ECO_ONLY_MISSES=1 $(BACK_END_OPENROAD) flow/eco.tcl,8_eco_4)

# Final database, DEF, netlist, abstract, SDC and SPEF
$(FLOW_DIR)/9_final.odb: $(FLOW_DIR)/8_eco_4.odb flow/finish.tcl
	$(call back_end_run,FINISH_STEP=final $(BACK_END_OPENROAD) flow/finish.tcl,9_final)

$(FLOW_DIR)/9_final.def $(VIEWS_DIR)/rxfec.lef $(VIEWS_DIR)/rxfec_slow.spef: $(FLOW_DIR)/9_final.odb

# Extracted timing of the final database
$(FLOW_DIR)/reports/9_final.rpt: $(FLOW_DIR)/9_final.odb
	$(call back_end_run,FINISH_STEP=report $(BACK_END_OPENROAD) flow/finish.tcl,9_report)

# Timing model, one session for each corner
$(VIEWS_DIR)/rxfec_%.lib: $(FLOW_DIR)/9_final.odb flow/finish.tcl
	$(call back_end_run,FINISH_STEP=liberty FINISH_CORNER=$* $(BACK_END_OPENROAD) flow/finish.tcl,9_liberty_$*)

# Stream the GDS with KLayout
# The technology file names its LEFs relative to the DEF's folder, so it is written for that folder.
# Elsewhere the GDS would lose its vias with only a warning. Routing blockages (the reserved Metal5
# tracks and the keep-out) have no GDS layer and are left out with a warning that the check allows.
$(FLOW_DIR)/9_final.gds: $(FLOW_DIR)/9_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(FLOW_DIR)/rxfec.lyt --reference-dir $(FLOW_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
	$(call back_end_run,GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		klayout -zz -rd design_name=rxfec -rd in_def=$< -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/rxfec.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd seal_file= \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)" \
		-r $(FLOW_HOME)/util/def2stream.py,9_gds)
	! grep -i -E "warning|error" $(FLOW_DIR)/logs/9_gds.log | grep -v -e "Matches GDS_ALLOW_EMPTY" \
		-e "No mapping for layer 'Metal[1-5]', purpose 'BLK'" -e "No mapping for purpose 'BLOCKAGE'"
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		vias = sum(1 for inst in layout.top_cell().each_inst() if inst.cell.name.startswith("VIA")); \
		print(f"gds: {vias} via instances in {layout.top_cell().name}"); sys.exit(vias == 0)' $@

# Manufacturability rules on the routed block
rules: $(FLOW_DIR)/9_final.odb scripts/rule_report.tcl flow/trunk_count.tcl
	$(call back_end_run,RULE_DB=$< $(BACK_END_OPENROAD) scripts/rule_report.tcl,rules)

# Core clock insertion delay and skew over every sink
clock-report: $(FLOW_DIR)/9_final.odb $(VIEWS_DIR)/rxfec_slow.spef scripts/clock_report.tcl
	$(call back_end_run,CLOCK_DB=$< CLOCK_SPEF=$(VIEWS_DIR)/rxfec_slow.spef $(BACK_END_OPENROAD) scripts/clock_report.tcl,clock_report)

# The same at the fast corner, which no limit judges
clock-report-fast: $(FLOW_DIR)/9_final.odb $(VIEWS_DIR)/rxfec_slow.spef scripts/clock_report.tcl
	$(call back_end_run,CLOCK_DB=$< CLOCK_CORNER=fast CLOCK_SPEF=$(VIEWS_DIR)/rxfec_fast.spef \
		CLOCK_REPORT=$(FLOW_DIR)/reports/clock_fast.rpt $(BACK_END_OPENROAD) scripts/clock_report.tcl,clock_report_fast)

# Clock script on the global route, with its own parasitics
clock-report-groute: $(FLOW_DIR)/7_groute.odb scripts/clock_report.tcl
	$(call back_end_run,CLOCK_DB=$< CLOCK_SPEF=$(FLOW_DIR)/reports/7_groute_slow.spef \
		CLOCK_REPORT=$(FLOW_DIR)/reports/clock_groute.rpt $(BACK_END_OPENROAD) scripts/clock_report.tcl,clock_groute)

# The reports and the ECO's summary reader must fail on broken input
# The clock report is run with a skew limit that the tree cannot meet. The rule report reads a copy
# of the final database with a padded cell moved against its neighbour, a Metal2 wire added to a
# trunk net, a Metal5 wire laid on a reserved track and a supply strap beside one. Each count must
# rise above its count on the unbroken block, since a count can already fail there. The ECO pass
# reads an extraction summary with one line reworded, and must stop on it. It then reads one with 3
# pins over the fanout limit at the slow corner, and must count them as a miss. The fault folder holds
# no database, so that pass fails at loading once it has counted.
ECO_FAULT_DIR := $(FLOW_DIR)/faults/eco
check-back-end-faults: $(FLOW_DIR)/9_final.odb $(VIEWS_DIR)/rxfec_slow.spef $(FLOW_DIR)/8_eco_3_slow.spef
	mkdir -p $(ECO_FAULT_DIR)/reports
	sed '1s/ endpoints;/ endpoint;/' $(FLOW_DIR)/reports/8_eco_3_summary.txt > $(ECO_FAULT_DIR)/reports/8_eco_3_summary.txt
	! FLOW_DIR=$(ECO_FAULT_DIR) ECO_INPUT=8_eco_3 ECO_OUTPUT=8_eco_4 ECO_ONLY_MISSES=1 $(BACK_END_OPENROAD) flow/eco.tcl 2>&1 \
		| tee $(FLOW_DIR)/logs/eco_fault.log
	grep -q "unread line in" $(FLOW_DIR)/logs/eco_fault.log
	sed '1s/ [0-9]* fanout$$/ 3 fanout/' $(FLOW_DIR)/reports/8_eco_3_summary.txt > $(ECO_FAULT_DIR)/reports/8_eco_3_summary.txt
	grep -q "^8_eco_3 slow: .* 3 fanout$$" $(ECO_FAULT_DIR)/reports/8_eco_3_summary.txt
	! FLOW_DIR=$(ECO_FAULT_DIR) ECO_INPUT=8_eco_3 ECO_OUTPUT=8_eco_4 ECO_ONLY_MISSES=1 $(BACK_END_OPENROAD) flow/eco.tcl 2>&1 \
		| tee $(FLOW_DIR)/logs/eco_fanout_fault.log
	grep -q "^eco: 8_eco_3 misses on its extraction: .*slow 3 fanout" $(FLOW_DIR)/logs/eco_fanout_fault.log
	@echo "eco faults: the reworded line stopped the pass, and the fanout pins counted as a miss"
	! CLOCK_DB=$< CLOCK_SPEF=$(VIEWS_DIR)/rxfec_slow.spef CLOCK_SKEW_LIMIT=0.05 CLOCK_REPORT=$(FLOW_DIR)/reports/clock_fault.rpt \
		$(BACK_END_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_fault.log
	grep -q "^FAIL skew over the limit" $(FLOW_DIR)/reports/clock_fault.rpt
	$(call back_end_run,$(BACK_END_OPENROAD) tests/cases/break_rules.tcl,break_rules)
	! RULE_DB=$(FLOW_DIR)/faults/rules_broken.odb RULE_REPORT=$(FLOW_DIR)/reports/rules_fault.rpt \
		$(BACK_END_OPENROAD) scripts/rule_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/rules_fault.log
	-RULE_DB=$< RULE_REPORT=$(FLOW_DIR)/reports/rules_clean.rpt $(BACK_END_OPENROAD) scripts/rule_report.tcl \
		> $(FLOW_DIR)/logs/rules_clean.log 2>&1
	for count in trunk padding reserved; do \
		clean=$$(awk -v name=$$count '($$1 == "PASS" || $$1 == "FAIL") && $$2 == name {print $$3}' $(FLOW_DIR)/reports/rules_clean.rpt); \
		fault=$$(awk -v name=$$count '$$1 == "FAIL" && $$2 == name {print $$3}' $(FLOW_DIR)/reports/rules_fault.rpt); \
		[ -n "$$clean" ] && [ -n "$$fault" ] && [ "$$fault" -gt "$$clean" ] \
			|| { echo "rule report missed the $$count fault ($$clean without it, $$fault with it)"; exit 1; }; \
		echo "rule report: $$count $$clean without the fault, $$fault with it"; done
	@echo "check-back-end-faults: every planted fault was caught"

# Picture of the routed block
routed-image: runs/rxfec_routed.png

# The committed picture is drawn by this rule from the final database of run route-7.
runs/rxfec_routed.png: $(FLOW_DIR)/9_final.odb scripts/routed_image.tcl scripts/layout_image.py
	$(call back_end_run,IMAGE_DB=$< IMAGE_SHAPES=$(FLOW_DIR)/9_final.shapes $(BACK_END_OPENROAD) scripts/routed_image.tcl,routed_image)
	python3 scripts/layout_image.py $(FLOW_DIR)/9_final.shapes $@
