# Flat timing of the top with the shards' routed netlists and parasitics. Read after the top's
# makefile, from the root:
#   make -f flow/haar_twe/Makefile -f flow/haar_twe/flat_timing.mk flat-timing
#
#   flat-timing           routed top and shards, every mode and corner: the sign-off use
#   flat-timing-estimate  the top's unrouted database (FLAT_TOP_DB) with wires estimated from it
#                         (FLAT_ESTIMATE), and the routed shards; never a sign-off result. A placed
#                         top has no tree, so FLAT_TOP_TREE=ideal stands in for one.
#   flat-timing-faults    planted faults that flat timing must fail on
#   flat-timing-alone     the routed shard by itself with its own constraints, for comparison

FLAT_TIMING_MK := $(lastword $(MAKEFILE_LIST))
FLAT_BUILD ?= $(BUILD)/flat
SHARD_RESULTS ?= build/flow_shard/orfs/results/asap7/twe_shard/base
FLAT_SHARD_NETLIST ?= $(SHARD_RESULTS)/6_final.v
FLAT_SHARD_SPEF ?= $(SHARD_RESULTS)/6_final.spef
FLAT_TOP_NETLIST ?= $(RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(RESULTS)/6_final.spef
FLAT_TOP_DB ?= $(RESULTS)/3_place.odb
FLAT_ESTIMATE ?= placement
FLAT_ESTIMATE_DIR ?= $(FLAT_BUILD)/estimate
FLAT_TOP_TREE ?= ideal
FLAT_SHARDS ?= u_shard_0 u_shard_1 u_shard_2 u_shard_3 u_shard_4 u_shard_5 u_shard_6 u_shard_7
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_PERIOD_SCALE ?= 1

# Shard ports that the top's constraints take out of a mode by a false path: the chain links in
# functional mode. Flat timing fails where such a port keeps a path, or another port has none
# and is not held constant.
FLAT_EXCEPTED_func := scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2]
FLAT_EXCEPTED_shift :=
FLAT_SHARD_SDC := constraints/twe_shard.sdc
FLAT_SHARD_MACROS := fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeram7_64x21
FLAT_MACRO_LIBS := $(foreach macro,$(FLAT_SHARD_MACROS),$(LIB_DIR)/$(macro).lib)
FLAT_LIBS_slow = $(SLOW_CELL_LIBS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast = $(FAST_CELL_LIBS) $(FLAT_MACRO_LIBS)

# Clock slew at the shards' clock pins while the top has no tree: what the
# shard's own constraints (a BUFx4 driving its clk port) give there, in ps
FLAT_IDEAL_CLOCK_SLEW_slow := 22
FLAT_IDEAL_CLOCK_SLEW_fast := 12

# One session for each mode and corner, then the verdict over all of them.
# A session that stops still leaves its report, so the verdict sees why.
# $(call flat_sessions,FOLDER,TOP_NETLIST,TOP_SPEF,PARASITICS,TREE,SHARD_SPEF,VERDICT_ARGS)
define flat_sessions
mkdir -p $(1); \
for mode in $(FLAT_MODES); do \
  for corner in $(FLAT_CORNERS); do \
    case $$corner in slow) libs="$(FLAT_LIBS_slow)"; slew=$(FLAT_IDEAL_CLOCK_SLEW_slow) ;; \
                     fast) libs="$(FLAT_LIBS_fast)"; slew=$(FLAT_IDEAL_CLOCK_SLEW_fast) ;; \
                     *) echo "FAIL flat timing: unknown corner $$corner"; exit 1 ;; esac; \
    case $$mode in func) excepted="$(FLAT_EXCEPTED_func)" ;; shift) excepted="$(FLAT_EXCEPTED_shift)" ;; \
                   *) echo "FAIL flat timing: unknown mode $$mode"; exit 1 ;; esac; \
    name=$(1)/$${mode}_$$corner; \
    rm -f $$name.txt $$name.rpt $$name.log $$name.status; \
    echo "flat timing: $$mode at $$corner"; \
    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_IDEAL_CLOCK_SLEW=$$slew FLAT_EXCEPTED="$$excepted" \
    FLAT_TOP_NETLIST=$(2) FLAT_TOP_SPEF=$(3) FLAT_TOP_PARASITICS=$(4) FLAT_TOP_TREE=$(5) \
    FLAT_SHARD_NETLIST=$(FLAT_SHARD_NETLIST) FLAT_SHARD_SPEF=$(6) FLAT_SHARDS="$(FLAT_SHARDS)" \
    FLAT_TOP_SDC=$(SDC_FILE) FLAT_SHARD_SDC=$(FLAT_SHARD_SDC) FLAT_ALONE=$(FLAT_ALONE) \
    FLAT_PERIOD_SCALE=$(FLAT_PERIOD_SCALE) FLAT_THREADS=$(THREADS) \
    FLAT_REPORT=$$name.txt FLAT_PATHS=$$name.rpt \
    $(PNR_RUN) flow/common/flat_timing.tcl > $$name.log 2>&1; \
    echo $$? > $$name.status; \
  done; \
