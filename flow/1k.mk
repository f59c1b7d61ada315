# ============================================================================
# 1k.mk    The derivative stack_test_1k with 1,024-word banks (layout R12)
# ============================================================================

# Release 1.4's function with eight engines and eight 1,024x64 banks, under
# its own name, laid out in its own outline at the specification's 115 MHz
# by the same flow in its own build folder. Its sources are release 1.4's
# patched sources with the derivative's patches (1k/), in which the bank
# depth is a parameter, and the repair patches of release 1.7 (repair/)
# after them; its layout settings are flow/1k_115.mk and flow/r12_115.mk,
# read after flow/config.mk. Release 1.6's layout R9 came from the first on
# the sources without the repair. Release 1.7's is R12, closed by a timing
# ECO on the routed layout.

K1          := stack_test_1k
K1_BUILD    := build/$(K1)
K1_SRC      := $(K1_BUILD)/src
K1_PATCHES  := $(ECO2_PATCHES) 1k/derivative.patch $(sort $(wildcard 1k/rtl_*.patch)) \
               $(wildcard 1k/bench.patch) $(REPAIR_RTL) $(REPAIR_BENCH)
K1_FILES    := $(shell python3 -c 'import json; d = json.load(open("1k/design.json")); \
                   print(" ".join(d["files"] + d["bench"]["files"]))')
K1_BANK     := RM_IHPSG13_1P_1024x64_c2_bm_bist
K1_SIGNOFF  := signoff/$(K1).toml
K1_FUNC     := signoff/$(K1)_func.toml
K1_FINAL    := $(K1_BUILD)/eco

K1_MAKE = $(MAKE) --no-print-directory TOP=$(K1) BUILD=$(K1_BUILD) LAYOUT_BUILD=$(K1_BUILD) \
          DESIGN_JSON=1k/design.json GRADE_SETTINGS="flow/1k_115.mk flow/r12_115.mk" SIGNOFF=$(K1_SIGNOFF) \
          FINAL_DIR=$(K1_FINAL) HANDOFF_FINAL=$(K1_FINAL)/stack_test

.PHONY: 1k-src 1k-synth 1k-floorplan 1k-place 1k-cts 1k-grt 1k-route 1k-final 1k-function 1k-mutants

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

1k-src: $(K1_SRC)/applied

$(eval $(call content_stamp,k1_src,$(wildcard rtl/*.v tb/*.sv tb/models/*.v) $(K1_PATCHES)))

$(K1_SRC)/applied: $(call stamp,k1_src)
	rm -rf $(K1_SRC)
	mkdir -p $(K1_SRC)
	cp -r rtl tb $(K1_SRC)/
	for patch in $(K1_PATCHES); do patch -s -p1 -d $(K1_SRC) < $$patch; done
	touch $@

$(K1_FILES): $(K1_SRC)/applied ;

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

1k-synth: 1k-src
	$(K1_MAKE) synth

# ----------------------------------------------------------------------------
# Layout R12
# ----------------------------------------------------------------------------

1k-floorplan 1k-place 1k-cts 1k-grt 1k-route: 1k-src
	$(K1_MAKE) $(subst 1k-,,$@)

# The flow's final layout, then the timing ECO on it (flow/eco.tcl), timed on
# the flow's extraction as sign-off scales it
1k-final: 1k-src
	$(K1_MAKE) final
	$(K1_MAKE) eco

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The derivative's bench on its patched RTL at 115 MHz
1k-function: 1k-src
	signoff run $(K1_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/$(K1).function

# Mutants and coverage, judged on the derivative's sources
1k-mutants: 1k-src
	signoff run $(K1_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/$(K1).mutants

# Full sign-off of R12 and the own checks on it
.PHONY: 1k-signoff 1k-func-signoff 1k-handoff 1k-picture 1k-floorplan-check 1k-hold-cells 1k-power-table
1k-signoff: 1k-src
	$(K1_MAKE) final
	$(K1_MAKE) eco
	$(K1_MAKE) THREADS=$(THREADS) signoff-layout

# Full sign-off of R12 on the streaming workload at typical, with the goal on
# functional-mode power and a record of its own.
1k-func-signoff: 1k-src
	$(K1_MAKE) final
	$(K1_MAKE) eco
	signoff run $(K1_FUNC) -j $(THREADS) $(SIGNOFF_FLAGS)

1k-floorplan-check: 1k-src
	$(K1_MAKE) floorplan-check

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# R12's views under the derivative's name, from its own sign-off's
# extraction, in its own outline, with req_addr[9] as the 286th signal pin
1k-handoff: 1k-src
	$(K1_MAKE) handoff-views HANDOFF_NAME=$(K1) HANDOFF_PINS=286 HANDOFF_PARASITICS=build/signoff/$(K1)/parasitics

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

# Hold cells of the signed-off layout, by the pins they delay
1k-hold-cells:
	$(MAKE) --no-print-directory hold-cells MEASURE_RUN=build/signoff/$(K1)

# Lead and lag of s_axi_aclk at the pins that the crossing registers allow
.PHONY: 1k-clock-phase
1k-clock-phase:
	mkdir -p runs/r12
	$(MAKE) --no-print-directory clock-phase MEASURE_RUN=build/signoff/$(K1) MEASURE_PERIOD=8.695 \
	    MEASURE_OUT=build/measure/$(K1) SRAM_BANK=$(K1_BANK)
	cp build/measure/$(K1)/clock_phase.txt runs/r12/clock_phase.txt

# Power of the March window at the three corners, by unit
1k-power-table:
	$(MAKE) --no-print-directory power-table POWER_NAME=r12_march POWER_CONFIG=$(K1_SIGNOFF) \
	    POWER_NETLIST=$(K1_FINAL)/stack_test.v \
	    POWER_TITLE="Layout R12 (release 1.7), March window of the workload run"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

1k-picture: doc/figures/r12_routed.png

doc/figures/r12_routed.png: SRAM_BANK = $(K1_BANK)
doc/figures/r12_routed.png: $(K1_FINAL)/stack_test.def flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(VIEWER_EXE) -no_init -exit flow/picture.tcl

# Nets with upright routes through the west corridor, the hub slot and the
# column gap, against their tracks (x ranges from R9's floorplan log, which
# R12 keeps)
.PHONY: 1k-passages
1k-passages: $(K1_FINAL)/stack_test.def
	mkdir -p runs/r12
	python3 flow/passages.py --def $< --height 2022.30 --passage corridor:10.08:295.20 \
	    --passage slot:1079.68:1281.60 --passage gap:2066.08:2224.80 | tee runs/r12/passages.txt

# Setup slack of each bank's read and bank-mux paths at slow, on sign-off's
# extraction
.PHONY: 1k-read-path
1k-read-path:
	mkdir -p runs/r12
	SRAM_BANK=$(K1_BANK) READ_PATH_DEF=build/signoff/$(K1)/layout/final.def \
	READ_PATH_SPEF=build/signoff/$(K1)/parasitics/slow_1p08V_125C.spef \
	    openroad -no_init -exit flow/read_path.tcl | grep '^read_path' | tee runs/r12/read_path.txt
