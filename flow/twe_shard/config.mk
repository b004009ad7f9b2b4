# Shard partition twe_shard on ASAP7, run by flow/twe_shard/Makefile
SHARD_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT ?= $(abspath $(SHARD_FLOW)/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = twe_shard
export DESIGN_NICKNAME = twe_shard
export PLATFORM = asap7

# Netlist and constraints (the netlist comes from SYNTH_NETLIST_FILES)
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/shard/twe_shard.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/twe_shard.sdc
export SDC_PATH ?= $(SDC_FILE)

# Libraries: all three Vt flavours, timed at the slow and fast corners
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAM macros: node store, bucket records, fine and coarse heads
SHARD_MACROS = fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeram7_64x21
export ADDITIONAL_LEFS = $(foreach macro,$(SHARD_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SHARD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Floorplan: DIE_AREA and CORE_AREA from flow/twe_shard/floorplan.py
include $(FLOORPLAN_MK)
export POST_FLOORPLAN_TCL = $(SHARD_FLOW)/floorplan.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_LAYER = M5

# Macro row along the south edge, facing pairs around one pin channel each
export MACRO_PLACEMENT_TCL = $(SHARD_FLOW)/macro_place.tcl
export MACRO_CHANNEL = 8.0
export MACRO_HALO = 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1 1
export CHANNEL_MOUTH = 4.0

# Taps and power grid
export TAPCELL_TCL = $(SHARD_FLOW)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(SHARD_FLOW)/pdn.tcl

# Scan: flops swapped after the floorplan, four chains stitched after global placement
# in rings of SCAN_BAND um about their pins
export SCAN_FLOP_MAP = DFFHQN SDFH DFFLQN SDFL
export SCAN_ENABLE = scan_en
export SCAN_PORT_BUFFER = BUFx3_ASAP7_75t_L
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1] \
                     clk:scan_in[2]:scan_out[2] clk:scan_in[3]:scan_out[3]
export SCAN_BAND = 2.0
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/port_buffers.tcl
export PORT_BUFFER_SKIP = clk

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.50
export TNS_END_PERCENT = 100

# Clock tree: the SDC is read again once the tree exists, for the port budgets.
# The SRAM clock pins stay off the tree builder and join the register tree after it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export MACRO_CLOCK_BUFFER = BUFx6f_ASAP7_75t_R
# Hold is repaired after the tree only at the ends that miss, to 6 ps after
# global routing, and then on the routed wires as sign-off extracts them, to
# 8 ps, with setup there to 20 ps. Power recovery takes paths down to that
# margin, and routing the changed nets again then cost up to 4 ps. The margin after global routing was 12 ps
# while the shard alone read its outputs' hold up to 22 ps kinder than flat
# timing; the boundary clock model now carries that, and 12 ps left
# scan_in[0] 15 ps above its hold margin at the cost of setup.
export HOLD_SLACK_MARGIN = 0

# Global route, then repair of our own (post_global_route.tcl) and antenna repair,
# which finds nothing here because the kit's LEF has no antenna rules
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/post_global_route.tcl
export GRT_HOLD_MARGIN = 6
export GRT_RECOVER_PERCENT = 100
export GRT_RECOVER_MARGIN = 10
export ROUTED_SETUP_MARGIN = 20
# Power recovery on the routed wires, down to that margin, takes back the SLVT
# cells that the boundary model's tighter ports leave after global routing
export ROUTED_RECOVER_PERCENT = 100
# and each SLVT cell whose pins all keep 22 ps in LVT takes the LVT cell. Sign-off
# read setup up to 5 ps either side of the flow's final report in runs 55 and 57.
export ROUTED_VT_SWAP = _ASAP7_75t_SL _ASAP7_75t_L
export ROUTED_VT_SWAP_MARGIN = 22
export ROUTED_HOLD_MARGIN = 8


# Final report: vias extracted with their resistance, and each corner reads the SPEF on its own
export PRE_FINAL_REPORT_TCL = $(COMMON_FLOW)/cut_resistance.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/final_corners.tcl
