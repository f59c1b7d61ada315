# ============================================================================
# e4.mk    The four-engine derivative stack_test_e4 (layout R11)
# ============================================================================

# Release 1.4's function with four engines, under its own name, laid out in
# its own outline at the specification's 115 MHz by the same flow in its own
# build folder. Its sources are release 1.4's patched sources with the
# derivative's patches (e4/) and the repair patches of release 1.7
# (repair/) after them; its layout settings are flow/e4_115.mk, read after
# flow/config.mk. Release 1.5's layout R8 came from the same settings on the
# sources without the repair. Release 1.7's is R11.

E4          := stack_test_e4
E4_BUILD    := build/$(E4)
E4_SRC      := $(E4_BUILD)/src
E4_PATCHES  := $(ECO2_PATCHES) e4/derivative.patch $(sort $(wildcard e4/rtl_*.patch)) \
               $(wildcard e4/bench.patch) $(REPAIR_RTL) $(REPAIR_BENCH)
E4_FILES    := $(shell python3 -c 'import json; d = json.load(open("e4/design.json")); \
                   print(" ".join(d["files"] + d["bench"]["files"]))')
E4_SIGNOFF  := signoff/$(E4).toml
E4_FUNC     := signoff/$(E4)_func.toml

E4_MAKE = $(MAKE) --no-print-directory TOP=$(E4) BUILD=$(E4_BUILD) LAYOUT_BUILD=$(E4_BUILD) \
          DESIGN_JSON=e4/design.json GRADE_SETTINGS="flow/e4_115.mk" SIGNOFF=$(E4_SIGNOFF)

.PHONY: e4-src e4-synth e4-floorplan e4-place e4-cts e4-grt e4-route e4-final e4-function e4-mutants

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

e4-src: $(E4_SRC)/applied

$(eval $(call content_stamp,e4_src,$(wildcard rtl/*.v tb/*.sv tb/models/*.v) $(E4_PATCHES)))

$(E4_SRC)/applied: $(call stamp,e4_src)
	rm -rf $(E4_SRC)
	mkdir -p $(E4_SRC)
	cp -r rtl tb $(E4_SRC)/
	for patch in $(E4_PATCHES); do patch -s -p1 -d $(E4_SRC) < $$patch; done
	touch $@

$(E4_FILES): $(E4_SRC)/applied ;

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

e4-synth: e4-src
	$(E4_MAKE) synth

# ----------------------------------------------------------------------------
# Layout R11
# ----------------------------------------------------------------------------

e4-floorplan e4-place e4-cts e4-grt e4-route e4-final: e4-src
	$(E4_MAKE) $(subst e4-,,$@)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The derivative's bench on its patched RTL at 115 MHz
e4-function: e4-src
	signoff run $(E4_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/$(E4).function

# Mutants and coverage, judged on the derivative's sources
e4-mutants: e4-src
	signoff run $(E4_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/$(E4).mutants

# Full sign-off of R11 and the own checks on it
.PHONY: e4-signoff e4-func-signoff e4-handoff e4-picture e4-floorplan-check e4-hold-cells e4-power-table
e4-signoff: e4-src
	$(E4_MAKE) THREADS=$(THREADS) signoff-layout

# Full sign-off of R11 on the streaming workload at typical, with the goal on
# functional-mode power and a record of its own.
e4-func-signoff: e4-src
	$(E4_MAKE) final
	signoff run $(E4_FUNC) -j $(THREADS) $(SIGNOFF_FLAGS)

e4-floorplan-check: e4-src
	$(E4_MAKE) floorplan-check

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# R11's views under the derivative's name, from its own sign-off's
# extraction, in its own outline
e4-handoff: e4-src
	$(E4_MAKE) handoff-views HANDOFF_NAME=$(E4) HANDOFF_PARASITICS=build/signoff/$(E4)/parasitics

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

# Hold cells of the signed-off layout, by the pins they delay
e4-hold-cells:
	$(MAKE) --no-print-directory hold-cells MEASURE_RUN=build/signoff/$(E4)

# Lead and lag of s_axi_aclk at the pins that the crossing registers allow
.PHONY: e4-clock-phase
e4-clock-phase:
	mkdir -p runs/r11
	$(MAKE) --no-print-directory clock-phase MEASURE_RUN=build/signoff/$(E4) MEASURE_PERIOD=8.695 \
	    MEASURE_OUT=build/measure/$(E4)
	cp build/measure/$(E4)/clock_phase.txt runs/r11/clock_phase.txt

# Power of the March window at the three corners, by unit
e4-power-table:
	$(MAKE) --no-print-directory power-table POWER_NAME=r11_march POWER_CONFIG=$(E4_SIGNOFF) \
	    POWER_NETLIST=$(E4_BUILD)/final/stack_test.v \
	    POWER_TITLE="Layout R11 (release 1.7), March window of the workload run"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

e4-picture: doc/figures/r11_routed.png

doc/figures/r11_routed.png: $(E4_BUILD)/final/stack_test.def flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(VIEWER_EXE) -no_init -exit flow/picture.tcl

# Nets with upright routes through the hub slot, the column gap and the east
# corridor, against their tracks (x ranges from R8's floorplan log, which
# R11 keeps)
.PHONY: e4-passages
e4-passages: $(E4_BUILD)/final/stack_test.def
	mkdir -p runs/r11
	python3 flow/passages.py --def $< --height 1636.74 --passage slot:617.12:657.12 \
	    --passage gap:1441.60:1601.76 --passage corridor:2386.24:2426.40 | tee runs/r11/passages.txt

# Setup slack of each bank's read and bank-mux paths at slow, on sign-off's
# extraction
.PHONY: e4-read-path
e4-read-path:
	READ_PATH_DEF=build/signoff/$(E4)/layout/final.def \
	READ_PATH_SPEF=build/signoff/$(E4)/parasitics/slow_1p08V_125C.spef \
	    openroad -no_init -exit flow/read_path.tcl | grep '^read_path' | tee runs/r11/read_path.txt
