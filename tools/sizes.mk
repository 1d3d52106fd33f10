# ============================================================================
# sizes.mk  --  registers and logic of each top unit, for the size plan
# ============================================================================

ifndef TOOLS_SIZES_MK
TOOLS_SIZES_MK = 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk

.PHONY: unit-sizes

# Registers and logic of each top unit for the specification's size plan:
# each unit synthesized alone for area, registers counted in the top's netlist.
UNIT_SIZES = uwd_ingest uwd_queue uwd_ring uwd_context uwd_sched uwd_peak uwd_cordic uwd_report uwd_apb uwd_cfg
UNIT_DIR   = $(ROOT)/build/unit_sizes

unit-sizes: hutia_uwd-synth
	mkdir -p $(UNIT_DIR)
	cd $(ROOT) && for unit in $(UNIT_SIZES); do \
	  $(GATESYN) --top $$unit --lib $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(PLATFORM_DIR_IHP)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	    --lef $(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef --threads 1 --same-polarity \
	    --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_dl*' -o $(UNIT_DIR)/$$unit.v $(TOP_RTL) \
	    > $(UNIT_DIR)/$$unit.log 2>&1 || { tail -5 $(UNIT_DIR)/$$unit.log; exit 1; }; \
	done
	python3 $(ROOT)/scripts/unit_sizes.py $(ROOT)/build/hutia_uwd/synth/hutia_uwd.v $(UNIT_DIR) $(UNIT_SIZES)

endif
