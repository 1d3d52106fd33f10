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
