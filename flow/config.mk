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
# The outline is sized from the netlist in outline.tcl.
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
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/place.tcl
# Each channel holds two merge slices of about 1,000 um2 in 30 um of rows.
export PLACE_DENSITY = 0.68
