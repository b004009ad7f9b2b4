# Top level: synthesis to GDS, from the project's root
#   make -f flow/haar_twe/Makefile synth | floorplan | place | defs | report | layout_image | check_chains
#   make -f flow/haar_twe/Makefile cts | grt | route | final | gds | signoff-files
#   make -f flow/haar_twe/Makefile check | check-faults | early | ci

DESIGN := haar_twe
BUILD := build/flow_top
SDC_FILE ?= constraints/haar_twe.sdc
SDC_SOURCES := constraints/corner_reference.tcl
FLOW_CONFIG := flow/haar_twe/config.mk
FLOORPLAN_SIZE := flow/haar_twe/floorplan.py
FLOORPLAN_ARGS = --tcl $(BUILD)/haar_twe_plan.tcl

# The shard is a black box here, read from the views of its routed layout
# (LEF, Liberty at SS and FF, GDS), which make views writes. The flow times it
# through views of its own, in which every pin arc stands where the shard's port
# budgets put it (budget-views below), so that the top spends only its share at
# the shard pins. Sign-off reads the real views.
SHARD_VIEWS ?= build/views/twe_shard
SHARD_RESULTS ?= build/flow_shard/orfs/results/asap7/twe_shard/base
SHARD_BUDGET_VIEWS := $(abspath $(BUILD)/shard_budget)
MACROS := twe_shard
MACRO_LEFS := $(abspath $(SHARD_VIEWS)/twe_shard.lef)
MACRO_LIBS := $(SHARD_BUDGET_VIEWS)/twe_shard_SS.lib
SHARD_FAST_LIB := $(SHARD_BUDGET_VIEWS)/twe_shard_FF.lib
SHARD_GDS ?= $(SHARD_VIEWS)/twe_shard.gds
BLACKBOXES := twe_shard

PACKAGES := rtl/common/twe_pkg.sv
RTL_FILES := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv)

FLOW_INPUTS := $(FLOW_CONFIG) $(FLOORPLAN_SIZE) $(MACRO_LEFS) $(MACRO_LIBS) $(SHARD_FAST_LIB) \
  flow/haar_twe/pins.tcl flow/haar_twe/macro_place.tcl flow/haar_twe/tapcell.tcl flow/haar_twe/pdn.tcl \
  flow/common/scan_swap.tcl flow/haar_twe/anchors.tcl flow/haar_twe/post_global_place.tcl \
  flow/haar_twe/scan_stitch.tcl flow/haar_twe/fastroute.tcl
CTS_INPUTS := $(FLOW_INPUTS) flow/haar_twe/pre_cts.tcl flow/haar_twe/post_cts.tcl flow/haar_twe/scan_reorder.tcl \
  flow/common/corner_slack.tcl
GRT_INPUTS := $(FLOW_INPUTS) flow/common/post_global_route.tcl flow/common/corner_slack.tcl
ROUTE_INPUTS := $(FLOW_INPUTS) flow/haar_twe/fill_keepouts.tcl flow/common/cut_resistance.tcl flow/common/signoff_extraction.tcl \
  flow/common/signoff_parasitics.tcl
FINAL_INPUTS := $(FLOW_INPUTS) flow/common/cut_resistance.tcl flow/haar_twe/final_layers.tcl flow/common/final_corners.tcl \
  flow/common/corner_slack.tcl flow/common/signoff_extraction.tcl flow/common/signoff_parasitics.tcl
GDS_INPUTS := $(SHARD_GDS)

include tools/flow.mk

ORFS += SHARD_LEF=$(firstword $(MACRO_LEFS)) SHARD_LIB=$(firstword $(MACRO_LIBS)) SHARD_FAST_LIB=$(SHARD_FAST_LIB) \
  SHARD_GDS=$(abspath $(SHARD_GDS))

