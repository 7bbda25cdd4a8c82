# POWER
# Logic power at the typical corner, by OpenROAD's power report with the
# switching activity of a netlist simulation. power-workload runs the
# testbench's workload on any netlist and parasitics (by default the
# synthesized netlist without wires), power-idle an idle run with the
# registers programmed and no primitive, and power-gates gives each clock
# gate's share of enabled cycles in the workload, from the RTL.
POWER_DIR     = $(BUILD)/power
POWER_NAME   ?= synth
POWER_NETLIST ?= $(SYNTH_DIR)/newquay_bin.v
POWER_SPEF   ?=
POWER_LIBS    = $(IR_LIBS)
IDLE_CYCLES  ?= 10000

POWER_ACTIVITY = python3 scripts/power_sim.py --simulator '$(POWER_SIMULATOR)' --design design.json
POWER_REPORT   = env POWER_LEFS='$(LAYOUT_LEFS)' POWER_LIBS='$(POWER_LIBS)' POWER_NETLIST='$(POWER_NETLIST)' POWER_SPEF='$(POWER_SPEF)' \
	POWER_SDC='$(abspath $(SDC_FILE))' $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit scripts/power_report.tcl

# power_run RUN, extra options of the activity step
define power_run
	@mkdir -p $(POWER_DIR)/$(POWER_NAME)/$(1)
	@$(POWER_ACTIVITY) --out $(POWER_DIR)/$(POWER_NAME)/$(1) activity --run $(1) --netlist $(POWER_NETLIST) \
	  --saif $(POWER_DIR)/$(POWER_NAME)/$(1)/activity.saif --netlist-options='$(POWER_NETLIST_OPTIONS)' $(2)
	@python3 scripts/saif_pins.py --netlist $(POWER_NETLIST) --activity $(POWER_DIR)/$(POWER_NAME)/$(1)/activity.saif \
	  --scope $(if $(filter idle,$(1)),idle_tb,newquay_bin_tb).dut --out $(POWER_DIR)/$(POWER_NAME)/$(1)/pins.saif
	@env POWER_SAIF=$(POWER_DIR)/$(POWER_NAME)/$(1)/pins.saif \
	  POWER_SCOPE=$(if $(filter idle,$(1)),idle_tb,newquay_bin_tb)/dut $(POWER_REPORT) \
	  > $(POWER_DIR)/$(POWER_NAME)/$(1)/power.log 2>&1; \
	  status=$$?; grep -E '^(power|FAIL)' $(POWER_DIR)/$(POWER_NAME)/$(1)/power.log; \
	  grep -q '^power total_mw' $(POWER_DIR)/$(POWER_NAME)/$(1)/power.log && test $$status -eq 0 || \
	  { echo "FAIL power: see $(POWER_DIR)/$(POWER_NAME)/$(1)/power.log"; exit 1; }
endef

.PHONY: power-workload power-idle power-gates
power-workload: platform
	$(call power_run,workload,)

power-idle: platform
	$(call power_run,idle,--idle-cycles $(IDLE_CYCLES))

power-gates:
	@mkdir -p $(POWER_DIR)/gates
	@python3 scripts/power_sim.py --simulator '$(GATE_SIMULATOR)' --design design.json --out $(POWER_DIR)/gates gates
