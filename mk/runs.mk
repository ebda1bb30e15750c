# long and stressed runs of the top-level testbench

# This file is read before tb.mk, so it names its own sources and flags.
RUNS_DIR := $(BUILD)/runs
RUNS_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DSDRAM_PHY_SIM \
    --x-assign unique --x-initial unique --output-split-cfuncs 0 -Itb -DTB_RUN $(VERILATOR_OPT)
RUNS_TB := tb/sdram_model_pkg.sv tb/sdram_model.sv tb/video_source.sv tb/video_sink.sv \
    tb/rgmii_host_model.sv $(RTL_SRCS) tb/tb_top.sv
RUNS_DEPS := $(RUNS_TB) tb/top_runs.svh tb/top_resets.svh tb/top_spacing.svh tb/top_conflicts.svh \
    tb/top_power.svh tb/top_capture.svh

# Face spacing of the full-size runs and fullsim. SPACING=equiangular writes
# the SPACING bit before the first job and compares with the model's
# equi-angular faces, and its logs and model folders carry the suffix.
SPACING ?= cube
ifneq ($(filter-out cube equiangular,$(SPACING)),)
$(error SPACING must be cube or equiangular, not $(SPACING))
endif
SPACING_SUFFIX := $(if $(filter equiangular,$(SPACING)),-equiangular)
SPACING_ARGS := $(if $(SPACING_SUFFIX),+spacing=equiangular)

.PHONY: test-overrun test-framenum test-powerup r1-vsync fullrate r4-full runs-short runs-faults
TEST_TARGETS += test-overrun test-framenum test-powerup

# testbench builds, short frames and full size
$(RUNS_DIR)/short/sim: $(RUNS_DEPS)
	@mkdir -p $(RUNS_DIR)/short
	@echo "runs: verilator build of tb_top with short frames"
	$(RUNS_VERILATOR) --top-module tb_top -Mdir $(RUNS_DIR)/short -o sim $(RUNS_TB) \
	    > $(RUNS_DIR)/short/build.log 2>&1 || \
	    { tail -30 $(RUNS_DIR)/short/build.log; echo "runs: tb_top does not build"; exit 1; }

$(RUNS_DIR)/full/sim: $(RUNS_DEPS)
	@mkdir -p $(RUNS_DIR)/full
	@echo "runs: verilator build of tb_top at full size"
	$(RUNS_VERILATOR) -DTB_FULL --top-module tb_top -Mdir $(RUNS_DIR)/full -o sim $(RUNS_TB) \
	    > $(RUNS_DIR)/full/build.log 2>&1 || \
	    { tail -30 $(RUNS_DIR)/full/build.log; echo "runs: tb_top does not build"; exit 1; }

# Model faces of frames 0 to 63 of the frame-numbered short source. The
# framenum pattern carries the frame number in bits 23:16 of every word.
RUNS_SETS := $(RUNS_DIR)/framenum
RUNS_SET_COUNT := 64
RUNS_NUMBERED := tests/cases/short_framenum.hex

$(RUNS_SETS)/done: $(MODEL_BIN)
	@mkdir -p $(RUNS_SETS)
	@echo "runs: model faces of $(RUNS_SET_COUNT) frames of the frame-numbered source"
	@for number in $$(seq 0 $$(($(RUNS_SET_COUNT) - 1))); do \
	  mkdir -p $(RUNS_SETS)/$$number; \
	  $(MODEL_BIN) --size short --pattern framenum --frame $$number --no-reference \
	      --out $(RUNS_SETS)/$$number > $(RUNS_SETS)/$$number.log 2>&1 || \
	    { cat $(RUNS_SETS)/$$number.log; exit 1; }; \
	done
	touch $@

RUNS_SHORT_ARGS = +source=$(RUNS_NUMBERED) +faces=$(RUNS_SETS)/0/faces.hex \
    +summary=$(RUNS_SETS)/0/summary.txt +face_sets=$(RUNS_SETS) +face_set_count=$(RUNS_SET_COUNT)

