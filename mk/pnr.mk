# Full-size place and route, outside CI

PNR_SEEDS ?= 1 2 3 4

.PHONY: pnr
pnr: $(BUILD)/synth/davit_top.json
	NETLIST=$< PNR_DIR=$(BUILD)/pnr flow/pnr.sh $(PNR_SEEDS)