# Budget views of the shard, one corner a session: the routed shard timed as its
# real views were written, then each real view with its pin arcs moved to the budgets
SHARD_BUDGET_INPUTS := $(SHARD_RESULTS)/6_final.odb $(SHARD_RESULTS)/6_final.spef constraints/twe_shard.sdc \
  constraints/twe_shard_ports.sdc constraints/corner_reference.tcl flow/haar_twe/shard_budget_timing.tcl \
  scripts/shard_budget_views.py $(PLATFORM_RECORD)
SHARD_KIT_LIBS = $(foreach macro,fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeram7_64x21,$(LIB_DIR)/$(macro).lib)
SHARD_CORNER_LIBS_SS = $(SLOW_CELL_LIBS) $(SHARD_KIT_LIBS)
SHARD_CORNER_LIBS_FF = $(FAST_CELL_LIBS) $(SHARD_KIT_LIBS)

$(SHARD_BUDGET_VIEWS)/twe_shard_%.lib: $(SHARD_VIEWS)/twe_shard_%.lib $(SHARD_BUDGET_INPUTS)
	mkdir -p $(SHARD_BUDGET_VIEWS)
	BUDGET_LIBS="$(SHARD_CORNER_LIBS_$*)" BUDGET_DB=$(SHARD_RESULTS)/6_final.odb BUDGET_SPEF=$(SHARD_RESULTS)/6_final.spef \
	BUDGET_SDC=constraints/twe_shard.sdc BUDGET_CORNER=$* BUDGET_REPORT=$(SHARD_BUDGET_VIEWS)/timing_$*.txt \
	BUDGET_MODE_SDC=$(SHARD_BUDGET_VIEWS)/twe_shard_func_$*.sdc \
	$(PNR_RUN) flow/haar_twe/shard_budget_timing.tcl > $(SHARD_BUDGET_VIEWS)/timing_$*.log 2>&1 \
	  || (tail -20 $(SHARD_BUDGET_VIEWS)/timing_$*.log; exit 1)
	$(PYTHON) scripts/shard_budget_views.py --lib $< --report $(SHARD_BUDGET_VIEWS)/timing_$*.txt \
	  --sdc $(SHARD_BUDGET_VIEWS)/twe_shard_func_$*.sdc --output $@ > $(SHARD_BUDGET_VIEWS)/views_$*.txt \
	  || (cat $(SHARD_BUDGET_VIEWS)/views_$*.txt; exit 1)
	head -1 $(SHARD_BUDGET_VIEWS)/views_$*.txt

.PHONY: budget-views budget-views-faults
budget-views: $(MACRO_LIBS) $(SHARD_FAST_LIB)

# The view script must fail on faulty copies of its inputs at SS, each with its own message:
#   truncated        the session report without its last line
#   missing_budget   the constraints without the delays of init_done
#   unknown_table    a table template of the view whose second variable is not a slew or a load
#   unbudgeted_arc   the session report without the port tick, which has arcs in the view
BUDGET_FAULTS := $(SHARD_BUDGET_VIEWS)/faults
BUDGET_FAULT_REASONS := truncated:"ends before its last line" missing_budget:"no budget for init_done" \
  unknown_table:"not a data slew or load" unbudgeted_arc:"tick has arcs in the view and no budget"

