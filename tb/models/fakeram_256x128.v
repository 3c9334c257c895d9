// ============================================================================
// fakeram_256x128.v : simulation model of the 256x128 data SRAM
// ============================================================================

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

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
      rd_out <= {128{1'bx}};
    end
  end

endmodule
