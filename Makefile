HQS_ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
BUILD := $(HQS_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: tools-check all kit synth place timing views final routed-timing clock-report scan-enable tables scan-sim scan-sim-faults equivalence early floorplan-check floorplan-check-faults image ci own-checks signoff clean
all: place

# KIT
# A run-time copy of the platform without the withdrawn SRAM, made afresh from the installed kit.
KIT := $(BUILD)/kit/asap7
KIT_STAMP := $(BUILD)/kit/asap7.done
LIB_DIR := $(KIT)/lib/NLDM

kit: $(KIT_STAMP)
$(KIT_STAMP): flow/kit/setup_kit.py
	python3 flow/kit/setup_kit.py --source $(FLOW_HOME)/platforms/asap7 --dest $(KIT)
	touch $@

# Any file of the copy that a rule names is made by the copy, so a clean checkout builds from any target.
$(KIT)/%: $(KIT_STAMP)
	test -e $@

# Slow corner, LVT and SLVT. The first library read sets the units.
slow_lib = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SLOW_LIBS := $(call slow_lib,LVT) $(call slow_lib,SLVT)
corner_lib = $(subst _SS_,_$(2)_,$(call slow_lib,$(1)))
TYPICAL_LIBS := $(call corner_lib,LVT,TT) $(call corner_lib,SLVT,TT)
FAST_LIBS := $(call corner_lib,LVT,FF) $(call corner_lib,SLVT,FF)
SLICE_MACROS := fakeram7_256x32 fakeram7_128x64 fakeram7_64x256

# The platform's own list of barred cells, less the scan flops once they are swapped in, and the
# one flip-flop that has no scan twin.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# LEVELS
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

hqs_slice_RTL ?= $(call design_files,designs/hqs_slice.json)
hqs_slice_SDC := constraints/hqs_slice.func.sdc
hqs_slice_MACRO_LIBS := $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)

hqs_top_RTL ?= $(call design_files,design.json)
hqs_top_SDC ?= constraints/hqs_top.func.sdc
hqs_top_MACRO_LIBS ?= $(hqs_slice_MACRO_LIBS)

