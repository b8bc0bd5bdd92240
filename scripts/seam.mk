# BILBY-M2L abutment seam and DRC coverage

SEAM_DIR := $(BUILD)/seam
SEAM_GDS ?= $(LAYOUT_DIR)/$(DESIGN).gds
SEAM_DEF ?= $(LAYOUT_DIR)/$(DESIGN).def
SEAM_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
SEAM_THREADS ?= 4
SEAM_LAYOUT_ARGS := $(shell echo 'source flow/settings.tcl; puts "--tech $$klayout_tech --lef $$tech_lef $$cell_lefs $$macro_lefs"' | tclsh)
SEAM_CHECK = python3 scripts/seam_check.py $(SEAM_LAYOUT_ARGS)
SEAM_DRC = python3 scripts/seam_drc.py --deck $(SEAM_DECK) --threads $(SEAM_THREADS)

.PHONY: seam-check seam-drc seam-selftest drc-die

# Shapes within spacing of the west and east edges, by net
seam-check:
	@mkdir -p $(SEAM_DIR)
	$(SEAM_CHECK) --gds $(SEAM_GDS) --def $(SEAM_DEF) --shapes $(SEAM_DIR)/shapes.csv > $(SEAM_DIR)/check.log 2>&1 \
		|| { grep -v '^Warning' $(SEAM_DIR)/check.log | tail -30; exit 1; }
	@grep -E '^(FIGURE|MISS|seam_check: (M|V)[0-9] (west|east)|seam_check: (PASS|FAIL))' $(SEAM_DIR)/check.log

# The deck over a strip of two abutted engines, against each engine alone
seam-drc:
	@mkdir -p $(SEAM_DIR)
	$(SEAM_DRC) --gds $(SEAM_GDS) --out $(SEAM_DIR)/drc --picture $(SEAM_DIR)/seam.png > $(SEAM_DIR)/drc.log 2>&1 \
		|| { tail -30 $(SEAM_DIR)/drc.log; exit 1; }
	@grep -E '^(FIGURE|MISS|seam_drc: (PASS|FAIL)|seam_drc: .* strip,)' $(SEAM_DIR)/drc.log

# Make both checks fail once on the layout with two M5 wires planted on the edge tracks, which
# abut at 0.006 um in the pair
seam-selftest:
	@mkdir -p $(SEAM_DIR)/selftest
	python3 scripts/seam_plant.py --gds $(SEAM_GDS) --def $(SEAM_DEF) \
		--out-gds $(SEAM_DIR)/selftest/planted.gds --out-def $(SEAM_DIR)/selftest/planted.def
	@if $(SEAM_CHECK) --gds $(SEAM_DIR)/selftest/planted.gds --def $(SEAM_DIR)/selftest/planted.def \
		--shapes $(SEAM_DIR)/selftest/shapes.csv > $(SEAM_DIR)/selftest/check.log 2>&1; then \
		echo "seam-selftest: seam_check passed the planted wires"; exit 1; fi
	@grep -E '^MISS west M5 wire .* seam_plant_west: not a factor net' $(SEAM_DIR)/selftest/check.log \
		&& grep -E '^MISS east M5 wire .* seam_plant_east: not a factor net' $(SEAM_DIR)/selftest/check.log \
		|| { grep -v '^Warning' $(SEAM_DIR)/selftest/check.log | tail -20; echo "seam-selftest: seam_check failed for another reason"; exit 1; }
	@echo "seam-selftest: seam_check caught the planted wires"
	@if $(SEAM_DRC) --gds $(SEAM_DIR)/selftest/planted.gds --out $(SEAM_DIR)/selftest/drc > $(SEAM_DIR)/selftest/drc.log 2>&1; then \
		echo "seam-selftest: the seam DRC passed the planted wires"; exit 1; fi
	@grep -E '^MISS M5\.S\.[0-9]+ at ' $(SEAM_DIR)/selftest/drc.log \
		|| { tail -20 $(SEAM_DIR)/selftest/drc.log; echo "seam-selftest: the seam DRC failed for another reason"; exit 1; }
	@echo "seam-selftest: the seam DRC caught the planted wires"

# The sign-off's DRC on other draws of windows, one folder a seed, and the union of the windows
# that these and the sign-off's own run drew; make -j3 drc-die runs three seeds side by side
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
DRC_SEED_JOBS ?= 4
DRC_SEED_DIR := $(BUILD)/drc_seeds
DRC_DEFAULT := $(BUILD)/signoff/$(DESIGN)/drc
SEAM_MACRO_LEFS := $(shell echo 'source flow/settings.tcl; puts "$$macro_lefs"' | tclsh)

$(DRC_SEED_DIR)/%/report.json: $(SEAM_GDS) $(SEAM_DEF)
	@mkdir -p $(DRC_SEED_DIR)
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j $(DRC_SEED_JOBS) --out $(DRC_SEED_DIR)/$* > $(DRC_SEED_DIR)/$*.log 2>&1 \
		|| { tail -5 $(DRC_SEED_DIR)/$*.log; exit 1; }
	@grep -E '^(PASS|FAIL) +drc|note: the deck' $(DRC_SEED_DIR)/$*.log

drc-die: $(DRC_SEEDS:%=$(DRC_SEED_DIR)/%/report.json)
	python3 scripts/drc_windows.py --gds $(SEAM_GDS) --def $(SEAM_DEF) --macros $(SEAM_MACRO_LEFS) --csv $(DRC_SEED_DIR)/windows.csv \
		$(if $(wildcard $(DRC_DEFAULT)/window0.gds),default=$(DRC_DEFAULT)) $(foreach seed,$(DRC_SEEDS),$(seed)=$(DRC_SEED_DIR)/$(seed)/drc) \
		| tee $(DRC_SEED_DIR)/windows.rpt
