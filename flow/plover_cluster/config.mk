PLOVER_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
CLUSTER_FLOW := $(PLOVER_ROOT)/flow/plover_cluster
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

export PLATFORM = asap7
export DESIGN_NAME = plover_cluster
export DESIGN_NICKNAME = plover_cluster

# design
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PLOVER_ROOT)/rtl/, \
  plover_cluster.sv \
  plover_bank_controller.sv \
  plover_mbist.sv \
  plover_gather_fifo.sv \
  plover_edge_former.sv \
  plover_mac_array.sv \
  plover_mac_lane.sv \
  plover_requantizer.sv \
  plover_gated_register.sv \
  plover_clock_gate.sv \
  plover_sram_256x128.sv)
export SDC_FILE = $(PLOVER_ROOT)/constraints/plover_cluster.func.sdc
export CLUSTER_SDC = $(SDC_FILE)

# feature bank srams, typical view only
export ADDITIONAL_LEFS = $(KIT_LEF)/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(KIT_LIB)/fakeram_256x128.lib

# corners: setup at ss, hold at ss and ff
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan, sizes in um; the core holds the synthesized cells with their scan flops and the srams at 54%
export DIE_AREA = 0 0 157.086 151.2
export CORE_AREA = 1.08 1.08 156.006 150.12
export FOOTPRINT_TCL = $(CLUSTER_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PLOVER_ROOT)/flow/lib/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/macros.tcl
export TAPCELL_TCL = $(CLUSTER_FLOW)/tapcell.tcl
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
export SRAM_HALO = 2.0
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export MACRO_ROWS_HALO_X = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PRE_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/place_stall.tcl
export PRE_RESIZE_TCL = $(PLOVER_ROOT)/flow/lib/free_test_ports.tcl
export POST_RESIZE_TCL = $(CLUSTER_FLOW)/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# clock tree, after stitching the scan chains by location
export PLOVER_ROOT CLUSTER_FLOW
export SCAN_CHAINS = clk 0 8
export PRE_CTS_TCL = $(CLUSTER_FLOW)/cts.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
# the limit is 60 ps at typical; the gates are sized at the slow corner on placement estimates, which read
# the far flops of a gated net up to 1.75 times faster than its global route does
export CLOCK_GATE_SLEW = 35
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
# repair_design works on estimates, and the routed slew of long scan and port nets came out up to 18% higher
export SLEW_MARGIN = 20

# global route
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/global_route.tcl
# no repair at global route: with 1,218 or 2,900 hold buffers (10 and 15 ps margins) the incremental route after
# them had not ended after 39 and 66 minutes (runs c10 and c11), so hold and slew are repaired on the routed
# database by the ECO stage
export SKIP_INCREMENTAL_REPAIR = 1
