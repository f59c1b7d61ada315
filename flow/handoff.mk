# ============================================================================
# handoff.mk    Views of the final layout for chip integration
# ============================================================================

# The Makefile includes this after flow/flow.mk, so LAYOUT_BUILD and
# LAYOUT_LEFS are set. PNR_EXE comes from tools/tools.mk.

HANDOFF_DIR     := $(LAYOUT_BUILD)/handoff
HANDOFF_FINAL   := $(LAYOUT_BUILD)/final/stack_test
# Name of the views, the LEF macro and the Liberty cell: the top module of
# the layout, whose files keep the flow's names
HANDOFF_NAME    ?= $(TOP)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_THREADS ?= 4
HANDOFF_TECH    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Signal ports of the interface specification, scan ports included
HANDOFF_PINS    ?= 285

# The views are timed on the sign-off's extraction of each corner, because
# the flow's one nominal extraction reads the slow clock-to-output 0.4 ns
# short. The files must be newer than the final layout.
HANDOFF_PARASITICS ?= build/signoff/stack_test/parasitics

HANDOFF_BASE    = $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_VIEWS   = $(addprefix $(HANDOFF_BASE), .gds .v .lef .pins _func.sdc _shift.sdc) \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib $(HANDOFF_BASE)_$(corner).spef)

# ----------------------------------------------------------------------------
# Libraries of a corner
# ----------------------------------------------------------------------------

# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
HANDOFF_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
               $(HANDOFF_SRAM_LIB)/$(SRAM_BANK)_$(subst _m40C,_m55C,$(1)).lib \
               $(HANDOFF_SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_$(subst _m40C,_m55C,$(1)).lib

HANDOFF_SESSION = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_DEF=$(HANDOFF_FINAL).def \
                  HANDOFF_LEFS="$(LAYOUT_LEFS)" \
                  $(PNR_EXE) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl

.PHONY: handoff handoff-views handoff-check handoff-check-case

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Views of release 1.7's three blocks, stack_test (layout R10, in R5's
# footprint), stack_test_e4 (R11) and stack_test_1k (R12), each from its own
# sign-off's extraction
handoff:
	$(MAKE) --no-print-directory r10-handoff
	$(MAKE) --no-print-directory e4-handoff
	$(MAKE) --no-print-directory 1k-handoff

# A layout that must drop into another's slot names that layout's views in
# HANDOFF_FOOTPRINT, and its outline, pins and supply taps are compared.
# Every layout's views are also checked against its own DEF.
HANDOFF_FOOTPRINT ?=
HANDOFF_CHECK = checks/handoff_check.py --dir $(HANDOFF_DIR) --name $(HANDOFF_NAME) \
                --tech-lef $(HANDOFF_TECH) --pins $(HANDOFF_PINS) --def $(HANDOFF_FINAL).def

handoff-views: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) $(if $(HANDOFF_FOOTPRINT),--footprint $(HANDOFF_FOOTPRINT))

$(HANDOFF_BASE).gds: $(HANDOFF_FINAL).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BASE).v: $(HANDOFF_FINAL).def
	mkdir -p $(@D)
	cp $(HANDOFF_FINAL).v $@

# Abstract and pin list
$(HANDOFF_BASE).lef $(HANDOFF_BASE).pins &: $(HANDOFF_FINAL).def flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_VIEW=layout HANDOFF_LIBS="$(call handoff_libs,slow_1p08V_125C)" \
	    $(HANDOFF_SESSION) > $(HANDOFF_DIR)/work/layout.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/work/layout.log; exit 1; }

# Constraints of each mode, as sign-off reads them
HANDOFF_SDC_func  = constraints/func.sdc constraints/stack_test.sdc
HANDOFF_SDC_shift = constraints/shift.sdc
HANDOFF_CORE_MHZ   ?= 115
HANDOFF_TITLE_func  = functional mode, core clock at $(HANDOFF_CORE_MHZ) MHz, scan_en and test_mode low
HANDOFF_TITLE_shift = scan shift mode, every clock at 25 MHz, scan_en and test_mode high

$(HANDOFF_BASE)_%.sdc: $(HANDOFF_FINAL).def flow/handoff.tcl constraints/%.sdc \
        constraints/stack_test.sdc constraints/interfaces.sdc
	mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_VIEW=constraints HANDOFF_MODE=$* HANDOFF_MODE_SDC="$(HANDOFF_SDC_$*)" \
	HANDOFF_MODE_TITLE="$(HANDOFF_TITLE_$*)" HANDOFF_LIBS="$(call handoff_libs,slow_1p08V_125C)" \
	    $(HANDOFF_SESSION) > $(HANDOFF_DIR)/work/$*_sdc.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/work/$*_sdc.log; exit 1; }

$(HANDOFF_BASE)_%.spef: $(HANDOFF_PARASITICS)/%.spef $(HANDOFF_FINAL).def
	@test $< -nt $(HANDOFF_FINAL).def \
	    || { echo "$< is older than the final layout: run the sign-off again"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

# The timing model counts a port's driving cell into every arc, and the
# flow's lines name the slow library, so the views' copy of the SDC has none.
# The flow's wider hold margins on single pins are left out too, so the
# views carry the specification's uncertainty.
$(HANDOFF_DIR)/work/views.sdc: $(HANDOFF_FINAL).def
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_clock_uncertainty .*get_pins' $(HANDOFF_FINAL).sdc > $@

# One session for each corner, with only that corner's libraries loaded
$(HANDOFF_BASE)_%.lib: $(HANDOFF_BASE)_%.spef $(HANDOFF_DIR)/work/views.sdc \
        flow/handoff.tcl
	HANDOFF_VIEW=timing HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" \
	HANDOFF_SDC=$(HANDOFF_DIR)/work/views.sdc HANDOFF_SPEF=$< \
	    $(HANDOFF_SESSION) > $(HANDOFF_DIR)/work/$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/work/$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

handoff-check:
	$(HANDOFF_CHECK)

# The first case holds views with a missing pin, a missing view, a wrong
# direction and a fast view with the slow clock-to-output. The second holds
# views of stack_test_e4 that disagree with their own DEF and with each
# other: outline, pin count and positions, the GDS cell, a Liberty cell of
# the old name and a fast view at the slow corner's conditions. The check
# must fail on each with the findings listed beside it.
handoff-check-case:
	checks/handoff_check.py --case --tech-lef $(HANDOFF_TECH)
