# protocol models, run outside CI

MURPHI_DIR := $(BUILD)/murphi

.PHONY: model
model:
	@echo "model: rumur on murphi/l2_messages.m and murphi/l1_pipeline.m, seeded variants must fail"
	murphi/run_models.sh $(MURPHI_DIR)
