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

# protocol models, outside CI
include model/murphi/model.mk

# cluster flow
FLOW_HOME ?= /opt/orfs/flow
# scan flops and clock gates may be sized once placed; synthesis maps neither
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
CLUSTER_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/plover_cluster/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/flow/plover_cluster \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(CLUSTER_DONT_USE) DFFHQx4_ASAP7_75t_*' \
	$(CLUSTER_FLOW_ARGS)

.PHONY: cluster-synth cluster-floorplan cluster-place

cluster-synth:
	$(CLUSTER_ORFS) synth

cluster-floorplan:
	$(CLUSTER_ORFS) floorplan

cluster-place:
	$(CLUSTER_ORFS) place
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/plover_cluster/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing

CLUSTER_PLACED = $(CURDIR)/$(BUILD)/flow/plover_cluster/results/asap7/plover_cluster/base/3_place.odb

.PHONY: cluster-check cluster-image

# the placed cluster against the floorplan rules, then the rules against their bad cases
cluster-check:
	CHECK_LEVEL=cluster CHECK_DB=$(CLUSTER_PLACED) CHECK_SETTINGS=$(CURDIR)/flow/plover_cluster/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	scripts/test_check_floorplan.sh $(CLUSTER_PLACED)

cluster-image:
	CLUSTER_DB=$(CLUSTER_PLACED) CLUSTER_IMAGE=$(CURDIR)/runs/plover_cluster_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/plover_cluster/image.tcl


# tile flow
TILE_WORK = $(CURDIR)/$(BUILD)/flow/plover_tile
TILE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/plover_tile/config.mk \
	WORK_HOME=$(TILE_WORK) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(CLUSTER_DONT_USE) DFFHQx4_ASAP7_75t_*'
TILE_RESULTS = $(TILE_WORK)/results/asap7/plover_tile/base
CLUSTER_RESULTS = $(CURDIR)/$(BUILD)/flow/plover_cluster/results/asap7/plover_cluster/base

.PHONY: tile-cluster-views tile-synth tile-floorplan tile-place tile-check tile-image

# the cluster's views come from its most advanced database; files that did not change keep their dates,
# so the tile is not synthesized again for nothing
tile-cluster-views:
	@database=""; \
	for stage in 4_cts 3_place 2_floorplan; do \
	  if [ -z "$$database" ] && [ -f $(CLUSTER_RESULTS)/$$stage.odb ]; then database=$(CLUSTER_RESULTS)/$$stage.odb; fi; \
	done; \
	if [ -z "$$database" ] && [ -f $(TILE_WORK)/cluster/plover_cluster.lef ]; then \
	  echo "no cluster database in $(CLUSTER_RESULTS), keeping the views from $$(cat $(TILE_WORK)/cluster/source)"; exit 0; \
	fi; \
	if [ -z "$$database" ]; then echo "no cluster database in $(CLUSTER_RESULTS)"; exit 1; fi; \
	mkdir -p $(TILE_WORK)/cluster/new; \
	for corner in slow fast; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/plover_tile/cluster_views.tcl RUN_LOG_NAME_STEM=cluster_views_$$corner \
	    CLUSTER_DB=$$database CLUSTER_CORNER=$$corner CLUSTER_VIEWS=$(TILE_WORK)/cluster/new \
	    CLUSTER_SDC=$(CURDIR)/constraints/plover_cluster.func.sdc || exit 1; \
	done; \
	for view in plover_cluster.lef plover_cluster_slow.lib plover_cluster_fast.lib; do \
	  cmp -s $(TILE_WORK)/cluster/new/$$view $(TILE_WORK)/cluster/$$view || cp $(TILE_WORK)/cluster/new/$$view $(TILE_WORK)/cluster/$$view; \
	done; \
	echo "$$database" > $(TILE_WORK)/cluster/source

tile-synth:
	$(TILE_ORFS) synth

tile-floorplan: tile-synth tile-cluster-views
	$(TILE_ORFS) floorplan

tile-place: tile-floorplan
	$(TILE_ORFS) place
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/plover_tile/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

tile-check:
	CHECK_LEVEL=tile CHECK_DB=$(TILE_RESULTS)/3_place.odb CHECK_SETTINGS=$(CURDIR)/flow/plover_tile/config.mk \
	  TILE_BUMP_FILE=$(TILE_WORK)/bumps.toml openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

tile-image:
	TILE_DB=$(TILE_RESULTS)/3_place.odb TILE_IMAGE=$(CURDIR)/runs/plover_tile_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/plover_tile/image.tcl
