# Hand-off views of one level from its routed final database
#
# Each level's views go to VIEWS/DESIGN. A hardened block's timing views are
# taken from VIEWS/BLOCK, so the shard's views must be built before the top's.

VIEWS ?= build/views
VIEWS_DIR := $(VIEWS)/$(DESIGN)
VIEWS_CORNERS := SS TT FF

# Hardened blocks among the macros, and the kit's own macros
VIEWS_BLOCKS := $(basename $(notdir $(filter %.lef,$(BLOCK_VIEWS))))
VIEWS_KIT_MACROS := $(filter-out $(VIEWS_BLOCKS),$(MACROS))
VIEWS_BLOCK_LIBS := $(foreach block,$(VIEWS_BLOCKS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(block)/$(block)_$(corner).lib))

# One corner's libraries: the cells, the kit's macros (typical views only) and the blocks' views
views_libs = $(1) $(foreach macro,$(VIEWS_KIT_MACROS),$(LIB_DIR)/$(macro).lib) \
  $(foreach block,$(VIEWS_BLOCKS),$(VIEWS)/$(block)/$(block)_$(2).lib)
VIEWS_LIBS_SS = $(call views_libs,$(SLOW_CELL_LIBS),SS)
VIEWS_LIBS_TT = $(call views_libs,$(TYPICAL_CELL_LIBS),TT)
VIEWS_LIBS_FF = $(call views_libs,$(FAST_CELL_LIBS),FF)

# One session of write_views.tcl: $(1) is its log, $(2) its settings
views_session = echo "views: session of $(DESIGN), log $(1)"; env $(2) VIEWS_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_ABS) \
  $(PNR_RUN) flow/common/write_views.tcl > $(1) 2>&1 \
  || { tail -20 $(1); echo "views: FAIL session of $(DESIGN), log $(1)"; exit 1; }; \
  ! grep -n "^\[ERROR" $(1) || { echo "views: FAIL errors in $(1)"; exit 1; }

# The routed database and what the flow wrote beside it
VIEWS_DB := $(RESULTS)/6_final.odb
VIEWS_SPEF := $(RESULTS)/6_final.spef
VIEWS_INPUTS = $(VIEWS_DB) $(VIEWS_SPEF) $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(SDC_FILE) $(SDC_SOURCES) \
  $(PLATFORM_RECORD) flow/common/write_views.tcl scripts/pin_order.py scripts/gds_cells.py $(VIEWS_BLOCK_LIBS)

# The stamp names its inputs itself rather than as prerequisites, so that a
# missing database stops here and never starts the flow's own stages.
$(VIEWS_DIR)/stamps/views.sha: FORCE
	@test -f $(VIEWS_DB) || { echo "views: FAIL $(DESIGN) has no routed database $(VIEWS_DB);" \
	  "take its flow through the final and gds stages first"; exit 1; }
	@for view in $(VIEWS_BLOCK_LIBS); do \
	  test -f $$view || { echo "views: FAIL $$view is missing; build the views of $(VIEWS_BLOCKS) first"; exit 1; }; \
	done
	@for input in $(VIEWS_INPUTS); do \
	  test -f $$input || { echo "views: FAIL $(DESIGN) lacks $$input"; exit 1; }; \
	done
	@$(PYTHON) flow/common/stamp.py $@ $(VIEWS_INPUTS) --setting='$(VIEWS_CORNERS) | $(THREADS)'

# Constraints for the timing models
#
# write_timing_model counts the driving cell of the clock port into every
# arc, so the models come from a copy of the SDC without set_driving_cell. A
# command that went on over a line break would leave half of itself behind.
VIEWS_SDC_COPY := $(VIEWS_DIR)/$(DESIGN)_no_drivers.sdc

$(VIEWS_SDC_COPY): $(VIEWS_DIR)/stamps/views.sha
	mkdir -p $(VIEWS_DIR)/logs
	! grep -nE 'set_driving_cell.*\\$$' $(SDC_FILE) || { echo "views: FAIL a set_driving_cell line of $(SDC_FILE) runs on"; exit 1; }
	grep -q set_driving_cell $(SDC_FILE) || { echo "views: FAIL $(SDC_FILE) has no set_driving_cell to take out"; exit 1; }
	echo "# $(SDC_FILE) without its driving cells, written by flow/views.mk" > $@.new
	sed -e '/^[[:space:]]*set_driving_cell/d' $(SDC_FILE) >> $@.new
	! grep -n set_driving_cell $@.new
	$(if $(SDC_SOURCES),cp $(SDC_SOURCES) $(VIEWS_DIR)/)
	mv $@.new $@

