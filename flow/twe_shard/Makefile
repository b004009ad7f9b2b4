# Shard partition: synthesis to GDS, from the project's root
#   make -f flow/twe_shard/Makefile synth | floorplan | place | timing | picture | check | early
#   make -f flow/twe_shard/Makefile gate | equiv | ci
#   make -f flow/twe_shard/Makefile cts | views | withdrawn | check-faults | gate-faults | equiv-fault
#   make -f flow/twe_shard/Makefile grt | route | final | gds | signoff-files
# BUILD=build/NAME puts a run in a folder of its own.

DESIGN := twe_shard
BUILD := build/flow_shard
SDC_FILE := constraints/twe_shard.sdc
SDC_SOURCES := constraints/corner_reference.tcl constraints/twe_shard_ports.sdc constraints/twe_shard_boundary.sdc \
  constraints/twe_shard_boundary.tcl
FLOW_CONFIG := flow/twe_shard/config.mk
FLOORPLAN_SIZE := flow/twe_shard/floorplan.py
# The outline is held at the one derived at the RTL freeze of release 2.0, which the specification's
# die-area limit fixes and the top's floorplan is built around.
FLOORPLAN_ARGS := --core 177.552 81.270
MACROS := fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeram7_64x21

# Packages first, then every other shard and common module
PACKAGES := rtl/common/twe_pkg.sv $(wildcard rtl/shard/*_pkg.sv)
RTL_FILES := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/common/*.sv rtl/shard/*.sv))

# Hook scripts that the size script and each layout stage read, beside the
# config, constraints and platform that every stage reads
SIZE_INPUTS := scripts/cell_counts.py
FLOORPLAN_INPUTS := flow/twe_shard/floorplan.tcl flow/twe_shard/macro_place.tcl \
  flow/twe_shard/tapcell.tcl flow/twe_shard/pdn.tcl flow/common/scan_swap.tcl
PLACE_INPUTS := flow/common/scan_stitch.tcl flow/common/port_buffers.tcl
CTS_INPUTS := flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/corner_slack.tcl
GRT_INPUTS := flow/common/post_global_route.tcl flow/common/corner_slack.tcl
ROUTE_INPUTS := flow/common/cut_resistance.tcl flow/common/signoff_extraction.tcl flow/common/signoff_parasitics.tcl
FINAL_INPUTS := flow/common/cut_resistance.tcl flow/common/final_corners.tcl flow/common/corner_slack.tcl \
  flow/common/signoff_extraction.tcl flow/common/signoff_parasitics.tcl
FLOW_INPUTS := $(FLOW_CONFIG) $(FLOORPLAN_SIZE) $(SIZE_INPUTS) $(FLOORPLAN_INPUTS) $(PLACE_INPUTS)

# The gate reads the flow's own view and both sign-off modes.
GATE_MODES := flow func shift

# The layout's repairs size to LVT and RVT alone, and keep the SLVT cells of synthesis
# only where they stay. With SLVT free they took the share from 3.0 to 4.6 to 6.4% of cells
# in trials, for no more setup slack at routing.
LAYOUT_EXTRA_DONT_USE := *_ASAP7_75t_SL

include tools/flow.mk

# CI: the shard through placement, then its gate, floorplan check,
# equivalence and early sign-off, in this order
.PHONY: ci
ci: platform synth floorplan place gate check equiv early

# Floorplan and scan targets of the placed shard
.PHONY: check
check: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/placed.def --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	  --config $(FLOW_CONFIG) --floorplan $(FLOORPLAN_MK) --targets flow/twe_shard/targets.toml

# The check must fail on faulty copies of the placed DEF
.PHONY: check-faults
check-faults: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan_faults.py --def $(BUILD)/placed.def --work $(BUILD)/check_faults -- \
	  --lefs $(CELL_LEFS) $(MACRO_LEFS) --config $(FLOW_CONFIG) --floorplan $(FLOORPLAN_MK) \
	  --targets flow/twe_shard/targets.toml

# The gate must fail on each planted fault, at the check named after the colon.
# Each fault stands in a copy of the placed database or of the SDC.
GATE_FAULTS := sdc_unmatched:sdc unconstrained_output:constrained \
  macro_overlap:macros macro_off_grid:macros macro_outside_core:macros \
  cell_unsupplied:supply grid_floating:power_grid_VDD
FAULT_DIR := $(BUILD)/gate_faults

.PHONY: gate-faults
gate-faults: $(RESULTS)/3_place.odb
	rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	$(if $(SDC_SOURCES),cp $(SDC_SOURCES) $(FAULT_DIR)/)
	missed=0; \
	for entry in $(GATE_FAULTS); do \
	  fault=$${entry%%:*}; check=$${entry#*:}; \
	  db=$(RESULTS)/3_place.odb; sdc=$(SDC_FILE); \
	  case $$fault in sdc_*|unconstrained_*) sdc=$(FAULT_DIR)/$$fault.sdc ;; *) db=$(FAULT_DIR)/$$fault.odb ;; esac; \
	  FAULT=$$fault GATE_DB=$(RESULTS)/3_place.odb GATE_SDC=$(SDC_FILE) FAULT_DB=$$db FAULT_SDC=$$sdc \
	    $(PNR_RUN) flow/twe_shard/gate_faults.tcl > $(FAULT_DIR)/$$fault.plant.log 2>&1 \
	    || { echo "gate-faults: $$fault could not be planted"; tail -5 $(FAULT_DIR)/$$fault.plant.log; missed=1; continue; }; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate GATE_MODES=func \
	       GATE_DB=$$db GATE_SDC=$$sdc GATE_DIR=$(FAULT_DIR)/$$fault > $(FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "gate-faults: MISSED $$fault, the gate passed"; missed=1; \
	  elif grep -q "^gate: FAIL $$check " $(FAULT_DIR)/$$fault.log; then \
	    echo "gate-faults: caught $$fault"; grep -A2 "^gate: FAIL" $(FAULT_DIR)/$$fault.log | sed 's/^/    /'; \
	  else \
	    echo "gate-faults: MISSED $$fault, the gate failed but not at $$check"; tail -12 $(FAULT_DIR)/$$fault.log; missed=1; \
	  fi; \
	done; \
	exit $$missed

# Constraints and taps of the placed shard, by the sign-off command, with its
# reports beside the run
.PHONY: early
early: $(BUILD)/placed.def
	signoff run signoff/twe_shard.toml -j $(THREADS) --early $(BUILD)/placed.def --out $(BUILD)/early

# The final layout drawn by OpenROAD, cells and macros without wires, for the README
$(BUILD)/final.png: $(RESULTS)/6_final.def flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(CELL_LEFS) $(MACRO_LEFS)" IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_FILE=$@ \
	IMAGE_RESOLUTION=0.22 $(OPENROAD) -exit -no_splash flow/common/save_image.tcl > $(BUILD)/final_image.log 2>&1 \
	  || (tail -20 $(BUILD)/final_image.log; exit 1)

.PHONY: final_image
final_image: $(BUILD)/final.png