done; \
$(PYTHON) scripts/flat_verdict.py --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" $(7) $(1) | tee $(1)/verdict.txt; \
exit $${PIPESTATUS[0]}
endef

.PHONY: flat-timing flat-timing-estimate flat-timing-alone flat-timing-faults

# Sign-off use: the routed top's netlist and SPEF, which must exist
flat-timing: SHELL := /bin/bash
flat-timing:
	@$(call flat_sessions,$(FLAT_BUILD)/routed,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),extracted,built,$(FLAT_SHARD_SPEF),--signoff)

# The top's netlist and wires estimated from an unrouted database, named after it
FLAT_ESTIMATED := $(FLAT_BUILD)/$(basename $(notdir $(FLAT_TOP_DB)))_$(FLAT_ESTIMATE)

$(FLAT_ESTIMATED).spef: $(FLAT_TOP_DB) flow/common/estimated_parasitics.tcl
	mkdir -p $(FLAT_BUILD)
	ESTIMATE_DB=$(FLAT_TOP_DB) ESTIMATE_LIBS="$(SLOW_CELL_LIBS)" ESTIMATE_FROM=$(FLAT_ESTIMATE) \
	PLATFORM_DIR=$(PLATFORM_ABS) ESTIMATE_NETLIST=$(FLAT_ESTIMATED).v ESTIMATE_SPEF=$@ \
	$(PNR_RUN) flow/common/estimated_parasitics.tcl > $(FLAT_ESTIMATED).log 2>&1 || (tail -20 $(FLAT_ESTIMATED).log; exit 1)

flat-timing-estimate: SHELL := /bin/bash
flat-timing-estimate: $(FLAT_ESTIMATED).spef
	@$(call flat_sessions,$(FLAT_ESTIMATE_DIR),$(FLAT_ESTIMATED).v,$(FLAT_ESTIMATED).spef,estimated,$(FLAT_TOP_TREE),$(FLAT_SHARD_SPEF),)

# The shard alone, with its own SDC and the same SPEF
flat-timing-alone: SHELL := /bin/bash
flat-timing-alone: FLAT_ALONE = 1
flat-timing-alone:
	@$(call flat_sessions,$(FLAT_BUILD)/alone,,,,,$(FLAT_SHARD_SPEF),--alone)

# Planted faults, on the estimated top in functional mode at SS. Each must fail for its own
# reason, which the clean run must not show:
#   missing_spef   a shard SPEF that does not exist
#   unannotated    a copy of the shard SPEF without one net that has loads
#   tight_clock    every clock period scaled by 0.8, which takes 222 ps from the shards' own
#                  paths at 900 MHz, more than their margin
#   unlisted_link  no port listed as taken out of functional mode, so the chain links have no
#                  path and no reason
#   listed_timed   scan_in[0] listed with the links, though it keeps its paths
FLAT_FAULTS := $(FLAT_BUILD)/faults
FLAT_FAULT_REASONS := missing_spef:"input shard_spef missing" unannotated:"loaded nets without parasitics" \
  tight_clock:"setup inside" unlisted_link:"neither held constant nor listed" \
  listed_timed:"listed as taken out by a false path"

