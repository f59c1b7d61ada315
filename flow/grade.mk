# ============================================================================
# grade.mk    Release 1.2, the 130 MHz grade of release 1.1 (layout R6)
# ============================================================================

# The grade is release 1.1's function, laid out anew by the same flow in its
# own build folder, with its settings in flow/grade_130.mk. Its sources are
# rtl/ and tb/ with release 1.1's patches, then the grade's own.

GRADE          := stack_test_130
GRADE_BUILD    := build/$(GRADE)
GRADE_SRC      := $(GRADE_BUILD)/src
GRADE_PATCHES  := eco/rtl.patch eco/bench.patch $(sort $(wildcard grade/*.patch))
GRADE_FILES    := $(shell python3 -c 'import json; d = json.load(open("grade/design.json")); \
                      print(" ".join(d["files"] + d["bench"]["files"]))')
GRADE_SIGNOFF  := signoff/$(GRADE).toml

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) LAYOUT_BUILD=$(GRADE_BUILD) \
             DESIGN_JSON=grade/design.json GRADE_SETTINGS=flow/grade_130.mk SIGNOFF=$(GRADE_SIGNOFF)

.PHONY: grade-src grade-synth grade-place grade-cts grade-grt grade-final grade-function grade-signoff grade-handoff \
        grade-picture

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

grade-src: $(GRADE_SRC)/applied

$(eval $(call content_stamp,grade_src,$(wildcard rtl/*.v tb/*.sv tb/models/*.v) $(GRADE_PATCHES)))

$(GRADE_SRC)/applied: $(call stamp,grade_src)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch; done
	touch $@

$(GRADE_FILES): $(GRADE_SRC)/applied ;

# ----------------------------------------------------------------------------
# Layout R6
# ----------------------------------------------------------------------------

# Each step runs the flow's own target in the grade's folder.
grade-synth grade-place grade-cts grade-grt grade-final: grade-src
	$(GRADE_MAKE) $(subst grade-,,$@)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The locked bench of release 1.1 at the grade's period
grade-function: grade-src
	signoff run $(GRADE_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/$(GRADE).function

# Full sign-off of R6 and the own checks on it
grade-signoff: grade-src
	$(GRADE_MAKE) THREADS=$(THREADS) signoff-layout

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# R6's views, from its own sign-off's extraction, with the constraints at the
# grade's clocks. Its outline, pins and supply taps must be R5's.
grade-handoff: grade-src
	$(GRADE_MAKE) handoff-views HANDOFF_PARASITICS=build/signoff/$(GRADE)/parasitics \
	    HANDOFF_FOOTPRINT=build/stack_test/handoff

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

grade-picture: doc/figures/r6_routed.png

doc/figures/r6_routed.png: $(GRADE_BUILD)/final/stack_test.def flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(VIEWER_EXE) -no_init -exit flow/picture.tcl
