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
export FLOW_HOME ?= /opt/orfs/flow
# scan flops and clock gates may be sized once placed; synthesis maps neither
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
CLUSTER_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/plover_cluster/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/flow/plover_cluster \
	NUM_CORES=6 \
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

# through global placement alone, as CI runs it, then legalized without resizing for the floorplan check
CLUSTER_GLOBAL_PLACED = $(CURDIR)/$(BUILD)/flow/plover_cluster/results/asap7/plover_cluster/base/3_3_place_legal.odb
.PHONY: cluster-global-place
cluster-global-place:
	$(CLUSTER_ORFS) $(CURDIR)/$(BUILD)/flow/plover_cluster/results/asap7/plover_cluster/base/3_3_place_gp.odb
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/legalize.tcl RUN_LOG_NAME_STEM=3_3_place_legal

.PHONY: cluster-check cluster-image

# the placed cluster against the floorplan rules, then the rules against their bad cases
cluster-check:
	CHECK_LEVEL=cluster CHECK_DB=$(CLUSTER_PLACED) CHECK_SETTINGS=$(CURDIR)/flow/plover_cluster/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	scripts/test_check_floorplan.sh $(CLUSTER_PLACED)

cluster-image:
	CLUSTER_DB=$(CLUSTER_PLACED) CLUSTER_IMAGE=$(CURDIR)/runs/plover_cluster_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/plover_cluster/image.tcl


