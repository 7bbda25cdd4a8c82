# ROUTED DESIGN CHECK
# The routed database at both corners against the landing's bars:
# constraints, macros, supply, routing, the router's DRC report and slack
# that signoff/pending does not list. Uses check_run and the selftest_*
# calls of scripts/checks.mk.
ROUTE_CHECK_DIR   = $(BUILD)/route_checks
ROUTE_DB         ?= $(RESULTS)/5_route.odb
ROUTE_DRC_REPORT ?= $(FLOW_DIR)/reports/asap7/newquay_bin/base/5_route_drc.rpt
ROUTE_MODES      ?= func shift
ROUTE_PENDING    ?= signoff/pending
ROUTE_THREADS    ?= 4

ROUTE_VTS        = LVT SLVT
ROUTE_MACRO_LIBS = $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x28.lib
route_libs       = $(foreach vt,$(ROUTE_VTS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))

ROUTE_CHECK_ENV = RC_FILE=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
ROUTE_CHECK_RUN = $(LAYOUT_RUN) scripts/check_route.tcl

.PHONY: check-route check-route-selftest
check-route: $(addprefix check-route-,$(ROUTE_MODES))

# One session for each mode, named by its constraints file.
check-route-% check-route-selftest: NUM_CORES = $(ROUTE_THREADS)
check-route-%: platform
	@mkdir -p $(ROUTE_CHECK_DIR)/$*
	@test -f $(ROUTE_DB) || { echo "FAIL route database $(ROUTE_DB) is missing"; exit 1; }
	@$(call check_run,$(ROUTE_CHECK_DIR)/$*/route.log,env $(ROUTE_CHECK_ENV) ROUTE_DB=$(ROUTE_DB) \
	  SLOW_LIB_FILES='$(call route_libs,SS) $(ROUTE_MACRO_LIBS)' FAST_LIB_FILES='$(call route_libs,FF) $(ROUTE_MACRO_LIBS)' \
	  SDC_FILE=constraints/$*.sdc DRC_REPORT=$(ROUTE_DRC_REPORT) PENDING_FILE=$(ROUTE_PENDING) \
	  ROUTE_CHECK_DIR=$(ROUTE_CHECK_DIR)/$* $(ROUTE_CHECK_RUN))

# SELF-TEST
# A small routed case with two flops and one SRAM passes, and each bad copy
# of it fails with its own line. The SRAM has no timing views here, because
# its pins are left open.
ROUTE_CASES     = tests/cases/route
ROUTE_CASE_LEFS = $(CHECK_TECH_LEF) $(foreach vt,L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(CHECK_LEF_DIR)/fakeram7_64x28.lef

# route_case DEF, SDC, DRC report, pending file (or none)
route_case = env $(ROUTE_CHECK_ENV) LEF_FILES='$(ROUTE_CASE_LEFS)' DEF_FILE=$(ROUTE_CASES)/$(1).def \
	SLOW_LIB_FILES='$(call route_libs,SS)' FAST_LIB_FILES='$(call route_libs,FF)' \
	SDC_FILE=$(ROUTE_CASES)/$(2).sdc DRC_REPORT=$(ROUTE_CASES)/$(3) \
	PENDING_FILE=$(if $(4),$(ROUTE_CASES)/$(4),/dev/null) ROUTE_CHECK_DIR=$(SELFTEST_DIR)/route $(ROUTE_CHECK_RUN)

check-route-selftest: SELFTEST_DIR = $(ROUTE_CHECK_DIR)/selftest
check-route-selftest: platform
	@mkdir -p $(SELFTEST_DIR)
	@$(call selftest_pass,route,$(call route_case,good,clocks,drc_clean.rpt))
	@$(call selftest_pass,route_pending,$(call route_case,good,tight,drc_clean.rpt,pending_all))
	@$(call selftest_fail,route_unconstrained,FAIL unconstrained 1 endpoints,$(call route_case,good,unconstrained,drc_clean.rpt))
	@$(call selftest_fail,route_unmatched,FAIL unmatched_constraints [1-9],$(call route_case,good,unmatched,drc_clean.rpt))
	@$(call selftest_fail,route_macro,FAIL macros 1 macros$(comma) 1 macro faults,$(call route_case,macro_off_track,clocks,drc_clean.rpt))
	@$(call selftest_fail,route_supply,FAIL supply 1 of 6,$(call route_case,no_supply,clocks,drc_clean.rpt))
	@$(call selftest_fail,route_unrouted,FAIL unrouted 1 of 4 nets without wires,$(call route_case,unrouted,clocks,drc_clean.rpt))
	@$(call selftest_fail,route_open,FAIL unrouted 0 of 4 nets without wires$(comma) 1 open,$(call route_case,open,clocks,drc_clean.rpt))
	@$(call selftest_fail,route_drc,FAIL drc 1 violations,$(call route_case,good,clocks,drc_short.rpt))
	@$(call selftest_fail,route_drc_missing,FAIL drc no report,$(call route_case,good,clocks,drc_missing.rpt))
	@$(call selftest_fail,route_slack,FAIL slack_setup_slow .* 1 of them pending,$(call route_case,good,tight,drc_clean.rpt,pending_some))

comma := ,
