# Protocol models, checked with rumur outside CI

MODEL_SOURCE  ?= model
MODEL_BUILD   ?= build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

# MODELS THAT MUST PASS
MODEL_PASS := bank_pipeline frame_messages

# VARIANTS THAT MUST FIND THEIR COUNTEREXAMPLE
MODEL_FAIL := bank_pipeline_first_plan bank_pipeline_park bank_pipeline_direct frame_messages_pools frame_messages_reset

MODEL_NAMES := $(MODEL_PASS) $(MODEL_FAIL)

MODEL_EXPECT_bank_pipeline_first_plan := stage 2 uses a tail line that was never written to the SRAM
MODEL_EXPECT_bank_pipeline_park       := stage 2 reads an out register holding another line
MODEL_EXPECT_bank_pipeline_direct     := direct write-back meets another access on the SRAM port
MODEL_EXPECT_frame_messages_pools     := OVERFLOW raised while an index of the frame is still unused
MODEL_EXPECT_frame_messages_reset     := START accepted before a core reset is taken after it

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@set -e; for name in $(MODEL_PASS); do \
	  start=$$(date +%s.%N); \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    tail -n 60 $(MODEL_BUILD)/$$name.log; echo "model $$name: FAIL"; exit 1; fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || { echo "model $$name: FAIL"; exit 1; }; \
	  end=$$(date +%s.%N); \
	  printf 'model %s: pass, %s, %.1f s wall\n' $$name \
	    "$$(grep -o '[0-9]* states' $(MODEL_BUILD)/$$name.log | tail -n 1)" "$$(awk "BEGIN { print $$end - $$start }")"; \
	done
	@set -e; for name in $(MODEL_FAIL); do \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    echo "model $$name: passed, but must find its counterexample"; exit 1; fi; \
	  case $$name in \
	    bank_pipeline_first_plan) expect='$(MODEL_EXPECT_bank_pipeline_first_plan)';; \
	    bank_pipeline_park) expect='$(MODEL_EXPECT_bank_pipeline_park)';; \
	    bank_pipeline_direct) expect='$(MODEL_EXPECT_bank_pipeline_direct)';; \
	    frame_messages_pools) expect='$(MODEL_EXPECT_frame_messages_pools)';; \
	    frame_messages_reset) expect='$(MODEL_EXPECT_frame_messages_reset)';; \
	  esac; \
	  grep -q "$$expect" $(MODEL_BUILD)/$$name.log || { \
	    tail -n 60 $(MODEL_BUILD)/$$name.log; echo "model $$name: FAIL, other error"; exit 1; }; \
	  echo "model $$name: counterexample found ($$expect)"; \
	done

.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).m $(MODEL_BUILD)/$(name).c)

$(MODEL_BUILD):
	mkdir -p $@

# SOURCES AND VARIANTS
$(MODEL_BUILD)/bank_pipeline.m: $(MODEL_SOURCE)/bank_pipeline.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/frame_messages.m: $(MODEL_SOURCE)/frame_messages.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/bank_pipeline_first_plan.m: $(MODEL_SOURCE)/bank_pipeline.m | $(MODEL_BUILD)
	sed 's/^  EXTENDED_COMPARE: true;/  EXTENDED_COMPARE: false;/' $< > $@
	grep -q '^  EXTENDED_COMPARE: false;' $@

$(MODEL_BUILD)/bank_pipeline_park.m: $(MODEL_SOURCE)/bank_pipeline.m | $(MODEL_BUILD)
	sed 's/^  PARK_FROM_OUT: true;/  PARK_FROM_OUT: false;/' $< > $@
	grep -q '^  PARK_FROM_OUT: false;' $@

$(MODEL_BUILD)/bank_pipeline_direct.m: $(MODEL_SOURCE)/bank_pipeline.m | $(MODEL_BUILD)
	sed 's/^  DIRECT_GUARD: true;/  DIRECT_GUARD: false;/' $< > $@
	grep -q '^  DIRECT_GUARD: false;' $@

$(MODEL_BUILD)/frame_messages_pools.m: $(MODEL_SOURCE)/frame_messages.m | $(MODEL_BUILD)
	sed 's/^  POOL_RECLAIM: true;/  POOL_RECLAIM: false;/' $< > $@
	grep -q '^  POOL_RECLAIM: false;' $@

$(MODEL_BUILD)/frame_messages_reset.m: $(MODEL_SOURCE)/frame_messages.m | $(MODEL_BUILD)
	sed 's/^  RESET_COVERS_HANDSHAKE: true;/  RESET_COVERS_HANDSHAKE: false;/' $< > $@
	grep -q '^  RESET_COVERS_HANDSHAKE: false;' $@

# VERIFIERS
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --deadlock-detection off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