# cluster from placement to gds; a stage runs again when the stage before it or one of its own scripts changes
CLUSTER_WORK = $(CURDIR)/$(BUILD)/flow/plover_cluster
CLUSTER_BASE = $(CLUSTER_WORK)/results/asap7/plover_cluster/base
CLUSTER_LOGS = $(CLUSTER_WORK)/logs/asap7/plover_cluster/base
CLUSTER_VIEWS = $(CLUSTER_WORK)/views
CLUSTER_REPORTS = $(CLUSTER_WORK)/reports/asap7/plover_cluster/base
CLUSTER_REPORT = $(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/plover_cluster/report_stage.tcl
CLUSTER_CTS_SCRIPTS = flow/plover_cluster/config.mk flow/lib/scan_stitch.tcl flow/lib/free_test_ports.tcl \
  flow/plover_cluster/cts.tcl flow/plover_cluster/cts_repair.tcl flow/plover_cluster/size_clock_gates.tcl

.PHONY: cluster-cts cluster-grt cluster-route cluster-finish cluster-views cluster-route-image cluster-reports

cluster-cts: $(CLUSTER_BASE)/4_cts.odb
cluster-grt: $(CLUSTER_BASE)/5_1_grt.odb
cluster-route: $(CLUSTER_BASE)/5_route.odb
cluster-finish: $(CLUSTER_BASE)/6_final.odb
cluster-views: $(CLUSTER_VIEWS)/plover_cluster.lef

$(CLUSTER_BASE)/4_cts.odb: $(CLUSTER_PLACED) $(CLUSTER_CTS_SCRIPTS)
	$(CLUSTER_ORFS) do-cts

$(CLUSTER_BASE)/5_1_grt.odb: $(CLUSTER_BASE)/4_cts.odb flow/plover_cluster/global_route.tcl
	$(CLUSTER_ORFS) do-5_1_grt

$(CLUSTER_BASE)/5_route.odb: $(CLUSTER_BASE)/5_1_grt.odb
	$(CLUSTER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# A layout that only feeds the next stage is finished without the flow's metrics and grid analysis, which nothing
# reads: only the database, netlist and parasitics that the next stage reads are written. Its gds is left to the
# pattern rules below.
INTERMEDIATE_FINISH = SKIP_REPORT_METRICS=1 PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=

$(CLUSTER_BASE)/6_final.odb: $(CLUSTER_BASE)/5_route.odb
	$(CLUSTER_ORFS) $(INTERMEDIATE_FINISH) do-finish

$(CLUSTER_WORK)/results/asap7/plover_cluster/%/6_final.gds: $(CLUSTER_WORK)/results/asap7/plover_cluster/%/6_final.odb
	$(CLUSTER_ORFS) FLOW_VARIANT=$* do-gds

# timing, clock, scan, area and routing figures of a stage
$(CLUSTER_REPORTS)/%_func.rpt: $(CLUSTER_BASE)/%.odb flow/plover_cluster/report_stage.tcl
	$(CLUSTER_REPORT) REPORT_STAGE=$* REPORT_MODE=func RUN_LOG_NAME_STEM=$*_report_func

# An ECO round reroutes a few thousand nets at most, but the detailed router still visits the whole block, and that
# holds most of the round's time. Its database does not depend on the thread count (round 2 gave the same database,
# netlist and parasitics at 6 and 9 threads), so the rounds of both levels take the cores that are free while they
# run, since nothing else does then.
ECO_THREADS = 14

# slew and hold ECO on the routed database, as the flow variant eco: only new and resized cells move and only their nets
# are routed again; its final report and gds then follow as for the base
CLUSTER_ECO = $(CLUSTER_WORK)/results/asap7/plover_cluster/eco
CLUSTER_ECO_REPORTS = $(CLUSTER_WORK)/reports/asap7/plover_cluster/eco
CLUSTER_ECO_HOLD_MARGIN = 5

.PHONY: cluster-eco
cluster-eco: $(CLUSTER_ECO)/6_final.odb

$(CLUSTER_ECO)/5_route.odb: $(CLUSTER_BASE)/6_final.odb flow/lib/eco.tcl
	mkdir -p $(CLUSTER_ECO) $(CLUSTER_ECO_REPORTS) $(CLUSTER_WORK)/logs/asap7/plover_cluster/eco
	cp $(CLUSTER_BASE)/scan_chains.txt $(CLUSTER_ECO)/scan_chains.txt
	$(CLUSTER_ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE_DB=$(CLUSTER_BASE)/5_route.odb ECO_SOURCE_SPEF=$(CLUSTER_BASE)/6_final.spef \
	  ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) ECO_SDC=$(CURDIR)/constraints/plover_cluster.func.sdc \
	  ECO_ROUTE_SETTINGS=$(CURDIR)/flow/plover_cluster/global_route.tcl

$(CLUSTER_ECO)/6_final.odb: $(CLUSTER_ECO)/5_route.odb
	$(CLUSTER_ORFS) FLOW_VARIANT=eco PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/lib/supply_connect.tcl $(INTERMEDIATE_FINISH) do-finish

$(CLUSTER_ECO_REPORTS)/6_final_func.rpt: $(CLUSTER_ECO)/6_final.odb flow/plover_cluster/report_stage.tcl
	$(CLUSTER_REPORT) FLOW_VARIANT=eco REPORT_STAGE=6_final REPORT_MODE=func RUN_LOG_NAME_STEM=6_final_report_func

# second round on the first round's routed database and its own extraction, for the endpoints that the reroute of
# the first round's 2,377 nets moved (s4: setup -0.085 ps, hold -2.7 ps at FF); a small setup margin keeps the
# round's own reroute from taking them back
CLUSTER_ECO2 = $(CLUSTER_WORK)/results/asap7/plover_cluster/eco2
CLUSTER_ECO2_REPORTS = $(CLUSTER_WORK)/reports/asap7/plover_cluster/eco2
CLUSTER_ECO2_SETUP_MARGIN = 2

.PHONY: cluster-eco2
cluster-eco2: $(CLUSTER_ECO2)/6_final.odb

$(CLUSTER_ECO2)/5_route.odb: $(CLUSTER_ECO)/6_final.odb flow/lib/eco.tcl
	mkdir -p $(CLUSTER_ECO2) $(CLUSTER_ECO2_REPORTS) $(CLUSTER_WORK)/logs/asap7/plover_cluster/eco2
	cp $(CLUSTER_ECO)/scan_chains.txt $(CLUSTER_ECO2)/scan_chains.txt
	$(CLUSTER_ORFS) FLOW_VARIANT=eco2 NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE_DB=$(CLUSTER_ECO)/5_route.odb ECO_SOURCE_SPEF=$(CLUSTER_ECO)/6_final.spef \
	  ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(CLUSTER_ECO2_SETUP_MARGIN) \
	  ECO_SDC=$(CURDIR)/constraints/plover_cluster.func.sdc ECO_ROUTE_SETTINGS=$(CURDIR)/flow/plover_cluster/global_route.tcl

$(CLUSTER_ECO2)/6_final.odb: $(CLUSTER_ECO2)/5_route.odb
	$(CLUSTER_ORFS) FLOW_VARIANT=eco2 PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/lib/supply_connect.tcl $(INTERMEDIATE_FINISH) do-finish

$(CLUSTER_ECO2_REPORTS)/6_final_func.rpt: $(CLUSTER_ECO2)/6_final.odb flow/plover_cluster/report_stage.tcl
	$(CLUSTER_REPORT) FLOW_VARIANT=eco2 REPORT_STAGE=6_final REPORT_MODE=func RUN_LOG_NAME_STEM=6_final_report_func

# third round: the second one's reroute of a 62-pin net that only passed a changed cell cost its far end 23.8 ps
# (s5: setup -23.4 ps on 6 endpoints), so wide nets beside changed cells now keep their wires
CLUSTER_ECO3 = $(CLUSTER_WORK)/results/asap7/plover_cluster/eco3
CLUSTER_ECO3_REPORTS = $(CLUSTER_WORK)/reports/asap7/plover_cluster/eco3
CLUSTER_ECO3_SETUP_MARGIN = 5
ECO_NEIGHBOUR_PINS = 16

.PHONY: cluster-eco3
cluster-eco3: $(CLUSTER_ECO3)/6_final.odb

$(CLUSTER_ECO3)/5_route.odb: $(CLUSTER_ECO2)/6_final.odb flow/lib/eco.tcl
	mkdir -p $(CLUSTER_ECO3) $(CLUSTER_ECO3_REPORTS) $(CLUSTER_WORK)/logs/asap7/plover_cluster/eco3
	cp $(CLUSTER_ECO2)/scan_chains.txt $(CLUSTER_ECO3)/scan_chains.txt
	$(CLUSTER_ORFS) FLOW_VARIANT=eco3 NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE_DB=$(CLUSTER_ECO2)/5_route.odb ECO_SOURCE_SPEF=$(CLUSTER_ECO2)/6_final.spef \
	  ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(CLUSTER_ECO3_SETUP_MARGIN) \
	  ECO_NEIGHBOUR_PINS=$(ECO_NEIGHBOUR_PINS) \
	  ECO_SDC=$(CURDIR)/constraints/plover_cluster.func.sdc ECO_ROUTE_SETTINGS=$(CURDIR)/flow/plover_cluster/global_route.tcl

$(CLUSTER_ECO3)/6_final.odb: $(CLUSTER_ECO3)/5_route.odb
	$(CLUSTER_ORFS) FLOW_VARIANT=eco3 PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/lib/supply_connect.tcl $(INTERMEDIATE_FINISH) do-finish

$(CLUSTER_ECO3_REPORTS)/6_final_func.rpt: $(CLUSTER_ECO3)/6_final.odb flow/plover_cluster/report_stage.tcl
	$(CLUSTER_REPORT) FLOW_VARIANT=eco3 REPORT_STAGE=6_final REPORT_MODE=func RUN_LOG_NAME_STEM=6_final_report_func

# fourth round: the third one's reroute of the 62-pin accumulate_first net, whose driver it had swapped to SLVT,
# left eight of its pins at 322 ps of slew at FF against 320 ps (s6), so slew is repaired with a 10% margin
CLUSTER_ECO4 = $(CLUSTER_WORK)/results/asap7/plover_cluster/eco4
CLUSTER_ECO4_REPORTS = $(CLUSTER_WORK)/reports/asap7/plover_cluster/eco4

.PHONY: cluster-eco4
cluster-eco4: $(CLUSTER_ECO4_REPORTS)/6_final_func.rpt

$(CLUSTER_ECO4)/5_route.odb: $(CLUSTER_ECO3)/6_final.odb flow/lib/eco.tcl
	mkdir -p $(CLUSTER_ECO4) $(CLUSTER_ECO4_REPORTS) $(CLUSTER_WORK)/logs/asap7/plover_cluster/eco4
	cp $(CLUSTER_ECO3)/scan_chains.txt $(CLUSTER_ECO4)/scan_chains.txt
	$(CLUSTER_ORFS) FLOW_VARIANT=eco4 NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE_DB=$(CLUSTER_ECO3)/5_route.odb ECO_SOURCE_SPEF=$(CLUSTER_ECO3)/6_final.spef \
	  ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(CLUSTER_ECO3_SETUP_MARGIN) ECO_SLEW_MARGIN=10 \
	  ECO_NEIGHBOUR_PINS=$(ECO_NEIGHBOUR_PINS) \
	  ECO_SDC=$(CURDIR)/constraints/plover_cluster.func.sdc ECO_ROUTE_SETTINGS=$(CURDIR)/flow/plover_cluster/global_route.tcl

$(CLUSTER_ECO4)/6_final.odb: $(CLUSTER_ECO4)/5_route.odb
	$(CLUSTER_ORFS) FLOW_VARIANT=eco4 PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/lib/supply_connect.tcl do-finish
	$(CLUSTER_ORFS) FLOW_VARIANT=eco4 do-gds

$(CLUSTER_ECO4_REPORTS)/6_final_func.rpt: $(CLUSTER_ECO4)/6_final.odb flow/plover_cluster/report_stage.tcl
	$(CLUSTER_REPORT) FLOW_VARIANT=eco4 REPORT_STAGE=6_final REPORT_MODE=func RUN_LOG_NAME_STEM=6_final_report_func

# fifth round, on the third: repair_design counted the accumulate_first net as repaired at FF and changed nothing,
# with or without a margin (s6, s7), so the drivers still over the slew limit at FF are sized up by the ECO itself
CLUSTER_ECO5 = $(CLUSTER_WORK)/results/asap7/plover_cluster/eco5
CLUSTER_ECO5_REPORTS = $(CLUSTER_WORK)/reports/asap7/plover_cluster/eco5

.PHONY: cluster-eco5
cluster-eco5: $(CLUSTER_ECO5_REPORTS)/6_final_func.rpt

$(CLUSTER_ECO5)/5_route.odb: $(CLUSTER_ECO3)/6_final.odb flow/lib/eco.tcl
	mkdir -p $(CLUSTER_ECO5) $(CLUSTER_ECO5_REPORTS) $(CLUSTER_WORK)/logs/asap7/plover_cluster/eco5
	cp $(CLUSTER_ECO3)/scan_chains.txt $(CLUSTER_ECO5)/scan_chains.txt
	$(CLUSTER_ORFS) FLOW_VARIANT=eco5 NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE_DB=$(CLUSTER_ECO3)/5_route.odb ECO_SOURCE_SPEF=$(CLUSTER_ECO3)/6_final.spef \
	  ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(CLUSTER_ECO3_SETUP_MARGIN) ECO_SLEW_CORNERS=fast \
	  ECO_NEIGHBOUR_PINS=$(ECO_NEIGHBOUR_PINS) \
	  ECO_SDC=$(CURDIR)/constraints/plover_cluster.func.sdc ECO_ROUTE_SETTINGS=$(CURDIR)/flow/plover_cluster/global_route.tcl

$(CLUSTER_ECO5)/6_final.odb: $(CLUSTER_ECO5)/5_route.odb
	$(CLUSTER_ORFS) FLOW_VARIANT=eco5 PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/lib/supply_connect.tcl do-finish
	$(CLUSTER_ORFS) FLOW_VARIANT=eco5 do-gds

$(CLUSTER_ECO5_REPORTS)/6_final_func.rpt: $(CLUSTER_ECO5)/6_final.odb flow/plover_cluster/report_stage.tcl
	$(CLUSTER_REPORT) FLOW_VARIANT=eco5 REPORT_STAGE=6_final REPORT_MODE=func RUN_LOG_NAME_STEM=6_final_report_func

# sixth round, on the third: the far loads of the accumulate_first net, which are the pins over the slew limit at
# FF, get a buffer of their own, so the driver and its wires stay as they are
CLUSTER_ECO6 = $(CLUSTER_WORK)/results/asap7/plover_cluster/eco6
CLUSTER_ECO6_REPORTS = $(CLUSTER_WORK)/reports/asap7/plover_cluster/eco6

.PHONY: cluster-eco6
cluster-eco6: $(CLUSTER_ECO6)/6_final.odb $(CLUSTER_ECO6)/6_final.gds

$(CLUSTER_ECO6)/5_route.odb: $(CLUSTER_ECO3)/6_final.odb flow/lib/eco.tcl
	mkdir -p $(CLUSTER_ECO6) $(CLUSTER_ECO6_REPORTS) $(CLUSTER_WORK)/logs/asap7/plover_cluster/eco6
	cp $(CLUSTER_ECO3)/scan_chains.txt $(CLUSTER_ECO6)/scan_chains.txt
	$(CLUSTER_ORFS) FLOW_VARIANT=eco6 NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE_DB=$(CLUSTER_ECO3)/5_route.odb ECO_SOURCE_SPEF=$(CLUSTER_ECO3)/6_final.spef \
	  ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(CLUSTER_ECO3_SETUP_MARGIN) ECO_SLEW_SPLIT_CORNERS=fast \
	  ECO_NEIGHBOUR_PINS=$(ECO_NEIGHBOUR_PINS) \
	  ECO_SDC=$(CURDIR)/constraints/plover_cluster.func.sdc ECO_ROUTE_SETTINGS=$(CURDIR)/flow/plover_cluster/global_route.tcl

$(CLUSTER_ECO6)/6_final.odb: $(CLUSTER_ECO6)/5_route.odb
	$(CLUSTER_ORFS) FLOW_VARIANT=eco6 PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/lib/supply_connect.tcl do-finish

$(CLUSTER_ECO6_REPORTS)/6_final_func.rpt: $(CLUSTER_ECO6)/6_final.odb flow/plover_cluster/report_stage.tcl
	$(CLUSTER_REPORT) FLOW_VARIANT=eco6 REPORT_STAGE=6_final REPORT_MODE=func RUN_LOG_NAME_STEM=6_final_report_func

# Round 4 repaired the slew but its reroute took setup to -9.9 ps on 5 endpoints, and round 5's larger driver
# rerouted the net into 21 pins over the limit (s9). Round 6 meets the slew limit with setup and hold kept (c17), so
# the final layout is round 6's. One corner a session, since several loaded give every view the slow clock-to-output,
# the sessions side by side.
CLUSTER_FINAL = $(CLUSTER_ECO6)
CLUSTER_MODES = func shift capture mbist
$(CLUSTER_VIEWS)/plover_cluster.lef: $(CLUSTER_FINAL)/6_final.odb $(CLUSTER_FINAL)/6_final.gds flow/plover_cluster/views.tcl
	mkdir -p $(CLUSTER_VIEWS)
	pids=""; \
	for corner in slow typical fast; do \
	  $(CLUSTER_ORFS) FLOW_VARIANT=$(notdir $(CLUSTER_FINAL)) run RUN_SCRIPT=$(CURDIR)/flow/plover_cluster/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_DIR=$(CLUSTER_VIEWS) > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for mode in $(CLUSTER_MODES); do \
	  $(CLUSTER_ORFS) FLOW_VARIANT=$(notdir $(CLUSTER_FINAL)) run RUN_SCRIPT=$(CURDIR)/flow/plover_cluster/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$mode VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_DIR=$(CLUSTER_VIEWS) > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then \
	  rm -f $@; echo "FAIL: a views session of $(notdir $(CLUSTER_FINAL)), see its views_*.log"; exit 1; \
	fi
	cp $(CLUSTER_FINAL)/6_final.v $(CLUSTER_VIEWS)/plover_cluster.v
	cp $(CLUSTER_FINAL)/6_final.spef $(CLUSTER_VIEWS)/plover_cluster.spef
	cp $(CLUSTER_FINAL)/6_final.gds $(CLUSTER_VIEWS)/plover_cluster.gds

# every stage report of the base and the final layout's, which no later step reads, so make signoff writes them beside
# the tile flow
CLUSTER_STAGE_REPORTS = $(addprefix $(CLUSTER_REPORTS)/,4_cts_func.rpt 5_1_grt_func.rpt 5_route_func.rpt 6_final_func.rpt) \
  $(CLUSTER_WORK)/reports/asap7/plover_cluster/$(notdir $(CLUSTER_FINAL))/6_final_func.rpt
cluster-reports: $(CLUSTER_STAGE_REPORTS)

# the cluster's sign-off feed points at the tile's landing pitch, committed as signoff/plover_cluster.landings.toml
.PHONY: cluster-landings
cluster-landings: $(CLUSTER_WORK)/landings.toml

$(CLUSTER_WORK)/landings.toml: $(CLUSTER_FINAL)/6_final.odb flow/plover_cluster/landings.tcl
	LANDINGS_DB=$(CLUSTER_FINAL)/6_final.odb LANDINGS_FILE=$@ LANDING_PITCH=25 \
	  openroad -exit -no_init -no_splash flow/plover_cluster/landings.tcl

cluster-route-image:
	CLUSTER_DB=$(CLUSTER_FINAL)/6_final.odb CLUSTER_IMAGE=$(CURDIR)/runs/plover_cluster_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/plover_cluster/image.tcl


# tile flow
TILE_WORK = $(CURDIR)/$(BUILD)/flow/plover_tile
TILE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/plover_tile/config.mk \
	WORK_HOME=$(TILE_WORK) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(CLUSTER_DONT_USE) DFFHQx4_ASAP7_75t_*'
TILE_RESULTS = $(TILE_WORK)/results/asap7/plover_tile/base
CLUSTER_RESULTS = $(CURDIR)/$(BUILD)/flow/plover_cluster/results/asap7/plover_cluster/base

.PHONY: tile-cluster-views tile-synth tile-netlist tile-floorplan tile-place tile-check tile-image

# the cluster's views are its hand-off views once it is routed, else they come from its most advanced database;
# files that did not change keep their dates, so the tile is not synthesized again for nothing
tile-cluster-views:
	@if [ -f $(CLUSTER_VIEWS)/plover_cluster.lef ] && [ -f $(CLUSTER_VIEWS)/plover_cluster_fast.lib ]; then \
	  mkdir -p $(TILE_WORK)/cluster; \
	  for view in plover_cluster.lef plover_cluster_slow.lib plover_cluster_typical.lib plover_cluster_fast.lib; do \
	    cmp -s $(CLUSTER_VIEWS)/$$view $(TILE_WORK)/cluster/$$view || cp $(CLUSTER_VIEWS)/$$view $(TILE_WORK)/cluster/$$view; \
	  done; \
	  echo "$(CLUSTER_VIEWS)" > $(TILE_WORK)/cluster/source; exit 0; \
	fi; \
	database=""; \
	for stage in 4_cts 3_place 2_floorplan; do \
	  if [ -z "$$database" ] && [ -f $(CLUSTER_RESULTS)/$$stage.odb ]; then database=$(CLUSTER_RESULTS)/$$stage.odb; fi; \
	done; \
	if [ -z "$$database" ] && [ -f $(TILE_WORK)/cluster/plover_cluster.lef ]; then \
	  echo "no cluster database in $(CLUSTER_RESULTS), keeping the views from $$(cat $(TILE_WORK)/cluster/source)"; exit 0; \
	fi; \
	if [ -z "$$database" ]; then echo "no cluster database in $(CLUSTER_RESULTS)"; exit 1; fi; \
	mkdir -p $(TILE_WORK)/cluster/new; \
	for corner in slow typical fast; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/plover_tile/cluster_views.tcl RUN_LOG_NAME_STEM=cluster_views_$$corner \
	    CLUSTER_DB=$$database CLUSTER_CORNER=$$corner CLUSTER_VIEWS=$(TILE_WORK)/cluster/new \
	    CLUSTER_SDC=$(CURDIR)/constraints/plover_cluster.func.sdc || exit 1; \
	done; \
	for view in plover_cluster.lef plover_cluster_slow.lib plover_cluster_typical.lib plover_cluster_fast.lib; do \
	  cmp -s $(TILE_WORK)/cluster/new/$$view $(TILE_WORK)/cluster/$$view || cp $(TILE_WORK)/cluster/new/$$view $(TILE_WORK)/cluster/$$view; \
	done; \
	echo "$$database" > $(TILE_WORK)/cluster/source

# the synthesized database reads the cluster's abstract
tile-synth: tile-cluster-views
	$(TILE_ORFS) synth

# the synthesized netlist alone, which needs no cluster views
tile-netlist:
	$(TILE_ORFS) do-yosys-canonicalize do-yosys

tile-floorplan: tile-synth
	$(TILE_ORFS) floorplan

tile-place: tile-floorplan
	$(TILE_ORFS) place
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/plover_tile/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

tile-check:
	CHECK_LEVEL=tile CHECK_DB=$(TILE_RESULTS)/3_place.odb CHECK_SETTINGS=$(CURDIR)/flow/plover_tile/config.mk \
	  TILE_BUMP_FILE=$(TILE_WORK)/bumps.toml openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	TILE_BUMP_FILE=$(TILE_WORK)/bumps.toml scripts/test_check_floorplan.sh tile $(TILE_RESULTS)/3_place.odb

tile-image:
	TILE_DB=$(TILE_RESULTS)/3_place.odb TILE_IMAGE=$(CURDIR)/runs/plover_tile_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/plover_tile/image.tcl


# tile from placement to gds; a stage runs again when the stage before it, one of its own scripts or the cluster's
# timing model changes
TILE_LOGS = $(TILE_WORK)/logs/asap7/plover_tile/base
TILE_VIEWS = $(TILE_WORK)/views
TILE_REPORT = $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/plover_tile/report_stage.tcl
TILE_CLUSTER_MODELS = $(TILE_WORK)/cluster/plover_cluster_slow.lib $(TILE_WORK)/cluster/plover_cluster_fast.lib
TILE_CTS_SCRIPTS = flow/lib/scan_stitch.tcl flow/lib/free_test_ports.tcl flow/plover_tile/stall.tcl \
  flow/plover_tile/cts.tcl flow/plover_tile/clock_trunk.tcl flow/plover_tile/clock_leaves.tcl flow/plover_tile/cts_repair.tcl \
  flow/plover_tile/size_clock_gates.tcl flow/plover_tile/clock_balance.tcl flow/plover_tile/test_hold.tcl
TILE_REPORTS = $(TILE_WORK)/reports/asap7/plover_tile/base
TILE_MODES = shift capture mbist func

.PHONY: tile-cts tile-grt tile-route tile-finish tile-views tile-route-image tile-reports

tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-finish: $(TILE_RESULTS)/6_final.odb
tile-views: $(TILE_VIEWS)/plover_tile.lef

# a stage's report in every mode, the modes side by side with two threads each, so the four stay within the stage's
# eight (variant, stage); the functional report is the target and goes when any mode fails
TILE_REPORT_THREADS = 2
define tile_mode_reports
	pids=""; \
	for mode in $(TILE_MODES); do \
	  $(TILE_REPORT) FLOW_VARIANT=$(1) NUM_CORES=$(TILE_REPORT_THREADS) REPORT_STAGE=$(2) REPORT_MODE=$$mode \
	    RUN_LOG_NAME_STEM=$(2)_report_$$mode > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then \
	  rm -f $@; echo "FAIL: a $(2) report of $(1), see $(TILE_WORK)/logs/asap7/plover_tile/$(1)/$(2)_report_*.log"; exit 1; \
	fi
endef

$(TILE_REPORTS)/%_func.rpt: $(TILE_RESULTS)/%.odb flow/plover_tile/report_stage.tcl
	$(call tile_mode_reports,base,$*)

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_CTS_SCRIPTS) $(TILE_CLUSTER_MODELS)
	$(TILE_ORFS) do-cts
	for mode in capture shift; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/plover_tile/test_hold.tcl TEST_MODE=$$mode RUN_LOG_NAME_STEM=4_2_hold_$$mode || \
	    { rm -f $@; exit 1; }; \
	done

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb flow/plover_tile/global_route.tcl flow/plover_tile/global_route_balance.tcl\
  flow/plover_tile/clock_balance.tcl
	$(TILE_ORFS) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) $(INTERMEDIATE_FINISH) do-finish

