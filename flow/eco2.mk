# ============================================================================
# eco2.mk  --  make targets of the spare stage eco2 at both levels
# ============================================================================

# Release 1.4 places spare clusters into revision 0x02's routed layouts
# (architecture, Release 1.4), with no other change:
#   uwd_tile   on the tile's routed database (build/uwd_tile), results in
#              build/uwd_tile_eco2/, views for the top included
#   hutia_uwd  on revision 0x02's routed top (build/hutia_uwd_eco1), with
#              the tile's eco2 views and GDS, results in build/hutia_uwd_eco2/
# One stage script, flow/eco2/spares.tcl, with settings by level in
# flow/eco2/LEVEL.json; flow/eco2/plan.py places the clusters.

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk

ECO2_HOOKS     = $(ROOT)/flow/eco2
ECO2_CELL_LEF  = $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef
ECO2_FILL      = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Tie nets and a bank's gated net are routed on Metal2 and Metal3 from
# their Metal1 pins (Metal2 is vertical in this kit, so a row-wise tie needs
# Metal3; both levels route signals from Metal2 up); Metal4 and above keep
# release 1.3's shapes.
ECO2_NET_LAYERS = Metal2-Metal3
ECO2_ALLOWED    = Metal1 Metal2 Metal3
ECO2_FILES      = $(ECO2_HOOKS)/spares.tcl $(ECO2_HOOKS)/plan.py
# The stage's settings from this file, into each stamp
ECO2_SETTINGS   = layers $(ECO2_NET_LAYERS); shapes $(ECO2_ALLOWED); fill $(ECO2_FILL)

SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist

# ------------------------------------------------------------- the tile
T2_BUILD   = $(ROOT)/build/uwd_tile_eco2
T2_RESULTS = $(T2_BUILD)/results
T2_STAMPS  = $(T2_BUILD)/stamps
T2_VIEWS   = $(T2_BUILD)/views
T2_BASE    = $(ROOT)/build/uwd_tile/results
T2_THREADS = 4
# The functional mode's sign-off constraints, by which the stage finds the
# nets that clusters keep clear of and measures what the spares moved
T2_TIMING_SDC = constraints/uwd_tile_func.sdc
# The tile's release sign-off run (make signoff-uwd_tile), whose parasitics
# give the slack by which the stage keeps clusters clear of nets
T2_SIGNOFF_SPEF = $(ROOT)/build/signoff/uwd_tile/parasitics

.PHONY: uwd_tile_eco2-spares uwd_tile_eco2-final uwd_tile_eco2-abstract

# The sign-off parasitics' digest without their *DATE line: a new sign-off
# run of the same layout writes the same parasitics under another date.
# $(call spef_digest,DIGEST,SPEF FOLDER)
define spef_digest
	@mkdir -p $(dir $(1))
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  test -f $(2)/$$corner.spef || { echo "eco2: no sign-off parasitics $(2)/$$corner.spef"; exit 1; }; \
	  echo "$$(grep -v '^\*DATE' $(2)/$$corner.spef | sha256sum | cut -d' ' -f1)  $$corner.spef"; \
	done > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

$(T2_STAMPS)/signoff_spef.digest: FORCE
	$(call spef_digest,$@,$(T2_SIGNOFF_SPEF))

$(T2_STAMPS)/spares.in: $(T2_BASE)/6_final.odb $(T2_STAMPS)/signoff_spef.digest FORCE
	@mkdir -p $(T2_STAMPS)
	@echo "$(ECO2_SETTINGS); threads $(T2_THREADS)" > $@.settings
	$(call stamp,$@,$@.settings $(T2_BASE)/6_final.odb $(T2_BASE)/6_final.sdc $(addprefix $(ROOT)/,$(T2_TIMING_SDC)) $(T2_STAMPS)/signoff_spef.digest $(ECO2_HOOKS)/uwd_tile.json \
	  $(ECO2_FILES) $(ROOT)/flow/uwd_tile/fastroute.tcl)

