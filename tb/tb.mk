BENCH_DIR := $(BUILD)/bench
BENCH_SOURCES := tests/cases/ICGx1_ASAP7_75t_L.v $(wildcard rtl/*.sv) $(wildcard tb/models/*.sv) tb/icache_ref_pkg.sv \
  tb/icache_client.sv tb/icache_l2.sv tb/icache_ahb_master.sv tb/icache_tb.sv tb/icache_tracker_probe.sv \
  tb/icache_error_probe.sv
TEST ?= workload
SEED ?= 1
BENCH_ARGS ?=

$(BENCH_DIR)/bench: $(BENCH_SOURCES) tb/tb.mk
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module icache_tb -Irtl -Itb --Mdir $(BENCH_DIR)/obj -o bench \
	  -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(BENCH_SOURCES) >$(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }
	cp $(BENCH_DIR)/obj/bench $@

# one run of the bench, for example make bench TEST=parity SEED=4
.PHONY: bench
bench: $(BENCH_DIR)/bench
	$< +test=$(TEST) +seed=$(SEED) $(BENCH_ARGS) | tee $(BENCH_DIR)/$(TEST)_$(SEED).log
	@grep -v '^- ' $(BENCH_DIR)/$(TEST)_$(SEED).log | tail -n 1 | grep -q '^BENCH PASS$$'


# the runs that need the bound probes, which the sign-off bench does not build in
BENCH_CASES := miss_stream refusal_reset
.PHONY: bench_cases
bench_cases: $(BENCH_DIR)/bench
	@failed=""; \
	for test in $(BENCH_CASES); do \
	  $< +test=$$test +seed=1 >$(BENCH_DIR)/$${test}_1.log 2>&1; \
	  grep -v '^- ' $(BENCH_DIR)/$${test}_1.log | tail -n 3; \
	  grep -v '^- ' $(BENCH_DIR)/$${test}_1.log | tail -n 1 | grep -q '^BENCH PASS$$' || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench runs failed:$$failed"; exit 1; fi
