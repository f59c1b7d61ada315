# ============================================================================
# r7.mk    Release 1.3, the 130 MHz grade with functional-mode power cut (R7)
# ============================================================================

# Release 1.2's function and clocks, laid out again by the same flow in its
# own build folder, with the power patches of power/ applied after release
# 1.1's and the grade's, and with spare cells. Its settings are the grade's
# (flow/grade_130.mk) and its own (flow/r7_130.mk).

R7          := stack_test_r7
R7_BUILD    := build/$(R7)
R7_SRC      := $(R7_BUILD)/src
R7_PATCHES  := $(GRADE_PATCHES) $(sort $(wildcard power/*.patch))
R7_FILES    := $(shell python3 -c 'import json; d = json.load(open("power/design.json")); \
                   print(" ".join(d["files"] + d["bench"]["files"]))')
R7_SIGNOFF  := signoff/$(R7).toml
R7_FUNC     := signoff/$(R7)_func.toml

R7_MAKE = $(MAKE) --no-print-directory BUILD=$(R7_BUILD) LAYOUT_BUILD=$(R7_BUILD) \
          DESIGN_JSON=power/design.json GRADE_SETTINGS="flow/grade_130.mk flow/r7_130.mk" SIGNOFF=$(R7_SIGNOFF)

.PHONY: r7-src r7-synth r7-place r7-cts r7-grt r7-route r7-final r7-function r7-signoff r7-func-signoff \
        r7-handoff r7-picture

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

r7-src: $(R7_SRC)/applied

$(eval $(call content_stamp,r7_src,$(wildcard rtl/*.v tb/*.sv tb/models/*.v) $(R7_PATCHES)))

$(R7_SRC)/applied: $(call stamp,r7_src)
	rm -rf $(R7_SRC)
	mkdir -p $(R7_SRC)
	cp -r rtl tb $(R7_SRC)/
	for patch in $(R7_PATCHES); do patch -s -p1 -d $(R7_SRC) < $$patch; done
	touch $@

$(R7_FILES): $(R7_SRC)/applied ;

# ----------------------------------------------------------------------------
# Layout R7
# ----------------------------------------------------------------------------

r7-synth r7-place r7-cts r7-grt r7-route r7-final: r7-src
	$(R7_MAKE) $(subst r7-,,$@)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The locked bench of release 1.1 on the patched RTL at the grade's period
r7-function: r7-src
	signoff run $(R7_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/$(R7).function

# Full sign-off of R7 and the own checks on it
r7-signoff: r7-src
	$(R7_MAKE) THREADS=$(THREADS) signoff-layout

# Full sign-off of R7 on the streaming workload at typical, with the goal on
# functional-mode power. The record is the main configuration's.
r7-func-signoff: r7-src
	$(R7_MAKE) final
	signoff run $(R7_FUNC) -j $(THREADS)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# R7's views, from its own sign-off's extraction, with the constraints at the
# grade's clocks, in R5's footprint
r7-handoff: r7-src
	$(R7_MAKE) handoff-views HANDOFF_PARASITICS=build/signoff/$(R7)/parasitics \
	    HANDOFF_FOOTPRINT=build/stack_test/handoff

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

r7-picture: doc/figures/r7_routed.png

doc/figures/r7_routed.png: $(R7_BUILD)/final/stack_test.def flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(VIEWER_EXE) -no_init -exit flow/picture.tcl
