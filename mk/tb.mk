# top-level testbench and memory-side unit tests

TB_DIR := $(BUILD)/tb
TB_MODEL := tb/sdram_model_pkg.sv tb/sdram_model.sv
TB_SIM_RTL := $(RTL_SRCS)
TB_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique $(VERILATOR_OPT)
TB_IVERILOG := iverilog -g2012
MEM_RTL := $(wildcard rtl/cells/*.sv) $(wildcard rtl/cdc/*.sv) $(wildcard rtl/mem/*.sv)

# unit tests: name, top module and sources
MEM_UNITS := sdram_model_icarus sdram_model sdram_subsystem sdram_arbiter async_fifo \
    cell_sram_2rw vin_capture vout_raster
UNIT_sdram_model := sdram_model_test $(TB_MODEL) tests/unit/mem/sdram_model_test.sv
UNIT_sdram_subsystem := sdram_subsystem_test $(TB_MODEL) tb/mem_client.sv $(MEM_RTL) \
    tests/unit/mem/sdram_subsystem_test.sv
UNIT_sdram_arbiter := sdram_arbiter_test rtl/mem/sdram_arbiter.sv tests/unit/mem/sdram_arbiter_test.sv
UNIT_cell_sram_2rw := cell_sram_2rw_test rtl/cells/cell_sram_2rw.sv tests/unit/mem/cell_sram_2rw_test.sv
UNIT_async_fifo := async_fifo_test $(wildcard rtl/cells/*.sv) $(wildcard rtl/cdc/*.sv) \
    tests/unit/mem/async_fifo_test.sv
VIDEO_RTL := $(wildcard rtl/cells/*.sv) $(wildcard rtl/cdc/*.sv) $(wildcard rtl/video/*.sv) \
    rtl/top/io_input_reg.sv rtl/top/io_output_reg.sv rtl/top/io_clock_out.sv
UNIT_vin_capture := vin_capture_test tb/video_source.sv $(VIDEO_RTL) tests/unit/video/vin_capture_test.sv
UNIT_vout_raster := vout_raster_test $(VIDEO_RTL) tests/unit/video/vout_raster_test.sv

.PHONY: test-mem-units test-top fullsim tb-faces
TEST_TARGETS += test-mem-units test-top

# Build and run each unit test. A test that does not build or run counts as
# failed, and the summary lists every test.
test-mem-units:
	@mkdir -p $(TB_DIR)/units
	@rm -f $(TB_DIR)/units/summary.txt
	@for unit in $(MEM_UNITS); do \
	  echo "test-mem-units: $$unit"; \
	  $(MAKE) --no-print-directory -s $(TB_DIR)/units/$$unit.log > /dev/null 2>&1; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TB_DIR)/units/$$unit.log 2>/dev/null | tail -1); \
	  if [ -z "$$result" ]; then result="did not build or run (see $(TB_DIR)/units/$$unit.log)"; \
	  elif ! echo "$$result" | grep -q ' 0 failed$$' && \
	    $(PYTHON) tools/check_log.py --log $(TB_DIR)/units/$$unit.log --test test-mem-units/$$unit \
	      > $(TB_DIR)/units/$$unit.misses; then \
	    sed 's/^/    /' $(TB_DIR)/units/$$unit.misses; result="$$result, listed misses only"; fi; \
	  echo "  $$unit: $$result" | tee -a $(TB_DIR)/units/summary.txt; \
	done
	@echo "test-mem-units: summary"
	@cat $(TB_DIR)/units/summary.txt
	@passed=$$(grep -c -E ': [0-9]+ passed, (0 failed|[0-9]+ failed, listed misses only)$$' $(TB_DIR)/units/summary.txt); \
	  total=$$(wc -l < $(TB_DIR)/units/summary.txt); \
	  echo "$$passed passed, $$((total - passed)) failed"; \
	  test $$passed -eq $$total

$(TB_DIR)/units/sdram_model_icarus.log: $(TB_MODEL) tests/unit/mem/sdram_model_test.sv
	@mkdir -p $(TB_DIR)/units
	( $(TB_IVERILOG) -o $(TB_DIR)/units/sdram_model_icarus.vvp $^ && \
	  vvp -n $(TB_DIR)/units/sdram_model_icarus.vvp ) > $@ 2>&1 || true

$(TB_DIR)/units/%.log: FORCE_UNIT
	@mkdir -p $(TB_DIR)/units/$*
	( $(TB_VERILATOR) --top-module $(word 1,$(UNIT_$*)) -Mdir $(TB_DIR)/units/$* -o sim \
	    $(wordlist 2,999,$(UNIT_$*)) && $(TB_DIR)/units/$*/sim ) > $@ 2>&1 || true

