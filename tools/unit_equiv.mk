# Proof by eqcheck of a changed unit against the same unit at the reference
# commit: the unit's netlist from gatesyn against the reference RTL.
#   make unit-equiv UNIT=nqb_edge_setup
#   make unit-equiv UNIT=nqb_front_end    (setup and walker together)
# The netlist is synthesized as make synth-unit does it. Registers are free,
# so the proof covers a changed pipeline, and an answer within
# UNIT_EQUIV_WALL seconds is required: exit 2 (no answer) fails.
UNIT_EQUIV_DIR      = $(BUILD)/unit_equiv
UNIT_EQUIV_WALL    ?= 1800
UNIT_EQUIV_THREADS ?= 2
UNIT_EQUIV_REFERENCE ?= 08842b1

# Registers that no reset sets power up as they are (fixed), unless
# UNIT_EQUIV_UNSET names another rule, such as chosen_after_reset, which
# the verdict then names as let off.
UNIT_EQUIV_UNSET ?=

# Units of each proof, and the project files around them.
UNIT_EQUIV_UNITS_nqb_edge_setup = nqb_edge_setup
UNIT_EQUIV_UNITS_nqb_mt_walk    = nqb_mt_walk
UNIT_EQUIV_UNITS_nqb_lane       = nqb_lane
UNIT_EQUIV_UNITS_nqb_front_end  = nqb_edge_setup nqb_mt_walk
UNIT_EQUIV_WRAPPER_nqb_front_end = tests/compare/nqb_front_end.sv
UNIT_EQUIV_SUPPORT = $(RTL_PACKAGE) rtl/nqb_clock_gate.sv

.PHONY: unit-equiv unit-equiv-netlist
unit-equiv-netlist: SYNTH_TOP     = $(UNIT)
unit-equiv-netlist: SYNTH_NETLIST = $(UNIT_EQUIV_DIR)/$(UNIT)/synth/$(UNIT).v
unit-equiv-netlist: SYNTH_REPORTS = $(UNIT_EQUIV_DIR)/$(UNIT)/synth
unit-equiv-netlist: SYNTH_RTL     = $(RTL_FILES) $(UNIT_EQUIV_WRAPPER_$(UNIT))
unit-equiv-netlist: SYNTH_SDC     =
unit-equiv-netlist: SYNTH_PERIOD  = $(CORE_PERIOD)
unit-equiv-netlist: SYNTH_CLOCK_PORT = clk
unit-equiv-netlist: platform
	@mkdir -p $(UNIT_EQUIV_DIR)/$(UNIT)/synth
	@$(SYNTH_RUN) > $(UNIT_EQUIV_DIR)/$(UNIT)/synth/synth.log 2>&1 || { tail -20 $(UNIT_EQUIV_DIR)/$(UNIT)/synth/synth.log; exit 1; }
	@grep -E '^cells' $(UNIT_EQUIV_DIR)/$(UNIT)/synth/synth.log

unit-equiv: unit-equiv-netlist
	@test -n "$(UNIT_EQUIV_UNITS_$(UNIT))" || { echo "unit-equiv: no proof is set up for $(UNIT)"; exit 1; }
	@env UNIT_EQUIV_DIR='$(UNIT_EQUIV_DIR)/$(UNIT)' UNIT_EQUIV_TOP='$(UNIT)' \
	  UNIT_EQUIV_UNITS='$(UNIT_EQUIV_UNITS_$(UNIT))' UNIT_EQUIV_WRAPPER='$(UNIT_EQUIV_WRAPPER_$(UNIT))' \
	  UNIT_EQUIV_SUPPORT='$(UNIT_EQUIV_SUPPORT)' UNIT_EQUIV_REFERENCE='$(UNIT_EQUIV_REFERENCE)' \
	  UNIT_EQUIV_LIBS='$(SYNTH_LIBS)' UNIT_EQUIV_WALL=$(UNIT_EQUIV_WALL) UNIT_EQUIV_THREADS=$(UNIT_EQUIV_THREADS) \
	  UNIT_EQUIV_MUTANT='$(UNIT_EQUIV_MUTANT)' UNIT_EQUIV_UNSET='$(UNIT_EQUIV_UNSET)' GATESYN='$(GATESYN)' EQCHECK='$(EQCHECK)' \
	  tclsh tools/unit_equiv.tcl

# SELFTEST
# The netlist with one two-input gate in the fan-in of UNIT_EQUIV_MUTATE_AT
# turned into its dual must fail, by a difference or by no answer.
UNIT_EQUIV_MUTATE_AT_nqb_lane = entry[5] D

.PHONY: unit-equiv-selftest
unit-equiv-selftest:
	@test -n "$(UNIT_EQUIV_MUTATE_AT_$(UNIT))" || { echo "unit-equiv-selftest: no gate is named for $(UNIT)"; exit 1; }
	@mkdir -p $(UNIT_EQUIV_DIR)
	@$(MAKE) --no-print-directory unit-equiv UNIT=$(UNIT) UNIT_EQUIV_MUTANT='$(UNIT_EQUIV_MUTATE_AT_$(UNIT))' \
	  > $(UNIT_EQUIV_DIR)/$(UNIT)_selftest.log 2>&1; \
	grep -E '^unit-equiv: $(UNIT) (not equal|no answer)' $(UNIT_EQUIV_DIR)/$(UNIT)_selftest.log \
	  || { tail -5 $(UNIT_EQUIV_DIR)/$(UNIT)_selftest.log; echo "unit-equiv-selftest: the changed netlist was not caught"; exit 1; }
