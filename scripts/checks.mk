# PROJECT CHECKS
# The targets that sign-off does not measure: the stack, the layers of
# signals and supply pins, the SLVT share and the clock insertion delay, all
# on the final layout, and the hand-off views. check-xstate stands in
# tools/checks.mk.
CHECKS_DIR   ?= $(CURDIR)/build/checks
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_OPENROAD ?= openroad -no_splash -exit
CHECK_STA    ?= sta -no_splash -exit

# The final layout: the final stage's own outputs, and its DEF as the
# Makefile writes it.
FINAL_ODB     ?= $(RESULTS)/6_final.odb
FINAL_DEF     ?= $(FLOW_DIR)/6_final.def
FINAL_GDS     ?= $(RESULTS)/6_final.gds
FINAL_NETLIST ?= $(RESULTS)/6_final.v
FINAL_SPEF    ?= $(RESULTS)/6_final.spef

CHECK_LEF_DIR  = $(PLATFORM_DIR)/lef
CHECK_TECH_LEF = $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef
CHECK_LEFS     = $(CHECK_TECH_LEF) $(foreach vt,L SL R,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(CHECK_LEF_DIR)/fakeram7_64x256.lef $(CHECK_LEF_DIR)/fakeram7_64x28.lef

# check_run LOG, command: prints the verdict lines and keeps the exit status
check_run = $(2) > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL|INFO|  )' $(1) || tail -5 $(1); exit $$status

.PHONY: check-stack check-layers check-vt check-insertion check-selftest

# STACK
check-stack: platform
	@mkdir -p $(CHECKS_DIR)
	@$(call check_run,$(CHECKS_DIR)/stack.log,$(CHECK_PYTHON) scripts/check_stack.py --gds $(FINAL_GDS) \
	  --def $(FINAL_DEF) --lef $(CHECK_TECH_LEF))

# LAYERS
check-layers: platform
	@mkdir -p $(CHECKS_DIR)
	@$(call check_run,$(CHECKS_DIR)/layers.log,env LEF_FILES='$(CHECK_LEFS)' DEF_FILE=$(FINAL_DEF) \
	  $(CHECK_OPENROAD) scripts/check_layers.tcl)

# THRESHOLD MIX
check-vt: platform
	@mkdir -p $(CHECKS_DIR)
	@$(call check_run,$(CHECKS_DIR)/vt.log,env LEF_FILES='$(CHECK_LEFS)' DEF_FILE=$(FINAL_DEF) \
	  $(CHECK_OPENROAD) scripts/check_vt.tcl)

# MASKS
# A metal-only ECO may change only metal and via layers. The layers that
# differ between this layout's GDS and the ECO's (MASKS_NEW) are listed
# with the area of their difference, and any other layer that differs
# fails. Layers are named from the derived platform's layer map.
MASKS_BASE ?= $(RESULTS)/6_final.gds
MASKS_NEW  ?=
MASKS_TECH  = $(PLATFORM_DIR)/KLayout

# masks_run base GDS, new GDS
masks_run = $(CHECK_PYTHON) scripts/check_masks.py --tech $(MASKS_TECH) --base $(1) --new $(2)

