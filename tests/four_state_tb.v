`timescale 1ns/1ps

// Control outputs of evb_slice after reset, in four states
module four_state_tb;

  localparam real RESET_NS = 32.0;
  localparam real WINDOW_NS = 2000.0;
  localparam integer OUTPUTS = 15;

  reg clk_core = 1'b0;
  reg clk_rxa = 1'b0;
  reg clk_rxb = 1'b0;
  reg clk_tx = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_n = 1'b1;

  wire in0_ready;
  wire in1_ready;
  wire in2_ready;
  wire in3_ready;
  wire [63:0] out0_data;
  wire out0_valid;
  wire out0_last;
  wire [63:0] out1_data;
  wire out1_valid;
  wire out1_last;
  wire clk_cfg_out;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [7:0] scan_out;

  // Clocks
  // The link clocks start at unrelated phases, as they come from other chips.
  always #6.4 clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #8.0 clk_rxa = ~clk_rxa;
  end
  initial begin
    #4.7;
    forever #8.0 clk_rxb = ~clk_rxb;
  end
  initial begin
    #2.9;
    forever #8.0 clk_tx = ~clk_tx;
  end
  always #20.0 scan_clk = ~scan_clk;

  evb_slice dut (
    .clk_core     (clk_core),
    .clk_rxa      (clk_rxa),
    .clk_rxb      (clk_rxb),
    .clk_tx       (clk_tx),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .rxa_lock     (1'b1),
    .rxb_lock     (1'b1),
    .tx_lock      (1'b1),
    .in0_data     (32'd0),
    .in0_valid    (1'b0),
    .in0_last     (1'b0),
    .in0_ready    (in0_ready),
    .in1_data     (32'd0),
    .in1_valid    (1'b0),
    .in1_last     (1'b0),
    .in1_ready    (in1_ready),
    .in2_data     (32'd0),
    .in2_valid    (1'b0),
    .in2_last     (1'b0),
    .in2_ready    (in2_ready),
    .in3_data     (32'd0),
    .in3_valid    (1'b0),
    .in3_last     (1'b0),
    .in3_ready    (in3_ready),
    .out0_data    (out0_data),
    .out0_valid   (out0_valid),
    .out0_last    (out0_last),
    .out0_ready   (1'b1),
    .out1_data    (out1_data),
    .out1_valid   (out1_valid),
    .out1_last    (out1_last),
    .out1_ready   (1'b1),
    .clk_cfg_out  (clk_cfg_out),
    .s_axi_awaddr (12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b0),
    .s_axi_araddr (12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Outputs under check, one bit each
  wire [OUTPUTS-1:0] watched = {
    ^scan_out,
    clk_cfg_out,
    s_axi_rvalid,
    s_axi_arready,
    s_axi_bvalid,
    s_axi_wready,
    s_axi_awready,
    out1_last,
    out0_last,
    out1_valid,
    out0_valid,
    in3_ready,
    in2_ready,
    in1_ready,
    in0_ready
  };

  reg [8*16-1:0] names [0:OUTPUTS-1];
  integer samples;
  integer unknown [0:OUTPUTS-1];
  real first_unknown [0:OUTPUTS-1];
  reg checking = 1'b0;
  integer i;

  initial begin
    names[0] = "in0_ready";
    names[1] = "in1_ready";
    names[2] = "in2_ready";
    names[3] = "in3_ready";
    names[4] = "out0_valid";
    names[5] = "out1_valid";
    names[6] = "out0_last";
    names[7] = "out1_last";
    names[8] = "s_axi_awready";
    names[9] = "s_axi_wready";
    names[10] = "s_axi_bvalid";
    names[11] = "s_axi_arready";
    names[12] = "s_axi_rvalid";
    names[13] = "clk_cfg_out";
    names[14] = "scan_out";
    samples = 0;
    for (i = 0; i < OUTPUTS; i = i + 1) begin
      unknown[i] = 0;
      first_unknown[i] = 0.0;
    end
  end

  // Sampling at every edge of every input clock
  always @(clk_core or clk_rxa or clk_rxb or clk_tx) begin
    if (checking) begin
      samples = samples + 1;
      for (i = 0; i < OUTPUTS; i = i + 1) begin
        if (watched[i] !== 1'b0 && watched[i] !== 1'b1) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown[i] = unknown[i] + 1;
        end
      end
    end
  end

  // Reset at its minimum length once every clock runs
  initial begin
    #50.0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    checking = 1'b1;
    #(WINDOW_NS);
    checking = 1'b0;

    for (i = 0; i < OUTPUTS; i = i + 1) begin
      if (unknown[i] == 0) begin
        $display("four_state %0s ok 0 of %0d", names[i], samples);
      end else begin
        $display("four_state %0s unknown %0d of %0d first %.1f ns", names[i], unknown[i], samples, first_unknown[i]);
      end
    end
    $display("four_state_done samples %0d", samples);
    $finish;
  end

endmodule
