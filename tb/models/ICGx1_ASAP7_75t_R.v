// ============================================================================
// ICGx1_ASAP7_75t_R.v : simulation model of the integrated clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg enable_latch;

  // Latch transparent while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
