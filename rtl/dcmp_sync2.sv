// ----------------------------------------------------------------------------
// dcmp_sync2.sv  Two-flop reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module dcmp_sync2 (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] sync_q;

  // These two stages carry no reset and are kept out of the scan chains
  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n_in};
  end

  // In scan mode the pin drives the reset directly
  assign rst = ~(scan_mode ? rst_n_in : sync_q[1]);

endmodule
