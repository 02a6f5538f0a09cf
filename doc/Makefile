ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
OUT := $(ROOT)/doc/generated

.PHONY: tables
tables: $(OUT)/memory_shapes.rst $(OUT)/slice_macros.rst $(OUT)/top_pins.rst $(OUT)/top_bands.rst $(OUT)/top_supply.rst \
  $(OUT)/hqs_slice_spares.rst $(OUT)/hqs_top_spares.rst

# LAYOUTS
# The tables are read from the routed layouts, which the root Makefile builds.
$(BUILD)/hqs_slice/final.def $(BUILD)/hqs_top/final.def:
	@test -f $@ || { echo "$@ is missing: run 'make final top-routed' in $(ROOT) first"; exit 1; }

# SLICE MACROS
# The kit set-up leaves the withdrawn macro out of the build's copy, so its LEF is read from the installed platform.
$(OUT)/memory_shapes.rst $(OUT)/slice_macros.rst &: $(BUILD)/hqs_slice/final.def $(ROOT)/scripts/slice_macro_tables.py
	python3 $(ROOT)/scripts/slice_macro_tables.py --def $< --lef-dir $(BUILD)/kit/asap7/lef \
	  --withdrawn-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  --shapes $(OUT)/memory_shapes.rst --placement $(OUT)/slice_macros.rst

# TOP EDGES
$(OUT)/top_pins.rst $(OUT)/top_bands.rst $(OUT)/top_supply.rst &: $(BUILD)/hqs_top/final.def $(ROOT)/scripts/top_edge_tables.py
	python3 $(ROOT)/scripts/top_edge_tables.py --def $< \
	  --pins $(OUT)/top_pins.rst --bands $(OUT)/top_bands.rst --supply $(OUT)/top_supply.rst

# SPARE CELLS
# The island map of each level, which a metal fix starts from.
$(OUT)/hqs_slice_spares.rst: $(BUILD)/hqs_slice/final.def $(ROOT)/scripts/spares.py
	python3 $(ROOT)/scripts/spares.py report --def $< --blocks fakeram7_256x32 fakeram7_128x64 fakeram7_64x256 \
	  --title "Spare cells of the slice" --source "the routed slice (build/hqs_slice/final.def)" --out $@

$(OUT)/hqs_top_spares.rst: $(BUILD)/hqs_top/final.def $(ROOT)/scripts/spares.py
	python3 $(ROOT)/scripts/spares.py report --def $< --blocks hqs_slice \
	  --title "Spare cells of the top" --source "the routed top (build/hqs_top/final.def)" --out $@
