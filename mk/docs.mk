# Documents, pin plan and constraints

DOCS_DIR := $(BUILD)/docs
DOCS_RST := $(sort $(wildcard doc/*.rst))
DOCS_LPF := constraints/davit_top.lpf

.PHONY: test-docs test-docs-pins test-docs-rows test-docs-rst test-docs-crossings test-docs-seeded test-docs-bitstream
.PHONY: test-lpf-nets pin-table board-tables
TEST_TARGETS += test-docs test-lpf-nets

test-docs: test-docs-pins test-docs-rows test-docs-rst test-docs-crossings test-docs-seeded test-docs-bitstream
	@echo "test-docs: pin plan, documents, crossing lists, pin settings and seeded faults checked"

# check the LPF against the device database, the port list and the pin tables
test-docs-pins:
	@echo "test-docs: pin plan"
	$(PYTHON) tools/pinplan.py check --lpf $(DOCS_LPF)

# check the floorplan rows against the device tile grid
test-docs-rows:
	@echo "test-docs: block RAM and multiplier rows"
	$(PYTHON) tools/pinplan.py rows

# parse every document
test-docs-rst:
	@echo "test-docs: parsing $(words $(DOCS_RST)) documents"
	$(PYTHON) tools/doccheck.py $(DOCS_RST)

# the crossing lists of the clock, board and microarchitecture chapters agree (review row U14)
test-docs-crossings:
	@echo "test-docs: crossing lists"
	$(PYTHON) tools/crossings.py docs

# seed faults and expect every check to fail
test-docs-seeded:
	@mkdir -p $(DOCS_DIR)/seeded
	@echo "test-docs: seeded faults"
	@sed 's/SITE "C4"/SITE "V6"/' $(DOCS_LPF) > $(DOCS_DIR)/seeded/wrong_bank.lpf
	@sed 's/SITE "E13"/SITE "B19"/' $(DOCS_LPF) > $(DOCS_DIR)/seeded/rxc_off_pclk.lpf
	@sed '/PORT "rgmii_txd\[0\]"/ s/LVCMOS25/LVCMOS33/' $(DOCS_LPF) > $(DOCS_DIR)/seeded/wrong_standard.lpf
	@sed '/LOCATE COMP "phy_rst_n"/d' $(DOCS_LPF) > $(DOCS_DIR)/seeded/missing_port.lpf
	@sed '/PORT "vout_clk"/ s/ DRIVE=8//' $(DOCS_LPF) > $(DOCS_DIR)/seeded/missing_drive.lpf
	@sed 's/FREQUENCY PORT "vin_clk" 74.25 MHZ/FREQUENCY PORT "vin_clk" 7.425 MHZ/' $(DOCS_LPF) > $(DOCS_DIR)/seeded/wrong_frequency.lpf
	@sed 's/^``vout_osc``        H3 /``vout_osc``        H2 /' doc/interface.rst > $(DOCS_DIR)/seeded/interface.rst
	@sed 's/^MULT18X18D 10, 34, 58 /MULT18X18D 10, 34, 56 /' doc/floorplan.rst > $(DOCS_DIR)/seeded/floorplan.rst
	@sed '/^``vout_osc`` / s/ H3 / H2 /' doc/board.rst > $(DOCS_DIR)/seeded/board.rst
	@printf 'Title\n=====\n\n=== ===\nA   B\n=== ===\n``long`` x\n=== ===\n' > $(DOCS_DIR)/seeded/bad_table.rst
	@sed '/^``cdc_pulse`` / s/``clk_ref`` to core$$/``clk_rx`` to ``clk_ref``/' doc/board.rst > $(DOCS_DIR)/seeded/crossing_clocks.rst
	@sed '/^``async_fifo`` /d' doc/board.rst > $(DOCS_DIR)/seeded/crossing_cell.rst
	@sed '/^``cdc_pulse`` / s/video-in reset alone          /video-in reset alone, ``RX_BAD``/' doc/board.rst > $(DOCS_DIR)/seeded/crossing_name.rst
	@failed=0; \
	for lpf in wrong_bank rxc_off_pclk wrong_standard missing_port missing_drive wrong_frequency; do \
	  if cmp -s $(DOCS_LPF) $(DOCS_DIR)/seeded/$$lpf.lpf; then echo "FAIL seed $$lpf did not change the LPF"; failed=$$((failed+1)); \
	  elif $(PYTHON) tools/pinplan.py check --lpf $(DOCS_DIR)/seeded/$$lpf.lpf > $(DOCS_DIR)/seeded/$$lpf.log 2>&1; then \
	    echo "FAIL seed $$lpf was not caught"; failed=$$((failed+1)); \
	  else echo "ok   seed $$lpf caught: $$(grep -m1 '^FAIL' $(DOCS_DIR)/seeded/$$lpf.log)"; fi; \
	done; \
	if cmp -s doc/interface.rst $(DOCS_DIR)/seeded/interface.rst; then echo "FAIL seed pin_table did not change the table"; failed=$$((failed+1)); \
	elif $(PYTHON) tools/pinplan.py check --interface $(DOCS_DIR)/seeded/interface.rst > $(DOCS_DIR)/seeded/pin_table.log 2>&1; then \
	  echo "FAIL seed pin_table was not caught"; failed=$$((failed+1)); \
	else echo "ok   seed pin_table caught: $$(grep -m1 '^FAIL' $(DOCS_DIR)/seeded/pin_table.log)"; fi; \
	if cmp -s doc/board.rst $(DOCS_DIR)/seeded/board.rst; then echo "FAIL seed board_table did not change the table"; failed=$$((failed+1)); \
	elif $(PYTHON) tools/pinplan.py check --board $(DOCS_DIR)/seeded/board.rst > $(DOCS_DIR)/seeded/board_table.log 2>&1; then \
	  echo "FAIL seed board_table was not caught"; failed=$$((failed+1)); \
	else echo "ok   seed board_table caught: $$(grep -m1 '^FAIL' $(DOCS_DIR)/seeded/board_table.log)"; fi; \
	if cmp -s doc/floorplan.rst $(DOCS_DIR)/seeded/floorplan.rst; then echo "FAIL seed rows did not change the floorplan"; failed=$$((failed+1)); \
	elif $(PYTHON) tools/pinplan.py rows --floorplan $(DOCS_DIR)/seeded/floorplan.rst > $(DOCS_DIR)/seeded/rows.log 2>&1; then \
	  echo "FAIL seed rows was not caught"; failed=$$((failed+1)); \
	else echo "ok   seed rows caught: $$(grep -m1 '^FAIL' $(DOCS_DIR)/seeded/rows.log)"; fi; \
	if $(PYTHON) tools/doccheck.py $(DOCS_DIR)/seeded/bad_table.rst > $(DOCS_DIR)/seeded/bad_table.log 2>&1; then \
	  echo "FAIL seed bad_table was not caught"; failed=$$((failed+1)); \
	else echo "ok   seed bad_table caught"; fi; \
	for seed in crossing_clocks crossing_cell crossing_name; do \
	  if cmp -s doc/board.rst $(DOCS_DIR)/seeded/$$seed.rst; then echo "FAIL seed $$seed did not change the board chapter"; failed=$$((failed+1)); \
	  elif $(PYTHON) tools/crossings.py docs --board $(DOCS_DIR)/seeded/$$seed.rst > $(DOCS_DIR)/seeded/$$seed.log 2>&1; then \
	    echo "FAIL seed $$seed was not caught"; failed=$$((failed+1)); \
	  else echo "ok   seed $$seed caught: $$(grep -m1 '^FAIL' $(DOCS_DIR)/seeded/$$seed.log)"; fi; \
	done; \
	echo "$$((13-failed)) passed, $$failed failed"; test $$failed -eq 0

# Place a design with every top-level pin on its I/O cell, pack it, and
# compare each pin's settings in the configuration and in the packed bits
# with the LPF. A second run sets DRIVE on a 2.5 V pin, which nextpnr drops
# with a warning, and must fail.
PINS_DIR := $(DOCS_DIR)/pins
PIN_RING_RTL := flow/ecp5_cells.sv rtl/top/clock_gen.sv rtl/top/io_input_reg.sv rtl/top/io_output_reg.sv \
    rtl/top/io_clock_out.sv rtl/top/io_bidir_reg.sv rtl/host/rgmii_rx_io.sv rtl/host/rgmii_tx_io.sv \
    tests/cases/pins/pin_ring.sv
PIN_RING_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --json $(PINS_DIR)/pin_ring.json

test-docs-bitstream:
	@mkdir -p $(PINS_DIR)
	@echo "test-docs: pin settings in the bitstream"
	@rm -f $(PINS_DIR)/*.json $(PINS_DIR)/*.config $(PINS_DIR)/*.bit $(PINS_DIR)/*.unpacked
	yosys -q -l $(PINS_DIR)/synth.log -p "read_slang -D SYNTHESIS --top pin_ring $(PIN_RING_RTL); \
	    synth_ecp5 -top pin_ring -json $(PINS_DIR)/pin_ring.json"
	$(PIN_RING_PNR) --lpf $(DOCS_LPF) --textcfg $(PINS_DIR)/pin_ring.config \
	    --log $(PINS_DIR)/pnr.log > $(PINS_DIR)/pnr.stdout.txt 2>&1 || { tail -5 $(PINS_DIR)/pnr.log; exit 1; }
	ecppack --compress $(PINS_DIR)/pin_ring.config $(PINS_DIR)/pin_ring.bit
	ecpunpack $(PINS_DIR)/pin_ring.bit $(PINS_DIR)/pin_ring.unpacked > $(PINS_DIR)/unpack.log 2>&1
	$(PYTHON) tools/pinplan.py bitstream --lpf $(DOCS_LPF) --config $(PINS_DIR)/pin_ring.config \
	    --unpacked $(PINS_DIR)/pin_ring.unpacked --log $(PINS_DIR)/pnr.log
	@sed '/PORT "rgmii_txd\[0\]"/ s/SLEWRATE=FAST/SLEWRATE=FAST DRIVE=8/' $(DOCS_LPF) > $(PINS_DIR)/drive_2v5.lpf
	@if cmp -s $(DOCS_LPF) $(PINS_DIR)/drive_2v5.lpf; then echo "FAIL seed drive_2v5 did not change the LPF"; exit 1; fi
	@$(PIN_RING_PNR) --lpf $(PINS_DIR)/drive_2v5.lpf --textcfg $(PINS_DIR)/drive_2v5.config \
	    --log $(PINS_DIR)/drive_2v5.log > /dev/null 2>&1 || { echo "FAIL seed drive_2v5 did not route"; exit 1; }
	@if $(PYTHON) tools/pinplan.py bitstream --lpf $(PINS_DIR)/drive_2v5.lpf --config $(PINS_DIR)/drive_2v5.config \
	    --log $(PINS_DIR)/drive_2v5.log > $(PINS_DIR)/drive_2v5.txt 2>&1; then \
	  echo "FAIL seed drive_2v5 was not caught"; exit 1; \
	else echo "ok   seed drive_2v5 caught: $$(grep -m1 '^FAIL' $(PINS_DIR)/drive_2v5.txt)"; fi

# check constrained clock nets against the synthesized top level
test-lpf-nets: synth
	@echo "test-lpf-nets: FREQUENCY nets against the netlist"
	$(PYTHON) tools/pinplan.py nets --lpf $(DOCS_LPF) --netlist $(SYNTH_DIR)/davit_top.json

# print the pin table for doc/interface.rst
pin-table:
	@$(PYTHON) tools/pinplan.py table --lpf $(DOCS_LPF)

# write the generated tables of doc/board.rst after a change of the LPF
board-tables:
	$(PYTHON) tools/pinplan.py board --lpf $(DOCS_LPF) --update doc/board.rst
