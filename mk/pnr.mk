# Full-size place and route, outside CI

PNR_SEEDS ?= 1 2 3 4

.PHONY: pnr
pnr: $(SYNTH_DIR)/davit_top.json
	NETLIST=$< PNR_DIR=$(BUILD)/pnr flow/pnr.sh $(PNR_SEEDS)
