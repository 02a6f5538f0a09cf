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
# The top bench's burst runs lie beyond sign-off's twelve runs, so they run here. The credit hold must give
# the same results whatever the slice's group count, so the bench is built twice: as the RTL stands, with
# GROUPS at 8, and from a copy whose package sets GROUPS to 32, with the cases written again for that
# copy by the case generator. Each build runs from a folder of its own that holds its cases. The burst runs go
# at both group counts and at bench seeds 1 and 10 (seed 10 draws the subscriber-hash traffic seed 41 of the
# burst_mix run); backpressure and workload, which sign-off runs at GROUPS 8, run here at GROUPS 32.
TOP_BURST_OUT ?= build/tb/top_bursts
TOP_BURST_SEEDS ?= 1 10
TOP_BURST_TESTS ?= burst_mix burst_random
TOP_BURST_G32_TESTS ?= backpressure workload
TOP_BURST_SECONDS ?= 300
TOP_BURST_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# $(1): build folder, holding rtl/ and tests/cases/ of its group count
define top_burst_build
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
	  --top-module hqs_tb -o bench --x-initial unique --x-assign unique --output-groups $(LONG_BENCH_THREADS) \
	  --output-split-cfuncs 1000 --Mdir $(1)/obj -I$(HQS_ROOT)/tb -I$(1)/rtl \
	  tb/sram/fakeram7_128x64.sv tb/sram/fakeram7_256x32.sv tb/sram/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
	  $(addprefix $(1)/,$(TOP_BURST_RTL)) tb/hqs_tb_pkg.sv tb/hqs_tb.sv > $(1)/build.log 2>&1
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(LONG_BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(1)/build.log 2>&1
endef

# $(1): build folder, $(2): tests, $(3): group count for the report
define top_burst_runs
	status=0; for test in $(2); do for seed in $(TOP_BURST_SEEDS); do \
	  ( cd $(1) && timeout $(TOP_BURST_SECONDS) ./obj/bench +verilator+seed+1 +test=$$test +seed=$$seed \
	    +period_ns=1.1198 > $$test.$$seed.log 2>&1 ) || status=1; \
	  last=$$(grep -v '^- ' $(1)/$$test.$$seed.log | tail -n 1); \
	  echo "top bench $$test, GROUPS $(3), seed $$seed: last line: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; done; exit $$status
endef

.PHONY: top-bursts top-bursts-8 top-bursts-32
top-bursts:
	status=0; $(MAKE) top-bursts-8 || status=1; $(MAKE) top-bursts-32 || status=1; exit $$status

top-bursts-8:
	rm -rf $(TOP_BURST_OUT)/groups8
	mkdir -p $(TOP_BURST_OUT)/groups8/tests
	cp -r rtl $(TOP_BURST_OUT)/groups8/rtl
	cp -r tests/cases $(TOP_BURST_OUT)/groups8/tests/cases
	$(call top_burst_build,$(TOP_BURST_OUT)/groups8)
	$(call top_burst_runs,$(TOP_BURST_OUT)/groups8,$(TOP_BURST_TESTS),8)

top-bursts-32:
	rm -rf $(TOP_BURST_OUT)/groups32
	mkdir -p $(TOP_BURST_OUT)/groups32/tests/cases
	cp -r rtl model $(TOP_BURST_OUT)/groups32/
	sed -i 's/localparam int GROUPS = 8;/localparam int GROUPS = 32;/' $(TOP_BURST_OUT)/groups32/rtl/hqs_pkg.sv
	grep -q 'localparam int GROUPS = 32;' $(TOP_BURST_OUT)/groups32/rtl/hqs_pkg.sv
	python3 $(TOP_BURST_OUT)/groups32/model/gen_cases.py --out $(TOP_BURST_OUT)/groups32/tests/cases \
	  > $(TOP_BURST_OUT)/groups32/cases.log
	$(call top_burst_build,$(TOP_BURST_OUT)/groups32)
	$(call top_burst_runs,$(TOP_BURST_OUT)/groups32,$(TOP_BURST_TESTS) $(TOP_BURST_G32_TESTS),32)
