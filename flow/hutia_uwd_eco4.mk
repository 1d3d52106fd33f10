# ============================================================================
# hutia_uwd_eco4.mk  --  make targets of revision 0x07, metal only on the spares
# ============================================================================

# Revision 0x07 (the read data held through rst_n, ID 0x07) on release
# 1.5's routed top, in the metal and via layers alone:
#   synth    the patched RTL's synthesis by the frozen script: files.synth
#            of the configuration, against which equiv proves the layout
#   terms    eco/eco4/uwd_eco4_terms.sv synthesised alone with the kinds
#            that the spare clusters hold
#   stage    flow/eco4/eco4.tcl on release 1.5's final top:
#            build/hutia_uwd_eco4/results/6_1_fill.odb
#   final    the flow's report and GDS steps on it: 6_final.odb, .def, .gds,
#            .v and .spef
# The patched sources come from eco/eco4.mk (eco4-sources); the stage's own
# checks are in flow/eco4.mk.

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/eco.mk

H4_BUILD   = $(ROOT)/build/hutia_uwd_eco4
H4_SYNTH   = $(H4_BUILD)/synth
H4_TERMS   = $(H4_BUILD)/terms
H4_RESULTS = $(H4_BUILD)/results
H4_STAMPS  = $(H4_BUILD)/stamps
H4_HOOKS   = $(ROOT)/flow/eco4
H4_RTL     = $(addprefix $(H4_BUILD)/src/,$(TOP_RTL))
H4_THREADS = 8
# Release 1.5's routed top, and the tile's eco2 views that stay its macro
H4_BASE    = $(ROOT)/build/hutia_uwd_eco3/results
H4_VIEWS   = $(ROOT)/build/uwd_tile_eco2/views
H4_TILE_GDS = $(ROOT)/build/uwd_tile_eco2/results/6_final.gds
H4_VIEW_FILES = $(H4_VIEWS)/uwd_tile.lef $(foreach corner,slow typ fast,$(H4_VIEWS)/uwd_tile_$(corner).lib)
H4_TIMING_SDC = constraints/hutia_uwd_func.sdc constraints/hutia_uwd.sdc

.PHONY: hutia_uwd_eco4-synth hutia_uwd_eco4-terms hutia_uwd_eco4-stage hutia_uwd_eco4-final

# ------------------------------------------------------------- synthesis
# The frozen synthesis script on the patched RTL, as the top's own
$(H4_STAMPS)/synth.in: $(H4_BUILD)/src/.applied FORCE
	@mkdir -p $(H4_STAMPS)
	@echo "arrays $(TOP_SYNTH_ARRAYS)" > $@.settings
	$(call stamp,$@,$@.settings $(H4_RTL) $(TOP_SDC) $(ROOT)/tools/synth.tcl $(TOP_TILE_LIB) $(TOP_TILE_LEF) $(TOP_SRAM_LIB) $(TOP_SRAM_LEF))

$(H4_SYNTH)/hutia_uwd.v: THREADS = $(TOP_THREADS)
$(H4_SYNTH)/hutia_uwd.v: export SYNTH_ARRAYS = $(TOP_SYNTH_ARRAYS)
$(H4_SYNTH)/hutia_uwd.v: $(H4_STAMPS)/synth.in
	$(call synthesize,hutia_uwd,$(H4_SYNTH),$(TOP_SDC),$(H4_RTL),$(TOP_SRAM_LIB) $(TOP_TILE_LIB),$(TOP_SRAM_LEF) $(TOP_TILE_LEF),uwd_tile)

hutia_uwd_eco4-synth: $(H4_SYNTH)/hutia_uwd.v

