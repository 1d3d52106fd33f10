# ============================================================================
# handoff.mk  --  hand-off views of both levels from their routed layouts
# ============================================================================
# make handoff reads each level's final database as it stands: it remakes no
# layout stage and runs no sign-off. It stops where a stage stamp no longer
# matches its inputs; where a tile view differs from the one that the top's
# sign-off configuration names, or from the one that a top stage stamp or
# the top's sign-off report recorded; where neither a stamp nor that report
# records a view at all; where a sign-off report judged other contents than
# the files as they stand; or where the top's report is that of another
# configuration; or where a spare map is missing or older than the layout
# that it maps; or where the used cells that the top's map marks are not
# those of its used-spare list.
#
# The top is the layout of one sign-off configuration, HANDOFF_CONFIG:
#   hutia_uwd_eco4  revision 0x07, made in metal only on release 1.5's
#                   routed top with release 1.4's spare cells (release 1.6;
#                   flow/hutia_uwd_eco4.mk), over the tile with spares
#                   (build/uwd_tile_eco2, signed off as uwd_tile-eco4),
#                   the default
#   hutia_uwd_eco3  revision 0x03, made in metal only on release 1.4's
#                   routed top with its spare cells (release 1.5;
#                   flow/hutia_uwd_eco3.mk), over the tile with spares
#                   (build/uwd_tile_eco2)
#   hutia_uwd_eco2  revision 0x02 with spare cells at both levels (release
#                   1.4; flow/eco2.mk), over the tile with spares
#   hutia_uwd_eco1  revision 0x02, the ECO on release 1.2's routed top
#                   (release 1.3; flow/hutia_uwd_eco1.mk)
#   hutia_uwd       release 1.2's top
# Each is handed off as the level hutia_uwd; the last two with release
# 1.3's tile (build/uwd_tile).
#
# build/handoff/
#   MANIFEST.txt                commit, sign-off verdicts, provenance, sha256 of every file
#   clock_latency.txt           make clock-latency, flat with the tiles
#   LEVEL/LEVEL.gds             the routed layout (the top's holds the tile's)
#   LEVEL/LEVEL.lef             abstract
#   LEVEL/LEVEL_CORNER.lib      timing view at slow, typ and fast
#   LEVEL/LEVEL.v, LEVEL_pg.v   netlist without and with supply pins
#   LEVEL/LEVEL_CORNER.spef     slow max RC, typ nominal, fast min RC
#   LEVEL/LEVEL_mode_MODE.sdc   each sign-off mode's constraints, in one file
#   uwd_tile/uwd_tile_slice.txt bit-slice registers against their sites
#   LEVEL/LEVEL_spares.tsv      the level's spare map (hutia_uwd_eco2,
#                               hutia_uwd_eco3 and hutia_uwd_eco4; the top's
#                               of hutia_uwd_eco3 and hutia_uwd_eco4 marks
#                               the spare cells that it uses)
#   logs/                       the laypnr sessions and the views' constraints

ifndef TOOLS_HANDOFF_MK
TOOLS_HANDOFF_MK = 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/timing.mk

.PHONY: handoff handoff-check handoff-check-bad

HANDOFF          ?= $(ROOT)/build/handoff
HANDOFF_NEW       = $(HANDOFF).partial
HANDOFF_BAD       = $(HANDOFF).bad
HANDOFF_LEVELS    = uwd_tile hutia_uwd
HANDOFF_CORNERS   = slow typ fast
HANDOFF_TILE_VIEW_FILES = $(addprefix $(HANDOFF_TILE)/views/,uwd_tile.lef $(foreach c,$(HANDOFF_CORNERS),uwd_tile_$(c).lib))

