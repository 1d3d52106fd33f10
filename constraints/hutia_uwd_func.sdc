# ============================================================================
# hutia_uwd_func.sdc  --  Functional mode, read before the main constraints
# ============================================================================

# ---------------------------------------------------------------- mode
# Functional operation holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional operation keeps the reset synchronisers in the path
set_case_analysis 0 [get_ports test_mode]
