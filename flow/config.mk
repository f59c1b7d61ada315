# ============================================================================
# config.mk    Layout settings of the stack test block
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = stack_test
export DESIGN_NICKNAME     = stack_test
export PLATFORM            = ihp-sg13g2

export SDC_FILE           ?= $(PROJECT_DIR)/constraints/stack_test.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The SRAM views come from the kit, as in synthesis and sign-off. The
# platform's copy of the slow Liberty states the output pin capacitance
# limit in the wrong unit. The bank master is exported, since the floorplan,
# pin, grid and clock scripts find the banks by it.
SRAM_DIR         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_BANK = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LOG         = RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_BANK).lef \
                         $(SRAM_DIR)/lef/$(SRAM_LOG).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_BANK).gds \
                         $(SRAM_DIR)/gds/$(SRAM_LOG).gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_BANK)_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_LOG)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_BANK)_fast_1p32V_m55C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_LOG)_fast_1p32V_m55C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)

export DONT_USE_CELLS += sg13g2_ebufn_* sg13g2_einvn_* \
                         sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 5374 sites by 441 rows (2579.52 x 1666.98 um, 4.300 mm2), its
# origin on both track grids, in a die of 2599.68 x 1689.66 um (4.393 mm2,
# 1.54 to 1). The width is the hub (corridor 40, logs 784, slot 106) and two
# bank columns 80 um apart. The height is four banks, the trunk channel and
# two channels of 422 um. Macros take 1.574 mm2 and the routed cells about
# 0.74, or 54% of the core. The slot, corridor and gap widths come from the
# counted demand through them (flow/demand.tcl, runs/placement.rst).
export DIE_AREA            = 0 0 2599.68 1689.66
export CORE_AREA           = 10.08 11.34 2589.60 1678.32

export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 10 10
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/channels.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/regions_release.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl

# Timing-driven placement stays off with scan insertion on this kit.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.55

# Design rules are repaired with 20% margin on slew and capacitance. The
# flow's estimates run below sign-off's maximum-RC extraction, which read
# 2.6 ns of slew on a net that the flow had left under the 2.5 ns limit.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

export SCAN_CHAIN_FILE        = $(PROJECT_DIR)/build/stack_test/scan/stack_test.chains

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk is the team's own (cts.tcl), the tree below its taps the flow's.
# The kit's fanout limit of 8 binds the clock too. PNR_CTS_ARGS, from
# tools/tools.mk, carries the router's own bound on skew.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export CTS_ARGS               = -sink_clustering_size 8 -distance_between_buffers 160 $(PNR_CTS_ARGS)

# Port budgets follow the tree, so timing is repaired only after the
# constraints are read again against it (post_cts.tcl), at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export TREE_SDC_FILE          = $(SDC_FILE)

# Hold is padded 0.05 ns past zero, and 0.15 ns at the SRAM inputs and at
# registers that take an input port (post_cts.tcl). The SRAM inputs need
# 0.85 to 0.96 ns of hold at slow, and sign-off's extraction read one of
# them 0.12 ns worse at fast than the flow's estimates did. With 0.15 ns
# everywhere, 1,865 hold chains went onto the short scan shift paths.
export HOLD_SLACK_MARGIN      = 0.05
export HOLD_EXTRA_MARGIN      = 0.10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signal layers and tracks are set with the floorplan. Global routing takes
# more of each layer than placement planned for (global_route.tcl).
# Antennas are repaired after global routing and after detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Plain fill cells go in before detailed routing (fill.tcl). The kit's decap
# cells break rule M1.b and are left out.
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# Margins over the sign-off parasitics, for eco.tcl
export ECO_SETUP_MARGIN     = 0.0
export ECO_HOLD_MARGIN      = 0.05

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A speed grade's settings (flow/grade_*.mk) replace those above.
ifneq ($(GRADE_SETTINGS),)
include $(GRADE_SETTINGS)
endif
