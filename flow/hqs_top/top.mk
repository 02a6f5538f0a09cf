# THE TOP
# The slice's abstract and slow timing view place it as a macro. Until the slice flow writes them,
# other views of the same ports can be named on the command line.
TOP := $(BUILD)/hqs_top
TOP_RESULTS := $(TOP)/orfs/results/asap7/hqs_top/base
TOP_THREADS ?= 4
TOP_SLICE_LEF ?= $(SLICE)/views/hqs_slice.lef
TOP_SLICE_LIB ?= $(SLICE)/views/hqs_slice_slow.lib
TOP_FLOW := $(wildcard flow/hqs_top/*) flow/export.tcl constraints/hqs_top.func.sdc

hqs_top_MACRO_LIBS := $(TOP_SLICE_LIB)
hqs_top_BLACKBOXES := hqs_slice

.PHONY: top-plan top-place top-check top-check-faults top-report top-bumps top-ir top-image

# OUTLINE
top-plan: $(TOP)/plan.mk
$(TOP)/plan.mk $(TOP)/plan.tcl: $(TOP_SLICE_LEF) scripts/top_floorplan.py
	mkdir -p $(TOP)
	python3 scripts/top_floorplan.py --lef $(TOP_SLICE_LEF) --tcl $(TOP)/plan.tcl --make $(TOP)/plan.mk \
	  | tee $(TOP)/plan.txt

# PLACEMENT
# Floorplan, grid and placement with timing repair, from the synthesized netlist.
top-place: $(TOP)/placed.def
$(TOP)/placed.def: $(TOP)/synth.v $(TOP)/plan.mk $(TOP_FLOW)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp flow/hqs_top/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.*
	$(ORFS_TOP) clean_floorplan clean_place
	$(ORFS_TOP) place
	$(ORFS_TOP) $(TOP_RESULTS)/3_6_place_repair_timing.odb
	EXPORT_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(TOP)/placed.v \
	EXPORT_EQUIVALENCE=$(TOP)/placed_eq.v $(PNR_TOP_SCRIPT) flow/export.tcl

# FLOORPLAN CHECK
top-check: $(TOP)/placed.def
	python3 scripts/top_check_floorplan.py --def $< --lef $(TOP_SLICE_LEF)

# The check must also fail on a copy with the first south slice turned and one M7 band missing.
top-check-faults: $(TOP)/placed.def
	sed -f tests/cases/top_floorplan_faults.sed $< > $(TOP)/faulty.def
	! python3 scripts/top_check_floorplan.py --def $(TOP)/faulty.def --lef $(TOP_SLICE_LEF) | tee $(TOP)/faulty.txt
	grep -q "u_slice4 in N" $(TOP)/faulty.txt
	grep -q "full-height M7 blockages" $(TOP)/faulty.txt

# Slow-corner timing in functional mode, area and pins by edge of the placed top.
top-report: $(TOP)/placed.def
	REPORT_LIBS="$(SLOW_LIBS) $(TOP_SLICE_LIB)" REPORT_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
	REPORT_SDC=constraints/hqs_top.func.sdc PLATFORM_DIR=$(KIT) \
	  $(PNR_TOP_SCRIPT) flow/hqs_top/report.tcl 2>&1 | tee $(TOP)/placed_report.txt

# SUPPLY
# Bumps on a 32.4 um square grid, VDD and VSS alternating, each with a 16 um pad over the M9 straps.
# The drop estimate feeds the placed grid there, at the typical corner with 36 mW for each slice.
TOP_BUMP_PITCH ?= 32.4
TOP_BUMP_PAD ?= 16
TOP_SLICE_MW ?= 36
# The slices' power is given, so any timing view of the slice serves to link it.
TOP_SLICE_TYPICAL_LIB ?= $(TOP_SLICE_LIB)
typical_lib = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib

top-bumps: $(TOP)/bumps/sources.toml
$(TOP)/bumps/sources.toml: $(TOP)/placed.def flow/hqs_top/bumps.tcl
	mkdir -p $(TOP)/bumps
	BUMP_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_PAD=$(TOP_BUMP_PAD) \
	BUMP_DIR=$(TOP)/bumps BUMP_TOML=$@ BUMP_VOLTS=0.7 $(PNR_TOP_SCRIPT) flow/hqs_top/bumps.tcl

top-ir: $(TOP)/bumps/sources.toml
	for net in VDD VSS; do \
	  IR_LIBS="$(call typical_lib,LVT) $(call typical_lib,SLVT) $(TOP_SLICE_TYPICAL_LIB)" \
	  IR_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb IR_SDC=constraints/hqs_top.func.sdc PLATFORM_DIR=$(KIT) \
	  IR_SLICE_MW=$(TOP_SLICE_MW) IR_NET=$$net IR_VOLTS=0.7 IR_VSRC=$(TOP)/bumps/$$net.vsrc \
	  IR_OUT=$(TOP)/bumps/$$net.voltage.csv $(PNR_TOP_SCRIPT) flow/hqs_top/ir.tcl \
	  > $(TOP)/bumps/$$net.log 2>&1 || exit 1; \
	  grep -A9 "IR report" $(TOP)/bumps/$$net.log; \
	done

# PICTURE
# Cells show only when drawn large, so the picture is drawn wide and then reduced to a small palette.
top-image: doc/images/hqs_top_placed.png
doc/images/hqs_top_placed.png: $(TOP)/placed.def
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(TOP)/placed_wide.png \
	IMAGE_LEFS="$(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_SLICE_LEF)" \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/hqs_top/image.tcl
	convert $(TOP)/placed_wide.png -resize 1400x -colors 64 $@
