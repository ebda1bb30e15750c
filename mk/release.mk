# Release checks, outside CI

RELEASE_DIR := $(BUILD)/release
RELEASE_TB := tb/sdram_model_pkg.sv tb/sdram_model.sv tb/video_source.sv tb/video_sink.sv \
    tb/reg_driver.sv tb/rgmii_host_model.sv
ECP5_SIM_LIB := $(shell yosys-config --datdir 2>/dev/null)/lattice

.PHONY: coverage fourstate netlist-smoke netlist-smoke-equi netlist-ff netlist-ff-cases netlist-models

# This file is read before rtl.mk and tb.mk, so their lists are expanded late.
.SECONDEXPANSION:

# line coverage of the RTL

COVERAGE_DIR := $(RELEASE_DIR)/coverage
COVERAGE_BAR := 90.0
COVERAGE_UNITS := sdram_subsystem sdram_arbiter async_fifo vin_capture vout_raster
COVERAGE_VERILATOR = $(subst verilator ,verilator --coverage-line ,$(TB_VERILATOR))
COVERAGE_RUNS_VERILATOR = $(subst verilator ,verilator --coverage-line ,$(RUNS_VERILATOR))
# RTL that only the equi-angular build (F 64) elaborates; it must have coverage points
COVERAGE_EQUI_RTL := rtl/core/lane_tangent.sv rtl/core/lane_direction.sv

# The short-frame build (F 32) has no equi-angular logic, so the F 64 build of
# test-top-equi runs with coverage too, and the bar applies to both runs of
# tb_top merged.
$(COVERAGE_DIR)/equi.dat: model-build $$(TB_EQUI_DIR)/cube/faces.hex $$(TB_EQUI_DIR)/equiangular/faces.hex $$(RUNS_DEPS)
	@mkdir -p $(COVERAGE_DIR)
	@rm -f $@
	@echo "coverage: verilator build of tb_top with F 64 and line coverage"
	$(COVERAGE_RUNS_VERILATOR) -DTB_EQUI --top-module tb_top -Mdir $(COVERAGE_DIR)/equi -o sim $(RUNS_TB) \
	    > $(COVERAGE_DIR)/equi_build.log 2>&1 || \
	    { tail -30 $(COVERAGE_DIR)/equi_build.log; echo "coverage: tb_top with F 64 does not build"; exit 1; }
	@echo "coverage: running the equi-angular short-frame test"
	$(COVERAGE_DIR)/equi/sim $(TB_EQUI_ARGS) +verilator+coverage+file+$@ > $(COVERAGE_DIR)/equi_run.log 2>&1; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(COVERAGE_DIR)/equi_run.log | sed 's/^/coverage: tb_top F 64 /'
	$(PYTHON) tools/check_log.py --log $(COVERAGE_DIR)/equi_run.log --test test-top-equi
	@test -s $@ || { echo "coverage: tb_top with F 64 wrote no coverage data"; exit 1; }

