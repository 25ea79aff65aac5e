// Write crossbar: input i faces bank (phase + 2 i) mod 8, registered at the banks
module write_xbar
  import evb_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  output logic [2:0]                phase,
  input  logic [SOURCES-1:0]        wr_valid,
  input  cell_t [SOURCES-1:0]       wr_cell,
  input  logic [SOURCES-1:0][31:0]  wr_data,
  output logic [BANKS-1:0]          bank_wr_en,
  output cell_t [BANKS-1:0]         bank_wr_addr,
  output logic [BANKS-1:0][31:0]    bank_wr_data
);

  // Cycle count
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Bank registers
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [2:0] offset;
    logic [1:0] source;
    logic facing;

    assign offset = 3'(bank) - phase;
    assign facing = !offset[0];
    assign source = offset[2:1];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        bank_wr_en[bank] <= 1'b0;
      end else begin
        bank_wr_en[bank] <= facing && wr_valid[source];
      end
    end

    always_ff @(posedge core_clk) begin
      bank_wr_addr[bank] <= wr_cell[source];
      bank_wr_data[bank] <= wr_data[source];
    end
  end

endmodule
