# ============================================================================
# eco2.mk    Release 1.4, a metal-only ECO on layout R7's spare cells
# ============================================================================

# Release 1.3's sources with one more RTL patch and one more bench patch
# (eco2/), in their own build folder. The layout change is a script on R7's
# routed database that connects spare cells and rewires existing ones:
# every cell stays where R7 placed it, and only the changed nets are routed
# again.

ECO2          := stack_test_eco2
ECO2_BUILD    := build/$(ECO2)
ECO2_SRC      := $(ECO2_BUILD)/src
ECO2_PATCHES  := $(R7_PATCHES) eco2/rtl.patch $(wildcard eco2/bench.patch)
ECO2_FILES    := $(shell python3 -c 'import json; d = json.load(open("eco2/design.json")); \
                     print(" ".join(d["files"] + d["bench"]["files"]))')
ECO2_SIGNOFF  := signoff/$(ECO2).toml
ECO2_FUNC     := signoff/$(ECO2)_func.toml

.PHONY: eco2-src eco2-function eco2-mutants

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

eco2-src: $(ECO2_SRC)/applied

$(eval $(call content_stamp,eco2_src,$(wildcard rtl/*.v tb/*.sv tb/models/*.v) $(ECO2_PATCHES)))

$(ECO2_SRC)/applied: $(call stamp,eco2_src)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch; done
	touch $@

$(ECO2_FILES): $(ECO2_SRC)/applied ;

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Release 1.4's bench on the patched RTL at the grade's period
eco2-function: eco2-src
	signoff run $(ECO2_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/$(ECO2).function

# Mutants and coverage, judged on this release's copy
eco2-mutants: eco2-src
	signoff run $(ECO2_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/$(ECO2).mutants

# ----------------------------------------------------------------------------
# Synthesis for the equivalence check
# ----------------------------------------------------------------------------

ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) DESIGN_JSON=eco2/design.json \
            GRADE_SETTINGS="flow/grade_130.mk flow/r7_130.mk" SIGNOFF=$(ECO2_SIGNOFF)

.PHONY: eco2-synth eco2 eco2-layout eco2-signoff eco2-func-signoff

eco2-synth: eco2-src
	$(ECO2_MAKE) synth

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The edits run on R7's routed database in a variant of R7's own flow, with
# R7's settings. ECO_TOP_LAYER bounds the layers of the rerouted nets.
ECO2_FINAL     := $(ECO2_BUILD)/final
ECO2_EDITS     := eco2/metal_edits.tcl
ECO2_TOP_LAYER := Metal3
ECO2_RESULTS    = $(LAYOUT_WORK)/results/ihp-sg13g2/stack_test/eco2
ECO2_LOGS       = $(LAYOUT_WORK)/logs/ihp-sg13g2/stack_test/eco2
ECO2_REPORTS    = $(LAYOUT_WORK)/reports/ihp-sg13g2/stack_test/eco2

eco2: r7-src
	$(R7_MAKE) eco2-layout

eco2-layout: $(ECO2_FINAL)/stack_test.gds

$(ECO2_FINAL)/stack_test.def: $(ECO2_FINAL)/stack_test.gds

# The layout is made in R7's context only, whose flow folder and settings
# it takes; elsewhere the rule hands over to that context.
ifeq ($(LAYOUT_BUILD),$(R7_BUILD))
$(eval $(call content_stamp,eco2_layout,$(R7_BUILD)/final/stack_test.def $(ECO2_EDITS) flow/eco_metal.tcl \
        flow/eco_common.tcl flow/config.mk flow/fastroute.tcl flow/grade_130.mk flow/r7_130.mk flow/eco2.mk))

$(ECO2_FINAL)/stack_test.gds: $(call stamp,eco2_layout)
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) $(ECO2_FINAL)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) $(ECO2_FINAL)
	ECO_DB=$(abspath $(R7_BUILD)/final/stack_test.odb) \
	ECO_SDC=$(abspath $(R7_BUILD)/final/stack_test.sdc) \
	ECO_EDITS=$(abspath $(ECO2_EDITS)) \
	ECO_TOP_LAYER=$(ECO2_TOP_LAYER) \
	    $(LAYOUT_FLOW) FLOW_VARIANT=eco2 RUN_SCRIPT=$(abspath flow/eco_metal.tcl) RUN_LOG_NAME_STEM=5_eco2 run
	$(LAYOUT_FLOW) FLOW_VARIANT=eco2 do-finish do-gds
	for kind in $(FINAL_FILES); do \
	    cp $(ECO2_RESULTS)/6_final.$$kind $(ECO2_FINAL)/stack_test.$$kind; \
	done
else
$(ECO2_FINAL)/stack_test.gds: FORCE
	$(R7_MAKE) eco2-layout
endif

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The full sign-off of the ECO layout, then the project's own measurements.
# The clock tree, the scan chains and the trunk are R7's.
eco2-signoff: eco2 eco2-synth
	status=0; \
	signoff run $(ECO2_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	CLOCK_TREE_DEF=$(ECO2_FINAL)/stack_test.def CLOCK_TREE_TRUNK=$(R7_BUILD)/cts/trunk_nets.txt \
	CLOCK_TREE_SPEF=build/signoff/$(ECO2)/parasitics/slow_1p08V_125C.spef \
	    timeout 1800 openroad -no_init -exit -threads 4 checks/clock_tree.tcl | grep '^clock_tree' || status=1; \
	checks/current_density.py --def $(ECO2_FINAL)/stack_test.def --ir build/signoff/$(ECO2)/ir || status=1; \
	tools/four_state.py --netlist $(ECO2_FINAL)/stack_test.v || status=1; \
	checks/scan_shift.py --netlist $(ECO2_FINAL)/stack_test.v --chains $(R7_BUILD)/scan/stack_test.chains || status=1; \
	CHECK_DEF=$(ECO2_FINAL)/stack_test.def CHECK_CHAINS=$(R7_BUILD)/scan/stack_test.chains $(FLOORPLAN_CHECK) || status=1; \
	python3 flow/gds_layers.py --before $(R7_BUILD)/final/stack_test.gds --after $(ECO2_FINAL)/stack_test.gds \
	    --allowed $(ECO2_LAYERS) --shrink-only $(ECO2_UPPER) --output $(ECO2_BUILD)/layers.txt \
	    | grep '^gds_layers' || status=1; \
	exit $$status

# Full sign-off on the streaming workload at typical, with release 1.3's
# goal on functional-mode power
eco2-func-signoff: eco2 eco2-synth
	signoff run $(ECO2_FUNC) -j $(THREADS)

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

.PHONY: eco2-layers eco2-picture

# Mask layers that the ECO changed against R7, from the two GDS files. New
# wire lies on Metal1 to Metal3; Metal4 and Metal5 and their vias may only
# lose the pieces of the rerouted nets, which the record shows.
ECO2_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
ECO2_UPPER  := Via3,Metal4,Via4,Metal5

eco2-layers: eco2
	mkdir -p runs/eco2
	python3 flow/gds_layers.py --before $(R7_BUILD)/final/stack_test.gds --after $(ECO2_FINAL)/stack_test.gds \
	    --allowed $(ECO2_LAYERS) --shrink-only $(ECO2_UPPER) --output runs/eco2/layers.txt
	sed -i '1i # Written by make eco2-layers (flow/gds_layers.py) from R7'"'"'s and the ECO'"'"'s GDS.' runs/eco2/layers.txt

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The ECO layout's views, from its own sign-off's extraction, with the
# grade's constraints, in R5's footprint
.PHONY: eco2-handoff
eco2-handoff: eco2
	$(R7_MAKE) handoff-views HANDOFF_DIR=$(ECO2_BUILD)/handoff HANDOFF_FINAL=$(ECO2_FINAL)/stack_test \
	    HANDOFF_PARASITICS=build/signoff/$(ECO2)/parasitics HANDOFF_FOOTPRINT=build/stack_test/handoff

# Picture of the ECO's region: spare cells used and changed wires over R7
eco2-picture: doc/figures/eco2_region.png

doc/figures/eco2_region.png: $(ECO2_FINAL)/stack_test.def flow/eco2_picture.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/eco2_picture.py --before $(R7_BUILD)/final/stack_test.def --after $< \
	    --lef $(filter-out %_tech.lef,$(LAYOUT_LEFS)) --output $@

# Worst setup and hold paths through the changed logic, each mode and
# corner, on the sign-off run's extraction
ECO2_PATHS_RUN ?= build/signoff/$(ECO2)

.PHONY: eco2-paths
eco2-paths:
	mkdir -p runs/eco2
	echo "# Written by make eco2-paths (flow/eco2_paths.tcl) from $(ECO2_PATHS_RUN): mode corner change check slack path" \
	    > runs/eco2/paths.txt
	for mode in func shift; do \
	    for corner in $(MEASURE_CORNERS); do \
	        sram=$${corner/_m40C/_m55C}; \
	        sdc="$(MEASURE_SDC_func)"; [ $$mode = shift ] && sdc=constraints/shift.sdc; \
	        STACK_TEST_CORE_PERIOD=7.692 PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SDC="$$sdc" \
	        PATHS_LIBS="$(MEASURE_CELLS)/sg13g2_stdcell_$$corner.lib $(MEASURE_SRAMS)/$(SRAM_BANK)_$$sram.lib $(MEASURE_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist_$$sram.lib" \
	        PATHS_ODB=$(ECO2_PATHS_RUN)/layout/final.odb PATHS_SPEF=$(ECO2_PATHS_RUN)/parasitics/$$corner.spef \
	            openroad -no_init -exit -threads 1 flow/eco2_paths.tcl | grep '^eco2_paths' || exit 1; \
	    done; \
	done | tee -a runs/eco2/paths.txt
