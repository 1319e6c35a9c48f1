# Release 1.2: release 1.1's top on the partition's ECO
# No cell or wire of the top changes. Its DEF, netlist, parasitics and constraints are release
# 1.1's, and its GDS is 1.1's with the partition's 1.2 GDS in place of 1.0's. The SRAMs stay
# empty, as in the GDS that the flow streams.

TOP_1_2 := $(BUILD)/skimmer_cal_1_2/final
TOP_1_2_FILES := $(addprefix $(TOP_1_2)/skimmer_cal_1_2,.def .gds .v .spef .sdc)

$(TOP_1_2)/skimmer_cal_1_2.%: $(BUILD)/skimmer_cal_eco/final/skimmer_cal_eco.%
	@mkdir -p $(@D)
	cp -f $< $@

$(TOP_1_2)/skimmer_cal_1_2.gds: $(BUILD)/skimmer_cal_eco/final/skimmer_cal_eco.gds $(BUILD)/chain_group_eco/final/chain_group_eco.gds \
  flow/common/handoff_gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/common/handoff_gds.py --gds $< --partition-gds $(BUILD)/chain_group_eco/final/chain_group_eco.gds \
	  --top skimmer_cal --allow-empty 'fake.*' --out $@.new > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@mv -f $@.new $@

.PHONY: final-skimmer_cal_1_2
final-skimmer_cal_1_2: $(TOP_1_2_FILES) views-chain_group_eco

# Slack at the partition pins, on 1.1's views and on 1.2's
# Every pin of the eight copies is timed at each corner in both modes with the top's routed
# netlist and parasitics; the comparison lists the pins whose slack changed with the new views.
# The sessions have no layout file among their prerequisites, so that their thread count never
# reaches a layout stage's signature.
PIN_SLACK := $(BUILD)/skimmer_cal_1_2/pin_slack
PIN_SLACK_VIEWS_1.1 := $(BUILD)/chain_group/views
PIN_SLACK_VIEWS_1.2 := $(BUILD)/chain_group_eco/views

# $(call pin_slack_session,RELEASE,MODE,CORNER)
define pin_slack_session
$(PIN_SLACK)/$(1)_$(2)_$(3).txt: scripts/partition_pin_slack.tcl
	@mkdir -p $$(@D)
	@for file in $(PIN_SLACK_VIEWS_$(1))/chain_group_$(3).lib $(BUILD)/skimmer_cal_eco/final/skimmer_cal_eco.v \
	  $(BUILD)/skimmer_cal_eco/final/skimmer_cal_eco.spef; do test -f $$$$file || { echo "missing input $$$$file"; exit 1; }; done
	@echo "partition pin slack on $(1)'s views, $(2) at $(3), log in $$@.log"
	@LIBERTY='$$(CHECK_LIBERTY_$(3)) $$(CHECK_SRAM_LIBS) $(PIN_SLACK_VIEWS_$(1))/chain_group_$(3).lib' \
	LEFS='$$(CHECK_LEFS) $(PIN_SLACK_VIEWS_$(1))/chain_group.lef' TOP=skimmer_cal COPIES='u_group*' \
	NETLIST=$(BUILD)/skimmer_cal_eco/final/skimmer_cal_eco.v SPEF=$(BUILD)/skimmer_cal_eco/final/skimmer_cal_eco.spef \
	SDC=constraints/skimmer_cal_$(2).sdc MODE=$(2) CORNER=$(3) PLATFORM_DIR=$$(PLATFORM_DIR) REPORT=$$@ \
	$$(PNR) scripts/partition_pin_slack.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef

$(foreach release,1.1 1.2,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call pin_slack_session,$(release),$(mode),$(corner))))))

