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

# LANE COUNTS
# The testbench on a copy of the RTL with the package's LANES changed, one
# simulation for each test:
# make bench-lanes LANES="3 4 5" TESTS="workload row_burst"
# Sign-off holds the workload's rates to 950 a thousand cycles at the
# built lane count only, so a run that prints them is held to the same bar
# here.
TESTS ?= workload
BENCH_LANES_THREADS ?= 1
BENCH_LANES_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_LANES_SIMULATOR = $(POPPY) sim --threads $(BENCH_LANES_THREADS) --build-threads $(BENCH_LANES_THREADS) --timescale 1ns/1ps --seed 1
BENCH_LANES_RATES = awk '$$1 == "FIGURE" { figure[$$2] = $$3 } \
	END { if (!("prims_per_kcycle" in figure)) exit 0; \
	      entries_per_lane = figure["entries_per_kcycle"] / figure["lanes"]; \
	      if (figure["prims_per_kcycle"] >= 950 && entries_per_lane >= 950) exit 0; \
	      printf "  workload rate %.1f primitives and %.1f entries a lane a kcycle, below 950\n", \
	             figure["prims_per_kcycle"], entries_per_lane; exit 1 }'

.PHONY: bench-lanes
bench-lanes:
	@test -n "$(LANES)" || { echo "bench-lanes: name the lane counts, as in LANES=\"3 4 5\""; exit 1; }
	@failed=0; \
	for lanes in $(LANES); do \
	  copy=$(CHECKS_DIR)/bench_lanes/$$lanes; rm -rf $$copy; mkdir -p $$copy/rtl; cp rtl/*.sv $$copy/rtl/; \
	  sed -i -E 's/(localparam int LANES = )[0-9]+/\1'$$lanes'/' $$copy/rtl/$(notdir $(RTL_PACKAGE)); \
	  grep -q "localparam int LANES = $$lanes;" $$copy/rtl/$(notdir $(RTL_PACKAGE)) || \
	    { echo "bench-lanes: LANES not set to $$lanes in the copy"; exit 1; }; \
	  printf '%s\n' $(wildcard sim/*.sv) $(patsubst rtl/%,$$copy/rtl/%,$(RTL_FILES)) $(BENCH_LANES_FILES) \
	    > $$copy/files.f; \
	  for test in $(TESTS); do \
	    log=$$copy/$$test.log; \
	    start=$$(date +%s); \
	    $(BENCH_LANES_SIMULATOR) -f $$copy/files.f --top newquay_bin_tb +test=$$test > $$log 2>&1; \
	    status=$$?; \
	    rates=$$($(BENCH_LANES_RATES) $$log) || status=1; \
	    if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	      result=PASS; \
	    else \
	      result=FAIL; failed=1; \
	    fi; \
	    echo "$$result LANES=$$lanes test=$$test ($$(( $$(date +%s) - start )) s)"; \
	    grep -hE '^FIGURE|ERROR' $$log | head -20 | sed 's/^/  /'; \
	    test -z "$$rates" || echo "$$rates"; \
	  done; \
	done; \
	exit $$failed
