# rxfec metal revision 1: hand-off folder
# Run by the m1-handoff target with M1_FLOW_DIR. Only flow/handoff.mk is read, for the revision's
# folder, so no rule of the base's flow can start.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ifeq ($(M1_FLOW_DIR),)
$(error M1_FLOW_DIR must name the revision's flow folder)
endif
override FLOW_DIR := $(M1_FLOW_DIR)
override HANDOFF_DIR := $(FLOW_DIR)/handoff
override HANDOFF_WORK := $(FLOW_DIR)/handoff_work
export FLOW_DIR

include flow/handoff.mk

.PHONY: m1-handoff
m1-handoff: handoff
