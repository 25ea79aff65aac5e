// A loss synchronizer beside a core flop that rxa_lock clears directly
module lock_case (
  input  wire clk_core,
  input  wire rst_n,
  input  wire rxa_lock,
  input  wire rxb_lock,
  input  wire tx_lock,
  input  wire data,
  output wire lost,
  output wire held
);
  wire stage1;

  sky130_fd_sc_hd__dfstp_1 loss_stage1 (.CLK(clk_core), .D(1'b0), .SET_B(rxa_lock), .Q(stage1));
  sky130_fd_sc_hd__dfstp_1 loss_stage2 (.CLK(clk_core), .D(stage1), .SET_B(rst_n), .Q(lost));
  sky130_fd_sc_hd__dfrtp_1 core_flop (.CLK(clk_core), .D(data), .RESET_B(rxa_lock), .Q(held));
endmodule
