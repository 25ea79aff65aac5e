// Test clock muxes, the clk_cfg divider and the reset synchronizers of every
// domain. Each reset asserts asynchronously and releases on its own clock, the
// core reset through a registered tree with its leaves at one depth. Lock
// losses reset the link domains and reach the core only through the loss
// synchronizers. In test mode every clock is scan_clk, every reset output
// follows rst_n alone and the lock inputs are ignored.
module clock_reset #(
  parameter int CORE_LEAVES = 11,
  parameter int RXA_LEAF = 0,
  parameter int RXB_LEAF = 2,
  parameter int TX_LEAF = 8
) (
  input  logic                   clk_core,
  input  logic                   clk_rxa,
  input  logic                   clk_rxb,
  input  logic                   clk_tx,
  input  logic                   scan_clk,
  input  logic                   rst_n,
  input  logic                   rxa_lock,
  input  logic                   rxb_lock,
  input  logic                   tx_lock,
  input  logic                   test_mode,
  output logic                   core_clk,
  output logic                   cfg_clk,
  output logic                   rxa_clk,
  output logic                   rxb_clk,
  output logic                   tx_clk,
  output logic                   clk_cfg_out,
  output logic [CORE_LEAVES-1:0] core_rst_n,
  output logic                   cfg_rst_n,
  output logic                   rxa_rst_n,
  output logic                   rxb_rst_n,
  output logic                   tx_rst_n,
  output logic                   rxa_loss,
  output logic                   rxb_loss,
  output logic                   tx_loss
);

  // Test muxes

  clock_mux u_core_mux (
    .a  (clk_core),
    .b  (scan_clk),
    .sel(test_mode),
    .y  (core_clk)
  );

  clock_mux u_rxa_mux (
    .a  (clk_rxa),
    .b  (scan_clk),
    .sel(test_mode),
    .y  (rxa_clk)
  );

  clock_mux u_rxb_mux (
    .a  (clk_rxb),
    .b  (scan_clk),
    .sel(test_mode),
    .y  (rxb_clk)
  );

  clock_mux u_tx_mux (
    .a  (clk_tx),
    .b  (scan_clk),
    .sel(test_mode),
    .y  (tx_clk)
  );

  // Register clock

  logic core_sync_n;
  logic divided_clk;
  logic scan_clk_delayed;

  clock_divider u_divider (
    .clk    (core_clk),
    .rst_n  (core_sync_n),
    .clk_div(divided_clk)
  );

  // The delay cell stands in for the divider on the scan path, so that the
  // clk_cfg tree lands with the others in shift.
  sky130_fd_sc_hd__clkdlybuf4s50_1 u_cfg_scan_delay (
    .A(scan_clk),
    .X(scan_clk_delayed)
  );

  clock_mux u_cfg_mux (
    .a  (divided_clk),
    .b  (scan_clk_delayed),
    .sel(test_mode),
    .y  (cfg_clk)
  );

  sky130_fd_sc_hd__clkbuf_4 u_cfg_out_buf (
    .A(cfg_clk),
    .X(clk_cfg_out)
  );

  // Core reset and its tree

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n_out (core_sync_n)
  );

  // The trunk takes the synchronizer output on its reset pin rather than on D,
  // so that no net is both a reset and a data input. Yosys merges registers
  // with equal inputs, so each leaf process carries keep to stay one flop per
  // branch.
  logic core_trunk_q;
  logic [CORE_LEAVES-1:0] core_leaf_q;

  always_ff @(posedge core_clk or negedge core_sync_n) begin
    if (!core_sync_n) begin
      core_trunk_q <= 1'b0;
    end else begin
      core_trunk_q <= 1'b1;
    end
  end

  for (genvar i = 0; i < CORE_LEAVES; i++) begin : g_leaf
    (* keep *)
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        core_leaf_q[i] <= 1'b0;
      end else begin
        core_leaf_q[i] <= core_trunk_q;
      end
    end

    assign core_rst_n[i] = test_mode ? rst_n : core_leaf_q[i];
  end

  // Register domain, held while the core is in reset

  logic cfg_arst_n;

  assign cfg_arst_n = rst_n & core_sync_n;

  reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .arst_n    (cfg_arst_n),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n_out (cfg_rst_n)
  );

  // Link domains

  logic rxa_arst_n;
  logic rxb_arst_n;
  logic tx_arst_n;

  assign rxa_arst_n = rst_n & (rxa_lock | test_mode);
  assign rxb_arst_n = rst_n & (rxb_lock | test_mode);
  assign tx_arst_n = rst_n & (tx_lock | test_mode);

  reset_sync u_rxa_rst_sync (
    .clk       (rxa_clk),
    .arst_n    (rxa_arst_n),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n_out (rxa_rst_n)
  );

  reset_sync u_rxb_rst_sync (
    .clk       (rxb_clk),
    .arst_n    (rxb_arst_n),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n_out (rxb_rst_n)
  );

  reset_sync u_tx_rst_sync (
    .clk       (tx_clk),
    .arst_n    (tx_arst_n),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n_out (tx_rst_n)
  );

  // Lock losses seen by the core

  // The second stages take the reset leaf of the port that each one serves,
  // so the loss level and the flops that it clears leave reset together.
  loss_sync u_rxa_loss_sync (
    .clk  (core_clk),
    .set_n(rxa_arst_n),
    .rst_n(core_rst_n[RXA_LEAF]),
    .loss (rxa_loss)
  );

  loss_sync u_rxb_loss_sync (
    .clk  (core_clk),
    .set_n(rxb_arst_n),
    .rst_n(core_rst_n[RXB_LEAF]),
    .loss (rxb_loss)
  );

  loss_sync u_tx_loss_sync (
    .clk  (core_clk),
    .set_n(tx_arst_n),
    .rst_n(core_rst_n[TX_LEAF]),
    .loss (tx_loss)
  );

endmodule