# Timing models, one corner a session, in functional mode. The slow session
# also writes the abstract and both netlists.
$(VIEWS_DIR)/$(DESIGN)_SS.lib: $(VIEWS_SDC_COPY)
	@$(call views_session,$(VIEWS_DIR)/logs/SS.log,VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(VIEWS_LIBS_SS)" \
	  VIEWS_SDC=$(VIEWS_SDC_COPY) VIEWS_MODE=func VIEWS_TREE=1 VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_CORNER=SS \
	  VIEWS_LIB=$@ VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN).lef VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	  VIEWS_NETLIST_PHYSICAL=$(VIEWS_DIR)/$(DESIGN)_physical.v)
	for view in $@ $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v; do \
	  test -s $$view || { echo "views: FAIL $$view is empty"; exit 1; }; \
	done
	grep -q 'library *( *"\?$(DESIGN)_SS"\? *)' $@ || { echo "views: FAIL $@ names no library $(DESIGN)_SS"; exit 1; }
	grep -q '^MACRO $(DESIGN)$$' $(VIEWS_DIR)/$(DESIGN).lef || { echo "views: FAIL the LEF has no macro $(DESIGN)"; exit 1; }

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v: $(VIEWS_DIR)/$(DESIGN)_SS.lib
	test -s $@

$(VIEWS_DIR)/$(DESIGN)_TT.lib $(VIEWS_DIR)/$(DESIGN)_FF.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_SDC_COPY)
	@$(call views_session,$(VIEWS_DIR)/logs/$*.log,VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_SDC=$(VIEWS_SDC_COPY) VIEWS_MODE=func VIEWS_TREE=1 VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_CORNER=$* VIEWS_LIB=$@)
	grep -q 'library *( *"\?$(DESIGN)_$*"\? *)' $@ || { echo "views: FAIL $@ names no library $(DESIGN)_$*"; exit 1; }

