# Pictures of the final layouts for doc/images, drawn from the routed DEFs
#
# make -f Makefile -f flow/pictures.mk pictures
#
# Every call draws the pictures again from the final databases, so that a committed picture is
# never taken for one of today's run. A missing DEF or LEF stops the call.

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_SCRIPT := scripts/layout_picture.py
PICTURE_SHARD_DEF ?= build/flow_shard/final.def
PICTURE_TOP_DEF ?= build/flow_top/final.def
PICTURE_LEF_DIR ?= build/flow_shard/platform/asap7/lef
PICTURE_CELL_LEFS ?= $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_MACRO_LEFS ?= $(foreach macro,fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeram7_64x21,\
  $(PICTURE_LEF_DIR)/$(macro).lef)
PICTURE_SHARD_LEF ?= build/views/twe_shard/twe_shard.lef
PICTURE_DIR ?= doc/images
PICTURE_WORK ?= build/pictures

.PHONY: pictures pictures-shard pictures-top pictures-clock pictures-faults

pictures: pictures-shard pictures-top pictures-clock

pictures-shard: $(PICTURE_SHARD_DEF) $(PICTURE_CELL_LEFS) $(PICTURE_MACRO_LEFS)
	$(PICTURE_PYTHON) $(PICTURE_SCRIPT) shard --def $(PICTURE_SHARD_DEF) \
	  --lefs $(PICTURE_CELL_LEFS) $(PICTURE_MACRO_LEFS) --width 1000 --image $(PICTURE_DIR)/twe_shard_layout.png

pictures-top: $(PICTURE_TOP_DEF) $(PICTURE_CELL_LEFS) $(PICTURE_SHARD_LEF)
	$(PICTURE_PYTHON) $(PICTURE_SCRIPT) top --def $(PICTURE_TOP_DEF) \
	  --lefs $(PICTURE_CELL_LEFS) $(PICTURE_SHARD_LEF) --width 1200 --magnification 4 \
	  --image $(PICTURE_DIR)/haar_twe_layout.png

pictures-clock: $(PICTURE_TOP_DEF) $(PICTURE_CELL_LEFS) $(PICTURE_SHARD_LEF)
	$(PICTURE_PYTHON) $(PICTURE_SCRIPT) clock --def $(PICTURE_TOP_DEF) \
	  --lefs $(PICTURE_CELL_LEFS) $(PICTURE_SHARD_LEF) --width 1600 --magnification 6 \
	  --image $(PICTURE_DIR)/haar_twe_clock_tree.png

# The script must refuse a cut DEF, a missing view and a design that is not the one it draws
PICTURE_FAULT_CASES := \
  "shard --def $(PICTURE_WORK)/cut_shard.def --lefs $(PICTURE_CELL_LEFS) $(PICTURE_MACRO_LEFS)" \
  "shard --def $(PICTURE_SHARD_DEF) --lefs $(PICTURE_CELL_LEFS) $(PICTURE_MACRO_LEFS) --macros 11" \
  "top --def $(PICTURE_TOP_DEF) --lefs $(PICTURE_CELL_LEFS) $(PICTURE_SHARD_LEF) --shards 9" \
  "top --def $(PICTURE_TOP_DEF) --lefs $(PICTURE_CELL_LEFS)" \
  "clock --def $(PICTURE_TOP_DEF) --lefs $(PICTURE_CELL_LEFS) $(PICTURE_SHARD_LEF) --clock tb_clk"

pictures-faults: $(PICTURE_SHARD_DEF) $(PICTURE_TOP_DEF)
	mkdir -p $(PICTURE_WORK)
	head -c 10000000 $(PICTURE_SHARD_DEF) > $(PICTURE_WORK)/cut_shard.def
	@status=0; \
	for case in $(PICTURE_FAULT_CASES); do \
	  $(PICTURE_PYTHON) $(PICTURE_SCRIPT) $$case --image $(PICTURE_WORK)/fault.png > $(PICTURE_WORK)/fault.log 2>&1; \
	  if grep -q "layout_picture: FAIL" $(PICTURE_WORK)/fault.log; then \
	    echo "pictures-faults: refused as it must: $$(tail -1 $(PICTURE_WORK)/fault.log)"; \
	  else \
	    echo "pictures-faults: FAIL no refusal from $$case"; tail -3 $(PICTURE_WORK)/fault.log; status=1; \
	  fi; \
	done; \
	exit $$status
