# ============================================================================
# hutia_uwd_eco1.mk  --  make targets of revision 0x02 as an ECO on the top
# ============================================================================

# Revision 0x02 (the energy floor) on the routed release 1.2 top, which
# make rebuilds from the frozen RTL and scripts:
#   synth    the patched RTL's synthesis by the frozen script: files.synth
#            of the ECO's configuration, against which equiv proves it
#   terms    eco/eco1/uwd_eco1_terms.sv synthesised alone (tools/eco.mk), and
#            its cell list
#   eco      flow/hutia_uwd_eco1/eco.tcl on release 1.2's final database:
#            build/hutia_uwd_eco1/results/6_1_fill.odb
#   final    the flow's report and GDS steps on it: 6_final.odb, .def, .gds,
#            .v and .spef
# The patched sources come from eco/eco1.mk (eco1-sources).

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/eco.mk

ECO1_BUILD   = $(ROOT)/build/hutia_uwd_eco1
ECO1_SYNTH   = $(ECO1_BUILD)/synth
ECO1_TERMS   = $(ECO1_BUILD)/terms
ECO1_RESULTS = $(ECO1_BUILD)/results
ECO1_STAMPS  = $(ECO1_BUILD)/stamps
ECO1_HOOKS   = $(ROOT)/flow/hutia_uwd_eco1
ECO1_RTL     = $(addprefix $(ECO1_BUILD)/src/,$(TOP_RTL))

.PHONY: hutia_uwd_eco1-synth hutia_uwd_eco1-terms hutia_uwd_eco1-eco hutia_uwd_eco1-final

# ------------------------------------------------------------- synthesis
# The frozen synthesis script on the patched RTL, as the top's own
$(ECO1_STAMPS)/synth.in: $(ECO1_BUILD)/src/.applied FORCE
	@mkdir -p $(ECO1_STAMPS)
	@echo "arrays $(TOP_SYNTH_ARRAYS)" > $@.settings
	$(call stamp,$@,$@.settings $(ECO1_RTL) $(TOP_SDC) $(ROOT)/tools/synth.tcl $(TOP_TILE_LIB) $(TOP_TILE_LEF) $(TOP_SRAM_LIB) $(TOP_SRAM_LEF))

$(ECO1_SYNTH)/hutia_uwd.v: THREADS = $(TOP_THREADS)
$(ECO1_SYNTH)/hutia_uwd.v: export SYNTH_ARRAYS = $(TOP_SYNTH_ARRAYS)
$(ECO1_SYNTH)/hutia_uwd.v: $(ECO1_STAMPS)/synth.in
	$(call synthesize,hutia_uwd,$(ECO1_SYNTH),$(TOP_SDC),$(ECO1_RTL),$(TOP_SRAM_LIB) $(TOP_TILE_LIB),$(TOP_SRAM_LEF) $(TOP_TILE_LEF),uwd_tile)

hutia_uwd_eco1-synth: $(ECO1_SYNTH)/hutia_uwd.v

# ------------------------------------------------------------- terms
# The new cells, synthesised alone with the top's cell rules: no scan flop
# (the ECO stage swaps), no delay cell, no latch, the same polarity.
ECO1_TERMS_SV  = $(ROOT)/eco/eco1/uwd_eco1_terms.sv
ECO1_TERMS_SDC = $(ROOT)/eco/eco1/uwd_eco1_terms.sdc
ECO1_DONT_USE  = sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

$(ECO1_STAMPS)/terms.in: FORCE
	@mkdir -p $(ECO1_STAMPS)
	@echo "dont_use $(ECO1_DONT_USE)" > $@.settings
	$(call stamp,$@,$@.settings $(ECO1_TERMS_SV) $(ECO1_TERMS_SDC) $(ECO1_HOOKS)/terms_cells.py $(ROOT)/flow/hutia_uwd_eco1.mk)

