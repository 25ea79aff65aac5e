// Lock loss synchronizer: set at once by a low lock, cleared on the user's clock
module loss_sync (
  input  logic clk,
  input  logic set_n,
  input  logic rst_n,
  output logic loss
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // Only the first stage sees the lock. It holds a pulse shorter than a
  // cycle until the next edge. Its rise is asynchronous, so two more stages
  // resolve it before the core uses the level.
  always_ff @(posedge clk or negedge set_n) begin
    if (!set_n) begin
      stage1_q <= 1'b1;
    end else begin
      stage1_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_q <= 1'b1;
      stage3_q <= 1'b1;
    end else begin
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
    end
  end

  assign loss = stage3_q;

endmodule
