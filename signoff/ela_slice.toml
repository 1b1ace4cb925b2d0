# ---------------------------------------------------------------
# ela_slice.toml  Sign-off set-up of the capture slice
# ---------------------------------------------------------------
include = "signoff/ela_slice.limits.toml"
design  = "designs/ela_slice.json"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ela_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ela_slice_shift.sdc"]

[files]
synth = "build/ela_slice/synth.v"
def   = "build/ela_slice/final.def"
gds   = "build/ela_slice/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's log memories, which the bench builds around the slice
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Port budgets, derived in the specification, section 8.3
[[timing.port]]
name      = ["probe*"]
modes     = ["func"]
input_ns  = [0.1, 6.0]

[[timing.port]]
name      = ["ring_in_*", "cap_run", "cap_trig", "cap_next", "rd_req", "rd_line*"]
modes     = ["func"]
input_ns  = [0.1, 4.0]

[[timing.port]]
name      = ["ring_out_*", "match*", "wptr*", "cap_idle", "rd_valid", "rd_data*"]
modes     = ["func"]
output_ns = [0.1, 4.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name      = ["*"]
modes     = ["func", "shift"]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# Scan chains, stitched in layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains between the scan ports, which the RTL ties off; scan_en is low in functional mode"

# The reset input
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "an outside pin, released through ela_reset_sync"

# Power on the workload, release 1.3: at least 5% below release 1.2's 37.2 mW, on a run no
# longer than release 1.2's
[[goal]]
figure = "power_mw"
max    = 35.3

[[goal]]
figure = "bench_cycles"
max    = 105577

# A gate that never opens for a used register
[[fault]]
patch = "tests/cases/read_gate_closed.patch"
fails = "bench"
