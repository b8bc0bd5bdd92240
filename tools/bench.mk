# Testbench runs in the simulators

# BENCH_ROOT holds rtl/ and tb/: the project, or a patched copy of them
BENCH_ROOT     ?= .
BENCH_TOP      := bilby_m2l_tb
BENCH_DIR      ?= build/tb
BENCH_SOURCES  := $(wildcard $(BENCH_ROOT)/rtl/*.sv) $(wildcard $(BENCH_ROOT)/tb/macros/*.sv) \
                  $(wildcard $(BENCH_ROOT)/tb/cells/*.sv) $(BENCH_ROOT)/tb/bilby_m2l_tb.sv
BENCH_HEADERS  := $(wildcard $(BENCH_ROOT)/tb/*.svh)
# A run is TEST or TEST.SEED
BENCH_RUNS     ?= workload idle ranks random random.2 random.3 review control errors resets xcheck workload_fwd_off
BENCH_PERIOD   := 0.889
BENCH_THREADS  := 4
BENCH_SEED     := 1
# Failed checks a run goes on past, empty to stop at the first
BENCH_ERROR_LIMIT ?=

VERILATOR      ?= verilator
POPPY          ?= poppy

.PHONY: bench-build bench-verilator bench-poppy xcheck xcheck-bad bench-clean

# Verilator build, the same options as the sign-off bench check
$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_HEADERS)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY --timescale 1ns/1ps --top-module $(BENCH_TOP) -I$(BENCH_ROOT)/tb -Mdir $(BENCH_DIR)/obj \
	  -o $(BENCH_TOP) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_DIR)/obj/$(BENCH_TOP)

# Every run from the project root; a run passes on a last line BENCH PASS
bench-verilator: bench-build
	@mkdir -p $(BENCH_DIR)/logs; status=0; \
	for test in $(BENCH_RUNS); do \
	  name=$${test%%.*}; seed=$${test#$$name}; seed=$${seed#.}; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/$(BENCH_TOP) +test=$$name +seed=$${seed:-$(BENCH_SEED)} +period_ns=$(BENCH_PERIOD) \
	    $(if $(BENCH_ERROR_LIMIT),+verilator+error+limit+$(BENCH_ERROR_LIMIT)) > $(BENCH_DIR)/logs/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$test.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/logs/$$test.log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-10s %-5s %6.2f s  %s\n' $$test $$verdict $$(echo "$$end - $$start" | bc) "$$last"; \
	done; exit $$status

# Four-state runs
$(BENCH_DIR)/poppy.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' +incdir+$(BENCH_ROOT)/tb --timescale 1ns/1ps $(BENCH_SOURCES) > $@

bench-poppy: $(BENCH_DIR)/poppy.f
	@mkdir -p $(BENCH_DIR)/poppy; status=0; \
	for test in $(BENCH_RUNS); do \
	  name=$${test%%.*}; seed=$${test#$$name}; seed=$${seed#.}; \
	  $(POPPY) sim -f $(BENCH_DIR)/poppy.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) +test=$$name +seed=$${seed:-$(BENCH_SEED)} +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/poppy/$$test.log 2>&1; rc=$$?; \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/poppy/$$test.log && [ $$rc -eq 0 ] \
	     && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/poppy/$$test.log; then \
	    echo "$$test pass"; else echo "$$test FAIL (exit $$rc)"; status=1; fi; \
	done; exit $$status

# No control output unknown after reset
xcheck: $(BENCH_DIR)/poppy.f
	@mkdir -p $(BENCH_DIR)/poppy
	$(POPPY) sim -f $(BENCH_DIR)/poppy.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	  --threads $(BENCH_THREADS) +test=xcheck +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/poppy/xcheck.log 2>&1; \
	grep -q '^BENCH PASS' $(BENCH_DIR)/poppy/xcheck.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/poppy/xcheck.log \
	  && echo "xcheck pass" || (grep -m 20 'CHECK FAIL\|BENCH' $(BENCH_DIR)/poppy/xcheck.log; exit 1)

# The same run with the core reset never asserted must fail
xcheck-bad: $(BENCH_DIR)/poppy.f
	@mkdir -p $(BENCH_DIR)/poppy
	-$(POPPY) sim -f $(BENCH_DIR)/poppy.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	  --threads $(BENCH_THREADS) +test=xcheck +skip_core_reset +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/poppy/xcheck_bad.log 2>&1
	@if grep -q 'outputs known after reset' $(BENCH_DIR)/poppy/xcheck_bad.log \
	    && grep -q 'BENCH FAIL' $(BENCH_DIR)/poppy/xcheck_bad.log; then \
	  grep -m 5 'CHECK FAIL' $(BENCH_DIR)/poppy/xcheck_bad.log; echo "xcheck-bad failed as it must"; \
	else echo "xcheck-bad did not fail"; exit 1; fi

bench-clean:
	rm -rf $(BENCH_DIR)
