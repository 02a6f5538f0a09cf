# FUNCTIONAL ECO
# A functional ECO on the routed layouts: its RTL and bench changes are patches in eco/NAME/, applied to
# a copy, and eco/NAME/settings.mk sets what belongs to that change alone (the reference clock gate of
# new flops, a clock gate master, the top's changed registers, the reasons of the frozen tables, the
# flops whose links are reported). No ECO is open, so make builds none unless ECO_NAME names one. The
# folder eco/xoff_force holds the metal fix of release 2.1, whose patches are now part of rtl/ and tb/,
# so it builds only at that release's commit.
ECO_NAME ?=
ifneq ($(ECO_NAME),)
include eco/$(ECO_NAME)/settings.mk
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_SLICE := $(ECO)/hqs_slice
ECO_TOP := $(ECO)/hqs_top
ECO_PATCHES := $(wildcard eco/$(ECO_NAME)/*.patch) $(wildcard eco/$(ECO_NAME)/*.json)

$(ECO_SRC)/design.json $(ECO_SRC)/designs/hqs_slice.json &: $(ECO_PATCHES) scripts/eco_sources.py $(wildcard rtl/*.sv) \
  $(wildcard tb/*.sv tb/*/*.sv) design.json designs/hqs_slice.json
	python3 scripts/eco_sources.py --eco eco/$(ECO_NAME) --out build/eco/src

# SYNTHESIS
# The slice's patch can be synthesized for a shorter period than the slice's own (ECO_SLICE_PERIOD in ps),
# where new logic must close on a tree that was balanced without it.
ECO_SLICE_PERIOD ?= $(shell sed -n 's/^set period //p' $(hqs_slice_SDC))
ECO_hqs_slice_SDC := $(ECO_SLICE)/synth.sdc
ECO_hqs_top_SDC := $(hqs_top_SDC)
$(ECO_SLICE)/synth.sdc: $(hqs_slice_SDC)
	mkdir -p $(dir $@)
	sed 's/^set period .*/set period $(ECO_SLICE_PERIOD)/' $< > $@
	grep -q '^set period $(ECO_SLICE_PERIOD)$$' $@

