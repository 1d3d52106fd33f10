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

.PHONY: all model cases function ci ci-function ci-flow ci-early ci-floorplan ci-equivalence
.PHONY: signoff signoff-uwd_tile signoff-hutia_uwd handoff own-checks
.DEFAULT_GOAL := all

all: uwd_tile-abstract hutia_uwd-grt

# ------------------------------------------------------------- model
model:
	cd $(ROOT) && python3 -m pytest -q model

cases:
	cd $(ROOT) && python3 model/gen_cases.py

# ------------------------------------------------------------- function
function:
	cd $(ROOT) && signoff run signoff/hutia_uwd.toml --only lock,design,bench -j 4 --out build/signoff/function_hutia_uwd
	cd $(ROOT) && signoff run signoff/uwd_tile.toml --only lock,design,bench -j 4 --out build/signoff/function_uwd_tile


# ------------------------------------------------------------- CI
# What every landing must pass: model, bench with coverage and mutants, both
# levels through placement with their constraints, floorplan and scan targets
# checked, the placed netlists proved equal to the RTL.
ci: model four-state four-state-bad ci-function ci-flow ci-floorplan ci-early ci-equivalence

ci-function:
	cd $(ROOT) && signoff run signoff/hutia_uwd.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_hutia_uwd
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

ci-equivalence:
	$(MAKE) -C $(ROOT) uwd_tile-equiv-placed hutia_uwd-equiv-placed equiv-placed-bad

# ------------------------------------------------------------- sign-off
# Every level from the RTL to GDS, tile first, then the sign-off command on
# each and the project's own checks. A failure is the next work: make -k
# runs the rest and lists every miss.
signoff: signoff-uwd_tile signoff-hutia_uwd own-checks

signoff-uwd_tile:
	$(MAKE) -C $(ROOT) uwd_tile-final uwd_tile-abstract
	cd $(ROOT) && signoff run signoff/uwd_tile.toml -j 8

signoff-hutia_uwd: signoff-uwd_tile
	$(MAKE) -C $(ROOT) hutia_uwd-final
	cd $(ROOT) && signoff run signoff/hutia_uwd.toml -j 8

own-checks:
	$(MAKE) -C $(ROOT) uwd_tile-slice uwd_tile-utilization TILE_STAGE=6_final
	$(MAKE) -C $(ROOT) uwd_tile-utilization TILE_STAGE=3_3_place_gp
	$(MAKE) -C $(ROOT) hutia_uwd-check-levels
	$(MAKE) -C $(ROOT) scan-flush-uwd_tile scan-flush-hutia_uwd four-state
	$(MAKE) -C $(ROOT) flat-timing clock-latency

# ------------------------------------------------------------- hand-off
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels,
# with the clock latency report, in build/handoff.
HANDOFF = $(ROOT)/build/handoff

handoff: uwd_tile-abstract hutia_uwd-final clock-latency
	mkdir -p $(HANDOFF)/uwd_tile $(HANDOFF)/hutia_uwd
	cp $(ROOT)/build/uwd_tile/results/6_final.gds $(HANDOFF)/uwd_tile/uwd_tile.gds
	cp $(ROOT)/build/uwd_tile/results/6_final.v $(HANDOFF)/uwd_tile/uwd_tile.v
	cp $(ROOT)/build/uwd_tile/results/6_final.spef $(HANDOFF)/uwd_tile/uwd_tile.spef
	cp $(ROOT)/build/uwd_tile/views/uwd_tile.lef $(ROOT)/build/uwd_tile/views/uwd_tile_*.lib $(HANDOFF)/uwd_tile/
	cp $(ROOT)/constraints/uwd_tile_func.sdc $(ROOT)/constraints/uwd_tile_shift.sdc $(HANDOFF)/uwd_tile/
	sed '/set_driving_cell/d' $(ROOT)/constraints/hutia_uwd.sdc > $(HANDOFF)/hutia_uwd/hutia_uwd_views.sdc
	for corner in slow typ fast; do \
	  $(call pnr_script,flow/hutia_uwd/abstract.tcl,$(HANDOFF)/hutia_uwd/abstract_$$corner.log,\
	    ABSTRACT_ODB=$(ROOT)/build/hutia_uwd/results/6_final.odb ABSTRACT_SDC=$(HANDOFF)/hutia_uwd/hutia_uwd_views.sdc \
	    ABSTRACT_DIR=$(HANDOFF)/hutia_uwd TILE_VIEWS=$(ROOT)/build/uwd_tile/views PLATFORM_DIR=$(PLATFORM_DIR_IHP) \
	    ABSTRACT_CORNER=$$corner) || exit 1; \
	done
	cp $(ROOT)/build/hutia_uwd/results/6_final.gds $(HANDOFF)/hutia_uwd/hutia_uwd.gds
	cp $(ROOT)/build/hutia_uwd/results/6_final.v $(HANDOFF)/hutia_uwd/hutia_uwd.v
	cp $(ROOT)/build/hutia_uwd/results/6_final.spef $(HANDOFF)/hutia_uwd/hutia_uwd.spef
	cp $(ROOT)/constraints/hutia_uwd_func.sdc $(ROOT)/constraints/hutia_uwd_shift.sdc $(ROOT)/constraints/hutia_uwd.sdc $(HANDOFF)/hutia_uwd/
	cp $(ROOT)/build/flat/clock_latency.txt $(HANDOFF)/
