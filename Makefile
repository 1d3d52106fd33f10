# ============================================================================
# Makefile  --  Hutia-UWD build, tests and hand-off views
# ============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export ROOT

include $(ROOT)/tools/flow.mk
include $(ROOT)/flow/uwd_tile.mk
include $(ROOT)/flow/hutia_uwd.mk
include $(ROOT)/tools/checks.mk

.PHONY: all model cases function ci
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

