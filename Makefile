# ============================================================================
# Makefile    Build and sign-off targets of stack_test
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN  := stack_test
BUILD   := build/$(DESIGN)
# The top module's name: the derivative stack_test_e4 keeps the flow's file
# names in its own build folder and gives its netlist, LEF macro and GDS
# cell its own name.
TOP     := $(DESIGN)
export SYNTH_TOP = $(TOP)
SIGNOFF := signoff/$(DESIGN).toml
THREADS := 8

# A speed grade builds in its own folder from its own design file, with its
# layout settings in GRADE_SETTINGS (flow/grade.mk).
DESIGN_JSON    ?= design.json
GRADE_SETTINGS ?=
ifneq ($(GRADE_SETTINGS),)
include $(GRADE_SETTINGS)
endif
SIGNOFF_OUT = build/signoff/$(basename $(notdir $(SIGNOFF)))

RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_SDC := constraints/$(DESIGN).sdc constraints/interfaces.sdc constraints/grade.sdc

SYNTH_DIR      := $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN).v
PLACED_NETLIST := $(BUILD)/place/$(DESIGN).v

.PHONY: all synth equiv early
all: synth equiv early

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage's inputs are hashed into a stamp, which is rewritten only when
# the hash moves, and the stage depends on the stamp alone. The temporary
# file carries the shell's number, since the sign-offs run side by side.
STAMPS := $(BUILD)/stamps
stamp   = $(STAMPS)/$(1).sha

define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@tmp=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$tmp; \
	    if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout flow keeps its own targets in flow/flow.mk. Once it writes the
# placed netlist, that is the one proved against the RTL, and the placed DEF
# is the one that the early sign-off judges.
-include flow/flow.mk

ifneq ($(shell grep -s -l '/place/$(DESIGN)\.v' flow/flow.mk),)
PLACED_DEF    ?= $(BUILD)/place/$(DESIGN).def
EQUIV_NETLIST := $(PLACED_NETLIST)
EARLY_INPUT   := $(PLACED_DEF)
else
EQUIV_NETLIST := $(SYNTH_NETLIST)
EARLY_INPUT   := $(SYNTH_NETLIST)
endif

include flow/handoff.mk
include flow/eco1.mk
include flow/grade.mk
include flow/r7.mk
include flow/eco2.mk
include flow/r10.mk
include flow/e4.mk
include flow/1k.mk
include flow/measure.mk
include flow/correlate.mk

# ----------------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/eco.mk
include tools/mutant_proof.mk

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Constraints in every mode and corner, before routing
early: $(EARLY_INPUT)
	signoff run $(SIGNOFF) -j $(THREADS) --early $(EARLY_INPUT) --out build/signoff/$(DESIGN).early

# Function checks on the RTL: lock, design, bench, coverage and mutants
function:
	signoff run $(SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).function

# ----------------------------------------------------------------------------
# Own measurements
# ----------------------------------------------------------------------------

# A layout closed by a timing ECO names the ECO's folder in FINAL_DIR.
FINAL_DIR  ?= $(BUILD)/final
FINAL_DEF  := $(FINAL_DIR)/$(DESIGN).def
CHAIN_FILE := $(BUILD)/scan/$(DESIGN).chains

.PHONY: function scan-shift clock-tree current-density checks-selftest ci signoff

scan-shift: $(PLACED_NETLIST)
	checks/scan_shift.py --netlist $(PLACED_NETLIST) --chains $(CHAIN_FILE)

clock-tree: $(FINAL_DEF) $(BUILD)/cts/trunk_nets.txt
	CLOCK_TREE_DEF=$(FINAL_DEF) CLOCK_TREE_TRUNK=$(BUILD)/cts/trunk_nets.txt \
	    timeout 1800 openroad -no_init -exit -threads 4 checks/clock_tree.tcl | grep '^clock_tree'

current-density: $(FINAL_DEF)
	checks/current_density.py --def $(FINAL_DEF) --ir $(SIGNOFF_OUT)/ir

checks-selftest:
	checks/scan_shift.py --selftest
	checks/current_density.py --selftest
	CLOCK_TREE_SELFTEST=1 timeout 1800 openroad -no_init -exit -threads 4 checks/clock_tree.tcl | grep '^clock_tree'
	tools/four_state.py --selftest
	checks/handoff_check.py --case --tech-lef $(HANDOFF_TECH)
	checks/handoff_check.py --footprint-case --tech-lef $(HANDOFF_TECH)
	python3 flow/power_table.py --case
	python3 flow/gds_layers.py --selftest

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# RTL function, then the flow through global placement with its own checks,
# equivalence of the placed netlist and the early sign-off on the placed DEF,
# the function checks of release 1.1's patched RTL and bench, the locked
# bench on the 130 MHz grade and on release 1.3's patched RTL, release
# 1.4's bench on its patched RTL, release 1.7's bench on its three blocks'
# repaired sources, and the timing correlation check's bad case
ci: function place floorplan-check floorplan-check-case scan-shift equiv early four-state checks-selftest \
    eco1-function grade-function r7-function eco2-function r10-function e4-function 1k-function correlate-case

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Release 1.7: stack_test (layout R10), stack_test_e4 (R11) and
# stack_test_1k (R12), each to GDS, with its full sign-off run and the
# project's own measurements on its final layout and netlist, and with its
# functional-power configuration. R5's layout is built first, since R10
# keeps its footprint, and the three layouts follow it before any sign-off
# starts. The six sign-offs then run from a pool of SIGNOFF_JOBS at a time,
# at SIGNOFF_THREADS each, each with its log in build/logs. Five sign-offs
# side by side ran out of the machine's 48 GB. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv after a change that moves the figures. Releases
# 1.0 to 1.6 are signed off at the commit that the README names.
SIGNOFF_LOGS    := build/logs
SIGNOFF_JOBS    := 3
SIGNOFF_THREADS := 5
SIGNOFF_NAMES   := r10 r10_func e4 e4_func 1k 1k_func

