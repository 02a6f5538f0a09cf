# THE TOP
# The slice's abstract and timing views place it as a macro. Until the slice flow writes them,
# other views of the same ports can be named on the command line.
TOP := $(BUILD)/hqs_top
TOP_RESULTS := $(TOP)/orfs/results/asap7/hqs_top/base
TOP_THREADS ?= 4
TOP_SLICE_LEF ?= $(SLICE)/views/hqs_slice.lef
TOP_SLICE_LIB ?= $(SLICE)/views/hqs_slice_slow.lib
# Scripts of the clock tree and later stages rerun the flow from their own stage, not from placement.
TOP_LATE_FLOW := $(addprefix flow/hqs_top/,pre_cts.tcl post_cts.tcl fastroute.tcl check_global_route.tcl \
  final_report.tcl routed_report.tcl)
TOP_FLOW := $(filter-out $(TOP_LATE_FLOW),$(wildcard flow/hqs_top/*)) flow/export.tcl flow/spares.tcl constraints/hqs_top.func.sdc

# The slice's fast view lies beside its slow one. No other view stands in at the fast corner: a view
# chosen by what exists when make starts would give a clean build the slow view there, and the tree's
# hold repair and flat timing at the fast corner would then read the slow corner's delays.
export TOP_SLICE_FAST_LIB ?= $(if $(TOP_SLICE_LIB),$(dir $(TOP_SLICE_LIB))hqs_slice_fast.lib)
TOP_FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

hqs_top_MACRO_LIBS := $(TOP_SLICE_LIB)
hqs_top_BLACKBOXES := hqs_slice

.PHONY: top-plan top-place top-check top-check-faults top-report top-bumps top-ir top-image top-cts top-clock-report \
  top-grt top-route top-final top-routed-report top-flat top-flat-fault top-check-final \
  top-check-final-faults top-clock-routed top-clock-fault top-image-routed top-routed top-power-sources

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

# CLOCK TREE
# Both corners are loaded from here on. The flow's tree step starts from its plain placement, so the
# timing-repaired placement takes its place first.
TOP_CORNERS := CORNERS="WC BC"
top-cts: $(TOP)/cts.def
$(TOP)/cts.def: $(TOP)/placed.def $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) $(SLICE)/clock_routed.txt flow/hqs_top/config.mk flow/hqs_top/pre_cts.tcl \
  flow/hqs_top/post_cts.tcl tools/top_pre_cts.tcl constraints/hqs_top.func.sdc
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(ORFS_TOP) $(TOP_CORNERS) clean_cts clean_route clean_finish
	$(ORFS_TOP) $(TOP_CORNERS) cts
	EXPORT_ODB=$(TOP_RESULTS)/4_cts.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(TOP)/cts.v \
	EXPORT_EQUIVALENCE=$(TOP)/cts_eq.v $(PNR_TOP_SCRIPT) flow/export.tcl

# ROUTING
# The global route hook stops the flow while the route overflows, setup is far from met or hold is
# missed. Each stage keeps its database, so a change to a stage's scripts reruns it from there.
TOP_REPORTS := $(TOP)/orfs/reports/asap7/hqs_top/base
top-grt: $(TOP)/grt.done
$(TOP)/grt.done: $(TOP)/cts.def flow/hqs_top/fastroute.tcl flow/hqs_top/check_global_route.tcl
	$(ORFS_TOP) $(TOP_CORNERS) clean_route
	rm -f $(TOP_REPORTS)/congestion*.rpt
	$(ORFS_TOP) $(TOP_CORNERS) grt
	touch $@

top-route: $(TOP)/route.done
$(TOP)/route.done: $(TOP)/grt.done
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.*
	$(ORFS_TOP) $(TOP_CORNERS) route
	touch $@

# Fill, the final report and the GDS, with the slice's own GDS merged in.
top-final: $(TOP)/final.def
$(TOP)/final.def: $(TOP)/route.done flow/hqs_top/final_report.tcl $(SLICE)/final.def
	$(ORFS_TOP) $(TOP_CORNERS) clean_finish
	$(ORFS_TOP) $(TOP_CORNERS) finish
	EXPORT_ODB=$(TOP_RESULTS)/6_final.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(TOP)/final.v \
	EXPORT_EQUIVALENCE=$(TOP)/final_eq.v $(PNR_TOP_SCRIPT) flow/export.tcl
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds

# Routed timing in both modes at the slow and the fast corner, each in a session of its own.
top-routed-report: $(TOP)/routed_report.txt
$(TOP)/routed_report.txt: $(TOP)/final.def flow/hqs_top/routed_report.tcl constraints/hqs_top.func.sdc constraints/hqs_top.shift.sdc
	for corner in slow fast; do \
	  libs="$(SLOW_LIBS) $(TOP_SLICE_LIB)"; \
	  [ $$corner = fast ] && libs="$(TOP_FAST_LIBS) $(TOP_SLICE_FAST_LIB)"; \
	  for mode in func shift; do \
	    REPORT_LIBS="$$libs" REPORT_ODB=$(TOP_RESULTS)/6_final.odb REPORT_SPEF=$(TOP_RESULTS)/6_final.spef \
	    REPORT_MODE=$$mode REPORT_CORNER=$$corner $(PNR_TOP_SCRIPT) flow/hqs_top/routed_report.tcl || exit 1; \
	  done; \
	done > $@.new
	mv $@.new $@

# FLAT TIMING
# The whole block across the hierarchy: the top's routed netlist and parasitics with each slice's own
# netlist and parasitics, in both modes at the slow and the fast corner.
TOP_SLICE_NETLIST ?= $(SLICE)/final.v
TOP_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
SLICE_SRAM_LIBS := $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)
# Every mode and corner is timed before a miss fails the step, so that the report holds all four.
flat_timing = ( status=0; for corner in slow fast; do \
	  libs="$(SLOW_LIBS) $(SLICE_SRAM_LIBS)"; \
	  [ $$corner = fast ] && libs="$(TOP_FAST_LIBS) $(SLICE_SRAM_LIBS)"; \
	  for mode in func shift; do \
	    FLAT_LIBS="$$libs" FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	    FLAT_SLICE_NETLIST=$(1) FLAT_SLICE_SPEF=$(2) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC_EXTRA=$(3) \
	      $(PNR_TOP_SCRIPT) scripts/top_flat_timing.tcl || status=1; \
	  done; \
	done; exit $$status )

top-flat: $(TOP)/flat_timing.txt
$(TOP)/flat_timing.txt: $(TOP)/final.def $(SLICE)/final.def scripts/top_flat_timing.tcl constraints/hqs_top.func.sdc constraints/hqs_top.shift.sdc
	$(call flat_timing,$(TOP_SLICE_NETLIST),$(TOP_SLICE_SPEF)) > $@.new
	grep "^FLAT" $@.new
	mv $@.new $@

# The flat timing must fail when a slice's parasitics are missing, when they hold no net, and when a
# mode and corner misses setup or hold. The last case plants the misses with clock uncertainties.
top-flat-fault: $(TOP)/final.def
	! $(call flat_timing,$(TOP_SLICE_NETLIST),$(TOP)/missing_slice.spef) > $(TOP)/flat_fault.txt 2>&1
	grep -q "missing_slice.spef is missing" $(TOP)/flat_fault.txt
	! $(call flat_timing,$(TOP_SLICE_NETLIST),tests/cases/slice_without_nets.spef) > $(TOP)/flat_fault.txt 2>&1
	grep -q "loaded drivers have no parasitics" $(TOP)/flat_fault.txt
	! $(call flat_timing,$(TOP_SLICE_NETLIST),$(TOP_SLICE_SPEF),tests/cases/flat_negative_slack.sdc) > $(TOP)/flat_fault.txt 2>&1
	test $$(grep -c "flat timing: .* misses, setup worst slack -.* ps, hold worst slack -.* ps" $(TOP)/flat_fault.txt) -eq 4

# Insertion delay and skew of each clock at both corners, and how far the port registers lie from
# the mean arrival that the port budgets count from.
top-clock-report: $(TOP)/cts.def
	CLOCK_WC_LIBS="$(SLOW_LIBS) $(TOP_SLICE_LIB)" CLOCK_BC_LIBS="$(TOP_FAST_LIBS) $(TOP_SLICE_FAST_LIB)" \
	CLOCK_ODB=$(TOP_RESULTS)/4_cts.odb CLOCK_SDC=constraints/hqs_top.func.sdc PLATFORM_DIR=$(KIT) \
	  $(PNR_TOP_SCRIPT) scripts/top_clock_report.tcl 2>&1 | tee $(TOP)/clock_report.txt

# The same on the routed top, with extracted parasitics.
top-clock-routed: $(TOP)/final.def
	CLOCK_WC_LIBS="$(SLOW_LIBS) $(TOP_SLICE_LIB)" CLOCK_BC_LIBS="$(TOP_FAST_LIBS) $(TOP_SLICE_FAST_LIB)" \
	CLOCK_ODB=$(TOP_RESULTS)/6_final.odb CLOCK_SPEF=$(TOP_RESULTS)/6_final.spef CLOCK_SDC=constraints/hqs_top.func.sdc \
	PLATFORM_DIR=$(KIT) $(PNR_TOP_SCRIPT) scripts/top_clock_report.tcl 2>&1 | tee $(TOP)/clock_routed.txt

# The report must fail on the placed top, whose clocks have no tree yet.
top-clock-fault: $(TOP)/placed.def
	! CLOCK_WC_LIBS="$(SLOW_LIBS) $(TOP_SLICE_LIB)" CLOCK_BC_LIBS="$(TOP_FAST_LIBS) $(TOP_SLICE_FAST_LIB)" \
	CLOCK_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb CLOCK_SDC=constraints/hqs_top.func.sdc PLATFORM_DIR=$(KIT) \
	  $(PNR_TOP_SCRIPT) scripts/top_clock_report.tcl > $(TOP)/clock_fault.txt 2>&1
	grep -q "a clock misses its bar" $(TOP)/clock_fault.txt

# FLOORPLAN CHECK
top-check: $(TOP)/placed.def
	python3 scripts/top_check_floorplan.py --def $< --lef $(TOP_SLICE_LEF)

# The check must also fail on a copy with the first south slice turned, one M7 band missing and one
# spare island taken out.
top-check-faults: $(TOP)/placed.def
	sed -f tests/cases/top_floorplan_faults.sed -f tests/cases/spare_island_removed.sed $< > $(TOP)/faulty.def
	! python3 scripts/top_check_floorplan.py --def $(TOP)/faulty.def --lef $(TOP_SLICE_LEF) | tee $(TOP)/faulty.txt
	grep -q "u_slice4 in N" $(TOP)/faulty.txt
	grep -q "full-height M7 blockages" $(TOP)/faulty.txt
	grep -q "spare islands, not the" $(TOP)/faulty.txt

# The routed top keeps its floorplan, and no signal wire or cut of its own lands on M7 in a band.
top-check-final: $(TOP)/final.def
	python3 scripts/top_check_floorplan.py --def $< --lef $(TOP_SLICE_LEF)

top-check-final-faults: $(TOP)/final.def
	sed -f tests/cases/top_route_faults.sed $< > $(TOP)/faulty_route.def
	! python3 scripts/top_check_floorplan.py --def $(TOP)/faulty_route.def --lef $(TOP_SLICE_LEF) | tee $(TOP)/faulty_route.txt
	grep -q "signal wires or cuts on M7 inside a band" $(TOP)/faulty_route.txt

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

# The routed picture stays under 100 KB, so it is reduced further.
top-image-routed: doc/images/hqs_top_routed.png
doc/images/hqs_top_routed.png: $(TOP)/final.def flow/hqs_top/image.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(TOP)/routed_wide.png \
	IMAGE_LEFS="$(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_SLICE_LEF)" \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/hqs_top/image.tcl
	convert $(TOP)/routed_wide.png -resize 900x -colors 32 PNG8:$@
	test $$(stat -c %s $@) -lt 102400

# EVERYTHING AFTER THE SLICE
# Sign-off of the top reads the routed layout and GDS, and the own checks run beside it.
top-routed: top-final top-check-final top-check-final-faults top-clock-routed top-routed-report top-flat top-flat-fault top-hold-classes
SIGNOFF_BUILDS += top-routed

# The bumps' feed points for sign-off, committed so that the configuration reads without a build.
top-power-sources: $(TOP)/bumps/sources.toml
	{ echo "# Generated by 'make top-power-sources' from the bumps that flow/hqs_top/bumps.tcl places on the top's M9 straps."; \
	  echo "[power]"; cat $<; } > signoff/hqs_top.power.toml

# HOLD BUFFERS
# The routed top's hold buffers sorted by the paths that they fix, at FF in both modes.
top-hold-classes: $(TOP)/hold_classes.txt
$(TOP)/hold_classes.txt: $(TOP)/final.def scripts/hold_buffer_classes.tcl scripts/hold_buffer_classes.py
	HOLD_LIBS="$(TOP_FAST_LIBS) $(TOP_SLICE_FAST_LIB)" HOLD_ODB=$(TOP_RESULTS)/6_final.odb \
	HOLD_SPEF=$(TOP_RESULTS)/6_final.spef HOLD_TABLE=$(TOP)/hold_paths.tsv \
	  $(PNR_TOP_SCRIPT) scripts/hold_buffer_classes.tcl > $@.new
	grep "^HOLD_" $@.new
	mv $@.new $@
.PHONY: top-hold-classes
