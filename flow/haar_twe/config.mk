# Haar-TWE top level on ASAP7, run by flow/haar_twe/Makefile
TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT ?= $(abspath $(TOP_FLOW)/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = haar_twe
export DESIGN_NICKNAME = haar_twe
export PLATFORM = asap7

# Netlist and constraints (the netlist comes from SYNTH_NETLIST_FILES)
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/top/haar_twe.sv
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/haar_twe.sdc
export SDC_PATH ?= $(SDC_FILE)

# Libraries: all three Vt flavours and the shard's views, timed at the slow and fast corners
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SHARD_LEF)
export ADDITIONAL_LIBS = $(SHARD_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SHARD_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SHARD_FAST_LIB)

# Floorplan: die, shard origins, spine and channels from flow/haar_twe/floorplan.py
include $(FLOORPLAN_MK)
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl

# Halos: no rows within 1.08 um (20 sites) beside a shard or 0.54 um (2 rows) above and below
# one, and the macro step's soft blockages no wider, since the spine is only 11.88 um tall
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Taps and power grid
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Scan: flops swapped after the floorplan, chains 8 (clk) and 9 (tb_clk) stitched after
# global placement (post_global_place.tcl); the synchronizers' two stages keep their plain flops
export SCAN_FLOP_MAP = DFFHQN SDFH DFFLQN SDFL
export SCAN_EXCLUDE = {\.stage_[12]}
export SCAN_ENABLE = scan_en
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# test_mode's repeaters along the spine (post_global_place.tcl)
export REPEATER_STEP = 150
export REPEATER_BUFFER = BUFx4_ASAP7_75t_R

# Routing layers: M7 is the only signal layer over the shards, M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
# Global routing keeps 15% of M2, M4 and M6 for the detailed router, 25% of the others
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export HORIZONTAL_ROUTING_ADJUSTMENT = 0.15

# Placement: the units' registers anchored where the plan puts them, then freed and the top's
# chains stitched after global placement. The density bins are much finer than the 11.88 um
# spine, or the bins that reach into the shards count as full.
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 256
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/anchors.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export TNS_END_PERCENT = 100

# Clock tree: a trunk of our own along the spine with a tap for each group of registers
# (pre_cts.tcl), the taps balanced once the tree builder has grown the trees below them, and the
# SDC read again for the port budgets (post_cts.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TRUNK_STEP = 100
export TAP_BUFFER = BUFx12f_ASAP7_75t_L
export TAP_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export TAP_TOLERANCE = 8
export TAP_SKEW_SHARE = 0.25
export HOLD_BUFFER_PERCENT = 60
export SCAN_SLICE = 10
export CTS_HOLD_MARGIN = 0
export HOLD_SLACK_MARGIN = 0

# Global route, then repair of our own (post_global_route.tcl). Hold waits for the routed wires,
# which are extracted as sign-off extracts them, and is repaired there to 6 ps, setup to 16 ps.
# The repair reads the shards by their budget views, which leave out the derate of the top's
# clock at the shard pins: flat timing's split read a shard's scan_out link 4.6 ps below the
# repair's 4 ps in run 71.
# On the router's own extraction, sign-off read the paths from the early port taps to the late
# taps, with 150 to 225 ps of skew on purpose, up to 26 ps lower at FF.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/post_global_route.tcl
export GRT_HOLD_MARGIN = 0
export GRT_RECOVER_PERCENT = 100
export GRT_RECOVER_MARGIN = 10
export ROUTED_SETUP_MARGIN = 16
# Power recovery on the routed wires, down to that margin, takes back the SLVT
# cells that setup repair after the tree leaves where routing gave slack
export ROUTED_RECOVER_PERCENT = 100
# and each SLVT cell whose pins all keep 22 ps in LVT takes the LVT cell. Sign-off
# read setup up to 5 ps either side of the flow's final report in runs 55 and 57.
export ROUTED_VT_SWAP = _ASAP7_75t_SL _ASAP7_75t_L
export ROUTED_VT_SWAP_MARGIN = 22
# Hold is repaired to 10 ps on the routed wires. Sign-off times scan_in[8] into chain 8's first flop
# from the reference register's early clock with no common path credit, and read it 7.8 ps below
# the router's timer with 6 ps.
export ROUTED_HOLD_MARGIN = 10

# Filler cells close every row, keep-outs included
export PRE_FILLCELL_TCL = $(TOP_FLOW)/fill_keepouts.tcl

# Final report: M8 and M9 resistance for the grid analysis, then each corner on the extracted SPEF
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/final_corners.tcl

# GDS: the shards' own GDS is merged in place of their abstracts
export ADDITIONAL_GDS = $(SHARD_GDS)
