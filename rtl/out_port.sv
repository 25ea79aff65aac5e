// Output port: list walker, cell register, packer and the tx side.
// The walker pops an event and reads its cells in source order through the
// read crossbar, in the main slot together with the cell's link entry and in
// the spare slot for heads and tails whose address it already holds. Cells land
// in a four-entry cell register and are freed once captured. The packer writes
// the header, the payload two words to a 64-bit word and the trailer with its
// CRC into the tx FIFO, and the tx side drives the link from its far end.
module out_port
  import evb_pkg::*;
#(
  parameter int OUTPUT = 0
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          loss,
  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                    phase,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                          evt_valid,
  output logic                          evt_ready,
  input  event_desc_t                   evt,

  output logic                          brd_valid,
  output cell_t                         brd_cell,
  input  logic                          brd_data_valid,
  input  logic [BANKS*32-1:0]           brd_data,
  output logic                          lrd_valid,
  output cell_t                         lrd_cell,
  // verilator lint_off UNUSEDSIGNAL
  input  link_entry_t                   lrd_entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SOURCES-1:0][PEND-1:0]  pend_valid,
  input  cell_t [SOURCES-1:0][PEND-1:0] pend_cell,

  output logic                          free_valid,
  output cell_t                         free_cell,
  output logic [1:0]                    free_source,
  input  logic                          free_ready,
  output logic                          rcl_valid,
  output cell_t                         rcl_cell,
  input  logic                          rcl_ready,

  input  logic                          tx_clk,
  input  logic                          tx_rst_n,
  output logic [63:0]                   out_data,
  output logic                          out_valid,
  output logic                          out_last,
  input  logic                          out_ready,

  output logic                          link_up,
  output logic                          cnt_sent,
  output logic                          cnt_abandoned
);

  localparam logic [1:0] MAIN_DECIDE = 2'((2 * OUTPUT + 3) % 4);
  localparam logic [1:0] SPARE_DECIDE = 2'(2 * OUTPUT);
  localparam int SLOTS = 4;
  localparam int FREE_QUEUE = 4;
  localparam int FREE_LIMIT = FREE_QUEUE + 1;
  localparam int FIFO_LOG2 = 4;

  typedef logic [1:0] slot_t;
  typedef logic [FIFO_LOG2:0] level_t;

  typedef enum logic [1:0] {
    WRITE_HEADER,
    WRITE_PAYLOAD,
    WRITE_TRAILER
  } write_state_t;

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    HAND_OVER,
    COUNT,
    RELEASE
  } loss_state_t;

  // tx FIFO, core side signals

  logic wlost;
  logic wup;
  logic wready;
  logic [FIFO_LOG2:0] wfree;
  logic whold;
  logic [63:0] word_q;
  logic word_valid_q;
  logic word_trailer_q;
  logic [31:0] crc_q;
  logic [64:0] fifo_wdata;

  loss_state_t loss_q;
  logic running;
  logic clear;

  assign running = loss_q == RUN;
  assign whold = loss_q != RUN;
  assign link_up = wup;

  // Event pop

  logic pop;
  logic walk_busy_q;
  logic [1:0] info_count_q;

  assign pop = evt_valid && evt_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= running && !wlost && wup && !walk_busy_q && !pop && info_count_q != 2'd2;
    end
  end

  // Descriptor held by the walker

  logic [SOURCES-1:0] present;
  logic [1:0] first_source;
  logic [SOURCES-1:0] present_q;
  cell_t [SOURCES-1:0] head_q;
  cell_t [SOURCES-1:0] tail_q;
  logic [SOURCES-1:0][2:0] head_bank_q;
  logic [SOURCES-1:0][2:0] tail_bank_q;
  logic [SOURCES-1:0][2:0] last_index_q;
  logic [SOURCES-1:0][2:0] tail_length_q;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      present[s] = evt.mask[s] && evt.list[s].words != '0;
    end
    first_source = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (present[s]) begin
        first_source = 2'(s);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      present_q <= present;
      for (int s = 0; s < SOURCES; s++) begin
        head_q[s] <= evt.list[s].head;
        tail_q[s] <= evt.list[s].tail;
        head_bank_q[s] <= evt.list[s].head_bank;
        tail_bank_q[s] <= evt.list[s].tail_bank;
        {last_index_q[s], tail_length_q[s]} <= 6'(evt.list[s].words - 1'b1);
      end
    end
  end

  // Walker position: the next cell to read

  logic [1:0] source_q;
  logic [2:0] index_q;
  cell_t address_q;
  logic known_q;

  logic [2:0] last_index;
  logic at_tail;
  logic spare_ok;
  logic want_next;
  logic [SOURCES-1:0] later;
  logic [1:0] next_source;
  logic event_end;
  logic [2:0] cell_bank;
  logic [3:0] cell_words;

  always_comb begin
    last_index = last_index_q[source_q];
    at_tail = index_q == last_index;
    spare_ok = at_tail || (index_q == 3'd0 && last_index == 3'd1);
    want_next = {1'b0, index_q} + 4'd1 < {1'b0, last_index};
    for (int s = 0; s < SOURCES; s++) begin
      later[s] = present_q[s] && 2'(s) > source_q;
    end
    next_source = source_q;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (later[s]) begin
        next_source = 2'(s);
      end
    end
    event_end = at_tail && later == '0;
    cell_bank = index_q == 3'd0 ? head_bank_q[source_q] : tail_bank_q[source_q];
    cell_words = at_tail ? {1'b0, tail_length_q[source_q]} + 4'd1 : 4'd8;
  end

  // Read issue, decided in the cycle before the slot

  logic pending;
  logic [2:0] reserved_q;
  logic [2:0] inflight_q;
  logic [2:0] owed_q;
  logic main_next;
  logic spare_next;
  logic issue;
  logic link_issue;

  // The pending lists arrive from the inputs across the die, and comparing
  // them with the walker's address in the same cycle made the slowest path
  // of the block (input pend_cell to the walker's address and the cell
  // register, about 3 mm). The output compares a registered copy instead.
  // The copy lags the lists by one cycle. A cell leaving a list then holds
  // the walker one cycle longer. A cell entering a list cannot be missed:
  // it enters at the clock edge at which its input allocates it, and an
  // output learns a cell's address only from an event descriptor or a link
  // entry. The input registers the fragment's message at that edge at the
  // earliest, the tracker takes it one edge later, and the output registers
  // the descriptor that it pops one edge after that at the earliest; a link
  // entry is read from the link RAM after it has been written. So the
  // walker's address names a cell no earlier than two edges after the
  // allocation, when the copy has held the entry for one cycle.
  logic [SOURCES-1:0][PEND-1:0] pend_valid_q;
  cell_t [SOURCES-1:0][PEND-1:0] pend_cell_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pend_valid_q <= '0;
    end else begin
      pend_valid_q <= pend_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pend_cell_q <= pend_cell;
  end

  always_comb begin
    pending = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      for (int p = 0; p < PEND; p++) begin
        if (pend_valid_q[i][p] && pend_cell_q[i][p] == address_q) begin
          pending = 1'b1;
        end
      end
    end
  end

  assign main_next = phase[1:0] == MAIN_DECIDE;
  assign spare_next = phase[1:0] == SPARE_DECIDE;
  assign issue = running && walk_busy_q && known_q && !pending
                 && reserved_q != 3'(SLOTS) && owed_q != 3'(FREE_LIMIT)
                 && (main_next || (spare_next && spare_ok));
  assign link_issue = issue && !spare_ok;

  logic [2:0] link_pipe_q;
  logic [2:0] want_pipe_q;
  slot_t [2:0] slot_pipe_q;
  logic link_back;
  slot_t alloc_q;

  assign link_back = link_pipe_q[2];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      brd_valid <= 1'b0;
      lrd_valid <= 1'b0;
      link_pipe_q <= '0;
      walk_busy_q <= 1'b0;
      known_q <= 1'b0;
    end else begin
      brd_valid <= issue;
      lrd_valid <= link_issue;
      link_pipe_q <= {link_pipe_q[1:0], link_issue};
      if (clear) begin
        walk_busy_q <= 1'b0;
      end else if (pop) begin
        walk_busy_q <= present != '0;
        known_q <= 1'b1;
      end else if (issue) begin
        if (event_end) begin
          walk_busy_q <= 1'b0;
        end
        known_q <= at_tail || !want_next;
      end else if (link_back && want_pipe_q[2]) begin
        known_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    brd_cell <= address_q;
    lrd_cell <= address_q;
    want_pipe_q <= {want_pipe_q[1:0], want_next};
    slot_pipe_q <= {slot_pipe_q[1:0], alloc_q};
    if (pop) begin
      source_q <= first_source;
      index_q <= '0;
      address_q <= evt.list[first_source].head;
    end else if (issue) begin
      if (at_tail) begin
        source_q <= next_source;
        index_q <= '0;
        address_q <= head_q[next_source];
      end else begin
        index_q <= index_q + 3'd1;
        address_q <= tail_q[source_q];
      end
    end else if (link_back && want_pipe_q[2]) begin
      address_q <= lrd_entry.next;
    end
  end

  // Cell register: metadata written at issue, data at capture

  slot_t fill_q;
  slot_t unload_q;
  slot_t unload_next_q;
  logic [SLOTS-1:0] full_q;
  cell_t [SLOTS-1:0] slot_cell_q;
  logic [SLOTS-1:0][1:0] slot_source_q;
  logic [SLOTS-1:0][3:0] remain_q;
  logic [SLOTS-1:0][2:0] pointer_q;
  logic [SLOTS-1:0][2:0] pointer_next_q;
  logic [SLOTS-1:0] slot_end_q;
  logic [SLOTS-1:0][31:0] word_first;
  logic [SLOTS-1:0][31:0] word_second;
  logic capture;

  assign capture = brd_data_valid;

  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    logic gclk;
    logic [BANKS-1:0][31:0] data_q;

    clock_gate u_gate (
      .clk    (core_clk),
      .enable (capture && fill_q == slot_t'(e)),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= brd_data;
    end

    assign word_first[e] = data_q[pointer_q[e]];
    assign word_second[e] = data_q[pointer_next_q[e]];
  end

  // Packer

  write_state_t write_q;
  logic info_rd_q;
  logic info_wr_q;
  logic [1:0][63:0] info_header_q;
  logic [1:0][SOURCES-1:0] info_missing_q;
  logic [1:0] info_timed_out_q;
  logic room_q;

  slot_t head_slot;
  slot_t next_slot;
  logic head_one;
  logic head_two;
  logic next_one;
  logic straddle;
  logic payload_ready;
  logic produce;
  logic release_head;
  logic release_next;
  logic payload_done;
  logic [63:0] event_header;
  logic [63:0] word_d;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      event_header[32 + COUNT_BITS * s +: COUNT_BITS] = present[s] ? evt.list[s].words : '0;
    end
    event_header[31:0] = evt.event_number;
    event_header[63:60] = evt.mask;
  end

  assign head_slot = unload_q;
  assign next_slot = unload_next_q;
  assign head_one = remain_q[head_slot] == 4'd1;
  assign head_two = remain_q[head_slot] == 4'd2;
  assign next_one = remain_q[next_slot] == 4'd1;
  assign straddle = head_one && !slot_end_q[head_slot];
  assign payload_ready = full_q[head_slot] && (!straddle || full_q[next_slot]);

  always_comb begin
    produce = 1'b0;
    if (running && room_q) begin
      case (write_q)
        WRITE_HEADER: produce = info_count_q != '0 || pop;
        WRITE_PAYLOAD: produce = payload_ready;
        default: produce = 1'b1;
      endcase
    end
  end

  assign release_head = produce && write_q == WRITE_PAYLOAD && (head_one || head_two);
  assign release_next = produce && write_q == WRITE_PAYLOAD && straddle && next_one;
  assign payload_done = release_head && slot_end_q[head_slot] || release_next && slot_end_q[next_slot];

  always_comb begin
    case (write_q)
      WRITE_HEADER: begin
        word_d = info_count_q != '0 ? info_header_q[info_rd_q] : event_header;
      end
      WRITE_PAYLOAD: begin
        word_d[31:0] = word_first[head_slot];
        if (!head_one) begin
          word_d[63:32] = word_second[head_slot];
        end else if (straddle) begin
          word_d[63:32] = word_first[next_slot];
        end else begin
          word_d[63:32] = '0;
        end
      end
      default: begin
        word_d = '0;
        word_d[35:32] = info_missing_q[info_rd_q];
        word_d[36] = info_timed_out_q[info_rd_q];
        word_d[37] = info_missing_q[info_rd_q] != '0;
      end
    endcase
  end

  // Event information for header and trailer, queued at pop

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_q <= WRITE_HEADER;
      info_rd_q <= 1'b0;
      info_wr_q <= 1'b0;
      info_count_q <= '0;
    end else if (clear) begin
      write_q <= WRITE_HEADER;
      info_rd_q <= 1'b0;
      info_wr_q <= 1'b0;
      info_count_q <= '0;
    end else begin
      if (produce) begin
        case (write_q)
          WRITE_HEADER: write_q <= WRITE_PAYLOAD;
          WRITE_PAYLOAD: write_q <= payload_done ? WRITE_TRAILER : WRITE_PAYLOAD;
          default: write_q <= WRITE_HEADER;
        endcase
      end
      if (pop) begin
        info_wr_q <= !info_wr_q;
      end
      if (produce && write_q == WRITE_TRAILER) begin
        info_rd_q <= !info_rd_q;
      end
      info_count_q <= info_count_q + 2'(pop) - 2'(produce && write_q == WRITE_TRAILER);
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      info_header_q[info_wr_q] <= event_header;
      info_missing_q[info_wr_q] <= evt.missing;
      info_timed_out_q[info_wr_q] <= evt.timed_out;
    end
  end

  // Cell register bookkeeping

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alloc_q <= '0;
      fill_q <= '0;
      unload_q <= '0;
      unload_next_q <= slot_t'(1);
      full_q <= '0;
      reserved_q <= '0;
      inflight_q <= '0;
    end else begin
      if (issue) begin
        alloc_q <= alloc_q + 1'b1;
      end
      if (capture) begin
        fill_q <= fill_q + 1'b1;
      end
      inflight_q <= inflight_q + 3'(issue) - 3'(capture);
      if (clear) begin
        alloc_q <= '0;
        fill_q <= '0;
        unload_q <= '0;
        unload_next_q <= slot_t'(1);
        full_q <= '0;
        reserved_q <= '0;
      end else begin
        for (int e = 0; e < SLOTS; e++) begin
          if (capture && fill_q == slot_t'(e)) begin
            full_q[e] <= 1'b1;
          end else if (release_head && head_slot == slot_t'(e) || release_next && next_slot == slot_t'(e)) begin
            full_q[e] <= 1'b0;
          end
        end
        if (release_next) begin
          unload_q <= unload_q + 2'd2;
          unload_next_q <= unload_next_q + 2'd2;
        end else if (release_head) begin
          unload_q <= unload_q + 2'd1;
          unload_next_q <= unload_next_q + 2'd1;
        end
        reserved_q <= reserved_q + 3'(issue) - 3'(release_head) - 3'(release_next);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < SLOTS; e++) begin
      if (issue && alloc_q == slot_t'(e)) begin
        slot_cell_q[e] <= address_q;
        slot_source_q[e] <= source_q;
        slot_end_q[e] <= event_end;
        remain_q[e] <= cell_words;
        pointer_q[e] <= cell_bank;
        pointer_next_q[e] <= cell_bank + 3'd1;
      end else if (link_back && slot_pipe_q[2] == slot_t'(e)) begin
        pointer_q[e] <= lrd_entry.bank;
        pointer_next_q[e] <= lrd_entry.bank + 3'd1;
      end else if (produce && write_q == WRITE_PAYLOAD && head_slot == slot_t'(e) && !head_one) begin
        remain_q[e] <= remain_q[e] - 4'd2;
        pointer_q[e] <= pointer_q[e] + 3'd2;
        pointer_next_q[e] <= pointer_next_q[e] + 3'd2;
      end else if (produce && write_q == WRITE_PAYLOAD && straddle && next_slot == slot_t'(e)) begin
        remain_q[e] <= remain_q[e] - 4'd1;
        pointer_q[e] <= pointer_q[e] + 3'd1;
        pointer_next_q[e] <= pointer_next_q[e] + 3'd1;
      end
    end
  end

  // Word register in front of the FIFO, and the CRC over what it writes.
  // The CRC step is linear, so the data's share is taken a cycle ahead into
  // crc_term_q and the state's share is added the cycle after. This halves
  // the XOR depth of the 64-bit step, which missed the core period in one
  // cycle. The trailer takes the CRC with the last word's share included.

  logic [31:0] crc_state_next;
  logic [31:0] crc_word_share;
  logic [31:0] crc_term_q;
  logic crc_term_valid_q;
  logic [31:0] crc_now;

  crc32_dword u_crc_state (
    .crc (crc_q),
    .data(64'h0),
    .next(crc_state_next)
  );

  crc32_dword u_crc_word (
    .crc (32'h0),
    .data(word_q),
    .next(crc_word_share)
  );

  assign crc_now = crc_term_valid_q ? crc_state_next ^ crc_term_q : crc_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid_q <= 1'b0;
      word_trailer_q <= 1'b0;
      crc_q <= '1;
      crc_term_valid_q <= 1'b0;
      room_q <= 1'b0;
    end else begin
      word_valid_q <= produce;
      word_trailer_q <= write_q == WRITE_TRAILER;
      crc_term_valid_q <= word_valid_q && !word_trailer_q && !clear;
      if (clear || word_valid_q && word_trailer_q) begin
        crc_q <= '1;
      end else if (crc_term_valid_q) begin
        crc_q <= crc_state_next ^ crc_term_q;
      end
      room_q <= wfree >= level_t'(2) + level_t'(word_valid_q);
    end
  end

  always_ff @(posedge core_clk) begin
    word_q <= word_d;
    crc_term_q <= crc_word_share;
  end

  assign fifo_wdata = {word_trailer_q, word_q[63:32], word_trailer_q ? ~crc_now : word_q[31:0]};

  // Frees: a queue behind the output register. owed_q counts every cell read
  // and not yet taken by the buffer manager, so the queue cannot overflow.

  cell_t [FREE_QUEUE-1:0] free_cell_q;
  logic [FREE_QUEUE-1:0][1:0] free_source_q;
  logic [1:0] free_wr_q;
  logic [1:0] free_rd_q;
  logic [2:0] free_count_q;
  logic free_load;

  assign free_load = (!free_valid || free_ready) && free_count_q != '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_wr_q <= '0;
      free_rd_q <= '0;
      free_count_q <= '0;
      free_valid <= 1'b0;
      owed_q <= '0;
    end else begin
      if (capture) begin
        free_wr_q <= free_wr_q + 2'd1;
      end
      if (free_load) begin
        free_rd_q <= free_rd_q + 2'd1;
      end
      free_count_q <= free_count_q + 3'(capture) - 3'(free_load);
      if (!free_valid || free_ready) begin
        free_valid <= free_count_q != '0;
      end
      owed_q <= owed_q + 3'(issue) - 3'(free_valid && free_ready);
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      free_cell_q[free_wr_q] <= slot_cell_q[fill_q];
      free_source_q[free_wr_q] <= slot_source_q[fill_q];
    end
    if (free_load) begin
      free_cell <= free_cell_q[free_rd_q];
      free_source <= free_source_q[free_rd_q];
    end
  end

  // Link loss. The walker's unread cells go to the reclaim walker, every
  // event popped and not finished is counted, and the FIFO flag is held low
  // until the pipeline is empty, so the first word after a restart is a header.

  logic [1:0] loss_source_q;
  logic [SOURCES-1:0] loss_later;
  logic [1:0] loss_next;
  logic [1:0] lost_trailers_q;
  logic [2:0] abandon_q;
  logic drained;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      loss_later[s] = present_q[s] && 2'(s) > loss_source_q;
    end
    loss_next = loss_source_q;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (loss_later[s]) begin
        loss_next = 2'(s);
      end
    end
  end

  assign drained = inflight_q == '0 && link_pipe_q == '0 && !brd_valid && !word_valid_q;
  assign clear = loss_q == COUNT && abandon_q == '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loss_q <= RUN;
      rcl_valid <= 1'b0;
      abandon_q <= '0;
      lost_trailers_q <= '0;
      cnt_abandoned <= 1'b0;
      cnt_sent <= 1'b0;
    end else begin
      cnt_sent <= word_valid_q && word_trailer_q && wready;
      cnt_abandoned <= 1'b0;
      if (word_valid_q && word_trailer_q && !wready) begin
        lost_trailers_q <= lost_trailers_q + 2'd1;
      end
      case (loss_q)
        RUN: begin
          if (wlost) begin
            loss_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            abandon_q <= 3'(info_count_q) + 3'(lost_trailers_q);
            lost_trailers_q <= '0;
            if (walk_busy_q) begin
              rcl_valid <= 1'b1;
              loss_q <= HAND_OVER;
            end else begin
              loss_q <= COUNT;
            end
          end
        end
        HAND_OVER: begin
          if (rcl_ready) begin
            if (loss_later == '0) begin
              rcl_valid <= 1'b0;
              loss_q <= COUNT;
            end
          end
        end
        COUNT: begin
          if (abandon_q != '0) begin
            abandon_q <= abandon_q - 3'd1;
            cnt_abandoned <= 1'b1;
          end else begin
            loss_q <= RELEASE;
          end
        end
        default: begin
          if (!wlost) begin
            loss_q <= RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (loss_q == DRAIN) begin
      rcl_cell <= address_q;
      loss_source_q <= source_q;
    end else if (rcl_valid && rcl_ready) begin
      rcl_cell <= head_q[loss_next];
      loss_source_q <= loss_next;
    end
  end

  // tx FIFO

  logic rvalid;
  logic rready;
  logic [64:0] rdata;

  cdc_fifo #(
    .WIDTH     (65),
    .DEPTH_LOG2(FIFO_LOG2)
  ) u_tx_fifo (
    .scan_en(scan_en),
    .wclk   (core_clk),
    .wrst_n (core_rst_n),
    .wclear (loss),
    .whold  (whold),
    .wlost  (wlost),
    .wup    (wup),
    .wvalid (word_valid_q),
    .wdata  (fifo_wdata),
    .wready (wready),
    .wfree  (wfree),
    .rclk   (tx_clk),
    .rrst_n (tx_rst_n),
    .rclear (1'b0),
    .rhold  (1'b0),
    /* verilator lint_off PINCONNECTEMPTY */
    .rlost  (),
    .rup    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rvalid (rvalid),
    .rdata  (rdata),
    .rready (rready)
  );

  // tx side: output register with a skid register behind it. out_ready only
  // enables the output register, which keeps it to a few gates from the pin.
  // out_last takes the FIFO row only while it is valid, because the rows are
  // never reset and the flag must not be unknown after reset.

  logic skid_valid_q;
  logic [64:0] skid_q;
  logic load;

  assign load = !out_valid || out_ready;
  assign rready = !skid_valid_q;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= skid_valid_q || rvalid;
        out_last <= skid_valid_q ? skid_q[64] : rvalid && rdata[64];
        skid_valid_q <= 1'b0;
      end else if (rvalid && !skid_valid_q) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (load) begin
      out_data <= skid_valid_q ? skid_q[63:0] : rdata[63:0];
    end
    if (!skid_valid_q) begin
      skid_q <= rdata;
    end
  end

endmodule
