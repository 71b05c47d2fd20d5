# ----------------------------------------------------------------------------
# dcmp_decoder.toml  Sign-off configuration of the decoder tile
# ----------------------------------------------------------------------------

include  = ["signoff/dcmp_decoder.limits.toml", "signoff/dcmp_decoder_feed.toml"]
design   = "designs/dcmp_decoder.json"
patience = 3

[files]
# The present RTL's synthesis, from the patch stage; the layout's base is
# synthesized from the front end's former RTL (flow/dcmp_decoder/stages.mk)
synth = "build/dcmp_decoder/results/1_patch_synth.v"
def   = "build/dcmp_decoder/results/6_final.def"
gds   = "build/dcmp_decoder/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dcmp_decoder/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcmp_decoder/shift.sdc"]

# Port budgets of the tile, the project's own: of the 790 ps of data that a
# path across the tile's edge has, 480 ps lie outside the tile and 310 inside
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Macros
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# The reorder buffer's banks stand outside the tile, in the top's RTL that the
# bench runs around it
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Second bench of the top, run around the tile as the main bench is: reset
# entry and the workload under another
# interleave, and the decode-fault causes at a page's end.
[[extra_bench]]
top      = "chameleon_dcmp_edge_tb"
files    = ["rtl/dcmp_sync2.sv", "rtl/dcmp_sram_256x128.sv", "rtl/dcmp_chunk_parser.sv",
            "rtl/dcmp_reorder_buffer.sv", "rtl/dcmp_stream_register.sv",
            "rtl/dcmp_fabric_pipe.sv", "rtl/chameleon_dcmp.sv", "tb/bench_pkg.sv",
            "tb/chameleon_dcmp_edge_tb.sv"]
plusargs = ["+test=fault_causes", "+test=reset_entry", "+test=interleave"]

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Crossings
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset stages so that the tester drives the reset directly"
