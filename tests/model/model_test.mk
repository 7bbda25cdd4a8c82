# EXACTNESS TEST OF THE REFERENCE MODEL
MODEL_TEST_BUILD := build/model_ref
MODEL_SOURCES    := tb/nqb_ref_pkg.sv tests/model/exact_tb.sv
MODEL_CASES      := tests/cases/model_hand_cases.svh tests/model/model_test.mk
MODEL_SEED       ?= 1

.PHONY: test-model

test-model: $(MODEL_TEST_BUILD)/exact_tb
	$(MODEL_TEST_BUILD)/exact_tb +seed=$(MODEL_SEED)

$(MODEL_TEST_BUILD)/exact_tb: $(MODEL_SOURCES) $(MODEL_CASES)
	mkdir -p $(MODEL_TEST_BUILD)
	verilator --binary --timing -O2 -CFLAGS -O2 -j 4 -Wno-fatal --top-module exact_tb \
	  -Itests/cases --Mdir $(MODEL_TEST_BUILD)/obj -o ../exact_tb $(MODEL_SOURCES)
