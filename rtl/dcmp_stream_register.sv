// ----------------------------------------------------------------------------
// dcmp_stream_register.sv  Output stream register with a skid entry
// ----------------------------------------------------------------------------

module dcmp_stream_register #(
  parameter int WIDTH = 295
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data_q;
  logic             skid_valid_q;
  logic             out_valid_q;
  logic             out_free;

  // The ready towards the source is a flop, so the port's ready reaches only
  // this register's enables. A beat that arrives while the output is held
  // waits in the skid entry.
  assign in_ready = !skid_valid_q;
  assign out_free = out_ready || !out_valid_q;

  // The valid falls with the reset itself, so that no beat leaves in the
  // cycle in which the reset reaches this register
  assign out_valid = out_valid_q & ~rst;

  // Valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q  <= skid_valid_q || in_valid;
      skid_valid_q <= 1'b0;
    end else if (in_valid && !skid_valid_q) begin
      skid_valid_q <= 1'b1;
    end
  end

  // Data, not reset
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= in_data;
    end
  end

endmodule
