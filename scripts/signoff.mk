# HAND-OFF VIEWS
# The final stage's GDS and netlist as they are, an abstract that ends at
# M7, one timing view a corner and the constraints of each mode, in
# build/views. The parasitics are the sign-off run's own extraction, so
# that the top times the block as sign-off did; ASAP7 has one set of
# extraction rules for every corner, so one SPEF serves all three.
SIGNOFF_OUT = build/signoff
VIEW_SPEF   = $(SIGNOFF_OUT)/parasitics/SS.spef
VIEWS_WORK   = $(BUILD)/views_work
VIEW_SDC_DIR = $(VIEWS_WORK)/sdc
VIEW_FILES   = $(addprefix $(VIEWS_DIR)/$(VIEW_TOP),.gds .v .spef .lef \
               $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# view_run LOG, command
view_run = mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) && $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

.PHONY: views
views: $(VIEW_FILES)
	@for file in $(VIEW_FILES); do echo "INFO view $$file $$(du -h $$file | cut -f1)"; done

$(VIEWS_DIR)/$(VIEW_TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_SPEF):
	@echo "views: $@ is missing, and the sign-off run writes it"; exit 1

$(VIEWS_DIR)/$(VIEW_TOP).spef: $(VIEW_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_TOP).lef: $(FINAL_ODB) scripts/write_abstract.tcl
	@$(call view_run,$(VIEWS_WORK)/lef.log,env ODB_FILE=$(FINAL_ODB) LEF_OUT=$@ \
	  $(LAYOUT_RUN) scripts/write_abstract.tcl)

