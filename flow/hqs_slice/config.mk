export HQS_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export HQS_BUILD ?= $(HQS_ROOT)/build

# DESIGN
export DESIGN_NAME = hqs_slice
export DESIGN_NICKNAME = hqs_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(HQS_BUILD)/kit/asap7
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_NETLIST_FILES = $(HQS_BUILD)/hqs_slice/synth.v
export SDC_FILE = $(HQS_ROOT)/flow/hqs_slice/flow.sdc

export SLICE_MACROS = fakeram7_256x32 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# FLOORPLAN
# 2421 sites by 599 rows, 53% utilization of the routed area at RTL freeze (see the plan's Outline).
export DIE_AREA = 0 0 132.894 163.89
export CORE_AREA = 1.08 1.08 131.814 162.81

export MACRO_PLACEMENT_TCL = $(HQS_ROOT)/flow/hqs_slice/macro_place.tcl
export QUEUE_MACROS = u_queue_store.*
export SUBSCRIBER_MACROS = u_subscriber_store.*
export PROFILE_MACRO = u_profile_store.*
export CALENDAR_MACRO = u_calendar.*
# At 5.4 um the inner column's pin edge fell under an M5 strap, whose via onto the SRAM's supply
# bar stood 26 nm from the pin wires (M4.S.2). At 6.48 um the edge lies 1.1 um clear of the straps.
export QUEUE_CHANNEL = 6.48
# Gcell width of the global router on this kit, checked after every global route.
export ROUTE_GCELL = 0.57
# Width of the strip in front of the calendar's pin edge that global placement leaves empty, halo included.
export CALENDAR_PIN_STRIP = 6.48
export FLANK_TOP = 110.16
# Each SRAM's lowest pin lies 0.048 um above its lower edge, closer than the 0.072 um that M4 needs
# from the obstruction of a macro stacked right below, so stacked macros stand ten M4 tracks apart.
export MACRO_STACK_GAP = 0.48
export MACRO_HALO = 2.16 1.08
export MACRO_PLACE_HALO = $(MACRO_HALO)

export TAPCELL_TCL = $(HQS_ROOT)/flow/hqs_slice/tapcell.tcl
export PDN_TCL = $(HQS_ROOT)/flow/hqs_slice/pdn.tcl
export POST_PDN_TCL = $(HQS_ROOT)/flow/hqs_slice/supply_pins.tcl
# The M6 supply pins stop this far short of the top's M7 band on each side, two widths of its M7 strap.
export SUPPLY_PIN_MARGIN = 1.08

export IO_CONSTRAINTS = $(HQS_ROOT)/flow/hqs_slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export CLOCK_PIN_LAYER = M5
export CLOCK_PIN_X = 66.444
export SIGNAL_PIN_SPAN = 12 118

export PRE_IO_PLACEMENT_TCL = $(HQS_ROOT)/flow/hqs_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(HQS_ROOT)/flow/hqs_slice/scan_swap.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HQS_ROOT)/flow/hqs_slice/scan_stitch.tcl
export SCAN_CHAINS = 4
export POST_DETAIL_PLACE_TCL = $(HQS_ROOT)/flow/hqs_slice/check_place.tcl

# SPARE CELLS
# Every cell must lie within 38 um of an island (see the plan's Spare cells). The hook places for 34 um,
# since the tree and repair add cells after it. Grid islands stand at most 33 um apart, and one more
# stood among the configuration registers of release 2.0. Revision 3.0's placement, with the XOFF force
# register in the RTL, needs 20. Spare flops share out over the four chains.
export PRE_DETAIL_PLACE_TCL = $(HQS_ROOT)/flow/spares.tcl
export SPARE_PITCH = 33
export SPARE_REACH = 34
export SPARE_LIMIT = 38
export SPARE_ISLANDS = 20
export SPARE_KEEPOFF = 5
export SPARE_MERGE = 15
export SPARE_GRID = full
export SPARE_ANCHORS = u_config. core_clk
export SPARE_CHAINS = core_clk {0 1 2 3}
# The slice's worst static drop lies mid-band, where the supply comes only sideways from the pins outside
# the M7 band, and there the clock tree roots at the clock pin. Islands keep out of that spot, 10 um
# either side of the pin and 40 um up from it, and leave it to the tree's buffers.
export SPARE_AVOID = 56.4 0 76.4 40
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# Placement is judged at the slow corner alone. From the tree on, both corners are loaded, each
# with the SRAM views, which the platform's lists lack.
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export PRE_CTS_TCL = $(HQS_ROOT)/flow/hqs_slice/pre_cts.tcl
# The tree builder spends skew on timing unless it is bounded. 40 ps keeps the port registers well
# inside 5% of the period from the mean arrival, which the port budgets count from.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HQS_ROOT)/flow/hqs_slice/post_cts.tcl
# Distance of an SRAM clock driver from the end of its row, one pitch of the M5 and M6 straps.
export SRAM_CLOCK_ROW_MARGIN = 5.4
export HOLD_SLACK_MARGIN = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(HQS_ROOT)/flow/hqs_slice/fastroute.tcl
# At a derating of 0.25, two of three placements of one netlist left a gcell beside the calendar one
# track over capacity, though with free tracks. At 0.2 none of three did, and detailed routing still ends clean.
export ROUTE_LAYER_ADJUSTMENT = 0.2
export POST_GLOBAL_ROUTE_TCL = $(HQS_ROOT)/flow/hqs_slice/check_global_route.tcl
# Setup slack, in ps, that a global route may still miss by before detailed routing, 2% of the period.
export ROUTE_SETUP_FLOOR = -22

# TARGETS FOR THE FLOORPLAN CHECK
export SLICE_UTILIZATION = 53
export SLICE_UTILIZATION_BAND = 50 58
export SLICE_MACRO_COUNT = 8
export SLICE_BLOCKAGES = 2
export QUEUE_CHANNEL_MIN = 5.0
export PIN_FRONT_MIN = 10.0
export STRAP_LAYER = M5
export STRAP_PIN_CLEARANCE = 0.1
export SUPPLY_PIN_LAYER = M6
