# ============================================================================
# eco3.mk  --  revision 0x03, STATUS[5] floor_reject, as patches on revision 0x02
# ============================================================================
#
# Revision 0x02's patched copy (build/hutia_uwd_eco1/src/, eco/eco1.mk) stays
# as it is; revision 0x03 lives in the patches of eco/eco3/. They are applied
# to a copy of revision 0x02's copy in build/hutia_uwd_eco3/src/, which the
# configuration signoff/hutia_uwd_eco3.toml reads through eco/eco3/design.json.
#
#   make eco3-sources   copy revision 0x02's rtl/, model/ and tb/, apply the
#                       patches, write the cases as revision 0x03 reads them
#   make eco3-cases     write the revision's own cases into tests/cases/reject/
#   make eco3-model     the patched model's tests
#   make eco3-function  lock, design and bench of the configuration
#   make eco3-sources-bad  the patch step fails on a patch that does not apply
#   make eco3-reject-bench      the event and STATUS[5] checked at u_peak and
#                               u_cfg (eco/eco3/hutia_uwd_reject_tb.sv)
#   make eco3-reject-bench-bad  that bench fails on an event flop on the
#                               stage's gated clock and on a clear that wins
#                               over a new event

ifndef ECO_ECO3_MK
ECO_ECO3_MK = 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(ROOT)/eco/eco1.mk
include $(ROOT)/tools/checks.mk

.PHONY: eco3-sources eco3-cases eco3-model eco3-function eco3-sources-bad
.PHONY: eco3-reject-bench eco3-reject-bench-bad

ECO3_BUILD   = $(ROOT)/build/hutia_uwd_eco3
ECO3_SRC     = $(ECO3_BUILD)/src
ECO3_STAMP   = $(ECO3_SRC)/.applied
ECO3_PATCHES = $(addprefix $(ROOT)/eco/eco3/,rtl.patch model.patch cases.patch bench.patch)
# The floor bench of revision 0x02 with the ID of revision 0x03, for the
# configuration's extra bench
ECO3_FLOOR_PATCH = $(ROOT)/eco/eco3/floor_bench.patch
ECO3_FLOOR_BENCH = $(ROOT)/eco/eco1/hutia_uwd_floor_tb.sv

# The cases of release 1.2 as revision 0x03 reads them: the same files but
# for ID[15:8] = 0x03 in the ID read of each APB file (the specification,
# section 21). queue7 reads no ID, so its files are copied as they are.
ECO3_CASES   = $(ECO3_BUILD)/cases

# $(call eco3_apply,PATCH,FOLDER): apply one patch with no fuzz and no
# offset. patch exits 0 on a hunk that it had to move or fit, and says so:
# any such line fails the step, as a rejected hunk does.
define eco3_apply
out=$$(patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -r - -d $(2) < $(1) 2>&1); status=$$?; \
if [ $$status -ne 0 ] || echo "$$out" | grep -q -E 'offset|fuzz|FAILED|Reversed|Skipping|malformed|Only garbage'; then \
  echo "$$out"; echo "eco3: $(notdir $(1)) does not apply cleanly to revision 0x02"; exit 1; fi
endef

eco3-sources: $(ECO3_STAMP) $(ECO3_CASES)/.written

# The copy is made anew whenever a patch, revision 0x02's copy or the floor
# bench changes. tests/ and formal/ are linked, as in revision 0x02's copy.
$(ECO3_STAMP): $(ECO3_PATCHES) $(ECO3_FLOOR_PATCH) $(ECO3_FLOOR_BENCH) $(ECO1_STAMP)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO3_SRC)/
	rm -rf $(ECO3_SRC)/model/__pycache__ $(ECO3_SRC)/model/.pytest_cache
	cp $(ECO3_FLOOR_BENCH) $(ECO3_SRC)/tb/
	ln -s $(ROOT)/tests $(ECO3_SRC)/tests
	ln -s $(ROOT)/formal $(ECO3_SRC)/formal
	@set -e; for patch in $(ECO3_PATCHES) $(ECO3_FLOOR_PATCH); do $(call eco3_apply,$$patch,$(ECO3_SRC)); done
	touch $@

$(ECO3_CASES)/.written: $(ECO3_STAMP) $(wildcard $(ROOT)/tests/cases/queue7.*.hex)
	rm -rf $(ECO3_CASES)
	mkdir -p $(ECO3_CASES)
	cd $(ECO3_SRC) && python3 model/gen_cases.py --revision 3 --folder $(ECO3_CASES)
	cp $(ROOT)/tests/cases/queue7.*.hex $(ECO3_CASES)/
	touch $@

# The revision's own cases, written by the patched generator with the model
# of revision 0x03 (they read STATUS[5] and no ID)
ECO3_CASE_NAMES = reject/single reject/silence

eco3-cases: $(ECO3_STAMP)
	cd $(ECO3_SRC) && python3 model/gen_cases.py $(ECO3_CASE_NAMES)

eco3-model: $(ECO3_STAMP)
	cd $(ECO3_SRC) && python3 -m pytest -q -p no:cacheprovider model

eco3-function: eco3-sources
	cd $(ROOT) && signoff run signoff/hutia_uwd_eco3.toml --only lock,design,bench -j 4 --out build/signoff/function_hutia_uwd_eco3

