# ============================================================================
# correlate.mk    Routed timing of the flow against sign-off
# ============================================================================

# The Makefile includes this after flow/flow.mk, so LAYOUT_LEFS is set.
# PNR_EXE comes from tools/tools.mk.

CORRELATE_DIR      ?= build/correlation
CORRELATE_LAYOUT   ?= build/stack_test/final/stack_test
CORRELATE_SIGNOFF  ?= build/signoff/stack_test
CORRELATE_THREADS  ?= 4

# The flow's parasitics: extract (flow/extract.tcl), final_report (the
# platform's extraction, as the final report runs it) or global_route (the
# estimate on the global routes, as the ECO reads it)
CORRELATE_FLOW     ?= extract

CORRELATE_PERIOD   := 7.692
CORRELATE_PERCENT  := 2
CORRELATE_CASE     := tests/cases/correlation

CORRELATE_MODES    := func shift
CORRELATE_CORNERS  := slow_1p08V_125C fast_1p32V_m40C
CORRELATE_SDC_func  = constraints/func.sdc constraints/stack_test.sdc
CORRELATE_SDC_shift = constraints/shift.sdc
CORRELATE_CHECK_slow_1p08V_125C = setup
CORRELATE_CHECK_fast_1p32V_m40C = hold

CORRELATE_LISTS = $(foreach mode,$(CORRELATE_MODES),$(foreach corner,$(CORRELATE_CORNERS),$(mode)_$(corner).tsv))

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

