# Synthesis and the layout stages of one level, through the clock tree and its abstract.
#
# The including makefile sets, before the include:
#   DESIGN       top module, also the flow's design name (twe_shard, haar_twe)
#   BUILD        build folder of the level (build/flow_shard)
#   RTL_FILES    RTL sources, packages first
#   SDC_FILE     constraints of the level
#   FLOW_CONFIG  config.mk of the level, which includes $(FLOORPLAN_MK)
#   FLOORPLAN_SIZE  the level's size script: NETLIST --lefs LEFS [FLOORPLAN_ARGS],
#                   printing make settings (DIE_AREA, CORE_AREA) for FLOORPLAN_MK
#   MACROS       macro names of the level (kit macros or hardened blocks)
# and may set:
#   MACRO_LEFS, MACRO_LIBS   views of macros that are not in the kit
#   BLACKBOXES               modules that synthesis keeps as instances
#   FLOW_INPUTS              hook scripts the floorplan and placement read
#   FLOORPLAN_ARGS           arguments of the level's floorplan size script
#   PLATFORM_COPY            where the platform copy lives (default under BUILD)
#
# Run from the project's root: make -f flow/twe_shard/Makefile place

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 4
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
SYNTH_EFFORT ?= medium

ROOT := $(abspath .)
BUILD_ABS := $(abspath $(BUILD))

# Platform copy without the withdrawn SRAM
PLATFORM_COPY ?= $(BUILD)/platform/asap7
PLATFORM_ABS := $(abspath $(PLATFORM_COPY))
PLATFORM_STAMP := $(PLATFORM_COPY).removed.txt

$(PLATFORM_STAMP): scripts/platform_copy.py
	$(PYTHON) scripts/platform_copy.py $(PLATFORM_COPY)

.PHONY: platform
platform: $(PLATFORM_STAMP)

# No netlist, library list or flow result names the withdrawn SRAM
.PHONY: withdrawn
withdrawn: $(PLATFORM_STAMP)
	$(PYTHON) scripts/platform_copy.py --check $(PLATFORM_COPY) $(wildcard $(BUILD)/synth $(BUILD)/orfs $(BUILD)/abstract)

# Slow-corner views for synthesis
VTS ?= LVT RVT SLVT
LIB_DIR := $(PLATFORM_ABS)/lib/NLDM
SLOW_CELL_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
FAST_CELL_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
MACRO_LIBS ?= $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS ?= $(foreach macro,$(MACROS),$(PLATFORM_ABS)/lef/$(macro).lef)
CELL_LEFS := $(PLATFORM_ABS)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(PLATFORM_ABS)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# The platform's own list, plus the flops without a scan twin (DFFHQx4, DFFLQx4).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

$(NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(PLATFORM_STAMP)
	mkdir -p $(SYNTH_DIR)
	DESIGN=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true
	$(PYTHON) scripts/cell_counts.py $(NETLIST) --top $(DESIGN) --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	  > $(SYNTH_DIR)/cell_counts.txt
	cat $(SYNTH_DIR)/cell_counts.txt

.PHONY: synth
synth: $(NETLIST)

# Layout stages, run by the flow scripts on the place-and-route tool. The
# level's size script writes DIE_AREA and CORE_AREA, which config.mk includes.
FLOORPLAN_MK := $(BUILD)/floorplan.mk
RESULTS := $(BUILD_ABS)/orfs/results/asap7/$(DESIGN)/base
LOGS := $(BUILD_ABS)/orfs/logs/asap7/$(DESIGN)/base
REPORTS := $(BUILD_ABS)/orfs/reports/asap7/$(DESIGN)/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(BUILD_ABS)/orfs \
  PLATFORM_DIR=$(PLATFORM_ABS) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) ASAP7_USE_VT="$(VTS)" \
  DONT_USE_CELLS="$(DONT_USE)" PROJECT_ROOT=$(ROOT) SDC_PATH=$(abspath $(SDC_FILE)) \
  FLOORPLAN_MK=$(abspath $(FLOORPLAN_MK))

