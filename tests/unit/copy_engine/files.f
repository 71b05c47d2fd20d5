rtl/dcmp_pkg.sv
tb/models/fakeram7_256x256.sv
rtl/dcmp_sram_256x256.sv
rtl/dcmp_crc32c_lane.sv
rtl/dcmp_copy_engine.sv
tests/unit/copy_engine/copy_engine_tb.sv
