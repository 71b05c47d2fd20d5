// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv  Clock gate model for local simulation
// ----------------------------------------------------------------------------

// The sign-off bench builds this cell from the kit's Liberty; local runs use this one.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
