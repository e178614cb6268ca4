# rxfec metal revision 1: the ECO on release 1.3's archive, its GDS and its fault demonstrations
# Included from the Makefile after flow/back_end.mk, which sets PLATFORM_DIR, SRAM_DIR and SRAM_MASTERS, and
# after eco/m1/m1.mk, which sets M1_DIR.

# Archive, checksum and connection list
# M1_BASE is release 1.3's archived final database (.odb, .odb.gz, .odb.xz or .odb.zst), and
# M1_BASE_SHA256 holds the sha256 of its decompressed .odb in the form that sha256sum writes.
M1_FLOW_DIR ?= $(M1_DIR)/flow
M1_BASE ?= archive/release-1.3/9_final.odb.xz
M1_BASE_SHA256 ?= archive/release-1.3/9_final.odb.sha256
M1_CHANGES ?= eco/m1/changes.txt
M1_ECO_THREADS ?= 4
M1_ECO_OPENROAD = openroad -no_init -exit -threads $(M1_ECO_THREADS)
M1_ECO_SCRIPTS := eco/m1/eco.tcl eco/m1/route_changed.tcl eco/m1/wires.tcl flow/setup.tcl flow/lib.tcl flow/trunk_count.tcl
M1_ECO_ENV = FLOW_DIR=$(M1_FLOW_DIR) BACK_END_THREADS=$(M1_ECO_THREADS) M1_BASE=$(M1_BASE) M1_BASE_SHA256=$(M1_BASE_SHA256)

# Run a step with its log and run time
m1_eco_run = mkdir -p $(M1_FLOW_DIR)/logs $(M1_FLOW_DIR)/reports && \
	/usr/bin/time -f "$(2): %e s, peak %M kB" -o $(M1_FLOW_DIR)/logs/$(2).time env $(1) 2>&1 | tee $(M1_FLOW_DIR)/logs/$(2).log && \
	cat $(M1_FLOW_DIR)/logs/$(2).time

.PHONY: m1-back-end m1-eco m1-gds m1-rules m1-faults

m1-back-end: m1-eco m1-rules m1-gds
m1-eco: $(M1_FLOW_DIR)/9_final.odb
m1-gds: $(M1_FLOW_DIR)/9_final.gds

$(M1_FLOW_DIR)/padding.txt: scripts/padding_list.py $(CELL_LIB)
	mkdir -p $(@D)
	python3 scripts/padding_list.py $(CELL_LIB) $@

# Rewire, route the changed nets and check the revision
$(M1_FLOW_DIR)/9_final.odb: $(M1_BASE) $(M1_BASE_SHA256) $(M1_CHANGES) $(M1_ECO_SCRIPTS)
	@test -n "$(M1_BASE)" || { echo "m1: set M1_BASE to release 1.3's archived database"; exit 1; }
	$(call m1_eco_run,$(M1_ECO_ENV) M1_CHANGES=$(M1_CHANGES) $(M1_ECO_OPENROAD) eco/m1/eco.tcl,9_final)

$(M1_FLOW_DIR)/9_final.def $(M1_FLOW_DIR)/views/rxfec_slow.spef $(M1_FLOW_DIR)/views/rxfec_fast.spef: $(M1_FLOW_DIR)/9_final.odb

# Manufacturability rules on the revision
m1-rules: $(M1_FLOW_DIR)/9_final.odb $(M1_FLOW_DIR)/padding.txt scripts/rule_report.tcl
	$(call m1_eco_run,FLOW_DIR=$(M1_FLOW_DIR) BACK_END_THREADS=$(M1_ECO_THREADS) RULE_DB=$< $(M1_ECO_OPENROAD) scripts/rule_report.tcl,rules)

