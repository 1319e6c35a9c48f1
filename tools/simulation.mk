# Simulator regression

SIM_THREADS ?= 4
SIM_CACHE = $(abspath $(BUILD)/sim/cache)
SIM_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: sim-regression
sim-regression:
	SIM_EXE=$(SIM_EXE) SIM_THREADS=$(SIM_THREADS) SIM_CACHE=$(SIM_CACHE) SIM_CELL_MODELS=$(SIM_CELL_MODELS) \
	  bash tools/simulation_regression.sh tests/cases/bench_runs.txt $(BUILD)/sim
