# Measurements that the sign-off run leaves out

include tools/metrics_tools.mk

METRICS_DIR := $(BUILD)/metrics
METRICS_THREADS := 4

# Stage measured: place, cts or final
METRICS_STAGE ?= final
METRICS_NETLIST ?= $(BUILD)/$(METRICS_STAGE)/$(DESIGN).v
METRICS_DEF ?= $(BUILD)/$(METRICS_STAGE)/$(DESIGN).def
METRICS_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)

# Limits of the specification, the SLVT one as the flow settings give it
GATED_MIN_PCT := 85
SLVT_MAX_PCT := $(shell echo 'source flow/settings.tcl; puts [expr {100 * $$slvt_share_limit}]' | tclsh)
# The outline is fixed, so the floorplan only has to leave room to route. Beyond 65% the placer's
# density target cannot be met around the macros' halos, and the release 3.0 layout reads about
# 62% at placement.
FLOORPLAN_MAX_UTILIZATION_PCT := 65
CLOCK_MAX_LATENCY_PS := 350
CLOCK_MAX_SKEW_PS := 80
IDLE_MAX_PCT := 15

# Cost budget of release 3.0: cells with the spares, standard-cell area, hold cells, ECO changes
CENSUS_MAX_CELLS := 50000
CENSUS_MAX_AREA_UM2 := 8300
CENSUS_MAX_HOLD := 2500
CENSUS_MAX_HOLD_SCAN_IN := 400
CENSUS_MAX_ECO := 50
CENSUS_MAX_SPARES_USED := 40
CENSUS_SPARE_CELLS := 416
SPARE_ARGS := $(shell echo 'source flow/settings.tcl; puts "--spare-clusters [join $$spare_clusters] --spare-mix [join $$spare_mix] \
	--spare-tie $$spare_tie --spare-tie-inputs $$spare_tie_inputs"' | tclsh)

# Clock grades, named by the core_clk period in ps, with the configuration and workload ceiling of each
POWER_GRADES ?= 889 800
POWER_CONFIG_889 ?= signoff/$(DESIGN).toml
POWER_CONFIG_800 ?= signoff/$(DESIGN)_1250.toml
WORKLOAD_MAX_MW_889 := 24.9
WORKLOAD_MAX_MW_800 := 27.7
IDLE_MAX_MW_889 := 2.46
IDLE_MAX_MW_800 := 2.71

# Bench run with FWD_OFF at 1, and the power it must save at each grade
FWD_OFF_RUN ?= workload_fwd_off
FWD_OFF_MIN_SAVING_MW := 0.40

# Workload and idle run at every corner, the absolute limits at TT only. Standard-cell leakage at SS
# may be at most 60% of release 3.1's on each activity, 0.7540 mW on the workload and 0.9317 mW idle,
# the same at both grades (run r28).
POWER_CORNERS := TT SS FF
POWER_JOBS ?= 3
LEAKAGE_MAX_MW_workload := 0.4524
LEAKAGE_MAX_MW_idle := 0.5590

