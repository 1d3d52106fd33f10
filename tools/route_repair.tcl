# ============================================================================
# route_repair.tcl  --  setup repair on the routed, extracted wires
# ============================================================================

# Sign-off extracts at the maximum RC corner and read the routed bank select
# to read word path 0.33 to 0.40 ns worse than the flow's own extraction
# (-0.02 against +0.30 ns, and -0.03 against +0.37 ns after a repair here
# with 0.35 ns in hand). Repair on the routed wires keeps 0.60 ns in hand;
# it routes and extracts again and undoes a round that loses. Hold keeps
# the flow's 0.10 ns, which the SRAM inputs need at the fast corner.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin 0.60 -hold_margin 0.10 \
    -extract_args [list -ext_model_file $rules]
