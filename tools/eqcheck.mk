# Equivalence of the placed netlist with the RTL, by eqcheck (included by flow.mk)
#
# The reference is the RTL as gatesyn writes it for the check, without the
# scan outputs, which the RTL ties low and the flow stitches. The netlist copy
# is written from the placed database without the same ports, and scan_en is
# held at 0, so the scan muxes pass their data inputs. Synthesis stages serve
# as hints only. eqcheck refuses paths through a symbolic link (build/ is one)
# and inputs in its working folder, so it runs in the real path of EQ_DIR with
# its inputs in in/. Only exit 0 passes: 1 is a difference, 2 no answer.
EQ_DIR ?= $(BUILD)/eqcheck
EQ_CLOCKS ?= clk
EQ_CONSTANTS ?= scan_en: 0
EQ_REMOVE_PORTS ?= scan_out
EQ_IGNORED_CELLS ?= TAPCELL_ASAP7_75t_L
EQ_BUDGET_S ?= 1200
EQ_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)

comma := ,
quote_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(call quote_list,$(EQ_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call quote_list,$(EQ_CLOCKS))]
constants: {$(EQ_CONSTANTS)}
ignored_cells: [$(call quote_list,$(EQ_IGNORED_CELLS))]
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQ_BUDGET_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export EQ_JOB

.PHONY: equiv
equiv: $(RESULTS)/3_place.odb $(NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	grep -v -E "^(wire|memory|module|file) " $(EQ_DIR)/in/findings.txt || true
	NETLIST_DB=$(RESULTS)/3_place.odb NETLIST_FILE=$(BUILD_ABS)/placed.v \
	NETLIST_COPY=$(abspath $(EQ_DIR))/in/netlist.v NETLIST_DROP_PORTS="$(addsuffix *,$(EQ_REMOVE_PORTS))" \
	$(PNR_RUN) flow/common/write_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || (tail -20 $(EQ_DIR)/netlist.log; exit 1)
	printf '%s\n' "$$EQ_JOB" > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" || exit 1; start=$$(date +%s); status=0; \
	eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Verdict:" run.log || tail -20 run.log; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ]

# The same job on a copy of the netlist with one gate of another function,
# which must end as a difference (exit 1)
EQ_FAULT_FROM ?= AND2x2_ASAP7_75t_R
EQ_FAULT_TO ?= OR2x2_ASAP7_75t_R
EQ_FAULT_DIR := $(EQ_DIR)/fault

.PHONY: equiv-fault
equiv-fault: equiv
	rm -rf $(EQ_FAULT_DIR) && mkdir -p $(EQ_FAULT_DIR)/in
	cp -r $(EQ_DIR)/in/stages $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/ref.v.boxes $(EQ_FAULT_DIR)/in/
	sed '0,/^ $(EQ_FAULT_FROM) /s// $(EQ_FAULT_TO) /' $(EQ_DIR)/in/netlist.v > $(EQ_FAULT_DIR)/in/netlist.v
	! cmp -s $(EQ_DIR)/in/netlist.v $(EQ_FAULT_DIR)/in/netlist.v
	diff $(EQ_DIR)/in/netlist.v $(EQ_FAULT_DIR)/in/netlist.v | head -4 || true
	cp $(EQ_DIR)/job.yaml $(EQ_FAULT_DIR)/job.yaml
	cd "$$(realpath $(EQ_FAULT_DIR))" || exit 1; status=0; \
	eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Verdict:" run.log || tail -20 run.log; \
	if [ $$status -eq 1 ]; then echo "eqcheck-fault: the planted gate was found (exit 1)"; \
	else echo "eqcheck-fault: FAIL, exit $$status on a netlist with a planted gate"; exit 1; fi
