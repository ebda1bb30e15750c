# Planted faults: every fault of tests/mutations.tsv must make its check fail

.PHONY: test-faults
TEST_TARGETS += test-faults

test-faults:
	@echo "test-faults: planting each fault of tests/mutations.tsv in a copy of the tree"
	$(PYTHON) tools/mutate.py run --build $(BUILD)/faults --jobs 3