# The top's sign-off configuration (signoff/$(HANDOFF_CONFIG).toml), its
# layout, its sign-off run and the flat timing that the hand-off writes. The
# flat timing of the ECO keeps the settings of make hutia_uwd_eco1-flat: the
# top flops' mean within 10 ps of release 1.2's, and the new flops inside
# release 1.2's spread (flow/hutia_uwd_eco1.mk).
HANDOFF_CONFIG      ?= hutia_uwd_eco4
HANDOFF_TOP          = $(ROOT)/build/$(HANDOFF_CONFIG)
# The tile's build that each top was built on: the tile with spares under
# the tops with spares (flow/eco2.mk; revisions 0x03 and 0x07 keep it),
# release 1.3's tile under the others.
HANDOFF_TILE_BUILD_hutia_uwd      = uwd_tile
HANDOFF_TILE_BUILD_hutia_uwd_eco1 = uwd_tile
HANDOFF_TILE_BUILD_hutia_uwd_eco2 = uwd_tile_eco2
HANDOFF_TILE_BUILD_hutia_uwd_eco3 = uwd_tile_eco2
HANDOFF_TILE_BUILD_hutia_uwd_eco4 = uwd_tile_eco2
HANDOFF_TILE         = $(ROOT)/build/$(HANDOFF_TILE_BUILD_$(HANDOFF_CONFIG))
# The tile's bit-slice sites come from its floorplan, which the eco2 stage
# does not change.
HANDOFF_TILE_SITES   = $(ROOT)/build/uwd_tile/results/uwd_tile_sites.tsv
# A whole sign-off run writes to build/signoff/NAME, NAME the configuration's
# name: hutia_uwd-eco1 for signoff/hutia_uwd_eco1.toml. Under revision 0x07
# the tile's layout is release 1.4's, signed off in revision 0x07's bench
# as uwd_tile-eco4 (signoff/uwd_tile_eco4.toml).
HANDOFF_SIGNOFF_NAME_hutia_uwd      = hutia_uwd
HANDOFF_SIGNOFF_NAME_hutia_uwd_eco1 = hutia_uwd-eco1
HANDOFF_SIGNOFF_NAME_hutia_uwd_eco2 = hutia_uwd-eco2
HANDOFF_SIGNOFF_NAME_hutia_uwd_eco3 = hutia_uwd-eco3
HANDOFF_SIGNOFF_NAME_hutia_uwd_eco4 = hutia_uwd-eco4
HANDOFF_TILE_SIGNOFF_NAME_hutia_uwd      = uwd_tile
HANDOFF_TILE_SIGNOFF_NAME_hutia_uwd_eco1 = uwd_tile
HANDOFF_TILE_SIGNOFF_NAME_hutia_uwd_eco2 = uwd_tile-eco2
HANDOFF_TILE_SIGNOFF_NAME_hutia_uwd_eco3 = uwd_tile-eco2
HANDOFF_TILE_SIGNOFF_NAME_hutia_uwd_eco4 = uwd_tile-eco4
HANDOFF_TOP_SIGNOFF ?= $(ROOT)/build/signoff/$(HANDOFF_SIGNOFF_NAME_$(HANDOFF_CONFIG))
HANDOFF_TILE_SIGNOFF ?= $(ROOT)/build/signoff/$(HANDOFF_TILE_SIGNOFF_NAME_$(HANDOFF_CONFIG))
HANDOFF_FLAT        ?= $(HANDOFF_FLAT_$(HANDOFF_CONFIG))
HANDOFF_FLAT_hutia_uwd           = $(ROOT)/build/flat
HANDOFF_FLAT_hutia_uwd_eco1      = $(ECO1_FLAT)
HANDOFF_FLAT_hutia_uwd_eco2      = $(H2_FLAT)
HANDOFF_FLAT_hutia_uwd_eco3      = $(H3_FLAT)
HANDOFF_FLAT_hutia_uwd_eco4      = $(H4_FLAT)
HANDOFF_FLAT_VARS_hutia_uwd      =
HANDOFF_FLAT_VARS_hutia_uwd_eco1 = FLAT_TOP_ODB=$(HANDOFF_TOP)/results/6_final.odb CLOCK_MEAN_WINDOW=$(ECO1_MEAN_WINDOW) \
                                   CLOCK_WITHIN="--within $(ECO1_NEW_FLOPS) $(ECO1_NEW_LOW) $(ECO1_NEW_HIGH)"
# The flat timing of the top with spares keeps the settings of make
# eco2-flat: both eco2 databases, and the top flops' mean within 5 ps of
# release 1.3's (flow/eco2.mk).
HANDOFF_FLAT_VARS_hutia_uwd_eco2 = FLAT_TOP_ODB=$(HANDOFF_TOP)/results/6_final.odb FLAT_TILE_ODB=$(HANDOFF_TILE)/results/6_final.odb \
                                   CLOCK_MEAN=$(H2_CLOCK_MEAN) CLOCK_MEAN_WINDOW=$(H2_MEAN_WINDOW)
# The flat timing of revision 0x03 keeps the settings of make eco3-flat:
# the eco3 top over the eco2 tile, and the top flops' mean within 5 ps of
# release 1.4's (flow/eco3.mk).
HANDOFF_FLAT_VARS_hutia_uwd_eco3 = FLAT_TOP_ODB=$(HANDOFF_TOP)/results/6_final.odb FLAT_TILE_ODB=$(HANDOFF_TILE)/results/6_final.odb \
                                   CLOCK_MEAN=$(H3_CLOCK_MEAN) CLOCK_MEAN_WINDOW=$(H3_MEAN_WINDOW)
# The flat timing of revision 0x07 keeps the settings of make eco4-flat:
# the eco4 top over the eco2 tile, and the top flops' mean within 5 ps of
# release 1.5's (flow/eco4.mk).
HANDOFF_FLAT_VARS_hutia_uwd_eco4 = FLAT_TOP_ODB=$(HANDOFF_TOP)/results/6_final.odb FLAT_TILE_ODB=$(HANDOFF_TILE)/results/6_final.odb \
                                   CLOCK_MEAN=$(H4_CLOCK_MEAN) CLOCK_MEAN_WINDOW=$(H4_MEAN_WINDOW)
