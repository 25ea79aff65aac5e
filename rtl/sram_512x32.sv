// 512x32 two-port SRAM with a capture register on the read port
module sram_512x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_rd_data;
  logic [31:0] port0_unused;
  logic capture_q;
  logic [31:0] rd_data_q;

  // Port 0 only writes and port 1 only reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (~wr_en),
    .web0  (~wr_en),
    .wmask0(4'hF),
    .addr0 (wr_addr),
    .din0  (wr_data),
    .dout0 (port0_unused),
    .clk1  (clk),
    .csb1  (~rd_en),
    .addr1 (rd_addr),
    .dout1 (macro_rd_data)
  );

  // The macro drives dout1 after the falling edge and lets it go at the next
  // rising edge, so the word is captured at exactly that edge. The wrapper has
  // no reset, and capture_q is known from the first clock edge.
  always_ff @(posedge clk) begin
    capture_q <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (capture_q) begin
      rd_data_q <= macro_rd_data;
    end
  end

  assign rd_data = rd_data_q;

endmodule
