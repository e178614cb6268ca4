# rxfec metal revision 1: sign-off run, own checks and hand-off
# Included from the Makefile after eco/m1/eco.mk, which sets M1_FLOW_DIR, M1_BASE and m1_eco_run.

M1_CHECKS_DIR ?= $(M1_DIR)/checks
M1_SIGNOFF_CORES ?= 4
M1_CHECK_THREADS ?= 2
M1_CHECK_OPENROAD = openroad -no_init -exit -threads $(M1_CHECK_THREADS)

.PHONY: m1-views m1-base-clocks m1-clock-report m1-scan-sim m1-four-state m1-four-state-fault m1-floorplan m1-handoff

# Files that the checks below share, made once before they start side by side
m1-views: $(M1_FLOW_DIR)/9_final.gds $(M1_FLOW_DIR)/padding.txt $(M1_FLOW_DIR)/views/rxfec.v

$(M1_FLOW_DIR)/views/rxfec.v: $(M1_FLOW_DIR)/9_final.odb eco/m1/netlist.tcl
	$(call m1_eco_run,M1_NETLIST_DB=$< M1_NETLIST=$@ $(M1_CHECK_OPENROAD) eco/m1/netlist.tcl,9_netlist)

# Clock figures of the archive, measured by the sign-off command with the revision's configuration
# eco/m1/eco.tcl leaves the checked archive as base.odb. The figures are passed to the revision's
# run with -D, where its goals hold the revision's figures to them.
M1_BASE_CLOCKS := $(M1_FLOW_DIR)/base_clocks.txt
M1_BASE_SIGNOFF := $(M1_FLOW_DIR)/signoff_base

m1-base-clocks: $(M1_BASE_CLOCKS)

$(M1_BASE_CLOCKS): $(M1_FLOW_DIR)/9_final.odb $(M1_CONFIG)
	mkdir -p $(M1_FLOW_DIR)/logs
	signoff run $(M1_CONFIG) --only clocks -j $(M1_SIGNOFF_CORES) --out $(M1_BASE_SIGNOFF) \
		-D m1_flow=$(M1_FLOW_DIR) -D final_odb=$(M1_FLOW_DIR)/base.odb > $(M1_FLOW_DIR)/logs/base_clocks.log 2>&1 \
		|| { tail -n 20 $(M1_FLOW_DIR)/logs/base_clocks.log; exit 1; }
	python3 -c 'import json, sys; \
		figures = json.load(open(sys.argv[1]))["figures"]; \
		names = ["clock_latency_ns", "clock_skew_ns", "clock_slew_ps"]; \
		missing = [name for name in names if not isinstance(figures.get(name), (int, float))]; \
		missing and sys.exit(f"m1: the archive run gave no {missing}, see $(M1_FLOW_DIR)/logs/base_clocks.log"); \
		print(" ".join(f"-D base_{name}={figures[name]!r}" for name in names))' \
		$(M1_BASE_SIGNOFF)/report.json > $@
	@echo "m1: clock figures of the archive: $$(cat $@)"