# the cluster's gds goes into the merge when it exists; until then the tile's gds holds the cluster as an empty cell.
# A new cluster gds merges again.
$(TILE_WORK)/results/asap7/plover_tile/%/6_final.gds: $(TILE_WORK)/results/asap7/plover_tile/%/6_final.odb \
  $(wildcard $(CLUSTER_VIEWS)/plover_cluster.gds)
	$(TILE_ORFS) FLOW_VARIANT=$* do-gds

# Hold in the test modes first, as the flow variant eco_test, in capture mode, where one clock reaches the ring's and
# the core's trees and the clock gates pass it. The global route's second balance moves the trees after the hold
# repair of the tree's stage, and left the tester's scan_in[39] into the ring chain and the crossing at -156.6 ps at
# SS in shift and capture (run t11). Its margin covers the functional round's reroute after it.
TILE_ECO_TEST = $(TILE_WORK)/results/asap7/plover_tile/eco_test
TILE_ECO_TEST_REPORTS = $(TILE_WORK)/reports/asap7/plover_tile/eco_test
TILE_ECO_TEST_HOLD_MARGIN = 10

$(TILE_ECO_TEST)/5_route.odb: $(TILE_RESULTS)/6_final.odb flow/lib/eco.tcl
	mkdir -p $(TILE_ECO_TEST) $(TILE_ECO_TEST_REPORTS) $(TILE_WORK)/logs/asap7/plover_tile/eco_test
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE_ECO_TEST)/scan_chains.txt
	$(TILE_ORFS) FLOW_VARIANT=eco_test NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE_DB=$(TILE_RESULTS)/5_route.odb ECO_SOURCE_SPEF=$(TILE_RESULTS)/6_final.spef \
	  ECO_HOLD_MARGIN=$(TILE_ECO_TEST_HOLD_MARGIN) ECO_NEIGHBOUR_PINS=$(ECO_NEIGHBOUR_PINS) ECO_PLACEMENT_ESTIMATES=1 \
	  ECO_SDC=$(CURDIR)/constraints/plover_tile.capture.sdc ECO_SDC_AFTER_PARASITICS=1 \
	  ECO_ROUTE_SETTINGS=$(CURDIR)/flow/plover_tile/global_route.tcl

