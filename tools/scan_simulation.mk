# Scan shift simulation

SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_TIMEOUT ?= 900
SCAN_SHIFT_BROKEN_CHAIN ?= 7
SCAN_SHIFT_SCRIPT := scripts/scan_shift.py
SCAN_SHIFT_BENCH := tb/scan_shift_tb.sv

# The script appends the file list and the bench's plusargs to this command.
SCAN_SHIFT_SIMULATOR = $(SIM) -nospecify --top scan_shift_tb --threads $(SCAN_SHIFT_THREADS) \
  --build-threads $(SCAN_SHIFT_THREADS) -f

# Netlist of a level: the routed one where it exists, else one written from the placed database
scan_shift_netlist = $(or $(wildcard $(BUILD)/$(1)/final/$(1).v),$(BUILD)/$(1)/scan_shift/$(1).v)

# $(call scan_shift_write_netlist,LEVEL)
# The placed netlist is written again only when the database is newer, and is moved into place
# whole, because the top's run reads the partition's netlist too.
define scan_shift_write_netlist
	@if [ -f $(BUILD)/$(1)/final/$(1).v ]; then \
	  echo "scan shift: routed netlist $(BUILD)/$(1)/final/$(1).v"; \
	elif [ ! -f $(BUILD)/$(1)/place/placed.odb ]; then \
	  echo "scan shift of $(1): FAIL: neither $(BUILD)/$(1)/final/$(1).v nor $(BUILD)/$(1)/place/placed.odb exists"; \
	  exit 1; \
	elif [ $(BUILD)/$(1)/scan_shift/$(1).v -nt $(BUILD)/$(1)/place/placed.odb ]; then \
	  echo "scan shift: placed netlist $(BUILD)/$(1)/scan_shift/$(1).v is up to date"; \
	else \
	  mkdir -p $(BUILD)/$(1)/scan_shift && \
	  echo "scan shift: writing $(BUILD)/$(1)/scan_shift/$(1).v from $(BUILD)/$(1)/place/placed.odb" && \
	  DATABASE=$(abspath $(BUILD)/$(1)/place/placed.odb) NETLIST=$(abspath $(BUILD)/$(1)/scan_shift)/$(1).v.$$$$ \
	    $(PNR) $(EQUIVALENCE_WRITE_NETLIST) > $(BUILD)/$(1)/scan_shift/write_netlist.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/scan_shift/write_netlist.log; echo "scan shift of $(1): FAIL: no netlist written"; exit 1; }; \
	  mv -f $(BUILD)/$(1)/scan_shift/$(1).v.$$$$ $(BUILD)/$(1)/scan_shift/$(1).v; \
	fi
endef

