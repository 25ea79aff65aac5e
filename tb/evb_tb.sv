`timescale 1ns/1ps

// Self-checking top-level testbench of evb_slice.
module evb_tb;
  import evb_model::*;

  // link fragment waiting at a source
  class link_fragment;
    logic [31:0] words[$];
    logic [31:0] number;
    int gap;
  endclass

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_rxa = 1'b0;
  logic clk_rxb = 1'b0;
  logic clk_tx = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic rxa_lock = 1'b1;
  logic rxb_lock = 1'b1;
  logic tx_lock = 1'b1;

  // input links
  logic [31:0] in_data[4];
  logic in_valid[4];
  logic in_last[4];
  wire [3:0] in_ready;

  // output links
  wire [63:0] out_data[2];
  wire [1:0] out_valid;
  wire [1:0] out_last;
  logic out_ready[2];

  // register port
  wire clk_cfg_out;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // test ports
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  evb_slice dut (
    .clk_core(clk_core),
    .clk_rxa(clk_rxa),
    .clk_rxb(clk_rxb),
    .clk_tx(clk_tx),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .rxa_lock(rxa_lock),
    .rxb_lock(rxb_lock),
    .tx_lock(tx_lock),
    .in0_data(in_data[0]),
    .in0_valid(in_valid[0]),
    .in0_last(in_last[0]),
    .in0_ready(in_ready[0]),
    .in1_data(in_data[1]),
    .in1_valid(in_valid[1]),
    .in1_last(in_last[1]),
    .in1_ready(in_ready[1]),
    .in2_data(in_data[2]),
    .in2_valid(in_valid[2]),
    .in2_last(in_last[2]),
    .in2_ready(in_ready[2]),
    .in3_data(in_data[3]),
    .in3_valid(in_valid[3]),
    .in3_last(in_last[3]),
    .in3_ready(in_ready[3]),
    .out0_data(out_data[0]),
    .out0_valid(out_valid[0]),
    .out0_last(out_last[0]),
    .out0_ready(out_ready[0]),
    .out1_data(out_data[1]),
    .out1_valid(out_valid[1]),
    .out1_last(out_last[1]),
    .out1_ready(out_ready[1]),
    .clk_cfg_out(clk_cfg_out),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_FREE = 12'h010;
  localparam int IDLE_FREE = 500;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h45564231;

  // link timing
  localparam real LINK_NS = 16.0;
  localparam real SCAN_NS = 40.0;
  localparam real RESET_MIN_NS = 32.0;
  localparam real LOCK_MIN_NS = 2.0;
  localparam int RESTART_CYCLES = 64;
  localparam real LATENCY_LIMIT_NS = 320.0;
  localparam real RATE_TARGET_GBPS = 7.92;
  localparam real ONE_WORD_RATE = 0.90;

  // Outputs of the slice may take a few ns to follow an asynchronous reset
  // through the gate models, so a reset counts as acting from this age on.
  localparam real ASYNC_NS = 3.0;

  evb_ref model;
  string test_name;
  int unsigned seed;
  real core_ns = 12.8;
  int failures = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;

  // clock control and phases
  bit core_run = 1'b1;
  bit scan_run = 1'b0;
  bit rxa_run = 1'b1;
  bit rxb_run = 1'b1;
  bit tx_run = 1'b1;
  bit phases_set = 1'b0;
  real core_phase;
  real rxa_phase;
  real rxb_phase;
  real tx_phase;
  real in_delay;
  real out_delay;
  real axi_delay;

  // values just before each rising edge
  logic [3:0] in_ready_pre = '0;
  logic [1:0] out_valid_pre = '0;
  logic [1:0] out_last_pre = '0;
  logic [63:0] out_data_pre[2];
  logic axi_awready_pre = 1'b0;
  logic axi_wready_pre = 1'b0;
  logic axi_bvalid_pre = 1'b0;
  logic [1:0] axi_bresp_pre = '0;
  logic axi_arready_pre = 1'b0;
  logic axi_rvalid_pre = 1'b0;
  logic [31:0] axi_rdata_pre = '0;
  logic [1:0] axi_rresp_pre = '0;

  // reset tracking per domain: 0 rxa, 1 rxb, 2 tx, 3 core
  real reset_fall[4];
  bit input_reset_seen[4];
  bit output_reset_seen[2];

  // source state
  link_fragment queue[4][$];
  link_fragment current[4];
  int position[4];
  logic [31:0] taken[4][$];
  real taken_first[4];
  bit feed_on[4];
  bit feed_hold[4];
  bit resync[4];
  logic [31:0] next_number[4];
  logic [31:0] last_started[4];
  logic [31:0] feed_last;
  bit feed_limit = 1'b0;
  bit restart_hold[4];
  int length_mode = 0;
  int fixed_lengths[$];
  int fixed_count = 10;
  int plan_length[logic [31:0]][4];
  logic [31:0] base_number;
  longint words_taken[4];
  longint fragments_done[4];
  longint stall_cycles[4];
  longint rx_edges[4];
  real last_word_time[4];
  bit any_stalled = 1'b0;
  bit any_held = 1'b0;

  // barrier after a link restart: live sources wait before this number
  bit barrier_on = 1'b0;
  logic [31:0] barrier_number;
  logic [3:0] barrier_sources;

  // output state
  int ready_mode[2];
  int ready_percent = 75;
  logic [63:0] event_words[2][$];
  real header_time[2];
  int expected_length[2];
  bit held[2];
  logic [63:0] held_data[2];
  logic held_last[2];
  longint tx_edges;
  real last_out_time[2];
  longint first_valid_edge[2];
  real max_latency = 0.0;
  int latency_count = 0;
  bit measure_drain = 1'b0;
  real drain_start;
  real drain_end[2];
  longint drain_words[2];
  int drain_target[2];
  int drain_done[2];
  real max_close_delay = 0.0;

  // header, trailer and header time of each event sent, by event number
  logic [63:0] sent_header[logic [31:0]];
  logic [63:0] sent_trailer[logic [31:0]];
  real sent_header_time[logic [31:0]];

  // ---------------------------------------------------------------------
  // reporting

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns)", text, $realtime);
  endfunction

  function automatic void collect_model();
    while (model.messages.size() > 0) begin
      fail(model.messages.pop_front());
    end
    model.errors = 0;
  endfunction

  task automatic finish_run();
    collect_model();
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench %s: %0d failures", test_name, failures);
      $error("evb_tb %s failed", test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // clocks

  function automatic void sample_axi();
    axi_awready_pre = s_axi_awready;
    axi_wready_pre = s_axi_wready;
    axi_bvalid_pre = s_axi_bvalid;
    axi_bresp_pre = s_axi_bresp;
    axi_arready_pre = s_axi_arready;
    axi_rvalid_pre = s_axi_rvalid;
    axi_rdata_pre = s_axi_rdata;
    axi_rresp_pre = s_axi_rresp;
  endfunction

  function automatic void sample_outputs();
    out_valid_pre = out_valid;
    out_last_pre = out_last;
    out_data_pre[0] = out_data[0];
    out_data_pre[1] = out_data[1];
  endfunction

  initial begin : core_clock
    wait (phases_set);
    #(core_phase);
    forever begin
      if (!core_run) wait (core_run);
      sample_axi();
      clk_core = 1'b1;
      #(core_ns / 2.0);
      clk_core = 1'b0;
      #(core_ns / 2.0);
    end
  end

  initial begin : rxa_clock
    wait (phases_set);
    #(rxa_phase);
    forever begin
      if (!rxa_run) wait (rxa_run);
      in_ready_pre[0] = in_ready[0];
      in_ready_pre[1] = in_ready[1];
      clk_rxa = 1'b1;
      #(LINK_NS / 2.0);
      clk_rxa = 1'b0;
      #(LINK_NS / 2.0);
    end
  end

  initial begin : rxb_clock
    wait (phases_set);
    #(rxb_phase);
    forever begin
      if (!rxb_run) wait (rxb_run);
      in_ready_pre[2] = in_ready[2];
      in_ready_pre[3] = in_ready[3];
      clk_rxb = 1'b1;
      #(LINK_NS / 2.0);
      clk_rxb = 1'b0;
      #(LINK_NS / 2.0);
    end
  end

  initial begin : tx_clock
    wait (phases_set);
    #(tx_phase);
    forever begin
      if (!tx_run) wait (tx_run);
      sample_outputs();
      clk_tx = 1'b1;
      #(LINK_NS / 2.0);
      clk_tx = 1'b0;
      #(LINK_NS / 2.0);
    end
  end

  // In test mode every domain runs on scan_clk, so one edge serves all ports.
  initial begin : scan_clock
    forever begin
      if (!scan_run) wait (scan_run);
      sample_axi();
      in_ready_pre = in_ready;
      sample_outputs();
      scan_clk = 1'b1;
      #(SCAN_NS / 2.0);
      scan_clk = 1'b0;
      #(SCAN_NS / 2.0);
    end
  end

  // ---------------------------------------------------------------------
  // resets

  function automatic bit lock_of(int domain);
    case (domain)
      0: return rxa_lock;
      1: return rxb_lock;
      2: return tx_lock;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit domain_reset(int domain);
    return !rst_n || !lock_of(domain);
  endfunction

  // Mark a reset assertion for the ports behind it.
  function automatic void reset_asserted(int domain);
    if (model.verbose) $display("bench %0.3f: reset of domain %0d", $realtime, domain);
    reset_fall[domain] = $realtime;
    if (domain == 0 || domain == 3) begin
      input_reset_seen[0] = 1'b1;
      input_reset_seen[1] = 1'b1;
    end
    if (domain == 1 || domain == 3) begin
      input_reset_seen[2] = 1'b1;
      input_reset_seen[3] = 1'b1;
    end
    if (domain == 2 || domain == 3) begin
      output_reset_seen[0] = 1'b1;
      output_reset_seen[1] = 1'b1;
    end
    if (domain == 3) begin
      for (int d = 0; d < 3; d++) begin
        reset_fall[d] = $realtime;
      end
    end
  endfunction

  // Asynchronous check: no port behind an acting reset offers a transfer.
  initial begin : reset_watch
    forever begin
      #1.0;
      if (!checking) continue;
      for (int i = 0; i < 4; i++) begin
        int d;
        d = i / 2;
        if (domain_reset(d) && $realtime - reset_fall[d] >= ASYNC_NS && in_ready[i] === 1'b1)
          fail($sformatf("in%0d_ready high while its reset acts", i));
      end
      for (int o = 0; o < 2; o++)
        if (domain_reset(2) && $realtime - reset_fall[2] >= ASYNC_NS && out_valid[o] === 1'b1)
          fail($sformatf("out%0d_valid high while its reset acts", o));
      if (!rst_n && $realtime - reset_fall[3] >= ASYNC_NS) begin
        if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1 ||
            s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
          fail("AXI ready or valid high while rst_n is low");
      end
      if (!test_mode) begin
        if (scan_out !== 8'h00) fail($sformatf("scan_out reads %02x in functional mode", scan_out));
        if (!rst_n && $realtime - reset_fall[3] >= ASYNC_NS + core_ns && clk_cfg_out === 1'b1)
          fail("clk_cfg_out not parked low while rst_n is low");
      end
      if (failures > 20) finish_run();
    end
  end

  // ---------------------------------------------------------------------
  // sources

  function automatic int pick_length(int s, logic [31:0] number);
    int n;
    if (!plan_length.exists(number)) begin
      int lengths[4];
      logic [31:0] index;
      index = number - base_number;
      for (int k = 0; k < 4; k++) begin
        case (length_mode)
          0: begin
            // paired lengths keep the sources in step over two events
            if (index[0] && plan_length.exists(number - 1)) lengths[k] = 72 - plan_length[number - 1][k];
            else lengths[k] = 8 + $urandom_range(56);
          end
          1: lengths[k] = fixed_lengths[(index / fixed_count) % fixed_lengths.size()];
          2: lengths[k] = 64;
          3: lengths[k] = 2;
          6: lengths[k] = (k == 0) ? 4 + $urandom_range(20) : lengths[0];
          // mostly short fragments, so that a stalled input holds many events
          7: begin
            if (k != 0) lengths[k] = lengths[0];
            else if ($urandom_range(3) == 0) lengths[k] = 1 + $urandom_range(63);
            else lengths[k] = 1 + $urandom_range(3);
          end
          default: lengths[k] = (k == 0) ? 8 + $urandom_range(56) : lengths[0];
        endcase
      end
      for (int k = 0; k < 4; k++) plan_length[number][k] = lengths[k];
    end
    n = plan_length[number][s];
    return n;
  endfunction

  function automatic link_fragment new_fragment(logic [31:0] number, int n, int gap);
    link_fragment f;
    logic [31:0] payload[$];
    f = new();
    for (int k = 0; k < n; k++) payload.push_back($urandom);
    make_fragment(number, payload, f.words);
    f.number = number;
    f.gap = gap;
    return f;
  endfunction

  function automatic void push(int s, link_fragment f);
    queue[s].push_back(f);
  endfunction

  // Queue one event on the sources in present, keeping the sources in step:
  // a source that sends nothing or less than the others idles for the difference.
  longint aligned_words[4];

  function automatic void push_event(logic [31:0] number, int n, logic [3:0] present);
    longint front;
    front = 0;
    for (int s = 0; s < 4; s++) if (aligned_words[s] > front) front = aligned_words[s];
    for (int s = 0; s < 4; s++) begin
      link_fragment f;
      if (!present[s]) continue;
      f = new_fragment(number, n, int'(front - aligned_words[s]));
      aligned_words[s] = front + f.words.size();
      push(s, f);
    end
    for (int s = 0; s < 4; s++) if (!present[s]) aligned_words[s] = front;
  endfunction

  // Queue one event with a length per source, the fragments ending together.
  function automatic void push_event_ending(logic [31:0] number, int lengths[4]);
    longint front;
    int longest;
    front = 0;
    longest = 0;
    for (int s = 0; s < 4; s++) begin
      if (aligned_words[s] > front) front = aligned_words[s];
      if (lengths[s] > longest) longest = lengths[s];
    end
    for (int s = 0; s < 4; s++) begin
      link_fragment f;
      f = new_fragment(number, lengths[s], int'(front - aligned_words[s]) + longest - lengths[s]);
      aligned_words[s] = front + longest + 2;
      push(s, f);
    end
  endfunction

  function automatic bit barrier_blocks(int s, logic [31:0] number);
    if (!barrier_on || barrier_sources[s]) return 1'b0;
    if (!serial_le(barrier_number, number)) return 1'b0;
    return 1'b1;
  endfunction

  // Next fragment of a source, from its queue or from the feed.
  function automatic link_fragment next_fragment(int s);
    link_fragment f;
    if (resync[s]) return null;
    if (queue[s].size() > 0) return queue[s].pop_front();
    if (!feed_on[s] || feed_hold[s] || restart_hold[s]) return null;
    if (feed_limit && !serial_le(next_number[s], feed_last)) return null;
    if (barrier_blocks(s, next_number[s])) return null;
    f = new_fragment(next_number[s], pick_length(s, next_number[s]), 0);
    next_number[s] = next_number[s] + 1;
    return f;
  endfunction

  task automatic input_edge(int i);
    real now;
    int d;
    bit acting;
    now = $realtime;
    d = i / 2;
    rx_edges[i]++;

    acting = (domain_reset(d) || input_reset_seen[i]) && now - reset_fall[d] >= ASYNC_NS;
    if (checking && acting && in_ready_pre[i] === 1'b1)
      fail($sformatf("in%0d_ready high at an edge while its reset acts", i));

    if (input_reset_seen[i] || domain_reset(d)) begin
      // the fragment in progress is cut off
      if (taken[i].size() > 0) begin
        model.fragment(i, taken[i], 1'b0, taken_first[i], now);
        taken[i].delete();
      end
      if (input_reset_seen[i]) begin
        current[i] = null;
        position[i] = 0;
      end
      input_reset_seen[i] = 1'b0;
    end else if (current[i] != null && in_valid[i] && in_ready_pre[i] === 1'b1) begin
      if (taken[i].size() == 0) taken_first[i] = now;
      taken[i].push_back(in_data[i]);
      words_taken[i]++;
      if (first_take[i] < 0) first_take[i] = rx_edges[i];
      last_word_time[i] = now;
      position[i]++;
      if (in_last[i]) begin
        take_fragment(i, now);
        taken[i].delete();
        fragments_done[i]++;
        current[i] = null;
        position[i] = 0;
      end
    end else if (in_valid[i] && in_ready_pre[i] !== 1'b1) begin
      stall_cycles[i]++;
    end
    if (checking && in_ready_pre[i] !== 1'b0 && in_ready_pre[i] !== 1'b1 && rst_n && lock_of(d))
      fail($sformatf("in%0d_ready is unknown", i));
    collect_model();

    #(in_delay);
    if (current[i] == null && rejoin[i] && in_ready_pre[i] === 1'b1 && !domain_reset(d)) rejoin_source(i);
    if (current[i] == null) begin
      current[i] = next_fragment(i);
      position[i] = 0;
      if (current[i] != null) last_started[i] = current[i].number;
    end
    if (current[i] != null) begin
      if (current[i].gap > 0) begin
        current[i].gap--;
        in_valid[i] = 1'b0;
      end else begin
        in_valid[i] = 1'b1;
        in_data[i] = current[i].words[position[i]];
        in_last[i] = position[i] == current[i].words.size() - 1;
      end
    end else begin
      in_valid[i] = 1'b0;
      in_data[i] = $urandom;
      in_last[i] = $urandom_range(1);
    end
  endtask

  for (genvar gi = 0; gi < 4; gi++) begin : g_input
    initial begin
      in_valid[gi] = 1'b0;
      in_data[gi] = '0;
      in_last[gi] = 1'b0;
      forever begin
        if (gi < 2) @(posedge clk_rxa or posedge scan_clk);
        else @(posedge clk_rxb or posedge scan_clk);
        input_edge(gi);
      end
    end
  end

  // stall time for the model's timeout clock
  always @(posedge clk_core) begin
    bit stalled;
    bit held_back;
    stalled = 1'b0;
    for (int i = 0; i < 4; i++) if (in_valid[i] && in_ready[i] !== 1'b1 && current[i] != null) stalled = 1'b1;
    held_back = stalled;
    if (model != null) held_back = stalled || model.table_held();
    if (model != null && (stalled != any_stalled || held_back != any_held)) model.set_stalled(stalled, held_back, $realtime);
    any_stalled = stalled;
    any_held = held_back;
  end

  // ---------------------------------------------------------------------
  // outputs

  task automatic output_edge(int o);
    real now;
    logic v;
    logic l;
    logic [63:0] w;
    bit acting;
    now = $realtime;
    v = out_valid_pre[o];
    l = out_last_pre[o];
    w = out_data_pre[o];

    acting = (domain_reset(2) || output_reset_seen[o]) && now - reset_fall[2] >= ASYNC_NS;
    if (checking && acting && v === 1'b1)
      fail($sformatf("out%0d_valid high at an edge while its reset acts", o));
    if (checking && rst_n && tx_lock && v !== 1'b0 && v !== 1'b1)
      fail($sformatf("out%0d_valid is unknown", o));

    if (model.verbose && v !== 1'b0)
      $display("bench %0.3f: out%0d valid %b ready %b last %b data %016x", now, o, v, out_ready[o], l, w);

    if (output_reset_seen[o] || domain_reset(2)) begin
      // the event in progress is lost; it may not come again
      if (event_words[o].size() > 0) model.partial_event(o, event_words[o][0][31:0]);
      event_words[o].delete();
      held[o] = 1'b0;
      output_reset_seen[o] = 1'b0;
    end else if (checking) begin
      if (held[o] && (v !== 1'b1 || w !== held_data[o] || l !== held_last[o]))
        fail($sformatf("out%0d dropped or changed a word before it was taken (%016x last %b, now valid %b %016x last %b)",
                       o, held_data[o], held_last[o], v, w, l));
      held[o] = 1'b0;
      if (v === 1'b1 && out_ready[o]) begin
        last_out_time[o] = now;
        if (first_valid_edge[o] < 0) first_valid_edge[o] = tx_edges;
        if (measure_drain && drain_done[o] < drain_target[o] && drain_done[0] < drain_target[0] &&
            drain_done[1] < drain_target[1])
          drain_words[o]++;
        if (event_words[o].size() == 0) begin
          int total;
          total = 0;
          for (int s = 0; s < 4; s++) total += int'(w[32 + 7*s +: 7]);
          expected_length[o] = 2 + (total + 1) / 2;
          header_time[o] = now;
          if (total == 0 || total > 256) fail($sformatf("out%0d header %016x has %0d payload words", o, w, total));
          header_seen(o, w[31:0], now);
        end
        event_words[o].push_back(w);
        if (event_words[o].size() == expected_length[o] || l) begin
          if (!l) fail($sformatf("out%0d_last low on the trailer of event %08x", o, event_words[o][0][31:0]));
          else if (event_words[o].size() != expected_length[o])
            fail($sformatf("out%0d_last high on word %0d of event %08x, expected on word %0d", o,
                           event_words[o].size() - 1, event_words[o][0][31:0], expected_length[o] - 1));
          if (!model.check_event(o, event_words[o], header_time[o])) begin
            int words;
            words = 0;
            for (int s = 0; s < 4; s++) words += int'(event_words[o][0][32 + 7*s +: 7]);
            lost_words[last_stop] += words;
          end
          note_incomplete(w[35:32]);
          sent_header[event_words[o][0][31:0]] = event_words[o][0];
          sent_trailer[event_words[o][0][31:0]] = w;
          sent_header_time[event_words[o][0][31:0]] = header_time[o];
          if (measure_drain) begin
            drain_done[o]++;
            if (drain_done[o] == drain_target[o]) drain_end[o] = now;
          end
          event_words[o].delete();
        end
      end else if (v === 1'b1) begin
        held[o] = 1'b1;
        held_data[o] = w;
        held_last[o] = l;
      end
    end
    collect_model();

    #(out_delay);
    case (ready_mode[o])
      0: out_ready[o] = 1'b0;
      1: out_ready[o] = 1'b1;
      default: out_ready[o] = $urandom_range(99) < ready_percent;
    endcase
  endtask

  function automatic void header_seen(int o, logic [31:0] number, real now);
    real final_word;
    real delay;
    if (!model.events.exists(number)) return;
    final_word = 0.0;
    for (int s = 0; s < 4; s++)
      if (model.events[number].fragment[s] != null) begin
        if (model.events[number].fragment[s].t_last > final_word) final_word = model.events[number].fragment[s].t_last;
      end
    delay = now - final_word;
    if (delay > max_close_delay) max_close_delay = delay;
    if (delay > max_latency) max_latency = delay;
    latency_count++;
  endfunction

  for (genvar go = 0; go < 2; go++) begin : g_output
    initial begin
      out_ready[go] = 1'b0;
      forever begin
        @(posedge clk_tx or posedge scan_clk);
        output_edge(go);
      end
    end
  end

  always @(posedge clk_tx) tx_edges++;

  // ---------------------------------------------------------------------
  // register port, clocked from clk_cfg_out

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit immediate, output real accepted);
    bit address_done;
    bit data_done;
    bit response_seen;
    int wait_cycles;
    if (!immediate) begin
      @(posedge clk_cfg_out);
      #(axi_delay);
    end
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    wait_cycles = 0;
    while (!address_done || !data_done) begin
      @(posedge clk_cfg_out);
      if (s_axi_awvalid && axi_awready_pre === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && axi_wready_pre === 1'b1) data_done = 1'b1;
      accepted = $realtime;
      #(axi_delay);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (address_done != data_done && !(address_done && data_done))
        fail($sformatf("AXI write to %03x took address and data in different cycles", address));
      if (++wait_cycles > 64) begin
        fail($sformatf("AXI write to %03x not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    s_axi_awaddr = $urandom;
    s_axi_wdata = $urandom;
    s_axi_bready = $urandom_range(1);
    wait_cycles = 0;
    response_seen = 1'b0;
    forever begin
      @(posedge clk_cfg_out);
      if (response_seen && axi_bvalid_pre !== 1'b1)
        fail($sformatf("AXI write response of %03x dropped before it was taken", address));
      if (axi_bvalid_pre === 1'b1 && s_axi_bready) break;
      if (axi_bvalid_pre === 1'b1) response_seen = 1'b1;
      #(axi_delay);
      s_axi_bready = $urandom_range(3) != 0;
      if (++wait_cycles > 64) begin
        fail($sformatf("AXI write to %03x has no response", address));
        return;
      end
    end
    if (axi_bresp_pre !== 2'b00) fail($sformatf("AXI write to %03x response %b", address, axi_bresp_pre));
    #(axi_delay);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input bit immediate, output logic [31:0] data,
                          output real accepted);
    int wait_cycles;
    logic [31:0] first_data;
    bit stalled;
    if (!immediate) begin
      @(posedge clk_cfg_out);
      #(axi_delay);
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge clk_cfg_out);
      if (axi_arready_pre === 1'b1) break;
      if (++wait_cycles > 64) begin
        fail($sformatf("AXI read of %03x not accepted", address));
        #(axi_delay);
        s_axi_arvalid = 1'b0;
        data = 'x;
        return;
      end
    end
    accepted = $realtime;
    #(axi_delay);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = $urandom;
    s_axi_rready = $urandom_range(1);
    wait_cycles = 0;
    stalled = 1'b0;
    forever begin
      @(posedge clk_cfg_out);
      if (stalled && (axi_rvalid_pre !== 1'b1 || axi_rdata_pre !== first_data))
        fail($sformatf("AXI read data of %03x changed before it was taken", address));
      if (axi_rvalid_pre === 1'b1 && s_axi_rready) break;
      if (axi_rvalid_pre === 1'b1) begin
        stalled = 1'b1;
        first_data = axi_rdata_pre;
      end
      #(axi_delay);
      s_axi_rready = $urandom_range(3) != 0;
      if (++wait_cycles > 64) begin
        fail($sformatf("AXI read of %03x has no data", address));
        data = 'x;
        return;
      end
    end
    data = axi_rdata_pre;
    if (axi_rresp_pre !== 2'b00) fail($sformatf("AXI read of %03x response %b", address, axi_rresp_pre));
    #(axi_delay);
    s_axi_rready = 1'b0;
  endtask

  function automatic logic [11:0] counter_address(int k);
    return ADDR_COUNTERS + 12'(4 * k);
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    real accepted;
    axi_write(address, data, 4'hF, 1'b0, accepted);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    real accepted;
    axi_read(address, 1'b0, data, accepted);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", what, address, data, value, mask));
  endtask

  // ---------------------------------------------------------------------
  // traffic

  task automatic wait_ns(real t);
    #(t);
  endtask

  // true while a source is sending a fragment at or below this event number
  function automatic bit busy_with(int s, logic [31:0] number);
    if (current[s] == null) return 1'b0;
    return serial_le(current[s].number, number);
  endfunction

  task automatic wait_feed_done();
    for (int s = 0; s < 4; s++) while (feed_on[s] && serial_le(next_number[s], feed_last)) #(50.0);
    while (!inputs_idle()) #(50.0);
  endtask

  function automatic bit inputs_idle();
    for (int s = 0; s < 4; s++)
      if (current[s] != null || queue[s].size() > 0 || taken[s].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] highest_started(logic [3:0] sources = 4'hF);
    logic [31:0] top;
    bit found;
    top = '0;
    found = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (!sources[s]) continue;
      if (!found || serial_le(top, last_started[s])) top = last_started[s];
      if (serial_le(top, next_number[s] - 1)) top = next_number[s] - 1;
      found = 1'b1;
    end
    return top;
  endfunction

  function automatic void start_feed(logic [31:0] first);
    for (int s = 0; s < 4; s++) begin
      next_number[s] = first;
      feed_on[s] = 1'b1;
      feed_hold[s] = 1'b0;
    end
  endfunction

  function automatic void stop_feed();
    for (int s = 0; s < 4; s++) feed_on[s] = 1'b0;
  endfunction

  // Wait until every source is idle and every event that the model holds is out.
  task automatic drain(real quiet_ns, real limit_ns, string what);
    real start;
    real quiet_since;
    start = $realtime;
    while (!inputs_idle()) begin
      #(100.0);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: inputs still busy after %0.0f ns", what, limit_ns));
        return;
      end
    end
    quiet_since = $realtime;
    forever begin
      #(100.0);
      if (model.unsent(0, $realtime, 0.0, 1'b0) == 0 && model.unsent(1, $realtime, 0.0, 1'b0) == 0 &&
          event_words[0].size() == 0 && event_words[1].size() == 0 && model.open_events.size() == 0)
        break;
      if ($realtime - last_out_time[0] < 100.0 || $realtime - last_out_time[1] < 100.0) quiet_since = $realtime;
      if ($realtime - quiet_since > quiet_ns) break;
      if ($realtime - start > limit_ns) break;
    end
    #(500.0);
  endtask

  // Check every counter, FREE and STATUS against the model once traffic is done.
  task automatic final_checks(string what);
    logic [31:0] value;
    longint counter[COUNTERS];
    int low;
    int high;
    int unsent_events[2];

    for (int o = 0; o < 2; o++) unsent_events[o] = model.unsent(o, $realtime, 0.0, 1'b1);
    collect_model();
    for (int k = 0; k < COUNTERS; k++) begin
      read_register(counter_address(k), value);
      counter[k] = value;
    end

    for (int k = 0; k < 12; k++)
      if (counter[k] < model.count_min[k] || counter[k] > model.count_max[k])
        fail($sformatf("%s: counter %0d reads %0d, expected %0d to %0d", what, k, counter[k], model.count_min[k],
                       model.count_max[k]));
    for (int s = 0; s < 4; s++) begin
      // every fragment that reached the core is counted once
      longint reached_min;
      longint reached_max;
      reached_min = model.count_min[CNT_FRAGS + s] + model.count_min[CNT_DROPS + s];
      reached_max = model.count_max[CNT_FRAGS + s] + model.count_max[CNT_DROPS + s];
      if (counter[CNT_FRAGS + s] + counter[CNT_DROPS + s] < reached_min ||
          counter[CNT_FRAGS + s] + counter[CNT_DROPS + s] > reached_max)
        fail($sformatf("%s: FRAGS%0d + DROPS%0d = %0d, expected %0d to %0d", what, s, s,
                       counter[CNT_FRAGS + s] + counter[CNT_DROPS + s], reached_min, reached_max));
    end
    for (int o = 0; o < 2; o++) begin
      model.closed_range(o, low, high);
      if (model.tx_losses == 0) begin
        if (counter[CNT_SENT + o] != model.seen_events[o])
          fail($sformatf("%s: SENT%0d reads %0d, %0d events were sent", what, o, counter[CNT_SENT + o],
                         model.seen_events[o]));
        if (counter[CNT_ABANDONED + o] != 0)
          fail($sformatf("%s: ABANDONED%0d reads %0d without a tx loss", what, o, counter[CNT_ABANDONED + o]));
      end else begin
        if (counter[CNT_SENT + o] < model.seen_events[o])
          fail($sformatf("%s: SENT%0d reads %0d, %0d events were seen", what, o, counter[CNT_SENT + o],
                         model.seen_events[o]));
        if (counter[CNT_ABANDONED + o] > model.tx_losses)
          fail($sformatf("%s: ABANDONED%0d reads %0d after %0d tx losses", what, o, counter[CNT_ABANDONED + o],
                         model.tx_losses));
        if (counter[CNT_SENT + o] + counter[CNT_ABANDONED + o] < low ||
            counter[CNT_SENT + o] + counter[CNT_ABANDONED + o] > high)
          fail($sformatf("%s: SENT%0d + ABANDONED%0d = %0d, %0d to %0d events closed", what, o, o,
                         counter[CNT_SENT + o] + counter[CNT_ABANDONED + o], low, high));
        if (unsent_events[o] > counter[CNT_SENT + o] - model.seen_events[o] + counter[CNT_ABANDONED + o])
          fail($sformatf("%s: %0d events towards out%0d are missing, counters explain %0d", what,
                         unsent_events[o], o,
                         counter[CNT_SENT + o] - model.seen_events[o] + counter[CNT_ABANDONED + o]));
      end
    end
    if (model.tx_losses == 0) begin
      if (counter[CNT_INCOMPLETE] != model.seen_incomplete)
        fail($sformatf("%s: INCOMPLETE reads %0d, %0d incomplete events were sent", what, counter[CNT_INCOMPLETE],
                       model.seen_incomplete));
      if (counter[CNT_TIMEOUTS] != model.seen_timeouts)
        fail($sformatf("%s: TIMEOUTS reads %0d, %0d timed-out events were sent", what, counter[CNT_TIMEOUTS],
                       model.seen_timeouts));
      for (int o = 0; o < 2; o++)
        if (unsent_events[o] != 0) fail($sformatf("%s: %0d events never came out of out%0d", what, unsent_events[o], o));
    end else begin
      if (counter[CNT_INCOMPLETE] < model.seen_incomplete)
        fail($sformatf("%s: INCOMPLETE reads %0d, %0d incomplete events were sent", what, counter[CNT_INCOMPLETE],
                       model.seen_incomplete));
      if (counter[CNT_TIMEOUTS] < model.seen_timeouts)
        fail($sformatf("%s: TIMEOUTS reads %0d, %0d timed-out events were sent", what, counter[CNT_TIMEOUTS],
                       model.seen_timeouts));
    end

    expect_register(ADDR_FREE, 32'h3FF, IDLE_FREE, {what, ": FREE after the drain"});
    expect_register(ADDR_STATUS, 32'h001F_0000, 32'h0, {what, ": STATUS open events after the drain"});
    $display("%s: sent %0d + %0d events, %0d incomplete, %0d timed out", what, model.seen_events[0],
             model.seen_events[1], model.seen_incomplete, model.seen_timeouts);
  endtask

  // Configuration writes go to the model once the slice has taken them.
  task automatic set_control(logic [3:0] enables, int dest);
    write_register(ADDR_CONTROL, {19'd0, 5'(dest), 4'd0, enables});
    model.src_en = enables;
    model.dest_bit = dest;
  endtask

  task automatic set_timeout(int ticks);
    write_register(ADDR_TIMEOUT, 32'(ticks));
    model.timeout = ticks;
  endtask

  // ---------------------------------------------------------------------
  // link stops and resets

  function automatic bit started_before(int s, logic [31:0] number);
    if (current[s] != null) begin
      if (current[s].number != number && serial_le(current[s].number, number)) return 1'b1;
    end
    if (feed_on[s] && !feed_hold[s] && serial_le(next_number[s], number - 1)) return 1'b1;
    return 1'b0;
  endfunction

  // After a link restart each restarted source first sends a fragment without
  // payload, which is discarded and so clears no down bit. Then the restarted
  // sources rejoin one at a time: the source sends a new event X first, and
  // every other source starts X only after that, once all have finished the
  // events before X. A source that is still down skips X. Otherwise an event
  // could close as soon as the first restarted source arrives, with the rest
  // late, or lose its down bit and wait for the timeout.
  task automatic restart_sources(logic [3:0] sources);
    logic [31:0] number;
    real start;
    number = highest_started() + 1;
    for (int s = 0; s < 4; s++) begin
      if (!sources[s]) continue;
      queue[s].delete();
      queue[s].push_back(new_fragment(number, 0, 0));
      restart_hold[s] = 1'b1;
      resync[s] = 1'b0;
    end
    for (int r = 0; r < 4; r++) begin
      if (!sources[r]) continue;
      number = highest_started() + 1;
      barrier_on = 1'b1;
      barrier_number = number;
      barrier_sources = 4'b0001 << r;
      start = $realtime;
      forever begin
        bit busy;
        busy = queue[r].size() > 0 || current[r] != null;
        for (int s = 0; s < 4; s++) if (s != r && !restart_hold[s] && started_before(s, number)) busy = 1'b1;
        if (!busy || $realtime - start > 8000.0) break;
        #(20.0);
      end
      #(300.0);
      next_number[r] = number;
      restart_hold[r] = 1'b0;
      start = $realtime;
      forever begin
        bit busy;
        busy = 1'b0;
        if (feed_on[r]) begin
          if (serial_le(next_number[r], number)) busy = 1'b1;
          if (current[r] != null) begin
            if (current[r].number == number) busy = 1'b1;
          end
        end
        if (!busy || $realtime - start > 8000.0) break;
        #(20.0);
      end
      #(300.0);
      barrier_on = 1'b0;
    end
  endtask

  function automatic void hold_sources(logic [3:0] sources);
    for (int s = 0; s < 4; s++) if (sources[s]) resync[s] = 1'b1;
  endfunction

  task automatic wait_barrier();
    while (barrier_on) #(50.0);
  endtask

  // Stop one link clock with its lock low, restart it and measure the restart.
  task automatic stop_link(int domain, real down_ns);
    real t_down;
    real t_up;
    logic [3:0] sources;
    longint edges_at_up;
    sources = (domain == 0) ? 4'b0011 : (domain == 1) ? 4'b1100 : 4'b0000;
    t_down = $realtime;
    if (domain < 2) note_stop(domain, taken[2*domain].size() + taken[2*domain + 1].size());
    else note_stop(2, event_words[0].size() + event_words[1].size());
    if (domain == 0) rxa_lock = 1'b0;
    if (domain == 1) rxb_lock = 1'b0;
    if (domain == 2) tx_lock = 1'b0;
    reset_asserted(domain);
    if (domain < 2) begin
      hold_sources(sources);
      model.link_loss(sources, t_down, 1.0e30);
    end else begin
      model.tx_loss(t_down, 1.0e30);
    end
    #($urandom_range(8000) / 1000.0);
    if (domain == 0) rxa_run = 1'b0;
    if (domain == 1) rxb_run = 1'b0;
    if (domain == 2) tx_run = 1'b0;
    #(down_ns);
    if (domain == 0) rxa_run = 1'b1;
    if (domain == 1) rxb_run = 1'b1;
    if (domain == 2) tx_run = 1'b1;
    if (domain < 2) begin
      fork
        restart_sources(sources);
      join_none
    end
    #((2 + $urandom_range(4)) * LINK_NS + $urandom_range(9000) / 1000.0);
    t_up = $realtime;
    if (domain == 0) rxa_lock = 1'b1;
    if (domain == 1) rxb_lock = 1'b1;
    if (domain == 2) tx_lock = 1'b1;
    if (domain < 2) model.link_restart(sources, t_up);
    else model.tx_loss(t_down, t_up);

    // first word within 64 cycles of the restarted clock
    if (domain < 2) begin
      rx_restart(domain, domain);
    end else begin
      edges_at_up = tx_edges;
      first_valid_edge[0] = -1;
      first_valid_edge[1] = -1;
      while (tx_edges - edges_at_up <= RESTART_CYCLES + 1 && first_valid_edge[0] < 0 && first_valid_edge[1] < 0)
        @(posedge clk_tx);
      if (first_valid_edge[0] < 0 && first_valid_edge[1] < 0 && tx_pending(t_down))
        fail($sformatf("no output sends within %0d cycles of the clk_tx restart", RESTART_CYCLES));
      else if (first_valid_edge[0] >= 0 || first_valid_edge[1] >= 0) begin
        longint first;
        first = (first_valid_edge[0] >= 0) ? first_valid_edge[0] : first_valid_edge[1];
        if (first_valid_edge[1] >= 0 && first_valid_edge[1] < first) first = first_valid_edge[1];
        if (first - edges_at_up > restart_worst[2]) restart_worst[2] = first - edges_at_up;
        note_restart(2, first - edges_at_up);
      end
    end
  endtask

  longint restart_worst[3];

  // Stop figures by row: 0 clk_rxa, 1 clk_rxb, 2 clk_tx, 3 both rx clocks
  int last_stop = 0;
  int stop_count[4] = '{default: 0};
  int stop_busy[4] = '{default: 0};
  longint flight_total[4] = '{default: 0};
  int flight_most[4] = '{default: 0};
  longint restart_total[4] = '{default: 0};
  int restart_count[4] = '{default: 0};
  longint restart_most[4] = '{default: 0};
  int incomplete_count[4] = '{default: 0};
  longint lost_words[4] = '{default: 0};
  real stop_times[$];
  int stop_rows[$];
  longint first_take[4] = '{default: -1};

  function automatic void note_stop(int row, int flight);
    last_stop = row;
    stop_count[row]++;
    if (flight > 0) stop_busy[row]++;
    flight_total[row] += flight;
    if (flight > flight_most[row]) flight_most[row] = flight;
    stop_times.push_back($realtime);
    stop_rows.push_back(row);
  endfunction

  function automatic void note_restart(int row, longint cycles);
    restart_total[row] += cycles;
    restart_count[row]++;
    if (cycles > restart_most[row]) restart_most[row] = cycles;
  endfunction

  // An incomplete event counts against the link whose sources it lacks.
  function automatic void note_incomplete(logic [3:0] missing);
    if (missing == 0) return;
    if (last_stop == 3) incomplete_count[3]++;
    else begin
      if (missing[1:0] != 0) incomplete_count[0]++;
      if (missing[3:2] != 0) incomplete_count[1]++;
    end
  endfunction

  // The first word on both inputs of a restarted rx link, in cycles of its
  // clock from the lock rising. Both sources offer a fragment by then.
  task automatic rx_restart(int domain, int row);
    int s0;
    longint edges_at_up;
    longint cycles;
    s0 = 2 * domain;
    edges_at_up = rx_edges[s0];
    first_take[s0] = -1;
    first_take[s0 + 1] = -1;
    while ((first_take[s0] < 0 || first_take[s0 + 1] < 0) && rx_edges[s0] - edges_at_up <= RESTART_CYCLES + 1) begin
      if (domain == 0) @(posedge clk_rxa);
      else @(posedge clk_rxb);
      #(1.0);
    end
    if (first_take[s0] < 0 || first_take[s0 + 1] < 0) begin
      fail($sformatf("inputs of clk_%s take no word %0d cycles after the restart", domain ? "rxb" : "rxa",
                     RESTART_CYCLES));
      return;
    end
    cycles = (first_take[s0] > first_take[s0 + 1]) ? first_take[s0] : first_take[s0 + 1];
    cycles = cycles - edges_at_up;
    if (cycles > restart_worst[domain]) restart_worst[domain] = cycles;
    note_restart(row, cycles);
    if (cycles > RESTART_CYCLES)
      fail($sformatf("inputs of clk_%s take their first word %0d cycles after the restart", domain ? "rxb" : "rxa",
                     cycles));
  endtask

  // Words of required fragments that never came out, by the row of the stop
  // before their close. Events that an output abandoned at a tx stop are the
  // stopped domain's own loss, so an output's unsent events count only when
  // SENT and ABANDONED do not explain them.
  task automatic count_unsent_words();
    int unsent[2];
    int explained[2];
    logic [31:0] value;
    for (int o = 0; o < 2; o++) begin
      unsent[o] = 0;
      read_register(counter_address(CNT_SENT + o), value);
      explained[o] = int'(value) - model.seen_events[o];
      read_register(counter_address(CNT_ABANDONED + o), value);
      explained[o] += int'(value);
    end
    foreach (model.events[number]) begin
      event_item e;
      e = model.events[number];
      if (e.dead || e.seen || !e.closed || e.required == 0) continue;
      unsent[e.destination]++;
    end
    foreach (model.events[number]) begin
      event_item e;
      int row;
      e = model.events[number];
      if (e.dead || e.seen || !e.closed || e.required == 0) continue;
      if (unsent[e.destination] <= explained[e.destination]) continue;
      row = last_stop;
      foreach (stop_times[k]) if (stop_times[k] <= e.t_close) row = stop_rows[k];
      for (int s = 0; s < 4; s++) if (e.required[s]) lost_words[row] += e.fragment[s].payload.size();
    end
  endtask

  function automatic void print_stop_row(int row, string link, int abandoned);
    $display("stop_restart_row %s stops %0d mid_event %0d idle %0d flight_total %0d flight_max %0d lost_words %0d restart_worst %0d restart_mean %0.1f restart_count %0d incomplete %0d abandoned %0d late_total %0d late_max %0d",
             link, stop_count[row], stop_busy[row], stop_count[row] - stop_busy[row], flight_total[row],
             flight_most[row], lost_words[row], restart_most[row],
             restart_count[row] ? real'(restart_total[row]) / restart_count[row] : 0.0, restart_count[row],
             incomplete_count[row], abandoned, late_total, late_most);
  endfunction

  // ---------------------------------------------------------------------
  // restarts without coordination

  // A restarted source picks its next event when its port first shows ready,
  // as a front end that follows the trigger stream would. Sources that pick
  // within two link cycles of each other take the same event. The newest
  // event started by the sources in rejoin_follow sets the pick, and with
  // rejoin_current set the source takes that event itself instead of the one
  // after it, unless it has sent it already.
  bit rejoin[4] = '{default: 1'b0};
  logic [3:0] rejoin_follow = 4'hF;
  bit rejoin_current = 1'b0;
  bit free_restart = 1'b0;
  real pick_time = -1.0e9;
  logic [31:0] pick_number = '0;
  int late_round[4] = '{default: 0};
  real back_time[4] = '{default: 0.0};
  int late_total = 0;
  int late_most = 0;

  function automatic void rejoin_source(int s);
    logic [31:0] number;
    if ($realtime - pick_time <= 2.0 * LINK_NS) number = pick_number;
    else if (rejoin_current) number = highest_started(rejoin_follow);
    else number = highest_started(rejoin_follow) + 1;
    if (serial_le(number, last_started[s])) number = last_started[s] + 1;
    pick_time = $realtime;
    pick_number = number;
    next_number[s] = number;
    rejoin[s] = 1'b0;
    resync[s] = 1'b0;
  endfunction

  // Restarted sources race for the first event after a restart: whichever
  // message reaches the event table first closes it while the others are
  // still down. The model cannot tell which, so when a restarted source
  // closes an event that way, a fragment of it from another restarted source
  // within close_delay may have been first and is taken as optional, and the
  // closing fragment becomes optional too.
  bit [3:0] race_sources[logic [31:0]];
  real race_until[logic [31:0]];
  int race_first[logic [31:0]];

  function automatic bit link_back(int s);
    if (model.loss_end[s].size() == 0) return 1'b0;
    return model.loss_end[s][model.loss_end[s].size() - 1] < 1.0e29;
  endfunction

  function automatic bit race_fragment(int s, real now);
    logic [31:0] number;
    event_item e;
    fragment_item f;
    int first;
    number = taken[s][0];
    if (!free_restart || !race_sources.exists(number)) return 1'b0;
    if (!race_sources[number][s] || now > race_until[number] || !model.events.exists(number)) return 1'b0;
    e = model.events[number];
    if (e.dead || e.seen || e.fragment[s] != null || !fragment_crc_ok(taken[s]) || taken[s].size() < 3) return 1'b0;
    f = new();
    f.source = s;
    f.number = number;
    f.words = taken[s];
    for (int k = 1; k < taken[s].size() - 1; k++) f.payload.push_back(taken[s][k]);
    f.complete = 1'b1;
    f.good = 1'b1;
    f.t_first = taken_first[s];
    f.t_last = now;
    e.fragment[s] = f;
    e.optional[s] = 1'b1;
    model.down[s] = 1'b0;
    model.count(CNT_FRAGS + s, 0, 1);
    model.count(CNT_LATE, 0, 1);
    model.count(CNT_DROPS + s, 0, 1);
    first = race_first[number];
    if (first >= 0 && e.required[first]) begin
      e.required[first] = 1'b0;
      e.optional[first] = 1'b1;
      model.count_min[CNT_FRAGS + first] -= 1;
      model.count_max[CNT_DROPS + first] += 1;
      model.count_max[CNT_LATE] += 1;
    end
    if (model.verbose) $display("bench %0.3f: source %0d races for event %08x", now, s, number);
    return 1'b1;
  endfunction

  function automatic void note_race(int s, logic [31:0] number, bit was_down, real now);
    event_item e;
    bit [3:0] racing;
    if (!free_restart || race_sources.exists(number) || !model.events.exists(number)) return;
    e = model.events[number];
    if (!e.closed || e.t_close != now || e.fragment[s] == null) return;
    racing = '0;
    for (int k = 0; k < 4; k++)
      if (k != s && model.down[k] && model.src_en[k] && e.fragment[k] == null && link_back(k)) racing[k] = 1'b1;
    if (racing == 0) return;
    e.close_known = 1'b0;
    race_sources[number] = racing;
    race_until[number] = now + model.close_delay;
    race_first[number] = was_down ? s : -1;
  endfunction

  // A completed fragment goes to the model, and certain late drops after a
  // restart are counted. A restarted source is late only for events that
  // closed before its first fragment reached the event table, which clears
  // its down bit.
  function automatic void take_fragment(int s, real now);
    longint late_before;
    bit was_down;
    logic [31:0] record;
    if (resume_first[s] || resume_sources[s]) begin
      bit early;
      early = resume_first[s] || now < resume_until[s];
      resume_first[s] = 1'b0;
      if (resume_fragment(s, now, early)) return;
    end
    if (free_restart && back_time[s] < 0.0) back_time[s] = now;
    if (race_fragment(s, now)) return;
    late_before = model.count_min[CNT_LATE];
    was_down = model.down[s];
    model.fragment(s, taken[s], 1'b1, taken_first[s], now);
    if (free_restart && model.count_min[CNT_LATE] > late_before) begin
      late_round[s]++;
      record = model.late_number[s];
      if (model.events.exists(record) && model.events[record].t_close > back_time[s] + model.close_delay)
        fail($sformatf("source %0d event %08x is late behind event %08x, which closed %0.1f ns after the source was back",
                       s, taken[s][0], record, model.events[record].t_close - back_time[s]));
    end
    note_race(s, taken[s][0], was_down, now);
  endfunction

  // After a restart under load the restarted sources reach the event table
  // ahead of fragments that the other link sent earlier, so an event that the
  // model closed without a restarted source may still take its fragment. And
  // while the first fragment after the restart waits for a slot, its source
  // still counts as down, so events that the model holds open for it may
  // close without it. Fragments of the sources in resume_sources for events
  // closed in the model, and every fragment until resume_until, are taken as
  // optional: they may join or be late.
  bit resume_first[4] = '{default: 1'b0};
  logic [3:0] resume_sources = '0;
  real resume_until[4] = '{default: 0.0};

  function automatic bit resume_fragment(int s, real now, bit early);
    logic [31:0] number;
    event_item e;
    fragment_item f;
    number = taken[s][0];
    if (model.events.exists(number)) begin
      e = model.events[number];
      if (!e.dead && e.closed && !e.seen && e.fragment[s] == null && fragment_crc_ok(taken[s]) &&
          taken[s].size() >= 3) begin
        f = new();
        f.source = s;
        f.number = number;
        f.words = taken[s];
        for (int k = 1; k < taken[s].size() - 1; k++) f.payload.push_back(taken[s][k]);
        f.complete = 1'b1;
        f.good = 1'b1;
        f.t_first = taken_first[s];
        f.t_last = now;
        e.fragment[s] = f;
        e.optional[s] = 1'b1;
        e.close_known = 1'b0;
        model.down[s] = 1'b0;
        model.count(CNT_FRAGS + s, 0, 1);
        model.count(CNT_LATE, 0, 1);
        model.count(CNT_DROPS + s, 0, 1);
        if (model.verbose) $display("bench %0.3f: source %0d resumes with closed event %08x", now, s, number);
        return 1'b1;
      end
    end
    if (!early) return 1'b0;
    model.fragment(s, taken[s], 1'b1, taken_first[s], now);
    if (!model.events.exists(number)) return 1'b1;
    e = model.events[number];
    if (e.dead || !e.required[s]) return 1'b1;
    e.required[s] = 1'b0;
    e.optional[s] = 1'b1;
    e.close_known = 1'b0;
    model.count_min[CNT_FRAGS + s] -= 1;
    model.count_max[CNT_DROPS + s] += 1;
    model.count_max[CNT_LATE] += 1;
    return 1'b1;
  endfunction

  // late fragments of each source in one restart
  function automatic void count_late();
    for (int s = 0; s < 4; s++) begin
      late_total += late_round[s];
      if (late_round[s] > late_most) late_most = late_round[s];
      late_round[s] = 0;
    end
  endfunction

  task automatic restart_free(int domain, real delay_ns);
    logic [3:0] sources;
    sources = domain ? 4'b1100 : 4'b0011;
    #(delay_ns);
    if (domain == 0) rxa_run = 1'b1;
    else rxb_run = 1'b1;
    for (int s = 0; s < 4; s++)
      if (sources[s]) begin
        queue[s].delete();
        rejoin[s] = 1'b1;
      end
    #((2 + $urandom_range(4)) * LINK_NS + $urandom_range(9000) / 1000.0);
    if (domain == 0) rxa_lock = 1'b1;
    else rxb_lock = 1'b1;
    model.link_restart(sources, $realtime);
    rx_restart(domain, 3);
  endtask

  // Both rx links lose lock in the same instant, with every source inside a
  // fragment, and come back in the given order gap_ns apart.
  task automatic stop_both_rx(int first, real down_ns, real gap_ns);
    real t_down;
    real start;
    int flight;
    start = $realtime;
    while ($realtime - start < 2000.0 && (taken[0].size() == 0 || taken[1].size() == 0 || taken[2].size() == 0 ||
                                          taken[3].size() == 0))
      #(2.0);
    flight = 0;
    for (int s = 0; s < 4; s++) flight += taken[s].size();
    t_down = $realtime;
    note_stop(3, flight);
    for (int s = 0; s < 4; s++) back_time[s] = -1.0;
    rxa_lock = 1'b0;
    rxb_lock = 1'b0;
    reset_asserted(0);
    reset_asserted(1);
    hold_sources(4'hF);
    model.link_loss(4'hF, t_down, 1.0e30);
    #($urandom_range(8000) / 1000.0);
    rxa_run = 1'b0;
    rxb_run = 1'b0;
    #(down_ns);
    fork
      restart_free(first, 0.0);
      restart_free(1 - first, gap_ns);
    join
  endtask

  // true when an output has sent the header and a few words of an event
  function automatic bit inside_event(int o, bit long_only);
    int total;
    if (event_words[o].size() < 3) return 1'b0;
    total = 0;
    for (int s = 0; s < 4; s++) total += int'(event_words[o][0][32 + 7*s +: 7]);
    return !long_only || total >= 192;
  endfunction

  // an event that closed while clk_tx was stopped waits for the outputs
  function automatic bit tx_pending(real t_down);
    foreach (model.events[number]) begin
      if (model.events[number].dead || model.events[number].seen || !model.events[number].closed) continue;
      if (model.events[number].t_close > t_down && model.events[number].required != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Pulse lock inputs at their minimum length while the clocks run.
  task automatic pulse_locks(logic [2:0] domains);
    logic [3:0] sources;
    real t_down;
    sources = {{2{domains[1]}}, {2{domains[0]}}};
    t_down = $realtime;
    if (domains[0]) rxa_lock = 1'b0;
    if (domains[1]) rxb_lock = 1'b0;
    if (domains[2]) tx_lock = 1'b0;
    for (int d = 0; d < 3; d++) if (domains[d]) reset_asserted(d);
    if (sources != 0) begin
      hold_sources(sources);
      model.link_loss(sources, t_down, 1.0e30);
      fork
        restart_sources(sources);
      join_none
    end
    if (domains[2]) model.tx_loss(t_down, 1.0e30);
    #(LOCK_MIN_NS);
    if (domains[0]) rxa_lock = 1'b1;
    if (domains[1]) rxb_lock = 1'b1;
    if (domains[2]) tx_lock = 1'b1;
    if (sources != 0) model.link_restart(sources, $realtime);
    if (domains[2]) model.tx_loss(t_down, $realtime);
  endtask

  // rst_n: the model and the sources start again from nothing.
  function automatic void full_reset_state();
    logic [31:0] number;
    number = highest_started() + 1;
    model.full_reset();
    for (int s = 0; s < 4; s++) begin
      queue[s].delete();
      taken[s].delete();
      next_number[s] = number;
      resync[s] = 1'b0;
      restart_hold[s] = 1'b0;
    end
    for (int o = 0; o < 2; o++) event_words[o].delete();
    barrier_on = 1'b0;
  endfunction

  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    reset_asserted(3);
    full_reset_state();
    #(length_ns);
    rst_n = 1'b1;
    model.reset_done({~rxb_lock, ~rxb_lock, ~rxa_lock, ~rxa_lock}, $realtime);
  endtask

  // Wait until every port is ready after a reset.
  task automatic wait_ports_ready(string what);
    real start;
    start = $realtime;
    while (in_ready_pre !== 4'hF) begin
      #(LINK_NS);
      if ($realtime - start > RESTART_CYCLES * LINK_NS + 100.0) begin
        fail($sformatf("%s: inputs not ready %0d cycles after reset (ready %b)", what, RESTART_CYCLES, in_ready_pre));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // runs

  task automatic run_workload();
    longint window_words[4];
    longint window_edges[4];
    logic [31:0] free_cells;
    int events_first;
    int events_fill;
    real in_gbps;
    real out_gbps;
    longint drain_total;

    events_first = 16;
    events_fill = 14;
    length_mode = 0;
    ready_mode[0] = 1;
    ready_mode[1] = 1;

    // line rate with free outputs
    feed_last = base_number + events_first - 1;
    feed_limit = 1'b1;
    start_feed(base_number);
    // each input counted over its own clock cycles, 32 bits a word
    #(1000.0);
    for (int s = 0; s < 4; s++) begin
      window_words[s] = words_taken[s];
      window_edges[s] = rx_edges[s];
    end
    #(7000.0);
    in_gbps = 0.0;
    for (int s = 0; s < 4; s++)
      in_gbps += real'(words_taken[s] - window_words[s]) * 32.0 / (real'(rx_edges[s] - window_edges[s]) * LINK_NS);
    $display("FIGURE in_gbps %0.3f", in_gbps);
    if (in_gbps < RATE_TARGET_GBPS) fail($sformatf("in_gbps %0.3f below %0.2f", in_gbps, RATE_TARGET_GBPS));

    // fill the buffer behind stopped outputs
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    feed_last = base_number + events_first + events_fill - 1;
    begin
      // the fill ends when the sources are done or the slice holds them off
      longint taken_before;
      taken_before = -1;
      while (!(inputs_idle() && next_number[0] == feed_last + 1)) begin
        if (taken_before == words_taken[0] + words_taken[1] + words_taken[2] + words_taken[3]) break;
        taken_before = words_taken[0] + words_taken[1] + words_taken[2] + words_taken[3];
        #(2000.0);
      end
    end
    #(1500.0);
    read_register(ADDR_FREE, free_cells);
    $display("workload: %0d cells free before the drain", free_cells[9:0]);
    if (free_cells[9:0] > 384) fail($sformatf("workload: buffer not filled for the drain (%0d cells free)", free_cells[9:0]));

    // drain both outputs at once
    for (int o = 0; o < 2; o++) begin
      drain_target[o] = model.unsent(o, $realtime, 0.0, 1'b0);
      drain_done[o] = 0;
      drain_words[o] = 0;
      drain_end[o] = 0.0;
    end
    $display("workload: drain of %0d and %0d events", drain_target[0], drain_target[1]);
    @(posedge clk_tx);
    drain_start = $realtime + LINK_NS;
    measure_drain = 1'b1;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    drain(2000.0, 40000.0, "workload");
    measure_drain = 1'b0;
    begin
      real t_end;
      t_end = (drain_end[0] < drain_end[1]) ? drain_end[0] : drain_end[1];
      if (drain_end[0] == 0.0 || drain_end[1] == 0.0 || t_end <= drain_start) begin
        fail("workload: drain window not measured");
        out_gbps = 0.0;
      end else begin
        drain_total = drain_words[0] + drain_words[1];
        out_gbps = real'(drain_total) * 64.0 / (t_end + LINK_NS - drain_start);
      end
    end
    $display("FIGURE out_gbps %0.3f", out_gbps);
    if (out_gbps < RATE_TARGET_GBPS) fail($sformatf("out_gbps %0.3f below %0.2f", out_gbps, RATE_TARGET_GBPS));
    final_checks("workload");
  endtask

  task automatic run_fixed();
    logic [31:0] free_cells;
    int lowest_free;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    lowest_free = 512;
    fixed_lengths = '{9, 10, 11, 17};
    fixed_count = 10;
    length_mode = 1;
    feed_limit = 1'b1;
    feed_last = base_number + 4 * fixed_count - 1;
    start_feed(base_number);
    for (int k = 0; k < 4; k++) begin
      logic [31:0] first;
      real t0;
      longint words0;
      longint stalls0;
      longint stalls;
      real rate;
      first = base_number + k * fixed_count;
      while (serial_le(next_number[0], first + 1)) #(20.0);
      t0 = last_word_time[0];
      words0 = words_taken[0];
      stalls0 = stall_cycles[0] + stall_cycles[1] + stall_cycles[2] + stall_cycles[3];
      max_close_delay = 0.0;
      while (serial_le(next_number[0], first + fixed_count - 1) || busy_with(0, first + fixed_count - 1)) begin
        read_register(ADDR_FREE, free_cells);
        if (free_cells[9:0] < lowest_free) lowest_free = free_cells[9:0];
      end
      rate = real'(words_taken[0] - words0) * LINK_NS / (last_word_time[0] - t0);
      stalls = stall_cycles[0] + stall_cycles[1] + stall_cycles[2] + stall_cycles[3] - stalls0;
      $display("fixed: %0d payload words, input rate %0.4f of line rate, %0d stall cycles, lowest FREE %0d",
               fixed_lengths[k], rate, stalls, lowest_free);
      if (stalls != 0)
        fail($sformatf("fixed: %0d-word fragments stalled the inputs for %0d cycles", fixed_lengths[k], stalls));
      if (lowest_free < 512 - 128)
        fail($sformatf("fixed: buffer filling at %0d-word fragments (%0d free)", fixed_lengths[k], lowest_free));
    end
    drain(2000.0, 20000.0, "fixed");
    $display("fixed: longest delay from the final fragment to the header %0.1f ns", max_close_delay);
    if (max_close_delay > 1000.0) fail($sformatf("fixed: outputs fall behind, %0.1f ns to a header", max_close_delay));

    // One-word payloads, where the event table and not the link sets the rate
    begin
      logic [31:0] first;
      real t0[4];
      longint words0[4];
      real rate;
      real lowest_rate;
      fixed_lengths = '{1};
      first = base_number + 4 * fixed_count;
      feed_last = first + 59;
      start_feed(first);
      for (int s = 0; s < 4; s++) begin
        while (serial_le(next_number[s], first + 9)) #(4.0);
        t0[s] = last_word_time[s];
        words0[s] = words_taken[s];
      end
      while (!inputs_idle() || serial_le(next_number[0], feed_last)) #(20.0);
      lowest_rate = 1.0;
      for (int s = 0; s < 4; s++) begin
        rate = real'(words_taken[s] - words0[s]) * LINK_NS / (last_word_time[s] - t0[s]);
        if (rate < lowest_rate) lowest_rate = rate;
      end
      $display("fixed: 1 payload word, lowest input rate %0.4f of line rate", lowest_rate);
      if (lowest_rate < ONE_WORD_RATE)
        fail($sformatf("fixed: 1-word fragments taken at %0.4f of line rate, %0.2f expected", lowest_rate,
                       ONE_WORD_RATE));
    end
    drain(2000.0, 20000.0, "fixed: one word");
    final_checks("fixed");
  endtask

  // A one-word fragment takes one cell, so the one-word window opens only
  // after more than 512 fragments, when every cell comes back through the
  // free list. Discard windows are 20 us per length, so that all twelve fit
  // well inside the watchdog.
  localparam int BUFFER_CELLS = 512;
  localparam real ONE_WORD_LEAD_NS = 20000.0;
  localparam real ONE_WORD_WINDOW_NS = 100000.0;
  localparam real DISCARD_LEAD_NS = 2000.0;
  localparam real DISCARD_WINDOW_NS = 20000.0;
  localparam real DISCARD_RATE = 0.99;

  bit discard_on = 1'b0;
  bit discard_bad = 1'b0;
  int discard_words = 2;
  real lowest_discard_rate = 1.0;

  function automatic longint fragments_total();
    return fragments_done[0] + fragments_done[1] + fragments_done[2] + fragments_done[3];
  endfunction

  // words taken over cycles with valid high, since the marks
  function automatic real input_rate(int s, longint words_mark, longint stalls_mark);
    longint words;
    longint offered;
    words = words_taken[s] - words_mark;
    offered = words + stall_cycles[s] - stalls_mark;
    if (offered == 0) return 0.0;
    return real'(words) / real'(offered);
  endfunction

  task automatic rates_one_word();
    longint fragments_mark;
    longint words_mark[4];
    longint stalls_mark[4];
    real rate;
    real lowest;

    ready_mode[0] = 1;
    ready_mode[1] = 1;
    set_control(4'hF, 0);
    fixed_lengths = '{1};
    fixed_count = 1;
    length_mode = 1;
    feed_limit = 1'b1;
    feed_last = base_number + 32'h0100_0000;
    fragments_mark = fragments_total();
    start_feed(base_number);

    #(ONE_WORD_LEAD_NS);
    if (fragments_total() - fragments_mark <= BUFFER_CELLS)
      fail($sformatf("rates: only %0d one-word fragments taken before the window", fragments_total() - fragments_mark));
    $display("rates: one word, window opens after %0d fragments", fragments_total() - fragments_mark);
    for (int s = 0; s < 4; s++) begin
      words_mark[s] = words_taken[s];
      stalls_mark[s] = stall_cycles[s];
    end
    #(ONE_WORD_WINDOW_NS);

    lowest = 1.0;
    for (int s = 0; s < 4; s++) begin
      rate = input_rate(s, words_mark[s], stalls_mark[s]);
      $display("rates: one word, in%0d takes %0.4f of line rate (%0d words, %0d stall cycles)", s, rate,
               words_taken[s] - words_mark[s], stall_cycles[s] - stalls_mark[s]);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE one_word_rate %0.4f", lowest);
    if (lowest < ONE_WORD_RATE)
      fail($sformatf("rates: one-word fragments taken at %0.4f of line rate, %0.2f expected", lowest, ONE_WORD_RATE));

    // every source ends on the same event
    feed_last = highest_started();
    drain(2000.0, 20000.0, "rates: one word");
    stop_feed();
    final_checks("rates: one word");
  endtask

  // Keep two fragments queued at every source while discard_on is set.
  task automatic discard_feed();
    logic [31:0] number[4];
    for (int s = 0; s < 4; s++) number[s] = base_number;
    while (discard_on) begin
      for (int s = 0; s < 4; s++)
        while (queue[s].size() < 2) begin
          link_fragment f;
          int index;
          f = new_fragment(number[s], discard_words, 0);
          index = f.words.size() - 1;
          if (discard_bad) f.words[index] ^= 32'h0000_0001;
          push(s, f);
          number[s]++;
        end
      #(LINK_NS);
    end
  endtask

  task automatic rates_discard(bit bad);
    int lengths[6] = '{2, 3, 4, 8, 16, 64};
    string what;
    int counter;
    longint fragments_mark;
    longint count_mark;
    longint drops_mark[4];
    longint done_mark[4];
    logic [31:0] value;
    real start;
    real idle_time;

    what = bad ? "bad CRC" : "disabled sources";
    counter = bad ? CNT_BAD : CNT_OFF;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    set_control(bad ? 4'hF : 4'h0, 0);
    read_register(counter_address(counter), value);
    count_mark = value;
    for (int s = 0; s < 4; s++) begin
      read_register(counter_address(CNT_DROPS + s), value);
      drops_mark[s] = value;
      done_mark[s] = fragments_done[s];
    end
    fragments_mark = fragments_total();

    discard_bad = bad;
    discard_words = lengths[0];
    discard_on = 1'b1;
    fork
      discard_feed();
    join_none
    foreach (lengths[k]) begin
      longint words_mark[4];
      longint stalls_mark[4];
      real rate[4];
      real lowest;

      // the queued fragments of the last length are dropped, the current ones end
      discard_words = lengths[k];
      for (int s = 0; s < 4; s++) queue[s].delete();
      #(DISCARD_LEAD_NS);
      for (int s = 0; s < 4; s++) begin
        words_mark[s] = words_taken[s];
        stalls_mark[s] = stall_cycles[s];
      end
      #(DISCARD_WINDOW_NS);

      lowest = 1.0;
      for (int s = 0; s < 4; s++) begin
        rate[s] = input_rate(s, words_mark[s], stalls_mark[s]);
        if (rate[s] < lowest) lowest = rate[s];
      end
      $display("rates: %s, %0d payload words, inputs take %0.4f %0.4f %0.4f %0.4f of line rate", what, lengths[k],
               rate[0], rate[1], rate[2], rate[3]);
      if (lowest < lowest_discard_rate) lowest_discard_rate = lowest;
      if (lowest < DISCARD_RATE)
        fail($sformatf("rates: %s with %0d payload words taken at %0.4f of line rate, %0.2f expected", what,
                       lengths[k], lowest, DISCARD_RATE));
    end

    discard_on = 1'b0;
    for (int s = 0; s < 4; s++) queue[s].delete();
    start = $realtime;
    while (!inputs_idle() && $realtime - start < 40000.0) #(100.0);
    if (!inputs_idle()) fail($sformatf("rates: %s, inputs still busy 40 us after the last fragment", what));
    idle_time = $realtime - start;

    // every discarded cell returns to the free list
    start = $realtime;
    forever begin
      read_register(ADDR_FREE, value);
      if (value[9:0] == IDLE_FREE || $realtime - start > 20000.0) break;
      #(200.0);
    end
    $display("rates: %s, %0d fragments discarded, inputs idle after %0.1f us, FREE %0d after %0.1f us more", what,
             fragments_total() - fragments_mark, idle_time / 1000.0, value[9:0], ($realtime - start) / 1000.0);
    if (value[9:0] != IDLE_FREE)
      fail($sformatf("rates: %s, FREE reads %0d 20 us after the traffic, %0d when idle", what, value[9:0], IDLE_FREE));

    read_register(counter_address(counter), value);
    if (value - count_mark != fragments_total() - fragments_mark)
      fail($sformatf("rates: %s, counter %0d grew by %0d for %0d fragments", what, counter, value - count_mark,
                     fragments_total() - fragments_mark));
    for (int s = 0; s < 4; s++) begin
      read_register(counter_address(CNT_DROPS + s), value);
      if (value - drops_mark[s] != fragments_done[s] - done_mark[s])
        fail($sformatf("rates: %s, DROPS%0d grew by %0d for %0d fragments", what, s, value - drops_mark[s],
                       fragments_done[s] - done_mark[s]));
    end
    final_checks({"rates: ", what});
  endtask

  task automatic run_rates();
    rates_one_word();
    rates_discard(1'b0);
    rates_discard(1'b1);
    $display("FIGURE discard_rate %0.4f", lowest_discard_rate);
  endtask

  task automatic run_latency();
    int lengths[12] = '{1, 8, 9, 2, 16, 33, 64, 5, 17, 40, 3, 11};
    logic [31:0] number;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    number = base_number;
    max_latency = 0.0;
    foreach (lengths[k]) begin
      link_fragment f[4];
      // the rx clocks differ in phase, so fragments of one clock start one cycle apart to end together
      wait_ns($urandom_range(40000) / 1000.0);
      @(posedge clk_rxa);
      for (int s = 0; s < 4; s++) begin
        f[s] = new_fragment(number, lengths[k], 0);
        push(s, f[s]);
      end
      #(1500.0);
      number++;
    end
    drain(1000.0, 5000.0, "latency");
    $display("FIGURE latency_ns %0.1f", max_latency);
    if (latency_count != $size(lengths))
      fail($sformatf("latency: %0d of %0d events measured", latency_count, $size(lengths)));
    if (max_latency > LATENCY_LIMIT_NS) fail($sformatf("latency_ns %0.1f above %0.0f", max_latency, LATENCY_LIMIT_NS));

    // With source 1 alone enabled, its message closes the event at once, and
    // the idle output reaches the fragment's last cell while the input is
    // still writing it.
    set_control(4'b0010, 0);
    for (int k = 0; k < 30; k++) begin
      push(1, new_fragment(number, (k % 3 == 2) ? 16 : 8, 0));
      number++;
      #(400.0 + $urandom_range(200));
    end
    drain(1000.0, 10000.0, "latency: single source");
    set_control(4'hF, 0);
    final_checks("latency");
  endtask

  task automatic run_stop_restart();
    int order[$];
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    length_mode = 6;
    set_timeout(24);
    feed_limit = 1'b0;
    start_feed(base_number);
    #(2000.0);
    for (int k = 0; k < 20; k++) begin
      order.delete();
      order.push_back(0);
      order.push_back(1);
      order.push_back(2);
      order.shuffle();
      foreach (order[j]) begin
        int domain;
        bit idle;
        domain = order[j];
        idle = (k % 4) == 3;
        wait_barrier();
        if (domain == 2 && k >= 14) length_mode = 2;
        else length_mode = 6;
        if (idle) begin
          if (domain < 2) begin
            // the link finishes its fragments and stays quiet
            logic [3:0] sources;
            sources = domain ? 4'b1100 : 4'b0011;
            for (int s = 0; s < 4; s++) if (sources[s]) feed_hold[s] = 1'b1;
            while (current[2*domain] != null || current[2*domain + 1] != null) #(20.0);
            #(500.0);
            stop_link(domain, 100.0 + $urandom_range(500));
            for (int s = 0; s < 4; s++) feed_hold[s] = 1'b0;
          end else begin
            for (int s = 0; s < 4; s++) feed_hold[s] = 1'b1;
            while (!inputs_idle()) #(20.0);
            #(1500.0);
            stop_link(2, 100.0 + $urandom_range(500));
            for (int s = 0; s < 4; s++) feed_hold[s] = 1'b0;
          end
        end else begin
          if (domain == 2) begin
            // stop the outputs inside an event, a large one in the last rounds
            real start;
            start = $realtime;
            while ($realtime - start < 4000.0 && !(inside_event(0, k >= 14) || inside_event(1, k >= 14))) #(4.0);
            if (k >= 14 && !inside_event(0, 1'b1) && !inside_event(1, 1'b1))
              fail("stop_restart: no large event at the outputs to stop clk_tx in");
          end else begin
            real start;
            #($urandom_range(600));
            start = $realtime;
            while ($realtime - start < 2000.0 && taken[2*domain].size() == 0 && taken[2*domain + 1].size() == 0) #(2.0);
          end
          stop_link(domain, 100.0 + $urandom_range(500));
        end
        #(300.0 + $urandom_range(700));
      end
    end
    stop_feed();
    drain(24 * 205.0 + 3000.0, 40000.0, "stop_restart");
    $display("stop_restart: worst restart %0d clk_rxa, %0d clk_rxb, %0d clk_tx cycles", restart_worst[0],
             restart_worst[1], restart_worst[2]);
    final_checks("stop_restart");
    count_unsent_words();
    begin
      logic [31:0] abandoned[2];
      read_register(counter_address(CNT_ABANDONED), abandoned[0]);
      read_register(counter_address(CNT_ABANDONED + 1), abandoned[1]);
      print_stop_row(0, "clk_rxa", 0);
      print_stop_row(1, "clk_rxb", 0);
      print_stop_row(2, "clk_tx", int'(abandoned[0] + abandoned[1]));
    end
  endtask

  // Both rx clocks stopped together under full load and restarted in either
  // order, at once or apart, with no coordination between the sources.
  task automatic run_stop_both();
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    length_mode = 6;
    set_timeout(24);
    feed_limit = 1'b0;
    free_restart = 1'b1;
    start_feed(base_number);
    #(2000.0);
    for (int s = 0; s < 4; s++) late_round[s] = 0;
    for (int k = 0; k < 12; k++) begin
      real gap;
      gap = (k < 4) ? 0.0 : 20.0 + $urandom_range(3000);
      stop_both_rx(k % 2, 100.0 + $urandom_range(500), gap);
      #(2000.0 + $urandom_range(1000));
      count_late();
    end
    stop_feed();
    drain(24 * 205.0 + 3000.0, 40000.0, "stop_both");
    count_late();
    final_checks("stop_both");
    count_unsent_words();
    print_stop_row(3, "clk_rxa+clk_rxb", 0);
  endtask

  task automatic run_resets();
    int kinds[$];

    // an event right after the power-on reset
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    for (int s = 0; s < 4; s++) push(s, new_fragment(base_number - 2, 5, 0));
    for (int s = 0; s < 4; s++) push(s, new_fragment(base_number - 1, 5, 0));
    #(2000.0);
    if (!model.events[base_number - 2].seen || !model.events[base_number - 1].seen)
      fail("resets: no event sent after the power-on reset, which was asserted before the clocks ran");

    ready_mode[0] = 1;
    ready_mode[1] = 2;
    ready_percent = 90;
    length_mode = 4;
    set_timeout(24);
    feed_limit = 1'b0;
    start_feed(base_number);
    for (int k = 0; k < 6; k++) for (int r = 0; r < 4; r++) kinds.push_back(k);
    kinds.shuffle();
    foreach (kinds[k]) begin
      int kind;
      real offset;
      kind = kinds[k];
      #(300.0 + $urandom_range(1200));
      wait_barrier();
      // step through the cycles of a transfer between clocks
      offset = (k % 24) * 2.7 + $urandom_range(1000) / 1000.0;
      if (kind == 2) begin
        real start;
        start = $realtime;
        while (!(out_valid_pre[0] && out_last_pre[0]) && $realtime - start < 2000.0) @(posedge clk_tx);
      end else begin
        @(posedge clk_rxa iff (in_valid[0] && in_last[0]));
      end
      #(offset);
      case (kind)
        0, 1, 2: pulse_locks(3'b001 << kind);
        3: begin
          // rst_n, then an access in the first register cycle after it
          fork
            begin
              real accepted;
              logic [31:0] data;
              rst_n = 1'b0;
              reset_asserted(3);
              full_reset_state();
              #(RESET_MIN_NS);
              fork
                begin
                  real write_time;
                  axi_write(ADDR_TIMEOUT, 32'd24, 4'hF, 1'b1, write_time);
                  model.timeout = 24;
                end
                begin
                  real read_time;
                  logic [31:0] id;
                  axi_read(ADDR_ID, 1'b1, id, read_time);
                  if (id !== ID_VALUE) fail($sformatf("resets: ID reads %08x after rst_n", id));
                end
                begin
                  #(0.5);
                  rst_n = 1'b1;
                end
              join
            end
          join
        end
        4: begin
          pulse_locks(3'b111);
        end
        default: begin
          // every reset at once, each at its own minimum length
          fork
            begin
              rst_n = 1'b0;
              reset_asserted(3);
              full_reset_state();
              rxa_lock = 1'b0;
              rxb_lock = 1'b0;
              tx_lock = 1'b0;
              #(LOCK_MIN_NS);
              rxa_lock = 1'b1;
              rxb_lock = 1'b1;
              tx_lock = 1'b1;
              #(RESET_MIN_NS - LOCK_MIN_NS);
              fork
                begin
                  real write_time;
                  axi_write(ADDR_TIMEOUT, 32'd24, 4'hF, 1'b1, write_time);
                  model.timeout = 24;
                end
                begin
                  real read_time;
                  logic [31:0] control;
                  axi_read(ADDR_CONTROL, 1'b1, control, read_time);
                  if (control[12:0] !== 13'h000F) fail($sformatf("resets: CONTROL reads %08x after rst_n", control));
                end
                begin
                  #(0.5);
                  rst_n = 1'b1;
                end
              join
            end
          join
        end
      endcase
      if (kind < 3) begin
        // a register read in the first cycle after a lock reset
        logic [31:0] status;
        real read_time;
        axi_read(ADDR_STATUS, 1'b1, status, read_time);
      end
    end
    run_reset_phases();
    stop_feed();
    ready_mode[1] = 1;
    drain(24 * 205.0 + 3000.0, 40000.0, "resets");
    final_checks("resets");
    run_test_mode();
  endtask

  // Each reset at its minimum length, alone and together, stepped through a
  // transfer between clocks. The pulse starts 0 to 57.6 ns after a word
  // crosses, which is four link and five core cycles, so it lands at least
  // twice in every cycle of the pointer synchronizers on both sides.
  localparam int PHASE_STEPS = 10;
  localparam real PHASE_STEP_NS = 6.4;
  localparam int RESET_KINDS = 6;

  int first_cycle_offers[RESET_KINDS];

  // Count the ports that offer a transfer at the first edge after a reset ends
  task automatic watch_first_cycle(int kind);
    fork
      begin
        case (kind)
          1: begin
            @(posedge clk_rxb);
            if (in_valid[2] || in_valid[3]) first_cycle_offers[kind]++;
          end
          2: begin
            @(posedge clk_tx);
            if (out_ready[0] || out_ready[1]) first_cycle_offers[kind]++;
          end
          default: begin
            @(posedge clk_rxa);
            if (in_valid[0] || in_valid[1]) first_cycle_offers[kind]++;
          end
        endcase
      end
    join_none
  endtask

  task automatic reset_with_access(int kind);
    if (kind == 3 || kind == 5) begin
      rst_n = 1'b0;
      reset_asserted(3);
      full_reset_state();
      if (kind == 5) begin
        rxa_lock = 1'b0;
        rxb_lock = 1'b0;
        tx_lock = 1'b0;
        #(LOCK_MIN_NS);
        rxa_lock = 1'b1;
        rxb_lock = 1'b1;
        tx_lock = 1'b1;
        #(RESET_MIN_NS - LOCK_MIN_NS);
      end else begin
        #(RESET_MIN_NS);
      end

      // register write and read presented as rst_n rises
      fork
        begin
          real write_time;
          axi_write(ADDR_TIMEOUT, 32'd24, 4'hF, 1'b1, write_time);
          model.timeout = 24;
        end
        begin
          real read_time;
          logic [31:0] id;
          axi_read(ADDR_ID, 1'b1, id, read_time);
          if (id !== ID_VALUE) fail($sformatf("reset phases: ID reads %08x after rst_n", id));
        end
        begin
          #(0.5);
          rst_n = 1'b1;
          watch_first_cycle(kind);
        end
      join
    end else begin
      logic [31:0] status;
      real read_time;
      pulse_locks(kind == 4 ? 3'b111 : 3'b001 << kind);
      watch_first_cycle(kind);
      axi_read(ADDR_STATUS, 1'b1, status, read_time);
    end
  endtask

  task automatic run_reset_phases();
    for (int kind = 0; kind < RESET_KINDS; kind++) first_cycle_offers[kind] = 0;
    for (int step = 0; step < PHASE_STEPS; step++) begin
      for (int kind = 0; kind < RESET_KINDS; kind++) begin
        real start;
        #(300.0 + $urandom_range(1200));
        wait_barrier();

        // a word crossing into the core, or out of it for the tx reset
        start = $realtime;
        if (kind == 2) begin
          while (!(out_valid_pre[0] && out_last_pre[0]) && $realtime - start < 2000.0) @(posedge clk_tx);
        end else if (kind == 1) begin
          while (!(in_valid[2] && in_ready_pre[2] === 1'b1) && $realtime - start < 2000.0) @(posedge clk_rxb);
        end else begin
          while (!(in_valid[0] && in_ready_pre[0] === 1'b1) && $realtime - start < 2000.0) @(posedge clk_rxa);
        end
        #(step * PHASE_STEP_NS + $urandom_range(1000) / 1000.0);
        reset_with_access(kind);
      end
    end

    #(2 * LINK_NS);
    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      $display("reset phases: kind %0d, %0d of %0d pulses with a transfer offered in the first cycle after", kind,
               first_cycle_offers[kind], PHASE_STEPS);
      if (first_cycle_offers[kind] == 0) fail($sformatf("reset phases: kind %0d never offered a transfer in the first cycle", kind));
    end
  endtask

  // Test mode with scan_en low: the functional clocks stop, scan_clk drives
  // every domain, and traffic and registers still work.
  task automatic park_clocks(bit scan);
    core_run = 1'b0;
    rxa_run = 1'b0;
    rxb_run = 1'b0;
    tx_run = 1'b0;
    scan_run = 1'b0;
    #(SCAN_NS);
    test_mode = scan;
    #(SCAN_NS);
    if (scan) begin
      scan_run = 1'b1;
    end else begin
      core_run = 1'b1;
      rxa_run = 1'b1;
      rxb_run = 1'b1;
      tx_run = 1'b1;
    end
  endtask

  task automatic run_test_mode();
    logic [31:0] number;
    logic [31:0] data;
    real start;

    rst_n = 1'b0;
    reset_asserted(3);
    full_reset_state();
    park_clocks(1'b1);
    model.core_ns = SCAN_NS;
    number = highest_started() + 1;
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (int k = 0; k < 8; k++) begin
      push_event(number, 2 + $urandom_range(20), 4'b1111);
      number++;
    end

    // In test mode rst_n releases every flop at once, so it rises between edges.
    repeat (4) @(posedge scan_clk);
    #(SCAN_NS / 4.0);
    rst_n = 1'b1;
    start = $realtime;
    while (in_ready_pre !== 4'hF && $realtime - start < RESTART_CYCLES * SCAN_NS) @(posedge scan_clk);
    if (in_ready_pre !== 4'hF) fail($sformatf("test mode: inputs not ready %0d scan_clk cycles after reset (ready %b)",
                                              RESTART_CYCLES, in_ready_pre));
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "test mode: ID");
    set_timeout(40);
    expect_register(ADDR_TIMEOUT, 32'hFFFF_FFFF, 32'd40, "test mode: TIMEOUT");
    drain(3000.0, 40000.0, "test mode");
    read_register(ADDR_STATUS, data);
    if (data[9:4] !== 6'h3F) fail($sformatf("test mode: STATUS reads %08x, every link should be up", data));
    final_checks("test mode");
    if (model.seen_events[0] + model.seen_events[1] != 8)
      fail($sformatf("test mode: %0d of 8 events sent", model.seen_events[0] + model.seen_events[1]));

    // back to the functional clocks
    rst_n = 1'b0;
    reset_asserted(3);
    full_reset_state();
    park_clocks(1'b0);
    model.core_ns = core_ns;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    wait_ports_ready("after test mode");
    number = highest_started() + 1;
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (int k = 0; k < 4; k++) begin
      push_event(number, 2 + $urandom_range(20), 4'b1111);
      number++;
    end
    drain(2000.0, 10000.0, "after test mode");
    final_checks("after test mode");
  endtask

  task automatic run_crc_errors();
    logic [31:0] number;
    longint sent_words[4];
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    ready_percent = 80;
    set_timeout(4);
    number = base_number;
    for (int s = 0; s < 4; s++) sent_words[s] = 0;
    for (int k = 0; k < 28; k++) begin
      int n;
      longint front;
      n = 1 + $urandom_range(63);
      front = 0;
      for (int s = 0; s < 4; s++) if (sent_words[s] > front) front = sent_words[s];
      for (int s = 0; s < 4; s++) begin
        link_fragment f;
        f = new_fragment(number, n, 0);
        case (k)
          2: if (s == 1) begin
            int index;
            index = 1 + $urandom_range(n - 1);
            f.words[index] ^= 32'h0000_0400;
          end
          4: if (s == 2) f.words[0] ^= 32'h8000_0000;
          6: if (s == 3) f = new_fragment(number, 0, 0);
          8: if (s == 0) begin
            f = new_fragment(number, 0, 0);
            void'(f.words.pop_back());
          end
          10: if (s == 1) f = new_fragment(number, 65, 0);
          12: if (s == 2) f = new_fragment(number, 100, 0);
          14: if (s == 0) begin
            int index;
            index = f.words.size() - 1;
            f.words[index] ^= 32'h0000_0001;
          end
          16: if (s == 3) f.words[0] ^= 32'h0000_0002;
          18: if (s == 1) f.words[1] ^= 32'h0001_0000;
          default: ;
        endcase
        // idle cycles keep the fragments of one event starting together
        f.gap = int'(front - sent_words[s]);
        sent_words[s] = front + f.words.size();
        push(s, f);
      end
      number++;
    end
    while (!inputs_idle()) #(200.0);
    drain(4000.0, 20000.0, "crc_errors");
    final_checks("crc_errors");
    expect_register(counter_address(CNT_BAD), 32'hFFFF_FFFF, 32'd9, "crc_errors: BAD_FRAGS");
    expect_register(counter_address(CNT_INCOMPLETE), 32'hFFFF_FFFF, 32'd9, "crc_errors: INCOMPLETE");
    // An event that lacks a bad fragment closes when its source's next good
    // fragment arrives, or by timeout if that comes first.
    begin
      logic [31:0] timeouts;
      read_register(counter_address(CNT_TIMEOUTS), timeouts);
      if (timeouts > 9) fail($sformatf("crc_errors: TIMEOUTS reads %0d, at most 9 expected", timeouts));
    end
    for (int s = 0; s < 4; s++) begin
      int dropped;
      dropped = (s == 0) ? 2 : (s == 1) ? 3 : 2;
      expect_register(counter_address(CNT_DROPS + s), 32'hFFFF_FFFF, 32'(dropped),
                      $sformatf("crc_errors: DROPS%0d", s));
    end
  endtask

  task automatic run_timeout();
    logic [31:0] number;
    link_fragment f;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    set_timeout(3);
    number = base_number;

    // missing source: source 3 skips every other event
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (int k = 0; k < 6; k++) begin
      push_event(number, 4 + $urandom_range(20), k[0] ? 4'b1111 : 4'b0111);
      number++;
    end
    drain(3000.0, 10000.0, "timeout: missing source");

    // late fragment, then a newer one that clears the late record
    for (int s = 0; s < 3; s++) push(s, new_fragment(number, 6, 0));
    #(2600.0);
    push(3, new_fragment(number, 6, 0));
    for (int s = 0; s < 4; s++) push(s, new_fragment(number + 1, 7, 0));
    number += 2;
    drain(3000.0, 10000.0, "timeout: late fragment");

    // a disabled source keeps sending
    set_control(4'b0111, 0);
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (int k = 0; k < 24; k++) begin
      push_event(number, 2 + $urandom_range(10), 4'b1111);
      number++;
    end
    drain(3000.0, 20000.0, "timeout: disabled source");
    set_control(4'b1111, 0);
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (int k = 0; k < 4; k++) begin
      push_event(number, 2 + $urandom_range(10), 4'b1111);
      number++;
    end
    drain(3000.0, 10000.0, "timeout: enabled again");

    // a second fragment of one source for one open event
    push(1, new_fragment(number, 4, 0));
    push(1, new_fragment(number, 4, 0));
    f = new_fragment(number, 3, 14);
    push(0, f);
    push(2, new_fragment(number, 3, 14));
    push(3, new_fragment(number, 3, 14));
    number++;
    for (int s = 0; s < 4; s++) push(s, new_fragment(number, 5, 0));
    number++;
    drain(3000.0, 10000.0, "timeout: second fragment");

    // The disabled source's one-word fragments end with two-cell fragments
    // of the others, so its link entry waits behind theirs and its cell goes
    // to the reclaim walker at once.
    set_control(4'b1011, 0);
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (int k = 0; k < 30; k++) begin
      int lengths[4];
      int others;
      others = (k % 4 == 3) ? 17 : 9;
      lengths = '{others, others, 1, others};
      push_event_ending(number, lengths);
      number++;
    end
    drain(3000.0, 20000.0, "timeout: disabled source behind link entries");
    set_control(4'b1111, 0);

    // The last fragment comes at a later offset in each event, so that some
    // reach the table in the cycle in which the scanner times the event out.
    set_timeout(1);
    for (int k = 0; k < 48; k++) begin
      wait_ns($urandom_range(25600) / 1000.0);
      for (int s = 0; s < 3; s++) push(s, new_fragment(number, 3, 0));
      push(3, new_fragment(number, 3, 6 + k / 2));
      number++;
      #(1200.0);
    end
    drain(3000.0, 10000.0, "timeout: racing fragment");

    // Every other event lacks source 3 and times out among complete events
    // at line rate, so the scanner often finds the table taken by a message.
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (int k = 0; k < 64; k++) begin
      push_event(number, 1 + $urandom_range(1), k[0] ? 4'b1111 : 4'b0111);
      number++;
    end
    drain(3000.0, 10000.0, "timeout: among complete events");

    // timeout racing nothing: TIMEOUT at zero never closes an event
    set_timeout(0);
    for (int s = 0; s < 3; s++) push(s, new_fragment(number, 3, 0));
    #(3000.0);
    if (model.events.exists(number) && model.events[number].seen)
      fail("timeout: event closed with TIMEOUT at zero");
    push(3, new_fragment(number, 3, 0));
    number++;
    drain(2000.0, 10000.0, "timeout: disabled timeout");
    final_checks("timeout");
  endtask

  task automatic run_full();
    logic [31:0] status;
    logic [31:0] free_cells;
    longint stalls0;
    logic [31:0] number;
    number = base_number;

    // full event table behind stopped outputs
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    set_timeout(0);
    length_mode = 3;
    feed_limit = 1'b1;
    feed_last = number + 47;
    stalls0 = stall_cycles[0];
    start_feed(number);
    #(4000.0);
    read_register(ADDR_STATUS, status);
    $display("full: %0d open events with the table full, %0d stall cycles at in0", status[20:16],
             stall_cycles[0] - stalls0);
    if (status[20:16] < EVENTS - 2 || status[20:16] > EVENTS)
      fail($sformatf("full: STATUS shows %0d open events with the table full, %0d slots", status[20:16], EVENTS));
    if (stall_cycles[0] - stalls0 < 50) fail("full: inputs not held off with the event table full");
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    drain(2000.0, 20000.0, "full: table");

    // full buffer
    stalls0 = stall_cycles[0];
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    length_mode = 2;
    number = feed_last + 1;
    feed_last = number + 19;
    start_feed(number);
    begin
      real start;
      start = $realtime;
      while (stall_cycles[0] - stalls0 < 200 && $realtime - start < 25000.0) #(200.0);
    end
    read_register(ADDR_FREE, free_cells);
    $display("full: %0d cells free behind the stopped outputs", free_cells[9:0]);
    if (free_cells[9:0] > 512 - EVENTS * 16)
      fail($sformatf("full: buffer not filled behind the stopped outputs (%0d cells free)", free_cells[9:0]));
    if (stall_cycles[0] - stalls0 < 200) fail("full: inputs not held off behind the stopped outputs");
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    drain(2000.0, 40000.0, "full: buffer");

    // clk_tx stopped longer than the timeout under full load
    set_timeout(4);
    model.strict_hold = 1'b1;
    number = feed_last + 1;
    feed_last = number + 27;
    start_feed(number);
    #(3000.0);
    stop_link(2, 4000.0);
    drain(3000.0, 40000.0, "full: tx stop");
    final_checks("full");
    expect_register(counter_address(CNT_TIMEOUTS), 32'hFFFF_FFFF, 32'd0, "full: TIMEOUTS");
    expect_register(counter_address(CNT_INCOMPLETE), 32'hFFFF_FFFF, 32'd0, "full: INCOMPLETE");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [11:0] unlisted[10] = '{12'h014, 12'h018, 12'h020, 12'h03C, 12'h088, 12'h08C, 12'h0FC, 12'h100,
                                  12'h7FC, 12'hFFC};
    real write_time;
    real read_time;
    int same_cycle;
    ready_mode[0] = 2;
    ready_mode[1] = 2;

    // several core resets at different lengths and phases
    for (int k = 0; k < 4; k++) begin
      wait_ns(100.0 + $urandom_range(900) + $urandom_range(1000) / 1000.0);
      core_reset(RESET_MIN_NS + k * 37.5);
      fork
        axi_read(ADDR_ID, 1'b1, data, read_time);
      join
      if (data !== ID_VALUE) fail($sformatf("registers: ID reads %08x after core reset %0d", data, k));
    end
    wait_ports_ready("registers");
    #(200.0);

    // reset values
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "registers: ID");
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_000F, "registers: CONTROL reset");
    expect_register(ADDR_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_0100, "registers: TIMEOUT reset");
    expect_register(ADDR_STATUS, 32'h001F_03FF, 32'h0000_03F0, "registers: STATUS reset");
    expect_register(ADDR_FREE, 32'hFFFF_FFFF, IDLE_FREE, "registers: FREE reset");
    for (int k = 0; k < COUNTERS; k++)
      expect_register(counter_address(k), 32'hFFFF_FFFF, 32'd0, $sformatf("registers: counter %0d reset", k));

    // read and write
    write_register(ADDR_CONTROL, 32'hFFFF_E1FA);
    expect_register(ADDR_CONTROL, 32'h0000_1F0F, 32'h0000_010A, "registers: CONTROL write");
    write_register(ADDR_TIMEOUT, 32'hFFFF_FABC);
    expect_register(ADDR_TIMEOUT, 32'h0000_0FFF, 32'h0000_0ABC, "registers: TIMEOUT write");

    // byte strobes
    axi_write(ADDR_CONTROL, 32'hFFFF_1F05, 4'b0001, 1'b0, write_time);
    expect_register(ADDR_CONTROL, 32'h0000_1F0F, 32'h0000_0105, "registers: CONTROL strobe 0001");
    axi_write(ADDR_CONTROL, 32'h0000_0300, 4'b0010, 1'b0, write_time);
    expect_register(ADDR_CONTROL, 32'h0000_1F0F, 32'h0000_0305, "registers: CONTROL strobe 0010");
    axi_write(ADDR_CONTROL, 32'h0000_1E0C, 4'b1100, 1'b0, write_time);
    expect_register(ADDR_CONTROL, 32'h0000_1F0F, 32'h0000_0305, "registers: CONTROL strobe 1100");
    axi_write(ADDR_CONTROL, 32'h0000_1E0C, 4'b0000, 1'b0, write_time);
    expect_register(ADDR_CONTROL, 32'h0000_1F0F, 32'h0000_0305, "registers: CONTROL strobe 0000");
    axi_write(ADDR_TIMEOUT, 32'h0000_0012, 4'b0001, 1'b0, write_time);
    expect_register(ADDR_TIMEOUT, 32'h0000_0FFF, 32'h0000_0A12, "registers: TIMEOUT strobe 0001");
    axi_write(ADDR_TIMEOUT, 32'h0000_0500, 4'b0010, 1'b0, write_time);
    expect_register(ADDR_TIMEOUT, 32'h0000_0FFF, 32'h0000_0512, "registers: TIMEOUT strobe 0010");

    // read-only and unlisted addresses
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_FREE, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_COUNTERS, 32'h1234_5678);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "registers: ID after a write");
    expect_register(ADDR_FREE, 32'hFFFF_FFFF, IDLE_FREE, "registers: FREE after a write");
    expect_register(ADDR_COUNTERS, 32'hFFFF_FFFF, 32'd0, "registers: FRAGS0 after a write");
    foreach (unlisted[k]) begin
      expect_register(unlisted[k], 32'hFFFF_FFFF, 32'h0, $sformatf("registers: unlisted %03x", unlisted[k]));
      write_register(unlisted[k], 32'hFFFF_FFFF);
      expect_register(unlisted[k], 32'hFFFF_FFFF, 32'h0, $sformatf("registers: unlisted %03x after a write", unlisted[k]));
    end
    expect_register(ADDR_CONTROL, 32'h0000_1F0F, 32'h0000_0305, "registers: CONTROL after unlisted writes");
    expect_register(ADDR_TIMEOUT, 32'h0000_0FFF, 32'h0000_0512, "registers: TIMEOUT after unlisted writes");

    // a read and a write of one register in one cycle
    same_cycle = 0;
    for (int k = 0; k < 6; k++) begin
      logic [11:0] address;
      logic [31:0] mask;
      logic [31:0] previous_value;
      logic [31:0] after;
      address = k[0] ? ADDR_TIMEOUT : ADDR_CONTROL;
      mask = k[0] ? 32'h0000_0FFF : 32'h0000_1F0F;
      read_register(address, previous_value);
      after = $urandom & mask;
      @(posedge clk_cfg_out);
      #(axi_delay);
      fork
        axi_write(address, after, 4'hF, 1'b1, write_time);
        axi_read(address, 1'b1, data, read_time);
      join
      if (read_time == write_time) same_cycle++;
      if (read_time <= write_time) begin
        if ((data & mask) !== (previous_value & mask))
          fail($sformatf("registers: read of %03x with a write in the same cycle gives %08x, old value %08x",
                         address, data, previous_value));
      end else if ((data & mask) !== (after & mask)) begin
        fail($sformatf("registers: read of %03x after a write gives %08x, expected %08x", address, data, after));
      end
      expect_register(address, mask, after, "registers: value after the write");
    end
    $display("registers: %0d of 6 reads taken in the cycle of a write to the same register", same_cycle);

    // back to the defaults, then counters while they count
    set_control(4'hF, 0);
    set_timeout(256);
    length_mode = 5;
    feed_limit = 1'b1;
    feed_last = base_number + 19;
    start_feed(base_number);
    begin
      logic [31:0] previous[5];
      for (int k = 0; k < 5; k++) previous[k] = 0;
      while (next_number[0] == base_number) #(20.0);
      while (serial_le(next_number[0], feed_last) || !inputs_idle()) begin
        for (int k = 0; k < 5; k++) begin
          logic [11:0] address;
          longint low;
          longint high;
          address = ADDR_COUNTERS + 12'(4 * ((k < 4) ? k : CNT_SENT));
          low = (k < 4) ? model.count_min[CNT_FRAGS + k] : 0;
          high = (k < 4) ? fragments_done[k] : model.seen_events[0];
          if (k < 4) low = 0;
          read_register(address, data);
          if (k == 4) low = model.seen_events[0] > 0 ? model.seen_events[0] - 1 : 0;
          if (data < previous[k]) fail($sformatf("registers: counter %03x went back from %0d to %0d", address,
                                                 previous[k], data));
          if (k < 4 && data > fragments_done[k])
            fail($sformatf("registers: FRAGS%0d reads %0d, only %0d fragments were taken", k, data, fragments_done[k]));
          previous[k] = data;
        end
      end
    end
    drain(2000.0, 20000.0, "registers: counters");

    // STATUS and FREE with events held at the outputs
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    length_mode = 5;
    feed_last = base_number + 24;
    start_feed(base_number + 20);
    wait_feed_done();
    #(1000.0);
    read_register(ADDR_STATUS, data);
    if (data[20:16] < 1 || data[20:16] > 5) fail($sformatf("registers: STATUS shows %0d open events, 1 to 5 expected", data[20:16]));
    read_register(ADDR_FREE, data);
    if (data[9:0] >= IDLE_FREE || data[9:0] < IDLE_FREE - 5 * 4 * 8) fail($sformatf("registers: FREE reads %0d with 5 events held", data[9:0]));
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    drain(2000.0, 20000.0, "registers: held events");
    expect_register(ADDR_FREE, 32'h3FF, IDLE_FREE, "registers: FREE after the events left");

    // STATUS across a loss of rxb_lock and of tx_lock
    rxb_lock = 1'b0;
    reset_asserted(1);
    hold_sources(4'b1100);
    model.link_loss(4'b1100, $realtime, 1.0e30);
    #(500.0);
    expect_register(ADDR_STATUS, 32'h0000_03FF, 32'h0000_033C, "registers: STATUS with rxb_lock low");
    rxb_lock = 1'b1;
    model.link_restart(4'b1100, $realtime);
    for (int s = 2; s < 4; s++) resync[s] = 1'b0;
    #(RESTART_CYCLES * LINK_NS + 200.0);
    expect_register(ADDR_STATUS, 32'h0000_03FF, 32'h0000_03FC, "registers: STATUS after rxb restart");
    // the restarted sources go first, so that their fragments clear the down bits
    for (int s = 2; s < 4; s++) push(s, new_fragment(base_number + 25, 3, 0));
    #(600.0);
    for (int s = 0; s < 2; s++) push(s, new_fragment(base_number + 25, 3, 0));
    drain(2000.0, 10000.0, "registers: after rxb");
    expect_register(ADDR_STATUS, 32'h0000_03FF, 32'h0000_03F0, "registers: STATUS down mask cleared");
    tx_lock = 1'b0;
    reset_asserted(2);
    model.tx_loss($realtime, 1.0e30);
    #(300.0);
    expect_register(ADDR_STATUS, 32'h0000_0300, 32'h0000_0000, "registers: STATUS with tx_lock low");
    tx_lock = 1'b1;
    model.tx_loss($realtime - 300.0, $realtime);
    #(RESTART_CYCLES * LINK_NS + 200.0);
    expect_register(ADDR_STATUS, 32'h0000_0300, 32'h0000_0300, "registers: STATUS after tx restart");
    final_checks("registers");
  endtask

  // ---------------------------------------------------------------------
  // fragments held back by the slice

  // Start a scenario from a core reset with every link up.
  task automatic held_start(string what);
    rxa_run = 1'b1;
    rxb_run = 1'b1;
    tx_run = 1'b1;
    rxa_lock = 1'b1;
    rxb_lock = 1'b1;
    tx_lock = 1'b1;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    #(10 * LINK_NS);
    core_reset(RESET_MIN_NS);
    wait_ports_ready(what);
    #(200.0);
    sent_header.delete();
    sent_trailer.delete();
    sent_header_time.delete();
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    $display("%s", what);
  endtask

  task automatic held_lose_rxa(bit clock_running);
    rxa_lock = 1'b0;
    reset_asserted(0);
    hold_sources(4'b0011);
    model.link_loss(4'b0011, $realtime, 1.0e30);
    #(LINK_NS);
    if (!clock_running) rxa_run = 1'b0;
  endtask

  task automatic held_return_rxa();
    rxa_run = 1'b1;
    #(3 * LINK_NS);
    rxa_lock = 1'b1;
    model.link_restart(4'b0011, $realtime);
    for (int s = 0; s < 2; s++) resync[s] = 1'b0;
  endtask

  function automatic bit was_taken(int s, logic [31:0] number);
    if (!model.events.exists(number)) return 1'b0;
    if (model.events[number].dead) return 1'b0;
    return model.events[number].fragment[s] != null;
  endfunction

  task automatic wait_taken(int s, logic [31:0] number, string what);
    real start;
    start = $realtime;
    while (!was_taken(s, number)) begin
      if ($realtime - start > 5000.0) begin
        fail($sformatf("%s: source %0d fragment of event %0d not taken", what, s, number));
        return;
      end
      #(20.0);
    end
  endtask

  // An event must leave with this missing mask and without the timeout bit,
  // its header at most limit_ns after the last fragment of the sources in
  // from, or after since.
  task automatic expect_sent(string what, logic [31:0] number, logic [3:0] from, logic [3:0] missing, real since,
                             real limit_ns);
    real reference;
    real delay;
    logic [63:0] trailer;
    reference = since;
    for (int s = 0; s < 4; s++)
      if (from[s]) begin
        wait_taken(s, number, what);
        if (!was_taken(s, number)) return;
        if (model.events[number].fragment[s].t_last > reference) reference = model.events[number].fragment[s].t_last;
      end
    while (!sent_trailer.exists(number) && $realtime < reference + limit_ns + 2000.0) #(20.0);
    if (!sent_trailer.exists(number)) begin
      fail($sformatf("%s: event %0d not sent %0.0f ns after its last fragment", what, number, $realtime - reference));
      return;
    end
    trailer = sent_trailer[number];
    delay = sent_header_time[number] - reference;
    if (trailer[36]) fail($sformatf("%s: event %0d closed by timeout (trailer %016x)", what, number, trailer));
    if (trailer[35:32] !== missing)
      fail($sformatf("%s: event %0d sent with missing mask %b, expected %b", what, number, trailer[35:32], missing));
    if (delay > limit_ns)
      fail($sformatf("%s: event %0d sent %0.0f ns after its last fragment, limit %0.0f", what, number, delay, limit_ns));
  endtask

  task automatic expect_status(string what, logic [9:0] value);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[9:0] !== value)
      fail($sformatf("%s: STATUS reads %08x, down mask %b and link bits %b expected", what, status, value[3:0],
                     value[9:4]));
  endtask

  // Source 3's fragment of E waits in its input behind a fragment of D,
  // which waits for a slot while output 0 is stopped.
  task automatic held_pause();
    string what;
    logic [31:0] status;
    real resume;
    logic [31:0] number;
    logic [31:0] blocked_number;
    logic [31:0] held_number;
    what = "held: timeout pause";
    held_start(what);
    set_control(4'hF, 20);
    set_timeout(4);
    ready_mode[0] = 0;

    // complete events until seven wait in the table, as the output holds others
    number = 0;
    status = '0;
    while (status[20:16] < 7 && number < 40) begin
      number++;
      push_event(number, 1, 4'hF);
      for (int s = 0; s < 4; s++) wait_taken(s, number, what);
      #(200.0);
      read_register(ADDR_STATUS, status);
    end
    if (status[20:16] != 7) fail($sformatf("%s: STATUS shows %0d open events, 7 expected", what, status[20:16]));

    // the blocked event comes from source 3 alone, and the held one opens in the last slot
    blocked_number = number + 1;
    held_number = number + 2;
    for (int s = 0; s < 3; s++) push(s, new_fragment(held_number, 1, 0));
    for (int s = 0; s < 3; s++) wait_taken(s, held_number, what);
    #(100.0);
    push(3, new_fragment(blocked_number, 1, 0));
    push(3, new_fragment(held_number, 1, 0));
    #(24 * 16 * core_ns);
    resume = $realtime;
    ready_mode[0] = 1;
    expect_sent(what, held_number, 4'hF, 4'h0, resume, 2000.0);
    drain(2000.0, 10000.0, what);
    final_checks(what);
    expect_register(counter_address(CNT_LATE), 32'hFFFF_FFFF, 32'd0, {what, ": LATE_DROPS"});
  endtask

  // rxa_lock is low when rst_n rises, so sources 0 and 1 are down.
  task automatic held_lock_at_reset(bit clock_running, int ticks);
    string what;
    what = $sformatf("held: rxa_lock low at reset, clk_rxa %s, TIMEOUT %0d", clock_running ? "running" : "stopped",
                     ticks);
    held_start(what);
    held_lose_rxa(clock_running);
    #(200.0);
    core_reset(RESET_MIN_NS);
    hold_sources(4'b0011);
    #(2000.0);
    expect_status(what, 10'h3C3);
    set_control(4'hF, 0);
    set_timeout(ticks);
    push(2, new_fragment(7, 3, 0));
    push(3, new_fragment(7, 3, 0));
    wait_taken(2, 7, what);
    wait_taken(3, 7, what);
    expect_sent(what, 7, 4'b1100, 4'h3, 0.0, 1000.0);
    held_return_rxa();
    drain(2000.0, 10000.0, what);
    final_checks(what);
  endtask

  // Sources 0 and 1 restart with event 20, ahead of events 14 to 19 of
  // sources 2 and 3, and the timeout is off.
  task automatic held_restart_ahead();
    string what;
    what = "held: restart ahead with TIMEOUT 0";
    held_start(what);
    set_timeout(0);
    held_lose_rxa(1'b0);
    for (int n = 10; n <= 13; n++) push_event(n, 2, 4'b1100);
    for (int n = 10; n <= 13; n++) expect_sent(what, n, 4'b1100, 4'h3, 0.0, 1000.0);

    held_return_rxa();
    for (int s = 0; s < 2; s++) push(s, new_fragment(20, 2, 0));
    for (int s = 0; s < 2; s++) wait_taken(s, 20, what);
    #(1000.0);
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (int n = 14; n <= 20; n++) push_event(n, 2, 4'b1100);
    for (int n = 14; n <= 19; n++) expect_sent(what, n, 4'b1100, 4'h3, 0.0, 1000.0);
    expect_sent(what, 20, 4'hF, 4'h0, 0.0, 1000.0);
    drain(2000.0, 10000.0, what);
    final_checks(what);
  endtask

  // An event must leave by timeout with this missing mask, within its
  // timeout and a margin of when it was opened.
  task automatic expect_timed_out(string what, logic [31:0] number, logic [3:0] missing, real opened, int ticks);
    real limit;
    logic [63:0] trailer;
    limit = opened + (ticks + 2) * 16 * core_ns + 2000.0;
    while (!sent_trailer.exists(number) && $realtime < limit) #(20.0);
    if (!sent_trailer.exists(number)) begin
      fail($sformatf("%s: event %08x not sent %0.0f ns after it opened", what, number, $realtime - opened));
      return;
    end
    trailer = sent_trailer[number];
    if (!trailer[36]) fail($sformatf("%s: event %08x sent without the timeout bit (trailer %016x)", what, number, trailer));
    if (trailer[35:32] !== missing)
      fail($sformatf("%s: event %08x sent with missing mask %b, expected %b", what, number, trailer[35:32], missing));
    if (sent_header_time[number] - opened < ticks * 16 * core_ns)
      fail($sformatf("%s: event %08x sent %0.0f ns after it opened, before its timeout", what, number,
                     sent_header_time[number] - opened));
  endtask

  // Source q sends event 0x00000010 and is then disabled while the others
  // move on by more than 2^31 in three events. Enabled again, it has sent
  // nothing since 0x00000010, so event 0xB0000001 waits for it.
  task automatic held_kept_disabled(int q);
    string what;
    logic [3:0] others;
    others = 4'hF & ~(4'b0001 << q);
    what = $sformatf("held: kept number of source %0d enabled again", q);
    held_start(what);
    set_timeout(0);
    set_control(4'hF, 0);
    push_event(32'h0000_0010, 2, 4'hF);
    expect_sent(what, 32'h0000_0010, 4'hF, 4'h0, 0.0, 1000.0);
    set_control(others, 0);
    push_event(32'h4000_0010, 2, others);
    expect_sent(what, 32'h4000_0010, others, 4'h0, 0.0, 1000.0);
    push_event(32'h8000_0000, 2, others);
    expect_sent(what, 32'h8000_0000, others, 4'h0, 0.0, 1000.0);
    push_event(32'hB000_0000, 2, others);
    expect_sent(what, 32'hB000_0000, others, 4'h0, 0.0, 1000.0);
    set_control(4'hF, 0);
    #(1000.0);
    push_event(32'hB000_0001, 2, others);
    for (int s = 0; s < 4; s++) if (s != q) wait_taken(s, 32'hB000_0001, what);
    #(2000.0);
    if (sent_trailer.exists(32'hB000_0001))
      fail($sformatf("%s: event b0000001 sent before source %0d's fragment", what, q));
    push(q, new_fragment(32'hB000_0001, 2, 0));
    expect_sent(what, 32'hB000_0001, 4'hF, 4'h0, 0.0, 1000.0);
    drain(2000.0, 10000.0, what);
    final_checks(what);
    expect_register(counter_address(CNT_LATE), 32'hFFFF_FFFF, 32'd0, {what, ": LATE_DROPS"});
  endtask

  // Source q sends event 0x00000010 and then nothing while two events time
  // out without it, the numbers moving on by more than 2^31. Event
  // 0xB0000000 waits for it up to its timeout and takes its fragment.
  task automatic held_kept_silent(int q);
    string what;
    logic [3:0] others;
    real opened;
    others = 4'hF & ~(4'b0001 << q);
    what = $sformatf("held: kept number of silent source %0d", q);
    held_start(what);
    set_timeout(40);
    set_control(4'hF, 0);
    push_event(32'h0000_0010, 2, 4'hF);
    expect_sent(what, 32'h0000_0010, 4'hF, 4'h0, 0.0, 1000.0);
    opened = $realtime;
    push_event(32'h4000_0010, 2, others);
    expect_timed_out(what, 32'h4000_0010, ~others, opened, 40);
    opened = $realtime;
    push_event(32'h8000_0000, 2, others);
    expect_timed_out(what, 32'h8000_0000, ~others, opened, 40);
    push_event(32'hB000_0000, 2, others);
    for (int s = 0; s < 4; s++) if (s != q) wait_taken(s, 32'hB000_0000, what);
    #(2000.0);
    if (sent_trailer.exists(32'hB000_0000))
      fail($sformatf("%s: event b0000000 sent before source %0d's fragment or its timeout", what, q));
    push(q, new_fragment(32'hB000_0000, 2, 0));
    expect_sent(what, 32'hB000_0000, 4'hF, 4'h0, 0.0, 1000.0);
    drain(2000.0, 10000.0, what);
    final_checks(what);
    expect_register(counter_address(CNT_LATE), 32'hFFFF_FFFF, 32'd0, {what, ": LATE_DROPS"});
  endtask

  // rxa_lock falls while the finished fragments of sources 0 and 1 wait for
  // a slot, every slot holding an event that waits for sources 0, 1 and 3.
  task automatic held_loss_in_wait(bit clock_running);
    string what;
    longint edges_at_up;
    what = $sformatf("held: loss during a slot wait, clk_rxa %s", clock_running ? "running" : "stopped");
    held_start(what);
    set_timeout(0);
    for (int n = 1; n <= 8; n++) push(2, new_fragment(n, 1, 0));
    wait_taken(2, 8, what);
    #(500.0);
    for (int s = 0; s < 2; s++) push(s, new_fragment(9, 4, 0));
    for (int s = 0; s < 2; s++) wait_taken(s, 9, what);
    #(5000.0);

    held_lose_rxa(clock_running);
    #(100.0);
    expect_status(what, 10'h3C3);
    #(2000.0);
    for (int n = 1; n <= 8; n++) push(3, new_fragment(n, 1, 0));
    for (int n = 1; n <= 8; n++) expect_sent(what, n, 4'b1100, 4'h3, 0.0, 1000.0);

    // both inputs offer their next fragment as the link returns
    for (int s = 0; s < 2; s++) begin
      resync[s] = 1'b0;
      push(s, new_fragment(10, 2, 0));
    end
    first_take[0] = -1;
    first_take[1] = -1;
    held_return_rxa();
    edges_at_up = rx_edges[0];
    while ((first_take[0] < 0 || first_take[1] < 0) && rx_edges[0] - edges_at_up <= RESTART_CYCLES + 1) begin
      @(posedge clk_rxa);
      #(1.0);
    end
    for (int s = 0; s < 2; s++)
      if (first_take[s] < 0 || first_take[s] - edges_at_up > RESTART_CYCLES)
        fail($sformatf("%s: in%0d takes no word within %0d clk_rxa cycles of the return", what, s, RESTART_CYCLES));

    // the fragments of event 9 that waited join it
    for (int s = 2; s < 4; s++) push(s, new_fragment(9, 2, 0));
    for (int s = 2; s < 4; s++) push(s, new_fragment(10, 2, 0));
    expect_sent(what, 9, 4'hF, 4'h0, 0.0, 1000.0);
    expect_sent(what, 10, 4'hF, 4'h0, 0.0, 1000.0);
    drain(2000.0, 10000.0, what);
    final_checks(what);
  endtask

  // Each source in turn sends the last fragment of an event, while events
  // held at a stopped output 0 take more and more slots, so that the event
  // opens in every slot in turn. The held events are long enough that the
  // output takes few of them into its FIFO.
  task automatic held_last_source();
    string what;
    logic [31:0] number;
    logic [31:0] status;
    what = "held: each source last";
    held_start(what);
    set_control(4'hF, 0);
    set_timeout(0);
    number = 0;
    for (int last = 0; last < 4; last++) begin
      ready_mode[0] = 0;
      for (int step = 0; step < EVENTS + 4; step++) begin
        read_register(ADDR_STATUS, status);
        number = number + 2;
        if (status[20:16] < EVENTS - 1) begin
          push_event(number, 16, 4'hF);
          for (int s = 0; s < 4; s++) wait_taken(s, number, what);
          #(200.0);
        end
        push_event(number + 1, 1, 4'hF & ~(4'b0001 << last));
        for (int s = 0; s < 4; s++) if (s != last) wait_taken(s, number + 1, what);
        #(200.0);
        push(last, new_fragment(number + 1, 1, 0));
        expect_sent(what, number + 1, 4'hF, 4'h0, 0.0, 1000.0);
        if (status[20:16] >= EVENTS - 1) break;
      end
      if (status[20:16] < EVENTS - 1)
        fail($sformatf("%s: STATUS shows %0d events holding slots, %0d expected", what, status[20:16], EVENTS - 1));
      ready_mode[0] = 1;
      drain(2000.0, 10000.0, what);
    end
    final_checks(what);
  endtask

  // Events first to first + count - 1 must all leave with this source mask
  // and missing mask and without the timeout bit. Once none of them has left
  // for quiet_ns the slice is taken to have stopped, and the check fails.
  task automatic expect_events(string what, logic [31:0] first, int count, logic [3:0] mask, logic [3:0] missing,
                               real quiet_ns);
    int sent_count;
    int last_count;
    real last_change;
    logic [31:0] status;
    logic [31:0] number;
    last_count = -1;
    last_change = $realtime;
    forever begin
      sent_count = 0;
      for (int k = 0; k < count; k++) if (sent_trailer.exists(first + k)) sent_count++;
      if (sent_count == count) break;
      if (sent_count != last_count) begin
        last_count = sent_count;
        last_change = $realtime;
      end
      if ($realtime - last_change > quiet_ns) begin
        read_register(ADDR_STATUS, status);
        number = first;
        while (sent_trailer.exists(number)) number++;
        fail($sformatf("%s: %0d of events %0d to %0d sent and none for %0.0f ns, %0d is the first missing, STATUS %08x",
                       what, sent_count, first, first + count - 1, quiet_ns, number, status));
        break;
      end
      #(100.0);
    end

    for (int k = 0; k < count; k++) begin
      logic [63:0] header;
      logic [63:0] trailer;
      number = first + k;
      if (!sent_trailer.exists(number)) continue;
      header = sent_header[number];
      trailer = sent_trailer[number];
      if (header[63:60] !== mask || trailer[35:32] !== missing || trailer[36] !== 1'b0)
        fail($sformatf("%s: event %0d sent with sources %b, missing %b, timeout %b, expected %b, %b, 0", what, number,
                       header[63:60], trailer[35:32], trailer[36], mask, missing));
    end
  endtask

  // Sources 0 and 1 come back from a loss with as many new events as the
  // table has slots, all above events 4 to 9, which sources 2 and 3 have
  // yet to send.
  task automatic held_ahead_of_table(bit clock_running, int ticks);
    string what;
    logic [31:0] top;
    what = $sformatf("held: sources 0 and 1 ahead by a full table, clk_rxa %s, TIMEOUT %0d",
                     clock_running ? "running" : "stopped", ticks);
    held_start(what);
    set_control(4'hF, 0);
    set_timeout(ticks);
    held_lose_rxa(clock_running);
    for (int n = 1; n <= 3; n++) push_event(n, 2, 4'b1100);
    for (int n = 1; n <= 3; n++) expect_sent(what, n, 4'b1100, 4'h3, 0.0, 1000.0);

    top = 10 + EVENTS - 1;
    held_return_rxa();
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (int n = 10; n <= top; n++) push_event(n, 2, 4'b0011);
    for (int s = 0; s < 2; s++) wait_taken(s, top, what);
    #(500.0);

    // events 4 to 9 without sources 0 and 1, then 10 and up complete
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (int n = 4; n <= top; n++) push_event(n, 2, 4'b1100);
    for (int k = 0; k < 2; k++)
      expect_events(what, k ? 10 : 4, k ? EVENTS : 6, k ? 4'hF : 4'b1100, k ? 4'h0 : 4'h3, 12000.0);
    drain(2000.0, 10000.0, what);
    final_checks(what);
    expect_register(counter_address(CNT_LATE), 32'hFFFF_FFFF, 32'd0, {what, ": LATE_DROPS"});
    expect_register(counter_address(CNT_TIMEOUTS), 32'hFFFF_FFFF, 32'd0, {what, ": TIMEOUTS"});
  endtask

  // Output 0 stops while sources 2 and 3 alone fill the event table with
  // closed events and queue a backlog behind them. Sources 0 and 1 come back
  // with the events that follow the backlog before output 0 starts again.
  task automatic held_ahead_of_backlog(bit clock_running, int ticks);
    string what;
    logic [31:0] status;
    logic [31:0] previous;
    logic [31:0] filled;
    int backlog;
    what = $sformatf("held: sources 0 and 1 ahead of a backlog, clk_rxa %s, TIMEOUT %0d",
                     clock_running ? "running" : "stopped", ticks);
    backlog = EVENTS + 2;
    held_start(what);
    set_control(4'hF, 31);
    set_timeout(ticks);
    held_lose_rxa(clock_running);
    ready_mode[0] = 0;

    // Closed events until output 0 takes no more and STATUS stops rising. The
    // last event then waits for a slot. A table that keeps its last slot for
    // sources 0 and 1, which are down, stops one event short of full.
    for (int n = 1; n < EVENTS - 1; n++) push_event(n, 8, 4'b1100);
    filled = EVENTS - 2;
    previous = '0;
    forever begin
      #(1500.0);
      read_register(ADDR_STATUS, status);
      if (status[20:16] == previous[20:16] && status[20:16] >= EVENTS - 1) begin
        #(1000.0);
        read_register(ADDR_STATUS, status);
        if (status[20:16] == previous[20:16]) break;
      end
      if (filled >= 4 * EVENTS) begin
        fail($sformatf("%s: STATUS shows %0d events holding slots after %0d events", what, status[20:16],
                       filled));
        break;
      end
      previous = status;
      filled++;
      push_event(filled, 8, 4'b1100);
    end
    $display("%s: events 1 to %0d sent towards the stopped output 0, STATUS %08x", what, filled, status);

    for (int n = 1; n <= backlog; n++) push_event(filled + n, 4, 4'b1100);
    #(5000.0);
    held_return_rxa();
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (int n = 1; n <= backlog; n++) push_event(filled + backlog + n, 4, 4'b0011);
    #(5000.0);
    ready_mode[0] = 1;
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (int n = 1; n <= backlog; n++) push_event(filled + backlog + n, 4, 4'b1100);

    // the filling events and the backlog without sources 0 and 1, then the
    // events that follow complete
    for (int k = 0; k < 2; k++)
      expect_events(what, k ? filled + backlog + 1 : 1, k ? backlog : filled + backlog, k ? 4'hF : 4'b1100,
                    k ? 4'h0 : 4'h3, 12000.0);
    drain(2000.0, 10000.0, what);
    final_checks(what);
    expect_register(counter_address(CNT_LATE), 32'hFFFF_FFFF, 32'd0, {what, ": LATE_DROPS"});
    expect_register(counter_address(CNT_TIMEOUTS), 32'hFFFF_FFFF, 32'd0, {what, ": TIMEOUTS"});
  endtask

  // Full load towards output 0 with fragments of 1 to 64 payload words. rxa is
  // lost four times and then rxb twice, at random moments. The restarted
  // sources resume with the event that the other link is sending, or with the
  // next one, so they come back ahead of what the event table has taken from
  // the other link. The restarted link's lead depends on the random stream,
  // which +load_seed=N sets.
  task automatic held_load_restart(int load_seed);
    string what;
    logic [31:0] value;
    longint drops[4];
    void'($value$plusargs("load_seed=%d", load_seed));
    what = $sformatf("held: restarts ahead under full load, load seed %0d", load_seed);

    // The earlier cases stop and restart clk_rxa, which moves its phase. Every
    // clock is restarted here from its phase at time zero, during a core
    // reset, and the random stream is seeded again, so that the case runs the
    // same whether or not other cases ran before it.
    rst_n = 1'b0;
    reset_asserted(3);
    full_reset_state();
    core_run = 1'b0;
    rxa_run = 1'b0;
    rxb_run = 1'b0;
    tx_run = 1'b0;
    #(64.0);
    #(128.0 * ($floor($realtime / 128.0) + 1.0) - $realtime);
    void'($urandom(load_seed));
    fork
      #(core_phase) core_run = 1'b1;
      #(rxa_phase) rxa_run = 1'b1;
      #(rxb_phase) rxb_run = 1'b1;
      #(tx_phase) tx_run = 1'b1;
    join
    held_start(what);
    for (int s = 0; s < 4; s++) begin
      last_started[s] = 32'h0000_00FF;
      next_number[s] = 32'h0000_0100;
    end
    set_control(4'hF, 31);
    set_timeout(64);
    length_mode = 7;

    // Words wait in the rx FIFOs for as long as the table holds the port's
    // message, so a fragment taken long before a loss may still be dropped,
    // and events close in table order, microseconds after the model's port
    // times.
    model.loss_window = 5000.0;
    model.order_margin = 10000.0;

    for (int domain = 0; domain < 2; domain++) begin
      logic [3:0] sources;
      logic [3:0] others;
      sources = domain ? 4'b1100 : 4'b0011;
      others = ~sources;
      for (int s = 0; s < 4; s++) begin
        read_register(counter_address(CNT_DROPS + s), value);
        drops[s] = value;
      end
      rejoin_follow = others;
      resume_sources = sources;
      feed_limit = 1'b0;
      start_feed(highest_started() + 1);
      #(2000.0);

      for (int k = 0; k < (domain ? 2 : 4); k++) begin
        #(1000.0 + $urandom_range(4000));

        // lock lost, clock stopped a few ns later
        rejoin_current = $urandom_range(1);
        for (int s = 0; s < 4; s++) if (sources[s]) resume_first[s] = 1'b1;
        if (domain == 0) rxa_lock = 1'b0;
        else rxb_lock = 1'b0;
        reset_asserted(domain);
        hold_sources(sources);
        model.link_loss(sources, $realtime, 1.0e30);
        #($urandom_range(8000) / 1000.0);
        if (domain == 0) rxa_run = 1'b0;
        else rxb_run = 1'b0;
        #(200.0 + $urandom_range(1800));
        restart_free(domain, 0.0);
        for (int s = 0; s < 4; s++) if (sources[s]) resume_until[s] = $realtime + 5000.0;
        $display("%s: clk_%s back, sources %0d and %0d resume with %08x and %08x, the others send %08x", what,
                 domain ? "rxb" : "rxa", 2 * domain, 2 * domain + 1, last_started[2 * domain],
                 last_started[2 * domain + 1], highest_started(others));
      end

      // Every source ends on the same event. Timeouts that a restart causes
      // come well after it, so the drops of the link that stayed up are read
      // once every event has left.
      #(2000.0);
      feed_last = highest_started();
      feed_limit = 1'b1;
      wait_feed_done();
      drain((64 + 2) * 205.0 + 3000.0, 60000.0, what);
      stop_feed();
      for (int s = 0; s < 4; s++) begin
        if (!others[s]) continue;
        read_register(counter_address(CNT_DROPS + s), value);
        if (value != drops[s])
          fail($sformatf("%s: DROPS%0d rose by %0d while only clk_%s stopped", what, s, value - drops[s],
                         domain ? "rxb" : "rxa"));
      end
    end
    rejoin_follow = 4'hF;
    rejoin_current = 1'b0;
    resume_sources = '0;
    final_checks(what);
    model.loss_window = 400.0;
    model.order_margin = 100.0;
  endtask

  // Sources 0 and 1 come back from a loss a full table ahead of source 2,
  // while source 3 is disabled or, when down is set, lost with its link and
  // quiet after the link returns. The last slot may wait for neither, so
  // source 2 opens its older events and nothing of it is lost.
  task automatic held_source_three_out(bit down, bit clock_running, int ticks);
    string what;
    string state;
    logic [3:0] enables;
    logic [3:0] absent;
    logic [31:0] first;
    logic [31:0] top;
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] range_first[3];
    int range_count[3];
    logic [3:0] range_mask[3];
    logic [3:0] range_missing[3];
    int counter_index[7];
    string counter_name[7];
    logic [31:0] counter_value[7];
    if (down) state = "down";
    else state = "disabled";
    what = $sformatf("held: source 3 %s, sources 0 and 1 ahead by a full table, clk_rxa %s, TIMEOUT %0d", state,
                     clock_running ? "running" : "stopped", ticks);
    enables = down ? 4'hF : 4'h7;
    absent = down ? 4'h8 : 4'h0;
    first = down ? 2 : 1;
    top = 10 + EVENTS - 1;
    held_start(what);
    set_control(enables, 0);
    set_timeout(ticks);

    // both links lost, rxb back alone with source 3 quiet
    if (down) begin
      push_event(1, 2, 4'hF);
      expect_sent(what, 1, 4'hF, 4'h0, 0.0, 1000.0);
      rxb_lock = 1'b0;
      reset_asserted(1);
      hold_sources(4'b1100);
      model.link_loss(4'b1100, $realtime, 1.0e30);
    end
    held_lose_rxa(clock_running);
    if (down) begin
      rxb_run = 1'b0;
      #(1000.0);
      rxb_run = 1'b1;
      #(3 * LINK_NS);
      rxb_lock = 1'b1;
      model.link_restart(4'b1100, $realtime);
      resync[2] = 1'b0;
      #(1000.0);
    end

    // source 2 alone
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (logic [31:0] n = first; n <= 3; n++) push_event(n, 2, 4'b0100);
    for (logic [31:0] n = first; n <= 3; n++) expect_sent(what, n, 4'b0100, enables & 4'b1011, 0.0, 1000.0);

    // sources 0 and 1 fill every slot but the last, and their newest event waits
    held_return_rxa();
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (logic [31:0] n = 10; n <= top; n++) push_event(n, 2, 4'b0011);
    for (int s = 0; s < 2; s++) wait_taken(s, top, what);
    #(500.0);
    expected = {11'd0, 5'(EVENTS - 1), 6'd0, 2'b11, 4'hF, absent};
    read_register(ADDR_STATUS, status);
    if (status !== expected)
      fail($sformatf("%s: STATUS reads %08x with event %0d waiting, expected %08x", what, status, top, expected));

    // source 2 catches up from event 4
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    for (logic [31:0] n = 4; n <= top; n++) push_event(n, 2, 4'b0100);
    range_first = '{first, 4, 10};
    range_count = '{4 - first, 6, EVENTS};
    range_mask = '{4'b0100, 4'b0100, 4'b0111};
    range_missing = '{enables & 4'b1011, enables & 4'b1011, absent};
    for (int k = 0; k < 3; k++)
      expect_events(what, range_first[k], range_count[k], range_mask[k], range_missing[k], 12000.0);
    drain(2000.0, 10000.0, what);
    final_checks(what);

    // nothing of sources 0 to 2 lost
    counter_index = '{CNT_FRAGS + 2, CNT_DROPS, CNT_DROPS + 1, CNT_DROPS + 2, CNT_LATE, CNT_TIMEOUTS, CNT_INCOMPLETE};
    counter_name = '{"FRAGS2", "DROPS0", "DROPS1", "DROPS2", "LATE_DROPS", "TIMEOUTS", "INCOMPLETE"};
    counter_value = '{top, 0, 0, 0, 0, 0, down ? top - 1 : 9};
    for (int k = 0; k < 7; k++)
      expect_register(counter_address(counter_index[k]), 32'hFFFF_FFFF, counter_value[k],
                      {what, ": ", counter_name[k]});

    // Source 3 stays held after a down case, so it is released for the cases
    // that follow.
    resync[3] = 1'b0;
  endtask

  // Output 0 holds closed events in every slot but the last. Source 2 waits
  // with event 101 and sources 0 and 1 with event 91 when rxa_lock falls.
  // Their fragments of 91 still wait, so the down bits must not let source
  // 3's fragment of 101 take the last slot ahead of event 91.
  task automatic held_loss_at_last_slot();
    string what;
    logic [31:0] number;
    logic [31:0] status;
    logic [31:0] expected;
    int counter_index[4];
    string counter_name[4];
    what = "held: sources 0 and 1 lost while they wait for the last slot";
    held_start(what);
    set_control(4'hF, 0);
    set_timeout(0);
    ready_mode[0] = 0;

    // even events held at output 0 until one slot is left
    number = 0;
    status = '0;
    while (status[20:16] < EVENTS - 1 && number < 2 * (EVENTS + 8)) begin
      number += 2;
      push_event(number, 16, 4'hF);
      for (int s = 0; s < 4; s++) wait_taken(s, number, what);
      #(300.0);
      read_register(ADDR_STATUS, status);
    end
    if (status[20:16] != EVENTS - 1) begin
      fail($sformatf("%s: STATUS shows %0d events holding slots after event %0d, %0d expected", what,
                     status[20:16], number, EVENTS - 1));
      return;
    end

    // 101 from source 2, then 91 from sources 0 and 1
    for (int s = 0; s < 4; s++) aligned_words[s] = 0;
    push(2, new_fragment(101, 2, 0));
    wait_taken(2, 101, what);
    #(500.0);
    for (int s = 0; s < 2; s++) push(s, new_fragment(91, 2, 0));
    for (int s = 0; s < 2; s++) wait_taken(s, 91, what);
    #(1000.0);
    expected = {11'd0, 5'(EVENTS - 1), 6'd0, 2'b11, 4'hF, 4'h0};
    read_register(ADDR_STATUS, status);
    if (status !== expected)
      fail($sformatf("%s: STATUS reads %08x with events 91 and 101 waiting, expected %08x", what, status, expected));

    // rxa lost with both fragments of 91 still waiting
    held_lose_rxa(1'b0);
    #(1000.0);
    expected = {11'd0, 5'(EVENTS - 1), 6'd0, 2'b11, 4'hC, 4'h3};
    read_register(ADDR_STATUS, status);
    if (status !== expected)
      fail($sformatf("%s: STATUS reads %08x after the loss, expected %08x", what, status, expected));
    if (sent_trailer.exists(91) || sent_trailer.exists(101))
      fail($sformatf("%s: event %0d sent before source 3's fragment of 101", what, sent_trailer.exists(91) ? 91 : 101));

    // source 3 lets 91 open, and 101 follows once 91 has left
    push(3, new_fragment(101, 2, 0));
    expect_events(what, 91, 1, 4'b0011, 4'b1100, 2000.0);
    expect_events(what, 101, 1, 4'b1100, 4'b0011, 2000.0);
    ready_mode[0] = 1;
    held_return_rxa();
    drain(2000.0, 10000.0, what);
    final_checks(what);

    counter_index = '{CNT_LATE, CNT_DROPS, CNT_DROPS + 1, CNT_DROPS + 2};
    counter_name = '{"LATE_DROPS", "DROPS0", "DROPS1", "DROPS2"};
    for (int k = 0; k < 4; k++)
      expect_register(counter_address(counter_index[k]), 32'hFFFF_FFFF, 32'd0, {what, ": ", counter_name[k]});
  endtask

  // One scenario with +scenario=N, and one of its cases with +part=N, else
  // every case in turn.
  task automatic run_held();
    int scenario;
    int part;
    if (!$value$plusargs("scenario=%d", scenario)) scenario = 0;
    if (!$value$plusargs("part=%d", part)) part = 0;
    if (scenario == 0 || scenario == 1) held_pause();
    if (scenario == 0 || scenario == 2) begin
      if (part == 0 || part == 1) held_lock_at_reset(1'b0, 16);
      if (part == 0 || part == 2) held_lock_at_reset(1'b1, 16);
      if (part == 0 || part == 3) held_lock_at_reset(1'b1, 4095);
    end
    if (scenario == 0 || scenario == 3) held_restart_ahead();
    if (scenario == 0 || scenario == 4) begin
      if (part == 0 || part == 1) held_loss_in_wait(1'b0);
      if (part == 0 || part == 2) held_loss_in_wait(1'b1);
    end
    if (scenario == 0 || scenario == 5) held_last_source();
    if (scenario == 0 || scenario == 6) begin
      for (int q = 0; q < 4; q++) if (part == 0 || part == 1) held_kept_disabled(q);
      for (int q = 0; q < 4; q++) if (part == 0 || part == 2) held_kept_silent(q);
    end

    // The build inlines a task at every call, so each case below is called
    // once, from a loop over its parts, which keeps the compile time down.
    // Parts 1 to 4 of case 7 have clk_rxa stopped, running, stopped and
    // running, with TIMEOUT 0, 0, 40 and 40.
    if (scenario == 0 || scenario == 7)
      for (int k = 1; k <= 4; k++) if (part == 0 || part == k) held_ahead_of_table(k % 2 == 0, (k > 2) ? 40 : 0);
    if (scenario == 0 || scenario == 8)
      for (int k = 1; k <= 2; k++) if (part == 0 || part == k) held_ahead_of_backlog(k == 2, (k == 2) ? 40 : 0);

    // Under load seeds 9 and 2 the restarted link gets far enough ahead to
    // take every slot of a table that does not keep its last slot, with 8 and
    // 16 slots respectively.
    if (scenario == 0 || scenario == 9)
      for (int k = 1; k <= 2; k++) if (part == 0 || part == k) held_load_restart((k == 1) ? 9 : 2);

    // Parts 1 to 4 of case 10 have source 3 disabled, with clk_rxa and
    // TIMEOUT as in case 7. Parts 5 and 6 have source 3 down, with TIMEOUT 0
    // and 40.
    if (scenario == 0 || scenario == 10)
      for (int k = 1; k <= 6; k++)
        if (part == 0 || part == k)
          held_source_three_out(k > 4, k == 2 || k == 4, (k == 3 || k == 4 || k == 6) ? 40 : 0);
    if (scenario == 0 || scenario == 11) held_loss_at_last_slot();
  endtask

  // ---------------------------------------------------------------------
  // main

  initial begin : watchdog
    real limit;
    limit = 1000000.0;
    #(limit);
    if (!finished) begin
      fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, limit));
      finish_run();
    end
  end

  initial begin : main
    string text;
    int hash;
    real period;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    hash = 0;
    foreach (test_name[k]) hash = hash * 31 + test_name[k];
    if (!$value$plusargs("seed=%d", seed)) seed = 32'(hash);
    void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period)) core_ns = period;

    core_phase = $urandom_range(12000) / 1000.0;
    rxa_phase = $urandom_range(15900) / 1000.0;
    rxb_phase = $urandom_range(15900) / 1000.0;
    tx_phase = $urandom_range(15900) / 1000.0;
    // Inputs change a few ns after each edge, after the clock has passed the
    // clock muxes of the gate models.
    in_delay = 3.0 + $urandom_range(2000) / 1000.0;
    out_delay = 3.0 + $urandom_range(2000) / 1000.0;
    axi_delay = 3.0 + $urandom_range(2000) / 1000.0;
    phases_set = 1'b1;
    base_number = $urandom;
    if (test_name == "timeout") base_number = 32'hFFFF_FFF0;

    model = new();
    model.core_ns = core_ns;
    model.verbose = $test$plusargs("verbose");
    text = model.self_test();
    if (text != "") fail({"model self-test: ", text});

    for (int d = 0; d < 4; d++) begin
      reset_fall[d] = 0.0;
    end
    for (int s = 0; s < 4; s++) begin
      current[s] = null;
      position[s] = 0;
      feed_on[s] = 1'b0;
      feed_hold[s] = 1'b0;
      resync[s] = 1'b0;
      restart_hold[s] = 1'b0;
      next_number[s] = base_number;
      last_started[s] = base_number - 1;
      words_taken[s] = 0;
      fragments_done[s] = 0;
      stall_cycles[s] = 0;
      rx_edges[s] = 0;
      input_reset_seen[s] = 1'b0;
    end
    for (int o = 0; o < 2; o++) begin
      ready_mode[o] = 1;
      held[o] = 1'b0;
      last_out_time[o] = 0.0;
      first_valid_edge[o] = -1;
      output_reset_seen[o] = 1'b0;
      drain_target[o] = 0;
      drain_done[o] = 0;
    end
    for (int d = 0; d < 3; d++) restart_worst[d] = 0;
    tx_edges = 0;

    // Power-on reset. The resets run asserts rst_n before any clock edge, as
    // the reset must act whether or not the clocks run. The other runs let the
    // clocks run from a random state first.
    if (test_name == "resets") #(2.0);
    else #(150.0 + $urandom_range(150000) / 1000.0);
    rst_n = 1'b0;
    reset_asserted(3);
    #(100.0 + $urandom_range(20000) / 1000.0);
    rst_n = 1'b1;
    checking = 1'b1;
    wait_ports_ready("power-on");
    #(100.0);

    case (test_name)
      "workload": run_workload();
      "fixed": run_fixed();
      "rates": run_rates();
      "latency": run_latency();
      "stop_restart": run_stop_restart();
      "stop_both": run_stop_both();
      "resets": run_resets();
      "crc_errors": run_crc_errors();
      "timeout": run_timeout();
      "full": run_full();
      "registers": run_registers();
      "held": run_held();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
