# Place and route

PNR_SEEDS ?= 1 2 3 4
PNR_ROUTER ?= router1

# scripts run before placement, in this order
PNR_PRE_PLACE := flow/lane_bels.py flow/clock_sites.py

.PHONY: pnr pnr-smoke hold-cases test-pnr-pack
TEST_TARGETS += test-pnr-pack
pnr: $(BUILD)/synth/davit_top.json $(BUILD)/synth/instances.txt
	NETLIST=$< INSTANCES=$(BUILD)/synth/instances.txt PNR_DIR=$(BUILD)/pnr PNR_ROUTER=$(PNR_ROUTER) \
	    PNR_PRE_PLACE="$(PNR_PRE_PLACE)" flow/pnr.sh $(PNR_SEEDS)

# The whole place-and-route flow on a small design with both PLLs and the
# RGMII receive pins. It ends in an error, because the design has no lanes
# and lacks the pins of every other pin budget.
pnr-smoke:
	mkdir -p $(BUILD)/pnr_smoke
	yosys -q -l $(BUILD)/pnr_smoke/synth.log -p "read_slang -D SYNTHESIS --top small_chip \
	    flow/ecp5_cells.sv rtl/top/clock_gen.sv rtl/host/rgmii_rx_io.sv tests/cases/hold/small_chip.sv; \
	    synth_ecp5 -top small_chip -json $(BUILD)/pnr_smoke/small_chip.json"
	NETLIST=$(BUILD)/pnr_smoke/small_chip.json PNR_DIR=$(BUILD)/pnr_smoke PNR_PRE_PLACE=flow/clock_sites.py \
	    flow/pnr.sh 1 2

hold-cases:
	HOLD_CASES_DIR=$(BUILD)/hold_cases tests/cases/hold/run_cases.sh

# The bitstream pack of flow/pnr.sh with the real ecppack and stand-ins for
# nextpnr and the python3 checks, in CI.
test-pnr-pack:
	PNR_PACK_DIR=$(BUILD)/pnr_pack tests/cases/pnr_pack/run_cases.sh