# ------------------------------------------------------------- terms
# The terms, synthesised alone with the kinds that every spare group holds
# (architecture, Release 1.4: NAND2, NOR2, INV, MUX2, AOI21, OAI21, AOI22,
# XNOR2 and the buffers): every other cell of the library is left out.
H4_TERMS_SV  = $(ROOT)/eco/eco4/uwd_eco4_terms.sv
H4_TERMS_SDC = $(ROOT)/eco/eco4/uwd_eco4_terms.sdc
H4_KINDS     = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
               sg13g2_a22oi_1 sg13g2_xnor2_1 sg13g2_buf_2 sg13g2_buf_8
H4_PARENS    := ()"
H4_LIB_CELLS = $(shell tr '$(H4_PARENS)' '   ' < $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib | \
                 awk '$$1 == "cell" && $$2 ~ /^sg13g2_/ { print $$2 }')
H4_DONT_USE  = $(filter-out $(H4_KINDS),$(H4_LIB_CELLS))

$(H4_STAMPS)/terms.in: FORCE
	@mkdir -p $(H4_STAMPS)
	@echo "kinds $(H4_KINDS); dont_use $(H4_DONT_USE)" > $@.settings
	@test -n "$(filter sg13g2_nand3_1,$(H4_DONT_USE))" || { echo "eco4: no cell list read from the library"; exit 1; }
	$(call stamp,$@,$@.settings $(H4_TERMS_SV) $(H4_TERMS_SDC) $(ROOT)/flow/hutia_uwd_eco4.mk)

$(H4_TERMS)/terms.v: $(H4_STAMPS)/terms.in
	mkdir -p $(H4_TERMS)
	$(call synthesize_cells,uwd_eco4_terms,$@,$(H4_TERMS_SDC),$(H4_DONT_USE),$(H4_TERMS_SV),$(H4_TERMS)/synth.log)

hutia_uwd_eco4-terms: $(H4_TERMS)/terms.v

# ------------------------------------------------------------- the stage
# The settings are flow/eco4/hutia_uwd.json, each with its reason there.
# Metal2 and Metal3 for the new wires (Metal2 is vertical in this kit; the
# router reaches Metal1 pins from them), as in eco2.
H4_FILES = $(addprefix $(H4_HOOKS)/,eco4.tcl plan.py hutia_uwd.json) $(ROOT)/flow/eco3/wires.tcl $(H4_EARLIER_USED)

# Revision 0x03's spares, which stay in use
H4_EARLIER_USED = $(H4_BASE)/used_spares.tsv

$(H4_STAMPS)/stage.in: $(H4_BASE)/6_final.odb $(H4_TERMS)/terms.v FORCE
	@mkdir -p $(H4_STAMPS)
	@echo "threads $(H4_THREADS)" > $@.settings
	$(call stamp,$@,$@.settings $(H4_BASE)/6_final.odb $(H4_BASE)/6_1_fill.sdc $(H4_TERMS)/terms.v $(H4_FILES) \
	  $(addprefix $(ROOT)/,$(H4_TIMING_SDC)) $(ROOT)/flow/hutia_uwd/fastroute.tcl $(H4_VIEW_FILES))

$(H4_RESULTS)/6_1_fill.odb: THREADS = $(H4_THREADS)
$(H4_RESULTS)/6_1_fill.odb: $(H4_STAMPS)/stage.in
	rm -rf $(H4_RESULTS) && mkdir -p $(H4_RESULTS) $(H4_BUILD)/reports
	$(call pnr_script,flow/eco4/eco4.tcl,$(H4_BUILD)/reports/eco4.log,\
	  ECO4_OUT=$(H4_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR_IHP) ECO4_SETTINGS=$(H4_HOOKS)/hutia_uwd.json \
	  ECO4_SLOW_LIBS="$(PLATFORM_DIR_IHP)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(H4_VIEWS)/uwd_tile_slow.lib" \
	  ECO4_FAST_LIBS="$(PLATFORM_DIR_IHP)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(H4_VIEWS)/uwd_tile_fast.lib" \
	  ECO4_BASE_ODB=$(H4_BASE)/6_final.odb ECO4_BASE_SDC=$(H4_BASE)/6_1_fill.sdc ECO4_TIMING_SDC="$(H4_TIMING_SDC)" \
	  ECO4_PLANNER=$(H4_HOOKS)/plan.py ECO4_EARLIER_USED=$(H4_EARLIER_USED) ECO4_TERMS=$(H4_TERMS)/terms.v ECO4_FASTROUTE=$(ROOT)/flow/hutia_uwd/fastroute.tcl)
	grep -v '^\(tree sink\|branch\|rerouted\|cut back\|join\|route: round [0-9]*: \)' $(H4_RESULTS)/eco4_report.txt

