# ============================================================================
# eco4.mk  --  the project's own checks of the metal-only stage eco4
# ============================================================================

# Revision 0x07 is made on release 1.5's routed top in metal only, with
# release 1.4's spare cells wired in; the tile stays release 1.4's
# (build/uwd_tile_eco2). The stage writes its final layout and the list of
# the spare cells that revision 0x07 uses, revision 0x03's among them,
# used_spares.tsv (scripts/used_spares.py reads it). The checks are those
# of eco3 (flow/eco3.mk) on the eco4 layout. They read their inputs as they
# stand and never remake them; a missing input fails the check:
#   eco4-trees       the reset, scan_en and clk trees with the spare
#                    buffers on them (flow/eco3/trees.tcl)
#   eco4-scan-flush  every chain of the top with its tiles traced and
#                    shifted; used spare flops on chains 4, 5 and 6 only,
#                    each on a chain, the pclk chain 7 at its length
#   eco4-spare-check the used cells wired in, every other spare on its
#                    ties, and the spare map with the used cells marked
# each with its -bad target, which must see the check fail. Every input
# can be pointed elsewhere on the command line: H4_RESULTS=... for the
# stage's results, H4_TILE_BUILD=... for the tile's, and
# SPARE_BUILD_uwd_tile=... for the tile's abstract that the spare check reads.

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/checks.mk
include $(ROOT)/tools/spares.mk

H4_BUILD        ?= $(ROOT)/build/hutia_uwd_eco4
H4_RESULTS      ?= $(H4_BUILD)/results
H4_CHECKS       ?= $(H4_BUILD)/checks
H4_REPORTS      ?= $(H4_BUILD)/reports
H4_USED         ?= $(H4_RESULTS)/used_spares.tsv
H4_TILE_BUILD   ?= $(ROOT)/build/uwd_tile_eco2
H4_TILE_RESULTS ?= $(H4_TILE_BUILD)/results
H4_TILE_VIEWS   ?= $(H4_TILE_BUILD)/views
H4_BAD           = $(CHECKS_BAD)/eco4
H4_CHECK_THREADS = 4
H4_SRAM          = RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: eco4-trees eco4-trees-bad eco4-scan-flush eco4-scan-flush-bad eco4-spare-check eco4-spare-check-bad own-checks-eco4

# $(call h4_inputs,NAME,FILES): fails unless every file is there
h4_inputs = @for file in $(2); do test -f $$file || { echo "$(1): no $$file"; exit 1; }; done

# ------------------------------------------------------------- trees
# As hutia_uwd-trees builds its layout script (flow/hutia_uwd.mk), with the
# eco2 tile's Liberty, which the eco4 top holds, and the eco3 check in
# place of flow/hutia_uwd/static_trees.tcl.
H4_TREES_LIBS = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(PLATFORM_DIR_IHP)/lib/$(H4_SRAM)_slow_1p08V_125C.lib $(H4_TILE_VIEWS)/uwd_tile_slow.lib
# $(call eco4_trees_script,SCRIPT,ODB,EXTRA LINES)
eco4_trees_script = printf '$(foreach lib,$(H4_TREES_LIBS),read_liberty $(lib)\n)read_db %s\nread_sdc %s\nsource %s\n$(3)source %s\n' \
	  $(2) $(ROOT)/constraints/hutia_uwd_flow.sdc $(PLATFORM_DIR_IHP)/setRC.tcl $(ROOT)/flow/eco3/trees.tcl > $(1)
H4_TREES_RUN = UWD_ROOT_DIR=$(ROOT) ECO3_USED=$(H4_USED)

eco4-trees: THREADS = $(H4_CHECK_THREADS)
eco4-trees:
	$(call h4_inputs,eco4-trees,$(H4_RESULTS)/6_final.odb $(H4_USED) $(H4_TREES_LIBS))
	mkdir -p $(H4_CHECKS)
	$(call eco4_trees_script,$(H4_CHECKS)/trees.tcl,$(H4_RESULTS)/6_final.odb,)
	$(call pnr_script,$(H4_CHECKS)/trees.tcl,$(H4_CHECKS)/trees.txt,$(H4_TREES_RUN))
	grep '^eco3 trees' $(H4_CHECKS)/trees.txt

