PLOVER_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_FLOW := $(PLOVER_ROOT)/flow/plover_tile
TILE_BUILD := $(PLOVER_ROOT)/build/flow/plover_tile
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

export PLATFORM = asap7
export DESIGN_NAME = plover_tile
export DESIGN_NICKNAME = plover_tile

# design
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PLOVER_ROOT)/rtl/*.sv))
export SDC_FILE = $(PLOVER_ROOT)/constraints/plover_tile.func.sdc
export TILE_SDC = $(SDC_FILE)

# hardened cluster and srams
# the cluster is a black box in synthesis, and its timing model is read only by the corners,
# so a new model does not start synthesis again
CLUSTER_VIEWS := $(TILE_BUILD)/cluster
export ADDITIONAL_LEFS = $(KIT_LEF)/fakeram_256x128.lef \
                         $(KIT_LEF)/fakeram7_2048x39.lef \
                         $(CLUSTER_VIEWS)/plover_cluster.lef
SRAM_LIBS := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_2048x39.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SYNTH_BLACKBOXES = plover_cluster

# corners: setup at ss, hold at ss and ff
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CLUSTER_VIEWS)/plover_cluster_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CLUSTER_VIEWS)/plover_cluster_fast.lib

# synthesis
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(TILE_FLOW)/synth.tcl

# floorplan, sizes in um
export TILE_IO_COLUMN = 30.0
export TILE_CHANNEL = 10.0
export TILE_SPINE = 95.0
export TILE_SRAM_GAP = 2.16
export TILE_LIST_GAP = 4.32

# the outline follows the cluster abstract: the west column, two clusters and the channel across, two clusters
# and the spine up, rounded up to a common multiple of the m5 track and the site, and to the row, in a 1.08 um margin
TILE_CORE := $(shell awk -v column=$(TILE_IO_COLUMN) -v channel=$(TILE_CHANNEL) -v spine=$(TILE_SPINE) \
  '$$1 == "SIZE" { width = int((column + 2 * $$2 + channel) / 0.432 + 0.999) * 0.432; \
                   height = int((spine + 2 * $$4) / 0.27 + 0.999) * 0.27; \
                   printf "%.3f %.3f %.3f %.3f", width + 1.08, height + 1.08, width + 2.16, height + 2.16; exit }' \
  $(CLUSTER_VIEWS)/plover_cluster.lef 2>/dev/null)
export CORE_AREA = 1.08 1.08 $(word 1,$(TILE_CORE)) $(word 2,$(TILE_CORE))
export DIE_AREA = 0 0 $(word 3,$(TILE_CORE)) $(word 4,$(TILE_CORE))
export FOOTPRINT_TCL = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PLOVER_ROOT)/flow/lib/scan_swap.tcl
export POST_TAPCELL_TCL = $(TILE_FLOW)/narrow_rows.tcl
export MIN_ROW_WIDTH = 2.0
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export TILE_M7_BANDS = 15
export TILE_BUMP_PITCH = 50.0
export TILE_BUMP_PAD = 16.0
export TILE_BUMP_FILE = $(TILE_BUILD)/bumps.toml
export TILE_WIDE_STRAP = 1.9
export TILE_WIDE_PITCH = 6.0
export POST_PDN_TCL = $(TILE_FLOW)/bumps.tcl

# placement; the pins are placed again after the first global placement, on the floorplan's layers and regions
export IO_PLACER_H = M6
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -exclude top:* -exclude right:*
# the floorplan's pin regions, set again ahead of that step
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pin_constraints.tcl
export PRE_RESIZE_TCL = $(PLOVER_ROOT)/flow/lib/free_test_ports.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Routed nets across the spine's congested strips came out up to 1.35 times the slew that placement's estimate
# had repaired to (run t12s: 430 ps on a crossbar read-data net, 337 ps on weight broadcast nets), so placement
# repairs to 80% of each limit.
export SLEW_MARGIN = 20

# clock tree, after the stall or and the scan chains; chains 0 to 31 pass through the clusters
export PLOVER_ROOT TILE_FLOW TILE_BUILD
export SCAN_CHAINS = clk 32 7 ring_clk 39 1
# the top's chain ports stand at the foot of the west column
export SCAN_WEST_ENDS = clk ring_clk
export CLUSTER_CHAINS = $(PLOVER_ROOT)/build/flow/plover_cluster/results/asap7/plover_cluster/base/scan_chains.txt
export PRE_CTS_TCL = $(TILE_FLOW)/cts.tcl
export POST_CTS_TCL = $(TILE_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
# the limit is 60 ps at typical; the gates are sized at the slow corner on placement parasitics, and routing grows
# the slew at the far flops of a gated net by up to 1.75 times
export CLOCK_GATE_SLEW = 35
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route_balance.tcl
# no repair at global route: on this congested route its repair_design rerouted each repaired net and stood still
# at 14,000 of 27,000 nets for over 30 minutes (run t6), so repairs wait for the routed ECO
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# the cluster's hand-off gds is merged when it exists; until then the cluster stays an empty cell in the tile's gds
CLUSTER_GDS := $(PLOVER_ROOT)/build/flow/plover_cluster/views/plover_cluster.gds
ifneq ($(wildcard $(CLUSTER_GDS)),)
export ADDITIONAL_GDS = $(CLUSTER_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
else
export GDS_ALLOW_EMPTY = fakeram.*|plover_cluster
endif

# reports: the flow's own stage metrics had not ended after 12 minutes at global route, since the clock muxes select
# their clocks ahead of the port budgets' reference pins, so each stage is reported by report_stage.tcl instead
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(TILE_FLOW)/report.tcl
