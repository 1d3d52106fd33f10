# ============================================================================
# timing.mk  --  flat timing of the hierarchy and its clock latency
# ============================================================================

ifndef TOOLS_TIMING_MK
TOOLS_TIMING_MK = 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk

.PHONY: flat-parasitics flat-timing clock-latency flat-timing-bad clock-latency-bad

FLAT_BUILD  ?= $(ROOT)/build/flat
FLAT_REPORTS = $(FLAT_BUILD)/reports
FLAT_LOGS    = $(FLAT_BUILD)/logs
FLAT_CORNERS = slow_1p08V_125C fast_1p32V_m40C
FLAT_MODES   = func shift

# ------------------------------------------------------------- layouts
# The routed top once it exists; until then its global routes, with
# parasitics estimated from them.
FLAT_TOP_ODB  ?= $(or $(wildcard $(ROOT)/build/hutia_uwd/results/6_final.odb),$(ROOT)/build/hutia_uwd/results/5_1_grt.odb)
FLAT_TILE_ODB ?= $(ROOT)/build/uwd_tile/results/6_final.odb
FLAT_TOP_ESTIMATE = $(if $(filter %/6_final.odb,$(FLAT_TOP_ODB)),0,1)

# Netlists and parasitics of each level, written from its database
FLAT_TOP_NETLIST  ?= $(FLAT_BUILD)/hutia_uwd.v
FLAT_TILE_NETLIST ?= $(FLAT_BUILD)/uwd_tile.v
FLAT_TOP_SPEF     ?= $(FLAT_BUILD)/hutia_uwd.$$rc.spef
FLAT_TILE_SPEF    ?= $(FLAT_BUILD)/uwd_tile.$$rc.spef

# laypnr with two threads
FLAT_PNR = nice $(LAYPNR) -exit -no_splash -threads 2

# $(call flat_parasitics,ODB,STEM,ESTIMATE). The databases belong to the
# levels' own targets, so they are read as they stand and never remade here.
define flat_parasitics
	@test -f $(1) || { echo "flat parasitics: no database $(1)"; exit 1; }
	mkdir -p $(FLAT_LOGS)
	cd $(ROOT) && ROOT=$(ROOT) FLAT_STEP=parasitics FLAT_ODB=$(1) FLAT_OUT=$(2) FLAT_ESTIMATE=$(3) PLATFORM_DIR=$(PLATFORM_DIR_IHP) \
	  $(FLAT_PNR) scripts/flat_timing.tcl > $(FLAT_LOGS)/$(notdir $(2)).log 2>&1 || (tail -20 $(FLAT_LOGS)/$(notdir $(2)).log; exit 1)
endef

flat-parasitics:
	$(call flat_parasitics,$(FLAT_TOP_ODB),$(FLAT_BUILD)/hutia_uwd,$(FLAT_TOP_ESTIMATE))
	$(call flat_parasitics,$(FLAT_TILE_ODB),$(FLAT_BUILD)/uwd_tile,0)

# ------------------------------------------------------------- flat timing
# One run for each corner and mode. The slow corner takes max RC and the
# fast one min RC. A SPEF line that names no object of the netlists fails the
# run, as does an error of the timer.
FLAT_SDC_func  = constraints/hutia_uwd_func.sdc constraints/hutia_uwd.sdc
FLAT_SDC_shift = constraints/hutia_uwd_shift.sdc
FLAT_RC_slow_1p08V_125C = max
FLAT_RC_fast_1p32V_m40C = min

# $(call flat_run,CORNER,MODE,REPORT_DIR,TOP_NETLIST,TILE_NETLIST,TOP_SPEF,TILE_SPEF), one shell line
define flat_run
mkdir -p $(3) && cd $(ROOT) && rc=$(FLAT_RC_$(1)) && \
  FLAT_STEP=timing FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC="$(FLAT_SDC_$(2))" FLAT_REPORT_DIR=$(3) \
  FLAT_TOP_NETLIST=$(4) FLAT_TILE_NETLIST=$(5) FLAT_TOP_SPEF=$(6) FLAT_TILE_SPEF=$(7) \
  PLATFORM_DIR=$(PLATFORM_DIR_IHP) ROOT=$(ROOT) \
  $(FLAT_PNR) scripts/flat_timing.tcl > $(3)/timing_$(2)_$(1).log 2>&1 \
  || { tail -3 $(3)/timing_$(2)_$(1).log; echo "flat timing: $(2) $(1) failed"; exit 1; }; \
  if grep -E 'STA-16[0-9][0-9]|^\[ERROR' $(3)/timing_$(2)_$(1).log | sort | uniq -c | sort -rn | head -3 | grep .; then \
    echo "flat timing: $(2) $(1): the parasitics name objects that the netlists lack"; exit 1; fi; \
  sed -n '/^Summary/,/^  hold/p' $(3)/timing_$(2)_$(1).txt | sed 's/^/$(2) $(1): /'
