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


# own checks
OWN_WORK = $(CURDIR)/$(BUILD)/owncheck
OWN_OPENROAD = openroad -exit -no_init -no_splash
IVERILOG ?= iverilog
VVP ?= vvp

.PHONY: cluster-vt tile-vt vt-selftest xcheck-rtl xcheck-netlist xcheck-selftest

# threshold flavors on the most advanced database of a results folder
define vt_check
	@database=""; \
	for stage in 6_final 5_route 4_cts 3_place; do \
	  if [ -z "$$database" ] && [ -f $(1)/$$stage.odb ]; then database=$(1)/$$stage.odb; fi; \
	done; \
	if [ -z "$$database" ]; then echo "FAIL vt: no placed database in $(1)"; exit 1; fi; \
	echo "stage: $$(basename $$database .odb)"; \
	VT_DB=$$database $(OWN_OPENROAD) scripts/check_vt_share.tcl
endef

cluster-vt:
	$(call vt_check,$(CLUSTER_RESULTS))

tile-vt:
	$(call vt_check,$(TILE_RESULTS))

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
	grep '^XCHECK' $(OWN_WORK)/$(1).log | head -12; \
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

# a tile whose in_axis_tready comes from a register that nothing sets must fail, on that port alone
xcheck-selftest: $(OWN_WORK)/cells/asap7_L.v
	$(call xcheck_compile,selftest,tests/cases/xcheck_undriven_tready.sv $(XCHECK_RTL),$(OWN_WORK)/cells/asap7_L.v,-DXCHECK_DUT=plover_tile_undriven_tready)
	@if $(VVP) -n $(OWN_WORK)/selftest.vvp > $(OWN_WORK)/selftest.log 2>&1; then \
	  echo "FAIL xcheck-selftest: the bench passed with an undriven in_axis_tready"; exit 1; \
	fi; \
	if ! grep -q '^XCHECK: in_axis_tready = ' $(OWN_WORK)/selftest.log || grep '^XCHECK: [a-z_]* = ' $(OWN_WORK)/selftest.log | grep -qv '^XCHECK: in_axis_tready = '; then \
	  echo "FAIL xcheck-selftest: the bench did not fail on in_axis_tready alone, see $(OWN_WORK)/selftest.log"; exit 1; \
	fi; \
	echo "ok   undriven in_axis_tready: $$(grep -m1 '^XCHECK: in_axis_tready' $(OWN_WORK)/selftest.log)"; \
	echo "     $$(grep '^XCHECK: [0-9]' $(OWN_WORK)/selftest.log)"
