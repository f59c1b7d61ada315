# ============================================================================
# tools.mk    Synthesis and equivalence rules for gatesyn and eqcheck
# ============================================================================

# The Makefile sets DESIGN, BUILD, RTL, FLOW_SDC, SYNTH_DIR, SYNTH_NETLIST
# and EQUIV_NETLIST before including this file.

SYNTH_INPUTS := $(RTL) $(FLOW_SDC) tools/synth.tcl $(DESIGN_JSON) $(GRADE_SETTINGS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))

$(SYNTH_NETLIST): $(call stamp,synth)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) constraints/$(DESIGN).sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "^(Warning|Note: \[FLOW-04[0-6]\])" $(SYNTH_DIR)/synth.log || true
	python3 tools/cell_counts.py $(SYNTH_DIR)/synth.log

# The patched RTL of the release 1.1 ECO, with the same script
.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)

$(eval $(call content_stamp,eco1_synth,$(ECO1_RTL) $(FLOW_SDC) tools/synth.tcl))

$(ECO1_SYNTH): $(call stamp,eco1_synth)
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $(@D) constraints/$(DESIGN).sdc $(ECO1_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	python3 tools/cell_counts.py $(@D)/synth.log

# Cell counts by unit, from a second run that keeps the units apart
$(SYNTH_DIR)/units/synth.log: $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR)/units
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_KEEP_UNITS=1 gatesyn tools/synth.tcl $(SYNTH_DIR)/units constraints/$(DESIGN).sdc $(RTL) > $@.part 2>&1 \
	    || { tail -20 $@.part; exit 1; }
	mv $@.part $@

.PHONY: synth-units
synth-units: $(SYNTH_DIR)/units/synth.log
	python3 tools/cell_counts.py $<

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Proves the last netlist of the flow against the RTL, guided by the stages
# of the synthesis run.
.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	tools/equiv.sh $(EQUIV_NETLIST) $(BUILD)/equiv $(SYNTH_DIR)/stages

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# flow/flow.mk runs the layout flow on this executable.
PNR_EXE ?= $(shell command -v laypnr)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

.PHONY: four-state four-state-netlist
four-state:
	tools/four_state.py
four-state-netlist: $(EQUIV_NETLIST)
	tools/four_state.py --netlist $(EQUIV_NETLIST)

# The router's tree builder spends clock skew on data paths without limit
# unless -max_skew bounds it. A bound of 0.25 ns gave 0.47 to 0.66 ns at
# sign-off from one layout to the next, and 0.2 ns gives 0.44 ns.
# CTS_LEAF_SLEW, a layout's setting in ns, sets the slew that the tree's
# leaves aim at in place of the one that the tree builder takes from the
# libraries (83.6 ps on IHP's cells), by -max_slew.
PNR_CTS_ARGS ?= $(strip -max_skew 0.2 $(if $(CTS_LEAF_SLEW),-max_slew $(CTS_LEAF_SLEW)))
