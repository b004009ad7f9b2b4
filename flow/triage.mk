# Buffer triage of both levels' routed layouts
#
# The build folders default to this checkout's, and can point at a release's copy:
#   make buffer-triage TRIAGE_SHARD_FLOW=... TRIAGE_TOP_FLOW=... TRIAGE_SIGNOFF=... TRIAGE_VIEWS=...
TRIAGE_SHARD_FLOW ?= build/flow_shard
TRIAGE_TOP_FLOW ?= build/flow_top
TRIAGE_SIGNOFF ?= build/signoff
TRIAGE_VIEWS ?= build/views
TRIAGE_OUT ?= build/buffer_triage
TRIAGE_FAULTS ?= build/buffer_triage_faults

TRIAGE_MODES = func shift
TRIAGE_CORNERS = FF SS
TRIAGE_VTS = RVT LVT SLVT
TRIAGE_SHARD_MACROS = fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeram7_64x21

# Kit views from each level's platform copy
triage_lef_dir = $(1)/platform/asap7/lef
triage_lib_dir = $(1)/platform/asap7/lib/NLDM
triage_cell_lefs = $(call triage_lef_dir,$(1))/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(call triage_lef_dir,$(1))/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
triage_cell_libs = $(foreach vt,$(TRIAGE_VTS),\
  $(call triage_lib_dir,$(1))/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(call triage_lib_dir,$(1))/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(call triage_lib_dir,$(1))/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(call triage_lib_dir,$(1))/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(call triage_lib_dir,$(1))/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)

TRIAGE_SHARD_LEFS = $(call triage_cell_lefs,$(TRIAGE_SHARD_FLOW)) \
  $(foreach macro,$(TRIAGE_SHARD_MACROS),$(call triage_lef_dir,$(TRIAGE_SHARD_FLOW))/$(macro).lef)
TRIAGE_TOP_LEFS = $(call triage_cell_lefs,$(TRIAGE_TOP_FLOW)) $(TRIAGE_VIEWS)/twe_shard/twe_shard.lef

# The SRAM views are typical-only, so each corner reads the same ones.
triage_shard_libs = $(call triage_cell_libs,$(TRIAGE_SHARD_FLOW),$(1)) \
  $(foreach macro,$(TRIAGE_SHARD_MACROS),$(call triage_lib_dir,$(TRIAGE_SHARD_FLOW))/$(macro).lib)
triage_top_libs = $(call triage_cell_libs,$(TRIAGE_TOP_FLOW),$(1)) $(TRIAGE_VIEWS)/twe_shard/twe_shard_$(1).lib

TRIAGE_STAGES = 3_place 4_cts 5_1_grt 5_route 6_final

# The flow's cells at each stage: level, design, flow folder
define triage_stages
	@set -e; for stage in $(TRIAGE_STAGES); do \
	  report=$(TRIAGE_OUT)/$(2)/stage_$$stage.txt; rm -f $$report; \
	  TRIAGE_DB=$(3)/orfs/results/asap7/$(2)/base/$$stage.odb TRIAGE_REPORT=$$report \
	  timeout 300 $(PNR_RUN) flow/common/stage_cells_report.tcl > $$report.log 2>&1 \
	    || { tail -5 $$report.log; echo "FAIL buffer-triage: $(2) $$stage cells session"; exit 1; }; \
	  grep "^stage_cells_report:" $$report.log; \
	done
endef

# One timing session a mode and corner: level, design, flow folder, libraries
define triage_sessions
	mkdir -p $(TRIAGE_OUT)/$(2)
	@set -e; for mode in $(TRIAGE_MODES); do for corner in $(TRIAGE_CORNERS); do \
	  report=$(TRIAGE_OUT)/$(2)/timing_$${mode}_$${corner}.txt; rm -f $$report; \
	  libs="$(call $(1)_libs,FF)"; test $$corner = SS && libs="$(call $(1)_libs,SS)"; \
	  TRIAGE_LEFS="$(TRIAGE_$(3)_LEFS)" TRIAGE_LIBS="$$libs" TRIAGE_DEF=$(4)/final.def \
	  TRIAGE_SDC=$(TRIAGE_SIGNOFF)/$(2)/timing/$$mode/$$corner/effective.sdc \
	  TRIAGE_SPEF=$(TRIAGE_SIGNOFF)/$(2)/parasitics/$$corner.spef \
	  TRIAGE_REPORT=$$report TRIAGE_MODE=$$mode TRIAGE_CORNER=$$corner \
	  timeout 600 $(PNR_RUN) flow/common/buffer_report.tcl > $$report.log 2>&1 \
	    || { tail -5 $$report.log; echo "FAIL buffer-triage: $(2) $$mode $$corner session"; exit 1; }; \
	  grep "^buffer_report:" $$report.log; \
	done; done
endef

.PHONY: buffer-triage buffer-triage-shard buffer-triage-top buffer-triage-faults buffer-triage-faults-shard \
  buffer-triage-faults-top

buffer-triage: buffer-triage-shard buffer-triage-top

