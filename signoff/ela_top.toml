# ---------------------------------------------------------------
# ela_top.toml  Sign-off set-up of the ELA top level
# ---------------------------------------------------------------
include = "signoff/ela_top.limits.toml"
design  = "designs/ela_top.json"

# The top's layout holds the four slices flat, about five times the slice's work in the decks.
patience = 4

# The kit's extra rules are left out, as a release run leaves them out above 10,000 cells: on
# the whole die they had taken 40 GB of the machine's 47 after 45 minutes, and were stopped.
# The slice, whose layout the top holds four times, passes them in its own sign-off.
[decks]
extra_rules = false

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

# The slice's routed netlist stands for it in the top's gate simulation. Its RTL holds two
# immediate assertions, which a random start fires in the first cycles, before reset has acted.
[[macro]]
name  = "ela_slice"
model = "build/ela_slice/final.v"
lef   = "build/ela_slice/views/ela_slice.lef"
gds   = "build/ela_slice/final.gds"
lib   = { slow = "build/ela_slice/views/ela_slice_slow.lib", fast = "build/ela_slice/views/ela_slice_fast.lib", typical = "build/ela_slice/views/ela_slice_typ.lib" }

# Crossings
# The slices synchronize their reset pin inside (ela_reset_sync), which the slice's own
# sign-off checks, so at this level the pin is the end of the raw reset.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_slice*.rst_n"]
modes  = ["func"]
reason = "reset pin of a hardened slice, released through the slice's own ela_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "dbg_rst_n", "u_reset_capture.u_sync.stage2", "u_reset_debug.u_sync.stage2"]
modes  = ["func"]
reason = "outside pins, released through ela_reset_sync, and each domain's synchronized reset as the other domain's link reset samples it through ela_sync"

[[crossing]]
scheme = "reset"
from   = ["u_reset_link.u_sync.stage2", "u_reset_dbg_link.u_sync.stage2"]
modes  = ["func"]
reason = "each domain's link reset, which the other domain samples through ela_sync before it clears its FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_debug_port.u_inbound.read_gray", "u_debug_port.u_inbound.write_gray", "u_debug_port.u_outbound.read_gray", "u_debug_port.u_outbound.write_gray"]
modes  = ["func"]
reason = "Gray-coded pointers of the two asynchronous FIFOs, each bit through a two-stage ela_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_debug_port.u_inbound.g_entry[*].entry", "u_debug_port.u_outbound.g_entry[*].entry"]
to     = ["u_command.command", "u_debug_port.u_formatter.out_data"]
modes  = ["func"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "scan data inputs, not read in functional mode, where scan_en is held at 0"

# Scan chains, stitched in layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains between the scan ports, which the RTL ties off; scan_en is low in functional mode"

# Speed grade of release 1.4: the capture clock at 7.5 ns
[[goal]]
figure = "period_clk_ns"
max    = 7.5

# Energy of the workload, at most 5% above release 1.3's 125,070 nJ (sign-off of S37 and T41)
[[goal]]
figure = "workload_energy_nj"
max    = 131323

# Run length at most that of release 1.3's RTL at 7.5 ns, so that an added readout or ring
# cycle shows
[[goal]]
figure = "bench_cycles"
max    = 105815

# Cell area at most 5% above release 1.3's 509,707 um2, so that timing is not bought by upsizing
[[goal]]
figure = "cell_area_um2"
max    = 535190

# Faults of STATUS.triggered that the testbench must catch
[[fault]]
patch = "tests/cases/triggered_cleared_at_close.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/triggered_kept_by_start.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/triggered_kept_by_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/triggered_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/triggered_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/triggered_after_stop.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/closed_count_late.patch"
fails = "bench"
