rtl/dcmp_pkg.sv
rtl/dcmp_sram_256x128.sv
rtl/dcmp_reorder_buffer.sv
tb/models/fakeram_256x128.sv
tests/unit/reorder/tb_reorder_buffer.sv