# The spare map of each level, LEVEL:MAP, which make eco2-spare-check-LEVEL
# writes (tools/spares.mk); only the levels with spares have one. Revision
# 0x03's top takes the map of make eco3-spare-check (flow/eco3.mk), and
# revision 0x07's that of make eco4-spare-check (flow/eco4.mk), which marks
# the spare cells that it uses; their tile's is release 1.4's.
HANDOFF_SPARE_MAPS_hutia_uwd_eco2 = uwd_tile:$(HANDOFF_TILE)/reports/spare_map.tsv hutia_uwd:$(HANDOFF_TOP)/reports/spare_map.tsv
HANDOFF_SPARE_MAPS_hutia_uwd_eco3 = uwd_tile:$(HANDOFF_TILE)/reports/spare_map.tsv hutia_uwd:$(HANDOFF_TOP)/reports/spare_map.tsv
HANDOFF_SPARE_MAPS_hutia_uwd_eco4 = uwd_tile:$(HANDOFF_TILE)/reports/spare_map.tsv hutia_uwd:$(HANDOFF_TOP)/reports/spare_map.tsv
# The target that writes each level's map, LEVEL:TARGET, where it is not
# make eco2-spare-check-LEVEL
HANDOFF_SPARE_TARGETS_hutia_uwd_eco3 = hutia_uwd:eco3-spare-check
HANDOFF_SPARE_TARGETS_hutia_uwd_eco4 = hutia_uwd:eco4-spare-check

# Stamps name the checkout that wrote them; a checkout that shares the build
# folder with it names that one here, and its own files are then judged.
HANDOFF_STAMP_ROOT ?= $(ROOT)

HANDOFF_SCRIPT    = python3 $(ROOT)/scripts/handoff_manifest.py --root $(ROOT)
HANDOFF_OPTIONS   = --config $(HANDOFF_CONFIG) --stamp-root $(HANDOFF_STAMP_ROOT) \
                    --tile-signoff $(HANDOFF_TILE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF)

# The flat parasitics of timing.mk, written from the same databases in the
# same make run into HANDOFF_FLAT, stand for the corners: max RC at slow,
# min RC at fast.
HANDOFF_RC_slow = max
HANDOFF_RC_typ  = nom
HANDOFF_RC_fast = min

# The top's view of a corner reads the tile's view of the same corner.
HANDOFF_VIEW_VARS = VIEW_ODB=$(HANDOFF_TOP)/results/6_final.odb VIEW_SDC=$(HANDOFF_NEW)/logs/hutia_uwd_views.sdc \
                    VIEW_TILE_VIEWS=$(HANDOFF_TILE)/views PLATFORM_DIR=$(PLATFORM_DIR_IHP)

# ------------------------------------------------------------- provenance
# Stage stamps, tile views and sign-off inputs, before the long runs.
handoff-check:
	$(HANDOFF_SCRIPT) check $(HANDOFF_OPTIONS)

