# clock-crossing cell and reset controller tests

CDC_DIR := $(BUILD)/cdc
CDC_UNITS := cdc_word cdc_pulse cdc_count reset_control
CDC_CELLS := rtl/cdc/cdc_sync.sv rtl/cdc/reset_sync.sv
CDC_SRC_cdc_word := $(CDC_CELLS) rtl/cdc/cdc_word.sv tests/unit/cdc/cdc_word_test.sv
CDC_SRC_cdc_pulse := $(CDC_CELLS) rtl/cdc/cdc_pulse.sv tests/unit/cdc/cdc_pulse_test.sv
CDC_SRC_cdc_count := $(CDC_CELLS) rtl/cdc/cdc_count.sv tests/unit/cdc/cdc_count_test.sv
CDC_SRC_reset_control := $(CDC_CELLS) rtl/top/clock_monitor.sv rtl/top/reset_control.sv \
    tests/unit/cdc/reset_control_test.sv

.PHONY: test-cdc-units cdc-units-seeded
TEST_TARGETS += test-cdc-units

# Build and run each test. A test that does not build or run counts as
# failed.
test-cdc-units:
	@mkdir -p $(CDC_DIR)
	@rm -f $(CDC_DIR)/summary.txt
	@for unit in $(CDC_UNITS); do \
	  echo "test-cdc-units: $$unit"; \
	  $(MAKE) --no-print-directory -s $(CDC_DIR)/$$unit.log > /dev/null 2>&1; \
	  grep -E '^(PASS|FAIL) ' $(CDC_DIR)/$$unit.log | sed 's/^/  /'; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CDC_DIR)/$$unit.log | tail -1); \
	  [ -n "$$result" ] || result="did not build or run (see $(CDC_DIR)/$$unit.log)"; \
	  echo "  $$unit: $$result" | tee -a $(CDC_DIR)/summary.txt; \
	done
	@echo "test-cdc-units: summary"
	@cat $(CDC_DIR)/summary.txt
	@passed=$$(grep -c -E ': [0-9]+ passed, 0 failed$$' $(CDC_DIR)/summary.txt); \
	  total=$$(wc -l < $(CDC_DIR)/summary.txt); \
	  echo "$$passed passed, $$((total - passed)) failed"; \
	  test $$passed -eq $$total

$(CDC_DIR)/%.log: FORCE_CDC
	@mkdir -p $(CDC_DIR)/$*
	( $(TB_VERILATOR) --top-module $*_test -Mdir $(CDC_DIR)/$* -o sim $(CDC_SRC_$*) && \
	  $(CDC_DIR)/$*/sim ) > $@ 2>&1 || true

.PHONY: FORCE_CDC
FORCE_CDC:

# every test must fail on its seeded bugs, outside CI
cdc-units-seeded:
	BUILD=$(BUILD) tests/unit/cdc/seeded_bugs.sh
