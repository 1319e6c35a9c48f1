# Simulator regression

SIM_THREADS ?= 4
SIM_CACHE = $(abspath $(BUILD)/sim/cache)
SIM_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Three benches: the top's, the partition's, and the top's with a forced partition fault
# $(1) is the folder that holds rtl/, tb/ and the run lists: the repository's own for release
# 1.0, the patched copy for release 1.1. The SRAM models and the cells are the same for both.
# The copy holds the repository's files under the same names, so the lists come from the
# repository's folders, ahead of the copy being made.
SIM_RTL_PARTITION = $(addprefix $(1),rtl/skimmer_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chain_group/*.sv))) \
  $(sort $(wildcard macros/*.sv)) $(SIM_CELL_MODELS)
SIM_RTL_TOP = $(call SIM_RTL_PARTITION,$(1)) $(addprefix $(1),$(sort $(wildcard rtl/skimmer_cal/*.sv)))
SIM_TOP_BENCH = $(addprefix $(1),tb/cal_reference_pkg.sv tb/pass_through_checker.sv tb/coef_monitor.sv tb/skimmer_cal_tb.sv)
SIM_RUN = SIM_EXE=$(SIM_EXE) SIM_THREADS=$(SIM_THREADS) SIM_CACHE=$(SIM_CACHE) bash tools/simulation_regression.sh

# $(call sim_regression,SOURCE FOLDER,OUTPUT FOLDER,PENDING KEY)
define sim_regression
	@mkdir -p $(2)/top $(2)/partition $(2)/fault
	@printf '%s\n' $(call SIM_RTL_TOP,$(1)) $(call SIM_TOP_BENCH,$(1)) > $(2)/top/files.f
	@printf '%s\n' $(call SIM_RTL_PARTITION,$(1)) $(1)tb/chain_group_tb.sv > $(2)/partition/files.f
	@printf '%s\n' $(call SIM_RTL_TOP,$(1)) $(call SIM_TOP_BENCH,$(1)) $(1)tb/skimmer_cal_fault_tb.sv > $(2)/fault/files.f
	@status=0; \
	SIM_KEY=$(3) $(SIM_RUN) skimmer_cal_tb $(1)tests/cases/bench_runs.txt $(2)/top/files.f $(2)/top || status=1; \
	SIM_KEY=$(3) $(SIM_RUN) chain_group_tb $(1)tests/cases/partition_bench_runs.txt $(2)/partition/files.f $(2)/partition || status=1; \
	SIM_KEY=$(3) $(SIM_RUN) skimmer_cal_fault_tb $(1)tests/cases/fault_bench_runs.txt $(2)/fault/files.f $(2)/fault || status=1; \
	exit $$status
endef

.PHONY: sim-regression sim-regression-eco
sim-regression:
	$(call sim_regression,,$(BUILD)/sim,sim)

# Release 1.1, on the sources that the ECO's patch gives; its open runs are listed as sim-eco
sim-regression-eco:
	@$(MAKE) --no-print-directory $(BUILD)/skimmer_cal_eco/src/applied
	$(call sim_regression,$(BUILD)/skimmer_cal_eco/src/,$(BUILD)/sim_eco,sim-eco)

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

sim-reset-x-netlist: synth-skimmer_cal sim-reset-x-netlist-models
	@printf '%s\n' $(RESET_X_NETLIST) $(RESET_X_BENCH) > $(RESET_X)/netlist.f
	@SIM_OPTIONS=-nospecify $(RESET_X_RUN) netlist $(RESET_X)/netlist.f pass $(RESET_X_SEEDS)

.PHONY: sim-reset-x-netlist-models
sim-reset-x-netlist-models:
	@test -n "$(RESET_X_CELL_MODELS)" || { echo "reset-x netlist: FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(RESET_X)/cells
	@for model in $(RESET_X_CELL_MODELS); do \
	  for vt in L SL; do \
	    copy=$(RESET_X)/cells/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$model \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $$copy.$$$$ && mv -f $$copy.$$$$ $$copy; \
	  done; \
	done

sim-reset-x-fault:
	@mkdir -p $(RESET_X)/fault
	@sed "$(RESET_X_FAULT_EDIT)" $(RESET_X_FAULT_SOURCE) > $(RESET_X)/fault/$(notdir $(RESET_X_FAULT_SOURCE))
	@! cmp -s $(RESET_X_FAULT_SOURCE) $(RESET_X)/fault/$(notdir $(RESET_X_FAULT_SOURCE)) \
	  || { echo "reset-x fault: FAIL: the edit did not change $(RESET_X_FAULT_SOURCE)"; exit 1; }
	@diff $(RESET_X_FAULT_SOURCE) $(RESET_X)/fault/$(notdir $(RESET_X_FAULT_SOURCE)) | sed 's/^/    /' || true
	@printf '%s\n' $(subst $(RESET_X_FAULT_SOURCE),$(RESET_X)/fault/$(notdir $(RESET_X_FAULT_SOURCE)),$(RESET_X_RTL)) \
	  $(RESET_X_BENCH) > $(RESET_X)/fault/fault.f
	@$(RESET_X_RUN) fault $(RESET_X)/fault/fault.f fail 1

# Release 1.1: the reset check on the patched RTL and on its synthesized top
# The bench is the patched copy's, so that it reads the patched registers.
RESET_X_ECO = $(BUILD)/sim_eco/reset_x
RESET_X_ECO_SRC = $(BUILD)/skimmer_cal_eco/src/
RESET_X_ECO_PARTITION = $(addprefix $(RESET_X_ECO_SRC),rtl/skimmer_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
  $(sort $(wildcard rtl/chain_group/*.sv))) $(sort $(wildcard macros/*.sv))
RESET_X_ECO_RUN = SIM_EXE=$(SIM_EXE) SIM_THREADS=$(RESET_X_THREADS) SIM_CACHE=$(abspath $(RESET_X_ECO)/cache) \
  SIM_TOP=reset_xcheck_tb bash tools/reset_xcheck.sh

.PHONY: sim-reset-x-eco sim-reset-x-netlist-eco
sim-reset-x-eco:
	@$(MAKE) --no-print-directory $(BUILD)/skimmer_cal_eco/src/applied
	@mkdir -p $(RESET_X_ECO)
	@printf '%s\n' $(RESET_X_ECO_PARTITION) $(addprefix $(RESET_X_ECO_SRC),$(sort $(wildcard rtl/skimmer_cal/*.sv))) $(SIM_CELL_MODELS) \
	  $(RESET_X_ECO_SRC)$(RESET_X_BENCH) > $(RESET_X_ECO)/rtl.f
	@$(RESET_X_ECO_RUN) rtl $(RESET_X_ECO)/rtl.f pass $(RESET_X_SEEDS)

sim-reset-x-netlist-eco: synth-skimmer_cal_eco sim-reset-x-netlist-models
	@mkdir -p $(RESET_X_ECO)
	@printf '%s\n' $(RESET_X_ECO_PARTITION) $(BUILD)/skimmer_cal_eco/synth/skimmer_cal_eco.v $(RESET_X_CELL_MODELS) \
	  $(RESET_X_RENAMED_MODELS) $(RESET_X_ECO_SRC)$(RESET_X_BENCH) > $(RESET_X_ECO)/netlist.f
	@SIM_OPTIONS=-nospecify $(RESET_X_ECO_RUN) netlist $(RESET_X_ECO)/netlist.f pass $(RESET_X_SEEDS)
