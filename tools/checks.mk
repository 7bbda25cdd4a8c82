# FOUR-STATE CHECK
# Poppy runs the x-state testbench on the RTL, and on a netlist as well
# when XSTATE_NETLIST names one. A netlist runs with the kit's cell models
# and without their specify blocks.
CHECKS_DIR    ?= $(CURDIR)/build/checks
XSTATE_SEEDS  ?= 1 2 3
XSTATE_NETLIST ?=
XSTATE_DESIGN  ?= design.json
XSTATE_SIMULATOR = $(POPPY) sim --timescale 1ps/1ps -f {files} --top {top} --seed {seed}
XSTATE_NETLIST_OPTIONS = -nospecify

# xstate_run output folder, netlist or nothing
xstate_run = python3 scripts/check_xstate.py --simulator '$(XSTATE_SIMULATOR)' --seeds '$(XSTATE_SEEDS)' --out $(1) \
	--design $(XSTATE_DESIGN) \
	$(if $(2),--netlist $(2) --netlist-options='$(XSTATE_NETLIST_OPTIONS)')

.PHONY: check-xstate check-xstate-selftest
check-xstate:
	@mkdir -p $(CHECKS_DIR)/xstate
	@$(call xstate_run,$(CHECKS_DIR)/xstate)
	@$(if $(XSTATE_NETLIST),$(call xstate_run,$(CHECKS_DIR)/xstate,$(XSTATE_NETLIST)))

# The check must pass on the RTL and fail on a netlist whose interrupt
# register has no reset.
check-xstate-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@$(call selftest_pass,xstate,$(call xstate_run,$(SELFTEST_DIR)/xstate))
	@$(call selftest_fail,xstate_irq,irq is x,$(call xstate_run,$(SELFTEST_DIR)/xstate,tests/cases/xstate/irq_unknown.v))

# PARK PROBE
# The park run of the testbench with a probe bound to every merge bank,
# which fails unless each bank met a line in its out register and parked
# it. The probe reaches inside the design, so it stays out of the bench
# that sign-off runs on netlists too.
.PHONY: check-park-probe
check-park-probe:
	@mkdir -p $(CHECKS_DIR)/park_probe
	@$(POPPY) sim --threads 4 --timescale 1ns/1ps -f tb/park_probe.f --top newquay_bin_tb --seed 1 +test=park \
	  > $(CHECKS_DIR)/park_probe/park_probe.log 2>&1 || { tail -20 $(CHECKS_DIR)/park_probe/park_probe.log; exit 1; }
	@grep -hE 'park|PASS|FAIL' $(CHECKS_DIR)/park_probe/park_probe.log | tail -10
