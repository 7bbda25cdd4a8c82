NUM_CORES ?= 8
export NUM_CORES

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD     := $(CURDIR)/build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow
STAMP     := scripts/stamp.sh

.DEFAULT_GOAL := all

include tools/tools.mk
include platform/platform.mk
include model/model.mk
include tests/model/model_test.mk

PLATFORM_DIR ?= $(CURDIR)/$(DERIVED_PLATFORM)
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM

# SOURCES
RTL_PACKAGE = rtl/nqb_pkg.sv
RTL_FILES   = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
SDC_FILE    = constraints/func.sdc
SDC_FILES   = $(sort $(wildcard constraints/*.sdc))

# SYNTHESIS SETTINGS
# LVT throughout with SLVT where timing needs it, both at the slow corner.
# DFFHQx4 has no scan twin, and scan flops come in only at the floorplan.
SYNTH_VTS      = LVT SLVT
SYNTH_LIBS     = $(foreach vt,$(SYNTH_VTS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                 $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x28.lib
SYNTH_TECH_LEF = $(wildcard $(PLATFORM_DIR)/lef/*tech*.lef)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
SYNTH_INCLUDE  = rtl
SYNTH_SDC_DIR  = /opt/signoff
CORE_PERIOD    = 689.655

.PHONY: all synth floorplan place cts grt route eco final ci-flow picture
all: final picture check-floorplan

# SYNTHESIS
synth: SYNTH_TOP     = newquay_bin
synth: SYNTH_NETLIST = $(SYNTH_DIR)/newquay_bin.v
synth: SYNTH_REPORTS = $(SYNTH_DIR)/reports
synth: SYNTH_RTL     = $(RTL_FILES)
synth: SYNTH_SDC     = $(SDC_FILE)
synth: platform
	@mkdir -p $(SYNTH_DIR)
	@if $(STAMP) check $(SYNTH_DIR)/synth.stamp $(SYNTH_RTL) $(SDC_FILES) $(SYNTH_LIBS) $(SYNTH_TECH_LEF) \
	      tools/synth.tcl "dont_use=$(SYNTH_DONT_USE)" "effort=$(SYNTH_EFFORT)" "late_derate=$(SYNTH_LATE_DERATE)"; then \
	  echo "synth: up to date"; \
	else \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	  grep -E '^(cells|registers|area|worst slack|total negative slack|cpu)' $(SYNTH_DIR)/synth.log; \
	  $(STAMP) write $(SYNTH_DIR)/synth.stamp $(SYNTH_RTL) $(SDC_FILES) $(SYNTH_LIBS) $(SYNTH_TECH_LEF) \
	      tools/synth.tcl "dont_use=$(SYNTH_DONT_USE)" "effort=$(SYNTH_EFFORT)" "late_derate=$(SYNTH_LATE_DERATE)"; \
	fi

# One unit alone at the full clock, for its cell count and slack:
# make synth-unit UNIT=nqb_lane CLOCK_PORT=clk
.PHONY: synth-unit
synth-unit: SYNTH_TOP     = $(UNIT)
synth-unit: SYNTH_NETLIST = $(SYNTH_DIR)/units/$(UNIT).v
synth-unit: SYNTH_REPORTS = $(SYNTH_DIR)/units/$(UNIT)
synth-unit: SYNTH_RTL     = $(RTL_FILES)
synth-unit: SYNTH_SDC     =
synth-unit: SYNTH_PERIOD  = $(CORE_PERIOD)
synth-unit: SYNTH_CLOCK_PORT = $(CLOCK_PORT)
synth-unit: platform
	@mkdir -p $(SYNTH_DIR)/units
	$(SYNTH_RUN) > $(SYNTH_DIR)/units/$(UNIT).log 2>&1 || { tail -20 $(SYNTH_DIR)/units/$(UNIT).log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack)|FLOW-04[0-2]' $(SYNTH_DIR)/units/$(UNIT).log

# The whole block at each accepted lane count, from a copy of the RTL with
# the package's LANES changed: make synth-lanes
LANE_COUNTS = 2 3 4 5
.PHONY: synth-lanes
synth-lanes: SYNTH_TOP = newquay_bin
synth-lanes: SYNTH_SDC = $(SDC_FILE)
synth-lanes: platform
	@for lanes in $(LANE_COUNTS); do \
	  copy=$(SYNTH_DIR)/lanes/$$lanes; mkdir -p $$copy/rtl; cp rtl/*.sv $$copy/rtl/; \
	  sed -i -E 's/(localparam int LANES = )[0-9]+/\1'$$lanes'/' $$copy/rtl/$(notdir $(RTL_PACKAGE)); \
	  $(MAKE) --no-print-directory synth-copy COPY=$$copy > $$copy/synth.log 2>&1 || { tail $$copy/synth.log; exit 1; }; \
	  echo "LANES=$$lanes: $$(grep -E 'FLOW-040' $$copy/synth.log)"; \
	done

.PHONY: synth-copy
synth-copy: SYNTH_TOP     = newquay_bin
synth-copy: SYNTH_NETLIST = $(COPY)/newquay_bin.v
synth-copy: SYNTH_REPORTS = $(COPY)/reports
synth-copy: SYNTH_RTL     = $(COPY)/$(RTL_PACKAGE) $(filter-out $(COPY)/$(RTL_PACKAGE),$(sort $(wildcard $(COPY)/rtl/*.sv)))
synth-copy: SYNTH_INCLUDE = $(COPY)/rtl
synth-copy: SYNTH_SDC     = $(SDC_FILE)
synth-copy:
	$(SYNTH_RUN)

# LAYOUT
RESULTS     = $(FLOW_DIR)/results/asap7/newquay_bin/base
FLOORPLAN_SCRIPTS = flow/config.mk flow/outline.tcl flow/floorplan.tcl flow/scan.tcl flow/pins.tcl signoff/release_1_2.def flow/macros.tcl \
                    flow/pdn.tcl flow/pdn_array.tcl flow/fastroute.tcl
PLACE_SCRIPTS = $(FLOORPLAN_SCRIPTS) flow/scan_nets.tcl flow/scan_chains.tcl flow/spares.tcl flow/place.tcl
CTS_SCRIPTS   = $(PLACE_SCRIPTS) flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_reorder.tcl
GRT_SCRIPTS   = $(CTS_SCRIPTS) flow/grt_repair.tcl
ROUTE_SCRIPTS = $(GRT_SCRIPTS) flow/route_margins.tcl tools/eco.tcl
ECO_SCRIPTS   = $(ROUTE_SCRIPTS) flow/eco_hold.tcl $(BASE_SIGNOFF_CONFIG) signoff/common.toml signoff/newquay_bin.limits.toml
FLOW_SCRIPTS  = $(ECO_SCRIPTS)
PLATFORM_FILES = $(wildcard $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/lef/*.lef $(PLATFORM_DIR)/*.tcl \
                   $(PLATFORM_DIR)/openRoad/*.tcl)
LAYOUT_SETTINGS = "cores=$(NUM_CORES)"

# layout_stage NAME, inputs, flow targets, database
define layout_stage
	@mkdir -p $(RESULTS) $(FLOW_DIR)
	@if $(STAMP) check $(FLOW_DIR)/$(1).stamp $(2); then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(FLOW_DIR)/$(1).stamp; \
	  start=$$(date +%s); \
	  $(LAYOUT_MAKE) $(3) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }; \
	  $(call WRITE_DEF,$(RESULTS)/$(4).odb,$(FLOW_DIR)/$(4).def) >> $(FLOW_DIR)/$(1).log 2>&1 || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  $(STAMP) write $(FLOW_DIR)/$(1).stamp $(2); \
	fi
endef

floorplan: synth
	@mkdir -p $(RESULTS)
	@cp $(SYNTH_DIR)/newquay_bin.v $(RESULTS)/1_2_yosys.v
	@echo "source $(abspath $(SDC_FILE))" > $(RESULTS)/1_2_yosys.sdc
	$(call layout_stage,floorplan,$(SYNTH_DIR)/newquay_bin.v $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(PLATFORM_FILES) $(LAYOUT_SETTINGS),do-1_synth do-floorplan,2_floorplan)

place: floorplan
	$(call layout_stage,place,$(FLOW_DIR)/2_floorplan.def $(PLACE_SCRIPTS) $(LAYOUT_SETTINGS),do-place,3_place)

cts: place
	$(call layout_stage,cts,$(FLOW_DIR)/3_place.def $(CTS_SCRIPTS) $(LAYOUT_SETTINGS),do-cts,4_cts)

grt: cts
	$(call layout_stage,grt,$(FLOW_DIR)/4_cts.def $(GRT_SCRIPTS) $(LAYOUT_SETTINGS),do-5_1_grt,5_1_grt)

route: grt
	$(call layout_stage,route,$(FLOW_DIR)/5_1_grt.def $(ROUTE_SCRIPTS) $(LAYOUT_SETTINGS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route)

# HOLD ECO
# The sign-off command times the routed layout once, and the ECO pads hold
# on the parasitics that it extracted (flow/eco_hold.tcl). Only that
# extraction is used here: the verdict that counts is the final layout's.
# The ECO reads the filled database, which the route stage leaves as it
# is, and writes the one that the final stage takes.
ECO_DIR          = $(FLOW_DIR)/eco
BASE_SIGNOFF_CONFIG = signoff/newquay_bin.toml
ECO_SIGNOFF_JOBS ?= 4
ECO_PARASITICS   = $(ECO_DIR)/signoff/parasitics

eco: route
	@mkdir -p $(ECO_DIR)/layout
	@if $(STAMP) check $(FLOW_DIR)/eco.stamp $(FLOW_DIR)/5_route.def $(ECO_SCRIPTS) $(SDC_FILES) $(LAYOUT_SETTINGS); then \
	  echo "eco: up to date"; \
	else \
	  rm -f $(FLOW_DIR)/eco.stamp; \
	  start=$$(date +%s); \
	  ln -sfn $(FLOW_DIR)/5_route.def $(ECO_DIR)/layout/6_final.def; \
	  signoff run $(BASE_SIGNOFF_CONFIG) --only slack --out $(ECO_DIR)/signoff -j $(ECO_SIGNOFF_JOBS) \
	    -D flow=$(patsubst $(CURDIR)/%,%,$(ECO_DIR)/layout) > $(ECO_DIR)/signoff.log 2>&1; \
	  for corner in SS FF; do \
	    test -s $(ECO_PARASITICS)/$$corner.spef || { tail -20 $(ECO_DIR)/signoff.log; \
	      echo "eco: sign-off wrote no $$corner parasitics"; exit 1; }; \
	  done; \
	  grep -E '^ *(PASS|FAIL) +slack' $(ECO_DIR)/signoff.log | sed 's/^ */eco: before, sign-off /'; \
	  $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_PARASITICS=$(ECO_PARASITICS) > $(FLOW_DIR)/eco.log 2>&1 || { tail -30 $(FLOW_DIR)/eco.log; exit 1; }; \
	  grep '^ECO done' $(FLOW_DIR)/eco.log || { tail -30 $(FLOW_DIR)/eco.log; exit 1; }; \
	  $(call WRITE_DEF,$(RESULTS)/5_route.odb,$(FLOW_DIR)/5_eco.def) >> $(FLOW_DIR)/eco.log 2>&1 || exit 1; \
	  echo "eco: $$(( $$(date +%s) - start )) s"; \
	  $(STAMP) write $(FLOW_DIR)/eco.stamp $(FLOW_DIR)/5_route.def $(ECO_SCRIPTS) $(SDC_FILES) $(LAYOUT_SETTINGS); \
	fi

final: eco
	$(call layout_stage,final,$(FLOW_DIR)/5_eco.def $(FLOW_SCRIPTS) $(LAYOUT_SETTINGS),do-finish do-gds,6_final)

# Global route of the placement, for overflow and the congestion map.
.PHONY: congestion
congestion: place
	env ODB_FILE=$(RESULTS)/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR) REPORT_FILE=$(FLOW_DIR)/congestion.rpt \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 \
	  $(LAYOUT_RUN) scripts/congestion.tcl > $(FLOW_DIR)/congestion.log 2>&1 || { tail $(FLOW_DIR)/congestion.log; exit 1; }
	@grep -A14 'Final congestion report' $(FLOW_DIR)/congestion.log

# Worst setup paths of the placement, for the run records.
SLOW_LIBS = $(SYNTH_LIBS)
.PHONY: place-paths
place-paths: place
	env LIB_FILES='$(SLOW_LIBS)' ODB_FILE=$(RESULTS)/3_place.odb SDC_FILE=$(RESULTS)/3_place.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) scripts/report_paths.tcl > $(FLOW_DIR)/place_paths.rpt 2>&1 \
	  || { tail $(FLOW_DIR)/place_paths.rpt; exit 1; }
	@grep -E '^(worst slack|tns)' $(FLOW_DIR)/place_paths.rpt

