# BILBY-M2L hand-off views

# The routed design comes from the layout stage in LAYOUT_DIR, which these targets don't run.
VIEWS_DIR := $(BUILD)/views
VIEWS_SOURCE := $(VIEWS_DIR)/source
VIEWS_MODES := func shift
VIEWS_CORNERS := SS TT FF
VIEWS_PAIR_CORNERS := SS FF
# core_clk periods in ps of the two grades, 1.125 GHz and 1.25 GHz, at which the pair is timed
VIEWS_PAIR_PERIODS := 889 800
VIEWS_THREADS := 4
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_NAMES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_LIBS := $(foreach view,$(VIEWS_NAMES),$(VIEWS_DIR)/$(DESIGN)_$(view).lib)
VIEWS_TABLES := $(foreach view,$(VIEWS_NAMES),$(VIEWS_DIR)/check/$(DESIGN)_$(view).block)
VIEWS_FUNC_SDC := constraints/$(DESIGN)_views.sdc constraints/$(DESIGN)_func.sdc
VIEWS_SHIFT_SDC := constraints/$(DESIGN)_views_shift.sdc constraints/$(DESIGN)_shift.sdc
VIEWS_INPUTS := $(VIEWS_SOURCE)/$(DESIGN).odb flow/settings.tcl scripts/views_common.tcl
VIEWS_REPORTED := ^(FIGURE|MISS|Error|views:|compare_views:.*(PASS|FAIL|untimed)|abut_pair:.*(PASS|FAIL)|supply_pins:)

.PHONY: views abut views-check views-selftest views-supply views-handoff pins-check pins-selftest \
	handoff-sdc handoff-sdc-check handoff-sdc-selftest handoff-compare handoff-compare-selftest

# Run one session at a time, each on its own share of threads
.NOTPARALLEL: views abut views-check views-selftest views-supply views-handoff pins-check pins-selftest \
	handoff-sdc handoff-sdc-check handoff-sdc-selftest
views abut views-check views-selftest views-supply views-handoff pins-check pins-selftest \
	handoff-sdc handoff-sdc-check handoff-sdc-selftest $(VIEWS_DIR)/% $(BUILD)/handoff_sdc/%: THREADS = $(VIEWS_THREADS)

views: $(VIEWS_LEF) $(VIEWS_LIBS)

