# Metal revision 1

M1_DIR := build/m1
M1_CONFIG := signoff/rxfec_m1.toml
M1_SOURCES := rtl tb model tests design.json
M1_PATCHES = $(sort $(wildcard eco/m1/*.patch))
M1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(M1_DIR)/design.json"))["files"]))')
M1_THREADS := 6

# Checksum of a list of files, by content only
m1_checksum = find $(1) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' -print0 | sort -z \
	| xargs -0 sha256sum | sha256sum | cut -c1-64

.PHONY: m1-tree model-test-m1 bench-m1 function-checks-m1 m1-synth bench-m1-long bench-m1-twice

# Copy the frozen sources, apply the source patches and regenerate the cases with the patched model
# The copy is rebuilt only when the checksum of the frozen sources, the patches and this file changes.
m1-tree:
	@set -e; \
	sum=$$($(call m1_checksum,$(M1_SOURCES) $(M1_PATCHES) eco/m1/m1.mk)); \
	if [ -f $(M1_DIR)/.inputs ] && [ "$$(cat $(M1_DIR)/.inputs)" = "$$sum" ]; then \
		echo "m1-tree: $(M1_DIR) is current"; exit 0; fi; \
	echo "m1-tree: copying $(M1_SOURCES) to $(M1_DIR)"; \
	rm -rf $(M1_DIR)/.inputs $(addprefix $(M1_DIR)/,$(M1_SOURCES)); \
	mkdir -p $(M1_DIR); \
	cp -r $(M1_SOURCES) $(M1_DIR)/; \
	find $(M1_DIR) -name __pycache__ -prune -exec rm -rf {} +; \
	for patch in $(M1_PATCHES); do \
		if grep '^+++ ' $$patch | awk '{ print $$2 }' | sed 's|^b/||' \
			| grep -qvE '^(rtl|tb|model|tests)/|^design\.json$$'; then \
			echo "m1-tree: $$patch changes files outside the sources, not applied here"; continue; fi; \
		echo "m1-tree: applying $$patch"; \
		patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(M1_DIR) < $$patch; \
	done; \
	echo "m1-tree: regenerating the cases with the patched model"; \
	python3 $(M1_DIR)/model/make_cases.py; \
	echo "m1-tree: writing $(M1_DIR)/design.json with paths from the project root"; \
	python3 -c 'import json, sys; \
		prefix = sys.argv[1] + "/"; \
		design = json.load(open(prefix + "design.json")); \
		design["files"] = [prefix + name for name in design["files"]]; \
		design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
		design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
		design["model"] = prefix + design["model"]; \
		json.dump(design, open(prefix + "design.json", "w"), indent=2)' $(M1_DIR); \
	echo "$$sum" > $(M1_DIR)/.inputs; \
	echo "m1-tree: $(M1_DIR) built"

# Check the patched model against its hand-worked cases
model-test-m1: m1-tree
	python3 $(M1_DIR)/model/test_model.py

# Run the patched bench alone, and with coverage and mutants
bench-m1: m1-tree
	signoff run $(M1_CONFIG) --only lock,design,bench --out build/signoff-m1-bench
function-checks-m1: model-test-m1
	signoff run $(M1_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-m1-function

# Synthesize the patched RTL with the project's own script, again only when its inputs change
m1-synth: m1-tree
	@set -e; \
	sum=$$($(call m1_checksum,$(M1_RTL) flow/synth.tcl flow/abc.script)); \
	if [ -f $(M1_DIR)/flow/1_synth.v ] && [ -f $(M1_DIR)/flow/.inputs ] \
		&& [ "$$(cat $(M1_DIR)/flow/.inputs)" = "$$sum" ]; then \
		echo "m1-synth: $(M1_DIR)/flow/1_synth.v is current"; exit 0; fi; \
	rm -f $(M1_DIR)/flow/.inputs $(M1_DIR)/flow/1_synth.v; \
	mkdir -p $(M1_DIR)/flow/logs $(M1_DIR)/flow/reports; \
	FLOW_DIR=$(M1_DIR)/flow RTL_FILES="$(M1_RTL)" yosys -c flow/synth.tcl 2>&1 | tee $(M1_DIR)/flow/logs/1_synth.log; \
	echo "$$sum" > $(M1_DIR)/flow/.inputs

# Run the patched bench on the case that fills FAILS, outside the sign-off runs' time budget
# The kit's SRAM models and the project's clock gate model stand in for the macros, as in the four-state check.
M1_LONG_DIR := $(M1_DIR)/long
M1_SRAM_MODELS := $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
	RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)

bench-m1-long: m1-tree
	@set -e; \
	sum=$$($(call m1_checksum,$(M1_RTL) $(M1_DIR)/tb $(M1_SRAM_MODELS) tests/sg13g2_slgcp_1.v)); \
	if [ ! -x $(M1_LONG_DIR)/obj/bench ] || [ ! -f $(M1_LONG_DIR)/.inputs ] \
		|| [ "$$(cat $(M1_LONG_DIR)/.inputs)" != "$$sum" ]; then \
		echo "bench-m1-long: building the bench with Verilator"; \
		rm -rf $(M1_LONG_DIR); \
		mkdir -p $(M1_LONG_DIR); \
		verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
			-Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -j $(M1_THREADS) --x-initial unique --x-assign unique \
			--Mdir $(M1_LONG_DIR)/obj --top-module rxfec_tb -o bench \
			$(M1_SRAM_MODELS) tests/sg13g2_slgcp_1.v $(M1_RTL) $(M1_DIR)/tb/rxfec_tb.sv \
			> $(M1_LONG_DIR)/build.log 2>&1 || { tail -n 20 $(M1_LONG_DIR)/build.log; exit 1; }; \
		echo "$$sum" > $(M1_LONG_DIR)/.inputs; \
	fi; \
	echo "bench-m1-long: running +test=fails_long, log in $(M1_LONG_DIR)/fails_long.log"; \
	start=$$(date +%s); \
	status=0; \
	$(M1_LONG_DIR)/obj/bench +verilator+seed+1 +test=fails_long +period_ns=8.474 \
		> $(M1_LONG_DIR)/fails_long.log 2>&1 || status=$$?; \
	grep -E 'pass 65536|register 000[4-7]|blocks, .* words, .* flits|BENCH' $(M1_LONG_DIR)/fails_long.log; \
	echo "bench-m1-long: exit status $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(M1_LONG_DIR)/fails_long.log \
		&& ! grep -q 'BENCH FAIL' $(M1_LONG_DIR)/fails_long.log

# Run the rounds of clearing writes met by a ring reset on the patched RTL, which must pass, and on a ring node
# whose packet state survives the reset, which performs such a write twice and must fail the counter check
M1_TWICE_DIR := $(M1_DIR)/twice

bench-m1-twice: m1-tree
	@set -e; \
	rm -rf $(M1_TWICE_DIR); \
	mkdir -p $(M1_TWICE_DIR)/rtl; \
	cp $(M1_DIR)/rtl/rxfec_ring_node.sv $(M1_TWICE_DIR)/rtl/; \
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(M1_TWICE_DIR) < tests/cases/bench_m1_twice.patch; \
	for node in good twice; do \
		if [ $$node = twice ]; then ring_node=$(M1_TWICE_DIR)/rtl/rxfec_ring_node.sv; \
		else ring_node=$(M1_DIR)/rtl/rxfec_ring_node.sv; fi; \
		echo "bench-m1-twice: building the bench with the $$node ring node"; \
		verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
			-Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -j $(M1_THREADS) --x-initial unique --x-assign unique \
			--Mdir $(M1_TWICE_DIR)/$$node --top-module rxfec_tb -o bench \
			$(M1_SRAM_MODELS) tests/sg13g2_slgcp_1.v $(filter-out %/rxfec_ring_node.sv,$(M1_RTL)) $$ring_node \
			$(M1_DIR)/tb/rxfec_tb.sv > $(M1_TWICE_DIR)/$$node.build.log 2>&1 \
			|| { tail -n 20 $(M1_TWICE_DIR)/$$node.build.log; exit 1; }; \
		status=0; \
		$(M1_TWICE_DIR)/$$node/bench +verilator+seed+1 +test=ring_reset_clears +period_ns=8.474 +max_errors=1000 \
			> $(M1_TWICE_DIR)/$$node.log 2>&1 || status=$$?; \
		grep -E 'counter check|fit neither|^BENCH (PASS|FAIL [0-9]+ errors)' $(M1_TWICE_DIR)/$$node.log | cut -c1-160; \
		echo "bench-m1-twice: $$node ring node, exit status $$status"; \
	done; \
	grep -qx 'BENCH PASS' $(M1_TWICE_DIR)/good.log && ! grep -q 'BENCH FAIL' $(M1_TWICE_DIR)/good.log \
		|| { echo "bench-m1-twice: FAIL, the rounds failed on the patched RTL"; exit 1; }; \
	grep -q 'reads fit neither one clear' $(M1_TWICE_DIR)/twice.log && grep -q '^counter check' $(M1_TWICE_DIR)/twice.log \
		|| { echo "bench-m1-twice: FAIL, the counter check missed the write performed twice"; exit 1; }; \
	echo "bench-m1-twice: the counter check passed on the patched RTL and failed on the node that performs a write twice"
