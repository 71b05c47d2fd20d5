# ----------------------------------------------------------------------------
# chameleon_dcmp4.toml  Sign-off configuration of the four-decoder top
# ----------------------------------------------------------------------------

include  = ["signoff/chameleon_dcmp4.limits.toml"]
design   = "designs/chameleon_dcmp4.json"
patience = 3

[files]
synth = "build/chameleon_dcmp4/results/1_synth.v"
def   = "build/chameleon_dcmp4/results/6_final.def"
gds   = "build/chameleon_dcmp4/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/chameleon_dcmp4/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chameleon_dcmp4/shift.sdc"]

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

# Decoder tile, hardened once and placed four times
[[macro]]
name = "dcmp_decoder"
lef  = "build/dcmp_decoder/views/dcmp_decoder.lef"
gds  = "build/dcmp_decoder/results/6_final.gds"
lib  = { slow = "build/dcmp_decoder/views/dcmp_decoder_slow.lib", typical = "build/dcmp_decoder/views/dcmp_decoder_typical.lib", fast = "build/dcmp_decoder/views/dcmp_decoder_fast.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Crossings
#
# The tiles are timing models here, so the command cannot follow the scan
# inputs into a chain head. Each tile's own run checks its reset stages as
# flip-flops; their core_rst pin takes the synchronizer's second stage only.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_decoder[*].u_decoder.scan_in"]
modes  = ["func"]
reason = "a tile's scan_in feeds only its chain head's scan input, which captures only with scan_en = 1, held at 0 in func mode"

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
