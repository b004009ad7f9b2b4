# Synthesis and the layout stages of one level, from the netlist to the GDS.
#
# The including makefile sets, before the include:
#   DESIGN       top module, also the flow's design name (twe_shard, haar_twe)
#   BUILD        build folder of the level (build/flow_shard)
#   RTL_FILES    RTL sources, packages first
#   SDC_FILE     constraints of the level
#   SDC_SOURCES  files that the constraints source
#   FLOW_CONFIG  config.mk of the level, which includes $(FLOORPLAN_MK)
#   FLOORPLAN_SIZE  the level's size script: NETLIST --lefs LEFS [FLOORPLAN_ARGS],
#                   printing make settings (DIE_AREA, CORE_AREA) for FLOORPLAN_MK
#   MACROS       macro names of the level (kit macros or hardened blocks)
# and may set:
#   MACRO_LEFS, MACRO_LIBS   views of macros that are not in the kit
#   BLACKBOXES               modules that synthesis keeps as instances
#   FLOW_INPUTS              hook scripts and settings that the layout stages read
#   SIZE_INPUTS, FLOORPLAN_INPUTS, PLACE_INPUTS, CTS_INPUTS,
#   GRT_INPUTS, ROUTE_INPUTS, FINAL_INPUTS
#                            the part of them that the size script and each stage
#                            read (default FLOW_INPUTS), so that an edit redoes no
#                            earlier stage
#   GDS_INPUTS               files that the GDS stream merges, such as a block's GDS
#   FLOORPLAN_ARGS           arguments of the level's floorplan size script
#   PLATFORM_COPY            where the platform copy lives (default under BUILD)
#   GATE_MODES               SDC modes that the placement gate reads (default func)
#   SIGNOFF_CONFIG           sign-off configuration that signoff-files copies
#                            (default signoff/$(DESIGN).toml)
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

# A script session of the place-and-route tool, for the levels' own checks
PNR_RUN = $(LAYPNR) -exit -no_splash

# Content stamps
#
# A stage's target depends on its stamp alone. The stamp holds the sha256 of
# every prerequisite and the stage's settings, is checked on every call, and
# is rewritten only when that content changes. A fresh clone or a touch then
# redoes nothing, and an edit redoes the stages from the one that reads it.
STAMPS := $(BUILD)/stamps
STAMP = $(PYTHON) flow/common/stamp.py $@ $(filter-out FORCE,$^)

.PHONY: FORCE
FORCE:

# Platform copy without the withdrawn SRAM. Its record carries a digest of
# the whole copy, so later stages hash the record in place of the copy.
PLATFORM_COPY ?= $(BUILD)/platform/asap7
PLATFORM_ABS := $(abspath $(PLATFORM_COPY))
PLATFORM_RECORD := $(PLATFORM_COPY).removed.txt

$(STAMPS)/platform.sha: scripts/platform_copy.py FORCE
	@$(STAMP) --setting='$(FLOW_HOME)'

$(PLATFORM_RECORD): $(STAMPS)/platform.sha
	$(PYTHON) scripts/platform_copy.py $(PLATFORM_COPY)

.PHONY: platform
platform: $(PLATFORM_RECORD)

# No netlist, library list or flow result names the withdrawn SRAM
.PHONY: withdrawn
withdrawn: $(PLATFORM_RECORD)
	$(PYTHON) scripts/platform_copy.py --check $(PLATFORM_COPY) $(wildcard $(BUILD)/synth $(BUILD)/orfs)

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
TYPICAL_CELL_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
MACRO_LIBS ?= $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS ?= $(foreach macro,$(MACROS),$(PLATFORM_ABS)/lef/$(macro).lef)
CELL_LEFS := $(PLATFORM_ABS)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(PLATFORM_ABS)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# Views of hardened blocks, which the platform record does not cover
BLOCK_VIEWS = $(filter-out $(PLATFORM_ABS)/%,$(MACRO_LEFS) $(MACRO_LIBS))