.PHONY: check-masks
check-masks: platform
	@test -n "$(MASKS_NEW)" || { echo "check-masks: give the ECO's GDS as MASKS_NEW=FILE"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@$(call check_run,$(CHECKS_DIR)/masks.log,$(call masks_run,$(MASKS_BASE),$(MASKS_NEW)) --report $(CHECKS_DIR)/masks.txt)

# CORNERS
CORNER_VTS         = LVT SLVT
CORNER_KIT_slow    = SS
CORNER_KIT_fast    = FF
CORNER_KIT_typical = TT
corner_libs = $(foreach vt,$(CORNER_VTS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
              $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x28.lib
CORNER_LIBS_slow    = $(call corner_libs,SS)
CORNER_LIBS_fast    = $(call corner_libs,FF)
CORNER_LIBS_typical = $(call corner_libs,TT)

# INSERTION DELAY
# One timer session for each mode and corner. ASAP7 has one set of
# extraction rules, so every corner reads the same SPEF unless
# INSERTION_SPEF_<corner> names its own; make signoff gives each corner the
# parasitics that the sign-off run extracted for it. The same session prints
# each clock's mean arrival and its skew at the port registers, which the
# integration notes give to the top.
INSERTION_MODES   = func shift
INSERTION_CORNERS = slow fast typical
INSERTION_RUNS = $(foreach mode,$(INSERTION_MODES),$(foreach corner,$(INSERTION_CORNERS),$(mode)-$(corner)))
INSERTION_SPEF_slow    ?= $(FINAL_SPEF)
INSERTION_SPEF_fast    ?= $(FINAL_SPEF)
INSERTION_SPEF_typical ?= $(FINAL_SPEF)

# insertion_run LOG, mode, corner, libraries, netlist, top, SPEF, SDC
insertion_run = $(call check_run,$(1),env MODE=$(2) CORNER=$(3) LIB_FILES='$(4)' NETLIST=$(5) DESIGN_TOP=$(6) \
	SPEF_FILE=$(7) SDC_FILE=$(8) $(CHECK_STA) scripts/check_insertion.tcl)

check-insertion: $(addprefix check-insertion-,$(INSERTION_RUNS))

check-insertion-%: MODE_NAME = $(firstword $(subst -, ,$*))
check-insertion-%: CORNER_NAME = $(lastword $(subst -, ,$*))
check-insertion-%: platform
	@mkdir -p $(CHECKS_DIR)
	@$(call insertion_run,$(CHECKS_DIR)/insertion_$*.log,$(MODE_NAME),$(CORNER_NAME),$(CORNER_LIBS_$(CORNER_NAME)),$(FINAL_NETLIST),newquay_bin,$(INSERTION_SPEF_$(CORNER_NAME)),constraints/$(MODE_NAME).sdc)

# HAND-OFF VIEWS
# The abstract must end at M7 with its supply pins there, and each timing
# view must have the netlist's ports and its own corner's operating point.
VIEWS_DIR   ?= $(BUILD)/views
VIEW_TOP     = newquay_bin
VIEW_CORNERS = slow typical fast
VIEW_MODES   = func shift
view_kit_lib = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(CORNER_KIT_$(1))_nldm_220123.lib

.PHONY: check-views
check-views: platform
	@mkdir -p $(CHECKS_DIR)
	@$(call check_run,$(CHECKS_DIR)/views.log,$(CHECK_PYTHON) scripts/check_views.py \
	  --netlist $(VIEWS_DIR)/$(VIEW_TOP).v --def $(FINAL_DEF) --tech-lef $(CHECK_TECH_LEF) \
	  --lef $(VIEWS_DIR)/$(VIEW_TOP).lef --gds $(VIEWS_DIR)/$(VIEW_TOP).gds --spef $(VIEWS_DIR)/$(VIEW_TOP).spef \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner):$(VIEWS_DIR)/$(VIEW_TOP)_$(corner).lib:$(call view_kit_lib,$(corner))) \
	  $(foreach mode,$(VIEW_MODES),--sdc $(mode):$(VIEWS_DIR)/$(VIEW_TOP)_$(mode).sdc))

# SELF-TEST
# Each check must fail on its bad case with the expected line, and pass on
# a good case of the same kind. The four-state check's part is
# check-xstate-selftest in tools/checks.mk.
SELFTEST_DIR = $(CHECKS_DIR)/selftest
CASES        = tests/cases
KIT_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CASE_LEFS    = $(CHECK_TECH_LEF) $(foreach vt,L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# selftest_pass NAME, command
selftest_pass = $(2) > $(SELFTEST_DIR)/$(1).log 2>&1 && echo "selftest $(1): passes on its good case" || \
	{ echo "selftest $(1): failed on its good case"; tail -5 $(SELFTEST_DIR)/$(1).log; exit 1; }
# selftest_fail NAME, expected line, command
selftest_fail = if $(3) > $(SELFTEST_DIR)/$(1).log 2>&1; then echo "selftest $(1): passed on its bad case"; exit 1; fi; \
	grep -q '$(2)' $(SELFTEST_DIR)/$(1).log && echo "selftest $(1): fails as it should ($(2))" || \
	{ echo "selftest $(1): failed without '$(2)'"; tail -5 $(SELFTEST_DIR)/$(1).log; exit 1; }

stack_case  = $(CHECK_PYTHON) scripts/check_stack.py --gds $(SELFTEST_DIR)/$(1).gds --def $(CASES)/stack/$(2).def \
	--lef $(CHECK_TECH_LEF)
layers_case = env LEF_FILES='$(1) $(wordlist 2,3,$(CASE_LEFS))' DEF_FILE=$(CASES)/layers/$(2).def \
	$(CHECK_OPENROAD) scripts/check_layers.tcl
vt_case     = env LEF_FILES='$(CASE_LEFS)' DEF_FILE=$(CASES)/vt/$(1).def $(CHECK_OPENROAD) scripts/check_vt.tcl
views_case = $(CHECK_PYTHON) scripts/check_views.py --netlist $(CASES)/views/ports.v --tech-lef $(CHECK_TECH_LEF) \
	--lef $(CASES)/views/$(1) --liberty slow:$(CASES)/views/$(2):$(call view_kit_lib,slow)
masks_case = $(call masks_run,$(SELFTEST_DIR)/masks_base.gds,$(SELFTEST_DIR)/masks_$(1).gds)
insertion_case = env MODE=case CORNER=slow LIB_FILES='$(CORNER_LIBS_slow)' NETLIST=$(CASES)/insertion/clock_tree.v \
	DESIGN_TOP=clock_case SPEF_FILE=$(CASES)/insertion/$(1).spef SDC_FILE=$(CASES)/insertion/$(2).sdc \
	$(CHECK_STA) scripts/check_insertion.tcl

check-selftest: platform check-xstate-selftest
	@mkdir -p $(SELFTEST_DIR)
	@$(CHECK_PYTHON) $(CASES)/stack/make_gds.py $(SELFTEST_DIR)
	@$(call selftest_pass,stack,$(call stack_case,m7_strap,supply_grid))
	@$(call selftest_fail,stack_m8,FAIL removed_layers shapes on M8,$(call stack_case,m8_strap,supply_grid))
	@$(call selftest_fail,stack_wide_strap,FAIL power_share_M7,$(call stack_case,m7_strap,wide_strap))
	@$(call selftest_pass,layers,$(call layers_case,$(CHECK_TECH_LEF),routed_ok))
	@$(call selftest_fail,layers_m1,wire on M1 outside a pin,$(call layers_case,$(CHECK_TECH_LEF),signal_m1))
	@$(call selftest_fail,layers_m8,wire on M8,$(call layers_case,$(KIT_TECH_LEF),signal_m8))
	@$(call selftest_fail,layers_supply_pin,supply pin VDD on M6,$(call layers_case,$(CHECK_TECH_LEF),supply_pin_m6))
	@$(call selftest_pass,layers_patch,$(call layers_case,$(CHECK_TECH_LEF),routed_patch))
	@$(call selftest_fail,layers_patch_m1,wire on M1 outside a pin at (1681 125),$(call layers_case,$(CHECK_TECH_LEF),patch_m1))
	@$(call selftest_pass,vt,$(call vt_case,lvt_mostly))
	@$(call selftest_fail,vt_slvt,FAIL slvt_share,$(call vt_case,slvt_heavy))
	@$(call selftest_pass,insertion,$(call insertion_case,light,clocks))
	@$(call selftest_fail,insertion_long,FAIL insertion core_clk,$(call insertion_case,heavy,clocks))
	@$(call selftest_fail,insertion_slew,FAIL clock_slew,$(call insertion_case,light,clock_slew_limit))
	@$(call selftest_fail,insertion_parasitics,FAIL clock_parasitics,$(call insertion_case,clock_unannotated,clocks))
	@$(call selftest_pass,views,$(call views_case,block.lef,timing_slow.lib))
	@$(call selftest_fail,views_m8,FAIL views lef.*layers above M7,$(call views_case,top_m8.lef,timing_slow.lib))
	@$(call selftest_fail,views_corner,FAIL views liberty_slow.*nom_voltage,$(call views_case,block.lef,timing_wrong_corner.lib))
	@$(call selftest_fail,views_cuts,FAIL views lef.*not blocked: V0,$(call views_case,block_metal_only.lef,timing_slow.lib))
	@$(CHECK_PYTHON) $(CASES)/masks/make_gds.py $(SELFTEST_DIR)
	@$(call selftest_pass,masks,$(call masks_case,base))
	@$(call selftest_pass,masks_metal,$(call masks_case,metal))
	@grep -q 'PASS masks only metal and via layers differ: M2, V1 (' $(SELFTEST_DIR)/masks_metal.log || \
	  { echo "selftest masks_metal: M2 and V1 are not listed"; exit 1; }
	@$(call selftest_fail,masks_moved_cell,FAIL masks base layers differ: .*GATE (7/0),$(call masks_case,moved_cell))
	@$(call selftest_fail,masks_cell_master,FAIL masks base layers differ: GATE (7/0),$(call masks_case,cell_master))
	@$(call selftest_fail,masks_unreadable,FAIL masks cannot compare,$(call masks_case,absent))

# SCAN SHIFT
# The netlist of the placed layout, or of SCAN_LAYOUT once the flow goes
# further, shifts a pattern through every chain. The self-test breaks one
# link of chain 5 in its own copy, since CI runs it beside the check, and
# needs that chain to fail.
SCAN_LAYOUT  ?= $(RESULTS)/3_place.odb
SCAN_DIR      = $(CHECKS_DIR)/scan
SCAN_THREADS ?= 4
SCAN_RUN      = $(CHECK_PYTHON) scripts/check_scan.py --threads $(SCAN_THREADS)

# scan_netlist FILE: the layout's netlist without physical cells
scan_netlist = mkdir -p $(dir $(1)) && env NETLIST_FROM=$(SCAN_LAYOUT) NETLIST_TO=$(1) \
	NETLIST_REMOVE_CELLS='TAPCELL* FILLER*' $(LAYOUT_RUN) scripts/write_netlist.tcl > $(1).log 2>&1 || \
	{ tail -5 $(1).log; exit 1; }

.PHONY: check-scan check-scan-selftest
check-scan: platform
	@$(call scan_netlist,$(SCAN_DIR)/netlist.v)
	@$(call check_run,$(SCAN_DIR)/scan.log,$(SCAN_RUN) --netlist $(SCAN_DIR)/netlist.v --out $(SCAN_DIR)/run)

check-scan-selftest: platform
	@$(call scan_netlist,$(SELFTEST_DIR)/scan/netlist.v)
	@$(CHECK_PYTHON) scripts/netlist_break_scan.py $(SELFTEST_DIR)/scan/netlist.v $(SELFTEST_DIR)/scan/broken.v 5
	@$(call selftest_fail,scan_link,FAIL scan chain 5: [0-9]* flops traced,$(SCAN_RUN) --netlist $(SELFTEST_DIR)/scan/broken.v --out $(SELFTEST_DIR)/scan/run)
