# TOOLS
# A step whose tool is missing fails rather than passing unchecked.
tools-check:
	@for tool in gatesyn $(PNR) eqcheck signoff openroad; do \
	  command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# SYNTHESIS
# Netlist of one level: $(1) is the level, whose RTL, SDC and macro views the Makefile names.
define synth_rule
$(BUILD)/$(1)/synth.v: $$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS) tools/synth.tcl $(KIT_STAMP)
	mkdir -p $(BUILD)/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_FILES="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$$(or $$($(1)_MACRO_LIBS),none)" \
	SYNTH_BLACKBOXES="$$(or $$($(1)_BLACKBOXES),none)" SYNTH_DONT_USE="$(PLATFORM_DONT_USE) DFFHQx4*" \
	SYNTH_THREADS=$(THREADS) SYNTH_OUT=$(BUILD)/$(1)/synth.new.v SYNTH_STAGES=$(BUILD)/$(1)/stages \
	SYNTH_REPORTS=$(BUILD)/$(1)/synth gatesyn tools/synth.tcl 2>&1 | tee $(BUILD)/$(1)/synth/synth.log
	python3 flow/kit/check_netlist.py $(BUILD)/$(1)/synth.new.v
	mv $(BUILD)/$(1)/synth.new.v $$@
endef

# PLACE AND ROUTE
# The stock flow runs with the router in place of OpenROAD, from the synthesized netlist as it is.
# Its own synthesis step is marked as done, or every call would start again from there.
PNR := /usr/local/bin/laypnr
PNR_SCRIPT = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
ORFS_SLICE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(HQS_ROOT)/flow/hqs_slice/config.mk HQS_ROOT=$(HQS_ROOT) HQS_BUILD=$(BUILD) \
  WORK_HOME=$(SLICE)/orfs OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" SLICE_RTL="$(hqs_slice_RTL)" \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

$(SLICE)/placed.def: $(SLICE)/synth.v $(SLICE_FLOW)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/synth.v $(SLICE_RESULTS)/1_2_yosys.v
	cp flow/hqs_slice/flow.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	rm -f $(SLICE_RESULTS)/1_synth.*
	$(ORFS_SLICE) clean_floorplan clean_place
	$(ORFS_SLICE) place
	EXPORT_ODB=$(SLICE_RESULTS)/3_place.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(SLICE)/placed.v \
	EXPORT_EQUIVALENCE=$(SLICE)/placed_eq.v $(PNR_SCRIPT) flow/export.tcl

$(SLICE)/placed_timing.txt: $(SLICE)/placed.def flow/report_timing.tcl
	REPORT_LIBS="$(SLOW_LIBS) $(hqs_slice_MACRO_LIBS)" REPORT_ODB=$(SLICE_RESULTS)/3_place.odb KIT=$(KIT) \
	REPORT_SDC=constraints/hqs_slice.func.sdc HQS_ROOT=$(HQS_ROOT) $(PNR_SCRIPT) flow/report_timing.tcl > $@.new
	mv $@.new $@

# Routed timing at the slow and the fast corner, each in a session of its own.
$(SLICE)/routed_timing.txt: $(SLICE)/final.def flow/report_timing.tcl
	for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  echo "CORNER $$corner"; \
	  REPORT_LIBS="$$libs $(hqs_slice_MACRO_LIBS)" REPORT_ODB=$(SLICE_RESULTS)/6_final.odb REPORT_PARASITICS=extracted \
	  REPORT_SDC=constraints/hqs_slice.func.sdc KIT=$(KIT) HQS_ROOT=$(HQS_ROOT) $(PNR_SCRIPT) flow/report_timing.tcl || exit 1; \
	done > $@.new
	mv $@.new $@

# Clock tree, global route, detailed route and the merged GDS, on both corners. Every stage keeps its
# database, and a change to a stage's scripts runs the flow again from that stage on.
ORFS_ROUTED = $(ORFS_SLICE) CORNERS="WC BC"
SLICE_REPORTS := $(SLICE)/orfs/reports/asap7/hqs_slice/base

$(SLICE)/cts.done: $(SLICE)/placed.def flow/hqs_slice/pre_cts.tcl flow/hqs_slice/post_cts.tcl
	$(ORFS_ROUTED) clean_cts
	$(ORFS_ROUTED) cts
	touch $@

# The global route hook stops the flow while the route overflows or setup is far from met.
$(SLICE)/grt.done: $(SLICE)/cts.done flow/hqs_slice/fastroute.tcl flow/hqs_slice/check_global_route.tcl
	$(ORFS_ROUTED) clean_route
	rm -f $(SLICE_REPORTS)/congestion*.rpt
	$(ORFS_ROUTED) grt
	touch $@

$(SLICE)/route.done: $(SLICE)/grt.done
	rm -f $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_3_fillcell.odb $(SLICE_RESULTS)/5_route.*
	$(ORFS_ROUTED) route
	touch $@

$(SLICE)/final.def: $(SLICE)/route.done
	$(ORFS_ROUTED) clean_finish
	$(ORFS_ROUTED) finish
	EXPORT_ODB=$(SLICE_RESULTS)/6_final.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(SLICE)/final.v \
	EXPORT_EQUIVALENCE=$(SLICE)/final_eq.v $(PNR_SCRIPT) flow/export.tcl
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE)/final.gds