# SPEF for the clock run: the final stage's extraction, else none and an estimate from placement
CLOCK_SPEF ?= $(if $(filter final,$(METRICS_STAGE)),$(BUILD)/final/$(DESIGN).spef)
POWER_DIR ?= $(METRICS_DIR)/power
FLOORPLAN_DEF ?= $(BUILD)/floorplan/$(DESIGN).def
SCAN_DESCRIPTION ?= $(BUILD)/$(METRICS_STAGE)/$(DESIGN).scan
ECO_REPORT ?= $(BUILD)/eco/reports/eco.rpt
SCAN_MACROS := $(wildcard tb/macros/*.sv)
SCAN_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Each script takes its input first and the LEF files last
LEF_ARGS := --lef $(METRICS_LEFS)
GATED_SHARE = python3 scripts/gated_share.py --min-pct $(GATED_MIN_PCT)
SLVT_SHARE = python3 scripts/slvt_share.py --max-pct $(SLVT_MAX_PCT)
UTILIZATION = python3 scripts/utilization.py
CLOCK_LATENCY = CLOCK_MAX_LATENCY_PS=$(CLOCK_MAX_LATENCY_PS) CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) \
	openroad -threads $(METRICS_THREADS) -no_splash -exit scripts/clock_latency.tcl
IDLE_POWER = python3 scripts/idle_power.py --max-pct $(IDLE_MAX_PCT)
SCAN_SHIFT = python3 scripts/scan_shift.py --netlist $(METRICS_NETLIST) --models $(SCAN_MODELS) \
	--macros $(SCAN_MACROS) --simulator "$(SCAN_SIM)"
CELL_CENSUS = python3 scripts/cell_census.py --max-cells $(CENSUS_MAX_CELLS) --max-area-um2 $(CENSUS_MAX_AREA_UM2) \
	--max-hold $(CENSUS_MAX_HOLD) --max-hold-scan-in $(CENSUS_MAX_HOLD_SCAN_IN) --max-eco $(CENSUS_MAX_ECO) \
	--max-spares-used $(CENSUS_MAX_SPARES_USED) --spare-cells $(CENSUS_SPARE_CELLS) $(SPARE_ARGS)
FAULT = python3 scripts/metrics_faults.py

POWER_STEPS := $(addprefix idle-power-,$(POWER_GRADES))
POWER_SELFTESTS := $(addprefix idle-power-selftest-,$(POWER_GRADES))

.PHONY: metrics gated-share slvt-share utilization clock-latency idle-power $(POWER_STEPS) scan-shift cell-census \
	metrics-selftest cell-census-selftest $(POWER_SELFTESTS)

# The clock-independent steps run once, the power step once for each grade
METRICS_STEPS ?= gated-share slvt-share utilization clock-latency $(POWER_STEPS) scan-shift cell-census

# Every measurement runs, and the summary counts the misses
metrics:
	@mkdir -p $(METRICS_DIR); passed=0; failed=0; \
	for step in $(METRICS_STEPS); do \
		if $(MAKE) --no-print-directory $$step > $(METRICS_DIR)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); verdict=passed; else failed=$$((failed + 1)); verdict=FAILED; fi; \
		grep -h '^FIGURE' $(METRICS_DIR)/$$step.log; \
		echo "metrics: $$step $$verdict, log in $(METRICS_DIR)/$$step.log"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

gated-share:
	$(GATED_SHARE) $(METRICS_NETLIST) $(LEF_ARGS)

slvt-share:
	$(SLVT_SHARE) $(METRICS_DEF) $(LEF_ARGS)

utilization:
	$(UTILIZATION) $(FLOORPLAN_DEF) --figure floorplan_utilization_pct --max-pct $(FLOORPLAN_MAX_UTILIZATION_PCT) $(LEF_ARGS)
	$(UTILIZATION) $(METRICS_DEF) $(LEF_ARGS)

clock-latency:
	CLOCK_DEF=$(METRICS_DEF) CLOCK_SPEF=$(CLOCK_SPEF) $(CLOCK_LATENCY)

# The sign-off power check on the workload, the idle run and the run with FWD_OFF at 1, at each grade
GRADE_CHECK = test -n "$(POWER_CONFIG_$*)" -a -n "$(WORKLOAD_MAX_MW_$*)" -a -n "$(IDLE_MAX_MW_$*)" || \
	{ echo "idle-power-$*: cannot run: no POWER_CONFIG_$*, WORKLOAD_MAX_MW_$* or IDLE_MAX_MW_$*"; exit 2; }
GRADE_POWER = $(IDLE_POWER) --grade $* --max-workload-mw $(WORKLOAD_MAX_MW_$*) --max-idle-mw $(IDLE_MAX_MW_$*)
FWD_OFF_ARGS = $(if $(FWD_OFF_RUN),--fwd-off-report $(POWER_DIR)/$*/TT/$(FWD_OFF_RUN)/report.json --min-saving-mw $(FWD_OFF_MIN_SAVING_MW))

idle-power: $(POWER_STEPS)

