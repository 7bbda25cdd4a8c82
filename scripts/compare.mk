# SIDE-BY-SIDE COMPARISON
# A changed unit runs beside the unit of the reference commit on the same
# inputs, and every output is compared in every cycle:
#   make compare UNIT=nqb_edge_setup CYCLES=20000000 SEED=1
# The reference sources are written into the build folder at each run,
# with their modules renamed old_<name>. compare-selftest builds a copy of
# the unit with each fault of COMPARE_FAULTS_<unit> and fails unless the
# comparison catches every one.
COMPARE_REFERENCE ?= 08842b1
COMPARE_DIR        = $(BUILD)/compare
COMPARE_UNITS      = nqb_edge_setup nqb_mt_walk nqb_lane
CYCLES            ?= 20000000
SEED              ?= 1
FAULT_CYCLES      ?= 2000000

# Reference units that each harness instantiates.
COMPARE_OLD_nqb_edge_setup = nqb_edge_setup
COMPARE_OLD_nqb_mt_walk    = nqb_edge_setup nqb_mt_walk
COMPARE_OLD_nqb_lane       = nqb_lane

# Seeded faults, as sed expressions on the unit's source: a cut width and
# a forced output bit for each unit.
COMPARE_FAULTS_nqb_edge_setup = 's/localparam int P_W = 33; /localparam int P_W = 32; /' \
                                's/^  assign out_prim = walk;/  assign out_prim = walk | 887'"'"'d1 << 400;/'
COMPARE_FAULTS_nqb_mt_walk    = 's/localparam int VALUE_W  = 31;/localparam int VALUE_W  = 29;/' \
                                's/issue_mt\[l\]      = \{w2_wy, 1'"'"'\(p \/ 4\), w2_wx, 2'"'"'\(p % 4\)\};/issue_mt[l] = {w2_wy, 1'"'"'(p \/ 4), w2_wx, 2'"'"'(p % 4)} | 9'"'"'(l == 1 \&\& p == 6);/'

COMPARE_FAULTS_nqb_lane       = 's/localparam int ROW_W = COARSE_R_W;/localparam int ROW_W = COARSE_R_W - 1;/' \
                                's/assign result.mask    = mask;/assign result.mask    = mask | 64'"'"'h200;/'

COMPARE_SUPPORT = $(RTL_PACKAGE) rtl/nqb_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv tests/compare/compare_pkg.sv
COMPARE_VERILATOR = verilator --binary --timing -O2 -CFLAGS -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl

# compare_build folder, unit source
define compare_build
	@mkdir -p $(1)/old
	@for unit in $(COMPARE_OLD_$(UNIT)); do \
	  git show $(COMPARE_REFERENCE):rtl/$$unit.sv | sed -E 's/^module '$$unit'\b/module old_'$$unit'/' > $(1)/old/old_$$unit.sv || exit 1; \
	  grep -q "^module old_$$unit" $(1)/old/old_$$unit.sv || { echo "compare: no module $$unit at $(COMPARE_REFERENCE)"; exit 1; }; \
	done
	@$(COMPARE_VERILATOR) --top-module $(UNIT)_compare --Mdir $(1)/obj -o ../sim \
	  $(COMPARE_SUPPORT) $(addprefix $(1)/old/old_,$(addsuffix .sv,$(COMPARE_OLD_$(UNIT)))) \
	  $(filter-out rtl/$(UNIT).sv,$(patsubst %,rtl/%.sv,$(filter-out $(UNIT),$(COMPARE_OLD_$(UNIT))))) \
	  $(2) tests/compare/$(UNIT)_compare.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

.PHONY: compare compare-selftest
compare:
	@test -n "$(filter $(UNIT),$(COMPARE_UNITS))" || { echo "compare: UNIT must be one of $(COMPARE_UNITS)"; exit 1; }
	$(call compare_build,$(COMPARE_DIR)/$(UNIT),rtl/$(UNIT).sv)
	@start=$$(date +%s); \
	$(COMPARE_DIR)/$(UNIT)/sim +cycles=$(CYCLES) +seed=$(SEED) > $(COMPARE_DIR)/$(UNIT)/run_$(SEED).log 2>&1; status=$$?; \
	grep -E '^(compare|MISMATCH)' $(COMPARE_DIR)/$(UNIT)/run_$(SEED).log || tail -5 $(COMPARE_DIR)/$(UNIT)/run_$(SEED).log; \
	echo "compare: $(UNIT) $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q "^compare: $(UNIT) $(CYCLES) cycles compared, no mismatch" $(COMPARE_DIR)/$(UNIT)/run_$(SEED).log

compare-selftest:
	@test -n "$(filter $(UNIT),$(COMPARE_UNITS))" || { echo "compare-selftest: UNIT must be one of $(COMPARE_UNITS)"; exit 1; }
	@number=0; for fault in $(COMPARE_FAULTS_$(UNIT)); do \
	  number=$$((number + 1)); folder=$(COMPARE_DIR)/$(UNIT)_fault$$number; mkdir -p $$folder; \
	  sed -E "$$fault" rtl/$(UNIT).sv > $$folder/$(UNIT).sv; \
	  if cmp -s rtl/$(UNIT).sv $$folder/$(UNIT).sv; then echo "compare-selftest: fault $$number changed nothing"; exit 1; fi; \
	  $(MAKE) --no-print-directory compare-fault UNIT=$(UNIT) FAULT_FOLDER=$$folder || exit 1; \
	done

.PHONY: compare-fault
compare-fault:
	$(call compare_build,$(FAULT_FOLDER),$(FAULT_FOLDER)/$(UNIT).sv)
	@if $(FAULT_FOLDER)/sim +cycles=$(FAULT_CYCLES) +seed=$(SEED) > $(FAULT_FOLDER)/run.log 2>&1; then \
	  echo "compare-selftest: $(notdir $(FAULT_FOLDER)) passed $(FAULT_CYCLES) cycles"; exit 1; \
	fi
	@grep -m1 '^MISMATCH' $(FAULT_FOLDER)/run.log | sed 's/^/compare-selftest: $(notdir $(FAULT_FOLDER)) caught: /' \
	  || { echo "compare-selftest: $(notdir $(FAULT_FOLDER)) failed without a mismatch"; tail -5 $(FAULT_FOLDER)/run.log; exit 1; }
