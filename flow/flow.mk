# ============================================================================
# flow.mk    Layout targets of the stack test block
# ============================================================================

# PNR_EXE, the place-and-route executable, comes from tools/tools.mk.

LAYOUT_BUILD   ?= build/stack_test
LAYOUT_WORK    := $(abspath $(LAYOUT_BUILD)/flow)
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/stack_test/base
LAYOUT_NETLIST := $(LAYOUT_BUILD)/synth/stack_test.v
LAYOUT_SDC     ?= constraints/stack_test.sdc
LAYOUT_THREADS ?= 8
VIEWER_EXE     ?= openroad

# Bank master, which a derivative's settings may replace
SRAM_BANK      ?= RM_IHPSG13_1P_512x64_c2_bm_bist

LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM_BANK).lef \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(abspath flow/config.mk) \
              WORK_HOME=$(LAYOUT_WORK) \
              SDC_FILE=$(abspath $(LAYOUT_SDC)) \
              OPENROAD_EXE=$(PNR_EXE) \
              PNR_CTS_ARGS="$(PNR_CTS_ARGS)" \
              NUM_CORES=$(LAYOUT_THREADS) \
              SCAN_CHAIN_FILE=$(abspath $(LAYOUT_BUILD)/scan/stack_test.chains) \
              $(if $(GRADE_SETTINGS),GRADE_SETTINGS="$(abspath $(GRADE_SETTINGS))")

# DEF and netlist of a saved step, for the open tools, sign-off and the
# equivalence check
define export_layout
	EXPORT_ODB=$(1)/stack_test.odb EXPORT_DEF=$(1)/stack_test.def EXPORT_VERILOG=$(1)/stack_test.v \
	    $(PNR_EXE) -no_init -exit flow/export.tcl
endef

.PHONY: floorplan place cts grt route final eco demand floorplan-check floorplan-check-case \
        layout-picture routed-picture

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(LAYOUT_BUILD)/floorplan/stack_test.def

$(eval $(call content_stamp,floorplan,$(LAYOUT_NETLIST) $(LAYOUT_SDC) constraints/interfaces.sdc \
        flow/config.mk $(GRADE_SETTINGS) flow/tracks.tcl flow/fastroute.tcl flow/macros.tcl flow/channels.tcl flow/scan_swap.tcl \
        flow/pdn.tcl flow/export.tcl $(LAYOUT_SCRIPTS)))

$(LAYOUT_BUILD)/floorplan/stack_test.def: $(call stamp,floorplan)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set: include tools/tools.mk"; exit 1; }
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS) $(@D)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	cp $(LAYOUT_RESULTS)/2_floorplan.odb $(@D)/stack_test.odb
	cp $(LAYOUT_RESULTS)/2_floorplan.sdc $(@D)/stack_test.sdc
	$(call export_layout,$(@D))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(LAYOUT_BUILD)/place/stack_test.def

$(LAYOUT_BUILD)/place/stack_test.v: $(LAYOUT_BUILD)/place/stack_test.def

$(eval $(call content_stamp,place,$(LAYOUT_BUILD)/floorplan/stack_test.def \
        flow/config.mk $(GRADE_SETTINGS) flow/scan_stitch.tcl flow/pins.tcl flow/regions.tcl flow/regions_release.tcl \
        flow/spares.tcl $(LAYOUT_SCRIPTS)))

$(LAYOUT_BUILD)/place/stack_test.def: $(call stamp,place)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set: include tools/tools.mk"; exit 1; }
	mkdir -p $(@D)
	$(LAYOUT_FLOW) do-place
	cp $(LAYOUT_RESULTS)/3_place.odb $(@D)/stack_test.odb
	cp $(LAYOUT_RESULTS)/3_place.sdc $(@D)/stack_test.sdc
	$(call export_layout,$(@D))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(LAYOUT_BUILD)/cts/stack_test.def

$(LAYOUT_BUILD)/cts/trunk_nets.txt: $(LAYOUT_BUILD)/cts/stack_test.def

