# ----------------------------------------------------------------------------
# chameleon_dcmp.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/chameleon_dcmp.limits.toml", "signoff/supply_feed.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/flow/results/1_synth.v"
def   = "build/flow/results/6_final.def"
gds   = "build/flow/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Second bench of the top: reset entry and the workload under another
# interleave, and the decode-fault causes at a page's end.
[[extra_bench]]
top      = "chameleon_dcmp_edge_tb"
files    = ["tb/bench_pkg.sv", "tb/chameleon_dcmp_edge_tb.sv"]
plusargs = ["+test=fault_causes", "+test=reset_entry", "+test=interleave"]

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers so that the tester drives the resets directly"