.PHONY: check-partition-pins-1.2
check-partition-pins-1.2:
	@rm -f $(PIN_SLACK)/*.txt
	$(MAKE) --no-print-directory -j3 PNR_THREADS=4 $(foreach release,1.1 1.2,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(PIN_SLACK)/$(release)_$(mode)_$(corner).txt)))
	$(PYTHON) scripts/compare_pin_slack.py --folder $(PIN_SLACK) --before 1.1 --after 1.2 --table $(PIN_SLACK)/changed.txt

# Own checks of the top on the partition's ECO
# The top's checks run on 1.1's routed top with the partition's 1.2 netlist, parasitics and
# views, with reports of their own. Routed slack and DRC of the top are 1.1's
# (check-routed-skimmer_cal_eco), since no cell or wire of it changed.
TOP_1_2_CHECK_FILES := CHECKS=$(BUILD)/checks_1_2 \
  skimmer_cal_CHECK_NETLISTS='$(TOP_1_2)/skimmer_cal_1_2.v $(BUILD)/chain_group_eco/final/chain_group_eco.v' \
  skimmer_cal_CHECK_SPEF=$(TOP_1_2)/skimmer_cal_1_2.spef \
  skimmer_cal_CHECK_PARTITION_SPEF=$(BUILD)/chain_group_eco/final/chain_group_eco.spef \
  skimmer_cal_CHECK_DATABASE=$(BUILD)/skimmer_cal_eco/final/skimmer_cal_eco.odb \
  skimmer_cal_CHECK_VIEWS=$(BUILD)/chain_group_eco/views

.PHONY: check-implementation-skimmer_cal_1_2 check-floorplan-skimmer_cal_1_2
check-implementation-skimmer_cal_1_2:
	$(MAKE) --no-print-directory $(TOP_1_2_CHECK_FILES) check-implementation-skimmer_cal

check-floorplan-skimmer_cal_1_2:
	$(PYTHON) scripts/check_floorplan.py --level skimmer_cal --def $(TOP_1_2)/skimmer_cal_1_2.def --config flow/skimmer_cal/config.mk \
	  --lef $(BUILD)/chain_group_eco/views/chain_group.lef --chains 16 --first-chain 192

# The top of 1.2 is 1.1's, but for the partition
# The DEF, netlist, parasitics and constraints must equal 1.1's byte for byte, and every cell of
# the GDS but chain_group must hold 1.1's geometry. The sign-off's frozen check holds the top
# against 1.0's routed top within 1.1's allowance, so a top that drifted from 1.1's inside that
# allowance would still pass there; this check shows that it did not. Its fault compares 1.0's
# top GDS with 1.1's, which differ in the ECO's cells, and must fail.
.PHONY: check-top-unchanged-1.2 check-top-unchanged-1.2-fault
check-top-unchanged-1.2:
	@for suffix in def v spef sdc; do \
	  cmp $(BUILD)/skimmer_cal_eco/final/skimmer_cal_eco.$$suffix $(TOP_1_2)/skimmer_cal_1_2.$$suffix \
	    || { echo "top unchanged: FAIL: skimmer_cal_1_2.$$suffix differs from 1.1's"; exit 1; }; \
	  echo "top unchanged: skimmer_cal_1_2.$$suffix equals 1.1's"; \
	done
	$(PYTHON) scripts/compare_top_gds.py --reference $(BUILD)/skimmer_cal_eco/final/skimmer_cal_eco.gds \
	  --candidate $(TOP_1_2)/skimmer_cal_1_2.gds --skip chain_group

check-top-unchanged-1.2-fault:
	@if $(PYTHON) scripts/compare_top_gds.py --reference $(BUILD)/skimmer_cal/final/skimmer_cal.gds \
	  --candidate $(BUILD)/skimmer_cal_eco/final/skimmer_cal_eco.gds --skip chain_group; then \
	  echo "top unchanged fault: FAIL: 1.0's and 1.1's tops compared equal"; exit 1; \
	else echo "top unchanged fault: PASS: 1.0's and 1.1's tops differ"; fi