$(ECO1_TERMS)/cells.tcl: $(ECO1_STAMPS)/terms.in
	mkdir -p $(ECO1_TERMS)
	$(call synthesize_cells,uwd_eco1_terms,$(ECO1_TERMS)/terms.v,$(ECO1_TERMS_SDC),$(ECO1_DONT_USE),$(ECO1_TERMS_SV),$(ECO1_TERMS)/synth.log)
	python3 $(ECO1_HOOKS)/terms_cells.py $(ECO1_TERMS)/terms.v $@

hutia_uwd_eco1-terms: $(ECO1_TERMS)/cells.tcl

# ------------------------------------------------------------- the ECO stage
# Settings of eco.tcl, each with its reason:
#   clock target     the top flops' mean arrival of release 1.2 at the slow
#                    corner (specification, clocking section)
#   gate to flop     first guess of a gate, root and leaf buffer at the slow
#                    corner: 0.60 ns; the search measures each try
#   tap reach        band leaf nets within 200 um of a gate, and those where
#                    the unit's gates hang; 12 tried, each with 1 to 3 root
#                    buffers
#   buffers          buf_8 at the gated trees' roots and leaves, as the
#                    unit's gated trees; buf_4 in the reset and scan_en
#                    sub-trees, sized up by the repair where a limit binds
#   hold margin      the flow's 0.10 ns (config.mk), which sign-off keeps
#   new net layers   Metal2 and Metal3: with Metal4 and Metal5 free, new
#                    wires ran beside the clock feeds and band trees and the
#                    clk flops' mean arrival rose 25.5 ps on extracted wires;
#                    kept to Metal2 and Metal3, 6.2 ps. A spacing rule of
#                    two or three times the layers' own on the new nets made
#                    it 64 to 84 ps (1,700 to 4,900 nets moved aside).
ECO1_SETTINGS = ECO_CLOCK_TARGET_NS=3.874 ECO_GATE_TO_FLOP_NS=0.60 ECO_TAP_REACH_UM=200 ECO_TAP_TRIES=12 \
                ECO_CLOCK_ROOT=sg13g2_buf_8 ECO_CLOCK_LEAF=sg13g2_buf_8 ECO_TREE_BUFFER=sg13g2_buf_4 \
                ECO_HOLD_MARGIN_NS=0.10 ECO_NEW_NET_LAYERS=Metal2-Metal3
ECO1_BASE = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef

$(ECO1_STAMPS)/eco.in: $(TOP_RESULTS)/6_final.odb $(ECO1_TERMS)/cells.tcl FORCE
	@mkdir -p $(ECO1_STAMPS)
	@echo "$(ECO1_SETTINGS)" > $@.settings
	$(call stamp,$@,$@.settings $(ECO1_BASE) $(ECO1_TERMS)/cells.tcl $(ECO1_HOOKS)/eco.tcl $(TOP_HOOKS)/fastroute.tcl $(TOP_VIEW_FILES))

$(ECO1_RESULTS)/6_1_fill.odb: THREADS = $(TOP_THREADS)
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_STAMPS)/eco.in
	mkdir -p $(ECO1_RESULTS) $(ECO1_BUILD)/reports
	$(call pnr_script,flow/hutia_uwd_eco1/eco.tcl,$(ECO1_BUILD)/reports/eco.log,\
	  $(ECO1_SETTINGS) ECO_OUT=$(ECO1_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR_IHP) \
	  ECO_SLOW_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/uwd_tile_slow.lib" \
	  ECO_FAST_LIBS="$(PLATFORM_DIR_IHP)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(TOP_TILE_VIEWS)/uwd_tile_fast.lib" \
	  ECO_BASE_ODB=$(TOP_RESULTS)/6_final.odb ECO_BASE_SDC=$(TOP_RESULTS)/6_final.sdc ECO_BASE_SPEF=$(TOP_RESULTS)/6_final.spef \
	  ECO_CELLS_TCL=$(ECO1_TERMS)/cells.tcl ECO_TOP_HOOKS=$(TOP_HOOKS) ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8")
	mv $(addprefix $(ECO1_RESULTS)/,eco_report.txt eco_new_flops.txt eco_terms_cells.txt eco_rerouted.txt eco_route_drc.rpt) \
	  $(ECO1_BUILD)/reports/
	cat $(ECO1_BUILD)/reports/eco_report.txt