# Cells kept out: the platform's own list, plus the flops without a scan twin
# (DFFHQx4, DFFLQx4) and the clock gates, which stay as the RTL instantiates
# them. Synthesis also keeps the scan flops out, since the flow swaps them in
# after the floorplan. The layout stages may then size them.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* $(LAYOUT_EXTRA_DONT_USE)

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

$(STAMPS)/synth.sha: $(RTL_FILES) $(SDC_FILE) $(SDC_SOURCES) tools/synth.tcl scripts/cell_counts.py $(PLATFORM_RECORD) \
  $(BLOCK_VIEWS) FORCE
	@$(STAMP) --setting='$(SYNTH_DONT_USE) | $(VTS) | $(SYNTH_EFFORT) | $(BLACKBOXES) | $(MACRO_LIBS)'

$(NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	DESIGN=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_THREADS=$(THREADS) \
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

ORFS_SETTINGS = FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(BUILD_ABS)/orfs \
  PLATFORM_DIR=$(PLATFORM_ABS) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) ASAP7_USE_VT="$(VTS)" \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" PROJECT_ROOT=$(ROOT) SDC_PATH=$(abspath $(SDC_FILE)) \
  FLOORPLAN_MK=$(abspath $(FLOORPLAN_MK)) $(REPAIR_SETTINGS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS)

# Repairs (tools/README.rst, section Repairs): estimates from the extraction rules at every stage,
# hold repaired only where it misses its margin, setup after the clock tree and at global routing
# only on failing paths, and hold repaired once more on the routed wires
REPAIR_SETTINGS = LAYER_PARASITICS_FILE=$(ROOT)/tools/estimate_rules.tcl \
  POST_DETAIL_ROUTE_TCL=$(ROOT)/tools/routed_repair.tcl \
  HOLD_REPAIR_ARGS=-hold_missed_only GRT_SETUP_ARGS=-few_cells \
  CTS_REPAIR_ARGS="-hold_missed_only -few_cells"

# Every layout stage also reads the constraints, the platform, the flow
# config and the floorplan size, which an unchanged database of the stage
# before would not show.
STAGE_INPUTS = $(SDC_FILE) $(SDC_SOURCES) $(PLATFORM_RECORD) $(FLOW_CONFIG) $(FLOORPLAN_MK) tools/estimate_rules.tcl
SIZE_INPUTS ?= $(FLOW_INPUTS)
FLOORPLAN_INPUTS ?= $(FLOW_INPUTS)
PLACE_INPUTS ?= $(FLOW_INPUTS)
CTS_INPUTS ?= $(FLOW_INPUTS)

$(STAMPS)/floorplan_size.sha: $(NETLIST) $(FLOORPLAN_SIZE) $(SIZE_INPUTS) $(PLATFORM_RECORD) FORCE
	@$(STAMP) --setting='$(FLOORPLAN_ARGS)'

$(FLOORPLAN_MK): $(STAMPS)/floorplan_size.sha
	$(PYTHON) $(FLOORPLAN_SIZE) $(NETLIST) --lefs $(CELL_LEFS) $(MACRO_LEFS) $(FLOORPLAN_ARGS) > $@
	cat $@

$(STAMPS)/1_synth.sha: $(NETLIST) $(STAGE_INPUTS) FORCE
	@$(STAMP) --setting='$(ORFS_SETTINGS)'

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.sha
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(if $(SDC_SOURCES),cp $(SDC_SOURCES) $(RESULTS)/)
	$(ORFS) do-1_synth

$(STAMPS)/2_floorplan.sha: $(RESULTS)/1_synth.odb $(STAGE_INPUTS) $(FLOORPLAN_INPUTS) FORCE
	@$(STAMP) --setting='$(ORFS_SETTINGS)'

$(RESULTS)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha
	$(ORFS) do-floorplan

$(STAMPS)/3_place.sha: $(RESULTS)/2_floorplan.odb $(STAGE_INPUTS) $(PLACE_INPUTS) FORCE
	@$(STAMP) --setting='$(ORFS_SETTINGS)'