hutia_uwd_eco4-stage: $(H4_RESULTS)/6_1_fill.odb

# ------------------------------------------------------------- final
# The flow's report and GDS steps, as the top's final stage, with the eco2
# tile's views and GDS
H4_ORFS = $(call orfs,$(ROOT)/flow/hutia_uwd/config.mk,$(H4_BUILD),$(1) THREADS=$(H4_THREADS) NUM_CORES=$(H4_THREADS) \
  TILE_VIEWS=$(H4_VIEWS) ADDITIONAL_GDS="$(PLATFORM_DIR_IHP)/gds/$(TOP_SRAM).gds $(H4_TILE_GDS)")

$(H4_STAMPS)/final.in: $(H4_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$@,$(H4_RESULTS)/6_1_fill.odb $(H4_RESULTS)/6_1_fill.sdc $(ROOT)/flow/hutia_uwd/config.mk \
	  $(H4_VIEW_FILES) $(H4_TILE_GDS) $(PLATFORM_DIR_IHP)/gds/$(TOP_SRAM).gds)

$(H4_RESULTS)/6_final.odb: THREADS = $(H4_THREADS)
$(H4_RESULTS)/6_final.odb: $(H4_STAMPS)/final.in
	$(call H4_ORFS,do-6_report do-gds)
	printf 'read_db %s\nwrite_verilog %s\n' $@ $(@:.odb=.v) > $(@:.odb=.v).tcl
	$(PNR) $(@:.odb=.v).tcl > $(@:.odb=.v).log 2>&1 || (tail -20 $(@:.odb=.v).log; exit 1)
	rm -f $(@:.odb=.v).tcl

hutia_uwd_eco4-final: $(H4_RESULTS)/6_final.odb $(H4_SYNTH)/hutia_uwd.v

# ------------------------------------------------------------- pictures
# The die with the spares that revision 0x07 uses and the wires that it
# added and cut back, drawn by the eco3 stage's picture script
# (flow/eco3/picture.py says the colours), and the band beside u_cfg where
# they stand, at 2 pixels a micron
H4_PICTURE_LEFS = $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR_IHP)/lef/$(TOP_SRAM).lef $(H4_VIEWS)/uwd_tile.lef
H4_BAND ?= 900 1250 1400 1650
.PHONY: eco4-pictures
eco4-pictures: $(H4_RESULTS)/6_final.odb
	mkdir -p $(H4_BUILD)/pictures
	python3 $(ROOT)/flow/eco3/picture.py $(H4_RESULTS)/6_final.def $(H4_RESULTS)/used_spares.tsv $(H4_RESULTS)/changed_shapes.tsv \
	  $(H4_BUILD)/pictures/hutia_uwd_eco4_spares.png 0.4 -- $(H4_PICTURE_LEFS)
	python3 $(ROOT)/flow/eco3/picture.py $(H4_RESULTS)/6_final.def $(H4_RESULTS)/used_spares.tsv $(H4_RESULTS)/changed_shapes.tsv \
	  $(H4_BUILD)/pictures/hutia_uwd_eco4_band.png 2.0 $(H4_BAND) -- $(H4_PICTURE_LEFS)

