// ---------------------------------------------------------------------------
// tgen_tb.sv : self-checking top-level testbench of tgen
// ---------------------------------------------------------------------------
module tgen_tb;
  import tgen_model_pkg::*;

  // =========================================================================
  // Run options
  // =========================================================================
  localparam int     MAX_CLOCKS    = 24000;
  localparam int     GAP_TICKS     = 192;
  localparam int     TIME_ABSOLUTE = 0;
  localparam int     TIME_LEAD     = 1;
  localparam int     TIME_AFTER    = 2;
  localparam int     AXI_WRITE     = 0;
  localparam int     AXI_READ      = 1;
  localparam int     AXI_BOTH      = 2;
  localparam int     AXI_TIMEOUT   = 400;

  // One rotation of four bank slots, the slot after it, and one clock of clk_cfg alignment
  localparam int     ROTATION_SLACK = 6;

  // The link run counts LINK_ERR up to its saturation at 0xFFFF
  localparam int     LINK_CLOCKS    = 100000;

  string  test_name;
  int     seed;
  real    period_ns;
  int     clock_limit;

  // =========================================================================
  // Clocks
  // =========================================================================
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;

  // Clocks held low, and the model held while the functional clocks run in
  // test mode
  bit   clocks_stopped = 0;
  bit   model_held     = 0;

  initial begin
    period_ns = 0.8889;
    seed      = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    clock_limit = test_name == "link" ? LINK_CLOCKS : MAX_CLOCKS;
    fork
      begin
        #(clock_limit * 1.5 * period_ns * 1ns);
        end_run("watchdog: simulation time limit reached");
      end
    join_none
    forever begin
      #(period_ns * 1ns / 2.0);
      if (!clocks_stopped) begin
        clk_core = 1'b1;
        clk_cfg  = ~clk_cfg;
      end
      #(period_ns * 1ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // =========================================================================
  // Device under test
  // =========================================================================
  logic         rst_core_n  = 1'b0;
  logic         rst_cfg_n   = 1'b0;
  logic         ev_valid    = 1'b0;
  logic [127:0] ev_record   = '0;
  logic [31:0]  ev_credit;
  logic         sync_in     = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr  = '0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = 4'hF;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr  = '0;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_clk    = 1'b0;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;
  logic [255:0] ser_data;
  logic [3:0]   fwd_clk;

  tgen dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .ev_valid    (ev_valid),
    .ev_record   (ev_record),
    .ev_credit   (ev_credit),
    .sync_in     (sync_in),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ser_data    (ser_data),
    .fwd_clk     (fwd_clk)
  );

  // =========================================================================
  // Model, random numbers and results
  // =========================================================================
  tgen_model model = new();
  event      tick_done;

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  longint words_exact     = 0;
  longint bits_exact      = 0;
  longint edges_checked   = 0;
  longint words_mono      = 0;
  longint words_any       = 0;
  longint latency_checks  = 0;
  longint arm_checks      = 0;
  longint words_order     = 0;
  longint order_windows   = 0;
  longint order_late_windows = 0;
  longint longest_access  = 0;
  longint reset_transfers = 0;
  longint forward_checks  = 0;
  longint launch_checks   = 0;
  longint scenario_checks = 0;
  longint core_resets     = 0;
  longint cfg_resets      = 0;
  longint discarded_handshakes = 0;
  int     cfg_parity      = 0;
  string  shortfall       = "";

  // =========================================================================
  // Stimulus state
  // =========================================================================
  typedef struct {
    int          channel;
    tick_t       stamp;
    tick_t       width;
    int          select;
    bit          enable;
    logic [35:0] reserved;
    int          timing;
    longint      lead;
    longint      not_before;
    bit          during_reset;
  } send_t;

  send_t  pending [CHANNELS][$];
  send_t  forced[$];
  tick_t  channel_free [CHANNELS];
  bit     channel_free_set [CHANNELS];
  int     round_robin = 0;

  longint core_reset_from = 0;
  longint core_reset_till = 16;
  longint cfg_reset_from  = 0;
  int     cfg_reset_ticks = 8;
  longint sync_clocks[$];
  longint reset_from_list[$];
  longint reset_till_list[$];
  bit     core_reset_history [64];

  // Workload figures
  bit     workload_phase  = 0;
  longint workload_first  = -1;
  longint workload_last   = -1;
  longint workload_count  = 0;
  longint window_bits[$];
  bit     window_full[$];

  // Pins
  logic [7:0]  observed_previous [CHANNELS];
  logic [7:0]  expected_previous [CHANNELS];
  bit          observed_before [CHANNELS];
  bit          expected_before [CHANNELS];
  int          mode_previous [CHANNELS];
  bit          mono_high [CHANNELS];
  logic [255:0] ser_sample = '0;

  // Order windows: each candidate is a count of edges placed and whether one of them was late
  int          order_placed [CHANNELS][$];
  bit          order_late [CHANNELS][$];
  longint      order_from [CHANNELS];
  bit          order_failed [CHANNELS];
  int unsigned forward_edges [4];
  int unsigned forward_previous [4];

  initial begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      channel_free[ch]      = '0;
      channel_free_set[ch]  = 0;
      observed_previous[ch] = '0;
      expected_previous[ch] = '0;
      observed_before[ch]   = 0;
      expected_before[ch]   = 0;
      mode_previous[ch]     = MODE_NONE;
      mono_high[ch]         = 0;
    end
    for (int g = 0; g < 4; g++) begin
      forward_edges[g]    = 0;
      forward_previous[g] = 0;
    end
    for (int h = 0; h < 64; h++) core_reset_history[h] = 0;
  end

  for (genvar g = 0; g < 4; g++) begin : forward_count
    always @(posedge fwd_clk[g]) forward_edges[g] = forward_edges[g] + 1;
  end

  // Launch edge of each lane group
  // The functional SDC compares ser_data with the same rising edge of its
  // forwarded clock (multicycle 0 for setup, -1 for hold). That holds only
  // if each group's word is launched by that edge, so the word must stay
  // unchanged from just after one rising edge of fwd_clk to just before the
  // next.
  for (genvar g = 0; g < 4; g++) begin : launch_edge
    logic [63:0] early_word;

    always @(posedge fwd_clk[g]) begin
      #(period_ns * 1ns * 0.1);
      early_word = ser_data[64 * g +: 64];
      #(period_ns * 1ns * 0.8);
      launch_checks++;
      if (ser_data[64 * g +: 64] !== early_word) begin
        model.fail($sformatf("ser_data of lane group %0d changed between two rising edges of fwd_clk[%0d]", g, g));
      end
    end
  end

  // =========================================================================
  // Configuration master state
  // =========================================================================
  typedef struct {
    int          kind;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [15:0] read_address;
    int          aw_delay;
    int          w_delay;
    int          ar_delay;
    int          b_delay;
    int          r_delay;
    bit          hold;
    longint      not_before;
    int          tag;
  } axi_op_t;

  typedef struct {
    bit          done;
    bit          aborted;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
  } axi_result_t;

  axi_op_t     axi_queue[$];
  axi_result_t axi_results [int];
  int          next_tag  = 1;
  axi_op_t     op;
  bit          op_active = 0;
  bit          aw_done   = 0;
  bit          w_done    = 0;
  bit          ar_done   = 0;
  bit          b_done    = 0;
  bit          r_done    = 0;
  longint      aw_clock  = 0;
  longint      w_clock   = 0;
  longint      ar_clock  = 0;
  longint      b_clock   = 0;
  longint      r_clock   = 0;
  int          op_age    = 0;
  longint      op_start  = 0;
  longint      longest_transfer = 0;
  int          b_seen    = 0;
  int          r_seen    = 0;
  longint      b_first   = 0;
  longint      r_first   = 0;
  longint      last_latency = 0;
  logic [1:0]  got_bresp = '0;
  logic [1:0]  got_rresp = '0;
  logic [31:0] got_rdata = '0;

  // Values at the last clk_cfg edge
  bit          capture_seen   = 0;
  logic        cap_awvalid    = 0;
  logic        cap_awready    = 0;
  logic        cap_wvalid     = 0;
  logic        cap_wready     = 0;
  logic        cap_arvalid    = 0;
  logic        cap_arready    = 0;
  logic        cap_bvalid     = 0;
  logic        cap_bready     = 0;
  logic [1:0]  cap_bresp      = '0;
  logic        cap_rvalid     = 0;
  logic        cap_rready     = 0;
  logic [31:0] cap_rdata      = '0;
  logic [1:0]  cap_rresp      = '0;
  logic        cap_rst_cfg    = 0;
  longint      cap_clock      = 0;
  logic        previous_bvalid = 0;
  logic        previous_bready = 0;
  logic [1:0]  previous_bresp  = '0;
  logic        previous_rvalid = 0;
  logic        previous_rready = 0;
  logic [31:0] previous_rdata  = '0;
  logic [1:0]  previous_rresp  = '0;
  bit          cfg_reset_at [3];

  // rst_cfg_n sampled low at the last three clk_cfg edges, 0 before the first
  // edge, so that no output is judged on the state from before the first reset
  bit          cfg_low [3];

  initial begin
    for (int i = 0; i < 3; i++) cfg_reset_at[i] = 1;
    for (int i = 0; i < 3; i++) cfg_low[i] = 0;
  end

  always @(posedge clk_cfg) begin
    cap_awvalid  = axi_awvalid;
    cap_awready  = axi_awready;
    cap_wvalid   = axi_wvalid;
    cap_wready   = axi_wready;
    cap_arvalid  = axi_arvalid;
    cap_arready  = axi_arready;
    cap_bvalid   = axi_bvalid;
    cap_bready   = axi_bready;
    cap_bresp    = axi_bresp;
    cap_rvalid   = axi_rvalid;
    cap_rready   = axi_rready;
    cap_rdata    = axi_rdata;
    cap_rresp    = axi_rresp;
    cap_rst_cfg  = rst_cfg_n;
    cap_clock    = model.clock;
    capture_seen = 1;
  end

  // =========================================================================
  // Clock tick: check this clock, then drive the next inputs
  // =========================================================================
  always @(negedge clk_core) begin
    if (!model_held) begin
      clock_tick();
      -> tick_done;
    end
  end

  function automatic void clock_tick();
    longint      k;
    logic [31:0] credit_sample;
    bit          compliant;

    model.begin_clock();
    k             = model.clock;
    ser_sample    = ser_data;
    credit_sample = ev_credit;

    check_pins(k);
    check_probes(k);
    check_forwarded_clocks(k);

    // Core inputs of this clock
    rst_core_n = !(k >= core_reset_from && k < core_reset_till);
    core_reset_history[int'(k % 64)] = !rst_core_n;
    track_core_reset(k);
    sync_in = 1'b0;
    while (sync_clocks.size() != 0 && sync_clocks[0] < k) void'(sync_clocks.pop_front());
    if (sync_clocks.size() != 0 && sync_clocks[0] == k) begin
      sync_in = 1'b1;
      void'(sync_clocks.pop_front());
    end
    compliant = drive_events(k);

    model.end_clock(rst_core_n, ev_valid, ev_record, sync_in, credit_sample, compliant);

    if (clk_cfg == 1'b0) cfg_tick(k);

    if (k >= clock_limit) end_run("watchdog: clock limit reached");
  endfunction

  function automatic void track_core_reset(longint k);
    if (!rst_core_n) begin
      if (reset_from_list.size() == 0 || reset_till_list[reset_till_list.size() - 1] < k - 1) begin
        reset_from_list.push_back(k);
        reset_till_list.push_back(k);
        if (k > 20) core_resets++;
      end else begin
        reset_till_list[reset_till_list.size() - 1] = k;
      end
    end
  endfunction

  function automatic bit core_reset_at(longint k);
    return k >= 0 && core_reset_history[int'(k % 64)];
  endfunction

  // The AXI4-Lite port sees a core reset at the first clk_cfg edge at which
  // rst_core_n is low, and a transfer accepted by then but not yet answered is
  // outstanding at that edge
  function automatic bit outstanding_at_core_reset(longint first, longint last);
    foreach (reset_from_list[i]) begin
      longint seen;
      seen = next_cfg_clock(reset_from_list[i]);
      if (first <= seen && last > seen) return 1;
    end
    return 0;
  endfunction

  function automatic bit overlaps_core_reset(longint first, longint last);
    foreach (reset_from_list[i]) begin
      if (first <= reset_till_list[i] && last >= reset_from_list[i] - 2) return 1;
    end
    return 0;
  endfunction

  // =========================================================================
  // Output checker
  // =========================================================================
  function automatic void check_pins(longint k);
    longint bits_this_clock;
    bit     all_active;
    bits_this_clock = 0;
    all_active      = 1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int         mode;
      logic [7:0] observed;
      logic [7:0] expected;
      bit         active;
      observed = ser_sample[8 * ch +: 8];
      mode     = model.expected_mode(k, ch);
      expected = model.expected_word(k, ch);
      active   = k > PIN_LATENCY && model.active_history[int'((k - PIN_LATENCY) % HISTORY)][ch];
      observed_before[ch] = observed_previous[ch][7];
      expected_before[ch] = expected_previous[ch][7];
      if (!active) all_active = 0;
      if (mode_previous[ch] == MODE_ORDER && mode != MODE_ORDER) close_order(ch, k);
      case (mode)
        MODE_EXACT: begin
          logic [7:0] shifted;
          words_exact++;
          bits_exact += 8;
          if (active) bits_this_clock += 8;
          shifted = {expected[6:0], mode_previous[ch] == MODE_EXACT ? expected_previous[ch][7] : expected[0]};
          edges_checked += $countones(expected ^ shifted);
          if (observed !== expected) begin
            model.fail($sformatf("channel %0d word in clock %0d is %b, expected %b (previous %b)",
                                 ch, k, observed, expected, observed_previous[ch]));
          end
        end
        MODE_MONO: begin
          words_mono++;
          if (mode_previous[ch] != MODE_MONO) mono_high[ch] = 0;
          if (observed !== 8'h00 && observed !== 8'hFF) begin
            model.fail($sformatf("channel %0d late rise word in clock %0d is %b, expected all low or all high",
                                 ch, k, observed));
          end else if (mono_high[ch] && observed !== 8'hFF) begin
            model.fail($sformatf("channel %0d falls back in clock %0d before its fall", ch, k));
          end
          mono_high[ch] = observed === 8'hFF;
        end
        MODE_ANY: words_any++;
        MODE_ORDER: begin
          words_order++;
          if (mode_previous[ch] != MODE_ORDER) open_order(ch, k);
          step_order(ch, k, observed);
        end
        default: ;
      endcase
      observed_previous[ch] = observed;
      expected_previous[ch] = expected;
      mode_previous[ch]     = mode;
    end
    if (workload_phase) begin
      window_bits.push_back(bits_this_clock);
      window_full.push_back(all_active);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Order windows
  // -------------------------------------------------------------------------
  // Beyond the rate limits the clock in which an edge enters the queue is not
  // fixed, so every placement allowed by the placement rule is followed: edges
  // in generation order, each in a clock in which it is due, on time at its own
  // bit or late at bit 0, never below the bit of the edge before it
  function automatic void open_order(int ch, longint k);
    order_placed[ch].delete();
    order_late[ch].delete();
    order_placed[ch].push_back(0);
    order_late[ch].push_back(0);
    order_from[ch]   = k;
    order_failed[ch] = 0;
  endfunction

  // Every candidate places up to PENDING_EDGES more edges, since a channel holds
  // no more than that ready for placement
  function automatic void step_order(int ch, longint k, logic [7:0] observed);
    longint placement;
    int     total;
    int     next_placed [$];
    bit     next_late [$];
    if (order_failed[ch]) return;
    placement = k - PIN_LATENCY;
    total     = model.chan[ch].order_edges.size();
    foreach (order_placed[ch][i]) begin
      logic [7:0] word;
      bit         level;
      bit         late;
      int         previous;
      int         first;
      first    = order_placed[ch][i];
      level    = first == 0 ? model.chan[ch].order_level : model.chan[ch].order_edges[first - 1].level;
      word     = {8{level}};
      late     = order_late[ch][i];
      previous = 0;
      for (int count = 0; count <= PENDING_EDGES; count++) begin
        order_edge_t next;
        int          last;
        int          bit_index;
        bit          held;
        bit          known;
        bit          settled;
        // a rise and its fall enter the queue together, so a due fall goes out with its rise
        last = first + count - 1;
        held = last >= 0 && last % 2 == 0 && last + 1 < total &&
               model.chan[ch].order_edges[last + 1].due <= placement;
        if (!held && word === observed) begin
          known = 0;
          foreach (next_placed[j]) if (next_placed[j] == last + 1 && next_late[j] == late) known = 1;
          if (!known) begin
            next_placed.push_back(last + 1);
            next_late.push_back(late);
          end
        end
        if (last + 1 >= total || count == PENDING_EDGES) break;
        next = model.chan[ch].order_edges[last + 1];
        if (next.due > placement) break;
        bit_index = next.due == placement ? next.position : 0;
        if (next.due != placement) late = 1;
        if (bit_index < previous) begin
          bit_index = previous;
          late      = 1;
        end
        // bits below the edge are settled, so a mismatch there ends this candidate
        settled = 1;
        for (int s = previous; s < bit_index; s++) if (word[s] !== observed[s]) settled = 0;
        if (!settled) break;
        for (int s = bit_index; s < 8; s++) word[s] = next.level;
        previous = bit_index;
      end
    end
    if (next_placed.size() == 0) begin
      model.fail($sformatf("channel %0d word in clock %0d is %b, which no in-order placement of its edges gives",
                           ch, k, observed));
      order_failed[ch] = 1;
      return;
    end
    order_placed[ch] = next_placed;
    order_late[ch]   = next_late;
  endfunction

  // All edges must be out when the window closes, and the late flag follows
  function automatic void close_order(int ch, longint k);
    bit     complete;
    bit     some_late;
    bit     some_exact;
    event_t late;
    complete   = 0;
    some_late  = 0;
    some_exact = 0;
    order_windows++;
    foreach (order_placed[ch][i]) begin
      if (order_placed[ch][i] == model.chan[ch].order_edges.size()) begin
        complete = 1;
        if (order_late[ch][i]) some_late = 1;
        else some_exact = 1;
      end
    end
    if (!order_failed[ch] && !complete) begin
      model.fail($sformatf("channel %0d has not placed all %0d edges of its order window by clock %0d",
                           ch, model.chan[ch].order_edges.size(), k));
    end
    if (order_failed[ch] || !complete || (some_late && some_exact)) begin
      if (model.chan[ch].late_unknown_till < k) model.chan[ch].late_unknown_till = k;
    end else if (some_late) begin
      order_late_windows++;
      late.clock   = order_from[ch] - PIN_LATENCY;
      late.certain = 0;
      model.chan[ch].late_events.push_back(late);
      late.clock   = k - PIN_LATENCY - 1;
      late.certain = 1;
      model.chan[ch].late_events.push_back(late);
    end
    model.chan[ch].order_edges.delete();
    order_placed[ch].delete();
    order_late[ch].delete();
  endfunction

  // Tick-to-pin latency and arming, one rise at a time
  function automatic void check_probes(longint k);
    while (model.probes.size() != 0 && model.probes[0].pin_clock <= k) begin
      probe_t     p;
      logic [7:0] observed;
      logic [7:0] expected;
      bit         observed_prior;
      bit         expected_prior;
      p = model.probes.pop_front();
      if (p.pin_clock != k) continue;
      if (model.expected_mode(k, p.channel) != MODE_EXACT) continue;
      observed       = ser_sample[8 * p.channel +: 8];
      expected       = model.expected_word(k, p.channel);
      observed_prior = p.position == 0 ? observed_before[p.channel] : observed[p.position - 1];
      expected_prior = p.position == 0 ? expected_before[p.channel] : expected[p.position - 1];
      if (!expected[p.position] || expected_prior) continue;
      latency_checks++;
      if (p.kind == PROBE_ARM) arm_checks++;
      if (!observed[p.position] || observed_prior) begin
        string reason;
        reason = p.kind == PROBE_ARM ? "armed 12 clocks after acceptance" : "5 clocks tick to pin";
        model.fail($sformatf("channel %0d rise expected at tick %0d of clock %0d (%s) is missing",
                             p.channel, p.position, k, reason));
      end
    end
  endfunction

  function automatic void check_forwarded_clocks(longint k);
    for (int g = 0; g < 4; g++) begin
      if (k > 4) begin
        forward_checks++;
        if (forward_edges[g] != forward_previous[g] + 1) begin
          model.fail($sformatf("fwd_clk[%0d] rose %0d times in one clk_core clock", g,
                               forward_edges[g] - forward_previous[g]));
        end
      end
      forward_previous[g] = forward_edges[g];
    end
  endfunction


  // =========================================================================
  // Sequencer
  // =========================================================================
  function automatic logic [127:0] build_record(send_t s);
    tick_t stamp;
    case (s.timing)
      TIME_LEAD:  stamp = model.count + tick_t'(s.lead);
      TIME_AFTER: begin
        longint span;
        stamp = model.count + tick_t'(s.lead);
        if (channel_free_set[s.channel] && tick_ahead(channel_free[s.channel], stamp) > 0) begin
          stamp = channel_free[s.channel];
        end
        span = model.record_span(s.channel, s.width, s.select, s.enable);
        channel_free[s.channel]     = stamp + tick_t'(span + GAP_TICKS);
        channel_free_set[s.channel] = 1;
      end
      default:    stamp = s.stamp;
    endcase
    return pack_record(s.channel, stamp, s.width, s.select, s.enable, s.reserved);
  endfunction

  function automatic bit drive_events(longint k);
    ev_valid  = 1'b0;
    ev_record = {random_word(), random_word(), random_word(), random_word()};
    if (forced.size() != 0 && forced[0].not_before <= k && (rst_core_n || forced[0].during_reset)) begin
      send_t s;
      s         = forced.pop_front();
      ev_valid  = 1'b1;
      ev_record = build_record(s);
      if (rst_core_n) begin
        model.note_send(s.channel);
        count_workload(k);
      end
      return 0;
    end
    if (!rst_core_n) return 1;
    for (int step = 0; step < CHANNELS; step++) begin
      int ch;
      ch = (round_robin + step) % CHANNELS;
      if (pending[ch].size() != 0 && pending[ch][0].not_before <= k && model.can_send(ch)) begin
        send_t s;
        s           = pending[ch].pop_front();
        ev_valid    = 1'b1;
        ev_record   = build_record(s);
        round_robin = (ch + 1) % CHANNELS;
        model.note_send(ch);
        count_workload(k);
        return 1;
      end
    end
    return 1;
  endfunction

  function automatic void count_workload(longint k);
    if (!workload_phase) return;
    if (workload_first < 0) workload_first = k;
    workload_last = k;
    workload_count++;
  endfunction

  function automatic send_t make_send(int ch, int timing, tick_t stamp, longint lead, tick_t width,
                                      int select, bit enable);
    send_t s;
    s.channel      = ch;
    s.stamp         = stamp;
    s.width        = width;
    s.select       = select;
    s.enable       = enable;
    s.reserved     = '0;
    s.timing       = timing;
    s.lead         = lead;
    s.not_before   = 0;
    s.during_reset = 0;
    return s;
  endfunction

  function automatic void send_at(int ch, tick_t stamp, tick_t width, int select, bit enable);
    pending[ch].push_back(make_send(ch, TIME_ABSOLUTE, stamp, 0, width, select, enable));
  endfunction

  function automatic void send_lead(int ch, longint lead, tick_t width, int select, bit enable);
    pending[ch].push_back(make_send(ch, TIME_LEAD, '0, lead, width, select, enable));
  endfunction

  function automatic void send_after(int ch, longint lead, tick_t width, int select, bit enable);
    pending[ch].push_back(make_send(ch, TIME_AFTER, '0, lead, width, select, enable));
  endfunction

  function automatic void send_malformed(int ch, logic [35:0] reserved);
    send_t s;
    s          = make_send(ch, TIME_LEAD, '0, 400, 8, 0, 0);
    s.reserved = reserved;
    pending[ch].push_back(s);
  endfunction

  function automatic bit sequencer_empty();
    if (forced.size() != 0) return 0;
    for (int ch = 0; ch < CHANNELS; ch++) if (pending[ch].size() != 0) return 0;
    return 1;
  endfunction

  function automatic void rebase_schedule();
    for (int ch = 0; ch < CHANNELS; ch++) channel_free_set[ch] = 0;
  endfunction

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================
  function automatic void cfg_tick(longint k);
    cfg_parity      = int'(k % 2);
    cfg_reset_at[2] = cfg_reset_at[1];
    cfg_reset_at[1] = cfg_reset_at[0];
    cfg_reset_at[0] = !cap_rst_cfg;
    cfg_low[2]      = cfg_low[1];
    cfg_low[1]      = cfg_low[0];
    cfg_low[0]      = capture_seen && !cap_rst_cfg;
    if (capture_seen) process_capture(k);

    rst_cfg_n = 1'b1;
    if (cfg_reset_ticks > 0 && k >= cfg_reset_from) begin
      rst_cfg_n = 1'b0;
      cfg_reset_ticks--;
      if (cfg_reset_ticks == 0 && k > 24) cfg_resets++;
    end
    drive_axi(k);
    if (!rst_cfg_n) model.cfg_reset();
  endfunction

  function automatic void process_capture(longint k);
    bit handshake_aw;
    bit handshake_w;
    bit handshake_ar;
    bit handshake_b;
    bit handshake_r;
    bit expecting_b;
    bit expecting_r;
    bit quiet;
    handshake_aw = cap_awvalid && cap_awready;
    handshake_w  = cap_wvalid && cap_wready;
    handshake_ar = cap_arvalid && cap_arready;
    handshake_b  = cap_bvalid && cap_bready;
    handshake_r  = cap_rvalid && cap_rready;
    quiet        = !cfg_reset_at[0] && !cfg_reset_at[1] && !cfg_reset_at[2];

    // Configuration reset at its exact edges. The outputs seen now were
    // driven at the previous edge.
    if ((cap_bvalid || cap_rvalid) && cfg_low[1]) begin
      model.fail($sformatf("axi_bvalid %b, axi_rvalid %b after the clk_cfg edge of clock %0d, which sampled rst_cfg_n low",
                           cap_bvalid, cap_rvalid, cap_clock - 2));
    end
    if ((cap_bvalid || cap_rvalid) && cfg_low[2] && !cfg_low[1]) begin
      model.fail($sformatf("axi_bvalid %b, axi_rvalid %b after the clk_cfg edge of clock %0d, the first after rst_cfg_n rose",
                           cap_bvalid, cap_rvalid, cap_clock - 2));
    end
    if ((handshake_aw || handshake_w || handshake_ar) && cfg_low[1]) begin
      model.fail($sformatf("AXI transfer accepted at the clk_cfg edge of clock %0d, after an edge that sampled rst_cfg_n low",
                           cap_clock));
    end
    if ((handshake_aw || handshake_w || handshake_ar) && core_reset_at(cap_clock) && core_reset_at(cap_clock - 2)) begin
      model.fail("AXI transfer accepted after the clk_cfg edge that saw the core reset");
    end

    // Responses held until taken
    if (previous_bvalid && !previous_bready && !cfg_low[1]) begin
      if (!cap_bvalid || cap_bresp !== previous_bresp) model.fail("write response dropped or changed before it was taken");
    end
    if (previous_rvalid && !previous_rready && !cfg_low[1]) begin
      if (!cap_rvalid || cap_rdata !== previous_rdata || cap_rresp !== previous_rresp) begin
        model.fail("read response dropped or changed before it was taken");
      end
    end

    // Responses only for outstanding transfers
    expecting_b = op_active && aw_done && w_done && !b_done;
    expecting_r = op_active && ar_done && !r_done;
    if (cap_bvalid && !expecting_b && quiet) model.fail("axi_bvalid with no write outstanding");
    if (cap_rvalid && !expecting_r && quiet) model.fail("axi_rvalid with no read outstanding");

    // A handshake at the edge that first samples rst_cfg_n low is discarded
    if (cfg_low[0] && (handshake_aw || handshake_w || handshake_ar)) discarded_handshakes++;
    if (cfg_low[0]) begin
      handshake_aw = 0;
      handshake_w  = 0;
      handshake_ar = 0;
    end

    if (op_active) begin
      if (handshake_aw && !aw_done) begin
        aw_done  = 1;
        aw_clock = cap_clock;
      end
      if (handshake_w && !w_done) begin
        w_done  = 1;
        w_clock = cap_clock;
      end
      if (handshake_ar && !ar_done) begin
        ar_done  = 1;
        ar_clock = cap_clock;
      end
      if (cap_bvalid && expecting_b && b_seen == 0) b_first = cap_clock;
      if (cap_rvalid && expecting_r && r_seen == 0) r_first = cap_clock;
      if (cap_bvalid && expecting_b) b_seen++;
      if (cap_rvalid && expecting_r) r_seen++;
      if (handshake_b && expecting_b) begin
        b_done    = 1;
        got_bresp = cap_bresp;
        b_clock   = cap_clock;
      end
      if (handshake_r && expecting_r) begin
        r_done    = 1;
        got_rresp = cap_rresp;
        got_rdata = cap_rdata;
        r_clock   = cap_clock;
      end
      // Write address and data are accepted independently, so neither waits for the other
      if (op.kind == AXI_WRITE && !cfg_reset_at[0] && !overlaps_core_reset(cap_clock - 12, cap_clock)) begin
        if (op.w_delay >= op.aw_delay + 3 && !aw_done && op_age >= op.aw_delay + 3) begin
          model.fail($sformatf("write address %h not accepted before its data arrived", op.write_address));
          aw_done = 1;
          aw_clock = cap_clock;
        end
        if (op.aw_delay >= op.w_delay + 3 && !w_done && op_age >= op.w_delay + 3) begin
          model.fail($sformatf("write data for %h not accepted before its address arrived", op.write_address));
          w_done = 1;
          w_clock = cap_clock;
        end
      end
      if ((op.kind == AXI_WRITE && b_done) || (op.kind == AXI_READ && r_done) ||
          (op.kind == AXI_BOTH && b_done && r_done)) finish_op();
    end

    previous_bvalid = cap_bvalid;
    previous_bready = cap_bready;
    previous_bresp  = cap_bresp;
    previous_rvalid = cap_rvalid;
    previous_rready = cap_rready;
    previous_rdata  = cap_rdata;
    previous_rresp  = cap_rresp;
  endfunction

  function automatic longint first_handshake();
    longint first;
    first = 64'h7FFF_FFFF_FFFF_FFFF;
    if (op.kind != AXI_READ && aw_done && aw_clock < first) first = aw_clock;
    if (op.kind != AXI_READ && w_done && w_clock < first) first = w_clock;
    if (op.kind != AXI_WRITE && ar_done && ar_clock < first) first = ar_clock;
    return first;
  endfunction

  function automatic void finish_op();
    axi_result_t result;
    bit          lenient;
    longint      last;
    last    = op.kind == AXI_READ ? r_clock : b_clock;
    if (op.kind == AXI_BOTH && r_clock > last) last = r_clock;
    lenient = outstanding_at_core_reset(first_handshake(), last);
    if (lenient) reset_transfers++;
    if (!overlaps_core_reset(first_handshake(), last) && last - op_start > longest_transfer) begin
      longest_transfer = last - op_start;
    end

    // Write goes first
    if (op.kind != AXI_READ) begin
      logic [1:0] expected;
      longint     performed;
      expected  = model.expected_response(op.write_address);
      performed = aw_clock > w_clock ? aw_clock : w_clock;
      model.checks_response++;
      if (!lenient && got_bresp !== expected) begin
        model.fail($sformatf("write to %h answered %b, expected %b", op.write_address, got_bresp, expected));
      end else if (lenient && (got_bresp !== RESP_OKAY && got_bresp !== RESP_SLVERR ||
                              expected == RESP_SLVERR && got_bresp !== RESP_SLVERR)) begin
        model.fail($sformatf("write to %h across a core reset answered %b", op.write_address, got_bresp));
      end
      // done in a clock after both handshakes and before the response is driven
      model.apply_write(op.write_address, op.write_data, performed + 1,
                        b_first - 2 > performed ? b_first - 2 : performed + 1,
                        got_bresp !== RESP_OKAY && expected == RESP_OKAY);
    end
    if (op.kind != AXI_WRITE) begin
      logic [1:0] expected;
      expected = model.expected_response(op.read_address);
      model.checks_response++;
      if (!lenient && got_rresp !== expected) begin
        model.fail($sformatf("read of %h answered %b, expected %b", op.read_address, got_rresp, expected));
      end else if (lenient && (got_rresp !== RESP_OKAY && got_rresp !== RESP_SLVERR ||
                              expected == RESP_SLVERR && got_rresp !== RESP_SLVERR)) begin
        model.fail($sformatf("read of %h across a core reset answered %b", op.read_address, got_rresp));
      end
      if (got_rresp === RESP_OKAY || expected == RESP_SLVERR) begin
        model.check_read(op.read_address, got_rdata, ar_clock + 1,
                         r_first - 2 > ar_clock ? r_first - 2 : ar_clock + 1);
      end
    end

    // Clocks from the last request handshake to the first clock of the response
    last_latency = op.kind == AXI_READ ? r_first - ar_clock : b_first - (aw_clock > w_clock ? aw_clock : w_clock);

    result.done    = 1;
    result.aborted = 0;
    result.bresp   = got_bresp;
    result.rresp   = got_rresp;
    result.rdata   = got_rdata;
    axi_results[op.tag] = result;
    op_active = 0;
  endfunction

  function automatic void abort_op(longint k);
    axi_result_t result;
    if (op.kind != AXI_READ && aw_done && w_done && !b_done) begin
      model.apply_write(op.write_address, op.write_data, (aw_clock > w_clock ? aw_clock : w_clock) + 1,
                        k + 60, 1);
    end
    result.done    = 1;
    result.aborted = 1;
    result.bresp   = '0;
    result.rresp   = '0;
    result.rdata   = '0;
    axi_results[op.tag] = result;
    op_active = 0;
  endfunction

  function automatic void drive_axi(longint k);
    if (!rst_cfg_n && op_active && !(op.hold && !aw_done && !w_done && !ar_done)) abort_op(k);
    // Only a held transfer is presented while rst_cfg_n is low
    if (!op_active && axi_queue.size() != 0 && (rst_cfg_n || axi_queue[0].hold) &&
        axi_queue[0].not_before <= k) begin
      op        = axi_queue.pop_front();
      op_active = 1;
      aw_done   = op.kind == AXI_READ;
      w_done    = op.kind == AXI_READ;
      ar_done   = op.kind == AXI_WRITE;
      b_done    = op.kind == AXI_READ;
      r_done    = op.kind == AXI_WRITE;
      op_age    = 0;
      op_start  = k;
      b_seen    = 0;
      r_seen    = 0;
    end

    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    axi_awaddr  = 16'(random_word());
    axi_wdata   = random_word();
    axi_araddr  = 16'(random_word());
    axi_wstrb   = 4'(random_word());
    if (!op_active) return;

    if (!aw_done && op_age >= op.aw_delay) begin
      axi_awvalid = 1'b1;
      axi_awaddr  = op.write_address;
    end
    if (!w_done && op_age >= op.w_delay) begin
      axi_wvalid = 1'b1;
      axi_wdata  = op.write_data;
    end
    if (!ar_done && op_age >= op.ar_delay) begin
      axi_arvalid = 1'b1;
      axi_araddr  = op.read_address;
    end
    if (rst_cfg_n) begin
      axi_bready = aw_done && w_done && !b_done && b_seen >= op.b_delay;
      axi_rready = ar_done && !r_done && r_seen >= op.r_delay;
      op_age++;
    end
    if (op_age > AXI_TIMEOUT) begin
      model.fail($sformatf("AXI transfer to %h / %h hung", op.write_address, op.read_address));
      abort_op(k);
    end
  endfunction

  function automatic int axi_submit(int kind, logic [15:0] write_address, logic [31:0] write_data,
                                    logic [15:0] read_address, bit shuffle);
    axi_op_t request;
    request.kind          = kind;
    request.write_address = write_address;
    request.write_data    = write_data;
    request.read_address  = read_address;
    request.aw_delay      = shuffle ? random_range(0, 3) : 0;
    request.w_delay       = shuffle ? random_range(0, 3) : 0;
    request.ar_delay      = kind == AXI_BOTH ? 0 : (shuffle ? random_range(0, 2) : 0);
    request.b_delay       = shuffle ? random_range(0, 3) : 0;
    request.r_delay       = shuffle ? random_range(0, 3) : 0;
    request.hold          = 0;
    request.not_before    = 0;
    request.tag           = next_tag++;
    if (kind == AXI_BOTH) begin
      request.aw_delay = 0;
      request.w_delay  = 0;
    end
    axi_queue.push_back(request);
    return request.tag;
  endfunction

  function automatic bit axi_idle();
    return !op_active && axi_queue.size() == 0;
  endfunction

  // =========================================================================
  // Test tasks
  // =========================================================================
  task automatic wait_clocks(int clocks);
    repeat (clocks) @(tick_done);
  endtask

  task automatic wait_until(longint k);
    while (model.clock < k) @(tick_done);
  endtask

  task automatic axi_wait(int tag);
    while (!axi_results.exists(tag)) @(tick_done);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    int tag;
    tag = axi_submit(AXI_WRITE, address, data, '0, 1);
    axi_wait(tag);
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    int tag;
    tag = axi_submit(AXI_READ, '0, '0, address, 1);
    axi_wait(tag);
    data = axi_results[tag].rdata;
  endtask

  task automatic axi_check(logic [15:0] address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  task automatic write_descriptor(int ch, int index, logic [63:0] value);
    int tag;
    if (model.staging_unsure || model.staging != value[31:0]) begin
      tag = axi_submit(AXI_WRITE, descriptor_address(ch, index, 0), value[31:0], '0, 0);
      axi_wait(tag);
    end
    tag = axi_submit(AXI_WRITE, descriptor_address(ch, index, 1), value[63:32], '0, 0);
    axi_wait(tag);
  endtask

  // Writes grouped by low word, since word 0 only loads the one staging word
  int          batch_channel[$];
  int          batch_index[$];
  logic [63:0] batch_value[$];

  function automatic void queue_descriptor(int ch, int index, logic [63:0] value);
    batch_channel.push_back(ch);
    batch_index.push_back(index);
    batch_value.push_back(value);
  endfunction

  task automatic write_descriptor_batch();
    while (batch_value.size() != 0) begin
      logic [31:0] low;
      int          i;
      low = batch_value[0][31:0];
      i   = 0;
      while (i < batch_value.size()) begin
        if (batch_value[i][31:0] == low) begin
          write_descriptor(batch_channel[i], batch_index[i], batch_value[i]);
          batch_channel.delete(i);
          batch_index.delete(i);
          batch_value.delete(i);
        end else begin
          i++;
        end
      end
    end
  endtask

  task automatic wait_quiet(int limit);
    longint deadline;
    deadline = model.clock + limit;
    while (!(sequencer_empty() && model.all_idle() && axi_idle())) begin
      if (model.clock > deadline) begin
        logic [31:0] active;
        for (int ch = 0; ch < CHANNELS; ch++) active[ch] = model.channel_active(ch);
        model.fail($sformatf("traffic did not drain: sequencer %s, AXI %s, active channels %h",
                             sequencer_empty() ? "empty" : "waiting", axi_idle() ? "idle" : "busy", active));
        return;
      end
      @(tick_done);
    end
  endtask

  task automatic core_reset(longint start, int length);
    core_reset_from = start;
    core_reset_till = start + length;
    rebase_schedule();
  endtask

  // First clk_core clock at or after k whose end is a clk_cfg rising edge
  function automatic longint next_cfg_clock(longint k);
    return (k % 2 == cfg_parity) ? k : k + 1;
  endfunction

  task automatic cfg_reset(longint start, int ticks);
    cfg_reset_from  = start;
    cfg_reset_ticks = ticks;
  endtask

  task automatic sync_at(longint k);
    sync_clocks.push_back(k);
  endtask

  task automatic set_reload(tick_t value);
    axi_write(ADDR_RELOAD_LO, value[31:0]);
    axi_write(ADDR_RELOAD_HI, {24'd0, value[39:32]});
  endtask

  // Reload and wait until the new count is in place
  task automatic reload_now(tick_t value);
    longint k;
    set_reload(value);
    wait_clocks(RELOAD_SETTLE + 2);
    k = model.clock + 2;
    sync_at(k);
    wait_until(k + SYNC_LATENCY);
    rebase_schedule();
  endtask

  task automatic check_registers();
    axi_check(ADDR_LATE);
    axi_check(ADDR_LINK_ERR);
    axi_check(ADDR_ACTIVE);
  endtask

  function automatic void require(string name, longint value, longint minimum);
    $display("  %-28s %0d", name, value);
    if (value < minimum && shortfall == "") begin
      shortfall = $sformatf("%s is %0d, below the minimum of %0d", name, value, minimum);
    end
  endfunction

  task automatic start_up();
    core_reset_from = 0;
    core_reset_till = 16;
    cfg_reset_from  = 0;
    cfg_reset_ticks = 8;
    random_state    = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random_word());
    wait_until(16 + CREDIT_RETURN + 4);

    // Random time base, close below the rollover for odd seeds, so that every
    // bit of the count and of the edge times moves during the run
    if (seed % 2 == 1) reload_now(-tick_t'(8 * random_range(300, 2500)));
    else reload_now({random_word(), random_word()} & 40'hFF_FFFF_FFF8);
  endtask

  function automatic void end_run(string reason);
    $display("RESULT %s seed %0d clocks %0d", test_name, seed, model.clock);
    $display("  %-28s %0d", "words checked exactly", words_exact);
    $display("  %-28s %0d", "bits checked exactly", bits_exact);
    $display("  %-28s %0d", "edges checked", edges_checked);
    $display("  %-28s %0d", "late rise words", words_mono);
    $display("  %-28s %0d", "words left open", words_any);
    $display("  %-28s %0d", "latency checks", latency_checks);
    $display("  %-28s %0d", "arming checks", arm_checks);
    $display("  %-28s %0d", "register checks", model.checks_register);
    $display("  %-28s %0d", "response checks", model.checks_response);
    $display("  %-28s %0d", "credit checks", model.checks_credit);
    $display("  %-28s %0d", "scenario checks", scenario_checks);
    $display("  %-28s %0d", "order words", words_order);
    $display("  %-28s %0d", "order windows", order_windows);
    $display("  %-28s %0d", "order windows surely late", order_late_windows);
    $display("  %-28s %0d", "longest loaded access", longest_access);
    $display("  %-28s %0d", "forwarded clock checks", forward_checks);
    $display("  %-28s %0d", "launch edge checks", launch_checks);
    $display("  %-28s %0d", "edges placed by model", model.edges_placed);
    $display("  %-28s %0d", "late edges in model", model.late_edges);
    $display("  %-28s %0d", "pulses beyond period limit", model.slot_pulses);
    $display("  %-28s %0d", "rises held for the slot", model.held_rises);
    $display("  %-28s %0d", "reloads", model.reload_count);
    $display("  %-28s %0d", "records accepted", model.records_accepted);
    $display("  %-28s %0d", "dropped, reserved bits", model.records_dropped_reserved);
    $display("  %-28s %0d", "dropped, FIFO full", model.records_dropped_full);
    $display("  %-28s %0d", "longest transfer, clocks", longest_transfer);
    $display("  %-28s %0d", "core resets", core_resets);
    $display("  %-28s %0d", "transfers cut by core reset", reset_transfers);
    $display("  %-28s %0d", "configuration resets", cfg_resets);
    $display("  %-28s %0d", "handshakes at reset edge", discarded_handshakes);
    $display("FIGURE cycles %0d", model.clock);
    if (reason != "") begin
      $display("BENCH FAIL %s", reason);
    end else if (model.errors != 0) begin
      $display("BENCH FAIL %0d errors, first: %s", model.errors, model.first_error);
    end else if (shortfall != "") begin
      $display("BENCH FAIL too few checks: %s", shortfall);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  task automatic finish_test(longint min_words, longint min_edges, longint min_registers);
    wait_quiet(6000);
    wait_clocks(QUIET_CLOCKS + 20);
    check_registers();
    axi_check(ADDR_ID);
    wait_clocks(20);
    require("words checked exactly", words_exact, min_words);
    require("edges checked", edges_checked, min_edges);
    require("register checks", model.checks_register, min_registers);
    require("credit checks", model.checks_credit, 1000);
    require("forwarded clock checks", forward_checks, 1000);
    require("launch edge checks", launch_checks, 100);
    end_run("");
  endtask

  // =========================================================================
  // Random well-formed traffic
  // =========================================================================
  // Descriptors 0 to 4 of every channel hold short trains within the rate limits
  task automatic write_traffic_descriptors();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      queue_descriptor(ch, 0, pack_descriptor(PERIOD_MIN, WIDTH_MAX < 5 ? WIDTH_MAX : 5, 3, 1));
      queue_descriptor(ch, 1, pack_descriptor(PERIOD_MIN, WIDTH_MAX < 3 ? WIDTH_MAX : 3, 2 * SEGMENT_REPEAT, 0));
      queue_descriptor(ch, 2, pack_descriptor(24, 11, 2, 0));
      queue_descriptor(ch, 3, pack_descriptor(PERIOD_MIN, 2, 9, 1));
      queue_descriptor(ch, 4, pack_descriptor(PERIOD_MIN + 4, 1, 4, 0));
    end
    write_descriptor_batch();
  endtask

  function automatic void random_traffic(int records, int first = 0, int last = CHANNELS - 1);
    for (int i = 0; i < records; i++) begin
      int ch;
      int kind;
      ch   = random_range(first, last);
      kind = random_range(0, 5);
      case (kind)
        0: send_after(ch, random_range(100, 300), random_range(1, 40), 0, 0);
        1: send_after(ch, random_range(200, 400), random_range(1, WIDTH_MAX), 0, 1);
        2: send_after(ch, random_range(200, 400), random_range(1, 7), 2, 1);
        3: send_after(ch, random_range(200, 400), random_range(1, 2), 3, 1);
        4: send_after(ch, random_range(200, 400), random_range(1, PERIOD_MIN + 4 - LOW_MIN), 4, 1);
        default: send_after(ch, random_range(100, 200), random_range(50, 300), 0, 0);
      endcase
    end
  endfunction

  // Scratch descriptors 56 to 63 are never fetched by traffic
  function automatic logic [15:0] scratch_address(int word);
    return descriptor_address(random_range(0, CHANNELS - 1), random_range(56, 63), word);
  endfunction

  function automatic void random_access();
    int kind;
    kind = random_range(0, 9);
    case (kind)
      0: void'(axi_submit(AXI_READ, '0, '0, ADDR_ID, 1));
      1: void'(axi_submit(AXI_READ, '0, '0, ADDR_LATE, 1));
      2: void'(axi_submit(AXI_READ, '0, '0, ADDR_ACTIVE, 1));
      3: void'(axi_submit(AXI_READ, '0, '0, ADDR_LINK_ERR, 1));
      4: void'(axi_submit(AXI_READ, '0, '0, ADDR_RELOAD_LO, 1));
      5: void'(axi_submit(AXI_READ, '0, '0, descriptor_address(random_range(0, 31), random_range(0, 4),
                                                               random_range(0, 1)), 1));
      6: void'(axi_submit(AXI_WRITE, scratch_address(0), random_word(), '0, 1));
      7: void'(axi_submit(AXI_WRITE, scratch_address(1), random_word(), '0, 1));
      8: void'(axi_submit(AXI_READ, '0, '0, scratch_address(random_range(0, 1)), 1));
      default: void'(axi_submit(AXI_READ, '0, '0, 16'h0018, 1));
    endcase
  endfunction

  // =========================================================================
  // Test: sustained workload
  // =========================================================================
  // R3 and S1 trains at the shortest full-rate period on all channels, one record
  // per clock, each record's pulse and train filling its 32 clocks
  task automatic test_workload();
    int     widths [CHANNELS][3];
    int     offset [CHANNELS];
    int     pulses;
    tick_t  base;
    int     first;
    int     last;
    longint bits;
    real    records_per_cycle;
    real    bits_per_cycle;

    start_up();
    pulses = 8 * CHANNELS / PERIOD_MIN;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int i = 0; i < 3; i++) widths[ch][i] = random_range(1, WIDTH_MAX);
      offset[ch] = random_range(0, 7);
      // R5 odd repeat ahead of the segment boundary
      queue_descriptor(ch, 0, pack_descriptor(PERIOD_MIN, widths[ch][1], pulses / 2 - 1, 1));
      queue_descriptor(ch, 1, pack_descriptor(PERIOD_MIN, widths[ch][2], pulses / 2, 0));
    end
    write_descriptor_batch();
    wait_clocks(20);

    // Each record comes 0 to 7 ticks later than the end of the last period,
    // which moves the channel's pulses through every bit of the word
    base = model.count_after(64);
    for (int j = 0; j < 16; j++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        send_at(ch, base + tick_t'(8 * CHANNELS * j + 8 * ch + offset[ch]), tick_t'(widths[ch][0]), 0, 1);
        offset[ch] += random_range(0, 7);
      end
    end
    workload_phase = 1;
    while (!sequencer_empty()) @(tick_done);
    wait_quiet(2000);
    workload_phase = 0;

    first = -1;
    last  = -1;
    foreach (window_full[i]) begin
      if (window_full[i]) begin
        if (first < 0) first = i;
        last = i;
      end
    end
    bits = 0;
    if (first >= 0) for (int i = first; i <= last; i++) bits += window_bits[i];
    records_per_cycle = workload_count == 0 ? 0.0 :
                        real'(workload_count) / real'(workload_last - workload_first + 1);
    bits_per_cycle    = first < 0 ? 0.0 : real'(bits) / real'(last - first + 1);
    $display("FIGURE records_per_cycle %0.4f", records_per_cycle);
    $display("FIGURE output_bits_per_cycle %0.2f", bits_per_cycle);
    $display("  workload records %0d in clocks %0d to %0d, output window %0d clocks",
             workload_count, workload_first, workload_last, last - first + 1);
    require("workload records", workload_count, 512);
    require("workload window clocks", last - first + 1, 400);
    finish_test(30000, 15000, 4);
  endtask

  // =========================================================================
  // Test: pulse trains and rate limits
  // =========================================================================
  // One 4-clock segment: at the shortest period, one pulse, or half the pulses at twice the period
  function automatic logic [63:0] segment_descriptor(int kind, int width, bit chain);
    case (kind)
      0:       return pack_descriptor(PERIOD_MIN, width, SEGMENT_REPEAT, chain);
      1:       return pack_descriptor(SEGMENT_MIN, width, 1, chain);
      default: return SEGMENT_REPEAT >= 2 ? pack_descriptor(2 * PERIOD_MIN, width, SEGMENT_REPEAT / 2, chain)
                                          : pack_descriptor(SEGMENT_MIN, width, 1, chain);
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Trains beyond the period limit of one pulse slot
  // -------------------------------------------------------------------------
  // Descriptors 48 to 55 of every channel hold trains of 8 to 31 ticks, each
  // rise less than 16 ticks after the rise before it or less than 8 ticks
  // after the fall before it
  task automatic slot_descriptors();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int periods [3];
      int period;
      queue_descriptor(ch, 48, pack_descriptor(8, 4, 16, 0));
      // every rise after the first shares the word of the fall before it
      queue_descriptor(ch, 49, pack_descriptor(8, 7, 12, 0));
      queue_descriptor(ch, 50, pack_descriptor(8, random_range(1, 7), random_range(1, 24), 0));
      queue_descriptor(ch, 51, pack_descriptor(random_range(9, 15), random_range(1, 8), random_range(2, 20), 0));

      // chained segments of 4 clocks or more, each width below both periods
      for (int i = 0; i < 3; i++) periods[i] = random_range(8, 15);
      for (int i = 0; i < 3; i++) begin
        int next_period;
        int shortest;
        next_period = i < 2 ? periods[i + 1] : periods[i];
        shortest    = periods[i] < next_period ? periods[i] : next_period;
        queue_descriptor(ch, 52 + i, pack_descriptor(periods[i], random_range(1, shortest - 1),
                         random_range((SEGMENT_MIN + periods[i] - 1) / periods[i], 8), i < 2));
      end

      // longer periods with less than 8 ticks from each fall to the next rise
      period = random_range(16, 31);
      queue_descriptor(ch, 55, pack_descriptor(period, random_range(period - 7, period - 1), random_range(2, 12), 0));
    end
    write_descriptor_batch();
  endtask

  task automatic slot_trains();
    int     first [6];
    longint open_before;
    longint held_before;
    longint slot_before;
    slot_descriptors();
    first       = '{48, 49, 50, 51, 52, 55};
    open_before = words_any + words_mono + words_order;
    held_before = model.held_rises;
    slot_before = model.slot_pulses;

    for (int round = 0; round < 12; round++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int index;
        int period;
        int phase;
        index  = first[(ch + round) % 6];
        period = descriptor_period(model.descriptor[ch][index]);
        // rounds 0, 3, 6 and 9 start every train on tick 0 of a clock
        phase  = round % 3 == 0 ? 0 : random_range(0, 7);
        send_lead(ch, 8 * random_range(44, 52) + phase, tick_t'(random_range(1, period - 1)), index, 1);
        // a second record waits behind the train on odd rounds
        if (round % 2 == 1) begin
          index  = first[(ch + round + 1) % 6];
          period = descriptor_period(model.descriptor[ch][index]);
          phase  = round % 3 == 0 ? 0 : random_range(0, 7);
          send_lead(ch, 8 * 136 + phase, tick_t'(random_range(1, period - 1)), index, 1);
        end
      end
      wait_quiet(3000);

      // LATE shows which trains placed a rise late
      axi_check(ADDR_LATE);
      axi_write(ADDR_LATE, 32'hFFFF_FFFF);
      axi_check(ADDR_LATE);
      scenario_checks++;
    end

    // Every word of these trains is predicted, none left open
    if (words_any + words_mono + words_order != open_before) begin
      model.fail($sformatf("%0d words of the slot trains were not checked exactly",
                           words_any + words_mono + words_order - open_before));
    end
    require("pulses beyond period limit", model.slot_pulses - slot_before, 2000);
    require("rises held for the slot", model.held_rises - held_before, 400);
    require("slot rises not held", model.slot_pulses - slot_before - model.held_rises + held_before, 800);
  endtask

  task automatic test_trains();
    int r4_channels [6];
    int r5_channels [4];
    start_up();
    r4_channels    = '{0, 1, 2, 3, 13, 14};
    r5_channels    = '{4, 9, 18, 23};

    // R4 chained 4-clock segments, every bank slot phase
    foreach (r4_channels[i]) begin
      int ch;
      int kinds [8];
      ch    = r4_channels[i];
      kinds = '{0, 1, 0, 2, 0, 1, 2, 0};
      for (int index = 0; index < 8; index++) begin
        queue_descriptor(ch, index, segment_descriptor(kinds[index], random_range(1, WIDTH_MAX), index < 7));
      end
    end
    // R5 odd repeat counts, steps crossing segment boundaries
    foreach (r5_channels[i]) begin
      int ch;
      ch = r5_channels[i];
      queue_descriptor(ch, 0, pack_descriptor(PERIOD_MIN, random_range(1, WIDTH_MAX), 9, 1));
      queue_descriptor(ch, 1, pack_descriptor(2 * PERIOD_MIN, random_range(1, WIDTH_MAX), 5, 1));
      queue_descriptor(ch, 2, pack_descriptor(PERIOD_MIN, random_range(1, WIDTH_MAX), 11, 1));
      queue_descriptor(ch, 3, pack_descriptor(3 * PERIOD_MIN, random_range(1, WIDTH_MAX), 3, 1));
      queue_descriptor(ch, 4, pack_descriptor(PERIOD_MIN, random_range(1, WIDTH_MAX), 9, 1));
      queue_descriptor(ch, 5, pack_descriptor(PERIOD_MIN, random_range(1, WIDTH_MAX), 13, 0));
    end
    // Rises at 1000, 1100, 1200, 1240 and 1280 on channel 24
    queue_descriptor(24, 0, pack_descriptor(100, 20, 2, 1));
    queue_descriptor(24, 1, pack_descriptor(40, 10, 2, 0));
    // Chain wrapping from 63 to 0 on channel 25
    queue_descriptor(25, 62, pack_descriptor(16, 5, 3, 1));
    queue_descriptor(25, 63, pack_descriptor(24, 7, 2, 1));
    queue_descriptor(25, 0, pack_descriptor(16, 3, 2, 0));
    // Repeat 0 ends the train on channel 26, descriptor 7 must never be used
    queue_descriptor(26, 5, pack_descriptor(40, 9, 2, 1));
    queue_descriptor(26, 6, pack_descriptor(40, 9, 0, 1));
    queue_descriptor(26, 7, pack_descriptor(8, 2, 5, 0));
    queue_descriptor(26, 10, pack_descriptor(8, 2, 0, 1));
    // Long period, and the shortest low time before each rise, on channel 27
    queue_descriptor(27, 0, pack_descriptor(1000, 32, 2, 1));
    queue_descriptor(27, 1, pack_descriptor(32 + LOW_MIN, 32, 3, 0));
    // Random trains on channels 28 to 31
    for (int ch = 28; ch < 32; ch++) begin
      int periods [6];
      for (int i = 0; i < 6; i++) periods[i] = random_range(PERIOD_MIN, 48);
      for (int i = 0; i < 6; i++) begin
        int next_period;
        int shortest;
        next_period = i < 5 ? periods[i + 1] : periods[i];
        shortest    = periods[i] < next_period ? periods[i] : next_period;
        queue_descriptor(ch, 20 + i, pack_descriptor(periods[i], random_range(1, shortest - LOW_MIN),
                         random_range((32 + periods[i] - 1) / periods[i], 8), i < 5));
      end
    end
    // Rate limit, first train pulse 24 clocks after acceptance
    for (int ch = 0; ch < CHANNELS; ch++) queue_descriptor(ch, 40, pack_descriptor(64, 10, 3, 0));
    write_descriptor_batch();

    // The record sits at tick 1000, so restart the count from 0 first
    reload_now('0);
    model.chan[24].log_rises = 1;
    send_at(24, 40'd1000, 40'd30, 0, 1);

    // Many trains at once
    for (int round = 0; round < 3; round++) begin
      foreach (r4_channels[i]) send_after(r4_channels[i], 240 + 8 * i + random_range(0, 7), random_range(1, 3), 0, 1);
      foreach (r5_channels[i]) send_after(r5_channels[i], 240 + random_range(0, 31), random_range(1, 3), 0, 1);
      send_after(25, 240 + random_range(0, 15), 16 - LOW_MIN, 62, 1);
      send_after(26, 240 + random_range(0, 15), 30, 5, 1);
      send_after(26, 240, 5, 10, 1);
      if (round == 0) send_after(27, 240 + random_range(0, 15), 500, 0, 1);
      for (int ch = 28; ch < 32; ch++) send_after(ch, 240 + random_range(0, 15), 1, 20 + random_range(0, 3), 1);
    end
    wait_quiet(4000);

    // Example pulse train, checked in the model itself
    if (model.chan[24].rise_log.size() != 5 || model.chan[24].rise_log[0] != 40'd1000 ||
        model.chan[24].rise_log[1] != 40'd1100 || model.chan[24].rise_log[2] != 40'd1200 ||
        model.chan[24].rise_log[3] != 40'd1240 || model.chan[24].rise_log[4] != 40'd1280) begin
      model.fail("model rises for the 1000, 1100, 1200, 1240, 1280 example differ");
    end
    scenario_checks++;

    // Limits that need an uncontended FIFO half, on every channel
    for (int ch = 0; ch < CHANNELS; ch++) begin
      // first train pulse in clock a+24
      send_lead(ch, 192 - 64 + random_range(0, 7), random_range(1, 20), 40, 1);
      wait_quiet(400);
      // first rise in clock a+12
      send_lead((ch + 11) % CHANNELS, 96 + random_range(0, 7), random_range(1, 20), 0, 0);
      wait_quiet(400);
    end
    axi_check(ADDR_LATE);

    slot_trains();
    require("arming checks", arm_checks, 30);
    finish_test(40000, 8000, 28);
  endtask

  // =========================================================================
  // Test: bank contention
  // =========================================================================
  // A configuration access waits at most one rotation of the bank's slots, and
  // takes the next slot even when that slot's channel has a fetch waiting
  task automatic access_latency_check(int bank, bit write, longint idle_latency, string load);
    scenario_checks++;
    if (last_latency > longest_access) longest_access = last_latency;
    if (last_latency > idle_latency + ROTATION_SLACK) begin
      model.fail($sformatf("descriptor %s to bank %0d took %0d clocks with %s, %0d when idle",
                           write ? "write" : "read", bank, last_latency, load, idle_latency));
    end
  endtask

  task automatic access_bank(int ch, bit write);
    if (write) axi_write(descriptor_address(ch, random_range(48, 55), random_range(0, 1)), random_word());
    else axi_check(descriptor_address(ch, random_range(0, 11), random_range(0, 1)));
  endtask

  // Longest access of each kind to idle banks, over the slot phases
  task automatic idle_latency(output longint read_latency, output longint write_latency);
    read_latency  = 0;
    write_latency = 0;
    for (int i = 0; i < 32; i++) begin
      wait_clocks(random_range(0, 3));
      access_bank(i % CHANNELS, i % 2 == 1);
      if (i % 2 == 1 && last_latency > write_latency) write_latency = last_latency;
      if (i % 2 == 0 && last_latency > read_latency) read_latency = last_latency;
    end
    $display("  idle descriptor access, read %0d and write %0d clocks", read_latency, write_latency);
  endtask

  // R9 twelve chained 4-clock segments on every channel, one configuration access
  // per train to one bank, swept over the banks, the slot phases and both kinds
  task automatic contention_round(int iterations);
    longint read_latency;
    longint write_latency;
    idle_latency(read_latency, write_latency);
    for (int iteration = 0; iteration < iterations; iteration++) begin
      tick_t  start;
      longint start_clock;
      int     bank;
      bit     write;
      bank        = iteration % 8;
      write       = (iteration / 8) % 2 == 1;
      start_clock = model.clock + 60 + iteration % 4;
      start       = model.count_after(60 + iteration % 4);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        send_at(ch, start + tick_t'(8 * ((ch + iteration / 8) % 4) + random_range(0, 7)),
                tick_t'(random_range(1, 3)), 0, 1);
      end
      wait_until(start_clock + 2 + 2 * (iteration / 8) + iteration % 2);
      access_bank(4 * bank + (iteration + iteration / 8) % 4, write);
      access_latency_check(bank, write, write ? write_latency : read_latency, "4-clock segments");
      wait_quiet(1000);
      scenario_checks++;
    end
  endtask

  task automatic test_contention();
    int kinds [12];
    start_up();
    kinds = '{0, 1, 0, 2, 0, 0, 1, 0, 2, 0, 1, 0};
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int index = 0; index < 12; index++) begin
        queue_descriptor(ch, index, segment_descriptor(kinds[index], random_range(1, WIDTH_MAX), index < 11));
      end
    end
    write_descriptor_batch();
    wait_clocks(20);
    contention_round(16);

    // A second core reset released on the other clk_cfg phase shifts the slot
    // rotation against the configuration clock, so accesses reach the other slots
    core_reset(next_cfg_clock(model.clock + 4) + 1, 8);
    wait_until(core_reset_till + CREDIT_RETURN + 4);
    contention_round(16);

    // 8-clock segments on every channel, any number of accesses
    for (int ch = 0; ch < CHANNELS; ch++) begin
      queue_descriptor(ch, 20, pack_descriptor(PERIOD_MIN, random_range(1, WIDTH_MAX), 2 * SEGMENT_REPEAT, 1));
      queue_descriptor(ch, 21, pack_descriptor(2 * PERIOD_MIN, random_range(1, WIDTH_MAX), SEGMENT_REPEAT, 1));
      queue_descriptor(ch, 22, pack_descriptor(PERIOD_MIN, random_range(1, WIDTH_MAX), 2 * SEGMENT_REPEAT, 0));
    end
    write_descriptor_batch();
    for (int iteration = 0; iteration < 3; iteration++) begin
      tick_t  start;
      longint finish_clock;
      longint read_latency;
      longint write_latency;
      idle_latency(read_latency, write_latency);
      start        = model.count_after(60);
      finish_clock = model.clock + 60 + 30;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        send_at(ch, start + tick_t'(8 * (ch % 8) + random_range(0, 7)), tick_t'(random_range(1, 3)), 20, 1);
      end
      while (model.clock < finish_clock) begin
        int ch;
        ch = random_range(0, CHANNELS - 1);
        if (random_range(0, 1) == 0) begin
          axi_check(descriptor_address(ch, random_range(20, 22), random_range(0, 1)));
          access_latency_check(ch / 4, 0, read_latency, "8-clock segments");
        end else begin
          axi_write(descriptor_address(ch, 49, random_range(0, 1)), 32'h0);
          access_latency_check(ch / 4, 1, write_latency, "8-clock segments");
        end
      end
      wait_quiet(1000);
      scenario_checks++;
    end
    axi_check(ADDR_LATE);
    finish_test(8000, 2000, 20);
  endtask

  // =========================================================================
  // Test: single events, idle channels, arming and back-to-back records
  // =========================================================================
  task automatic test_events();
    start_up();
    write_traffic_descriptors();
    queue_descriptor(5, 30, pack_descriptor(PERIOD_MIN, WIDTH_MAX < 4 ? WIDTH_MAX : 4, 40, 0));
    queue_descriptor(21, 30, pack_descriptor(PERIOD_MIN, WIDTH_MAX < 4 ? WIDTH_MAX : 4, 40, 0));
    write_descriptor_batch();

    // R1 single event to an idle channel, then the idle word
    for (int ch = 0; ch < CHANNELS; ch++) begin
      // last fall at position 3 leaves word 0x07 before the idle word
      if (ch % 4 == 0) send_at(ch, model.count_after(40 + ch), 40'd3, 0, 0);
      else send_lead(ch, 320 + random_range(0, 7), random_range(1, 12), 0, 0);
      if (ch % 4 == 3) wait_clocks(8);
    end
    wait_quiet(1000);
    check_registers();

    // R2 back-to-back records to one channel while its train runs
    for (int round = 0; round < 2; round++) begin
      send_after(5, 300, WIDTH_MAX, 30, 1);
      send_after(21, 300, WIDTH_MAX, 30, 1);
      for (int i = 0; i < 6; i++) begin
        send_after(5, 300, random_range(1, WIDTH_MAX), random_range(0, 1), 1);
        send_after(21, 300, random_range(1, WIDTH_MAX), 0, i % 2 == 1);
      end
      wait_quiet(3000);
      check_registers();
    end

    // Arming by a+12 with the FIFO half otherwise idle
    for (int i = 0; i < 16; i++) begin
      send_lead(random_range(0, CHANNELS - 1), 96 + random_range(0, 7), random_range(1, 30), 0, 0);
      wait_quiet(200);
    end

    // Random records, pulses of many widths, with background accesses
    random_traffic(160);
    while (!sequencer_empty()) begin
      if (axi_idle() && random_range(0, 3) == 0) random_access();
      @(tick_done);
    end
    require("arming checks", arm_checks, 12);
    require("latency checks", latency_checks, 150);
    finish_test(20000, 1000, 10);
  endtask

  // =========================================================================
  // Test: sync reload
  // =========================================================================
  task automatic test_sync();
    tick_t       reload;
    longint      sync_clock;
    logic [31:0] data;
    start_up();
    write_traffic_descriptors();
    for (int ch = 0; ch < 8; ch++) queue_descriptor(ch, 20, pack_descriptor(32, 9, 32767, 0));
    // channel 8 runs a chain that never ends
    for (int i = 0; i < DESCRIPTORS; i++) queue_descriptor(8, i, pack_descriptor(SEGMENT_MIN, 6, 1 + i % 3, 1));
    write_descriptor_batch();

    // RELOAD bits 2:0 are taken as zero, and a pulse on channel 12 spans the reload
    reload = 40'h12_3456_789F;
    set_reload(reload);
    axi_check(ADDR_RELOAD_LO);
    axi_check(ADDR_RELOAD_HI);
    send_lead(12, 200, 600, 0, 0);
    wait_clocks(60);
    sync_clock = model.clock + 2;
    sync_at(sync_clock);
    wait_until(sync_clock + 6);
    if (ser_sample[8 * 12 +: 8] !== 8'hFF) model.fail("channel 12 not high in the last word before the reload");
    wait_until(sync_clock + 7);
    if (ser_sample[8 * 12 +: 8] !== 8'h00) model.fail("channel 12 not low in the first word of the reloaded count");
    latency_checks += 2;
    rebase_schedule();
    reload = {reload[39:3], 3'b000};
    for (int ch = 0; ch < CHANNELS; ch++) begin
      send_at(ch, reload + tick_t'(8 * 50 + 8 * ch + random_range(0, 7)), tick_t'(random_range(1, 30)), 0, 0);
    end
    wait_quiet(1000);

    // Reload mid-train with records queued behind the trains
    for (int ch = 0; ch < 8; ch++) send_lead(ch, 200 + random_range(0, 7), 3, 20, 1);
    send_lead(8, 200, 5, 0, 1);
    wait_clocks(SAFE_ARMED + 10);
    reload = 40'h00_0000_4000;
    for (int ch = 0; ch < 4; ch++) begin
      for (int i = 0; i < 3; i++) begin
        send_at(ch, reload + tick_t'(8 * 40 + 200 * i + 8 * ch), i == 2 ? 40'd3 : 40'd20, 3, i == 2);
      end
    end
    // idle channels with records armed long before the reload, dropped with it
    send_lead(9, 8 * 400, 10, 0, 0);
    send_lead(10, 8 * 400, 5, 1, 1);
    wait_clocks(SAFE_ARMED + 10);
    set_reload(reload);
    wait_clocks(RELOAD_SETTLE + 2);
    axi_check(ADDR_ACTIVE);
    sync_clock = model.clock + 3;
    sync_at(sync_clock);
    // records accepted in the sync clock and the clock after are judged by the new count
    pending[11].push_back(make_send(11, TIME_ABSOLUTE, reload + tick_t'(8 * 30 + 3), 0, 40'd7, 0, 0));
    pending[11][0].not_before = sync_clock;
    pending[13].push_back(make_send(13, TIME_ABSOLUTE, reload + tick_t'(8 * 31 + 5), 0, 40'd5, 1, 1));
    pending[13][0].not_before = sync_clock;
    wait_until(sync_clock + SYNC_LATENCY);
    rebase_schedule();
    wait_clocks(60);
    axi_check(ADDR_ACTIVE);
    wait_quiet(2000);
    scenario_checks++;

    // A sync pulse that matches the running count changes nothing
    sync_clock = model.clock + RELOAD_SETTLE + 50;
    set_reload(model.count + tick_t'(8 * (sync_clock + SYNC_LATENCY - model.clock)));
    for (int ch = 16; ch < 24; ch++) send_at(ch, model.count_after(int'(sync_clock - model.clock) - 4 + ch - 16),
                                               40'd3, 3, 1);
    sync_at(sync_clock);
    wait_quiet(2000);
    if (model.reload_skipped < 1) model.fail("the matching sync pulse was not seen by the model");
    scenario_checks++;

    // Edges and trains across the 40-bit rollover
    reload_now(40'hFF_FFFF_FC00);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      tick_t stamp;
      stamp = 40'hFF_FFFF_FF00 + tick_t'(8 * ch + random_range(0, 7));
      if (ch % 3 == 0 || ch == 8) send_at(ch, stamp, tick_t'(random_range(200, 600)), 0, 0);
      else if (ch % 3 == 1) send_at(ch, stamp, tick_t'(random_range(1, 7)), 2, 1);
      else send_at(ch, stamp, tick_t'(random_range(1, 3)), 3, 1);
    end
    wait_quiet(2000);
    axi_read(ADDR_RELOAD_HI, data);
    require("reloads", model.reload_count, 3);
    finish_test(8000, 1000, 8);
  endtask

  // =========================================================================
  // Test: late edges and traffic beyond the rate limits
  // =========================================================================
  // Channels with traffic beyond the rate limits are checked in order windows,
  // which stay open until every late edge must be out
  localparam int ORDER_DRAIN = 300;

  task automatic settle_order();
    wait_quiet(2000);
    wait_clocks(ORDER_DRAIN);
    for (int ch = 0; ch < CHANNELS; ch++) model.close_order(ch);
    wait_clocks(PIN_LATENCY + 2);
  endtask

  task automatic test_late();
    start_up();
    write_traffic_descriptors();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      queue_descriptor(ch, 10, pack_descriptor(16, 24, 6, 0));
      queue_descriptor(ch, 11, pack_descriptor(8, 8, 10, 0));
      queue_descriptor(ch, 13, pack_descriptor(400, 50, 3, 0));
      queue_descriptor(ch, 14, pack_descriptor(4, 2, 9, 1));
      queue_descriptor(ch, 15, pack_descriptor(4, 1, 7, 0));
      // one tick short of the low time, and one tick short of the period
      queue_descriptor(ch, 16, pack_descriptor(PERIOD_MIN, WIDTH_MAX + 1, 12, 0));
      queue_descriptor(ch, 17, pack_descriptor(PERIOD_MIN - 1, 1, 12, 0));
    end
    queue_descriptor(8, 12, pack_descriptor(2, 1, 40, 0));
    queue_descriptor(9, 12, pack_descriptor(3, 1, 30, 0));
    write_descriptor_batch();

    // S2 late and overlapping cases, rotated so that every channel sees several
    for (int round = 0; round < 5; round++) begin
      tick_t base;
      base = model.count_after(120);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        tick_t at;
        int    kind;
        at   = base + tick_t'(8 * (ch % 4) + random_range(0, 7));
        kind = (ch + 3 * round) % 10;
        if (kind > 2) model.open_order(ch);
        case (kind)
          // entirely in the past, so no pulse but a late flag
          0: send_lead(ch, -800 - random_range(0, 400), random_range(1, 60), 0, 0);
          // rise in the past and fall ahead, so all low and then all high
          1: send_lead(ch, -random_range(0, 200), 300 + random_range(0, 200), 0, 0);
          // past record with its train ahead
          2: send_lead(ch, -random_range(60, 150), random_range(1, 49), 13, 1);
          // overlapping pulses
          3: begin
            send_at(ch, at, 40'd100, 0, 0);
            send_at(ch, at + 40'd40, 40'd100, 0, 0);
          end
          // one pulse inside another
          4: begin
            send_at(ch, at, 40'd200, 0, 0);
            send_at(ch, at + 40'd50, 40'd20, 0, 0);
          end
          // a rise on the tick of the previous fall
          5: begin
            send_at(ch, at, 40'd16, 0, 0);
            send_at(ch, at + 40'd16, 40'd8, 0, 0);
          end
          // train pulses wider than their period
          6: send_at(ch, at, 40'd10, 10, 1);
          // pulses stacked inside one another
          8: begin
            send_at(ch, at, 40'd200, 0, 0);
            send_at(ch, at + 40'd50, 40'd20, 0, 0);
            send_at(ch, at + 40'd80, 40'd30, 0, 0);
            send_at(ch, at + 40'd120, 40'd300, 0, 0);
          end
          // two short pulses inside a long one
          9: begin
            send_at(ch, at, 40'd150, 0, 0);
            send_at(ch, at + 40'd10, 40'd5, 0, 0);
            send_at(ch, at + 40'd90, 40'd40, 0, 0);
          end
          // train pulses as wide as their period
          default: send_at(ch, at, 40'd8, 11, 1);
        endcase
      end
      settle_order();
      check_registers();
      axi_write(ADDR_LATE, 32'hFFFF_FFFF);
      axi_check(ADDR_LATE);
    end

    // Periods of 2 and 3 ticks, and a rise between acceptance and arming
    begin
      tick_t at;
      at = model.count_after(80);
      model.open_order(8);
      model.open_order(9);
      send_at(8, at + 40'd1, 40'd1, 12, 1);
      send_at(9, at + 40'd6, 40'd1, 12, 1);
      send_lead(10, 40, 200, 0, 0);
    end
    random_traffic(30, 16, 31);
    settle_order();
    check_registers();

    // Four-tick trains on every channel, the throughput of six pending edges,
    // and trains one tick beyond the low time or the period
    for (int ch = 0; ch < CHANNELS; ch++) model.open_order(ch);
    begin
      tick_t base;
      base = model.count_after(80);
      for (int j = 0; j < 4; j++) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          int index;
          index = j < 2 ? 14 : 14 + j;
          send_at(ch, base + tick_t'(8 * CHANNELS * j + 8 * ch + random_range(0, 7)),
                  tick_t'(random_range(1, 3)), index, 1);
        end
      end
    end
    settle_order();
    check_registers();

    // LATE is write one to clear
    axi_write(ADDR_LATE, 32'h0000_0000);
    axi_check(ADDR_LATE);
    axi_write(ADDR_LATE, 32'hFFFF_0000);
    axi_check(ADDR_LATE);
    axi_write(ADDR_LATE, 32'h0000_0001);
    axi_check(ADDR_LATE);
    axi_write(ADDR_LATE, 32'hFFFF_FFFF);
    axi_check(ADDR_LATE);

    // late flags set and cleared while traffic runs on other channels
    random_traffic(40, 8, 31);
    for (int i = 0; i < 6; i++) begin
      send_lead(i, -200 - 8 * i, 20, 0, 0);
      wait_clocks(30);
      axi_check(ADDR_LATE);
      if (i % 2 == 0) axi_write(ADDR_LATE, 32'h0000_00FF);
    end
    wait_quiet(3000);
    check_registers();
    axi_write(ADDR_LATE, 32'hFFFF_FFFF);
    axi_check(ADDR_LATE);
    require("late rise words", words_mono, 20);
    require("late edges in model", model.late_edges, 20);
    require("order words", words_order, 5000);
    require("order windows", order_windows, 120);
    finish_test(8000, 500, 20);
  endtask

  // =========================================================================
  // Test: wide record and descriptor fields
  // =========================================================================
  // Carries generated at one bit and rippling through a run of ones, in a
  // record's fall, a train rise and a train fall. A lost carry moves the edge
  // before its rise, where it is due at once.
  task automatic carry_rounds();
    int run_low [8];
    int run_high [8];
    // three rounds in a row run to bit 39, so that every channel has each kind of sum there
    run_low  = '{10, 10, 12, 14, 16, 11, 20, 13};
    run_high = '{16, 22, 28, 34, 39, 39, 39, 37};
    for (int round = 0; round < 8; round++) begin
      tick_t base;
      int    carry_from [CHANNELS];
      int    kind [CHANNELS];
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int top;
        // periods and descriptor widths have 24 bits
        kind[ch]       = (ch + round) % 3;
        top            = kind[ch] == 0 || run_high[round] < 24 ? run_high[round] : 24;
        carry_from[ch] = run_low[round] + (5 * ch + round) % (top - run_low[round]);
        if (kind[ch] == 1) queue_descriptor(ch, 48, pack_descriptor((1 << carry_from[ch]) + random_range(1, 7), 1, 1, 0));
        if (kind[ch] == 2) queue_descriptor(ch, 48, pack_descriptor(PERIOD_MIN, (1 << carry_from[ch]) + random_range(1, 7), 1, 0));
      end
      write_descriptor_batch();

      // ones from the lowest bit of the run up to the carry bit, zeros below
      base = {random_word(), random_word()};
      for (int b = 0; b < 40; b++) begin
        if (b < run_low[round]) base[b] = 1'b0;
        else if (b < run_high[round]) base[b] = 1'b1;
        else if (b == run_high[round]) base[b] = 1'b0;
      end
      reload_now(base);
      base = model.count;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        tick_t at;
        at = base + tick_t'(8 * (40 + ch) + random_range(0, 7));
        if (kind[ch] == 0) send_at(ch, at, (tick_t'(1) << carry_from[ch]) + tick_t'(random_range(1, 7)), 0, 0);
        else send_at(ch, at, tick_t'(random_range(1, WIDTH_MAX)), 48, 1);
      end
      wait_clocks(150);
      reload_now({random_word(), random_word()} & 40'hFF_FFFF_FFF8);
      wait_quiet(1000);
      scenario_checks++;
    end
  endtask

  // Edges up to 2^39 ticks ahead stay pending until a reload, and records up
  // to 2^39 ticks in the past are placed at once as late
  task automatic far_edges();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      longint ahead;
      ahead = ch < 31 ? longint'(1) << (8 + ch) : (longint'(3) << 37);
      send_lead(ch, ahead + longint'(random_range(0, 255)), tick_t'(random_range(1, 20)), 0, 0);
    end
    wait_clocks(200);
    axi_check(ADDR_ACTIVE);
    reload_now({random_word(), random_word()} & 40'hFF_FFFF_FFF8);
    wait_quiet(1000);
    axi_write(ADDR_LATE, 32'hFFFF_FFFF);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      longint behind;
      behind = ch < 31 ? longint'(1) << (8 + ch) : (longint'(3) << 37);
      send_lead(ch, -behind - longint'(random_range(0, 255)), tick_t'(random_range(1, 40)), 0, 0);
    end
    wait_quiet(1000);
    axi_check(ADDR_LATE);
    axi_check(ADDR_ACTIVE);
    // every channel still places a record exactly
    for (int ch = 0; ch < CHANNELS; ch++) send_lead(ch, 240 + random_range(0, 63), tick_t'(random_range(1, 20)), 0, 0);
    wait_quiet(1000);
    scenario_checks++;
  endtask

  // A stuck low bit moves a far edge into view, and the reload then cancels
  // the edges that are still far ahead
  task automatic test_fields();
    start_up();

    // record width bits up to 38
    for (int round = 0; round < 2; round++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int k;
        k = 6 + (ch + 16 * round) % 33;
        send_lead(ch, 240 + 8 * (ch % 8) + random_range(0, 7), (tick_t'(1) << k) + tick_t'(random_range(1, 40)), 0, 0);
      end
      wait_clocks(120);
      reload_now({random_word(), random_word()} & 40'hFF_FFFF_FFF8);
      wait_quiet(1000);
      scenario_checks++;
    end

    // descriptor period, width and repeat bits
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int period_bit;
      int width_bit;
      int repeat_bit;
      period_bit = 3 + ch % 21;
      width_bit  = 3 + (ch + 7) % 21;
      repeat_bit = ch % 15;
      queue_descriptor(ch, 44, pack_descriptor((1 << period_bit) + random_range(PERIOD_MIN, 31), 1, 2, 0));
      // one wide pulse holds the level high until its far fall
      queue_descriptor(ch, 45, pack_descriptor(PERIOD_MIN + ch % 8, (1 << width_bit) + random_range(1, 7), 1, 0));
      queue_descriptor(ch, 46, pack_descriptor(PERIOD_MIN + ch % 5, 1 + ch % 3, (1 << repeat_bit) + ch % 3, 0));
    end
    write_descriptor_batch();
    for (int index = 44; index <= 46; index++) begin
      for (int ch = 0; ch < CHANNELS; ch++) send_lead(ch, 240 + 8 * (ch % 8) + random_range(0, 7), 1, index, 1);
      wait_clocks(150);
      reload_now({random_word(), random_word()} & 40'hFF_FFFF_FFF8);
      wait_quiet(1000);
      scenario_checks++;
    end

    // Pulses and trains across a 2^m boundary of the count, carries through high bits
    for (int ch = 0; ch < CHANNELS; ch++) queue_descriptor(ch, 47, pack_descriptor(PERIOD_MIN, 3, 12, 0));
    write_descriptor_batch();
    for (int round = 0; round < 9; round++) begin
      tick_t boundary;
      int    power;
      power    = 16 + 3 * round - (round == 8 ? 1 : 0);
      boundary = ({random_word(), random_word()} >> power) << power;
      reload_now(boundary - 40'd1200);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        tick_t at;
        at = boundary - tick_t'(8 * (ch % 16) + random_range(0, 7) + 40);
        if ((ch + round) % 2 == 0) begin
          send_at(ch, at, tick_t'(random_range(180, 300)), 0, 0);
        end else begin
          // some first train rises land just past the boundary
          if (round % 2 == 0) at = boundary - tick_t'(random_range(1, 8));
          send_at(ch, at, 40'd3, 47, 1);
        end
      end
      wait_quiet(1000);
      scenario_checks++;
    end
    check_registers();

    carry_rounds();
    far_edges();
    require("reloads", model.reload_count, 26);
    finish_test(8000, 500, 8);
  endtask

  // =========================================================================
  // Test: malformed records, FIFO-full drop and LINK_ERR
  // =========================================================================
  task automatic test_link();
    tick_t  reload;
    longint r;
    start_up();
    write_traffic_descriptors();
    queue_descriptor(9, 20, pack_descriptor(32, 9, 32767, 0));
    write_descriptor_batch();

    // R7 a drop in each clock around the FIFO read of the record before it
    for (int gap = 0; gap < 8; gap++) begin
      send_t good;
      send_t bad;
      good            = make_send(16 + gap, TIME_LEAD, '0, 300, 40'd5, 0, 0);
      good.not_before = model.clock + 4 + 12 * gap;
      bad             = good;
      bad.reserved    = 36'h8_0000_0000;
      bad.not_before  = good.not_before + 1 + gap;
      pending[16 + gap].push_back(good);
      pending[16 + gap].push_back(bad);
    end
    wait_quiet(1000);

    // R7 malformed records mixed into traffic, one reserved bit at a time
    random_traffic(60);
    for (int b = 0; b < 36; b++) send_malformed(b % CHANNELS, 36'd1 << b);
    for (int i = 0; i < 10; i++) send_malformed(random_range(0, 31), {random_word(), 4'(random_word())} | 36'd1);
    while (!sequencer_empty()) begin
      if (axi_idle() && random_range(0, 5) == 0) void'(axi_submit(AXI_READ, '0, '0, ADDR_LINK_ERR, 1));
      @(tick_done);
    end
    wait_quiet(3000);
    axi_check(ADDR_LINK_ERR);
    // clear on write while drops are still arriving
    for (int i = 0; i < 6; i++) send_malformed(i, 36'h0_0000_0100);
    wait_clocks(3);
    axi_write(ADDR_LINK_ERR, 32'h0);
    axi_check(ADDR_LINK_ERR);
    wait_quiet(1000);
    axi_check(ADDR_LINK_ERR);
    axi_write(ADDR_LINK_ERR, 32'hFFFF_FFFF);
    axi_check(ADDR_LINK_ERR);

    // FIFO-full drop with a long train holding the channel and nine records queued
    reload = 40'h00_0100_0000;
    set_reload(reload);
    send_lead(9, 200, 4, 20, 1);
    for (int i = 0; i < 9; i++) send_at(9, reload + tick_t'(8 * 40 + 160 * i), tick_t'(10 + i), 0, 0);
    while (pending[9].size() != 0) @(tick_done);
    wait_clocks(QUIET_CLOCKS + 10);
    for (int i = 0; i < 3; i++) begin
      send_t s;
      s            = make_send(9, TIME_ABSOLUTE, reload + 40'd4000, 0, 40'd50, 0, 0);
      s.not_before = model.clock + 1 + 2 * i;
      forced.push_back(s);
    end
    wait_clocks(20);
    axi_check(ADDR_LINK_ERR);
    axi_check(ADDR_ACTIVE);
    r = model.clock + 2;
    sync_at(r);
    wait_until(r + SYNC_LATENCY);
    rebase_schedule();
    wait_quiet(3000);
    axi_check(ADDR_LINK_ERR);

    link_saturation();
    require("dropped, FIFO full", model.records_dropped_full, 3);
    require("dropped, reserved bits", model.records_dropped_reserved, 65600);
    finish_test(5000, 500, 12);
  endtask

  // LINK_ERR counts to 0xFFFF and stays there, one drop a clock over all channels
  localparam int SATURATION_DROPS = 65535 + 40;

  task automatic link_saturation();
    logic [31:0] data;
    axi_write(ADDR_LINK_ERR, 32'h0);
    for (int i = 0; i < SATURATION_DROPS; i++) begin
      send_malformed(i % CHANNELS, {random_word(), 4'(random_word())} | 36'h1_0000_0000);
    end
    while (!sequencer_empty()) begin
      if (axi_idle() && random_range(0, 999) == 0) void'(axi_submit(AXI_READ, '0, '0, ADDR_LINK_ERR, 1));
      @(tick_done);
    end
    wait_quiet(1000);
    axi_read(ADDR_LINK_ERR, data);
    if (data !== 32'h0000_FFFF) model.fail($sformatf("LINK_ERR read %h after %0d drops, not saturated at 0xFFFF",
                                                      data, SATURATION_DROPS));
    scenario_checks++;

    // Saturated, cleared, counting again
    for (int i = 0; i < 5; i++) send_malformed(i, 36'h0_0000_0010);
    wait_quiet(1000);
    axi_check(ADDR_LINK_ERR);
    axi_write(ADDR_LINK_ERR, 32'h0);
    axi_check(ADDR_LINK_ERR);
    for (int i = 0; i < 3; i++) send_malformed(i + 7, 36'h0_0000_0020);
    wait_quiet(1000);
    axi_read(ADDR_LINK_ERR, data);
    if (data !== 32'd3) model.fail($sformatf("LINK_ERR read %h after a clear and 3 drops", data));
    scenario_checks++;
  endtask

  // =========================================================================
  // Test: register map and AXI4-Lite transfers
  // =========================================================================
  task automatic test_registers();
    logic [31:0] data;
    int          tag;
    logic [15:0] unmapped [7];
    start_up();
    unmapped = '{16'h0018, 16'h001C, 16'h0100, 16'h3FFC, 16'h8000, 16'hC004, 16'hFFFC};

    axi_check(ADDR_ID);
    axi_check(ADDR_RELOAD_LO);
    axi_check(ADDR_RELOAD_HI);
    check_registers();
    axi_write(ADDR_RELOAD_LO, 32'hFFFF_FFFF);
    axi_write(ADDR_RELOAD_HI, 32'hFFFF_FFFF);
    axi_check(ADDR_RELOAD_LO);
    axi_check(ADDR_RELOAD_HI);
    axi_write(ADDR_RELOAD_LO, 32'h1234_5677);
    axi_write(ADDR_RELOAD_HI, 32'h0000_00A5);
    axi_check(ADDR_RELOAD_LO);
    axi_check(ADDR_RELOAD_HI);
    // read-only registers ignore writes
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_ACTIVE, 32'hFFFF_FFFF);
    axi_check(ADDR_ID);
    axi_check(ADDR_ACTIVE);
    // unmapped addresses answer SLVERR, read zero, write nothing
    write_descriptor(0, 0, {random_word(), random_word()});
    write_descriptor(31, 63, {random_word(), random_word()});
    foreach (unmapped[i]) begin
      axi_check(unmapped[i]);
      axi_write(unmapped[i], random_word());
    end
    axi_check(ADDR_RELOAD_LO);
    axi_check(ADDR_RELOAD_HI);
    axi_check(descriptor_address(0, 0, 1));
    axi_check(descriptor_address(31, 63, 1));
    axi_check(ADDR_ID);

    // descriptor window, one staging word for the whole window
    for (int i = 0; i < 48; i++) begin
      int ch;
      int index;
      logic [63:0] value;
      ch    = random_range(0, CHANNELS - 1);
      index = random_range(0, DESCRIPTORS - 1);
      value = {random_word(), random_word()};
      axi_write(descriptor_address(random_range(0, 31), random_range(0, 63), 0), value[31:0]);
      axi_write(descriptor_address(ch, index, 1), value[63:32]);
      axi_check(descriptor_address(ch, index, random_range(0, 1)));
      if (i % 4 == 0) begin
        axi_write(descriptor_address((ch + 1) % CHANNELS, index, 1), random_word());
        axi_check(descriptor_address((ch + 1) % CHANNELS, index, 0));
        axi_check(descriptor_address((ch + 1) % CHANNELS, index, 1));
      end
    end

    // write and read in the same clock, write first
    for (int i = 0; i < 6; i++) begin
      tag = axi_submit(AXI_BOTH, ADDR_RELOAD_LO, random_word(), ADDR_RELOAD_LO, 0);
      axi_wait(tag);
      axi_write(descriptor_address(i, 50, 0), random_word());
      tag = axi_submit(AXI_BOTH, descriptor_address(i + 3, 50, 1), random_word(), descriptor_address(i + 3, 50, 0), 0);
      axi_wait(tag);
      tag = axi_submit(AXI_BOTH, descriptor_address(i + 3, 50, 1), random_word(), descriptor_address(i + 3, 50, 1), 0);
      axi_wait(tag);
    end

    // address and data in either order, responses held by the master
    for (int i = 0; i < 24; i++) begin
      axi_op_t request;
      request.kind          = i % 3 == 2 ? AXI_READ : AXI_WRITE;
      request.write_address = descriptor_address(random_range(0, 31), random_range(0, 63), random_range(0, 1));
      request.write_data    = random_word();
      request.read_address  = i % 2 == 0 ? ADDR_LATE : descriptor_address(random_range(0, 31), 50, 0);
      request.aw_delay      = i % 2 == 0 ? random_range(0, 5) : 0;
      request.w_delay       = i % 2 == 1 ? random_range(0, 5) : 0;
      request.ar_delay      = random_range(0, 3);
      request.b_delay       = random_range(0, 6);
      request.r_delay       = random_range(0, 6);
      request.hold          = 0;
      request.not_before    = 0;
      request.tag           = next_tag++;
      axi_queue.push_back(request);
      axi_wait(request.tag);
    end

    // descriptor writes take effect for later fetches
    write_descriptor(3, 5, pack_descriptor(20, 7, 4, 0));
    send_lead(3, 300, 5, 5, 1);
    wait_quiet(1000);
    write_descriptor(3, 5, pack_descriptor(PERIOD_MIN + 8, 3, 6, 0));
    send_lead(3, 300, 5, 5, 1);
    wait_quiet(1000);

    // ACTIVE while trains run and after the reload that cancels them
    write_descriptor(17, 9, pack_descriptor(40, 9, 30000, 0));
    write_descriptor(30, 9, pack_descriptor(40, 9, 30000, 0));
    send_lead(17, 300, 5, 9, 1);
    send_lead(30, 300, 5, 9, 1);
    wait_clocks(80);
    axi_check(ADDR_ACTIVE);
    // the descriptor in use was fetched already and keeps its old value
    write_descriptor(17, 9, pack_descriptor(24, 3, 30000, 0));
    wait_clocks(80);
    reload_now(40'h00_0000_1000);
    wait_clocks(20);
    axi_check(ADDR_ACTIVE);
    send_lead(17, 300, 5, 9, 1);
    wait_clocks(100);
    reload_now(40'h00_0000_8000);
    wait_clocks(20);
    axi_check(ADDR_ACTIVE);

    // late flag set, read, cleared
    send_lead(2, -400, 10, 0, 0);
    wait_clocks(40);
    axi_check(ADDR_LATE);
    axi_write(ADDR_LATE, 32'h0000_0004);
    axi_check(ADDR_LATE);

    test_mode_hold();
    require("response checks", model.checks_response, 150);
    finish_test(3000, 50, 100);
  endtask

  // =========================================================================
  // Test mode
  // =========================================================================
  // With test_mode high every register takes scan_clk, so clk_core and
  // clk_cfg must move nothing while scan_clk stands still. The clocks are
  // stopped low around each change of test_mode, and the block then resumes
  // from the state in which it stopped.
  localparam int TEST_MODE_CLOCKS = 24;

  logic [255:0] held_ser_data;
  logic [31:0]  held_credit;
  logic [40:0]  held_axi;
  int unsigned  held_forward [4];
  bit           test_mode_seen = 0;

  function automatic logic [40:0] axi_outputs();
    return {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rdata, axi_rresp};
  endfunction

  // Outputs at every clock edge of the test-mode stretch
  always @(posedge clk_core or negedge clk_core) begin
    if (model_held && test_mode) begin
      test_mode_seen = 1;
      #(period_ns * 1ns * 0.25);
      scenario_checks++;
      if (ser_data !== held_ser_data) model.fail("ser_data changed on clk_core while test_mode was high");
      if (ev_credit !== held_credit) model.fail("ev_credit changed on clk_core while test_mode was high");
      if (axi_outputs() !== held_axi) model.fail("AXI4-Lite outputs changed on clk_cfg while test_mode was high");
      if (fwd_clk !== 4'b0000) model.fail($sformatf("fwd_clk %b not held low while test_mode was high", fwd_clk));
    end
  end

  // Stop both clocks low after a clock whose end is a clk_cfg rising edge
  task automatic stop_clocks();
    @(tick_done);
    while (clk_cfg != 1'b0) @(tick_done);
    model_held     = 1;
    clocks_stopped = 1;
    #(4 * period_ns * 1ns);
  endtask

  task automatic test_mode_hold();
    logic        arvalid_saved;
    logic [15:0] araddr_saved;
    logic        rready_saved;
    logic [63:0] descriptor_value;

    // A train that changes the words every clock, and a credit owed
    wait_quiet(1000);
    descriptor_value = pack_descriptor(PERIOD_MIN + 4, 3, 2000, 0);
    write_descriptor(11, 33, descriptor_value);
    send_lead(11, 240, 5, 33, 1);
    wait_clocks(SAFE_ARMED + 30);
    while (!axi_idle()) @(tick_done);
    send_lead(12, 400, 5, 0, 0);
    while (pending[12].size() != 0) @(tick_done);

    stop_clocks();
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(4 * period_ns * 1ns);

    // A read presented meanwhile must not be taken either
    arvalid_saved = axi_arvalid;
    araddr_saved  = axi_araddr;
    rready_saved  = axi_rready;
    axi_arvalid   = 1'b1;
    axi_araddr    = ADDR_ID;
    axi_rready    = 1'b1;
    held_ser_data = ser_data;
    held_credit   = ev_credit;
    held_axi      = axi_outputs();
    for (int g = 0; g < 4; g++) held_forward[g] = forward_edges[g];

    clocks_stopped = 0;
    repeat (TEST_MODE_CLOCKS) @(posedge clk_core);
    @(negedge clk_core);
    clocks_stopped = 1;
    #(4 * period_ns * 1ns);
    for (int g = 0; g < 4; g++) begin
      if (forward_edges[g] != held_forward[g]) model.fail($sformatf("fwd_clk[%0d] rose while test_mode was high", g));
    end
    if (clk_cfg != 1'b0) model.fail("bench stopped the clocks with clk_cfg high");

    axi_arvalid = arvalid_saved;
    axi_araddr  = araddr_saved;
    axi_rready  = rready_saved;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    #(4 * period_ns * 1ns);
    model_held     = 0;
    clocks_stopped = 0;
    if (!test_mode_seen) model.fail("no clock edge was checked in test mode");

    // The train carries on against the model, and is then cancelled
    wait_clocks(200);
    reload_now({random_word(), random_word()} & 40'hFF_FFFF_FFF8);
    wait_quiet(1000);
  endtask

  // =========================================================================
  // Reset tasks
  // =========================================================================
  // One transfer of the given kind, to put a request in flight: a descriptor
  // write, descriptor read, LATE read, RELOAD_LO write, ACTIVE read, scratch
  // write, write with its address or data first, or a write and read together
  function automatic int start_transfer(int kind, bit hold, int response_delay);
    axi_op_t request;
    request.kind          = AXI_WRITE;
    request.write_address = scratch_address(1);
    request.write_data    = random_word();
    request.read_address  = '0;
    case (kind)
      0: ;
      1: begin
        request.kind         = AXI_READ;
        request.read_address = descriptor_address(random_range(0, 31), random_range(0, 4), random_range(0, 1));
      end
      2: begin
        request.kind         = AXI_READ;
        request.read_address = ADDR_LATE;
      end
      3: request.write_address = ADDR_RELOAD_LO;
      4: begin
        request.kind         = AXI_READ;
        request.read_address = ADDR_ACTIVE;
      end
      6, 7: ;
      8: begin
        request.kind         = AXI_BOTH;
        request.read_address = descriptor_address(random_range(0, 31), random_range(0, 4), random_range(0, 1));
      end
      default: request.write_address = scratch_address(0);
    endcase
    // kinds 6 and 7 send the write address and the write data eight clocks apart
    request.aw_delay   = kind == 7 ? 8 : 0;
    request.w_delay    = kind == 6 ? 8 : 0;
    request.ar_delay   = 0;
    request.b_delay    = response_delay;
    request.r_delay    = response_delay;
    request.hold       = hold;
    request.not_before = 0;
    request.tag        = next_tag++;
    axi_queue.push_back(request);
    return request.tag;
  endfunction

  // Clock in which the transfer first drives its valid signals
  task automatic wait_transfer_start(int tag, output longint first_clock);
    while (!(op_active && op.tag == tag) && !axi_results.exists(tag)) @(tick_done);
    first_clock = op_start;
  endtask

  // A record in the first clock after the core reset ends, without a credit, timed
  // from the count of that clock (0, or RELOAD with a sync pulse in the same clock)
  function automatic void record_after_reset(longint first_clock, tick_t base);
    send_t s;
    s = make_send(random_range(0, CHANNELS - 1), TIME_ABSOLUTE, base + tick_t'(8 * 25 + random_range(0, 7)),
                  0, tick_t'(random_range(1, 3)), random_range(0, 4), random_range(0, 1) == 1);
    s.not_before = first_clock;
    forced.push_back(s);
  endfunction

  // Records and a sync pulse during the reset must be ignored
  function automatic void garbage_during_reset(longint from);
    send_t s;
    s              = make_send(random_range(0, CHANNELS - 1), TIME_LEAD, '0, 100, 40'd20, 0, 0);
    s.not_before   = from + 2;
    s.during_reset = 1;
    forced.push_back(s);
    sync_clocks.push_back(from + 3);
  endfunction

  task automatic flush_pending();
    for (int ch = 0; ch < CHANNELS; ch++) pending[ch].delete();
    forced.delete();
  endtask

  // Random traffic and accesses before a reset
  task automatic busy_interval(int records, int clocks);
    random_traffic(records);
    for (int i = 0; i < clocks; i++) begin
      if (axi_idle() && random_range(0, 2) == 0) random_access();
      @(tick_done);
    end
    while (!axi_idle()) @(tick_done);
  endtask

  // =========================================================================
  // Test: core reset alone
  // =========================================================================
  // R8 core reset in each clock of a descriptor write and a descriptor read,
  // R6 outputs low from a random state, R7 a record in the first clock after
  task automatic test_core_reset();
    tick_t reload;
    reload = '0;
    start_up();
    write_traffic_descriptors();
    for (int iteration = 0; iteration < 54; iteration++) begin
      longint first_clock;
      longint start;
      int     kind;
      int     offset;
      int     tag;
      bit     with_sync;
      kind      = iteration < 18 ? 0 : (iteration < 36 ? 1 : (iteration < 42 ? 2 + iteration % 4 : 6 + iteration % 3));
      offset    = iteration < 36 ? iteration % 18 : random_range(0, 17);
      with_sync = iteration % 5 == 4 && kind != 3;
      if (with_sync) begin
        reload = {8'h00, random_word()} & ~40'h7;
        set_reload(reload);
      end
      busy_interval(8, RELOAD_SETTLE + random_range(0, 30));
      tag = start_transfer(kind, 0, random_range(0, 1));
      wait_transfer_start(tag, first_clock);
      start = first_clock + 1 + offset;
      core_reset(start, iteration == 7 ? 23 : 8);
      wait_until(start);
      flush_pending();
      garbage_during_reset(start);
      // the first transfer and sync pulse after the reset are presented during it
      void'(axi_submit(AXI_READ, '0, '0, ADDR_LINK_ERR, 0));
      if (with_sync) sync_clocks.push_back(core_reset_till);
      record_after_reset(core_reset_till, with_sync ? reload : '0);
      wait_until(core_reset_till + SYNC_LATENCY);
      if (with_sync) rebase_schedule();
      axi_wait(tag);
      check_registers();
      axi_check(ADDR_RELOAD_LO);
      axi_check(descriptor_address(random_range(0, 31), random_range(0, 4), 1));
      scenario_checks++;
    end
    wait_quiet(2000);
    busy_interval(30, 100);
    require("core resets", core_resets, 54);
    require("transfers cut by core reset", reset_transfers, 20);
    require("longest transfer, clocks", longest_transfer, 4);
    finish_test(8000, 500, 100);
  endtask

  // =========================================================================
  // Test: configuration reset alone
  // =========================================================================
  // R8 configuration reset in each clock of a descriptor write and read, and
  // of a held ACTIVE read whose stale response must not reach the next read
  task automatic test_cfg_reset();
    logic [31:0] data;
    start_up();
    write_traffic_descriptors();
    for (int iteration = 0; iteration < 48; iteration++) begin
      longint first_clock;
      longint start;
      longint release_clock;
      int     kind;
      int     tag;
      kind = iteration < 16 ? 0 : (iteration < 32 ? 1 : (iteration < 40 ? 4 : 6 + iteration % 2));
      busy_interval(6, 20 + random_range(0, 20));
      axi_write(ADDR_RELOAD_HI, 32'h0000_0077);
      tag = start_transfer(kind, iteration % 5 == 2, iteration >= 32 ? 6 : random_range(0, 1));
      wait_transfer_start(tag, first_clock);
      start         = first_clock + 1 + iteration % 16;
      release_clock = next_cfg_clock(start) + 8;
      cfg_reset(start, 4);
      // the first read after the reset, and a record in the same clock
      void'(axi_submit(AXI_READ, '0, '0, iteration % 2 == 0 ? ADDR_ID : ADDR_RELOAD_HI, 0));
      begin
        send_t s;
        s            = make_send(random_range(0, CHANNELS - 1), TIME_LEAD, '0, 200, 40'd3, 0, 0);
        s.not_before = release_clock;
        forced.push_back(s);
      end
      axi_wait(tag);
      while (!axi_idle()) @(tick_done);
      axi_check(ADDR_RELOAD_LO);
      // staging word back to zero
      axi_write(descriptor_address(iteration % 32, 57, 1), 32'h5A5A_0000 | iteration);
      axi_check(descriptor_address(iteration % 32, 57, 0));
      scenario_checks++;
    end
    cfg_reset_bank_busy();

    // Transfers presented at the first or the second reset edge, which the
    // port must take only after the reset
    for (int iteration = 0; iteration < 12; iteration++) begin
      longint start;
      int     tag;
      wait_quiet(1000);
      start = model.clock + 6;
      tag   = start_transfer(iteration % 3 == 0 ? 3 : (iteration % 3 == 1 ? 1 : 2), 1, 0);
      axi_queue[axi_queue.size() - 1].not_before = start + 2 * (iteration % 2);
      cfg_reset(start, 4);
      axi_wait(tag);
      axi_check(ADDR_RELOAD_LO);
      scenario_checks++;
    end
    require("handshakes at reset edge", discarded_handshakes, 4);

    // RELOAD is zero after the reset, so a sync restarts the count from 0
    wait_quiet(2000);
    cfg_reset(model.clock + 2, 4);
    wait_clocks(RELOAD_SETTLE + 12);
    begin
      longint k;
      k = model.clock + 2;
      sync_at(k);
      wait_until(k + SYNC_LATENCY);
      rebase_schedule();
    end
    for (int ch = 0; ch < CHANNELS; ch++) send_at(ch, tick_t'(8 * 40 + 8 * ch + random_range(0, 7)), 40'd6, 0, 0);
    wait_quiet(1000);
    axi_read(ADDR_RELOAD_LO, data);
    require("configuration resets", cfg_resets, 49);
    finish_test(8000, 500, 60);
  endtask

  // A descriptor read held up behind the fetches of its bank is cut by a
  // configuration reset of minimum length in each of its first 12 clocks, and
  // a read of the same bank follows in the first clock after the reset. The
  // cut read completes at the bank, and its response must never stand in for
  // the next one.
  task automatic cfg_reset_bank_busy();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      queue_descriptor(ch, 20, pack_descriptor(PERIOD_MIN, 3, 2 * SEGMENT_REPEAT, 1));
      queue_descriptor(ch, 21, pack_descriptor(2 * PERIOD_MIN, 3, SEGMENT_REPEAT, 1));
      queue_descriptor(ch, 22, pack_descriptor(PERIOD_MIN, 3, 2 * SEGMENT_REPEAT, 0));
    end
    write_descriptor_batch();
    for (int offset = 0; offset < 12; offset++) begin
      longint first_clock;
      tick_t  start;
      int     bank;
      int     tag;
      bank  = offset % 8;
      start = model.count_after(60);
      for (int slot = 0; slot < 4; slot++) begin
        send_at(4 * bank + slot, start + tick_t'(8 * slot + random_range(0, 7)), 40'd3, 20, 1);
      end
      wait_clocks(66);
      tag = axi_submit(AXI_READ, '0, '0, descriptor_address(4 * bank + offset % 4, 20 + offset % 3, offset % 2), 0);
      wait_transfer_start(tag, first_clock);
      cfg_reset(first_clock + 1 + offset, 4);
      void'(axi_submit(AXI_READ, '0, '0, descriptor_address(4 * bank + (offset + 1) % 4, 21, 1 - offset % 2), 0));
      axi_wait(tag);
      while (!axi_idle()) @(tick_done);
      wait_quiet(1000);
      scenario_checks++;
    end
  endtask

  // =========================================================================
  // Test: both resets at minimum length
  // =========================================================================
  task automatic test_resets();
    start_up();
    write_traffic_descriptors();
    for (int iteration = 0; iteration < 30; iteration++) begin
      longint first_clock;
      longint start;
      longint core_start;
      longint cfg_start;
      int     offset;
      int     kind;
      int     tag;
      busy_interval(8, 20 + random_range(0, 40));
      // together across a descriptor write, then in either order
      kind = iteration < 16 ? 0 : random_range(0, 8);
      tag  = start_transfer(kind, iteration % 4 == 3, random_range(0, 1));
      wait_transfer_start(tag, first_clock);
      start      = next_cfg_clock(first_clock + 1 + (iteration < 16 ? iteration : random_range(0, 15)));
      offset     = iteration < 16 ? 0 : random_range(-12, 12);
      core_start = offset >= 0 ? start : start - offset;
      cfg_start  = offset >= 0 ? next_cfg_clock(start + offset) : start;
      core_reset(core_start, 8);
      cfg_reset(cfg_start, 4);
      wait_until(core_start);
      flush_pending();
      garbage_during_reset(core_start);
      record_after_reset(core_reset_till, '0);
      void'(axi_submit(AXI_READ, '0, '0, ADDR_RELOAD_LO, 0));
      wait_until(core_reset_till);
      axi_wait(tag);
      while (!axi_idle()) @(tick_done);
      check_registers();
      axi_check(ADDR_RELOAD_HI);
      scenario_checks++;
    end
    wait_quiet(2000);
    busy_interval(30, 100);
    require("core resets", core_resets, 30);
    require("configuration resets", cfg_resets, 30);
    finish_test(8000, 500, 100);
  endtask

  // =========================================================================
  // Test selection
  // =========================================================================
  initial begin
    @(tick_done);
    case (test_name)
      "workload":    test_workload();
      "trains":      test_trains();
      "contention":  test_contention();
      "events":      test_events();
      "sync":        test_sync();
      "late":        test_late();
      "link":        test_link();
      "registers":   test_registers();
      "core_reset":  test_core_reset();
      "cfg_reset":   test_cfg_reset();
      "resets":      test_resets();
      "fields":      test_fields();
      default:       end_run({"unknown test ", test_name});
    endcase
  end

endmodule