# $(call scan_shift_run,LEVEL,WORK,EXTRA OPTIONS[,NETLIST,CHAIN REPORT])
define scan_shift_run
	SCAN_SHIFT_SIMULATOR='$(SCAN_SHIFT_SIMULATOR)' $(PYTHON) $(SCAN_SHIFT_SCRIPT) --level $(1) \
	  --netlist $(or $(4),$(call scan_shift_netlist,$(1))) --report $(or $(5),$(call REPORTS,$(1))/scan_chains.txt) \
	  --cell-models $(PLATFORM_DIR)/verilog/stdcell --models $(sort $(wildcard macros/*.sv)) \
	  --bench tb/scan_shift_$(1).sv $(SCAN_SHIFT_BENCH) --work $(2) --timeout $(SCAN_SHIFT_TIMEOUT) $(3)
endef

.PHONY: scan-shift-chain_group scan-shift-skimmer_cal scan-shift-broken-chain_group

scan-shift-chain_group:
	$(call scan_shift_write_netlist,chain_group)
	$(call scan_shift_run,chain_group,$(BUILD)/chain_group/scan_shift/run)

# The top links the partition's netlist into each of its eight copies.
scan-shift-skimmer_cal:
	$(call scan_shift_write_netlist,chain_group)
	$(call scan_shift_write_netlist,skimmer_cal)
	$(call scan_shift_run,skimmer_cal,$(BUILD)/skimmer_cal/scan_shift/run,\
	  --partition chain_group --partition-netlist $(call scan_shift_netlist,chain_group) \
	  --partition-report $(call REPORTS,chain_group)/scan_chains.txt)

# Top of a later release
# $(call scan_shift_top,TOP NETLIST,TOP REPORT,PARTITION NETLIST,PARTITION REPORT,WORK)
# The netlists and chain reports are those of the release's ECOs, which are not rebuilt here.
define scan_shift_top
	@for file in $(1) $(2) $(3) $(4); do \
	  test -f $$file || { echo "scan shift of skimmer_cal: FAIL: no $$file"; exit 1; }; \
	done
	$(call scan_shift_run,skimmer_cal,$(5),--partition chain_group --partition-netlist $(3) --partition-report $(4),$(1),$(2))
endef

# Release 1.1: its ECO top with release 1.0's partition
.PHONY: scan-shift-skimmer_cal_eco
scan-shift-skimmer_cal_eco:
	$(call scan_shift_write_netlist,chain_group)
	$(call scan_shift_top,$(BUILD)/skimmer_cal_eco/final/skimmer_cal_eco.v,$(BUILD)/skimmer_cal_eco/reports/scan_chains.txt,\
	  $(call scan_shift_netlist,chain_group),$(call REPORTS,chain_group)/scan_chains.txt,$(BUILD)/skimmer_cal_eco/scan_shift/run)

# Release 1.2: the same top with the partition's ECO, and that partition alone
SCAN_SHIFT_1_2 = $(BUILD)/checks_1_2/scan
SCAN_SHIFT_PARTITION_1_2 = $(BUILD)/chain_group_eco/final/chain_group_eco.v
SCAN_SHIFT_PARTITION_REPORT_1_2 = $(BUILD)/chain_group_eco/reports/scan_chains.txt

.PHONY: scan-shift-skimmer_cal_1_2 scan-shift-chain_group_eco
scan-shift-skimmer_cal_1_2:
	$(call scan_shift_top,$(BUILD)/skimmer_cal_eco/final/skimmer_cal_eco.v,$(BUILD)/skimmer_cal_eco/reports/scan_chains.txt,\
	  $(SCAN_SHIFT_PARTITION_1_2),$(SCAN_SHIFT_PARTITION_REPORT_1_2),$(SCAN_SHIFT_1_2)/skimmer_cal)

scan-shift-chain_group_eco:
	@for file in $(SCAN_SHIFT_PARTITION_1_2) $(SCAN_SHIFT_PARTITION_REPORT_1_2); do \
	  test -f $$file || { echo "scan shift of chain_group_eco: FAIL: no $$file"; exit 1; }; \
	done
	$(call scan_shift_run,chain_group,$(SCAN_SHIFT_1_2)/chain_group,,$(SCAN_SHIFT_PARTITION_1_2),$(SCAN_SHIFT_PARTITION_REPORT_1_2))

# Release 1.3: its ECO top with the partition of release 1.2
.PHONY: scan-shift-skimmer_cal_1_3
scan-shift-skimmer_cal_1_3:
	$(call scan_shift_top,$(BUILD)/skimmer_cal_1_3/final/skimmer_cal_1_3.v,$(BUILD)/skimmer_cal_1_3/reports/scan_chains.txt,\
	  $(SCAN_SHIFT_PARTITION_1_2),$(SCAN_SHIFT_PARTITION_REPORT_1_2),$(BUILD)/checks_1_3/scan/skimmer_cal)

# Copy of the partition with one link of chain SCAN_SHIFT_BROKEN_CHAIN broken
# This target is expected to fail on that chain alone, which scripts/test_scan_shift.py checks.
scan-shift-broken-chain_group:
	$(call scan_shift_write_netlist,chain_group)
	$(call scan_shift_run,chain_group,$(BUILD)/chain_group/scan_shift/broken_$(SCAN_SHIFT_BROKEN_CHAIN),\
	  --break-chain $(SCAN_SHIFT_BROKEN_CHAIN))
