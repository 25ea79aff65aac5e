// Buffer manager: free list, source quotas, link RAM and reclaim.
// After reset the free list hands out cells 0 to 511 from a counter, then pops
// the cells pushed back into u_free_ram, which is run as a circular FIFO. Each
// input has a one-entry offer register, filled one a cycle in round robin from
// a small prefetch buffer. The link RAM takes one entry a cycle from the inputs,
// and its read port serves output 0, a walker, output 1 and a walker in the
// four phases. A discarded list has its tail, or its only cell, pushed back
// directly, while one of two walkers pushes the rest and reads only the entries
// it needs to find them. Abandoned lists are walked to their last entry.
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
  input  cell_t                         rcl_tail,
  input  logic [COUNT_BITS-1:0]         rcl_words,
  input  logic [1:0]                    rcl_source,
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

  // A prefetch place is held for five cycles, from the pop request through the
  // RAM read and the registered count to the grant. Five places sustain one
  // grant a cycle.
  localparam int PREFETCH = 5;
  localparam int PREFETCH_INDEX = $clog2(PREFETCH);
  localparam int PREFETCH_COUNT = $clog2(PREFETCH + 1);
  localparam int LIST_QUEUE = 4;
  localparam int LIST_INDEX = $clog2(LIST_QUEUE);
  localparam int LIST_COUNT = $clog2(LIST_QUEUE + 1);
  localparam int LINK_BITS = $bits(link_entry_t);
  localparam int WALKERS = 2;
  localparam int DIRECT = OUTPUTS;
  localparam int WALKER = OUTPUTS + 1;
  localparam int PUSHERS = OUTPUTS + 1 + WALKERS;
  localparam int LISTERS = OUTPUTS + 1;

  // Cell source: counter first, then the free RAM

  logic [9:0] init_q;
  logic init_done;
  cell_t ram_rd_ptr_q;
  cell_t ram_wr_ptr_q;
  logic [9:0] ram_count_q;
  logic [2:0] pop_pipe_q;
  logic [PREFETCH_COUNT-1:0] prefetch_used_q;
  logic init_push;
  logic pop_request;
  logic prefetch_push;
  cell_t prefetch_in;
  logic ram_push;

  assign init_done = init_q[9];
  assign init_push = !init_done && prefetch_used_q < PREFETCH_COUNT'(PREFETCH);
  assign pop_request = init_done && ram_count_q != '0 && prefetch_used_q < PREFETCH_COUNT'(PREFETCH);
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
  logic [PREFETCH_INDEX-1:0] prefetch_wr_q;
  logic [PREFETCH_INDEX-1:0] prefetch_rd_q;
  logic [PREFETCH_COUNT-1:0] prefetch_count_q;
  logic grant;

  function automatic logic [PREFETCH_INDEX-1:0] prefetch_next(input logic [PREFETCH_INDEX-1:0] index);
    return index == PREFETCH_INDEX'(PREFETCH - 1) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prefetch_wr_q <= '0;
      prefetch_rd_q <= '0;
      prefetch_count_q <= '0;
      prefetch_used_q <= '0;
    end else begin
      if (prefetch_push) begin
        prefetch_wr_q <= prefetch_next(prefetch_wr_q);
      end
      if (grant) begin
        prefetch_rd_q <= prefetch_next(prefetch_rd_q);
      end
      prefetch_count_q <= prefetch_count_q + PREFETCH_COUNT'(prefetch_push) - PREFETCH_COUNT'(grant);
      prefetch_used_q <= prefetch_used_q + PREFETCH_COUNT'(init_push || pop_request) - PREFETCH_COUNT'(grant);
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

  // Pushes back to the free list: one holding register for each output, the
  // direct pusher and each walker, drained one a cycle into the free RAM

  logic [PUSHERS-1:0] push_valid_q;
  cell_t [PUSHERS-1:0] push_cell_q;
  logic [PUSHERS-1:0][1:0] push_source_q;
  logic [2:0] push_last_q;
  logic [2:0] push_pick;
  logic [PUSHERS-1:0] push_release;
  logic [PUSHERS-1:0] push_load;
  cell_t [PUSHERS-1:0] push_load_cell;
  logic [PUSHERS-1:0][1:0] push_load_source;
  logic direct_push;
  cell_t [1:0] direct_cell_q;
  logic [1:0][1:0] direct_source_q;
  logic [WALKERS-1:0] walker_push;
  cell_t [WALKERS-1:0] walker_push_cell;
  logic [WALKERS-1:0][1:0] walker_push_source;

  always_comb begin
    push_pick = push_last_q;
    for (int step = PUSHERS; step >= 1; step--) begin
      if (push_valid_q[(int'(push_last_q) + step) % PUSHERS]) begin
        push_pick = 3'((int'(push_last_q) + step) % PUSHERS);
      end
    end
    for (int p = 0; p < PUSHERS; p++) begin
      push_release[p] = push_fire && push_pick == 3'(p);
    end
  end

  assign push_fire = push_valid_q != '0;
  assign push_fire_source = push_source_q[push_pick];
  assign free_ready = ~push_valid_q[OUTPUTS-1:0];
  assign ram_push = push_fire;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      push_load[o] = free_valid[o] && free_ready[o];
      push_load_cell[o] = free_cell[o];
      push_load_source[o] = free_source[o];
    end
    push_load[DIRECT] = direct_push;
    push_load_cell[DIRECT] = direct_cell_q[0];
    push_load_source[DIRECT] = direct_source_q[0];
    for (int w = 0; w < WALKERS; w++) begin
      push_load[WALKER + w] = walker_push[w];
      push_load_cell[WALKER + w] = walker_push_cell[w];
      push_load_source[WALKER + w] = walker_push_source[w];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      push_valid_q <= '0;
      push_last_q <= 3'(PUSHERS - 1);
      ram_wr_ptr_q <= '0;
      ram_count_q <= '0;
      free_wr_en <= 1'b0;
    end else begin
      for (int p = 0; p < PUSHERS; p++) begin
        if (push_load[p]) begin
          push_valid_q[p] <= 1'b1;
        end else if (push_release[p]) begin
          push_valid_q[p] <= 1'b0;
        end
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
    for (int p = 0; p < PUSHERS; p++) begin
      if (push_load[p]) begin
        push_cell_q[p] <= push_load_cell[p];
        push_source_q[p] <= push_load_source[p];
      end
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
  // The walkers read in the odd phases, at most one of them in each.

  logic [WALKERS-1:0] walker_read_q;
  cell_t [WALKERS-1:0] walker_cell_q;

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
        link_rd_en = walker_read_q != '0;
        link_rd_addr = walker_read_q[1] ? walker_cell_q[1] : walker_cell_q[0];
      end
    endcase
  end

  assign lrd_entry = link_entry_t'(link_rd_data[LINK_BITS-1:0]);

  // Pending compare against every input's uncommitted cells

  function automatic logic cell_pending(input cell_t target,
                                        input logic [SOURCES-1:0][PEND-1:0] valid,
                                        input cell_t [SOURCES-1:0][PEND-1:0] cells);
    logic found;
    found = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      for (int p = 0; p < PEND; p++) begin
        if (valid[i][p] && cells[i][p] == target) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // Lists to reclaim. The tracker's lists enter the queue straight from its
  // own reclaim queue, and each output's abandoned list waits in a holding
  // register. cells_m1 is the cell count less one, from the word count.

  typedef struct packed {
    cell_t head;
    cell_t tail;
    logic [2:0] cells_m1;
    logic [1:0] source;
    logic to_last;
  } reclaim_list_t;

  logic [OUTPUTS-1:0] out_list_valid_q;
  cell_t [OUTPUTS-1:0] out_list_cell_q;
  logic [LISTERS-1:0] list_request;
  logic [1:0] list_last_q;
  logic [1:0] list_pick;
  logic list_room;
  logic list_move;
  logic [2:0] rcl_cells_m1;
  reclaim_list_t list_in;
  reclaim_list_t [LIST_QUEUE-1:0] queue_q;
  logic [LIST_INDEX-1:0] queue_wr_q;
  logic [LIST_INDEX-1:0] queue_rd_q;
  logic [LIST_COUNT-1:0] queue_count_q;
  logic queue_pop;

  assign list_request = {out_list_valid_q, rcl_valid};
  assign list_room = queue_count_q != LIST_COUNT'(LIST_QUEUE);
  assign list_move = list_request != '0 && list_room;
  assign rcl_ready = list_room && list_pick == 2'd0;
  assign out_rcl_ready = ~out_list_valid_q;
  assign rcl_cells_m1 = 3'((rcl_words - COUNT_BITS'(1)) >> 3);

  always_comb begin
    list_pick = list_last_q;
    for (int step = LISTERS; step >= 1; step--) begin
      if (list_request[(int'(list_last_q) + step) % LISTERS]) begin
        list_pick = 2'((int'(list_last_q) + step) % LISTERS);
      end
    end

    list_in = '0;
    if (list_pick == 2'd0) begin
      list_in.head = rcl_cell;
      list_in.tail = rcl_tail;
      list_in.cells_m1 = rcl_cells_m1;
      list_in.source = rcl_source;
    end else begin
      list_in.head = out_list_cell_q[list_pick - 2'd1];
      list_in.to_last = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_list_valid_q <= '0;
      list_last_q <= 2'(LISTERS - 1);
      queue_wr_q <= '0;
      queue_rd_q <= '0;
      queue_count_q <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (out_rcl_valid[o] && out_rcl_ready[o]) begin
          out_list_valid_q[o] <= 1'b1;
        end else if (list_move && list_pick == 2'(o + 1)) begin
          out_list_valid_q[o] <= 1'b0;
        end
      end
      if (list_move) begin
        list_last_q <= list_pick;
        queue_wr_q <= queue_wr_q + 1'b1;
      end
      if (queue_pop) begin
        queue_rd_q <= queue_rd_q + 1'b1;
      end
      queue_count_q <= queue_count_q + LIST_COUNT'(list_move) - LIST_COUNT'(queue_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      if (out_rcl_valid[o] && out_rcl_ready[o]) begin
        out_list_cell_q[o] <= out_rcl_cell[o];
      end
    end
    if (list_move) begin
      queue_q[queue_wr_q] <= list_in;
    end
  end

  // Dispatch. A list of the tracker gives its tail, or its only cell, to the
  // direct pusher, and a list of two or more cells gives its head to a
  // walker, which pushes every cell but the tail.

  reclaim_list_t front;
  logic front_direct;
  logic front_walk;
  logic [1:0] direct_valid_q;
  logic direct_start;
  logic [WALKERS-1:0] walker_busy_q;
  logic [WALKERS-1:0] walker_start;

  assign front = queue_q[queue_rd_q];
  assign front_direct = !front.to_last;
  assign front_walk = front.to_last || front.cells_m1 != '0;
  assign queue_pop = queue_count_q != '0 && (!front_direct || !direct_valid_q[1])
                     && (!front_walk || walker_busy_q != '1);
  assign direct_start = queue_pop && front_direct;
  assign walker_start[0] = queue_pop && front_walk && !walker_busy_q[0];
  assign walker_start[1] = queue_pop && front_walk && walker_busy_q[0];

  // Direct pusher. Its two entries let the dispatch depend on flip-flops
  // alone while the pusher still takes a cell every cycle.

  logic [1:0] direct_kept;
  logic [1:0] direct_load;
  cell_t direct_new_cell;

  assign direct_push = direct_valid_q[0] && !cell_pending(direct_cell_q[0], pend_valid, pend_cell)
                       && (!push_valid_q[DIRECT] || push_release[DIRECT]);
  assign direct_kept = direct_push ? {1'b0, direct_valid_q[1]} : direct_valid_q;
  assign direct_load[0] = direct_start && !direct_kept[0];
  assign direct_load[1] = direct_start && direct_kept[0];
  assign direct_new_cell = front.cells_m1 == '0 ? front.head : front.tail;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      direct_valid_q <= '0;
    end else begin
      direct_valid_q <= direct_kept | direct_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (direct_load[0]) begin
      direct_cell_q[0] <= direct_new_cell;
      direct_source_q[0] <= front.source;
    end else if (direct_push) begin
      direct_cell_q[0] <= direct_cell_q[1];
      direct_source_q[0] <= direct_source_q[1];
    end
    if (direct_load[1]) begin
      direct_cell_q[1] <= direct_new_cell;
      direct_source_q[1] <= front.source;
    end
  end

  // Walkers. A walker decides a cycle ahead of its slot, so that the pending
  // compare stays off the macro pins, and reads at most once per four cycles.
  // On a list of the tracker it pushes the cell before the tail without a
  // read, since that entry names only the tail. walker_reads_q counts the
  // reads still due.

  logic [WALKERS-1:0] walker_wait_q;
  logic [WALKERS-1:0] walker_to_last_q;
  logic [WALKERS-1:0][2:0] walker_reads_q;
  logic [WALKERS-1:0][1:0] walker_source_q;
  logic [WALKERS-1:0][1:0] walker_pipe_q;
  logic [WALKERS-1:0] walker_ready;
  logic [WALKERS-1:0] walker_wants;
  logic [WALKERS-1:0] walker_final;
  logic [WALKERS-1:0] walker_issue;
  logic [WALKERS-1:0] walker_return;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      walker_ready[w] = walker_busy_q[w] && !walker_wait_q[w]
                        && (!push_valid_q[WALKER + w] || push_release[WALKER + w])
                        && !cell_pending(walker_cell_q[w], pend_valid, pend_cell);
      walker_wants[w] = walker_ready[w] && (walker_to_last_q[w] || walker_reads_q[w] != '0);
      walker_final[w] = walker_ready[w] && !walker_to_last_q[w] && walker_reads_q[w] == '0;
      walker_return[w] = walker_pipe_q[w][1];
      walker_push[w] = walker_return[w] || walker_final[w];
      walker_push_cell[w] = walker_cell_q[w];
      walker_push_source[w] = walker_return[w] ? lrd_entry.source : walker_source_q[w];
    end
  end

  // Walker 0 goes first in phase 0 and walker 1 in phase 2.
  assign walker_issue[0] = walker_wants[0] && !phase[0] && !(phase[1] && walker_wants[1]);
  assign walker_issue[1] = walker_wants[1] && !phase[0] && !(!phase[1] && walker_wants[0]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      walker_busy_q <= '0;
      walker_wait_q <= '0;
      walker_read_q <= '0;
      walker_pipe_q <= '0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        walker_read_q[w] <= walker_issue[w];
        walker_pipe_q[w] <= {walker_pipe_q[w][0], walker_read_q[w]};
        if (walker_start[w]) begin
          walker_busy_q[w] <= 1'b1;
        end else if (walker_final[w] || (walker_return[w] && walker_to_last_q[w] && lrd_entry.last)) begin
          walker_busy_q[w] <= 1'b0;
        end
        if (walker_issue[w]) begin
          walker_wait_q[w] <= 1'b1;
        end else if (walker_return[w]) begin
          walker_wait_q[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int w = 0; w < WALKERS; w++) begin
      if (walker_start[w]) begin
        walker_cell_q[w] <= front.head;
        walker_reads_q[w] <= front.cells_m1 - 3'd1;
        walker_to_last_q[w] <= front.to_last;
        walker_source_q[w] <= front.source;
      end else if (walker_return[w]) begin
        walker_cell_q[w] <= lrd_entry.next;
        walker_reads_q[w] <= walker_reads_q[w] - 3'd1;
      end
    end
  end

endmodule
