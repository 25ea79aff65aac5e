// Divide-by-two counter divider for clk_cfg, parked low in reset
module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic clk_div
);

  // Even-ratio case of the multi-mode FSM clock divider reference: a
  // rising-edge count from 0 to RATIO - 1, output high while the count is at
  // or below RATIO / 2 - 1.
  localparam int RATIO = 2;
  localparam int COUNT_BITS = $clog2(RATIO);
  localparam logic [COUNT_BITS-1:0] LAST = COUNT_BITS'(RATIO - 1);
  localparam logic [COUNT_BITS-1:0] HIGH_LAST = COUNT_BITS'(RATIO / 2 - 1);

  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic out_q;

  assign count_next = (count_q == LAST) ? '0 : count_q + 1'b1;

  // The output decode is moved ahead of its flop, so clk_div is a flop output
  // that follows the count in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      out_q <= 1'b0;
    end else begin
      count_q <= count_next;
      out_q <= (count_next <= HIGH_LAST);
    end
  end

  sky130_fd_sc_hd__clkbuf_2 u_out_buf (
    .A(out_q),
    .X(clk_div)
  );

endmodule