# ------------------------------------------------------------- excerpts
# The stage's report and plan, the spares used, the changed shapes by net,
# the trees, flush, spare check and flat timing of eco4 into runs/excerpts,
# each under a line that names its source and run, without machine paths:
# make eco4-excerpts EXCERPT_RUN=NAME
.PHONY: eco4-excerpts
eco4-excerpts:
	test -n "$(EXCERPT_RUN)"
	{ echo "# Run $(EXCERPT_RUN): the eco4 stage's report (build/hutia_uwd_eco4/results/eco4_report.txt), written by flow/eco4/eco4.tcl; branch shapes left out"; \
	  grep -v '^branch: eco4_branch_[0-9]* of' $(H4_RESULTS)/eco4_report.txt | sed "s|$(ROOT)/||g"; } > $(ROOT)/runs/excerpts/eco4_report.txt
	{ echo "# Run $(EXCERPT_RUN): the spares used (build/hutia_uwd_eco4/results/used_spares.tsv) and the pins moved (plan.tsv), written by flow/eco4/plan.py"; \
	  cat $(H4_RESULTS)/used_spares.tsv $(H4_RESULTS)/plan.tsv; } > $(ROOT)/runs/excerpts/eco4_plan.txt
	{ echo "# Run $(EXCERPT_RUN): shapes added (+) and cut back (-) by net and layer, counted from build/hutia_uwd_eco4/results/changed_shapes.tsv"; \
	  grep -v '^#' $(H4_RESULTS)/changed_shapes.tsv | awk -F'\t' '{ n[$$1 "\t" $$2 "\t" $$4]++ } END { for (k in n) print k "\t" n[k] }' | sort -k2,2 -k1,1 -k3,3; } \
	  > $(ROOT)/runs/excerpts/eco4_changed_shapes.txt
	{ echo "# Run $(EXCERPT_RUN): the trees check on eco4 (build/hutia_uwd_eco4/checks/trees.txt), written by flow/eco3/trees.tcl"; \
	  grep '^eco3 trees' $(H4_CHECKS)/trees.txt | sed "s|$(ROOT)/||g"; } > $(ROOT)/runs/excerpts/eco4_trees.txt
	{ echo "# Run $(EXCERPT_RUN): the spare check of eco4 (build/hutia_uwd_eco4/reports/spare_check.txt), written by scripts/spare_check.py"; \
	  sed "s|$(ROOT)/||g" $(H4_BUILD)/reports/spare_check.txt; } > $(ROOT)/runs/excerpts/eco4_spare_check.txt
	cp $(H4_BUILD)/reports/spare_map.tsv $(ROOT)/runs/excerpts/eco4_spare_map.tsv
	{ echo "# Run $(EXCERPT_RUN): flat timing and clock latency of eco4 with the eco2 tiles (build/hutia_uwd_eco4/flat)"; \
	  sed "s|$(ROOT)/||g" $(H4_FLAT)/clock_latency.txt; } > $(ROOT)/runs/excerpts/hutia_uwd_eco4_clock_latency.txt

# ------------------------------------------------------------- extra rules
# The kit's extra DRC rules on the eco4 top's final GDS, once for the
# release, as the eco3 top's: about an hour, most of it on one core.
H4_EXTRA_DRC = $(ROOT)/build/signoff/hutia_uwd_eco4_extra_drc
.PHONY: hutia_uwd_eco4-extra-drc
hutia_uwd_eco4-extra-drc:
	mkdir -p $(H4_BUILD)/extra_drc
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ROOT)/signoff/hutia_uwd_eco4.toml > $(H4_BUILD)/extra_drc/hutia_uwd_eco4.toml
	grep -q '^extra_rules = true$$' $(H4_BUILD)/extra_drc/hutia_uwd_eco4.toml
	cd $(ROOT) && signoff run $(H4_BUILD)/extra_drc/hutia_uwd_eco4.toml --only drc -j 4 --out $(H4_EXTRA_DRC)
