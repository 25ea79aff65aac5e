// Input port of one source. The rx side registers each link word, runs the
// fragment CRC and writes the word with its first, last and bad flags into a
// clock-domain FIFO. The core side stages payload words in a 16-word buffer and
// hands every full cell, or the rest of a fragment, to a write engine that
// presents it to the write crossbar as a burst, one word a cycle.
// A cell gets its free cell number and its start bank when it is handed over,
// and the engine never waits after that, so start banks are known early enough
// for the link entry and the fragment message.
module in_port
  import evb_pkg::*;
#(
  parameter int SOURCE = 0
) (
  input  logic              rx_clk,
  input  logic              rx_rst_n,
  input  logic [31:0]       in_data,
  input  logic              in_valid,
  input  logic              in_last,
  output logic              in_ready,

  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              loss,
  input  logic              scan_en,
  input  logic [2:0]        phase,

  input  logic              cell_valid,
  input  cell_t             cell_id,
  output logic              cell_take,
  output logic              cell_wait,

  output logic              wr_valid,
  output cell_t             wr_cell,
  output logic [31:0]       wr_data,

  output logic              link_valid,
  output cell_t             link_cell,
  output link_entry_t       link_entry,
  input  logic              link_ready,

  output logic [PEND-1:0]   pend_valid,
  output cell_t [PEND-1:0]  pend_cell,

  output logic              msg_valid,
  input  logic              msg_ready,
  output frag_msg_t         msg,
  output logic              down_set,
  output logic              link_up
);

  localparam int FIFO_WIDTH = 35;
  localparam int FIFO_DEPTH_LOG2 = 4;
  localparam int STAGE_WORDS = 16;
  localparam logic [1:0] SOURCE_ID = 2'(SOURCE);
  // A cell handed over in cycle t is presented on wr_* from cycle t + 2 at
  // the earliest, so the bank it faces then is phase + 2 SOURCE + 2.
  localparam logic [2:0] BANK_OFFSET = 3'(2 * SOURCE + 2);

  // A word accepted in cycle t is written into the FIFO in cycle t + 1, and
  // in_ready is a register, so up to three writes are not yet in wfree. One
  // more entry covers a FIFO that registers wfree.
  localparam int READY_MARGIN = 4;

  // ---------------------------------------------------------------------------
  // rx side

  logic                     fifo_wup;
  logic [FIFO_DEPTH_LOG2:0] fifo_wfree;

  logic        rx_valid;
  logic        rx_first;
  logic        rx_last;
  logic [31:0] rx_data;
  logic        in_fragment;
  logic [31:0] rx_crc;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic        rx_bad;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_ready <= 1'b0;
      rx_valid <= 1'b0;
      in_fragment <= 1'b0;
    end else begin
      in_ready <= fifo_wup && (fifo_wfree >= (FIFO_DEPTH_LOG2 + 1)'(READY_MARGIN));
      rx_valid <= in_valid && in_ready;
      if (in_valid && in_ready) begin
        in_fragment <= !in_last;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_data <= in_data;
    rx_last <= in_last;
    rx_first <= !in_fragment;
  end

  // CRC over header and payload
  assign crc_base = rx_first ? 32'hFFFF_FFFF : rx_crc;

  crc32_word u_crc (
    .crc (crc_base),
    .data(rx_data),
    .next(crc_next)
  );

  always_ff @(posedge rx_clk) begin
    if (rx_valid) begin
      rx_crc <= crc_next;
    end
  end

  assign rx_bad = rx_last && (rx_data != ~crc_base);

  // ---------------------------------------------------------------------------
  // Clock-domain FIFO

  logic                  fifo_rlost;
  logic                  fifo_rup;
  logic                  fifo_rvalid;
  logic [FIFO_WIDTH-1:0] fifo_rdata;
  logic                  fifo_rready;

  // Neither side holds its flag. The rx side has no clean-up of its own, and
  // words that arrive while the core side cleans up wait in the FIFO.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .WIDTH     (FIFO_WIDTH),
    .DEPTH_LOG2(FIFO_DEPTH_LOG2)
  ) u_fifo (
    .scan_en(scan_en),
    .wclk   (rx_clk),
    .wrst_n (rx_rst_n),
    .wclear (1'b0),
    .whold  (1'b0),
    .wlost  (),
    .wup    (fifo_wup),
    .wvalid (rx_valid),
    .wdata  ({rx_bad, rx_last, rx_first, rx_data}),
    .wready (),
    .wfree  (fifo_wfree),
    .rclk   (core_clk),
    .rrst_n (core_rst_n),
    .rclear (loss),
    .rhold  (1'b0),
    .rlost  (fifo_rlost),
    .rup    (fifo_rup),
    .rvalid (fifo_rvalid),
    .rdata  (fifo_rdata),
    .rready (fifo_rready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Core side registers

  typedef enum logic [1:0] {
    ST_START,
    ST_RUN,
    ST_LOSS,
    ST_WAIT
  } loss_state_t;

  localparam int START_CYCLES = 4;

  loss_state_t state;
  loss_state_t state_d;
  logic [1:0]  start_count;
  logic        start_done;
  logic        report;

  // read register
  logic        rr_valid;
  logic        rr_bad;
  logic        rr_last;
  logic        rr_first;
  logic [31:0] rr_data;

  // fragment in progress
  logic        frag_active;
  logic [31:0] frag_event;
  logic [COUNT_BITS-1:0] frag_words;
  logic [2:0]  fill;
  logic        overflow;
  logic        has_cell;
  logic        link_open;
  cell_t       head_cell;
  logic [2:0]  head_bank;
  cell_t       last_cell;
  logic [2:0]  last_bank;
  logic [1:0]  last_slot;

  // staging buffer
  logic [STAGE_WORDS-1:0][31:0] stage_word;
  logic [3:0]  stage_wp;
  logic [3:0]  stage_rp;
  logic [4:0]  staged;
  logic [4:0]  handed;

  // free cells in hand
  logic [1:0]  spare_count;
  cell_t [1:0] spare_cell;

  // uncommitted cells, allocated in order
  logic [PEND-1:0] slot_written;
  logic [PEND-1:0] slot_linked;
  logic [PEND-1:0] slot_aged;
  logic [PEND-1:0][2:0] slot_length_m1;
  logic [1:0]  alloc_slot;
  logic [1:0]  engine_slot;
  logic [2:0]  engine_count;
  logic        wr_end;
  logic [1:0]  wr_slot;

  // link entries waiting for the buffer manager
  logic [1:0]  lq_valid;
  cell_t [1:0] lq_cell;
  link_entry_t [1:0] lq_entry;
  logic [1:0][1:0] lq_slot;

  // ---------------------------------------------------------------------------
  // Staging step

  logic        rr_header;
  logic        rr_payload;
  logic        rr_crc;
  logic        drop_word;
  logic        store;
  logic        push_full;
  logic        push_tail;
  logic        push;
  logic        emit_open;
  logic        ends;
  logic [1:0]  links_needed;
  logic        links_fit;
  logic        step;
  logic        loss_step;
  logic        issue;
  logic [2:0]  handed_before;
  logic [2:0]  push_bank;
  logic [2:0]  push_length_m1;
  cell_t       new_cell;
  logic        lq_pop;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(PEND - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // word classes
  assign rr_header = rr_first;
  assign rr_payload = !rr_first && !rr_last;
  assign rr_crc = rr_last && !rr_first;
  assign ends = rr_last;

  assign drop_word = rr_payload && (frag_words == COUNT_BITS'(MAX_WORDS));
  assign store = rr_payload && !drop_word;
  assign push_full = store && (fill == 3'd7);
  assign push_tail = rr_crc && (fill != 3'd0);
  assign push = push_full || push_tail;
  assign new_cell = spare_cell[0];
  assign push_length_m1 = push_full ? 3'd7 : fill - 3'd1;

  // The waiting full cell gets its entry once the next word shows whether it
  // was the fragment's last cell.
  assign emit_open = link_open && (push || rr_crc || drop_word);
  assign links_needed = 2'(emit_open) + 2'(push_tail);
  assign links_fit = (links_needed == 2'd0) || (links_needed == 2'd1 && !lq_valid[1]) || !lq_valid[0];

  // The engine presents one handed-over word every cycle, so the first word of
  // a cell handed over now is presented after all words already handed over.
  assign handed_before = (handed == 5'd0) ? 3'd0 : handed[2:0] - 3'd1;
  assign push_bank = phase + BANK_OFFSET + handed_before;

  assign step = rr_valid && (state == ST_RUN) && !fifo_rlost
             && !(push && (spare_count == 2'd0 || pend_valid[alloc_slot]))
             && links_fit
             && !(ends && msg_valid)
             && !(store && staged == 5'(STAGE_WORDS));

  assign loss_step = (state == ST_LOSS)
                  && !(frag_active && msg_valid)
                  && !(link_open && lq_valid[1]);

  assign issue = handed != 5'd0;

  // ---------------------------------------------------------------------------
  // FIFO read

  assign fifo_rready = (state == ST_RUN) && !fifo_rlost && (!rr_valid || step);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rr_valid <= 1'b0;
    end else begin
      if (state == ST_RUN && fifo_rlost) begin
        rr_valid <= 1'b0;
      end else if (fifo_rready) begin
        rr_valid <= fifo_rvalid;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_rready && fifo_rvalid) begin
      {rr_bad, rr_last, rr_first, rr_data} <= fifo_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Loss handling

  // rlost stays high for two cycles after the core reset ends. If it is still
  // high in cycle START_CYCLES - 1, the lock was low when the reset ended, and
  // that is reported like any other loss.
  assign start_done = start_count == 2'(START_CYCLES - 1);
  assign report = fifo_rlost && (state == ST_RUN || (state == ST_START && start_done));

  always_comb begin
    state_d = state;
    case (state)
      ST_START: begin
        if (!fifo_rlost) begin
          state_d = ST_RUN;
        end else if (start_done) begin
          state_d = ST_WAIT;
        end
      end
      ST_RUN: begin
        if (fifo_rlost) begin
          state_d = ST_LOSS;
        end
      end
      ST_LOSS: begin
        if (loss_step) begin
          state_d = ST_WAIT;
        end
      end
      default: begin
        if (!fifo_rlost) begin
          state_d = ST_RUN;
        end
      end
    endcase
  end

  // The down bit is set as soon as the loss is seen, also while a message
  // waits for the tracker.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= ST_START;
      start_count <= '0;
      down_set <= 1'b0;
      link_up <= 1'b0;
    end else begin
      state <= state_d;
      if (state == ST_START) begin
        start_count <= start_count + 2'd1;
      end
      down_set <= report;
      link_up <= fifo_rup;
    end
  end

  // ---------------------------------------------------------------------------
  // Fragment state

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frag_active <= 1'b0;
      frag_words <= '0;
      fill <= '0;
      overflow <= 1'b0;
      has_cell <= 1'b0;
      link_open <= 1'b0;
    end else if (loss_step) begin
      frag_active <= 1'b0;
      frag_words <= '0;
      fill <= '0;
      overflow <= 1'b0;
      has_cell <= 1'b0;
      link_open <= 1'b0;
    end else if (step) begin
      if (rr_header) begin
        frag_active <= !rr_last;
        frag_words <= '0;
        fill <= '0;
        overflow <= 1'b0;
        has_cell <= 1'b0;
        link_open <= 1'b0;
      end else if (rr_crc) begin
        frag_active <= 1'b0;
        fill <= '0;
        link_open <= 1'b0;
      end else begin
        if (store) begin
          frag_words <= frag_words + COUNT_BITS'(1);
          fill <= fill + 3'd1;
        end
        if (drop_word) begin
          overflow <= 1'b1;
          link_open <= 1'b0;
        end
        if (push_full) begin
          has_cell <= 1'b1;
          link_open <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (step && rr_header) begin
      frag_event <= rr_data;
    end
    if (step && push) begin
      if (!has_cell) begin
        head_cell <= new_cell;
        head_bank <= push_bank;
      end
      last_cell <= new_cell;
      last_bank <= push_bank;
      last_slot <= alloc_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Fragment message

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      msg_valid <= 1'b0;
    end else begin
      if ((step && ends) || (loss_step && frag_active)) begin
        msg_valid <= 1'b1;
      end else if (msg_ready) begin
        msg_valid <= 1'b0;
      end
    end
  end

  // A message still waiting when the loss is reported holds a fragment from
  // before the loss, which must not clear the down bit when it joins.
  always_ff @(posedge core_clk) begin
    if (report && msg_valid && !msg_ready) begin
      msg.stale <= 1'b1;
    end else if (loss_step && frag_active) begin
      msg.event_number <= frag_event;
      msg.head <= head_cell;
      msg.head_bank <= head_bank;
      msg.tail <= last_cell;
      msg.tail_bank <= last_bank;
      msg.words <= frag_words - COUNT_BITS'(fill);
      msg.kind <= FRAG_TRUNC;
      msg.stale <= 1'b0;
    end else if (step && ends) begin
      msg.event_number <= rr_first ? rr_data : frag_event;
      msg.head <= has_cell ? head_cell : new_cell;
      msg.head_bank <= has_cell ? head_bank : push_bank;
      msg.tail <= push_tail ? new_cell : last_cell;
      msg.tail_bank <= push_tail ? push_bank : last_bank;
      msg.words <= rr_first ? '0 : frag_words;
      if (rr_first || rr_bad || overflow || frag_words == '0) begin
        msg.kind <= FRAG_BAD;
      end else begin
        msg.kind <= FRAG_GOOD;
      end
      msg.stale <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging buffer, one gated row per word

  for (genvar row = 0; row < STAGE_WORDS; row++) begin : g_row
    logic row_clk;

    clock_gate u_gate (
      .clk    (core_clk),
      .enable (step && store && stage_wp == 4'(row)),
      .scan_en(scan_en),
      .gclk   (row_clk)
    );

    logic [31:0] row_word;

    always_ff @(posedge row_clk) begin
      row_word <= rr_data;
    end

    assign stage_word[row] = row_word;
  end

  // Words of the open cell are dropped on a loss by moving the write pointer
  // back; handed-over cells are always written out in full.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_wp <= '0;
      stage_rp <= '0;
      staged <= '0;
      handed <= '0;
    end else begin
      if (loss_step) begin
        stage_wp <= stage_wp - 4'(fill);
      end else if (step && store) begin
        stage_wp <= stage_wp + 4'd1;
      end
      if (issue) begin
        stage_rp <= stage_rp + 4'd1;
      end
      staged <= staged + 5'(step && store) - 5'(issue) - (loss_step ? 5'(fill) : 5'd0);
      handed <= handed - 5'(issue) + ((step && push) ? 5'(push_length_m1) + 5'd1 : 5'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Free cells in hand

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spare_count <= '0;
      cell_take <= 1'b0;
    end else begin
      spare_count <= spare_count + 2'(cell_valid && cell_take) - 2'(step && push);
      cell_take <= (spare_count + 2'(cell_valid && cell_take) - 2'(step && push)) < 2'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (step && push) begin
      spare_cell[0] <= spare_cell[1];
    end
    if (cell_valid && cell_take) begin
      if (spare_count - 2'(step && push) == 2'd0) begin
        spare_cell[0] <= cell_id;
      end else begin
        spare_cell[1] <= cell_id;
      end
    end
  end

  // cell_wait is registered from the next state of the read register
  logic       next_valid;
  logic [2:0] next_fill;
  logic       next_waits;

  always_comb begin
    next_valid = rr_valid && !step;
    next_waits = push;
    next_fill = fill;
    if (step && (rr_header || rr_crc)) begin
      next_fill = '0;
    end else if (step && store) begin
      next_fill = fill + 3'd1;
    end
    if (fifo_rready && fifo_rvalid) begin
      next_valid = 1'b1;
      next_waits = (fifo_rdata[33:32] == 2'b00 && next_fill == 3'd7)
                || (fifo_rdata[33:32] == 2'b10 && next_fill != 3'd0);
    end
    if (state_d != ST_RUN) begin
      next_valid = 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cell_wait <= 1'b0;
    end else begin
      cell_wait <= next_valid && next_waits
                && (spare_count + 2'(cell_valid && cell_take) - 2'(step && push)) == 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Write engine

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_valid <= 1'b0;
      wr_end <= 1'b0;
      engine_slot <= '0;
      engine_count <= '0;
    end else begin
      wr_valid <= issue;
      wr_end <= issue && (engine_count == slot_length_m1[engine_slot]);
      if (issue) begin
        if (engine_count == slot_length_m1[engine_slot]) begin
          engine_slot <= next_slot(engine_slot);
          engine_count <= '0;
        end else begin
          engine_count <= engine_count + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    wr_data <= stage_word[stage_rp];
    wr_cell <= pend_cell[engine_slot];
    wr_slot <= engine_slot;
  end

  // ---------------------------------------------------------------------------
  // Uncommitted cells

  // A cell leaves the list three cycles after the later of its last word on
  // wr_* and its link entry being accepted. Both flags are seen one cycle
  // after the event, and slot_aged adds the second cycle.
  for (genvar slot = 0; slot < PEND; slot++) begin : g_slot
    logic allocate;
    logic done;

    assign allocate = step && push && alloc_slot == 2'(slot);
    assign done = slot_written[slot] && slot_linked[slot];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pend_valid[slot] <= 1'b0;
        slot_written[slot] <= 1'b0;
        slot_linked[slot] <= 1'b0;
        slot_aged[slot] <= 1'b0;
      end else if (allocate) begin
        pend_valid[slot] <= 1'b1;
        slot_written[slot] <= 1'b0;
        slot_linked[slot] <= 1'b0;
        slot_aged[slot] <= 1'b0;
      end else begin
        if (wr_valid && wr_end && wr_slot == 2'(slot)) begin
          slot_written[slot] <= 1'b1;
        end
        if (lq_pop && lq_slot[0] == 2'(slot)) begin
          slot_linked[slot] <= 1'b1;
        end
        if (pend_valid[slot] && done) begin
          slot_aged[slot] <= 1'b1;
          if (slot_aged[slot]) begin
            pend_valid[slot] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (allocate) begin
        pend_cell[slot] <= new_cell;
        slot_length_m1[slot] <= push_length_m1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alloc_slot <= '0;
    end else if (step && push) begin
      alloc_slot <= next_slot(alloc_slot);
    end
  end

  // ---------------------------------------------------------------------------
  // Link entries

  link_entry_t open_entry;
  link_entry_t tail_entry;
  logic        emit_first;
  logic        emit_second;
  cell_t       first_cell;
  link_entry_t first_entry;
  logic [1:0]  first_slot;

  always_comb begin
    open_entry.last = !push;
    open_entry.source = SOURCE_ID;
    open_entry.bank = last_bank;
    open_entry.length_m1 = 3'd7;
    open_entry.next = push ? new_cell : '0;
    if (loss_step) begin
      open_entry.last = 1'b1;
      open_entry.next = '0;
    end

    tail_entry.last = 1'b1;
    tail_entry.source = SOURCE_ID;
    tail_entry.bank = push_bank;
    tail_entry.length_m1 = push_length_m1;
    tail_entry.next = '0;

    emit_first = (step && (emit_open || push_tail)) || (loss_step && link_open);
    emit_second = step && emit_open && push_tail;
    if (link_open && (loss_step || emit_open)) begin
      first_cell = last_cell;
      first_entry = open_entry;
      first_slot = last_slot;
    end else begin
      first_cell = new_cell;
      first_entry = tail_entry;
      first_slot = alloc_slot;
    end
  end

  logic first_upper;

  assign lq_pop = lq_valid[0] && link_ready;
  assign first_upper = lq_valid[0] && (!lq_pop || lq_valid[1]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lq_valid <= '0;
    end else begin
      if (lq_pop) begin
        lq_valid <= {emit_second || (emit_first && first_upper), lq_valid[1] || emit_first};
      end else begin
        lq_valid <= {lq_valid[1] || emit_second || (emit_first && first_upper), lq_valid[0] || emit_first};
      end
    end
  end

  // Entries are appended behind the ones kept, the open cell's entry first.
  always_ff @(posedge core_clk) begin
    if (lq_pop) begin
      lq_cell[0] <= lq_cell[1];
      lq_entry[0] <= lq_entry[1];
      lq_slot[0] <= lq_slot[1];
    end
    if (emit_first && !first_upper) begin
      lq_cell[0] <= first_cell;
      lq_entry[0] <= first_entry;
      lq_slot[0] <= first_slot;
    end
    if (emit_first && first_upper) begin
      lq_cell[1] <= first_cell;
      lq_entry[1] <= first_entry;
      lq_slot[1] <= first_slot;
    end
    if (emit_second) begin
      lq_cell[1] <= new_cell;
      lq_entry[1] <= tail_entry;
      lq_slot[1] <= alloc_slot;
    end
  end

  assign link_valid = lq_valid[0];
  assign link_cell = lq_cell[0];
  assign link_entry = lq_entry[0];

endmodule
