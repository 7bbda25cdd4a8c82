FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT    := $(abspath $(FLOW_CONFIG_DIR)/..)

# DESIGN
export DESIGN_NAME          = newquay_bin
export DESIGN_NICKNAME      = newquay_bin
export PLATFORM             = asap7
export PLATFORM_DIR        ?= $(PROJECT_ROOT)/build/platform/asap7_m7
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/newquay_bin.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/newquay_bin.sdc

# LIBRARIES
# Flops and clock buffers take the first threshold named.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's list, and DFFHQx4, which has no scan twin. The platform
# sets the list after this file is read, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOORPLAN
# The outline, fixed at the RTL freeze: 117,351 synthesized cells with
# their scan flops, the taps and the 26 macros take 58.0% of this core,
# 1.3 times wider than tall. The die adds 39 sites and 8 rows a side for
# the pins.
export DIE_AREA  = 0 0 333.234 257.310
export CORE_AREA = 2.106 2.160 331.128 255.150
export PRE_FLOORPLAN_TCL    = $(FLOW_CONFIG_DIR)/outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_CONFIG_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_CONFIG_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 5 2
export MACRO_ROWS_HALO_X    = 5
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(FLOW_CONFIG_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_CONFIG_DIR)/pdn_array.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_CONFIG_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# Clock nets above the leaves (the trunk) route on M6 and M7 alone.
export MIN_CLK_ROUTING_LAYER = M6

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/place.tcl
# Each channel holds two merge slices of about 1,000 um2 in 30 um of rows.
export PLACE_DENSITY = 0.68

# CLOCK TREE
# Skew is bounded so that the tree is not spent on data paths, and the
# slew aim keeps the levels few. The tree is built of SLVT buffers: with
# the gates near the root, branches share little of their path, and the
# 5% derates on 320 to 350 ps of LVT tree cost the setup stages 40 ps,
# where 280 to 305 ps of SLVT tree left them met (runs/c02). The SRAM
# clock pins are tapped after the tree, and timing is repaired after the
# constraints are read again.
CLOCK_BUFFERS = BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f
export CTS_ARGS               = -max_skew 40 -max_slew 55 \
                                -buf_list {$(foreach cell,$(CLOCK_BUFFERS),$(cell)_ASAP7_75t_SL)}
export PRE_CTS_TCL            = $(FLOW_CONFIG_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_CONFIG_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(PROJECT_ROOT)/constraints/func.sdc
export HOLD_SLACK_MARGIN      = 2

# GLOBAL ROUTE
export FASTROUTE_TCL           = $(FLOW_CONFIG_DIR)/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_CONFIG_DIR)/grt_repair.tcl