endef

flat-timing: flat-parasitics
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call flat_run,$(corner),$(mode),$(FLAT_REPORTS),$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TILE_SPEF))$(newline)))

# ------------------------------------------------------------- clock latency
# Arrivals from the functional runs, against the specification's 4.6 ns
# insertion delay and 0.7 ns skew.
CLOCK_LATENCY = python3 $(ROOT)/scripts/clock_latency.py --max-latency 4.6 --max-skew 0.7

clock-latency: flat-timing
	$(CLOCK_LATENCY) --out $(FLAT_BUILD)/clock_latency.txt \
	  $(foreach corner,$(FLAT_CORNERS),$(FLAT_REPORTS)/clock_arrival_$(corner).tsv)

# ------------------------------------------------------------- bad inputs
# Each must fail: the flow's own tile netlist, which lacks the antenna diodes
# that the SPEF loads; a tile SPEF without its first net; arrivals against a
# cap and window below the measured ones; a corner missing; an unparsed line.
FLAT_BAD = $(FLAT_BUILD)/bad

flat-timing-bad: flat-parasitics
	mkdir -p $(FLAT_BAD)
	awk '/^\*D_NET/ && !cut { cut = 1; skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(FLAT_BUILD)/uwd_tile.max.spef > $(FLAT_BAD)/uwd_tile_cut.max.spef
	@for case in netlist spef; do \
	  tile=$(FLAT_BUILD)/uwd_tile.v; spef=$(FLAT_BUILD)/uwd_tile.max.spef; \
	  if [ $$case = netlist ]; then tile=$(ROOT)/build/uwd_tile/results/6_final.v; else spef=$(FLAT_BAD)/uwd_tile_cut.max.spef; fi; \
	  if ( $(call flat_run,slow_1p08V_125C,func,$(FLAT_BAD)/$$case,$(FLAT_BUILD)/hutia_uwd.v,$$tile,$(FLAT_BUILD)/hutia_uwd.max.spef,$$spef) ); \
	  then echo "flat timing passed the bad $$case"; exit 1; \
	  else echo "flat timing failed the bad $$case, as it must"; fi; \
	done

# Each case keeps the other limit out of the way, so that it fails for its own reason.
clock-latency-bad:
	mkdir -p $(FLAT_BAD)
	@slow=$(FLAT_REPORTS)/clock_arrival_slow_1p08V_125C.tsv; fast=$(FLAT_REPORTS)/clock_arrival_fast_1p32V_m40C.tsv; \
	cp $$slow $(FLAT_BAD)/clock_arrival_unparsed.tsv; \
	echo "u_tile0/x/CLK 1.0" >> $(FLAT_BAD)/clock_arrival_unparsed.tsv; \
	for case in "cap:--max-latency 1.0 --max-skew 100 $$slow $$fast" "window:--max-latency 100 --max-skew 0.05 $$slow $$fast" \
	            "corner:--max-latency 100 --max-skew 100 $$slow" \
	            "unparsed:--max-latency 100 --max-skew 100 $(FLAT_BAD)/clock_arrival_unparsed.tsv $$fast"; do \
	  if python3 $(ROOT)/scripts/clock_latency.py --out $(FLAT_BAD)/clock_latency.txt $${case#*:} > $(FLAT_BAD)/clock_latency.log 2>&1; \
	  then echo "clock latency passed the bad $${case%%:*}"; exit 1; \
	  else echo "clock latency failed the bad $${case%%:*}, as it must: $$(tail -1 $(FLAT_BAD)/clock_latency.log)"; fi; \
	done

define newline


endef

endif