$(TILE_ECO_TEST)/6_final.odb: $(TILE_ECO_TEST)/5_route.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_test $(INTERMEDIATE_FINISH) do-finish

# then shift mode, as the flow variant eco_shift. The capture round, timed with the port budgets' reference chosen on
# the extracted parasitics, left scan_in[39] into the ring chain at -20.0 ps at SS in shift (run t14), since shift
# and capture clock the ring's tree alike but the capture repair met its margin on placement estimates.
TILE_ECO_SHIFT = $(TILE_WORK)/results/asap7/plover_tile/eco_shift
TILE_ECO_SHIFT_REPORTS = $(TILE_WORK)/reports/asap7/plover_tile/eco_shift
TILE_ECO_SHIFT_HOLD_MARGIN = 12

$(TILE_ECO_SHIFT)/5_route.odb: $(TILE_ECO_TEST)/6_final.odb flow/lib/eco.tcl flow/lib/net_names.tcl
	mkdir -p $(TILE_ECO_SHIFT) $(TILE_ECO_SHIFT_REPORTS) $(TILE_WORK)/logs/asap7/plover_tile/eco_shift
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE_ECO_SHIFT)/scan_chains.txt
	$(TILE_ORFS) FLOW_VARIANT=eco_shift NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE_DB=$(TILE_ECO_TEST)/5_route.odb ECO_SOURCE_SPEF=$(TILE_ECO_TEST)/6_final.spef \
	  ECO_HOLD_MARGIN=$(TILE_ECO_SHIFT_HOLD_MARGIN) ECO_NEIGHBOUR_PINS=$(ECO_NEIGHBOUR_PINS) ECO_PLACEMENT_ESTIMATES=1 \
	  ECO_SDC=$(CURDIR)/constraints/plover_tile.shift.sdc ECO_SDC_AFTER_PARASITICS=1 ECO_FILLERS_FIRST=1 \
	  ECO_ROUTE_SETTINGS=$(CURDIR)/flow/plover_tile/global_route.tcl
	$(TILE_ORFS) FLOW_VARIANT=eco_shift run RUN_SCRIPT=$(CURDIR)/flow/lib/net_names.tcl RUN_LOG_NAME_STEM=5_5_net_names \
	  NET_NAMES_DB=$(TILE_ECO_SHIFT)/5_route.odb

$(TILE_ECO_SHIFT)/6_final.odb: $(TILE_ECO_SHIFT)/5_route.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_shift $(INTERMEDIATE_FINISH) do-finish

# then slew, setup and hold in the functional mode on that layout, as the flow variant eco, with the same script as
# the cluster's. The resizer read a scan path's hold 9.3 ps better on its estimates than the extraction did (run t14:
# -2.4 ps at FF after a round with a 5 ps margin that changed nothing), so the margin is 12 ps.
TILE_ECO = $(TILE_WORK)/results/asap7/plover_tile/eco
TILE_ECO_REPORTS = $(TILE_WORK)/reports/asap7/plover_tile/eco
TILE_ECO_HOLD_MARGIN = 12
TILE_ECO_SETUP_MARGIN = 5

.PHONY: tile-eco
tile-eco: $(TILE_ECO)/6_final.odb

$(TILE_ECO)/5_route.odb: $(TILE_ECO_SHIFT)/6_final.odb flow/lib/eco.tcl flow/lib/net_names.tcl
	mkdir -p $(TILE_ECO) $(TILE_ECO_REPORTS) $(TILE_WORK)/logs/asap7/plover_tile/eco
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE_ECO)/scan_chains.txt
	$(TILE_ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE_DB=$(TILE_ECO_SHIFT)/5_route.odb ECO_SOURCE_SPEF=$(TILE_ECO_SHIFT)/6_final.spef \
	  ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) ECO_NEIGHBOUR_PINS=$(ECO_NEIGHBOUR_PINS) \
	  ECO_SLEW_CORNERS="slow fast" ECO_SLEW_SPLIT_CORNERS="slow fast" ECO_PLACEMENT_ESTIMATES=1 \
	  ECO_SDC=$(CURDIR)/constraints/plover_tile.func.sdc ECO_SDC_AFTER_PARASITICS=1 ECO_FILLERS_FIRST=1 \
	  ECO_ROUTE_SETTINGS=$(CURDIR)/flow/plover_tile/global_route.tcl
	$(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/lib/net_names.tcl RUN_LOG_NAME_STEM=5_5_net_names \
	  NET_NAMES_DB=$(TILE_ECO)/5_route.odb

$(TILE_ECO)/6_final.odb: $(TILE_ECO)/5_route.odb
	$(TILE_ORFS) FLOW_VARIANT=eco $(INTERMEDIATE_FINISH) do-finish

$(TILE_ECO_REPORTS)/6_final_func.rpt: $(TILE_ECO)/6_final.odb flow/plover_tile/report_stage.tcl
	$(call tile_mode_reports,eco,6_final)

# Last, as the flow variant eco_clock, register clock pins still over the clock slew limit on the routes move to a
# neighbouring leaf. The limit is taken at the slow corner, where every clock pin's slew is above its typical one.
TILE_ECO_CLOCK = $(TILE_WORK)/results/asap7/plover_tile/eco_clock
TILE_ECO_CLOCK_REPORTS = $(TILE_WORK)/reports/asap7/plover_tile/eco_clock
TILE_ECO_CLOCK_SLEW = 60

.PHONY: tile-eco-clock
tile-eco-clock: $(TILE_ECO_CLOCK)/6_final.odb $(TILE_ECO_CLOCK)/6_final.gds

$(TILE_ECO_CLOCK)/5_route.odb: $(TILE_ECO)/6_final.odb flow/plover_tile/eco_clock.tcl
	mkdir -p $(TILE_ECO_CLOCK) $(TILE_ECO_CLOCK_REPORTS) $(TILE_WORK)/logs/asap7/plover_tile/eco_clock
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE_ECO_CLOCK)/scan_chains.txt
	$(TILE_ORFS) FLOW_VARIANT=eco_clock NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/plover_tile/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE_DB=$(TILE_ECO)/5_route.odb ECO_SOURCE_SPEF=$(TILE_ECO)/6_final.spef ECO_CLOCK_SLEW=$(TILE_ECO_CLOCK_SLEW) \
	  ECO_SDC=$(CURDIR)/constraints/plover_tile.func.sdc ECO_ROUTE_SETTINGS=$(CURDIR)/flow/plover_tile/global_route.tcl

