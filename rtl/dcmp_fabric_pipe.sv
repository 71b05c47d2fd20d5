// ----------------------------------------------------------------------------
// dcmp_fabric_pipe.sv  Two register stages of the pass-through bus
// ----------------------------------------------------------------------------

module dcmp_fabric_pipe #(
  parameter int WIDTH = 544
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid
);

  logic [WIDTH-1:0] stage1_data_q;
  logic             stage1_valid_q;

  // Valid stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid_q <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      stage1_valid_q <= in_valid;
      out_valid      <= stage1_valid_q;
    end
  end

  // Data stages, not reset
  always_ff @(posedge clk) begin
    stage1_data_q <= in_data;
    out_data      <= stage1_data_q;
  end

endmodule