# Copy the routed design before each run, because the layout flow may rewrite build/final meanwhile
$(VIEWS_SOURCE)/$(DESIGN).odb $(VIEWS_SOURCE)/$(DESIGN).v &: $(addprefix $(LAYOUT_DIR)/$(DESIGN).,odb spef v)
	@mkdir -p $(VIEWS_SOURCE)
	@stamp=$$(cat $(LAYOUT_STAMP) 2>/dev/null); \
	test -n "$$stamp" || { echo "views: $(LAYOUT_DIR) is incomplete, run make $(LAYOUT_STAGE)"; exit 1; }; \
	for kind in odb spef v; do \
		cp $(LAYOUT_DIR)/$(DESIGN).$$kind $(VIEWS_SOURCE)/$(DESIGN).$$kind.part || exit 1; \
	done; \
	changed=0; \
	for kind in odb spef v; do \
		cmp -s $(LAYOUT_DIR)/$(DESIGN).$$kind $(VIEWS_SOURCE)/$(DESIGN).$$kind.part || changed=1; \
	done; \
	if [ "$$(cat $(LAYOUT_STAMP) 2>/dev/null)" != "$$stamp" ] || [ $$changed = 1 ]; then \
		rm -f $(VIEWS_SOURCE)/*.part; echo "views: $(LAYOUT_DIR) changed while it was copied, run again"; exit 1; \
	fi; \
	for kind in v spef odb; do \
		mv $(VIEWS_SOURCE)/$(DESIGN).$$kind.part $(VIEWS_SOURCE)/$(DESIGN).$$kind; \
	done; \
	(cd $(VIEWS_SOURCE) && sha256sum $(DESIGN).odb $(DESIGN).spef $(DESIGN).v) > $(VIEWS_SOURCE)/source.sha256; \
	echo "views: copied the routed design of $(LAYOUT_DIR)"

# $(call views_run,MODE,CORNER,OUTPUTS,ENVIRONMENT): one view, removed again on any failure
views_run = mkdir -p $(VIEWS_DIR); log=$(VIEWS_DIR)/views_$(1)_$(2).log; \
	if VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SOURCE=$(VIEWS_SOURCE) $(4) \
		$(PNR) flow/views.tcl > $$log 2>&1 && ! grep -E '$(PNR_MISSES)' $$log; then \
		grep -E '$(VIEWS_REPORTED)' $$log; \
	else \
		tail -20 $$log; rm -f $(3); echo "views: $(1) at $(2) failed, see $$log"; exit 1; \
	fi

# The abstract is the same in every mode and at every corner, and comes with the typical functional view
$(VIEWS_DIR)/$(DESIGN)_func_TT.lib $(VIEWS_LEF) &: flow/views.tcl $(VIEWS_INPUTS) $(VIEWS_FUNC_SDC)
	@$(call views_run,func,TT,$(VIEWS_DIR)/$(DESIGN)_func_TT.lib $(VIEWS_LEF),VIEWS_LEF=$(VIEWS_LEF))

$(VIEWS_DIR)/$(DESIGN)_func_%.lib: flow/views.tcl $(VIEWS_INPUTS) $(VIEWS_FUNC_SDC)
	@$(call views_run,func,$*,$@)

$(VIEWS_DIR)/$(DESIGN)_shift_%.lib: flow/views.tcl $(VIEWS_INPUTS) $(VIEWS_SHIFT_SDC)
	@$(call views_run,shift,$*,$@)

# $(call block_run,MODE,CORNER,TABLE): port timing of the extracted block, which views-check
# holds the views against
block_run = mkdir -p $(VIEWS_DIR)/check; log=$(VIEWS_DIR)/check/block_$(1)_$(2).log; \
	if VIEWS_SIDE=block VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_TABLE=$(3) VIEWS_SOURCE=$(VIEWS_SOURCE) \
		$(PNR) scripts/compare_views.tcl > $$log 2>&1 && ! grep -E '$(PNR_MISSES)' $$log; then \
		grep -E '$(VIEWS_REPORTED)' $$log; \
	else \
		tail -20 $$log; rm -f $(3); echo "views-check: the block's timing in $(1) mode at $(2) failed, see $$log"; exit 1; \
	fi

$(VIEWS_DIR)/check/$(DESIGN)_func_%.block: scripts/compare_views.tcl $(VIEWS_INPUTS) $(VIEWS_FUNC_SDC)
	@$(call block_run,func,$*,$@)

$(VIEWS_DIR)/check/$(DESIGN)_shift_%.block: scripts/compare_views.tcl $(VIEWS_INPUTS) $(VIEWS_SHIFT_SDC)
	@$(call block_run,shift,$*,$@)

# $(call compare_view,MODE,CORNER,VIEW,REPORT,LOG)
compare_view = VIEWS_SIDE=view VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIB=$(strip $(3)) \
	VIEWS_TABLE=$(VIEWS_DIR)/check/$(DESIGN)_$(1)_$(2).block VIEWS_REPORT=$(strip $(4)) \
	$(PNR) scripts/compare_views.tcl > $(5) 2>&1 && ! grep -E '$(PNR_MISSES)' $(5)

# $(call abut_pair,CORNER,VIEW,FOLDER,LOG,PERIOD)
abut_pair = PAIR_PERIOD_PS=$(5) VIEWS_CORNER=$(1) VIEWS_LIB=$(strip $(2)) VIEWS_WORK=$(strip $(3)) $(PNR) scripts/abut_pair.tcl > $(4) 2>&1 \
	&& ! grep -E '$(PNR_MISSES)' $(4)

# Supply pins of the abstract, against the power grid's settings
SUPPLY_CHECK = python3 scripts/check_supply_pins.py --settings flow/settings.tcl

IMPLANT_CHECK = python3 scripts/check_implants.py
views-supply: $(VIEWS_LEF)
	$(SUPPLY_CHECK) $(VIEWS_LEF)
	$(IMPLANT_CHECK) $(VIEWS_LEF) $(LAYOUT_DIR)/$(DESIGN).def

# Each view against the extracted block in its mode and at its corner
views-check: views-supply $(VIEWS_LIBS) $(VIEWS_TABLES)
	@passed=0; failed=0; \
	for view in $(VIEWS_NAMES); do \
		mode=$${view%_*}; corner=$${view#*_}; \
		log=$(VIEWS_DIR)/check/view_$$view.log; \
		if $(call compare_view,$${mode},$${corner},$(VIEWS_DIR)/$(DESIGN)_$$view.lib,$(VIEWS_DIR)/check/$(DESIGN)_$$view.rpt,$$log); then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
		fi; \
		grep -E '$(VIEWS_REPORTED)' $$log || tail -20 $$log; \
	done; \
	echo "views-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Two engines abutted west to east, timed from the functional views alone at each grade's period
abut: $(foreach corner,$(VIEWS_PAIR_CORNERS),$(VIEWS_DIR)/$(DESIGN)_func_$(corner).lib)
	@mkdir -p $(VIEWS_DIR)/pair; passed=0; failed=0; \
	for period in $(VIEWS_PAIR_PERIODS); do \
		for corner in $(VIEWS_PAIR_CORNERS); do \
			log=$(VIEWS_DIR)/pair/pair_$${period}ps_$$corner.log; \
			if $(call abut_pair,$$corner,$(VIEWS_DIR)/$(DESIGN)_func_$$corner.lib,$(VIEWS_DIR)/pair,$$log,$$period); then \
				passed=$$((passed + 1)); \
			else \
				failed=$$((failed + 1)); \
			fi; \
			grep -E '$(VIEWS_REPORTED)|^abut_pair: worst' $$log || tail -20 $$log; \
		done; \
	done; \
	echo "abut: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(call expect_miss,NAME,COMMAND,LOG,PATTERN): the command must fail and its log show the pattern
VIEWS_SELFTEST := $(VIEWS_DIR)/selftest
expect_miss = if $(2); then tail -20 $(3); echo "$@: $(1) was not caught"; exit 1; fi; \
	grep -E '$(4)' $(3) || { tail -20 $(3); echo "$@: $(1) failed for another reason"; exit 1; }; \
	echo "$@: $(1) was caught"

# Make each check fail once on a bad input: a functional view of a block whose clocks are
# held still and a shift view with scan_en held, perturbed copies of the slow views (a
# functional clock-to-output arc 20 ps slower, a scan setup 20 ps longer and a scan
# clock-to-output 20 ps slower for views-check, a setup time one core_clk period longer
# for the pair), and abstracts with a supply pin moved by one M9 track, with the M9
# blockage over the pins and without the RVTN blockage
views-selftest: $(VIEWS_SOURCE)/$(DESIGN).odb $(VIEWS_LEF) \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode)_SS.lib $(VIEWS_DIR)/check/$(DESIGN)_$(mode)_SS.block)
	@mkdir -p $(VIEWS_SELFTEST)
	@printf 'source constraints/$(DESIGN)_views.sdc\nset_case_analysis 0 [get_ports {core_clk cfg_clk}]\n' > $(VIEWS_SELFTEST)/held_clocks.sdc
	@$(call expect_miss,held_clocks,VIEWS_MODE=func VIEWS_CORNER=SS VIEWS_DIR=$(VIEWS_SELFTEST) VIEWS_SOURCE=$(VIEWS_SOURCE) \
		VIEWS_SDC=$(VIEWS_SELFTEST)/held_clocks.sdc $(PNR) flow/views.tcl > $(VIEWS_SELFTEST)/held_clocks.log 2>&1,\
		$(VIEWS_SELFTEST)/held_clocks.log,^MISS the view has no setup_rising arc)
	@printf 'source constraints/$(DESIGN)_views_shift.sdc\nset_case_analysis 1 [get_ports scan_en]\n' > $(VIEWS_SELFTEST)/held_scan_en.sdc
	@$(call expect_miss,held_scan_en,VIEWS_MODE=shift VIEWS_CORNER=SS VIEWS_DIR=$(VIEWS_SELFTEST) VIEWS_SOURCE=$(VIEWS_SOURCE) \
		VIEWS_SDC=$(VIEWS_SELFTEST)/held_scan_en.sdc $(PNR) flow/views.tcl > $(VIEWS_SELFTEST)/held_scan_en.log 2>&1,\
		$(VIEWS_SELFTEST)/held_scan_en.log,^MISS scan_en has no setup_rising or hold_rising arc)
	python3 scripts/perturb_view.py $(VIEWS_DIR)/$(DESIGN)_func_SS.lib $(VIEWS_SELFTEST)/slow_arc_func_SS.lib \
		--pin 'fac_out_data[7]' --timing-type rising_edge --tables cell_rise --add 20
	@$(call expect_miss,slow_arc_func_SS,$(call compare_view,func,SS,$(VIEWS_SELFTEST)/slow_arc_func_SS.lib,\
		$(VIEWS_SELFTEST)/slow_arc_func_SS.rpt,$(VIEWS_SELFTEST)/slow_arc_func_SS.log),\
		$(VIEWS_SELFTEST)/slow_arc_func_SS.log,^MISS .*fac_out_data\[7\])
	python3 scripts/perturb_view.py $(VIEWS_DIR)/$(DESIGN)_shift_SS.lib $(VIEWS_SELFTEST)/late_scan_in_shift_SS.lib \
		--pin 'scan_in[3]' --timing-type setup_rising --add 20
	@$(call expect_miss,late_scan_in_shift_SS,$(call compare_view,shift,SS,$(VIEWS_SELFTEST)/late_scan_in_shift_SS.lib,\
		$(VIEWS_SELFTEST)/late_scan_in_shift_SS.rpt,$(VIEWS_SELFTEST)/late_scan_in_shift_SS.log),\
		$(VIEWS_SELFTEST)/late_scan_in_shift_SS.log,^MISS .* setup scan_in\[3\])
	python3 scripts/perturb_view.py $(VIEWS_DIR)/$(DESIGN)_shift_SS.lib $(VIEWS_SELFTEST)/slow_scan_out_shift_SS.lib \
		--pin 'scan_out[12]' --timing-type rising_edge --tables cell_rise,cell_fall --add 20
	@$(call expect_miss,slow_scan_out_shift_SS,$(call compare_view,shift,SS,$(VIEWS_SELFTEST)/slow_scan_out_shift_SS.lib,\
		$(VIEWS_SELFTEST)/slow_scan_out_shift_SS.rpt,$(VIEWS_SELFTEST)/slow_scan_out_shift_SS.log),\
		$(VIEWS_SELFTEST)/slow_scan_out_shift_SS.log,^MISS .*scan_out\[12\])
	python3 scripts/perturb_view.py $(VIEWS_DIR)/$(DESIGN)_func_SS.lib $(VIEWS_SELFTEST)/late_setup_func_SS.lib \
		--pin 'fac_in_data[5]' --timing-type setup_rising --add 800
	@$(call expect_miss,late_setup_func_SS,$(call abut_pair,SS,$(VIEWS_SELFTEST)/late_setup_func_SS.lib,$(VIEWS_SELFTEST),\
		$(VIEWS_SELFTEST)/late_setup_func_SS.log,800),\
		$(VIEWS_SELFTEST)/late_setup_func_SS.log,^MISS setup: .*u_east/fac_in_data\[5\])
	python3 scripts/check_supply_pins.py --move-pin VDD 3 0.08 $(VIEWS_LEF) $(VIEWS_SELFTEST)/moved_pin.lef
	@$(call expect_miss,moved_pin,$(SUPPLY_CHECK) $(VIEWS_SELFTEST)/moved_pin.lef > $(VIEWS_SELFTEST)/moved_pin.log 2>&1,\
		$(VIEWS_SELFTEST)/moved_pin.log,^MISS VDD)
	python3 scripts/check_supply_pins.py --cover-pins $(VIEWS_LEF) $(VIEWS_SELFTEST)/covered_pins.lef
	@$(call expect_miss,covered_pins,$(SUPPLY_CHECK) $(VIEWS_SELFTEST)/covered_pins.lef > $(VIEWS_SELFTEST)/covered_pins.log 2>&1,\
		$(VIEWS_SELFTEST)/covered_pins.log,^MISS .*blockage)
	$(IMPLANT_CHECK) $(VIEWS_LEF) $(LAYOUT_DIR)/$(DESIGN).def --drop-layer RVTN $(VIEWS_SELFTEST)/no_rvtn.lef
	@$(call expect_miss,no_rvtn,$(IMPLANT_CHECK) $(VIEWS_SELFTEST)/no_rvtn.lef $(LAYOUT_DIR)/$(DESIGN).def > $(VIEWS_SELFTEST)/no_rvtn.log 2>&1,\
		$(VIEWS_SELFTEST)/no_rvtn.log,^MISS .*RVTN)

# Pins and outline of the abstract, against the pin plan of release 1.2
PINS_PLAN := constraints/$(DESIGN)_pins.csv
PINS_CHECK = python3 scripts/pin_table.py $(PINS_PLAN)
PINS_SELFTEST := $(VIEWS_DIR)/pins

pins-check: $(VIEWS_LEF)
	$(PINS_CHECK) $(VIEWS_LEF)

# Make the check fail once on abstracts with a factor output on the east edge and a charge
# input on the north edge moved east by 0.048 um, and with the VDD straps moved by one M9 track
pins-selftest: $(VIEWS_LEF)
	@mkdir -p $(PINS_SELFTEST)
	python3 scripts/pin_table.py --move-pin 'fac_out_data[0]' 0.048 $(VIEWS_LEF) $(PINS_SELFTEST)/moved_fac_out.lef
	@$(call expect_miss,moved_fac_out,$(PINS_CHECK) $(PINS_SELFTEST)/moved_fac_out.lef > $(PINS_SELFTEST)/moved_fac_out.log 2>&1,\
		$(PINS_SELFTEST)/moved_fac_out.log,^MISS fac_out_data\[0\] moved)
	python3 scripts/pin_table.py --move-pin 'chg_data[0]' 0.048 $(VIEWS_LEF) $(PINS_SELFTEST)/moved_chg_in.lef
	@$(call expect_miss,moved_chg_in,$(PINS_CHECK) $(PINS_SELFTEST)/moved_chg_in.lef > $(PINS_SELFTEST)/moved_chg_in.log 2>&1,\
		$(PINS_SELFTEST)/moved_chg_in.log,^MISS chg_data\[0\] moved)
	python3 scripts/pin_table.py --move-pin VDD 0.08 $(VIEWS_LEF) $(PINS_SELFTEST)/moved_vdd.lef
	@$(call expect_miss,moved_vdd,$(PINS_CHECK) $(PINS_SELFTEST)/moved_vdd.lef > $(PINS_SELFTEST)/moved_vdd.log 2>&1,\
		$(PINS_SELFTEST)/moved_vdd.log,^MISS VDD moved)

# Flat constraints of each grade and mode for the hand-off. A session reads the routed
# netlist and parasitics at SS, TT and FF with the source constraints, whose port delays
# then take the reference pin that at_mean_arrival of the sign-off command picks, and
# writes every constraint call as plain SDC. A second session reads the flat file back,
# and the timer's own listing of the constraints must equal that of the source. Both run
# in OpenROAD, because the sign-off reads the constraints there and the router's timer
# picks other reference pins (Tools, Notes).
HANDOFF_SDC_WRITER = openroad -threads $(THREADS) -no_splash -exit
HANDOFF_SDC_MISSES = \[WARNING STA-[0-9]+\] .*(not found\.|does nothing|is empty)
HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
HANDOFF_SDC_NAMES := $(foreach grade,$(DESIGN) $(DESIGN)_1250,$(grade)_func $(grade)_shift)
HANDOFF_SDC := $(HANDOFF_SDC_NAMES:%=$(HANDOFF_SDC_DIR)/%.sdc)
HANDOFF_SDC_SOURCES := $(HANDOFF_SDC_NAMES:%=constraints/%.sdc) constraints/$(DESIGN)_func.tcl
HANDOFF_SDC_REPORTED := ^(FIGURE|MISS|Error|handoff_sdc:)

# $(call handoff_sdc_run,SIDE,SOURCE,FLAT,WORK,LOG)
handoff_sdc_run = HANDOFF_SDC_SIDE=$(1) HANDOFF_SDC_SOURCE=$(strip $(2)) HANDOFF_SDC_FLAT=$(strip $(3)) \
	HANDOFF_SDC_WORK=$(strip $(4)) VIEWS_SOURCE=$(VIEWS_SOURCE) $(HANDOFF_SDC_WRITER) flow/handoff_sdc.tcl > $(strip $(5)) 2>&1 \
	&& ! grep -E '$(HANDOFF_SDC_MISSES)' $(strip $(5))

$(HANDOFF_SDC_DIR)/%.sdc: flow/handoff_sdc.tcl $(VIEWS_INPUTS) $(HANDOFF_SDC_SOURCES)
	@mkdir -p $(HANDOFF_SDC_DIR)/work
	@for side in write reread; do \
		log=$(HANDOFF_SDC_DIR)/$${side}_$*.log; \
		if $(call handoff_sdc_run,$$side,constraints/$*.sdc,$@,$(HANDOFF_SDC_DIR)/work,$$log); then \
			grep -E '$(HANDOFF_SDC_REPORTED)' $$log; \
		else \
			tail -20 $$log; rm -f $@; echo "handoff-sdc: $* failed in the $$side session, see $$log"; exit 1; \
		fi; \
	done

handoff-sdc: $(HANDOFF_SDC)

# Hand-off views for chip integration, all from the views and the final layout of one build
HANDOFF ?= $(BUILD)/handoff
HANDOFF_FILES := $(addprefix $(LAYOUT_DIR)/$(DESIGN).,gds v spef scan) $(VIEWS_LEF) $(VIEWS_LIBS) $(HANDOFF_SDC)

views-handoff: $(LAYOUT_TARGETS) views $(HANDOFF_SDC)
	@for file in $(HANDOFF_FILES); do \
		test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@(cd $(LAYOUT_DIR) && sha256sum $(DESIGN).odb $(DESIGN).spef $(DESIGN).v) | cmp -s - $(VIEWS_SOURCE)/source.sha256 \
		|| { echo "handoff: the views were not written from the layout in $(LAYOUT_DIR), run make views"; exit 1; }
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_FILES) $(HANDOFF)/
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || { echo "handoff: can't read the commit"; exit 1; }; \
	{ echo "# BILBY-M2L hand-off, written by flow/views.mk"; \
		echo "commit $$commit"; \
		if [ -z "$$changes" ]; then echo "tree clean"; \
		else echo "tree modified, $$(echo "$$changes" | wc -l) paths changed or untracked"; fi; \
		echo "build $(BUILD)"; \
		echo "layout $(LAYOUT_DIR), inputs $$(cat $(LAYOUT_STAMP))"; \
	} > $(HANDOFF)/COMMIT.txt
	@cat $(HANDOFF)/COMMIT.txt
	cd $(HANDOFF) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

# The hand-off against the checksums of run r33, which a release of the same layout and flow
# must repeat; a GDS may differ only in the stream's dates, and a SPEF only in its *DATE line.
# It fails once on a netlist with a line added, on a GDS with two wires added and on a SPEF
# with one resistance changed.
HANDOFF_REFERENCE ?= runs/r33_handoff.sha256
HANDOFF_COMPARE_SELFTEST := $(BUILD)/handoff_compare
handoff-compare: views-handoff
	python3 scripts/handoff_compare.py $(HANDOFF) $(HANDOFF_REFERENCE)

handoff-compare-selftest: views-handoff
	@rm -rf $(HANDOFF_COMPARE_SELFTEST) && mkdir -p $(addprefix $(HANDOFF_COMPARE_SELFTEST)/,netlist gds spef)
	cp $(HANDOFF)/* $(HANDOFF_COMPARE_SELFTEST)/netlist/ && echo "// planted" >> $(HANDOFF_COMPARE_SELFTEST)/netlist/$(DESIGN).v
	@$(call expect_miss,netlist,python3 scripts/handoff_compare.py $(HANDOFF_COMPARE_SELFTEST)/netlist $(HANDOFF_REFERENCE) \
		> $(HANDOFF_COMPARE_SELFTEST)/netlist.log 2>&1,$(HANDOFF_COMPARE_SELFTEST)/netlist.log,^MISS $(DESIGN)\.v differs)
	cp $(HANDOFF)/* $(HANDOFF_COMPARE_SELFTEST)/gds/
	python3 scripts/seam_plant.py --gds $(HANDOFF)/$(DESIGN).gds --def $(LAYOUT_DIR)/$(DESIGN).def \
		--out-gds $(HANDOFF_COMPARE_SELFTEST)/gds/$(DESIGN).gds --out-def $(HANDOFF_COMPARE_SELFTEST)/planted.def
	@$(call expect_miss,gds,python3 scripts/handoff_compare.py $(HANDOFF_COMPARE_SELFTEST)/gds $(HANDOFF_REFERENCE) \
		> $(HANDOFF_COMPARE_SELFTEST)/gds.log 2>&1,$(HANDOFF_COMPARE_SELFTEST)/gds.log,^MISS $(DESIGN)\.gds differs)
	cp $(HANDOFF)/* $(HANDOFF_COMPARE_SELFTEST)/spef/
	python3 scripts/spef_check.py --plant $(HANDOFF)/$(DESIGN).spef $(HANDOFF_COMPARE_SELFTEST)/spef/$(DESIGN).spef
	@$(call expect_miss,spef,python3 scripts/handoff_compare.py $(HANDOFF_COMPARE_SELFTEST)/spef $(HANDOFF_REFERENCE) \
		> $(HANDOFF_COMPARE_SELFTEST)/spef.log 2>&1,$(HANDOFF_COMPARE_SELFTEST)/spef.log,^MISS $(DESIGN)\.spef differs)

# Each delivered SDC in OpenSTA, a timer that an integration team may have, with the delivered
# netlist and parasitics and the kit's libraries at SS, TT and FF. The check mounts an empty
# folder over the sign-off installation for its session, and fails on an error, a warning
# other than those of the kit's libraries and physical cells, a check_setup item, a
# negative slack, a missing file or a time-out.
HANDOFF_SDC_HIDDEN := /opt/signoff
HANDOFF_SDC_TIMER = sta -no_splash -exit -threads $(THREADS)
HANDOFF_SDC_SCRIPT = python3 scripts/check_handoff_sdc.py
HANDOFF_SDC_CHECK = $(HANDOFF_SDC_SCRIPT) --hidden $(HANDOFF_SDC_HIDDEN) --timer "$(HANDOFF_SDC_TIMER)"

handoff-sdc-check: views-handoff
	$(HANDOFF_SDC_CHECK) --netlist $(HANDOFF)/$(DESIGN).v --spef $(HANDOFF)/$(DESIGN).spef --work $(HANDOFF_SDC_DIR)/check \
		$(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_SDC)))

# Make the check fail once on the functional SDC of release 2.0, which sources
# /opt/signoff/sdc.tcl, on copies of the flat functional SDC without the port delays of
# res_ready and with the core_clk reference pin renamed, on a missing SPEF and without its
# timer, at SS alone to save time. Make the flat writer fail once on the copy without
# those port delays.
HANDOFF_SDC_SELFTEST := $(HANDOFF_SDC_DIR)/selftest
# Commit of release 2.0
HANDOFF_SDC_RELEASE := 305a107
handoff_sdc_case = $(HANDOFF_SDC_CHECK) --corners SS --netlist $(LAYOUT_DIR)/$(DESIGN).v --spef $(LAYOUT_DIR)/$(DESIGN).spef \
	--work $(HANDOFF_SDC_SELFTEST)/$(1) $(HANDOFF_SDC_SELFTEST)/$(1)/$(DESIGN)_func.sdc > $(HANDOFF_SDC_SELFTEST)/$(1).log 2>&1

handoff-sdc-selftest: $(HANDOFF_SDC_DIR)/$(DESIGN)_func.sdc
	@rm -rf $(HANDOFF_SDC_SELFTEST)
	@mkdir -p $(addprefix $(HANDOFF_SDC_SELFTEST)/,release_2.0 dropped_delay renamed_reference missing_spef no_timer flat_dropped_delay)
	for file in $(DESIGN)_func.sdc $(DESIGN)_func.tcl; do \
		git show $(HANDOFF_SDC_RELEASE):constraints/$$file > $(HANDOFF_SDC_SELFTEST)/release_2.0/$$file || exit 1; \
	done
	@$(call expect_miss,release_2.0,$(call handoff_sdc_case,release_2.0),\
		$(HANDOFF_SDC_SELFTEST)/release_2.0.log,^MISS session: Error.*couldn.t read file "$(HANDOFF_SDC_HIDDEN)/sdc.tcl")
	$(HANDOFF_SDC_SCRIPT) --drop-delays res_ready $(HANDOFF_SDC_DIR)/$(DESIGN)_func.sdc $(HANDOFF_SDC_SELFTEST)/dropped_delay/$(DESIGN)_func.sdc
	@$(call expect_miss,dropped_delay,$(call handoff_sdc_case,dropped_delay),\
		$(HANDOFF_SDC_SELFTEST)/dropped_delay.log,^MISS check_setup: res_ready)
	$(HANDOFF_SDC_SCRIPT) --rename-reference core_clk u_missing/CLK $(HANDOFF_SDC_DIR)/$(DESIGN)_func.sdc \
		$(HANDOFF_SDC_SELFTEST)/renamed_reference/$(DESIGN)_func.sdc
	@$(call expect_miss,renamed_reference,$(call handoff_sdc_case,renamed_reference),\
		$(HANDOFF_SDC_SELFTEST)/renamed_reference.log,^MISS session: Warning.*u_missing/CLK.* not found)
	cp $(HANDOFF_SDC_DIR)/$(DESIGN)_func.sdc $(HANDOFF_SDC_SELFTEST)/missing_spef/
	@$(call expect_miss,missing_spef,$(HANDOFF_SDC_CHECK) --netlist $(LAYOUT_DIR)/$(DESIGN).v --spef $(HANDOFF_SDC_SELFTEST)/missing_spef/$(DESIGN).spef \
		--work $(HANDOFF_SDC_SELFTEST)/missing_spef $(HANDOFF_SDC_SELFTEST)/missing_spef/$(DESIGN)_func.sdc > $(HANDOFF_SDC_SELFTEST)/missing_spef.log 2>&1,\
		$(HANDOFF_SDC_SELFTEST)/missing_spef.log,^MISS missing or empty file .*$(DESIGN).spef)
	cp $(HANDOFF_SDC_DIR)/$(DESIGN)_func.sdc $(HANDOFF_SDC_SELFTEST)/no_timer/
	@$(call expect_miss,no_timer,$(HANDOFF_SDC_SCRIPT) --hidden $(HANDOFF_SDC_HIDDEN) --timer no_such_timer \
		--netlist $(LAYOUT_DIR)/$(DESIGN).v --spef $(LAYOUT_DIR)/$(DESIGN).spef --work $(HANDOFF_SDC_SELFTEST)/no_timer \
		$(HANDOFF_SDC_SELFTEST)/no_timer/$(DESIGN)_func.sdc > $(HANDOFF_SDC_SELFTEST)/no_timer.log 2>&1,\
		$(HANDOFF_SDC_SELFTEST)/no_timer.log,^MISS the session ended with exit status)
	cp $(HANDOFF_SDC_SELFTEST)/dropped_delay/$(DESIGN)_func.sdc $(HANDOFF_SDC_DIR)/work/$(DESIGN)_func.source.sdc $(HANDOFF_SDC_SELFTEST)/flat_dropped_delay/
	@$(call expect_miss,flat_dropped_delay,$(call handoff_sdc_run,reread,,$(HANDOFF_SDC_SELFTEST)/flat_dropped_delay/$(DESIGN)_func.sdc,\
		$(HANDOFF_SDC_SELFTEST)/flat_dropped_delay,$(HANDOFF_SDC_SELFTEST)/flat_dropped_delay.log),\
		$(HANDOFF_SDC_SELFTEST)/flat_dropped_delay.log,^MISS lost: set_input_delay .*res_ready)
