// ============================================================================
// reset_sync.sv : asynchronous assertion, synchronous release of reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // The only asynchronous reset flops of the design, kept out of scan
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end
    else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan test drives the reset straight from the pin. The bypass is written
  // without a select, because synthesis gave the select a consensus term
  // through which the pin reached every reset load with test_mode low.
  // stage2 is held low while rst_in_n is low, so in test mode the output
  // still follows the pin.
  assign rst_out_n = stage2 | (test_mode & rst_in_n);

endmodule
