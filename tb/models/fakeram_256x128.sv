// ----------------------------------------------------------------------------
// fakeram_256x128.sv  Behavioral model of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Read data is undefined after a write and holds between accesses
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= 'x;
      end else begin
        rd_out          <= memory[addr_in];
      end
    end
  end

  // Pin checks
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      assert ((^{we_in, addr_in}) !== 1'bx)
        else $error("fakeram_256x128: unknown we_in or addr_in with ce_in high");
    end
  end

endmodule
