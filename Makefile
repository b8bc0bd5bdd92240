# BILBY-M2L build

DESIGN := bilby_m2l
THREADS ?= 8
BUILD := build
export THREADS
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export BUILD_DIR := $(BUILD)

DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
LIB_FILES := $(shell echo 'source flow/settings.tcl; puts [concat $$lib_files $$macro_lib_files]' | tclsh)
SDC_FILES := constraints/$(DESIGN)_1250_func.sdc constraints/$(DESIGN)_func.tcl constraints/$(DESIGN)_shift.sdc

.DEFAULT_GOAL := all

# Routed layout that the scan description, the views and the hand-off are taken from, with
# the stage that makes it and the targets that finish it
LAYOUT_DIR ?= $(BUILD)/final
LAYOUT_STAMP ?= $(LAYOUT_DIR)/inputs.sha256
LAYOUT_STAGE ?= final
LAYOUT_TARGETS ?= gds scandef

include tools/tools.mk
include tools/bench.mk
include scripts/metrics.mk
include scripts/rule4.mk

# Settings sections that every stage reads, and each stage's own
COMMON_SETTINGS := Libraries|Cells kept out of the netlist|Checkpoints

.PHONY: all synth floorplan scan pdn place cts route eco final gds scandef scandef-selftest equiv equiv-synth \
	flowcheck flowcheck-selftest clean ci signoff signoff-own handoff signoff-function signoff-early model-test lanes-check timing-ends

all: place

# $(call stage,NAME,INPUT FILES,SETTINGS SECTIONS,OUTPUT,COMMAND)
# Run COMMAND unless the inputs hash to the value kept from its last good run and OUTPUT is there.
# The hash covers the input files, the stage's sections of the settings and the tool command lines.
define stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$( { sha256sum $(2) tools/tools.mk; \
		awk -v keep='^# ($(COMMON_SETTINGS)|$(3))$$' 'previous == "" && /^# / { on = ($$0 ~ keep) } on { print } { previous = $$0 }' flow/settings.tcl; \
		} | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$(cat $(BUILD)/$(1)/inputs.sha256 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged, kept $(4)"; \
	else \
		echo "$(1): running"; \
		rm -f $(BUILD)/$(1)/inputs.sha256; \
		$(5) || exit 1; \
		echo "$$hash" > $(BUILD)/$(1)/inputs.sha256; \
		echo "$(1): done"; \
	fi
endef

# Synthesis
synth:
	$(call stage,synth,$(RTL_FILES) $(wildcard $(DESIGN_JSON)) tools/synth.tcl $(SDC_FILES),Synthesis,$(BUILD)/synth/$(DESIGN).v,\
		test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }; \
		RTL_FILES="$(RTL_FILES)" $(SYNTH) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }; \
		$(call check_log,$(BUILD)/synth/synth.log,$(SYNTH_MISSES)); \
		python3 tools/unit_cells.py $(BUILD)/synth/cells_by_module.rpt | tee $(BUILD)/synth/cells_by_unit.rpt)

# $(call layout,NAME,SCRIPT): run one layout stage script and check its log
layout = $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	$(call check_log,$(BUILD)/$(1)/$(1).log,$(PNR_MISSES))

# Floorplan, then the scan flop swap on it
floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl flow/common.tcl $(SDC_FILES),Floorplan,$(BUILD)/floorplan/$(DESIGN).odb,\
		$(call layout,floorplan,floorplan))
	$(call stage,scan,$(BUILD)/floorplan/$(DESIGN).odb flow/scan_swap.tcl flow/common.tcl $(SDC_FILES),Scan,$(BUILD)/scan/$(DESIGN).odb,\
		$(call layout,scan,scan_swap))

scan: floorplan

pdn: floorplan
	$(call stage,pdn,$(BUILD)/scan/$(DESIGN).odb flow/pdn.tcl flow/common.tcl $(SDC_FILES),Power grid,$(BUILD)/pdn/$(DESIGN).odb,\
		$(call layout,pdn,pdn))

# Global and detailed placement with repair, into build/place/bilby_m2l.def
place: pdn
	$(call stage,place,$(BUILD)/pdn/$(DESIGN).odb flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/spares.tcl flow/common.tcl flow/image.tcl $(SDC_FILES),Scan|Placement|Scan enable tree|Spares,$(BUILD)/place/$(DESIGN).def,\
		$(call layout,place,place); \
		cat $(BUILD)/place/reports/detailed.slack.rpt $(BUILD)/place/reports/detailed.cells.rpt; \
		IMAGE_DEF=$(BUILD)/place/$(DESIGN).def IMAGE_PNG=$(BUILD)/place/$(DESIGN).png $(IMAGE) flow/image.tcl > $(BUILD)/place/image.log 2>&1; \
		test -s $(BUILD)/place/$(DESIGN).png || { echo "place: no picture written"; exit 1; })

