# ============================================================================
# eco.mk  --  tool commands of the ECO's own synthesis
# ============================================================================
# $(call synthesize_cells,TOP,OUT.v,SDC,DONT_USE,FILES,LOG): one module of
# library cells, synthesised alone with gatesyn at the slow corner, with the
# same polarity of every register (flow/hutia_uwd_eco1.mk, the ECO's terms).

ifndef TOOLS_ECO_MK
TOOLS_ECO_MK = 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk

define synthesize_cells
	cd $(ROOT) && nice $(GATESYN) --top $(1) --lib $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef --threads 4 $(addprefix --dont-use ,$(4)) \
	  --sdc $(3) --same-polarity -o $(2) $(5) > $(6) 2>&1 || (tail -30 $(6); exit 1)
	grep -E 'FLOW-040|PROOF-001' $(6)
endef

endif
