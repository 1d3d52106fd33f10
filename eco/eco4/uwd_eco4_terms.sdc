# ============================================================================
# uwd_eco4_terms.sdc  --  clock of the eco4 terms, for their synthesis alone
# ============================================================================
# The terms have no register; their paths are timed in the layout, where
# their ports are nets of release 1.5's top. The synthesis builds them for
# area with the spare kinds alone.
create_clock -name clk -period 7.5
