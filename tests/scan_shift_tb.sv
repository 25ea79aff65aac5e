`timescale 1ns/1ps

// Scan shift through the stitched chains of an evb_slice netlist
module scan_shift_tb;

  localparam int MAX_CHAINS = 8;
  localparam int EXTRA = 16;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  always #20.0 scan_clk = ~scan_clk;

  // Only the test ports are driven. The functional clocks stay low, since
  // test_mode selects scan_clk for every tree.
  /* verilator lint_off PINMISSING */
  evb_slice dut (
    .clk_core (1'b0),
    .clk_rxa  (1'b0),
    .clk_rxb  (1'b0),
    .clk_tx   (1'b0),
    .scan_clk (scan_clk),
    .rst_n    (1'b1),
    .rxa_lock (1'b0),
    .rxb_lock (1'b0),
    .tx_lock  (1'b0),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
  /* verilator lint_on PINMISSING */

  int chains;
  int length [MAX_CHAINS];
  bit pattern [MAX_CHAINS][$];
  bit seen [MAX_CHAINS][$];
  int errors [MAX_CHAINS];
  int first_error [MAX_CHAINS];
  int seed = 1;
  int cycles;
  int longest;

  // Delay at which the bits seen match the pattern, or -1
  function automatic int measured_length(int chain);
    for (int delay = 1; delay + EXTRA <= cycles; delay++) begin
      bit match;
      match = 1'b1;
      for (int k = 0; k < pattern[chain].size() && delay + k < cycles; k++) begin
        if (seen[chain][delay + k] != pattern[chain][k]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("scan_shift_error no chain count (+chains=1 to %0d)", MAX_CHAINS);
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int i = 0; i < chains; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1) begin
        $display("scan_shift_error no length for chain %0d", i);
        $finish;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end

    // Patterns: alternating bits, then random bits
    // Each chain takes its length plus 16 bits and must return every bit
    // exactly its length of cycles later.
    for (int i = 0; i < chains; i++) begin
      for (int k = 0; k < length[i] + EXTRA; k++) begin
        pattern[i].push_back(k < (length[i] + EXTRA) / 2 ? 1'(k + i) : 1'($urandom));
      end
      errors[i] = 0;
      first_error[i] = -1;
    end
    cycles = 2 * longest + EXTRA;

    // Shift
    // scan_in changes after the falling edge, and scan_out is read there,
    // half a cycle after the last flop launched it.
    for (int n = 0; n < cycles; n++) begin
      @(negedge scan_clk);
      for (int i = 0; i < chains; i++) begin
        seen[i].push_back(scan_out[i]);
        if (n >= length[i] && n - length[i] < pattern[i].size()) begin
          if (scan_out[i] != pattern[i][n - length[i]]) begin
            if (errors[i] == 0) begin
              first_error[i] = n - length[i];
            end
            errors[i]++;
          end
        end
        scan_in[i] = n < pattern[i].size() ? pattern[i][n] : 1'($urandom);
      end
    end

    for (int i = 0; i < chains; i++) begin
      if (errors[i] == 0) begin
        $display("scan_shift chain %0d length %0d ok %0d bits", i, length[i], pattern[i].size());
      end else begin
        int delay;
        delay = measured_length(i);
        $display("scan_shift chain %0d length %0d mismatch %0d of %0d bits, first at bit %0d, %s",
                 i, length[i], errors[i], pattern[i].size(), first_error[i],
                 delay < 0 ? "pattern not seen at any delay" : $sformatf("pattern seen after %0d cycles", delay));
      end
    end
    $display("scan_shift_done chains %0d cycles %0d", chains, cycles);
    $finish;
  end

endmodule

// Clock gates, which Yosys does not model from the Liberty statetable
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
