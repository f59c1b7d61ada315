# ============================================================================
# eco1.mk    Release 1.1 abort as a functional ECO on layout R5
# ============================================================================

# The RTL and bench of release 1.0 stay as they are. Their change is a patch
# in eco/, applied to a copy under build/, and the layout change is a script
# on R5's routed database.

ECO1          := stack_test_eco1
ECO1_BUILD    := build/$(ECO1)
ECO1_SRC      := $(ECO1_BUILD)/src
ECO1_PATCHES  := $(wildcard eco/rtl.patch eco/bench.patch)
ECO1_RTL      := $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_SYNTH    := $(ECO1_BUILD)/synth/stack_test.v
ECO1_EDITS    := $(ECO1_BUILD)/edits/edits.tcl
ECO1_FINAL    := $(ECO1_BUILD)/final
ECO1_CHAINS   := $(ECO1_BUILD)/scan/stack_test.chains
ECO1_SIGNOFF  := signoff/$(ECO1).toml
ECO1_RESULTS   = $(LAYOUT_WORK)/results/ihp-sg13g2/stack_test/eco1
ECO1_LOGS      = $(LAYOUT_WORK)/logs/ihp-sg13g2/stack_test/eco1
ECO1_REPORTS   = $(LAYOUT_WORK)/reports/ihp-sg13g2/stack_test/eco1
ECO1_LIBERTY  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco1-src eco1-synth eco1-edits eco1 eco1-function eco1-signoff

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

eco1-src: $(ECO1_SRC)/applied