$(TILE_ECO_CLOCK)/6_final.odb: $(TILE_ECO_CLOCK)/5_route.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_clock do-finish

$(TILE_ECO_CLOCK_REPORTS)/6_final_func.rpt: $(TILE_ECO_CLOCK)/6_final.odb flow/plover_tile/report_stage.tcl
	$(call tile_mode_reports,eco_clock,6_final)

# Then, as the flow variant eco_cuts, route cuts that the deck's corner rule for V1 forbids next to a cut inside a
# cell are routed again (flow/plover_tile/eco_cuts.tcl).
TILE_ECO_CUTS = $(TILE_WORK)/results/asap7/plover_tile/eco_cuts
TILE_ECO_CUTS_REPORTS = $(TILE_WORK)/reports/asap7/plover_tile/eco_cuts

.PHONY: tile-eco-cuts
tile-eco-cuts: $(TILE_ECO_CUTS)/6_final.odb $(TILE_ECO_CUTS)/6_final.gds

$(TILE_ECO_CUTS)/5_route.odb: $(TILE_ECO_CLOCK)/6_final.odb flow/plover_tile/eco_cuts.tcl
	mkdir -p $(TILE_ECO_CUTS) $(TILE_ECO_CUTS_REPORTS) $(TILE_WORK)/logs/asap7/plover_tile/eco_cuts
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE_ECO_CUTS)/scan_chains.txt
	$(TILE_ORFS) FLOW_VARIANT=eco_cuts NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/plover_tile/eco_cuts.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE_DB=$(TILE_ECO_CLOCK)/5_route.odb ECO_ROUTE_SETTINGS=$(CURDIR)/flow/plover_tile/global_route.tcl

$(TILE_ECO_CUTS)/6_final.odb: $(TILE_ECO_CUTS)/5_route.odb
	$(TILE_ORFS) FLOW_VARIANT=eco_cuts do-finish

$(TILE_ECO_CUTS_REPORTS)/6_final_func.rpt: $(TILE_ECO_CUTS)/6_final.odb flow/plover_tile/report_stage.tcl
	$(call tile_mode_reports,eco_cuts,6_final)

# one corner a session, since several loaded give every view the slow clock-to-output, the sessions side by side;
# TILE_FINAL names the results folder of the flow variant that the views come from
TILE_FINAL = $(TILE_ECO_CUTS)
$(TILE_VIEWS)/plover_tile.lef: $(TILE_FINAL)/6_final.odb $(TILE_FINAL)/6_final.gds flow/plover_tile/views.tcl
	mkdir -p $(TILE_VIEWS)
	pids=""; \
	for corner in slow typical fast; do \
	  $(TILE_ORFS) FLOW_VARIANT=$(notdir $(TILE_FINAL)) run RUN_SCRIPT=$(CURDIR)/flow/plover_tile/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_DIR=$(TILE_VIEWS) > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for mode in $(TILE_MODES); do \
	  $(TILE_ORFS) FLOW_VARIANT=$(notdir $(TILE_FINAL)) run RUN_SCRIPT=$(CURDIR)/flow/plover_tile/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$mode VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_DIR=$(TILE_VIEWS) > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then \
	  rm -f $@; echo "FAIL: a views session of $(notdir $(TILE_FINAL)), see its views_*.log"; exit 1; \
	fi
	cp $(TILE_FINAL)/6_final.v $(TILE_VIEWS)/plover_tile.v
	cp $(TILE_FINAL)/6_final.spef $(TILE_VIEWS)/plover_tile.spef
	cp $(TILE_FINAL)/6_final.gds $(TILE_VIEWS)/plover_tile.gds

# every stage report of the base in every mode and the final layout's, which no later step reads, so make signoff
# writes them beside the tile's sign-off run
TILE_STAGE_REPORTS = $(addprefix $(TILE_REPORTS)/,4_cts_func.rpt 5_1_grt_func.rpt 5_route_func.rpt 6_final_func.rpt) \
  $(TILE_WORK)/reports/asap7/plover_tile/$(notdir $(TILE_FINAL))/6_final_func.rpt
tile-reports: $(TILE_STAGE_REPORTS)

# the bump feed points that the power grid stage wrote, as the sign-off configuration's power table;
# committed as signoff/plover_tile.bumps.toml
.PHONY: tile-bumps
tile-bumps: $(TILE_WORK)/bumps_power.toml

$(TILE_WORK)/bumps_power.toml: $(TILE_WORK)/bumps.toml
	{ echo "# generated by make tile-bumps from the feed points of flow/plover_tile/bumps.tcl; do not edit"; \
	  echo "[power]"; cat $<; } > $@

tile-route-image:
	TILE_DB=$(TILE_FINAL)/6_final.odb TILE_IMAGE=$(CURDIR)/runs/plover_tile_route.png TILE_IMAGE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/plover_tile/image.tcl


# own checks
OWN_WORK = $(CURDIR)/$(BUILD)/owncheck
OWN_OPENROAD = openroad -exit -no_init -no_splash
IVERILOG ?= iverilog
VVP ?= vvp

.PHONY: cluster-vt tile-vt vt-selftest xcheck-rtl xcheck-netlist xcheck-selftest

# threshold flavors on the final database, else on the most advanced one of the base
define vt_check
	@database=""; \
	[ -f $(2)/6_final.odb ] && database=$(2)/6_final.odb; \
	for stage in 6_final 5_route 4_cts 3_place 3_3_place_legal; do \
	  if [ -z "$$database" ] && [ -f $(1)/$$stage.odb ]; then database=$(1)/$$stage.odb; fi; \
	done; \
	if [ -z "$$database" ]; then echo "FAIL vt: no placed database in $(1)"; exit 1; fi; \
	echo "database: $$database"; \
	VT_DB=$$database $(OWN_OPENROAD) scripts/check_vt_share.tcl
endef

cluster-vt:
	$(call vt_check,$(CLUSTER_RESULTS),$(CLUSTER_FINAL))

tile-vt:
	$(call vt_check,$(TILE_RESULTS),$(TILE_FINAL))

VT_CASE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
	asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

# the share check against a missing database and a placement with two SLVT cells in three
vt-selftest:
	@mkdir -p $(OWN_WORK)
	@if VT_DB=$(OWN_WORK)/missing.odb $(OWN_OPENROAD) scripts/check_vt_share.tcl > $(OWN_WORK)/vt_missing.log 2>&1; then \
	  echo "FAIL vt-selftest: the check passed without a database"; exit 1; \
	fi; \
	echo "ok   missing database: $$(grep -m1 '^FAIL vt:' $(OWN_WORK)/vt_missing.log)"
	@printf 'read_lef %s\n' $(VT_CASE_LEFS) > $(OWN_WORK)/vt_case.tcl
	@printf 'read_def tests/cases/vt_slvt_majority.def\nwrite_db $(OWN_WORK)/vt_slvt_majority.odb\n' >> $(OWN_WORK)/vt_case.tcl
	@$(OWN_OPENROAD) $(OWN_WORK)/vt_case.tcl > $(OWN_WORK)/vt_case.log 2>&1 || \
	  { echo "FAIL vt-selftest: case not built, see $(OWN_WORK)/vt_case.log"; exit 1; }
	@if VT_DB=$(OWN_WORK)/vt_slvt_majority.odb $(OWN_OPENROAD) scripts/check_vt_share.tcl > $(OWN_WORK)/vt_case_check.log 2>&1; then \
	  echo "FAIL vt-selftest: the check passed on tests/cases/vt_slvt_majority.def"; exit 1; \
	fi; \
	grep -q '^FAIL vt: SLVT is' $(OWN_WORK)/vt_case_check.log || \
	  { echo "FAIL vt-selftest: no share violation in $(OWN_WORK)/vt_case_check.log"; exit 1; }; \
	echo "ok   slvt majority: $$(grep -m1 '^FAIL vt:' $(OWN_WORK)/vt_case_check.log)"

