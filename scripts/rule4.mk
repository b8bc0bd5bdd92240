# Pass rule 4 self-test

RULE4_DIR := $(BUILD)/rule4

# Bench runs that hold res_ready low
RULE4_RUNS := review random random.2 random.3 control errors resets

# The planted credit first trips the sequencer's credit bound and the FIFO overflow check, in
# case R2 of the review run, long before its T3 case. The planted runs therefore go on past
# failed checks, so that T3 is reached. The unplanted runs stop at the first, as usual.
RULE4_ERROR_LIMIT := 100000

.PHONY: rule4-selftest

# $(call rule4_bench,COPY,ERROR LIMIT): run RULE4_RUNS on one copy, verdicts into COPY.log
rule4_bench = $(MAKE) --no-print-directory bench-verilator BENCH_ROOT=$(RULE4_DIR)/$(1) BENCH_DIR=$(RULE4_DIR)/$(1)/bench \
	BENCH_RUNS="$(RULE4_RUNS)" BENCH_ERROR_LIMIT=$(2) > $(RULE4_DIR)/$(1).log 2>&1

# Weaken the credit in a copy of rtl/ and tb/, and expect a run to fail on the rule 4 check,
# then expect every run to pass on an unplanted copy
rule4-selftest:
	@rm -rf $(RULE4_DIR) && mkdir -p $(RULE4_DIR)/planted $(RULE4_DIR)/clean
	@cp -r rtl tb $(RULE4_DIR)/planted/ && cp -r rtl tb $(RULE4_DIR)/clean/

# Plant the fault
	@echo "rule4-selftest: planting a credit 16 beats above the FIFO depth in $(RULE4_DIR)/planted"
	@python3 scripts/rule4_plant.py $(RULE4_DIR)/planted/rtl/m2l_sequencer.sv $(RULE4_DIR)/location

# Run the planted copy
	@echo "rule4-selftest: building and running $(RULE4_RUNS) on the planted copy"
	@start=$$(date +%s); \
	if $(call rule4_bench,planted,$(RULE4_ERROR_LIMIT)); then result=passed; else result=failed; fi; \
	grep -E '^[a-z0-9.]+ +(pass|FAIL) ' $(RULE4_DIR)/planted.log | sed 's/^/  | /'; \
	echo "rule4-selftest: the planted copy $$result ($$(( $$(date +%s) - start )) s)"; \
	if [ $$result = passed ]; then \
		echo "rule4-selftest: WRONG, every run passed with the weakened credit"; exit 1; fi; \
	location=$$(cat $(RULE4_DIR)/location); caught=0; \
	for run in $(RULE4_RUNS); do \
		log=$(RULE4_DIR)/planted/bench/logs/$$run.log; \
		hits=$$(grep -c -F "$$location:" $$log 2>/dev/null); \
		if [ $${hits:-0} -gt 0 ] && grep -q -E "^$$run +FAIL " $(RULE4_DIR)/planted.log; then \
			caught=$$((caught + 1)); \
			echo "rule4-selftest: $$run failed with $$hits hits of the rule 4 check, the first failed check and the first hit:"; \
			grep -m1 -E '[a-z0-9_]+\.sv:[0-9]+:' $$log | sed 's/^/  | /'; \
			grep -m1 -F "$$location:" $$log | sed 's/^/  | /'; \
		fi; \
	done; \
	if [ $$caught -eq 0 ]; then \
		echo "rule4-selftest: WRONG, the planted copy failed for other reasons only, no log shows $$location"; exit 1; fi; \
	echo "rule4-selftest: the planted copy failed at $$location in $$caught of the runs, as it must"

# Run the unplanted copy
	@echo "rule4-selftest: building and running $(RULE4_RUNS) on the unplanted copy"
	@start=$$(date +%s); \
	if $(call rule4_bench,clean,); then result=passed; else result=failed; fi; \
	grep -E '^[a-z0-9.]+ +(pass|FAIL) ' $(RULE4_DIR)/clean.log | sed 's/^/  | /'; \
	echo "rule4-selftest: the unplanted copy $$result ($$(( $$(date +%s) - start )) s)"; \
	location=$$(cat $(RULE4_DIR)/location); \
	if [ $$result != passed ] || grep -q -F "$$location:" $(RULE4_DIR)/clean/bench/logs/*.log; then \
		tail -20 $(RULE4_DIR)/clean.log; echo "rule4-selftest: WRONG, the unplanted copy must pass every run"; exit 1; fi
	@echo "rule4-selftest: the check fails on the weakened credit and passes on the design"