hutia_uwd_eco1-eco: $(ECO1_RESULTS)/6_1_fill.odb

# ------------------------------------------------------------- final
# The flow's report and GDS steps, as the top's final stage, on the ECO's
# database; the tile's GDS is merged in.
ECO1_ORFS = $(call orfs,$(TOP_CONFIG),$(ECO1_BUILD),$(1) THREADS=$(TOP_THREADS) NUM_CORES=$(TOP_THREADS) TILE_VIEWS=$(TOP_TILE_VIEWS))

$(ECO1_STAMPS)/final.in: $(ECO1_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$@,$(ECO1_RESULTS)/6_1_fill.odb $(TOP_STAGE_FILES) $(TOP_TILE_RESULTS)/6_final.gds $(PLATFORM_DIR_IHP)/gds/$(TOP_SRAM).gds)

$(ECO1_RESULTS)/6_final.odb: THREADS = $(TOP_THREADS)
$(ECO1_RESULTS)/6_final.odb: $(ECO1_STAMPS)/final.in
	$(call ECO1_ORFS,do-6_report do-gds)
	printf 'read_db %s\nwrite_verilog %s\n' $@ $(@:.odb=.v) > $(@:.odb=.v).tcl
	$(PNR) $(@:.odb=.v).tcl > $(@:.odb=.v).log 2>&1 || (tail -20 $(@:.odb=.v).log; exit 1)
	rm -f $(@:.odb=.v).tcl

hutia_uwd_eco1-final: $(ECO1_RESULTS)/6_final.odb $(ECO1_SYNTH)/hutia_uwd.v

# ------------------------------------------------------------- own checks
# The project's own checks on the ECO's layout, each as the top's own runs
# it, with the ECO's database or netlist in place of release 1.2's:
#   trees         the clk reset and scan_en trees, sub-trees included
#   scan flush    every chain, the new flops included
#   four-state    the control outputs known after reset, on the netlist
#   flat timing   both corners and modes, the gate checks, recovery and
#                 removal; the clock latency report holds the flops' mean
#                 within 10 ps of release 1.2's and the new flops inside
#                 release 1.2's spread (architecture, Release 1.3)
#   cells         the top's placed cells without fill against 42,500
ECO1_CHECKS = $(ECO1_BUILD)/checks
ECO1_FLAT   = $(ECO1_BUILD)/flat
ECO1_NEW_FLOPS = $(ECO1_BUILD)/reports/eco_new_flops.txt
# Release 1.2's spread of the top flops at the slow corner, flat (run
# clean-signoff-5, clock latency report)
ECO1_NEW_LOW  = 3.714
ECO1_NEW_HIGH = 4.121
# The flops' mean within 10 ps of release 1.2's (architecture, Release 1.3)
ECO1_MEAN_WINDOW = 0.010

.PHONY: hutia_uwd_eco1-trees hutia_uwd_eco1-scan-flush hutia_uwd_eco1-four-state hutia_uwd_eco1-flat
.PHONY: hutia_uwd_eco1-clock-latency-bad hutia_uwd_eco1-cells own-checks-eco1 hutia_uwd_eco1-four-state-bad

hutia_uwd_eco1-trees: THREADS = $(TOP_THREADS)
hutia_uwd_eco1-trees: $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(ECO1_CHECKS)
	$(call top_trees_script,$(ECO1_CHECKS)/trees.tcl,$<,)
	$(call pnr_script,$(ECO1_CHECKS)/trees.tcl,$(ECO1_CHECKS)/trees.txt,UWD_ROOT_DIR=$(ROOT))
	grep '^static trees' $(ECO1_CHECKS)/trees.txt

