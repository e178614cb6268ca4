# Almandine-RXFEC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Physical flow: synthesis to detailed placement
# ---------------------------------------------------------------------------

FLOW_DIR ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
OPENROAD := openroad -no_init -exit -threads 8
export FLOW_DIR RTL_FILES

FLOW_COMMON := flow/setup.tcl flow/lib.tcl $(wildcard constraints/*.sdc)
log = mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && { time $(1) ; } 2>&1 | tee $(FLOW_DIR)/logs/$(2).log

.PHONY: synth floorplan place ci-place check-place check-faults congestion image

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/5_place.odb check-place

$(FLOW_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/abc.script
	$(call log,yosys -c flow/synth.tcl,1_synth)

$(FLOW_DIR)/padding.txt: scripts/padding_list.py $(CELL_LIB)
	$(call log,python3 scripts/padding_list.py $(CELL_LIB) $@,padding)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/grid.tcl \
		scripts/scan_swap.tcl scripts/track_blockages.tcl
	$(call log,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(FLOW_DIR)/3_global.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/padding.txt flow/place_global.tcl
	$(call log,$(OPENROAD) flow/place_global.tcl,3_global)

$(FLOW_DIR)/3_spare.odb: $(FLOW_DIR)/3_global.odb flow/spares.tcl
	$(call log,$(OPENROAD) flow/spares.tcl,3_spare)

$(FLOW_DIR)/4_stitch.odb: $(FLOW_DIR)/3_spare.odb flow/stitch.tcl scripts/scan_stitch.tcl scripts/scan_chains.tcl
	$(call log,$(OPENROAD) flow/stitch.tcl,4_stitch)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_stitch.odb flow/place_detail.tcl flow/fanout_tree.tcl
	$(call log,$(OPENROAD) flow/place_detail.tcl,5_place)

# Estimate congestion of the placed block
congestion: $(FLOW_DIR)/5_place.odb flow/congestion.tcl
	$(call log,$(OPENROAD) flow/congestion.tcl,5_congestion)

# Picture of the placed block
image: runs/rxfec_placed.png

runs/rxfec_placed.png: $(FLOW_DIR)/5_place.odb scripts/layout_image.tcl scripts/layout_image.py
	$(call log,IMAGE_DB=$< IMAGE_SHAPES=$(FLOW_DIR)/5_place.shapes $(OPENROAD) scripts/layout_image.tcl,image)
	python3 scripts/layout_image.py $(FLOW_DIR)/5_place.shapes $@

# Hold the placed block to its floorplan and scan targets
check-place: $(FLOW_DIR)/5_place.odb
	$(call log,CHECK_DB=$< CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl,check_place)

# CI subset: through global placement and stitching, with the constraint and floorplan checks
ci-place: $(FLOW_DIR)/4_stitch.odb
	$(call log,CHECK_DB=$< $(OPENROAD) flow/ci_checks.tcl,ci_checks)
	$(call log,CHECK_DB=$< CHECK_STAGE=stitched $(OPENROAD) scripts/check_floorplan.tcl,check_stitch)

# The checks must fail on a broken database and on a constraint that matches nothing
check-faults: $(FLOW_DIR)/4_stitch.odb
	$(call log,$(OPENROAD) tests/cases/break_floorplan.tcl,break_floorplan)
	! CHECK_DB=$(FLOW_DIR)/faults/broken.odb CHECK_STAGE=stitched $(OPENROAD) scripts/check_floorplan.tcl \
		2>&1 | tee $(FLOW_DIR)/logs/check_broken.log
	for fault in keepout pins macros reserved chains supplies; do \
		grep -q "^FAIL $$fault " $(FLOW_DIR)/logs/check_broken.log || { echo "check missed the $$fault fault"; exit 1; }; done
	! CHECK_DB=$< SDC_FILE=tests/cases/unmatched.sdc $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(FLOW_DIR)/logs/ci_unmatched.log
	grep -q "^FAIL unmatched " $(FLOW_DIR)/logs/ci_unmatched.log
	@echo "check-faults: every planted fault was caught"

# Clock tree to GDS and hand-off views
include flow/back_end.mk
include flow/handoff.mk

# ---------------------------------------------------------------------------
# Bench and sign-off
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/rxfec.toml

.PHONY: model-test cases check-cases bench function-checks early ci ci-steps

# Check the reference model against its hand-worked cases
model-test:
	python3 model/test_model.py

# Regenerate the bench's cases, and check that the committed ones are current
cases:
	python3 model/make_cases.py
check-cases: cases
	git diff --exit-code --stat tests/cases

# Run the bench alone, and with coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench
function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

# Rebuild every stage from the checkout, then run the sign-off command and the project's own scripts
# Each step prints one summary line, and the target fails unless every step passes and the command
# gives SIGNOFF PASS.
.PHONY: signoff
signoff:
	scripts/full_signoff.sh

# Hold the stitched placement's constraints and taps to the limits
early: $(FLOW_DIR)/4_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_stitch.odb --out build/signoff-early

# The subset that CI runs on every landing
CI_STEPS := model-test check-cases function-checks function-checks-m1 bench-m1-twice check-archive check-archive-fault ci-place check-faults early
ci: $(CI_STEPS)
ci-steps:
	@echo $(CI_STEPS)

include scripts/checks.mk

# Metal revision 1, built from a patched copy of the frozen sources
include scripts/spares.mk
include flow/archive.mk
include eco/m1/m1.mk
include eco/m1/eco.mk
include eco/m1/signoff.mk