$(RESULTS)/3_place.odb: $(STAMPS)/3_place.sha
	$(ORFS) do-place

$(STAMPS)/4_cts.sha: $(RESULTS)/3_place.odb $(STAGE_INPUTS) $(CTS_INPUTS) flow/common/post_cts.tcl FORCE
	@$(STAMP) --setting='$(ORFS_SETTINGS)'

$(RESULTS)/4_cts.odb: $(STAMPS)/4_cts.sha
	$(ORFS) do-cts

# A DEF beside a stage's database, for sign-off and the open tools. Both are
# build results, so the DEF follows the database's date.
$(STAMPS)/write_def.sha: flow/common/write_def.tcl FORCE
	@$(STAMP)

$(RESULTS)/%.def: $(RESULTS)/%.odb $(STAMPS)/write_def.sha
	DEF_DATABASE=$< DEF_FILE=$@ $(PNR_RUN) flow/common/write_def.tcl \
	  > $(LOGS)/$*_def.log 2>&1 || (tail -20 $(LOGS)/$*_def.log; exit 1)

$(BUILD)/placed.def: $(RESULTS)/3_place.def
	cp $< $@

.PHONY: floorplan place cts
floorplan: $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.odb $(BUILD)/placed.def
cts: $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.def

# Stages after the clock tree: global route, detailed route with filler
# cells, the final report on extracted parasitics, and the GDS streamed by
# KLayout. Each leaves its database and a DEF beside it.
GRT_INPUTS ?= $(FLOW_INPUTS)
ROUTE_INPUTS ?= $(FLOW_INPUTS)
FINAL_INPUTS ?= $(FLOW_INPUTS)

$(STAMPS)/5_1_grt.sha: $(RESULTS)/4_cts.odb $(STAGE_INPUTS) $(GRT_INPUTS) FORCE
	@$(STAMP) --setting='$(ORFS_SETTINGS)'

$(RESULTS)/5_1_grt.odb: $(STAMPS)/5_1_grt.sha
	$(ORFS) do-5_1_grt

$(STAMPS)/5_route.sha: $(RESULTS)/5_1_grt.odb $(STAGE_INPUTS) $(ROUTE_INPUTS) tools/routed_repair.tcl FORCE
	@$(STAMP) --setting='$(ORFS_SETTINGS)'

$(RESULTS)/5_route.odb: $(STAMPS)/5_route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(STAMPS)/6_final.sha: $(RESULTS)/5_route.odb $(STAGE_INPUTS) $(FINAL_INPUTS) FORCE
	@$(STAMP) --setting='$(ORFS_SETTINGS)'

$(RESULTS)/6_final.odb: $(STAMPS)/6_final.sha
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The final report writes its own DEF, after the database.
$(RESULTS)/6_final.def: $(RESULTS)/6_final.odb
	test -f $@

$(STAMPS)/6_final_gds.sha: $(RESULTS)/6_final.odb $(PLATFORM_RECORD) $(GDS_INPUTS) FORCE
	@$(STAMP) --setting='$(ORFS_SETTINGS)'

$(RESULTS)/6_final.gds: $(STAMPS)/6_final_gds.sha
	$(ORFS) do-gds

.PHONY: grt route final gds
grt: $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.def
route: $(RESULTS)/5_route.odb $(RESULTS)/5_route.def
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.def
gds: $(RESULTS)/6_final.gds

# The routed layout where the sign-off configuration reads it, and a copy of
# that configuration whose [files] name it, for trial runs before the
# committed one points there
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

$(BUILD)/final.def: $(RESULTS)/6_final.def
	cp $< $@

$(BUILD)/final.gds: $(RESULTS)/6_final.gds
	cp $< $@