TRIAGE_SHARD_TABLES = $(PYTHON) scripts/buffer_triage.py --level shard --design twe_shard \
  --def $(TRIAGE_SHARD_FLOW)/final.def --synth $(TRIAGE_SHARD_FLOW)/synth/twe_shard.v --lefs $(TRIAGE_SHARD_LEFS) \
  --signoff-report $(TRIAGE_SIGNOFF)/twe_shard/report.json \
  --stages $(foreach stage,$(TRIAGE_STAGES),$(TRIAGE_OUT)/twe_shard/stage_$(stage).txt)

buffer-triage-shard:
	$(call triage_sessions,triage_shard,twe_shard,SHARD,$(TRIAGE_SHARD_FLOW))
	$(call triage_stages,shard,twe_shard,$(TRIAGE_SHARD_FLOW))
	$(TRIAGE_SHARD_TABLES) --power $(TRIAGE_SIGNOFF)/twe_shard/power/instances.tsv \
	  --reports $(TRIAGE_OUT)/twe_shard/timing_*_*.txt --out $(TRIAGE_OUT)/twe_shard.rst \
	  --chains $(TRIAGE_OUT)/twe_shard_hold_chains.tsv

# The top's routing layers and reserves, as its flow config sets them for fastroute.tcl
TRIAGE_TOP_ROUTING = $(shell sed -n 's/^export \(M[A-Z_]*ROUTING_LAYER\|HORIZONTAL_ROUTING_ADJUSTMENT\) *= *\(.*\)/\1=\2/p' \
  flow/haar_twe/config.mk)
TRIAGE_TOP_GRT = $(TRIAGE_TOP_FLOW)/orfs/results/asap7/haar_twe/base/5_1_grt.odb

TRIAGE_TOP_TABLES = $(PYTHON) scripts/buffer_triage.py --level top --design haar_twe \
  --def $(TRIAGE_TOP_FLOW)/final.def --synth $(TRIAGE_TOP_FLOW)/synth/haar_twe.v --lefs $(TRIAGE_TOP_LEFS) \
  --power $(TRIAGE_SIGNOFF)/haar_twe/power/instances.tsv --signoff-report $(TRIAGE_SIGNOFF)/haar_twe/report.json \
  --reports $(TRIAGE_OUT)/haar_twe/timing_*_*.txt \
  --stages $(foreach stage,$(TRIAGE_STAGES),$(TRIAGE_OUT)/haar_twe/stage_$(stage).txt) \
  --slew-estimate $(TRIAGE_OUT)/haar_twe/slew_nets_estimate.spef --rc $(TRIAGE_TOP_FLOW)/platform/asap7/setRC.tcl \
  --spef $(TRIAGE_SIGNOFF)/haar_twe/parasitics/SS.spef

buffer-triage-top:
	$(call triage_sessions,triage_top,haar_twe,TOP,$(TRIAGE_TOP_FLOW))
	$(call triage_stages,top,haar_twe,$(TRIAGE_TOP_FLOW))
	rm -f $(TRIAGE_OUT)/haar_twe/slew_nets.txt
	$(TRIAGE_TOP_ROUTING) TRIAGE_DB=$(TRIAGE_TOP_GRT) TRIAGE_RC=$(TRIAGE_TOP_FLOW)/platform/asap7/setRC.tcl \
	TRIAGE_FASTROUTE=flow/haar_twe/fastroute.tcl TRIAGE_REPORT=$(TRIAGE_OUT)/haar_twe/slew_nets.txt \
	TRIAGE_SPEF=$(TRIAGE_OUT)/haar_twe/slew_nets_estimate.spef TRIAGE_LENGTHS=$(TRIAGE_OUT)/haar_twe/slew_nets_lengths.txt \
	timeout 600 $(PNR_RUN) flow/common/slew_net_report.tcl > $(TRIAGE_OUT)/haar_twe/slew_nets.log 2>&1 \
	  || { tail -5 $(TRIAGE_OUT)/haar_twe/slew_nets.log; echo "FAIL buffer-triage: haar_twe slew net session"; exit 1; }
	grep "^slew_net_report:" $(TRIAGE_OUT)/haar_twe/slew_nets.log
	$(TRIAGE_TOP_TABLES) --slew-nets $(TRIAGE_OUT)/haar_twe/slew_nets.txt \
	  --slew-lengths $(TRIAGE_OUT)/haar_twe/slew_nets_lengths.txt --out $(TRIAGE_OUT)/haar_twe.rst \
	  --chains $(TRIAGE_OUT)/haar_twe_hold_chains.tsv

# Faults planted in copies of the reports and power table that buffer-triage wrote, the shard's for
# the inputs of both levels and the top's for its slew nets. The tables must fail on each with its
# own message and pass on the clean copies.
TRIAGE_FAULT_NAMES = clean truncated unparsed missing_power missing_section missing_column miscounted \
  missing_buffer unpowered other_timing stage_truncated
TRIAGE_TOP_FAULT_NAMES = clean slew_truncated length_missing

