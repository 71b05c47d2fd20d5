// ----------------------------------------------------------------------------
// dcmp_sync2.sv  Two-flop reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module dcmp_sync2 #(
  // 1: in scan mode the pin drives the reset directly. 0: the output is the
  // second stage alone, for a reset whose every load is a register stage with
  // a scan bypass of its own, so that no path from the pin reaches those
  // stages' inputs around the synchronizer.
  parameter bit SCAN_BYPASS = 1'b1
) (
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

  if (SCAN_BYPASS) begin : g_bypass
    assign rst = ~(scan_mode ? rst_n_in : sync_q[1]);
  end
  else begin : g_no_bypass
    logic unused_scan_mode;
    assign unused_scan_mode = scan_mode;
    assign rst = ~sync_q[1];
  end

endmodule