# Stream the GDS as the flow streams release 1.3's
# The technology file names its LEFs relative to the DEF's folder, so it is written for M1_FLOW_DIR.
$(M1_FLOW_DIR)/9_final.gds: $(M1_FLOW_DIR)/9_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(M1_FLOW_DIR)/rxfec.lyt --reference-dir $(M1_FLOW_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
	$(call m1_eco_run,GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		klayout -zz -rd design_name=rxfec -rd in_def=$< -rd out_file=$@ -rd tech_file=$(M1_FLOW_DIR)/rxfec.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd seal_file= \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)" \
		-r $(FLOW_HOME)/util/def2stream.py,9_gds)
	! grep -i -E "warning|error" $(M1_FLOW_DIR)/logs/9_gds.log | grep -v -e "Matches GDS_ALLOW_EMPTY" \
		-e "No mapping for layer 'Metal[1-5]', purpose 'BLK'" -e "No mapping for purpose 'BLOCKAGE'"
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		vias = sum(1 for inst in layout.top_cell().each_inst() if inst.cell.name.startswith("VIA")); \
		print(f"gds: {vias} via instances in {layout.top_cell().name}"); sys.exit(vias == 0)' $@

# Show each stop of the script on a bad input
# Each case runs in a folder of its own and must fail with its own message: a database one byte off
# the archive, a connection list naming a missing cell, pin or net (made from the stand-in list), a
# clock trunk wire lengthened after the splice of the revision's own list (the stand-in list, drawn on
# release 1.2, leaves a router violation on release 1.3's archive), and a driverless net of about 900 um whose antenna
# no jumper can mend.
M1_ECO_FAULTS := $(M1_FLOW_DIR)/faults
M1_ECO_FAULT_LIST := tests/cases/eco_m1_standin.txt
m1-faults: $(M1_BASE) $(M1_BASE_SHA256) $(M1_ECO_FAULT_LIST) $(M1_ECO_SCRIPTS) tests/cases/eco_m1_antenna.txt tests/cases/eco_m1_move_wire.tcl
	@test -n "$(M1_BASE)" || { echo "m1: set M1_BASE to release 1.3's archived database"; exit 1; }
	rm -rf $(M1_ECO_FAULTS)
	mkdir -p $(M1_ECO_FAULTS)/checksum $(M1_ECO_FAULTS)/cell $(M1_ECO_FAULTS)/pin $(M1_ECO_FAULTS)/net $(M1_ECO_FAULTS)/wire $(M1_ECO_FAULTS)/antenna
	case $(M1_BASE) in *.gz) gzip -dc $(M1_BASE);; *.xz) xz -dc $(M1_BASE);; *.zst) zstd -q -dc $(M1_BASE);; *) cat $(M1_BASE);; esac \
		> $(M1_ECO_FAULTS)/checksum/9_final.odb
	printf '\001' | dd of=$(M1_ECO_FAULTS)/checksum/9_final.odb bs=1 seek=4096 conv=notrunc status=none
	! $(M1_ECO_ENV) FLOW_DIR=$(M1_ECO_FAULTS)/checksum M1_BASE=$(M1_ECO_FAULTS)/checksum/9_final.odb M1_CHANGES=$(M1_ECO_FAULT_LIST) \
		$(M1_ECO_OPENROAD) eco/m1/eco.tcl > $(M1_ECO_FAULTS)/checksum.log 2>&1
	grep -q "eco: checksum mismatch" $(M1_ECO_FAULTS)/checksum.log
	@echo "m1 fault: a database one byte off the archive stopped on its checksum"
	sed 's/^connect tie_sg13g2_tiehi_647 /connect tie_sg13g2_tiehi_99647 /' $(M1_ECO_FAULT_LIST) > $(M1_ECO_FAULTS)/cell/changes.txt
	sed 's/ D _00012_$$/ DX _00012_/' $(M1_ECO_FAULT_LIST) > $(M1_ECO_FAULTS)/pin/changes.txt
	sed 's/ _00060_$$/ _00060_missing/' $(M1_ECO_FAULT_LIST) > $(M1_ECO_FAULTS)/net/changes.txt
	for fault in cell pin net; do \
		! $(M1_ECO_ENV) FLOW_DIR=$(M1_ECO_FAULTS)/$$fault M1_CHANGES=$(M1_ECO_FAULTS)/$$fault/changes.txt \
			$(M1_ECO_OPENROAD) eco/m1/eco.tcl > $(M1_ECO_FAULTS)/$$fault.log 2>&1 || exit 1; done
	grep -q "^eco: line [0-9]*: no cell tie_sg13g2_tiehi_99647$$" $(M1_ECO_FAULTS)/cell.log
	grep -q "^eco: line [0-9]*: cell .* has no pin DX$$" $(M1_ECO_FAULTS)/pin.log
	grep -q "^eco: line [0-9]*: no net _00060_missing$$" $(M1_ECO_FAULTS)/net.log
	@echo "m1 fault: a missing cell, pin and net each stopped the script before any change"
	! $(M1_ECO_ENV) FLOW_DIR=$(M1_ECO_FAULTS)/wire M1_CHANGES=$(M1_CHANGES) M1_FAULT_TCL=tests/cases/eco_m1_move_wire.tcl \
		$(M1_ECO_OPENROAD) eco/m1/eco.tcl > $(M1_ECO_FAULTS)/wire.log 2>&1
	grep -q "^eco: wire changed on unchanged net " $(M1_ECO_FAULTS)/wire.log
	grep -q "^fault: first segment of clock trunk net " $(M1_ECO_FAULTS)/wire.log
	@echo "m1 fault: a lengthened clock trunk wire stopped the comparison with the base"
	! $(M1_ECO_ENV) FLOW_DIR=$(M1_ECO_FAULTS)/antenna M1_CHANGES=tests/cases/eco_m1_antenna.txt \
		$(M1_ECO_OPENROAD) eco/m1/eco.tcl > $(M1_ECO_FAULTS)/antenna.log 2>&1
	grep -q "^eco: antenna violation left on changed net eco_fault_antenna$$" $(M1_ECO_FAULTS)/antenna.log
	@echo "m1 fault: a driverless 900 um net stopped on its antenna violation"
	@echo "m1-faults: every stop was seen on its bad input"

# Connection list
# Derived by hand in eco/m1/make_changes.tcl, which names the archive's nets by the cells around them
# and takes the nearest free spares. The committed list is this rule's output.
.PHONY: m1-changes
m1-changes: $(M1_BASE) eco/m1/make_changes.tcl
	@test -n "$(M1_BASE)" || { echo "m1: set M1_BASE to release 1.3's archived database"; exit 1; }
	mkdir -p $(M1_FLOW_DIR)/changes
	xz -dc $(M1_BASE) > $(M1_FLOW_DIR)/changes/base.odb
	M1_BASE_ODB=$(M1_FLOW_DIR)/changes/base.odb M1_CHANGES_OUT=eco/m1/changes.txt \
		openroad -no_init -exit -threads 1 eco/m1/make_changes.tcl

# Routed picture of the revision, with the nets that the ECO routed drawn over the block
# The committed picture is drawn by this rule from the final database of run signoff-27.
.PHONY: m1-routed-image
m1-routed-image: $(M1_FLOW_DIR)/9_final.odb scripts/routed_image.tcl scripts/layout_image.py
	IMAGE_DB=$< IMAGE_NETS=$(M1_FLOW_DIR)/eco_nets.txt IMAGE_SHAPES=$(M1_FLOW_DIR)/9_final.shapes \
		openroad -no_init -exit -threads 2 scripts/routed_image.tcl
	python3 scripts/layout_image.py $(M1_FLOW_DIR)/9_final.shapes runs/rxfec_m1_routed.png
