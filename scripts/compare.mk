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
COMPARE_UNITS      = nqb_edge_setup nqb_mt_walk nqb_lane nqb_block_queue nqb_axi_wr nqb_merge_bank \
                     nqb_frame_ctrl nqb_reg_axil newquay_bin
CYCLES            ?= 20000000
SEED              ?= 1
FAULT_CYCLES      ?= 2000000

# Reference units that each harness instantiates.
COMPARE_OLD_nqb_edge_setup = nqb_edge_setup
COMPARE_OLD_nqb_mt_walk    = nqb_edge_setup nqb_mt_walk
COMPARE_OLD_nqb_lane       = nqb_lane
COMPARE_OLD_nqb_block_queue = nqb_block_queue
COMPARE_OLD_nqb_axi_wr      = nqb_axi_wr
COMPARE_OLD_nqb_merge_bank  = nqb_merge_bank
COMPARE_OLD_nqb_frame_ctrl  = nqb_frame_ctrl
COMPARE_OLD_nqb_reg_axil    = nqb_reg_axil
COMPARE_OLD_newquay_bin     = $(basename $(notdir $(filter-out $(RTL_PACKAGE),$(RTL_FILES))))

# Unchanged units beside them, new sources. A reference unit instantiates
# the new copy of any unit that its list does not rename.
COMPARE_NEW_nqb_edge_setup  =
COMPARE_NEW_nqb_mt_walk     = nqb_edge_setup
COMPARE_NEW_nqb_lane        =
COMPARE_NEW_nqb_block_queue = nqb_sram_64x256 nqb_reset_pipe
COMPARE_NEW_nqb_axi_wr      = nqb_reset_pipe
COMPARE_NEW_nqb_merge_bank  = nqb_sram_64x256 nqb_sram_64x28 nqb_block_alloc nqb_reset_pipe
COMPARE_NEW_nqb_frame_ctrl  = nqb_reset_pipe
COMPARE_NEW_nqb_reg_axil    = nqb_reset_pipe
COMPARE_NEW_newquay_bin     = $(filter-out newquay_bin nqb_clock_gate,$(COMPARE_OLD_newquay_bin))

# Seeded faults, as sed expressions on the unit's source: a cut width and
# a forced output bit for each unit.
COMPARE_FAULTS_nqb_edge_setup = 's/localparam int P_W = 33; /localparam int P_W = 32; /' \
                                's/^  assign out_prim = walk;/  assign out_prim = walk | 887'"'"'d1 << 400;/'
COMPARE_FAULTS_nqb_mt_walk    = 's/localparam int VALUE_W  = 31;/localparam int VALUE_W  = 29;/' \
                                's/issue_mt\[l\]      = \{w2_wy, 1'"'"'\(p \/ 4\), w2_wx, 2'"'"'\(p % 4\)\};/issue_mt[l] = {w2_wy, 1'"'"'(p \/ 4), w2_wx, 2'"'"'(p % 4)} | 9'"'"'(l == 1 \&\& p == 6);/'

COMPARE_FAULTS_nqb_lane       = 's/localparam int ROW_W = COARSE_R_W;/localparam int ROW_W = COARSE_R_W - 1;/' \
                                's/assign result.mask    = mask;/assign result.mask    = mask | 64'"'"'h200;/'

# Release 2.0 clock gates: an enable term dropped, then an output bit forced.
COMPARE_FAULTS_nqb_block_queue = 's/assign group_write = sram_write & \(queue_write\[5:3\] == 3'"'"'\(g\)\);/assign group_write = sram_write \& (queue_write[5:3] == 3'"'"'(g)) \& ~queue_write[0];/' \
                                 's/assign blk_addr  = stage_addr\[stage_read\];/assign blk_addr  = stage_addr[stage_read] | 34'"'"'h4;/'
COMPARE_FAULTS_nqb_axi_wr      = 's/assign group_write = take & \(pending_write\[4:2\] == 3'"'"'\(g\)\);/assign group_write = take \& (pending_write[4:2] == 3'"'"'(g)) \& ~pending_write[0];/' \
                                 's/assign m_axi_awaddr  = \{aw_addr_q, 6'"'"'d0\};/assign m_axi_awaddr  = {aw_addr_q, 6'"'"'d1};/'
COMPARE_FAULTS_nqb_merge_bank  = 's/\.enable      \(frame_start \| s1_take \| closing\),/.enable      (s1_take | closing),/' \
                                 's/assign flush_index = o_index;/assign flush_index = o_index | 28'"'"'h40;/'
COMPARE_FAULTS_nqb_frame_ctrl  = '/u_params_gate/,/gated_clk/s/\.reset       \(rst\),/.reset       (1'"'"'b0),/' \
                                 's/status.prims_discarded = prims_discarded;/status.prims_discarded = prims_discarded | 32'"'"'h100;/'
COMPARE_FAULTS_nqb_reg_axil    = '/u_params_gate/,/gated_clk/s/\.enable      \(start_accept\),/.enable      (start_accept \& ~w_data[1]),/' \
                                 's/assign cmd.params    = params;/assign cmd.params    = params ^ 1;/'
# Whole block: the write master's early port reset dropped, then a scan
# output forced.
COMPARE_FAULTS_newquay_bin     = 's/    \.port_rst      \(core_port_rst\),/    .port_rst      (1'"'"'b0),/' \
                                 's/assign scan_out = '"'"'0;/assign scan_out = 32'"'"'h80;/'

COMPARE_SUPPORT = $(RTL_PACKAGE) rtl/nqb_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_64x256.sv \
                  sim/fakeram7_64x28.sv tests/compare/compare_pkg.sv
COMPARE_VERILATOR = verilator --binary --timing -O2 -CFLAGS -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl

# compare_build folder, unit source
# Every name of the reference list is renamed in every reference file, so
# the reference block instantiates only reference units.
define compare_build
	@mkdir -p $(1)/old
	@names=$$(echo $(COMPARE_OLD_$(UNIT)) | tr ' ' '|'); \
	for unit in $(COMPARE_OLD_$(UNIT)); do \
	  git show $(COMPARE_REFERENCE):rtl/$$unit.sv | sed -E 's/\b('"$$names"')\b/old_\1/g' > $(1)/old/old_$$unit.sv || exit 1; \
	  grep -q "^module old_$$unit" $(1)/old/old_$$unit.sv || { echo "compare: no module $$unit at $(COMPARE_REFERENCE)"; exit 1; }; \
	done
	@$(COMPARE_VERILATOR) --top-module $(UNIT)_compare --Mdir $(1)/obj -o ../sim \
	  $(COMPARE_SUPPORT) $(addprefix $(1)/old/old_,$(addsuffix .sv,$(COMPARE_OLD_$(UNIT)))) \
	  $(patsubst %,rtl/%.sv,$(COMPARE_NEW_$(UNIT))) \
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
