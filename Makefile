# ============================================================================
# Makefile  --  Hutia-UWD build, tests and hand-off views
# ============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export ROOT

include $(ROOT)/tools/flow.mk
include $(ROOT)/flow/uwd_tile.mk
include $(ROOT)/flow/hutia_uwd.mk
include $(ROOT)/tools/checks.mk
-include $(ROOT)/tools/equivalence.mk
-include $(ROOT)/tools/timing.mk
include $(ROOT)/tools/cells.mk
include $(ROOT)/tools/formal.mk
include $(ROOT)/tools/sizes.mk
include $(ROOT)/eco/eco1.mk
include $(ROOT)/flow/hutia_uwd_eco1.mk
include $(ROOT)/flow/eco2.mk
include $(ROOT)/tools/spares.mk
include $(ROOT)/eco/eco3.mk
include $(ROOT)/flow/hutia_uwd_eco3.mk
include $(ROOT)/flow/eco3.mk
include $(ROOT)/eco/eco4.mk
include $(ROOT)/flow/hutia_uwd_eco4.mk
include $(ROOT)/flow/eco4.mk

.PHONY: all model cases function ci ci-function ci-flow ci-early ci-floorplan ci-equivalence ci-rtl
.PHONY: signoff signoff-verdicts signoff-uwd_tile_eco4 signoff-hutia_uwd_eco4 signoff-uwd_tile signoff-hutia_uwd signoff-hutia_uwd_eco1 signoff-uwd_tile_eco2 signoff-hutia_uwd_eco2 signoff-hutia_uwd_eco3 handoff own-checks ir-tiles ir-tiles-bad hutia_uwd-extra-drc excerpts
.PHONY: power-breakdown power-breakdown-bad
.DEFAULT_GOAL := all

all: uwd_tile-abstract hutia_uwd-grt

# ------------------------------------------------------------- model
model:
	cd $(ROOT) && python3 -m pytest -q model

cases:
	cd $(ROOT) && python3 model/gen_cases.py
	cd $(ROOT) && python3 model/gen_preset_case.py

# ------------------------------------------------------------- function
function:
	cd $(ROOT) && signoff run signoff/hutia_uwd.toml --only lock,design,bench -j 4 --out build/signoff/function_hutia_uwd
	cd $(ROOT) && signoff run signoff/uwd_tile.toml --only lock,design,bench -j 4 --out build/signoff/function_uwd_tile


# ------------------------------------------------------------- CI
# What every landing must pass: model, bench with coverage and mutants, both
# levels through placement with their constraints, floorplan and scan targets
# checked, the placed netlists proved equal to the RTL, and the benches of
# revisions 0x02, 0x03 and 0x07 on their patched RTL (eco/eco1.mk,
# eco/eco3.mk, eco/eco4.mk).
# Coverage and mutants run on revision 0x07, the current one. Revisions
# 0x01 to 0x03 clear the read data held for the pclk side with rst_n: their
# reset run fails (open in the pending list), and with it their coverage and
# mutants, which need every run to pass.
ci: model four-state four-state-bad ci-function ci-flow ci-floorplan ci-early ci-equivalence eco1-function eco1-floor-bench eco1-floor-bench-bad \
    eco3-function eco3-model eco3-reject-bench eco3-reject-bench-bad eco3-sources-bad eco4-model eco4-sources-bad

ci-function: eco4-sources
	cd $(ROOT) && signoff run signoff/hutia_uwd_eco4.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_hutia_uwd_eco4
	cd $(ROOT) && signoff run signoff/uwd_tile_eco4.toml --only lock,design,bench -j 8 --out build/signoff/ci_uwd_tile_eco4
	cd $(ROOT) && signoff run signoff/hutia_uwd.toml --only lock,design,bench -j 8 --out build/signoff/ci_hutia_uwd
	cd $(ROOT) && signoff run signoff/uwd_tile.toml --only lock,design,bench -j 8 --out build/signoff/ci_uwd_tile

# The top places against the tile's routed abstract.
ci-flow:
	$(MAKE) -C $(ROOT) uwd_tile-place uwd_tile-abstract
	$(MAKE) -C $(ROOT) hutia_uwd-place

ci-floorplan:
	$(MAKE) -C $(ROOT) hutia_uwd-check-levels hutia_uwd-check-bad

ci-early:
	$(MAKE) -C $(ROOT) uwd_tile-early TILE_STAGE=3_place
	$(MAKE) -C $(ROOT) hutia_uwd-early TOP_STAGE=3_place

