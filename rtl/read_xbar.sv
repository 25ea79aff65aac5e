// Read crossbar from the eight data banks to the two output ports. A request
// from output o in its main or spare slot is registered in front of the banks,
// every bank reads the same address, and the 256 bits come back through the
// banks' capture registers and one more register near the outputs. A request
// presented in cycle t has its data on brd_data in cycle t + 4, flagged by
// brd_data_valid of the requesting output; out_port counts on that latency.
module read_xbar
  import evb_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]               phase,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [OUTPUTS-1:0]       brd_valid,
  input  cell_t [OUTPUTS-1:0]      brd_cell,
  output logic [OUTPUTS-1:0]       brd_data_valid,
  output logic [BANKS*32-1:0]      brd_data,
  output logic [BANKS-1:0]         bank_rd_en,
  output cell_t [BANKS-1:0]        bank_rd_addr,
  input  logic [BANKS-1:0][31:0]   bank_rd_data
);

  // Output 0 owns phases 0 and 1, output 1 phases 2 and 3
  logic owner;
  logic request;
  cell_t address;

  assign owner = phase[1];
  assign request = brd_valid[owner];
  assign address = brd_cell[owner];

  // Address registers in front of the banks, one copy per bank
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_rd_en <= '0;
    end else begin
      bank_rd_en <= {BANKS{request}};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_rd_addr[bank] <= address;
    end
  end

  // Request tracking: bank latch, macro read, wrapper capture
  logic [2:0] busy_q;
  logic [2:0] owner_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_q <= '0;
      owner_q <= '0;
      brd_data_valid <= '0;
    end else begin
      busy_q <= {busy_q[1:0], request};
      owner_q <= {owner_q[1:0], owner};
      brd_data_valid[0] <= busy_q[2] && !owner_q[2];
      brd_data_valid[1] <= busy_q[2] && owner_q[2];
    end
  end

  // Register near the outputs. The wrappers hold their word until the next
  // read, so it loads every cycle without an enable.
  always_ff @(posedge core_clk) begin
    brd_data <= bank_rd_data;
  end

endmodule