# The placed database also carries what its DEF does not, such as the spare
# cells' dont_touch, so both are hashed.
$(eval $(call content_stamp,cts,$(LAYOUT_BUILD)/place/stack_test.def $(LAYOUT_BUILD)/place/stack_test.odb \
        flow/config.mk $(GRADE_SETTINGS) flow/cts.tcl flow/post_cts.tcl tools/tools.mk))

$(LAYOUT_BUILD)/cts/stack_test.def: $(call stamp,cts)
	mkdir -p $(@D)
	$(LAYOUT_FLOW) do-cts
	cp $(LAYOUT_RESULTS)/4_cts.odb $(@D)/stack_test.odb
	cp $(LAYOUT_RESULTS)/4_cts.sdc $(@D)/stack_test.sdc
	cp $(LAYOUT_RESULTS)/4_trunk_nets.txt $(@D)/trunk_nets.txt
	$(call export_layout,$(@D))

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

grt: $(LAYOUT_BUILD)/grt/stack_test.odb

$(eval $(call content_stamp,grt,$(LAYOUT_BUILD)/cts/stack_test.def flow/config.mk $(GRADE_SETTINGS) flow/global_route.tcl))

$(LAYOUT_BUILD)/grt/stack_test.odb: $(call stamp,grt)
	mkdir -p $(@D)
	$(LAYOUT_FLOW) do-5_1_grt
	cp $(LAYOUT_RESULTS)/5_1_grt.odb $(@D)/stack_test.odb
	cp $(LAYOUT_RESULTS)/5_1_grt.sdc $(@D)/stack_test.sdc

route: $(LAYOUT_BUILD)/route/stack_test.def

$(eval $(call content_stamp,route,$(LAYOUT_BUILD)/grt/stack_test.odb flow/config.mk $(GRADE_SETTINGS) flow/fill.tcl))

$(LAYOUT_BUILD)/route/stack_test.def: $(call stamp,route)
	mkdir -p $(@D)
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(LAYOUT_RESULTS)/5_route.odb $(@D)/stack_test.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(@D)/stack_test.sdc
	$(call export_layout,$(@D))

# ----------------------------------------------------------------------------
# Final layout and GDS
# ----------------------------------------------------------------------------

FINAL_FILES = odb def v sdc spef gds

final: $(LAYOUT_BUILD)/final/stack_test.gds

$(LAYOUT_BUILD)/final/stack_test.def: $(LAYOUT_BUILD)/final/stack_test.gds

$(eval $(call content_stamp,final,$(LAYOUT_BUILD)/route/stack_test.def flow/config.mk $(GRADE_SETTINGS)))

$(LAYOUT_BUILD)/final/stack_test.gds: $(call stamp,final)
	mkdir -p $(@D)
	$(LAYOUT_FLOW) do-finish do-gds
	for kind in $(FINAL_FILES); do \
	    cp $(LAYOUT_RESULTS)/6_final.$$kind $(@D)/stack_test.$$kind; \
	done

# ----------------------------------------------------------------------------
# Timing ECO on the routed layout
# ----------------------------------------------------------------------------

# The ECO repairs the final layout and writes its own variant of the flow's
# results, streamed again. A layout with FLOW_EXTRACTION=signoff times it on
# the flow's own extraction, scaled as sign-off's is (extract.tcl), and needs
# no sign-off run. Any other reads the parasitics of a sign-off run.
ECO_PARASITICS ?= build/signoff_slack/parasitics
ECO_RESULTS     = $(LAYOUT_WORK)/results/ihp-sg13g2/stack_test/eco
ECO_LOGS        = $(LAYOUT_WORK)/logs/ihp-sg13g2/stack_test/eco
ECO_REPORTS     = $(LAYOUT_WORK)/reports/ihp-sg13g2/stack_test/eco
ifeq ($(FLOW_EXTRACTION),signoff)
ECO_INPUTS      =
else
ECO_INPUTS      = $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef
endif
ECO_SPEF        = slow $(abspath $(ECO_PARASITICS)/slow_1p08V_125C.spef) \
                  fast $(abspath $(ECO_PARASITICS)/fast_1p32V_m40C.spef)