# The top's placed netlist is proved against its synthesized netlist, and
# that against the RTL by the sign-off command's rtl check.
ci-equivalence:
	$(MAKE) -C $(ROOT) uwd_tile-equiv-placed hutia_uwd-equiv-synth equiv-placed-bad ci-rtl

# The rtl check wants the files of a whole run, routed layout included; the
# flow takes a few minutes to route both levels.
ci-rtl:
	$(MAKE) -C $(ROOT) uwd_tile-final hutia_uwd-final
	cd $(ROOT) && signoff run signoff/hutia_uwd.toml --only lock,design,rtl -j 8 --out build/signoff/ci_rtl_hutia_uwd

# ------------------------------------------------------------- sign-off
# Every level from the RTL to GDS, tile first, then the sign-off command on
# each and the project's own checks. A failure is the next work: make -k
# runs the rest and lists every miss.
# Each configuration's run writes its verdict to build/signoff/verdicts/
# and does not stop the build: a later stage starts from that run's
# parasitics whatever its verdict. signoff-verdicts, last, lists them and
# fails unless every one is SIGNOFF PASS.
SIGNOFF_CONFIGS = uwd_tile hutia_uwd hutia_uwd_eco1 uwd_tile_eco2 hutia_uwd_eco2 hutia_uwd_eco3 uwd_tile_eco4 hutia_uwd_eco4
VERDICTS        = $(ROOT)/build/signoff/verdicts

signoff: $(addprefix signoff-,$(SIGNOFF_CONFIGS)) own-checks own-checks-bad own-checks-eco1 own-checks-eco2 own-checks-eco3 \
         own-checks-eco4 eco3-sources-bad eco3-model eco3-reject-bench eco3-reject-bench-bad \
         eco4-sources-bad eco4-model
	$(MAKE) -C $(ROOT) signoff-verdicts

# $(call signoff_verdict,CONFIGURATION): one configuration's run, its
# output kept, its last line and exit status written as its verdict
define signoff_verdict
	@mkdir -p $(VERDICTS)
	@rm -f $(VERDICTS)/$(1).txt
	cd $(ROOT) && { signoff run signoff/$(1).toml -j 8 2>&1; echo "exit $$?"; } | tee $(VERDICTS)/$(1).log
	@{ grep '^SIGNOFF ' $(VERDICTS)/$(1).log | tail -1; tail -1 $(VERDICTS)/$(1).log; } > $(VERDICTS)/$(1).txt
endef

signoff-verdicts:
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  file=$(VERDICTS)/$$config.txt; \
	  if [ ! -f $$file ]; then echo "$$config: no verdict"; status=1; continue; fi; \
	  verdict=$$(head -1 $$file); echo "$$config: $$verdict ($$(tail -1 $$file))"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	done; exit $$status

signoff-uwd_tile:
	$(MAKE) -C $(ROOT) uwd_tile-final uwd_tile-abstract
	$(call signoff_verdict,uwd_tile)

signoff-hutia_uwd: signoff-uwd_tile
	$(MAKE) -C $(ROOT) hutia_uwd-final
	$(call signoff_verdict,hutia_uwd)

# Revision 0x02, the ECO on release 1.2's routed top (flow/hutia_uwd_eco1.mk)
signoff-hutia_uwd_eco1: signoff-hutia_uwd
	$(MAKE) -C $(ROOT) eco1-sources hutia_uwd_eco1-final
	$(call signoff_verdict,hutia_uwd_eco1)

# Release 1.4: the spare clusters of both levels (flow/eco2.mk), the tile
# first, whose eco2 views and GDS the top's configuration takes
signoff-uwd_tile_eco2: signoff-uwd_tile
	$(MAKE) -C $(ROOT) uwd_tile_eco2-final uwd_tile_eco2-abstract
	$(call signoff_verdict,uwd_tile_eco2)

signoff-hutia_uwd_eco2: signoff-uwd_tile_eco2 signoff-hutia_uwd_eco1
	$(MAKE) -C $(ROOT) hutia_uwd_eco2-final
	$(call signoff_verdict,hutia_uwd_eco2)

# Release 1.5: revision 0x03 in metal only on release 1.4's routed top
# (flow/hutia_uwd_eco3.mk), over the tile with spares
signoff-hutia_uwd_eco3: signoff-hutia_uwd_eco2
	$(MAKE) -C $(ROOT) eco3-sources hutia_uwd_eco3-final
	$(call signoff_verdict,hutia_uwd_eco3)