# The video tests build under their own folder and leave a copy of their log
# with the others.
TBVIDEO_DIR := $(BUILD)/tbvideo

$(TB_DIR)/units/vin_capture.log $(TB_DIR)/units/vout_raster.log: $(TB_DIR)/units/%.log: FORCE_UNIT
	@mkdir -p $(TBVIDEO_DIR)/$* $(TB_DIR)/units
	( $(TB_VERILATOR) --top-module $(word 1,$(UNIT_$*)) -Mdir $(TBVIDEO_DIR)/$* -o sim \
	    $(wordlist 2,999,$(UNIT_$*)) && $(TBVIDEO_DIR)/$*/sim ) > $(TBVIDEO_DIR)/$*.log 2>&1 || true
	cp $(TBVIDEO_DIR)/$*.log $@

.PHONY: FORCE_UNIT
FORCE_UNIT:

# expected faces and miss counts of the short-frame job
TB_JOB := $(TB_DIR)/short_job
TB_SOURCE := $(MODEL_DIR)/sources/short_grid.hex

$(TB_JOB)/faces.hex: $(MODEL_BIN) $(TB_SOURCE)
	@mkdir -p $(TB_JOB)
	$(MODEL_BIN) --size short --source $(TB_SOURCE) --no-reference --out $(TB_JOB)

tb-faces: model-build $(TB_JOB)/faces.hex

# short-frame top-level test, in CI. The build does not wait for the model,
# so that make -j runs them side by side.
.PHONY: tb-top-build
tb-top-build:
	@mkdir -p $(TB_DIR)/top
	@echo "test-top: verilator build of tb_top on $(words $(TB_SIM_RTL)) RTL files"
	$(TB_VERILATOR) --top-module tb_top -Mdir $(TB_DIR)/top -o sim $(TB_MODEL) \
	    tb/video_source.sv tb/video_sink.sv tb/reg_driver.sv tb/rgmii_host_model.sv \
	    $(TB_SIM_RTL) tb/tb_top.sv > $(TB_DIR)/top/build.log 2>&1 || \
	    { tail -30 $(TB_DIR)/top/build.log; echo "test-top: tb_top does not build"; exit 1; }

test-top: tb-faces tb-top-build
	@echo "test-top: running the short-frame test"
	$(TB_DIR)/top/sim +source=$(TB_SOURCE) +faces=$(TB_JOB)/faces.hex \
	    +summary=$(TB_JOB)/summary.txt | tee $(TB_DIR)/top/run.log
	$(PYTHON) tools/check_log.py --log $(TB_DIR)/top/run.log --test test-top

# Short-frame test in equi-angular spacing, in CI. It needs F 64 (F 32
# takes the tangent past the rotation's range), so it has its own build and
# raster, and the run mode of tb/top_spacing.svh. The model gives the faces
# of both spacings and, from its pixel trace, the pixels whose taps miss in
# L1, where the testbench holds the miss.
TB_EQUI_DIR := $(TB_DIR)/equi
TB_EQUI_CQ := 41722
TB_EQUI_MODEL = $(MODEL_BIN) --size short-f64 --cq $(TB_EQUI_CQ) --source $(TB_SOURCE) --no-reference

$(TB_EQUI_DIR)/cube/faces.hex: $(MODEL_BIN) $(TB_SOURCE)
	@mkdir -p $(@D)
	$(TB_EQUI_MODEL) --spacing cube --out $(@D) > $(@D)/model.log