# Clock trees, then setup and hold repair at both corners
cts: place
	$(call stage,cts,$(BUILD)/place/$(DESIGN).odb flow/cts.tcl flow/scan_reorder.tcl flow/common.tcl $(SDC_FILES),Scan|Clock tree,$(BUILD)/cts/$(DESIGN).def,\
		$(call layout,cts,cts); \
		cat $(BUILD)/cts/reports/clock_tree.rpt $(BUILD)/cts/reports/cts.corners.rpt $(BUILD)/cts/reports/hold.rpt | grep -v '^ *$$' | head -24)

# Global and detailed routing
route: cts
	$(call stage,route,$(BUILD)/cts/$(DESIGN).odb flow/route.tcl flow/common.tcl $(SDC_FILES),Clock tree|Routing,$(BUILD)/route/$(DESIGN).def,\
		$(call layout,route,route); \
		grep -E 'GRT-9010|GRT-9038|Number of violations' $(BUILD)/route/route.log | tail -3; \
		cat $(BUILD)/route/reports/global_route.corners.rpt)

# Timing and limit repair on the routed wires, rerouted incrementally
eco: route
	$(call stage,eco,$(BUILD)/route/$(DESIGN).odb flow/eco.tcl flow/extract.tcl flow/common.tcl $(SDC_FILES),Clock tree|Routing|ECO|Final,$(BUILD)/eco/$(DESIGN).odb,\
		export EXTRACTOR="$(EXTRACT)"; $(call layout,eco,eco); \
		grep -v -E '^(inserted|resized|removed|moved) ' $(BUILD)/eco/reports/eco.rpt)

# Fill, the final database, DEF and netlist, and their extraction with the platform's via
# resistances, timed
final: eco
	$(call stage,final,$(BUILD)/eco/$(DESIGN).odb flow/final.tcl flow/extract.tcl flow/common.tcl flow/image.tcl $(SDC_FILES),Final,$(BUILD)/final/$(DESIGN).def,\
		export EXTRACTOR="$(EXTRACT)"; $(call layout,final,final); \
		cat $(BUILD)/final/reports/final.corners.rpt $(BUILD)/final/reports/clock_tree.rpt $(BUILD)/final/reports/final.cells.rpt; \
		test ! -s $(BUILD)/final/reports/drc.rpt || { echo "final: the router's checker left markers"; exit 1; }; \
		IMAGE_DEF=$(BUILD)/final/$(DESIGN).def IMAGE_PNG=$(BUILD)/final/$(DESIGN).png $(IMAGE) flow/image.tcl > $(BUILD)/final/image.log 2>&1; \
		test -s $(BUILD)/final/$(DESIGN).png || { echo "final: no picture written"; exit 1; })

# GDS: the final DEF with the kit's cell layouts, merged by KLayout
GDS_ARGS := $(shell echo 'source flow/settings.tcl; puts "--tech $$klayout_tech --lef $$tech_lef $$cell_lefs $$macro_lefs --gds $$cell_gds --allow-empty $$gds_allow_empty --top $$design"' | tclsh)

gds: final
	$(call stage,gds,$(BUILD)/final/$(DESIGN).def flow/stream_gds.py,Final,$(BUILD)/final/$(DESIGN).gds,\
		python3 flow/stream_gds.py $(GDS_ARGS) $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds > $(BUILD)/gds/gds.log 2>&1 \
		|| { tail -5 $(BUILD)/gds/gds.log; exit 1; }; tail -2 $(BUILD)/gds/gds.log)

# Scan description for chip integration, traced in the final DEF
scandef: $(LAYOUT_STAGE)
	python3 scripts/scan_chains.py $(LAYOUT_DIR)/$(DESIGN).def --description $(LAYOUT_DIR)/$(DESIGN).scan

