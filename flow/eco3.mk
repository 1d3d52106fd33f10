# ============================================================================
# eco3.mk  --  the project's own checks of the metal-only stage eco3
# ============================================================================

# Revision 0x03 is made on release 1.4's routed top in metal only, with
# release 1.4's spare cells wired in (architecture, Release 1.5); the tile
# stays release 1.4's (build/uwd_tile_eco2). The stage writes its final
# layout and the list of the spare cells that it uses, used_spares.tsv
# (scripts/used_spares.py reads it). The checks here read them as they
# stand and never remake them; a missing input fails the check:
#   eco3-trees       the reset, scan_en and clk trees with the spare
#                    buffers on them (flow/eco3/trees.tcl)
#   eco3-scan-flush  every chain of the top with its tiles traced and
#                    shifted; used spare flops on chains 4, 5 and 6 only,
#                    each on a chain, the pclk chain 7 at its length
#   eco3-spare-check the used cells wired in, every other spare on its
#                    ties, and the spare map with the used cells marked
# each with its -bad target, which must see the check fail. Every input
# can be pointed elsewhere on the command line: H3_RESULTS=... for the
# stage's results, H3_TILE_BUILD=... for the tile's, and
# SPARE_BUILD_uwd_tile=... for the tile's abstract that the spare check reads.

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/checks.mk
include $(ROOT)/tools/spares.mk

H3_BUILD        ?= $(ROOT)/build/hutia_uwd_eco3
H3_RESULTS      ?= $(H3_BUILD)/results
H3_CHECKS       ?= $(H3_BUILD)/checks
H3_REPORTS      ?= $(H3_BUILD)/reports
H3_USED         ?= $(H3_RESULTS)/used_spares.tsv
H3_TILE_BUILD   ?= $(ROOT)/build/uwd_tile_eco2
H3_TILE_RESULTS ?= $(H3_TILE_BUILD)/results
H3_TILE_VIEWS   ?= $(H3_TILE_BUILD)/views
H3_BAD           = $(CHECKS_BAD)/eco3
H3_CHECK_THREADS = 4
H3_SRAM          = RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: eco3-trees eco3-trees-bad eco3-scan-flush eco3-scan-flush-bad eco3-spare-check eco3-spare-check-bad own-checks-eco3

# $(call h3_inputs,NAME,FILES): fails unless every file is there
h3_inputs = @for file in $(2); do test -f $$file || { echo "$(1): no $$file"; exit 1; }; done

# ------------------------------------------------------------- trees
# As hutia_uwd-trees builds its layout script (flow/hutia_uwd.mk), with the
# eco2 tile's Liberty, which the eco3 top holds, and the eco3 check in
# place of flow/hutia_uwd/static_trees.tcl.
H3_TREES_LIBS = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(PLATFORM_DIR_IHP)/lib/$(H3_SRAM)_slow_1p08V_125C.lib $(H3_TILE_VIEWS)/uwd_tile_slow.lib
# $(call eco3_trees_script,SCRIPT,ODB,EXTRA LINES)
eco3_trees_script = printf '$(foreach lib,$(H3_TREES_LIBS),read_liberty $(lib)\n)read_db %s\nread_sdc %s\nsource %s\n$(3)source %s\n' \
	  $(2) $(ROOT)/constraints/hutia_uwd_flow.sdc $(PLATFORM_DIR_IHP)/setRC.tcl $(ROOT)/flow/eco3/trees.tcl > $(1)
H3_TREES_RUN = UWD_ROOT_DIR=$(ROOT) ECO3_USED=$(H3_USED)

eco3-trees: THREADS = $(H3_CHECK_THREADS)
eco3-trees:
	$(call h3_inputs,eco3-trees,$(H3_RESULTS)/6_final.odb $(H3_USED) $(H3_TREES_LIBS))
	mkdir -p $(H3_CHECKS)
	$(call eco3_trees_script,$(H3_CHECKS)/trees.tcl,$(H3_RESULTS)/6_final.odb,)
	$(call pnr_script,$(H3_CHECKS)/trees.tcl,$(H3_CHECKS)/trees.txt,$(H3_TREES_RUN))
	grep '^eco3 trees' $(H3_CHECKS)/trees.txt

