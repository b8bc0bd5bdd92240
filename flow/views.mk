# BILBY-M2L hand-off views

# The routed design comes from 'make final', which these targets don't run.
VIEWS_DIR := $(BUILD)/views
VIEWS_SOURCE := $(VIEWS_DIR)/source
VIEWS_CORNERS := SS TT FF
VIEWS_PAIR_CORNERS := SS FF
VIEWS_THREADS := 4
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_TABLES := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/$(DESIGN)_$(corner).block)
VIEWS_SDC := constraints/$(DESIGN)_views.sdc constraints/$(DESIGN)_func.sdc
VIEWS_INPUTS := $(VIEWS_SOURCE)/$(DESIGN).odb flow/settings.tcl scripts/views_common.tcl $(VIEWS_SDC)
VIEWS_REPORTED := ^(FIGURE|MISS|Error|views:|compare_views:.*(PASS|FAIL|untimed)|abut_pair:.*(PASS|FAIL))

.PHONY: views abut views-check views-selftest

# Run one session at a time, each on its own share of threads
.NOTPARALLEL: views abut views-check views-selftest
views abut views-check views-selftest $(VIEWS_DIR)/%: THREADS = $(VIEWS_THREADS)

views: $(VIEWS_LEF) $(VIEWS_LIBS)