XCHECK_RTL = $(wildcard rtl/*.sv)
XCHECK_NETLIST ?= $(TILE_RESULTS)/1_2_yosys.v $(CLUSTER_RESULTS)/1_2_yosys.v
XCHECK_SRAMS = $(wildcard tb/models/*.v)
XCHECK_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
XCHECK_CELLS = $(OWN_WORK)/cells/asap7_L.v $(OWN_WORK)/cells/asap7_SL.v $(OWN_WORK)/cells/asap7_R.v

.PHONY: xcheck-kit

# the kit ships RVT models only, so the other flavors are renamed copies made afresh in the build folder
$(OWN_WORK)/cells/asap7_%.v: xcheck-kit
	@test -n "$(XCHECK_KIT_MODELS)" || { echo "FAIL xcheck: no kit Verilog under $(FLOW_HOME)/platforms/asap7"; exit 1; }
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(XCHECK_KIT_MODELS) > $@.new
	@mv $@.new $@

xcheck-kit:

# compile: name, sources, cell models, defines
define xcheck_compile
	@command -v $(IVERILOG) > /dev/null || { echo "FAIL xcheck $(1): $(IVERILOG) not found"; exit 1; }
	@test -n "$(XCHECK_SRAMS)" || { echo "FAIL xcheck $(1): no SRAM models in tb/models"; exit 1; }
	@$(IVERILOG) -g2012 $(4) -s reset_xcheck_tb -o $(OWN_WORK)/$(1).vvp tests/reset_xcheck_tb.sv $(2) $(XCHECK_SRAMS) \
	  $(addprefix -l ,$(3)) > $(OWN_WORK)/$(1).compile.log 2>&1 || \
	  { grep -v '^.*: sorry:' $(OWN_WORK)/$(1).compile.log | head -5; echo "FAIL xcheck $(1): not compiled, see $(OWN_WORK)/$(1).compile.log"; exit 1; }
endef

# run: passes on a clean end with no unknown output and no failed assertion
define xcheck_run
	@$(VVP) -n $(OWN_WORK)/$(1).vvp > $(OWN_WORK)/$(1).log 2>&1; status=$$?; \
	grep -m 10 '^XCHECK: .* has an unknown bit at ' $(OWN_WORK)/$(1).log; \
	grep '^XCHECK' $(OWN_WORK)/$(1).log | grep -v ' has an unknown bit at '; \
	if [ $$status -ne 0 ] || ! grep -qx 'XCHECK PASS' $(OWN_WORK)/$(1).log || grep -q '^\(ERROR\|FATAL\)' $(OWN_WORK)/$(1).log; then \
	  echo "FAIL xcheck $(1): see $(OWN_WORK)/$(1).log"; exit 1; \
	fi
endef

xcheck-rtl: $(OWN_WORK)/cells/asap7_L.v
	$(call xcheck_compile,rtl,$(XCHECK_RTL),$(OWN_WORK)/cells/asap7_L.v,)
	$(call xcheck_run,rtl)

xcheck-netlist: $(XCHECK_CELLS)
	@test -n "$(strip $(XCHECK_NETLIST))" || { echo "FAIL xcheck netlist: XCHECK_NETLIST is empty"; exit 1; }
	@for netlist in $(XCHECK_NETLIST); do \
	  [ -f $$netlist ] || { echo "FAIL xcheck netlist: no $$netlist"; exit 1; }; \
	  echo "netlist: $$netlist"; \
	done
	$(call xcheck_compile,netlist,$(XCHECK_NETLIST),$(XCHECK_CELLS),)
	$(call xcheck_run,netlist)

# a tile whose in_axis_tready comes from a register that nothing sets must fail, on that port alone, and the log must
# name the ports that the check leaves out
xcheck-selftest: $(OWN_WORK)/cells/asap7_L.v
	$(call xcheck_compile,selftest,tests/cases/xcheck_undriven_tready.sv $(XCHECK_RTL),$(OWN_WORK)/cells/asap7_L.v,-DXCHECK_DUT=plover_tile_undriven_tready)
	@if $(VVP) -n $(OWN_WORK)/selftest.vvp > $(OWN_WORK)/selftest.log 2>&1; then \
	  echo "FAIL xcheck-selftest: the bench passed with an undriven in_axis_tready"; exit 1; \
	fi; \
	if ! grep -q '^XCHECK: in_axis_tready = ' $(OWN_WORK)/selftest.log || grep '^XCHECK: [a-z_]* = ' $(OWN_WORK)/selftest.log | grep -qv '^XCHECK: in_axis_tready = '; then \
	  echo "FAIL xcheck-selftest: the bench did not fail on in_axis_tready alone, see $(OWN_WORK)/selftest.log"; exit 1; \
	fi; \
	if ! grep -q '^XCHECK: left out: scan_out\[39:0\], ' $(OWN_WORK)/selftest.log; then \
	  echo "FAIL xcheck-selftest: the log does not name the ports left out, see $(OWN_WORK)/selftest.log"; exit 1; \
	fi; \
	echo "ok   undriven in_axis_tready: $$(grep -m1 '^XCHECK: in_axis_tready' $(OWN_WORK)/selftest.log)"; \
	echo "     $$(grep '^XCHECK: [0-9]' $(OWN_WORK)/selftest.log)"; \
	grep '^XCHECK: left out: ' $(OWN_WORK)/selftest.log | sed 's/^/     /'


# scan shift
SCAN_WORK = $(CURDIR)/$(BUILD)/scanshift
SCAN_CLUSTER_RESULTS = $(CURDIR)/$(BUILD)/flow/plover_cluster/results/asap7/plover_cluster/base
SCAN_SHIFT = FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) CLUSTER_FINAL=$(CLUSTER_FINAL) TILE_FINAL=$(TILE_FINAL) scripts/scan_shift.sh

.PHONY: cluster-scan-shift tile-scan-shift scan-shift-selftest

# the chains of the most advanced stitched database, traced in its netlist and flushed with a pattern and its inverse
cluster-scan-shift:
	@$(SCAN_SHIFT) cluster

tile-scan-shift:
	@$(SCAN_SHIFT) tile

# chain 3 of a scratch copy skips one flop, so the trace and the bench must both fail on chain 3 alone
scan-shift-selftest:
	@mkdir -p $(SCAN_WORK)/selftest
	@database=""; \
	for stage in 6_final 5_route 4_cts; do \
	  if [ -z "$$database" ] && [ -f $(SCAN_CLUSTER_RESULTS)/$$stage.odb ]; then database=$(SCAN_CLUSTER_RESULTS)/$$stage.odb; fi; \
	done; \
	if [ -z "$$database" ]; then echo "FAIL scan-shift-selftest: no stitched cluster database"; exit 1; fi; \
	echo "case built from: $$database"; \
	SCAN_DB=$$database SCAN_RECORD=$(SCAN_CLUSTER_RESULTS)/scan_chains.txt SCAN_BROKEN_DB=$(SCAN_WORK)/selftest/broken.odb \
	  openroad -exit -no_init -no_splash tests/cases/scan_break_chain.tcl > $(SCAN_WORK)/selftest/case.log 2>&1 && \
	  [ -f $(SCAN_WORK)/selftest/broken.odb ] || \
	  { echo "FAIL scan-shift-selftest: case not built, see $(SCAN_WORK)/selftest/case.log"; exit 1; }; \
	grep '^reconnect' $(SCAN_WORK)/selftest/case.log
	@if SCAN_DB=$(SCAN_WORK)/selftest/broken.odb SCAN_RECORD=$(SCAN_CLUSTER_RESULTS)/scan_chains.txt \
	  SCAN_WORK=$(SCAN_WORK)/selftest $(SCAN_SHIFT) cluster > $(SCAN_WORK)/selftest/check.log 2>&1; then \
	  echo "FAIL scan-shift-selftest: the check passed on a broken chain 3"; exit 1; \
	fi; \
	grep -q '^FAIL scan chains: chain 3 ' $(SCAN_WORK)/selftest/check.log && \
	  ! grep '^FAIL scan chains: ' $(SCAN_WORK)/selftest/check.log | grep -qv '^FAIL scan chains: chain 3 ' || \
	  { echo "FAIL scan-shift-selftest: the trace did not fail on chain 3 alone, see $(SCAN_WORK)/selftest/check.log"; exit 1; }; \
	grep -q '^SCAN chain 3: .*, [1-9][0-9]* errors$$' $(SCAN_WORK)/selftest/shift.log && \
	  [ $$(grep -c '^SCAN chain [0-9]*: .*, 0 errors$$' $(SCAN_WORK)/selftest/shift.log) -eq 7 ] || \
	  { echo "FAIL scan-shift-selftest: the bench did not fail on chain 3 alone, see $(SCAN_WORK)/selftest/shift.log"; exit 1; }; \
	echo "ok   trace: $$(grep -m1 '^FAIL scan chains: chain 3 ' $(SCAN_WORK)/selftest/check.log)"; \
	echo "ok   bench: $$(grep '^SCAN chain 3: ' $(SCAN_WORK)/selftest/shift.log)"; \
	grep -m2 '^SCAN: chain 3 cycle' $(SCAN_WORK)/selftest/shift.log | sed 's/^/     /'


# flat timing of the tile with every cluster copy, from the two levels' sign-off layouts and parasitics
FLAT_WORK = $(CURDIR)/$(BUILD)/flat
FLAT_SIGNOFF = $(CURDIR)/$(BUILD)/signoff
FLAT_CLUSTER_OUT = $(FLAT_SIGNOFF)/plover_cluster
FLAT_TILE_OUT = $(FLAT_SIGNOFF)/plover_tile
FLAT_LEG_BUDGETS = 15 20 30
FLAT_STA = sta -no_init -no_splash -exit
FLAT_MODES = func mbist shift capture
.PHONY: flat-timing flat-timing-selftest

# the eight sessions side by side, their verdicts printed in order
flat-timing:
	@mkdir -p $(FLAT_WORK)
	@pids=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    parasitics=$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LEG_BUDGETS="$(FLAT_LEG_BUDGETS)" FLAT_EXTRA_SDC= \
	      TILE_NETLIST=$(FLAT_TILE_OUT)/layout/final.v TILE_SPEF=$(FLAT_TILE_OUT)/parasitics/$$parasitics \
	      CLUSTER_NETLIST=$(FLAT_CLUSTER_OUT)/layout/final.v CLUSTER_SPEF=$(FLAT_CLUSTER_OUT)/parasitics/$$parasitics \
	      FLOW_HOME=$(FLOW_HOME) $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_WORK)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; \
	set -- $$pids; \
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    if wait $$1; then \
	      grep -E '^flat timing' $(FLAT_WORK)/$${mode}_$$corner.log; \
	    else \
	      failed=1; grep -E '^FAIL|^flat timing|Error' $(FLAT_WORK)/$${mode}_$$corner.log || tail -3 $(FLAT_WORK)/$${mode}_$$corner.log; \
	    fi; \
	    shift; \
	  done; \
	done; \
	exit $$failed

# the check against its bad inputs: legs of 5% each with 500 ps more setup uncertainty on clk, the clock gates'
# test enables held at 1 in shift, and a cluster copy without parasitics
flat-timing-selftest:
	@mkdir -p $(FLAT_WORK)
	@if FLAT_MODE=func FLAT_CORNER=slow FLAT_LEG_BUDGETS="5 5 5" FLAT_EXTRA_SDC=tests/cases/flat_timing_stall_late.sdc \
	  TILE_NETLIST=$(FLAT_TILE_OUT)/layout/final.v TILE_SPEF=$(FLAT_TILE_OUT)/parasitics/SS.spef \
	  CLUSTER_NETLIST=$(FLAT_CLUSTER_OUT)/layout/final.v CLUSTER_SPEF=$(FLAT_CLUSTER_OUT)/parasitics/SS.spef \
	  FLOW_HOME=$(FLOW_HOME) $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_WORK)/selftest_stall.log 2>&1; then \
	  echo "FAIL flat-timing-selftest: the stall path passed with 500 ps more uncertainty"; exit 1; \
	fi; \
	grep -q '^FAIL stall path slack' $(FLAT_WORK)/selftest_stall.log || { echo "FAIL flat-timing-selftest: no stall path failed with 500 ps more uncertainty"; exit 1; }; \
	grep -q '^func slow stall .*, over its share: ' $(FLAT_WORK)/selftest_stall.log || { echo "FAIL flat-timing-selftest: no leg reported over a share of 5%"; exit 1; }; \
	echo "ok   stall paths with 500 ps more uncertainty: $$(grep -c '^FAIL stall path slack' $(FLAT_WORK)/selftest_stall.log) failed"; \
	echo "ok   legs of 5%: $$(grep -m1 '^flat timing' $(FLAT_WORK)/selftest_stall.log | sed 's/.*clocked, //')"
	@if FLAT_MODE=shift FLAT_CORNER=slow FLAT_LEG_BUDGETS="$(FLAT_LEG_BUDGETS)" FLAT_EXTRA_SDC=tests/cases/flat_timing_gates_held.sdc \
	  TILE_NETLIST=$(FLAT_TILE_OUT)/layout/final.v TILE_SPEF=$(FLAT_TILE_OUT)/parasitics/SS.spef \
	  CLUSTER_NETLIST=$(FLAT_CLUSTER_OUT)/layout/final.v CLUSTER_SPEF=$(FLAT_CLUSTER_OUT)/parasitics/SS.spef \
	  FLOW_HOME=$(FLOW_HOME) $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_WORK)/selftest_gates.log 2>&1; then \
	  echo "FAIL flat-timing-selftest: passed with the clock gates' test enables held at 1"; exit 1; \
	fi; \
	grep -q '^FAIL shift slow: [1-9][0-9]* of [0-9]* registers without a clock' $(FLAT_WORK)/selftest_gates.log || \
	  { echo "FAIL flat-timing-selftest: no register reported without a clock with the gates' test enables held"; exit 1; }; \
	echo "ok   gates' test enables held at 1: $$(grep -m1 '^FAIL shift slow: .* registers without a clock' $(FLAT_WORK)/selftest_gates.log | sed 's/, such as.*//')"
	@if FLAT_MODE=func FLAT_CORNER=slow FLAT_LEG_BUDGETS="$(FLAT_LEG_BUDGETS)" FLAT_EXTRA_SDC= \
	  TILE_NETLIST=$(FLAT_TILE_OUT)/layout/final.v TILE_SPEF=$(FLAT_TILE_OUT)/parasitics/SS.spef \
	  CLUSTER_NETLIST=$(FLAT_CLUSTER_OUT)/layout/final.v CLUSTER_SPEF=$(FLAT_WORK)/missing.spef \
	  FLOW_HOME=$(FLOW_HOME) $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_WORK)/selftest_spef.log 2>&1; then \
	  echo "FAIL flat-timing-selftest: passed without the cluster's parasitics"; exit 1; \
	fi; \
	echo "ok   missing cluster parasitics: $$(grep -m1 -iE 'error|FAIL' $(FLAT_WORK)/selftest_spef.log)"