# The verdict on one planted fault, given the level
triage_verdict = if [ -z "$$expect" ]; then \
	    if [ $$code -eq 0 ]; then echo "buffer-triage-faults: $(1) $$fault passes"; \
	    else echo "FAIL buffer-triage-faults: the clean copy of $(1) fails: $$(cat $$dir/result.txt)"; status=1; fi; \
	  elif [ $$code -eq 1 ] && grep -q "^FAIL" $$dir/result.txt && grep -qF "$$expect" $$dir/result.txt; then \
	    echo "buffer-triage-faults: $(1) $$fault fails as it must: $$(grep '^FAIL' $$dir/result.txt)"; \
	  else \
	    echo "FAIL buffer-triage-faults: $(1) $$fault gave exit $$code without '$$expect': $$(tail -1 $$dir/result.txt)"; \
	    status=1; \
	  fi

buffer-triage-faults: buffer-triage-faults-shard buffer-triage-faults-top

buffer-triage-faults-shard:
	@test -f $(TRIAGE_OUT)/twe_shard/stage_6_final.txt || { echo "FAIL buffer-triage-faults: run buffer-triage first"; exit 1; }
	@rm -rf $(TRIAGE_FAULTS)/twe_shard; status=0; \
	for fault in $(TRIAGE_FAULT_NAMES); do \
	  dir=$(TRIAGE_FAULTS)/twe_shard/$$fault; mkdir -p $$dir; \
	  cp $(TRIAGE_OUT)/twe_shard/timing_*_*.txt $(TRIAGE_OUT)/twe_shard/stage_*.txt \
	    $(TRIAGE_SIGNOFF)/twe_shard/power/instances.tsv $$dir/; \
	  report=$$dir/timing_func_FF.txt; \
	  case $$fault in \
	    clean) expect="";; \
	    truncated) head -n 200 $$report > $$report.new; mv $$report.new $$report; expect="has no end (truncated)";; \
	    unparsed) sed -i '4a hold_extra BUFx2_ASAP7_75t_R 12.0' $$report; expect="cannot be parsed";; \
	    missing_power) rm $$dir/instances.tsv; expect="missing power table";; \
	    missing_section) sed -i '/^section buffers/d' $$report; expect="no section buffers";; \
	    miscounted) sed -i 's/^end buffers \([0-9]*\)/end buffers 1\1/' $$report; expect="at its end";; \
	    missing_column) sed -i 's/^fields .*/fields instance cell delay_min_ps delay_max_ps slack_min_ps/' $$report; \
	      expect="columns are not";; \
	    missing_buffer) awk '!/^hold/ || dropped++' $$report | awk '/^end buffers/ {$$3 = $$3 - 1} {print}' > $$report.new; \
	      mv $$report.new $$report; expect="flow cells of the DEF not in it";; \
	    unpowered) grep -v '^hold' $$dir/instances.tsv > $$dir/instances.new; mv $$dir/instances.new $$dir/instances.tsv; \
	      expect="placed instances without power";; \
	    other_timing) sed -i 's/^worst registers setup [^ ]*/worst registers setup 1.0/' $$report; expect="in the sign-off report";; \
	    stage_truncated) head -n 100 $$dir/stage_4_cts.txt > $$dir/stage.new; mv $$dir/stage.new $$dir/stage_4_cts.txt; \
	      expect="section cells has no end (truncated)";; \
	  esac; \
	  $(TRIAGE_SHARD_TABLES) --power $$dir/instances.tsv --reports $$dir/timing_*_*.txt \
	    --stages $(foreach stage,$(TRIAGE_STAGES),$$dir/stage_$(stage).txt) --out $$dir/twe_shard.rst \
	    > $$dir/result.txt 2>&1; code=$$?; \
	  $(call triage_verdict,twe_shard); \
	done; exit $$status

buffer-triage-faults-top:
	@test -f $(TRIAGE_OUT)/haar_twe/slew_nets_lengths.txt || { echo "FAIL buffer-triage-faults: run buffer-triage first"; exit 1; }
	@rm -rf $(TRIAGE_FAULTS)/haar_twe; status=0; \
	for fault in $(TRIAGE_TOP_FAULT_NAMES); do \
	  dir=$(TRIAGE_FAULTS)/haar_twe/$$fault; mkdir -p $$dir; \
	  cp $(TRIAGE_OUT)/haar_twe/slew_nets.txt $(TRIAGE_OUT)/haar_twe/slew_nets_lengths.txt $$dir/; \
	  case $$fault in \
	    clean) expect="";; \
	    slew_truncated) head -n 100 $$dir/slew_nets.txt > $$dir/nets.new; mv $$dir/nets.new $$dir/slew_nets.txt; \
	      expect="section nets has no end (truncated)";; \
	    length_missing) sed -i '2d' $$dir/slew_nets_lengths.txt; expect="slew nets without a length";; \
	  esac; \
	  $(TRIAGE_TOP_TABLES) --slew-nets $$dir/slew_nets.txt --slew-lengths $$dir/slew_nets_lengths.txt \
	    --out $$dir/haar_twe.rst > $$dir/result.txt 2>&1; code=$$?; \
	  $(call triage_verdict,haar_twe); \
	done; exit $$status