# Copy the routed design before each run, because the layout flow may rewrite build/final meanwhile
$(VIEWS_SOURCE)/$(DESIGN).odb: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef
	@mkdir -p $(VIEWS_SOURCE)
	@stamp=$$(cat $(BUILD)/final/inputs.sha256 2>/dev/null); \
	test -n "$$stamp" || { echo "views: $(BUILD)/final is incomplete, run make final"; exit 1; }; \
	for kind in odb spef; do \
		cp $(BUILD)/final/$(DESIGN).$$kind $(VIEWS_SOURCE)/$(DESIGN).$$kind.part || exit 1; \
	done; \
	if [ "$$(cat $(BUILD)/final/inputs.sha256 2>/dev/null)" != "$$stamp" ] \
		|| ! cmp -s $(BUILD)/final/$(DESIGN).odb $(VIEWS_SOURCE)/$(DESIGN).odb.part \
		|| ! cmp -s $(BUILD)/final/$(DESIGN).spef $(VIEWS_SOURCE)/$(DESIGN).spef.part; then \
		rm -f $(VIEWS_SOURCE)/*.part; echo "views: $(BUILD)/final changed while it was copied, run again"; exit 1; \
	fi; \
	mv $(VIEWS_SOURCE)/$(DESIGN).spef.part $(VIEWS_SOURCE)/$(DESIGN).spef; \
	mv $(VIEWS_SOURCE)/$(DESIGN).odb.part $(VIEWS_SOURCE)/$(DESIGN).odb; \
	(cd $(VIEWS_SOURCE) && sha256sum $(DESIGN).odb $(DESIGN).spef) > $(VIEWS_SOURCE)/source.sha256; \
	echo "views: copied the routed design of $(BUILD)/final"

# $(call views_run,CORNER,OUTPUTS,ENVIRONMENT): one corner's view, removed again on any failure
views_run = mkdir -p $(VIEWS_DIR); log=$(VIEWS_DIR)/views_$(1).log; \
	if VIEWS_CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SOURCE=$(VIEWS_SOURCE) $(3) $(PNR) flow/views.tcl > $$log 2>&1 \
		&& ! grep -E '$(PNR_MISSES)' $$log; then \
		grep -E '$(VIEWS_REPORTED)' $$log; \
	else \
		tail -20 $$log; rm -f $(2); echo "views: $(1) failed, see $$log"; exit 1; \
	fi

# The abstract is the same at every corner and comes with the typical view
$(VIEWS_DIR)/$(DESIGN)_TT.lib $(VIEWS_LEF) &: flow/views.tcl $(VIEWS_INPUTS)
	@$(call views_run,TT,$(VIEWS_DIR)/$(DESIGN)_TT.lib $(VIEWS_LEF),VIEWS_LEF=$(VIEWS_LEF))

$(VIEWS_DIR)/$(DESIGN)_%.lib: flow/views.tcl $(VIEWS_INPUTS)
	@$(call views_run,$*,$@)

# Port timing of the extracted block, which views-check holds the views against
$(VIEWS_DIR)/check/$(DESIGN)_%.block: scripts/compare_views.tcl $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_DIR)/check
	@log=$(VIEWS_DIR)/check/block_$*.log; \
	if VIEWS_SIDE=block VIEWS_CORNER=$* VIEWS_TABLE=$@ VIEWS_SOURCE=$(VIEWS_SOURCE) $(PNR) scripts/compare_views.tcl > $$log 2>&1 \
		&& ! grep -E '$(PNR_MISSES)' $$log; then \
		grep -E '$(VIEWS_REPORTED)' $$log; \
	else \
		tail -20 $$log; rm -f $@; echo "views-check: the block's timing at $* failed, see $$log"; exit 1; \
	fi

# $(call compare_view,CORNER,VIEW,REPORT,LOG)
compare_view = VIEWS_SIDE=view VIEWS_CORNER=$(1) VIEWS_LIB=$(2) VIEWS_TABLE=$(VIEWS_DIR)/check/$(DESIGN)_$(1).block \
	VIEWS_REPORT=$(3) $(PNR) scripts/compare_views.tcl > $(4) 2>&1 && ! grep -E '$(PNR_MISSES)' $(4)

# $(call abut_pair,CORNER,VIEW,FOLDER,LOG)
abut_pair = VIEWS_CORNER=$(1) VIEWS_LIB=$(2) VIEWS_WORK=$(3) $(PNR) scripts/abut_pair.tcl > $(4) 2>&1 \
	&& ! grep -E '$(PNR_MISSES)' $(4)

# Each view against the extracted block at its corner
views-check: $(VIEWS_LIBS) $(VIEWS_TABLES)
	@passed=0; failed=0; \
	for corner in $(VIEWS_CORNERS); do \
		log=$(VIEWS_DIR)/check/view_$$corner.log; \
		if $(call compare_view,$$corner,$(VIEWS_DIR)/$(DESIGN)_$$corner.lib,$(VIEWS_DIR)/check/$(DESIGN)_$$corner.rpt,$$log); then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
		fi; \
		grep -E '$(VIEWS_REPORTED)' $$log || tail -20 $$log; \
	done; \
	echo "views-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Two engines abutted west to east, timed from the views alone
abut: $(foreach corner,$(VIEWS_PAIR_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
	@mkdir -p $(VIEWS_DIR)/pair; passed=0; failed=0; \
	for corner in $(VIEWS_PAIR_CORNERS); do \
		log=$(VIEWS_DIR)/pair/pair_$$corner.log; \
		if $(call abut_pair,$$corner,$(VIEWS_DIR)/$(DESIGN)_$$corner.lib,$(VIEWS_DIR)/pair,$$log); then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
		fi; \
		grep -E '$(VIEWS_REPORTED)|^abut_pair: worst' $$log || tail -20 $$log; \
	done; \
	echo "abut: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Make each check fail once on a bad input: views of a block whose clocks are held still,
# and perturbed copies of the slow view, with a clock-to-output arc 20 ps slower for
# views-check and a setup time one core_clk period longer for the pair
VIEWS_SELFTEST := $(VIEWS_DIR)/selftest

views-selftest: $(VIEWS_SOURCE)/$(DESIGN).odb $(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_DIR)/check/$(DESIGN)_SS.block
	@mkdir -p $(VIEWS_SELFTEST)
	@printf 'source constraints/$(DESIGN)_views.sdc\nset_case_analysis 0 [get_ports {core_clk cfg_clk}]\n' > $(VIEWS_SELFTEST)/held_clocks.sdc
	@if VIEWS_CORNER=SS VIEWS_DIR=$(VIEWS_SELFTEST) VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_SDC=$(VIEWS_SELFTEST)/held_clocks.sdc \
		$(PNR) flow/views.tcl > $(VIEWS_SELFTEST)/held_clocks.log 2>&1; then \
		tail -20 $(VIEWS_SELFTEST)/held_clocks.log; echo "views-selftest: the view without clocks was not caught"; exit 1; fi
	@grep -E '^MISS the view has no setup_rising arc' $(VIEWS_SELFTEST)/held_clocks.log \
		|| { tail -20 $(VIEWS_SELFTEST)/held_clocks.log; echo "views-selftest: the view failed for another reason"; exit 1; }
	@echo "views-selftest: the view without clocks was caught"
	python3 scripts/perturb_view.py $(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_SELFTEST)/slow_arc_SS.lib \
		--pin 'fac_out_data[7]' --timing-type rising_edge --tables cell_rise --add 20
	@if $(call compare_view,SS,$(VIEWS_SELFTEST)/slow_arc_SS.lib,$(VIEWS_SELFTEST)/slow_arc_SS.rpt,$(VIEWS_SELFTEST)/slow_arc_SS.log); then \
		tail -20 $(VIEWS_SELFTEST)/slow_arc_SS.log; echo "views-selftest: the slow arc was not caught"; exit 1; fi
	@grep -E '^MISS .*fac_out_data\[7\]' $(VIEWS_SELFTEST)/slow_arc_SS.log \
		|| { tail -20 $(VIEWS_SELFTEST)/slow_arc_SS.log; echo "views-selftest: the check failed on something else"; exit 1; }
	@echo "views-selftest: the slow arc was caught"
	python3 scripts/perturb_view.py $(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_SELFTEST)/late_setup_SS.lib \
		--pin 'fac_in_data[5]' --timing-type setup_rising --add 889
	@if $(call abut_pair,SS,$(VIEWS_SELFTEST)/late_setup_SS.lib,$(VIEWS_SELFTEST),$(VIEWS_SELFTEST)/late_setup_SS.log); then \
		tail -20 $(VIEWS_SELFTEST)/late_setup_SS.log; echo "views-selftest: the late setup time was not caught"; exit 1; fi
	@grep -E '^MISS setup: .*u_east/fac_in_data\[5\]' $(VIEWS_SELFTEST)/late_setup_SS.log \
		|| { tail -20 $(VIEWS_SELFTEST)/late_setup_SS.log; echo "views-selftest: the pair failed on something else"; exit 1; }
	@echo "views-selftest: the late setup time was caught"
