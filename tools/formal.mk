# ============================================================================
# formal.mk  --  formal checks of the write queue and the scheduler's reads
# ============================================================================
# SymbiYosys runs each task of formal/uwd_queue_bound.sby,
# formal/uwd_sched_read.sby, formal/uwd_tile_reset.sby,
# formal/uwd_peak_land.sby, formal/uwd_peak_land_eco3.sby,
# formal/uwd_queue_drop.sby, formal/uwd_reset_free.sby,
# formal/uwd_gate_clock.sby, formal/uwd_live.sby and
# formal/uwd_tile_draw2.sby in its own folder under build/formal, and
# formal/uwd_queue_reach.cpp, built with g++, searches the write queue's
# reachable states. What each task proves, under which assumptions, and its
# last result are in Hutia-UWD formal checks.
#
#   formal      every proof; fails unless each one ends PASS and the
#               refuted bound of 6 ends FAIL. A counterexample, a time-out,
#               an unknown result or an error is a failure, and the summary
#               names it.
#   formal-bad  the same properties on broken copies (bound 5, a read check
#               that never sees a block start, a word expected back with
#               its symbol plus 1, a restart with the wrong sign, a queue of
#               6 entries and a bound of 6 in the search, the tile and
#               landing checks' broken copies); fails unless each one ends
#               FAIL.
#   formal-attempts
#               the unbounded attempts at the queue's bound that ended
#               undecided, each with the limit that it ran with (hours),
#               and the two searches of formal/uwd_queue_older.cpp for a
#               state where mutant 17 chooses differently (undecided).
#   formal-draw2
#               the proofs and broken copies that answer the survivors of
#               the top's second mutant draw (--seed 2): uwd_reset_free.sby,
#               uwd_gate_clock.sby and uwd_live.sby; fails unless each proof
#               ends PASS and each broken copy FAIL. The other targets do
#               not run them.
#   formal-tile-draw2
#               the same for the survivors of the tile's second mutant draw
#               (--seed 2): uwd_tile_draw2.sby; fails unless each proof ends
#               PASS and each broken copy FAIL. The other targets do not run
#               them.
#   formal-eco3 the proof that answers the survivor of revision 0x03's
#               default mutant draw, uwd_peak_land_eco3.sby on the patched
#               copy that make eco3-sources writes (eco/eco3.mk); fails
#               unless each proof ends PASS and each broken copy FAIL.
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

.PHONY: formal formal-bad formal-attempts formal-queue7 formal-draw2 formal-eco3 formal-tile-draw2

FORMAL_BUILD = $(ROOT)/build/formal
FORMAL_JOBS  = 4
# The proofs took up to 70 s, but for the miter of uwd_peak's outputs
# (peak+outputs, 909 s), the covers 118 s and the state search about
# 4 minutes (5.4 GB) on this machine. A task past this outer limit is ended
# and counts as undecided.
FORMAL_TIMEOUT_S = 3600

# The macro's Liberty view gives the SRAM's ports; the files section of each
# .sby file names it under $PDK_ROOT.
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# FILE+TASK names of each target's tasks (FILE: queue, sched, tile, peak, or
# reach for the explicit-state search of formal/uwd_queue_reach.cpp)
FORMAL_PROOFS  = sched+prove sched+restart queue+local drop+order queue+account queue+entry7 \
                 reach+bound tile+first tile+position tile+valid peak+land \
                 peak+outputs
# Refuted claims: each must end FAIL, with a counterexample
FORMAL_REFUTED = queue+bound6
FORMAL_BAD     = sched+bad sched+restart_bad queue+bad queue+account_bad reach+queue6 reach+bound6 \
                 tile+first_bad tile+position_bad tile+valid_bad peak+land_bad peak+land_free
# Unbounded attempts at the bound that ended undecided (Hutia-UWD formal
# checks, section 6); make formal-attempts repeats them with the limit that
# they ran with.
FORMAL_ATTEMPTS = queue+bound7 queue+wait drop+reach7 drop+reach_accept drop+window7 drop+kind7 \
                  older+any older+first
FORMAL_ATTEMPT_S = 8100
FORMAL_SBY_queue = formal/uwd_queue_bound.sby
FORMAL_SBY_sched = formal/uwd_sched_read.sby
FORMAL_SBY_tile  = formal/uwd_tile_reset.sby
FORMAL_SBY_peak  = formal/uwd_peak_land.sby
FORMAL_SBY_drop  = formal/uwd_queue_drop.sby
FORMAL_SBY_reset = formal/uwd_reset_free.sby
FORMAL_SBY_gate  = formal/uwd_gate_clock.sby
FORMAL_SBY_live  = formal/uwd_live.sby
FORMAL_SBY_peak3 = formal/uwd_peak_land_eco3.sby
FORMAL_SBY_tile2 = formal/uwd_tile_draw2.sby

