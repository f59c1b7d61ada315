# ============================================================================
# measure.mk    Budgets, clock leads and hold cells of a signed-off layout
# ============================================================================

# Each measurement reads a sign-off run's layout and extraction, and runs one
# corner a session. MEASURE_RUN names the sign-off folder, MEASURE_PERIOD the
# core period that the constraints take.
MEASURE_RUN     ?= build/signoff/stack_test_130
MEASURE_PERIOD  ?= 7.692
MEASURE_OUT     ?= build/measure/$(notdir $(MEASURE_RUN))
MEASURE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

MEASURE_CELLS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MEASURE_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
MEASURE_SDC_func = constraints/func.sdc constraints/stack_test.sdc

.PHONY: budget offsets hold-cells

# Worst slack of each path class, setup and hold, in each mode and corner
budget:
	flow/budget.sh $(MEASURE_RUN) $(MEASURE_PERIOD) $(MEASURE_OUT)

# Lead of the SRAM clock pins and their clock slew at each corner
offsets:
	mkdir -p $(MEASURE_OUT)
	for corner in $(MEASURE_CORNERS); do \
	    sram=$${corner/_m40C/_m55C}; \
	    STACK_TEST_CORE_PERIOD=$(MEASURE_PERIOD) OFFSETS_CORNER=$$corner \
	    OFFSETS_LIBS="$(MEASURE_CELLS)/sg13g2_stdcell_$$corner.lib $(MEASURE_SRAMS)/$(SRAM_BANK)_$$sram.lib $(MEASURE_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist_$$sram.lib" \
	    OFFSETS_ODB=$(MEASURE_RUN)/layout/final.odb OFFSETS_SPEF=$(MEASURE_RUN)/parasitics/$$corner.spef \
	    OFFSETS_SDC="$(MEASURE_SDC_func)" \
	        openroad -no_init -exit -threads 1 flow/sram_offsets.tcl | grep '^offsets' || exit 1; \
	done | tee $(MEASURE_OUT)/offsets.txt

# Hold cells by the pins they delay
hold-cells:
	mkdir -p $(MEASURE_OUT)
	HOLD_CELLS_ODB=$(MEASURE_RUN)/layout/final.odb openroad -no_init -exit flow/hold_cells.tcl \
	    | grep '^hold_cells' | tee $(MEASURE_OUT)/hold_cells.txt

# ----------------------------------------------------------------------------
# Power by unit
# ----------------------------------------------------------------------------

# Sign-off's power check alone, at each corner, on a configuration whose
# corner is the variable power_corner, and the table by unit of each run
# (flow/power_table.py) in runs/power. POWER_CONFIG names the configuration,
# POWER_NAME the layout's name in the tables, POWER_NETLIST its netlist.
POWER_CONFIG  ?= signoff/stack_test_130_func.toml
POWER_NAME    ?= r6
POWER_NETLIST ?= build/stack_test_130/final/stack_test.v
POWER_TITLE   ?= Layout R6 (release 1.2), functional mode, streaming workload

.PHONY: power-table
power-table:
	mkdir -p runs/power build/power
	for corner in $(MEASURE_CORNERS); do \
	    signoff run $(POWER_CONFIG) -j 2 --only power -D power_corner=$$corner \
	        --out build/power/$(POWER_NAME)_$$corner > build/power/$(POWER_NAME)_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in $(MEASURE_CORNERS); do \
	    grep -e '^SIGNOFF' -e '^figures' build/power/$(POWER_NAME)_$$corner.log; \
	    python3 flow/power_table.py --run build/power/$(POWER_NAME)_$$corner --netlist $(POWER_NETLIST) \
	        --title "$(POWER_TITLE), $$corner" > runs/power/$(POWER_NAME)_$$corner.txt || status=1; \
	done; \
	exit $$status

# The four tables of the records: R6 and R7, streaming and March window
.PHONY: power-tables
power-tables:
	$(MAKE) --no-print-directory power-table POWER_NAME=r6 POWER_CONFIG=signoff/stack_test_130_func.toml \
	    POWER_NETLIST=build/stack_test_130/final/stack_test.v
	$(MAKE) --no-print-directory power-table POWER_NAME=r6_march POWER_CONFIG=signoff/stack_test_130.toml \
	    POWER_NETLIST=build/stack_test_130/final/stack_test.v \
	    POWER_TITLE="Layout R6 (release 1.2), March window of the workload run"
	$(MAKE) --no-print-directory power-table POWER_NAME=r7 POWER_CONFIG=signoff/stack_test_r7_func.toml \
	    POWER_NETLIST=build/stack_test_r7/final/stack_test.v \
	    POWER_TITLE="Layout R7 (release 1.3), functional mode, streaming workload"
	$(MAKE) --no-print-directory power-table POWER_NAME=r7_march POWER_CONFIG=signoff/stack_test_r7.toml \
	    POWER_NETLIST=build/stack_test_r7/final/stack_test.v \
	    POWER_TITLE="Layout R7 (release 1.3), March window of the workload run"

# ----------------------------------------------------------------------------
# Phase of the AXI clock
# ----------------------------------------------------------------------------

# Worst setup at slow and hold at fast of the paths between the core and AXI
# registers, and the lead and lag of s_axi_aclk against clk at the pins that
# they allow. A lag of the AXI clock costs AXI-to-core setup and core-to-AXI
# hold; a lead costs the other two.
.PHONY: clock-phase
clock-phase:
	mkdir -p $(MEASURE_OUT)
	for pair in slow_1p08V_125C:max fast_1p32V_m40C:min; do \
	    corner=$${pair%:*}; sram=$${corner/_m40C/_m55C}; \
	    STACK_TEST_CORE_PERIOD=$(MEASURE_PERIOD) PHASE_CORNER=$$corner PHASE_CHECK=$${pair#*:} \
	    PHASE_LIBS="$(MEASURE_CELLS)/sg13g2_stdcell_$$corner.lib $(MEASURE_SRAMS)/$(SRAM_BANK)_$$sram.lib $(MEASURE_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist_$$sram.lib" \
	    PHASE_ODB=$(MEASURE_RUN)/layout/final.odb PHASE_SPEF=$(MEASURE_RUN)/parasitics/$$corner.spef \
	    PHASE_SDC="$(MEASURE_SDC_func)" \
	        openroad -no_init -exit -threads 1 flow/clock_phase.tcl | grep '^clock_phase' || exit 1; \
	done > $(MEASURE_OUT)/clock_phase.txt
	awk '$$1 == "clock_phase" { slack[$$3 "_" $$4] = $$5 } \
	     END { lead = slack["min_axi_to_core"]; if (slack["max_core_to_axi"] < lead) lead = slack["max_core_to_axi"]; \
	           lag = slack["min_core_to_axi"]; if (slack["max_axi_to_core"] < lag) lag = slack["max_axi_to_core"]; \
	           if (length(slack) != 4) { print "clock_phase FAIL: " length(slack) " of 4 slacks read"; exit 1 } \
	           printf "clock_phase lead %.3f ns, lag %.3f ns\n", lead, lag }' $(MEASURE_OUT)/clock_phase.txt \
	    | tee -a $(MEASURE_OUT)/clock_phase.txt
	cat $(MEASURE_OUT)/clock_phase.txt
