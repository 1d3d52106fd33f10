# ============================================================================
# hutia_uwd_eco3.mk  --  make targets of revision 0x03, metal only on the spares
# ============================================================================

# Revision 0x03 (STATUS[5] floor_reject, ID 0x03) on release 1.4's routed
# top, in the metal and via layers alone (architecture, Release 1.5):
#   synth    the patched RTL's synthesis by the frozen script: files.synth
#            of the configuration, against which equiv proves the layout
#   terms    eco/eco3/uwd_eco3_terms.sv synthesised alone with the kinds
#            that the spare clusters hold
#   stage    flow/eco3/eco3.tcl on release 1.4's final top:
#            build/hutia_uwd_eco3/results/6_1_fill.odb
#   final    the flow's report and GDS steps on it: 6_final.odb, .def, .gds,
#            .v and .spef
# The patched sources come from eco/eco3.mk (eco3-sources); the stage's own
# checks are in flow/eco3.mk.

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/eco.mk

H3_BUILD   = $(ROOT)/build/hutia_uwd_eco3
H3_SYNTH   = $(H3_BUILD)/synth
H3_TERMS   = $(H3_BUILD)/terms
H3_RESULTS = $(H3_BUILD)/results
H3_STAMPS  = $(H3_BUILD)/stamps
H3_HOOKS   = $(ROOT)/flow/eco3
H3_RTL     = $(addprefix $(H3_BUILD)/src/,$(TOP_RTL))
H3_THREADS = 8
# Release 1.4's routed top, and the tile's eco2 views that stay its macro
H3_BASE    = $(ROOT)/build/hutia_uwd_eco2/results
H3_VIEWS   = $(ROOT)/build/uwd_tile_eco2/views
H3_TILE_GDS = $(ROOT)/build/uwd_tile_eco2/results/6_final.gds
H3_VIEW_FILES = $(H3_VIEWS)/uwd_tile.lef $(foreach corner,slow typ fast,$(H3_VIEWS)/uwd_tile_$(corner).lib)
H3_TIMING_SDC = constraints/hutia_uwd_func.sdc constraints/hutia_uwd.sdc

.PHONY: hutia_uwd_eco3-synth hutia_uwd_eco3-terms hutia_uwd_eco3-stage hutia_uwd_eco3-final

# ------------------------------------------------------------- synthesis
# The frozen synthesis script on the patched RTL, as the top's own
$(H3_STAMPS)/synth.in: $(H3_BUILD)/src/.applied FORCE
	@mkdir -p $(H3_STAMPS)
	@echo "arrays $(TOP_SYNTH_ARRAYS)" > $@.settings
	$(call stamp,$@,$@.settings $(H3_RTL) $(TOP_SDC) $(ROOT)/tools/synth.tcl $(TOP_TILE_LIB) $(TOP_TILE_LEF) $(TOP_SRAM_LIB) $(TOP_SRAM_LEF))

$(H3_SYNTH)/hutia_uwd.v: THREADS = $(TOP_THREADS)
$(H3_SYNTH)/hutia_uwd.v: export SYNTH_ARRAYS = $(TOP_SYNTH_ARRAYS)
$(H3_SYNTH)/hutia_uwd.v: $(H3_STAMPS)/synth.in
	$(call synthesize,hutia_uwd,$(H3_SYNTH),$(TOP_SDC),$(H3_RTL),$(TOP_SRAM_LIB) $(TOP_TILE_LIB),$(TOP_SRAM_LEF) $(TOP_TILE_LEF),uwd_tile)

hutia_uwd_eco3-synth: $(H3_SYNTH)/hutia_uwd.v

# ------------------------------------------------------------- terms
# The terms, synthesised alone with the kinds that every spare group holds
# (architecture, Release 1.4: NAND2, NOR2, INV, MUX2, AOI21, OAI21, AOI22,
# XNOR2 and the buffers): every other cell of the library is left out.
H3_TERMS_SV  = $(ROOT)/eco/eco3/uwd_eco3_terms.sv
H3_TERMS_SDC = $(ROOT)/eco/eco3/uwd_eco3_terms.sdc
H3_KINDS     = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
               sg13g2_a22oi_1 sg13g2_xnor2_1 sg13g2_buf_2 sg13g2_buf_8
H3_PARENS    := ()"
H3_LIB_CELLS = $(shell tr '$(H3_PARENS)' '   ' < $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib | \
                 awk '$$1 == "cell" && $$2 ~ /^sg13g2_/ { print $$2 }')
H3_DONT_USE  = $(filter-out $(H3_KINDS),$(H3_LIB_CELLS))

$(H3_STAMPS)/terms.in: FORCE
	@mkdir -p $(H3_STAMPS)
	@echo "kinds $(H3_KINDS); dont_use $(H3_DONT_USE)" > $@.settings
	@test -n "$(filter sg13g2_nand3_1,$(H3_DONT_USE))" || { echo "eco3: no cell list read from the library"; exit 1; }
	$(call stamp,$@,$@.settings $(H3_TERMS_SV) $(H3_TERMS_SDC) $(ROOT)/flow/hutia_uwd_eco3.mk)