$(TB_EQUI_DIR)/equiangular/faces.hex: $(MODEL_BIN) $(TB_SOURCE)
	@mkdir -p $(@D)
	$(TB_EQUI_MODEL) --spacing equiangular --out $(@D) > $(@D)/model.log
	$(TB_EQUI_MODEL) --spacing equiangular --trace-all --trace-file $(@D)/trace.txt > /dev/null
	awk '$$1 == "trace" && $$5 ~ /^lane=/ { lane[$$2 " " $$3 " " $$4] = substr($$5, 6) } \
	    $$1 == "trace" && $$5 == "tile" && $$9 == "miss" && !seen[$$2 " " $$3 " " $$4]++ \
	    { print $$2, $$3, $$4, lane[$$2 " " $$3 " " $$4] }' $(@D)/trace.txt > $(@D)/misses.txt
	rm -f $(@D)/trace.txt
	test -s $(@D)/misses.txt

$(TB_EQUI_DIR)/sim: $(RUNS_DEPS)
	@mkdir -p $(TB_EQUI_DIR)/obj
	@echo "test-top-equi: verilator build of tb_top with F 64"
	$(RUNS_VERILATOR) -DTB_EQUI --top-module tb_top -Mdir $(TB_EQUI_DIR)/obj -o sim $(RUNS_TB) \
	    > $(TB_EQUI_DIR)/build.log 2>&1 || \
	    { tail -30 $(TB_EQUI_DIR)/build.log; echo "test-top-equi: tb_top does not build"; exit 1; }
	cp $(TB_EQUI_DIR)/obj/sim $@

TB_EQUI_ARGS = +run=spacing +spacing=equiangular +cq=$(TB_EQUI_CQ) +source=$(TB_SOURCE) \
    +faces=$(TB_EQUI_DIR)/equiangular/faces.hex +summary=$(TB_EQUI_DIR)/equiangular/summary.txt \
    +cube_faces=$(TB_EQUI_DIR)/cube/faces.hex +cube_summary=$(TB_EQUI_DIR)/cube/summary.txt \
    +miss_pixels=$(TB_EQUI_DIR)/equiangular/misses.txt

.PHONY: test-top-equi
TEST_TARGETS += test-top-equi

test-top-equi: model-build $(TB_EQUI_DIR)/cube/faces.hex $(TB_EQUI_DIR)/equiangular/faces.hex $(TB_EQUI_DIR)/sim
	@echo "test-top-equi: jobs alternating cube and equi-angular spacing, held misses, core reset and abort"
	stdbuf -oL $(TB_EQUI_DIR)/sim $(TB_EQUI_ARGS) $(TB_EQUI_EXTRA) 2>&1 | tee $(TB_EQUI_DIR)/run.log | \
	  grep --line-buffered -v '^video_sink: frame'
	$(PYTHON) tools/check_log.py --log $(TB_EQUI_DIR)/run.log --test test-top-equi

# full-size run of at least one job, outside CI
TB_FULL_JOB := $(TB_DIR)/full_job$(SPACING_SUFFIX)
TB_FULL_SOURCE := $(MODEL_DIR)/sources/full_grid.hex

$(TB_FULL_JOB)/faces.hex: $(MODEL_BIN) $(TB_FULL_SOURCE)
	@mkdir -p $(TB_FULL_JOB)
	$(MODEL_BIN) --size full --spacing $(SPACING) --source $(TB_FULL_SOURCE) --no-reference --out $(TB_FULL_JOB)

fullsim: model-build $(TB_FULL_JOB)/faces.hex
	@mkdir -p $(TB_DIR)/full
	$(TB_VERILATOR) -DTB_FULL --top-module tb_top -Mdir $(TB_DIR)/full -o sim $(TB_MODEL) \
	    tb/video_source.sv tb/video_sink.sv tb/reg_driver.sv tb/rgmii_host_model.sv \
	    $(TB_SIM_RTL) tb/tb_top.sv > $(TB_DIR)/full/build.log 2>&1 || \
	    { tail -30 $(TB_DIR)/full/build.log; echo "fullsim: tb_top does not build"; exit 1; }
	$(TB_DIR)/full/sim +source=$(TB_FULL_SOURCE) +faces=$(TB_FULL_JOB)/faces.hex \
	    +summary=$(TB_FULL_JOB)/summary.txt $(SPACING_ARGS) | tee $(TB_DIR)/full/run$(SPACING_SUFFIX).log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(TB_DIR)/full/run$(SPACING_SUFFIX).log

# the SDRAM model at both edges of the forwarded-clock phase window, outside CI
.PHONY: sdram-phase-window
sdram-phase-window: test-top
	BUILD=$(BUILD) tests/unit/mem/sdram_phase_window.sh --top