$(T2_RESULTS)/6_1_fill.odb: THREADS = $(T2_THREADS)
$(T2_RESULTS)/6_1_fill.odb: $(T2_STAMPS)/spares.in
	mkdir -p $(T2_RESULTS) $(T2_BUILD)/reports
	$(call pnr_script,flow/eco2/spares.tcl,$(T2_BUILD)/reports/spares.log,\
	  ECO2_OUT=$(T2_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR_IHP) ECO2_SETTINGS=$(ECO2_HOOKS)/uwd_tile.json \
	  ECO2_SLOW_LIBS= ECO2_FAST_LIBS= \
	  ECO2_BASE_ODB=$(T2_BASE)/6_final.odb ECO2_BASE_SDC=$(T2_BASE)/6_final.sdc ECO2_TIMING_SDC="$(T2_TIMING_SDC)" \
	  ECO2_SIGNOFF_SPEF_SLOW=$(T2_SIGNOFF_SPEF)/slow_1p08V_125C.spef ECO2_SIGNOFF_SPEF_FAST=$(T2_SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	  ECO2_PLANNER=$(ECO2_HOOKS)/plan.py ECO2_CELL_LEF=$(ECO2_CELL_LEF) ECO2_FASTROUTE=$(ROOT)/flow/uwd_tile/fastroute.tcl \
	  ECO2_NET_LAYERS=$(ECO2_NET_LAYERS) ECO2_ALLOWED_SHAPES="$(ECO2_ALLOWED)" ECO2_FILL_CELLS="$(ECO2_FILL)")
	cat $(T2_RESULTS)/spares_report.txt

uwd_tile_eco2-spares: $(T2_RESULTS)/6_1_fill.odb

T2_ORFS = $(call orfs,$(ROOT)/flow/uwd_tile/config.mk,$(T2_BUILD),$(1) THREADS=$(T2_THREADS) NUM_CORES=$(T2_THREADS))

$(T2_STAMPS)/final.in: $(T2_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$@,$(T2_RESULTS)/6_1_fill.odb $(T2_RESULTS)/6_1_fill.sdc $(ROOT)/flow/uwd_tile/config.mk)

$(T2_RESULTS)/6_final.odb: THREADS = $(T2_THREADS)
$(T2_RESULTS)/6_final.odb: $(T2_STAMPS)/final.in
	$(call T2_ORFS,do-6_report do-gds)
	printf 'read_db %s\nwrite_verilog %s\n' $@ $(@:.odb=.v) > $(@:.odb=.v).tcl
	$(PNR) $(@:.odb=.v).tcl > $(@:.odb=.v).log 2>&1 || (tail -20 $(@:.odb=.v).log; exit 1)
	rm -f $(@:.odb=.v).tcl

uwd_tile_eco2-final: $(T2_RESULTS)/6_final.odb

# The tile's views for the top, one session a corner, as release 1.3's
# (flow/uwd_tile.mk, abstract), from the eco2 tile's final database.
$(T2_STAMPS)/views.in: $(T2_RESULTS)/6_final.odb FORCE
	$(call stamp,$@,$(T2_RESULTS)/6_final.odb $(ROOT)/constraints/uwd_tile.sdc $(ROOT)/flow/uwd_tile/abstract.tcl)

$(T2_VIEWS)/READY: THREADS = $(T2_THREADS)
$(T2_VIEWS)/READY: $(T2_STAMPS)/views.in
	mkdir -p $(T2_VIEWS)
	rm -f $@
	sed '/set_driving_cell/d' $(ROOT)/constraints/uwd_tile.sdc > $(T2_VIEWS)/uwd_tile_views.sdc
	for corner in slow typ fast; do \
	  $(call pnr_script,flow/uwd_tile/abstract.tcl,$(T2_VIEWS)/abstract_$$corner.log,\
	    ABSTRACT_ODB=$(T2_RESULTS)/6_final.odb ABSTRACT_SDC=$(T2_VIEWS)/uwd_tile_views.sdc ABSTRACT_DIR=$(T2_VIEWS) \
	    PLATFORM_DIR=$(PLATFORM_DIR_IHP) ABSTRACT_TREE=1 SPEF_FILE=$(T2_VIEWS)/uwd_tile.spef ABSTRACT_CORNER=$$corner) || exit 1; \
	done
	echo "6_final" > $@

uwd_tile_eco2-abstract: $(T2_VIEWS)/READY

# ------------------------------------------------------------- the top
H2_BUILD   = $(ROOT)/build/hutia_uwd_eco2
H2_RESULTS = $(H2_BUILD)/results
H2_STAMPS  = $(H2_BUILD)/stamps
H2_BASE    = $(ROOT)/build/hutia_uwd_eco1/results
H2_THREADS = 6
H2_TIMING_SDC = constraints/hutia_uwd_func.sdc constraints/hutia_uwd.sdc
# Revision 0x02's release sign-off run (make signoff-hutia_uwd_eco1)
H2_SIGNOFF_SPEF = $(ROOT)/build/signoff/hutia_uwd-eco1/parasitics
H2_VIEW_FILES = $(T2_VIEWS)/uwd_tile.lef $(foreach corner,slow typ fast,$(T2_VIEWS)/uwd_tile_$(corner).lib)

.PHONY: hutia_uwd_eco2-spares hutia_uwd_eco2-final

$(H2_STAMPS)/signoff_spef.digest: FORCE
	$(call spef_digest,$@,$(H2_SIGNOFF_SPEF))

$(H2_STAMPS)/spares.in: $(H2_BASE)/6_final.odb $(T2_VIEWS)/READY $(H2_STAMPS)/signoff_spef.digest FORCE
	@mkdir -p $(H2_STAMPS)
	@echo "$(ECO2_SETTINGS); threads $(H2_THREADS)" > $@.settings
	$(call stamp,$@,$@.settings $(H2_BASE)/6_final.odb $(H2_BASE)/6_1_fill.sdc $(addprefix $(ROOT)/,$(H2_TIMING_SDC)) $(H2_STAMPS)/signoff_spef.digest $(ECO2_HOOKS)/hutia_uwd.json \
	  $(ECO2_FILES) $(ROOT)/flow/hutia_uwd/fastroute.tcl $(H2_VIEW_FILES))

$(H2_RESULTS)/6_1_fill.odb: THREADS = $(H2_THREADS)
$(H2_RESULTS)/6_1_fill.odb: $(H2_STAMPS)/spares.in
	mkdir -p $(H2_RESULTS) $(H2_BUILD)/reports
	$(call pnr_script,flow/eco2/spares.tcl,$(H2_BUILD)/reports/spares.log,\
	  ECO2_OUT=$(H2_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR_IHP) ECO2_SETTINGS=$(ECO2_HOOKS)/hutia_uwd.json \
	  ECO2_SLOW_LIBS="$(PLATFORM_DIR_IHP)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(T2_VIEWS)/uwd_tile_slow.lib" \
	  ECO2_FAST_LIBS="$(PLATFORM_DIR_IHP)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib $(T2_VIEWS)/uwd_tile_fast.lib" \
	  ECO2_BASE_ODB=$(H2_BASE)/6_final.odb ECO2_BASE_SDC=$(H2_BASE)/6_1_fill.sdc ECO2_TIMING_SDC="$(H2_TIMING_SDC)" \
	  ECO2_SIGNOFF_SPEF_SLOW=$(H2_SIGNOFF_SPEF)/slow_1p08V_125C.spef ECO2_SIGNOFF_SPEF_FAST=$(H2_SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	  ECO2_PLANNER=$(ECO2_HOOKS)/plan.py ECO2_CELL_LEF=$(ECO2_CELL_LEF) ECO2_FASTROUTE=$(ROOT)/flow/hutia_uwd/fastroute.tcl \
	  ECO2_NET_LAYERS=$(ECO2_NET_LAYERS) ECO2_ALLOWED_SHAPES="$(ECO2_ALLOWED)" ECO2_FILL_CELLS="$(ECO2_FILL)")
	cat $(H2_RESULTS)/spares_report.txt

hutia_uwd_eco2-spares: $(H2_RESULTS)/6_1_fill.odb

# The flow's report and GDS steps, as the top's final stage, with the eco2
# tile's views and GDS
H2_ORFS = $(call orfs,$(ROOT)/flow/hutia_uwd/config.mk,$(H2_BUILD),$(1) THREADS=$(H2_THREADS) NUM_CORES=$(H2_THREADS) \
  TILE_VIEWS=$(T2_VIEWS) ADDITIONAL_GDS="$(PLATFORM_DIR_IHP)/gds/$(SRAM_NAME).gds $(T2_RESULTS)/6_final.gds")

$(H2_STAMPS)/final.in: $(H2_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$@,$(H2_RESULTS)/6_1_fill.odb $(H2_RESULTS)/6_1_fill.sdc $(ROOT)/flow/hutia_uwd/config.mk \
	  $(H2_VIEW_FILES) $(T2_RESULTS)/6_final.gds $(PLATFORM_DIR_IHP)/gds/$(SRAM_NAME).gds)

$(H2_RESULTS)/6_final.odb: THREADS = $(H2_THREADS)
$(H2_RESULTS)/6_final.odb: $(H2_STAMPS)/final.in
	$(call H2_ORFS,do-6_report do-gds)
	printf 'read_db %s\nwrite_verilog %s\n' $@ $(@:.odb=.v) > $(@:.odb=.v).tcl
	$(PNR) $(@:.odb=.v).tcl > $(@:.odb=.v).log 2>&1 || (tail -20 $(@:.odb=.v).log; exit 1)
	rm -f $(@:.odb=.v).tcl

hutia_uwd_eco2-final: $(H2_RESULTS)/6_final.odb

# ------------------------------------------------------------- own checks
# The project's own checks on the eco2 layouts, each as the level's own
# target runs it, with the eco2 databases and netlists in place of
# release 1.3's:
#   trees         the top's clk reset and scan_en trees
#   scan flush    every chain of the tile and of the top with its tiles
#   four-state    the top's control outputs known after reset
#   flat timing   both corners and modes, top and tiles flat; the clock
#                 latency report holds the top flops' mean within 5 ps of
#                 release 1.3's (architecture, Release 1.4)
#   slice         the tile's scripted registers, 0 moved
#   cells         both levels' cell classes, the top's placed cells without
#                 fill against 42,500
H2_CHECKS = $(H2_BUILD)/checks
H2_FLAT   = $(H2_BUILD)/flat
# Release 1.3's top flops' mean at the slow corner, flat (run eco1-own-3)
H2_CLOCK_MEAN   = 3.880
H2_MEAN_WINDOW  = 0.005

.PHONY: eco2-trees eco2-scan-flush eco2-four-state eco2-four-state-bad eco2-flat eco2-slice eco2-cells own-checks-eco2

eco2-trees: THREADS = $(H2_THREADS)
eco2-trees: $(H2_RESULTS)/6_final.odb
	mkdir -p $(H2_CHECKS)
	$(call top_trees_script,$(H2_CHECKS)/trees.tcl,$<,)
	$(call pnr_script,$(H2_CHECKS)/trees.tcl,$(H2_CHECKS)/trees.txt,UWD_ROOT_DIR=$(ROOT))
	grep '^static trees' $(H2_CHECKS)/trees.txt

eco2-scan-flush: $(CELL_MODELS) $(H2_RESULTS)/6_final.odb $(T2_RESULTS)/6_final.odb
	mkdir -p $(H2_CHECKS)
	@$(call scan_flush,uwd_tile,$(T2_RESULTS)/6_final.v,,$(H2_CHECKS)/uwd_tile_flush)
	@$(call scan_flush,hutia_uwd,$(H2_RESULTS)/6_final.v,$(T2_RESULTS)/6_final.v,$(H2_CHECKS)/hutia_uwd_flush)

# As own-checks-eco1: the chains' last flops drive scan_out, an inserted
# port that the bench leaves out on the netlist (+netlist). The bad case
# holds apb_pready unknown, which must fail the run.
H2_FOUR_STATE_FILES = $(CLOCK_GATE) $(SRAM_MODELS) $(CELL_MODELS) $(T2_RESULTS)/6_final.v \
                      $(H2_RESULTS)/6_final.v $(ROOT)/tests/fourstate/hutia_uwd_fourstate_tb.sv

eco2-four-state: $(CELL_MODELS) $(H2_RESULTS)/6_final.odb
	mkdir -p $(H2_CHECKS)
	@$(call four_state,$(H2_CHECKS)/four_state,$(H2_FOUR_STATE_FILES),-nospecify +netlist)

eco2-four-state-bad: $(CELL_MODELS) $(H2_RESULTS)/6_final.odb
	@$(call expect_fail,eco2-four-state-bad,$(CHECKS_BAD)/eco2_four_state.out,$(FOUR_STATE_FAULT_LINE),\
	  $(call four_state,$(CHECKS_BAD)/eco2_four_state,$(H2_FOUR_STATE_FILES),-nospecify +netlist +force_x=apb_pready))

eco2-flat: $(H2_RESULTS)/6_final.odb
	$(MAKE) -C $(ROOT) flat-timing clock-latency FLAT_BUILD=$(H2_FLAT) FLAT_TOP_ODB=$(H2_RESULTS)/6_final.odb \
	  FLAT_TILE_ODB=$(T2_RESULTS)/6_final.odb CLOCK_MEAN=$(H2_CLOCK_MEAN) CLOCK_MEAN_WINDOW=$(H2_MEAN_WINDOW)

eco2-slice: $(T2_RESULTS)/6_final.odb
	mkdir -p $(T2_BUILD)/reports
	$(call pnr_script,scripts/slice_report.tcl,$(T2_BUILD)/reports/slice_6_final.txt,SLICE_ODB=$< SLICE_SITES=$(ROOT)/build/uwd_tile/results/uwd_tile_sites.tsv)
	tail -6 $(T2_BUILD)/reports/slice_6_final.txt

# Both levels' stage DEFs of release 1.3 with the eco2 final DEFs, so that
# the classes see the spares arrive at the last stage; the top's ECO cells
# as the eco1 check lists them.
H2_CELLS_BUILD = $(H2_BUILD)/cells_build
eco2-cells: $(H2_RESULTS)/6_final.odb
	rm -rf $(H2_CELLS_BUILD) && mkdir -p $(H2_CELLS_BUILD)/hutia_uwd/results $(H2_CELLS_BUILD)/uwd_tile/results
	for file in 1_synth.v 1_synth.sdc 3_place.def 4_cts.def 5_1_grt.def 5_route.def; do \
	  ln -s $(TOP_RESULTS)/$$file $(H2_CELLS_BUILD)/hutia_uwd/results/ && \
	  ln -s $(ROOT)/build/uwd_tile/results/$$file $(H2_CELLS_BUILD)/uwd_tile/results/ || exit 1; done
	ln -s $(ROOT)/build/uwd_tile/views $(H2_CELLS_BUILD)/uwd_tile/views
	ln -s $(H2_RESULTS)/6_final.def $(H2_CELLS_BUILD)/hutia_uwd/results/6_final.def
	ln -s $(T2_RESULTS)/6_final.def $(H2_CELLS_BUILD)/uwd_tile/results/6_final.def
	$(CELL_CLASSES) --max-placed hutia_uwd=$(CELLS_TOP_TARGET) --added hutia_uwd=$(ROOT)/build/hutia_uwd_eco1/reports/eco_terms_cells.txt \
	  --out $(H2_BUILD)/cells $(H2_CELLS_BUILD)

own-checks-eco2: eco2-trees eco2-scan-flush eco2-four-state eco2-four-state-bad eco2-flat eco2-slice eco2-cells \
                 eco2-spare-check-uwd_tile eco2-spare-check-hutia_uwd eco2-spare-check-uwd_tile-bad eco2-spare-check-hutia_uwd-bad

# ------------------------------------------------------------- extra rules
# The kit's extra DRC rules on the eco2 top's final GDS, once for the
# release, as hutia_uwd-extra-drc runs them on the top (Makefile): about an
# hour, most of it on one core.
H2_EXTRA_DRC = $(ROOT)/build/signoff/hutia_uwd_eco2_extra_drc

.PHONY: hutia_uwd_eco2-extra-drc
hutia_uwd_eco2-extra-drc:
	mkdir -p $(H2_BUILD)/extra_drc
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ROOT)/signoff/hutia_uwd_eco2.toml > $(H2_BUILD)/extra_drc/hutia_uwd_eco2.toml
	grep -q '^extra_rules = true$$' $(H2_BUILD)/extra_drc/hutia_uwd_eco2.toml
	cd $(ROOT) && signoff run $(H2_BUILD)/extra_drc/hutia_uwd_eco2.toml --only drc -j 4 --out $(H2_EXTRA_DRC)

# ------------------------------------------------------------- pictures
# Each level's whole die with its spare clusters (flow/eco2/picture.py says
# the colours): the top at 0.4 pixels a micron, the tile at 1.
.PHONY: eco2-pictures
eco2-pictures: $(H2_RESULTS)/6_final.odb
	mkdir -p $(H2_BUILD)/pictures
	python3 $(ECO2_HOOKS)/picture.py $(H2_RESULTS)/6_final.def $(H2_BUILD)/pictures/hutia_uwd_eco2_spares.png 0.4 \
	  $(ECO2_CELL_LEF) $(PLATFORM_DIR_IHP)/lef/$(SRAM_NAME).lef $(T2_VIEWS)/uwd_tile.lef
	python3 $(ECO2_HOOKS)/picture.py $(T2_RESULTS)/6_final.def $(H2_BUILD)/pictures/uwd_tile_eco2_spares.png 1.0 $(ECO2_CELL_LEF)

# ------------------------------------------------------------- excerpts
# The stage's reports, histograms, spare check reports and spare maps of
# both levels into runs/excerpts, each under a line that names its source:
# make eco2-excerpts EXCERPT_RUN=NAME
.PHONY: eco2-excerpts
eco2-excerpts:
	test -n "$(EXCERPT_RUN)"
	for level in uwd_tile hutia_uwd; do \
	  results=$(ROOT)/build/$${level}_eco2/results; reports=$(ROOT)/build/$${level}_eco2/reports; \
	  { echo "# Run $(EXCERPT_RUN): the eco2 stage's report of $$level (build/$${level}_eco2/results/spares_report.txt), written by flow/eco2/spares.tcl"; \
	    grep -v '^cluster ' $$results/spares_report.txt; } > $(ROOT)/runs/excerpts/eco2_$${level}_report.txt || exit 1; \
	  { echo "# Run $(EXCERPT_RUN): the plan's clusters of $$level (build/$${level}_eco2/results/plan_report.txt), written by flow/eco2/plan.py"; \
	    cat $$results/plan_report.txt; } > $(ROOT)/runs/excerpts/eco2_$${level}_plan.txt || exit 1; \
	  { echo "# Run $(EXCERPT_RUN): cells by master and tree buffers of $$level before the spares (build/$${level}_eco2/results/histogram.txt)"; \
	    cat $$results/histogram.txt; } > $(ROOT)/runs/excerpts/eco2_$${level}_histogram.txt || exit 1; \
	  { echo "# Run $(EXCERPT_RUN): the spare check of $$level (build/$${level}_eco2/reports/spare_check.txt), written by scripts/spare_check.py"; \
	    sed "s|$(ROOT)/||g" $$reports/spare_check.txt; } > $(ROOT)/runs/excerpts/eco2_$${level}_spare_check.txt || exit 1; \
	  cp $$reports/spare_map.tsv $(ROOT)/runs/excerpts/eco2_$${level}_spare_map.tsv || exit 1; \
	  { echo "# Run $(EXCERPT_RUN): the nets that the spare clusters of $$level keep clear of, with the reason (build/$${level}_eco2/results/keep_clear.txt)"; \
	    cat $$results/keep_clear.txt; } > $(ROOT)/runs/excerpts/eco2_$${level}_keep_clear.txt || exit 1; \
	done