# Release 1.6: revision 0x07 in metal only on release 1.5's routed top
# (flow/hutia_uwd_eco4.mk), and the tile with spares in revision 0x07's
# bench
signoff-hutia_uwd_eco4: signoff-hutia_uwd_eco3 signoff-uwd_tile_eco4
	$(MAKE) -C $(ROOT) eco4-sources hutia_uwd_eco4-final
	$(call signoff_verdict,hutia_uwd_eco4)

signoff-uwd_tile_eco4: signoff-uwd_tile_eco2
	$(MAKE) -C $(ROOT) eco4-sources
	$(call signoff_verdict,uwd_tile_eco4)

own-checks:
	$(MAKE) -C $(ROOT) uwd_tile-slice uwd_tile-utilization TILE_STAGE=6_final
	$(MAKE) -C $(ROOT) uwd_tile-utilization TILE_STAGE=3_3_place_gp
	$(MAKE) -C $(ROOT) hutia_uwd-check-levels
	$(MAKE) -C $(ROOT) hutia_uwd-trees TOP_STAGE=6_final
	$(MAKE) -C $(ROOT) scan-flush-uwd_tile scan-flush-hutia_uwd four-state
	$(MAKE) -C $(ROOT) flat-timing clock-latency ir-tiles cell-classes

# Each tile's current in the top's IR analysis, at its supply pins, from
# the last whole sign-off run of the top. The bad case removes one tile's
# cuts from a copy of the analysis; the check must fail on it.
IR_TILES_RUN = $(ROOT)/build/signoff/hutia_uwd
IR_TILES_BAD = $(ROOT)/build/checks/bad/ir_tiles

ir-tiles:
	cd $(ROOT) && python3 scripts/ir_tiles.py $(IR_TILES_RUN)/layout/final.def $(IR_TILES_RUN)/ir build/uwd_tile/views/uwd_tile.lef

ir-tiles-bad:
	rm -rf $(IR_TILES_BAD) && mkdir -p $(IR_TILES_BAD)
	cp $(IR_TILES_RUN)/ir/VDD.tcl $(IR_TILES_RUN)/ir/VSS.tcl $(IR_TILES_RUN)/ir/VSS.current.csv $(IR_TILES_BAD)/
	python3 -c "import csv,sys,re; \
	  place=[(float(m.group(1))/1000,float(m.group(2))/1000) for m in re.finditer(r'- u_tile1 uwd_tile \+ \S+ \( (\d+) (\d+) \)', open('$(IR_TILES_RUN)/layout/final.def').read())][0]; \
	  rows=list(csv.reader(open('$(IR_TILES_RUN)/ir/VDD.current.csv'))); \
	  keep=[r for r in rows if not ({r[0],r[3]}=={'Metal5','TopMetal1'} and place[0]<=float(r[1])<=place[0]+519.84 and place[1]<=float(r[2])<=place[1]+1039.5)]; \
	  csv.writer(open('$(IR_TILES_BAD)/VDD.current.csv','w',newline='')).writerows(keep)"
	cd $(ROOT) && if python3 scripts/ir_tiles.py $(IR_TILES_RUN)/layout/final.def $(IR_TILES_BAD) build/uwd_tile/views/uwd_tile.lef; \
	  then echo "ir tiles passed an analysis without u_tile1's cuts"; exit 1; \
	  else echo "ir tiles failed an analysis without u_tile1's cuts, as it must"; fi
	cd $(ROOT) && if python3 scripts/ir_tiles.py $(IR_TILES_RUN)/layout/final.def $(IR_TILES_BAD)/missing build/uwd_tile/views/uwd_tile.lef; \
	  then echo "ir tiles passed a missing analysis"; exit 1; \
	  else echo "ir tiles failed a missing analysis, as it must"; fi

# The top's power on the workload and its placed cells, by unit, class and
# kind, from the last whole sign-off run of both levels and their final
# DEFs, with the causes of the repair buffers and the clock tree from the
# flow logs. The registers' clock-pin share comes from openroad runs of the
# script's own in POWER_WORK. The bad cases damage a copy of the top's power
# table: one SRAM's power raised by 1 mW, so that the rows no longer sum to
# the analysis total, and the column total_w renamed; a third case drops the
# tree latency row from a copy of tools/power_log_lines.tsv. Each must fail.
POWER_BUILD = $(ROOT)/build
POWER_WORK  = $(ROOT)/build/power_breakdown
POWER_BAD   = $(ROOT)/build/checks/bad/power_breakdown
POWER_BREAKDOWN = python3 $(ROOT)/scripts/power_breakdown.py --lef $(CELLS_LEFS) --lib $(CELLS_LIBS) \
                  --typ-lib $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --openroad $(OPENROAD)
