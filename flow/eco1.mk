# Release 1.2 on the spares of the routed release 1.1

ECO1_SCRIPTS := flow/eco1.tcl flow/extract.tcl flow/common.tcl scripts/spare_eco.py scripts/netlist_logic.py \
	scripts/wire_changes.py

.PHONY: eco1 eco1-gds

# Map the change onto spares, route its nets, extract and time
# The routed database of release 1.1 is an input, never rebuilt here.
eco1: eco1-synth
	@test -f $(BUILD)/final/$(DESIGN).odb || { echo "eco1: no routed database of release 1.1 in $(BUILD)/final"; exit 1; }
	$(call stage,eco1/final,$(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).def $(ECO1)/synth/$(DESIGN).v $(ECO1_SCRIPTS) $(SDC_FILES),Routing|Final|Release 1.2 spare change,$(ECO1)/final/$(DESIGN).spef,\
		export EXTRACTOR="$(EXTRACT)"; \
		$(PNR) flow/eco1.tcl > $(ECO1)/final/eco1.log 2>&1 || { tail -20 $(ECO1)/final/eco1.log; exit 1; }; \
		$(call check_log,$(ECO1)/final/eco1.log,$(PNR_MISSES)); \
		grep -E '^(  nets rerouted|Router markers|  (setup|hold) )' $(ECO1)/final/reports/eco1.rpt)

# GDS of the changed layout
eco1-gds: eco1
	$(call stage,eco1/gds,$(ECO1)/final/$(DESIGN).def flow/stream_gds.py,Final,$(ECO1)/final/$(DESIGN).gds,\
		python3 flow/stream_gds.py $(GDS_ARGS) $(ECO1)/final/$(DESIGN).def $(ECO1)/final/$(DESIGN).gds > $(ECO1)/gds/gds.log 2>&1 \
		|| { tail -5 $(ECO1)/gds/gds.log; exit 1; }; tail -2 $(ECO1)/gds/gds.log)

# Equivalence of the changed netlist with the patched RTL
ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco1-equiv
eco1-equiv: eco1
	$(EQUIV) $(ECO1)/final/$(DESIGN).v $(ECO1)/synth/hints $(ECO1)/equiv $(LIB_FILES) -- $(ECO1_RTL_FILES)

# The checks of the change must fail on release 1.1's own netlist, and on a limit below the count
.PHONY: eco1-selftest
eco1-selftest: eco1
	@mkdir -p $(ECO1)/selftest
	@if python3 scripts/spare_eco.py --check --libs $(LIB_FILES) --synth $(ECO1)/synth/$(DESIGN).v \
		--netlist $(BUILD)/final/$(DESIGN).v --record $(ECO1)/final/work/record.json > $(ECO1)/selftest/unchanged.log 2>&1; then \
		cat $(ECO1)/selftest/unchanged.log; echo "eco1-selftest: the netlist of release 1.1 passed the check"; exit 1; fi
	@grep -E 'DIFFERS|points differ' $(ECO1)/selftest/unchanged.log
	@if python3 scripts/wire_changes.py --limit 10 $(BUILD)/final/$(DESIGN).def $(ECO1)/final/$(DESIGN).def \
		> $(ECO1)/selftest/limit.log 2>&1; then \
		cat $(ECO1)/selftest/limit.log; echo "eco1-selftest: a limit of 10 rerouted nets was not caught"; exit 1; fi
	@grep 'over the limit' $(ECO1)/selftest/limit.log
	@echo "eco1-selftest: both checks fail where they must"