$(H3_TERMS)/terms.v: $(H3_STAMPS)/terms.in
	mkdir -p $(H3_TERMS)
	$(call synthesize_cells,uwd_eco3_terms,$@,$(H3_TERMS_SDC),$(H3_DONT_USE),$(H3_TERMS_SV),$(H3_TERMS)/synth.log)

hutia_uwd_eco3-terms: $(H3_TERMS)/terms.v

# ------------------------------------------------------------- the stage
# The settings are flow/eco3/hutia_uwd.json, each with its reason there.
# Metal2 and Metal3 for the new wires (Metal2 is vertical in this kit; the
# router reaches Metal1 pins from them), as in eco2.
H3_FILES = $(addprefix $(H3_HOOKS)/,eco3.tcl wires.tcl plan.py hutia_uwd.json)

$(H3_STAMPS)/stage.in: $(H3_BASE)/6_final.odb $(H3_TERMS)/terms.v FORCE
	@mkdir -p $(H3_STAMPS)
	@echo "threads $(H3_THREADS)" > $@.settings
	$(call stamp,$@,$@.settings $(H3_BASE)/6_final.odb $(H3_BASE)/6_1_fill.sdc $(H3_TERMS)/terms.v $(H3_FILES) \
	  $(addprefix $(ROOT)/,$(H3_TIMING_SDC)) $(ROOT)/flow/hutia_uwd/fastroute.tcl $(H3_VIEW_FILES))

$(H3_RESULTS)/6_1_fill.odb: THREADS = $(H3_THREADS)
$(H3_RESULTS)/6_1_fill.odb: $(H3_STAMPS)/stage.in
	rm -rf $(H3_RESULTS) && mkdir -p $(H3_RESULTS) $(H3_BUILD)/reports
	$(call pnr_script,flow/eco3/eco3.tcl,$(H3_BUILD)/reports/eco3.log,\
	  ECO3_OUT=$(H3_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR_IHP) ECO3_SETTINGS=$(H3_HOOKS)/hutia_uwd.json \
	  ECO3_SLOW_LIBS="$(PLATFORM_DIR_IHP)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(H3_VIEWS)/uwd_tile_slow.lib" \
	  ECO3_FAST_LIBS="$(PLATFORM_DIR_IHP)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(H3_VIEWS)/uwd_tile_fast.lib" \
	  ECO3_BASE_ODB=$(H3_BASE)/6_final.odb ECO3_BASE_SDC=$(H3_BASE)/6_1_fill.sdc ECO3_TIMING_SDC="$(H3_TIMING_SDC)" \
	  ECO3_PLANNER=$(H3_HOOKS)/plan.py ECO3_TERMS=$(H3_TERMS)/terms.v ECO3_FASTROUTE=$(ROOT)/flow/hutia_uwd/fastroute.tcl)
	grep -v '^\(tree sink\|branch\|rerouted\|cut back\|join\|route: round [0-9]*: \)' $(H3_RESULTS)/eco3_report.txt

hutia_uwd_eco3-stage: $(H3_RESULTS)/6_1_fill.odb

# ------------------------------------------------------------- final
# The flow's report and GDS steps, as the top's final stage, with the eco2
# tile's views and GDS
H3_ORFS = $(call orfs,$(ROOT)/flow/hutia_uwd/config.mk,$(H3_BUILD),$(1) THREADS=$(H3_THREADS) NUM_CORES=$(H3_THREADS) \
  TILE_VIEWS=$(H3_VIEWS) ADDITIONAL_GDS="$(PLATFORM_DIR_IHP)/gds/$(TOP_SRAM).gds $(H3_TILE_GDS)")

$(H3_STAMPS)/final.in: $(H3_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$@,$(H3_RESULTS)/6_1_fill.odb $(H3_RESULTS)/6_1_fill.sdc $(ROOT)/flow/hutia_uwd/config.mk \
	  $(H3_VIEW_FILES) $(H3_TILE_GDS) $(PLATFORM_DIR_IHP)/gds/$(TOP_SRAM).gds)

$(H3_RESULTS)/6_final.odb: THREADS = $(H3_THREADS)
$(H3_RESULTS)/6_final.odb: $(H3_STAMPS)/final.in
	$(call H3_ORFS,do-6_report do-gds)
	printf 'read_db %s\nwrite_verilog %s\n' $@ $(@:.odb=.v) > $(@:.odb=.v).tcl
	$(PNR) $(@:.odb=.v).tcl > $(@:.odb=.v).log 2>&1 || (tail -20 $(@:.odb=.v).log; exit 1)
	rm -f $(@:.odb=.v).tcl

hutia_uwd_eco3-final: $(H3_RESULTS)/6_final.odb $(H3_SYNTH)/hutia_uwd.v

