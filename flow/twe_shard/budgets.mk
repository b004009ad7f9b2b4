# Shard port budgets from flat timing of the top, included by the Makefile
#   make shard-budgets          writes the shard's port delays and their sign-off entries
#   make shard-budgets-check    the committed files equal those written from today's flat reports
#   make shard-budgets-faults   the script fails on faulty copies of tests/cases/shard_budgets
# SHARD_BUDGET_FLAT is the folder of flat timing reports (MODE_CORNER.txt) to read.

PYTHON ?= python3
SHARD_BUDGET_FLAT ?= build/flow_top/flat/routed
SHARD_BUDGET_BUILD ?= build/shard_budgets
SHARD_BUDGET_SDC := constraints/twe_shard_ports.sdc
SHARD_BUDGET_TOML := signoff/twe_shard.ports.toml
SHARD_BUDGETS = $(PYTHON) scripts/shard_port_budgets.py

.PHONY: shard-budgets shard-budgets-check shard-budgets-faults

shard-budgets:
	$(SHARD_BUDGETS) $(SHARD_BUDGET_FLAT) --sdc $(SHARD_BUDGET_SDC) --toml $(SHARD_BUDGET_TOML)

shard-budgets-check:
	mkdir -p $(SHARD_BUDGET_BUILD)
	$(SHARD_BUDGETS) $(SHARD_BUDGET_FLAT) --sdc $(SHARD_BUDGET_BUILD)/twe_shard_ports.sdc \
	  --toml $(SHARD_BUDGET_BUILD)/twe_shard.ports.toml > $(SHARD_BUDGET_BUILD)/check.log
	@status=0; \
	for pair in $(SHARD_BUDGET_SDC):twe_shard_ports.sdc $(SHARD_BUDGET_TOML):twe_shard.ports.toml; do \
	  diff -q $${pair%%:*} $(SHARD_BUDGET_BUILD)/$${pair#*:} || status=1; \
	done; \
	if [ $$status -ne 0 ]; then \
	  echo "shard-budgets-check: FAIL the committed budgets are not those of $(SHARD_BUDGET_FLAT); run make shard-budgets"; \
	else \
	  echo "shard-budgets-check: PASS"; \
	fi; \
	exit $$status

# Each fault is planted in a copy of the cases and must fail with the message after the colon:
#   truncated        func_slow.txt cut off within a crossing line
#   missing_session  no shift_fast.txt
#   missing_port     the hold crossing of u_shard_3/req_credit left out of func_fast.txt
#   inside_negative  the top's share at u_shard_3/req_credit raised by 200 ps in func_slow.txt,
#                    so its budget would leave the shard less than nothing inside
SHARD_BUDGET_CASES := tests/cases/shard_budgets
SHARD_BUDGET_FAULTS := truncated:"crossing line not understood" missing_session:"no report" \
  missing_port:"no hold crossing for u_shard_3/req_credit" inside_negative:"inside the shard"

shard-budgets-faults:
	@rm -rf $(SHARD_BUDGET_BUILD)/faults
	@missed=0; \
	for entry in clean truncated missing_session missing_port inside_negative; do \
	  folder=$(SHARD_BUDGET_BUILD)/faults/$$entry; \
	  mkdir -p $$folder; \
	  cp $(SHARD_BUDGET_CASES)/*.txt $$folder/; \
	  case $$entry in \
	    truncated) line=$$(grep -n '^flat crossing' $$folder/func_slow.txt | sed -n 5p | cut -d: -f1); \
	      head -n $$((line - 1)) $(SHARD_BUDGET_CASES)/func_slow.txt > $$folder/func_slow.txt; \
	      sed -n "$${line}p" $(SHARD_BUDGET_CASES)/func_slow.txt | cut -c1-60 >> $$folder/func_slow.txt ;; \
	    missing_session) rm $$folder/shift_fast.txt ;; \
	    missing_port) grep -v '^flat crossing u_shard_3 req_credit output hold ' $(SHARD_BUDGET_CASES)/func_fast.txt \
	      > $$folder/func_fast.txt ;; \
	    inside_negative) awk '/^flat crossing u_shard_3 req_credit output setup / { for (i = 1; i < NF; i++) \
	      if ($$i == "outside") $$(i + 1) = sprintf("%.1f", $$(i + 1) - 200) } { print }' \
	      $(SHARD_BUDGET_CASES)/func_slow.txt > $$folder/func_slow.txt ;; \
	  esac; \
	  $(SHARD_BUDGETS) $$folder --sdc $$folder/out.sdc --toml $$folder/out.toml > $$folder/log 2>&1; \
	  status=$$?; \
	  if [ $$entry = clean ]; then \
	    if [ $$status -ne 0 ]; then echo "shard budgets faults: the clean cases fail"; missed=1; fi; \
	    continue; \
	  fi; \
	  reason=$$(for pair in $(SHARD_BUDGET_FAULTS); do case $$pair in $$entry:*) echo "$${pair#*:}" ;; esac; done); \
	  if [ $$status -eq 0 ]; then \
	    echo "shard budgets faults: MISSED $$entry, the script passed"; missed=1; \
	  elif grep -q "FAIL .*$$reason" $$folder/log; then \
	    echo "shard budgets faults: caught $$entry"; grep "FAIL .*$$reason" $$folder/log | head -1 | sed 's/^/    /'; \
	  else \
	    echo "shard budgets faults: MISSED $$entry, no failure naming \"$$reason\""; missed=1; \
	  fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "PASS shard budgets faults: every planted fault caught"; \
	else echo "FAIL shard budgets faults: a planted fault was missed"; fi; \
	exit $$missed
