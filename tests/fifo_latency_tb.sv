`timescale 1ns/1ps

// FIFO-to-FIFO latency of evb_slice in core cycles
module fifo_latency_tb;

  localparam int SOURCES = 4;
  localparam int HEADER_WAIT = 400;

  // Clocks
  // rxa and rxb share one generator, so fragments that end together on all
  // four links also reach the core together. rx_stretch lengthens one low
  // phase to move the link clocks against clk_core between events.
  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_tx = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  real rx_stretch = 0.0;

  always #6.4 clk_core = ~clk_core;
  always #20.0 scan_clk = ~scan_clk;

  initial begin
    #2.1;
    forever #8.0 clk_tx = ~clk_tx;
  end

  initial begin
    #1.0;
    forever begin
      #8.0 clk_rx = 1'b1;
      #8.0 clk_rx = 1'b0;
      if (rx_stretch > 0.0) begin
        #(rx_stretch);
        rx_stretch = 0.0;
      end
    end
  end

  // Device
  logic [31:0] in_data [SOURCES];
  logic in_valid [SOURCES];
  logic in_last [SOURCES];
  wire in_ready [SOURCES];
  wire [63:0] out_data [2];
  wire out_valid [2];
  wire out_last [2];
  wire clk_cfg_out;
  wire [7:0] scan_out;

  initial begin
    for (int s = 0; s < SOURCES; s++) begin
      in_data[s] = '0;
      in_valid[s] = 1'b0;
      in_last[s] = 1'b0;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  evb_slice dut (
    .clk_core     (clk_core),
    .clk_rxa      (clk_rx),
    .clk_rxb      (clk_rx),
    .clk_tx       (clk_tx),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .rxa_lock     (1'b1),
    .rxb_lock     (1'b1),
    .tx_lock      (1'b1),
    .in0_data     (in_data[0]),
    .in0_valid    (in_valid[0]),
    .in0_last     (in_last[0]),
    .in0_ready    (in_ready[0]),
    .in1_data     (in_data[1]),
    .in1_valid    (in_valid[1]),
    .in1_last     (in_last[1]),
    .in1_ready    (in_ready[1]),
    .in2_data     (in_data[2]),
    .in2_valid    (in_valid[2]),
    .in2_last     (in_last[2]),
    .in2_ready    (in_ready[2]),
    .in3_data     (in_data[3]),
    .in3_valid    (in_valid[3]),
    .in3_last     (in_last[3]),
    .in3_ready    (in_ready[3]),
    .out0_data    (out_data[0]),
    .out0_valid   (out_valid[0]),
    .out0_last    (out_last[0]),
    .out0_ready   (1'b1),
    .out1_data    (out_data[1]),
    .out1_valid   (out_valid[1]),
    .out1_last    (out_last[1]),
    .out1_ready   (1'b1),
    .clk_cfg_out  (clk_cfg_out),
    .s_axi_awaddr (12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (),
    .s_axi_bresp  (),
    .s_axi_bvalid (),
    .s_axi_bready (1'b0),
    .s_axi_araddr (12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata  (),
    .s_axi_rresp  (),
    .s_axi_rvalid (),
    .s_axi_rready (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Probes inside the design
  // FIFO words are {bad, last, first, data}, so bit 33 is the last flag.
  logic [SOURCES-1:0] last_read;
  logic [1:0] tx_write;
  logic [1:0] tx_trailer;
  logic [31:0] tx_number [2];

  assign last_read[0] = dut.g_in[0].u_in_port.fifo_rvalid && dut.g_in[0].u_in_port.fifo_rready
                        && dut.g_in[0].u_in_port.fifo_rdata[33];
  assign last_read[1] = dut.g_in[1].u_in_port.fifo_rvalid && dut.g_in[1].u_in_port.fifo_rready
                        && dut.g_in[1].u_in_port.fifo_rdata[33];
  assign last_read[2] = dut.g_in[2].u_in_port.fifo_rvalid && dut.g_in[2].u_in_port.fifo_rready
                        && dut.g_in[2].u_in_port.fifo_rdata[33];
  assign last_read[3] = dut.g_in[3].u_in_port.fifo_rvalid && dut.g_in[3].u_in_port.fifo_rready
                        && dut.g_in[3].u_in_port.fifo_rdata[33];
  assign tx_write[0] = dut.g_out[0].u_out_port.word_valid_q && dut.g_out[0].u_out_port.wready;
  assign tx_write[1] = dut.g_out[1].u_out_port.word_valid_q && dut.g_out[1].u_out_port.wready;
  assign tx_trailer[0] = dut.g_out[0].u_out_port.word_trailer_q;
  assign tx_trailer[1] = dut.g_out[1].u_out_port.word_trailer_q;
  assign tx_number[0] = dut.g_out[0].u_out_port.fifo_wdata[31:0];
  assign tx_number[1] = dut.g_out[1].u_out_port.fifo_wdata[31:0];

  // Core cycle log
  // The first word written after reset or after a trailer is a header.
  longint cycle = 0;
  longint read_cycle [SOURCES];
  longint header_cycle [2];
  logic [31:0] header_number [2];
  logic header_next [2] = '{1'b1, 1'b1};
  int header_count [2] = '{0, 0};

  always @(posedge dut.core_clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (last_read[s]) begin
        read_cycle[s] = cycle;
      end
    end
    for (int o = 0; o < 2; o++) begin
      if (tx_write[o]) begin
        if (header_next[o]) begin
          header_cycle[o] = cycle;
          header_number[o] = tx_number[o];
          header_count[o]++;
        end
        header_next[o] = tx_trailer[o];
      end
    end
    cycle++;
  end

  // Link side
  function automatic logic [31:0] crc32(logic [31:0] words[$]);
    logic [31:0] crc = '1;
    foreach (words[k]) begin
      for (int b = 0; b < 32; b++) begin
        crc = (crc[0] ^ words[k][b]) ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // Words are driven after the falling edge and in_ready is sampled there,
  // since it only changes at a rising edge.
  task automatic send(int source, logic [31:0] number, int payload, int delay);
    logic [31:0] words[$];
    int k = 0;
    logic ready;
    words.push_back(number);
    for (int w = 0; w < payload; w++) begin
      words.push_back({number[15:0], 8'(source), 8'(w)});
    end
    words.push_back(crc32(words));
    repeat (delay) @(negedge clk_rx);
    while (k < words.size()) begin
      in_data[source] = words[k];
      in_valid[source] = 1'b1;
      in_last[source] = k == words.size() - 1;
      ready = in_ready[source];
      @(negedge clk_rx);
      if (ready) begin
        k++;
      end
    end
    in_valid[source] = 1'b0;
    in_last[source] = 1'b0;
  endtask

  // One event, with the lagging source late by lag rx cycles (lag 0: all
  // four fragments end together)
  int worst = -1;
  int measured = 0;
  int errors = 0;
  logic [31:0] number = 32'h100;

  task automatic run_event(string name, int payload, int lagging, int lag);
    int output_index;
    int headers_seen;
    longint last;
    int cycles;
    int waited;

    number++;
    output_index = int'(number[0]);
    headers_seen = header_count[output_index];
    for (int s = 0; s < SOURCES; s++) begin
      read_cycle[s] = -1;
    end

    fork
      send(0, number, payload, lagging == 0 ? lag : 0);
      send(1, number, payload, lagging == 1 ? lag : 0);
      send(2, number, payload, lagging == 2 ? lag : 0);
      send(3, number, payload, lagging == 3 ? lag : 0);
    join

    waited = 0;
    while (header_count[output_index] == headers_seen && waited < HEADER_WAIT) begin
      @(posedge clk_core);
      waited++;
    end

    last = read_cycle[0];
    for (int s = 1; s < SOURCES; s++) begin
      if (read_cycle[s] > last) begin
        last = read_cycle[s];
      end
    end
    if (header_count[output_index] == headers_seen) begin
      $display("fifo_latency_error event %h: no header within %0d core cycles", number, HEADER_WAIT);
      errors++;
    end else if (header_number[output_index] != number) begin
      $display("fifo_latency_error event %h: header carries %h", number, header_number[output_index]);
      errors++;
    end else if (read_cycle[0] < 0 || read_cycle[1] < 0 || read_cycle[2] < 0 || read_cycle[3] < 0) begin
      $display("fifo_latency_error event %h: last word read not seen on every input", number);
      errors++;
    end else begin
      // The read cycle and the write cycle both count, so a header written
      // in the cycle after the read counts 2.
      cycles = int'(header_cycle[output_index] - last) + 1;
      $display("fifo_latency event %h case %s payload %0d output %0d reads %0d %0d %0d %0d header %0d cycles %0d",
               number, name, payload, output_index, read_cycle[0] - last, read_cycle[1] - last,
               read_cycle[2] - last, read_cycle[3] - last, header_cycle[output_index] - last, cycles);
      measured++;
      if (cycles > worst) begin
        worst = cycles;
      end
    end

    // idle output and a new phase of the link clocks
    repeat (60) @(negedge clk_rx);
    rx_stretch = 0.9 * real'(number % 14);
    repeat (4) @(negedge clk_rx);
  endtask

  int sent = 0;

  initial begin
    #40.0;
    rst_n = 1'b0;
    #32.0;
    rst_n = 1'b1;
    fork
      wait (in_ready[0] && in_ready[1] && in_ready[2] && in_ready[3]);
      #3000.0;
    join_any
    if (!(in_ready[0] && in_ready[1] && in_ready[2] && in_ready[3])) begin
      $display("fifo_latency_error inputs not ready after reset");
      errors++;
    end
    repeat (40) @(negedge clk_rx);

    // all four fragments ending in one cycle
    for (int k = 0; k < 48; k++) begin
      run_event("together", 1 + (k * 7) % 24, 0, 0);
      sent++;
    end

    // one fragment ending last, by 1 to 4 link cycles
    for (int lagging = 0; lagging < SOURCES; lagging++) begin
      for (int lag = 1; lag <= 4; lag++) begin
        run_event($sformatf("source%0d_last_by_%0d", lagging, lag), 4 + lag + lagging, lagging, lag);
        sent++;
        run_event($sformatf("source%0d_last_by_%0d", lagging, lag), 9, lagging, lag);
        sent++;
      end
    end

    $display("fifo_latency_events sent %0d measured %0d errors %0d", sent, measured, errors);
    $display("fifo_to_fifo_cycles %0d", worst);
    $finish;
  end

  initial begin
    #2ms;
    $display("fifo_latency_error simulation time limit reached");
    $finish;
  end

endmodule
