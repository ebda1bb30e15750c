# RTL lint, synthesis and packing

RTL_SIM_ONLY := $(wildcard rtl/*/*_sim.sv)
RTL_PKGS := $(sort $(wildcard rtl/*/*_pkg.sv))
RTL_SRCS := $(RTL_PKGS) $(filter-out $(RTL_PKGS) $(RTL_SIM_ONLY),$(sort $(wildcard rtl/*/*.sv)))
RTL_TOP ?= davit_top
DEVICE_FLAGS := --85k --package CABGA554 --speed 8
LPF := constraints/davit_top.lpf

SYNTH_DIR := $(BUILD)/synth
LINT_DIR := $(BUILD)/lint

.PHONY: lint synth pack test-lint test-synth
TEST_TARGETS += test-lint test-synth

# lint every RTL file under the top
test-lint lint:
	@mkdir -p $(LINT_DIR)
	@echo "lint: verilator -Wall on $(words $(RTL_SRCS)) files, top $(RTL_TOP)"
	verilator --lint-only -Wall -Wno-MULTITOP --top-module $(RTL_TOP) $(RTL_SRCS) 2>&1 | tee $(LINT_DIR)/lint.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@echo "lint: clean"

# synthesize the whole design and pack it for the device
$(SYNTH_DIR)/davit_top.json: $(RTL_SRCS) flow/synth.tcl flow/ecp5_cells.sv
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: yosys synth_ecp5 on $(words $(RTL_SRCS)) files"
	RTL_SRCS="$(RTL_SRCS)" OUT=$@.tmp STAT=$(SYNTH_DIR)/davit_top.stat.txt TMPDIR=/tmp yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	@# an ABC crash leaves yosys exiting 0 with a partial mapping
	@if grep -E "return code [1-9]|Assertion .* failed" $(SYNTH_DIR)/synth.log; then \
	  echo "synth: ABC failed inside yosys, see $(SYNTH_DIR)/synth.log"; exit 1; fi
	mv $@.tmp $@

synth: $(SYNTH_DIR)/davit_top.json

# the module of every instance, for the crossing inventory of the routed design
$(SYNTH_DIR)/instances.txt: $(RTL_SRCS) flow/ecp5_cells.sv
	@mkdir -p $(SYNTH_DIR)
	yosys -q -l $(SYNTH_DIR)/instances.log -p "read_slang -D SYNTHESIS --keep-hierarchy --top $(RTL_TOP) \
	    flow/ecp5_cells.sv $(RTL_SRCS); tee -q -o $@.tmp ls"
	mv $@.tmp $@

pack: $(SYNTH_DIR)/davit_top.json $(LPF)
	@echo "pack: nextpnr-ecp5 --pack-only with $(LPF)"
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --pack-only \
	  --log $(SYNTH_DIR)/pack.log > /dev/null
	python3 flow/check_pack.py $(SYNTH_DIR)/pack.log

# every flip-flop input of the netlist is defined (the case cells check the
# check), and the documents count its block RAMs and multipliers
test-synth: pack netlist-ff-cases
	$(PYTHON) flow/check_netlist_ff.py $(SYNTH_DIR)/davit_top.json | tee $(SYNTH_DIR)/ff_check.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	@echo "test-synth: block RAM and multiplier counts of the documents against the netlist"
	$(PYTHON) tools/pinplan.py resources --stat $(SYNTH_DIR)/davit_top.stat.txt
	@sed 's/^\(L1 tags, 2 x 512 x 36 .* \)8$$/\19/' doc/specification.rst > $(SYNTH_DIR)/seeded_specification.rst
	@sed 's/^\(22  .* \)37$$/\138/' doc/floorplan.rst > $(SYNTH_DIR)/seeded_floorplan.rst
	@for seed in specification floorplan; do \
	  if cmp -s doc/$$seed.rst $(SYNTH_DIR)/seeded_$$seed.rst; then echo "FAIL seed $$seed did not change the document"; exit 1; fi; \
	  if $(PYTHON) tools/pinplan.py resources --stat $(SYNTH_DIR)/davit_top.stat.txt --$$seed $(SYNTH_DIR)/seeded_$$seed.rst \
	      > $(SYNTH_DIR)/seeded_$$seed.txt 2>&1; then echo "FAIL seed $$seed was not caught"; exit 1; fi; \
	  echo "ok   seed $$seed caught: $$(grep -m1 '^FAIL' $(SYNTH_DIR)/seeded_$$seed.txt)"; \
	done
