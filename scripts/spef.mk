# BILBY-M2L parasitics of the final layout
#
# The final stage's SPEF, the copy that the views are written from and the hand-off's SPEF
# must each be the extraction of the final DEF with the platform's via resistances
# (flow/extract.tcl), as the ECO stage extracts and the sign-off times.

SPEF_DIR := $(BUILD)/spef_check
SPEF_CHECK = python3 scripts/spef_check.py
SPEF_FILES = final=$(LAYOUT_DIR)/$(DESIGN).spef views=$(VIEWS_SOURCE)/$(DESIGN).spef handoff=$(HANDOFF)/$(DESIGN).spef

.PHONY: spef-check spef-selftest

# $(call spef_extract,TOOL,SPEF): extract the final DEF with TOOL into SPEF, and stop if none is written
spef_extract = rm -f $(2); EXTRACT_DEF=$(LAYOUT_DIR)/$(DESIGN).def EXTRACT_SPEF=$(2) $(1) flow/extract.tcl \
	> $(basename $(2)).log 2>&1 || { tail -20 $(basename $(2)).log; exit 1; }; \
	test -s $(2) || { echo "$@: extraction wrote no $(2)"; exit 1; }

# Extract the final DEF afresh and compare the three SPEF files with it
spef-check: views-handoff
	@mkdir -p $(SPEF_DIR)
	@$(call spef_extract,$(EXTRACT),$(SPEF_DIR)/reference.spef)
	@$(SPEF_CHECK) --reference $(SPEF_DIR)/reference.spef $(SPEF_FILES) > $(SPEF_DIR)/check.log 2>&1; \
		status=$$?; cat $(SPEF_DIR)/check.log; exit $$status

# Make the check fail once on the place-and-route tool's own extraction of the final DEF,
# which gives the vias no resistance, on a copy of the reference with one resistance
# changed in its last digit, and on a missing file
spef-selftest: views-handoff
	@mkdir -p $(SPEF_DIR)/selftest
	@$(call spef_extract,$(EXTRACT),$(SPEF_DIR)/selftest/reference.spef)
	@$(call spef_extract,$(PNR),$(SPEF_DIR)/selftest/router.spef)
	@$(call expect_miss,router_extraction,$(SPEF_CHECK) --reference $(SPEF_DIR)/selftest/reference.spef \
		final=$(SPEF_DIR)/selftest/router.spef > $(SPEF_DIR)/selftest/router.log 2>&1,\
		$(SPEF_DIR)/selftest/router.log,^MISS final .* is not the reference extraction)
	python3 scripts/spef_check.py --plant $(SPEF_DIR)/selftest/reference.spef $(SPEF_DIR)/selftest/changed.spef
	@$(call expect_miss,changed_resistance,$(SPEF_CHECK) --reference $(SPEF_DIR)/selftest/reference.spef \
		final=$(SPEF_DIR)/selftest/changed.spef > $(SPEF_DIR)/selftest/changed.log 2>&1,\
		$(SPEF_DIR)/selftest/changed.log,^MISS final .* 1 of [0-9]+ lines differ)
	@$(call expect_miss,missing_file,$(SPEF_CHECK) --reference $(SPEF_DIR)/selftest/reference.spef \
		final=$(SPEF_DIR)/selftest/missing.spef > $(SPEF_DIR)/selftest/missing.log 2>&1,\
		$(SPEF_DIR)/selftest/missing.log,^MISS final .*missing.spef can.t be read)