hutia_uwd_eco1-scan-flush: $(CELL_MODELS) $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(ECO1_CHECKS)
	@$(call scan_flush,hutia_uwd,$(ECO1_RESULTS)/6_final.v,$(SCAN_TILE_NETLIST),$(ECO1_CHECKS)/hutia_uwd_flush)

# On the netlist the chains' last flops drive scan_out, an inserted port
# that the bench leaves out there (+netlist). The bad case holds apb_pready
# unknown, which must fail the run.
ECO1_FOUR_STATE_FILES = $(CLOCK_GATE) $(SRAM_MODELS) $(CELL_MODELS) $(SCAN_TILE_NETLIST) \
                        $(ECO1_RESULTS)/6_final.v $(ROOT)/tests/fourstate/hutia_uwd_fourstate_tb.sv

hutia_uwd_eco1-four-state: $(CELL_MODELS) $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(ECO1_CHECKS)
	@$(call four_state,$(ECO1_CHECKS)/four_state,$(ECO1_FOUR_STATE_FILES),-nospecify +netlist)

hutia_uwd_eco1-four-state-bad: $(CELL_MODELS) $(ECO1_RESULTS)/6_final.odb
	@$(call expect_fail,hutia_uwd_eco1-four-state-bad,$(CHECKS_BAD)/eco1_four_state.out,$(FOUR_STATE_FAULT_LINE),\
	  $(call four_state,$(CHECKS_BAD)/eco1_four_state,$(ECO1_FOUR_STATE_FILES),-nospecify +netlist +force_x=apb_pready))

hutia_uwd_eco1-flat: $(ECO1_RESULTS)/6_final.odb
	$(MAKE) -C $(ROOT) flat-timing clock-latency FLAT_BUILD=$(ECO1_FLAT) FLAT_TOP_ODB=$(ECO1_RESULTS)/6_final.odb \
	  CLOCK_MEAN_WINDOW=$(ECO1_MEAN_WINDOW) CLOCK_WITHIN="--within $(ECO1_NEW_FLOPS) $(ECO1_NEW_LOW) $(ECO1_NEW_HIGH)"

# The window must fail on a bad input: the new flops held to a window that
# ends 100 ps under their spread's top.
hutia_uwd_eco1-clock-latency-bad: hutia_uwd_eco1-flat
	@mkdir -p $(CHECKS_BAD)
	@$(call expect_fail,hutia_uwd_eco1-clock-latency-bad,$(CHECKS_BAD)/eco1_clock_window.out,pins of .* outside 3.714 to 3.75 ns,\
	  $(CLOCK_LATENCY) --max-latency $(CLOCK_MAX_LATENCY) --max-skew $(CLOCK_MAX_SKEW) --within $(ECO1_NEW_FLOPS) 3.714 3.75 \
	    --out $(CHECKS_BAD)/eco1_clock_window.txt $(foreach corner,$(FLAT_CORNERS),$(ECO1_FLAT)/reports/clock_arrival_$(corner).tsv))

# The top's stage DEFs of release 1.2 with the ECO's final DEF, so that the
# classes see the ECO's cells arrive at the last stage.
ECO1_CELLS_BUILD = $(ECO1_BUILD)/cells_build
hutia_uwd_eco1-cells: $(ECO1_RESULTS)/6_final.odb
	rm -rf $(ECO1_CELLS_BUILD) && mkdir -p $(ECO1_CELLS_BUILD)/hutia_uwd/results
	ln -s $(ROOT)/build/uwd_tile $(ECO1_CELLS_BUILD)/uwd_tile
	for file in 1_synth.v 1_synth.sdc 3_place.def 4_cts.def 5_1_grt.def 5_route.def; do \
	  ln -s $(TOP_RESULTS)/$$file $(ECO1_CELLS_BUILD)/hutia_uwd/results/ || exit 1; done
	ln -s $(ECO1_RESULTS)/6_final.def $(ECO1_CELLS_BUILD)/hutia_uwd/results/6_final.def
	$(CELL_CLASSES) --max-placed hutia_uwd=$(CELLS_TOP_TARGET) --added hutia_uwd=$(ECO1_BUILD)/reports/eco_terms_cells.txt \
	  --out $(ECO1_BUILD)/cells $(ECO1_CELLS_BUILD)