# The answers to the survivors of the top's second mutant draw (the record
# Second mutant draw of release 1.2), run by formal-draw2 alone. The miters
# of uwd_context with uwd_sched took 1,500 to 2,062 s (live live9) and 2,348
# to 3,324 s (live live7) with PDR in the runs of 2026-12-25 that the record
# gives, and each also ran past 7,200 s once, so the target allows each task
# FORMAL_DRAW2_S.
FORMAL_DRAW2_PROOFS = reset+strobe reset+started gate+gate live+pulse live+live9 live+live7
FORMAL_DRAW2_BAD    = reset+strobe_bad reset+started_bad gate+gate_bad gate+gate_free \
                      live+pulse_bad live+live9_raw live+live9_bad
FORMAL_DRAW2_S      = 14400

# The answers to the survivors of the tile's second mutant draw (the record
# Second mutant draw of release 1.2, section 5), run by formal-tile-draw2
# alone, with the outer limit of the other targets; the slowest, tile2+sce,
# took 249 s in the run that the record gives.
FORMAL_TILE_DRAW2_PROOFS = tile2+gap tile2+hold91 tile2+hold103 tile2+sce tile2+valid
FORMAL_TILE_DRAW2_BAD    = tile2+gap_bad tile2+hold91_free tile2+hold103_free tile2+sce_free \
                           tile2+valid_busy

# The answer to the survivor of revision 0x03's default draw (mutant 4,
# u_peak.land_tile[0].diff_q without reset): the proof of uwd_peak_land.sby
# on the patched uwd_peak, run by formal-eco3 alone
FORMAL_ECO3_PROOFS = peak3+land peak3+outputs
FORMAL_ECO3_BAD    = peak3+land_bad peak3+land_free

# Arguments of the explicit-state search: queue entries, occupancy bound.
# The broken copies: a queue of 6 entries, and a bound of 6.
FORMAL_REACH_bound  = 8 7
FORMAL_REACH_queue6 = 6 7
FORMAL_REACH_bound6 = 8 6

# Arguments of the search for mutant 17 (formal/uwd_queue_older.cpp): mode
# and state limit. 380,000,000 states fill about 30 GB.
FORMAL_OLDER_any   = any 380000000
FORMAL_OLDER_first = first 400000000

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

# The explicit-state search: exit 0 PASS, 1 FAIL (a drop, or the occupancy
# above the bound), 2 UNKNOWN (state limit), anything else ERROR.
$(FORMAL_BUILD)/uwd_queue_reach: $(ROOT)/formal/uwd_queue_reach.cpp
	@mkdir -p $(FORMAL_BUILD)
	g++ -O2 -std=c++17 -Wall -o $@ $<

formal-task-reach+%: $(FORMAL_BUILD)/uwd_queue_reach
	@dir=$(FORMAL_BUILD)/reach_$*; rm -f $$dir.result; \
	start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT_S) $(FORMAL_BUILD)/uwd_queue_reach $(FORMAL_REACH_$*) > $$dir.log 2>&1; \
	rc=$$?; seconds=$$(( $$(date +%s) - start )); \
	case $$rc in 0) status=PASS;; 1) status=FAIL;; 2) status=UNKNOWN;; 124) status=TIMEOUT;; *) status=ERROR;; esac; \
	echo "$$status $$rc $$seconds" > $$dir.result; \
	echo "formal: reach $*: $$status in $$seconds s (rc $$rc); log $$dir.log"; \
	grep -E '^(fixed point|stopped|largest|most words|DROP|NO DROP|BOUND|UNDECIDED)' $$dir.log

$(FORMAL_BUILD)/uwd_queue_older: $(ROOT)/formal/uwd_queue_older.cpp
	@mkdir -p $(FORMAL_BUILD)
	g++ -O2 -std=c++17 -Wall -o $@ $<