$(eval $(call content_stamp,eco1_src,$(RTL) $(wildcard tb/*.sv tb/models/*.v) $(ECO1_PATCHES)))

$(ECO1_SRC)/applied: $(call stamp,eco1_src)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch; done
	touch $@

$(ECO1_RTL): $(ECO1_SRC)/applied ;

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Registers whose logic differs between the layout's netlist and the patched
# RTL's, with the gates in front of them
eco1-edits: $(ECO1_EDITS)

$(eval $(call content_stamp,eco1_edits,$(LAYOUT_BUILD)/final/stack_test.v $(ECO1_SYNTH) flow/eco_cones.py))

$(ECO1_EDITS): $(call stamp,eco1_edits)
	mkdir -p $(@D)
	python3 flow/eco_cones.py --old $(LAYOUT_BUILD)/final/stack_test.v --new $(ECO1_SYNTH) --inserted 'scan_out*' \
	    --lef $(filter-out %_tech.lef,$(LAYOUT_LEFS)) --liberty $(ECO1_LIBERTY) \
	    --edits $@.part --report $(@D)/endpoints.txt
	mv $@.part $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The first round carries the change into R5 and routes it. The second
# repairs the new logic on the sign-off's extraction of the first round's
# layout, since the flow's own reads some paths up to 0.5 ns fast.
ECO1_FUNCTIONAL := $(ECO1_BUILD)/functional
ECO1_PARASITICS := build/signoff/$(ECO1).functional/parasitics
ECO1_CLOSING_SETUP_MARGIN := 0.05
ECO1_CLOSING_HOLD_MARGIN  := 0.01

eco1: $(ECO1_FINAL)/stack_test.gds

$(ECO1_FINAL)/stack_test.def: $(ECO1_FINAL)/stack_test.gds
$(ECO1_CHAINS): $(ECO1_FUNCTIONAL)/stack_test.def
$(ECO1_FUNCTIONAL)/stack_test.odb: $(ECO1_FUNCTIONAL)/stack_test.def

$(eval $(call content_stamp,eco1_functional,$(LAYOUT_BUILD)/final/stack_test.def $(ECO1_EDITS) \
        $(LAYOUT_BUILD)/scan/stack_test.chains flow/config.mk flow/fastroute.tcl flow/eco_functional.tcl \
        flow/eco_common.tcl flow/trunk_reroute.tcl))

$(ECO1_FUNCTIONAL)/stack_test.def: $(call stamp,eco1_functional)
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS) $(ECO1_FUNCTIONAL) $(ECO1_FINAL)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS) $(ECO1_FUNCTIONAL)
	ECO_DB=$(abspath $(LAYOUT_BUILD)/final/stack_test.odb) \
	ECO_SDC=$(abspath $(LAYOUT_BUILD)/final/stack_test.sdc) \
	ECO_EDITS=$(abspath $(ECO1_EDITS)) \
	ECO_CHAINS_IN=$(abspath $(LAYOUT_BUILD)/scan/stack_test.chains) \
	ECO_CHAINS_OUT=$(abspath $(ECO1_CHAINS)) \
	ECO_REMOVED=$(abspath $(ECO1_BUILD)/edits/removed.txt) \
	ECO_KEPT=$(abspath $(ECO1_FUNCTIONAL)/kept.txt) \
	ECO_TRUNK_TCL=$(abspath flow/trunk_reroute.tcl) \
	    $(LAYOUT_FLOW) FLOW_VARIANT=eco1 RUN_SCRIPT=$(abspath flow/eco_functional.tcl) RUN_LOG_NAME_STEM=5_eco1 run
	cp $(ECO1_RESULTS)/5_route.odb $(ECO1_FUNCTIONAL)/stack_test.odb
	cp $(ECO1_RESULTS)/5_route.sdc $(ECO1_FUNCTIONAL)/stack_test.sdc
	$(call export_layout,$(ECO1_FUNCTIONAL))

# Sign-off's extraction of the first round, every corner
$(ECO1_PARASITICS)/slow_1p08V_125C.spef: $(ECO1_FUNCTIONAL)/stack_test.def
	signoff run $(ECO1_SIGNOFF) -j $(THREADS) -D layout=functional --only parasitics \
	    --out build/signoff/$(ECO1).functional

$(eval $(call content_stamp,eco1_closing,$(ECO1_FUNCTIONAL)/stack_test.def $(ECO1_PARASITICS)/slow_1p08V_125C.spef \
        flow/eco_closure.tcl flow/eco_common.tcl flow/eco1.mk))

$(ECO1_FINAL)/stack_test.gds: $(call stamp,eco1_closing)
	rm -rf $(ECO1_FINAL)
	mkdir -p $(ECO1_FINAL)
	ECO_DB=$(abspath $(ECO1_FUNCTIONAL)/stack_test.odb) \
	ECO_SDC=$(abspath $(ECO1_FUNCTIONAL)/stack_test.sdc) \
	ECO_KEPT=$(abspath $(ECO1_FUNCTIONAL)/kept.txt) \
	ECO_SPEF="slow $(abspath $(ECO1_PARASITICS)/slow_1p08V_125C.spef) fast $(abspath $(ECO1_PARASITICS)/fast_1p32V_m40C.spef)" \
	ECO_CLOSING_SETUP_MARGIN=$(ECO1_CLOSING_SETUP_MARGIN) \
	ECO_CLOSING_HOLD_MARGIN=$(ECO1_CLOSING_HOLD_MARGIN) \
	    $(LAYOUT_FLOW) FLOW_VARIANT=eco1 RUN_SCRIPT=$(abspath flow/eco_closure.tcl) RUN_LOG_NAME_STEM=5_eco1_closing run
	$(LAYOUT_FLOW) FLOW_VARIANT=eco1 do-finish do-gds
	for kind in $(FINAL_FILES); do \
	    cp $(ECO1_RESULTS)/6_final.$$kind $(ECO1_FINAL)/stack_test.$$kind; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Function checks of the patched RTL and bench
eco1-function: eco1-src
	signoff run $(ECO1_SIGNOFF) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/$(ECO1).function

# The full sign-off of the ECO layout, then the project's own measurements
eco1-signoff: $(ECO1_FINAL)/stack_test.gds $(ECO1_SYNTH) $(BUILD)/cts/trunk_nets.txt
	status=0; \
	signoff run $(ECO1_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	CLOCK_TREE_DEF=$(ECO1_FINAL)/stack_test.def CLOCK_TREE_TRUNK=$(BUILD)/cts/trunk_nets.txt \
	CLOCK_TREE_SPEF=build/signoff/$(ECO1)/parasitics/slow_1p08V_125C.spef \
	    timeout 1800 openroad -no_init -exit -threads 4 checks/clock_tree.tcl | grep '^clock_tree' || status=1; \
	checks/current_density.py --def $(ECO1_FINAL)/stack_test.def --ir build/signoff/$(ECO1)/ir || status=1; \
	tools/four_state.py --netlist $(ECO1_FINAL)/stack_test.v || status=1; \
	checks/scan_shift.py --netlist $(ECO1_FINAL)/stack_test.v --chains $(ECO1_CHAINS) || status=1; \
	CHECK_DEF=$(ECO1_FINAL)/stack_test.def CHECK_CHAINS=$(ECO1_CHAINS) $(FLOORPLAN_CHECK) || status=1; \
	exit $$status

# The ECO configuration's exceptions to the frozen layout, renewed from the
# ECO's lists after a change of the patch or the script
.PHONY: eco1-frozen
eco1-frozen: $(ECO1_FINAL)/stack_test.gds
	python3 flow/eco_frozen.py --endpoints $(ECO1_BUILD)/edits/endpoints.txt \
	    --removed $(ECO1_BUILD)/edits/removed.txt --output signoff/$(ECO1).frozen.toml

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

.PHONY: eco1-changes eco1-picture

# Cells, nets and layers that the ECO changed against R5
eco1-changes: $(ECO1_FINAL)/stack_test.def
	python3 flow/eco_changes.py --before $(LAYOUT_BUILD)/final/stack_test.def --after $<

eco1-picture: doc/figures/eco1_cells.png

doc/figures/eco1_cells.png: $(ECO1_FINAL)/stack_test.def flow/eco_picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco_picture.py --before $(LAYOUT_BUILD)/final/stack_test.def --after $< \
	    --lef $(filter-out %_tech.lef,$(LAYOUT_LEFS)) --output $@
