// Transaction-level reference model of evb_slice.
`timescale 1ns/1ps

package evb_model;

  localparam int SOURCES = 4;
  localparam int OUTPUTS = 2;
  localparam int MAX_WORDS = 64;
  localparam int EVENTS = 8;

  // counter index k of the register map
  localparam int COUNTERS = 18;
  localparam int CNT_FRAGS = 0;
  localparam int CNT_DROPS = 4;
  localparam int CNT_BAD = 8;
  localparam int CNT_TRUNCS = 9;
  localparam int CNT_LATE = 10;
  localparam int CNT_OFF = 11;
  localparam int CNT_SENT = 12;
  localparam int CNT_INCOMPLETE = 14;
  localparam int CNT_TIMEOUTS = 15;
  localparam int CNT_ABANDONED = 16;

  // CRC-32 of IEEE 802.3, reflected, bytes least significant first
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  function automatic logic [31:0] crc_word32(logic [31:0] crc, logic [31:0] word);
    logic [31:0] c;
    c = crc;
    for (int byte_index = 0; byte_index < 4; byte_index++)
      c = crc_byte(c, word[8*byte_index +: 8]);
    return c;
  endfunction

  function automatic logic [31:0] crc_word64(logic [31:0] crc, logic [63:0] word);
    logic [31:0] c;
    c = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      c = crc_byte(c, word[8*byte_index +: 8]);
    return c;
  endfunction

  // Serial-number order of RFC 1982 for 32 bits.
  function automatic bit serial_le(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return difference[31] == 1'b0;
  endfunction

  // Header, payload and CRC words of one fragment on an input link.
  function automatic void make_fragment(logic [31:0] number, logic [31:0] payload[$],
                                        output logic [31:0] words[$]);
    logic [31:0] crc;
    words.delete();
    words.push_back(number);
    foreach (payload[i]) words.push_back(payload[i]);
    crc = 32'hFFFFFFFF;
    foreach (words[i]) crc = crc_word32(crc, words[i]);
    words.push_back(~crc);
  endfunction

  // True when the last word of a fragment is the CRC of the words before it.
  function automatic bit fragment_crc_ok(logic [31:0] words[$]);
    logic [31:0] crc;
    if (words.size() < 2) return 0;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < words.size() - 1; i++) crc = crc_word32(crc, words[i]);
    return words[words.size() - 1] == ~crc;
  endfunction

  // Words of one event on an output link.
  function automatic void make_event(logic [31:0] number, logic [31:0] payload[SOURCES][$],
                                     logic [SOURCES-1:0] missing, bit timed_out,
                                     output logic [63:0] words[$]);
    logic [63:0] header;
    logic [63:0] trailer;
    logic [31:0] flat[$];
    logic [31:0] crc;
    logic [SOURCES-1:0] mask;

    mask = '0;
    header = '0;
    header[31:0] = number;
    for (int s = 0; s < SOURCES; s++) begin
      header[32 + 7*s +: 7] = 7'(payload[s].size());
      if (payload[s].size() != 0) mask[s] = 1'b1;
      foreach (payload[s][i]) flat.push_back(payload[s][i]);
    end
    header[63:60] = mask;

    words.delete();
    words.push_back(header);
    for (int i = 0; i < flat.size(); i += 2)
      words.push_back({(i + 1 < flat.size()) ? flat[i+1] : 32'd0, flat[i]});

    crc = 32'hFFFFFFFF;
    foreach (words[i]) crc = crc_word64(crc, words[i]);
    trailer = '0;
    trailer[31:0] = ~crc;
    trailer[35:32] = missing;
    trailer[36] = timed_out;
    trailer[37] = missing != 0;
    words.push_back(trailer);
  endfunction

  // A fragment as taken at an input port.
  class fragment_item;
    int source;
    logic [31:0] number;
    logic [31:0] words[$];
    logic [31:0] payload[$];
    bit complete;
    bit good;
    bit uncertain;
    real t_first;
    real t_last;
  endclass

  // An event as the slice should build it.
  class event_item;
    logic [31:0] number;
    fragment_item fragment[SOURCES];
    logic [SOURCES-1:0] required = '0;
    logic [SOURCES-1:0] optional = '0;
    real t_open;
    real held_open;
    real port_held_open;
    real t_close;
    real t_close_late;
    bit closed = 0;
    bit close_known = 0;
    bit must_timeout = 0;
    bit may_timeout = 0;
    logic [SOURCES-1:0] src_en;
    int destination;
    bit seen = 0;
    bit dead = 0;
  endclass

  class evb_ref;
    real core_ns = 12.8;
    logic [SOURCES-1:0] src_en = 4'hF;
    int dest_bit = 0;
    int timeout = 256;

    event_item events[logic [31:0]];
    event_item open_events[$];
    event_item closed_order[OUTPUTS][$];

    bit late_valid[SOURCES] = '{default: 0};
    logic [31:0] late_number[SOURCES];
    bit down[SOURCES] = '{default: 0};

    // newest event number of each source that reached the event table, or of
    // an event closed without the source after that
    bit ahead_valid[SOURCES] = '{default: 0};
    logic [31:0] ahead_number[SOURCES];
    real loss_start[SOURCES][$];
    real loss_end[SOURCES][$];
    real tx_loss_end = -1.0;
    int tx_losses = 0;

    // Time during which some input was held off, at its port or behind a
    // full event table while a closed event waits for its output. The slice
    // may stop its timeout clock then, so that time counts only towards the
    // upper bound of an event's age. With strict_hold set, an input held off
    // at its port must stop it.
    bit strict_hold = 0;
    bit stalled = 0;
    real stalled_since;
    real held_total = 0.0;
    bit port_stalled = 0;
    real port_stalled_since;
    real port_held_total = 0.0;

    // closed events that an output has not sent yet
    int waiting_events = 0;

    // A fragment whose last word was taken this soon before a loss may or may
    // not reach the core, so its fate is left open.
    real loss_window = 400.0;
    real order_margin = 100.0;
    real close_delay = 300.0;
    real timeout_early = 100.0;
    real timeout_margin = 400.0;

    // counter ranges, in register map order
    longint count_min[COUNTERS] = '{default: 0};
    longint count_max[COUNTERS] = '{default: 0};
    int seen_events[OUTPUTS] = '{default: 0};
    int seen_incomplete = 0;
    int seen_timeouts = 0;
    int errors = 0;
    string messages[$];
    bit verbose = 0;

    function void note(string text);
      errors++;
      messages.push_back(text);
    endfunction

    function real tick_ns();
      return 16.0 * core_ns;
    endfunction

    function void set_stalled(bit at_port, bit value, real t);
      if (stalled) held_total += t - stalled_since;
      if (port_stalled) port_held_total += t - port_stalled_since;
      stalled = value;
      stalled_since = t;
      port_stalled = at_port;
      port_stalled_since = t;
    endfunction

    function real held_at(real t);
      return held_total + (stalled ? t - stalled_since : 0.0);
    endfunction

    function real port_held_at(real t);
      return port_held_total + (port_stalled ? t - port_stalled_since : 0.0);
    endfunction

    // Every slot is taken and a closed event waits, so a new event's
    // fragment would wait for a slot.
    function bit table_held();
      return waiting_events > 0 && open_events.size() + waiting_events >= EVENTS;
    endfunction

    // age of an event without the time in which inputs were held off
    function real running_age(event_item e, real t);
      return (t - e.t_open) - (held_at(t) - e.held_open);
    endfunction

    function real port_running_age(event_item e, real t);
      return (t - e.t_open) - (port_held_at(t) - e.port_held_open);
    endfunction

    function real timeout_limit();
      return (timeout + 2) * tick_ns() + timeout_margin;
    endfunction

    function void full_reset();
      foreach (events[number]) events[number].dead = 1;
      open_events.delete();
      for (int o = 0; o < OUTPUTS; o++) closed_order[o].delete();
      for (int s = 0; s < SOURCES; s++) begin
        late_valid[s] = 0;
        down[s] = 0;
        ahead_valid[s] = 0;
        loss_start[s].delete();
        loss_end[s].delete();
      end
      for (int k = 0; k < COUNTERS; k++) begin
        count_min[k] = 0;
        count_max[k] = 0;
      end
      for (int o = 0; o < OUTPUTS; o++) seen_events[o] = 0;
      seen_incomplete = 0;
      seen_timeouts = 0;
      waiting_events = 0;
      tx_loss_end = -1.0;
      tx_losses = 0;
      strict_hold = 0;
      src_en = 4'hF;
      dest_bit = 0;
      timeout = 256;
    endfunction

    function void count(int index, int low, int high);
      count_min[index] += low;
      count_max[index] += high;
    endfunction

    // true when a loss of this source's link overlaps the window
    function bit near_loss(int source, real t_from, real t_to);
      foreach (loss_start[source][i])
        if (loss_start[source][i] <= t_to && loss_end[source][i] >= t_from) return 1;
      return 0;
    endfunction

    // Close an event in the model and update the late records.
    function void close_event(event_item e, real t, real t_late, bit by_timeout, bit known);
      logic [SOURCES-1:0] present;
      if (verbose)
        $display("model %0.1f: close %08x mask %b optional %b timeout %0d known %0d", t, e.number, e.required,
                 e.optional, by_timeout, known);
      e.closed = 1;
      if (!e.seen) waiting_events++;
      e.close_known = known;
      e.t_close = t;
      e.t_close_late = t_late;
      e.src_en = src_en;
      if (by_timeout) e.must_timeout = known;
      if (by_timeout) e.may_timeout = 1;
      present = e.required | e.optional;
      for (int s = 0; s < SOURCES; s++) begin
        if (!present[s] && (!late_valid[s] || serial_le(late_number[s], e.number))) begin
          late_valid[s] = 1;
          late_number[s] = e.number;
        end
        // the kept number of a source moves up to an event closed without it
        if (!present[s] && ahead_valid[s] && serial_le(ahead_number[s], e.number)) ahead_number[s] = e.number;
      end
      foreach (open_events[i])
        if (open_events[i] == e) begin
          open_events.delete(i);
          break;
        end
      closed_order[e.destination].push_back(e);
    endfunction

    // A source that is down, or whose fragment of a later event has reached
    // the table, has delivered.
    function bit covers(event_item e);
      logic [SOURCES-1:0] have;
      have = e.required | e.optional;
      for (int s = 0; s < SOURCES; s++) begin
        if (down[s]) have[s] = 1'b1;
        if (ahead_valid[s] && ahead_number[s] != e.number && serial_le(e.number, ahead_number[s])) have[s] = 1'b1;
      end
      return (have & src_en) == src_en;
    endfunction

    // A good fragment of an enabled source reached the table. Open events
    // below it that now cover every source close without a timeout. When a
    // late fragment closes them, or their timeout is near, the slice may
    // also time them out.
    function void deliver(int source, logic [31:0] number, bit late, real t);
      event_item ready[$];
      if (ahead_valid[source] && serial_le(number, ahead_number[source])) return;
      ahead_valid[source] = 1;
      ahead_number[source] = number;
      foreach (open_events[i])
        if (open_events[i].number != number && serial_le(open_events[i].number, number) && covers(open_events[i]))
          ready.push_back(open_events[i]);
      foreach (ready[i]) begin
        bit racing;
        racing = timeout != 0 && t - ready[i].t_open > timeout * tick_ns() - timeout_early &&
                 (!strict_hold || port_running_age(ready[i], t) > timeout * tick_ns() - timeout_early);
        if (late) begin
          ready[i].may_timeout = 1;
          close_event(ready[i], t, t + timeout_limit(), 0, 0);
        end else if (racing) begin
          ready[i].may_timeout = 1;
          close_event(ready[i], ready[i].t_open + timeout * tick_ns() - timeout_early, t + close_delay, 0, 0);
        end else begin
          close_event(ready[i], t, t + close_delay, 0, !ready[i].may_timeout && ready[i].optional == 0);
        end
      end
    endfunction

    // The core reset ended with these sources' lock inputs low, so they are
    // down as under a link loss.
    function void reset_done(logic [SOURCES-1:0] sources, real t);
      for (int s = 0; s < SOURCES; s++) begin
        if (!sources[s]) continue;
        loss_start[s].push_back(t);
        loss_end[s].push_back(1.0e30);
        down[s] = 1;
      end
    endfunction

    // Close the events whose timeout has certainly expired by time t.
    function void advance(real t);
      event_item expired[$];
      if (timeout == 0) return;
      foreach (open_events[i])
        if (running_age(open_events[i], t) > timeout_limit()) expired.push_back(open_events[i]);
      foreach (expired[i])
        close_event(expired[i], expired[i].t_open + timeout * tick_ns() - timeout_early, t, 1, 1);
    endfunction

    // A source's link went down at t_start and came back at t_end.
    function void link_loss(logic [SOURCES-1:0] sources, real t_start, real t_end);
      event_item ready[$];
      advance(t_start);
      for (int s = 0; s < SOURCES; s++) begin
        if (!sources[s]) continue;
        loss_start[s].push_back(t_start);
        loss_end[s].push_back(t_end);
        down[s] = 1;

        // fragments taken shortly before the loss may still sit in the FIFO
        foreach (events[number]) begin
          event_item e;
          e = events[number];
          if (e.dead || e.seen || e.fragment[s] == null || !e.required[s]) continue;
          if (e.fragment[s].t_last + loss_window < t_start) continue;
          e.required[s] = 1'b0;
          e.optional[s] = 1'b1;
          e.fragment[s].uncertain = 1;
          e.may_timeout = 1;
          e.close_known = 0;
          count_min[CNT_FRAGS + s] -= 1;
          count_max[CNT_DROPS + s] += 1;
          count_max[CNT_TRUNCS] += 1;
        end
      end
      foreach (open_events[i]) if (covers(open_events[i])) ready.push_back(open_events[i]);
      foreach (ready[i]) begin
        ready[i].may_timeout = 1;
        close_event(ready[i], t_start, t_start + 2000.0, 0, 0);
      end
    endfunction

    function void link_restart(logic [SOURCES-1:0] sources, real t);
      for (int s = 0; s < SOURCES; s++)
        if (sources[s] && loss_end[s].size() > 0) loss_end[s][loss_end[s].size() - 1] = t;
    endfunction

    // An event cut off at an output by a tx loss. It may not be sent again.
    function void partial_event(int output_index, logic [31:0] number);
      if (!events.exists(number)) begin
        note($sformatf("out%0d: header of unknown event 0x%08x", output_index, number));
        return;
      end
      if (events[number].dead) return;
      if (events[number].seen) note($sformatf("out%0d: event 0x%08x started a second time", output_index, number));
      if (events[number].closed && !events[number].seen) waiting_events--;
      events[number].seen = 1;
    endfunction

    function void tx_loss(real t_start, real t_end);
      tx_loss_end = t_end;
      tx_losses++;
    endfunction

    // A fragment was taken at an input. complete is 0 when a loss cut it off.
    function void fragment(int source, logic [31:0] words[$], bit complete, real t_first, real t_last);
      fragment_item f;
      event_item e;
      int n;
      bit uncertain;

      f = new();
      f.source = source;
      f.words = words;
      f.complete = complete;
      f.t_first = t_first;
      f.t_last = t_last;
      f.number = words.size() > 0 ? words[0] : 32'd0;
      n = words.size() - 2;
      for (int i = 1; i < words.size() - 1; i++) f.payload.push_back(words[i]);
      f.good = complete && n >= 1 && n <= MAX_WORDS && fragment_crc_ok(words);
      uncertain = near_loss(source, t_first, t_last + loss_window);
      f.uncertain = uncertain;

      advance(t_last);
      if (verbose)
        $display("model %0.1f: source %0d event %08x, %0d words, complete %0d good %0d uncertain %0d late %0d/%08x down %b",
                 t_last, source, f.number, words.size(), complete, f.good, uncertain, late_valid[source],
                 late_number[source], {down[3], down[2], down[1], down[0]});

      // cut off by a loss: truncated at the core, or dropped in the FIFO
      if (!complete) begin
        if (t_first + loss_window < loss_start_after(source, t_first)) begin
          count(CNT_TRUNCS, 1, 1);
          count(CNT_DROPS + source, 1, 1);
        end else begin
          count(CNT_TRUNCS, 0, 1);
          count(CNT_DROPS + source, 0, 1);
        end
        return;
      end

      if (!src_en[source]) begin
        if (uncertain) count(CNT_OFF, 0, 1);
        else count(CNT_OFF, 1, 1);
        if (uncertain) count(CNT_DROPS + source, 0, 1);
        else count(CNT_DROPS + source, 1, 1);
        if (uncertain) count(CNT_TRUNCS, 0, 1);
        return;
      end

      if (!f.good) begin
        count(CNT_BAD, uncertain ? 0 : 1, 1);
        count(CNT_DROPS + source, uncertain ? 0 : 1, 1);
        if (uncertain) count(CNT_TRUNCS, 0, 1);
        return;
      end

      // Every good fragment from an enabled source clears its down bit, also
      // one that is discarded below.
      down[source] = 0;

      // An open event at or above this number that lacks the source may have
      // timed out already and made this fragment late.
      if (timeout != 0 && !uncertain)
        foreach (open_events[i])
          if (open_events[i].fragment[source] == null && serial_le(f.number, open_events[i].number) &&
              open_events[i].number != f.number &&
              t_last - open_events[i].t_open > timeout * tick_ns() - timeout_early) begin
            uncertain = 1;
            f.uncertain = 1;
          end

      // late record
      if (late_valid[source] && serial_le(f.number, late_number[source])) begin
        count(CNT_LATE, uncertain ? 0 : 1, 1);
        count(CNT_DROPS + source, uncertain ? 0 : 1, 1);
        if (uncertain) count(CNT_TRUNCS, 0, 1);
        else deliver(source, f.number, 1, t_last);
        return;
      end
      if (late_valid[source]) late_valid[source] = 0;

      if (events.exists(f.number) && !events[f.number].dead) begin
        e = events[f.number];
        if (e.closed) begin
          // A fragment for an event that has closed in the model. It is
          // accepted as optional only when the close time is not certain.
          if (!e.close_known && !e.seen) begin
            if (e.fragment[source] == null) begin
              e.fragment[source] = f;
              e.optional[source] = 1'b1;
              count(CNT_FRAGS + source, 0, 1);
              count(CNT_LATE, 0, 1);
              count(CNT_DROPS + source, 0, 1);
              return;
            end
          end
          note($sformatf("model: source %0d sends event 0x%08x after it closed", source, f.number));
          count(CNT_LATE, 0, 1);
          count(CNT_DROPS + source, 0, 1);
          return;
        end
        if (e.fragment[source] != null) begin
          count(CNT_LATE, uncertain ? 0 : 1, 1);
          count(CNT_DROPS + source, uncertain ? 0 : 1, 1);
          if (uncertain) count(CNT_TRUNCS, 0, 1);
          return;
        end
        e.fragment[source] = f;
        down[source] = 0;
        if (timeout != 0 && t_last - e.t_open > timeout * tick_ns() - timeout_early &&
            (!strict_hold || port_running_age(e, t_last) > timeout * tick_ns() - timeout_early)) begin
          // racing the timeout
          e.optional[source] = 1'b1;
          e.may_timeout = 1;
          count(CNT_FRAGS + source, 0, 1);
          count(CNT_LATE, 0, 1);
          count(CNT_DROPS + source, 0, 1);
        end else if (uncertain) begin
          e.optional[source] = 1'b1;
          count(CNT_FRAGS + source, 0, 1);
          count(CNT_DROPS + source, 0, 1);
          count(CNT_TRUNCS, 0, 1);
        end else begin
          e.required[source] = 1'b1;
          count(CNT_FRAGS + source, 1, 1);
        end
      end else begin
        e = new();
        e.number = f.number;
        e.fragment[source] = f;
        e.t_open = t_last;
        e.held_open = held_at(t_last);
        e.port_held_open = port_held_at(t_last);
        down[source] = 0;
        e.destination = f.number[dest_bit];
        if (uncertain) begin
          e.optional[source] = 1'b1;
          count(CNT_FRAGS + source, 0, 1);
          count(CNT_DROPS + source, 0, 1);
          count(CNT_TRUNCS, 0, 1);
        end else begin
          e.required[source] = 1'b1;
          count(CNT_FRAGS + source, 1, 1);
        end
        events[f.number] = e;
        open_events.push_back(e);
      end

      if (!uncertain) deliver(source, f.number, 0, t_last);
      if (covers(e)) close_event(e, t_last, t_last + close_delay, 0, !e.may_timeout && e.optional == 0);
    endfunction

    function real loss_start_after(int source, real t);
      real first;
      first = 1.0e30;
      foreach (loss_start[source][i])
        if (loss_start[source][i] >= t && loss_start[source][i] < first) first = loss_start[source][i];
      return first;
    endfunction

    // Check one event seen on an output. Returns 1 when it matches.
    function bit check_event(int output_index, logic [63:0] words[$], real t_header);
      logic [31:0] number;
      logic [SOURCES-1:0] mask;
      logic [SOURCES-1:0] missing;
      logic [31:0] payload[SOURCES][$];
      logic [63:0] expected[$];
      bit timed_out;
      event_item e;
      int counts[SOURCES];

      if (words.size() < 3) begin
        note($sformatf("out%0d: event of %0d words", output_index, words.size()));
        return 0;
      end
      number = words[0][31:0];
      mask = words[0][63:60];
      timed_out = words[words.size() - 1][36];
      for (int s = 0; s < SOURCES; s++) counts[s] = int'(words[0][32 + 7*s +: 7]);

      if (!events.exists(number) || events[number].dead) begin
        note($sformatf("out%0d: event 0x%08x was never built from accepted fragments", output_index, number));
        return 0;
      end
      e = events[number];
      if (e.seen) begin
        note($sformatf("out%0d: event 0x%08x sent twice", output_index, number));
        return 0;
      end
      if (e.closed) waiting_events--;
      e.seen = 1;
      if (e.destination != output_index) begin
        note($sformatf("out%0d: event 0x%08x belongs to output %0d", output_index, number, e.destination));
        return 0;
      end

      // the slice may close an event that the model still holds open
      if (!e.closed) begin
        if (!timed_out || timeout == 0 || t_header < e.t_open + timeout * tick_ns() - timeout_early) begin
          note($sformatf("out%0d: event 0x%08x sent before all its fragments arrived (mask %b, required %b)",
                         output_index, number, mask, e.required));
          return 0;
        end
        close_event(e, t_header, t_header, 1, 0);
      end

      if ((mask & e.required) != e.required) begin
        note($sformatf("out%0d: event 0x%08x mask %b lacks required sources %b", output_index, number,
                       mask, e.required));
        return 0;
      end
      if ((mask & ~(e.required | e.optional)) != 0) begin
        note($sformatf("out%0d: event 0x%08x mask %b has sources that sent nothing (%b)", output_index,
                       number, mask, e.required | e.optional));
        return 0;
      end
      if (timed_out && !e.may_timeout && !e.must_timeout) begin
        note($sformatf("out%0d: event 0x%08x flagged timeout but all fragments came in time", output_index, number));
        return 0;
      end
      if (!timed_out && e.must_timeout) begin
        note($sformatf("out%0d: event 0x%08x not flagged timeout", output_index, number));
        return 0;
      end

      for (int s = 0; s < SOURCES; s++) if (mask[s]) payload[s] = e.fragment[s].payload;
      missing = e.src_en & ~mask;
      make_event(number, payload, missing, timed_out, expected);
      if (expected.size() != words.size()) begin
        note($sformatf("out%0d: event 0x%08x has %0d words, expected %0d", output_index, number,
                       words.size(), expected.size()));
        return 0;
      end
      foreach (expected[i])
        if (expected[i] !== words[i]) begin
          note($sformatf("out%0d: event 0x%08x word %0d is %016x, expected %016x", output_index, number, i,
                         words[i], expected[i]));
          return 0;
        end

      seen_events[output_index]++;
      if (missing != 0) seen_incomplete++;
      if (timed_out) seen_timeouts++;
      for (int s = 0; s < SOURCES; s++)
        if (e.optional[s]) begin
          // settle the range of an optional fragment from what was sent
          if (mask[s]) begin
            count_min[CNT_FRAGS + s] += 1;
            if (count_max[CNT_DROPS + s] > count_min[CNT_DROPS + s]) count_max[CNT_DROPS + s] -= 1;
          end else begin
            count_max[CNT_FRAGS + s] -= 1;
          end
        end

      check_order(output_index, e);
      return 1;
    endfunction

    // Every event that closed well before this one must already be out,
    // unless a tx loss came after it.
    function void check_order(int output_index, event_item e);
      foreach (closed_order[output_index][i]) begin
        event_item earlier;
        earlier = closed_order[output_index][i];
        if (earlier == e || earlier.seen || earlier.dead) continue;
        if (!earlier.close_known || !e.close_known) continue;
        if (earlier.required == 0) continue;
        if (earlier.t_close < tx_loss_end + order_margin) continue;
        if (earlier.t_close_late + order_margin < e.t_close)
          note($sformatf("out%0d: event 0x%08x sent ahead of 0x%08x, which closed %0.1f ns earlier",
                         output_index, e.number, earlier.number, e.t_close - earlier.t_close));
      end
    endfunction

    // Events that should have been sent by now and were not.
    function int unsent(int output_index, real t_now, real settle, bit report);
      int missing_events;
      missing_events = 0;
      advance(t_now);
      foreach (events[number]) begin
        event_item e;
        e = events[number];
        if (e.dead || e.seen || e.destination != output_index) continue;
        if (e.required == 0 && !e.closed) continue;
        if (!e.closed) begin
          if (report) note($sformatf("out%0d: event 0x%08x never closed (mask %b)", output_index,
                                     e.number, e.required | e.optional));
          missing_events++;
          continue;
        end
        if (e.t_close + settle > t_now) continue;
        if (e.required == 0) continue;
        missing_events++;
        if (report && e.t_close >= tx_loss_end)
          note($sformatf("out%0d: event 0x%08x closed at %0.1f ns and was never sent", output_index,
                         e.number, e.t_close));
      end
      return missing_events;
    endfunction

    // Closed events towards an output, and those that could have closed.
    function void closed_range(int output_index, output int low, output int high);
      low = 0;
      high = 0;
      foreach (events[number]) begin
        event_item e;
        e = events[number];
        if (e.dead || e.destination != output_index) continue;
        if (e.seen || e.required != 0) low++;
        if (e.seen || e.required != 0 || e.optional != 0) high++;
      end
    endfunction

    // Self-test on fixed vectors, returns an empty string when it passes.
    function string self_test();
      logic [31:0] crc;
      logic [31:0] payload[SOURCES][$];
      logic [63:0] words[$];
      logic [31:0] fragment_words[$];
      logic [31:0] data[$];
      string text;

      // check value of the CRC-32 ("123456789")
      crc = 32'hFFFFFFFF;
      crc = crc_word32(crc, 32'h34333231);
      crc = crc_word32(crc, 32'h38373635);
      crc = crc_byte(crc, 8'h39);
      if (~crc != 32'hCBF43926) return $sformatf("crc check value %08x", ~crc);

      // header example of the event format
      payload[0] = '{32'hA, 32'hB, 32'hC};
      payload[2] = '{32'hD, 32'hE};
      make_event(32'h107, payload, 4'b1010, 0, words);
      if (words.size() != 5) return $sformatf("example event has %0d words", words.size());
      if (words[0] != 64'h5000_8003_0000_0107) return $sformatf("example header %016x", words[0]);
      if (words[1] != {32'hB, 32'hA} || words[2] != {32'hD, 32'hC} || words[3] != {32'h0, 32'hE})
        return "example payload packing";
      if (words[4][37:32] != 6'b10_1010 || words[4][63:38] != 0) return $sformatf("example trailer %016x", words[4]);
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < 4; i++) crc = crc_word64(crc, words[i]);
      if (words[4][31:0] != ~crc) return "example trailer CRC";

      // fragment CRC over bytes, least significant byte first
      data = '{32'h08070605};
      make_fragment(32'h04030201, data, fragment_words);
      crc = 32'hFFFFFFFF;
      for (int b = 1; b <= 8; b++) crc = crc_byte(crc, 8'(b));
      if (fragment_words[2] != ~crc) return "fragment CRC";
      if (!fragment_crc_ok(fragment_words)) return "fragment CRC check";
      fragment_words[1] ^= 32'h100;
      if (fragment_crc_ok(fragment_words)) return "corrupted fragment passes the CRC check";

      // serial-number order
      if (!serial_le(32'hFFFFFFF0, 32'h00000010)) return "serial order across the wrap";
      if (serial_le(32'h00000011, 32'h00000010)) return "serial order";
      return "";
    endfunction

  endclass

endpackage
