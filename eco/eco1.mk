# ============================================================================
# eco1.mk  --  revision 0x02, the energy floor, as patches on release 1.2
# ============================================================================
#
# The RTL, the model, the case generator and the bench of release 1.2 stay
# as they are; the revision lives in the four patches of eco/eco1/. They are
# applied to a copy in build/hutia_uwd_eco1/src/, which the configuration
# signoff/hutia_uwd_eco1.toml reads through eco/eco1/design.json.
#
#   make eco1-sources   copy rtl/, model/ and tb/, apply the patches
#   make eco1-cases     write the revision's own cases into tests/cases/floor/
#   make eco1-model     the patched model's tests
#   make eco1-function  lock, design and bench of the configuration
#   make eco1-sources-bad  the patch step fails on a patch that does not apply

ifndef ECO_ECO1_MK
ECO_ECO1_MK = 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: eco1-sources eco1-cases eco1-model eco1-function eco1-sources-bad

ECO1_BUILD   = $(ROOT)/build/hutia_uwd_eco1
ECO1_SRC     = $(ECO1_BUILD)/src
ECO1_STAMP   = $(ECO1_SRC)/.applied
ECO1_PATCHES = $(addprefix $(ROOT)/eco/eco1/,rtl.patch model.patch cases.patch bench.patch)
ECO1_BASE    = $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/model/*.py) $(ROOT)/tb/hutia_uwd_tb.sv

# The cases of release 1.2 as revision 0x02 reads them: the same traffic,
# accesses, reports and counters, with ID[15:8] = 0x02 in the ID read of
# each APB file. The files under tests/cases/ keep 0x01; the specification
# locks them. queue7 reads no ID, so its files are copied as they are.
ECO1_CASES   = $(ECO1_BUILD)/cases

# $(call eco1_apply,PATCH,FOLDER): apply one patch with no fuzz and no
# offset. patch exits 0 on a hunk that it had to move or fit, and says so:
# any such line fails the step, as a rejected hunk does.
define eco1_apply
out=$$(patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -r - -d $(2) < $(1) 2>&1); status=$$?; \
if [ $$status -ne 0 ] || echo "$$out" | grep -q -E 'offset|fuzz|FAILED|Reversed|Skipping|malformed|Only garbage'; then \
  echo "$$out"; echo "eco1: $(notdir $(1)) does not apply cleanly to release 1.2"; exit 1; fi
endef

eco1-sources: $(ECO1_STAMP) $(ECO1_CASES)/.written

# The copy is made anew whenever a patch or a source file changes. tests/
# is linked, not copied, so that the patched generator and the patched
# model's tests read and write the project's own case files.
$(ECO1_STAMP): $(ECO1_PATCHES) $(ECO1_BASE)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/tb $(ECO1_SRC)/
	rm -rf $(ECO1_SRC)/model/__pycache__
	ln -s $(ROOT)/tests $(ECO1_SRC)/tests
	ln -s $(ROOT)/formal $(ECO1_SRC)/formal
	@set -e; for patch in $(ECO1_PATCHES); do $(call eco1_apply,$$patch,$(ECO1_SRC)); done
	touch $@

$(ECO1_CASES)/.written: $(ECO1_STAMP) $(wildcard $(ROOT)/tests/cases/queue7.*.hex)
	rm -rf $(ECO1_CASES)
	mkdir -p $(ECO1_CASES)
	cd $(ECO1_SRC) && python3 model/gen_cases.py --revision 2 --folder $(ECO1_CASES)
	cp $(ROOT)/tests/cases/queue7.*.hex $(ECO1_CASES)/
	touch $@

# The revision's own cases, written by the patched generator. They read no
# ID, so the revision of the generator's model does not enter them.
ECO1_CASE_NAMES = floor/single floor/silence

eco1-cases: $(ECO1_STAMP)
	cd $(ECO1_SRC) && python3 model/gen_cases.py $(ECO1_CASE_NAMES)

eco1-model: $(ECO1_STAMP)
	cd $(ECO1_SRC) && python3 -m pytest -q -p no:cacheprovider model

eco1-function: eco1-sources
	cd $(ROOT) && signoff run signoff/hutia_uwd_eco1.toml --only lock,design,bench -j 4 --out build/signoff/function_hutia_uwd_eco1

# The patch step must fail on a patch that does not apply cleanly: the bench
# patch with one context line changed (a rejected hunk), and the bench patch
# on a bench with one line more at its top (hunks moved by an offset).
ECO1_BAD = $(ROOT)/build/checks/bad/eco1

eco1-sources-bad:
	rm -rf $(ECO1_BAD) && mkdir -p $(ECO1_BAD)/context/tb $(ECO1_BAD)/offset/tb
	cp $(ROOT)/tb/hutia_uwd_tb.sv $(ECO1_BAD)/context/tb/
	sed 's/^ \(  localparam logic \[31:0\] STATUS_MASK\)/ \1_CHANGED/' $(ROOT)/eco/eco1/bench.patch > $(ECO1_BAD)/context.patch
	! cmp -s $(ECO1_BAD)/context.patch $(ROOT)/eco/eco1/bench.patch
	{ echo; cat $(ROOT)/tb/hutia_uwd_tb.sv; } > $(ECO1_BAD)/offset/tb/hutia_uwd_tb.sv
	cp $(ROOT)/eco/eco1/bench.patch $(ECO1_BAD)/offset.patch
	@for case in context offset; do \
	  if ( $(call eco1_apply,$(ECO1_BAD)/$$case.patch,$(ECO1_BAD)/$$case) ) > $(ECO1_BAD)/$$case.log 2>&1; then \
	    cat $(ECO1_BAD)/$$case.log; echo "eco1-sources: the patch step passed a patch with a changed $$case"; exit 1; \
	  elif ! grep -q 'does not apply cleanly' $(ECO1_BAD)/$$case.log; then \
	    cat $(ECO1_BAD)/$$case.log; echo "eco1-sources: the patch step failed the $$case case for another reason"; exit 1; \
	  else echo "eco1-sources: failed a patch with a changed $$case, as it must: `grep -m1 -E 'FAILED|offset' $(ECO1_BAD)/$$case.log`"; fi; \
	done

endif
