# HAND-OFF VIEWS
HANDOFF := $(BUILD)/handoff
HANDOFF_SLICE := $(HANDOFF)/hqs_slice
HANDOFF_TOP := $(HANDOFF)/hqs_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_BANDS := 4

# Timing models of the shift mode, at SS and FF, time scan shift at the chip, which the func models
# can't: there the scan enable is held low.
HANDOFF_SHIFT_CORNERS := slow fast
HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/hqs_slice,.gds .lef .spef .v .physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach corner,$(HANDOFF_SHIFT_CORNERS),_shift_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_TOP_FILES := $(subst hqs_slice,hqs_top,$(HANDOFF_SLICE_FILES))
HANDOFF_FILES := $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES)

handoff_libs_slow := $(SLOW_LIBS)
handoff_libs_typical := $(TYPICAL_LIBS)
handoff_libs_fast := $(FAST_LIBS)

# A session's output goes to a log in the level's own build folder, and its tail is shown when it fails.
handoff_session = $(PNR_SCRIPT) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: handoff handoff-check-lef handoff-check-lef-faults handoff-check-sdc handoff-check-sdc-faults

# SLICE
# The slice's abstract, timing models and parasitics are its own views, copied as they are.
$(HANDOFF_SLICE)/hqs_slice.gds: $(SLICE)/final.def
	mkdir -p $(@D)
	cp $(SLICE)/final.gds $@

$(HANDOFF_SLICE)/hqs_slice.lef: $(SLICE_VIEWS)
	mkdir -p $(@D)
	cp $(SLICE)/views/hqs_slice.lef $@

$(HANDOFF_SLICE)/hqs_slice_%.lib: $(SLICE_VIEWS)
	mkdir -p $(@D)
	cp $(SLICE)/views/hqs_slice_$*.lib $@

# The shift mode's models come from the same session as the func views, one corner a session, with
# the shift constraints.
# Static pattern rules, since the func models' pattern rules would also match these names.
SLICE_SHIFT_VIEWS := $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(SLICE)/views/hqs_slice_shift_$(corner).lib)
$(SLICE_SHIFT_VIEWS): $(SLICE)/views/hqs_slice_shift_%.lib: $(SLICE)/final.def flow/hqs_slice/views.tcl constraints/hqs_slice.shift.sdc
	mkdir -p $(SLICE)/handoff
	VIEW_LIBS="$(handoff_libs_$*) $(hqs_slice_MACRO_LIBS)" VIEW_CORNER=shift_$* VIEW_LIB=$@ \
	VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_SDC=constraints/hqs_slice.shift.sdc KIT=$(KIT) HQS_ROOT=$(HQS_ROOT) \
	  $(call handoff_session,flow/hqs_slice/views.tcl,$(SLICE)/handoff/shift_$*.log)

$(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_SLICE)/hqs_slice_shift_$(corner).lib): \
  $(HANDOFF_SLICE)/hqs_slice_shift_%.lib: $(SLICE)/views/hqs_slice_shift_%.lib
	mkdir -p $(@D)
	cp $< $@

# The three sessions of the slice's views extract with the kit's one set of rules, so the slow
# session's file stands for every corner.
$(HANDOFF_SLICE)/hqs_slice.spef: $(SLICE_VIEWS)
	mkdir -p $(@D)
	cp $(SLICE)/views/hqs_slice_slow.spef $@

$(HANDOFF_SLICE)/hqs_slice.v $(HANDOFF_SLICE)/hqs_slice.physical.v &: $(SLICE)/final.def flow/handoff/layout.tcl
	mkdir -p $(@D) $(SLICE)/handoff
	HANDOFF_ODB=$(SLICE_RESULTS)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_SLICE)/hqs_slice.v \
	HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_SLICE)/hqs_slice.physical.v \
	  $(call handoff_session,flow/handoff/layout.tcl,$(SLICE)/handoff/layout.log)

$(HANDOFF_SLICE)/hqs_slice.%.sdc: $(HANDOFF_SLICE)/hqs_slice.spef constraints/hqs_slice.%.sdc flow/handoff/sdc.tcl
	mkdir -p $(SLICE)/handoff
	HANDOFF_LIBS="$(SLOW_LIBS) $(hqs_slice_MACRO_LIBS)" HANDOFF_ODB=$(SLICE_RESULTS)/6_final.odb \
	HANDOFF_SPEF=$< HANDOFF_MODE_SDC=constraints/hqs_slice.$*.sdc HANDOFF_SDC=$@ HQS_ROOT=$(HQS_ROOT) \
	  $(call handoff_session,flow/handoff/sdc.tcl,$(SLICE)/handoff/sdc_$*.log)

# TOP
$(HANDOFF_TOP)/hqs_top.gds: $(TOP)/final.def
	mkdir -p $(@D)
	cp $(TOP)/final.gds $@

$(HANDOFF_TOP)/hqs_top.v $(HANDOFF_TOP)/hqs_top.physical.v $(HANDOFF_TOP)/hqs_top.spef &: $(TOP)/final.def \
  flow/handoff/layout.tcl
	mkdir -p $(@D) $(TOP)/handoff
	HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_TOP)/hqs_top.v \
	HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_TOP)/hqs_top.physical.v HANDOFF_SPEF=$(HANDOFF_TOP)/hqs_top.spef KIT=$(KIT) \
	  $(call handoff_session,flow/handoff/layout.tcl,$(TOP)/handoff/layout.log)

