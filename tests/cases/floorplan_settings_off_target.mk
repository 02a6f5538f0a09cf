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
# 2374 sites by 587 rows at 53% utilization, derived from the first synthesized area in the run records.
export DIE_AREA = 0 0 130.356 160.65
export CORE_AREA = 1.08 1.08 129.276 159.57

export MACRO_PLACEMENT_TCL = $(HQS_ROOT)/flow/hqs_slice/macro_place.tcl
export QUEUE_MACROS = u_queue_store.*
export SUBSCRIBER_MACROS = u_subscriber_store.*
export PROFILE_MACRO = u_profile_store.*
export CALENDAR_MACRO = u_calendar.*
export QUEUE_CHANNEL = 5.4
export FLANK_TOP = 110.16
export MACRO_HALO = 2.16 1.08
export MACRO_PLACE_HALO = $(MACRO_HALO)

export TAPCELL_TCL = $(HQS_ROOT)/flow/hqs_slice/tapcell.tcl
export PDN_TCL = $(HQS_ROOT)/flow/hqs_slice/pdn.tcl
export POST_PDN_TCL = $(HQS_ROOT)/flow/hqs_slice/supply_pins.tcl
export SUPPLY_PIN_KEEPOUT = 50.0

export IO_CONSTRAINTS = $(HQS_ROOT)/flow/hqs_slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export CLOCK_PIN_LAYER = M5
export CLOCK_PIN_X = 40.0
export SIGNAL_PIN_SPAN = 12 118

export PRE_IO_PLACEMENT_TCL = $(HQS_ROOT)/flow/hqs_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(HQS_ROOT)/flow/hqs_slice/scan_swap.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HQS_ROOT)/flow/hqs_slice/scan_stitch.tcl
export SCAN_CHAINS = 4
export POST_DETAIL_PLACE_TCL = $(HQS_ROOT)/flow/hqs_slice/check_place.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# Placement is judged at the slow corner alone. From the tree on, both corners are loaded, each
# with the SRAM views, which the platform's lists lack.
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HQS_ROOT)/flow/hqs_slice/post_cts.tcl
export HOLD_SLACK_MARGIN = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(HQS_ROOT)/flow/hqs_slice/fastroute.tcl

# TARGETS FOR THE FLOORPLAN CHECK
export SLICE_UTILIZATION = 53
export SLICE_UTILIZATION_BAND = 50 58
export SLICE_MACRO_COUNT = 8
export SLICE_BLOCKAGES = 2
export QUEUE_CHANNEL_MIN = 6.0
export PIN_FRONT_MIN = 10.0
export STRAP_LAYER = M5
export STRAP_PIN_CLEARANCE = 0.1
export SUPPLY_PIN_LAYER = M6