coverage: tb-faces $(COVERAGE_DIR)/equi.dat $(foreach unit,$(COVERAGE_UNITS),$(COVERAGE_DIR)/units/$(unit).dat)
	@mkdir -p $(COVERAGE_DIR)
	@rm -f $(COVERAGE_DIR)/top.dat
	@echo "coverage: verilator build of tb_top with line coverage"
	$(COVERAGE_VERILATOR) -I. --top-module tb_top -Mdir $(COVERAGE_DIR)/top -o sim $(RELEASE_TB) \
	    $(TB_SIM_RTL) tb/tb_top.sv > $(COVERAGE_DIR)/top_build.log 2>&1 || \
	    { tail -30 $(COVERAGE_DIR)/top_build.log; echo "coverage: tb_top does not build"; exit 1; }
	@echo "coverage: running the short-frame test"
	$(COVERAGE_DIR)/top/sim +source=$(TB_SOURCE) +faces=$(TB_JOB)/faces.hex \
	    +summary=$(TB_JOB)/summary.txt +verilator+coverage+file+$(COVERAGE_DIR)/top.dat \
	    > $(COVERAGE_DIR)/top_run.log 2>&1; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(COVERAGE_DIR)/top_run.log | sed 's/^/coverage: tb_top /'
	$(PYTHON) tools/check_log.py --log $(COVERAGE_DIR)/top_run.log --test test-top
	@test -s $(COVERAGE_DIR)/top.dat || { echo "coverage: tb_top wrote no coverage data"; exit 1; }
	verilator_coverage --write-info $(COVERAGE_DIR)/short.info $(COVERAGE_DIR)/top.dat
	verilator_coverage --write $(COVERAGE_DIR)/both.dat $(COVERAGE_DIR)/top.dat $(COVERAGE_DIR)/equi.dat
	verilator_coverage --write-info $(COVERAGE_DIR)/top.info $(COVERAGE_DIR)/both.dat
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/both.dat $(COVERAGE_DIR)/units/*.dat
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat
	@rm -rf $(COVERAGE_DIR)/annotate
	verilator_coverage --annotate $(COVERAGE_DIR)/annotate --annotate-min 1 $(COVERAGE_DIR)/both.dat
	@# Count a line as covered when any instance executed it. Only rtl/ counts.
	@for run in short top merged; do \
	  awk -F'[:,]' -v root="$(CURDIR)/" ' \
	    /^SF:/ { file = $$2; sub(root, "", file) } \
	    /^DA:/ && file ~ /^rtl\// { lines[file]++; if ($$3 > 0) hit[file]++ } \
	    END { for (file in lines) { printf "%-34s %5d %5d %6.1f%%\n", file, hit[file], lines[file], \
	            100.0 * hit[file] / lines[file]; total += lines[file]; covered += hit[file] } \
	          printf "%-34s %5d %5d %6.1f%%\n", "total", covered, total, 100.0 * covered / total }' \
	    $(COVERAGE_DIR)/$$run.info | sort > $(COVERAGE_DIR)/$$run.txt; \
	done
	@echo "coverage: RTL lines covered by both runs of tb_top (file, covered, lines)"
	@grep -v '^total' $(COVERAGE_DIR)/top.txt
	@for file in $(TB_SIM_RTL); do \
	  grep -q "^$$file " $(COVERAGE_DIR)/top.txt || echo "coverage: $$file has no coverage points in davit_top"; \
	done
	@missing=0; for file in $(COVERAGE_EQUI_RTL); do \
	  grep -q "^$$file " $(COVERAGE_DIR)/top.txt || { echo "coverage: ERROR $$file has no coverage points"; missing=1; }; \
	done; test $$missing -eq 0 || { echo "0 passed, 1 failed"; exit 1; }
	@echo "coverage: tb_top F 32   $$(grep '^total' $(COVERAGE_DIR)/short.txt)"
	@echo "coverage: tb_top both   $$(grep '^total' $(COVERAGE_DIR)/top.txt)"
	@echo "coverage: with units    $$(grep '^total' $(COVERAGE_DIR)/merged.txt)"
	@figure=$$(awk '/^total/ { sub("%", "", $$4); print $$4 }' $(COVERAGE_DIR)/top.txt); \
	  if awk -v f="$$figure" -v bar=$(COVERAGE_BAR) 'BEGIN { exit !(f >= bar) }'; then \
	    echo "coverage: tb_top covers $$figure% of the RTL lines, bar $(COVERAGE_BAR)%"; echo "1 passed, 0 failed"; \
	  else \
	    echo "coverage: tb_top covers $$figure% of the RTL lines, below the bar of $(COVERAGE_BAR)%"; \
	    echo "0 passed, 1 failed"; exit 1; fi

# one memory or video unit test with line coverage, for the second figure
$(COVERAGE_DIR)/units/%.dat: FORCE_UNIT
	@mkdir -p $(COVERAGE_DIR)/units
	@rm -f $@
	@echo "coverage: unit test $*"
	@$(COVERAGE_VERILATOR) --top-module $(word 1,$(UNIT_$*)) -Mdir $(COVERAGE_DIR)/units/$* -o sim \
	    $(wordlist 2,999,$(UNIT_$*)) > $(COVERAGE_DIR)/units/$*.build.log 2>&1 || \
	    { echo "coverage: $* does not build"; exit 1; }
	@$(COVERAGE_DIR)/units/$*/sim +verilator+coverage+file+$@ > $(COVERAGE_DIR)/units/$*.log 2>&1; \
	  echo "coverage: $* $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(COVERAGE_DIR)/units/$*.log | tail -1)"
	@test -s $@ || { echo "coverage: $* wrote no coverage data"; exit 1; }

# four-state run from power-on under Icarus

FOURSTATE_DIR := $(RELEASE_DIR)/fourstate
FOURSTATE_RTL ?= rtl
FOURSTATE_DEFINES ?=
FOURSTATE_SRCS = $(patsubst rtl/%,$(FOURSTATE_RTL)/%,$(RTL_SRCS))