# Two bad inputs: the foreign buffer of hutia_uwd-trees-bad (TOP_TREES_BAD,
# flow/hutia_uwd.mk) on the reset tree, and the reset tree's first spare
# buffer given 9 loads (flow/eco3/trees_bad.tcl).
eco3-trees-bad: THREADS = $(H3_CHECK_THREADS)
eco3-trees-bad:
	$(call h3_inputs,eco3-trees-bad,$(H3_RESULTS)/6_final.odb $(H3_USED) $(H3_TREES_LIBS))
	mkdir -p $(H3_BAD)
	$(call eco3_trees_script,$(H3_BAD)/trees_foreign.tcl,$(H3_RESULTS)/6_final.odb,$(TOP_TREES_BAD))
	@cd $(ROOT) && $(call expect_fail,eco3-trees-bad: foreign buffer,$(H3_BAD)/trees_foreign.out,\
	  ^eco3 trees: reset_tree: FAIL: foreign buffer load_slew_bad,\
	  $(H3_TREES_RUN) $(PNR) $(H3_BAD)/trees_foreign.tcl)
	$(call eco3_trees_script,$(H3_BAD)/trees_nine_loads.tcl,$(H3_RESULTS)/6_final.odb,source $(ROOT)/flow/eco3/trees_bad.tcl\n)
	@cd $(ROOT) && $(call expect_fail,eco3-trees-bad: nine loads,$(H3_BAD)/trees_nine_loads.out,\
	  ^eco3 trees: reset_tree: FAIL: spare buffer spare_[^ ]+: net [^ ]+ drives 9 loads,\
	  $(H3_TREES_RUN) $(PNR) $(H3_BAD)/trees_nine_loads.tcl)

# ------------------------------------------------------------- scan flush
# The top's chains with the eco2 tile, as scan-flush-hutia_uwd runs them
# (tools/checks.mk), the trace given the used list: new flops on chains
# 4, 5 and 6 only (chain 7 is clocked by pclk), chain 7 at release 1.4's
# 87 flops (run eco2-own-2).
H3_NEW_CHAINS    = 4,5,6
H3_FIXED_CHAINS  = 7=87
H3_FLUSH_OPTIONS = --used $(H3_USED) --new-chains $(H3_NEW_CHAINS) $(addprefix --fixed ,$(H3_FIXED_CHAINS))
H3_FLUSH_INPUTS  = $(H3_RESULTS)/6_final.v $(H3_TILE_RESULTS)/6_final.v $(H3_USED)

# $(call eco3_scan_flush,TOP,NETLIST,BLOCK NETLISTS,STEM): tools/checks.mk's
# scan_flush with the used options given to its trace
eco3_scan_flush = $(if $(findstring scripts/scan_flush.py ,$(call scan_flush,$(1),$(2),$(3),$(4))),\
  $(subst scripts/scan_flush.py ,scripts/scan_flush.py $(H3_FLUSH_OPTIONS) ,$(call scan_flush,$(1),$(2),$(3),$(4))),\
  $(error eco3: the scan_flush of tools/checks.mk calls no scripts/scan_flush.py))

eco3-scan-flush: $(CELL_MODELS)
	$(call h3_inputs,eco3-scan-flush,$(H3_FLUSH_INPUTS))
	mkdir -p $(H3_CHECKS)
	@$(call eco3_scan_flush,hutia_uwd,$(H3_RESULTS)/6_final.v,$(H3_TILE_RESULTS)/6_final.v,$(H3_CHECKS)/hutia_uwd_flush)

