# davit-proto build
BUILD ?= build
PYTHON ?= python3
SHELL := /bin/bash

.PHONY: all test model pnr fullsim clean
all: test

# C++ optimization of Verilator's simulation models: -O2 in place of its
# default -Os runs the short-frame test in a little over half the time
VERILATOR_OPT := -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_GLOBAL=-O2

# each area adds its targets to these lists
TEST_TARGETS :=
CLEAN_DIRS :=

include $(sort $(wildcard mk/*.mk))

# Build the model and the short-frame faces first, in seconds, so that no
# long target holds the job slots that the short-frame run waits on; then
# start the longest targets first, so that make -j fits the rest beside them.
TEST_FIRST := test-top test-faults test-top-equi
test: tb-faces .WAIT $(TEST_FIRST) $(filter-out $(TEST_FIRST),$(TEST_TARGETS))
	@echo "test: every CI target passed: $(TEST_TARGETS)"
	@grep -v '^#' tests/known_misses.txt | sed 's/^/test: listed miss, /'
	@echo "$(words $(TEST_TARGETS)) passed, 0 failed"

clean:
	rm -rf $(BUILD)/*
