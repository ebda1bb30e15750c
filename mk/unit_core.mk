# Core unit tests

UNIT_CORE_DIR := $(BUILD)/unit_core

.PHONY: test-core-units core-units-seeded
TEST_TARGETS += test-core-units

test-core-units: $(MODEL_LIB)
	@echo "test-core-units: Verilator unit tests of the core units"
	tb/unit_core/run_tests.sh $(UNIT_CORE_DIR)/main --model-lib $(MODEL_LIB)

# every test must fail on its seeded bug, outside CI
core-units-seeded: $(MODEL_LIB)
	@echo "core-units-seeded: one planted bug per unit test"
	$(PYTHON) tb/unit_core/seed_bugs.py $(UNIT_CORE_DIR)/seeded --model-lib $(MODEL_LIB)
