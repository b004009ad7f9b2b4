# Shard partition: synthesis through placement, from the project's root
#   make -f flow/twe_shard/Makefile synth | floorplan | place | timing | picture | check | early
#   make -f flow/twe_shard/Makefile cts | abstract | withdrawn | check-faults

DESIGN := twe_shard
BUILD := build/flow_shard
SDC_FILE := constraints/twe_shard.sdc
FLOW_CONFIG := flow/twe_shard/config.mk
FLOORPLAN_SIZE := flow/twe_shard/floorplan.py
MACROS := fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeram7_64x21

# Packages first, then every other shard and common module
PACKAGES := rtl/common/twe_pkg.sv $(wildcard rtl/shard/*_pkg.sv)
RTL_FILES := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/common/*.sv rtl/shard/*.sv))

FLOW_INPUTS := $(FLOW_CONFIG) $(FLOORPLAN_SIZE) \
  flow/twe_shard/floorplan.tcl flow/twe_shard/macro_place.tcl flow/twe_shard/tapcell.tcl \
  flow/twe_shard/pdn.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl

include tools/flow.mk

# Floorplan and scan targets of the placed shard
.PHONY: check
check: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/placed.def --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	  --config $(FLOW_CONFIG) --floorplan $(FLOORPLAN_MK) --targets flow/twe_shard/targets.toml

$(BUILD)/placed.def: $(RESULTS)/3_place.odb

# The check must fail on faulty copies of the placed DEF
.PHONY: check-faults
check-faults: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan_faults.py --def $(BUILD)/placed.def --work $(BUILD)/check_faults -- \
	  --lefs $(CELL_LEFS) $(MACRO_LEFS) --config $(FLOW_CONFIG) --floorplan $(FLOORPLAN_MK) \
	  --targets flow/twe_shard/targets.toml

# Constraints and taps of the placed shard, by the sign-off command
.PHONY: early
early: $(BUILD)/placed.def
	signoff run signoff/twe_shard.toml --early $(BUILD)/placed.def
