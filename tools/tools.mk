# Tools of each step: synthesis by gatesyn, layout by laypnr on the
# OpenROAD-flow-scripts makefile, pictures by openroad.
GATESYN  ?= gatesyn
LAYPNR   ?= $(shell command -v laypnr)
OPENROAD ?= openroad
POPPY    ?= poppy
EQCHECK  ?= eqcheck

# SYNTHESIS
# SYNTH_* names the inputs of one run; see tools/synth.tcl.
# High effort and a late derate 5% over the layout's: at medium effort the
# lane compares were ripple carries that missed by 10 ps after routing;
# with both, the routed layout met with 117,351 cells in place of 120,200.
SYNTH_EFFORT ?= high
SYNTH_LATE_DERATE ?= 1.10
SYNTH_RUN = env NUM_CORES=$(NUM_CORES) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_DERATE='$(SYNTH_LATE_DERATE)' \
	SYNTH_TOP='$(SYNTH_TOP)' SYNTH_NETLIST='$(SYNTH_NETLIST)' SYNTH_REPORTS='$(SYNTH_REPORTS)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_TECH_LEF='$(SYNTH_TECH_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_INCLUDE='$(SYNTH_INCLUDE)' SYNTH_RTL='$(SYNTH_RTL)' \
	SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
	SYNTH_PERIOD='$(SYNTH_PERIOD)' SYNTH_CLOCK_PORT='$(SYNTH_CLOCK_PORT)' \
	$(GATESYN) tools/synth.tcl

# LAYOUT
# Each stage is one call of the flow's do- targets, which skip the flow's
# own date checks; the project's stamps decide what runs. The routed
# timing repair after detailed routing is the router's own command.
# HOLD_REPAIR_ARGS holds the router's own options of the hold repair in
# the hooks: pad only the ends that miss the margin.
HOLD_REPAIR_ARGS = -hold_missed_only
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(abspath $(SDC_FILE)) \
	SYNTH_NETLIST_FILES=$(SYNTH_DIR)/newquay_bin.v \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	POST_DETAIL_ROUTE_TCL=$(ECO_HOOK) HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)'
ECO_HOOK ?= $(CURDIR)/tools/eco.tcl

# A database for openroad and sign-off is DEF, written from the stage's own.
WRITE_DEF = env DEF_FROM='$(1)' DEF_TO='$(2)' $(LAYPNR) -no_splash -exit scripts/write_def.tcl

# PICTURES AND CHECKS
OPENROAD_RUN = env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit

# A script on a saved database, outside the flow's stages.
LAYOUT_RUN = $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit

# MACHINE CHECK
# The tools' own commands that are not on PATH, for CI's list of what the
# machine lacks.
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

.PHONY: tools-missing
tools-missing:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null 2>&1 || printf '%s ' $$tool; done

# POWER ACTIVITY
# The simulator runs a netlist, with the kit's cell models and without
# their specify blocks, and writes the design's switching activity from
# {start_ps} on. The clock-gate probe runs on the RTL. scripts/power_sim.py
# fills in the braces.
POWER_SIM_THREADS ?= $(NUM_CORES)
POWER_SIMULATOR = $(POPPY) sim --threads $(POWER_SIM_THREADS) --timescale 1ns/1ps -f {files} --top {top} --seed 1 \
	--activity {saif} --activity-scope {scope} --activity-from {start_ps}
POWER_NETLIST_OPTIONS = -nospecify
GATE_SIMULATOR = $(POPPY) sim --threads $(POWER_SIM_THREADS) --timescale 1ns/1ps -f {files} --top {top} --seed 1