# The patch step must fail on a patch that does not apply cleanly: the bench
# patch with one context line changed (a rejected hunk), and the bench patch
# on a bench with one line more at its top (hunks moved by an offset).
ECO3_BAD = $(ROOT)/build/checks/bad/eco3

eco3-sources-bad: $(ECO1_STAMP)
	rm -rf $(ECO3_BAD) && mkdir -p $(ECO3_BAD)/context/tb $(ECO3_BAD)/offset/tb
	cp $(ECO1_SRC)/tb/hutia_uwd_tb.sv $(ECO3_BAD)/context/tb/
	sed 's/^ \(  localparam logic \[11:0\] ADDR_QUEUE_PEAK\)/ \1_CHANGED/' $(ROOT)/eco/eco3/bench.patch > $(ECO3_BAD)/context.patch
	! cmp -s $(ECO3_BAD)/context.patch $(ROOT)/eco/eco3/bench.patch
	{ echo; cat $(ECO1_SRC)/tb/hutia_uwd_tb.sv; } > $(ECO3_BAD)/offset/tb/hutia_uwd_tb.sv
	cp $(ROOT)/eco/eco3/bench.patch $(ECO3_BAD)/offset.patch
	@for case in context offset; do \
	  if ( $(call eco3_apply,$(ECO3_BAD)/$$case.patch,$(ECO3_BAD)/$$case) ) > $(ECO3_BAD)/$$case.log 2>&1; then \
	    cat $(ECO3_BAD)/$$case.log; echo "eco3-sources: the patch step passed a patch with a changed $$case"; exit 1; \
	  elif ! grep -q 'does not apply cleanly' $(ECO3_BAD)/$$case.log; then \
	    cat $(ECO3_BAD)/$$case.log; echo "eco3-sources: the patch step failed the $$case case for another reason"; exit 1; \
	  else echo "eco3-sources: failed a patch with a changed $$case, as it must: `grep -m1 -E 'FAILED|offset' $(ECO3_BAD)/$$case.log`"; fi; \
	done

# ------------------------------------------------------------- reject bench
# The bench reaches into u_peak and u_cfg, which the sign-off command's
# benches may not, so it runs here alone, on the patched RTL.
ECO3_REJECT_BENCH = $(ROOT)/eco/eco3/hutia_uwd_reject_tb.sv
ECO3_RTL_NAMES    = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/eco/eco3/design.json"))["files"]))'))
ECO3_CHECKS       = $(ECO3_BUILD)/checks

# $(call eco3_reject_bench,RTL FOLDER,LOG)
define eco3_reject_bench
	( $(SIM) --top hutia_uwd_reject_tb $(CLOCK_GATE) $(SRAM_MODELS) $(addprefix $(1)/,$(ECO3_RTL_NAMES)) \
	    $(ECO3_REJECT_BENCH) > $(2) 2>&1; status=$$?; \
	  grep -m 4 '^ERROR' $(2); tail -3 $(2); \
	  test $$status -eq 0 && test "$$(grep -E '^BENCH (PASS|FAIL)' $(2))" = "BENCH PASS" \
	    || { echo "eco3 reject bench: failed, see $(2)"; exit 1; } )
endef

eco3-reject-bench: $(ECO3_STAMP)
	mkdir -p $(ECO3_CHECKS)
	@$(call eco3_reject_bench,$(ECO3_SRC)/rtl,$(ECO3_CHECKS)/reject_bench.log)

# Two broken copies of the patched RTL, each a patch of eco/eco3/:
# - bad_held.patch: the event flop on the detection stage's gated clock,
#   without the live flag and the carrier enable, as *Hutia-UWD design
#   review*, R15-1 found it; it holds 1 after the last position.
# - bad_clear.patch: a write of 1 to STATUS wins over a new event.
# The bench must fail each with its own message.
ECO3_BAD_BENCH = $(ROOT)/build/checks/bad/eco3_reject

eco3-reject-bench-bad: $(ECO3_STAMP)
	@for bad in held clear; do \
	  rm -rf $(ECO3_BAD_BENCH)/$$bad && mkdir -p $(ECO3_BAD_BENCH)/$$bad && cp -r $(ECO3_SRC)/rtl $(ECO3_BAD_BENCH)/$$bad/ && \
	  ( $(call eco3_apply,$(ROOT)/eco/eco3/bad_$$bad.patch,$(ECO3_BAD_BENCH)/$$bad) ) || exit 1; \
	done
	@$(call expect_fail,eco3-reject-bench-bad (held event),$(ECO3_BAD_BENCH)/held.out,floor_reject high with no position in stage 3,\
	  $(call eco3_reject_bench,$(ECO3_BAD_BENCH)/held/rtl,$(ECO3_BAD_BENCH)/held.log))
	@grep -q 'STATUS after a write of 1, traffic stopped: 0x010 reads 0x00000020' $(ECO3_BAD_BENCH)/held.log \
	  || { echo "eco3-reject-bench-bad: the held event did not show in the read after the write of 1"; exit 1; }
	@$(call expect_fail,eco3-reject-bench-bad (clear wins),$(ECO3_BAD_BENCH)/clear.out,STATUS\[5\] cleared by a write of 1 in the cycle of its event,\
	  $(call eco3_reject_bench,$(ECO3_BAD_BENCH)/clear/rtl,$(ECO3_BAD_BENCH)/clear.log))

endif