# Run the power runs of a grade side by side, each at CORNER/RUN under the grade's folder
POWER_RUNS = $(foreach corner,$(POWER_CORNERS),$(corner)/workload $(corner)/idle) $(if $(FWD_OFF_RUN),TT/$(FWD_OFF_RUN))
power_runs = echo $(POWER_RUNS) | tr ' ' '\n' | xargs -P $(POWER_JOBS) -I RUN sh -c \
	'echo "idle-power-$(1): power run RUN"; mkdir -p $(POWER_DIR)/$(1)/$${0%%/*}; \
	signoff run $(POWER_CONFIG_$(1)) -j $(METRICS_THREADS) --only power -D power_corner=$${0%%/*} -D workload=$${0\#*/} \
		--out $(POWER_DIR)/$(1)/RUN > $(POWER_DIR)/$(1)/RUN.log 2>&1 || { tail -5 $(POWER_DIR)/$(1)/RUN.log; exit 1; }' RUN

$(POWER_STEPS): idle-power-%:
	@$(GRADE_CHECK)
	@mkdir -p $(POWER_DIR)/$*
	@$(call power_runs,$*)
	@status=0; \
	$(GRADE_POWER) --corner TT $(POWER_DIR)/$*/TT/workload/report.json $(POWER_DIR)/$*/TT/idle/report.json $(FWD_OFF_ARGS) || status=1; \
	for corner in $(filter-out TT,$(POWER_CORNERS)); do \
		$(IDLE_POWER) --grade $* --corner $$corner $(POWER_DIR)/$*/$$corner/workload/report.json \
			$(POWER_DIR)/$*/$$corner/idle/report.json || status=1; \
	done; \
	for corner in $(POWER_CORNERS); do \
		python3 scripts/leakage_split.py $(POWER_DIR)/$*/$$corner/workload/report.json --suffix _$*_$$corner \
			$$(test $$corner = SS && echo --max-mw $(LEAKAGE_MAX_MW_workload)) || status=1; \
		python3 scripts/leakage_split.py $(POWER_DIR)/$*/$$corner/idle/report.json --suffix _$*_$${corner}_idle \
			$$(test $$corner = SS && echo --max-mw $(LEAKAGE_MAX_MW_idle)) || status=1; \
	done; \
	test $$status -eq 0

scan-shift:
	$(SCAN_SHIFT) --scan $(SCAN_DESCRIPTION) --out $(METRICS_DIR)/scan/$(METRICS_STAGE)

cell-census:
	$(CELL_CENSUS) $(METRICS_DEF) --eco-report $(ECO_REPORT) $(LEF_ARGS)

# $(call expect_fail,NAME,COMMAND,PATTERN): the command must fail and print the pattern
SELFTEST_DIR := $(METRICS_DIR)/selftest
expect_fail = if $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
		cat $(SELFTEST_DIR)/$(1).log; echo "metrics-selftest: $(1) passed its bad input"; exit 1; fi; \
	if ! grep -E '$(3)' $(SELFTEST_DIR)/$(1).log; then \
		tail -20 $(SELFTEST_DIR)/$(1).log; echo "metrics-selftest: $(1) did not fail on the planted fault"; exit 1; fi; \
	echo "metrics-selftest: $(1) failed on its bad input, as it must"

