# ============================================================================
# spares.mk  --  the spare-cell check of each eco2 level, the spare map, and
#                the bad inputs that the check must fail
# ============================================================================
# The check reads one level's final DEF and netlist and checks what the
# architecture, Release 1.4, asks of its spare cells: every spare input on
# a tie net (a bank flop's CLK on its gate's output), no other spare output
# connected, at most 8 loads a tie net, the clusters' count and kinds, the
# spare area, and each register's distance to the nearest spare flop. It
# writes the spare map that the hand-off ships.

ifndef TOOLS_SPARES_MK
TOOLS_SPARES_MK = 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/checks.mk

SPARE_LEVELS = uwd_tile hutia_uwd

.PHONY: $(SPARE_LEVELS:%=eco2-spare-check-%) $(SPARE_LEVELS:%=eco2-spare-check-%-bad)

# ------------------------------------------------------------- inputs
# Each level's eco2 results; every input can be pointed elsewhere on the
# command line (SPARE_DEF_uwd_tile=..., SPARE_NETLIST_uwd_tile=...).
SPARE_BUILD_uwd_tile    ?= $(ROOT)/build/uwd_tile_eco2
SPARE_BUILD_hutia_uwd   ?= $(ROOT)/build/hutia_uwd_eco2
SPARE_DEF_uwd_tile      ?= $(SPARE_BUILD_uwd_tile)/results/6_final.def
SPARE_DEF_hutia_uwd     ?= $(SPARE_BUILD_hutia_uwd)/results/6_final.def
SPARE_NETLIST_uwd_tile  ?= $(SPARE_BUILD_uwd_tile)/results/6_final.v
SPARE_NETLIST_hutia_uwd ?= $(SPARE_BUILD_hutia_uwd)/results/6_final.v
SPARE_REPORTS_uwd_tile  ?= $(SPARE_BUILD_uwd_tile)/reports
SPARE_REPORTS_hutia_uwd ?= $(SPARE_BUILD_hutia_uwd)/reports

# Sizes and pin directions from the kit's cell LEF. The top's macros are
# the SRAM and the tile; the eco2 top holds the eco2 tile's abstract. Only
# their CLASS BLOCK is read, to leave them out of the standard-cell area.
SPARE_CELL_LEF  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SPARE_SRAM_LEF  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
SPARE_TILE_LEF  ?= $(SPARE_BUILD_uwd_tile)/views/uwd_tile.lef
SPARE_MACRO_LEFS_uwd_tile  ?=
SPARE_MACRO_LEFS_hutia_uwd ?= $(SPARE_SRAM_LEF) $(SPARE_TILE_LEF)

# Targets of Release 1.4: banks, the top 6 and the tile 2; spare area 1% to
# 2.5% of the standard-cell area without fill; every register at most
# 200 um from a spare flop. The cluster count is compared where it is set.
SPARE_BANKS_uwd_tile   = 2
SPARE_BANKS_hutia_uwd  = 6
SPARE_AREA             = 1.0 2.5
SPARE_MAX_DISTANCE     = 200
SPARE_EXPECT_CLUSTERS_uwd_tile  ?=
SPARE_EXPECT_CLUSTERS_hutia_uwd ?=

# 75 MB of DEF at the top reads in a few seconds; a run that takes longer
# than this has hung and fails.
SPARE_TIMEOUT = 300
SPARE_SCRIPT  = timeout $(SPARE_TIMEOUT) python3 $(ROOT)/scripts/spare_check.py

# $(call spare_inputs,LEVEL): the LEFs and settings of a level
spare_inputs = --lef $(SPARE_CELL_LEF) $(addprefix --macro-lef ,$(SPARE_MACRO_LEFS_$(1))) \
  --settings $(ROOT)/flow/eco2/$(1).json --max-distance $(SPARE_MAX_DISTANCE)

# $(call spare_check,LEVEL,DEF,NETLIST,REPORT,MAP[,MORE ARGUMENTS]), one shell
# line; fails unless the report ends in 'spare check: PASS'.
spare_check = $(SPARE_SCRIPT) --level $(1) --def $(2) --netlist $(3) $(call spare_inputs,$(1)) \
  --banks $(SPARE_BANKS_$(1)) --area $(SPARE_AREA) \
  $(if $(SPARE_EXPECT_CLUSTERS_$(1)),--expect-clusters $(SPARE_EXPECT_CLUSTERS_$(1))) \
  --out $(4) --map $(5) $(6)

$(SPARE_LEVELS:%=eco2-spare-check-%): eco2-spare-check-%:
	@$(call spare_check,$*,$(SPARE_DEF_$*),$(SPARE_NETLIST_$*),$(SPARE_REPORTS_$*)/spare_check.txt,$(SPARE_REPORTS_$*)/spare_map.tsv)