POWER_BAD_SRAM = u_ring.g_bank[0].u_sram.u_macro

power-breakdown:
	$(POWER_BREAKDOWN) --clock-pins $(POWER_WORK)/clock_pins $(POWER_BUILD)

power-breakdown-bad:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@for case in sum column; do \
	  mkdir -p $(POWER_BAD)/$$case/signoff/hutia_uwd/power && \
	  ln -s $(POWER_BUILD)/hutia_uwd $(POWER_BUILD)/uwd_tile $(POWER_BAD)/$$case/ && \
	  ln -s $(POWER_BUILD)/signoff/uwd_tile $(POWER_BAD)/$$case/signoff/ && \
	  ln -s $(POWER_BUILD)/signoff/hutia_uwd/report.json $(POWER_BUILD)/signoff/hutia_uwd/activity \
	        $(POWER_BAD)/$$case/signoff/hutia_uwd/ || exit 1; \
	done
	awk -F'\t' -v OFS='\t' '$$1 == "$(POWER_BAD_SRAM)" { $$6 = $$6 + 0.001; n++ } { print } END { exit n != 1 }' \
	  $(POWER_BUILD)/signoff/hutia_uwd/power/instances.tsv > $(POWER_BAD)/sum/signoff/hutia_uwd/power/instances.tsv
	sed '1s/\ttotal_w$$/\ttotal/' $(POWER_BUILD)/signoff/hutia_uwd/power/instances.tsv \
	  > $(POWER_BAD)/column/signoff/hutia_uwd/power/instances.tsv
	@for case in "sum:rows sum to" "column:missing column total_w"; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  if $(POWER_BREAKDOWN) $(POWER_BAD)/$$name > $(POWER_BAD)/$$name.txt; \
	  then echo "power breakdown passed a power table with a damaged $$name"; exit 1; \
	  elif ! grep -q "power breakdown: FAIL.*$$expect" $(POWER_BAD)/$$name.txt; \
	  then echo "power breakdown failed the damaged $$name for another reason: `cat $(POWER_BAD)/$$name.txt`"; exit 1; \
	  else echo "power breakdown failed a power table with a damaged $$name, as it must: `cat $(POWER_BAD)/$$name.txt`"; fi; \
	done
	grep -v '^tree latency' $(ROOT)/tools/power_log_lines.tsv > $(POWER_BAD)/log_lines.tsv
	@if $(POWER_BREAKDOWN) --log-lines $(POWER_BAD)/log_lines.tsv $(POWER_BUILD) > $(POWER_BAD)/log_lines.txt; \
	then echo "power breakdown passed a log line table without its tree latency row"; exit 1; \
	elif ! grep -q "power breakdown: FAIL.*no row for tree latency" $(POWER_BAD)/log_lines.txt; \
	then echo "power breakdown failed the log line table for another reason: `cat $(POWER_BAD)/log_lines.txt`"; exit 1; \
	else echo "power breakdown failed a log line table without its tree latency row, as it must: `cat $(POWER_BAD)/log_lines.txt`"; fi

# The kit's extra DRC rules on the routed top, which the sign-off
# configuration leaves out as a release of over 10,000 cells does: the same
# configuration with the extra rules on, its drc check alone, in a folder of
# its own. It runs for over an hour, most of it on one core.
EXTRA_DRC = $(ROOT)/build/signoff/hutia_uwd_extra_drc

hutia_uwd-extra-drc:
	mkdir -p $(ROOT)/build/extra_drc
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ROOT)/signoff/hutia_uwd.toml > $(ROOT)/build/extra_drc/hutia_uwd.toml
	grep -q '^extra_rules = true$$' $(ROOT)/build/extra_drc/hutia_uwd.toml
	cd $(ROOT) && signoff run build/extra_drc/hutia_uwd.toml --only drc -j 4 --out $(EXTRA_DRC)

# Short excerpts of a whole make signoff run in runs/excerpts, paths made
# relative: make excerpts SIGNOFF_LOG=FILE EXCERPT_HEADER="Run NAME: ..."
excerpts:
	test -n "$(SIGNOFF_LOG)" && test -n "$(EXCERPT_HEADER)"
	python3 $(ROOT)/scripts/excerpts.py $(ROOT) $(SIGNOFF_LOG) $(ROOT)/runs/excerpts "$(EXCERPT_HEADER)"

# ------------------------------------------------------------- hand-off
# GDS, LEF, Liberty for each corner, netlists, SPEF and SDC of both levels
# from their final databases, with the clock latency and slice reports and
# a manifest, in build/handoff.
include $(ROOT)/tools/handoff.mk
