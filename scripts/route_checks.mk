# ROUTED DESIGN CHECK
# The routed database at both corners against the landing's bars:
# constraints, macros, supply, routing, the router's DRC check of the
# database and slack that signoff/pending does not list. Uses check_run and
# the selftest_* calls of scripts/checks.mk.
ROUTE_CHECK_DIR   = $(BUILD)/route_checks
ROUTE_DB         ?= $(RESULTS)/5_route.odb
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
	  SDC_FILE=constraints/$*.sdc DRC_REPORT=$(ROUTE_CHECK_DIR)/$*/route_drc.rpt PENDING_FILE=$(ROUTE_PENDING) \
	  ROUTE_CHECK_DIR=$(ROUTE_CHECK_DIR)/$* $(ROUTE_CHECK_RUN))

# SELF-TEST
# A small routed case with two flops and one SRAM passes, and each bad copy
# of it fails with its own line. The SRAM has no timing views here, because
# its pins are left open. In drc_short a branch of n1 drops a via onto the
# clock wire. route_drc_missing sends the DRC report to a folder that does
# not exist, so the router's check gives no verdict.
ROUTE_CASES     = tests/cases/route
ROUTE_CASE_LEFS = $(CHECK_TECH_LEF) $(foreach vt,L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(CHECK_LEF_DIR)/fakeram7_64x28.lef

# route_case DEF, SDC, pending file (or none), DRC report (or the case's own)
route_case = env $(ROUTE_CHECK_ENV) LEF_FILES='$(ROUTE_CASE_LEFS)' DEF_FILE=$(ROUTE_CASES)/$(1).def \
	SLOW_LIB_FILES='$(call route_libs,SS)' FAST_LIB_FILES='$(call route_libs,FF)' \
	SDC_FILE=$(ROUTE_CASES)/$(2).sdc DRC_REPORT=$(or $(4),$(SELFTEST_DIR)/route/$(1)_drc.rpt) \
	PENDING_FILE=$(if $(3),$(ROUTE_CASES)/$(3),/dev/null) ROUTE_CHECK_DIR=$(SELFTEST_DIR)/route $(ROUTE_CHECK_RUN)

check-route-selftest: SELFTEST_DIR = $(ROUTE_CHECK_DIR)/selftest
check-route-selftest: platform
	@mkdir -p $(SELFTEST_DIR)/route
	@$(call selftest_pass,route,$(call route_case,good,clocks))
	@$(call selftest_pass,route_pending,$(call route_case,good,tight,pending_all))
	@$(call selftest_fail,route_unconstrained,FAIL unconstrained 1 endpoints,$(call route_case,good,unconstrained))
	@$(call selftest_fail,route_unmatched,FAIL unmatched_constraints [1-9],$(call route_case,good,unmatched))
	@$(call selftest_fail,route_macro,FAIL macros 1 macros$(comma) 1 macro faults,$(call route_case,macro_off_track,clocks))
	@$(call selftest_fail,route_supply,FAIL supply 1 of 6,$(call route_case,no_supply,clocks))
	@$(call selftest_fail,route_unrouted,FAIL unrouted 1 of 4 nets without wires,$(call route_case,unrouted,clocks))
	@$(call selftest_fail,route_open,FAIL unrouted 0 of 4 nets without wires$(comma) 1 open,$(call route_case,open,clocks))
	@$(call selftest_fail,route_drc,FAIL drc 1 violations,$(call route_case,drc_short,clocks))
	@$(call selftest_fail,route_drc_missing,FAIL drc no verdict,$(call route_case,good,clocks,,$(SELFTEST_DIR)/route/none/drc.rpt))
	@$(call selftest_fail,route_slack,FAIL slack_setup_slow .* 1 of them pending,$(call route_case,good,tight,pending_some))

comma := ,
