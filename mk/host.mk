# Host-port unit tests

HOST_DIR := $(BUILD)/host

# Verilator 5.046 splits a long coroutine into functions that lose the
# join counter of a fork, so the tests build with function splitting off.
HOST_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --output-split-cfuncs 0 $(VERILATOR_OPT)
HOST_RTL = $(sort $(wildcard rtl/*/*_pkg.sv)) \
    $(filter-out %_pkg.sv %_sim.sv,$(sort $(wildcard rtl/cells/*.sv rtl/cdc/*.sv rtl/top/io_*.sv rtl/host/*.sv)))

# unit tests: name, top module and sources
HOST_UNITS := rgmii_host_model host_port rx_delay rx_verdicts
HOST_UNIT_rgmii_host_model = rgmii_host_model_test tb/rgmii_host_model.sv \
    tests/unit/host/rgmii_host_model_test.sv
HOST_UNIT_host_port = host_port_test tb/rgmii_host_model.sv $(HOST_RTL) tests/unit/host/host_port_test.sv
HOST_UNIT_rx_delay = rx_delay_test tb/rgmii_host_model.sv $(HOST_RTL) tests/unit/host/rx_delay_test.sv
HOST_UNIT_rx_verdicts = rx_verdicts_test $(HOST_RTL) tests/unit/host/rx_verdicts_test.sv

.PHONY: test-host-units FORCE_HOST_UNIT
TEST_TARGETS += test-host-units

# Build and run each unit test. A test that does not build or run counts as
# failed, and failures listed as known misses are accepted.
test-host-units:
	@mkdir -p $(HOST_DIR)/units
	@rm -f $(HOST_DIR)/units/summary.txt
	@for unit in $(HOST_UNITS); do \
	  echo "test-host-units: $$unit"; \
	  $(MAKE) --no-print-directory -s $(HOST_DIR)/units/$$unit.log > /dev/null 2>&1; \
	  grep -E '^(FAIL|[0-9]+ passed)' $(HOST_DIR)/units/$$unit.log 2>/dev/null | sed 's/^/    /'; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(HOST_DIR)/units/$$unit.log 2>/dev/null | tail -1); \
	  if [ -z "$$result" ]; then result="did not build or run (see $(HOST_DIR)/units/$$unit.log)"; \
	  elif $(PYTHON) tools/check_log.py --log $(HOST_DIR)/units/$$unit.log --test test-host-units/$$unit \
	      > $(HOST_DIR)/units/$$unit.misses; then \
	    if ! echo "$$result" | grep -q ' 0 failed$$'; then \
	      sed 's/^/    /' $(HOST_DIR)/units/$$unit.misses; result="$$result, listed misses only"; fi; \
	  else sed 's/^/    /' $(HOST_DIR)/units/$$unit.misses; result="$$result, against the listed misses"; fi; \
	  echo "  $$unit: $$result" | tee -a $(HOST_DIR)/units/summary.txt; \
	done
	@echo "test-host-units: summary"
	@cat $(HOST_DIR)/units/summary.txt
	@passed=$$(grep -c -E ': [0-9]+ passed, (0 failed|[0-9]+ failed, listed misses only)$$' $(HOST_DIR)/units/summary.txt); \
	  total=$$(wc -l < $(HOST_DIR)/units/summary.txt); \
	  echo "$$passed passed, $$((total - passed)) failed"; \
	  test $$passed -eq $$total

$(HOST_DIR)/units/%.log: FORCE_HOST_UNIT
	@mkdir -p $(HOST_DIR)/units/$*
	( $(HOST_VERILATOR) --top-module $(word 1,$(HOST_UNIT_$*)) -Mdir $(HOST_DIR)/units/$* -o sim \
	    $(wordlist 2,999,$(HOST_UNIT_$*)) && $(HOST_DIR)/units/$*/sim ) > $@ 2>&1 || true

FORCE_HOST_UNIT:

# every new check of the host port test must fail on its seeded bug, outside CI
.PHONY: host-units-seeded
host-units-seeded:
	BUILD=$(BUILD) tests/unit/host/seeded_bugs.sh
