# METAL-ONLY ECO
# A later metal-only change is a spare-cell patch on the final database of
# this layout: a Tcl file of tables that flow/eco_spares.tcl applies, naming
# the spares, the nets that they take and the pins of placed cells that move.
# The patched netlist is proved against the netlist of the changed RTL
# before any layout work (make eco-equiv), and check-masks lists the layers
# that the change touches. Release 1.2 was made this way; its patches and
# stages are at commit 72df0d8.
#   make eco-equiv ECO_PATCH=FILE ECO_GOLDEN=NETLIST
ECO_BUILD       = $(BUILD)/eco
ECO_PATCH      ?=
ECO_GOLDEN     ?= $(SYNTH_DIR)/newquay_bin.v
ECO_NETLIST_DIR = $(ECO_BUILD)/netlist
ECO_PATCH_FILES = $(ECO_PATCH) flow/eco_spares.tcl scripts/eco_netlist.tcl

# eco_netlist PATCH, database, netlist, log
eco_netlist = env ECO_BASE_ODB=$(RESULTS)/6_final.odb ECO_PATCH=$(abspath $(1)) ECO_NETLIST_ODB=$(2) ECO_NETLIST=$(3) \
	NETLIST_REMOVE_CELLS='$(EQUIV_PHYSICAL_CELLS)' $(LAYOUT_RUN) scripts/eco_netlist.tcl > $(4) 2>&1

.PHONY: eco-netlist
eco-netlist: final
	@test -n "$(ECO_PATCH)" || { echo "eco-netlist: give the patch as ECO_PATCH=FILE"; exit 1; }
	@mkdir -p $(ECO_NETLIST_DIR)
	@if $(STAMP) check $(ECO_NETLIST_DIR)/netlist.stamp $(FLOW_DIR)/6_final.def $(ECO_PATCH_FILES); then \
	  echo "eco-netlist: up to date"; \
	else \
	  $(call eco_netlist,$(ECO_PATCH),$(ECO_NETLIST_DIR)/patched.odb,$(ECO_NETLIST_DIR)/patched.v,$(ECO_NETLIST_DIR)/patch.log) \
	    || { tail -20 $(ECO_NETLIST_DIR)/patch.log; exit 1; }; \
	  grep -E '^eco (cut|net|patch)' $(ECO_NETLIST_DIR)/patch.log; \
	  $(STAMP) write $(ECO_NETLIST_DIR)/netlist.stamp $(FLOW_DIR)/6_final.def $(ECO_PATCH_FILES); \
	fi

# SELF-TEST
# Two patches found by query on the final database: a spare buffer on the D
# pin of an IRQ_STATUS flop, whose proof must pass, and a spare inverter in
# the same place, whose proof must end in a counterexample.
ECO_SELFTEST_DIR   = $(ECO_BUILD)/selftest
ECO_SELFTEST_CASES = tests/cases/eco/pick.tcl tests/cases/eco/patch_buffer.tcl tests/cases/eco/patch_inverter.tcl

.PHONY: eco-netlist-selftest
eco-netlist-selftest: final
	@mkdir -p $(ECO_SELFTEST_DIR)/buffer $(ECO_SELFTEST_DIR)/inverter
	@for case in buffer inverter; do \
	  $(call eco_netlist,tests/cases/eco/patch_$$case.tcl,$(ECO_SELFTEST_DIR)/$$case/patched.odb,$(ECO_SELFTEST_DIR)/$$case/patched.v,$(ECO_SELFTEST_DIR)/$$case/patch.log) \
	    || { tail -20 $(ECO_SELFTEST_DIR)/$$case/patch.log; exit 1; }; \
	  grep -E '^eco (spare|cut)' $(ECO_SELFTEST_DIR)/$$case/patch.log; \
	done