# ------------------------------------------------------------- bad inputs
# Damaged copies of a level's DEF and netlist, made by the check's own
# --break step, each with the line that its fault must bring:
#   moved     one spare input moved from its tie net onto an existing net
#   ninth     one tie net given a ninth load from its cluster's other ties
#   renamed   one group's cells and nets renamed to a bank past the last,
#             so that the bank count is one too many
#   far       every spare flop within 200 um of the register that is
#             farthest from one moved 400 um away from that register, so
#             that it has none within 200 um
#   master    one spare cell's master changed in the netlist alone
#   empty     every spare cell and net taken out
#   unparsed  one spare component's x coordinate damaged
# and, on the good copies: a DEF cut before its last two lines, a DEF that
# is not there, an area window that the spares miss (5% to 9%) and a
# cluster count that they miss (1). The good input must pass first, so
# that each failure comes from its fault alone.
SPARE_BAD ?= $(CHECKS_BAD)/spares
SPARE_BAD_CASES = moved ninth renamed far master empty unparsed

SPARE_LINE_moved    = ^ +ties: spare_[^ ]+ [A-Z0-9_]+ on net [^ ]+$(comma) not a tie net of g[0-9]+$$
SPARE_LINE_ninth    = ^ +ties: tie net spare_g[0-9]+_tie[0-9]+_net drives 9 loads$(comma) more than 8$$
SPARE_LINE_renamed  = ^ +clusters: bank count $(shell echo $$(($(SPARE_BANKS_$(1)) + 1)))$(comma) expected $(SPARE_BANKS_$(1)) \(--banks\)$$
SPARE_LINE_far      = ^ +distance: [0-9$(comma)]+ registers beyond $(SPARE_MAX_DISTANCE) um
SPARE_LINE_master   = ^ +netlist: spare_[^ ]+ is sg13g2_[a-z0-9_]+ in the netlist$(comma) sg13g2_[a-z0-9_]+ in the DEF$$
SPARE_LINE_empty    = ^ +input: no spare cell
SPARE_LINE_unparsed = ^ +input: unparsed DEF line [0-9]+ of
SPARE_LINE_cut      = ^ +input: DEF .* ends inside its NETS section
SPARE_LINE_missing  = ^ +input: no DEF 
SPARE_LINE_window   = ^ +area: spare area [0-9.]+ % is outside 5.00 % to 9.00 %
SPARE_LINE_count    = ^ +count: [0-9]+ clusters$(comma) expected 1$$

# $(call spare_bad,LEVEL,CASE,DEF,NETLIST[,MORE ARGUMENTS])
spare_bad = $(call expect_fail,eco2-spare-check-$(1)-bad: $(2),$(SPARE_BAD)/$(1)/$(2).out,$(call SPARE_LINE_$(2),$(1)),\
  $(call spare_check,$(1),$(3),$(4),$(SPARE_BAD)/$(1)/$(2).txt,$(SPARE_BAD)/$(1)/$(2).tsv,$(5)))

$(SPARE_LEVELS:%=eco2-spare-check-%-bad): eco2-spare-check-%-bad:
	@test -f $(SPARE_DEF_$*) -a -f $(SPARE_NETLIST_$*) \
	  || { echo "eco2-spare-check-$*-bad: no $(SPARE_DEF_$*) and $(SPARE_NETLIST_$*) to make the bad inputs from"; exit 1; }
	@mkdir -p $(SPARE_BAD)/$*
	@$(call spare_check,$*,$(SPARE_DEF_$*),$(SPARE_NETLIST_$*),$(SPARE_BAD)/$*/good.txt,$(SPARE_BAD)/$*/good.tsv) \
	  > $(SPARE_BAD)/$*/good.out 2>&1 \
	  || { tail -3 $(SPARE_BAD)/$*/good.out; echo "eco2-spare-check-$*-bad: the good input fails, see $(SPARE_BAD)/$*/good.out"; exit 1; }
	@$(foreach case,$(SPARE_BAD_CASES),\
	  $(SPARE_SCRIPT) --break $(case) --def $(SPARE_DEF_$*) --netlist $(SPARE_NETLIST_$*) $(call spare_inputs,$*) \
	    --bad-def $(SPARE_BAD)/$*/$(case).def --bad-netlist $(SPARE_BAD)/$*/$(case).v || exit 1; \
	  $(call spare_bad,$*,$(case),$(SPARE_BAD)/$*/$(case).def,$(SPARE_BAD)/$*/$(case).v); \
	  rm -f $(SPARE_BAD)/$*/$(case).def $(SPARE_BAD)/$*/$(case).v; )
	@head -n -2 $(SPARE_DEF_$*) > $(SPARE_BAD)/$*/cut.def
	@$(call spare_bad,$*,cut,$(SPARE_BAD)/$*/cut.def,$(SPARE_NETLIST_$*))
	@rm -f $(SPARE_BAD)/$*/cut.def $(SPARE_BAD)/$*/missing.def
	@$(call spare_bad,$*,missing,$(SPARE_BAD)/$*/missing.def,$(SPARE_NETLIST_$*))
	@$(call spare_bad,$*,window,$(SPARE_DEF_$*),$(SPARE_NETLIST_$*),--area 5.0 9.0)
	@$(call spare_bad,$*,count,$(SPARE_DEF_$*),$(SPARE_NETLIST_$*),--expect-clusters 1)

endif