# ------------------------------------------------------------- hand-off
# Built in build/handoff.partial and moved into place only once the manifest
# is written, so that build/handoff never holds a mixed or broken set.
handoff: handoff-check
	@test -n "$(HANDOFF_FLAT)" || { echo "handoff: no flat timing folder for $(HANDOFF_CONFIG)"; exit 1; }
	$(MAKE) -C $(ROOT) --no-print-directory clock-latency FLAT_BUILD=$(HANDOFF_FLAT) $(HANDOFF_FLAT_VARS_$(HANDOFF_CONFIG))
	rm -rf $(HANDOFF_NEW)
	mkdir -p $(HANDOFF_NEW)/logs $(addprefix $(HANDOFF_NEW)/,$(HANDOFF_LEVELS))
	@echo "handoff: layouts, tile views and parasitics"
	cp $(HANDOFF_TILE)/results/6_final.gds $(HANDOFF_NEW)/uwd_tile/uwd_tile.gds
	cp $(HANDOFF_TOP)/results/6_final.gds $(HANDOFF_NEW)/hutia_uwd/hutia_uwd.gds
	cp $(HANDOFF_TILE_VIEW_FILES) $(HANDOFF_NEW)/uwd_tile/
	for level in $(HANDOFF_LEVELS); do \
	  $(foreach c,$(HANDOFF_CORNERS),cp $(HANDOFF_FLAT)/$$level.$(HANDOFF_RC_$(c)).spef $(HANDOFF_NEW)/$$level/$${level}_$(c).spef || exit 1;) \
	  cp $(HANDOFF_FLAT)/$$level.source $(HANDOFF_NEW)/logs/$$level.spef.source || exit 1; \
	done
	@echo "handoff: netlists"
	for pair in uwd_tile:$(HANDOFF_TILE) hutia_uwd:$(HANDOFF_TOP); do \
	  level=$${pair%%:*}; build=$${pair#*:}; \
	  $(call pnr_script,flow/scripts/handoff_netlist.tcl,$(HANDOFF_NEW)/logs/netlist_$$level.log,\
	    NETLIST_ODB=$$build/results/6_final.odb NETLIST_FILE=$(HANDOFF_NEW)/$$level/$$level.v \
	    NETLIST_PG_FILE=$(HANDOFF_NEW)/$$level/$${level}_pg.v) || exit 1; \
	done
	@echo "handoff: top views, one session a corner"
	sed '/set_driving_cell/d' $(ROOT)/constraints/hutia_uwd.sdc > $(HANDOFF_NEW)/logs/hutia_uwd_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(call pnr_script,flow/hutia_uwd/handoff_views.tcl,$(HANDOFF_NEW)/logs/views_$$corner.log,\
	    $(HANDOFF_VIEW_VARS) VIEW_CORNER=$$corner VIEW_SPEF=$(HANDOFF_NEW)/hutia_uwd/hutia_uwd_$$corner.spef \
	    VIEW_LIB=$(HANDOFF_NEW)/hutia_uwd/hutia_uwd_$$corner.lib VIEW_LEF=$(HANDOFF_NEW)/hutia_uwd/hutia_uwd.lef) || exit 1; \
	  if grep -E 'STA-16[0-9][0-9]|^\[ERROR' $(HANDOFF_NEW)/logs/views_$$corner.log | head -3 | grep .; then \
	    echo "handoff: the $$corner SPEF names objects that the top lacks"; exit 1; fi; \
	done
	@echo "handoff: tile slice report, constraints, clock latency"
	$(call pnr_script,scripts/slice_report.tcl,$(HANDOFF_NEW)/uwd_tile/uwd_tile_slice.txt,\
	  SLICE_ODB=$(HANDOFF_TILE)/results/6_final.odb SLICE_SITES=$(HANDOFF_TILE_SITES))
	for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_SCRIPT) sdc --config $(HANDOFF_CONFIG) --level $$level --out $(HANDOFF_NEW)/$$level || exit 1; \
	done
	cp $(HANDOFF_FLAT)/clock_latency.txt $(HANDOFF_NEW)/clock_latency.txt
	for pair in $(HANDOFF_SPARE_MAPS_$(HANDOFF_CONFIG)); do \
	  level=$${pair%%:*}; map=$${pair#*:}; target=eco2-spare-check-$$level; \
	  for named in $(HANDOFF_SPARE_TARGETS_$(HANDOFF_CONFIG)); do \
	    if [ "$${named%%:*}" = "$$level" ]; then target=$${named#*:}; fi; \
	  done; \
	  test -f $$map || { echo "handoff: no spare map $$map (make $$target)"; exit 1; }; \
	  cp $$map $(HANDOFF_NEW)/$$level/$${level}_spares.tsv || exit 1; \
	done
	$(HANDOFF_SCRIPT) manifest $(HANDOFF_OPTIONS) --handoff $(HANDOFF_NEW) --flat $(HANDOFF_FLAT)
	rm -rf $(HANDOFF)
	mv $(HANDOFF_NEW) $(HANDOFF)
	@echo "handoff: $(HANDOFF), $$(sed -n 's/^Files: \([0-9]*\),.*/\1/p' $(HANDOFF)/MANIFEST.txt) files"

# ------------------------------------------------------------- bad inputs
# Each must fail the provenance check, for its own reason: a tile view that
# differs from the one that the top was built on, a copy in the hand-off
# that differs from the tile's view, a stage stamp of the top's build that no
# longer matches its input, and a sign-off report of another configuration
# given as the top's. The ECO adds its base: an ECO stamp that recorded
# another release 1.2 top than the one that stands. The top with spares
# adds its own base at each level (a spare stamp of the top that recorded
# another revision 0x02 top, one of the tile that recorded another release
# 1.3 tile), the tile's sign-off report of release 1.3's tile given as that
# of the tile with spares, a tile spare map older than the tile's final
# DEF, and a tile spare map whose check ended in FAIL. Revision 0x03 adds
# its own base (a stage stamp that recorded another release 1.4 top), keeps
# the tile cases, and adds two of the top's spare map: one whose used
# column lost the mark of the first cluster that has one, and one written
# without the used column. Revision 0x07 takes revision 0x03's cases, its
# base a stage stamp that recorded another release 1.5 top.
HANDOFF_BAD_CASES = "view|--tile-views $(HANDOFF_BAD)/views|uwd_tile_fast.lib, which differs" \
                    "copy|--handoff $(HANDOFF_BAD)/handoff|uwd_tile/uwd_tile_slow.lib differs" \
                    "stamp|--top-stamps $(HANDOFF_BAD)/stamps|final.in: .* changed since the stage ran" \
                    "config|--top-signoff $(HANDOFF_BAD)/signoff|report.json is the report of uwd_tile, not of" \
                    $(HANDOFF_BAD_CASES_$(HANDOFF_CONFIG))
HANDOFF_BAD_CASES_hutia_uwd_eco1 = "base|--top-stamps $(HANDOFF_BAD)/stamps_base|eco.in: build/hutia_uwd/results/6_final.odb changed since the stage ran"
# The cases of the tile with spares, under each top that is built on it
HANDOFF_BAD_TILE_CASES = "tile_base|--tile-stamps $(HANDOFF_BAD)/tile_stamps|spares.in: build/uwd_tile/results/6_final.odb changed since the stage ran" \
                         "tile_config|--tile-signoff $(HANDOFF_BAD)/tile_signoff|report.json is the report of uwd_tile, not of $(HANDOFF_TILE_SIGNOFF_NAME_$(HANDOFF_CONFIG))" \
                         "map|--tile-reports $(HANDOFF_BAD)/tile_reports|spare_map.tsv is older than build/uwd_tile_eco2/results/6_final.def" \
                         "verdict|--tile-reports $(HANDOFF_BAD)/tile_verdict|spare_check.txt ends in 'spare check: FAIL'"
HANDOFF_BAD_CASES_hutia_uwd_eco2 = "base|--top-stamps $(HANDOFF_BAD)/stamps_base|spares.in: build/hutia_uwd_eco1/results/6_final.odb changed since the stage ran" \
                                   $(HANDOFF_BAD_TILE_CASES)
HANDOFF_BAD_CASES_hutia_uwd_eco3 = "base|--top-stamps $(HANDOFF_BAD)/stamps_base|stage.in: build/hutia_uwd_eco2/results/6_final.odb changed since the stage ran" \
                                   $(HANDOFF_BAD_TILE_CASES) \
                                   "unmarked|--top-reports $(HANDOFF_BAD)/top_unmarked|spare_map.tsv leaves unmarked [0-9]+ cells of the used list" \
                                   "unused|--top-reports $(HANDOFF_BAD)/top_unused|spare_map.tsv: no header line cluster kind near x_um y_um cells area_um2 masters used"
HANDOFF_BAD_CASES_hutia_uwd_eco4 = "base|--top-stamps $(HANDOFF_BAD)/stamps_base|stage.in: build/hutia_uwd_eco3/results/6_final.odb changed since the stage ran" \
                                   $(HANDOFF_BAD_TILE_CASES) \
                                   "unmarked|--top-reports $(HANDOFF_BAD)/top_unmarked|spare_map.tsv leaves unmarked [0-9]+ cells of the used list" \
                                   "unused|--top-reports $(HANDOFF_BAD)/top_unused|spare_map.tsv: no header line cluster kind near x_um y_um cells area_um2 masters used"
# STAMP:PATH, the base's line in the top's stamp (and in the tile's), where
# the configuration is built on a base
HANDOFF_BAD_BASE_hutia_uwd_eco1 = eco.in:/build/hutia_uwd/results/6_final.odb
HANDOFF_BAD_BASE_hutia_uwd_eco2 = spares.in:/build/hutia_uwd_eco1/results/6_final.odb
HANDOFF_BAD_BASE_hutia_uwd_eco3 = stage.in:/build/hutia_uwd_eco2/results/6_final.odb
HANDOFF_BAD_BASE_hutia_uwd_eco4 = stage.in:/build/hutia_uwd_eco3/results/6_final.odb
HANDOFF_BAD_TILE_BASE_hutia_uwd_eco2 = spares.in:/build/uwd_tile/results/6_final.odb
HANDOFF_BAD_TILE_BASE_hutia_uwd_eco3 = spares.in:/build/uwd_tile/results/6_final.odb
HANDOFF_BAD_TILE_BASE_hutia_uwd_eco4 = spares.in:/build/uwd_tile/results/6_final.odb
# Whether the top's spare map marks used cells
HANDOFF_BAD_USED_hutia_uwd_eco3 = 1
HANDOFF_BAD_USED_hutia_uwd_eco4 = 1

# $(call handoff_bad_base,FOLDER OF ORIGINALS,FOLDER OF COPIES,STAMP:PATH): the
# base's checksum in the copy of the stamp zeroed, as if the stage had run on
# another base
handoff_bad_base = stamp=$(firstword $(subst :, ,$(3))); path=$(lastword $(subst :, ,$(3))); \
  sed -i "\:$$path\$$:s/^[0-9a-f]\{8\}/00000000/" $(2)/$$stamp; \
  ! cmp -s $(1)/$$stamp $(2)/$$stamp || { echo "handoff: the bad base stamp $(2)/$$stamp is unchanged"; exit 1; }

handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/views $(HANDOFF_BAD)/handoff/uwd_tile $(HANDOFF_BAD)/stamps $(HANDOFF_BAD)/stamps_base $(HANDOFF_BAD)/signoff
	cp -p $(HANDOFF_TILE_VIEW_FILES) $(HANDOFF_TILE)/views/READY $(HANDOFF_BAD)/views/
	cp $(HANDOFF_TILE_VIEW_FILES) $(HANDOFF_BAD)/handoff/uwd_tile/
	cp -p $(HANDOFF_TOP)/stamps/*.in $(HANDOFF_BAD)/stamps/
	cp -p $(HANDOFF_TOP)/stamps/*.in $(HANDOFF_BAD)/stamps_base/
	echo '/* changed after the top was built */' >> $(HANDOFF_BAD)/views/uwd_tile_fast.lib
	echo '/* changed in the hand-off */' >> $(HANDOFF_BAD)/handoff/uwd_tile/uwd_tile_slow.lib
	sed -i '1s/^[0-9a-f]\{8\}/00000000/' $(HANDOFF_BAD)/stamps/final.in
	@! cmp -s $(HANDOFF_TOP)/stamps/final.in $(HANDOFF_BAD)/stamps/final.in || { echo "handoff: the bad stamp is unchanged"; exit 1; }
	printf '{"name": "uwd_tile", "verdict": "PASS", "inputs": {}}\n' > $(HANDOFF_BAD)/signoff/report.json
ifneq ($(HANDOFF_BAD_BASE_$(HANDOFF_CONFIG)),)
	@$(call handoff_bad_base,$(HANDOFF_TOP)/stamps,$(HANDOFF_BAD)/stamps_base,$(HANDOFF_BAD_BASE_$(HANDOFF_CONFIG)))
endif
ifneq ($(HANDOFF_BAD_TILE_BASE_$(HANDOFF_CONFIG)),)
	mkdir -p $(HANDOFF_BAD)/tile_stamps $(HANDOFF_BAD)/tile_signoff $(HANDOFF_BAD)/tile_reports $(HANDOFF_BAD)/tile_verdict
	cp -p $(HANDOFF_TILE)/stamps/*.in $(HANDOFF_BAD)/tile_stamps/
	@$(call handoff_bad_base,$(HANDOFF_TILE)/stamps,$(HANDOFF_BAD)/tile_stamps,$(HANDOFF_BAD_TILE_BASE_$(HANDOFF_CONFIG)))
	printf '{"name": "uwd_tile", "verdict": "PASS", "inputs": {}}\n' > $(HANDOFF_BAD)/tile_signoff/report.json
	cp $(HANDOFF_TILE)/reports/spare_map.tsv $(HANDOFF_TILE)/reports/spare_check.txt $(HANDOFF_BAD)/tile_reports/
	touch -d @0 $(HANDOFF_BAD)/tile_reports/spare_map.tsv
	cp $(HANDOFF_TILE)/reports/spare_map.tsv $(HANDOFF_BAD)/tile_verdict/
	sed '$$s/^spare check: PASS$$/spare check: FAIL/' $(HANDOFF_TILE)/reports/spare_check.txt > $(HANDOFF_BAD)/tile_verdict/spare_check.txt
	@! cmp -s $(HANDOFF_TILE)/reports/spare_check.txt $(HANDOFF_BAD)/tile_verdict/spare_check.txt || { echo "handoff: the bad verdict is unchanged"; exit 1; }
endif
ifneq ($(HANDOFF_BAD_USED_$(HANDOFF_CONFIG)),)
	mkdir -p $(HANDOFF_BAD)/top_unmarked $(HANDOFF_BAD)/top_unused
	cp $(HANDOFF_TOP)/reports/spare_check.txt $(HANDOFF_BAD)/top_unmarked/
	cp $(HANDOFF_TOP)/reports/spare_check.txt $(HANDOFF_BAD)/top_unused/
	awk -F'\t' -v OFS='\t' '!/^#/ && $$1 != "cluster" && $$NF != "-" && !done { $$NF = "-"; done = 1 } 1' \
	  $(HANDOFF_TOP)/reports/spare_map.tsv > $(HANDOFF_BAD)/top_unmarked/spare_map.tsv
	grep -v '^# used:' $(HANDOFF_TOP)/reports/spare_map.tsv | cut -f1-8 > $(HANDOFF_BAD)/top_unused/spare_map.tsv
	@for case in unmarked unused; do \
	  ! cmp -s $(HANDOFF_TOP)/reports/spare_map.tsv $(HANDOFF_BAD)/top_$$case/spare_map.tsv \
	  || { echo "handoff: the bad $$case map is unchanged"; exit 1; }; done
endif
	@for case in $(HANDOFF_BAD_CASES); do \
	  name=$${case%%|*}; rest=$${case#*|}; options=$${rest%%|*}; reason=$${rest#*|}; \
	  if $(HANDOFF_SCRIPT) check $(HANDOFF_OPTIONS) $$options > $(HANDOFF_BAD)/$$name.log 2>&1; \
	  then echo "handoff check passed the bad $$name"; exit 1; fi; \
	  if ! grep -E "^handoff: .*$$reason" $(HANDOFF_BAD)/$$name.log | head -1 | grep .; \
	  then echo "handoff check failed the bad $$name, but not for its own reason: see $(HANDOFF_BAD)/$$name.log"; exit 1; fi; \
	  echo "handoff check failed the bad $$name, as it must"; \
	done

# ------------------------------------------------------------- comparison
# What this hand-off changes for integration against a base hand-off: by
# default release 1.5's for revision 0x07 (make handoff
# HANDOFF_CONFIG=hutia_uwd_eco3 HANDOFF=build/handoff_1_5 makes it from the
# same build), release 1.4's for revision 0x03
# (HANDOFF_CONFIG=hutia_uwd_eco2 HANDOFF=build/handoff_1_4), release 1.3's
# for the top with spares
# (HANDOFF_CONFIG=hutia_uwd_eco1 HANDOFF=build/handoff_1_3), release 1.2's
# for revision 0x02 (HANDOFF_CONFIG=hutia_uwd HANDOFF=build/handoff_1_2).
# HANDOFF_BASE=FOLDER names another base. The rules follow the
# configurations that the two manifests name (scripts/handoff_compare.py):
#   against release 1.2  the top's pins and abstract, the tile's files and
#                        the top flops' mean clock arrival (10 ps) stay; the
#                        top's other views and the timing arcs are listed
#   against release 1.3  the top's pins and abstract, the tile's LEF, both
#                        levels' Liberty arcs (1 ps) and the top flops' mean
#                        at both corners (5 ps) stay; the tile's other
#                        files and the spare maps are listed
#   against release 1.4  the top's pins and abstract, every tile file, both
#                        levels' Liberty arcs (1 ps) and the top flops'
#                        mean at both corners (5 ps) stay; the top's spare
#                        map marks its used cells, and its clusters are
#                        release 1.4's
#   against release 1.5  the top's pins and abstract, every tile file and
#                        the top flops' mean at both corners (5 ps) stay;
#                        the top's spare map marks its used cells, and its
#                        clusters are release 1.5's; the Liberty arcs that
#                        moved by more than 1 ps are listed, without a bound
HANDOFF_BASE_hutia_uwd_eco1 = $(ROOT)/build/handoff_1_2
HANDOFF_BASE_hutia_uwd_eco2 = $(ROOT)/build/handoff_1_3
HANDOFF_BASE_hutia_uwd_eco3 = $(ROOT)/build/handoff_1_4
HANDOFF_BASE_hutia_uwd_eco4 = $(ROOT)/build/handoff_1_5
HANDOFF_BASE    ?= $(or $(HANDOFF_BASE_$(HANDOFF_CONFIG)),$(ROOT)/build/handoff_1_2)
HANDOFF_COMPARE  = python3 $(ROOT)/scripts/handoff_compare.py

.PHONY: handoff-compare handoff-compare-bad

# The summary is printed whatever the verdict; the exit status is the comparison's.
handoff-compare:
	status=0; $(HANDOFF_COMPARE) --base $(HANDOFF_BASE) --new $(HANDOFF) --out $(HANDOFF).compare.txt > /dev/null || status=$$?; \
	sed -n '/^Summary (/,$$p' $(HANDOFF).compare.txt; exit $$status

# Each case is the hand-off as links, with one file damaged, and must fail
# for its own reason: a pin shape moved by 0.5 um in the LEF, a line added
# to a tile view that must stay (any tile file against release 1.2, the
# tile's LEF against release 1.3), the top flops' slow mean 20 ps later, and
# a group line of the clock latency report that does not parse. The top
# with spares adds a Liberty arc of the tile moved by 2 ps, which its rules
# bound to 1 ps, the top flops' fast mean 20 ps later, and a top spare map
# without its clusters. Revision 0x03 takes the same cases with the moved
# arc in the top's slow view, and adds a top spare map without its used
# column and one whose first cluster moved by 1 um. Revision 0x07 takes
# revision 0x03's cases but the moved arc, which its rules list without a
# bound: that arc, in the top's slow view, must pass the comparison and be
# listed in its report (HANDOFF_COMPARE_LISTED).
HANDOFF_COMPARE_BAD = $(HANDOFF).compare_bad
HANDOFF_COMPARE_BAD_TILE = $(if $(filter hutia_uwd_eco2,$(HANDOFF_CONFIG)),uwd_tile/uwd_tile.lef,uwd_tile/uwd_tile_fast.lib)
HANDOFF_COMPARE_BAD_CASES = "pin|hutia_uwd/hutia_uwd.lef|pin [^ ]+: shapes .* became" \
                            "tile|$(HANDOFF_COMPARE_BAD_TILE)|$(HANDOFF_COMPARE_BAD_TILE): [0-9a-f]+ against" \
                            "clock|clock_latency.txt|top flops. mean at slow_1p08V_125C: .* outside" \
                            "unparsed|clock_latency.txt|a group line not understood" \
                            $(HANDOFF_COMPARE_BAD_CASES_$(HANDOFF_CONFIG))
HANDOFF_COMPARE_BAD_CASES_hutia_uwd_eco2 = "arc|uwd_tile/uwd_tile_slow.lib|uwd_tile/uwd_tile_slow.lib: arcs moved by more than 1.0 ps: 1, .* by \+2.00 ps" \
                                           "clock_fast|clock_latency.txt|top flops. mean at fast_1p32V_m40C: .* outside" \
                                           "spares|hutia_uwd/hutia_uwd_spares.tsv|hutia_uwd/hutia_uwd_spares.tsv: no cluster"
HANDOFF_COMPARE_BAD_CASES_hutia_uwd_eco3 = "arc|hutia_uwd/hutia_uwd_slow.lib|hutia_uwd/hutia_uwd_slow.lib: arcs moved by more than 1.0 ps: 1, .* by \+2.00 ps" \
                                           "clock_fast|clock_latency.txt|top flops. mean at fast_1p32V_m40C: .* outside" \
                                           "spares|hutia_uwd/hutia_uwd_spares.tsv|hutia_uwd/hutia_uwd_spares.tsv: no cluster" \
                                           "used|hutia_uwd/hutia_uwd_spares.tsv|hutia_uwd/hutia_uwd_spares.tsv: no used column" \
                                           "cluster|hutia_uwd/hutia_uwd_spares.tsv|hutia_uwd/hutia_uwd_spares.tsv: 1 clusters of the base's map missing or changed"
HANDOFF_COMPARE_BAD_CASES_hutia_uwd_eco4 = "clock_fast|clock_latency.txt|top flops. mean at fast_1p32V_m40C: .* outside" \
                                           "spares|hutia_uwd/hutia_uwd_spares.tsv|hutia_uwd/hutia_uwd_spares.tsv: no cluster" \
                                           "used|hutia_uwd/hutia_uwd_spares.tsv|hutia_uwd/hutia_uwd_spares.tsv: no used column" \
                                           "cluster|hutia_uwd/hutia_uwd_spares.tsv|hutia_uwd/hutia_uwd_spares.tsv: 1 clusters of the base's map missing or changed"
# FILE|LINE: the view whose first cell_rise value moves by 2 ps, and the
# line that the comparison's report must hold, where the rules list the
# moved arcs without a bound
HANDOFF_COMPARE_LISTED_hutia_uwd_eco4 = "hutia_uwd/hutia_uwd_slow.lib|hutia_uwd/hutia_uwd_slow.lib: arcs moved by more than 1.0 ps: 1, listed without a bound; .* by \+2.00 ps"
HANDOFF_COMPARE_LISTED = $(HANDOFF_COMPARE_LISTED_$(HANDOFF_CONFIG))
# The first value of the first cell_rise table, 2 ps later
HANDOFF_COMPARE_ARC_AWK = awk '/cell_rise\(/ && !done { rise = 1 } \
  rise && !done && match($$0, /values\("[0-9.]+/) { \
    value = substr($$0, RSTART + 8, RLENGTH - 8); \
    $$0 = substr($$0, 1, RSTART + 7) sprintf("%.5f", value + 0.002) substr($$0, RSTART + RLENGTH); done = 1 } 1'

handoff-compare-bad:
	rm -rf $(HANDOFF_COMPARE_BAD)
	@for case in $(HANDOFF_COMPARE_BAD_CASES); do \
	  name=$${case%%|*}; rest=$${case#*|}; file=$${rest%%|*}; reason=$${rest#*|}; \
	  mkdir -p $(HANDOFF_COMPARE_BAD)/$$name && cp -rs $(abspath $(HANDOFF))/. $(HANDOFF_COMPARE_BAD)/$$name/ && \
	  rm $(HANDOFF_COMPARE_BAD)/$$name/$$file || exit 1; \
	  case $$name in \
	    pin) awk '$$1 == "RECT" && !done { $$2 += 0.5; $$0 = "        " $$0; done = 1 } 1' $(HANDOFF)/$$file ;; \
	    tile) cat $(HANDOFF)/$$file; case $$file in *.lef) echo '# changed in the hand-off' ;; \
	                                 *) echo '/* changed in the hand-off */' ;; esac ;; \
	    clock) awk '/^Corner slow_1p08V_125C/ { slow = 1 } /^Corner / && !/slow_1p08V_125C/ { slow = 0 } \
	                slow && $$1 == "top" && NF == 6 { $$5 = sprintf("%.3f", $$5 + 0.020); $$0 = "  " $$0 } 1' $(HANDOFF)/$$file ;; \
	    unparsed) awk '$$1 == "sram" && NF == 6 && !done { $$0 = "  sram " $$2 " " $$3; done = 1 } 1' $(HANDOFF)/$$file ;; \
	    clock_fast) awk '/^Corner fast_1p32V_m40C/ { fast = 1 } /^Corner / && !/fast_1p32V_m40C/ { fast = 0 } \
	                fast && $$1 == "top" && NF == 6 { $$5 = sprintf("%.3f", $$5 + 0.020); $$0 = "  " $$0 } 1' $(HANDOFF)/$$file ;; \
	    spares) grep '^#' $(HANDOFF)/$$file; grep -m1 -v '^#' $(HANDOFF)/$$file ;; \
	    used) grep -v '^# used:' $(HANDOFF)/$$file | cut -f1-8 ;; \
	    cluster) awk -F'\t' -v OFS='\t' '!/^#/ && $$1 != "cluster" && !done { $$4 = sprintf("%.2f", $$4 + 1.0); done = 1 } 1' \
	             $(HANDOFF)/$$file ;; \
	    arc) $(HANDOFF_COMPARE_ARC_AWK) $(HANDOFF)/$$file ;; \
	  esac > $(HANDOFF_COMPARE_BAD)/$$name/$$file; \
	  if cmp -s $(HANDOFF)/$$file $(HANDOFF_COMPARE_BAD)/$$name/$$file; then echo "handoff-compare-bad: the $$name case changed nothing"; exit 1; fi; \
	  if $(HANDOFF_COMPARE) --base $(HANDOFF) --new $(HANDOFF_COMPARE_BAD)/$$name --out $(HANDOFF_COMPARE_BAD)/$$name.txt \
	       > /dev/null 2> $(HANDOFF_COMPARE_BAD)/$$name.log; \
	  then echo "handoff compare passed the bad $$name"; exit 1; fi; \
	  if ! grep -E "^handoff compare: FAIL .*$$reason" $(HANDOFF_COMPARE_BAD)/$$name.log | head -1 | grep .; \
	  then echo "handoff compare failed the bad $$name, but not for its own reason: see $(HANDOFF_COMPARE_BAD)/$$name.log"; exit 1; fi; \
	  echo "handoff compare failed the bad $$name, as it must"; \
	done