# R7, short frames, in CI
test-overrun: model-build $(RUNS_SETS)/done $(RUNS_DIR)/short/sim
	@echo "test-overrun: output 1% slow and core-port commands held, so jobs overrun"
	stdbuf -oL $(RUNS_DIR)/short/sim +run=overrun $(RUNS_SHORT_ARGS) 2>&1 | tee $(RUNS_DIR)/overrun.log | \
	  grep --line-buffered -v '^video_sink: frame'
	$(PYTHON) tools/check_log.py --log $(RUNS_DIR)/overrun.log --test test-overrun

# S2, short frames, in CI
test-framenum: model-build $(RUNS_SETS)/done $(RUNS_DIR)/short/sim
	@echo "test-framenum: frame-numbered source across an aborted job"
	stdbuf -oL $(RUNS_DIR)/short/sim +run=framenum $(RUNS_SHORT_ARGS) 2>&1 | tee $(RUNS_DIR)/framenum.log | \
	  grep --line-buffered -v '^video_sink: frame'
	$(PYTHON) tools/check_log.py --log $(RUNS_DIR)/framenum.log --test test-framenum

# Power-up from random flip-flop values on short frames, in CI. One-hot
# states and the bridges' write check start out invalid, so assertions stay
# off and $error does not stop the run until the button is released, and an
# %Error line after the release fails the seed (seed 19 checks a write grant
# before the reset). A fault seen in one start of four passes all 17 seeds
# with a probability of (3/4)^17, under 1%.
POWERUP_DIR := $(RUNS_DIR)/powerup
POWERUP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 19
POWERUP_WALL_LIMIT := 600
POWERUP_ARGS := +run=powerup +verilator+rand+reset+2 +verilator+noassert +verilator+error+limit+1000

test-powerup: $(RUNS_DIR)/short/sim
	@echo "test-powerup: $(words $(POWERUP_SEEDS)) power-ups from random flip-flop values, 4 at a time"
	@rm -rf $(POWERUP_DIR)
	@mkdir -p $(POWERUP_DIR)
	@started=$$SECONDS; \
	printf '%s\n' $(POWERUP_SEEDS) | xargs -P 4 -I SEED bash -c ' \
	  log=$(POWERUP_DIR)/seedSEED.log; begun=$$SECONDS; \
	  timeout $(POWERUP_WALL_LIMIT) $(RUNS_DIR)/short/sim $(POWERUP_ARGS) +verilator+seed+SEED > $$log 2>&1; status=$$?; \
	  $(PYTHON) tools/check_log.py --log $$log --test test-powerup > $$log.check || status=1; \
	  awk "/^top_power: button released/ { on = 1 } on && /%Error/ { bad++ } END { exit bad != 0 }" $$log || status=1; \
	  precharge=$$(grep -o "PRECHARGE ALL at [^,]*" $$log); \
	  if [ $$status -eq 0 ]; then \
	    echo "test-powerup: seed SEED passed in $$((SECONDS - begun)) s, $${precharge:-no PRECHARGE ALL}"; \
	    touch $(POWERUP_DIR)/seedSEED.passed; \
	  else \
	    echo "test-powerup: seed SEED failed in $$((SECONDS - begun)) s, $${precharge:-no PRECHARGE ALL}, see $$log"; \
	    grep -hE "^FAIL|%Error|did not finish|cannot read" $$log $$log.check | head -8 | sed "s/^/    /"; \
	  fi'; \
	passed=$$(ls $(POWERUP_DIR) | grep -c '\.passed$$'); \
	echo "test-powerup: $$passed of $(words $(POWERUP_SEEDS)) seeds passed in $$((SECONDS - started)) s"; \
	echo "$$passed passed, $$(($(words $(POWERUP_SEEDS)) - passed)) failed"; \
	test $$passed -eq $(words $(POWERUP_SEEDS))