# hand-off IR maps from each level's sign-off run: worst drop a pixel, red at the level's share of the limit
IR_SIGNOFF = $(CURDIR)/$(BUILD)/signoff
IR_SUPPLY = 0.7
IR_LEVELS = cluster:0.6:1 tile:1.8:2

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(OWN_WORK)
	@for entry in $(IR_LEVELS); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; scale=$${rest%%:*}; pixel=$${rest#*:}; \
	  for net in VDD VSS; do \
	    ground=$$( [ $$net = VSS ] && echo --ground ); \
	    $(PYTHON) scripts/ir_map.py $(IR_SIGNOFF)/plover_$$level/ir/$$net.voltage.csv $(OWN_WORK)/ir_$${level}_$$net.ppm \
	      --supply $(IR_SUPPLY) $$ground --pixel $$pixel --full-scale $$scale || exit 1; \
	    convert $(OWN_WORK)/ir_$${level}_$$net.ppm -scale 300% runs/plover_$${level}_ir_$$net.png || exit 1; \
	  done; \
	done


# memory bist on each level's sign-off netlist, through the mb_ ports of the cluster and the register ring of the
# tile, clean and with a stuck bit in one sram model at a time
BIST = FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) scripts/bist.sh

.PHONY: cluster-bist tile-bist bist-selftest

cluster-bist:
	@$(BIST) cluster

tile-bist:
	@$(BIST) tile

# a stuck bit in sram 3 of the cluster with no failure expected must fail the bench, on that sram alone
bist-selftest:
	@$(BIST) selftest


# the tile's written abstract: M7 open over every reserved band, both supplies, signal pins on the west and south edges
TILE_LEF_CHECK = $(OWN_OPENROAD) scripts/check_tile_lef.tcl

.PHONY: tile-lef-check tile-lef-selftest

tile-lef-check:
	@LEF_CHECK_DB=$(TILE_FINAL)/6_final.odb LEF_CHECK_LEF=$(TILE_VIEWS)/plover_tile.lef $(TILE_LEF_CHECK)

# three bands on a 40 x 30 um die; the good abstract must pass, and each bad one and a missing file must fail on that
# rule alone
tile-lef-selftest:
	@mkdir -p $(OWN_WORK)
	@printf 'read_lef %s\nread_def %s\nwrite_db %s\n' $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  tests/cases/tile_lef_bands.def $(OWN_WORK)/tile_lef_bands.odb > $(OWN_WORK)/tile_lef_case.tcl
	@$(OWN_OPENROAD) $(OWN_WORK)/tile_lef_case.tcl > $(OWN_WORK)/tile_lef_case.log 2>&1 || \
	  { echo "FAIL tile-lef-selftest: case not built, see $(OWN_WORK)/tile_lef_case.log"; exit 1; }
	@LEF_CHECK_DB=$(OWN_WORK)/tile_lef_bands.odb LEF_CHECK_LEF=tests/cases/tile_lef_good.lef $(TILE_LEF_CHECK) \
	  > $(OWN_WORK)/tile_lef_good.log 2>&1 || \
	  { echo "FAIL tile-lef-selftest: the check failed on tests/cases/tile_lef_good.lef, see $(OWN_WORK)/tile_lef_good.log"; exit 1; }; \
	grep -q '^open on M7: 3 of 3 reserved bands, width 4.000 um' $(OWN_WORK)/tile_lef_good.log || \
	  { echo "FAIL tile-lef-selftest: the three bands are not open in $(OWN_WORK)/tile_lef_good.log"; exit 1; }; \
	echo "ok   tile_lef_good: $$(grep '^PASS tile lef:' $(OWN_WORK)/tile_lef_good.log)"
	@for entry in "tests/cases/tile_lef_m7_band.lef:M7 obstruction " "tests/cases/tile_lef_no_vss.lef:no supply pin VSS " \
	  "tests/cases/tile_lef_pin_east.lef:signal pin out_axis_tvalid " "tests/cases/tile_lef_size.lef:SIZE 40.000 BY 32.000 " \
	  "$(OWN_WORK)/tile_lef_missing.lef:no file at "; do \
	  abstract=$${entry%%:*}; expected="FAIL tile lef: $${entry#*:}"; log=$(OWN_WORK)/$$(basename $$abstract .lef).log; \
	  if LEF_CHECK_DB=$(OWN_WORK)/tile_lef_bands.odb LEF_CHECK_LEF=$$abstract $(TILE_LEF_CHECK) > $$log 2>&1; then \
	    echo "FAIL tile-lef-selftest: the check passed on $$abstract"; exit 1; \
	  fi; \
	  found=$$(grep '^FAIL tile lef:' $$log); \
	  if [ "$$(grep -c '^FAIL tile lef:' $$log)" -ne 1 ] || [ "$${found#"$$expected"}" = "$$found" ]; then \
	    echo "FAIL tile-lef-selftest: $$abstract did not fail on '$$expected' alone, see $$log"; exit 1; \
	  fi; \
	  echo "ok   $$(basename $$abstract .lef): $$found"; \
	done