$(HANDOFF_TOP)/hqs_top.lef $(TOP)/handoff/whole_layer.lef &: $(TOP)/final.def flow/handoff/top_abstract.tcl
	mkdir -p $(HANDOFF_TOP) $(TOP)/handoff
	HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_BANDS=$(HANDOFF_BANDS) HANDOFF_LEF=$(HANDOFF_TOP)/hqs_top.lef \
	HANDOFF_WHOLE_LAYER_LEF=$(TOP)/handoff/whole_layer.lef \
	  $(call handoff_session,flow/handoff/top_abstract.tcl,$(TOP)/handoff/abstract.log)

# One corner a session, since with several loaded the fast model would get the slow clock-to-output.
# The SRAMs lie inside the slices, so they reach the model through the slice's view of each corner.
$(HANDOFF_TOP)/hqs_top_%.lib: $(HANDOFF_TOP)/hqs_top.spef $(SLICE_VIEWS) constraints/hqs_top.func.sdc \
  flow/handoff/top_timing.tcl
	HANDOFF_LIBS="$(handoff_libs_$*) $(SLICE)/views/hqs_slice_$*.lib" \
	HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$< HANDOFF_MODE_SDC=constraints/hqs_top.func.sdc \
	HANDOFF_MODEL_SDC=$(TOP)/handoff/model_$*.sdc HANDOFF_CORNER=$* HANDOFF_LIB=$@ HQS_ROOT=$(HQS_ROOT) \
	  $(call handoff_session,flow/handoff/top_timing.tcl,$(TOP)/handoff/timing_$*.log)

$(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_TOP)/hqs_top_shift_$(corner).lib): \
  $(HANDOFF_TOP)/hqs_top_shift_%.lib: $(HANDOFF_TOP)/hqs_top.spef $(SLICE)/views/hqs_slice_shift_%.lib \
  constraints/hqs_top.shift.sdc flow/handoff/top_timing.tcl
	HANDOFF_LIBS="$(handoff_libs_$*) $(SLICE)/views/hqs_slice_shift_$*.lib" \
	HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$< HANDOFF_MODE_SDC=constraints/hqs_top.shift.sdc \
	HANDOFF_MODEL_SDC=$(TOP)/handoff/model_shift_$*.sdc HANDOFF_CORNER=shift_$* HANDOFF_LIB=$@ HQS_ROOT=$(HQS_ROOT) \
	  $(call handoff_session,flow/handoff/top_timing.tcl,$(TOP)/handoff/timing_shift_$*.log)

$(HANDOFF_TOP)/hqs_top.%.sdc: $(HANDOFF_TOP)/hqs_top.spef $(SLICE_VIEWS) constraints/hqs_top.%.sdc flow/handoff/sdc.tcl
	HANDOFF_LIBS="$(SLOW_LIBS) $(SLICE)/views/hqs_slice_slow.lib" HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb \
	HANDOFF_SPEF=$< HANDOFF_MODE_SDC=constraints/hqs_top.$*.sdc HANDOFF_SDC=$@ HQS_ROOT=$(HQS_ROOT) \
	  $(call handoff_session,flow/handoff/sdc.tcl,$(TOP)/handoff/sdc_$*.log)

# CHECKS
# The top's abstract must leave the M7 bands open, and must fail the check when it obstructs whole layers.
handoff-check-lef: $(HANDOFF_TOP)/hqs_top.lef
	python3 scripts/check_handoff_lef.py --lef $< --def $(TOP)/final.def --bands $(HANDOFF_BANDS)

handoff-check-lef-faults: $(TOP)/handoff/whole_layer.lef
	! python3 scripts/check_handoff_lef.py --lef $< --def $(TOP)/final.def --bands $(HANDOFF_BANDS) \
	  | tee $(TOP)/handoff/whole_layer.txt
	grep -q "M7 obstructions overlap a band" $(TOP)/handoff/whole_layer.txt

# No hand-off SDC may lean on this checkout, the sign-off tools or the environment.
handoff-check-sdc: $(filter %.sdc,$(HANDOFF_FILES))
	python3 scripts/check_handoff_sdc.py --repository $(HQS_ROOT) $^

handoff-check-sdc-faults:
	mkdir -p $(BUILD)/handoff_checks
	! python3 scripts/check_handoff_sdc.py --repository $(HQS_ROOT) tests/cases/handoff_sdc_faults.sdc \
	  | tee $(BUILD)/handoff_checks/sdc_faults.txt
	for fault in "sources a file" "reads an environment variable" "names a path in /opt/" \
	  "names a path in the repository"; do \
	  grep -q "$$fault" $(BUILD)/handoff_checks/sdc_faults.txt || { echo "missed: $$fault"; exit 1; }; \
	done

# MANIFEST
# Written last, once every view has passed its checks.
handoff: $(HANDOFF_FILES) handoff-check-lef handoff-check-lef-faults handoff-check-sdc handoff-check-sdc-faults
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --out $(HANDOFF)/manifest.txt \
	  --repository $(HQS_ROOT) $(HANDOFF_FILES)

# COMPARISON WITH A RELEASE
# Which views chip integration takes again: a release's hand-off folder, built from its own commit,
# against this one's. Views of a kind that the release did not deliver are listed as new.
.PHONY: views-compare
views-compare: handoff
	test -d "$(VIEWS_BEFORE)" || { echo "VIEWS_BEFORE must name the hand-off folder of the release to compare with"; exit 1; }
	python3 scripts/compare_views.py --before $(VIEWS_BEFORE) --after $(HANDOFF) --new-views --out $(BUILD)/views_compare.txt
