# LAYOUT OF THE TOP
# The stock flow with laypnr, as for the slice, from the top's synthesized netlist. The slice's views
# and the outline come in by variables, and the flow's own synthesis is marked as done.
PNR_TOP_SCRIPT = $(PNR) -no_init -no_splash -threads $(TOP_THREADS) -exit
ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(HQS_ROOT)/flow/hqs_top/config.mk HQS_ROOT=$(HQS_ROOT) HQS_BUILD=$(BUILD) \
  WORK_HOME=$(TOP)/orfs OPENROAD_EXE=$(PNR) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
  TOP_SLICE_LIB=$(abspath $(TOP_SLICE_LIB)) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
