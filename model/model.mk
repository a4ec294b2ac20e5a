# Reference model and its cross-check against the host's floating point

# Simulator commands. Open-tool defaults, which tools/tools.mk may replace.
# MODEL_SIM_RUN takes the top, the sources, the plusargs and a build folder.
MODEL_VERILATE ?= verilator
MODEL_SIM_RUN ?= verilator --binary --timing -Mdir $(4) --top-module $(1) -o $(1) $(2) > $(4).log && $(4)/$(1) $(3)

MODEL_BUILD ?= $(CURDIR)/$(or $(BUILD),build)/model
MODEL_THREADS ?= $(or $(THREADS),4)
MODEL_SOURCES := model/dsu_ref_pkg.sv
MODEL_CHECK := $(MODEL_BUILD)/check/dsu_ref_check
MODEL_VECTORS := $(MODEL_BUILD)/vectors.txt

# The host reference must see every rounding mode and flag at run time.
MODEL_CXXFLAGS := -O2 -frounding-math -fsignaling-nans -fno-math-errno

.PHONY: model-check

$(MODEL_CHECK): $(MODEL_SOURCES) model/check/dsu_ref_check.sv model/check/dsu_ref_check.cpp
	@mkdir -p $(@D)
	$(MODEL_VERILATE) --cc --exe --build -j $(MODEL_THREADS) --top-module dsu_ref_check \
	  -Mdir $(@D) -CFLAGS "$(MODEL_CXXFLAGS)" -o $(@F) $^ > $(@D).log

# Host cross-check, then the vectors it wrote on the model in the simulator
model-check: $(MODEL_CHECK)
	$(MODEL_CHECK) --vectors $(MODEL_VECTORS)
	$(call MODEL_SIM_RUN,dsu_ref_vectors,$(MODEL_SOURCES) model/check/dsu_ref_vectors.sv,+vectors=$(MODEL_VECTORS),$(MODEL_BUILD)/vectors)

# Proof that the engine's digit selection keeps the residual bounded
.PHONY: selection-proof
selection-proof:
	python3 model/selection_proof.py
