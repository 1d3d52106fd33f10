# ============================================================================
# uwd_tile.mk  --  make targets of the correlator tile's stages
# ============================================================================

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk

TILE_BUILD   = $(ROOT)/build/uwd_tile
TILE_SYNTH   = $(ROOT)/build/synth/uwd_tile
TILE_RESULTS = $(TILE_BUILD)/results
TILE_STAMPS  = $(TILE_BUILD)/stamps
TILE_VIEWS   = $(TILE_BUILD)/views
TILE_CONFIG  = $(ROOT)/flow/uwd_tile/config.mk
TILE_HOOKS   = $(ROOT)/flow/uwd_tile
TILE_SDC     = $(ROOT)/constraints/uwd_tile.sdc
TILE_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/uwd_tile.json"))["files"]))')

.PHONY: uwd_tile-synth uwd_tile-floorplan uwd_tile-place uwd_tile-cts uwd_tile-grt uwd_tile-route uwd_tile-final
.PHONY: uwd_tile-equiv uwd_tile-abstract uwd_tile-picture uwd_tile-slice uwd_tile-utilization uwd_tile-timing uwd_tile-early

# ------------------------------------------------------------- synthesis
uwd_tile-synth: $(TILE_SYNTH)/uwd_tile.v

# Synthesis aims 2.0 ns inside the clock: the tree paths cross up to 0.9 mm
# from the node registers to the roots at the north edge.
TILE_SYNTH_UNCERTAINTY = 2.22

$(TILE_STAMPS)/synth.in: FORCE
	@mkdir -p $(TILE_STAMPS)
	@echo "$(TILE_SYNTH_UNCERTAINTY)" > $@.settings
	$(call stamp,$@,$(addprefix $(ROOT)/,$(TILE_RTL)) $(TILE_SDC) $(ROOT)/tools/synth.tcl $@.settings)

$(TILE_SYNTH)/uwd_tile.v: $(TILE_STAMPS)/synth.in
	$(call synthesize,uwd_tile,$(TILE_SYNTH),$(TILE_SDC),$(TILE_RTL),,,,$(TILE_SYNTH_UNCERTAINTY))

# The synthesized netlist proved equal to the RTL
uwd_tile-equiv: $(TILE_SYNTH)/uwd_tile.v
	$(call equivalence,uwd_tile,$(TILE_SYNTH),$(TILE_RTL),,$(ROOT)/build/synth/uwd_tile_equiv)

# ------------------------------------------------------------- layout stages
# Each stage runs when the content of its database input, its settings, its
# hooks or the make files that call it changed, and leaves its database as
# .odb and .def.
TILE_MAKE_FILES      = $(ROOT)/flow/uwd_tile.mk $(ROOT)/tools/flow.mk
TILE_FLOORPLAN_HOOKS = $(addprefix $(TILE_HOOKS)/,floorplan.tcl scan_map.tcl scan_swap.tcl tracks.tcl fastroute.tcl pdn.tcl) \
                       $(ROOT)/flow/scripts/scan_swap.tcl
TILE_PLACE_HOOKS     = $(addprefix $(TILE_HOOKS)/,columns.tcl scan_stitch.tcl pins.tcl) $(ROOT)/flow/scripts/scan_stitch.tcl
TILE_CTS_HOOKS       = $(TILE_HOOKS)/cts.tcl

$(TILE_STAMPS)/1_synth.in: $(TILE_SYNTH)/uwd_tile.v FORCE
	$(call stamp,$@,$(TILE_SYNTH)/uwd_tile.v $(TILE_SDC) $(TILE_CONFIG) $(TILE_MAKE_FILES))

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/1_synth.in
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_SYNTH)/uwd_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SYNTH)/uwd_tile.v $(TILE_RESULTS)/1_synth.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TILE_CONFIG),$(TILE_BUILD),do-1_synth)

$(TILE_STAMPS)/floorplan.in: $(TILE_RESULTS)/1_synth.odb FORCE
	$(call stamp,$@,$< $(<:.odb=.sdc) $(TILE_CONFIG) $(TILE_MAKE_FILES) $(TILE_FLOORPLAN_HOOKS))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.in
	$(call orfs,$(TILE_CONFIG),$(TILE_BUILD),do-floorplan)
	$(call odb_to_def,$@,$(@:.odb=.def))

$(TILE_STAMPS)/place.in: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(<:.odb=.sdc) $(TILE_CONFIG) $(TILE_MAKE_FILES) $(TILE_PLACE_HOOKS))

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place.in
	$(call orfs,$(TILE_CONFIG),$(TILE_BUILD),do-place)
	$(call odb_to_def,$@,$(@:.odb=.def))
	$(call odb_to_def,$(TILE_RESULTS)/3_3_place_gp.odb,$(TILE_RESULTS)/3_3_place_gp.def)

$(TILE_STAMPS)/cts.in: $(TILE_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$< $(<:.odb=.sdc) $(TILE_CONFIG) $(TILE_MAKE_FILES) $(TILE_CTS_HOOKS))

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.in
	$(call orfs,$(TILE_CONFIG),$(TILE_BUILD),do-cts)
	$(call odb_to_def,$@,$(@:.odb=.def))

$(TILE_STAMPS)/grt.in: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$< $(<:.odb=.sdc) $(TILE_CONFIG) $(TILE_MAKE_FILES) $(TILE_HOOKS)/fastroute.tcl)

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/grt.in
	$(call orfs,$(TILE_CONFIG),$(TILE_BUILD),do-grt)
	$(call odb_to_def,$@,$(@:.odb=.def))

