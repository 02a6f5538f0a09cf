# FOUR-STATE CHECK OF THE TOP'S CONTROL OUTPUTS
# Poppy starts every register and memory at X. The bench fails on an unknown valid, ready,
# hreadyout or hresp once the reset has acted, and prints BENCH PASS otherwise; the simulator's own
# warnings may follow that line.
XCHECK_RTL ?= rtl
XCHECK_TB ?= tb
XCHECK_OUT ?= build/tb/xcheck
XCHECK_TEST ?= latency
XCHECK_THREADS ?= 4

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_OUT)
	{ echo $(XCHECK_RTL)/hqs_pkg.sv; ls $(XCHECK_RTL)/*.sv | grep -v '/hqs_pkg.sv$$'; \
	  ls $(XCHECK_TB)/sram/*.sv $(XCHECK_TB)/cells/*.sv; echo $(XCHECK_TB)/hqs_tb_pkg.sv; echo $(XCHECK_TB)/hqs_tb.sv; } > $(XCHECK_OUT)/files.f
	poppy sim -f $(XCHECK_OUT)/files.f --top hqs_tb --timescale 1ns/1ps --threads $(XCHECK_THREADS) \
	  --build-threads $(XCHECK_THREADS) --seed 1 +test=$(XCHECK_TEST) +period_ns=1.1198 \
	  > $(XCHECK_OUT)/xcheck.log 2>&1
	grep -qx 'BENCH PASS' $(XCHECK_OUT)/xcheck.log && ! grep -q 'BENCH FAIL' $(XCHECK_OUT)/xcheck.log