# layout tables of the integration manual, from both levels' final databases and the tile's written abstract; the
# check fails when the committed doc/layout_tables.rst no longer matches them
LAYOUT_TABLES = doc/layout_tables.rst
TABLES_CLUSTER_DB = $(CLUSTER_FINAL)/6_final.odb
TABLES_TILE_DB = $(TILE_FINAL)/6_final.odb
TABLES_TILE_LEF = $(TILE_VIEWS)/plover_tile.lef
TABLES_GENERATE = TABLES_CLUSTER_DB=$(TABLES_CLUSTER_DB) TABLES_TILE_DB=$(TABLES_TILE_DB) TABLES_TILE_LEF=$(TABLES_TILE_LEF) \
  $(OWN_OPENROAD) scripts/layout_tables.tcl
TABLES_OTHER_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

.PHONY: integration-tables integration-tables-check integration-tables-selftest

integration-tables:
	@TABLES_OUTPUT=$(abspath $(LAYOUT_TABLES)) $(TABLES_GENERATE)

integration-tables-check:
	@mkdir -p $(OWN_WORK)
	@rm -f $(OWN_WORK)/layout_tables.rst
	@TABLES_OUTPUT=$(OWN_WORK)/layout_tables.rst $(TABLES_GENERATE) > $(OWN_WORK)/layout_tables.log 2>&1 || \
	  { grep '^FAIL' $(OWN_WORK)/layout_tables.log || tail -3 $(OWN_WORK)/layout_tables.log; exit 1; }
	@[ -f $(LAYOUT_TABLES) ] || { echo "FAIL integration tables: no $(LAYOUT_TABLES)"; exit 1; }
	@if ! cmp -s $(LAYOUT_TABLES) $(OWN_WORK)/layout_tables.rst; then \
	  echo "FAIL integration tables: $(LAYOUT_TABLES) differs from the layout's, written to $(OWN_WORK)/layout_tables.rst"; \
	  diff $(LAYOUT_TABLES) $(OWN_WORK)/layout_tables.rst | head -n 12; exit 1; \
	fi; \
	echo "integration tables: $(LAYOUT_TABLES) matches $$(head -1 $(LAYOUT_TABLES) | sed 's/.* from //; s/;.*//')"

# The check against a fresh copy, which it must pass, and against that copy with the tile's die width changed, then
# the generator without its tile database and with the abstract of another macro. A failed run must leave the
# previous output as it was.
integration-tables-selftest:
	@mkdir -p $(OWN_WORK)
	@TABLES_OUTPUT=$(OWN_WORK)/tables_fresh.rst $(TABLES_GENERATE) > $(OWN_WORK)/tables_fresh.log 2>&1 || \
	  { grep '^FAIL' $(OWN_WORK)/tables_fresh.log; echo "FAIL integration-tables-selftest: no tables from the layout"; exit 1; }
	@$(MAKE) --no-print-directory integration-tables-check LAYOUT_TABLES=$(OWN_WORK)/tables_fresh.rst \
	  > $(OWN_WORK)/tables_check_fresh.log 2>&1 || \
	  { cat $(OWN_WORK)/tables_check_fresh.log; echo "FAIL integration-tables-selftest: the check failed on a fresh copy"; exit 1; }
	@echo "ok   fresh copy: $$(grep -m1 '^integration tables:' $(OWN_WORK)/tables_check_fresh.log)"
	@awk '!changed && /^     - [0-9.]+ x [0-9.]+$$/ { $$0 = sprintf("     - %.3f x %s", $$2 + 1.08, $$4); changed = 1 } 1' \
	  $(OWN_WORK)/tables_fresh.rst > $(OWN_WORK)/tables_stale.rst
	@[ $$(diff $(OWN_WORK)/tables_fresh.rst $(OWN_WORK)/tables_stale.rst | grep -c '^[<>]') -eq 2 ] || \
	  { echo "FAIL integration-tables-selftest: the stale copy does not differ in exactly one line"; exit 1; }
	@if $(MAKE) --no-print-directory integration-tables-check LAYOUT_TABLES=$(OWN_WORK)/tables_stale.rst \
	  > $(OWN_WORK)/tables_check_stale.log 2>&1; then \
	  echo "FAIL integration-tables-selftest: the check passed on a copy with the die width changed"; exit 1; \
	fi; \
	grep -q '^FAIL integration tables: .* differs' $(OWN_WORK)/tables_check_stale.log && \
	  grep -q "^< $$(diff $(OWN_WORK)/tables_fresh.rst $(OWN_WORK)/tables_stale.rst | sed -n 's/^> //p')$$" \
	  $(OWN_WORK)/tables_check_stale.log || \
	  { echo "FAIL integration-tables-selftest: no diff of the changed figure, see $(OWN_WORK)/tables_check_stale.log"; exit 1; }; \
	echo "ok   stale copy: $$(grep -m1 '^FAIL integration tables:' $(OWN_WORK)/tables_check_stale.log)"; \
	grep -E '^([0-9]|<|>|---)' $(OWN_WORK)/tables_check_stale.log | sed 's/^/     /'
	@cp $(OWN_WORK)/tables_fresh.rst $(OWN_WORK)/tables_kept.rst
	@if TABLES_TILE_DB=$(OWN_WORK)/missing.odb TABLES_OUTPUT=$(OWN_WORK)/tables_kept.rst \
	  TABLES_CLUSTER_DB=$(TABLES_CLUSTER_DB) TABLES_TILE_LEF=$(TABLES_TILE_LEF) \
	  $(OWN_OPENROAD) scripts/layout_tables.tcl > $(OWN_WORK)/tables_missing.log 2>&1; then \
	  echo "FAIL integration-tables-selftest: the generator passed without a tile database"; exit 1; \
	fi; \
	grep -q '^FAIL layout tables: no input .*missing.odb' $(OWN_WORK)/tables_missing.log && \
	  cmp -s $(OWN_WORK)/tables_fresh.rst $(OWN_WORK)/tables_kept.rst || \
	  { echo "FAIL integration-tables-selftest: no failure on the missing database, or the output changed"; exit 1; }; \
	echo "ok   missing database: $$(grep -m1 '^FAIL layout tables:' $(OWN_WORK)/tables_missing.log)"
	@if TABLES_TILE_LEF=$(TABLES_OTHER_LEF) TABLES_OUTPUT=$(OWN_WORK)/tables_kept.rst \
	  TABLES_CLUSTER_DB=$(TABLES_CLUSTER_DB) TABLES_TILE_DB=$(TABLES_TILE_DB) \
	  $(OWN_OPENROAD) scripts/layout_tables.tcl > $(OWN_WORK)/tables_other_lef.log 2>&1; then \
	  echo "FAIL integration-tables-selftest: the generator passed on the abstract of another macro"; exit 1; \
	fi; \
	grep -q '^FAIL layout tables: .* holds no macro' $(OWN_WORK)/tables_other_lef.log && \
	  cmp -s $(OWN_WORK)/tables_fresh.rst $(OWN_WORK)/tables_kept.rst && ! ls $(OWN_WORK)/tables_kept.rst.*.partial > /dev/null 2>&1 || \
	  { echo "FAIL integration-tables-selftest: no failure on another macro's abstract, or the output changed"; exit 1; }; \
	echo "ok   abstract of another macro: $$(grep -m1 '^FAIL layout tables:' $(OWN_WORK)/tables_other_lef.log)"


# hand-off views of both levels, each from the final database that CLUSTER_FINAL and TILE_FINAL name
.PHONY: views
views: cluster-views tile-views

# both levels rebuilt to gds, both sign-off runs and every own check, with a table of verdicts at the end; the cluster's
# sign-off run and checks go beside the tile flow, the tile's checks beside its sign-off run (scripts/signoff_all.sh).
# SIGNOFF_THREADS is the number of cores that it may use, and SIGNOFF_ARGS=--dry-run lists the steps in order.
SIGNOFF_THREADS = 15
SIGNOFF_ARGS =
signoff:
	@CLUSTER_FINAL=$(CLUSTER_FINAL) TILE_FINAL=$(TILE_FINAL) SIGNOFF_THREADS=$(SIGNOFF_THREADS) BUILD=$(BUILD) \
	  scripts/signoff_all.sh $(SIGNOFF_ARGS)
