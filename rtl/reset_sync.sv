// Reset synchronizer: asserts at once, releases on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In test mode the stages are scan flops, so the output bypasses them and
  // shifting through them never resets the logic behind.
  assign rst_n_out = test_mode ? test_rst_n : stage2_q;

endmodule
