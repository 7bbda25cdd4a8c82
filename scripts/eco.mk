# FUNCTIONAL ECO
# Release 1.2 is a metal-only change on the release 1.1 layout. rtl/, tb/
# and the layout scripts stay as they were at 1.1, so that make rebuilds
# the 1.1 database exactly; the change is a set of patches in eco/, which
# are applied to a copy of the sources in build/eco/src.
ECO_BUILD   = $(BUILD)/eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f))

.PHONY: eco-src
eco-src:
	@mkdir -p $(ECO_BUILD)
	@if $(STAMP) check $(ECO_BUILD)/src.stamp $(ECO_SOURCES) $(ECO_PATCHES); then \
	  echo "eco-src: up to date"; \
	else \
	  rm -rf $(ECO_SRC) $(ECO_BUILD)/src.stamp; \
	  mkdir -p $(ECO_SRC); \
	  cp -r rtl tb $(ECO_SRC)/; \
	  for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	  done; \
	  $(STAMP) write $(ECO_BUILD)/src.stamp $(ECO_SOURCES) $(ECO_PATCHES); \
	  echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"; \
	fi

# RESYNTHESIS
# The patched RTL with the settings of the 1.1 netlist. This netlist is the
# reference of the patch's proof and sign-off's files.synth; no layout is
# built from it.
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_RTL_FILES = $(ECO_SRC)/$(RTL_PACKAGE) $(filter-out $(ECO_SRC)/$(RTL_PACKAGE),$(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-synth
eco-synth: SYNTH_TOP     = newquay_bin
eco-synth: SYNTH_NETLIST = $(ECO_SYNTH_DIR)/newquay_bin.v
eco-synth: SYNTH_REPORTS = $(ECO_SYNTH_DIR)/reports
eco-synth: SYNTH_RTL     = $(ECO_RTL_FILES)
eco-synth: SYNTH_INCLUDE = $(ECO_SRC)/rtl
eco-synth: SYNTH_SDC     = $(SDC_FILE)
eco-synth: eco-src platform
	@mkdir -p $(ECO_SYNTH_DIR)
	@if $(STAMP) check $(ECO_SYNTH_DIR)/synth.stamp $(SYNTH_RTL) $(SDC_FILES) $(SYNTH_LIBS) $(SYNTH_TECH_LEF) \
	      tools/synth.tcl "dont_use=$(SYNTH_DONT_USE)" "effort=$(SYNTH_EFFORT)" "late_derate=$(SYNTH_LATE_DERATE)"; then \
	  echo "eco-synth: up to date"; \
	else \
	  $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }; \
	  grep -E '^(cells|registers|area|worst slack|total negative slack|cpu)' $(ECO_SYNTH_DIR)/synth.log; \
	  $(STAMP) write $(ECO_SYNTH_DIR)/synth.stamp $(SYNTH_RTL) $(SDC_FILES) $(SYNTH_LIBS) $(SYNTH_TECH_LEF) \
	      tools/synth.tcl "dont_use=$(SYNTH_DONT_USE)" "effort=$(SYNTH_EFFORT)" "late_derate=$(SYNTH_LATE_DERATE)"; \
	fi

# PATCHED NETLIST
# The spare-cell patch on the 1.1 final database, with no layout work, for
# the proof against the resynthesised netlist.
ECO_NETLIST_DIR = $(ECO_BUILD)/netlist
ECO_PATCH       = eco/patch.tcl
ECO_PATCH_FILES = $(ECO_PATCH) flow/eco_spares.tcl scripts/eco_netlist.tcl

# eco_netlist PATCH, database, netlist, log
eco_netlist = env ECO_BASE_ODB=$(RESULTS)/6_final.odb ECO_PATCH=$(1) ECO_NETLIST_ODB=$(2) ECO_NETLIST=$(3) \
	NETLIST_REMOVE_CELLS='$(EQUIV_PHYSICAL_CELLS)' $(LAYOUT_RUN) scripts/eco_netlist.tcl > $(4) 2>&1

.PHONY: eco-netlist
eco-netlist: final
	@mkdir -p $(ECO_NETLIST_DIR)
	@if $(STAMP) check $(ECO_NETLIST_DIR)/netlist.stamp $(FLOW_DIR)/6_final.def $(ECO_PATCH_FILES); then \
	  echo "eco-netlist: up to date"; \
	else \
	  $(call eco_netlist,$(ECO_PATCH),$(ECO_NETLIST_DIR)/patched.odb,$(ECO_NETLIST_DIR)/patched.v,$(ECO_NETLIST_DIR)/patch.log) \
	    || { tail -20 $(ECO_NETLIST_DIR)/patch.log; exit 1; }; \
	  grep -E '^eco (cut|net|patch)' $(ECO_NETLIST_DIR)/patch.log; \
	  $(STAMP) write $(ECO_NETLIST_DIR)/netlist.stamp $(FLOW_DIR)/6_final.def $(ECO_PATCH_FILES); \
	fi

# LAYOUT
# The patch on the 1.1 final database, then the flow's last stage, which
# writes the final database, netlist, parasitics and GDS of 1.2.
ECO_FLOW_DIR = $(ECO_BUILD)/flow
ECO_RESULTS  = $(ECO_FLOW_DIR)/results/asap7/newquay_bin/base
ECO_LAYOUT_INPUTS = $(FLOW_DIR)/6_final.def $(ECO_PATCH_FILES) flow/eco_functional.tcl $(FLOW_SCRIPTS) $(LAYOUT_SETTINGS)

.PHONY: eco-layout
eco-layout: final
	@mkdir -p $(ECO_RESULTS)
	@if $(STAMP) check $(ECO_FLOW_DIR)/layout.stamp $(ECO_LAYOUT_INPUTS); then \
	  echo "eco-layout: up to date"; \
	else \
	  rm -f $(ECO_FLOW_DIR)/layout.stamp; \
	  start=$$(date +%s); \
	  cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_base.odb; \
	  cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_base.sdc; \
	  cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc; \
	  $(LAYOUT_MAKE) WORK_HOME=$(ECO_FLOW_DIR) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_5_eco \
	    ECO_PATCH=$(CURDIR)/$(ECO_PATCH) > $(ECO_FLOW_DIR)/eco.log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/eco.log; exit 1; }; \
	  grep -E '^(eco cut|eco patch|ECO)' $(ECO_FLOW_DIR)/eco.log; \
	  $(LAYOUT_MAKE) WORK_HOME=$(ECO_FLOW_DIR) do-finish do-gds > $(ECO_FLOW_DIR)/final.log 2>&1 \
	    || { tail -30 $(ECO_FLOW_DIR)/final.log; exit 1; }; \
	  $(call WRITE_DEF,$(ECO_RESULTS)/6_final.odb,$(ECO_FLOW_DIR)/6_final.def) >> $(ECO_FLOW_DIR)/final.log 2>&1 || exit 1; \
	  echo "eco-layout: $$(( $$(date +%s) - start )) s"; \
	  $(STAMP) write $(ECO_FLOW_DIR)/layout.stamp $(ECO_LAYOUT_INPUTS); \
	fi

# A patch that leaves ID bit 8 as it was, for the proof's self-test.
ECO_WRONG_PATCH = tests/cases/eco/patch_version_kept.tcl

.PHONY: eco-netlist-wrong
eco-netlist-wrong: final
	@mkdir -p $(ECO_NETLIST_DIR)/wrong
	@$(call eco_netlist,$(ECO_WRONG_PATCH),$(ECO_NETLIST_DIR)/wrong/patched.odb,$(ECO_NETLIST_DIR)/wrong/patched.v,$(ECO_NETLIST_DIR)/wrong/patch.log) \
	  || { tail -20 $(ECO_NETLIST_DIR)/wrong/patch.log; exit 1; }
