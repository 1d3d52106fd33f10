# ============================================================================
# uwd_tile.lef  --  tile outline for the bad floorplan case
# ============================================================================
VERSION 5.8 ;
MACRO uwd_tile
  CLASS BLOCK ;
  SIZE 550.08 BY 1099.98 ;
END uwd_tile
END LIBRARY