# The first used spare flop of the list taken off its chain, the link
# restored around it: the trace must find it on no chain.
eco3-scan-flush-bad: $(CELL_MODELS)
	$(call h3_inputs,eco3-scan-flush-bad,$(H3_FLUSH_INPUTS))
	mkdir -p $(H3_BAD)
	python3 $(ROOT)/scripts/scan_flush.py --break unstitch --used $(H3_USED) hutia_uwd $(H3_BAD)/hutia_uwd_unstitched.v \
	  $(H3_RESULTS)/6_final.v $(H3_TILE_RESULTS)/6_final.v
	@$(call expect_fail,eco3-scan-flush-bad: one used spare flop off its chain,$(H3_BAD)/hutia_uwd_unstitched.out,\
	  ^hutia_uwd: 1 flops or block chains on no chain$(comma) such as \[.spare_,\
	  $(call eco3_scan_flush,hutia_uwd,$(H3_BAD)/hutia_uwd_unstitched.v,$(H3_TILE_RESULTS)/6_final.v,$(H3_BAD)/hutia_uwd_unstitched))

# ------------------------------------------------------------- spare check
# The top's spare check as eco2-spare-check-hutia_uwd runs it (tools/spares.mk:
# the eco2 settings, bank count, area window and distance, since the cells
# stand as placed), with the used list; the map gains the used column.
H3_DEF     = $(H3_RESULTS)/6_final.def
H3_NETLIST = $(H3_RESULTS)/6_final.v

eco3-spare-check:
	$(call h3_inputs,eco3-spare-check,$(H3_DEF) $(H3_NETLIST) $(H3_USED))
	@$(call spare_check,hutia_uwd,$(H3_DEF),$(H3_NETLIST),$(H3_REPORTS)/spare_check.txt,$(H3_REPORTS)/spare_map.tsv,--used $(H3_USED))

# Bad inputs: the eco2 cases of tools/spares.mk on the eco3 layout, with the
# used list (moved and ninth take unused cells), and four of the used list:
#   unlisted  the list without its first cell, whose pins then break the
#             tie rules
#   stranger  the list with a cell that the layout lacks
#   unloaded  the first listed cell's outputs taken off their nets
#   tied      the first listed cell of use logic, flop or repeater with an
#             input moved back onto a tie net of its cluster
H3_SPARE_BAD       = $(H3_BAD)/spares
H3_SPARE_DEF_CASES = moved ninth renamed far master empty unparsed unloaded tied
H3_SPARE_LINE_unloaded = ^ +used: spare_[^ ]+: no output drives a load$$
H3_SPARE_LINE_tied     = ^ +used: spare_[^ ]+ [A-Z0-9_]+ still on tie net spare_[gb][0-9]+_tie[0-9]+_net;
H3_SPARE_LINE_unlisted = ^ +ties: spare_[^ ]+ [A-Z0-9_]+($(comma) an output$(comma) drives net | on net [^ ]+$(comma) not a tie net of )
H3_SPARE_LINE_stranger = ^ +used: spare_[^ ]+ of the used list \(line [0-9]+\) is no spare cell of the DEF$$
h3_spare_line = $(if $(H3_SPARE_LINE_$(1)),$(H3_SPARE_LINE_$(1)),$(call SPARE_LINE_$(1),hutia_uwd))

# $(call h3_spare_bad,CASE,DEF,NETLIST,USED[,MORE ARGUMENTS])
h3_spare_bad = $(call expect_fail,eco3-spare-check-bad: $(1),$(H3_SPARE_BAD)/$(1).out,$(call h3_spare_line,$(1)),\
  $(call spare_check,hutia_uwd,$(2),$(3),$(H3_SPARE_BAD)/$(1).txt,$(H3_SPARE_BAD)/$(1).tsv,--used $(4) $(5)))

eco3-spare-check-bad:
	$(call h3_inputs,eco3-spare-check-bad,$(H3_DEF) $(H3_NETLIST) $(H3_USED))
	@mkdir -p $(H3_SPARE_BAD)
	@$(call spare_check,hutia_uwd,$(H3_DEF),$(H3_NETLIST),$(H3_SPARE_BAD)/good.txt,$(H3_SPARE_BAD)/good.tsv,--used $(H3_USED)) \
	  > $(H3_SPARE_BAD)/good.out 2>&1 \
	  || { tail -3 $(H3_SPARE_BAD)/good.out; echo "eco3-spare-check-bad: the good input fails, see $(H3_SPARE_BAD)/good.out"; exit 1; }
	@$(foreach case,$(H3_SPARE_DEF_CASES),\
	  $(SPARE_SCRIPT) --break $(case) --def $(H3_DEF) --netlist $(H3_NETLIST) $(call spare_inputs,hutia_uwd) --used $(H3_USED) \
	    --bad-def $(H3_SPARE_BAD)/$(case).def --bad-netlist $(H3_SPARE_BAD)/$(case).v || exit 1; \
	  $(call h3_spare_bad,$(case),$(H3_SPARE_BAD)/$(case).def,$(H3_SPARE_BAD)/$(case).v,$(H3_USED)); \
	  rm -f $(H3_SPARE_BAD)/$(case).def $(H3_SPARE_BAD)/$(case).v; )
	@$(foreach case,unlisted stranger,\
	  $(SPARE_SCRIPT) --break $(case) --def $(H3_DEF) --netlist $(H3_NETLIST) $(call spare_inputs,hutia_uwd) --used $(H3_USED) \
	    --bad-used $(H3_SPARE_BAD)/$(case)_used.tsv || exit 1; \
	  $(call h3_spare_bad,$(case),$(H3_DEF),$(H3_NETLIST),$(H3_SPARE_BAD)/$(case)_used.tsv); )
	@head -n -2 $(H3_DEF) > $(H3_SPARE_BAD)/cut.def
	@$(call h3_spare_bad,cut,$(H3_SPARE_BAD)/cut.def,$(H3_NETLIST),$(H3_USED))
	@rm -f $(H3_SPARE_BAD)/cut.def $(H3_SPARE_BAD)/missing.def
	@$(call h3_spare_bad,missing,$(H3_SPARE_BAD)/missing.def,$(H3_NETLIST),$(H3_USED))
	@$(call h3_spare_bad,window,$(H3_DEF),$(H3_NETLIST),$(H3_USED),--area 5.0 9.0)
	@$(call h3_spare_bad,count,$(H3_DEF),$(H3_NETLIST),$(H3_USED),--expect-clusters 1)

# ------------------------------------------------------------- all
own-checks-eco3: eco3-trees eco3-trees-bad eco3-scan-flush eco3-scan-flush-bad eco3-spare-check eco3-spare-check-bad \
                 eco3-four-state eco3-four-state-bad eco3-flat eco3-cells

# ------------------------------------------------------------- four-state, flat timing, cells
# As own-checks-eco2 runs them on release 1.4's layout, with the eco3 top:
#   four-state    the top's control outputs known after reset, on the eco3
#                 netlist with the eco2 tile's; its bad case holds
#                 apb_pready unknown, which must fail the run
#   flat timing   both corners and modes, top and tiles flat; the clock
#                 latency report holds the top flops' mean within 5 ps of
#                 release 1.4's (architecture, Release 1.5)
#   cells         the top's cell classes against 42,500 placed cells
# Release 1.4's top flops' mean at the slow corner, flat (run eco2-own-2)
H3_CLOCK_MEAN  = 3.880
H3_MEAN_WINDOW = 0.005
H3_FLAT        = $(H3_BUILD)/flat
H3_FOUR_STATE_FILES = $(CLOCK_GATE) $(SRAM_MODELS) $(CELL_MODELS) $(H3_TILE_RESULTS)/6_final.v \
                      $(H3_RESULTS)/6_final.v $(ROOT)/tests/fourstate/hutia_uwd_fourstate_tb.sv

.PHONY: eco3-four-state eco3-four-state-bad eco3-flat eco3-cells
eco3-four-state: $(CELL_MODELS)
	$(call h3_inputs,eco3-four-state,$(H3_RESULTS)/6_final.v $(H3_TILE_RESULTS)/6_final.v)
	mkdir -p $(H3_CHECKS)
	@$(call four_state,$(H3_CHECKS)/four_state,$(H3_FOUR_STATE_FILES),-nospecify +netlist)

eco3-four-state-bad: $(CELL_MODELS)
	$(call h3_inputs,eco3-four-state-bad,$(H3_RESULTS)/6_final.v $(H3_TILE_RESULTS)/6_final.v)
	@$(call expect_fail,eco3-four-state-bad,$(CHECKS_BAD)/eco3_four_state.out,$(FOUR_STATE_FAULT_LINE),\
	  $(call four_state,$(CHECKS_BAD)/eco3_four_state,$(H3_FOUR_STATE_FILES),-nospecify +netlist +force_x=apb_pready))

eco3-flat:
	$(call h3_inputs,eco3-flat,$(H3_RESULTS)/6_final.odb $(H3_TILE_RESULTS)/6_final.odb)
	$(MAKE) -C $(ROOT) flat-timing clock-latency FLAT_BUILD=$(H3_FLAT) FLAT_TOP_ODB=$(H3_RESULTS)/6_final.odb \
	  FLAT_TILE_ODB=$(H3_TILE_RESULTS)/6_final.odb CLOCK_MEAN=$(H3_CLOCK_MEAN) CLOCK_MEAN_WINDOW=$(H3_MEAN_WINDOW)

# Both levels' stage DEFs of release 1.3 with the eco3 top's and the eco2
# tile's final DEFs, as eco2-cells has them; the top's ECO cells as the
# eco1 check lists them (the eco3 stage adds none)
H3_CELLS_BUILD = $(H3_BUILD)/cells_build
eco3-cells:
	$(call h3_inputs,eco3-cells,$(H3_RESULTS)/6_final.def $(H3_TILE_RESULTS)/6_final.def)
	rm -rf $(H3_CELLS_BUILD) && mkdir -p $(H3_CELLS_BUILD)/hutia_uwd/results $(H3_CELLS_BUILD)/uwd_tile/results
	for file in 1_synth.v 1_synth.sdc 3_place.def 4_cts.def 5_1_grt.def 5_route.def; do \
	  ln -s $(TOP_RESULTS)/$$file $(H3_CELLS_BUILD)/hutia_uwd/results/ && \
	  ln -s $(ROOT)/build/uwd_tile/results/$$file $(H3_CELLS_BUILD)/uwd_tile/results/ || exit 1; done
	ln -s $(ROOT)/build/uwd_tile/views $(H3_CELLS_BUILD)/uwd_tile/views
	ln -s $(H3_RESULTS)/6_final.def $(H3_CELLS_BUILD)/hutia_uwd/results/6_final.def
	ln -s $(H3_TILE_RESULTS)/6_final.def $(H3_CELLS_BUILD)/uwd_tile/results/6_final.def
	$(CELL_CLASSES) --max-placed hutia_uwd=$(CELLS_TOP_TARGET) --added hutia_uwd=$(ROOT)/build/hutia_uwd_eco1/reports/eco_terms_cells.txt \
	  --out $(H3_BUILD)/cells $(H3_CELLS_BUILD)