flat-timing-faults: SHELL := /bin/bash
flat-timing-faults: $(FLAT_ESTIMATED).spef
	@rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS)
	@awk '/^\*D_NET / && !done { cut = 1; done = 1 } cut && /^\*END/ { cut = 0; next } !cut' \
	  $(FLAT_SHARD_SPEF) > $(FLAT_FAULTS)/unannotated.spef
	@missed=0; \
	for entry in clean missing_spef unannotated tight_clock unlisted_link listed_timed; do \
	  spef=$(FLAT_SHARD_SPEF); scale=1; excepted="$(FLAT_EXCEPTED_func)"; \
	  case $$entry in \
	    missing_spef) spef=$(FLAT_FAULTS)/missing.spef ;; \
	    unannotated) spef=$(FLAT_FAULTS)/unannotated.spef ;; \
	    tight_clock) scale=0.8 ;; \
	    unlisted_link) excepted="" ;; \
	    listed_timed) excepted="$(FLAT_EXCEPTED_func) scan_in[0]" ;; \
	  esac; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(FLAT_TIMING_MK) \
	    flat-timing-estimate FLAT_MODES=func FLAT_CORNERS=slow FLAT_BUILD=$(FLAT_BUILD) FLAT_ESTIMATE_DIR=$(FLAT_FAULTS)/$$entry \
	    FLAT_SHARD_SPEF=$$spef FLAT_PERIOD_SCALE=$$scale FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
	    FLAT_EXCEPTED_func="$$excepted" \
	    FLAT_TOP_TREE=$(FLAT_TOP_TREE) > $(FLAT_FAULTS)/$$entry.log 2>&1; \
	  status=$$?; \
	  if [ $$entry = clean ]; then continue; fi; \
	  reason=$$(for pair in $(FLAT_FAULT_REASONS); do case $$pair in $$entry:*) echo "$${pair#*:}" ;; esac; done); \
	  if [ $$status -eq 0 ]; then \
	    echo "flat timing faults: MISSED $$entry, flat timing passed"; missed=1; \
	  elif grep -q "^FAIL flat timing: .*$$reason" $(FLAT_FAULTS)/$$entry.log \
	       && ! grep -q "^FAIL flat timing: .*$$reason" $(FLAT_FAULTS)/clean.log; then \
	    echo "flat timing faults: caught $$entry"; grep "^FAIL flat timing: .*$$reason" $(FLAT_FAULTS)/$$entry.log | head -2 | sed 's/^/    /'; \
	  else \
	    echo "flat timing faults: MISSED $$entry, no new failure naming \"$$reason\""; missed=1; \
	  fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "PASS flat timing faults: every planted fault caught"; \
	else echo "FAIL flat timing faults: a planted fault was missed"; fi; \
	exit $$missed

# Shard port slack alone against the worst instance in flat timing, part by part, from the
# flat-timing reports and a fresh run of the shard alone, and each output's also against the
# shard's own sign-off (PORT_GAP_SIGNOFF). Fails where a port reads more than PORT_GAP_LIMIT ps
# worse in flat timing. The model is written from the router's reading alone.
PORT_GAP_LIMIT ?= 1
PORT_GAP_SIGNOFF ?= build/signoff/twe_shard/timing
PORT_GAP = $(PYTHON) scripts/port_gap.py --alone $(FLAT_BUILD)/alone --flat $(FLAT_BUILD)/routed

.PHONY: port-gap port-gap-model port-gap-faults
port-gap: SHELL := /bin/bash
port-gap: FLAT_ALONE = 1
port-gap:
	@$(call flat_sessions,$(FLAT_BUILD)/alone,,,,,$(FLAT_SHARD_SPEF),--alone) > $(FLAT_BUILD)/alone.log 2>&1 || true
	@$(PORT_GAP) --limit $(PORT_GAP_LIMIT) --signoff $(PORT_GAP_SIGNOFF) --table $(FLAT_BUILD)/port_gap.tsv \
	  | tee $(FLAT_BUILD)/port_gap.txt; \
	exit $${PIPESTATUS[0]}