SLICE := $(BUILD)/hqs_slice
SLICE_RESULTS := $(SLICE)/orfs/results/asap7/hqs_slice/base
# Scripts of the clock tree and later stages rerun the flow from their own stage, not from placement.
SLICE_LATE_FLOW := $(addprefix flow/hqs_slice/,pre_cts.tcl post_cts.tcl check_global_route.tcl clock_report.tcl views.tcl)
SLICE_FLOW := $(filter-out $(SLICE_LATE_FLOW),$(wildcard flow/hqs_slice/*)) flow/export.tcl flow/spares.tcl constraints/hqs_slice.func.sdc

include tools/tools.mk
-include tools/top.mk
-include tools/xcheck.mk
-include tools/long_bench.mk
-include flow/hqs_top/top.mk
-include flow/hqs_top/scan.mk
include flow/handoff/handoff.mk
include eco/eco.mk

$(eval $(call synth_rule,hqs_slice))
$(eval $(call synth_rule,hqs_top))

# SYNTHESIS
synth: $(SLICE)/synth.v $(if $(hqs_top_RTL),$(BUILD)/hqs_top/synth.v)

# PLACEMENT
place: $(SLICE)/placed.def
timing: $(SLICE)/placed_timing.txt
views: $(SLICE_VIEWS)
final: $(SLICE)/final.def
routed-timing: $(SLICE)/routed_timing.txt
clock-report: $(SLICE)/clock_tree.txt $(SLICE)/clock_routed.txt

# CHECKS
floorplan-check: $(SLICE)/placed.def
	python3 scripts/check_floorplan.py --def $< --config flow/hqs_slice/config.mk --lef-dir $(KIT)/lef

# PINS
# Both levels keep the signal pins of release 1.1. The place_pin lists are generated from that release's
# routed DEFs, built at its own commit (47b2e49) with make eco, whose build folder RELEASE_BUILD names.
.PHONY: pin-places
pin-places:
	test -f "$(RELEASE_BUILD)/eco/hqs_top/final.def" || { echo "RELEASE_BUILD must name the build folder of release 1.1"; exit 1; }
	python3 scripts/pin_places.py --def $(RELEASE_BUILD)/eco/hqs_slice/final.def \
	  --source "the routed slice of release 1.1 (47b2e49)" --out flow/hqs_slice/pin_places.tcl
	python3 scripts/pin_places.py --def $(RELEASE_BUILD)/eco/hqs_top/final.def \
	  --source "the routed top of release 1.1 (47b2e49)" --out flow/hqs_top/pin_places.tcl

# The check must fail on a copy of the placed slice with one spare island taken out.
floorplan-check-faults: $(SLICE)/placed.def
	sed -f tests/cases/spare_island_removed.sed $< > $(SLICE)/faulty_spares.def
	! python3 scripts/check_floorplan.py --def $(SLICE)/faulty_spares.def --config flow/hqs_slice/config.mk \
	  --lef-dir $(KIT)/lef | tee $(SLICE)/faulty_spares.txt
	grep -q "spare islands, not the" $(SLICE)/faulty_spares.txt

early: $(SLICE)/placed.def $(if $(hqs_top_RTL),$(BUILD)/hqs_top/synth.v)
	signoff run -j $(THREADS) signoff/hqs_slice.toml --early build/hqs_slice/placed.def
	$(if $(hqs_top_RTL),signoff run -j $(THREADS) signoff/hqs_top.toml --early build/hqs_top/synth.v)

# SCAN
# A random pattern through every chain of the routed netlist, and the same run on a copy with chain 2
# cut in the middle, which must fail.
SCAN_SIM = python3 scripts/scan_shift_sim.py --netlist $(SLICE)/final.v --libs $(SLOW_LIBS) \
  --models $(wildcard tb/cells/*.sv) $(wildcard tb/sram/*.sv) --bench tb/scan/hqs_slice_scan_tb.sv --threads $(THREADS)
scan-sim: $(SLICE)/final.def
	$(SCAN_SIM) --out $(SLICE)/scan_sim
scan-sim-faults: $(SLICE)/final.def
	! $(SCAN_SIM) --cut 2 --out $(SLICE)/scan_sim_cut

# The scan enable's worst setup path at SS and hold path at FF in the routed slice's shift mode.
scan-enable: $(SLICE)/scan_enable.txt
$(SLICE)/scan_enable.txt: $(SLICE)/final.def flow/report_scan_enable.tcl constraints/hqs_slice.shift.sdc
	SE_LIBS="$(SLOW_LIBS) $(hqs_slice_MACRO_LIBS)" SE_CORNER=slow SE_ODB=$(SLICE_RESULTS)/6_final.odb \
	  SE_SPEF=$(SLICE_RESULTS)/6_final.spef SE_SDC=constraints/hqs_slice.shift.sdc \
	  $(PNR_SCRIPT) flow/report_scan_enable.tcl > $@.new
	SE_LIBS="$(FAST_LIBS) $(hqs_slice_MACRO_LIBS)" SE_CORNER=fast SE_ODB=$(SLICE_RESULTS)/6_final.odb \
	  SE_SPEF=$(SLICE_RESULTS)/6_final.spef SE_SDC=constraints/hqs_slice.shift.sdc \
	  $(PNR_SCRIPT) flow/report_scan_enable.tcl >> $@.new
	grep "^SCAN_EN" $@.new
	mv $@.new $@

image: doc/images/hqs_slice_placed.png doc/images/hqs_slice_routed.png
doc/images/hqs_slice_placed.png: $(SLICE)/placed.def
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_OUT=$(SLICE)/placed.png KIT=$(KIT) SLICE_MACROS="$(SLICE_MACROS)" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl
	convert $(SLICE)/placed.png -resize 480x -colors 32 PNG8:$@

# The routed slice with its M5 and M6 wires.
doc/images/hqs_slice_routed.png: $(SLICE)/final.def flow/image.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_OUT=$(SLICE)/routed.png KIT=$(KIT) SLICE_MACROS="$(SLICE_MACROS)" \
	IMAGE_LAYERS="M5 M6" openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl
	convert $(SLICE)/routed.png -resize 480x -colors 32 PNG8:$@

# The top's early run needs its netlist only, so CI synthesizes the top with the slice as a black box
# and no timing view, rather than route the slice for its views.
ci: tools-check kit
	signoff run -j $(THREADS) signoff/hqs_slice.toml --only lock,design,bench,coverage,mutants
	signoff run -j $(THREADS) signoff/hqs_top.toml --only lock,design,bench,coverage,mutants
ifneq ($(ECO_NAME),)
	$(MAKE) eco-sources
	signoff run -j $(THREADS) signoff/hqs_slice_eco.toml --only lock,design,bench --out build/signoff-ci/hqs_slice_eco
	signoff run -j $(THREADS) signoff/hqs_top_eco.toml --only lock,design,bench --out build/signoff-ci/hqs_top_eco
endif
	$(MAKE) long-bench xcheck
	cd model && python3 -m unittest -q
	$(MAKE) $(SLICE)/synth.v place
	$(MAKE) TOP_SLICE_LIB= equivalence early floorplan-check floorplan-check-faults
	python3 scripts/check_vt_mix.py $(SLICE)/placed.v

# The project's own checks beside the sign-off command: the long slice run, the four-state run, the
# scan shift through every chain of both levels, the Vt mix of both final netlists and the floorplan
# checks, the slice's on its placed and its routed layout, spare islands included.
own-checks: final
	$(MAKE) long-bench xcheck scan-sim scan-sim-faults scan-enable floorplan-check $(if $(hqs_top_RTL),top-scan-sim top-scan-sim-faults)
	python3 scripts/check_floorplan.py --def $(SLICE)/final.def --config flow/hqs_slice/config.mk --lef-dir $(KIT)/lef --routed
	python3 scripts/check_vt_mix.py $(SLICE)/final.v
	$(if $(hqs_top_RTL),python3 scripts/check_vt_mix.py $(BUILD)/hqs_top/final.v)

# Everything that sign-off reads is built first, one step at a time whatever -j says, since the flow's
# own steps must not run side by side, and the top bench's burst runs beyond sign-off's twelve run with
# it. Then the slice and the top are signed off, the slice first, since the top's run checks the slice's.
# With an ECO open (eco/eco.mk), its two configurations are signed off in a second chain beside the first,
# each chain with a log of its own that is printed when both end.
# SIGNOFF_ARGS passes --record after a change that moves the main figures, or --release for the release bars.
SIGNOFF_ARGS ?=
SIGNOFF_BUILDS += final own-checks handoff top-bursts
signoff_release = signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/hqs_slice.toml \
  $(if $(hqs_top_RTL),&& signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/hqs_top.toml)
.PHONY: signoff-release signoff-builds
signoff-builds:
	$(MAKE) -j1 $(SIGNOFF_BUILDS)
signoff-release: signoff-builds
	$(signoff_release)
ifeq ($(ECO_NAME),)
signoff: signoff-release
else
signoff: signoff-builds
	mkdir -p $(BUILD)/signoff-logs
	( $(signoff_release) ) > $(BUILD)/signoff-logs/release.log 2>&1 & release=$$!; \
	( $(signoff_eco) ) > $(BUILD)/signoff-logs/eco.log 2>&1 & eco=$$!; \
	wait $$release; release_status=$$?; wait $$eco; eco_status=$$?; \
	cat $(BUILD)/signoff-logs/release.log $(BUILD)/signoff-logs/eco.log; \
	test $$release_status -eq 0 -a $$eco_status -eq 0
endif

# The tables of the integration notes, read from the routed layouts.
tables: final top-routed
	$(MAKE) -C doc tables BUILD=$(BUILD)

clean:
	rm -rf $(BUILD)/kit $(SLICE) $(BUILD)/hqs_top $(BUILD)/signoff $(BUILD)/handoff $(BUILD)/handoff_checks
