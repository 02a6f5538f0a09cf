# SCAN SHIFT OF THE TOP
# A random pattern through all 34 chains of the routed top, with every slice simulated as its own routed
# netlist. Chains 0 to 31 are traced through the slices and 32 and 33 through the top's own flops.
TOP ?= $(BUILD)/hqs_top
TOP_SCAN_DIR ?= $(TOP)/scan_sim
TOP_SCAN_SIM = python3 scripts/top_scan_shift_sim.py --netlist $(TOP)/final.v --slice-netlist $(SLICE)/final.v \
  --libs $(SLOW_LIBS) --models $(wildcard tb/cells/*.sv) $(wildcard tb/sram/*.sv) \
  --bench tb/scan/hqs_top_scan_tb.sv --threads $(THREADS)

.PHONY: top-scan-sim top-scan-sim-faults
top-scan-sim: $(TOP)/final.def $(SLICE)/final.def
	mkdir -p $(TOP_SCAN_DIR)
	$(TOP_SCAN_SIM) --out $(TOP_SCAN_DIR)/pass | tee $(TOP_SCAN_DIR)/pass.txt
	tail -n 1 $(TOP_SCAN_DIR)/pass.txt | grep -q "^SCAN PASS"

# A copy with one chain cut in the middle must fail on that chain alone. Chain 9 is cut inside u_slice2,
# in a copy of the slice that no other instance takes, and chain 33 among the top's flops on ahb_clk.
define top_scan_cut
! $(TOP_SCAN_SIM) --cut $(1) --out $(TOP_SCAN_DIR)/cut$(1) > $(TOP_SCAN_DIR)/cut$(1).txt 2>&1
grep -e " cut at " -e "FAIL" $(TOP_SCAN_DIR)/cut$(1).txt
tail -n 1 $(TOP_SCAN_DIR)/cut$(1).txt | grep -qx "SCAN FAIL: 1 of 34 chains do not shift ($(1))"
endef

top-scan-sim-faults: $(TOP)/final.def $(SLICE)/final.def
	mkdir -p $(TOP_SCAN_DIR)
	$(call top_scan_cut,9)
	$(call top_scan_cut,33)
