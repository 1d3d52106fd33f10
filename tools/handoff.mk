# ============================================================================
# handoff.mk  --  hand-off views of both levels from their routed layouts
# ============================================================================
# make handoff reads each level's final database as it stands: it remakes no
# layout stage and runs no sign-off. It stops where a stage stamp no longer
# matches its inputs; where a tile view differs from the one that
# signoff/hutia_uwd.toml names, or from the one that a top stage stamp or the
# top's sign-off report recorded; where neither a stamp nor that report
# records a view at all; or where a sign-off report in build/signoff judged
# other contents than the files as they stand.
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
HANDOFF_TILE      = $(ROOT)/build/uwd_tile
HANDOFF_TOP       = $(ROOT)/build/hutia_uwd
HANDOFF_TILE_VIEW_FILES = $(addprefix $(HANDOFF_TILE)/views/,uwd_tile.lef $(foreach c,$(HANDOFF_CORNERS),uwd_tile_$(c).lib))
HANDOFF_SCRIPT    = python3 $(ROOT)/scripts/handoff_manifest.py --root $(ROOT)

# The flat parasitics of timing.mk, written from the same databases in the
# same make run, stand for the corners: max RC at slow, min RC at fast.
HANDOFF_RC_slow = max
HANDOFF_RC_typ  = nom
HANDOFF_RC_fast = min

# The top's view of a corner reads the tile's view of the same corner.
HANDOFF_VIEW_VARS = VIEW_ODB=$(HANDOFF_TOP)/results/6_final.odb VIEW_SDC=$(HANDOFF_NEW)/logs/hutia_uwd_views.sdc \
                    VIEW_TILE_VIEWS=$(HANDOFF_TILE)/views PLATFORM_DIR=$(PLATFORM_DIR_IHP)

# ------------------------------------------------------------- provenance
# Stage stamps, tile views and sign-off inputs, before the long runs.
handoff-check:
	$(HANDOFF_SCRIPT) check

# ------------------------------------------------------------- hand-off
# Built in build/handoff.partial and moved into place only once the manifest
# is written, so that build/handoff never holds a mixed or broken set.
handoff: handoff-check
	$(MAKE) -C $(ROOT) --no-print-directory clock-latency
	rm -rf $(HANDOFF_NEW)
	mkdir -p $(HANDOFF_NEW)/logs $(addprefix $(HANDOFF_NEW)/,$(HANDOFF_LEVELS))
	@echo "handoff: layouts, tile views and parasitics"
	cp $(HANDOFF_TILE)/results/6_final.gds $(HANDOFF_NEW)/uwd_tile/uwd_tile.gds
	cp $(HANDOFF_TOP)/results/6_final.gds $(HANDOFF_NEW)/hutia_uwd/hutia_uwd.gds
	cp $(HANDOFF_TILE_VIEW_FILES) $(HANDOFF_NEW)/uwd_tile/
	for level in $(HANDOFF_LEVELS); do \
	  $(foreach c,$(HANDOFF_CORNERS),cp $(FLAT_BUILD)/$$level.$(HANDOFF_RC_$(c)).spef $(HANDOFF_NEW)/$$level/$${level}_$(c).spef || exit 1;) \
	  cp $(FLAT_BUILD)/$$level.source $(HANDOFF_NEW)/logs/$$level.spef.source || exit 1; \
	done
	@echo "handoff: netlists"
	for level in $(HANDOFF_LEVELS); do \
	  $(call pnr_script,flow/scripts/handoff_netlist.tcl,$(HANDOFF_NEW)/logs/netlist_$$level.log,\
	    NETLIST_ODB=$(ROOT)/build/$$level/results/6_final.odb NETLIST_FILE=$(HANDOFF_NEW)/$$level/$$level.v \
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
	  SLICE_ODB=$(HANDOFF_TILE)/results/6_final.odb SLICE_SITES=$(HANDOFF_TILE)/results/uwd_tile_sites.tsv)
	for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_SCRIPT) sdc --level $$level --out $(HANDOFF_NEW)/$$level || exit 1; \
	done
	cp $(FLAT_BUILD)/clock_latency.txt $(HANDOFF_NEW)/clock_latency.txt
	$(HANDOFF_SCRIPT) manifest --handoff $(HANDOFF_NEW) --flat $(FLAT_BUILD)
	rm -rf $(HANDOFF)
	mv $(HANDOFF_NEW) $(HANDOFF)
	@echo "handoff: $(HANDOFF), $$(sed -n 's/^Files: \([0-9]*\),.*/\1/p' $(HANDOFF)/MANIFEST.txt) files"

# ------------------------------------------------------------- bad inputs
# Each must fail the provenance check, for its own reason: a tile view that
# differs from the one that the top was built on, a copy in the hand-off
# that differs from the tile's view, and a top stage stamp that no longer
# matches its input.
HANDOFF_BAD_CASES = "view|--tile-views $(HANDOFF_BAD)/views|uwd_tile_fast.lib, which differs" \
                    "copy|--handoff $(HANDOFF_BAD)/handoff|uwd_tile/uwd_tile_slow.lib differs" \
                    "stamp|--top-stamps $(HANDOFF_BAD)/stamps|final.in: .* changed since the stage ran"

handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/views $(HANDOFF_BAD)/handoff/uwd_tile $(HANDOFF_BAD)/stamps
	cp -p $(HANDOFF_TILE_VIEW_FILES) $(HANDOFF_TILE)/views/READY $(HANDOFF_BAD)/views/
	cp $(HANDOFF_TILE_VIEW_FILES) $(HANDOFF_BAD)/handoff/uwd_tile/
	cp -p $(HANDOFF_TOP)/stamps/*.in $(HANDOFF_BAD)/stamps/
	echo '/* changed after the top was built */' >> $(HANDOFF_BAD)/views/uwd_tile_fast.lib
	echo '/* changed in the hand-off */' >> $(HANDOFF_BAD)/handoff/uwd_tile/uwd_tile_slow.lib
	sed -i '1s/^[0-9a-f]\{8\}/00000000/' $(HANDOFF_BAD)/stamps/final.in
	@! cmp -s $(HANDOFF_TOP)/stamps/final.in $(HANDOFF_BAD)/stamps/final.in || { echo "handoff: the bad stamp is unchanged"; exit 1; }
	@for case in $(HANDOFF_BAD_CASES); do \
	  name=$${case%%|*}; rest=$${case#*|}; options=$${rest%%|*}; reason=$${rest#*|}; \
	  if $(HANDOFF_SCRIPT) check $$options > $(HANDOFF_BAD)/$$name.log 2>&1; \
	  then echo "handoff check passed the bad $$name"; exit 1; fi; \
	  if ! grep -E "^handoff: .*$$reason" $(HANDOFF_BAD)/$$name.log | head -1 | grep .; \
	  then echo "handoff check failed the bad $$name, but not for its own reason: see $(HANDOFF_BAD)/$$name.log"; exit 1; fi; \
	  echo "handoff check failed the bad $$name, as it must"; \
	done

endif
