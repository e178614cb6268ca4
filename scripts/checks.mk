# Scan shift and four-state checks

FLOW_DIR ?= build/flow
CHECKS_DIR ?= build/checks

# Newest stitched database, and the chain list written beside it
STITCHED_DBS = $(wildcard $(FLOW_DIR)/[4-9]_*.odb build/route/[4-9]_*.odb)
DB ?= $(if $(STITCHED_DBS),$(shell ls -t $(STITCHED_DBS) | head -n 1))
SCAN_CHAINS ?= $(dir $(DB))scan_chains.txt

.PHONY: scan-sim scan-sim-fault four-state four-state-fault

# Shift a pattern through every chain of the layout's netlist
scan-sim:
	$(if $(DB),,$(error no stitched database in $(FLOW_DIR) or build/route, give DB=path))
	python3 scripts/scan_shift_sim.py --db $(DB) --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/scan

# The shift check must fail on a netlist with a cut chain and a bypassed flop, and on a chain list
# that puts a spare flop at the end of chain 8
scan-sim-fault:
	$(if $(DB),,$(error no stitched database in $(FLOW_DIR) or build/route, give DB=path))
	mkdir -p $(CHECKS_DIR)/scan-fault
	SCAN_DB=$(abspath $(DB)) SCAN_NETLIST=$(abspath $(CHECKS_DIR))/scan-fault/netlist.v \
		openroad -no_init -exit -threads 1 scripts/scan_shift_sim.tcl
	python3 tests/scan_shift_fault.py $(CHECKS_DIR)/scan-fault/netlist.v $(SCAN_CHAINS) \
		$(CHECKS_DIR)/scan-fault/broken.v
	! python3 scripts/scan_shift_sim.py --netlist $(CHECKS_DIR)/scan-fault/broken.v --chains $(SCAN_CHAINS) \
		--work $(CHECKS_DIR)/scan-fault/sim
	grep -q "^  chain 2: .*: FAIL$$" $(CHECKS_DIR)/scan-fault/sim/run.log
	awk '$$1 == "chain" && $$2 == "5:" { found = $$8 == $$3 - 1 && $$10 == "FAIL" } END { exit !found }' \
		$(CHECKS_DIR)/scan-fault/sim/run.log
	test "$$(grep -c ': pass$$' $(CHECKS_DIR)/scan-fault/sim/run.log)" -eq 7
	spare=$$(awk '$$1 ~ /^sg13g2_sdf/ && $$2 ~ /^spare_/ { print $$2; exit }' $(CHECKS_DIR)/scan-fault/netlist.v); \
		[ -n "$$spare" ] || { echo "scan-sim-fault: the netlist has no spare flop"; exit 1; }; \
		{ cat $(SCAN_CHAINS); echo "8 $$(grep -c '^8 ' $(SCAN_CHAINS)) $$spare"; } > $(CHECKS_DIR)/scan-fault/spare_chains.txt
	! python3 scripts/scan_shift_sim.py --netlist $(CHECKS_DIR)/scan-fault/netlist.v \
		--chains $(CHECKS_DIR)/scan-fault/spare_chains.txt --work $(CHECKS_DIR)/scan-fault/spare
	grep -q "^FAIL scan-sim: 1 spare flops are on the chain list" $(CHECKS_DIR)/scan-fault/spare/run.log
	@echo "scan-sim-fault: the cut chain, the bypassed flop and the spare flop on a chain were caught, and the other seven chains passed"

# No control output may be unknown after reset
four-state:
	python3 scripts/four_state_sim.py --work $(CHECKS_DIR)/four-state

# The four-state check must fail when the ring node's output valid loses its reset
four-state-fault:
	! python3 scripts/four_state_sim.py --work $(CHECKS_DIR)/four-state-fault \
		--drop-reset rtl/rxfec_ring_node.sv:head_valid
	grep -q "ring_out_valid is x" $(CHECKS_DIR)/four-state-fault/run.log
	@echo "four-state-fault: the lost reset was caught"
