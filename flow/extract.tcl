# ---------------------------------------------------------------
# extract.tcl  Corner parasitics of a routed stage
# ---------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

# Extraction drops the router's patches from the database, so it runs in a session of its own
# that saves nothing but the SPEF files.
read_corner_views $macros $blocks
read_db $build/$::env(STAGE).odb
extract_corner_parasitics $build/$::env(STAGE)
