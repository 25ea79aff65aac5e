// Asynchronous FIFO between two clocks, with Gray pointers and one gated
// storage row per entry. Each side is down, ready or running. A side moves
// data only while it runs, which needs its own flag up and the peer's flag
// seen up. A side that sees its peer's flag drop flushes its pointers and goes
// down, and a side comes up again only after its wait count, with its hold
// low and its peer seen not running, so a reset or clear of either side
// restarts both before any word moves again. A side's clear acts like its
// reset but on the side's clock, and leaves the side's synchronizers running.
module cdc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                scan_en,
  input  logic                wclk,
  input  logic                wrst_n,
  input  logic                wclear,
  input  logic                whold,
  output logic                wlost,
  output logic                wup,
  input  logic                wvalid,
  input  logic [WIDTH-1:0]    wdata,
  output logic                wready,
  output logic [DEPTH_LOG2:0] wfree,
  input  logic                rclk,
  input  logic                rrst_n,
  input  logic                rclear,
  input  logic                rhold,
  output logic                rlost,
  output logic                rup,
  output logic                rvalid,
  output logic [WIDTH-1:0]    rdata,
  input  logic                rready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_BITS = DEPTH_LOG2 + 1;
  localparam int WAIT_BITS = 4;

  typedef logic [PTR_BITS-1:0] ptr_t;

  localparam ptr_t FULL_DISTANCE = ptr_t'(DEPTH);

  function automatic ptr_t to_gray(ptr_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic ptr_t to_binary(ptr_t gray);
    ptr_t binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Flags and pointers seen across

  logic wflag_q;
  logic wrun_q;
  ptr_t wbin_q;
  ptr_t wgray_q;
  logic rflag_q;
  logic rrun_q;
  ptr_t rbin_q;
  ptr_t rgray_q;

  logic [1:0] rstate_seen;
  logic [1:0] wstate_seen;
  ptr_t rgray_seen;
  ptr_t wgray_seen;

  sync_bits #(
    .WIDTH(2)
  ) u_rstate_sync (
    .clk  (wclk),
    .rst_n(wrst_n),
    .d    ({rrun_q, rflag_q}),
    .q    (rstate_seen)
  );

  sync_bits #(
    .WIDTH(PTR_BITS)
  ) u_rptr_sync (
    .clk  (wclk),
    .rst_n(wrst_n),
    .d    (rgray_q),
    .q    (rgray_seen)
  );

  sync_bits #(
    .WIDTH(2)
  ) u_wstate_sync (
    .clk  (rclk),
    .rst_n(rrst_n),
    .d    ({wrun_q, wflag_q}),
    .q    (wstate_seen)
  );

  sync_bits #(
    .WIDTH(PTR_BITS)
  ) u_wptr_sync (
    .clk  (rclk),
    .rst_n(rrst_n),
    .d    (wgray_q),
    .q    (wgray_seen)
  );

  // Reset or clear seen by each side's user

  logic wreset_seen;
  logic rreset_seen;

  sync_bits #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_wlost_sync (
    .clk  (wclk),
    .rst_n(wrst_n),
    .d    (1'b0),
    .q    (wreset_seen)
  );

  sync_bits #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_rlost_sync (
    .clk  (rclk),
    .rst_n(rrst_n),
    .d    (1'b0),
    .q    (rreset_seen)
  );

  assign wlost = wreset_seen | wclear;
  assign rlost = rreset_seen | rclear;

  // Write side state

  logic [WAIT_BITS-1:0] wwait_q;
  logic wwait_done;
  logic wflush;
  logic wstart;
  logic wrun_next;

  assign wwait_done = &wwait_q;
  assign wflush = wrun_q & ~rstate_seen[0];
  assign wstart = ~wflag_q & wwait_done & ~whold & ~rstate_seen[1];
  assign wrun_next = wflag_q & rstate_seen[0];

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wflag_q <= 1'b0;
      wrun_q <= 1'b0;
      wwait_q <= '0;
    end else if (wclear) begin
      wflag_q <= 1'b0;
      wrun_q <= 1'b0;
      wwait_q <= '0;
    end else begin
      wrun_q <= wrun_next;
      if (wflush) begin
        wflag_q <= 1'b0;
        wwait_q <= '0;
      end else begin
        if (wstart) begin
          wflag_q <= 1'b1;
        end
        if (!wflag_q && !wwait_done) begin
          wwait_q <= wwait_q + 1'b1;
        end
      end
    end
  end

  // Write pointer and free count

  logic wready_q;
  logic [DEPTH_LOG2:0] wfree_q;
  ptr_t rbin_seen_q;
  logic wfire;
  ptr_t wbin_next;
  ptr_t wfree_next;
  logic wfull_next;

  assign wfire = wvalid & wready_q;
  assign wbin_next = wflush ? '0 : wbin_q + ptr_t'(wfire);
  assign wfree_next = (rbin_seen_q + FULL_DISTANCE) - wbin_next;
  assign wfull_next = (wfree_next == '0);

  // The read pointer takes a third register after its synchronizer, so a
  // side that resets is always seen down no later than its pointer is seen to
  // jump.
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wbin_q <= '0;
      wgray_q <= '0;
      rbin_seen_q <= '0;
      wready_q <= 1'b0;
      wfree_q <= '0;
    end else if (wclear) begin
      wbin_q <= '0;
      wgray_q <= '0;
      rbin_seen_q <= '0;
      wready_q <= 1'b0;
      wfree_q <= '0;
    end else begin
      wbin_q <= wbin_next;
      wgray_q <= to_gray(wbin_next);
      rbin_seen_q <= to_binary(rgray_seen);
      wready_q <= wrun_next & ~wfull_next;
      wfree_q <= wrun_next ? wfree_next : '0;
    end
  end

  assign wup = wrun_q;
  assign wready = wready_q;
  assign wfree = wfree_q;

  // Storage rows

  logic [WIDTH-1:0] row_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic row_write;
    logic row_clk;
    logic [WIDTH-1:0] row_q;

    assign row_write = wfire & (wbin_q[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i));

    clock_gate u_row_gate (
      .clk    (wclk),
      .enable (row_write),
      .scan_en(scan_en),
      .gclk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= wdata;
    end

    assign row_data[i] = row_q;
  end

  // Read side state

  logic [WAIT_BITS-1:0] rwait_q;
  logic rwait_done;
  logic rflush;
  logic rstart;
  logic rrun_next;

  assign rwait_done = &rwait_q;
  assign rflush = rrun_q & ~wstate_seen[0];
  assign rstart = ~rflag_q & rwait_done & ~rhold & ~wstate_seen[1];
  assign rrun_next = rflag_q & wstate_seen[0];

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rflag_q <= 1'b0;
      rrun_q <= 1'b0;
      rwait_q <= '0;
    end else if (rclear) begin
      rflag_q <= 1'b0;
      rrun_q <= 1'b0;
      rwait_q <= '0;
    end else begin
      rrun_q <= rrun_next;
      if (rflush) begin
        rflag_q <= 1'b0;
        rwait_q <= '0;
      end else begin
        if (rstart) begin
          rflag_q <= 1'b1;
        end
        if (!rflag_q && !rwait_done) begin
          rwait_q <= rwait_q + 1'b1;
        end
      end
    end
  end

  // Read pointer and head entry

  logic rvalid_q;
  ptr_t wbin_seen_q;
  logic rfire;
  ptr_t rbin_next;

  assign rfire = rvalid_q & rready;
  assign rbin_next = rflush ? '0 : rbin_q + ptr_t'(rfire);

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rbin_q <= '0;
      rgray_q <= '0;
      wbin_seen_q <= '0;
      rvalid_q <= 1'b0;
    end else if (rclear) begin
      rbin_q <= '0;
      rgray_q <= '0;
      wbin_seen_q <= '0;
      rvalid_q <= 1'b0;
    end else begin
      rbin_q <= rbin_next;
      rgray_q <= to_gray(rbin_next);
      wbin_seen_q <= to_binary(wgray_seen);
      rvalid_q <= rrun_next & (rbin_next != wbin_seen_q);
    end
  end

  // The head entry is read straight from its row. A row that is still being
  // written is only selected while rvalid is low, and a valid row was written
  // at least three read cycles earlier.
  assign rdata = row_data[rbin_q[DEPTH_LOG2-1:0]];

  assign rup = rrun_q;
  assign rvalid = rvalid_q;

endmodule