# The timing views are read from an SDC without set_driving_cell, because
# the model would count the assumed port buffer into every arc and the top
# adds its own. One session a corner, since with several corners loaded the
# fast view takes the slow clock-to-output.
$(VIEW_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_SDC_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@

$(VIEWS_DIR)/$(VIEW_TOP)_%.lib: $(FINAL_ODB) $(VIEW_SPEF) $(addprefix $(VIEW_SDC_DIR)/,func.sdc newquay_bin.sdc) \
                                scripts/write_timing_view.tcl
	@$(call view_run,$(VIEWS_WORK)/liberty_$*.log,env LIB_FILES='$(CORNER_LIBS_$*)' ODB_FILE=$(FINAL_ODB) \
	  SPEF_FILE=$(VIEW_SPEF) SDC_FILE=$(VIEW_SDC_DIR)/func.sdc LIBERTY_OUT=$@ LIBRARY_NAME=$(VIEW_TOP)_$* \
	  DESIGN_TOP=$(VIEW_TOP) $(LAYOUT_RUN) scripts/write_timing_view.tcl)

# Each mode's constraints as the timer reads them on the final layout at the
# slow corner, with the port delays' reference pins resolved.
$(VIEWS_DIR)/$(VIEW_TOP)_%.sdc: $(FINAL_ODB) $(VIEW_SPEF) constraints/%.sdc constraints/newquay_bin.sdc \
                                scripts/write_timing_view.tcl
	@$(call view_run,$(VIEWS_WORK)/sdc_$*.log,env LIB_FILES='$(CORNER_LIBS_slow)' ODB_FILE=$(FINAL_ODB) \
	  SPEF_FILE=$(VIEW_SPEF) SDC_FILE=constraints/$*.sdc SDC_OUT=$@ DESIGN_TOP=$(VIEW_TOP) \
	  $(LAYOUT_RUN) scripts/write_timing_view.tcl)

# SIGN-OFF
# make signoff builds the layout to GDS and runs signoff-steps. The
# sign-off command starts on the final layout in the background, and the
# project's own steps run one at a time beside it. The steps that read only
# the layout start at once, the proof of the final netlist against the RTL
# among them. A step that reads the command's parasitics (the views and the
# timing steps) waits until the command has written them, and then goes
# ahead of the remaining layout steps. The steps stay sequential because
# the command takes most of the machine's memory.
# Every step runs, each gives one PASS or FAIL line with its own verdict
# lines below it, and the target fails at the end if any step failed or
# the command did not give SIGNOFF PASS. A step whose parasitics the
# command never wrote fails. No step starts a layout stage, so
# signoff-steps alone judges a layout that is already built, also one in
# another FLOW_DIR.
# Releases 1.0, 1.1 and 1.2 are signed off from their own commits.
SIGNOFF_CONFIG   = signoff/newquay_bin.toml
SIGNOFF_FLOW_DIR = $(FLOW_DIR)
SIGNOFF_LOG_DIR = $(CHECKS_DIR)/signoff

# The command's memory grows with the cells and with the tools that it runs
# side by side. About 130,000 cells of ASAP7 come near the machine's 48 GB,
# so it gets two cores.
SIGNOFF_JOBS ?= 2

# --release for the release bars, under which nothing may be open.
SIGNOFF_FLAGS ?=

# Groups or checks of the command alone, for a trial of the steps on a
# shorter run: make signoff-steps SIGNOFF_ONLY=slack
SIGNOFF_ONLY ?=

# The insertion delay is measured on the parasitics that the sign-off run
# extracts for each corner, the same that its own timing reads.
SIGNOFF_SPEF_slow    = $(SIGNOFF_OUT)/parasitics/SS.spef
SIGNOFF_SPEF_typical = $(SIGNOFF_OUT)/parasitics/TT.spef
SIGNOFF_SPEF_fast    = $(SIGNOFF_OUT)/parasitics/FF.spef

SIGNOFF_LAYOUT_STEPS    = equiv eco-equiv-selftest check-route check-stack check-layers check-vt check-scan \
                          check-xstate check-floorplan-stages check-selftest check-scan-selftest
SIGNOFF_PARASITIC_STEPS = views check-views $(addprefix check-insertion-,$(INSERTION_RUNS)) clock-taps hold-correlation
SIGNOFF_STEPS = $(SIGNOFF_LAYOUT_STEPS) $(SIGNOFF_PARASITIC_STEPS)
SIGNOFF_CHECK_VARS = SCAN_LAYOUT=$(FINAL_ODB) XSTATE_NETLIST=$(FINAL_NETLIST) \
                     $(foreach corner,$(INSERTION_CORNERS),INSERTION_SPEF_$(corner)=$(SIGNOFF_SPEF_$(corner)))

# The sign-off parasitics that each step reads
signoff_reads = $(strip \
	$(if $(filter views check-views,$(1)),$(VIEW_SPEF)) \
	$(if $(filter clock-taps,$(1)),$(TAPS_SPEF)) \
	$(if $(filter hold-correlation,$(1)),$(SIGNOFF_SPEF_fast)) \
	$(if $(filter check-insertion-%,$(1)),$(SIGNOFF_SPEF_$(lastword $(subst -, ,$(1))))))
comma := ,
empty :=
space := $(empty) $(empty)
signoff_step_spec = $(1)$(if $(call signoff_reads,$(1)),=$(subst $(space),$(comma),$(call signoff_reads,$(1))))

# A parasitics file is taken once nothing has written to it for
# SIGNOFF_WAIT_STABLE seconds and no process has it open.
SIGNOFF_WAIT_STABLE ?= 30
SIGNOFF_WAIT_POLL   ?= 10

.PHONY: signoff signoff-steps signoff-run check-floorplan-stages
signoff: final synth
	@$(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@env SIGNOFF_WAIT_STABLE=$(SIGNOFF_WAIT_STABLE) SIGNOFF_WAIT_POLL=$(SIGNOFF_WAIT_POLL) \
	  scripts/signoff_steps.sh $(SIGNOFF_LOG_DIR) $(foreach step,$(SIGNOFF_STEPS),$(call signoff_step_spec,$(step))) \
	  -- $(MAKE) --no-print-directory $(SIGNOFF_CHECK_VARS)

signoff-run:
	@mkdir -p $(CHECKS_DIR)
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) --out $(SIGNOFF_OUT) \
	  -j $(SIGNOFF_JOBS) -D flow=$(patsubst $(CURDIR)/%,%,$(SIGNOFF_FLOW_DIR)) > $(CHECKS_DIR)/signoff_run.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/signoff_run.log; echo "exit $$status"; \
	  [ $$status = 0 ] && grep -q '^SIGNOFF PASS' $(CHECKS_DIR)/signoff_run.log

# The floorplan rules on the floorplan, the placement and the final layout.
# check-floorplan covers the first two, but would start the flow's stages.
FLOORPLAN_STAGE_DEFS = $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/3_place.def $(FINAL_DEF)

check-floorplan-stages: platform
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for def in $(FLOORPLAN_STAGE_DEFS); do \
	  stage=$$(basename $$def .def); \
	  log=$(CHECKS_DIR)/check_$$stage.log; \
	  $(call floorplan_check,$$def,$$log) || failed=1; \
	  grep -hE '^(PASS|FAIL|INFO|  )' $$log | sed "s/^\([A-Z]*\) /\1 $$stage /"; \
	done; [ $$failed = 0 ]

# HOLD CORRELATION
# Hold at the fast corner on the final layout, once with the flow's own
# parasitics and once with the sign-off run's, endpoint by endpoint and
# grouped by launch and capture clock. The routed repair's margins in
# flow/route_margins.tcl rest on this difference. The flow's table reaches
# further, so that every endpoint of sign-off's table finds its partner.
HOLD_CORRELATION_DIR = $(CHECKS_DIR)/hold_correlation

# hold_table NAME, SPEF, slack bound (ps)
hold_table = env LIB_FILES='$(CORNER_LIBS_fast)' NETLIST=$(FINAL_NETLIST) DESIGN_TOP=newquay_bin \
	SPEF_FILE=$(2) SDC_FILE=constraints/func.sdc SLACK_MAX_PS=$(3) \
	TABLE=$(HOLD_CORRELATION_DIR)/$(1).txt $(CHECK_STA) scripts/hold_by_pair.tcl \
	> $(HOLD_CORRELATION_DIR)/$(1).log 2>&1 || { tail -5 $(HOLD_CORRELATION_DIR)/$(1).log; exit 1; }

.PHONY: hold-correlation
hold-correlation: platform
	@mkdir -p $(HOLD_CORRELATION_DIR)
	@test -f $(SIGNOFF_SPEF_fast) || { echo "FAIL sign-off parasitics $(SIGNOFF_SPEF_fast) are missing"; exit 1; }
	@$(call hold_table,flow,$(FINAL_SPEF),60)
	@$(call hold_table,signoff,$(SIGNOFF_SPEF_fast),30)
	@awk -f scripts/hold_correlation.awk $(HOLD_CORRELATION_DIR)/flow.txt $(HOLD_CORRELATION_DIR)/signoff.txt \
	  | tee $(HOLD_CORRELATION_DIR)/summary.txt

# SRAM CLOCK TAPS
# Lead of each macro's clock over the earliest flop that writes it, at the
# slow corner on sign-off's parasitics, and the hold delay cells.
TAPS_SPEF ?= $(SIGNOFF_SPEF_slow)

.PHONY: clock-taps
clock-taps: platform
	@mkdir -p $(CHECKS_DIR)
	@test -f $(TAPS_SPEF) || { echo "FAIL parasitics $(TAPS_SPEF) are missing"; exit 1; }
	@env LIB_FILES='$(CORNER_LIBS_slow)' NETLIST=$(FINAL_NETLIST) DESIGN_TOP=newquay_bin SPEF_FILE=$(TAPS_SPEF) \
	  SDC_FILE=constraints/func.sdc $(CHECK_STA) scripts/clock_taps.tcl > $(CHECKS_DIR)/clock_taps.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/clock_taps.log; exit 1; }
	@grep -E '^(tap|taps|hold delay cells) ' $(CHECKS_DIR)/clock_taps.log | tee $(CHECKS_DIR)/clock_taps.txt

# FROZEN START
# signoff/release_1_2.def holds release 1.2's die, core rows, macros and
# pins, the start of the [frozen] check. It was written from the final DEF
# of 1.2's release run, which commit 72df0d8 rebuilds:
#   make frozen-start FROZEN_SOURCE_DEF=.../6_final.def
FROZEN_SOURCE_DEF ?=

.PHONY: frozen-start
frozen-start:
	@test -f "$(FROZEN_SOURCE_DEF)" || { echo "frozen-start: give 1.2's final DEF as FROZEN_SOURCE_DEF"; exit 1; }
	$(CHECK_PYTHON) scripts/frozen_start.py --def $(FROZEN_SOURCE_DEF) --out signoff/release_1_2.def \
	  --source "the final DEF of release 1.2 (run s11d, commit 72df0d8)"