$(BUILD)/$(DESIGN)_route.toml: $(SIGNOFF_CONFIG)
	sed -e '/^\[files\]/,/^\[/{/^gds *=/d;s|^def *=.*|def = "$(BUILD)/final.def"\ngds = "$(BUILD)/final.gds"|}' $< > $@.new
	grep -q '^gds = "$(BUILD)/final.gds"' $@.new
	mv $@.new $@

.PHONY: signoff-files
signoff-files: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/$(DESIGN)_route.toml

# A DEF of the stage that STAGE names
.PHONY: def
def: $(RESULTS)/$(STAGE).def

# Placed timing at the slow corner, with the tool that placed it
$(STAMPS)/timing.sha: $(RESULTS)/3_place.odb flow/common/report_timing.tcl $(SDC_FILE) FORCE
	@$(STAMP)

$(BUILD)/placed_timing.txt: $(STAMPS)/timing.sha
	RESULTS=$(RESULTS) PLATFORM_DIR=$(PLATFORM_ABS) SDC_PATH=$(abspath $(SDC_FILE)) \
	SLOW_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SIGNOFF_MODE=func \
	$(PNR_RUN) flow/common/report_timing.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.log $@
	grep -E "^(mode|clock|wns|tns|hold_wns|setup_endpoints|path)" $@ | head -16

# The same in shift mode, with the scan clocks at 100 MHz
$(BUILD)/placed_timing_shift.txt: $(STAMPS)/timing.sha
	RESULTS=$(RESULTS) PLATFORM_DIR=$(PLATFORM_ABS) SDC_PATH=$(abspath $(SDC_FILE)) \
	SLOW_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SIGNOFF_MODE=shift \
	$(PNR_RUN) flow/common/report_timing.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.log $@
	grep -E "^(mode|clock|wns|tns|hold_wns|setup_endpoints)" $@ | head -8

.PHONY: timing
timing: $(BUILD)/placed_timing.txt $(BUILD)/placed_timing_shift.txt

# Picture of the placed design, drawn by OpenROAD from the DEF
$(STAMPS)/picture.sha: $(BUILD)/placed.def flow/common/save_image.tcl FORCE
	@$(STAMP)

$(BUILD)/placed.png: $(STAMPS)/picture.sha
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_LEFS) $(MACRO_LEFS)" IMAGE_DEF=$(BUILD)/placed.def IMAGE_FILE=$@ \
	$(OPENROAD) -exit -no_splash flow/common/save_image.tcl \
	  > $(BUILD)/placed_image.log 2>&1 || (tail -20 $(BUILD)/placed_image.log; exit 1)

.PHONY: picture
picture: $(BUILD)/placed.png

# Placement gate of CI: the SDC read strictly and check_setup in each mode,
# legal macros and cells, and every supply pin and grid shape connected.
# Each mode runs in a session of its own, and the gate fails unless every
# session reports that all its checks passed.
GATE_DB ?= $(RESULTS)/3_place.odb
GATE_SDC ?= $(SDC_FILE)
GATE_MODES ?= func
GATE_DIR ?= $(BUILD)/gate

.PHONY: gate
gate: $(GATE_DB)
	mkdir -p $(GATE_DIR)
	@echo "gate: $(GATE_DB) with $(GATE_SDC) in modes $(GATE_MODES)"
	@status=0; \
	for mode in $(GATE_MODES); do \
	  log=$(GATE_DIR)/$$mode.log; \
	  GATE_DB=$(GATE_DB) GATE_SDC=$(abspath $(GATE_SDC)) GATE_MODE=$$mode PROJECT_ROOT=$(ROOT) \
	  GATE_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" $(PNR_RUN) flow/common/gate.tcl > $$log 2>&1 || status=1; \
	  grep "^gate:" $$log || { tail -20 $$log; status=1; }; \
	  grep -q "^gate: all checks passed in mode $$mode" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "gate: FAILED, logs in $(GATE_DIR)"; fi; \
	exit $$status

# Equivalence of the placed netlist ($(BUILD)/placed.v) with the RTL
include tools/eqcheck.mk

# Hand-off views of the level from its routed final database
include flow/views.mk