budget-views-faults: $(MACRO_LIBS)
	@rm -rf $(BUDGET_FAULTS)
	@missed=0; \
	for entry in clean truncated missing_budget unknown_table unbudgeted_arc; do \
	  folder=$(BUDGET_FAULTS)/$$entry; \
	  mkdir -p $$folder; \
	  cp $(SHARD_BUDGET_VIEWS)/timing_SS.txt $$folder/timing.txt; \
	  cp $(SHARD_BUDGET_VIEWS)/twe_shard_func_SS.sdc $$folder/func.sdc; \
	  cp $(SHARD_VIEWS)/twe_shard_SS.lib $$folder/real.lib; \
	  case $$entry in \
	    truncated) sed -i '$$d' $$folder/timing.txt ;; \
	    missing_budget) sed -i '/^set_output_delay .*\[get_ports {init_done}\]$$/d' $$folder/func.sdc ;; \
	    unknown_table) sed -i '0,/variable_2 : total_output_net_capacitance;/s//variable_2 : output_net_length;/' \
	      $$folder/real.lib ;; \
	    unbudgeted_arc) sed -i '/^budget port tick /d' $$folder/timing.txt ;; \
	  esac; \
	  $(PYTHON) scripts/shard_budget_views.py --lib $$folder/real.lib --report $$folder/timing.txt \
	    --sdc $$folder/func.sdc --output $$folder/budget.lib > $$folder/log 2>&1; \
	  status=$$?; \
	  if [ $$entry = clean ]; then \
	    if [ $$status -ne 0 ]; then echo "budget views faults: the clean copies fail"; cat $$folder/log; missed=1; fi; \
	    continue; \
	  fi; \
	  reason=$$(for pair in $(BUDGET_FAULT_REASONS); do case $$pair in $$entry:*) echo "$${pair#*:}" ;; esac; done); \
	  if [ $$status -eq 0 ]; then \
	    echo "budget views faults: MISSED $$entry, the script passed"; missed=1; \
	  elif grep -q "FAIL .*$$reason" $$folder/log; then \
	    echo "budget views faults: caught $$entry"; sed 's/^/    /' $$folder/log; \
	  else \
	    echo "budget views faults: MISSED $$entry, no failure naming \"$$reason\""; cat $$folder/log; missed=1; \
	  fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "PASS budget views faults: every planted fault caught"; \
	else echo "FAIL budget views faults: a planted fault was missed"; fi; \
	exit $$missed

# A DEF beside every stage's database
STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place

.PHONY: defs
defs: $(RESULTS)/3_place.odb
	for stage in $(STAGES); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) STAGE=$$stage def || exit 1; done

# Placed timing through the spine and at the shard pins, congestion and utilization, in the flow's
# constraints and in the sign-off's functional mode (scan_en and test_mode held low)
$(BUILD)/placed_report.txt: $(RESULTS)/3_place.odb flow/haar_twe/report_place.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/haar_twe/report_place.tcl) RUN_LOG_NAME_STEM=placed_report \
	  > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -E "^(summary|wns|tns|hold|utilization|slvt)" $@

$(BUILD)/placed_report_func.txt: $(RESULTS)/3_place.odb flow/haar_twe/report_place.tcl
	SIGNOFF_MODE=func $(ORFS) run RUN_SCRIPT=$(abspath flow/haar_twe/report_place.tcl) \
	  RUN_LOG_NAME_STEM=placed_report_func > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -E "^(summary|wns|tns|hold)" $@

.PHONY: report
report: $(BUILD)/placed_report.txt $(BUILD)/placed_report_func.txt

# Pictures of the placed design: the whole die drawn from the DEF, to scale and labelled, so
# that it reads at 800 pixels wide, and the spine's centre with both middle channels, drawn by
# OpenROAD
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(BUILD)/placed_top.png: $(RESULTS)/3_place.odb flow/haar_twe/layout_image.py flow/haar_twe/layout_image.tcl
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) STAGE=3_place def
	QT_QPA_PLATFORM=offscreen $(LAYOUT_PYTHON) flow/haar_twe/layout_image.py --def $(RESULTS)/3_place.def \
	  --lefs $(CELL_LEFS) $(MACRO_LEFS) --image $@ --width 1600 > $(BUILD)/layout_image.log 2>&1 \
	  || (tail -20 $(BUILD)/layout_image.log; exit 1)
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_LEFS) $(MACRO_LEFS)" DEF=$(RESULTS)/3_place.def \
	IMAGE=$(BUILD)/placed_centre.png WIDTH=2000 TOP_PLAN=$(abspath $(BUILD)/haar_twe_plan.tcl) \
	$(OPENROAD) -exit -no_splash flow/haar_twe/layout_image.tcl >> $(BUILD)/layout_image.log 2>&1 \
	  || (tail -20 $(BUILD)/layout_image.log; exit 1)

