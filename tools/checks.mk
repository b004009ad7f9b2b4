# Tool commands of the project's own checks (flow/common/level_checks.mk and signoff_scripts.mk)
#
# CHECK_THREADS caps every session, since the checks run beside other work.
#   CHECK_SESSION  a script session of the place-and-route tool: DEFs and netlists from its
#                  databases, and the timer of the clock figures
#   PNR_RUN        the same for the buffer triage (flow/triage.mk), where the level makefiles
#                  that define it are not included
#   SCAN_SIMULATE  the four-state simulator for the scan shift; {files}, {top} and {cycles}
#                  are filled in by scripts/scan_shift.py
#   RESET_CHECK    the four-state reset check in the simulator

CHECK_THREADS ?= 3
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy

CHECK_SESSION = $(LAYPNR) -threads $(CHECK_THREADS) -exit -no_splash
PNR_RUN ?= $(LAYPNR) -threads $(CHECK_THREADS) -exit -no_splash

# The cell models' specify blocks are left out, since the shift is judged by cycles alone.
SCAN_SIMULATE = $(POPPY) sim -f {files} --top {top} -nospecify --timescale 1ns/1ps \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) +cycles={cycles}

RESET_CHECK = sh tools/reset_check.sh