# The SDC of each mode as the timer holds it at SS, from the committed SDC
# with its drivers; the functional session also reports the port registers.
$(VIEWS_DIR)/$(DESIGN)_func.sdc: $(VIEWS_DIR)/stamps/views.sha
	mkdir -p $(VIEWS_DIR)/logs
	@$(call views_session,$(VIEWS_DIR)/logs/func.log,VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(VIEWS_LIBS_SS)" \
	  VIEWS_SDC=$(abspath $(SDC_FILE)) VIEWS_MODE=func VIEWS_TREE=1 VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_MODE_SDC=$@ VIEWS_PORTS=$(VIEWS_DIR)/$(DESIGN)_ports_SS.txt)
	test -s $@ && test -s $(VIEWS_DIR)/$(DESIGN)_ports_SS.txt

$(VIEWS_DIR)/$(DESIGN)_ports_SS.txt: $(VIEWS_DIR)/$(DESIGN)_func.sdc
	test -s $@

$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(VIEWS_DIR)/stamps/views.sha
	mkdir -p $(VIEWS_DIR)/logs
	@$(call views_session,$(VIEWS_DIR)/logs/shift.log,VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(VIEWS_LIBS_SS)" \
	  VIEWS_SDC=$(abspath $(SDC_FILE)) VIEWS_MODE=shift VIEWS_TREE=1 VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODE_SDC=$@)
	test -s $@

# Layout and parasitics as the flow wrote them. ASAP7's extraction rules hold
# one process corner, so the three SPEF files carry the same parasitics. The
# GDS must hold the level's own cell and every hardened block's layout, since
# a top streamed without its blocks' GDS only references them.
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/stamps/views.sha
	cp $(RESULTS)/6_final.gds $@.new
	$(VIEWS_PYTHON) scripts/gds_cells.py $@.new $(DESIGN) $(VIEWS_BLOCKS)
	mv $@.new $@

$(VIEWS_DIR)/$(DESIGN).def: $(VIEWS_DIR)/stamps/views.sha
	cp $(RESULTS)/6_final.def $@

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef): $(VIEWS_DIR)/stamps/views.sha
	cp $(VIEWS_SPEF) $@

# Pin order of the routed level
PIN_ORDER_MAKE = make -f $(firstword $(MAKEFILE_LIST)) pin-order-doc

$(VIEWS_DIR)/pin_order_$(DESIGN).rst: $(VIEWS_DIR)/$(DESIGN).def $(VIEWS_DIR)/$(DESIGN).lef \
  $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc $(VIEWS_DIR)/$(DESIGN)_ports_SS.txt
	$(PYTHON) scripts/pin_order.py --design $(DESIGN) --def $(RESULTS)/6_final.def \
	  --lef $(firstword $(CELL_LEFS)) --lef $(VIEWS_DIR)/$(DESIGN).lef \
	  --sdc func=$(VIEWS_DIR)/$(DESIGN)_func.sdc --sdc shift=$(VIEWS_DIR)/$(DESIGN)_shift.sdc \
	  --ports $(VIEWS_DIR)/$(DESIGN)_ports_SS.txt --stage routed --generator "$(PIN_ORDER_MAKE)" --output $@

# Every view, with its digest and the database it came from
VIEWS_FILES = $(DESIGN).gds $(DESIGN).def $(DESIGN).lef $(foreach corner,$(VIEWS_CORNERS),$(DESIGN)_$(corner).lib) \
  $(DESIGN).v $(DESIGN)_physical.v $(foreach corner,$(VIEWS_CORNERS),$(DESIGN)_$(corner).spef) \
  $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_ports_SS.txt pin_order_$(DESIGN).rst

$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	{ echo "# views of $(DESIGN) from $(VIEWS_DB), written by flow/views.mk"; \
	  echo "# commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git status --porcelain 2>/dev/null | grep -q . && echo ', with local changes')"; \
	  cd $(VIEWS_DIR) && sha256sum $(VIEWS_FILES); } > $@.new
	mv $@.new $@
	cat $@

.PHONY: views
views: $(VIEWS_DIR)/manifest.txt

# Pin order of an earlier stage, when asked: PIN_ORDER_STAGE=placed reads the
# placed database with ideal clocks and estimated wires.
PIN_ORDER_STAGE ?= routed
PIN_ORDER_PLACED := $(VIEWS_DIR)/placed

.PHONY: pin-order
ifeq ($(PIN_ORDER_STAGE),placed)
pin-order: FORCE
	@test -f $(RESULTS)/3_place.odb && test -f $(RESULTS)/3_place.def || { \
	  echo "pin-order: FAIL $(DESIGN) has no placed database and DEF in $(RESULTS)"; exit 1; }
	mkdir -p $(PIN_ORDER_PLACED)/logs
	@$(call views_session,$(PIN_ORDER_PLACED)/logs/func.log,VIEWS_DB=$(RESULTS)/3_place.odb \
	  VIEWS_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" VIEWS_SDC=$(abspath $(SDC_FILE)) VIEWS_MODE=func VIEWS_TREE=0 \
	  VIEWS_MODE_SDC=$(PIN_ORDER_PLACED)/$(DESIGN)_func.sdc VIEWS_PORTS=$(PIN_ORDER_PLACED)/$(DESIGN)_ports_SS.txt)
	@$(call views_session,$(PIN_ORDER_PLACED)/logs/shift.log,VIEWS_DB=$(RESULTS)/3_place.odb \
	  VIEWS_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" VIEWS_SDC=$(abspath $(SDC_FILE)) VIEWS_MODE=shift VIEWS_TREE=0 \
	  VIEWS_MODE_SDC=$(PIN_ORDER_PLACED)/$(DESIGN)_shift.sdc)
	$(PYTHON) scripts/pin_order.py --design $(DESIGN) --def $(RESULTS)/3_place.def --lef $(firstword $(CELL_LEFS)) \
	  --sdc func=$(PIN_ORDER_PLACED)/$(DESIGN)_func.sdc --sdc shift=$(PIN_ORDER_PLACED)/$(DESIGN)_shift.sdc \
	  --ports $(PIN_ORDER_PLACED)/$(DESIGN)_ports_SS.txt --stage placed \
	  --generator "$(PIN_ORDER_MAKE) PIN_ORDER_STAGE=placed" --output $(PIN_ORDER_PLACED)/pin_order_$(DESIGN).rst
PIN_ORDER_TABLE := $(PIN_ORDER_PLACED)/pin_order_$(DESIGN).rst
else
pin-order: $(VIEWS_DIR)/pin_order_$(DESIGN).rst
PIN_ORDER_TABLE := $(VIEWS_DIR)/pin_order_$(DESIGN).rst
endif

# The committed copy in doc/
.PHONY: pin-order-doc
pin-order-doc: pin-order
	cp $(PIN_ORDER_TABLE) doc/pin_order_$(DESIGN).rst

# The checks of the views must fail on bad inputs, each with its own message.
# The pin order gets faulty copies of its inputs: a pin moved off the die
# edge, a pin taken out of the abstract, a delay line that it cannot read and
# a port missing from the port report. The GDS check is asked for an SRAM
# macro, which the kit references without a layout.
PIN_ORDER_FAULTS := off_edge:touches_no_die_edge missing_in_lef:pins_only_in_the_DEF \
  unread_delay:unread_word missing_port:no_line_for_port
PIN_ORDER_FAULT_DIR := $(VIEWS_DIR)/pin_order_faults
PIN_ORDER_INPUTS = --def $(PIN_ORDER_FAULT_DIR)/$(DESIGN).def --lef $(firstword $(CELL_LEFS)) \
  --lef $(PIN_ORDER_FAULT_DIR)/$(DESIGN).lef --sdc func=$(PIN_ORDER_FAULT_DIR)/$(DESIGN)_func.sdc \
  --sdc shift=$(VIEWS_DIR)/$(DESIGN)_shift.sdc --ports $(PIN_ORDER_FAULT_DIR)/$(DESIGN)_ports_SS.txt \
  --design $(DESIGN) --stage routed --generator test
FAULT_PIN := clk
FAULT_EMPTY_CELL := fakeram_256x64

.PHONY: views-faults
views-faults: $(VIEWS_DIR)/pin_order_$(DESIGN).rst $(VIEWS_DIR)/$(DESIGN).gds
	rm -rf $(PIN_ORDER_FAULT_DIR) && mkdir -p $(PIN_ORDER_FAULT_DIR)
	@missed=0; \
	if $(VIEWS_PYTHON) scripts/gds_cells.py $(VIEWS_DIR)/$(DESIGN).gds $(FAULT_EMPTY_CELL) > $(PIN_ORDER_FAULT_DIR)/gds.log 2>&1; then \
	  echo "views-faults: MISSED the empty $(FAULT_EMPTY_CELL), the GDS check passed"; missed=1; \
	elif grep -q "holds no layout" $(PIN_ORDER_FAULT_DIR)/gds.log; then \
	  echo "views-faults: caught the empty $(FAULT_EMPTY_CELL)"; sed 's/^/    /' $(PIN_ORDER_FAULT_DIR)/gds.log; \
	else \
	  echo "views-faults: MISSED the empty $(FAULT_EMPTY_CELL), the GDS check failed otherwise"; cat $(PIN_ORDER_FAULT_DIR)/gds.log; missed=1; \
	fi; \
	for entry in clean $(PIN_ORDER_FAULTS); do \
	  fault=$${entry%%:*}; expected=$$(echo $${entry#*:} | tr _ ' '); \
	  cp $(RESULTS)/6_final.def $(PIN_ORDER_FAULT_DIR)/$(DESIGN).def; \
	  cp $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_ports_SS.txt $(PIN_ORDER_FAULT_DIR)/; \
	  case $$fault in \
	    off_edge) awk '/^ *- $(FAULT_PIN) \+ NET/ {hit = 1} hit && /\+ (FIXED|PLACED) \(/ {sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 20000 20000 )"); hit = 0} {print}' \
	                $(RESULTS)/6_final.def > $(PIN_ORDER_FAULT_DIR)/$(DESIGN).def ;; \
	    missing_in_lef) awk '$$1 == "PIN" && $$2 == "$(FAULT_PIN)" {skip = 1} !skip {print} skip && $$1 == "END" && $$2 == "$(FAULT_PIN)" {skip = 0}' \
	                $(VIEWS_DIR)/$(DESIGN).lef > $(PIN_ORDER_FAULT_DIR)/$(DESIGN).lef ;; \
	    unread_delay) awk '!done && /^set_input_delay/ {sub(/ -add_delay/, " -add_delay -network_latency_included"); done = 1} {print}' \
	                $(VIEWS_DIR)/$(DESIGN)_func.sdc > $(PIN_ORDER_FAULT_DIR)/$(DESIGN)_func.sdc ;; \
	    missing_port) grep -v '^port $(FAULT_PIN) ' $(VIEWS_DIR)/$(DESIGN)_ports_SS.txt > $(PIN_ORDER_FAULT_DIR)/$(DESIGN)_ports_SS.txt ;; \
	  esac; \
	  log=$(PIN_ORDER_FAULT_DIR)/$$fault.log; \
	  if $(PYTHON) scripts/pin_order.py $(PIN_ORDER_INPUTS) --output $(PIN_ORDER_FAULT_DIR)/$$fault.rst > $$log 2>&1; then \
	    if [ $$fault = clean ]; then echo "views-faults: clean copy passes"; \
	    else echo "views-faults: MISSED $$fault, the pin order passed"; missed=1; fi; \
	  elif [ $$fault = clean ]; then \
	    echo "views-faults: the clean copy fails"; cat $$log; missed=1; \
	  elif grep -q "$$expected" $$log; then \
	    echo "views-faults: caught $$fault"; sed 's/^/    /' $$log; \
	  else \
	    echo "views-faults: MISSED $$fault, it failed without '$$expected'"; cat $$log; missed=1; \
	  fi; \
	done; \
	exit $$missed
