# Spare cell report and its fault demonstration

SPARE_DB ?= $(FLOW_DIR)/9_final.odb
SPARE_REFERENCE ?= $(FLOW_DIR)/3_spare.odb
SPARE_OPENROAD = openroad -no_init -exit -threads 2
SPARE_FAULT_DIR := $(FLOW_DIR)/faults/spares

.PHONY: spare-report check-spare-faults

# Groups, kinds, reach and the spares' places against the stage that made them
spare-report: $(SPARE_DB) $(SPARE_REFERENCE) scripts/spare_report.tcl
	$(call log,SPARE_DB=$(SPARE_DB) SPARE_REFERENCE=$(SPARE_REFERENCE) $(SPARE_OPENROAD) scripts/spare_report.tcl,spare_report)

# The spare report must fail on a copy with one spare moved, one resized, one flop unclocked and the
# groups round u_ring_node removed, and name all four. The clock report must fail on the same copy and
# name the flop.
check-spare-faults: $(SPARE_DB) $(SPARE_REFERENCE) scripts/spare_report.tcl scripts/clock_report.tcl tests/cases/break_spares.tcl
	$(call log,SPARE_DB=$(SPARE_DB) SPARE_BROKEN=$(SPARE_FAULT_DIR)/broken.odb $(SPARE_OPENROAD) tests/cases/break_spares.tcl,break_spares)
	! SPARE_DB=$(SPARE_FAULT_DIR)/broken.odb SPARE_REFERENCE=$(SPARE_REFERENCE) SPARE_REPORT=$(SPARE_FAULT_DIR)/spares.rpt \
		$(SPARE_OPENROAD) scripts/spare_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/spare_broken.log
	for fault in moved resized; do \
		name=$$(awk -v fault=$$fault '$$1 == "fault:" && $$3 == fault { print $$2 }' $(FLOW_DIR)/logs/break_spares.log); \
		[ -n "$$name" ] && grep -q "^spare report:   differs: $$name $$fault " $(FLOW_DIR)/logs/spare_broken.log \
			|| { echo "spare report missed the $$fault spare $$name"; exit 1; }; \
		echo "spare report: caught $$name $$fault"; done
	grep -q "^spare report: FAIL reference " $(FLOW_DIR)/logs/spare_broken.log
	flop=$$(awk '$$1 == "fault:" && $$3 == "unclocked" { print $$2 }' $(FLOW_DIR)/logs/break_spares.log); \
		[ -n "$$flop" ] && grep -q "^spare report: FAIL clock .*$$flop/CLK on no net" $(FLOW_DIR)/logs/spare_broken.log \
		|| { echo "spare report missed the unclocked spare flop $$flop"; exit 1; }
	grep -q "^fault: u_ring_node groups .* removed " $(FLOW_DIR)/logs/break_spares.log \
		&& grep -Eq "^spare report: FAIL unit +u_ring_node: " $(FLOW_DIR)/logs/spare_broken.log \
		|| { echo "spare report missed the groups removed round u_ring_node"; exit 1; }
	@echo "spare report: caught the groups removed round u_ring_node"
	! CLOCK_DB=$(SPARE_FAULT_DIR)/broken.odb CLOCK_REPORT=$(SPARE_FAULT_DIR)/clock.rpt BACK_END_THREADS=2 \
		$(SPARE_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/spare_clock_broken.log
	flop=$$(awk '$$1 == "fault:" && $$3 == "unclocked" { print $$2 }' $(FLOW_DIR)/logs/break_spares.log); \
		grep -q "^  unclocked $$flop/CLK$$" $(SPARE_FAULT_DIR)/clock.rpt \
		&& grep -q "^FAIL spare flops without a core_clk arrival" $(SPARE_FAULT_DIR)/clock.rpt \
		|| { echo "clock report missed the unclocked spare flop $$flop"; exit 1; }
	@echo "check-spare-faults: the moved, the resized and the unclocked spare and the removed groups were caught"