CORRELATE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CORRELATE_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
correlate_libs     = $(CORRELATE_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
                     $(CORRELATE_SRAM_LIB)/$(SRAM_BANK)_$(subst _m40C,_m55C,$(1)).lib \
                     $(CORRELATE_SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_$(subst _m40C,_m55C,$(1)).lib

# The stem of a list is MODE_CORNER.
correlate_mode   = $(firstword $(subst _, ,$(1)))
correlate_corner = $(patsubst $(call correlate_mode,$(1))_%,%,$(1))

CORRELATE_SESSION = CORRELATE_ROOT=$(CURDIR) \
                    CORRELATE_MODE=$(call correlate_mode,$*) \
                    CORRELATE_CORNER=$(call correlate_corner,$*) \
                    CORRELATE_SDC="$(CORRELATE_SDC_$(call correlate_mode,$*))" \
                    CORRELATE_LIBS_slow_1p08V_125C="$(call correlate_libs,slow_1p08V_125C)" \
                    CORRELATE_LIBS_fast_1p32V_m40C="$(call correlate_libs,fast_1p32V_m40C)" \
                    CORRELATE_OUT=$(abspath $@)

.PHONY: correlate correlate-case correlate-inputs

# The layout and sign-off's files have rules of their own in the flow, so
# they are checked here rather than named as prerequisites, and every list
# is timed again on each call.
correlate-inputs:
	@for file in $(CORRELATE_LAYOUT).def $(CORRELATE_LAYOUT).odb $(CORRELATE_SIGNOFF)/report.json \
	        $(foreach corner,$(CORRELATE_CORNERS),$(CORRELATE_SIGNOFF)/parasitics/$(corner).spef); do \
	    test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	@test $(CORRELATE_SIGNOFF)/parasitics/slow_1p08V_125C.spef -nt $(CORRELATE_LAYOUT).def \
	    || { echo "$(CORRELATE_SIGNOFF) is older than $(CORRELATE_LAYOUT).def: run the sign-off again"; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off's endpoints
# ----------------------------------------------------------------------------

# Timed in openroad on the DEF that sign-off reads, with sign-off's SPEF of
# the corner. The router's timer reads these files up to 15 ps off
# sign-off's figures, and only openroad matches them to the picosecond.
$(CORRELATE_DIR)/signoff/%.tsv: correlate-inputs flow/correlate.tcl
	mkdir -p $(@D)
	rm -f $@
	$(CORRELATE_SESSION) CORRELATE_LAYOUT=$(abspath $(CORRELATE_LAYOUT).def) CORRELATE_LEFS="$(LAYOUT_LEFS)" \
	CORRELATE_PARASITICS="spef $(abspath $(CORRELATE_SIGNOFF)/parasitics/$(call correlate_corner,$*).spef)" \
	    timeout 1800 openroad -no_init -exit -threads $(CORRELATE_THREADS) flow/correlate.tcl > $(@:.tsv=.log) 2>&1 \
	    || { tail -5 $(@:.tsv=.log); exit 1; }

# ----------------------------------------------------------------------------
# The flow's endpoints
# ----------------------------------------------------------------------------

# The router reads its own database, with both corners loaded as in the
# flow, and writes the slack of each of sign-off's worst endpoints too.
CORRELATE_SOURCE_extract      = extract
CORRELATE_SOURCE_final_report = flow_extraction
CORRELATE_SOURCE_global_route = global_route

$(CORRELATE_DIR)/$(CORRELATE_FLOW)/%.tsv: $(CORRELATE_DIR)/signoff/%.tsv flow/correlate.tcl flow/extract.tcl
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set: include tools/tools.mk"; exit 1; }
	@test -n "$(CORRELATE_SOURCE_$(CORRELATE_FLOW))" || { echo "unknown CORRELATE_FLOW $(CORRELATE_FLOW)"; exit 1; }
	mkdir -p $(@D)
	rm -f $@
	$(CORRELATE_SESSION) CORRELATE_LAYOUT=$(abspath $(CORRELATE_LAYOUT).odb) \
	CORRELATE_OTHER_CORNER=$(filter-out $(call correlate_corner,$*),$(CORRELATE_CORNERS)) \
	CORRELATE_PARASITICS=$(CORRELATE_SOURCE_$(CORRELATE_FLOW)) CORRELATE_REFERENCE=$(abspath $(CORRELATE_DIR)/signoff/$*.tsv) \
	CORRELATE_SPEF=$(abspath $(@:.tsv=.spef)) \
	PLATFORM_DIR=$(CORRELATE_PLATFORM) RCX_RULES=$(CORRELATE_PLATFORM)/rcx_patterns.rules \
	    timeout 1800 $(PNR_EXE) -no_init -exit -threads $(CORRELATE_THREADS) flow/correlate.tcl > $(@:.tsv=.log) 2>&1 \
	    || { tail -5 $(@:.tsv=.log); exit 1; }

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

correlate_pairs = $(foreach mode,$(CORRELATE_MODES),$(foreach corner,$(CORRELATE_CORNERS), \
                      --pair $(mode) $(corner) $(CORRELATE_CHECK_$(corner)) \
                      $(1)/$(mode)_$(corner).tsv $(2)/$(mode)_$(corner).tsv))

# The sign-off session must give sign-off's own worst slacks to the
# picosecond, and every one of its worst 200 endpoints must read within 2%
# of 7.692 ns in the flow.
correlate: $(addprefix $(CORRELATE_DIR)/signoff/,$(CORRELATE_LISTS)) \
           $(addprefix $(CORRELATE_DIR)/$(CORRELATE_FLOW)/,$(CORRELATE_LISTS))
	python3 flow/correlate.py --period $(CORRELATE_PERIOD) --percent $(CORRELATE_PERCENT) \
	    --report $(CORRELATE_SIGNOFF)/report.json \
	    $(call correlate_pairs,$(CORRELATE_DIR)/signoff,$(CORRELATE_DIR)/$(CORRELATE_FLOW)) \
	    > $(CORRELATE_DIR)/$(CORRELATE_FLOW).txt || { cat $(CORRELATE_DIR)/$(CORRELATE_FLOW).txt; exit 1; }
	cat $(CORRELATE_DIR)/$(CORRELATE_FLOW).txt

# The case holds R5's lists before and after the fix. The check must fail
# the uncorrected flow with the findings listed beside it, and pass the
# corrected one.
correlate-case:
	@mkdir -p $(CORRELATE_DIR)
	@if python3 flow/correlate.py --period $(CORRELATE_PERIOD) --percent $(CORRELATE_PERCENT) \
	        $(call correlate_pairs,$(CORRELATE_CASE)/signoff,$(CORRELATE_CASE)/before) \
	        > $(CORRELATE_DIR)/case_before.txt 2>&1; then \
	    echo "correlation check passed the uncorrected flow"; exit 1; fi
	@while read -r finding; do \
	    grep -qF -- "$$finding" $(CORRELATE_DIR)/case_before.txt \
	        || { echo "missing finding: $$finding"; exit 1; }; \
	done < $(CORRELATE_CASE)/expected.txt
	@python3 flow/correlate.py --period $(CORRELATE_PERIOD) --percent $(CORRELATE_PERCENT) \
	    $(call correlate_pairs,$(CORRELATE_CASE)/signoff,$(CORRELATE_CASE)/after) \
	    > $(CORRELATE_DIR)/case_after.txt 2>&1 \
	    || { cat $(CORRELATE_DIR)/case_after.txt; echo "correlation check failed the corrected flow"; exit 1; }
	@echo "correlation check fails the uncorrected flow and passes the corrected one, as expected"
