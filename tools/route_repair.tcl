# ============================================================================
# route_repair.tcl  --  setup and hold repair on the routed, extracted wires
# ============================================================================

# Sign-off extracts with the kit's cut resistances (20 ohms a cut on Via1 to
# Via4, where the platform's database holds 2) and at the maximum RC corner
# for setup. With the platform's cut resistances the routed bank select to
# read word path read 0.33 to 0.40 ns better here than at sign-off. The
# repair therefore extracts with the kit's cut resistances and keeps
# 0.70 ns of setup in hand; it routes and extracts again and undoes a
# round that loses. Hold keeps the flow's 0.10 ns, which the SRAM inputs
# need at the fast corner, and pads only the ends that miss it: by default
# the repair also pads ends that meet the margin narrowly, which put 3,271
# hold cells on paths that met it (run top-w24-closure, cell classes).
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
repair_routed_timing -setup_margin 0.70 -hold_margin 0.10 -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules]