ECO_hqs_slice_MACRO_LIBS := $(hqs_slice_MACRO_LIBS)
ECO_hqs_top_MACRO_LIBS := $(ECO_SLICE)/views/hqs_slice_slow.lib
# The copy keeps the date of each file whose content is unchanged, so synthesis follows the patched
# RTL's content.
$(ECO_SLICE)/synth.v $(ECO_TOP)/synth.v: $(wildcard $(ECO_SRC)/rtl/*.sv)
$(eval $(call eco_synth_rule,hqs_slice,$(ECO_SRC)/designs/hqs_slice.json,$(ECO_SLICE)))
$(eval $(call eco_synth_rule,hqs_top,$(ECO_SRC)/design.json,$(ECO_TOP)))

# METAL FIX
# With ECO_METAL set, the ECO is wired from spare cells in metal alone: eco/NAME/hqs_slice.tcl and
# hqs_top.tcl list the spares that it takes and the pins that it moves. The stage holds the global route of
# the changed nets to the ECO's layers (ECO_SLICE_LAYERS, ECO_TOP_LAYERS) and fails if any cell was added,
# removed, moved or resized.
ECO_SLICE_RESULTS := $(ECO_SLICE)/orfs/results/asap7/hqs_slice/base
ECO_SLICE_REPORTS := $(ECO_SLICE)/reports
ORFS_ECO_SLICE = $(ORFS_ROUTED) WORK_HOME=$(ECO_SLICE)/orfs
ECO_LIBS_SLOW = $(SLOW_LIBS) $(hqs_slice_MACRO_LIBS)
ECO_LIBS_FAST = $(FAST_LIBS) $(hqs_slice_MACRO_LIBS)
ifdef ECO_METAL
$(ECO_SLICE)/patched.done: eco/$(ECO_NAME)/hqs_slice.tcl flow/eco/spare_patch.tcl $(SLICE)/final.def
	rm -rf $(ECO_SLICE)/orfs $(ECO_SLICE_REPORTS)
	mkdir -p $(ECO_SLICE_RESULTS) $(ECO_SLICE_REPORTS)
	ECO_START=$(SLICE_RESULTS)/6_final.odb ECO_OUT=$(ECO_SLICE_RESULTS)/6_1_fill.odb ECO_EDITS=$< \
	ECO_SLOW_LIBS="$(ECO_LIBS_SLOW)" ECO_FAST_LIBS="$(ECO_LIBS_FAST)" ECO_SDC=flow/hqs_slice/flow.sdc \
	ECO_ROUTING_LAYERS=$(ECO_SLICE_LAYERS) ECO_REPORTS=$(ECO_SLICE_REPORTS) KIT=$(KIT) HQS_ROOT=$(HQS_ROOT) \
	  $(PNR_SCRIPT) flow/eco/spare_patch.tcl 2>&1 | tee $(ECO_SLICE_REPORTS)/patch.log
	cp $(SLICE_RESULTS)/6_final.sdc $(ECO_SLICE_RESULTS)/6_1_fill.sdc
	touch $@
else
# PATCH
# The cones of the changed and new registers, as edits of the released routed slice.
$(ECO_SLICE)/edits.tcl: $(ECO_SLICE)/synth.v $(SLICE)/synth.v $(SLICE)/final.def scripts/eco_patch.py
	python3 scripts/eco_patch.py --released $(SLICE)/synth.v --patched $(ECO_SLICE)/synth.v \
	  --layout $(SLICE)/final.v --libs $(SLOW_LIBS) $(hqs_slice_MACRO_LIBS) \
	  --prefix eco_$(ECO_NAME) --tcl $@.new --report $(ECO_SLICE)/edits.json
	mv $@.new $@

# An endpoint that still holds by less than the floor in full extraction gets a delay buffer on its load
# pin. The floor is a margin for the top's flat timing, in which hold inside a block can read a few
# picoseconds worse than in the block alone; the buffer is the cell that the flow's hold repair uses.
ECO_HOLD := ECO_HOLD_FLOOR=6 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L

# The ECO stage on the routed database of the release. The flow's own finishing step then reports,
# extracts and writes the GDS, as for the release.
$(ECO_SLICE)/patched.done: $(ECO_SLICE)/edits.tcl flow/eco/patch.tcl tools/eco_timing.tcl tools/eco_repair.tcl $(SLICE)/final.def
	rm -rf $(ECO_SLICE)/orfs $(ECO_SLICE_REPORTS)
	mkdir -p $(ECO_SLICE_RESULTS) $(ECO_SLICE_REPORTS)
	ECO_START=$(SLICE_RESULTS)/6_final.odb ECO_OUT=$(ECO_SLICE_RESULTS)/6_1_fill.odb ECO_EDITS=$< \
	ECO_SLOW_LIBS="$(ECO_LIBS_SLOW)" ECO_FAST_LIBS="$(ECO_LIBS_FAST)" ECO_SDC=flow/hqs_slice/flow.sdc \
	$(ECO_SLICE_SETTINGS) ECO_HOLD_MARGIN=30 $(ECO_HOLD) \
	ECO_REPORTS=$(ECO_SLICE_REPORTS) ECO_TIMING_TCL=tools/eco_timing.tcl ECO_REPAIR_TCL=tools/eco_repair.tcl KIT=$(KIT) HQS_ROOT=$(HQS_ROOT) \
	  $(PNR_SCRIPT) flow/eco/patch.tcl 2>&1 | tee $(ECO_SLICE_REPORTS)/patch.log
	cp $(SLICE_RESULTS)/6_final.sdc $(ECO_SLICE_RESULTS)/6_1_fill.sdc
	touch $@

endif

$(ECO_SLICE)/final.def: $(ECO_SLICE)/patched.done
	$(ORFS_ECO_SLICE) do-6_report do-gds
	EXPORT_ODB=$(ECO_SLICE_RESULTS)/6_final.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(ECO_SLICE)/final.v \
	EXPORT_EQUIVALENCE=$(ECO_SLICE)/final_eq.v $(PNR_SCRIPT) flow/export.tcl
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_SLICE)/final.gds

.PHONY: eco-synth eco-slice
eco-synth: $(ECO_SLICE)/synth.v
eco-slice: $(ECO_SLICE)/final.def

# VIEWS OF THE PATCHED SLICE
# As for the release, each corner in a session of its own.
ECO_SLICE_VIEWS := $(ECO_SLICE)/views/hqs_slice.lef $(foreach corner,slow typical fast,$(ECO_SLICE)/views/hqs_slice_$(corner).lib)
eco_view = VIEW_LIBS="$(2) $(hqs_slice_MACRO_LIBS)" VIEW_CORNER=$(1) VIEW_LIB=$(ECO_SLICE)/views/hqs_slice_$(1).lib \
  VIEW_ODB=$(ECO_SLICE_RESULTS)/6_final.odb VIEW_SDC=constraints/hqs_slice.func.sdc \
  KIT=$(KIT) HQS_ROOT=$(HQS_ROOT) $(PNR_SCRIPT) flow/hqs_slice/views.tcl
$(ECO_SLICE_VIEWS) &: $(ECO_SLICE)/final.def flow/hqs_slice/views.tcl constraints/hqs_slice.func.sdc
	mkdir -p $(ECO_SLICE)/views
	VIEW_LEF=$(ECO_SLICE)/views/hqs_slice.lef $(call eco_view,slow,$(SLOW_LIBS))
	$(call eco_view,typical,$(TYPICAL_LIBS))
	$(call eco_view,fast,$(FAST_LIBS))

# THE TOP
# The top takes the patched slice's views. Changed registers that random inputs seldom reach (behind a
# decode of one address, say) are named by the ECO in ECO_TOP_REGISTERS.
ECO_TOP_RESULTS := $(ECO_TOP)/orfs/results/asap7/hqs_top/base
ECO_TOP_REPORTS := $(ECO_TOP)/reports
ECO_TOP_LIBS_SLOW = $(SLOW_LIBS) $(ECO_SLICE)/views/hqs_slice_slow.lib
ECO_TOP_LIBS_FAST = $(FAST_LIBS) $(ECO_SLICE)/views/hqs_slice_fast.lib
$(ECO_TOP)/synth.v: $(ECO_SLICE_VIEWS)

ifdef ECO_METAL
$(ECO_TOP)/patched.done: eco/$(ECO_NAME)/hqs_top.tcl flow/eco/spare_patch.tcl $(TOP)/final.def $(ECO_SLICE_VIEWS)
	rm -rf $(ECO_TOP)/orfs $(ECO_TOP_REPORTS)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS)
	ECO_START=$(TOP_RESULTS)/6_final.odb ECO_OUT=$(ECO_TOP_RESULTS)/6_1_fill.odb ECO_EDITS=$< \
	ECO_SLOW_LIBS="$(ECO_TOP_LIBS_SLOW)" ECO_FAST_LIBS="$(ECO_TOP_LIBS_FAST)" ECO_SDC=flow/hqs_top/flow.sdc \
	ECO_ROUTING_LAYERS=$(ECO_TOP_LAYERS) ECO_REPORTS=$(ECO_TOP_REPORTS) KIT=$(KIT) HQS_ROOT=$(HQS_ROOT) HQS_BUILD=$(BUILD) \
	  $(PNR_SCRIPT) flow/eco/spare_patch.tcl 2>&1 | tee $(ECO_TOP_REPORTS)/patch.log
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	touch $@
else
$(ECO_TOP)/edits.tcl: $(ECO_TOP)/synth.v $(TOP)/synth.v $(TOP)/final.def scripts/eco_patch.py $(ECO_TOP_REGISTERS)
	python3 scripts/eco_patch.py --released $(TOP)/synth.v --patched $(ECO_TOP)/synth.v \
	  --layout $(TOP)/final.v --libs $(ECO_TOP_LIBS_SLOW) $(addprefix --changed ,$(ECO_TOP_REGISTERS)) \
	  --prefix eco_$(ECO_NAME) --tcl $@.new --report $(ECO_TOP)/edits.json
	mv $@.new $@

$(ECO_TOP)/patched.done: $(ECO_TOP)/edits.tcl flow/eco/patch.tcl tools/eco_timing.tcl tools/eco_repair.tcl $(TOP)/final.def $(ECO_SLICE_VIEWS)
	rm -rf $(ECO_TOP)/orfs $(ECO_TOP_REPORTS)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS)
	ECO_START=$(TOP_RESULTS)/6_final.odb ECO_OUT=$(ECO_TOP_RESULTS)/6_1_fill.odb ECO_EDITS=$< \
	ECO_SLOW_LIBS="$(ECO_TOP_LIBS_SLOW)" ECO_FAST_LIBS="$(ECO_TOP_LIBS_FAST)" ECO_SDC=flow/hqs_top/flow.sdc \
	ECO_HOLD_MARGIN=15 $(ECO_HOLD) ECO_REPORTS=$(ECO_TOP_REPORTS) ECO_TIMING_TCL=tools/eco_timing.tcl ECO_REPAIR_TCL=tools/eco_repair.tcl KIT=$(KIT) HQS_ROOT=$(HQS_ROOT) HQS_BUILD=$(BUILD) \
	  $(PNR_SCRIPT) flow/eco/patch.tcl 2>&1 | tee $(ECO_TOP_REPORTS)/patch.log
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	touch $@

endif

ORFS_ECO_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(HQS_ROOT)/flow/hqs_top/config.mk HQS_ROOT=$(HQS_ROOT) HQS_BUILD=$(BUILD) \
  WORK_HOME=$(ECO_TOP)/orfs OPENROAD_EXE=$(PNR) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  TOP_SLICE_LEF=$(ECO_SLICE)/views/hqs_slice.lef TOP_SLICE_LIB=$(ECO_SLICE)/views/hqs_slice_slow.lib \
  TOP_SLICE_FAST_LIB=$(ECO_SLICE)/views/hqs_slice_fast.lib TOP_SLICE_GDS=$(ECO_SLICE)/final.gds CORNERS="WC BC"
$(ECO_TOP)/final.def: $(ECO_TOP)/patched.done $(ECO_SLICE)/final.def
	$(ORFS_ECO_TOP) do-6_report do-gds
	EXPORT_ODB=$(ECO_TOP_RESULTS)/6_final.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(ECO_TOP)/final.v \
	EXPORT_EQUIVALENCE=$(ECO_TOP)/final_eq.v $(PNR_TOP_SCRIPT) flow/export.tcl
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final.gds

.PHONY: eco-top eco
eco-top: $(ECO_TOP)/final.def
# Sign-off proves the patched layouts against the patched RTL's synthesis, which a metal fix's stage does
# not read, so the ECO builds it too.
eco: eco-slice eco-top $(ECO_SLICE)/synth.v $(ECO_TOP)/synth.v

# FROZEN TABLES
# The [frozen] tables of the ECO's sign-off, with the gates that each patch removed. The top keeps its
# M8 and M9 straps.
eco-frozen: $(ECO_SLICE)/final.def $(ECO_TOP)/final.def
	$(if $(ECO_METAL),@echo "A metal fix keeps its [frozen] tables by hand: they list the layers that it leaves." >&2; exit 1)
	python3 scripts/eco_frozen.py --changes $(ECO_SLICE_REPORTS)/changes.txt --start build/hqs_slice/final.def --final build/eco/hqs_slice/final.def \
	  --reason "$(ECO_SLICE_REASON)" \
	  --out signoff/hqs_slice_eco.frozen.toml
	python3 scripts/eco_frozen.py --changes $(ECO_TOP_REPORTS)/changes.txt --start build/hqs_top/final.def --final build/eco/hqs_top/final.def \
	  --layers M8 M9 --reason "$(ECO_TOP_REASON)" \
	  --out signoff/hqs_top_eco.frozen.toml
.PHONY: eco-frozen

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json

# PICTURE
# The patched slice with its M5 and M6 wires, as the release's picture.
$(ECO)/hqs_slice_routed.png: $(ECO_SLICE)/final.def flow/image.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_OUT=$(ECO_SLICE)/routed.png KIT=$(KIT) SLICE_MACROS="$(SLICE_MACROS)" \
	IMAGE_LAYERS="M5 M6" openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl
	convert $(ECO_SLICE)/routed.png -resize 480x -colors 32 PNG8:$@

# OWN CHECKS OF THE ECO LAYOUTS
# The release's own checks, run on the patched layouts: the four-state run of the patched RTL and bench,
# scan shift through every chain of both levels at the new lengths and on cut copies, the scan enable in
# shift mode, flat timing of the top with the patched slices in both modes at SS and FF, the top's
# floorplan and M7 band check, the slice's floorplan check, and the Vt mix of both netlists. The inner
# make takes the patched layouts as built and never runs the release's flow on them.
ECO_OWN = $(MAKE) --no-print-directory -o $(ECO_SLICE)/final.def -o $(ECO_TOP)/final.def ECO_INNER=1 \
  SLICE=$(ECO_SLICE) SLICE_RESULTS=$(ECO_SLICE_RESULTS) TOP=$(ECO_TOP) TOP_RESULTS=$(ECO_TOP_RESULTS) \
  XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_TB=$(ECO_SRC)/tb XCHECK_OUT=$(ECO)/xcheck
.PHONY: eco-own-checks
eco-own-checks: $(ECO_SRC)/design.json $(ECO_SLICE)/final.def $(ECO_TOP)/final.def
	$(ECO_OWN) xcheck scan-sim scan-sim-faults scan-enable top-scan-sim top-scan-sim-faults \
	  top-flat top-flat-fault top-check-final top-check-final-faults
	python3 scripts/check_floorplan.py --def $(ECO_SLICE)/final.def --config flow/hqs_slice/config.mk --lef-dir $(KIT)/lef --routed
	python3 scripts/check_vt_mix.py $(ECO_SLICE)/final.v
	python3 scripts/check_vt_mix.py $(ECO_TOP)/final.v

# HAND-OFF VIEWS OF THE ECO
# The release's hand-off rules on the patched layouts and the patched slice's views, into a folder of
# their own with its manifest. The top's GDS is the one with the patched slices merged.
ECO_HANDOFF := $(ECO)/handoff
.PHONY: eco-handoff eco-views-compare eco-views-compare-faults
eco-handoff: $(ECO_SLICE)/final.def $(ECO_TOP)/final.def $(ECO_SLICE_VIEWS)
	$(ECO_OWN) $(addprefix -o ,$(ECO_SLICE_VIEWS)) HANDOFF=$(ECO_HANDOFF) handoff

# Which views chip integration takes again: release 1.0's hand-off against the ECO's.
eco-views-compare: eco-handoff handoff
	python3 scripts/compare_views.py --before $(HANDOFF) --after $(ECO_HANDOFF) --out $(ECO)/views_compare.txt

# The comparison must fail when a view named in a manifest is missing.
eco-views-compare-faults: eco-handoff
	rm -rf $(ECO)/handoff_fault && cp -r $(ECO_HANDOFF) $(ECO)/handoff_fault
	rm $(ECO)/handoff_fault/hqs_slice/hqs_slice.lef
	! python3 scripts/compare_views.py --before $(ECO_HANDOFF) --after $(ECO)/handoff_fault | tee $(ECO)/views_compare_fault.txt
	grep -q "hqs_slice.lef is named in the manifest but missing" $(ECO)/views_compare_fault.txt

# The sign-off and hand-off take the ECO's along: its layouts, own checks, views and their comparison
# with the release's, then the sign-off of both ECO configurations (signoff/hqs_slice_eco.toml and
# signoff/hqs_top_eco.toml, which the ECO adds).
ifndef ECO_INNER
.PHONY: signoff-eco
handoff: eco-handoff
SIGNOFF_BUILDS += eco eco-own-checks eco-views-compare eco-views-compare-faults
signoff_eco = signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/hqs_slice_eco.toml \
  && signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/hqs_top_eco.toml
signoff-eco: signoff-builds
	$(signoff_eco)
endif

# TIMING OF THE NEW FLOPS' PATHS
# Paths out of and into the ECO's flops (ECO_LINK_FLOPS) in the patched slice at SS and FF: the patched
# layout, read with the parasitics that the latest sign-off run of the slice ECO extracted from it.
ECO_SIGNOFF_SLICE := $(BUILD)/signoff/hqs_slice_eco
eco_links = LINK_LIBS="$(1) $(hqs_slice_MACRO_LIBS)" LINK_ODB=$(ECO_SLICE_RESULTS)/6_final.odb \
  LINK_SPEF=$(ECO_SIGNOFF_SLICE)/parasitics/$(2).spef LINK_SDC=constraints/hqs_slice.func.sdc LINK_CORNER=$(2) \
  LINK_FLOPS="$(ECO_LINK_FLOPS)" $(PNR_SCRIPT) flow/eco/report_links.tcl
.PHONY: eco-links
eco-links:
	$(call eco_links,$(SLOW_LIBS),SS) > $(ECO_SLICE)/links.txt.new
	$(call eco_links,$(FAST_LIBS),FF) >> $(ECO_SLICE)/links.txt.new
	grep "^LINKS" $(ECO_SLICE)/links.txt.new
	mv $(ECO_SLICE)/links.txt.new $(ECO_SLICE)/links.txt


# TIMING THROUGH THE FIX'S NETS
# Worst setup and hold slack through every net that the ECO routed again, on the release's layout and on
# the patched one, at SS and FF, each with the parasitics of its own latest sign-off run. Run after both
# sign-offs: make eco-taps ECO_NAME=NAME.
ECO_TAPS_RELEASE_SIGNOFF ?= $(BUILD)/signoff
ECO_TAPS_ECO_SIGNOFF ?= $(BUILD)/signoff
eco_taps_level = nets="$$(awk '/^[a-z]/ {section = $$1} /^  / && section == "wires_changed" {print $$1}' $(3)/changes.txt)"; \
  test -n "$$nets"; \
  for corner in SS FF; do \
    libs="$(SLOW_LIBS)"; [ $$corner = FF ] && libs="$(FAST_LIBS)"; \
    TAP_LIBS="$$libs $(hqs_slice_MACRO_LIBS) $(4)" TAP_ODB=$(5) TAP_SPEF=$(ECO_TAPS_RELEASE_SIGNOFF)/$(1)/parasitics/$$corner.spef \
    TAP_SDC=constraints/$(1).func.sdc TAP_CORNER=$$corner TAP_NETS="$$nets" $(PNR_SCRIPT) flow/eco/report_taps.tcl >> $(2)/taps_before.txt || exit 1; \
    TAP_LIBS="$$libs $(hqs_slice_MACRO_LIBS) $(6)" TAP_ODB=$(7) TAP_SPEF=$(ECO_TAPS_ECO_SIGNOFF)/$(1)_eco/parasitics/$$corner.spef \
    TAP_SDC=constraints/$(1).func.sdc TAP_CORNER=$$corner TAP_NETS="$$nets" $(PNR_SCRIPT) flow/eco/report_taps.tcl >> $(2)/taps_after.txt || exit 1; \
  done; \
  python3 scripts/eco_taps.py --before $(2)/taps_before.txt --after $(2)/taps_after.txt --changes $(3)/changes.txt \
    --title "$(8)" --source "release 2.0's and the patched $(9)'s layouts with their sign-off parasitics" \
    --out doc/generated/$(1)_$(ECO_NAME)_taps.rst
.PHONY: eco-taps
eco-taps:
	rm -f $(ECO_SLICE)/taps_before.txt $(ECO_SLICE)/taps_after.txt $(ECO_TOP)/taps_before.txt $(ECO_TOP)/taps_after.txt
	$(call eco_taps_level,hqs_slice,$(ECO_SLICE),$(ECO_SLICE_REPORTS),,$(SLICE_RESULTS)/6_final.odb,,$(ECO_SLICE_RESULTS)/6_final.odb,Slack through the slice's changed nets,slice)
	$(call eco_taps_level,hqs_top,$(ECO_TOP),$(ECO_TOP_REPORTS),$(SLICE)/views/hqs_slice_$$(echo $$corner | sed 's/SS/slow/;s/FF/fast/').lib,$(TOP_RESULTS)/6_final.odb,$(ECO_SLICE)/views/hqs_slice_$$(echo $$corner | sed 's/SS/slow/;s/FF/fast/').lib,$(ECO_TOP_RESULTS)/6_final.odb,Slack through the top's changed nets,top)

# SPARE CELLS LEFT
# The island maps of the patched layouts, with the spares that the fix took.
.PHONY: eco-spares
eco-spares: $(ECO_SLICE)/final.def $(ECO_TOP)/final.def
	python3 scripts/spares.py report --def $(ECO_SLICE)/final.def --blocks $(SLICE_MACROS) --used $(ECO_SLICE_REPORTS)/changes.txt \
	  --title "Spare cells of the patched slice" --source "the patched slice (build/eco/hqs_slice/final.def)" \
	  --out doc/generated/hqs_slice_$(ECO_NAME)_spares.rst
	python3 scripts/spares.py report --def $(ECO_TOP)/final.def --blocks hqs_slice $(if $(ECO_TOP_SPARES_USED),--used $(ECO_TOP_REPORTS)/changes.txt) \
	  --title "Spare cells of the patched top" --source "the patched top (build/eco/hqs_top/final.def)" \
	  --out doc/generated/hqs_top_$(ECO_NAME)_spares.rst

# PICTURE OF THE FIX
# The patched slice with only the nets whose wires the fix changed, on M1 to M4, over cells and macros.
.PHONY: eco-image
eco-image: doc/images/hqs_slice_$(ECO_NAME).png
doc/images/hqs_slice_$(ECO_NAME).png: $(ECO_SLICE)/final.def flow/image.tcl scripts/fix_def.py
	python3 scripts/fix_def.py --def $(ECO_SLICE)/final.def --changes $(ECO_SLICE_REPORTS)/changes.txt --out $(ECO_SLICE)/fix.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_SLICE)/fix.def IMAGE_OUT=$(ECO_SLICE)/fix.png KIT=$(KIT) SLICE_MACROS="$(SLICE_MACROS)" \
	IMAGE_LAYERS="M1 M2 M3 M4 V1 V2 V3" openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl
	convert $(ECO_SLICE)/fix.png -resize 480x -colors 32 PNG8:$@

else
eco eco-slice eco-top eco-own-checks eco-handoff eco-views-compare eco-frozen eco-taps eco-spares eco-image:
	@echo "No ECO is open: give ECO_NAME=NAME with its patches and settings in eco/NAME/." >&2
	@exit 1
.PHONY: eco eco-slice eco-top eco-own-checks eco-handoff eco-views-compare eco-frozen eco-taps eco-spares eco-image
endif