# Two bad inputs: the foreign buffer of hutia_uwd-trees-bad (TOP_TREES_BAD,
# flow/hutia_uwd.mk) on the reset tree, and the reset tree's first spare
# buffer given 9 loads (flow/eco3/trees_bad.tcl).
eco4-trees-bad: THREADS = $(H4_CHECK_THREADS)
eco4-trees-bad:
	$(call h4_inputs,eco4-trees-bad,$(H4_RESULTS)/6_final.odb $(H4_USED) $(H4_TREES_LIBS))
	mkdir -p $(H4_BAD)
	$(call eco4_trees_script,$(H4_BAD)/trees_foreign.tcl,$(H4_RESULTS)/6_final.odb,$(TOP_TREES_BAD))
	@cd $(ROOT) && $(call expect_fail,eco4-trees-bad: foreign buffer,$(H4_BAD)/trees_foreign.out,\
	  ^eco3 trees: reset_tree: FAIL: foreign buffer load_slew_bad,\
	  $(H4_TREES_RUN) $(PNR) $(H4_BAD)/trees_foreign.tcl)
	$(call eco4_trees_script,$(H4_BAD)/trees_nine_loads.tcl,$(H4_RESULTS)/6_final.odb,source $(ROOT)/flow/eco3/trees_bad.tcl\n)
	@cd $(ROOT) && $(call expect_fail,eco4-trees-bad: nine loads,$(H4_BAD)/trees_nine_loads.out,\
	  ^eco3 trees: reset_tree: FAIL: spare buffer spare_[^ ]+: net [^ ]+ drives 9 loads,\
	  $(H4_TREES_RUN) $(PNR) $(H4_BAD)/trees_nine_loads.tcl)

# ------------------------------------------------------------- scan flush
# The top's chains with the eco2 tile, as scan-flush-hutia_uwd runs them
# (tools/checks.mk), the trace given the used list: new flops on chains
# 4, 5 and 6 only (chain 7 is clocked by pclk), chain 7 at release 1.4's
# 87 flops (run eco2-own-2).
H4_NEW_CHAINS    = 4,5,6
H4_FIXED_CHAINS  = 7=87
H4_FLUSH_OPTIONS = --used $(H4_USED) --new-chains $(H4_NEW_CHAINS) $(addprefix --fixed ,$(H4_FIXED_CHAINS))
H4_FLUSH_INPUTS  = $(H4_RESULTS)/6_final.v $(H4_TILE_RESULTS)/6_final.v $(H4_USED)

# $(call eco4_scan_flush,TOP,NETLIST,BLOCK NETLISTS,STEM): tools/checks.mk's
# scan_flush with the used options given to its trace
eco4_scan_flush = $(if $(findstring scripts/scan_flush.py ,$(call scan_flush,$(1),$(2),$(3),$(4))),\
  $(subst scripts/scan_flush.py ,scripts/scan_flush.py $(H4_FLUSH_OPTIONS) ,$(call scan_flush,$(1),$(2),$(3),$(4))),\
  $(error eco4: the scan_flush of tools/checks.mk calls no scripts/scan_flush.py))

eco4-scan-flush: $(CELL_MODELS)
	$(call h4_inputs,eco4-scan-flush,$(H4_FLUSH_INPUTS))
	mkdir -p $(H4_CHECKS)
	@$(call eco4_scan_flush,hutia_uwd,$(H4_RESULTS)/6_final.v,$(H4_TILE_RESULTS)/6_final.v,$(H4_CHECKS)/hutia_uwd_flush)