# Plant one fault in a copy of each good input and expect the measurement to fail on it
# The power faults need the reports of a run of each idle-power step in POWER_DIR.
metrics-selftest: cell-census-selftest $(POWER_SELFTESTS)
	@mkdir -p $(SELFTEST_DIR)
	$(FAULT) ungate $(METRICS_NETLIST) --out $(SELFTEST_DIR)/ungated.v
	@$(call expect_fail,gated-share,$(GATED_SHARE) $(SELFTEST_DIR)/ungated.v $(LEF_ARGS),^gated-share: FAIL)
	$(FAULT) slvt $(METRICS_DEF) --out $(SELFTEST_DIR)/slvt.def
	@$(call expect_fail,slvt-share,$(SLVT_SHARE) $(SELFTEST_DIR)/slvt.def $(LEF_ARGS),^slvt-share: FAIL)
	$(FAULT) double-cells $(FLOORPLAN_DEF) --out $(SELFTEST_DIR)/double_cells.def
	@$(call expect_fail,utilization,$(UTILIZATION) $(SELFTEST_DIR)/double_cells.def \
		--max-pct $(FLOORPLAN_MAX_UTILIZATION_PCT) $(LEF_ARGS),^utilization: FAIL)
	$(FAULT) slow-tree $(METRICS_DEF) --out $(SELFTEST_DIR)/slow_tree.def $(LEF_ARGS)
	@$(call expect_fail,clock-latency,CLOCK_DEF=$(SELFTEST_DIR)/slow_tree.def $(CLOCK_LATENCY),^clock-latency: FAIL)
	$(FAULT) scan $(SCAN_DESCRIPTION) --out $(SELFTEST_DIR)/bad.scan
	@$(call expect_fail,scan-shift,$(SCAN_SHIFT) --scan $(SELFTEST_DIR)/bad.scan --out $(SELFTEST_DIR)/scan,SCAN chain +3 .* wrong)
	@grep -E 'SCAN chain 15 .* wrong' $(SELFTEST_DIR)/scan-shift.log
	@echo "metrics-selftest: every measurement failed on its bad input"

# Make the idle run as busy as the workload at TT and at SS, add the grade's whole ceiling to the
# workload's cells, add 1 mW to the run with FWD_OFF at 1, and double the standard cells' leakage at SS
$(POWER_SELFTESTS): idle-power-selftest-%:
	@$(GRADE_CHECK)
	@mkdir -p $(SELFTEST_DIR)/$*
	$(FAULT) busy-idle $(POWER_DIR)/$*/TT/workload/report.json $(POWER_DIR)/$*/TT/idle/report.json --out $(SELFTEST_DIR)/$*/busy_idle.json
	@$(call expect_fail,$*/idle-power,$(GRADE_POWER) $(POWER_DIR)/$*/TT/workload/report.json $(SELFTEST_DIR)/$*/busy_idle.json,^idle-power-$*: FAIL.*idle standard-cell power)
	$(FAULT) busy-idle $(POWER_DIR)/$*/SS/workload/report.json $(POWER_DIR)/$*/SS/idle/report.json --out $(SELFTEST_DIR)/$*/busy_idle_ss.json
	@$(call expect_fail,$*/idle-power-ss,$(IDLE_POWER) --grade $* --corner SS $(POWER_DIR)/$*/SS/workload/report.json $(SELFTEST_DIR)/$*/busy_idle_ss.json,^idle-power-$* at SS: FAIL.*idle standard-cell power)
	$(FAULT) hot-workload $(POWER_DIR)/$*/TT/workload/report.json --value $(WORKLOAD_MAX_MW_$*) --out $(SELFTEST_DIR)/$*/hot_workload.json
	@$(call expect_fail,$*/workload-power,$(GRADE_POWER) $(SELFTEST_DIR)/$*/hot_workload.json $(POWER_DIR)/$*/TT/idle/report.json,^idle-power-$*: FAIL.*workload standard-cell power)
	$(FAULT) hot-workload $(POWER_DIR)/$*/TT/idle/report.json --value $(IDLE_MAX_MW_$*) --out $(SELFTEST_DIR)/$*/hot_idle.json
	@$(call expect_fail,$*/idle-mw,$(GRADE_POWER) $(POWER_DIR)/$*/TT/workload/report.json $(SELFTEST_DIR)/$*/hot_idle.json,^idle-power-$*: FAIL. idle standard-cell power [0-9.]+ mW)
	$(if $(FWD_OFF_RUN),$(FAULT) hot-workload $(POWER_DIR)/$*/TT/$(FWD_OFF_RUN)/report.json --value 1 --out $(SELFTEST_DIR)/$*/hot_fwd_off.json)
	$(if $(FWD_OFF_RUN),@$(call expect_fail,$*/fwd-off-power,$(GRADE_POWER) $(POWER_DIR)/$*/TT/workload/report.json $(POWER_DIR)/$*/TT/idle/report.json \
		--fwd-off-report $(SELFTEST_DIR)/$*/hot_fwd_off.json --min-saving-mw $(FWD_OFF_MIN_SAVING_MW),^idle-power-$*: FAIL.*FWD_OFF at 1 saves))
	rm -rf $(SELFTEST_DIR)/$*/leaky_ss
	$(FAULT) leaky-cells $(POWER_DIR)/$*/SS/workload/report.json --value 2 --out $(SELFTEST_DIR)/$*/leaky_ss
	@$(call expect_fail,$*/leakage,python3 scripts/leakage_split.py $(SELFTEST_DIR)/$*/leaky_ss/report.json --max-mw $(LEAKAGE_MAX_MW_workload),^leakage-split: FAIL. standard-cell leakage at SS)
	@echo "idle-power-selftest-$*: every power fault failed at the $* ps grade"