# Cut chain 0 in a copy of the routed DEF and expect the trace to fail
scandef-selftest: $(LAYOUT_STAGE)
	@mkdir -p $(BUILD)/flowcheck
	python3 scripts/scan_chains.py $(LAYOUT_DIR)/$(DESIGN).def --break-chain $(BUILD)/flowcheck/cut_chain.def
	@if python3 scripts/scan_chains.py $(BUILD)/flowcheck/cut_chain.def > $(BUILD)/flowcheck/cut_chain.log 2>&1; then \
		cat $(BUILD)/flowcheck/cut_chain.log; echo "scandef-selftest: the cut chain was not caught"; exit 1; fi
	@grep -m1 MISS $(BUILD)/flowcheck/cut_chain.log
	@echo "scandef-selftest: the cut chain was caught"

# Equivalence of the placed or the synthesized netlist with the RTL
equiv: place
	$(EQUIV) $(BUILD)/place/$(DESIGN).v $(BUILD)/synth/hints $(BUILD)/equiv/place $(LIB_FILES) -- $(RTL_FILES)

equiv-synth: synth
	$(EQUIV) $(BUILD)/synth/$(DESIGN).v $(BUILD)/synth/hints $(BUILD)/equiv/synth $(LIB_FILES) -- $(RTL_FILES)

# Floorplan and scan targets of the placed design
FLOWCHECK = python3 scripts/check_floorplan.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef --settings flow/settings.tcl

flowcheck: place
	$(FLOWCHECK) --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(BUILD)/place/$(DESIGN).def

# Move one fac_out pin off its twin's offset, and widen the die, in copies of the placed DEF,
# and expect the check to fail on each
flowcheck-selftest: place
	@mkdir -p $(BUILD)/flowcheck
	python3 scripts/check_floorplan.py --move-pin 'fac_out_data[0]' 0.48 $(BUILD)/place/$(DESIGN).def $(BUILD)/flowcheck/moved_pin.def
	@if $(FLOWCHECK) --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(BUILD)/flowcheck/moved_pin.def > $(BUILD)/flowcheck/moved_pin.log 2>&1; then \
		cat $(BUILD)/flowcheck/moved_pin.log; echo "flowcheck-selftest: the moved pin was not caught"; exit 1; fi
	@grep "fac_out_data\[0\]" $(BUILD)/flowcheck/moved_pin.log
	@echo "flowcheck-selftest: the moved pin was caught"
	python3 scripts/check_floorplan.py --widen-die 0.054 $(BUILD)/place/$(DESIGN).def $(BUILD)/flowcheck/wide_die.def
	@if $(FLOWCHECK) --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(BUILD)/flowcheck/wide_die.def > $(BUILD)/flowcheck/wide_die.log 2>&1; then \
		cat $(BUILD)/flowcheck/wide_die.log; echo "flowcheck-selftest: the widened die was not caught"; exit 1; fi
	@grep "^MISS  outline: placed die" $(BUILD)/flowcheck/wide_die.log
	@echo "flowcheck-selftest: the widened die was caught"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(BUILD)/equiv $(BUILD)/flowcheck \
		$(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/gds $(BUILD)/libraries

# Sign-off configurations of the two grades, on the one layout
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CONFIG_1250 := signoff/$(DESIGN)_1250.toml
SIGNOFF_JOBS ?= 8

# Testbench, coverage and mutants on the RTL, and lock, design and bench of the 1.25 GHz grade
signoff-function:
	python3 scripts/grade_design.py --check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
	signoff run $(SIGNOFF_CONFIG_1250) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/function_1250

# Constraints and taps of the placed design in every mode and corner, at 800 ps
signoff-early: place
	signoff run $(SIGNOFF_CONFIG_1250) -j $(SIGNOFF_JOBS) --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff/early

# Own checks of what the sign-off command leaves out, run once on the layout; metrics and abut
# measure at both grades where the figure depends on the clock
SIGNOFF_OWN := scandef-selftest flowcheck flowcheck-selftest metrics metrics-selftest \
	xcheck xcheck-bad views views-check abut views-selftest pins-check pins-selftest views-handoff \
	handoff-sdc-check handoff-sdc-selftest spef-check spef-selftest rule4-selftest seam-check seam-drc seam-selftest

# The layout from every stage, signed off at both grades, then the own checks
signoff: eco gds scandef
	@status=0; \
	for config in $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_1250); do \
		signoff run $$config -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	test $$status -eq 0

