# ============================================================================
# r10.mk    Release 1.7 of stack_test, laid out anew (layout R10)
# ============================================================================

# Release 1.4's function with the repairs of repair/, at the 130 MHz grade,
# laid out anew by the same flow and R7's settings in R5's footprint, and
# closed by a timing ECO on the routed layout. Its sources are release
# 1.4's patched sources with the repair patches after them. The derivatives
# take the same patches after their own (flow/e4.mk, flow/1k.mk).

R10          := stack_test_r10
R10_BUILD    := build/$(R10)
R10_SRC      := $(R10_BUILD)/src
REPAIR_RTL   := repair/rtl.patch
REPAIR_BENCH := $(wildcard repair/bench.patch)
R10_PATCHES  := $(ECO2_PATCHES) $(REPAIR_RTL) $(REPAIR_BENCH)
R10_FILES    := $(shell python3 -c 'import json; d = json.load(open("repair/design.json")); \
                    print(" ".join(d["files"] + d["bench"]["files"]))')
R10_SIGNOFF  := signoff/$(R10).toml
R10_FUNC     := signoff/$(R10)_func.toml

R10_FINAL    := $(R10_BUILD)/eco

R10_MAKE = $(MAKE) --no-print-directory BUILD=$(R10_BUILD) LAYOUT_BUILD=$(R10_BUILD) \
           DESIGN_JSON=repair/design.json GRADE_SETTINGS="flow/grade_130.mk flow/r7_130.mk flow/r10_130.mk" SIGNOFF=$(R10_SIGNOFF) \
           FINAL_DIR=$(R10_FINAL) HANDOFF_FINAL=$(R10_FINAL)/stack_test

.PHONY: r10-src r10-synth r10-floorplan r10-place r10-cts r10-grt r10-route r10-final r10-function r10-mutants \
        r10-signoff r10-func-signoff r10-handoff r10-picture r10-hold-cells r10-power-table r10-read-path \
        r10-clock-phase

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

r10-src: $(R10_SRC)/applied

$(eval $(call content_stamp,r10_src,$(wildcard rtl/*.v tb/*.sv tb/models/*.v) $(R10_PATCHES)))

$(R10_SRC)/applied: $(call stamp,r10_src)
	rm -rf $(R10_SRC)
	mkdir -p $(R10_SRC)
	cp -r rtl tb $(R10_SRC)/
	for patch in $(R10_PATCHES); do patch -s -p1 -d $(R10_SRC) < $$patch; done
	touch $@

$(R10_FILES): $(R10_SRC)/applied ;

# ----------------------------------------------------------------------------
# Layout R10
# ----------------------------------------------------------------------------

r10-synth r10-floorplan r10-place r10-cts r10-grt r10-route: r10-src
	$(R10_MAKE) $(subst r10-,,$@)

# The flow's final layout, then the timing ECO on it (flow/eco.tcl), timed on
# the flow's extraction as sign-off scales it. R10's routed layout misses
# setup at slow by 0.101 ns on that extraction, at the enable of the AXI
# slave's address clock gate, and the ECO resizes 4 cells.
r10-final: r10-src
	$(R10_MAKE) final
	$(R10_MAKE) eco

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The locked benches of releases 1.1 and 1.4 and the repair's tests on the
# patched RTL at the grade's period
r10-function: r10-src
	signoff run $(R10_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/$(R10).function

r10-mutants: r10-src
	signoff run $(R10_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/$(R10).mutants

# Full sign-off of R10 and the own checks on it. Its footprint is judged
# against R5's final layout.
r10-signoff: r10-src final
	$(R10_MAKE) final
	$(R10_MAKE) THREADS=$(THREADS) signoff-layout

# Full sign-off on the streaming workload at typical, with release 1.3's
# goal on functional-mode power
r10-func-signoff: r10-src final
	$(R10_MAKE) final
	$(R10_MAKE) eco
	signoff run $(R10_FUNC) -j $(THREADS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# R10's views from its own sign-off's extraction, with the constraints at
# the grade's clocks, compared with R5's abstract and pin list
r10-handoff: r10-src
	$(MAKE) --no-print-directory build/stack_test/handoff/stack_test.lef
	$(R10_MAKE) handoff-views HANDOFF_PARASITICS=build/signoff/$(R10)/parasitics \
	    HANDOFF_FOOTPRINT=build/stack_test/handoff

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

r10-hold-cells:
	$(MAKE) --no-print-directory hold-cells MEASURE_RUN=build/signoff/$(R10)

r10-power-table:
	$(MAKE) --no-print-directory power-table POWER_NAME=r10_march POWER_CONFIG=$(R10_SIGNOFF) \
	    POWER_NETLIST=$(R10_FINAL)/stack_test.v \
	    POWER_TITLE="Layout R10 (release 1.7), March window of the workload run"

# Lead and lag of s_axi_aclk at the pins that R10's crossing registers allow
r10-clock-phase:
	mkdir -p runs/r10
	$(MAKE) --no-print-directory clock-phase MEASURE_RUN=build/signoff/$(R10) MEASURE_PERIOD=7.692 \
	    MEASURE_OUT=build/measure/$(R10)
	cp build/measure/$(R10)/clock_phase.txt runs/r10/clock_phase.txt

r10-read-path:
	mkdir -p runs/r10
	STACK_TEST_CORE_PERIOD=7.692 READ_PATH_DEF=build/signoff/$(R10)/layout/final.def \
	READ_PATH_SPEF=build/signoff/$(R10)/parasitics/slow_1p08V_125C.spef \
	    openroad -no_init -exit flow/read_path.tcl | grep '^read_path' | tee runs/r10/read_path.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

r10-picture: doc/figures/r10_routed.png

doc/figures/r10_routed.png: $(R10_FINAL)/stack_test.def flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(VIEWER_EXE) -no_init -exit flow/picture.tcl
