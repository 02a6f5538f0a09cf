# LONG SLICE BENCH
# The age run needs 2^24 cycles of the slice, far beyond the sign-off bench budget, so it runs here alone.
# The bench is built as sign-off builds it, with the committed memory and clock-gate models in place of
# the ones that sign-off writes. The simulator's own report lines begin with '- ' and follow the bench's last line.
LONG_BENCH_OUT ?= build/tb/long_bench
LONG_BENCH_SECONDS ?= 150
LONG_BENCH_THREADS ?= 4
LONG_BENCH_TEST ?= age
LONG_BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/hqs_slice.json'))['files']))")

.PHONY: long-bench
long-bench:
	rm -rf $(LONG_BENCH_OUT)
	mkdir -p $(LONG_BENCH_OUT)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
	  --top-module hqs_slice_tb -o bench --x-initial unique --x-assign unique --output-groups $(LONG_BENCH_THREADS) \
	  --output-split-cfuncs 1000 --Mdir $(LONG_BENCH_OUT)/obj -Itb -Irtl \
	  tb/sram/fakeram7_128x64.sv tb/sram/fakeram7_256x32.sv tb/sram/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
	  $(LONG_BENCH_RTL) tb/hqs_tb_pkg.sv tb/hqs_slice_tb.sv > $(LONG_BENCH_OUT)/build.log 2>&1
	$(MAKE) -s -C $(LONG_BENCH_OUT)/obj -f Vbench.mk -j $(LONG_BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(LONG_BENCH_OUT)/build.log 2>&1
	timeout $(LONG_BENCH_SECONDS) $(LONG_BENCH_OUT)/obj/bench +verilator+seed+1 +test=$(LONG_BENCH_TEST) \
	  +period_ns=1.1198 > $(LONG_BENCH_OUT)/run.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $(LONG_BENCH_OUT)/run.log | tail -n 1); \
	  echo "long bench $(LONG_BENCH_TEST): exit $$status, last line: $$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]

# ENQUEUE BURST RUNS
# The top bench's burst runs lie beyond sign-off's twelve runs, so they run here, each after its own build.
# They fail on the top's present credit hold, which keeps frames from slices that do not need to be held.
TOP_BURST_OUT ?= build/tb/top_bursts
TOP_BURST_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: top-bursts
top-bursts:
	rm -rf $(TOP_BURST_OUT)
	mkdir -p $(TOP_BURST_OUT)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
	  --top-module hqs_tb -o bench --x-initial unique --x-assign unique --output-groups $(LONG_BENCH_THREADS) \
	  --output-split-cfuncs 1000 --Mdir $(TOP_BURST_OUT)/obj -Itb -Irtl \
	  tb/sram/fakeram7_128x64.sv tb/sram/fakeram7_256x32.sv tb/sram/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
	  $(TOP_BURST_RTL) tb/hqs_tb_pkg.sv tb/hqs_tb.sv > $(TOP_BURST_OUT)/build.log 2>&1
	$(MAKE) -s -C $(TOP_BURST_OUT)/obj -f Vbench.mk -j $(LONG_BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(TOP_BURST_OUT)/build.log 2>&1
	status=0; for test in burst_mix burst_random; do \
	  timeout $(LONG_BENCH_SECONDS) $(TOP_BURST_OUT)/obj/bench +verilator+seed+1 +test=$$test +seed=1 \
	    +period_ns=1.1198 > $(TOP_BURST_OUT)/$$test.log 2>&1 || status=1; \
	  last=$$(grep -v '^- ' $(TOP_BURST_OUT)/$$test.log | tail -n 1); \
	  echo "top bench $$test: last line: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status
