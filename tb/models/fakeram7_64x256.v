// ============================================================================
// fakeram7_64x256.v : simulation model of the 64x256 tag SRAM
// ============================================================================

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // The array is read before it is written, so a read during a write
  // returns the old word. A cycle without ce_in leaves rd_out unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
    else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