$(TILE_STAMPS)/route.in: $(TILE_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$@,$< $(<:.odb=.sdc) $(TILE_CONFIG) $(TILE_MAKE_FILES))

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route.in
	$(call orfs,$(TILE_CONFIG),$(TILE_BUILD),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call odb_to_def,$@,$(@:.odb=.def))

$(TILE_STAMPS)/final.in: $(TILE_RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$< $(<:.odb=.sdc) $(TILE_CONFIG) $(TILE_MAKE_FILES))

$(TILE_RESULTS)/6_final.odb: $(TILE_STAMPS)/final.in
	$(call orfs,$(TILE_CONFIG),$(TILE_BUILD),do-finish do-gds)

uwd_tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
uwd_tile-place:     $(TILE_RESULTS)/3_place.odb
uwd_tile-cts:       $(TILE_RESULTS)/4_cts.odb
uwd_tile-grt:       $(TILE_RESULTS)/5_1_grt.odb
uwd_tile-route:     $(TILE_RESULTS)/5_route.odb
uwd_tile-final:     $(TILE_RESULTS)/6_final.odb

# ------------------------------------------------------------- reports
# The stage that the reports read, placement unless named
TILE_STAGE ?= 3_place
TILE_TREE   = $(if $(filter 2_% 3_%,$(TILE_STAGE)),0,1)

uwd_tile-slice: $(TILE_RESULTS)/$(TILE_STAGE).odb
	$(call pnr_script,scripts/slice_report.tcl,$(TILE_BUILD)/reports/slice_$(TILE_STAGE).txt,SLICE_ODB=$< SLICE_SITES=$(TILE_RESULTS)/uwd_tile_sites.tsv)
	tail -6 $(TILE_BUILD)/reports/slice_$(TILE_STAGE).txt

uwd_tile-utilization: $(TILE_RESULTS)/$(TILE_STAGE).odb
	$(call pnr_script,scripts/utilization.tcl,$(TILE_BUILD)/reports/utilization_$(TILE_STAGE).txt,UTILIZATION_ODB=$<)
	cat $(TILE_BUILD)/reports/utilization_$(TILE_STAGE).txt

TILE_TIMING_VARS = TIMING_ODB=$(TILE_RESULTS)/$(TILE_STAGE).odb TIMING_SDC=$(ROOT)/constraints/uwd_tile_func.sdc \
                   TIMING_TREE=$(TILE_TREE) SPEF_FILE=$(TILE_BUILD)/reports/timing_$(TILE_STAGE).spef \
                   PLATFORM_DIR=$(PLATFORM_DIR_IHP)

uwd_tile-timing: $(TILE_RESULTS)/$(TILE_STAGE).odb
	$(call pnr_script,flow/uwd_tile/timing.tcl,$(TILE_BUILD)/reports/timing_$(TILE_STAGE).txt,$(TILE_TIMING_VARS))
	grep -A3 "worst slack max" $(TILE_BUILD)/reports/timing_$(TILE_STAGE).txt

uwd_tile-picture: $(TILE_RESULTS)/$(TILE_STAGE).odb
	mkdir -p $(TILE_BUILD)/pictures
	cd $(ROOT) && PICTURE_DEF=$(TILE_RESULTS)/$(TILE_STAGE).def PICTURE_DIR=$(TILE_BUILD)/pictures \
	  PICTURE_NAME=uwd_tile_$(TILE_STAGE) PLATFORM_DIR=$(PLATFORM_DIR_IHP) UWD_TILE_DIR=$(TILE_HOOKS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/uwd_tile/picture.tcl > $(TILE_BUILD)/pictures/uwd_tile_$(TILE_STAGE).log 2>&1

# ------------------------------------------------------------- abstract
# One session a corner, from the flow's constraints without their driving
# cells, which would count into every arc. The views come from the routed
# tile unless another stage is named, so that they carry the tree's latency.
TILE_VIEW_STAGE   ?= 5_route
TILE_ABSTRACT_VARS = ABSTRACT_ODB=$(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb ABSTRACT_SDC=$(TILE_VIEWS)/uwd_tile_views.sdc \
                     ABSTRACT_DIR=$(TILE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR_IHP) \
                     ABSTRACT_TREE=$(if $(filter 2_% 3_%,$(TILE_VIEW_STAGE)),0,1) SPEF_FILE=$(TILE_VIEWS)/uwd_tile.spef

uwd_tile-abstract: $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb
	mkdir -p $(TILE_VIEWS)
	rm -f $(TILE_VIEWS)/READY
	sed '/set_driving_cell/d' $(TILE_SDC) > $(TILE_VIEWS)/uwd_tile_views.sdc
	for corner in slow typ fast; do \
	  $(call pnr_script,flow/uwd_tile/abstract.tcl,$(TILE_VIEWS)/abstract_$$corner.log,$(TILE_ABSTRACT_VARS) ABSTRACT_CORNER=$$corner) || exit 1; \
	done
	echo "$(TILE_VIEW_STAGE)" > $(TILE_VIEWS)/READY

# ------------------------------------------------------------- sign-off
uwd_tile-early: $(TILE_RESULTS)/$(TILE_STAGE).odb
	cd $(ROOT) && signoff run signoff/uwd_tile.toml --early $(TILE_RESULTS)/$(TILE_STAGE).def \
	  --out $(TILE_BUILD)/signoff_early