# The first used spare flop of the list taken off its chain, the link
# restored around it: the trace must find it on no chain.
eco4-scan-flush-bad: $(CELL_MODELS)
	$(call h4_inputs,eco4-scan-flush-bad,$(H4_FLUSH_INPUTS))
	mkdir -p $(H4_BAD)
	python3 $(ROOT)/scripts/scan_flush.py --break unstitch --used $(H4_USED) hutia_uwd $(H4_BAD)/hutia_uwd_unstitched.v \
	  $(H4_RESULTS)/6_final.v $(H4_TILE_RESULTS)/6_final.v
	@$(call expect_fail,eco4-scan-flush-bad: one used spare flop off its chain,$(H4_BAD)/hutia_uwd_unstitched.out,\
	  ^hutia_uwd: 1 flops or block chains on no chain$(comma) such as \[.spare_,\
	  $(call eco4_scan_flush,hutia_uwd,$(H4_BAD)/hutia_uwd_unstitched.v,$(H4_TILE_RESULTS)/6_final.v,$(H4_BAD)/hutia_uwd_unstitched))

# ------------------------------------------------------------- spare check
# The top's spare check as eco2-spare-check-hutia_uwd runs it (tools/spares.mk:
# the eco2 settings, bank count, area window and distance, since the cells
# stand as placed), with the used list; the map gains the used column.
H4_DEF     = $(H4_RESULTS)/6_final.def
H4_NETLIST = $(H4_RESULTS)/6_final.v

eco4-spare-check:
	$(call h4_inputs,eco4-spare-check,$(H4_DEF) $(H4_NETLIST) $(H4_USED))
	@$(call spare_check,hutia_uwd,$(H4_DEF),$(H4_NETLIST),$(H4_REPORTS)/spare_check.txt,$(H4_REPORTS)/spare_map.tsv,--used $(H4_USED))

# Bad inputs: the eco2 cases of tools/spares.mk on the eco4 layout, with the
# used list (moved and ninth take unused cells), and four of the used list:
#   unlisted  the list without its first cell, whose pins then break the
#             tie rules
#   stranger  the list with a cell that the layout lacks
#   unloaded  the first listed cell's outputs taken off their nets
#   tied      the first listed cell of use logic, flop or repeater with an
#             input moved back onto a tie net of its cluster
#   tiedall   the first cell of use logic_tie with every input on the tie
#             net that it keeps
H4_SPARE_BAD       = $(H4_BAD)/spares
H4_SPARE_DEF_CASES = moved ninth renamed far master empty unparsed unloaded tied tiedall
H4_SPARE_LINE_unloaded = ^ +used: spare_[^ ]+: no output drives a load$$
H4_SPARE_LINE_tied     = ^ +used: spare_[^ ]+ [A-Z0-9_]+ still on tie net spare_[gb][0-9]+_tie[0-9]+_net;
H4_SPARE_LINE_tiedall  = ^ +used: spare_[^ ]+ of use logic_tie takes no input off its ties$$
H4_SPARE_LINE_unlisted = ^ +ties: spare_[^ ]+ [A-Z0-9_]+($(comma) an output$(comma) drives net | on net [^ ]+$(comma) not a tie net of )
H4_SPARE_LINE_stranger = ^ +used: spare_[^ ]+ of the used list \(line [0-9]+\) is no spare cell of the DEF$$
h4_spare_line = $(if $(H4_SPARE_LINE_$(1)),$(H4_SPARE_LINE_$(1)),$(call SPARE_LINE_$(1),hutia_uwd))

# $(call h4_spare_bad,CASE,DEF,NETLIST,USED[,MORE ARGUMENTS])
h4_spare_bad = $(call expect_fail,eco4-spare-check-bad: $(1),$(H4_SPARE_BAD)/$(1).out,$(call h4_spare_line,$(1)),\
  $(call spare_check,hutia_uwd,$(2),$(3),$(H4_SPARE_BAD)/$(1).txt,$(H4_SPARE_BAD)/$(1).tsv,--used $(4) $(5)))

eco4-spare-check-bad:
	$(call h4_inputs,eco4-spare-check-bad,$(H4_DEF) $(H4_NETLIST) $(H4_USED))
	@mkdir -p $(H4_SPARE_BAD)
	@$(call spare_check,hutia_uwd,$(H4_DEF),$(H4_NETLIST),$(H4_SPARE_BAD)/good.txt,$(H4_SPARE_BAD)/good.tsv,--used $(H4_USED)) \
	  > $(H4_SPARE_BAD)/good.out 2>&1 \
	  || { tail -3 $(H4_SPARE_BAD)/good.out; echo "eco4-spare-check-bad: the good input fails, see $(H4_SPARE_BAD)/good.out"; exit 1; }
	@$(foreach case,$(H4_SPARE_DEF_CASES),\
	  $(SPARE_SCRIPT) --break $(case) --def $(H4_DEF) --netlist $(H4_NETLIST) $(call spare_inputs,hutia_uwd) --used $(H4_USED) \
	    --bad-def $(H4_SPARE_BAD)/$(case).def --bad-netlist $(H4_SPARE_BAD)/$(case).v || exit 1; \
	  $(call h4_spare_bad,$(case),$(H4_SPARE_BAD)/$(case).def,$(H4_SPARE_BAD)/$(case).v,$(H4_USED)); \
	  rm -f $(H4_SPARE_BAD)/$(case).def $(H4_SPARE_BAD)/$(case).v; )
	@$(foreach case,unlisted stranger,\
	  $(SPARE_SCRIPT) --break $(case) --def $(H4_DEF) --netlist $(H4_NETLIST) $(call spare_inputs,hutia_uwd) --used $(H4_USED) \
	    --bad-used $(H4_SPARE_BAD)/$(case)_used.tsv || exit 1; \
	  $(call h4_spare_bad,$(case),$(H4_DEF),$(H4_NETLIST),$(H4_SPARE_BAD)/$(case)_used.tsv); )
	@head -n -2 $(H4_DEF) > $(H4_SPARE_BAD)/cut.def
	@$(call h4_spare_bad,cut,$(H4_SPARE_BAD)/cut.def,$(H4_NETLIST),$(H4_USED))
	@rm -f $(H4_SPARE_BAD)/cut.def $(H4_SPARE_BAD)/missing.def
	@$(call h4_spare_bad,missing,$(H4_SPARE_BAD)/missing.def,$(H4_NETLIST),$(H4_USED))
	@$(call h4_spare_bad,window,$(H4_DEF),$(H4_NETLIST),$(H4_USED),--area 5.0 9.0)
	@$(call h4_spare_bad,count,$(H4_DEF),$(H4_NETLIST),$(H4_USED),--expect-clusters 1)

# ------------------------------------------------------------- all
own-checks-eco4: eco4-trees eco4-trees-bad eco4-scan-flush eco4-scan-flush-bad eco4-spare-check eco4-spare-check-bad \
                 eco4-four-state eco4-four-state-bad eco4-flat eco4-cells

# ------------------------------------------------------------- four-state, flat timing, cells
# As own-checks-eco3 runs them on release 1.5's layout, with the eco4 top:
#   four-state    the top's control outputs known after reset, on the eco4
#                 netlist with the eco2 tile's; its bad case holds
#                 apb_pready unknown, which must fail the run
#   flat timing   both corners and modes, top and tiles flat; the clock
#                 latency report holds the top flops' mean within 5 ps of
#                 release 1.5's
#   cells         the top's cell classes against 42,500 placed cells
# Release 1.5's top flops' mean at the slow corner, flat (run eco3-own-4)
H4_CLOCK_MEAN  = 3.880
H4_MEAN_WINDOW = 0.005
H4_FLAT        = $(H4_BUILD)/flat
H4_FOUR_STATE_FILES = $(CLOCK_GATE) $(SRAM_MODELS) $(CELL_MODELS) $(H4_TILE_RESULTS)/6_final.v \
                      $(H4_RESULTS)/6_final.v $(ROOT)/tests/fourstate/hutia_uwd_fourstate_tb.sv

.PHONY: eco4-four-state eco4-four-state-bad eco4-flat eco4-cells
eco4-four-state: $(CELL_MODELS)
	$(call h4_inputs,eco4-four-state,$(H4_RESULTS)/6_final.v $(H4_TILE_RESULTS)/6_final.v)
	mkdir -p $(H4_CHECKS)
	@$(call four_state,$(H4_CHECKS)/four_state,$(H4_FOUR_STATE_FILES),-nospecify +netlist)

eco4-four-state-bad: $(CELL_MODELS)
	$(call h4_inputs,eco4-four-state-bad,$(H4_RESULTS)/6_final.v $(H4_TILE_RESULTS)/6_final.v)
	@$(call expect_fail,eco4-four-state-bad,$(CHECKS_BAD)/eco4_four_state.out,$(FOUR_STATE_FAULT_LINE),\
	  $(call four_state,$(CHECKS_BAD)/eco4_four_state,$(H4_FOUR_STATE_FILES),-nospecify +netlist +force_x=apb_pready))

eco4-flat:
	$(call h4_inputs,eco4-flat,$(H4_RESULTS)/6_final.odb $(H4_TILE_RESULTS)/6_final.odb)
	$(MAKE) -C $(ROOT) flat-timing clock-latency FLAT_BUILD=$(H4_FLAT) FLAT_TOP_ODB=$(H4_RESULTS)/6_final.odb \
	  FLAT_TILE_ODB=$(H4_TILE_RESULTS)/6_final.odb CLOCK_MEAN=$(H4_CLOCK_MEAN) CLOCK_MEAN_WINDOW=$(H4_MEAN_WINDOW)

# Both levels' stage DEFs of release 1.3 with the eco4 top's and the eco2
# tile's final DEFs, as eco2-cells has them; the top's ECO cells as the
# eco1 check lists them (the eco3 and eco4 stages add none)
H4_CELLS_BUILD = $(H4_BUILD)/cells_build
eco4-cells:
	$(call h4_inputs,eco4-cells,$(H4_RESULTS)/6_final.def $(H4_TILE_RESULTS)/6_final.def)
	rm -rf $(H4_CELLS_BUILD) && mkdir -p $(H4_CELLS_BUILD)/hutia_uwd/results $(H4_CELLS_BUILD)/uwd_tile/results
	for file in 1_synth.v 1_synth.sdc 3_place.def 4_cts.def 5_1_grt.def 5_route.def; do \
	  ln -s $(TOP_RESULTS)/$$file $(H4_CELLS_BUILD)/hutia_uwd/results/ && \
	  ln -s $(ROOT)/build/uwd_tile/results/$$file $(H4_CELLS_BUILD)/uwd_tile/results/ || exit 1; done
	ln -s $(ROOT)/build/uwd_tile/views $(H4_CELLS_BUILD)/uwd_tile/views
	ln -s $(H4_RESULTS)/6_final.def $(H4_CELLS_BUILD)/hutia_uwd/results/6_final.def
	ln -s $(H4_TILE_RESULTS)/6_final.def $(H4_CELLS_BUILD)/uwd_tile/results/6_final.def
	$(CELL_CLASSES) --max-placed hutia_uwd=$(CELLS_TOP_TARGET) --added hutia_uwd=$(ROOT)/build/hutia_uwd_eco1/reports/eco_terms_cells.txt \
	  --out $(H4_BUILD)/cells $(H4_CELLS_BUILD)