# model faces of the short and full-size grid sources
RUNS_GRID := tests/cases/short_grid.hex
RUNS_GRID_JOB := $(RUNS_DIR)/short_job
RUNS_FULL_SOURCE := $(MODEL_DIR)/sources/full_grid.hex
RUNS_FULL_JOB := $(RUNS_DIR)/full_job$(SPACING_SUFFIX)

$(RUNS_GRID_JOB)/faces.hex: $(MODEL_BIN) $(RUNS_GRID)
	@mkdir -p $(RUNS_GRID_JOB)
	$(MODEL_BIN) --size short --source $(RUNS_GRID) --no-reference --out $(RUNS_GRID_JOB) > $(RUNS_GRID_JOB)/model.log

$(RUNS_FULL_JOB)/faces.hex: $(MODEL_BIN) $(RUNS_FULL_SOURCE)
	@mkdir -p $(RUNS_FULL_JOB)
	$(MODEL_BIN) --size full --spacing $(SPACING) --source $(RUNS_FULL_SOURCE) --no-reference \
	    --out $(RUNS_FULL_JOB) > $(RUNS_FULL_JOB)/model.log

RUNS_GRID_ARGS = +source=$(RUNS_GRID) +faces=$(RUNS_GRID_JOB)/faces.hex +summary=$(RUNS_GRID_JOB)/summary.txt
RUNS_FULL_ARGS = +source=$(RUNS_FULL_SOURCE) +faces=$(RUNS_FULL_JOB)/faces.hex \
    +summary=$(RUNS_FULL_JOB)/summary.txt $(SPACING_ARGS)

# Each full-size run copies the build, so that a rebuild does not touch a
# run in progress.
define runs_full
	@echo "$(1): $(2), $(SPACING) spacing"
	cp $(RUNS_DIR)/full/sim $(RUNS_DIR)/full/sim-$(1)$(SPACING_SUFFIX)
	stdbuf -oL $(RUNS_DIR)/full/sim-$(1)$(SPACING_SUFFIX) +run=$(3) $(RUNS_FULL_ARGS) $(RUNS_ARGS) 2>&1 | \
	  tee $(RUNS_DIR)/$(1)$(SPACING_SUFFIX).log | grep --line-buffered -v '^video_sink: frame'
	$(PYTHON) tools/check_log.py --log $(RUNS_DIR)/$(1)$(SPACING_SUFFIX).log --test $(1)
endef

# R1, full size, outside CI
r1-vsync: model-build $(RUNS_FULL_JOB)/faces.hex $(RUNS_DIR)/full/sim
	$(call runs_full,r1-vsync,four full-size jobs with an output VSYNC just before each job ends,vsync)

# full-rate run, full size, outside CI
fullrate: model-build $(RUNS_FULL_JOB)/faces.hex $(RUNS_DIR)/full/sim
	$(call runs_full,fullrate,three consecutive full-size jobs at the 1080p30 input with trace and readout,fullrate)

# R4, full size, outside CI
r4-full: model-build $(RUNS_FULL_JOB)/faces.hex $(RUNS_DIR)/full/sim
	$(call runs_full,r4-full,four full-size jobs with trace and host readout on and off,r4)

# the full-size modes on short frames, outside CI
runs-short: model-build $(RUNS_GRID_JOB)/faces.hex $(RUNS_DIR)/short/sim
	@for run in vsync fullrate r4; do \
	  echo "runs-short: $$run"; \
	  $(RUNS_DIR)/short/sim +run=$$run $(RUNS_GRID_ARGS) > $(RUNS_DIR)/short-$$run.log 2>&1; \
	  $(PYTHON) tools/check_log.py --log $(RUNS_DIR)/short-$$run.log --test runs-short/$$run || exit 1; \
	done

