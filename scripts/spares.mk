# Spare cell report and its fault demonstration

SPARE_DB ?= $(FLOW_DIR)/9_final.odb
SPARE_REFERENCE ?= $(FLOW_DIR)/3_spare.odb
SPARE_OPENROAD = openroad -no_init -exit -threads 2
SPARE_FAULT_DIR := $(FLOW_DIR)/faults/spares

.PHONY: spare-report check-spare-faults

# Groups, kinds, reach and the spares' places against the stage that made them
spare-report: $(SPARE_DB) $(SPARE_REFERENCE) scripts/spare_report.tcl
	$(call log,SPARE_DB=$(SPARE_DB) SPARE_REFERENCE=$(SPARE_REFERENCE) $(SPARE_OPENROAD) scripts/spare_report.tcl,spare_report)

# The report must fail on a copy with one spare moved and one resized, and name both
check-spare-faults: $(SPARE_DB) $(SPARE_REFERENCE) scripts/spare_report.tcl tests/cases/break_spares.tcl
	$(call log,SPARE_DB=$(SPARE_DB) SPARE_BROKEN=$(SPARE_FAULT_DIR)/broken.odb $(SPARE_OPENROAD) tests/cases/break_spares.tcl,break_spares)
	! SPARE_DB=$(SPARE_FAULT_DIR)/broken.odb SPARE_REFERENCE=$(SPARE_REFERENCE) SPARE_REPORT=$(SPARE_FAULT_DIR)/spares.rpt \
		$(SPARE_OPENROAD) scripts/spare_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/spare_broken.log
	for fault in moved resized; do \
		name=$$(awk -v fault=$$fault '$$1 == "fault:" && $$3 == fault { print $$2 }' $(FLOW_DIR)/logs/break_spares.log); \
		[ -n "$$name" ] && grep -q "^spare report:   differs: $$name $$fault " $(FLOW_DIR)/logs/spare_broken.log \
			|| { echo "spare report missed the $$fault spare $$name"; exit 1; }; \
		echo "spare report: caught $$name $$fault"; done
	grep -q "^spare report: FAIL reference " $(FLOW_DIR)/logs/spare_broken.log
	@echo "check-spare-faults: the moved and the resized spare were caught"
