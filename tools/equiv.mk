# Equivalence by eqcheck, of the last netlist of the flow against the RTL.
# Include after the Makefile has set BUILD, SYNTH_DIR, RESULTS and SYNTH_*.

EQUIV_DIR    = $(BUILD)/equiv
EQUIV_STAGES = $(EQUIV_DIR)/stages

# CHECK SETTINGS
EQUIV_CONSTANTS     = scan_en 0
EQUIV_REMOVED_PORTS = scan_out
EQUIV_PHYSICAL_CELLS = TAPCELL* FILLER*
EQUIV_LAYOUTS       = $(addprefix $(RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
EQUIV_THREADS      ?= 4
EQUIV_WALL         ?= 300
EQUIV_MUTATE_AT     = u_regs.s_axil_rdata D

EQUIV_RUN = env EQUIV_DIR='$(EQUIV_DIR)' EQUIV_LIBS='$(SYNTH_LIBS)' \
	EQUIV_SYNTH_NETLIST='$(SYNTH_DIR)/newquay_bin.v' EQUIV_LAYOUTS='$(EQUIV_LAYOUTS)' \
	EQUIV_CONSTANTS='$(EQUIV_CONSTANTS)' \
	EQUIV_REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' EQUIV_PHYSICAL_CELLS='$(EQUIV_PHYSICAL_CELLS)' \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	EQUIV_MUTATE_AT='$(EQUIV_MUTATE_AT)' GATESYN='$(GATESYN)' LAYPNR='$(LAYPNR)' EQCHECK='$(EQCHECK)' \
	tclsh tools/equiv.tcl

# SYNTHESIS STAGES
# The block's synthesis again, with its inner stages written as hints for
# the search. Its netlist should match the one of make synth. The hints are
# not believed, so a mismatch only slows the search.
EQUIV_STAGES_INPUTS = $(SYNTH_DIR)/newquay_bin.v tools/synth.tcl tools/equiv_stages.tcl

.PHONY: equiv equiv-selftest equiv-stages
equiv-stages: SYNTH_TOP     = newquay_bin
equiv-stages: SYNTH_NETLIST = $(EQUIV_STAGES)/newquay_bin.v
equiv-stages: SYNTH_REPORTS = $(EQUIV_STAGES)/reports
equiv-stages: SYNTH_RTL     = $(RTL_FILES)
equiv-stages: SYNTH_SDC     = $(SDC_FILE)
equiv-stages: synth
	@mkdir -p $(EQUIV_STAGES)
	@if $(STAMP) check $(EQUIV_STAGES)/stages.stamp $(EQUIV_STAGES_INPUTS); then \
	  echo "equiv-stages: up to date"; \
	else \
	  rm -rf $(EQUIV_STAGES)/st; \
	  env EQUIV_STAGES=$(EQUIV_STAGES)/st $(subst tools/synth.tcl,tools/equiv_stages.tcl,$(SYNTH_RUN)) \
	    > $(EQUIV_STAGES)/synth.log 2>&1 || { tail -20 $(EQUIV_STAGES)/synth.log; exit 1; }; \
	  cmp -s $(EQUIV_STAGES)/newquay_bin.v $(SYNTH_DIR)/newquay_bin.v || \
	    echo "equiv-stages: note: the stages come from another netlist than $(SYNTH_DIR)/newquay_bin.v"; \
	  $(STAMP) write $(EQUIV_STAGES)/stages.stamp $(EQUIV_STAGES_INPUTS); \
	fi

# CHECKS
equiv: equiv-stages
	@$(EQUIV_RUN) check

# The netlist must prove and a copy with one gate changed must fail.
equiv-selftest: equiv-stages
	@$(EQUIV_RUN) selftest

# ECO
# A spare-cell patch of the final database (scripts/eco.mk) against the
# netlist of the changed RTL, before any layout work.
ECO_EQUIV_RUN = env EQUIV_DIR='$(ECO_BUILD)/equiv' EQUIV_DESIGN=design.json EQUIV_LIBS='$(SYNTH_LIBS)' \
	EQUIV_GOLDEN='$(ECO_GOLDEN)' EQUIV_CANDIDATE='$(ECO_NETLIST_DIR)/patched.v' \
	EQUIV_CONSTANTS='$(EQUIV_CONSTANTS)' \
	EQUIV_REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	EQCHECK='$(EQCHECK)' tclsh tools/eco_equiv.tcl

.PHONY: eco-equiv
eco-equiv: eco-netlist
	@$(ECO_EQUIV_RUN) check

# The buffer patch must prove and the inverter patch must fail.
ECO_EQUIV_SELFTEST_RUN = $(subst $(ECO_NETLIST_DIR)/patched.v,$(ECO_SELFTEST_DIR)/buffer/patched.v,$(ECO_EQUIV_RUN))

.PHONY: eco-equiv-selftest
eco-equiv-selftest: synth eco-netlist-selftest
	@env EQUIV_WRONG_CANDIDATE='$(ECO_SELFTEST_DIR)/inverter/patched.v' $(ECO_EQUIV_SELFTEST_RUN) selftest

# CHANGE PROOF
# A netlist of the changed RTL against the RTL of CHANGE_BASE, for changes
# that keep function and cycle timing: the block's synthesized netlist, or
# with UNIT=name one unit synthesized alone with its stages. A wrapper of
# several units (nqb_front_end) is synthesized and read on both sides.
# Only a proof passes: no answer within CHANGE_WALL seconds fails.
CHANGE_BASE     ?= 08842b1
CHANGE_WALL     ?= 1800
CHANGE_THREADS  ?= 2
CHANGE_UNIT_DIR  = $(BUILD)/change_equiv/$(UNIT)
CLOCK_PORT      ?= clk

# Wrappers of several units, from the tree on both sides.
CHANGE_WRAPPER_nqb_front_end = tests/compare/nqb_front_end.sv

# Inputs that the change adds to a unit, which the reference takes unread.
CHANGE_NEW_INPUTS_nqb_reg_axil = test_enable
CHANGE_NEW_INPUTS ?= $(CHANGE_NEW_INPUTS_$(UNIT))

# Resets and their length, for units whose registers pair only from reset
# on. Without the reset the lane's row sums, whose width changed, had no
# relation to start from and the search gave no answer.
CHANGE_RESET_nqb_lane       = rst 1
CHANGE_RESET_nqb_edge_setup = rst 1
CHANGE_RESET_nqb_mt_walk    = rst 1
CHANGE_RESET_nqb_front_end  = rst 1
CHANGE_RESET        ?= $(CHANGE_RESET_$(UNIT))
CHANGE_RESET_CYCLES ?= $(if $(UNIT),2,20)

# Registers that no reset sets power up as they are (fixed), unless
# CHANGE_UNSET names another rule, such as chosen_after_reset, which the
# verdict then names as let off.
CHANGE_UNSET ?=

# Self-test points, an instance prefix and pin, for the gate to change.
CHANGE_MUTATE_AT_nqb_lane     = entry[5] D
CHANGE_MUTATE_AT_nqb_reg_axil = s_axil_rdata D
CHANGE_MUTATE_AT ?= $(if $(UNIT),$(CHANGE_MUTATE_AT_$(UNIT)),$(EQUIV_MUTATE_AT))

CHANGE_RUN = env EQUIV_DIR='$(CHANGE_DIR)' EQUIV_LIBS='$(SYNTH_LIBS)' \
	EQUIV_REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' EQUIV_THREADS=$(CHANGE_THREADS) EQUIV_WALL=$(CHANGE_WALL) \
	CHANGE_BASE='$(CHANGE_BASE)' CHANGE_TOP='$(CHANGE_TOP)' CHANGE_NETLIST='$(CHANGE_NETLIST)' \
	CHANGE_STAGES='$(CHANGE_STAGES)' CHANGE_WRAPPER='$(CHANGE_WRAPPER_$(UNIT))' \
	CHANGE_CLOCKS='$(CHANGE_CLOCKS)' CHANGE_CONSTANTS='$(CHANGE_CONSTANTS)' \
	CHANGE_MUTATE_AT='$(CHANGE_MUTATE_AT)' CHANGE_NEW_INPUTS='$(CHANGE_NEW_INPUTS)' CHANGE_UNSET='$(CHANGE_UNSET)' \
	CHANGE_RESET='$(CHANGE_RESET)' CHANGE_RESET_CYCLES=$(CHANGE_RESET_CYCLES) GATESYN='$(GATESYN)' EQCHECK='$(EQCHECK)' \
	tclsh tools/change_equiv.tcl

.PHONY: change-equiv change-equiv-selftest change-unit-stages
change-equiv change-equiv-selftest: CHANGE_DIR       = $(BUILD)/change_equiv/$(or $(UNIT),newquay_bin)
change-equiv change-equiv-selftest: CHANGE_TOP       = $(or $(UNIT),newquay_bin)
change-equiv change-equiv-selftest: CHANGE_NETLIST   = $(if $(UNIT),$(CHANGE_UNIT_DIR)/synth/$(UNIT).v,$(SYNTH_DIR)/newquay_bin.v)
change-equiv change-equiv-selftest: CHANGE_STAGES    = $(if $(UNIT),$(CHANGE_UNIT_DIR)/synth/st,$(EQUIV_STAGES)/st)
change-equiv change-equiv-selftest: CHANGE_CLOCKS    = $(if $(UNIT),$(CLOCK_PORT),core_clk reg_clk)
change-equiv change-equiv-selftest: CHANGE_CONSTANTS = $(if $(UNIT),test_enable 0,$(EQUIV_CONSTANTS))
change-equiv: $(if $(UNIT),change-unit-stages,equiv-stages)
	@$(CHANGE_RUN) check

# The netlist must prove and a copy with one gate turned into its dual
# must not.
change-equiv-selftest: $(if $(UNIT),change-unit-stages,equiv-stages)
	@test -n "$(CHANGE_MUTATE_AT)" || { echo "change-equiv-selftest: no gate is named for $(UNIT)"; exit 1; }
	@$(CHANGE_RUN) selftest

# The unit alone at the full clock, with its synthesis stages for the search.
change-unit-stages: SYNTH_TOP        = $(UNIT)
change-unit-stages: SYNTH_NETLIST    = $(CHANGE_UNIT_DIR)/synth/$(UNIT).v
change-unit-stages: SYNTH_REPORTS    = $(CHANGE_UNIT_DIR)/synth/reports
change-unit-stages: SYNTH_RTL        = $(RTL_FILES) $(CHANGE_WRAPPER_$(UNIT))
change-unit-stages: SYNTH_SDC        =
change-unit-stages: SYNTH_PERIOD     = $(CORE_PERIOD)
change-unit-stages: SYNTH_CLOCK_PORT = $(CLOCK_PORT)
change-unit-stages: platform
	@test -n "$(UNIT)" || { echo "change-unit-stages: UNIT is not set"; exit 1; }
	@rm -rf $(CHANGE_UNIT_DIR)/synth; mkdir -p $(CHANGE_UNIT_DIR)/synth
	@env EQUIV_STAGES=$(CHANGE_UNIT_DIR)/synth/st $(subst tools/synth.tcl,tools/equiv_stages.tcl,$(SYNTH_RUN)) \
	  > $(CHANGE_UNIT_DIR)/synth/synth.log 2>&1 || { tail -20 $(CHANGE_UNIT_DIR)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers)' $(CHANGE_UNIT_DIR)/synth/synth.log