# Planted faults on short frames, outside CI. Each case names its run and
# arguments, and the check that must fail. The case passes when that check
# prints FAIL.
RUNS_FAULTS := overrun-capture-held overrun-drop-count overrun-no-stress overrun-face-set-shift \
    overrun-model-misses overrun-stale-frame overrun-input-hold framenum-no-abort framenum-shown-target \
    framenum-face-word framenum-stale-frame framenum-model-misses vsync-gate-open vsync-no-place \
    fullrate-cable fullrate-output-hold fullrate-trace-fire fullrate-no-arm fullrate-budget-quarter \
    fullrate-slow-job fullrate-face-word fullrate-stream-word fullrate-pins-lost fullrate-input-hold \
    r4-model-misses r4-no-trace r4-stream-word r4-miss-count r4-same-cycles \
    setup-sdram setup-link setup-set-misses setup-face-sets setup-run-name overrun-job-count \
    overrun-tile-stop overrun-sdram-command overrun-output-line overrun-rx-blackout \
    overrun-tx-nibble framenum-job-count overrun-lane-hold vsync-fence-final

FAULT_overrun-capture-held := overrun +fault=capture_held
CAUGHT_overrun-capture-held := capture never writes a source buffer held by a job
FAULT_overrun-drop-count := overrun +fault=drop_count
CAUGHT_overrun-drop-count := a trigger is dropped only while a job runs and another is pending
FAULT_overrun-no-stress := overrun +tile_hold_ns=0 +face_hold_ns=0
CAUGHT_overrun-no-stress := every job overruns the trigger period
FAULT_overrun-face-set-shift := overrun +fault=face_set_shift
CAUGHT_overrun-face-set-shift := every output frame shows the newest finished job
FAULT_overrun-model-misses := overrun +fault=model_misses
CAUGHT_overrun-model-misses := per-lane misses of every job equal the model
FAULT_overrun-stale-frame := overrun +fault=stale_frame
CAUGHT_overrun-stale-frame := every job reads the newest complete frame at its trigger
FAULT_overrun-input-hold := overrun +fault=input_hold
CAUGHT_overrun-input-hold := no input frame overflows
FAULT_framenum-no-abort := framenum +fault=no_abort
CAUGHT_framenum-no-abort := the SDRAM reset aborts the running job
FAULT_framenum-shown-target := framenum +fault=shown_target
CAUGHT_framenum-shown-target := the next job finishes and writes the face buffer of the aborted job
FAULT_framenum-face-word := framenum +fault=face_word
CAUGHT_framenum-face-word := every output frame shows the newest finished job
FAULT_framenum-stale-frame := framenum +fault=stale_frame
CAUGHT_framenum-stale-frame := the next job reads the newest complete frame at its trigger
FAULT_framenum-model-misses := framenum +fault=model_misses
CAUGHT_framenum-model-misses := per-lane misses of every finished job equal the model
FAULT_vsync-gate-open := vsync +fault=gate_open
CAUGHT_vsync-gate-open := the fence check holds over every job
FAULT_vsync-no-place := vsync +fault=no_place
CAUGHT_vsync-no-place := an output VSYNC comes less than
FAULT_fullrate-cable := fullrate +fault=cable
CAUGHT_fullrate-cable := no input frame incomplete after capture started
FAULT_fullrate-output-hold := fullrate +fault=output_hold
CAUGHT_fullrate-output-hold := no output underrun
FAULT_fullrate-trace-fire := fullrate +fault=trace_fire
CAUGHT_fullrate-trace-fire := the trace stays armed through the run
FAULT_fullrate-no-arm := fullrate +fault=no_arm
CAUGHT_fullrate-no-arm := the trace is armed
FAULT_fullrate-budget-quarter := fullrate +fault=budget_quarter
CAUGHT_fullrate-budget-quarter := total traffic stays within 350 MB/s
FAULT_fullrate-slow-job := fullrate +tile_hold_ns=60000
CAUGHT_fullrate-slow-job := every job fits its window
FAULT_fullrate-face-word := fullrate +fault=face_word
CAUGHT_fullrate-face-word := every face readout returns the model faces word by word
FAULT_fullrate-stream-word := fullrate +fault=stream_word
CAUGHT_fullrate-stream-word := every face readout returns the model faces word by word
FAULT_fullrate-pins-lost := fullrate +fault=pins_lost
CAUGHT_fullrate-pins-lost := the words on the SDRAM pins match the granted commands
FAULT_fullrate-input-hold := fullrate +fault=input_hold
CAUGHT_fullrate-input-hold := no input line lost to a full FIFO
FAULT_r4-model-misses := r4 +fault=model_misses
CAUGHT_r4-model-misses := per-lane misses of every job equal the model
FAULT_r4-no-trace := r4 +fault=no_trace
CAUGHT_r4-no-trace := each job runs wholly under its condition
FAULT_r4-stream-word := r4 +fault=stream_word
CAUGHT_r4-stream-word := every source readout returns the source word by word
FAULT_r4-miss-count := r4 +fault=miss_count
CAUGHT_r4-miss-count := per-lane misses are identical under every condition
FAULT_r4-same-cycles := r4 +fault=same_cycles
CAUGHT_r4-same-cycles := the conditions change the job timing

