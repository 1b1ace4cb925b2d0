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
input_ns  = [0.1, 5.8]

[[timing.port]]
name      = ["ring_in_*", "cap_run", "cap_trig", "cap_next", "rd_req", "rd_line*"]
modes     = ["func"]
input_ns  = [0.1, 3.75]

[[timing.port]]
name      = ["ring_out_*", "match*", "wptr*", "cap_idle", "rd_valid", "rd_data*"]
modes     = ["func"]
output_ns = [0.1, 3.75]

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

# Ring node bench
# The slice's ring pins, driven and checked directly: a served write's data word and a passing
# read's data word never reach the top's ports.
[[extra_bench]]
top      = "ela_slice_ring_tb"
files    = ["tb/ela_slice_ring_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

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

# Speed grade of release 1.4: the capture clock at 7.5 ns
[[goal]]
figure = "period_clk_ns"
max    = 7.5

# Energy of the workload, at most 5% above release 1.3's 27,769 nJ (sign-off of S37 and T41)
[[goal]]
figure = "workload_energy_nj"
max    = 29157

# Run length at most that of release 1.3's RTL at 7.5 ns, so that an added readout or ring
# cycle shows
[[goal]]
figure = "bench_cycles"
max    = 105815

# Cell area at most 5% above release 1.3's 415,305 um2, so that timing is not bought by upsizing
[[goal]]
figure = "cell_area_um2"
max    = 436070

# A gate that never opens for a used register
[[fault]]
patch = "tests/cases/read_gate_closed.patch"
fails = "bench"