.PHONY: signoff-layouts signoff-layout
signoff: signoff-layouts
	mkdir -p $(SIGNOFF_LOGS)
	rm -f $(SIGNOFF_LOGS)/signoff_*.status
	status=0; \
	launch() { \
	    name=$$1; shift; \
	    ( if $(MAKE) --no-print-directory "$$@" THREADS=$(SIGNOFF_THREADS) > $(SIGNOFF_LOGS)/signoff_$$name.log 2>&1; \
	      then echo 0; else echo 1; fi > $(SIGNOFF_LOGS)/signoff_$$name.status ) & \
	}; \
	for job in "r10 r10-signoff" "e4 e4-signoff" "1k 1k-signoff" \
	           "r10_func r10-func-signoff" "e4_func e4-func-signoff" "1k_func 1k-func-signoff"; do \
	    while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_JOBS) ]; do sleep 20; done; \
	    launch $$job; \
	done; \
	wait; \
	for name in $(SIGNOFF_NAMES); do \
	    if [ "$$(cat $(SIGNOFF_LOGS)/signoff_$$name.status 2>/dev/null)" = 0 ]; then \
	        echo "$$name: all checks passed"; else echo "$$name: FAILED"; status=1; fi; \
	    grep -h -e '^SIGNOFF' -e '^clock_tree  result' -e 'FAIL' $(SIGNOFF_LOGS)/signoff_$$name.log || true; \
	done; \
	exit $$status

# R5's layout for the footprint, then R10, R11 and R12
signoff-layouts: final
	$(MAKE) --no-print-directory r10-final
	$(MAKE) --no-print-directory e4-final
	$(MAKE) --no-print-directory 1k-final

# One layout's full sign-off and own checks, for the layout of BUILD
signoff-layout: $(FINAL_DEF) $(BUILD)/cts/trunk_nets.txt
	status=0; \
	signoff run $(SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	CLOCK_TREE_DEF=$(FINAL_DEF) CLOCK_TREE_TRUNK=$(BUILD)/cts/trunk_nets.txt \
	CLOCK_TREE_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    timeout 1800 openroad -no_init -exit -threads 4 checks/clock_tree.tcl | grep '^clock_tree' || status=1; \
	checks/current_density.py --def $(FINAL_DEF) --ir $(SIGNOFF_OUT)/ir || status=1; \
	tools/four_state.py --netlist $(FINAL_DIR)/$(DESIGN).v || status=1; \
	checks/scan_shift.py --netlist $(FINAL_DIR)/$(DESIGN).v --chains $(CHAIN_FILE) || status=1; \
	CHECK_DEF=$(FINAL_DEF) CHECK_CHAINS=$(CHAIN_FILE) $(FLOORPLAN_CHECK) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Mutant of the TAP log-read arm
# ----------------------------------------------------------------------------

# The survivor of release 1.7's mutant check in every part, the core reset
# stuck inactive in the logic of tap_log_armed, against the repaired RTL
# from reset, by the open miter alone and with no auxiliary invariant. It
# fails unless the proof is decided.
.PHONY: tap-arm-proof
tap-arm-proof: r10-src
	rm -rf build/tap_arm_proof
	mkdir -p build/tap_arm_proof
	cp -r $(R10_SRC)/rtl build/tap_arm_proof/golden
	mkdir -p build/tap_arm_proof/mutant
	cp -r $(R10_SRC)/rtl build/tap_arm_proof/mutant/rtl
	patch -s -p1 -d build/tap_arm_proof/mutant < tests/mutants/tap_log_armed_reset.patch
	python3 checks/seq_equiv.py --top stack_test --golden build/tap_arm_proof/golden \
	    --mutant build/tap_arm_proof/mutant/rtl --out build/tap_arm_proof/open --timeout 900 \
	    --files $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("repair/design.json"))["files"]))'))

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# Excerpts of the last full sign-off run of each block of release 1.7 for
# runs/signoff: the verdicts, and the items with a figure worth reading
# back.
SIGNOFF_EXCERPT_CHECKS := size placement slack goals coverage power ir mutants frozen drc lvs

.PHONY: signoff-excerpts
signoff-excerpts:
	for name in $(R10) $(R10)_func $(E4) $(E4)_func $(K1) $(K1)_func; do \
	    python3 flow/signoff_excerpts.py build/signoff/$$name/report.json $$name $(SIGNOFF_EXCERPT_CHECKS) \
	        > runs/signoff/$$name.txt; \
	done