# The testbench goes first, so its timescale also covers the RTL files that
# declare none (clock_gen delays would round to zero otherwise).
$(FOURSTATE_DIR)/fourstate.vvp: $$(FOURSTATE_SRCS) tb/fourstate/fourstate_tb.sv tb/rgmii_phy_stub.sv $$(TB_MODEL) tb/video_source.sv
	@mkdir -p $(FOURSTATE_DIR)
	@rm -f $@
	@echo "fourstate: iverilog -g2012 of davit_top from $(FOURSTATE_RTL)/ $(FOURSTATE_DEFINES)"
	@iverilog -g2012 $(FOURSTATE_DEFINES) -o $@.tmp -s fourstate_tb \
	    tb/fourstate/fourstate_tb.sv tb/sdram_model_pkg.sv tb/sdram_model.sv tb/video_source.sv \
	    tb/rgmii_phy_stub.sv $(FOURSTATE_SRCS) > $(FOURSTATE_DIR)/build.log 2>&1; \
	  status=$$?; \
	  grep -v -e 'sorry: constant selects in always_' -e 'unique0* qualities are ignored' \
	    $(FOURSTATE_DIR)/build.log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ]; then \
	    echo "fourstate: Icarus rejects the design, $$(grep -c -E 'error|sorry|assert' $(FOURSTATE_DIR)/build.log) messages in $(FOURSTATE_DIR)/build.log"; \
	    echo "0 passed, 1 failed"; exit 1; fi
	@mv $@.tmp $@

# Icarus elaboration of the four-state bench, in CI, so that a construct
# Icarus rejects is found before the release run
.PHONY: test-icarus
TEST_TARGETS += test-icarus

test-icarus: $(FOURSTATE_DIR)/fourstate.vvp
	@echo "test-icarus: Icarus elaborates davit_top and the four-state bench"
	@echo "1 passed, 0 failed"

fourstate: $$(TB_SOURCE) $(FOURSTATE_DIR)/fourstate.vvp
	@echo "fourstate: running from power-on"
	vvp -n $(FOURSTATE_DIR)/fourstate.vvp +source=$(TB_SOURCE) > $(FOURSTATE_DIR)/run.log 2>&1; \
	  grep -v -e '^WARNING: .*unhandled for priority or unique case' -e '^ *Time: 0 ' \
	    $(FOURSTATE_DIR)/run.log
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(FOURSTATE_DIR)/run.log

# smoke test of the synthesized netlist

NETLIST_DIR ?= $(RELEASE_DIR)/netlist
NETLIST_RTL ?= rtl
NETLIST := $(NETLIST_DIR)/davit_top_short.v
NETLIST_JSON := $(NETLIST_DIR)/davit_top_short.json
NETLIST_SRCS = $(patsubst rtl/%,$(NETLIST_RTL)/%,$(RTL_SRCS))
NETLIST_SOURCE ?= $(TB_SOURCE)

# split the netlist C++ into small functions and compile it at -O1
NETLIST_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-SPECIFYIGN --timescale 1ns/1ps --output-split 20000 --output-split-cfuncs 2000 \
    -MAKEFLAGS OPT_FAST=-O1

$(NETLIST) $(NETLIST_JSON) &: $$(NETLIST_SRCS) flow/ecp5_cells.sv tb/netlist/synth_short.tcl
	@mkdir -p $(NETLIST_DIR)
	@echo "netlist-smoke: yosys synth_ecp5 of davit_top from $(NETLIST_RTL)/ at short-frame size"
	NETLIST_SIZE=f32 RTL_SRCS="$(NETLIST_SRCS)" OUT=$(NETLIST).tmp JSON=$(NETLIST_JSON).tmp STAT=$(NETLIST_DIR)/stat.txt \
	  TMPDIR=/tmp yosys -q -l $(NETLIST_DIR)/synth.log -c tb/netlist/synth_short.tcl
	@if grep -E "return code [1-9]|Assertion .* failed" $(NETLIST_DIR)/synth.log; then \
	  echo "netlist-smoke: ABC failed inside yosys, see $(NETLIST_DIR)/synth.log"; exit 1; fi
	mv $(NETLIST_JSON).tmp $(NETLIST_JSON)
	mv $(NETLIST).tmp $(NETLIST)

# The flip-flop check must first fail on a flop written only in its reset
# branch and on a cut-off netlist, and pass block RAM data bits tied to x.
NETLIST_CASES_DIR := $(RELEASE_DIR)/netlist_cases
NETLIST_FF_CASES := reset_only_flop:fail unused_ram_bits:pass

