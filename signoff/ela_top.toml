# ---------------------------------------------------------------
# ela_top.toml  Sign-off set-up of the ELA top level
# ---------------------------------------------------------------
include = "signoff/ela_top.limits.toml"
design  = "designs/ela_top.json"

# The top's layout holds the four slices flat, about five times the slice's work in the decks.
patience = 4

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ela_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ela_top_shift.sdc"]

[files]
synth = "build/ela_top/synth.v"
def   = "build/ela_top/final.def"
gds   = "build/ela_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "ela_slice"
lef  = "build/ela_slice/views/ela_slice.lef"
gds  = "build/ela_slice/final.gds"
lib  = { slow = "build/ela_slice/views/ela_slice_slow.lib", fast = "build/ela_slice/views/ela_slice_fast.lib", typical = "build/ela_slice/views/ela_slice_typ.lib" }

# The reset inputs and the debug domain
[[crossing]]
scheme = "reset"
from   = ["rst_n", "dbg_rst_n"]
modes  = ["func"]
reason = "outside pins, released through ela_reset_sync in each domain"

# Scan chains, stitched in layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains between the scan ports, which the RTL ties off; scan_en is low in functional mode"
