# bit-exact model
MODEL_DIR := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -fPIC -Wall -Wextra -Imodel
MODEL_LIB := $(MODEL_DIR)/libdavit_model.a
MODEL_BIN := $(MODEL_DIR)/davit_model
MODEL_GEN := $(MODEL_DIR)/davit_gensrc
MODEL_TEST := $(MODEL_DIR)/test_model
MODEL_LIB_SRC := model/davit_model.cpp model/davit_job.cpp
MODEL_LIB_OBJ := $(patsubst model/%.cpp,$(MODEL_DIR)/%.o,$(MODEL_LIB_SRC))
MODEL_PATTERNS := grid zoneplate bars framenum
MODEL_SOURCES := $(foreach p,$(MODEL_PATTERNS),$(MODEL_DIR)/sources/full_$(p).hex $(MODEL_DIR)/sources/short_$(p).hex)

.PHONY: model-build model-sources test-model model-job model-study model-faults
TEST_TARGETS += test-model

model-build: $(MODEL_LIB) $(MODEL_BIN) $(MODEL_GEN) $(MODEL_TEST)

$(MODEL_DIR)/%.o: model/%.cpp model/davit_model.hpp
	@mkdir -p $(MODEL_DIR)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_LIB_OBJ)
	rm -f $@
	ar rcs $@ $^

$(MODEL_DIR)/davit_model: $(MODEL_DIR)/davit_cli.o $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@

$(MODEL_DIR)/davit_gensrc: $(MODEL_DIR)/davit_gensrc.o $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@

$(MODEL_DIR)/test_model: $(MODEL_DIR)/test_model.o $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@

# synthetic sources at both sizes
model-sources: $(MODEL_SOURCES)

$(MODEL_DIR)/sources/full_%.hex: $(MODEL_GEN)
	@mkdir -p $(MODEL_DIR)/sources
	$(MODEL_GEN) full $* $@

$(MODEL_DIR)/sources/short_%.hex: $(MODEL_GEN)
	@mkdir -p $(MODEL_DIR)/sources
	$(MODEL_GEN) short $* $@

test-model: $(MODEL_TEST)
	$(MODEL_TEST) tests/cases

# full-size default job, outside CI
model-job: $(MODEL_BIN) $(MODEL_DIR)/sources/full_grid.hex
	@mkdir -p $(MODEL_DIR)/job
	$(MODEL_BIN) --size full --source $(MODEL_DIR)/sources/full_grid.hex --out $(MODEL_DIR)/job

# tile study, outside CI
model-study: $(MODEL_BIN) $(MODEL_DIR)/sources/full_grid.hex
	MODEL_BIN=$(MODEL_BIN) SOURCE=$(MODEL_DIR)/sources/full_grid.hex OUT=$(MODEL_DIR)/study \
	    $(SHELL) runs/tile-study/run.sh

# seeded faults against the unit tests, outside CI
model-faults: $(MODEL_TEST)
	$(PYTHON) model/seed_faults.py $(MODEL_DIR)/faults
