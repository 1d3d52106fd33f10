# ============================================================================
# checks.mk  --  scan flush and four-state simulations
# ============================================================================

ifndef TOOLS_CHECKS_MK
TOOLS_CHECKS_MK = 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk

.PHONY: scan-flush-uwd_tile scan-flush-hutia_uwd scan-flush-uwd_tile-bad scan-flush-hutia_uwd-bad
.PHONY: four-state four-state-bad

# ------------------------------------------------------------- simulator
PDK_ROOT       ?= /opt/pdk
CHECKS_BUILD    = $(ROOT)/build/checks
CHECKS_TIMEOUT  = 900
SIM             = timeout $(CHECKS_TIMEOUT) nice poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps

SRAM_MODEL_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS     = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CLOCK_GATE      = $(ROOT)/tests/scan/sg13g2_slgcp_1.v

# ------------------------------------------------------------- cell models
# Made from the Liberty at run time, each flop a nonblocking register. The
# kit's Verilog models do not compile in poppy, and their flops change Q at
# once, so a flop on a later clock branch takes its neighbour's new value.
CELL_LIBERTY    = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_MODELS     = $(CHECKS_BUILD)/sg13g2_cells.v

$(CELL_MODELS): $(CELL_LIBERTY)
	mkdir -p $(CHECKS_BUILD)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# ------------------------------------------------------------- scan flush
# Netlists of the last stage; the top's instantiates the tile's.
SCAN_TILE_NETLIST ?= $(ROOT)/build/uwd_tile/results/6_final.v
SCAN_TOP_NETLIST  ?= $(ROOT)/build/hutia_uwd/results/6_final.v

# $(call scan_flush,TOP,NETLIST,BLOCK NETLISTS,STEM)
# Traces the chains, then shifts them; fails on a missing netlist, a broken
# chain, a wrong bit, or a log without its closing line.
define scan_flush
	( for netlist in $(2) $(3); do \
	    test -f $$netlist || { echo "scan flush: no netlist $$netlist"; exit 1; }; \
	  done; \
	  python3 $(ROOT)/scripts/scan_flush.py $(1) $(4).chains $(2) $(3) || exit 1; \
	  $(SIM) --top $(1)_flush_tb -nospecify $(CELL_MODELS) $(CLOCK_GATE) $(SRAM_MODELS) $(3) $(2) \
	    $(ROOT)/tests/scan/scan_flush_check.sv $(ROOT)/tests/scan/$(1)_flush_tb.sv \
	    +chains=$(4).chains > $(4).log 2>&1; status=$$?; \
	  grep '^scan flush:' $(4).log; \
	  test $$status -eq 0 && grep -q '^scan flush: [0-9]* shift cycles' $(4).log && ! grep -q '^ERROR' $(4).log \
	    || { echo "scan flush: $(1) failed, see $(4).log"; exit 1; } )
endef

# $(call scan_flush_bad,TOP,NETLIST,BLOCK NETLISTS): one chain link cut, then
# one flop's scan enable cut; the check must fail on both.
define scan_flush_bad
	for fault in link enable; do \
	  python3 $(ROOT)/scripts/scan_flush.py --break $$fault $(1) $(CHECKS_BUILD)/$(1)_$$fault.v $(2) $(3) || exit 1; \
	  if $(call scan_flush,$(1),$(CHECKS_BUILD)/$(1)_$$fault.v,$(3),$(CHECKS_BUILD)/$(1)_$$fault); then \
	    echo "scan flush passed the netlist with one $$fault cut"; exit 1; \
	  else echo "scan flush failed the netlist with one $$fault cut, as it must"; fi; \
	done
endef

scan-flush-uwd_tile: $(CELL_MODELS)
	@$(call scan_flush,uwd_tile,$(SCAN_TILE_NETLIST),,$(CHECKS_BUILD)/uwd_tile_flush)

scan-flush-hutia_uwd: $(CELL_MODELS)
	@$(call scan_flush,hutia_uwd,$(SCAN_TOP_NETLIST),$(SCAN_TILE_NETLIST),$(CHECKS_BUILD)/hutia_uwd_flush)

scan-flush-uwd_tile-bad: $(CELL_MODELS)
	@$(call scan_flush_bad,uwd_tile,$(SCAN_TILE_NETLIST),)

scan-flush-hutia_uwd-bad: $(CELL_MODELS)
	@$(call scan_flush_bad,hutia_uwd,$(SCAN_TOP_NETLIST),$(SCAN_TILE_NETLIST))

# ------------------------------------------------------------- four-state
FOUR_STATE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
FOUR_STATE_FILES  = $(CLOCK_GATE) $(SRAM_MODELS) $(addprefix $(ROOT)/,$(FOUR_STATE_RTL)) \
                    $(ROOT)/tests/fourstate/hutia_uwd_fourstate_tb.sv
FOUR_STATE_CONTROLS = rpt_valid apb_pready apb_pslverr scan_out out_valid

# $(call four_state,STEM,FILES,SIMULATOR ARGUMENTS)
define four_state
	( mkdir -p $(CHECKS_BUILD); \
	  $(SIM) --top hutia_uwd_fourstate_tb $(2) $(3) > $(1).log 2>&1; status=$$?; \
	  grep '^four-state:' $(1).log; \
	  test $$status -eq 0 && grep -q '^four-state: [0-9]* checks of the control outputs, 0 unknown' $(1).log \
	    && ! grep -q '^ERROR' $(1).log \
	    || { echo "four-state: failed, see $(1).log"; exit 1; } )
endef

four-state:
	@$(call four_state,$(CHECKS_BUILD)/four_state,$(FOUR_STATE_FILES))

# Two kinds of bad input must fail the run: each control output held
# unknown in turn, and the RTL with the reset of the report FIFO's head
# valid removed, which leaves rpt_valid unknown from the unknown start.
LOST_RESET_RTL = $(CHECKS_BUILD)/lost_reset/uwd_report.sv

four-state-bad:
	@for control in $(FOUR_STATE_CONTROLS); do \
	  if $(call four_state,$(CHECKS_BUILD)/four_state_$$control,$(FOUR_STATE_FILES),+force_x=$$control); then \
	    echo "four-state passed with $$control unknown"; exit 1; \
	  else echo "four-state failed with $$control unknown, as it must"; fi; \
	done
	@mkdir -p $(dir $(LOST_RESET_RTL))
	@sed '/^ *head_valid *<= *1.b0;$$/d' $(ROOT)/rtl/uwd_report.sv > $(LOST_RESET_RTL)
	@! cmp -s $(ROOT)/rtl/uwd_report.sv $(LOST_RESET_RTL) || { echo "four-state: no reset of head_valid to remove"; exit 1; }
	@if $(call four_state,$(CHECKS_BUILD)/four_state_lost_reset,$(subst $(ROOT)/rtl/uwd_report.sv,$(LOST_RESET_RTL),$(FOUR_STATE_FILES))); then \
	  echo "four-state passed the RTL with a lost reset"; exit 1; \
	else echo "four-state failed the RTL with a lost reset, as it must"; fi

endif
