# ============================================================================
# flow.mk  --  tool commands, synthesis call and content stamps
# ============================================================================
# A level calls $(call synthesize,TOP,OUT,SDC,RTL FILES,MACRO LIBERTY,MACRO LEF,MACRO MODULES,SETUP UNCERTAINTY NS).

ifndef TOOLS_FLOW_MK
TOOLS_FLOW_MK = 1

ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR_IHP = $(FLOW_HOME)/platforms/ihp-sg13g2

# ------------------------------------------------------------- tools
GATESYN  = gatesyn
LAYPNR   = /usr/local/bin/laypnr
OPENROAD = openroad
THREADS  = 4

# Layout scripts that read a laypnr database run in laypnr itself.
PNR      = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# ------------------------------------------------------------- synthesis
# $(call synthesize,TOP,OUT,SDC,FILES,MACRO_LIBS,MACRO_LEFS,BLACKBOXES,UNCERTAINTY)
define synthesize
	mkdir -p $(2)
	cd $(ROOT) && SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' \
	  SYNTH_MACRO_LIBS='$(5)' SYNTH_MACRO_LEFS='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_SETUP_UNCERTAINTY='$(8)' \
	  SYNTH_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  nice $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -40 $(2)/synth.log; exit 1)
	grep -E 'FLOW-04[012]|PROOF-001' $(2)/synth.log || true
endef

comma := ,

# ------------------------------------------------------------- equivalence
# The synthesized netlist against the RTL, guided by synthesis's stages. The
# checker wants a real folder and its inputs one folder below it.
# $(call equivalence,TOP,SYNTH_OUT,FILES,MACRO_LIBS,WORK)
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	cd $(ROOT) && $(GATESYN) ref --top $(1) $(addprefix --lib ,$(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(4)) \
	  -o $(5)/in/ref.v --findings $(5)/in/findings.txt $(3) > $(5)/ref.log 2>&1
	cp $(2)/$(1).v $(5)/in/net.v
	cp -r $(2)/stages $(5)/in/stages
	printf '%s\n' 'input_paths:' "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  'verilog_design1_top: $(1)' 'verilog_design2_top: $(1)' \
	  'liberty_files: [$(subst $(eval) ,$(comma) ,$(patsubst %,"%",$(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(4)))]' \
	  'mode: replace' 'golden_x: free' 'coarse_cells: true' 'clock: [clk]' 'hints: ["in/stages"]' \
	  'budget_wall_s: 900' > $(5)/job.yaml
	cd $$(realpath $(5)) && nice eqcheck --config job.yaml > eqcheck.log 2>&1 || (tail -5 eqcheck.log; exit 1)
	grep Verdict $(5)/eqcheck.log
endef

# ------------------------------------------------------------- layout flow
# The stock flow's stages, run by laypnr with 4 pinned threads. Each call names
# its stage's do- target, so make does not redo earlier stages by date.
ORFS_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_HOME=$(FLOW_HOME)

# $(call orfs,CONFIG,BUILD,TARGETS)
define orfs
	cd $(ROOT) && nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(1) $(ORFS_VARS) WORK_HOME=$(2) \
	  RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects \
	  $(3)
endef

# $(call odb_to_def,ODB,DEF): a DEF beside each saved database
define odb_to_def
	printf 'read_db %s\nwrite_def %s\n' $(1) $(2) > $(2).tcl
	$(PNR) $(2).tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
	rm -f $(2).tcl
endef

# $(call pnr_script,SCRIPT,LOG,VARIABLES): a project script in laypnr
define pnr_script
	cd $(ROOT) && $(3) nice $(PNR) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# ------------------------------------------------------------- content stamps
# A stamp's date moves only when the contents of its files change, so a stage
# is redone for a changed input and never for a touched one.
# $(call stamp,STAMP,FILES)
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new.$$$$ && \
	  if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv $(1).new.$$$$ $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

.PHONY: FORCE
FORCE:

endif
