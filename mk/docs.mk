# Documents, pin plan and constraints

DOCS_DIR := $(BUILD)/docs
DOCS_RST := $(sort $(wildcard doc/*.rst))
DOCS_LPF := constraints/davit_top.lpf

.PHONY: test-docs test-docs-pins test-docs-rows test-docs-rst test-docs-seeded test-lpf-nets pin-table
TEST_TARGETS += test-docs test-lpf-nets

test-docs: test-docs-pins test-docs-rows test-docs-rst test-docs-seeded
	@echo "test-docs: pin plan, documents and seeded faults checked"

# check the LPF against the device database, the port list and the pin table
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

# seed faults and expect every check to fail
test-docs-seeded:
	@mkdir -p $(DOCS_DIR)/seeded
	@echo "test-docs: seeded faults"
	@sed 's/SITE "C4"/SITE "V6"/' $(DOCS_LPF) > $(DOCS_DIR)/seeded/wrong_bank.lpf
	@sed 's/SITE "E13"/SITE "B19"/' $(DOCS_LPF) > $(DOCS_DIR)/seeded/rxc_off_pclk.lpf
	@sed '/PORT "rgmii_txd\[0\]"/ s/LVCMOS25/LVCMOS33/' $(DOCS_LPF) > $(DOCS_DIR)/seeded/wrong_standard.lpf
	@sed '/LOCATE COMP "phy_rst_n"/d' $(DOCS_LPF) > $(DOCS_DIR)/seeded/missing_port.lpf
	@sed 's/FREQUENCY PORT "vin_clk" 74.25 MHZ/FREQUENCY PORT "vin_clk" 7.425 MHZ/' $(DOCS_LPF) > $(DOCS_DIR)/seeded/wrong_frequency.lpf
	@sed 's/^``vout_osc``        H3 /``vout_osc``        H2 /' doc/interface.rst > $(DOCS_DIR)/seeded/interface.rst
	@sed 's/^MULT18X18D 10, 34, 58 /MULT18X18D 10, 34, 56 /' doc/floorplan.rst > $(DOCS_DIR)/seeded/floorplan.rst
	@printf 'Title\n=====\n\n=== ===\nA   B\n=== ===\n``long`` x\n=== ===\n' > $(DOCS_DIR)/seeded/bad_table.rst
	@failed=0; \
	for lpf in wrong_bank rxc_off_pclk wrong_standard missing_port wrong_frequency; do \
	  if cmp -s $(DOCS_LPF) $(DOCS_DIR)/seeded/$$lpf.lpf; then echo "FAIL seed $$lpf did not change the LPF"; failed=$$((failed+1)); \
	  elif $(PYTHON) tools/pinplan.py check --lpf $(DOCS_DIR)/seeded/$$lpf.lpf > $(DOCS_DIR)/seeded/$$lpf.log 2>&1; then \
	    echo "FAIL seed $$lpf was not caught"; failed=$$((failed+1)); \
	  else echo "ok   seed $$lpf caught: $$(grep -m1 '^FAIL' $(DOCS_DIR)/seeded/$$lpf.log)"; fi; \
	done; \
	if cmp -s doc/interface.rst $(DOCS_DIR)/seeded/interface.rst; then echo "FAIL seed pin_table did not change the table"; failed=$$((failed+1)); \
	elif $(PYTHON) tools/pinplan.py check --interface $(DOCS_DIR)/seeded/interface.rst > $(DOCS_DIR)/seeded/pin_table.log 2>&1; then \
	  echo "FAIL seed pin_table was not caught"; failed=$$((failed+1)); \
	else echo "ok   seed pin_table caught: $$(grep -m1 '^FAIL' $(DOCS_DIR)/seeded/pin_table.log)"; fi; \
	if cmp -s doc/floorplan.rst $(DOCS_DIR)/seeded/floorplan.rst; then echo "FAIL seed rows did not change the floorplan"; failed=$$((failed+1)); \
	elif $(PYTHON) tools/pinplan.py rows --floorplan $(DOCS_DIR)/seeded/floorplan.rst > $(DOCS_DIR)/seeded/rows.log 2>&1; then \
	  echo "FAIL seed rows was not caught"; failed=$$((failed+1)); \
	else echo "ok   seed rows caught: $$(grep -m1 '^FAIL' $(DOCS_DIR)/seeded/rows.log)"; fi; \
	if $(PYTHON) tools/doccheck.py $(DOCS_DIR)/seeded/bad_table.rst > $(DOCS_DIR)/seeded/bad_table.log 2>&1; then \
	  echo "FAIL seed bad_table was not caught"; failed=$$((failed+1)); \
	else echo "ok   seed bad_table caught"; fi; \
	echo "$$((8-failed)) passed, $$failed failed"; test $$failed -eq 0

# check constrained clock nets against the synthesized top level
test-lpf-nets: synth
	@echo "test-lpf-nets: FREQUENCY nets against the netlist"
	$(PYTHON) tools/pinplan.py nets --lpf $(DOCS_LPF) --netlist $(SYNTH_DIR)/davit_top.json

# print the pin table for doc/interface.rst
pin-table:
	@$(PYTHON) tools/pinplan.py table --lpf $(DOCS_LPF)