# setup, job-count and final checks shared by the run modes
FAULT_setup-sdram := overrun +fault=no_sdram_init
CAUGHT_setup-sdram := SDRAM initialized
FAULT_setup-link := overrun +fault=no_link
CAUGHT_setup-link := the host port answers register reads over UDP
FAULT_setup-set-misses := overrun +fault=set_misses
CAUGHT_setup-set-misses := the model gives the same per-lane misses for every source frame number
FAULT_setup-face-sets := framenum +fault=no_face_sets
CAUGHT_setup-face-sets := the run has one face set per source frame number
FAULT_setup-run-name := overrun_typo
CAUGHT_setup-run-name := a known run is selected with +run=
FAULT_overrun-job-count := overrun +fault=job_count
CAUGHT_overrun-job-count := every third complete frame starts a job, waits as the one pending job or is dropped
FAULT_framenum-job-count := framenum +fault=job_count
CAUGHT_framenum-job-count := every third complete frame starts a job, waits as the one pending job or is dropped
FAULT_overrun-tile-stop := overrun +fault=tile_stop +tile_hold_ns=0
CAUGHT_overrun-tile-stop := 2 jobs finish
FAULT_overrun-sdram-command := overrun +fault=sdram_command
CAUGHT_overrun-sdram-command := no SDRAM timing violation
FAULT_vsync-fence-final := vsync +fault=gate_open
CAUGHT_vsync-fence-final := the output never reads a face word written after its frame began
FAULT_overrun-output-line := overrun +fault=output_line
CAUGHT_overrun-output-line := every output frame has the configured raster
FAULT_overrun-rx-blackout := overrun +fault=rx_blackout
CAUGHT_overrun-rx-blackout := every one of
FAULT_overrun-lane-hold := overrun +fault=lane_hold
CAUGHT_overrun-lane-hold := a lane stalls only while the packer holds the two block rows before its own
FAULT_overrun-tx-nibble := overrun +fault=tx_nibble
CAUGHT_overrun-tx-nibble := every frame from the device is well formed

runs-faults: $(patsubst %,$(RUNS_DIR)/faults/%.caught,$(RUNS_FAULTS))
	@echo "runs-faults: $(words $(RUNS_FAULTS)) planted faults caught"

$(RUNS_DIR)/faults/%.caught: $(RUNS_DIR)/short/sim $(RUNS_SETS)/done $(RUNS_GRID_JOB)/faces.hex
	@mkdir -p $(RUNS_DIR)/faults
	@echo "runs-faults: $* running"
	-$(RUNS_DIR)/short/sim +run=$(FAULT_$*) \
	    $(if $(filter overrun framenum,$(firstword $(FAULT_$*))),$(RUNS_SHORT_ARGS),$(RUNS_GRID_ARGS)) \
	    > $(RUNS_DIR)/faults/$*.log 2>&1
	@grep -F "FAIL $(CAUGHT_$*)" $(RUNS_DIR)/faults/$*.log | sed 's/^/runs-faults: $* caught: /' | grep . || \
	  { echo "runs-faults: $* was not caught, see $(RUNS_DIR)/faults/$*.log"; exit 1; }
	@touch $@
