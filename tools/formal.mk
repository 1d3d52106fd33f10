# ============================================================================
# formal.mk  --  formal checks of the write queue and the scheduler's reads
# ============================================================================
# SymbiYosys runs each task of formal/uwd_queue_bound.sby and
# formal/uwd_sched_read.sby in its own folder under build/formal. What each
# task proves, under which assumptions, and its last result are in
# Hutia-UWD formal checks.
#
#   formal      every proof; fails unless each one ends PASS. A
#               counterexample, a time-out, an unknown result or an error is
#               a failure, and the summary names it.
#   formal-bad  the same properties on broken copies (bound 5, a read check
#               that never sees a block start, a word expected back with
#               its symbol plus 1); fails unless each one ends FAIL with a
#               counterexample.
#   formal-queue7
#               plays the case that takes the queue to 7 words from reset
#               through the top's ports: writes the bench case of
#               formal/uwd_queue7_case.py, runs the testbench on it with a log
#               and a VCD of the queue, and prints the queue's peak and the
#               bench's verdict; fails if the run leaves no peak.
#
# Each task runs one solver process; FORMAL_JOBS of them run at once.
# Without the include in the Makefile: make -f tools/formal.mk formal

ifndef TOOLS_FORMAL_MK
TOOLS_FORMAL_MK = 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: formal formal-bad formal-queue7

FORMAL_BUILD = $(ROOT)/build/formal
FORMAL_JOBS  = 4
# The proofs took up to 49 s, the covers 118 s on this machine; the window
# checks bound7 and wait end at their own limit of 1,800 s
# (formal/uwd_queue_bound.sby) as undecided. A task past this outer limit is
# ended and counts as undecided.
FORMAL_TIMEOUT_S = 3600

# The macro's Liberty view gives the SRAM's ports; the files section of each
# .sby file names it under $PDK_ROOT.
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# FILE+TASK names of each target's tasks (FILE: queue or sched)
FORMAL_PROOFS = sched+prove queue+local queue+account queue+bound6 queue+bound7 queue+wait \
                queue+entry7
FORMAL_BAD    = sched+bad queue+bad queue+account_bad
FORMAL_SBY_queue = formal/uwd_queue_bound.sby
FORMAL_SBY_sched = formal/uwd_sched_read.sby

# $(call formal_task,FILE,TASK): runs the task in build/formal/FILE_TASK and
# writes its status word (PASS, FAIL, UNKNOWN, TIMEOUT, ERROR), return code
# and seconds to build/formal/FILE_TASK.result; a task that leaves no status
# is an ERROR.
define formal_task
	sby=$(FORMAL_SBY_$(1)); task=$(2); stem=$(1); dir=$(FORMAL_BUILD)/$(1)_$(2); \
	rm -rf $$dir $$dir.result; \
	start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT_S) sby -f -d $$dir $$sby $$task > $$dir.log 2>&1; \
	rc=$$?; seconds=$$(( $$(date +%s) - start )); \
	status=$$(cut -d' ' -f1 $$dir/status 2>/dev/null); \
	if [ $$rc -eq 124 ]; then status=TIMEOUT; fi; \
	echo "$${status:-ERROR} $$rc $$seconds" > $$dir.result; \
	echo "formal: $$stem $$task: $${status:-ERROR} in $$seconds s (rc $$rc); log $$dir.log"
endef

# $(call formal_expect,LIST,STATUS): every task of LIST ended with STATUS
define formal_expect
	failed=0; \
	for name in $(1); do \
	  read status rc seconds < $(FORMAL_BUILD)/$$(echo $$name | tr + _).result 2>/dev/null || status=ERROR; \
	  if [ "$$status" != "$(2)" ]; then \
	    echo "formal: $$name ended $$status, expected $(2)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "formal: every task ended $(2)"
endef

formal-task-%:
	@cd $(ROOT) && $(call formal_task,$(word 1,$(subst +, ,$*)),$(word 2,$(subst +, ,$*)))

formal:
	@mkdir -p $(FORMAL_BUILD)
	-@$(MAKE) --no-print-directory -j $(FORMAL_JOBS) -f $(ROOT)/tools/formal.mk ROOT=$(ROOT) \
	  $(addprefix formal-task-,$(FORMAL_PROOFS))
	@cd $(ROOT) && $(call formal_expect,$(FORMAL_PROOFS),PASS)

formal-bad:
	@mkdir -p $(FORMAL_BUILD)
	-@$(MAKE) --no-print-directory -j $(FORMAL_JOBS) -f $(ROOT)/tools/formal.mk ROOT=$(ROOT) \
	  $(addprefix formal-task-,$(FORMAL_BAD))
	@cd $(ROOT) && $(call formal_expect,$(FORMAL_BAD),FAIL)

# ------------------------------------------------------------- reproduction
QUEUE7_BUILD = $(FORMAL_BUILD)/queue7
QUEUE7_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
QUEUE7_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')

formal-queue7:
	mkdir -p $(QUEUE7_BUILD)
	cd $(ROOT) && python3 formal/uwd_queue7_case.py $(QUEUE7_BUILD)
	cd $(ROOT) && timeout 1800 nice poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps \
	  -DFUNCTIONAL -DUNIT_DELAY= -Itb -Irtl -I. --top hutia_uwd_tb \
	  $(QUEUE7_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(QUEUE7_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  tests/scan/sg13g2_slgcp_1.v $(QUEUE7_RTL) tb/hutia_uwd_tb.sv \
	  formal/uwd_queue7_probe.sv formal/uwd_queue7_dump.sv \
	  +test=single +cases=$(QUEUE7_BUILD)/ +period_ns=7.5 +queue7_vcd=$(QUEUE7_BUILD)/queue7.vcd \
	  > $(QUEUE7_BUILD)/sim.log 2>&1; \
	  grep -E '^(ERROR|write queue peak|test single|BENCH)' $(QUEUE7_BUILD)/sim.log; \
	  grep -q '^write queue peak' $(QUEUE7_BUILD)/sim.log

endif
