export HQS_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export HQS_BUILD ?= $(HQS_ROOT)/build

# DESIGN
export DESIGN_NAME = hqs_top
export DESIGN_NICKNAME = hqs_top
export PLATFORM = asap7
export PLATFORM_DIR = $(HQS_BUILD)/kit/asap7
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

export SYNTH_NETLIST_FILES = $(HQS_BUILD)/hqs_top/synth.v
export SDC_FILE = $(HQS_ROOT)/flow/hqs_top/flow.sdc

# SLICES
# The slices come in as hardened blocks, from the abstract and slow timing view of the slice's layout.
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_LIB)
export TOP_SLICE_GDS ?= $(HQS_BUILD)/hqs_slice/final.gds
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)

# FLOORPLAN
# Die, core and row halo come from the slice's size, through the plan that the outline script writes.
export TOP_PLAN = $(HQS_BUILD)/hqs_top/plan.tcl
include $(HQS_BUILD)/hqs_top/plan.mk
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACEMENT_TCL = $(HQS_ROOT)/flow/hqs_top/floorplan.tcl
export IO_CONSTRAINTS = $(HQS_ROOT)/flow/hqs_top/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PDN_TCL = $(HQS_ROOT)/flow/hqs_top/pdn.tcl

# SCAN
# Every flop of the top becomes its scan twin after the floorplan, as in the slice, and the chains are
# stitched by place after the first global placement. A slice chain holds 2,021 to 2,023 flops with its
# spares, and the top about 4,870 on core_clk with its spares, most of them in the twelve-entry head-update
# FIFOs. 82 of the top's flops follow each slice chain, and chain 32 takes the rest, about 2,250. With 84
# the walks from slice 0's outputs reach into the west column, and the gcell at its corner with slice 0
# stood two tracks over in global route.
# The segment stays even:
# with the slices from RTL, whose scan outputs are tied low, the functional bench expects chains 0 to 31
# to stay low, and an odd segment of inverting scan flops would hold them high.
export POST_FLOORPLAN_TCL = $(HQS_ROOT)/flow/hqs_slice/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HQS_ROOT)/flow/hqs_top/scan_stitch.tcl
export TOP_SCAN_SEGMENT = 82

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HQS_ROOT)/flow/hqs_top/place_hints.tcl
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# SPARE CELLS
# Islands beside the AHB slave, the dispatcher and the grant ports, a row along the spine's centre line
# and a line up the west column's. The hook places for 36 um, 2 um inside the limit, since the tree and
# repair add cells after it. The spine's cells lie at most 12 um off its centre line, so a pitch of 48 um
# keeps them within 36 um, and the column's at most 16 um off its centre (its rows reach under the
# slices' halo), so a pitch of 40 um does. Other rows get an island only where a cell is out of reach
# (see the plan's Spare cells). The count follows the placement, 30 in all.
export PRE_DETAIL_PLACE_TCL = $(HQS_ROOT)/flow/spares.tcl
export SPARE_PITCH = 33
export SPARE_REACH = 36
export SPARE_LIMIT = 38
export SPARE_ISLANDS = 32
# An island stands 8 um clear of a slice and of the rows' ends, so that its cells fit beside it.
export SPARE_KEEPOFF = 8
export SPARE_MERGE = 15
export SPARE_GRID = fill
export SPARE_SPINE_PITCH = 48
export SPARE_COLUMN_PITCH = 40
export SPARE_ANCHORS = u_ahb. ahb_clk u_dispatch. core_clk $(foreach port,0 1 2 3 4 5 6 7,g_grant[$(port)].u_port. core_clk)
export SPARE_CHAINS = core_clk {32} ahb_clk {33}

# ROUTING
# M7 is the top's last signal layer, less the reserved bands; M8 and M9 carry only the supplies.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(HQS_ROOT)/flow/hqs_top/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(HQS_ROOT)/flow/hqs_top/check_global_route.tcl
# Setup slack, in ps, that a global route may still miss by before detailed routing, 2% of the period.
export ROUTE_SETUP_FLOOR = -22

# FINISH
export PRE_FINAL_REPORT_TCL = $(HQS_ROOT)/flow/hqs_top/final_report.tcl

# CLOCK TREE
# From the tree on both corners are loaded, each with the slice's view of its own corner.
export TOP_SLICE_FAST_LIB ?= $(if $(TOP_SLICE_LIB),$(dir $(TOP_SLICE_LIB))hqs_slice_fast.lib)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_LIB)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_FAST_LIB)
# The router's own settings for the top come first, then the slice clock taps.
export PRE_CTS_TCL = $(HQS_ROOT)/tools/top_pre_cts.tcl
export CLOCK_TAP_CELL = BUFx6f_ASAP7_75t_L
export SLICE_TAP_DELAY_CELL = BUFx2_ASAP7_75t_L
# The slice's routed clock report gives its registers' mean arrival, which the taps are sized for.
export TOP_SLICE_CLOCK_REPORT ?= $(HQS_BUILD)/hqs_slice/clock_routed.txt
# The tree builder spends skew on timing unless it is bounded. 40 ps keeps the port registers well
# inside 5% of the period from the mean arrival, which the port budgets count from. Clock nets keep
# the normal spacing, because at double spacing they took the last M2 tracks at the spine's mouth.
export CTS_ARGS = -max_skew 40 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HQS_ROOT)/flow/hqs_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
