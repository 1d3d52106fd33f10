# ============================================================================
# timing.mk  --  flat timing of the hierarchy and its clock latency
# ============================================================================

ifndef TOOLS_TIMING_MK
TOOLS_TIMING_MK = 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/checks.mk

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
# run, as do an error of the timer, negative setup or hold slack, and a log
# without the script's PASS line.
FLAT_SDC_func  = constraints/hutia_uwd_func.sdc constraints/hutia_uwd.sdc
FLAT_SDC_shift = constraints/hutia_uwd_shift.sdc
FLAT_RC_slow_1p08V_125C = max
FLAT_RC_fast_1p32V_m40C = min

# $(call flat_run,CORNER,MODE,REPORT_DIR,TOP_NETLIST,TILE_NETLIST,TOP_SPEF,TILE_SPEF[,SDC]), one
# shell line; SDC replaces the mode's constraint files.
define flat_run
mkdir -p $(3) && cd $(ROOT) && rc=$(FLAT_RC_$(1)) && \
  FLAT_STEP=timing FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC="$(or $(8),$(FLAT_SDC_$(2)))" FLAT_REPORT_DIR=$(3) \
  FLAT_TOP_NETLIST=$(4) FLAT_TILE_NETLIST=$(5) FLAT_TOP_SPEF=$(6) FLAT_TILE_SPEF=$(7) \
  PLATFORM_DIR=$(PLATFORM_DIR_IHP) ROOT=$(ROOT) \
  $(FLAT_PNR) scripts/flat_timing.tcl > $(3)/timing_$(2)_$(1).log 2>&1 \
  || { tail -3 $(3)/timing_$(2)_$(1).log; echo "flat timing: $(2) $(1) failed"; exit 1; }; \
  if grep -E 'STA-16[0-9][0-9]|^\[ERROR' $(3)/timing_$(2)_$(1).log | sort | uniq -c | sort -rn | head -3 | grep .; then \
    echo "flat timing: $(2) $(1): the parasitics name objects that the netlists lack"; exit 1; fi; \
  grep '^flat timing: PASS' $(3)/timing_$(2)_$(1).log \
  || { echo "flat timing: $(2) $(1): no PASS line in $(3)/timing_$(2)_$(1).log"; exit 1; }; \
  sed -n '/^Summary/,/^  hold/p' $(3)/timing_$(2)_$(1).txt | sed 's/^/$(2) $(1): /'
endef

flat-timing: flat-parasitics
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call flat_run,$(corner),$(mode),$(FLAT_REPORTS),$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TILE_SPEF))$(newline)))

# ------------------------------------------------------------- clock latency
# Arrivals from the functional runs, against the specification's 4.6 ns
# insertion delay and 0.7 ns skew.
CLOCK_MAX_LATENCY = 4.6
CLOCK_MAX_SKEW    = 0.7
# Targets of release 1.2 (specification, clocking section): the plan's
# insertion budget, and the top flops' mean arrival at the slow corner of
# release 1.1 (run clock-latency-5), from which the port budgets count.
CLOCK_BUDGET      = 4.4
CLOCK_MEAN        = 3.874
CLOCK_MEAN_WINDOW = 0.05
CLOCK_LATENCY     = python3 $(ROOT)/scripts/clock_latency.py
CLOCK_ARRIVALS    = $(foreach corner,$(FLAT_CORNERS),$(FLAT_REPORTS)/clock_arrival_$(corner).tsv)

clock-latency: flat-timing
	$(CLOCK_LATENCY) --max-latency $(CLOCK_MAX_LATENCY) --max-skew $(CLOCK_MAX_SKEW) \
	  --budget-latency $(CLOCK_BUDGET) --mean-reference $(CLOCK_MEAN) --mean-window $(CLOCK_MEAN_WINDOW) \
	  $(CLOCK_WITHIN) --out $(FLAT_BUILD)/clock_latency.txt $(CLOCK_ARRIVALS)

# ------------------------------------------------------------- bad inputs
# Each case runs the check as its own target runs it, on inputs derived from
# this build, and must fail with the line given (expect_fail, checks.mk).
FLAT_BAD        = $(CHECKS_BAD)/flat
FLAT_BAD_CORNER = slow_1p08V_125C

# $(call flat_bad,CASE,TILE_NETLIST,TOP_SPEF,TILE_SPEF,SDC,PATTERN): the
# functional run at the slow corner with the top netlist of this build
flat_bad = $(call expect_fail,flat-timing-bad: $(1),$(FLAT_BAD)/$(1).out,$(6),\
  $(call flat_run,$(FLAT_BAD_CORNER),func,$(FLAT_BAD)/$(1),$(FLAT_BUILD)/hutia_uwd.v,$(strip $(2)),$(strip $(3)),$(strip $(4)),$(strip $(5))))