ifneq ($(HANDOFF_COMPARE_LISTED),)
	@spec=$(HANDOFF_COMPARE_LISTED); file=$${spec%%|*}; line=$${spec#*|}; listed=$(HANDOFF_COMPARE_BAD)/listed; \
	mkdir -p $$listed && cp -rs $(abspath $(HANDOFF))/. $$listed/ && rm $$listed/$$file || exit 1; \
	$(HANDOFF_COMPARE_ARC_AWK) $(HANDOFF)/$$file > $$listed/$$file; \
	if cmp -s $(HANDOFF)/$$file $$listed/$$file; then echo "handoff-compare-bad: the listed case changed nothing"; exit 1; fi; \
	if ! $(HANDOFF_COMPARE) --base $(HANDOFF) --new $$listed --out $$listed.txt > /dev/null 2> $$listed.log; \
	then echo "handoff compare failed on an arc moved by 2 ps, which its rules list without a bound: see $$listed.log"; exit 1; fi; \
	if ! grep -E "^  $$line" $$listed.txt | head -1 | grep .; \
	then echo "handoff compare passed the arc moved by 2 ps, but its report does not list it: see $$listed.txt"; exit 1; fi; \
	echo "handoff compare listed the arc moved by 2 ps and passed, as it must"
endif

endif
