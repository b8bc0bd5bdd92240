# Sequential equivalence with release 3.2

include tools/seq_equiv_tools.mk

# Release 3.2 is the rtl/ tree of this commit
SEQ_EQUIV_RELEASE := 3.2
SEQ_EQUIV_COMMIT := f882e12

# Modules whose outputs change by design in cycles where no reader looks, as the plan names them;
# release 3.3 changes no RTL, so none
SEQ_EQUIV_REDESIGNED :=
comma := ,
SEQ_EQUIV_DIR ?= $(BUILD)/seq_equiv
SEQ_EQUIV_REFERENCE := $(SEQ_EQUIV_DIR)/reference
SEQ_EQUIV_SELFTEST := $(SEQ_EQUIV_DIR)/selftest

# Working RTL folder, which stands in place of rtl/ in the design file list
SEQ_EQUIV_RTL ?= rtl

# Budget of one module in seconds
SEQ_EQUIV_WALL ?= 1200
SEQ_EQUIV_THREADS := 4

.PHONY: seq-equiv seq-equiv-reference seq-equiv-selftest
.NOTPARALLEL: seq-equiv seq-equiv-selftest
seq-equiv seq-equiv-selftest: THREADS = $(SEQ_EQUIV_THREADS)

# Both run among the own checks of the sign-off
SIGNOFF_OWN += seq-equiv seq-equiv-selftest

# $(call seq_equiv_run,DESIGN FILE,RTL FOLDER,RUN FOLDER,WALL SECONDS)
seq_equiv_run = python3 scripts/seq_equiv.py --release $(SEQ_EQUIV_RELEASE) --commit $(SEQ_EQUIV_COMMIT) \
	--reference $(SEQ_EQUIV_REFERENCE) --design $(1) --rtl $(2) --out $(3) --wall $(4) \
	--check "$(SEQ_EQUIV)" $(LIB_FILES)

# Extract rtl/ and the file list of the release
seq-equiv-reference:
	@git cat-file -e '$(SEQ_EQUIV_COMMIT)^{commit}' 2>/dev/null || { \
		echo "seq-equiv: commit $(SEQ_EQUIV_COMMIT) of release $(SEQ_EQUIV_RELEASE) is not in this clone, fetch main"; exit 1; }
	@rm -rf $(SEQ_EQUIV_REFERENCE) && mkdir -p $(SEQ_EQUIV_REFERENCE)
	@git archive $(SEQ_EQUIV_COMMIT) rtl design.json | tar -x -C $(SEQ_EQUIV_REFERENCE)
	@echo "seq-equiv: release $(SEQ_EQUIV_RELEASE) extracted from commit $(SEQ_EQUIV_COMMIT) into $(SEQ_EQUIV_REFERENCE)"

# Every module that differs from release 3.1, compared at its ports
seq-equiv: seq-equiv-reference
	@$(call seq_equiv_run,$(DESIGN_JSON),$(SEQ_EQUIV_RTL),$(SEQ_EQUIV_DIR)/run,$(SEQ_EQUIV_WALL)) --redesigned '$(SEQ_EQUIV_REDESIGNED)'

# $(call seq_equiv_case,NAME,PLANT,WALL SECONDS,RESULT,LINE[,OPTIONS]): plant one change in a copy of
# release 3.1, run the check on it, and expect the result (passed or failed) and the line.
# The copy takes the file list of the release, so that files added since then are not missed.
seq_equiv_case = \
	python3 scripts/seq_equiv_plant.py $(2) $(SEQ_EQUIV_REFERENCE)/rtl $(SEQ_EQUIV_SELFTEST)/$(1)/rtl || exit 1; \
	start=$$(date +%s); \
	if $(call seq_equiv_run,$(SEQ_EQUIV_REFERENCE)/design.json,$(SEQ_EQUIV_SELFTEST)/$(1)/rtl,$(SEQ_EQUIV_SELFTEST)/$(1)/run,$(3)) $(6) \
		> $(SEQ_EQUIV_SELFTEST)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -v '^FIGURE' $(SEQ_EQUIV_SELFTEST)/$(1).log | sed 's/^/  | /'; \
	if [ $$result = $(4) ] && grep -q -E '$(5)' $(SEQ_EQUIV_SELFTEST)/$(1).log; then \
		echo "seq-equiv-selftest: $(1) $$result as it must ($$seconds s)"; \
	else \
		echo "seq-equiv-selftest: $(1) $$result, WRONG: expected $(4) with a line '$(5)' ($$seconds s)"; exit 1; \
	fi

# A one-cycle shift fails, a retimed equal change passes, a shift at parameters other than the
# defaults fails at the top, a run out of time fails (on the changed module or at the top, as
# the load of the machine decides), a shift in a module named as redesigned
# passes, and a module named as redesigned that does not differ fails
seq-equiv-selftest: seq-equiv-reference
	@mkdir -p $(SEQ_EQUIV_SELFTEST)
	@$(call seq_equiv_case,shift,shift,$(SEQ_EQUIV_WALL),failed,^seq-equiv: m2l_control_port: NOT EQUIVALENT)
	@$(call seq_equiv_case,retime,retime,$(SEQ_EQUIV_WALL),passed,^seq-equiv: m2l_factor_loader: equivalent)
	@$(call seq_equiv_case,wide,wide,$(SEQ_EQUIV_WALL),failed,^seq-equiv: bilby_m2l: NOT EQUIVALENT)
	@$(call seq_equiv_case,no-answer,wide,1,failed,^seq-equiv: (m2l_operand_queue|bilby_m2l): no answer)
	@$(call seq_equiv_case,redesigned,shift,$(SEQ_EQUIV_WALL),passed,^seq-equiv: m2l_control_port: redesigned,--redesigned m2l_control_port)
	@$(call seq_equiv_case,stale,shift,$(SEQ_EQUIV_WALL),failed,^seq-equiv: m2l_factor_loader: named as redesigned,--redesigned m2l_control_port$(comma)m2l_factor_loader)
	@echo "seq-equiv-selftest: every case behaved"