# The flow's own tile netlist, which lacks the antenna diodes that the SPEF
# loads; a tile SPEF without its first net; a tile SPEF whose first net's
# capacitance is a word; no top SPEF; the mode's case analysis without the
# constraints that define the clocks; the clk period 1.0 ns shorter, which
# the top's setup slack of a few hundred ps cannot absorb.
flat-timing-bad: flat-parasitics
	@mkdir -p $(FLAT_BAD)
	@awk '/^\*D_NET/ && !cut { cut = 1; skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(FLAT_BUILD)/uwd_tile.max.spef > $(FLAT_BAD)/uwd_tile_cut.max.spef
	@awk '/^\*D_NET/ && !done { $$3 = "unparsed"; done = 1 } 1' \
	  $(FLAT_BUILD)/uwd_tile.max.spef > $(FLAT_BAD)/uwd_tile_unparsed.max.spef
	@rm -f $(FLAT_BAD)/hutia_uwd_missing.max.spef
	@awk '$$1 == "create_clock" && / -name clk / { for (i = 1; i < NF; i++) if ($$i == "-period") { $$(i + 1) -= 1.0; cut = 1 } } 1; \
	  END { exit !cut }' $(ROOT)/constraints/hutia_uwd.sdc > $(FLAT_BAD)/hutia_uwd_period.sdc \
	  || { echo "flat-timing-bad: no clk period in constraints/hutia_uwd.sdc"; exit 1; }
	@$(call flat_bad,netlist,$(ROOT)/build/uwd_tile/results/6_final.v,$(FLAT_BUILD)/hutia_uwd.max.spef,\
	  $(FLAT_BUILD)/uwd_tile.max.spef,,the parasitics name objects that the netlists lack)
	@$(call flat_bad,cut_spef,$(FLAT_BUILD)/uwd_tile.v,$(FLAT_BUILD)/hutia_uwd.max.spef,\
	  $(FLAT_BAD)/uwd_tile_cut.max.spef,,flat timing: [0-9]+ loaded nets lack parasitics)
	@$(call flat_bad,unparsed_spef,$(FLAT_BUILD)/uwd_tile.v,$(FLAT_BUILD)/hutia_uwd.max.spef,\
	  $(FLAT_BAD)/uwd_tile_unparsed.max.spef,,STA-1670.* syntax error)
	@$(call flat_bad,missing_spef,$(FLAT_BUILD)/uwd_tile.v,$(FLAT_BAD)/hutia_uwd_missing.max.spef,\
	  $(FLAT_BUILD)/uwd_tile.max.spef,,flat timing: no top SPEF at)
	@$(call flat_bad,no_clock,$(FLAT_BUILD)/uwd_tile.v,$(FLAT_BUILD)/hutia_uwd.max.spef,\
	  $(FLAT_BUILD)/uwd_tile.max.spef,$(filter-out constraints/hutia_uwd.sdc,$(FLAT_SDC_func)),flat timing: the constraints define no clock clk)
	@$(call flat_bad,period,$(FLAT_BUILD)/uwd_tile.v,$(FLAT_BUILD)/hutia_uwd.max.spef,\
	  $(FLAT_BUILD)/uwd_tile.max.spef,$(patsubst constraints/hutia_uwd.sdc,$(FLAT_BAD)/hutia_uwd_period.sdc,$(FLAT_SDC_func)),flat timing: FAIL func $(FLAT_BAD_CORNER): setup slack -)

# $(call latency_bad,CASE,OPTIONS AND FILES,PATTERN)
latency_bad = $(call expect_fail,clock-latency-bad: $(1),$(FLAT_BAD)/clock_latency_$(1).out,$(3),\
  $(CLOCK_LATENCY) --out $(FLAT_BAD)/clock_latency_$(1).txt $(2))

# Limits 0.1 ns under the measured insertion delay and 0.05 ns under the
# measured skew of the slow corner, each with the other limit as specified;
# an insertion budget 0.1 ns under the measured delay; a mean reference
# 0.1 ns after the measured top flops' mean;
# the fast corner missing; no arrival file; a line that does not parse; an
# arrival that is not a number; an empty file.
CLOCK_BAD_SLOW = $(FLAT_REPORTS)/clock_arrival_slow_1p08V_125C.tsv
CLOCK_BAD_FAST = $(FLAT_REPORTS)/clock_arrival_fast_1p32V_m40C.tsv
CLOCK_BAD_LATE = awk -F'\t' '!/^\#/ && $$1 != "group" { if (n++ == 0 || $$4 > high) high = $$4; if (n == 1 || $$4 < low) low = $$4 }