# Exit 0 PASS (mode any, fixed point, no target), 1 FAIL (a target in mode
# first), 2 UNKNOWN, anything else ERROR.
formal-task-older+%: $(FORMAL_BUILD)/uwd_queue_older
	@dir=$(FORMAL_BUILD)/older_$*; rm -f $$dir.result; \
	start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT_S) $(FORMAL_BUILD)/uwd_queue_older $(FORMAL_OLDER_$*) > $$dir.log 2>&1; \
	rc=$$?; seconds=$$(( $$(date +%s) - start )); \
	case $$rc in 0) status=PASS;; 1) status=FAIL;; 2) status=UNKNOWN;; 124) status=TIMEOUT;; *) status=ERROR;; esac; \
	echo "$$status $$rc $$seconds" > $$dir.result; \
	echo "formal: older $*: $$status in $$seconds s (rc $$rc); log $$dir.log"; \
	grep -E '^(fixed point|stopped|largest|words placed|PROVED|REACHED|DROP|BOUND|UNDECIDED)' $$dir.log

formal:
	@mkdir -p $(FORMAL_BUILD)
	-@$(MAKE) --no-print-directory -j $(FORMAL_JOBS) -f $(ROOT)/tools/formal.mk ROOT=$(ROOT) \
	  $(addprefix formal-task-,$(FORMAL_PROOFS) $(FORMAL_REFUTED))
	@cd $(ROOT) && $(call formal_expect,$(FORMAL_PROOFS),PASS) && $(call formal_expect,$(FORMAL_REFUTED),FAIL)

formal-attempts:
	@mkdir -p $(FORMAL_BUILD)
	-@$(MAKE) --no-print-directory -j $(FORMAL_JOBS) -f $(ROOT)/tools/formal.mk ROOT=$(ROOT) \
	  FORMAL_TIMEOUT_S=$(FORMAL_ATTEMPT_S) $(addprefix formal-task-,$(FORMAL_ATTEMPTS))

formal-bad:
	@mkdir -p $(FORMAL_BUILD)
	-@$(MAKE) --no-print-directory -j $(FORMAL_JOBS) -f $(ROOT)/tools/formal.mk ROOT=$(ROOT) \
	  $(addprefix formal-task-,$(FORMAL_BAD))
	@cd $(ROOT) && $(call formal_expect,$(FORMAL_BAD),FAIL)

formal-draw2:
	@mkdir -p $(FORMAL_BUILD)
	-@$(MAKE) --no-print-directory -j $(FORMAL_JOBS) -f $(ROOT)/tools/formal.mk ROOT=$(ROOT) \
	  FORMAL_TIMEOUT_S=$(FORMAL_DRAW2_S) $(addprefix formal-task-,$(FORMAL_DRAW2_PROOFS) $(FORMAL_DRAW2_BAD))
	@cd $(ROOT) && $(call formal_expect,$(FORMAL_DRAW2_PROOFS),PASS) && $(call formal_expect,$(FORMAL_DRAW2_BAD),FAIL)

formal-tile-draw2:
	@mkdir -p $(FORMAL_BUILD)
	-@$(MAKE) --no-print-directory -j $(FORMAL_JOBS) -f $(ROOT)/tools/formal.mk ROOT=$(ROOT) \
	  $(addprefix formal-task-,$(FORMAL_TILE_DRAW2_PROOFS) $(FORMAL_TILE_DRAW2_BAD))
	@cd $(ROOT) && $(call formal_expect,$(FORMAL_TILE_DRAW2_PROOFS),PASS) && $(call formal_expect,$(FORMAL_TILE_DRAW2_BAD),FAIL)

formal-eco3:
	$(MAKE) --no-print-directory -f $(ROOT)/eco/eco3.mk ROOT=$(ROOT) eco3-sources
	@mkdir -p $(FORMAL_BUILD)
	-@$(MAKE) --no-print-directory -j $(FORMAL_JOBS) -f $(ROOT)/tools/formal.mk ROOT=$(ROOT) \
	  $(addprefix formal-task-,$(FORMAL_ECO3_PROOFS) $(FORMAL_ECO3_BAD))
	@cd $(ROOT) && $(call formal_expect,$(FORMAL_ECO3_PROOFS),PASS) && $(call formal_expect,$(FORMAL_ECO3_BAD),FAIL)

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
	  +test=queue7 +cases=$(QUEUE7_BUILD)/ +period_ns=7.5 +queue7_vcd=$(QUEUE7_BUILD)/queue7.vcd \
	  > $(QUEUE7_BUILD)/sim.log 2>&1; \
	  grep -E '^(ERROR|write queue peak|test queue7|BENCH)' $(QUEUE7_BUILD)/sim.log; \
	  grep -q '^write queue peak' $(QUEUE7_BUILD)/sim.log

endif
