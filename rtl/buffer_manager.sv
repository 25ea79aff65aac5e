// Buffer manager: free list, source quotas, link RAM and reclaim walker.
// After reset the free list hands out cells 0 to 511 from a counter, then pops
// the cells pushed back into u_free_ram, which is run as a circular FIFO. Each
// input has a one-entry offer register, filled one a cycle in round robin from
// a small prefetch buffer. The link RAM takes one entry a cycle from the inputs,
// and its read port serves output 0, the walker, output 1 and the walker again
// in the four phases. The walker follows discarded and abandoned lists and
// pushes their cells back, one cell per reclaim slot that it can use.
module buffer_manager
  import evb_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                    phase,
  // verilator lint_on UNUSEDSIGNAL

  output logic [SOURCES-1:0]            cell_valid,
  output cell_t [SOURCES-1:0]           cell_id,
  input  logic [SOURCES-1:0]            cell_take,
  input  logic [SOURCES-1:0]            cell_wait,
  output logic                          time_hold,

  input  logic [SOURCES-1:0]            link_valid,
  input  cell_t [SOURCES-1:0]           link_cell,
  input  link_entry_t [SOURCES-1:0]     link_entry,
  output logic [SOURCES-1:0]            link_ready,

  input  logic [SOURCES-1:0][PEND-1:0]  pend_valid,
  input  cell_t [SOURCES-1:0][PEND-1:0] pend_cell,

  input  logic [OUTPUTS-1:0]            lrd_valid,
  input  cell_t [OUTPUTS-1:0]           lrd_cell,
  output link_entry_t                   lrd_entry,

  input  logic [OUTPUTS-1:0]            free_valid,
  input  cell_t [OUTPUTS-1:0]           free_cell,
  input  logic [OUTPUTS-1:0][1:0]       free_source,
  output logic [OUTPUTS-1:0]            free_ready,

  input  logic                          rcl_valid,
  input  cell_t                         rcl_cell,
  output logic                          rcl_ready,
  input  logic [OUTPUTS-1:0]            out_rcl_valid,
  input  cell_t [OUTPUTS-1:0]           out_rcl_cell,
  output logic [OUTPUTS-1:0]            out_rcl_ready,

  output logic                          free_wr_en,
  output cell_t                         free_wr_addr,
  output logic [31:0]                   free_wr_data,
  output logic                          free_rd_en,
  output cell_t                         free_rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   free_rd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                          link_wr_en,
  output cell_t                         link_wr_addr,
  output logic [31:0]                   link_wr_data,
  output logic                          link_rd_en,
  output cell_t                         link_rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   link_rd_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic [9:0]                    free_count
);

  localparam int PREFETCH = 4;
  localparam int LIST_QUEUE = 8;
  localparam int LINK_BITS = $bits(link_entry_t);
  localparam int WALKER = OUTPUTS;
  localparam int PUSHERS = OUTPUTS + 1;
  localparam int LISTERS = OUTPUTS + 1;

  // Cell source: counter first, then the free RAM

  logic [9:0] init_q;
  logic init_done;
  cell_t ram_rd_ptr_q;
  cell_t ram_wr_ptr_q;
  logic [9:0] ram_count_q;
  logic [2:0] pop_pipe_q;
  logic [2:0] prefetch_used_q;
  logic init_push;
  logic pop_request;
  logic prefetch_push;
  cell_t prefetch_in;
  logic ram_push;

  assign init_done = init_q[9];
  assign init_push = !init_done && prefetch_used_q < 3'(PREFETCH);
  assign pop_request = init_done && ram_count_q != '0 && prefetch_used_q < 3'(PREFETCH);
  assign prefetch_push = init_push || pop_pipe_q[2];
  assign prefetch_in = init_done ? free_rd_data[CELL_BITS-1:0] : init_q[CELL_BITS-1:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_q <= '0;
      ram_rd_ptr_q <= '0;
      pop_pipe_q <= '0;
      free_rd_en <= 1'b0;
    end else begin
      if (init_push) begin
        init_q <= init_q + 10'd1;
      end
      if (pop_request) begin
        ram_rd_ptr_q <= ram_rd_ptr_q + 1'b1;
      end
      free_rd_en <= pop_request;
      pop_pipe_q <= {pop_pipe_q[1:0], pop_request};
    end
  end

  always_ff @(posedge core_clk) begin
    free_rd_addr <= ram_rd_ptr_q;
  end

  // Prefetch buffer. prefetch_used_q also counts RAM reads in flight.

  cell_t [PREFETCH-1:0] prefetch_q;
  logic [1:0] prefetch_wr_q;
  logic [1:0] prefetch_rd_q;
  logic [2:0] prefetch_count_q;
  logic grant;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prefetch_wr_q <= '0;
      prefetch_rd_q <= '0;
      prefetch_count_q <= '0;
      prefetch_used_q <= '0;
    end else begin
      if (prefetch_push) begin
        prefetch_wr_q <= prefetch_wr_q + 2'd1;
      end
      if (grant) begin
        prefetch_rd_q <= prefetch_rd_q + 2'd1;
      end
      prefetch_count_q <= prefetch_count_q + 3'(prefetch_push) - 3'(grant);
      prefetch_used_q <= prefetch_used_q + 3'(init_push || pop_request) - 3'(grant);
    end
  end

  always_ff @(posedge core_clk) begin
    if (prefetch_push) begin
      prefetch_q[prefetch_wr_q] <= prefetch_in;
    end
  end

  // Offers and quotas

  logic [SOURCES-1:0][7:0] held_q;
  logic [SOURCES-1:0] offer_open;
  logic [1:0] offer_last_q;
  logic [1:0] offer_pick;
  logic push_fire;
  logic [1:0] push_fire_source;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      offer_open[i] = !cell_valid[i] && held_q[i] < 8'(SOURCE_QUOTA);
    end
    offer_pick = offer_last_q;
    for (int step = SOURCES; step >= 1; step--) begin
      if (offer_open[2'(offer_last_q + 2'(step))]) begin
        offer_pick = 2'(offer_last_q + 2'(step));
      end
    end
  end

  assign grant = prefetch_count_q != '0 && offer_open != '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cell_valid <= '0;
      offer_last_q <= 2'(SOURCES - 1);
      held_q <= '0;
    end else begin
      for (int i = 0; i < SOURCES; i++) begin
        if (grant && offer_pick == 2'(i)) begin
          cell_valid[i] <= 1'b1;
        end else if (cell_take[i]) begin
          cell_valid[i] <= 1'b0;
        end
        held_q[i] <= held_q[i] + 8'(grant && offer_pick == 2'(i))
                               - 8'(push_fire && push_fire_source == 2'(i));
      end
      if (grant) begin
        offer_last_q <= offer_pick;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (grant && offer_pick == 2'(i)) begin
        cell_id[i] <= prefetch_q[prefetch_rd_q];
      end
    end
  end

  // Pushes back to the free list: one holding register per output and one
  // for the walker, drained one a cycle into the free RAM

  logic [PUSHERS-1:0] push_valid_q;
  cell_t [PUSHERS-1:0] push_cell_q;
  logic [PUSHERS-1:0][1:0] push_source_q;
  logic [1:0] push_last_q;
  logic [1:0] push_pick;
  logic walker_push;
  cell_t walker_push_cell;
  logic [1:0] walker_push_source;

  always_comb begin
    push_pick = push_last_q;
    for (int step = PUSHERS; step >= 1; step--) begin
      if (push_valid_q[(int'(push_last_q) + step) % PUSHERS]) begin
        push_pick = 2'((int'(push_last_q) + step) % PUSHERS);
      end
    end
  end

  assign push_fire = push_valid_q != '0;
  assign push_fire_source = push_source_q[push_pick];
  assign free_ready = ~push_valid_q[OUTPUTS-1:0];
  assign ram_push = push_fire;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      push_valid_q <= '0;
      push_last_q <= 2'(PUSHERS - 1);
      ram_wr_ptr_q <= '0;
      ram_count_q <= '0;
      free_wr_en <= 1'b0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (free_valid[o] && free_ready[o]) begin
          push_valid_q[o] <= 1'b1;
        end else if (push_fire && push_pick == 2'(o)) begin
          push_valid_q[o] <= 1'b0;
        end
      end
      if (walker_push) begin
        push_valid_q[WALKER] <= 1'b1;
      end else if (push_fire && push_pick == 2'(WALKER)) begin
        push_valid_q[WALKER] <= 1'b0;
      end
      if (push_fire) begin
        push_last_q <= push_pick;
        ram_wr_ptr_q <= ram_wr_ptr_q + 1'b1;
      end
      ram_count_q <= ram_count_q + 10'(ram_push) - 10'(pop_request);
      free_wr_en <= push_fire;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      if (free_valid[o] && free_ready[o]) begin
        push_cell_q[o] <= free_cell[o];
        push_source_q[o] <= free_source[o];
      end
    end
    if (walker_push) begin
      push_cell_q[WALKER] <= walker_push_cell;
      push_source_q[WALKER] <= walker_push_source;
    end
    free_wr_addr <= ram_wr_ptr_q;
    free_wr_data <= 32'(push_cell_q[push_pick]);
  end

  // Free cell count and timeout hold

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_count <= 10'(CELLS);
      time_hold <= 1'b0;
    end else begin
      free_count <= free_count + 10'(ram_push) - 10'(grant);
      time_hold <= cell_wait != '0;
    end
  end

  // Link RAM writes. link_ready is registered, so an input that was just
  // served waits one cycle before it can be picked again.

  logic [SOURCES-1:0] link_request;
  logic [1:0] link_last_q;
  logic [1:0] link_pick;
  logic [SOURCES-1:0] link_fire;
  cell_t link_fire_cell;
  link_entry_t link_fire_entry;

  assign link_fire = link_valid & link_ready;
  assign link_request = link_valid & ~link_fire;

  always_comb begin
    link_pick = link_last_q;
    for (int step = SOURCES; step >= 1; step--) begin
      if (link_request[2'(link_last_q + 2'(step))]) begin
        link_pick = 2'(link_last_q + 2'(step));
      end
    end
    link_fire_cell = '0;
    link_fire_entry = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (link_ready[i]) begin
        link_fire_cell = link_cell[i];
        link_fire_entry = link_entry[i];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_ready <= '0;
      link_last_q <= 2'(SOURCES - 1);
      link_wr_en <= 1'b0;
    end else begin
      link_ready <= '0;
      if (link_request != '0) begin
        link_ready[link_pick] <= 1'b1;
        link_last_q <= link_pick;
      end
      link_wr_en <= link_fire != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    link_wr_addr <= link_fire_cell;
    link_wr_data <= 32'(link_fire_entry);
  end

  // Link RAM read port. The outputs' requests go to the macro in the cycle
  // they are presented, since lrd_entry must hold the entry two cycles later.

  logic walker_read_q;
  cell_t walker_cell_q;

  always_comb begin
    case (phase[1:0])
      2'd0: begin
        link_rd_en = lrd_valid[0];
        link_rd_addr = lrd_cell[0];
      end
      2'd2: begin
        link_rd_en = lrd_valid[1];
        link_rd_addr = lrd_cell[1];
      end
      default: begin
        link_rd_en = walker_read_q;
        link_rd_addr = walker_cell_q;
      end
    endcase
  end

  assign lrd_entry = link_entry_t'(link_rd_data[LINK_BITS-1:0]);

  // List heads to reclaim: one holding register per source of lists, then a
  // queue in front of the walker

  logic [LISTERS-1:0] list_valid_q;
  cell_t [LISTERS-1:0] list_cell_q;
  logic [LISTERS-1:0] list_in_valid;
  cell_t [LISTERS-1:0] list_in_cell;
  logic [1:0] list_last_q;
  logic [1:0] list_pick;
  logic list_move;
  cell_t [LIST_QUEUE-1:0] queue_q;
  logic [2:0] queue_wr_q;
  logic [2:0] queue_rd_q;
  logic [3:0] queue_count_q;
  logic queue_pop;

  assign list_in_valid = {out_rcl_valid, rcl_valid};
  assign list_in_cell = {out_rcl_cell, rcl_cell};
  assign rcl_ready = !list_valid_q[0];
  assign out_rcl_ready = ~list_valid_q[LISTERS-1:1];

  always_comb begin
    list_pick = list_last_q;
    for (int step = LISTERS; step >= 1; step--) begin
      if (list_valid_q[(int'(list_last_q) + step) % LISTERS]) begin
        list_pick = 2'((int'(list_last_q) + step) % LISTERS);
      end
    end
  end

  assign list_move = list_valid_q != '0 && queue_count_q != 4'(LIST_QUEUE);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      list_valid_q <= '0;
      list_last_q <= 2'(LISTERS - 1);
      queue_wr_q <= '0;
      queue_rd_q <= '0;
      queue_count_q <= '0;
    end else begin
      for (int l = 0; l < LISTERS; l++) begin
        if (list_in_valid[l] && !list_valid_q[l]) begin
          list_valid_q[l] <= 1'b1;
        end else if (list_move && list_pick == 2'(l)) begin
          list_valid_q[l] <= 1'b0;
        end
      end
      if (list_move) begin
        list_last_q <= list_pick;
        queue_wr_q <= queue_wr_q + 3'd1;
      end
      if (queue_pop) begin
        queue_rd_q <= queue_rd_q + 3'd1;
      end
      queue_count_q <= queue_count_q + 4'(list_move) - 4'(queue_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LISTERS; l++) begin
      if (list_in_valid[l] && !list_valid_q[l]) begin
        list_cell_q[l] <= list_in_cell[l];
      end
    end
    if (list_move) begin
      queue_q[queue_wr_q] <= list_cell_q[list_pick];
    end
  end

  // Reclaim walker. It decides a cycle ahead of its slot, so that the pending
  // compare stays off the macro pins, and reads at most once per four cycles.

  logic walker_busy_q;
  logic walker_wait_q;
  logic [1:0] walker_pipe_q;
  logic walker_pending;
  logic walker_issue;

  always_comb begin
    walker_pending = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      for (int p = 0; p < PEND; p++) begin
        if (pend_valid[i][p] && pend_cell[i][p] == walker_cell_q) begin
          walker_pending = 1'b1;
        end
      end
    end
  end

  assign walker_issue = walker_busy_q && !walker_wait_q && !walker_pending
                        && !push_valid_q[WALKER] && !phase[0];
  assign queue_pop = !walker_busy_q && queue_count_q != '0;
  assign walker_push = walker_pipe_q[1];
  assign walker_push_cell = walker_cell_q;
  assign walker_push_source = lrd_entry.source;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      walker_busy_q <= 1'b0;
      walker_wait_q <= 1'b0;
      walker_read_q <= 1'b0;
      walker_pipe_q <= '0;
    end else begin
      walker_read_q <= walker_issue;
      walker_pipe_q <= {walker_pipe_q[0], walker_read_q};
      if (queue_pop) begin
        walker_busy_q <= 1'b1;
      end else if (walker_pipe_q[1] && lrd_entry.last) begin
        walker_busy_q <= 1'b0;
      end
      if (walker_issue) begin
        walker_wait_q <= 1'b1;
      end else if (walker_pipe_q[1]) begin
        walker_wait_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      walker_cell_q <= queue_q[queue_rd_q];
    end else if (walker_pipe_q[1]) begin
      walker_cell_q <= lrd_entry.next;
    end
  end

endmodule