clock-latency-bad: flat-timing
	@mkdir -p $(FLAT_BAD)
	@cp $(CLOCK_BAD_SLOW) $(FLAT_BAD)/clock_arrival_unparsed.tsv
	@echo "u_tile0/x/CLK 1.0" >> $(FLAT_BAD)/clock_arrival_unparsed.tsv
	@cp $(CLOCK_BAD_SLOW) $(FLAT_BAD)/clock_arrival_nan.tsv
	@printf 'top\tu_x/CLK\tnan\tnan\n' >> $(FLAT_BAD)/clock_arrival_nan.tsv
	@: > $(FLAT_BAD)/clock_arrival_empty.tsv
	@rm -f $(FLAT_BAD)/clock_arrival_missing.tsv
	@cap=$$($(CLOCK_BAD_LATE) END { printf "%.3f", high - 0.1 }' $(CLOCK_BAD_SLOW)); \
	  $(call latency_bad,cap,--max-latency $$cap --max-skew $(CLOCK_MAX_SKEW) $(CLOCK_BAD_SLOW) $(CLOCK_BAD_FAST),\
	    ^clock latency: slow_1p08V_125C: insertion delay [0-9.]+ ns over)
	@window=$$($(CLOCK_BAD_LATE) END { printf "%.3f", high - low - 0.05 }' $(CLOCK_BAD_SLOW)); \
	  $(call latency_bad,window,--max-latency $(CLOCK_MAX_LATENCY) --max-skew $$window $(CLOCK_BAD_SLOW) $(CLOCK_BAD_FAST),\
	    ^clock latency: slow_1p08V_125C: skew [0-9.]+ ns over)
	@budget=$$($(CLOCK_BAD_LATE) END { printf "%.3f", high - 0.1 }' $(CLOCK_BAD_SLOW)); \
	  $(call latency_bad,budget,--max-latency $(CLOCK_MAX_LATENCY) --max-skew $(CLOCK_MAX_SKEW) --budget-latency $$budget \
	    $(CLOCK_BAD_SLOW) $(CLOCK_BAD_FAST),^clock latency: slow_1p08V_125C: insertion budget [0-9.]+ ns over)
	@mean=$$(awk -F'\t' '$$1 == "top" { s += $$4; n++ } END { printf "%.3f", s / n + 0.1 }' $(CLOCK_BAD_SLOW)); \
	  $(call latency_bad,mean,--max-latency $(CLOCK_MAX_LATENCY) --max-skew $(CLOCK_MAX_SKEW) --mean-reference $$mean \
	    $(CLOCK_BAD_SLOW) $(CLOCK_BAD_FAST),^clock latency: slow_1p08V_125C: top flops. mean [0-9.]+ ns)
	@$(call latency_bad,corner,--max-latency $(CLOCK_MAX_LATENCY) --max-skew $(CLOCK_MAX_SKEW) $(CLOCK_BAD_SLOW),\
	  ^clock latency: no arrivals for corner fast_1p32V_m40C)
	@$(call latency_bad,missing,--max-latency $(CLOCK_MAX_LATENCY) --max-skew $(CLOCK_MAX_SKEW) \
	  $(FLAT_BAD)/clock_arrival_missing.tsv $(CLOCK_BAD_FAST),^clock latency: .*No such file)
	@$(call latency_bad,unparsed,--max-latency $(CLOCK_MAX_LATENCY) --max-skew $(CLOCK_MAX_SKEW) \
	  $(FLAT_BAD)/clock_arrival_unparsed.tsv $(CLOCK_BAD_FAST),^clock latency: .*unparsed line)
	@$(call latency_bad,nan,--max-latency $(CLOCK_MAX_LATENCY) --max-skew $(CLOCK_MAX_SKEW) \
	  $(FLAT_BAD)/clock_arrival_nan.tsv $(CLOCK_BAD_FAST),^clock latency: .*unparsed line.*nan)
	@$(call latency_bad,empty,--max-latency $(CLOCK_MAX_LATENCY) --max-skew $(CLOCK_MAX_SKEW) \
	  $(FLAT_BAD)/clock_arrival_empty.tsv $(CLOCK_BAD_FAST),^clock latency: .*names no corner)

define newline


endef

endif
