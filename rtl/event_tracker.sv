// Event table of the slice. Every open event sits in a flip-flop slot with its
// arrival mask and one cell list per source. The next fragment message is
// chosen in round robin a cycle ahead, where its event number is compared with
// every slot and with its source's late record. In its own cycle it is then
// matched, merged into the match or a free slot and tested for completion, so
// a message always sees what the one before did.
// A scanner closes timed-out events and those that the down mask or the later
// fragments of their missing sources complete, and closed slots wait in their
// output's queue until the output pops them.
module event_tracker
  import evb_pkg::*;
#(
  parameter int EVENTS = 16
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

  input  logic [SOURCES-1:0]        msg_valid,
  output logic [SOURCES-1:0]        msg_ready,
  input  frag_msg_t [SOURCES-1:0]   msg,
  input  logic [SOURCES-1:0]        down_set,

  input  logic [SOURCES-1:0]        cfg_src_en,
  input  logic [4:0]                cfg_dest_bit,
  input  logic [11:0]               cfg_timeout,
  input  logic                      time_hold,

  output logic [OUTPUTS-1:0]        evt_valid,
  input  logic [OUTPUTS-1:0]        evt_ready,
  output event_desc_t [OUTPUTS-1:0] evt,

  output logic                      rcl_valid,
  input  logic                      rcl_ready,
  output cell_t                     rcl_cell,
  output cell_t                     rcl_tail,
  output logic [COUNT_BITS-1:0]     rcl_words,
  output logic [1:0]                rcl_source,

  output logic [SOURCES-1:0]        down_mask,
  output logic [4:0]                open_count,
  output logic [SOURCES-1:0]        cnt_frag,
  output logic [SOURCES-1:0]        cnt_drop,
  output logic                      cnt_bad,
  output logic                      cnt_trunc,
  output logic                      cnt_late,
  output logic                      cnt_off,
  output logic                      cnt_incomplete,
  output logic                      cnt_timeout
);

  localparam int SLOT_BITS = $clog2(EVENTS);
  localparam int QUEUE_COUNT_BITS = $clog2(EVENTS + 1);
  localparam int STAMP_BITS = 13;
  localparam int RECLAIM_DEPTH = 4;

  // Serial-number order (RFC 1982, 32 bits): a is at or below b.
  function automatic logic at_or_below(input logic [31:0] a, input logic [31:0] b);
    logic signed [31:0] distance;
    distance = b - a;
    return distance >= 0;
  endfunction

  // Carry and equality only, to keep the sum bits of the subtraction off the
  // path.
  function automatic logic below(input logic [31:0] a, input logic [31:0] b);
    return at_or_below(a, b) && a != b;
  endfunction

  // Slot state

  logic [EVENTS-1:0] slot_valid;
  logic [EVENTS-1:0] slot_closed;
  logic [EVENTS-1:0] slot_timed_out;
  logic [EVENTS-1:0][SOURCES-1:0] slot_missing;
  logic [EVENTS-1:0][31:0] slot_event;
  logic [EVENTS-1:0][SOURCES-1:0] slot_mask;
  logic [EVENTS-1:0][SOURCES-1:0] slot_passed;
  logic [EVENTS-1:0][STAMP_BITS-1:0] slot_stamp;
  frag_list_t [EVENTS-1:0][SOURCES-1:0] slot_list;

  logic [SOURCES-1:0] late_valid;
  logic [SOURCES-1:0][31:0] late_event;
  logic pending_close;
  logic [31:0] pending_event;
  logic [SOURCES-1:0] pending_mask;

  logic [3:0] tick_phase;
  logic [STAMP_BITS-1:0] tick;

  // Round-robin arbiter

  // The input to serve is chosen one cycle ahead, so the update cycle starts
  // from a flip-flop grant. The input served in a cycle is left out of the
  // choice for the next one, whether it was taken or stalled. An input holds
  // its message until it is taken, and only a requesting input that was not
  // served in the cycle before is granted, so a granted input always has a
  // message. The grant alone therefore marks the served input, which keeps
  // msg_valid, a long wire from the ports, off the message path.
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] served;
  logic [SOURCES-1:0] rr_after;
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant_next;
  logic any_grant;

  function automatic logic [SOURCES-1:0] lowest_one(input logic [SOURCES-1:0] bits);
    logic [SOURCES-1:0] seen;
    seen = '0;
    for (int i = 1; i < SOURCES; i++) begin
      seen[i] = seen[i-1] || bits[i-1];
    end
    return bits & ~seen;
  endfunction

  assign served = grant;
  assign any_grant = served != '0;
  assign request = msg_valid & ~grant;
  assign grant_next = (request & rr_after) != '0 ? lowest_one(request & rr_after) : lowest_one(request);

  // rr_after marks the inputs above the last one chosen.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grant <= '0;
      rr_after <= '1;
    end else begin
      grant <= grant_next;
      if (grant_next != '0) begin
        rr_after <= ~((grant_next - 1'b1) | grant_next);
      end
    end
  end

  // Classification of every input

  logic [SOURCES-1:0] in_good;
  logic [SOURCES-1:0] in_bad;
  logic [SOURCES-1:0] in_trunc;
  logic [SOURCES-1:0] in_below_record;
  logic [SOURCES-1:0] in_below_pending;
  logic [SOURCES-1:0] in_dest;
  logic [SOURCES-1:0] in_stored;
  logic [SOURCES-1:0] in_stale;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      in_good[i] = msg[i].kind == FRAG_GOOD;
      in_trunc[i] = msg[i].kind == FRAG_TRUNC;
      in_bad[i] = !in_good[i] && !in_trunc[i];
      in_below_record[i] = at_or_below(msg[i].event_number, late_event[i]);
      in_below_pending[i] = at_or_below(msg[i].event_number, pending_event);
      in_dest[i] = msg[i].event_number[cfg_dest_bit];
      in_stored[i] = msg[i].words != '0;
      in_stale[i] = msg[i].stale;
    end
  end

  // Granted message

  logic [31:0] pick_event;
  frag_list_t pick_list;

  always_comb begin
    pick_list = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i]) begin
        pick_list = pick_list | {msg[i].head, msg[i].head_bank, msg[i].tail, msg[i].tail_bank, msg[i].words};
      end
    end
  end

  logic pick_good;
  logic pick_bad;
  logic pick_trunc;
  logic pick_off;
  logic pick_late;
  logic pick_enabled;
  logic pick_is_late;
  logic [SOURCES-1:0] record_clear_request;

  assign pick_enabled = |(served & in_good & cfg_src_en);
  assign pick_good = pick_enabled && !pick_is_late;
  assign pick_bad = |(served & in_bad);
  assign pick_trunc = |(served & in_trunc);
  assign pick_off = |(served & in_good & ~cfg_src_en);
  assign pick_late = pick_enabled && pick_is_late;
  assign record_clear_request = served & {SOURCES{pick_good}};

  // Event number compare, one cycle ahead

  // A slot allocated in the cycle of the compare gets its number only at the
  // end of it, so its result is replaced by a compare of the next message
  // against the allocating one.
  logic [31:0] next_event;
  logic [EVENTS-1:0] event_equal;
  logic [EVENTS-1:0] slot_allocated;
  logic allocated_equal;
  logic [EVENTS-1:0] slot_write;

  always_comb begin
    next_event = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant_next[i]) begin
        next_event = next_event | msg[i].event_number;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_allocated <= '0;
    end else begin
      slot_allocated <= slot_write & ~slot_valid;
    end
  end

  // Compares against the next number
  // Each input's number is compared, and grant_next picks the result, so
  // that the arbiter and the number multiplexer stay off the front of the
  // compares. With no grant next_event is zero, and the zero terms give the
  // same results as a compare of zero.
  logic no_next;
  logic [EVENTS-1:0] next_slot_equal;
  logic next_pick_equal;
  logic next_below_pick;
  logic next_below_scan;
  logic [SOURCES-1:0] next_reached;
  logic [31:0] scan_event;

  assign no_next = grant_next == '0;

  // The granted input was chosen a cycle ahead and holds its message until
  // it is taken, so its event number is the registered next_event.
  always_ff @(posedge core_clk) begin
    event_equal <= next_slot_equal;
    allocated_equal <= next_pick_equal;
    pick_event <= next_event;
  end

  // Held messages

  // A fragment that waited in its port when the link went down still joins
  // its event, and so does the first fragment after a restart, whose source
  // stays down until a fragment of it is taken. A down bit therefore does not
  // count for an open event whose number a waiting good message of that
  // source holds. The compares start from flip-flops and are registered like
  // the down bit that they qualify. For the next message the inputs' numbers
  // are compared in pairs ahead of the grant.
  logic [SOURCES-1:0] held_live;
  logic [SOURCES-1:0][SOURCES-1:0] number_equal;
  logic [SOURCES-1:0] next_held;
  logic [EVENTS-1:0][SOURCES-1:0] event_held;
  logic [SOURCES-1:0] ahead_alloc_held;
  logic [SOURCES-1:0] allocated_held;
  logic [EVENTS-1:0][SOURCES-1:0] slot_held;

  assign held_live = msg_valid & in_good;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int i = 0; i < SOURCES; i++) begin
        number_equal[s][i] = msg[i].event_number == msg[s].event_number;
      end
      next_held[s] = held_live[s] && |(grant_next & number_equal[s]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_held <= '0;
      ahead_alloc_held <= '0;
      allocated_held <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        for (int k = 0; k < EVENTS; k++) begin
          event_held[k][s] <= held_live[s] && slot_event[k] == msg[s].event_number;
        end
        ahead_alloc_held[s] <= next_held[s];
        allocated_held[s] <= held_live[s] && pick_event == msg[s].event_number;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < EVENTS; k++) begin
      slot_held[k] = slot_allocated[k] ? allocated_held : event_held[k];
    end
  end

  // Match against every open slot

  logic [EVENTS-1:0] slot_match;
  logic [EVENTS-1:0] slot_has_source;
  logic [EVENTS-1:0] slot_complete;
  logic any_match;
  logic second_fragment;
  logic [SLOT_BITS-1:0] match_index;
  logic [SOURCES-1:0] match_mask;
  logic alloc_complete;

  assign alloc_complete = &(grant | (down_mask & ~ahead_alloc_held) | ~cfg_src_en);

  always_comb begin
    match_index = '0;
    match_mask = '0;
    for (int k = 0; k < EVENTS; k++) begin
      slot_match[k] = slot_valid[k] && !slot_closed[k] && (slot_allocated[k] ? allocated_equal : event_equal[k]);
      slot_complete[k] = slot_valid[k] ? &(slot_mask[k] | slot_passed[k] | grant | (down_mask & ~slot_held[k]) | ~cfg_src_en)
                                       : alloc_complete;
      if (slot_match[k]) begin
        match_index = match_index | SLOT_BITS'(k);
        match_mask = match_mask | slot_mask[k];
      end
    end
  end

  assign any_match = |slot_match;

  // Whether a slot already holds the granted source is found a cycle ahead.
  // A slot written in this cycle only gains the current grant, which is never
  // the next one, and a slot allocated in this cycle holds no other source.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_has_source <= '0;
    end else begin
      for (int k = 0; k < EVENTS; k++) begin
        slot_has_source[k] <= slot_valid[k] && |(slot_mask[k] & grant_next);
      end
    end
  end

  assign second_fragment = |(slot_match & slot_has_source);

  // Free slot, lowest index first

  logic [EVENTS-1:0] first_free;
  logic [SLOT_BITS-1:0] free_index;
  logic any_free;
  logic two_free;
  logic [SOURCES-1:0] reached;
  logic [SOURCES-1:0] down_quiet;
  logic may_open;

  always_comb begin
    first_free = '0;
    free_index = '0;
    any_free = 1'b0;
    for (int k = 0; k < EVENTS; k++) begin
      if (!slot_valid[k] && !any_free) begin
        first_free[k] = 1'b1;
        free_index = SLOT_BITS'(k);
        any_free = 1'b1;
      end
    end
  end

  // The last free slot only takes an event that every other source has
  // reached, is disabled, or is down with no good message waiting. The open
  // events wait for none of the latter, so sources that fell behind can
  // always open their older events, which the events of the sources ahead
  // wait for. A down source's waiting message joins its event as usual, so
  // that source counts through its kept number. down_quiet sees a message
  // from the cycle after it arrives, as the held slots do, which keeps
  // msg_valid off the allocation path.
  assign two_free = |(~slot_valid & ~first_free);
  assign may_open = any_free && (two_free || &(reached | grant | down_quiet | ~cfg_src_en));

  // Take, stall or discard

  logic joins;
  logic discard;
  logic need_reclaim;
  logic rcl_full;
  logic stall;
  logic taken;
  logic join_write;
  logic allocate;
  logic [SLOT_BITS-1:0] target_index;
  logic [SOURCES-1:0] new_mask;
  logic msg_close;

  assign joins = pick_good && !second_fragment;
  assign discard = any_grant && !joins;
  assign need_reclaim = discard && |(grant & in_stored);
  assign stall = need_reclaim ? rcl_full : joins && !any_match && !may_open;
  assign taken = any_grant && !stall;

  // msg_ready is combinational because a message may stall on the table or
  // on the reclaim queue in the cycle in which it is served.
  assign msg_ready = served & {SOURCES{!stall}};

  assign join_write = taken && joins;
  assign allocate = join_write && !any_match;
  assign target_index = any_match ? match_index : free_index;
  assign new_mask = match_mask | grant;

  // The slot to write and whether it completes are known from flip-flops and
  // configuration, so the message only gates them at the end.
  logic [EVENTS-1:0] slot_target;
  logic target_complete;

  always_comb begin
    for (int k = 0; k < EVENTS; k++) begin
      slot_target[k] = (slot_match[k] && !slot_has_source[k]) || (first_free[k] && !any_match && may_open);
    end
  end

  // The target is one-hot, so the sources that it already covers are selected
  // first and the grant joins the completion test last.
  logic [SOURCES-1:0] target_cover;
  logic [SOURCES-1:0] target_held;

  always_comb begin
    target_cover = '0;
    target_held = '0;
    for (int k = 0; k < EVENTS; k++) begin
      if (slot_target[k]) begin
        target_cover = target_cover | (slot_valid[k] ? slot_mask[k] | slot_passed[k] : '0);
        target_held = target_held | (slot_valid[k] ? slot_held[k] : ahead_alloc_held);
      end
    end
  end

  assign target_complete = |slot_target && &(target_cover | grant | (down_mask & ~target_held) | ~cfg_src_en);
  assign slot_write = slot_target & {EVENTS{pick_good}};
  assign msg_close = pick_good && target_complete;

  // Scanner

  logic [SLOT_BITS-1:0] scan_slot;
  logic [EVENTS-1:0] scan_select;
  logic [SOURCES-1:0] scan_mask;
  logic [SOURCES-1:0] scan_passed;
  logic [STAMP_BITS-1:0] scan_age;
  logic [SOURCES-1:0] down_after_message;
  logic scan_needs_served;
  logic scan_complete;
  logic scan_expired;
  logic scan_want;
  logic scan_blocked;
  logic scan_close;

  assign scan_event = slot_event[scan_slot];
  assign scan_mask = slot_mask[scan_slot];
  assign scan_passed = slot_passed[scan_slot];
  // A taken good fragment clears its source's down bit. A late fragment
  // clears it too, because a source that restarts behind another would
  // otherwise stay down and miss every event for as long as it trails. A
  // stale fragment was sent before its link went down, so it leaves the bit
  // set. The scanner does not count a down bit that the served fragment may
  // clear in its cycle. Whether the fragment is taken is left out, to keep
  // the stall off the scanner's path, so a fragment that stalls only delays
  // the close by one round of the scanner.
  assign down_after_message = down_mask & ~(served & ~in_stale & {SOURCES{taken && pick_enabled}});
  assign scan_needs_served = |(served & ~in_stale & down_mask & ~scan_mask & ~scan_passed & cfg_src_en);
  assign scan_complete = &(scan_mask | scan_passed | (down_mask & ~slot_held[scan_slot]) | ~cfg_src_en)
                         && !(scan_needs_served && pick_enabled);
  assign scan_expired = cfg_timeout != '0 && scan_age > STAMP_BITS'(cfg_timeout);
  assign scan_want = slot_valid[scan_slot] && !slot_closed[scan_slot] && (scan_complete || scan_expired);

  // The message path owns the table for the cycle. The scanner holds its
  // place and retries when the message closes an event or writes its slot.
  always_comb begin
    for (int k = 0; k < EVENTS; k++) begin
      scan_select[k] = scan_slot == SLOT_BITS'(k);
    end
  end

  assign scan_blocked = msg_close || |(slot_write & scan_select);
  assign scan_close = scan_want && !scan_blocked;

  logic [SLOT_BITS-1:0] scan_following;
  logic tick_step;
  logic [STAMP_BITS-1:0] following_stamp;

  assign scan_following = scan_slot == SLOT_BITS'(EVENTS - 1) ? '0 : scan_slot + 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_slot <= '0;
    end else if (!(scan_want && scan_blocked)) begin
      scan_slot <= scan_following;
    end
  end

  // Age of the scanned slot, kept in a register so that the timeout compare
  // starts from a flip-flop. Both next values are formed ahead of the hold
  // decision. A slot allocated in this cycle takes the current tick, so its
  // age is the step alone and the subtraction stays off the message path.
  assign following_stamp = slot_stamp[scan_following];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_age <= '0;
    end else if (scan_want && scan_blocked) begin
      scan_age <= scan_age + STAMP_BITS'(tick_step);
    end else if (slot_write[scan_following] && !slot_valid[scan_following]) begin
      scan_age <= STAMP_BITS'(tick_step);
    end else begin
      scan_age <= tick + STAMP_BITS'(tick_step) - following_stamp;
    end
  end

  // Event close

  logic close_any;
  logic [31:0] close_event;
  logic [SOURCES-1:0] close_mask;
  logic [SOURCES-1:0] close_missing;
  logic close_timed_out;
  logic [SLOT_BITS-1:0] close_slot;
  logic close_output;
  logic [EVENTS-1:0] slot_close;

  assign close_any = msg_close || scan_close;
  assign close_event = msg_close ? pick_event : scan_event;
  assign close_mask = msg_close ? new_mask : scan_mask;
  assign close_missing = cfg_src_en & ~close_mask;
  assign close_timed_out = scan_close && scan_expired && !scan_complete;
  assign close_slot = msg_close ? target_index : scan_slot;
  // The output bit is selected per input, ahead of the grant mux.
  assign close_output = msg_close ? |(grant & in_dest) : scan_event[cfg_dest_bit];
  assign slot_close = (slot_write & slot_complete) | (scan_select & {EVENTS{scan_close}});

  // Output queues and descriptors

  logic [OUTPUTS-1:0] evt_pop;
  logic [OUTPUTS-1:0][SLOT_BITS-1:0] desc_slot;
  logic [EVENTS-1:0] slot_free;

  assign evt_pop = evt_valid & evt_ready;

  always_comb begin
    for (int k = 0; k < EVENTS; k++) begin
      slot_free[k] = 1'b0;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (evt_pop[o] && desc_slot[o] == SLOT_BITS'(k)) begin
          slot_free[k] = 1'b1;
        end
      end
    end
  end

  // Slot control

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_valid <= '0;
      slot_closed <= '0;
    end else begin
      for (int k = 0; k < EVENTS; k++) begin
        if (slot_free[k]) begin
          slot_valid[k] <= 1'b0;
        end else if (slot_write[k]) begin
          slot_valid[k] <= 1'b1;
        end
        if (slot_write[k] || slot_close[k]) begin
          slot_closed[k] <= slot_close[k];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < EVENTS; k++) begin
      if (slot_close[k]) begin
        slot_timed_out[k] <= close_timed_out;
        slot_missing[k] <= close_missing;
      end
    end
  end

  // Slot storage, one clock gate a slot

  for (genvar k = 0; k < EVENTS; k++) begin : g_slot
    logic slot_clk;
    logic [31:0] event_number;
    logic [SOURCES-1:0] mask;
    logic [STAMP_BITS-1:0] stamp;
    frag_list_t [SOURCES-1:0] list;

    clock_gate u_gate (
      .clk    (core_clk),
      .enable (slot_write[k]),
      .scan_en(scan_en),
      .gclk   (slot_clk)
    );

    // A written slot that is not yet valid is being allocated.
    always_ff @(posedge slot_clk) begin
      event_number <= pick_event;
      mask <= (slot_valid[k] ? mask : '0) | grant;
      if (!slot_valid[k]) begin
        stamp <= tick;
      end
      for (int s = 0; s < SOURCES; s++) begin
        if (grant[s]) begin
          list[s] <= pick_list;
        end
      end
    end

    assign slot_event[k] = event_number;
    assign slot_mask[k] = mask;
    assign slot_stamp[k] = stamp;
    assign slot_list[k] = list;
  end

  // Late records

  // A close is applied to the records in the cycle after it, and the late test
  // of that cycle also compares against the pending close. This keeps the
  // record compares on flip-flop outputs instead of behind the message path.
  logic [SOURCES-1:0] record_set;
  logic [SOURCES-1:0] record_clear;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      record_set[s] = pending_close && !pending_mask[s] && !(late_valid[s] && !at_or_below(late_event[s], pending_event));
      record_clear[s] = taken && record_clear_request[s];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_close <= 1'b0;
      late_valid <= '0;
    end else begin
      pending_close <= close_any;
      late_valid <= (late_valid | record_set) & ~record_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    pending_event <= close_event;
    pending_mask <= close_mask;
    for (int s = 0; s < SOURCES; s++) begin
      if (record_set[s]) begin
        late_event[s] <= pending_event;
      end
    end
  end

  // Late test, one cycle ahead

  // The next input is tested in the cycle before it is served, against its
  // record as it will stand after this cycle's record set, and against both
  // candidates for this cycle's close. The served input of this cycle is never
  // the next one, so no record clear can fall in between.
  logic ahead_late_record;
  logic ahead_below_pick;
  logic ahead_below_scan;
  logic pending_from_msg;
  logic pending_late;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ahead_late_record <= 1'b0;
      ahead_below_pick <= 1'b0;
      ahead_below_scan <= 1'b0;
      pending_from_msg <= 1'b0;
    end else begin
      ahead_late_record <= |(grant_next & ((record_set & in_below_pending) | (~record_set & late_valid & in_below_record)));
      ahead_below_pick <= next_below_pick;
      ahead_below_scan <= next_below_scan;
      pending_from_msg <= msg_close;
    end
  end

  assign pending_late = pending_close && |(grant & ~pending_mask) && (pending_from_msg ? ahead_below_pick : ahead_below_scan);
  assign pick_is_late = ahead_late_record || pending_late;

  // Sources past an open event

  // A source sends in serial order, so once one of its good fragments has been
  // taken, or waits for a slot, it counts as delivered for every open event
  // below that number. A served fragment marks the open slots below it in the
  // next cycle, where the compares start from flip-flops. Each source keeps a
  // number, which marks a slot in the cycle after its allocation: the newest
  // of its served numbers and of the events that closed without it after one
  // was served. Such an event is also the source's late record, so the source
  // can send nothing at or below it that joins an event, and the kept number
  // stays within the span of the open events however long the source is
  // disabled, down or silent. A fragment that is not late is at or above the
  // kept number and above a close of this cycle, and a late one is at or
  // below the kept number, so the late flag chooses the write without a
  // compare on the message path. The scanner closes a slot that these bits
  // complete.
  logic [SOURCES-1:0] latest_valid;
  logic [SOURCES-1:0][31:0] latest_event;
  logic [SOURCES-1:0] latest_update;
  logic [SOURCES-1:0] latest_raise;
  logic [SOURCES-1:0] passed_source;
  logic [SOURCES-1:0] passed_fill;
  logic [EVENTS-1:0] slot_before;

  assign latest_update = served & {SOURCES{pick_enabled}};

  logic [SOURCES-1:0] latest_write;

  assign latest_write = latest_update & ({SOURCES{!pick_is_late}} | ~latest_valid);

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      latest_raise[s] = pending_close && !pending_mask[s] && latest_valid[s] && below(latest_event[s], pending_event);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      latest_valid <= '0;
      passed_source <= '0;
    end else begin
      latest_valid <= latest_valid | latest_update;
      passed_source <= latest_update;
    end
  end

  always_comb begin
    next_pick_equal = no_next && pick_event == '0;
    next_below_pick = no_next && !pick_event[31];
    next_below_scan = no_next && !scan_event[31];
    for (int k = 0; k < EVENTS; k++) begin
      next_slot_equal[k] = no_next && slot_event[k] == '0;
    end
    for (int s = 0; s < SOURCES; s++) begin
      next_reached[s] = no_next && !latest_event[s][31];
    end
    for (int i = 0; i < SOURCES; i++) begin
      if (grant_next[i]) begin
        next_pick_equal = next_pick_equal | (msg[i].event_number == pick_event);
        next_below_pick = next_below_pick | at_or_below(msg[i].event_number, pick_event);
        next_below_scan = next_below_scan | at_or_below(msg[i].event_number, scan_event);
        for (int k = 0; k < EVENTS; k++) begin
          next_slot_equal[k] = next_slot_equal[k] | (msg[i].event_number == slot_event[k]);
        end
        for (int s = 0; s < SOURCES; s++) begin
          next_reached[s] = next_reached[s] | at_or_below(msg[i].event_number, latest_event[s]);
        end
      end
    end
  end

  // A slot allocated in this cycle still shows its old number here, and its
  // result is dropped in the next cycle.
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (latest_write[s]) begin
        latest_event[s] <= pick_event;
      end else if (latest_raise[s]) begin
        latest_event[s] <= pending_event;
      end
      passed_fill[s] <= latest_valid[s] && below(pick_event, latest_event[s]);
      reached[s] <= (latest_valid[s] && next_reached[s]) || (latest_update[s] && next_below_pick);
    end
    for (int k = 0; k < EVENTS; k++) begin
      slot_before[k] <= below(slot_event[k], pick_event);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_passed <= '0;
    end else begin
      for (int k = 0; k < EVENTS; k++) begin
        if (slot_write[k] && !slot_valid[k]) begin
          slot_passed[k] <= '0;
        end else if (slot_valid[k]) begin
          slot_passed[k] <= slot_passed[k] | (slot_allocated[k] ? passed_fill : (slot_before[k] ? passed_source : '0));
        end
      end
    end
  end

  // Inputs waiting for a slot

  logic [SOURCES-1:0] slot_wait;
  logic table_stall;

  assign table_stall = joins && !any_match && !may_open;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_wait <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (!msg_valid[s]) begin
          slot_wait[s] <= 1'b0;
        end else if (served[s]) begin
          slot_wait[s] <= table_stall;
        end
      end
    end
  end

  // Timeout clock. It stops while an input holds a fragment back, behind a
  // wait for a cell or for a slot, and a closed event waits for its output.
  // A blocked output then cannot time out what the slice itself holds, while
  // events that lack a silent source still time out and free their cells.

  logic time_pause;

  assign time_pause = (time_hold || slot_wait != '0) && evt_valid != '0;
  assign tick_step = !time_pause && &tick_phase;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tick_phase <= '0;
      tick <= '0;
    end else if (!time_pause) begin
      tick_phase <= tick_phase + 4'd1;
      if (&tick_phase) begin
        tick <= tick + 1'b1;
      end
    end
  end

  // Queues of closed slots

  logic [OUTPUTS-1:0][EVENTS-1:0][SLOT_BITS-1:0] queue_entry;
  logic [OUTPUTS-1:0][SLOT_BITS-1:0] queue_head;
  logic [OUTPUTS-1:0][SLOT_BITS-1:0] queue_tail;
  logic [OUTPUTS-1:0][QUEUE_COUNT_BITS-1:0] queue_count;
  logic [OUTPUTS-1:0] queue_empty;
  logic [OUTPUTS-1:0] queue_push;
  logic [OUTPUTS-1:0] queue_pop;
  logic [OUTPUTS-1:0] close_here;
  logic [OUTPUTS-1:0] evt_valid_next;
  logic [OUTPUTS-1:0] read_request;
  logic [OUTPUTS-1:0] read_bypass;
  logic [OUTPUTS-1:0] read_next;
  logic [SLOT_BITS-1:0] read_slot_next;
  logic [OUTPUTS-1:0] read_for;
  logic [SLOT_BITS-1:0] read_slot;

  // Both descriptor registers share one slot read port, whose slot number is
  // chosen a cycle ahead so that the wide read mux is selected by a flip-flop.
  // A register is refilled only once it is empty, which leaves one idle cycle
  // after every pop. An event that closes towards an empty queue and a free
  // register takes the port first, and a load from a queue then waits.
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      evt_valid_next[o] = read_for[o] || (evt_valid[o] && !evt_ready[o]);
      close_here[o] = close_any && close_output == 1'(o);
      queue_empty[o] = queue_count[o] == '0;
      read_request[o] = !evt_valid_next[o] && (!queue_empty[o] || close_here[o]);
      read_bypass[o] = !evt_valid_next[o] && queue_empty[o] && close_here[o];
    end

    read_next = read_bypass;
    if (read_bypass == '0) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (read_request[o] && read_next == '0) begin
          read_next[o] = 1'b1;
        end
      end
    end

    read_slot_next = close_slot;
    for (int o = 0; o < OUTPUTS; o++) begin
      queue_pop[o] = read_next[o] && !queue_empty[o];
      queue_push[o] = close_here[o] && !read_bypass[o];
      if (queue_pop[o]) begin
        read_slot_next = queue_entry[o][queue_head[o]];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      read_for <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (queue_pop[o]) begin
          queue_head[o] <= queue_head[o] == SLOT_BITS'(EVENTS - 1) ? '0 : queue_head[o] + 1'b1;
        end
        if (queue_push[o]) begin
          queue_tail[o] <= queue_tail[o] == SLOT_BITS'(EVENTS - 1) ? '0 : queue_tail[o] + 1'b1;
        end
        if (queue_push[o] && !queue_pop[o]) begin
          queue_count[o] <= queue_count[o] + 1'b1;
        end else if (queue_pop[o] && !queue_push[o]) begin
          queue_count[o] <= queue_count[o] - 1'b1;
        end
      end
      read_for <= read_next;
    end
  end

  always_ff @(posedge core_clk) begin
    read_slot <= read_slot_next;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (queue_push[o]) begin
        queue_entry[o][queue_tail[o]] <= close_slot;
      end
    end
  end

  // Descriptor registers

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      evt_valid <= '0;
    end else begin
      evt_valid <= evt_valid_next;
    end
  end

  // A source that did not join gets a zero list, whatever the slot still
  // holds from an earlier event.
  event_desc_t read_desc;

  always_comb begin
    read_desc.event_number = slot_event[read_slot];
    read_desc.mask = slot_mask[read_slot];
    read_desc.missing = slot_missing[read_slot];
    read_desc.timed_out = slot_timed_out[read_slot];
    for (int s = 0; s < SOURCES; s++) begin
      read_desc.list[s] = read_desc.mask[s] ? slot_list[read_slot][s] : '0;
    end
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_desc
    logic desc_clk;
    event_desc_t desc;
    logic [SLOT_BITS-1:0] slot;

    clock_gate u_gate (
      .clk    (core_clk),
      .enable (read_for[o]),
      .scan_en(scan_en),
      .gclk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc <= read_desc;
      slot <= read_slot;
    end

    assign evt[o] = desc;
    assign desc_slot[o] = slot;
  end

  // Reclaim queue, shifting towards entry 0

  typedef struct packed {
    cell_t head;
    cell_t tail;
    logic [COUNT_BITS-1:0] words;
    logic [1:0] source;
  } reclaim_t;

  reclaim_t rcl_new;
  logic [RECLAIM_DEPTH-1:0] rcl_used;
  reclaim_t [RECLAIM_DEPTH-1:0] rcl_entry;
  logic rcl_push;
  logic rcl_pop;
  logic [RECLAIM_DEPTH-1:0] rcl_used_shifted;
  reclaim_t [RECLAIM_DEPTH-1:0] rcl_entry_shifted;
  logic [RECLAIM_DEPTH-1:0] rcl_load;
  logic rcl_found;

  always_comb begin
    rcl_new.head = pick_list.head;
    rcl_new.tail = pick_list.tail;
    rcl_new.words = pick_list.words;
    rcl_new.source = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i]) begin
        rcl_new.source = rcl_new.source | 2'(i);
      end
    end
  end

  assign rcl_full = rcl_used[RECLAIM_DEPTH-1];
  assign rcl_push = taken && need_reclaim;
  assign rcl_pop = rcl_valid && rcl_ready;
  assign rcl_valid = rcl_used[0];
  assign rcl_cell = rcl_entry[0].head;
  assign rcl_tail = rcl_entry[0].tail;
  assign rcl_words = rcl_entry[0].words;
  assign rcl_source = rcl_entry[0].source;
  assign rcl_used_shifted = rcl_pop ? rcl_used >> 1 : rcl_used;
  assign rcl_entry_shifted = rcl_pop ? rcl_entry >> $bits(reclaim_t) : rcl_entry;

  always_comb begin
    rcl_load = '0;
    rcl_found = 1'b0;
    for (int j = 0; j < RECLAIM_DEPTH; j++) begin
      if (rcl_push && !rcl_used_shifted[j] && !rcl_found) begin
        rcl_load[j] = 1'b1;
        rcl_found = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rcl_used <= '0;
    end else begin
      rcl_used <= rcl_used_shifted | rcl_load;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < RECLAIM_DEPTH; j++) begin
      if (rcl_load[j]) begin
        rcl_entry[j] <= rcl_new;
      end else if (rcl_pop) begin
        rcl_entry[j] <= rcl_entry_shifted[j];
      end
    end
  end

  // Down mask and status

  logic [4:0] open_after_pops;

  assign open_after_pops = open_count - 5'(evt_pop[0]) - 5'(evt_pop[1]);

  // A down_set and a joining fragment of the same source in one cycle leave
  // the bit set, because the input signals the loss after its last message.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      down_mask <= '0;
      open_count <= '0;
    end else begin
      down_mask <= down_set | down_after_message;
      if (allocate) begin
        open_count <= open_after_pops + 5'd1;
      end else begin
        open_count <= open_after_pops;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      down_quiet <= '0;
    end else begin
      down_quiet <= (down_set | down_after_message) & ~held_live;
    end
  end

  // Counter pulses

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cnt_frag <= '0;
      cnt_drop <= '0;
      cnt_bad <= 1'b0;
      cnt_trunc <= 1'b0;
      cnt_late <= 1'b0;
      cnt_off <= 1'b0;
      cnt_incomplete <= 1'b0;
      cnt_timeout <= 1'b0;
    end else begin
      cnt_frag <= served & {SOURCES{join_write}};
      cnt_drop <= served & {SOURCES{taken && discard}};
      cnt_bad <= taken && pick_bad;
      cnt_trunc <= taken && pick_trunc;
      cnt_late <= taken && (pick_late || (pick_good && second_fragment));
      cnt_off <= taken && pick_off;
      cnt_incomplete <= close_any && close_missing != '0;
      cnt_timeout <= close_timed_out;
    end
  end

endmodule
