# ============================================================================
# eco4.mk  --  revision 0x07, read data kept through rst_n, as patches
# ============================================================================
#
# Revision 0x03's patched copy (build/hutia_uwd_eco3/src/, eco/eco3.mk) stays
# as it is; revision 0x07 lives in the patches of eco/eco4/. They are applied
# to a copy of revision 0x03's copy in build/hutia_uwd_eco4/src/, which the
# configuration signoff/hutia_uwd_eco4.toml reads through eco/eco4/design.json.
#
#   make eco4-sources      copy revision 0x03's rtl/, model/ and tb/, apply
#                          the patches, write the cases as revision 0x07
#                          reads them
#   make eco4-model        the patched model's tests
#   make eco4-function     lock, design and bench of the configuration
#   make eco4-sources-bad  the patch step fails on a patch that does not apply

ifndef ECO_ECO4_MK
ECO_ECO4_MK = 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(ROOT)/eco/eco3.mk

.PHONY: eco4-sources eco4-model eco4-function eco4-sources-bad

ECO4_BUILD   = $(ROOT)/build/hutia_uwd_eco4
ECO4_SRC     = $(ECO4_BUILD)/src
ECO4_STAMP   = $(ECO4_SRC)/.applied
ECO4_PATCHES = $(addprefix $(ROOT)/eco/eco4/,rtl.patch model.patch cases.patch bench.patch floor_bench.patch)

# The cases of release 1.2 as revision 0x07 reads them: the same files but
# for ID[15:8] = 0x07 in the ID read of each APB file. queue7 reads no ID,
# so its files are copied as they are.
ECO4_CASES   = $(ECO4_BUILD)/cases

# $(call eco4_apply,PATCH,FOLDER): apply one patch with no fuzz and no
# offset. patch exits 0 on a hunk that it had to move or fit, and says so:
# any such line fails the step, as a rejected hunk does.
define eco4_apply
out=$$(patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -r - -d $(2) < $(1) 2>&1); status=$$?; \
if [ $$status -ne 0 ] || echo "$$out" | grep -q -E 'offset|fuzz|FAILED|Reversed|Skipping|malformed|Only garbage'; then \
  echo "$$out"; echo "eco4: $(notdir $(1)) does not apply cleanly to revision 0x03"; exit 1; fi
endef

eco4-sources: $(ECO4_STAMP) $(ECO4_CASES)/.written

# The copy is made anew whenever a patch or revision 0x03's copy changes.
# tests/ and formal/ are linked, as in revision 0x03's copy.
$(ECO4_STAMP): $(ECO4_PATCHES) $(ECO3_STAMP)
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/model $(ECO3_SRC)/tb $(ECO4_SRC)/
	rm -rf $(ECO4_SRC)/model/__pycache__ $(ECO4_SRC)/model/.pytest_cache
	ln -s $(ROOT)/tests $(ECO4_SRC)/tests
	ln -s $(ROOT)/formal $(ECO4_SRC)/formal
	@set -e; for patch in $(ECO4_PATCHES); do $(call eco4_apply,$$patch,$(ECO4_SRC)); done
	touch $@

$(ECO4_CASES)/.written: $(ECO4_STAMP) $(wildcard $(ROOT)/tests/cases/queue7.*.hex)
	rm -rf $(ECO4_CASES)
	mkdir -p $(ECO4_CASES)
	cd $(ECO4_SRC) && python3 model/gen_cases.py --revision 7 --folder $(ECO4_CASES)
	cp $(ROOT)/tests/cases/queue7.*.hex $(ECO4_CASES)/
	touch $@

eco4-model: $(ECO4_STAMP)
	cd $(ECO4_SRC) && python3 -m pytest -q -p no:cacheprovider model

eco4-function: eco4-sources
	cd $(ROOT) && signoff run signoff/hutia_uwd_eco4.toml --only lock,design,bench -j 4 --out build/signoff/function_hutia_uwd_eco4

# The patch step must fail on a patch that does not apply cleanly: the RTL
# patch with one context line changed (a rejected hunk), and the RTL patch
# on a uwd_cfg with one line more at its top (hunks moved by an offset).
ECO4_BAD = $(ROOT)/build/checks/bad/eco4

eco4-sources-bad: $(ECO3_STAMP)
	rm -rf $(ECO4_BAD) && mkdir -p $(ECO4_BAD)/context/rtl $(ECO4_BAD)/offset/rtl
	cp $(ECO3_SRC)/rtl/uwd_cfg.sv $(ECO4_BAD)/context/rtl/
	sed 's/^ \(  logic rdata_clk;\)/ \1 \/\/ changed/' $(ROOT)/eco/eco4/rtl.patch > $(ECO4_BAD)/context.patch
	! cmp -s $(ECO4_BAD)/context.patch $(ROOT)/eco/eco4/rtl.patch
	{ echo; cat $(ECO3_SRC)/rtl/uwd_cfg.sv; } > $(ECO4_BAD)/offset/rtl/uwd_cfg.sv
	cp $(ROOT)/eco/eco4/rtl.patch $(ECO4_BAD)/offset.patch
	@for case in context offset; do \
	  if ( $(call eco4_apply,$(ECO4_BAD)/$$case.patch,$(ECO4_BAD)/$$case) ) > $(ECO4_BAD)/$$case.log 2>&1; then \
	    cat $(ECO4_BAD)/$$case.log; echo "eco4-sources: the patch step passed a patch with a changed $$case"; exit 1; \
	  elif ! grep -q 'does not apply cleanly' $(ECO4_BAD)/$$case.log; then \
	    cat $(ECO4_BAD)/$$case.log; echo "eco4-sources: the patch step failed the $$case case for another reason"; exit 1; \
	  else echo "eco4-sources: failed a patch with a changed $$case, as it must: `grep -m1 -E 'FAILED|offset' $(ECO4_BAD)/$$case.log`"; fi; \
	done

# ------------------------------------------------------------- survivor
# Revision 0x07's default mutant draw leaves mutant 4 alive, as revision
# 0x03's does (u_peak.land_tile[0].diff_q without reset). The patches of
# revision 0x07 leave uwd_peak and uwd_context as revision 0x03 has them:
# the check holds the files equal and runs revision 0x03's proof on them
# (formal-eco3, tools/formal.mk).
ECO4_SURVIVOR_FILES = uwd_peak.sv uwd_context.sv uwd_pkg.sv uwd_clkgate.sv uwd_reset_sync.sv

.PHONY: eco4-survivor
eco4-survivor: $(ECO4_STAMP)
	@for file in $(ECO4_SURVIVOR_FILES); do \
	  cmp $(ECO3_SRC)/rtl/$$file $(ECO4_SRC)/rtl/$$file || { echo "eco4-survivor: $$file differs from revision 0x03's"; exit 1; }; \
	done
	@echo "eco4-survivor: $(ECO4_SURVIVOR_FILES) equal revision 0x03's"
	$(MAKE) -C $(ROOT) -f tools/formal.mk formal-eco3

endif