# Core clock insertion delay and skew over every sink, no worse than the archive's
# The archive has no parasitics of its own, so the clock script extracts it as eco/m1/eco.tcl extracts
# the revision. The revision is then held to the block's limits or the archive's figures, whichever
# is tighter. The archive's figures are read at the report's precision of 1 ps, so half of that is
# added to them.
m1-clock-report: $(M1_FLOW_DIR)/9_final.odb
	rm -f $(M1_FLOW_DIR)/reports/clock_base.rpt $(M1_FLOW_DIR)/reports/clock.rpt
	-$(call m1_eco_run,FLOW_DIR=$(M1_FLOW_DIR) BACK_END_THREADS=$(M1_CHECK_THREADS) CLOCK_DB=$(M1_FLOW_DIR)/base.odb \
		CLOCK_REPORT=$(M1_FLOW_DIR)/reports/clock_base.rpt $(M1_CHECK_OPENROAD) scripts/clock_report.tcl,clock_report_base)
	@set -e; \
	insertion=$$(awk '$$1 == "insertion" && $$2 == "delay" { printf "%.4f\n", ($$3 + 0.0005 < $$6 + 0) ? $$3 + 0.0005 : $$6 + 0 }' $(M1_FLOW_DIR)/reports/clock_base.rpt); \
	skew=$$(awk '$$1 == "skew" { printf "%.4f\n", ($$2 + 0.0005 < $$5 + 0) ? $$2 + 0.0005 : $$5 + 0 }' $(M1_FLOW_DIR)/reports/clock_base.rpt); \
	[ -n "$$insertion" ] && [ -n "$$skew" ] || { echo "m1: the archive's clock report has no insertion delay or skew"; exit 1; }; \
	echo "m1: revision held to $$insertion ns of insertion delay and $$skew ns of skew"; \
	$(call m1_eco_run,FLOW_DIR=$(M1_FLOW_DIR) BACK_END_THREADS=$(M1_CHECK_THREADS) CLOCK_DB=$< \
		CLOCK_SPEF=$(M1_FLOW_DIR)/views/rxfec_slow.spef CLOCK_REPORT=$(M1_FLOW_DIR)/reports/clock.rpt \
		CLOCK_INSERTION_LIMIT=$$insertion CLOCK_SKEW_LIMIT=$$skew $(M1_CHECK_OPENROAD) scripts/clock_report.tcl,clock_report)

# Scan chains of the archive, which the revision keeps
$(M1_FLOW_DIR)/scan_chains.txt: $(M1_FLOW_DIR)/9_final.odb eco/m1/chains.tcl scripts/scan_chains.tcl
	$(call m1_eco_run,FLOW_DIR=$(M1_FLOW_DIR) M1_CHAIN_DB=$(M1_FLOW_DIR)/base.odb M1_CHAINS=$@ \
		$(M1_CHECK_OPENROAD) eco/m1/chains.tcl,scan_chains)

# Shift a pattern through every chain of the revision's netlist
m1-scan-sim: $(M1_FLOW_DIR)/scan_chains.txt
	python3 scripts/scan_shift_sim.py --db $(M1_FLOW_DIR)/9_final.odb --chains $< --work $(M1_CHECKS_DIR)/scan

# No control output of the patched RTL may be unknown after reset
m1-four-state: m1-tree
	python3 scripts/four_state_sim.py --design $(M1_DIR)/design.json --bench $(M1_DIR)/tests/four_state_tb.sv \
		--work $(M1_CHECKS_DIR)/four-state

# The check must judge the patched RTL, so it must fail with the base's bench
# Packets to node 0x11 pass the patched node by, the bit-allocation table is never written, and the
# demapper's car_ready turns unknown.
m1-four-state-fault: m1-tree
	! python3 scripts/four_state_sim.py --design $(M1_DIR)/design.json --work $(M1_CHECKS_DIR)/four-state-fault
	grep -q "car_ready is x" $(M1_CHECKS_DIR)/four-state-fault/run.log
	@echo "m1-four-state-fault: the base's bench failed on the patched RTL"

# Floorplan and scan check on the revision, without its wires and fillers
$(M1_FLOW_DIR)/9_placed.odb: $(M1_FLOW_DIR)/9_final.odb eco/m1/placed.tcl
	$(call m1_eco_run,M1_ROUTED_DB=$< M1_PLACED_DB=$@ $(M1_CHECK_OPENROAD) eco/m1/placed.tcl,9_placed)

m1-floorplan: $(M1_FLOW_DIR)/9_placed.odb $(M1_FLOW_DIR)/padding.txt
	$(call m1_eco_run,FLOW_DIR=$(M1_FLOW_DIR) CHECK_DB=$< CHECK_STAGE=placed $(M1_CHECK_OPENROAD) scripts/check_floorplan.tcl,check_floorplan)

# Hand-off folder of the revision, beside the base's
# flow/handoff.mk is read in a make of its own for M1_FLOW_DIR, so that the base's rules for its
# final database and views are never read for the revision.
m1-handoff: m1-views
	$(MAKE) --no-print-directory -f eco/m1/handoff.mk m1-handoff M1_FLOW_DIR=$(M1_FLOW_DIR)
