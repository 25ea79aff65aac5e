// AXI4-Lite slave with the register file on cfg_clk and the event counters on
// core_clk. A write is accepted when its address and data are both valid and
// no response is pending, and a read when no read is in flight. Both take
// effect one cycle after acceptance at the same edge, so a read and a write
// accepted together return the old value. clk_cfg is clk_core divided by two,
// so the counters and status inputs are sampled across without synchronizers.
module cfg_regs
  import evb_pkg::*;
(
  input  logic                cfg_clk,
  input  logic                cfg_rst_n,
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  logic [11:0]         s_axi_awaddr,
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  output logic [1:0]          s_axi_bresp,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  input  logic [11:0]         s_axi_araddr,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,

  output logic [3:0]          cfg_src_en,
  output logic [4:0]          cfg_dest_bit,
  output logic [11:0]         cfg_timeout,
  input  logic [3:0]          stat_down,
  input  logic [3:0]          stat_rx_up,
  input  logic [1:0]          stat_tx_up,
  input  logic [4:0]          stat_open,
  input  logic [9:0]          stat_free,
  input  logic [COUNTERS-1:0] cnt_inc
);

  localparam logic [31:0] BLOCK_ID = 32'h4556_4231;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_FREE = 10'h004;
  localparam logic [9:0] ADDR_COUNTER = 10'h010;

  // Write channel

  logic aw_ready_q;
  logic wr_pending_q;
  logic bvalid_q;
  logic [9:0] wr_addr_q;
  logic [12:0] wr_data_q;
  logic [1:0] wr_strb_q;
  logic aw_accept;

  assign aw_accept = s_axi_awvalid & s_axi_wvalid & aw_ready_q;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      aw_ready_q <= 1'b0;
      wr_pending_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      aw_ready_q <= s_axi_awvalid & s_axi_wvalid & ~aw_ready_q & ~wr_pending_q & ~bvalid_q;
      wr_pending_q <= aw_accept;
      if (wr_pending_q) begin
        bvalid_q <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_accept) begin
      wr_addr_q <= s_axi_awaddr[11:2];
      wr_data_q <= s_axi_wdata[12:0];
      wr_strb_q <= s_axi_wstrb[1:0];
    end
  end

  // Only bytes 0 and 1 hold writable bits, and addresses are word aligned
  logic write_bits_unused;

  assign write_bits_unused = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:13], s_axi_wstrb[3:2]};

  assign s_axi_awready = aw_ready_q;
  assign s_axi_wready = aw_ready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = 2'b00;

  // Control registers, one gated clock per written byte

  logic control_low_clk;
  logic control_high_clk;
  logic timeout_low_clk;
  logic timeout_high_clk;
  logic control_write;
  logic timeout_write;
  logic [3:0] src_en_q;
  logic [4:0] dest_bit_q;
  logic [7:0] timeout_low_q;
  logic [3:0] timeout_high_q;

  // The gates also open while the reset acts. A simulator that starts every
  // register at zero sees no falling edge on a reset that is low from the
  // start, so these registers take their non-zero reset values from the
  // register clock edges before the reset ends.
  assign control_write = wr_pending_q & (wr_addr_q == ADDR_CONTROL) | ~cfg_rst_n;
  assign timeout_write = wr_pending_q & (wr_addr_q == ADDR_TIMEOUT) | ~cfg_rst_n;

  clock_gate u_control_low_gate (
    .clk    (cfg_clk),
    .enable (control_write & (wr_strb_q[0] | ~cfg_rst_n)),
    .scan_en(scan_en),
    .gclk   (control_low_clk)
  );

  clock_gate u_control_high_gate (
    .clk    (cfg_clk),
    .enable (control_write & (wr_strb_q[1] | ~cfg_rst_n)),
    .scan_en(scan_en),
    .gclk   (control_high_clk)
  );

  clock_gate u_timeout_low_gate (
    .clk    (cfg_clk),
    .enable (timeout_write & (wr_strb_q[0] | ~cfg_rst_n)),
    .scan_en(scan_en),
    .gclk   (timeout_low_clk)
  );

  clock_gate u_timeout_high_gate (
    .clk    (cfg_clk),
    .enable (timeout_write & (wr_strb_q[1] | ~cfg_rst_n)),
    .scan_en(scan_en),
    .gclk   (timeout_high_clk)
  );

  always_ff @(posedge control_low_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      src_en_q <= 4'hF;
    end else begin
      src_en_q <= wr_data_q[3:0];
    end
  end

  always_ff @(posedge control_high_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      dest_bit_q <= 5'd0;
    end else begin
      dest_bit_q <= wr_data_q[12:8];
    end
  end

  always_ff @(posedge timeout_low_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      timeout_low_q <= 8'h00;
    end else begin
      timeout_low_q <= wr_data_q[7:0];
    end
  end

  always_ff @(posedge timeout_high_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      timeout_high_q <= 4'h1;
    end else begin
      timeout_high_q <= wr_data_q[11:8];
    end
  end

  assign cfg_src_en = src_en_q;
  assign cfg_dest_bit = dest_bit_q;
  assign cfg_timeout = {timeout_high_q, timeout_low_q};

  // Event counters

  // The pulses come from across the core, so they are registered here first.
  logic [COUNTERS-1:0] inc_q;
  logic [31:0] counter_value [COUNTERS];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inc_q <= '0;
    end else begin
      inc_q <= cnt_inc;
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic count_clk;
    logic [31:0] count_q;

    clock_gate u_count_gate (
      .clk    (core_clk),
      .enable (inc_q[k]),
      .scan_en(scan_en),
      .gclk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end

    assign counter_value[k] = count_q;
  end

  // Read channel

  logic ar_ready_q;
  logic rd_pending_q;
  logic rvalid_q;
  logic [9:0] rd_addr_q;
  logic [31:0] rdata_q;
  logic [31:0] read_word;
  logic ar_accept;
  logic [4:0] counter_index;

  assign ar_accept = s_axi_arvalid & ar_ready_q;
  assign counter_index = 5'(rd_addr_q - ADDR_COUNTER);

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ar_ready_q <= 1'b0;
      rd_pending_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      ar_ready_q <= s_axi_arvalid & ~ar_ready_q & ~rd_pending_q & ~rvalid_q;
      rd_pending_q <= ar_accept;
      if (rd_pending_q) begin
        rvalid_q <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_accept) begin
      rd_addr_q <= s_axi_araddr[11:2];
    end
  end

  always_comb begin
    read_word = '0;
    if (rd_addr_q >= ADDR_COUNTER && rd_addr_q < ADDR_COUNTER + 10'(COUNTERS)) begin
      read_word = counter_value[counter_index];
    end else begin
      case (rd_addr_q)
        ADDR_ID: read_word = BLOCK_ID;
        ADDR_CONTROL: read_word = {19'd0, dest_bit_q, 4'd0, src_en_q};
        ADDR_TIMEOUT: read_word = {20'd0, timeout_high_q, timeout_low_q};
        ADDR_STATUS: read_word = {11'd0, stat_open, 6'd0, stat_tx_up, stat_rx_up, stat_down};
        ADDR_FREE: read_word = {22'd0, stat_free};
        default: read_word = '0;
      endcase
    end
  end

  // The counters change on core edges between cfg edges, and this register
  // samples all 32 bits of one of them at a single edge.
  always_ff @(posedge cfg_clk) begin
    if (rd_pending_q) begin
      rdata_q <= read_word;
    end
  end

  assign s_axi_arready = ar_ready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = 2'b00;

endmodule
