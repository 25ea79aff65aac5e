// Event-builder switch slice: four input links, a shared cell buffer in eight
// data banks, an event table, and two output links.
module evb_slice
  import evb_pkg::*;
#(
  parameter int EVENTS = 8
) (
  input  logic        clk_core,
  input  logic        clk_rxa,
  input  logic        clk_rxb,
  input  logic        clk_tx,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        rxa_lock,
  input  logic        rxb_lock,
  input  logic        tx_lock,

  input  logic [31:0] in0_data,
  input  logic        in0_valid,
  input  logic        in0_last,
  output logic        in0_ready,
  input  logic [31:0] in1_data,
  input  logic        in1_valid,
  input  logic        in1_last,
  output logic        in1_ready,
  input  logic [31:0] in2_data,
  input  logic        in2_valid,
  input  logic        in2_last,
  output logic        in2_ready,
  input  logic [31:0] in3_data,
  input  logic        in3_valid,
  input  logic        in3_last,
  output logic        in3_ready,

  output logic [63:0] out0_data,
  output logic        out0_valid,
  output logic        out0_last,
  input  logic        out0_ready,
  output logic [63:0] out1_data,
  output logic        out1_valid,
  output logic        out1_last,
  input  logic        out1_ready,

  output logic        clk_cfg_out,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CORE_LEAVES = 11;
  localparam int LEAF_XBAR = 4;
  localparam int LEAF_BUFFER = 5;
  localparam int LEAF_TRACKER = 6;
  localparam int LEAF_READ = 7;
  localparam int LEAF_OUT = 8;
  localparam int LEAF_CFG = 10;

  // Clocks and resets

  logic core_clk;
  logic cfg_clk;
  logic rxa_clk;
  logic rxb_clk;
  logic tx_clk;
  logic [CORE_LEAVES-1:0] core_rst_n;
  logic cfg_rst_n;
  logic rxa_rst_n;
  logic rxb_rst_n;
  logic tx_rst_n;
  logic rxa_loss;
  logic rxb_loss;
  logic tx_loss;

  clock_reset #(
    .CORE_LEAVES(CORE_LEAVES),
    .RXA_LEAF   (0),
    .RXB_LEAF   (2),
    .TX_LEAF    (LEAF_OUT)
  ) u_clock_reset (
    .clk_core   (clk_core),
    .clk_rxa    (clk_rxa),
    .clk_rxb    (clk_rxb),
    .clk_tx     (clk_tx),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .rxa_lock   (rxa_lock),
    .rxb_lock   (rxb_lock),
    .tx_lock    (tx_lock),
    .test_mode  (test_mode),
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .rxa_clk    (rxa_clk),
    .rxb_clk    (rxb_clk),
    .tx_clk     (tx_clk),
    .clk_cfg_out(clk_cfg_out),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .rxa_rst_n  (rxa_rst_n),
    .rxb_rst_n  (rxb_rst_n),
    .tx_rst_n   (tx_rst_n),
    .rxa_loss   (rxa_loss),
    .rxb_loss   (rxb_loss),
    .tx_loss    (tx_loss)
  );

  // Shared core signals

  logic [2:0] phase;

  logic [3:0] cfg_src_en;
  logic [4:0] cfg_dest_bit;
  logic [11:0] cfg_timeout;
  logic [COUNTERS-1:0] cnt_inc;

  logic [SOURCES-1:0] cell_valid;
  cell_t [SOURCES-1:0] cell_id;
  logic [SOURCES-1:0] cell_take;
  logic [SOURCES-1:0] cell_wait;
  logic time_hold;

  logic [SOURCES-1:0] wr_valid;
  cell_t [SOURCES-1:0] wr_cell;
  logic [SOURCES-1:0][31:0] wr_data;

  logic [SOURCES-1:0] link_valid;
  cell_t [SOURCES-1:0] link_cell;
  link_entry_t [SOURCES-1:0] link_entry;
  logic [SOURCES-1:0] link_ready;

  logic [SOURCES-1:0][PEND-1:0] pend_valid;
  cell_t [SOURCES-1:0][PEND-1:0] pend_cell;

  logic [SOURCES-1:0] msg_valid;
  logic [SOURCES-1:0] msg_ready;
  frag_msg_t [SOURCES-1:0] msg;
  logic [SOURCES-1:0] down_set;
  logic [SOURCES-1:0] rx_up;

  logic [OUTPUTS-1:0] evt_valid;
  logic [OUTPUTS-1:0] evt_ready;
  event_desc_t [OUTPUTS-1:0] evt;

  logic rcl_valid;
  logic rcl_ready;
  cell_t rcl_cell;
  cell_t rcl_tail;
  logic [COUNT_BITS-1:0] rcl_words;
  logic [1:0] rcl_source;
  logic [OUTPUTS-1:0] out_rcl_valid;
  logic [OUTPUTS-1:0] out_rcl_ready;
  cell_t [OUTPUTS-1:0] out_rcl_cell;

  logic [OUTPUTS-1:0] free_valid;
  logic [OUTPUTS-1:0] free_ready;
  cell_t [OUTPUTS-1:0] free_cell;
  logic [OUTPUTS-1:0][1:0] free_source;

  logic [OUTPUTS-1:0] lrd_valid;
  cell_t [OUTPUTS-1:0] lrd_cell;
  link_entry_t lrd_entry;

  logic [OUTPUTS-1:0] brd_valid;
  cell_t [OUTPUTS-1:0] brd_cell;
  logic [OUTPUTS-1:0] brd_data_valid;
  logic [BANKS*32-1:0] brd_data;

  logic [OUTPUTS-1:0] tx_up;
  logic [SOURCES-1:0] down_mask;
  logic [4:0] open_count;
  logic [9:0] free_count;

  // Input ports

  logic [SOURCES-1:0] in_rx_clk;
  logic [SOURCES-1:0] in_rx_rst_n;
  logic [SOURCES-1:0] in_loss;
  logic [SOURCES-1:0][31:0] in_data;
  logic [SOURCES-1:0] in_valid;
  logic [SOURCES-1:0] in_last;
  logic [SOURCES-1:0] in_ready;

  assign in_rx_clk = {rxb_clk, rxb_clk, rxa_clk, rxa_clk};
  assign in_rx_rst_n = {rxb_rst_n, rxb_rst_n, rxa_rst_n, rxa_rst_n};
  assign in_loss = {rxb_loss, rxb_loss, rxa_loss, rxa_loss};
  assign in_data = {in3_data, in2_data, in1_data, in0_data};
  assign in_valid = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign in_last = {in3_last, in2_last, in1_last, in0_last};
  assign in0_ready = in_ready[0];
  assign in1_ready = in_ready[1];
  assign in2_ready = in_ready[2];
  assign in3_ready = in_ready[3];

  for (genvar i = 0; i < SOURCES; i++) begin : g_in
    in_port #(
      .SOURCE(i)
    ) u_in_port (
      .rx_clk     (in_rx_clk[i]),
      .rx_rst_n   (in_rx_rst_n[i]),
      .in_data    (in_data[i]),
      .in_valid   (in_valid[i]),
      .in_last    (in_last[i]),
      .in_ready   (in_ready[i]),
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n[i]),
      .loss       (in_loss[i]),
      .scan_en    (scan_en),
      .phase      (phase),
      .cell_valid (cell_valid[i]),
      .cell_id    (cell_id[i]),
      .cell_take  (cell_take[i]),
      .cell_wait  (cell_wait[i]),
      .wr_valid   (wr_valid[i]),
      .wr_cell    (wr_cell[i]),
      .wr_data    (wr_data[i]),
      .link_valid (link_valid[i]),
      .link_cell  (link_cell[i]),
      .link_entry (link_entry[i]),
      .link_ready (link_ready[i]),
      .pend_valid (pend_valid[i]),
      .pend_cell  (pend_cell[i]),
      .msg_valid  (msg_valid[i]),
      .msg_ready  (msg_ready[i]),
      .msg        (msg[i]),
      .down_set   (down_set[i]),
      .link_up    (rx_up[i])
    );
  end

  // Data banks

  logic [BANKS-1:0] bank_wr_en;
  cell_t [BANKS-1:0] bank_wr_addr;
  logic [BANKS-1:0][31:0] bank_wr_data;
  logic [BANKS-1:0] bank_rd_en;
  cell_t [BANKS-1:0] bank_rd_addr;
  logic [BANKS-1:0][31:0] bank_rd_data;

  write_xbar u_write_xbar (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n[LEAF_XBAR]),
    .phase       (phase),
    .wr_valid    (wr_valid),
    .wr_cell     (wr_cell),
    .wr_data     (wr_data),
    .bank_wr_en  (bank_wr_en),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data)
  );

  sram_512x32 u_bank0 (.clk(core_clk), .wr_en(bank_wr_en[0]), .wr_addr(bank_wr_addr[0]), .wr_data(bank_wr_data[0]),
                       .rd_en(bank_rd_en[0]), .rd_addr(bank_rd_addr[0]), .rd_data(bank_rd_data[0]));
  sram_512x32 u_bank1 (.clk(core_clk), .wr_en(bank_wr_en[1]), .wr_addr(bank_wr_addr[1]), .wr_data(bank_wr_data[1]),
                       .rd_en(bank_rd_en[1]), .rd_addr(bank_rd_addr[1]), .rd_data(bank_rd_data[1]));
  sram_512x32 u_bank2 (.clk(core_clk), .wr_en(bank_wr_en[2]), .wr_addr(bank_wr_addr[2]), .wr_data(bank_wr_data[2]),
                       .rd_en(bank_rd_en[2]), .rd_addr(bank_rd_addr[2]), .rd_data(bank_rd_data[2]));
  sram_512x32 u_bank3 (.clk(core_clk), .wr_en(bank_wr_en[3]), .wr_addr(bank_wr_addr[3]), .wr_data(bank_wr_data[3]),
                       .rd_en(bank_rd_en[3]), .rd_addr(bank_rd_addr[3]), .rd_data(bank_rd_data[3]));
  sram_512x32 u_bank4 (.clk(core_clk), .wr_en(bank_wr_en[4]), .wr_addr(bank_wr_addr[4]), .wr_data(bank_wr_data[4]),
                       .rd_en(bank_rd_en[4]), .rd_addr(bank_rd_addr[4]), .rd_data(bank_rd_data[4]));
  sram_512x32 u_bank5 (.clk(core_clk), .wr_en(bank_wr_en[5]), .wr_addr(bank_wr_addr[5]), .wr_data(bank_wr_data[5]),
                       .rd_en(bank_rd_en[5]), .rd_addr(bank_rd_addr[5]), .rd_data(bank_rd_data[5]));
  sram_512x32 u_bank6 (.clk(core_clk), .wr_en(bank_wr_en[6]), .wr_addr(bank_wr_addr[6]), .wr_data(bank_wr_data[6]),
                       .rd_en(bank_rd_en[6]), .rd_addr(bank_rd_addr[6]), .rd_data(bank_rd_data[6]));
  sram_512x32 u_bank7 (.clk(core_clk), .wr_en(bank_wr_en[7]), .wr_addr(bank_wr_addr[7]), .wr_data(bank_wr_data[7]),
                       .rd_en(bank_rd_en[7]), .rd_addr(bank_rd_addr[7]), .rd_data(bank_rd_data[7]));

  read_xbar u_read_xbar (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n[LEAF_READ]),
    .phase         (phase),
    .brd_valid     (brd_valid),
    .brd_cell      (brd_cell),
    .brd_data_valid(brd_data_valid),
    .brd_data      (brd_data),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data)
  );

  // Buffer manager with the free list and the link RAM

  logic free_wr_en;
  cell_t free_wr_addr;
  logic [31:0] free_wr_data;
  logic free_rd_en;
  cell_t free_rd_addr;
  logic [31:0] free_rd_data;
  logic link_wr_en;
  cell_t link_wr_addr;
  logic [31:0] link_wr_data;
  logic link_rd_en;
  cell_t link_rd_addr;
  logic [31:0] link_rd_data;

  buffer_manager u_buffer_manager (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n[LEAF_BUFFER]),
    .phase        (phase),
    .cell_valid   (cell_valid),
    .cell_id      (cell_id),
    .cell_take    (cell_take),
    .cell_wait    (cell_wait),
    .time_hold    (time_hold),
    .link_valid   (link_valid),
    .link_cell    (link_cell),
    .link_entry   (link_entry),
    .link_ready   (link_ready),
    .pend_valid   (pend_valid),
    .pend_cell    (pend_cell),
    .lrd_valid    (lrd_valid),
    .lrd_cell     (lrd_cell),
    .lrd_entry    (lrd_entry),
    .free_valid   (free_valid),
    .free_cell    (free_cell),
    .free_source  (free_source),
    .free_ready   (free_ready),
    .rcl_valid    (rcl_valid),
    .rcl_cell     (rcl_cell),
    .rcl_tail     (rcl_tail),
    .rcl_words    (rcl_words),
    .rcl_source   (rcl_source),
    .rcl_ready    (rcl_ready),
    .out_rcl_valid(out_rcl_valid),
    .out_rcl_cell (out_rcl_cell),
    .out_rcl_ready(out_rcl_ready),
    .free_wr_en   (free_wr_en),
    .free_wr_addr (free_wr_addr),
    .free_wr_data (free_wr_data),
    .free_rd_en   (free_rd_en),
    .free_rd_addr (free_rd_addr),
    .free_rd_data (free_rd_data),
    .link_wr_en   (link_wr_en),
    .link_wr_addr (link_wr_addr),
    .link_wr_data (link_wr_data),
    .link_rd_en   (link_rd_en),
    .link_rd_addr (link_rd_addr),
    .link_rd_data (link_rd_data),
    .free_count   (free_count)
  );

  sram_512x32 u_free_ram (.clk(core_clk), .wr_en(free_wr_en), .wr_addr(free_wr_addr), .wr_data(free_wr_data),
                          .rd_en(free_rd_en), .rd_addr(free_rd_addr), .rd_data(free_rd_data));
  sram_512x32 u_link_ram (.clk(core_clk), .wr_en(link_wr_en), .wr_addr(link_wr_addr), .wr_data(link_wr_data),
                          .rd_en(link_rd_en), .rd_addr(link_rd_addr), .rd_data(link_rd_data));

  // Event tracker

  event_tracker #(
    .EVENTS(EVENTS)
  ) u_event_tracker (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n[LEAF_TRACKER]),
    .scan_en       (scan_en),
    .msg_valid     (msg_valid),
    .msg_ready     (msg_ready),
    .msg           (msg),
    .down_set      (down_set),
    .cfg_src_en    (cfg_src_en),
    .cfg_dest_bit  (cfg_dest_bit),
    .cfg_timeout   (cfg_timeout),
    .time_hold     (time_hold),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt           (evt),
    .rcl_valid     (rcl_valid),
    .rcl_ready     (rcl_ready),
    .rcl_cell      (rcl_cell),
    .rcl_tail      (rcl_tail),
    .rcl_words     (rcl_words),
    .rcl_source    (rcl_source),
    .down_mask     (down_mask),
    .open_count    (open_count),
    .cnt_frag      (cnt_inc[CNT_FRAGS +: SOURCES]),
    .cnt_drop      (cnt_inc[CNT_DROPS +: SOURCES]),
    .cnt_bad       (cnt_inc[CNT_BAD]),
    .cnt_trunc     (cnt_inc[CNT_TRUNC]),
    .cnt_late      (cnt_inc[CNT_LATE]),
    .cnt_off       (cnt_inc[CNT_OFF]),
    .cnt_incomplete(cnt_inc[CNT_INCOMPLETE]),
    .cnt_timeout   (cnt_inc[CNT_TIMEOUT])
  );

  // Output ports

  logic [OUTPUTS-1:0][63:0] out_data;
  logic [OUTPUTS-1:0] out_valid;
  logic [OUTPUTS-1:0] out_last;
  logic [OUTPUTS-1:0] out_ready;

  assign out0_data = out_data[0];
  assign out0_valid = out_valid[0];
  assign out0_last = out_last[0];
  assign out1_data = out_data[1];
  assign out1_valid = out_valid[1];
  assign out1_last = out_last[1];
  assign out_ready = {out1_ready, out0_ready};

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_out
    out_port #(
      .OUTPUT(o)
    ) u_out_port (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n[LEAF_OUT+o]),
      .loss          (tx_loss),
      .scan_en       (scan_en),
      .phase         (phase),
      .evt_valid     (evt_valid[o]),
      .evt_ready     (evt_ready[o]),
      .evt           (evt[o]),
      .brd_valid     (brd_valid[o]),
      .brd_cell      (brd_cell[o]),
      .brd_data_valid(brd_data_valid[o]),
      .brd_data      (brd_data),
      .lrd_valid     (lrd_valid[o]),
      .lrd_cell      (lrd_cell[o]),
      .lrd_entry     (lrd_entry),
      .pend_valid    (pend_valid),
      .pend_cell     (pend_cell),
      .free_valid    (free_valid[o]),
      .free_cell     (free_cell[o]),
      .free_source   (free_source[o]),
      .free_ready    (free_ready[o]),
      .rcl_valid     (out_rcl_valid[o]),
      .rcl_cell      (out_rcl_cell[o]),
      .rcl_ready     (out_rcl_ready[o]),
      .tx_clk        (tx_clk),
      .tx_rst_n      (tx_rst_n),
      .out_data      (out_data[o]),
      .out_valid     (out_valid[o]),
      .out_last      (out_last[o]),
      .out_ready     (out_ready[o]),
      .link_up       (tx_up[o]),
      .cnt_sent      (cnt_inc[CNT_SENT+o]),
      .cnt_abandoned (cnt_inc[CNT_ABANDONED+o])
    );
  end

  // Registers

  cfg_regs u_cfg_regs (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n[LEAF_CFG]),
    .scan_en      (scan_en),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .cfg_src_en   (cfg_src_en),
    .cfg_dest_bit (cfg_dest_bit),
    .cfg_timeout  (cfg_timeout),
    .stat_down    (down_mask),
    .stat_rx_up   (rx_up),
    .stat_tx_up   (tx_up),
    .stat_open    (open_count),
    .stat_free    (free_count),
    .cnt_inc      (cnt_inc)
  );

  // Scan chains are stitched by the flow after placement.
  assign scan_out = '0;

endmodule