own-checks-eco1: hutia_uwd_eco1-trees hutia_uwd_eco1-scan-flush hutia_uwd_eco1-four-state hutia_uwd_eco1-four-state-bad hutia_uwd_eco1-flat \
                 hutia_uwd_eco1-clock-latency-bad hutia_uwd_eco1-cells

# ------------------------------------------------------------- extra rules
# The kit's extra DRC rules on the ECO's final GDS, once for the release, as
# hutia_uwd-extra-drc runs them on the top (Makefile): over an hour, most of
# it on one core.
ECO1_EXTRA_DRC = $(ROOT)/build/signoff/hutia_uwd_eco1_extra_drc

hutia_uwd_eco1-extra-drc:
	mkdir -p $(ECO1_BUILD)/extra_drc
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ROOT)/signoff/hutia_uwd_eco1.toml > $(ECO1_BUILD)/extra_drc/hutia_uwd_eco1.toml
	grep -q '^extra_rules = true$$' $(ECO1_BUILD)/extra_drc/hutia_uwd_eco1.toml
	cd $(ROOT) && signoff run $(ECO1_BUILD)/extra_drc/hutia_uwd_eco1.toml --only drc -j 4 --out $(ECO1_EXTRA_DRC)

# ------------------------------------------------------------- floor bench
# The accesses to PROFp_FLOOR during and in the first cycle after each
# reset (eco/eco1/hutia_uwd_floor_tb.sv), on the patched RTL. The sign-off
# command runs it as an extra bench in coverage and mutants only; this
# target runs it on its own, and make ci runs it.
ECO1_FLOOR_BENCH = $(ROOT)/eco/eco1/hutia_uwd_floor_tb.sv

# $(call eco1_floor_bench,RTL FILES,LOG)
define eco1_floor_bench
	( $(SIM) --top hutia_uwd_floor_tb $(CLOCK_GATE) $(SRAM_MODELS) $(1) $(ECO1_FLOOR_BENCH) +test=floor_resets \
	    > $(2) 2>&1; status=$$?; \
	  tail -3 $(2); \
	  test $$status -eq 0 && test "$$(grep -E '^BENCH (PASS|FAIL)' $(2))" = "BENCH PASS" \
	    || { echo "eco1 floor bench: failed, see $(2)"; exit 1; } )
endef

.PHONY: eco1-floor-bench eco1-floor-bench-bad
eco1-floor-bench: eco1-sources
	mkdir -p $(ECO1_CHECKS)
	@$(call eco1_floor_bench,$(ECO1_RTL),$(ECO1_CHECKS)/floor_bench.log)

# The bench must fail on release 1.2's RTL, where the floor words are
# undefined and end with apb_pslverr.
eco1-floor-bench-bad: eco1-sources
	@$(call expect_fail,eco1-floor-bench-bad,$(CHECKS_BAD)/eco1_floor_bench.out,^BENCH FAIL,\
	  $(call eco1_floor_bench,$(addprefix $(ROOT)/,$(TOP_RTL)),$(CHECKS_BAD)/eco1_floor_bench.log))

# ------------------------------------------------------------- picture
# The ECO's cells among release 1.2's, by kind (picture.py says the colours)
hutia_uwd_eco1-picture: $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(ECO1_BUILD)/pictures
	python3 $(ECO1_HOOKS)/picture.py $(ECO1_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def \
	  $(ECO1_BUILD)/pictures/hutia_uwd_eco1_cells.png $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