# Chain three hold buffers in front of a scan input, join spare outputs, swap the scan flops for their
# largest drive, delete a spare, and drop a line of the ECO report
# The good layout may miss the census limits itself, so the planted cells are judged against its own figures.
cell-census-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@$(CELL_CENSUS) $(METRICS_DEF) --eco-report $(ECO_REPORT) $(LEF_ARGS) > $(SELFTEST_DIR)/census.log; \
		test $$? -le 1 || { cat $(SELFTEST_DIR)/census.log; exit 1; }
	@$(CELL_CENSUS) $(METRICS_DEF) --eco-report $(ECO_REPORT) --baseline $(SELFTEST_DIR)/census.log $(LEF_ARGS) \
		> $(SELFTEST_DIR)/census_baseline.log || { cat $(SELFTEST_DIR)/census_baseline.log; exit 1; }
	@tail -1 $(SELFTEST_DIR)/census_baseline.log
	$(FAULT) hold-chain $(METRICS_DEF) --out $(SELFTEST_DIR)/hold_chain.def
	@$(call expect_fail,cell-census,$(CELL_CENSUS) $(SELFTEST_DIR)/hold_chain.def --eco-report $(ECO_REPORT) \
		--baseline $(SELFTEST_DIR)/census.log $(LEF_ARGS),^cell-census: FAIL.*hold_buffers_scan_in [0-9]+ over)
	$(FAULT) use-spares $(METRICS_DEF) --out $(SELFTEST_DIR)/use_spares.def
	@$(call expect_fail,cell-census-spares,$(CELL_CENSUS) $(SELFTEST_DIR)/use_spares.def --eco-report $(ECO_REPORT) \
		--baseline $(SELFTEST_DIR)/census.log $(LEF_ARGS),^cell-census: FAIL.*spares_used [0-9]+ over)
	$(FAULT) upsize-flops $(METRICS_DEF) --out $(SELFTEST_DIR)/upsized_flops.def
	@$(call expect_fail,cell-census-area,$(CELL_CENSUS) $(SELFTEST_DIR)/upsized_flops.def --eco-report $(ECO_REPORT) \
		--baseline $(SELFTEST_DIR)/census.log $(LEF_ARGS),^cell-census: FAIL.*standard_cell_area_um2 [0-9.]+ over)
	$(FAULT) drop-spare $(METRICS_DEF) --out $(SELFTEST_DIR)/missing_spare.def
	@$(call expect_fail,cell-census-missing-spare,$(CELL_CENSUS) $(SELFTEST_DIR)/missing_spare.def --eco-report $(ECO_REPORT) \
		--baseline $(SELFTEST_DIR)/census.log $(LEF_ARGS),^cell-census: FAIL.*spare_cells [0-9]+. exactly $(CENSUS_SPARE_CELLS) wanted.*cluster \w+ lacks 1 )
	$(FAULT) eco-line $(ECO_REPORT) --out $(SELFTEST_DIR)/eco.rpt
	@$(call expect_fail,cell-census-eco,$(CELL_CENSUS) $(METRICS_DEF) --eco-report $(SELFTEST_DIR)/eco.rpt $(LEF_ARGS),^cell-census: cannot run: .*cells moved)
	@echo "cell-census-selftest: the census failed on every bad input"