# ------------------------------------------------------------- pictures
# The die with the spares that revision 0x03 uses and the wires that it
# added and cut back (flow/eco3/picture.py says the colours), and the band
# between u_cfg and u_peak where they stand, at 2 pixels a micron
H3_PICTURE_LEFS = $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR_IHP)/lef/$(TOP_SRAM).lef $(H3_VIEWS)/uwd_tile.lef
.PHONY: eco3-pictures
eco3-pictures: $(H3_RESULTS)/6_final.odb
	mkdir -p $(H3_BUILD)/pictures
	python3 $(H3_HOOKS)/picture.py $(H3_RESULTS)/6_final.def $(H3_RESULTS)/used_spares.tsv $(H3_RESULTS)/changed_shapes.tsv \
	  $(H3_BUILD)/pictures/hutia_uwd_eco3_spares.png 0.4 -- $(H3_PICTURE_LEFS)
	python3 $(H3_HOOKS)/picture.py $(H3_RESULTS)/6_final.def $(H3_RESULTS)/used_spares.tsv $(H3_RESULTS)/changed_shapes.tsv \
	  $(H3_BUILD)/pictures/hutia_uwd_eco3_band.png 2.0 1000 1050 1900 1500 -- $(H3_PICTURE_LEFS)

# ------------------------------------------------------------- excerpts
# The stage's report and plan, the spares used, the changed shapes by net,
# the trees, flush, spare check and flat timing of eco3 into runs/excerpts,
# each under a line that names its source and run, without machine paths:
# make eco3-excerpts EXCERPT_RUN=NAME
.PHONY: eco3-excerpts
eco3-excerpts:
	test -n "$(EXCERPT_RUN)"
	{ echo "# Run $(EXCERPT_RUN): the eco3 stage's report (build/hutia_uwd_eco3/results/eco3_report.txt), written by flow/eco3/eco3.tcl; branch shapes left out"; \
	  grep -v '^branch: eco3_branch_[0-9]* of' $(H3_RESULTS)/eco3_report.txt | sed "s|$(ROOT)/||g"; } > $(ROOT)/runs/excerpts/eco3_report.txt
	{ echo "# Run $(EXCERPT_RUN): the spares used (build/hutia_uwd_eco3/results/used_spares.tsv) and the pins moved (plan.tsv), written by flow/eco3/plan.py"; \
	  cat $(H3_RESULTS)/used_spares.tsv $(H3_RESULTS)/plan.tsv; } > $(ROOT)/runs/excerpts/eco3_plan.txt
	{ echo "# Run $(EXCERPT_RUN): shapes added (+) and cut back (-) by net and layer, counted from build/hutia_uwd_eco3/results/changed_shapes.tsv"; \
	  grep -v '^#' $(H3_RESULTS)/changed_shapes.tsv | awk -F'\t' '{ n[$$1 "\t" $$2 "\t" $$4]++ } END { for (k in n) print k "\t" n[k] }' | sort -k2,2 -k1,1 -k3,3; } \
	  > $(ROOT)/runs/excerpts/eco3_changed_shapes.txt
	{ echo "# Run $(EXCERPT_RUN): the eco3 trees check (build/hutia_uwd_eco3/checks/trees.txt), written by flow/eco3/trees.tcl"; \
	  grep '^eco3 trees' $(H3_CHECKS)/trees.txt | sed "s|$(ROOT)/||g"; } > $(ROOT)/runs/excerpts/eco3_trees.txt
	{ echo "# Run $(EXCERPT_RUN): the spare check of eco3 (build/hutia_uwd_eco3/reports/spare_check.txt), written by scripts/spare_check.py"; \
	  sed "s|$(ROOT)/||g" $(H3_BUILD)/reports/spare_check.txt; } > $(ROOT)/runs/excerpts/eco3_spare_check.txt
	cp $(H3_BUILD)/reports/spare_map.tsv $(ROOT)/runs/excerpts/eco3_spare_map.tsv
	{ echo "# Run $(EXCERPT_RUN): flat timing and clock latency of eco3 with the eco2 tiles (build/hutia_uwd_eco3/flat)"; \
	  sed "s|$(ROOT)/||g" $(H3_FLAT)/clock_latency.txt; } > $(ROOT)/runs/excerpts/hutia_uwd_eco3_clock_latency.txt

# ------------------------------------------------------------- extra rules
# The kit's extra DRC rules on the eco3 top's final GDS, once for the
# release, as the eco2 top's (flow/eco2.mk): about an hour, most of it on
# one core.
H3_EXTRA_DRC = $(ROOT)/build/signoff/hutia_uwd_eco3_extra_drc
.PHONY: hutia_uwd_eco3-extra-drc
hutia_uwd_eco3-extra-drc:
	mkdir -p $(H3_BUILD)/extra_drc
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ROOT)/signoff/hutia_uwd_eco3.toml > $(H3_BUILD)/extra_drc/hutia_uwd_eco3.toml
	grep -q '^extra_rules = true$$' $(H3_BUILD)/extra_drc/hutia_uwd_eco3.toml
	cd $(ROOT) && signoff run $(H3_BUILD)/extra_drc/hutia_uwd_eco3.toml --only drc -j 4 --out $(H3_EXTRA_DRC)
