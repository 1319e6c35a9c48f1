# Simulator regression

SIM_THREADS ?= 4
SIM_CACHE = $(abspath $(BUILD)/sim/cache)
SIM_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Three benches: the top's, the partition's, and the top's with a forced partition fault
# $(1) is the folder that holds rtl/, tb/ and the run lists: the repository's own for release
# 1.0, a patched copy for later releases. The SRAM models and the cells are the same for all.
# The copy holds the repository's files under the same names, so the lists come from the
# repository's folders, ahead of the copy being made.
SIM_RTL_PARTITION = $(addprefix $(1),rtl/skimmer_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chain_group/*.sv))) \
  $(sort $(wildcard macros/*.sv)) $(SIM_CELL_MODELS)
SIM_RTL_TOP = $(call SIM_RTL_PARTITION,$(1)) $(addprefix $(1),$(sort $(wildcard rtl/skimmer_cal/*.sv)))
SIM_TOP_BENCH = $(addprefix $(1),tb/cal_reference_pkg.sv tb/pass_through_checker.sv tb/coef_monitor.sv tb/skimmer_cal_tb.sv)
SIM_1_2 = $(BUILD)/sim_1_2
SIM_1_3 = $(BUILD)/sim_1_3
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

# Release 1.2, on release 1.1's sources with the partition's patch; no run of it is open
.PHONY: sim-regression-1.2
sim-regression-1.2:
	@$(MAKE) --no-print-directory $(RELEASE_1_2_SRC)/applied
	$(call sim_regression,$(RELEASE_1_2_SRC)/,$(SIM_1_2),sim-1.2)

# Release 1.3, on release 1.2's sources with the top's patch, and the bench of the register
# block with the APB bridge
.PHONY: sim-regression-1.3 sim-regression-1.3-benches
sim-regression-1.3-benches:
	$(call sim_regression,$(RELEASE_1_3_SRC)/,$(SIM_1_3),sim-1.3)

sim-regression-1.3:
	@$(MAKE) --no-print-directory $(RELEASE_1_3_SRC)/applied
	@mkdir -p $(SIM_1_3)/apb_response
	@printf '%s\n' $(call SIM_RTL_TOP,$(RELEASE_1_3_SRC)/) $(RELEASE_1_3_SRC)/tb/apb_response_tb.sv > $(SIM_1_3)/apb_response/files.f
	@status=0; \
	$(MAKE) --no-print-directory sim-regression-1.3-benches || status=1; \
	SIM_KEY=sim-1.3 $(SIM_RUN) apb_response_tb $(RELEASE_1_3_SRC)/tests/cases/apb_response_runs.txt $(SIM_1_3)/apb_response/files.f \
	  $(SIM_1_3)/apb_response || status=1; \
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
reset_x_run = SIM_EXE=$(SIM_EXE) SIM_THREADS=$(RESET_X_THREADS) SIM_CACHE=$(abspath $(1)/cache) \
  SIM_TOP=reset_xcheck_tb bash tools/reset_xcheck.sh
RESET_X_RUN = $(call reset_x_run,$(RESET_X))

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

# Reset check of a later release
# SOURCES is the release's patched copy, whose bench reads the patched registers.
RESET_X_RELEASE_PARTITION = $(addprefix $(1),rtl/skimmer_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
  $(sort $(wildcard rtl/chain_group/*.sv))) $(sort $(wildcard macros/*.sv))

# $(call reset_x_release_rtl,SOURCES,WORK)
define reset_x_release_rtl
	@$(MAKE) --no-print-directory $(1)applied
	@mkdir -p $(2)
	@printf '%s\n' $(call RESET_X_RELEASE_PARTITION,$(1)) $(addprefix $(1),$(sort $(wildcard rtl/skimmer_cal/*.sv))) \
	  $(SIM_CELL_MODELS) $(1)$(RESET_X_BENCH) > $(2)/rtl.f
	@$(call reset_x_run,$(2)) rtl $(2)/rtl.f pass $(RESET_X_SEEDS)
endef

# $(call reset_x_release_netlist,SOURCES,WORK,DESIGN FILES)
# DESIGN FILES hold the synthesized top and the partition, as RTL or as a netlist.
define reset_x_release_netlist
	@$(MAKE) --no-print-directory $(1)applied
	@for file in $(3); do test -f $$file || { echo "reset-x netlist: FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(2)
	@printf '%s\n' $(3) $(RESET_X_CELL_MODELS) $(RESET_X_RENAMED_MODELS) $(1)$(RESET_X_BENCH) > $(2)/netlist.f
	@SIM_OPTIONS=-nospecify $(call reset_x_run,$(2)) netlist $(2)/netlist.f pass $(RESET_X_SEEDS)
endef

# Release 1.1: the patched RTL and its synthesized top, with the partition in RTL
.PHONY: sim-reset-x-eco sim-reset-x-netlist-eco
sim-reset-x-eco:
	$(call reset_x_release_rtl,$(BUILD)/skimmer_cal_eco/src/,$(BUILD)/sim_eco/reset_x)

sim-reset-x-netlist-eco: synth-skimmer_cal_eco sim-reset-x-netlist-models
	$(call reset_x_release_netlist,$(BUILD)/skimmer_cal_eco/src/,$(BUILD)/sim_eco/reset_x,\
	  $(call RESET_X_RELEASE_PARTITION,$(BUILD)/skimmer_cal_eco/src/) $(BUILD)/skimmer_cal_eco/synth/skimmer_cal_eco.v)

# Release 1.2: release 1.1's synthesized top with the synthesized 1.2 partition in all eight places
.PHONY: sim-reset-x-1.2 sim-reset-x-netlist-1.2
sim-reset-x-1.2:
	$(call reset_x_release_rtl,$(RELEASE_1_2_SRC)/,$(SIM_1_2)/reset_x)

sim-reset-x-netlist-1.2: synth-skimmer_cal_eco synth-chain_group_eco sim-reset-x-netlist-models
	$(call reset_x_release_netlist,$(RELEASE_1_2_SRC)/,$(SIM_1_2)/reset_x,$(RELEASE_1_2_SRC)/rtl/skimmer_pkg.sv \
	  $(sort $(wildcard macros/*.sv)) $(BUILD)/chain_group_eco/synth/chain_group_eco.v $(BUILD)/skimmer_cal_eco/synth/skimmer_cal_eco.v)

# Release 1.3: its synthesized top with the synthesized 1.2 partition in all eight places
.PHONY: sim-reset-x-1.3 sim-reset-x-netlist-1.3
sim-reset-x-1.3:
	$(call reset_x_release_rtl,$(RELEASE_1_3_SRC)/,$(SIM_1_3)/reset_x)

sim-reset-x-netlist-1.3: synth-skimmer_cal_1_3 synth-chain_group_eco sim-reset-x-netlist-models
	$(call reset_x_release_netlist,$(RELEASE_1_3_SRC)/,$(SIM_1_3)/reset_x,$(RELEASE_1_3_SRC)/rtl/skimmer_pkg.sv \
	  $(sort $(wildcard macros/*.sv)) $(BUILD)/chain_group_eco/synth/chain_group_eco.v $(BUILD)/skimmer_cal_1_3/synth/skimmer_cal_1_3.v)

# Partition bench on a routed partition netlist
# The run idle_errors sends err_valid words while no pass runs. The 1.2 netlist must pass it, and
# release 1.0's must fail it with the bench's own message, which shows that the gate run sees the
# bug. The cells start from X as in the reset check, without timing checks.
SIM_IDLE_ERRORS_RUN := +test=idle_errors +seed=5
SIM_IDLE_ERRORS_REASON := pass after errors sent while idle
SIM_GATE_THREADS ?= 4

# $(call sim_partition_netlist,LABEL,SOURCES,NETLIST,WORK,EXPECT)
define sim_partition_netlist
	@for file in $(3) $(RESET_X_CELL_MODELS); do test -f $$file || { echo "$(1): FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(4)
	@printf '%s\n' $(2)rtl/skimmer_pkg.sv $(sort $(wildcard macros/*.sv)) $(3) $(RESET_X_CELL_MODELS) $(RESET_X_RENAMED_MODELS) \
	  $(2)tb/chain_group_tb.sv > $(4)/files.f
	@echo "$(1): chain_group_tb $(SIM_IDLE_ERRORS_RUN) on $(strip $(3)), expected to $(5)"
	@$(SIM) -f $(4)/files.f --top chain_group_tb -nospecify --seed 5 --threads $(SIM_GATE_THREADS) \
	  --build-threads $(SIM_GATE_THREADS) --cache $(abspath $(4)/cache) $(SIM_IDLE_ERRORS_RUN) +period_ns=0.7407 \
	  > $(4)/run.log 2>&1; \
	code=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(4)/run.log | tail -1); \
	grep -m3 -E 'BENCH ERROR|%Error' $(4)/run.log | sed 's/^/    /'; \
	if [ "$(5)" = pass ] && [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH ERROR\|%Error' $(4)/run.log; then \
	  echo "$(1): PASS (exit $$code, $$verdict)"; \
	elif [ "$(5)" = fail ] && [ $$code -ne 0 ] && [ "$$verdict" = "BENCH FAIL" ] \
	  && grep -q "^BENCH ERROR .*$(SIM_IDLE_ERRORS_REASON)" $(4)/run.log; then \
	  echo "$(1): PASS, the run fails as expected (exit $$code, $$verdict)"; \
	else \
	  echo "$(1): FAIL (exit $$code, $${verdict:-no verdict}, expected to $(5), log $(4)/run.log)"; \
	  exit 1; \
	fi
endef

.PHONY: sim-idle-errors-netlist-1.2 sim-idle-errors-netlist-1.0
sim-idle-errors-netlist-1.2: sim-reset-x-netlist-models
	@$(MAKE) --no-print-directory $(RELEASE_1_2_SRC)/applied
	$(call sim_partition_netlist,idle errors on the 1.2 partition netlist,$(RELEASE_1_2_SRC)/,\
	  $(BUILD)/chain_group_eco/final/chain_group_eco.v,$(SIM_1_2)/idle_errors_netlist,pass)

sim-idle-errors-netlist-1.0: sim-reset-x-netlist-models
	$(call sim_partition_netlist,idle errors on the 1.0 partition netlist,,\
	  $(BUILD)/chain_group/final/chain_group.v,$(SIM_1_2)/idle_errors_netlist_1_0,fail)

# Mutant of the 1.2 guard on err_valid
# The partition's runs go on a copy of the 1.2 sources with the guard edited. The target passes
# only when idle_errors fails with the bench's message; the other runs are reported.
SIM_GUARD_MUTANT = $(SIM_1_2)/guard_mutant
SIM_GUARD_SOURCE := rtl/chain_group/chain_group.sv
SIM_GUARD_EDIT ?= s/error_valid \&\& pass_active/error_valid/

.PHONY: sim-guard-mutant-1.2
sim-guard-mutant-1.2:
	@$(MAKE) --no-print-directory $(RELEASE_1_2_SRC)/applied
	@rm -rf $(SIM_GUARD_MUTANT) && mkdir -p $(SIM_GUARD_MUTANT)
	@cp -r $(RELEASE_1_2_SRC) $(SIM_GUARD_MUTANT)/src
	@sed -i "$(SIM_GUARD_EDIT)" $(SIM_GUARD_MUTANT)/src/$(SIM_GUARD_SOURCE)
	@! cmp -s $(RELEASE_1_2_SRC)/$(SIM_GUARD_SOURCE) $(SIM_GUARD_MUTANT)/src/$(SIM_GUARD_SOURCE) \
	  || { echo "guard mutant: FAIL: the edit did not change $(SIM_GUARD_SOURCE)"; exit 1; }
	@diff $(RELEASE_1_2_SRC)/$(SIM_GUARD_SOURCE) $(SIM_GUARD_MUTANT)/src/$(SIM_GUARD_SOURCE) | sed 's/^/    /' || true
	@mkdir -p $(SIM_GUARD_MUTANT)/partition
	@printf '%s\n' $(call SIM_RTL_PARTITION,$(SIM_GUARD_MUTANT)/src/) $(SIM_GUARD_MUTANT)/src/tb/chain_group_tb.sv \
	  > $(SIM_GUARD_MUTANT)/partition/files.f
	@SIM_KEY=sim-guard-mutant $(SIM_RUN) chain_group_tb $(SIM_GUARD_MUTANT)/src/tests/cases/partition_bench_runs.txt \
	  $(SIM_GUARD_MUTANT)/partition/files.f $(SIM_GUARD_MUTANT)/partition || true
	@echo "guard mutant: caught by$$(cat $(SIM_GUARD_MUTANT)/partition/run*.result 2> /dev/null \
	  | awk '/^FAIL run/ {names = names " " substr($$4, 7)} END {print (names == "" ? " no run" : names)}')"
	@result=$$(grep -l -- '$(firstword $(SIM_IDLE_ERRORS_RUN))' $(SIM_GUARD_MUTANT)/partition/run*.result 2> /dev/null | head -1); \
	log=$${result%.result}.log; \
	if [ -n "$$result" ] && grep -q '^FAIL' $$result && grep -q "^BENCH ERROR .*$(SIM_IDLE_ERRORS_REASON)" $$log; then \
	  echo "guard mutant: PASS, idle_errors fails on the mutant"; \
	else \
	  echo "guard mutant: FAIL: idle_errors did not fail with its own message ($${log:-no run})"; \
	  exit 1; \
	fi
