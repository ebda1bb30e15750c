# davit-proto build
BUILD ?= build
PYTHON ?= python3
SHELL := /bin/bash

.PHONY: all test model pnr fullsim clean
all: test

# each area adds its targets to these lists
TEST_TARGETS :=
CLEAN_DIRS :=

include $(sort $(wildcard mk/*.mk))

test: $(TEST_TARGETS)
	@echo "test: all CI checks passed ($(TEST_TARGETS))"

clean:
	rm -rf $(BUILD)/*