eco: $(LAYOUT_BUILD)/eco/stack_test.gds

$(LAYOUT_BUILD)/eco/stack_test.def: $(LAYOUT_BUILD)/eco/stack_test.gds

$(eval $(call content_stamp,eco,$(LAYOUT_BUILD)/final/stack_test.def flow/eco.tcl flow/extract.tcl flow/hold_recovery.tcl \
        flow/config.mk $(GRADE_SETTINGS) $(ECO_INPUTS)))

$(LAYOUT_BUILD)/eco/stack_test.gds: $(call stamp,eco)
	$(if $(ECO_INPUTS),@test $(ECO_PARASITICS)/slow_1p08V_125C.spef -nt $(LAYOUT_BUILD)/final/stack_test.def \
	    || { echo "$(ECO_PARASITICS) is older than the final layout: run the sign-off again"; exit 1; })
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(@D) $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	ECO_DB=$(abspath $(LAYOUT_BUILD)/final/stack_test.odb) \
	ECO_SDC=$(abspath $(LAYOUT_BUILD)/final/stack_test.sdc) \
	ECO_SPEF="$(ECO_SPEF)" \
	    $(LAYOUT_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_eco run
	$(LAYOUT_FLOW) FLOW_VARIANT=eco do-finish do-gds
	for kind in $(FINAL_FILES); do \
	    cp $(ECO_RESULTS)/6_final.$$kind $(@D)/stack_test.$$kind; \
	done

# ----------------------------------------------------------------------------
# Routing demand through the slots
# ----------------------------------------------------------------------------

# Counts on the globally routed database, with the layer adjustments of
# global_route.tcl for Metal2 and Metal4
demand: $(LAYOUT_BUILD)/grt/stack_test.odb
	DEMAND_ODB=$< DEMAND_ADJUST_METAL2=0.2 DEMAND_ADJUST_METAL4=0.15 \
	    $(PNR_EXE) -no_init -exit flow/demand.tcl

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

FLOORPLAN_CHECK = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_CONFIG=flow/config.mk \
                  $(PNR_EXE) -no_init -exit checks/floorplan_check.tcl

floorplan-check: $(LAYOUT_BUILD)/place/stack_test.def
	CHECK_DEF=$< CHECK_CHAINS=$(LAYOUT_BUILD)/scan/stack_test.chains $(FLOORPLAN_CHECK)

# The case holds a small layout that breaks the targets, and the check must
# fail on it with the findings listed beside it.
FLOORPLAN_CASE = tests/cases/floorplan_bad

floorplan-check-case:
	@mkdir -p $(LAYOUT_BUILD)/check
	@if CHECK_DEF=$(FLOORPLAN_CASE)/stack_test.def $(FLOORPLAN_CHECK) \
	        > $(LAYOUT_BUILD)/check/floorplan_bad.log 2>&1; then \
	    echo "floorplan check passed a layout that breaks the targets"; exit 1; fi
	@while read -r finding; do \
	    grep -qF "$$finding" $(LAYOUT_BUILD)/check/floorplan_bad.log \
	        || { echo "missing finding: $$finding"; exit 1; }; \
	done < $(FLOORPLAN_CASE)/expected.txt
	@echo "floorplan check fails the bad case as expected"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

layout-picture: doc/figures/placed.png

doc/figures/placed.png: $(LAYOUT_BUILD)/place/stack_test.def flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(VIEWER_EXE) -no_init -exit flow/picture.tcl

routed-picture: doc/figures/routed.png

doc/figures/routed.png: $(LAYOUT_BUILD)/final/stack_test.def flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(VIEWER_EXE) -no_init -exit flow/picture.tcl