# Abstract and timing views of the routed slice for the top, each corner in a session of its own.
SLICE_VIEWS := $(SLICE)/views/hqs_slice.lef $(foreach corner,slow typical fast,$(SLICE)/views/hqs_slice_$(corner).lib)
$(SLICE_VIEWS) &: $(SLICE)/final.def flow/hqs_slice/views.tcl constraints/hqs_slice.func.sdc
	VIEW_LIBS="$(SLOW_LIBS) $(hqs_slice_MACRO_LIBS)" VIEW_CORNER=slow VIEW_LIB=$(SLICE)/views/hqs_slice_slow.lib \
	VIEW_LEF=$(SLICE)/views/hqs_slice.lef VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_SDC=constraints/hqs_slice.func.sdc \
	KIT=$(KIT) HQS_ROOT=$(HQS_ROOT) $(PNR_SCRIPT) flow/hqs_slice/views.tcl
	VIEW_LIBS="$(TYPICAL_LIBS) $(hqs_slice_MACRO_LIBS)" VIEW_CORNER=typical VIEW_LIB=$(SLICE)/views/hqs_slice_typical.lib \
	VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_SDC=constraints/hqs_slice.func.sdc \
	KIT=$(KIT) HQS_ROOT=$(HQS_ROOT) $(PNR_SCRIPT) flow/hqs_slice/views.tcl
	VIEW_LIBS="$(FAST_LIBS) $(hqs_slice_MACRO_LIBS)" VIEW_CORNER=fast VIEW_LIB=$(SLICE)/views/hqs_slice_fast.lib \
	VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_SDC=constraints/hqs_slice.func.sdc \
	KIT=$(KIT) HQS_ROOT=$(HQS_ROOT) $(PNR_SCRIPT) flow/hqs_slice/views.tcl

# Clock arrivals at the registers, port registers and SRAM clock pins, after the tree and after routing.
clock_report = REPORT_LIBS="$(2) $(hqs_slice_MACRO_LIBS)" REPORT_CORNER=$(1) REPORT_ODB=$(3) REPORT_PARASITICS=$(4) \
  REPORT_SDC=constraints/hqs_slice.func.sdc KIT=$(KIT) HQS_ROOT=$(HQS_ROOT) $(PNR_SCRIPT) flow/hqs_slice/clock_report.tcl
$(SLICE)/clock_tree.txt: $(SLICE)/cts.done flow/hqs_slice/clock_report.tcl
	$(call clock_report,slow,$(SLOW_LIBS),$(SLICE_RESULTS)/4_cts.odb,placement) > $@.new
	$(call clock_report,fast,$(FAST_LIBS),$(SLICE_RESULTS)/4_cts.odb,placement) >> $@.new
	mv $@.new $@
$(SLICE)/clock_routed.txt: $(SLICE)/final.def flow/hqs_slice/clock_report.tcl
	$(call clock_report,slow,$(SLOW_LIBS),$(SLICE_RESULTS)/6_final.odb,extracted) > $@.new
	$(call clock_report,typical,$(TYPICAL_LIBS),$(SLICE_RESULTS)/6_final.odb,extracted) >> $@.new
	$(call clock_report,fast,$(FAST_LIBS),$(SLICE_RESULTS)/6_final.odb,extracted) >> $@.new
	mv $@.new $@

# One stage of the flow, to restart from the stage that changed: make orfs-slice STEP=do-3_3_place_gp
orfs-slice:
	$(ORFS_SLICE) $(STEP)

# EQUIVALENCE
# The placed netlist, or the routed one with EQ_STAGE=final, against the RTL, with the scan enable
# held low and the scan outputs off both.
# The checker refuses inputs reached through a link or lying in its own folder, so it runs in the
# real build folder with its inputs one level below.
EQ_DIR = $(realpath $(BUILD))/hqs_slice/equivalence
comma := ,
space := $(subst x,,x x)
EQ_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS) $(hqs_slice_MACRO_LIBS),'$(realpath $(lib))')))
EQ_STAGE ?= placed
equivalence: $(SLICE)/$(EQ_STAGE).def
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top hqs_slice $(foreach lib,$(SLOW_LIBS) $(hqs_slice_MACRO_LIBS),--lib $(realpath $(lib))) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt --threads $(THREADS) \
	  -o $(EQ_DIR)/in/reference.v $(hqs_slice_RTL)
	cp $(SLICE)/$(EQ_STAGE)_eq.v $(EQ_DIR)/in/netlist.v
	cp -r $(realpath $(SLICE))/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(EQ_LIBS)|" \
	    -e 's|@THREADS@|$(THREADS)|' tools/eqcheck_slice.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml

# ECO SYNTHESIS
# Netlist of one level from an ECO's patched copy: $(1) is the level, $(2) its design file and $(3) the
# output folder. The file list is read when the rule runs, since make writes the copy first.
define eco_synth_rule
$(3)/synth.v: $(2) $$(ECO_$(1)_SDC) $$(ECO_$(1)_MACRO_LIBS) tools/synth.tcl $(KIT_STAMP)
	mkdir -p $(3)/synth
	SYNTH_TOP=$(1) SYNTH_FILES="$$$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(2))" \
	SYNTH_SDC=$$(ECO_$(1)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$$(or $$(ECO_$(1)_MACRO_LIBS),none)" \
	SYNTH_BLACKBOXES="$$(or $$($(1)_BLACKBOXES),none)" SYNTH_DONT_USE="$(PLATFORM_DONT_USE) DFFHQx4*" \
	SYNTH_THREADS=$(THREADS) SYNTH_OUT=$(3)/synth.new.v SYNTH_STAGES=$(3)/stages \
	SYNTH_REPORTS=$(3)/synth gatesyn tools/synth.tcl 2>&1 | tee $(3)/synth/synth.log
	python3 flow/kit/check_netlist.py $(3)/synth.new.v
	mv $(3)/synth.new.v $$@
endef