# The own checks alone, on the layout and the sign-off reports of both levels
signoff-own:
	@mkdir -p $(BUILD)/own; status=0; passed=0; failed=0; \
	for step in $(SIGNOFF_OWN); do \
		if $(MAKE) --no-print-directory $$step > $(BUILD)/own/$$step.log 2>&1; then \
			passed=$$((passed + 1)); echo "signoff: $$step passed"; \
		else \
			failed=$$((failed + 1)); status=1; echo "signoff: $$step FAILED, see $(BUILD)/own/$$step.log"; \
		fi; \
	done; \
	grep -h '^FIGURE' $(BUILD)/own/*.log | sort -u; \
	echo "signoff: $$passed own checks passed, $$failed failed"; \
	test $$status -eq 0

# Views of the layout for chip integration
handoff: views-handoff

# Setup ends of a routed layout under a slack bound, sorted into path classes
ENDS_ODB ?= $(BUILD)/final/$(DESIGN).odb
ENDS_SPEF ?= $(BUILD)/final/$(DESIGN).spef
ENDS_SDC ?= constraints/$(DESIGN)_1250_func.sdc
ENDS_DIR ?= $(BUILD)/ends
ENDS_BOUND_PS ?= 0
timing-ends:
	@mkdir -p $(ENDS_DIR)
	ENDS_ODB=$(ENDS_ODB) ENDS_SPEF=$(ENDS_SPEF) ENDS_SDC=$(ENDS_SDC) ENDS_OUT=$(ENDS_DIR)/ends.tsv ENDS_BOUND_PS=$(ENDS_BOUND_PS) \
		$(PNR) scripts/timing_ends.tcl > $(ENDS_DIR)/ends.log 2>&1 || { tail -20 $(ENDS_DIR)/ends.log; exit 1; }
	@grep -E '^(timing_ends|tns|wns)' $(ENDS_DIR)/ends.log
	python3 scripts/path_classes.py $(ENDS_DIR)/ends.tsv --worst $(ENDS_DIR)/worst.tsv | tee $(ENDS_DIR)/classes.rpt
	ENDS_ODB=$(ENDS_ODB) ENDS_SPEF=$(ENDS_SPEF) ENDS_SDC=$(ENDS_SDC) ENDS_OUT=$(ENDS_DIR)/ends.tsv ENDS_WORST=$(ENDS_DIR)/worst.tsv \
		$(PNR) scripts/timing_ends.tcl > $(ENDS_DIR)/paths.rpt 2>&1 || { tail -20 $(ENDS_DIR)/paths.rpt; exit 1; }
	@echo "timing-ends: worst path of each class in $(ENDS_DIR)/paths.rpt"

# Reference model self-test and the generated cases against their generator
model-test:
	@mkdir -p $(BUILD)
	python3 model/m2l_model.py --selftest
	@if python3 model/m2l_model.py --selftest --break-rounding > $(BUILD)/model-broken.log 2>&1; then \
		echo "model-test: the self-test passed with rounding broken"; exit 1; fi
	@echo "model-test: the self-test fails with rounding broken, as it must"
	python3 model/make_cases.py --check

# Elaboration accepts 16 lanes and stops on 8 and 12
lanes-check:
	@mkdir -p $(BUILD)/lanes
	verilator --lint-only -Wno-fatal -GLANES=16 --top-module $(DESIGN) $(RTL_FILES) tb/macros/*.sv tb/cells/*.sv > $(BUILD)/lanes/16.log 2>&1
	@for lanes in 8 12; do \
		if verilator --lint-only -Wno-fatal -GLANES=$$lanes --top-module $(DESIGN) $(RTL_FILES) tb/macros/*.sv tb/cells/*.sv > $(BUILD)/lanes/$$lanes.log 2>&1; then \
			echo "lanes-check: LANES = $$lanes elaborated"; exit 1; fi; \
		grep -q m2l_lanes_must_be_16 $(BUILD)/lanes/$$lanes.log || { echo "lanes-check: LANES = $$lanes failed for another reason"; exit 1; }; \
	done
	@echo "lanes-check: 16 elaborates, 8 and 12 stop"

# Continuous integration: every step runs, and the summary counts the misses
CI_STEPS := model-test lanes-check seq-equiv seq-equiv-selftest signoff-function place equiv flowcheck flowcheck-selftest signoff-early
ci:
	@mkdir -p $(BUILD)/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
			passed=$$((passed + 1)); echo "ci: $$step passed"; tail -3 $(BUILD)/ci/$$step.log; \
		else \
			failed=$$((failed + 1)); echo "ci: $$step FAILED"; tail -40 $(BUILD)/ci/$$step.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include flow/views.mk
include flow/seq_equiv.mk
include scripts/seam.mk
include scripts/spef.mk