$(FLOORPLAN_MK): $(NETLIST) $(FLOW_INPUTS)
	$(PYTHON) $(FLOORPLAN_SIZE) $(NETLIST) --lefs $(CELL_LEFS) $(MACRO_LEFS) $(FLOORPLAN_ARGS) > $@
	cat $@

$(RESULTS)/1_synth.odb: $(NETLIST) $(SDC_FILE) $(FLOW_CONFIG) $(PLATFORM_STAMP) $(FLOORPLAN_MK)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW_INPUTS)
	$(ORFS) do-floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) STAGE=2_floorplan def

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(FLOW_INPUTS)
	$(ORFS) do-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) STAGE=3_3_place_gp def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) STAGE=3_place def
	cp $(RESULTS)/3_place.def $(BUILD)/placed.def

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/common/post_cts.tcl
	$(ORFS) do-cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) STAGE=4_cts def

.PHONY: floorplan place cts
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb

# A DEF of one stage's database, for sign-off and the open tools
.PHONY: def
def:
	DEF_DATABASE=$(RESULTS)/$(STAGE).odb DEF_FILE=$(RESULTS)/$(STAGE).def \
	$(LAYPNR) -exit -no_splash flow/common/write_def.tcl \
	  > $(LOGS)/$(STAGE)_def.log 2>&1 || (tail -20 $(LOGS)/$(STAGE)_def.log; exit 1)

# Abstract of the block after the clock tree, for the level above: LEF, slow
# and fast Liberty, each corner in a session of its own
ABSTRACT := $(BUILD)/abstract
ABSTRACT_RUN = ABSTRACT_DB=$(RESULTS)/4_cts.odb ABSTRACT_SDC=$(abspath $(SDC_FILE)) PLATFORM_DIR=$(PLATFORM_ABS) \
  $(LAYPNR) -exit -no_splash flow/common/write_abstract.tcl

$(ABSTRACT)/$(DESIGN).lib: $(RESULTS)/4_cts.odb flow/common/write_abstract.tcl $(SDC_FILE)
	mkdir -p $(ABSTRACT)
	ABSTRACT_CORNER=slow ABSTRACT_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" ABSTRACT_LIB=$@ \
	ABSTRACT_LEF=$(ABSTRACT)/$(DESIGN).lef $(ABSTRACT_RUN) > $(ABSTRACT)/slow.log 2>&1 || (tail -20 $(ABSTRACT)/slow.log; exit 1)
	ABSTRACT_CORNER=fast ABSTRACT_LIBS="$(FAST_CELL_LIBS) $(MACRO_LIBS)" ABSTRACT_LIB=$(ABSTRACT)/$(DESIGN)_fast.lib \
	$(ABSTRACT_RUN) > $(ABSTRACT)/fast.log 2>&1 || (tail -20 $(ABSTRACT)/fast.log; exit 1)

.PHONY: abstract
abstract: $(ABSTRACT)/$(DESIGN).lib

# Placed timing at the slow corner, with the tool that placed it
$(BUILD)/placed_timing.txt: $(RESULTS)/3_place.odb flow/common/report_timing.tcl
	RESULTS=$(RESULTS) PLATFORM_DIR=$(PLATFORM_ABS) SDC_PATH=$(abspath $(SDC_FILE)) \
	SLOW_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SIGNOFF_MODE=func \
	$(LAYPNR) -exit -no_splash flow/common/report_timing.tcl > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -E "^(mode|clock|wns|tns|hold_wns|setup_endpoints|path)" $@ | head -16

.PHONY: timing
timing: $(BUILD)/placed_timing.txt

# Picture of the placed design, drawn by OpenROAD from the DEF
$(BUILD)/placed.png: $(RESULTS)/3_place.odb flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_LEFS) $(MACRO_LEFS)" IMAGE_DEF=$(BUILD)/placed.def IMAGE_FILE=$@ \
	$(OPENROAD) -exit -no_splash flow/common/save_image.tcl \
	  > $(BUILD)/placed_image.log 2>&1 || (tail -20 $(BUILD)/placed_image.log; exit 1)

.PHONY: picture
picture: $(BUILD)/placed.png
