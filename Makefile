SHELL := /bin/bash
export TMPDIR ?= /tmp

PYTHON ?= python3
BUILD := build

.PHONY: all cases model ci signoff clean

all: cases

# bench inputs and expected results
cases:
	$(PYTHON) model/gen_cases.py

# continuous integration: see .ci/run
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*

# cluster flow
FLOW_HOME ?= /opt/orfs/flow
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
CLUSTER_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/plover_cluster/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/flow/plover_cluster \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(CLUSTER_DONT_USE) DFFHQx4_ASAP7_75t_*'

.PHONY: cluster-synth cluster-floorplan cluster-place

cluster-synth:
	$(CLUSTER_ORFS) synth

cluster-floorplan:
	$(CLUSTER_ORFS) floorplan

cluster-place:
	$(CLUSTER_ORFS) place
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/plover_cluster/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing


# tile flow