netlist-ff-cases:
	@mkdir -p $(NETLIST_CASES_DIR)
	@rm -f $(NETLIST_CASES_DIR)/summary.txt
	@for entry in $(NETLIST_FF_CASES) truncated:fail; do \
	  name=$${entry%:*}; expected=$${entry#*:}; json=$(NETLIST_CASES_DIR)/$$name.json; \
	  if [ $$name = truncated ]; then \
	    test -s $(NETLIST_CASES_DIR)/unused_ram_bits.json || \
	      { echo "netlist-ff-cases: no netlist to cut"; echo "$$name: error" >> $(NETLIST_CASES_DIR)/summary.txt; continue; }; \
	    head -c 2000 $(NETLIST_CASES_DIR)/unused_ram_bits.json > $$json; \
	  else \
	    yosys -q -l $(NETLIST_CASES_DIR)/$$name.log -p "read_slang -D SYNTHESIS --top $$name \
	      flow/ecp5_cells.sv tests/cases/netlist/$$name.sv; synth_ecp5 -top $$name -nowidelut -json $$json" \
	      || { echo "netlist-ff-cases: $$name does not synthesize"; echo "$$name: error" >> $(NETLIST_CASES_DIR)/summary.txt; continue; }; \
	  fi; \
	  if $(PYTHON) flow/check_netlist_ff.py $$json > $(NETLIST_CASES_DIR)/$$name.txt; then result=pass; else result=fail; fi; \
	  echo "netlist-ff-cases: $$name $$result, expected $$expected"; \
	  grep -E 'undefined|ERROR' $(NETLIST_CASES_DIR)/$$name.txt | head -2 | sed 's/^/  /'; \
	  echo "$$name: $$result $$expected" >> $(NETLIST_CASES_DIR)/summary.txt; \
	done
	@total=$$(wc -l < $(NETLIST_CASES_DIR)/summary.txt); \
	  right=$$(awk '$$2 == $$3' $(NETLIST_CASES_DIR)/summary.txt | wc -l); \
	  echo "$$right passed, $$((total - right)) failed"; test $$right -eq 3 -a $$total -eq 3

# no flip-flop, DDR register or output pad input of the netlist may be undefined
netlist-ff: netlist-ff-cases $(NETLIST_JSON)
	$(PYTHON) flow/check_netlist_ff.py $(NETLIST_JSON) | tee $(NETLIST_DIR)/ff_check.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# The block RAM model must read back what the RTL memories hold, in every
# mode that synth_ecp5 uses.
NETLIST_MODELS_DIR := $(RELEASE_DIR)/netlist_models

netlist-models:
	@mkdir -p $(NETLIST_MODELS_DIR)
	@echo "netlist-models: synth_ecp5 of tests/cases/netlist/ram_modes.sv"
	yosys -q -l $(NETLIST_MODELS_DIR)/synth.log -p "read_slang --top ram_modes tests/cases/netlist/ram_modes.sv; \
	  synth_ecp5 -top ram_modes -nowidelut; rename ram_modes ram_modes_netlist; \
	  write_verilog -noattr $(NETLIST_MODELS_DIR)/ram_modes_netlist.v"
	@echo "netlist-models: RTL against the netlist with the ECP5 cell models"
	$(NETLIST_VERILATOR) -I$(ECP5_SIM_LIB) --top-module ram_modes_tb -Mdir $(NETLIST_MODELS_DIR)/sim -o sim \
	    tb/netlist/ecp5_sim_models.sv $(ECP5_SIM_LIB)/cells_sim_ecp5.v $(NETLIST_MODELS_DIR)/ram_modes_netlist.v \
	    tests/cases/netlist/ram_modes.sv tests/cases/netlist/ram_modes_tb.sv > $(NETLIST_MODELS_DIR)/build.log 2>&1 || \
	    { tail -30 $(NETLIST_MODELS_DIR)/build.log; echo "netlist-models: the test does not build"; exit 1; }
	$(NETLIST_MODELS_DIR)/sim/sim | tee $(NETLIST_MODELS_DIR)/run.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(NETLIST_MODELS_DIR)/run.log

$(NETLIST_DIR)/sim/sim: $(NETLIST) tb/netlist/ecp5_sim_models.sv tb/netlist/netlist_tb.sv $(RELEASE_TB)
	@test -f $(ECP5_SIM_LIB)/cells_sim_ecp5.v || \
	  { echo "netlist-smoke: no cells_sim_ecp5.v under yosys-config --datdir"; exit 1; }
	@echo "netlist-smoke: verilator build of the netlist with the ECP5 cell models"
	$(NETLIST_VERILATOR) -I$(ECP5_SIM_LIB) --top-module netlist_tb -Mdir $(NETLIST_DIR)/sim -o sim \
	    tb/netlist/ecp5_sim_models.sv $(ECP5_SIM_LIB)/cells_sim_ecp5.v $(NETLIST) \
	    $(RELEASE_TB) tb/netlist/netlist_tb.sv > $(NETLIST_DIR)/build.log 2>&1 || \
	    { tail -30 $(NETLIST_DIR)/build.log; echo "netlist-smoke: the netlist does not build"; exit 1; }

netlist-smoke: tb-faces netlist-ff netlist-models $(NETLIST_DIR)/sim/sim
	@echo "netlist-smoke: running two jobs, a video-in reset and the jobs after it on the netlist with $(NETLIST_SOURCE)"
	$(NETLIST_DIR)/sim/sim +source=$(NETLIST_SOURCE) +faces=$(TB_JOB)/faces.hex \
	    +summary=$(TB_JOB)/summary.txt | tee $(NETLIST_DIR)/run.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(NETLIST_DIR)/run.log

# The same smoke test at F 64 with the first job in equi-angular spacing: the
# F 32 netlist has no equi-angular tangent table. It compares with the faces
# and misses of the model that test-top-equi uses.
NETLIST_EQUI_DIR := $(RELEASE_DIR)/netlist_equi
NETLIST_EQUI := $(NETLIST_EQUI_DIR)/davit_top_f64.v
NETLIST_EQUI_JSON := $(NETLIST_EQUI_DIR)/davit_top_f64.json

$(NETLIST_EQUI) $(NETLIST_EQUI_JSON) &: $$(NETLIST_SRCS) flow/ecp5_cells.sv tb/netlist/synth_short.tcl
	@mkdir -p $(NETLIST_EQUI_DIR)
	@echo "netlist-smoke-equi: yosys synth_ecp5 of davit_top from $(NETLIST_RTL)/ at F 64"
	NETLIST_SIZE=f64 RTL_SRCS="$(NETLIST_SRCS)" OUT=$(NETLIST_EQUI).tmp JSON=$(NETLIST_EQUI_JSON).tmp \
	  STAT=$(NETLIST_EQUI_DIR)/stat.txt TMPDIR=/tmp yosys -q -l $(NETLIST_EQUI_DIR)/synth.log -c tb/netlist/synth_short.tcl
	@if grep -E "return code [1-9]|Assertion .* failed" $(NETLIST_EQUI_DIR)/synth.log; then \
	  echo "netlist-smoke-equi: ABC failed inside yosys, see $(NETLIST_EQUI_DIR)/synth.log"; exit 1; fi
	mv $(NETLIST_EQUI_JSON).tmp $(NETLIST_EQUI_JSON)
	mv $(NETLIST_EQUI).tmp $(NETLIST_EQUI)

$(NETLIST_EQUI_DIR)/sim/sim: $(NETLIST_EQUI) tb/netlist/ecp5_sim_models.sv tb/netlist/netlist_tb.sv $(RELEASE_TB)
	@test -f $(ECP5_SIM_LIB)/cells_sim_ecp5.v || \
	  { echo "netlist-smoke-equi: no cells_sim_ecp5.v under yosys-config --datdir"; exit 1; }
	@echo "netlist-smoke-equi: verilator build of the F 64 netlist with the ECP5 cell models"
	$(NETLIST_VERILATOR) -DNETLIST_EQUI -I$(ECP5_SIM_LIB) --top-module netlist_tb -Mdir $(NETLIST_EQUI_DIR)/sim -o sim \
	    tb/netlist/ecp5_sim_models.sv $(ECP5_SIM_LIB)/cells_sim_ecp5.v $(NETLIST_EQUI) \
	    $(RELEASE_TB) tb/netlist/netlist_tb.sv > $(NETLIST_EQUI_DIR)/build.log 2>&1 || \
	    { tail -30 $(NETLIST_EQUI_DIR)/build.log; echo "netlist-smoke-equi: the netlist does not build"; exit 1; }

netlist-smoke-equi: model-build $$(TB_EQUI_DIR)/equiangular/faces.hex netlist-ff-cases $(NETLIST_EQUI_DIR)/sim/sim
	$(PYTHON) flow/check_netlist_ff.py $(NETLIST_EQUI_JSON) | tee $(NETLIST_EQUI_DIR)/ff_check.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	@echo "netlist-smoke-equi: running two jobs, a video-in reset and the jobs after it on the F 64 netlist with $(TB_SOURCE)"
	$(NETLIST_EQUI_DIR)/sim/sim +source=$(TB_SOURCE) +cq=$(TB_EQUI_CQ) \
	    +faces=$(TB_EQUI_DIR)/equiangular/faces.hex +summary=$(TB_EQUI_DIR)/equiangular/summary.txt \
	    | tee $(NETLIST_EQUI_DIR)/run.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(NETLIST_EQUI_DIR)/run.log
