# Simulator regression

SIM_THREADS ?= 4
SIM_CACHE = $(abspath $(BUILD)/sim/cache)
SIM_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Three benches: the top's, the partition's, and the top's with a forced partition fault
SIM_RTL_PARTITION = rtl/skimmer_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chain_group/*.sv)) \
  $(sort $(wildcard macros/*.sv)) $(SIM_CELL_MODELS)
SIM_RTL_TOP = $(SIM_RTL_PARTITION) $(sort $(wildcard rtl/skimmer_cal/*.sv))
SIM_TOP_BENCH = tb/cal_reference_pkg.sv tb/pass_through_checker.sv tb/coef_monitor.sv tb/skimmer_cal_tb.sv
SIM_RUN = SIM_EXE=$(SIM_EXE) SIM_THREADS=$(SIM_THREADS) SIM_CACHE=$(SIM_CACHE) bash tools/simulation_regression.sh

.PHONY: sim-regression
sim-regression:
	@mkdir -p $(BUILD)/sim/top $(BUILD)/sim/partition $(BUILD)/sim/fault
	@printf '%s\n' $(SIM_RTL_TOP) $(SIM_TOP_BENCH) > $(BUILD)/sim/top/files.f
	@printf '%s\n' $(SIM_RTL_PARTITION) tb/chain_group_tb.sv > $(BUILD)/sim/partition/files.f
	@printf '%s\n' $(SIM_RTL_TOP) $(SIM_TOP_BENCH) tb/skimmer_cal_fault_tb.sv > $(BUILD)/sim/fault/files.f
	@status=0; \
	$(SIM_RUN) skimmer_cal_tb tests/cases/bench_runs.txt $(BUILD)/sim/top/files.f $(BUILD)/sim/top || status=1; \
	$(SIM_RUN) chain_group_tb tests/cases/partition_bench_runs.txt $(BUILD)/sim/partition/files.f $(BUILD)/sim/partition || status=1; \
	$(SIM_RUN) skimmer_cal_fault_tb tests/cases/fault_bench_runs.txt $(BUILD)/sim/fault/files.f $(BUILD)/sim/fault || status=1; \
	exit $$status

# Four-state reset check
# The bench starts the top from X, holds every reset for its minimum length and checks the
# control outputs on every clock edge, once a seed. sim-reset-x runs it on the RTL,
# sim-reset-x-netlist on the synthesized top with the partitions in RTL, and sim-reset-x-fault
# on a copy of the RTL without the reset of the partition's fault flag, where it must fail.
RESET_X = $(BUILD)/sim/reset_x
RESET_X_SEEDS ?= 1 2 3 4
RESET_X_THREADS ?= 3
RESET_X_BENCH := tb/reset_xcheck_tb.sv
RESET_X_PARTITION = rtl/skimmer_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chain_group/*.sv)) \
  $(sort $(wildcard macros/*.sv))
RESET_X_RTL = $(RESET_X_PARTITION) $(sort $(wildcard rtl/skimmer_cal/*.sv)) $(SIM_CELL_MODELS)
RESET_X_RUN = SIM_EXE=$(SIM_EXE) SIM_THREADS=$(RESET_X_THREADS) SIM_CACHE=$(abspath $(RESET_X)/cache) \
  SIM_TOP=reset_xcheck_tb bash tools/reset_xcheck.sh

# The PDK has models of its RVT cells at TT only. LVT and SLVT cells have the same functions, so
# the netlist runs on copies of the RVT models renamed to each. The copies leave out the UDPs,
# which the RVT files already define.
RESET_X_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
RESET_X_RENAMED_MODELS = $(foreach vt,L SL,$(addprefix $(RESET_X)/cells/,$(subst _RVT_,_$(vt)VT_,$(notdir $(RESET_X_CELL_MODELS)))))
RESET_X_NETLIST = $(RESET_X_PARTITION) $(BUILD)/skimmer_cal/synth/skimmer_cal.v $(RESET_X_CELL_MODELS) $(RESET_X_RENAMED_MODELS)

# Fault for the negative run
RESET_X_FAULT_SOURCE := rtl/chain_group/chain_group.sv
RESET_X_FAULT_EDIT := /status_fault <= 1'b0;/d

.PHONY: sim-reset-x sim-reset-x-netlist sim-reset-x-fault
sim-reset-x:
	@mkdir -p $(RESET_X)
	@printf '%s\n' $(RESET_X_RTL) $(RESET_X_BENCH) > $(RESET_X)/rtl.f
	@$(RESET_X_RUN) rtl $(RESET_X)/rtl.f pass $(RESET_X_SEEDS)

sim-reset-x-netlist: synth-skimmer_cal
	@test -n "$(RESET_X_CELL_MODELS)" || { echo "reset-x netlist: FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(RESET_X)/cells
	@for model in $(RESET_X_CELL_MODELS); do \
	  for vt in L SL; do \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$model \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(RESET_X)/cells/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done
	@printf '%s\n' $(RESET_X_NETLIST) $(RESET_X_BENCH) > $(RESET_X)/netlist.f
	@SIM_OPTIONS=-nospecify $(RESET_X_RUN) netlist $(RESET_X)/netlist.f pass $(RESET_X_SEEDS)

sim-reset-x-fault:
	@mkdir -p $(RESET_X)/fault
	@sed "$(RESET_X_FAULT_EDIT)" $(RESET_X_FAULT_SOURCE) > $(RESET_X)/fault/$(notdir $(RESET_X_FAULT_SOURCE))
	@! cmp -s $(RESET_X_FAULT_SOURCE) $(RESET_X)/fault/$(notdir $(RESET_X_FAULT_SOURCE)) \
	  || { echo "reset-x fault: FAIL: the edit did not change $(RESET_X_FAULT_SOURCE)"; exit 1; }
	@diff $(RESET_X_FAULT_SOURCE) $(RESET_X)/fault/$(notdir $(RESET_X_FAULT_SOURCE)) | sed 's/^/    /' || true
	@printf '%s\n' $(subst $(RESET_X_FAULT_SOURCE),$(RESET_X)/fault/$(notdir $(RESET_X_FAULT_SOURCE)),$(RESET_X_RTL)) \
	  $(RESET_X_BENCH) > $(RESET_X)/fault/fault.f
	@$(RESET_X_RUN) fault $(RESET_X)/fault/fault.f fail 1