# Static drop of the power grid at the typical corner, with the
# specification's SRAM power, before the sign-off figure exists.
IR_LIBS = $(foreach vt,$(SYNTH_VTS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))) \
          $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x28.lib
.PHONY: ir-estimate
ir-estimate: place
	env LIB_FILES='$(IR_LIBS)' ODB_FILE=$(RESULTS)/3_place.odb SDC_FILE=$(abspath $(SDC_FILE)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SUPPLY_VOLTS=0.70 REPORT_DIR=$(FLOW_DIR) \
	  $(LAYOUT_RUN) scripts/ir_estimate.tcl > $(FLOW_DIR)/ir_estimate.log 2>&1 || { tail $(FLOW_DIR)/ir_estimate.log; exit 1; }
	@grep -E '^(Net|Total power|Worstcase IR|Percentage)' $(FLOW_DIR)/ir_estimate.log

# CI runs the full-size flow through detailed routing, and on through the
# routed hold repair to the final database.
ci-flow: route check-floorplan final

# PICTURE
LAYOUT_LEFS = $(wildcard $(PLATFORM_DIR)/lef/*tech*.lef) \
              $(foreach vt,L SL,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef)) \
              $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

picture: final
	env LEF_FILES='$(LAYOUT_LEFS)' DEF_FILE=$(FINAL_DEF) IMAGE=$(FLOW_DIR)/layout.png \
	  $(OPENROAD_RUN) scripts/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail $(FLOW_DIR)/picture.log; exit 1; }
	@echo "picture: $(FLOW_DIR)/layout.png"

# FLOORPLAN CHECK
# floorplan_check DEF, log
floorplan_check = env LEF_FILES='$(LAYOUT_LEFS)' FLOW_CONFIG=flow/config.mk DEF_FILE=$(1) \
	$(OPENROAD_RUN) scripts/check_floorplan.tcl > $(2) 2>&1

# The floorplan is held to the starting utilization, the placement to the
# pin sides and to the cells that face each SRAM's pins.
.PHONY: check-floorplan check-floorplan-test
check-floorplan: place
	@$(call floorplan_check,$(FLOW_DIR)/2_floorplan.def,$(FLOW_DIR)/check_floorplan.log) || \
	  { grep -E '^(FAIL|  )' $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@$(call floorplan_check,$(FLOW_DIR)/3_place.def,$(FLOW_DIR)/check_place.log) || \
	  { grep -E '^(FAIL|  )' $(FLOW_DIR)/check_place.log; exit 1; }
	@grep -hE '^(PASS|INFO)' $(FLOW_DIR)/check_floorplan.log $(FLOW_DIR)/check_place.log

# The check must fail on a placed case with one pin on the wrong edge, and
# pass on the design. A spare flop is counted apart from the scan flops,
# while any other plain flop fails, also one that has a spare's name and
# another cell. Those two cases break other rules too, so only their
# scan_flops line is read.
check-floorplan-test: platform check-floorplan
	@mkdir -p $(BUILD)/tests
	@if $(call floorplan_check,tests/cases/floorplan_pin_side.def,$(BUILD)/tests/floorplan_pin_side.log); then \
	  echo "check-floorplan-test: the pin on the wrong edge passed"; exit 1; \
	fi
	@grep 'FAIL pin_side prim_valid on north, expected west' $(BUILD)/tests/floorplan_pin_side.log
	@$(call floorplan_check,tests/cases/floorplan_spare_flop.def,$(BUILD)/tests/floorplan_spare_flop.log) || true
	@grep 'PASS scan_flops 1 scan flops, 0 plain flops, 1 spare flops' $(BUILD)/tests/floorplan_spare_flop.log
	@$(call floorplan_check,tests/cases/floorplan_plain_flop.def,$(BUILD)/tests/floorplan_plain_flop.log) || true
	@grep 'FAIL scan_flops 1 scan flops, 2 plain flops, 0 spare flops' $(BUILD)/tests/floorplan_plain_flop.log

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# PROJECT CHECKS AND EQUIVALENCE
include scripts/eco.mk
include scripts/checks.mk
include scripts/signoff.mk
include tools/checks.mk
include tools/equiv.mk
include scripts/route_checks.mk
include scripts/compare.mk
include scripts/power.mk

# CONTINUOUS INTEGRATION
# The test command of the README: function, layout through placement,
# early sign-off, equivalence and the project's own checks.
.PHONY: ci
ci:
	scripts/ci.sh

# The README's picture: the floorplan of the final layout, with the cells
# coloured by unit, the macros named, the spare clusters marked, and no
# routing.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: doc-picture
doc-picture: final
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) \
	  --image doc/layout.png > $(FLOW_DIR)/floorplan_picture.log 2>&1 || { tail $(FLOW_DIR)/floorplan_picture.log; exit 1; }
	@cat $(FLOW_DIR)/floorplan_picture.log

# The integration notes' pin table, from the final DEF of this layout or of
# FLOW_DIR. Like signoff-steps, it starts no layout stage.
.PHONY: pin-map
pin-map:
	@test -f $(FINAL_DEF) || { echo "pin-map: $(FINAL_DEF) is missing"; exit 1; }
	@$(CHECK_PYTHON) scripts/pin_map.py --def $(FINAL_DEF) --out doc/pin_map.rst

# The integration notes' list of spare cells, found by name on the final
# database of this layout or of FLOW_DIR. Like pin-map, it starts no
# layout stage.
.PHONY: spare-list
spare-list:
	@test -f $(FINAL_ODB) || { echo "spare-list: $(FINAL_ODB) is missing"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@$(call check_run,$(CHECKS_DIR)/spare_list.log,env ODB_FILE=$(FINAL_ODB) SPARE_LIST_OUT=doc/spares.rst \
	  $(LAYOUT_RUN) scripts/spare_list.tcl)