# The boundary uncertainty of the shard's constraints, from the reports that port-gap read
port-gap-model:
	$(PORT_GAP) --limit $(PORT_GAP_LIMIT) --sdc constraints/twe_shard_boundary.sdc > $(FLAT_BUILD)/port_gap_model.txt || \
	  grep -q "^boundary uncertainty written" $(FLAT_BUILD)/port_gap_model.txt
	@grep "^boundary uncertainty written\|^FAIL" $(FLAT_BUILD)/port_gap_model.txt

# Planted faults in copies of the reports that port-gap read, each of which must fail for its
# own reason, against a limit of 1000 ps that the clean copy meets:
#   sum_off        a flat terms line whose parts no longer add up to its margin
#   no_session     the shard alone's report of shift/fast missing
#   port_missing   the alone line of exp_valid's hold left out, so flat timing has a port that
#                  the shard alone neither times nor holds constant
#   gap_over       every instance of exp_valid read 2000 ps worse inside in flat timing at FF
#                  hold, its data term moved with it
PORT_GAP_FAULTS := $(FLAT_BUILD)/port_gap_faults
PORT_GAP_FAULT_REASONS := sum_off:"terms add up to" no_session:"shift_fast.txt: missing" \
  port_missing:"has flat terms but no port line alone" gap_over:"read more than"

port-gap-faults: SHELL := /bin/bash
port-gap-faults:
	@missed=0; \
	for entry in clean sum_off no_session port_missing gap_over; do \
	  dir=$(PORT_GAP_FAULTS)/$$entry; rm -rf $$dir; mkdir -p $$dir/alone $$dir/routed; \
	  cp $(FLAT_BUILD)/alone/*.txt $(FLAT_BUILD)/alone/*.status $$dir/alone/; \
	  cp $(FLAT_BUILD)/routed/*.txt $(FLAT_BUILD)/routed/*.status $$dir/routed/; \
	  case $$entry in \
	    sum_off) sed -i '0,/^flat terms .* sum /s/ sum \(-\?[0-9]*\)\./ sum 1\1./' $$dir/routed/func_slow.txt ;; \
	    no_session) rm $$dir/alone/shift_fast.txt ;; \
	    port_missing) sed -i '/^flat port twe_shard exp_valid output hold /d' $$dir/alone/func_fast.txt ;; \
	    gap_over) awk '/^flat terms u_shard_[0-9] exp_valid output hold / { \
	        for (i = 1; i <= NF; i++) if ($$i == "slack" || $$i == "sum" || $$i == "data") $$(i + 1) = sprintf("%.2f", $$(i + 1) - 2000) } \
	        { print }' $(FLAT_BUILD)/routed/func_fast.txt > $$dir/routed/func_fast.txt ;; \
	  esac; \
	  $(PYTHON) scripts/port_gap.py --alone $$dir/alone --flat $$dir/routed --limit 1000 > $$dir/log 2>&1; status=$$?; \
	  if [ $$entry = clean ]; then \
	    if [ $$status -ne 0 ]; then echo "port gap faults: the clean copy failed"; tail -5 $$dir/log; missed=1; fi; \
	    continue; \
	  fi; \
	  reason=$$(for pair in $(PORT_GAP_FAULT_REASONS); do case $$pair in $$entry:*) echo "$${pair#*:}" ;; esac; done); \
	  if [ $$status -ne 0 ] && grep -q "^FAIL port gap: .*$$reason" $$dir/log; then \
	    echo "port gap faults: caught $$entry"; grep "^FAIL port gap: .*$$reason" $$dir/log | head -1 | sed 's/^/    /'; \
	  else \
	    echo "port gap faults: MISSED $$entry"; missed=1; \
	  fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "PASS port gap faults: every planted fault caught"; \
	else echo "FAIL port gap faults: a planted fault was missed"; fi; \
	exit $$missed