.PHONY: layout_image
layout_image: $(BUILD)/placed_top.png

# The final layout drawn by OpenROAD, cells and macros without wires, for the README
$(BUILD)/final_top.png: $(RESULTS)/6_final.def flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_LEFS) $(MACRO_LEFS)" IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_FILE=$@ \
	IMAGE_RESOLUTION=0.45 $(OPENROAD) -exit -no_splash flow/common/save_image.tcl > $(BUILD)/final_image.log 2>&1 \
	  || (tail -20 $(BUILD)/final_image.log; exit 1)

.PHONY: final_image
final_image: $(BUILD)/final_top.png

# Scan chains of the placed top, traced pin to pin
.PHONY: check_chains
check_chains: $(RESULTS)/3_place.odb flow/haar_twe/check_chains.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/haar_twe/check_chains.tcl) RUN_LOG_NAME_STEM=check_chains \
	  > $(BUILD)/check_chains.log 2>&1 || (tail -20 $(BUILD)/check_chains.log; exit 1)
	grep "check_chains:" $(BUILD)/check_chains.log

# Floorplan and scan targets of the placed top
TARGETS := flow/haar_twe/targets.toml
CHECK_ARGS = --lefs $(CELL_LEFS) $(MACRO_LEFS) --config $(FLOW_CONFIG) --floorplan $(FLOORPLAN_MK) --targets $(TARGETS)

.PHONY: check
check: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/placed.def $(CHECK_ARGS)

# The check must fail on faulty copies of the placed DEF and of the settings
.PHONY: check-faults
check-faults: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan_faults.py --def $(BUILD)/placed.def --work $(BUILD)/check_faults -- $(CHECK_ARGS)

# Constraints and taps of the placed top, by the sign-off command
.PHONY: early
early: $(BUILD)/placed.def
	signoff run signoff/haar_twe.toml --early $(BUILD)/placed.def --out $(BUILD)/early -j 4

# CI: synthesis on the shard's views, placement, floorplan check and early sign-off
.PHONY: ci
ci: synth floorplan place check_chains check early

# Power sources of the sign-off configuration: the parent's bumps on the final layout's M9
# straps. power-sources writes the table that signoff/haar_twe.toml includes, power-sources-check
# holds the committed table to the final DEF, and power-sources-fault must see the check fail on a
# copy of the table with one point moved off its strap.
POWER_SOURCES := signoff/haar_twe.sources.toml

.PHONY: power-sources power-sources-check power-sources-fault
power-sources: $(BUILD)/final.def
	$(PYTHON) flow/haar_twe/power_sources.py --def $(BUILD)/final.def > $(POWER_SOURCES)

power-sources-check: $(BUILD)/final.def
	$(PYTHON) flow/haar_twe/power_sources.py --def $(BUILD)/final.def --check $(POWER_SOURCES)

power-sources-fault: $(BUILD)/final.def
	mkdir -p $(BUILD)/check_faults
	sed -e '0,/^sources\.VDD = \[\["M9", [0-9.]*,/s//sources.VDD = [["M9", 0.100,/' $(POWER_SOURCES) \
	  > $(BUILD)/check_faults/power_sources.toml
	! cmp -s $(POWER_SOURCES) $(BUILD)/check_faults/power_sources.toml
	if $(PYTHON) flow/haar_twe/power_sources.py --def $(BUILD)/final.def \
	     --check $(BUILD)/check_faults/power_sources.toml; then \
	  echo "power-sources-fault: MISSED, a point off its strap passed"; exit 1; \
	else \
	  echo "power-sources-fault: caught a point off its strap"; \
	fi
