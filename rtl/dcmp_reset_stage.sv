// ----------------------------------------------------------------------------
// dcmp_reset_stage.sv  Local register stage of the core reset
// ----------------------------------------------------------------------------

module dcmp_reset_stage (
  input  logic clk,
  input  logic rst_in,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic stage_q;

  // Free-running clock, so that the stage runs while its unit's clock is gated
  always_ff @(posedge clk) begin
    stage_q <= rst_in;
  end

  // In scan mode the pin drives the reset directly
  assign rst = scan_mode ? ~rst_n_pin : stage_q;

endmodule
