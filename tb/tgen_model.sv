// ---------------------------------------------------------------------------
// tgen_model.sv : reference model of the tgen edge engine
// ---------------------------------------------------------------------------
package tgen_model_pkg;

  // =========================================================================
  // Sizes and timing
  // =========================================================================
  localparam int CHANNELS       = 32;
  localparam int DESCRIPTORS    = 64;
  localparam int CREDITS        = 8;
  localparam int HEAD_AND_FIFO  = 9;
  localparam int PIN_LATENCY    = 5;
  localparam int SYNC_LATENCY   = 2;
  localparam int ARM_CLOCKS     = 12;
  localparam int CREDIT_RETURN  = 12;
  localparam int QUIET_CLOCKS   = 40;
  localparam int RELOAD_SETTLE  = 30;
  localparam int HISTORY        = 1024;
  localparam int KEEP_CLOCKS    = 4000;
  localparam int PRINT_LIMIT    = 25;

  // ev_credit and ser_data are low from the second clock of a core reset
  localparam int RESET_SETTLE   = 1;

  // Arming may wait for other reads in the FIFO half, so a record is certain
  // to be armed only this long after acceptance
  localparam int SAFE_ARMED     = 40;

  // =========================================================================
  // Rate limits
  // =========================================================================
  // Only PENDING_EDGES changes with the configuration, the rest follows it
  localparam int PENDING_EDGES  = 2;
  localparam int PERIOD_MIN     = PENDING_EDGES == 6 ? 4 : (PENDING_EDGES == 4 ? 8 : 16);
  localparam int LOW_MIN        = PENDING_EDGES == 2 ? 8 : 1;
  localparam int WIDTH_MAX      = PERIOD_MIN - LOW_MIN;
  localparam int TRAIN_LEAD     = 192;
  localparam int SEGMENT_MIN    = 32;
  localparam int SEGMENT_REPEAT = SEGMENT_MIN / PERIOD_MIN;

  // With one pulse slot a train may run beyond the period limit when its
  // periods are at least SLOT_PERIOD_MIN and its periods and widths are
  // below SLOT_SPAN_LIMIT
  localparam int SLOT_PERIOD_MIN = 8;
  localparam int SLOT_SPAN_LIMIT = 32;

  // =========================================================================
  // Register map
  // =========================================================================
  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_RELOAD_LO = 16'h0004;
  localparam logic [15:0] ADDR_RELOAD_HI = 16'h0008;
  localparam logic [15:0] ADDR_LATE      = 16'h000C;
  localparam logic [15:0] ADDR_LINK_ERR  = 16'h0010;
  localparam logic [15:0] ADDR_ACTIVE    = 16'h0014;
  localparam logic [15:0] ADDR_DESC      = 16'h4000;

  localparam logic [31:0] ID_VALUE       = 32'h5447_0100;

  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;

  localparam int REG_NONE      = 0;
  localparam int REG_ID        = 1;
  localparam int REG_RELOAD_LO = 2;
  localparam int REG_RELOAD_HI = 3;
  localparam int REG_LATE      = 4;
  localparam int REG_LINK_ERR  = 5;
  localparam int REG_ACTIVE    = 6;
  localparam int ACTIVE_DELAY  = 2;
  localparam int REG_DESC      = 7;

  // Word check modes
  localparam int MODE_NONE  = 0;
  localparam int MODE_EXACT = 1;
  localparam int MODE_MONO  = 2;
  localparam int MODE_ANY   = 3;
  localparam int MODE_ORDER = 4;

  // =========================================================================
  // Types
  // =========================================================================
  typedef logic [39:0] tick_t;

  typedef struct {
    int          channel;
    tick_t       stamp;
    tick_t       width;
    int          select;
    bit          enable;
    logic [35:0] reserved;
    longint      accepted;
    tick_t       accepted_count;
    bit          relaxed;
    bit          late_unsure;
  } record_t;

  typedef struct {
    tick_t stamp;
    bit    level;
    bit    unsure;
    bit    surely_late;
    int    probe;
  } edge_t;

  typedef struct {
    longint due;
    int     position;
    bit     level;
  } order_edge_t;

  typedef struct {
    longint from;
    longint till;
    int     mode;
  } window_t;

  // A clear done in one clock from first to last, or a core reset that
  // clears in every clock and so counts from its last clock
  typedef struct {
    longint origin;
    longint first;
    longint last;
    bit     definite;
  } span_t;

  typedef struct {
    longint clock;
    bit     certain;
  } event_t;

  typedef struct {
    int     channel;
    longint pin_clock;
    int     position;
    int     kind;
  } probe_t;

  localparam int PROBE_NONE    = 0;
  localparam int PROBE_LATENCY = 1;
  localparam int PROBE_ARM     = 2;

  // =========================================================================
  // Field functions
  // =========================================================================
  function automatic longint tick_compare(tick_t edge_time, tick_t count);
    logic [36:0] difference;
    difference = edge_time[39:3] - count[39:3];
    return longint'($signed(difference));
  endfunction

  function automatic longint tick_ahead(tick_t later, tick_t earlier);
    logic [39:0] difference;
    difference = later - earlier;
    return longint'($signed(difference));
  endfunction

  function automatic logic [127:0] pack_record(int channel, tick_t stamp, tick_t width,
                                               int select, bit enable, logic [35:0] reserved);
    logic [127:0] bits;
    bits          = '0;
    bits[39:0]    = stamp;
    bits[79:40]   = width;
    bits[85:80]   = select[5:0];
    bits[86]      = enable;
    bits[91:87]   = channel[4:0];
    bits[127:92]  = reserved;
    return bits;
  endfunction

  function automatic record_t unpack_record(logic [127:0] bits);
    record_t record;
    record.stamp          = bits[39:0];
    record.width          = bits[79:40];
    record.select         = int'(bits[85:80]);
    record.enable         = bits[86];
    record.channel        = int'(bits[91:87]);
    record.reserved       = bits[127:92];
    record.accepted       = 0;
    record.accepted_count = '0;
    record.relaxed        = 0;
    record.late_unsure    = 0;
    return record;
  endfunction

  function automatic logic [63:0] pack_descriptor(int period, int width, int repeats, bit chain);
    logic [63:0] bits;
    bits[23:0]  = period[23:0];
    bits[47:24] = width[23:0];
    bits[62:48] = repeats[14:0];
    bits[63]    = chain;
    return bits;
  endfunction

  function automatic int descriptor_period(logic [63:0] bits);
    return int'(bits[23:0]);
  endfunction

  function automatic int descriptor_width(logic [63:0] bits);
    return int'(bits[47:24]);
  endfunction

  function automatic int descriptor_repeat(logic [63:0] bits);
    return int'(bits[62:48]);
  endfunction

  function automatic bit descriptor_chain(logic [63:0] bits);
    return bits[63];
  endfunction

  function automatic int decode_address(logic [15:0] address);
    if (address[1:0] != 2'b00) return REG_NONE;
    if (address >= ADDR_DESC && address < 16'h8000) return REG_DESC;
    case (address)
      ADDR_ID:        return REG_ID;
      ADDR_RELOAD_LO: return REG_RELOAD_LO;
      ADDR_RELOAD_HI: return REG_RELOAD_HI;
      ADDR_LATE:      return REG_LATE;
      ADDR_LINK_ERR:  return REG_LINK_ERR;
      ADDR_ACTIVE:    return REG_ACTIVE;
      default:        return REG_NONE;
    endcase
  endfunction

  function automatic logic [15:0] descriptor_address(int channel, int index, int word);
    return ADDR_DESC + 16'(512 * channel + 8 * index + 4 * word);
  endfunction

  // =========================================================================
  // Channel state
  // =========================================================================
  class channel_model;
    record_t     waiting[$];
    bit          busy;
    bit          in_train;
    record_t     current;
    int          index;
    logic [63:0] fetched;
    int          remaining;
    tick_t       last_rise;
    edge_t       edges[$];
    bit          level;
    bit          idle_before;
    longint      popped_at;
    longint      arm_gate;
    window_t     windows[$];
    event_t      late_events[$];
    span_t       late_clears[$];
    longint      late_unknown_till;
    int          credit_held;
    int          credits_since_reset;
    longint      last_send;
    longint      last_busy;
    bit          quiet_error;
    bit          log_rises;
    tick_t       rise_log[$];
    order_edge_t order_edges[$];
    bit          order_level;
    bit          pulse_seen;
    bit          first_train;
    tick_t       pulse_rise;
    tick_t       pulse_fall;
    bit          slot_train;
    longint      fall_clock;

    function new();
      busy                = 0;
      in_train            = 0;
      index               = 0;
      fetched             = '0;
      remaining           = 0;
      last_rise           = '0;
      level               = 0;
      idle_before         = 1;
      popped_at           = 0;
      arm_gate            = 0;
      late_unknown_till   = -1000;
      credit_held         = 0;
      credits_since_reset = 0;
      last_send           = 0;
      last_busy           = 0;
      quiet_error         = 0;
      log_rises           = 0;
      order_level         = 0;
      pulse_seen          = 0;
      first_train         = 0;
      pulse_rise          = '0;
      pulse_fall          = '0;
      slot_train          = 0;
      fall_clock          = -1;
      current             = unpack_record('0);
    endfunction

    function bit idle();
      return !busy && edges.size() == 0;
    endfunction

    function bit active();
      return waiting.size() != 0 || busy || edges.size() != 0;
    endfunction

    function void clear_engine(longint clock);
      busy     = 0;
      in_train = 0;
      edges.delete();
      level      = 0;
      pulse_seen = 0;
      foreach (windows[i]) begin
        if (windows[i].till > clock) windows[i].till = clock;
      end
    endfunction
  endclass

  // =========================================================================
  // Block model
  // =========================================================================
  class tgen_model;

    // Time base
    longint      clock;
    tick_t       count;
    bit          started;
    bit          rst_prev1;
    bit          rst_prev2;
    bit          sync_prev1;
    bit          sync_prev2;
    longint      reset_start;
    longint      reset_last;
    longint      reload_count;
    longint      reload_skipped;

    // Registers on the configuration side
    logic [31:0] reload_lo;
    logic [31:0] reload_hi;
    logic [31:0] reload_lo_other;
    logic [31:0] reload_hi_other;
    bit          reload_lo_unsure;
    bit          reload_hi_unsure;
    longint      reload_changed;
    logic [31:0] staging;
    bit          staging_unsure;

    // Descriptor memories
    logic [63:0] descriptor [CHANNELS][DESCRIPTORS];
    bit          descriptor_known [CHANNELS][DESCRIPTORS];

    // Channels and link
    channel_model chan [CHANNELS];
    longint       drop_clocks[$];
    span_t        link_clears[$];
    int           records_accepted;
    int           records_dropped_reserved;
    int           records_dropped_full;

    // Pin expectations, indexed by pin clock modulo 8
    logic [7:0]  pin_value [8][CHANNELS];
    int          pin_mode  [8][CHANNELS];
    longint      pin_clock [8];
    probe_t      probes[$];

    // Activity history for ACTIVE reads, after the events of each clock
    logic [31:0] active_history [HISTORY];
    logic [31:0] active_end [HISTORY];

    // Results
    int          errors;
    string       first_error;
    int          checks_credit;
    int          checks_register;
    int          checks_response;
    int          edges_placed;
    int          late_edges;
    int          slot_pulses;
    int          held_rises;

    // -----------------------------------------------------------------------
    function new();
      clock          = 0;
      count          = '0;
      started        = 0;
      rst_prev1      = 1;
      rst_prev2      = 1;
      sync_prev1     = 0;
      sync_prev2     = 0;
      reset_start    = -1000;
      reset_last     = -1000;
      reload_count   = 0;
      reload_skipped = 0;
      reload_lo        = '0;
      reload_hi        = '0;
      reload_lo_other  = '0;
      reload_hi_other  = '0;
      reload_lo_unsure = 0;
      reload_hi_unsure = 0;
      reload_changed   = -1000;
      staging        = '0;
      staging_unsure = 0;
      records_accepted = 0;
      records_dropped_reserved = 0;
      records_dropped_full = 0;
      errors          = 0;
      first_error     = "";
      checks_credit   = 0;
      checks_register = 0;
      checks_response = 0;
      edges_placed    = 0;
      late_edges      = 0;
      slot_pulses     = 0;
      held_rises      = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        chan[c] = new();
        for (int i = 0; i < DESCRIPTORS; i++) begin
          descriptor[c][i]       = '0;
          descriptor_known[c][i] = 0;
        end
      end
      for (int s = 0; s < 8; s++) begin
        pin_clock[s] = -1;
        for (int c = 0; c < CHANNELS; c++) begin
          pin_value[s][c] = '0;
          pin_mode[s][c]  = MODE_NONE;
        end
      end
      for (int h = 0; h < HISTORY; h++) active_history[h] = '0;
      for (int h = 0; h < HISTORY; h++) active_end[h] = '0;
    endfunction

    // -----------------------------------------------------------------------
    // Reporting
    // -----------------------------------------------------------------------
    function void fail(string message);
      errors++;
      if (first_error == "") first_error = message;
      if (errors <= PRINT_LIMIT) $display("ERROR [clock %0d] %s", clock, message);
    endfunction

    function void ambiguous(string message);
      fail({"bench scenario outside what the specification fixes: ", message});
    endfunction

    // -----------------------------------------------------------------------
    // Time functions
    // -----------------------------------------------------------------------
    function longint clock_of(tick_t stamp);
      return clock + tick_compare(stamp, count);
    endfunction

    function tick_t count_after(int clocks);
      return count + tick_t'(8 * clocks);
    endfunction

    function tick_t reload_value();
      return {reload_hi[7:0], reload_lo[31:3], 3'b000};
    endfunction

    function bit in_core_reset();
      return !rst_prev1;
    endfunction

    // -----------------------------------------------------------------------
    // Descriptors
    // -----------------------------------------------------------------------
    function int pulses_left(int ch, int limit);
      channel_model c;
      int total;
      int index;
      c = chan[ch];
      if (!c.busy) return 0;
      if (!c.in_train) return 0;
      total = c.remaining;
      index = c.index;
      for (int step = 0; step < DESCRIPTORS + 1 && total < limit; step++) begin
        if (!descriptor_chain(step == 0 ? c.fetched : descriptor[ch][index])) return total;
        index = (index + 1) % DESCRIPTORS;
        if (descriptor_repeat(descriptor[ch][index]) == 0) return total;
        total += descriptor_repeat(descriptor[ch][index]);
      end
      return limit;
    endfunction

    // Ticks from a record's time stamp to its last fall, or -1 for an endless train
    function longint record_span(int ch, tick_t width, int select, bit enable);
      longint span;
      longint rise;
      int     index;
      span = longint'(width);
      if (!enable) return span;
      rise  = 0;
      index = select;
      for (int step = 0; step < DESCRIPTORS; step++) begin
        logic [63:0] d;
        if (!descriptor_known[ch][index]) begin
          ambiguous($sformatf("channel %0d schedules unwritten descriptor %0d", ch, index));
          return span;
        end
        d = descriptor[ch][index];
        if (descriptor_repeat(d) == 0) return span;
        for (int r = 0; r < descriptor_repeat(d); r++) begin
          rise += descriptor_period(d);
          if (rise + descriptor_width(d) > span) span = rise + descriptor_width(d);
        end
        if (!descriptor_chain(d)) return span;
        index = (index + 1) % DESCRIPTORS;
      end
      return -1;
    endfunction

    // Trains that one pulse slot may run beyond the period limit: every
    // period from SLOT_PERIOD_MIN, every period and width below SLOT_SPAN_LIMIT
    function bit slot_rule_train(int ch, int select);
      int index;
      if (PENDING_EDGES != 2) return 0;
      index = select;
      for (int step = 0; step < DESCRIPTORS; step++) begin
        logic [63:0] d;
        d = descriptor[ch][index];
        if (!descriptor_known[ch][index]) return 0;
        if (descriptor_repeat(d) == 0) return 1;
        if (descriptor_period(d) < SLOT_PERIOD_MIN || descriptor_period(d) >= SLOT_SPAN_LIMIT) return 0;
        if (descriptor_width(d) >= SLOT_SPAN_LIMIT) return 0;
        if (!descriptor_chain(d)) return 1;
        index = (index + 1) % DESCRIPTORS;
      end
      return 1;
    endfunction

    // Descriptors that a channel's running train or queued records can still fetch
    function bit descriptor_reachable(int ch, int target);
      channel_model c;
      c = chan[ch];
      if (c.busy && c.in_train) begin
        int index;
        index = c.index;
        for (int step = 0; step < DESCRIPTORS; step++) begin
          if (!descriptor_chain(step == 0 ? c.fetched : descriptor[ch][index])) break;
          index = (index + 1) % DESCRIPTORS;
          if (index == target) return 1;
          if (descriptor_repeat(descriptor[ch][index]) == 0) break;
        end
      end
      foreach (c.waiting[w]) begin
        if (c.waiting[w].enable) begin
          int index;
          index = c.waiting[w].select;
          for (int step = 0; step < DESCRIPTORS; step++) begin
            if (index == target) return 1;
            if (descriptor_repeat(descriptor[ch][index]) == 0) break;
            if (!descriptor_chain(descriptor[ch][index])) break;
            index = (index + 1) % DESCRIPTORS;
          end
        end
      end
      return 0;
    endfunction

    function void store_descriptor(int ch, int index, logic [63:0] value, bit known);
      if (descriptor_known[ch][index] && descriptor[ch][index] == value && known) return;
      if (descriptor_reachable(ch, index)) begin
        ambiguous($sformatf("descriptor %0d of channel %0d changes while a train can fetch it",
                            index, ch));
      end
      descriptor[ch][index]       = value;
      descriptor_known[ch][index] = known;
    endfunction

    // -----------------------------------------------------------------------
    // Relaxed windows
    // -----------------------------------------------------------------------
    function void relax(int ch, longint from, longint till, int mode, bit late_unknown);
      window_t w;
      w.from = from;
      w.till = till;
      w.mode = mode;
      chan[ch].windows.push_back(w);
      if (late_unknown && till > chan[ch].late_unknown_till) chan[ch].late_unknown_till = till;
    endfunction

    function int window_mode(int ch, longint at);
      channel_model c;
      int mode;
      c = chan[ch];
      mode = MODE_EXACT;
      while (c.windows.size() != 0 && c.windows[0].till <= at - 64) void'(c.windows.pop_front());
      foreach (c.windows[i]) begin
        if (at >= c.windows[i].from && at < c.windows[i].till) begin
          if (c.windows[i].mode == MODE_ANY) mode = MODE_ANY;
          else if (c.windows[i].mode == MODE_ORDER && mode != MODE_ANY) mode = MODE_ORDER;
          else if (mode == MODE_EXACT) mode = c.windows[i].mode;
        end
      end
      return mode;
    endfunction

    // Order windows, opened ahead of traffic beyond the rate limits and closed
    // once the channel has drained
    function void open_order(int ch);
      relax(ch, clock + 1, clock + 64'd1_000_000_000, MODE_ORDER, 0);
    endfunction

    function void close_order(int ch);
      foreach (chan[ch].windows[i]) begin
        if (chan[ch].windows[i].mode == MODE_ORDER && chan[ch].windows[i].till > clock + 1) begin
          chan[ch].windows[i].till = clock + 1;
        end
      end
    endfunction

    // -----------------------------------------------------------------------
    // Rate limits
    // -----------------------------------------------------------------------
    function bit beyond_allowed(int ch);
      return window_mode(ch, clock) == MODE_ORDER;
    endfunction

    function void check_pulse_limits(int ch, tick_t rise, tick_t width, bit exempt, bit train);
      channel_model c;
      c = chan[ch];
      if (!exempt && !beyond_allowed(ch)) begin
        if (width == '0) ambiguous($sformatf("channel %0d pulse at %h has width 0", ch, rise));
        if (c.pulse_seen && (tick_ahead(rise, c.pulse_rise) < PERIOD_MIN ||
                             tick_ahead(rise, c.pulse_fall) < LOW_MIN)) begin
          // a slot train needs only well-formed edges
          if (train && c.slot_train && tick_ahead(rise, c.pulse_rise) >= SLOT_PERIOD_MIN &&
              tick_ahead(rise, c.pulse_fall) > 0) begin
            slot_pulses++;
          end else begin
            ambiguous($sformatf("channel %0d pulse at %h follows the pulse %h to %h beyond the rate limits",
                                ch, rise, c.pulse_rise, c.pulse_fall));
          end
        end
      end
      c.pulse_seen = 1;
      c.pulse_rise = rise;
      c.pulse_fall = rise + width;
    endfunction

    // -----------------------------------------------------------------------
    // Pulse generation
    // -----------------------------------------------------------------------
    function bit load_descriptor(int ch);
      channel_model c;
      c = chan[ch];
      if (!descriptor_known[ch][c.index]) begin
        ambiguous($sformatf("channel %0d fetches unwritten descriptor %0d", ch, c.index));
        return 0;
      end
      c.fetched   = descriptor[ch][c.index];
      c.remaining = descriptor_repeat(c.fetched);
      return c.remaining != 0;
    endfunction

    function void push_pulse(int ch, tick_t rise, tick_t width, bit unsure, bit surely_late, int probe);
      edge_t e;
      e.stamp       = rise;
      e.level       = 1;
      e.unsure      = unsure;
      e.surely_late = surely_late;
      e.probe       = probe;
      chan[ch].edges.push_back(e);
      e.stamp       = rise + width;
      e.level       = 0;
      e.surely_late = 0;
      e.probe       = PROBE_NONE;
      chan[ch].edges.push_back(e);
      if (chan[ch].log_rises) chan[ch].rise_log.push_back(rise);
    endfunction

    function bit next_pulse(int ch);
      channel_model c;
      c = chan[ch];
      if (!c.busy) begin
        record_t r;
        int      probe;
        if (c.waiting.size() == 0) return 0;
        r = c.waiting[0];
        if (clock < r.accepted + ARM_CLOCKS) return 0;
        if (clock < c.arm_gate) return 0;
        void'(c.waiting.pop_front());
        if (tick_compare(r.stamp, count) < 0 && c.idle_before && !r.relaxed) begin
          ambiguous($sformatf("channel %0d record at %0h is due before it can be armed", ch, r.stamp));
        end
        probe = PROBE_NONE;
        if (tick_compare(r.stamp, count) >= 0) probe = PROBE_LATENCY;
        if (tick_compare(r.stamp, count) == 0 && clock == r.accepted + ARM_CLOCKS) probe = PROBE_ARM;
        c.current   = r;
        c.busy      = 0;
        c.in_train  = 0;
        c.popped_at = clock;
        c.last_rise = r.stamp;
        check_pulse_limits(ch, r.stamp, r.width, r.relaxed, 0);
        // a record whose rise had passed when it was accepted is certainly late
        push_pulse(ch, r.stamp, r.width, r.late_unsure, r.relaxed && !r.late_unsure, probe);
        c.first_train = r.enable;
        c.slot_train  = r.enable && slot_rule_train(ch, r.select);
        if (r.enable) begin
          c.index = r.select;
          if (load_descriptor(ch)) begin
            c.busy     = 1;
            c.in_train = 1;
          end
        end
        return 1;
      end
      begin
        logic [63:0] d;
        tick_t       rise;
        d    = c.fetched;
        rise = c.last_rise + tick_t'(descriptor_period(d));
        if (c.first_train && !beyond_allowed(ch) &&
            tick_ahead(rise, c.current.accepted_count) < TRAIN_LEAD) begin
          ambiguous($sformatf("channel %0d first train pulse at %h is less than %0d ticks after acceptance",
                              ch, rise, TRAIN_LEAD));
        end
        c.first_train = 0;
        check_pulse_limits(ch, rise, tick_t'(descriptor_width(d)), 0, 1);
        push_pulse(ch, rise, tick_t'(descriptor_width(d)), 0, 0, PROBE_NONE);
        c.last_rise = rise;
        c.remaining--;
        if (c.remaining == 0) begin
          if (descriptor_chain(d)) begin
            c.index = (c.index + 1) % DESCRIPTORS;
            if (!load_descriptor(ch)) begin
              c.busy     = 0;
              c.in_train = 0;
            end else if (c.remaining * descriptor_period(c.fetched) < SEGMENT_MIN && !beyond_allowed(ch)) begin
              ambiguous($sformatf("channel %0d chains to descriptor %0d, a segment shorter than %0d ticks",
                                  ch, c.index, SEGMENT_MIN));
            end
          end else begin
            c.busy     = 0;
            c.in_train = 0;
          end
        end
      end
      return 1;
    endfunction

    // -----------------------------------------------------------------------
    // Edge placement
    // -----------------------------------------------------------------------
    function logic [7:0] place(int ch, int mode);
      channel_model c;
      int          position [$];
      bit          level_after [$];
      int          previous;
      logic [7:0]  word;
      bit          level;
      c        = chan[ch];
      previous = -1;
      forever begin
        edge_t  e;
        longint difference;
        int     bit_index;
        bit     moved;
        if (c.edges.size() == 0) begin
          if (!next_pulse(ch)) break;
        end
        e          = c.edges[0];
        difference = tick_compare(e.stamp, count);
        if (difference > 0) break;
        // One pulse slot refills in the clock in which its fall is placed, so
        // the next rise is placed from the clock after
        if (PENDING_EDGES == 2 && e.level && c.fall_clock == clock) begin
          held_rises++;
          break;
        end
        bit_index = (difference == 0) ? int'(e.stamp[2:0]) : 0;
        moved     = 0;
        if (bit_index < previous) begin
          bit_index = previous;
          moved     = 1;
        end
        if (mode == MODE_ORDER) begin
          order_edge_t placed;
          if (c.order_edges.size() == 0) c.order_level = c.level;
          placed.due      = clock + difference;
          placed.position = int'(e.stamp[2:0]);
          placed.level    = e.level;
          c.order_edges.push_back(placed);
        end else if (difference != 0 || moved) begin
          event_t late;
          // a record due before it could be armed may be armed, and flagged,
          // in any clock up to the arming bound
          if (e.surely_late) begin
            late.clock   = c.current.accepted + 1;
            late.certain = 0;
            c.late_events.push_back(late);
          end
          late.clock   = clock;
          late.certain = (!e.unsure && mode != MODE_ANY) || e.surely_late;
          c.late_events.push_back(late);
          late_edges++;
        end else if (e.probe != PROBE_NONE && mode == MODE_EXACT) begin
          probe_t p;
          p.channel   = ch;
          p.pin_clock = clock + PIN_LATENCY;
          p.position  = bit_index;
          p.kind      = e.probe;
          probes.push_back(p);
        end
        position.push_back(bit_index);
        level_after.push_back(e.level);
        previous = bit_index;
        if (!e.level) c.fall_clock = clock;
        void'(c.edges.pop_front());
        edges_placed++;
      end
      level = c.level;
      for (int s = 0; s < 8; s++) begin
        foreach (position[j]) begin
          if (position[j] == s) level = level_after[j];
        end
        word[s] = level;
      end
      c.level = level;
      return word;
    endfunction

    // -----------------------------------------------------------------------
    // Clock step, count and words of this clock
    // -----------------------------------------------------------------------
    function void begin_clock();
      clock++;

      // The count is 0 in the first clock after a core reset and 8 in the next
      if (!rst_prev1) begin
        count = '0;
        enter_reset_state();
      end else if (sync_prev2 && rst_prev2) begin
        tick_t next_count;
        next_count = reload_value();
        if (reload_lo_unsure || reload_hi_unsure) ambiguous("sync pulse while RELOAD is uncertain");
        if (clock - reload_changed < RELOAD_SETTLE) ambiguous("sync pulse too soon after a RELOAD change");
        if (next_count == count + 40'd8) begin
          count = next_count;
          reload_skipped++;
        end else begin
          count = next_count;
          apply_reload();
          reload_count++;
        end
      end else begin
        count = count + 40'd8;
      end

      for (int ch = 0; ch < CHANNELS; ch++) begin
        channel_model c;
        int           mode;
        logic [7:0]   word;
        c    = chan[ch];
        mode = started ? window_mode(ch, clock) : MODE_NONE;
        c.idle_before = c.idle();
        word = place(ch, mode);
        store_pins(ch, clock + PIN_LATENCY, word, mode);
        if (c.active() || mode == MODE_ORDER) c.last_busy = clock;
      end
      record_activity();
      check_quiet_credits();
    endfunction

    function void store_pins(int ch, longint pin, logic [7:0] word, int mode);
      int slot;
      slot = int'(pin % 8);
      if (pin_clock[slot] != pin) begin
        pin_clock[slot] = pin;
        for (int c = 0; c < CHANNELS; c++) pin_mode[slot][c] = MODE_NONE;
      end
      pin_value[slot][ch] = word;
      pin_mode[slot][ch]  = mode;
    endfunction

    function void override_pins(longint pin, logic [7:0] word, int mode);
      for (int ch = 0; ch < CHANNELS; ch++) store_pins(ch, pin, word, mode);
    endfunction

    function int expected_mode(longint pin, int ch);
      int slot;
      slot = int'(pin % 8);
      if (pin_clock[slot] != pin) return MODE_NONE;
      return pin_mode[slot][ch];
    endfunction

    function logic [7:0] expected_word(longint pin, int ch);
      return pin_value[int'(pin % 8)][ch];
    endfunction

    function void record_activity();
      logic [31:0] active;
      for (int ch = 0; ch < CHANNELS; ch++) active[ch] = chan[ch].active();
      active_history[int'(clock % HISTORY)] = active;
    endfunction

    function bit channel_active(int ch);
      return chan[ch].active();
    endfunction

    function bit all_idle();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (chan[ch].active()) return 0;
      end
      return 1;
    endfunction

    // -----------------------------------------------------------------------
    // Reload
    // -----------------------------------------------------------------------
    function void apply_reload();
      longint sync_clock;
      sync_clock = clock - SYNC_LATENCY;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        channel_model c;
        c = chan[ch];
        if (c.busy && c.waiting.size() != 0 && pulses_left(ch, 8) < 8) begin
          ambiguous($sformatf("reload while channel %0d may have armed its next record", ch));
        end
        if (c.waiting.size() != 0 && !c.busy && c.edges.size() != 0) begin
          ambiguous($sformatf("reload while channel %0d may have armed its next record", ch));
        end
        if (c.waiting.size() != 0 && !c.busy && c.edges.size() == 0 &&
            c.waiting[0].accepted < sync_clock) begin
          ambiguous($sformatf("reload while channel %0d may be arming a record", ch));
        end
        if ((c.edges.size() != 0 || c.busy) && c.current.accepted + SAFE_ARMED > sync_clock) begin
          ambiguous($sformatf("reload while channel %0d may not have armed its record yet", ch));
        end
        // queued records are judged by the new count, so their acceptance is too
        foreach (c.waiting[w]) c.waiting[w].accepted_count = count - tick_t'(8 * (clock - c.waiting[w].accepted));
        c.clear_engine(clock);
        c.arm_gate = clock + ARM_CLOCKS;
        foreach (c.waiting[w]) begin
          if (tick_compare(c.waiting[w].stamp, count) < ARM_CLOCKS && w == 0) begin
            ambiguous($sformatf("channel %0d keeps a record that is due within 12 clocks of the reload", ch));
          end
        end
      end
    endfunction

    // -----------------------------------------------------------------------
    // Core reset
    // -----------------------------------------------------------------------
    function void enter_reset_state();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        channel_model c;
        c = chan[ch];
        c.waiting.delete();
        c.clear_engine(clock);
        c.windows.delete();
        extend_clear(c.late_clears, reset_start, clock);
        c.arm_gate  = 0;
        c.popped_at = 0;
      end
      extend_clear(link_clears, reset_start, clock);
    endfunction

    // A core reset is one clear that lasts as long as the reset
    function void extend_clear(ref span_t clears[$], input longint origin, input longint last);
      span_t span;
      if (clears.size() != 0 && clears[clears.size() - 1].origin == origin) begin
        clears[clears.size() - 1].first = last;
        clears[clears.size() - 1].last  = last;
        return;
      end
      span.origin   = origin;
      span.first    = last;
      span.last     = last;
      span.definite = 1;
      clears.push_back(span);
    endfunction

    function void add_clear(ref span_t clears[$], input longint first, input longint last,
                            input bit definite);
      span_t span;
      span.origin   = -1;
      span.first    = first;
      span.last     = last;
      span.definite = definite;
      clears.push_back(span);
      while (clears.size() > 1 && clears[0].last < clock - KEEP_CLOCKS) void'(clears.pop_front());
    endfunction

    // For a read done in one clock from first to last: the earliest clock of
    // the latest clear surely done before it, and the latest clock in which a
    // clear may have been done before it
    function void clear_bounds(span_t clears[$], longint first, longint last,
                               output longint surely, output longint maybe);
      surely = -64'd1_000_000_000;
      maybe  = -64'd1_000_000_000;
      foreach (clears[i]) begin
        longint latest;
        if (clears[i].definite && clears[i].last < first && clears[i].first > surely) surely = clears[i].first;
        latest = clears[i].last < last - 1 ? clears[i].last : last - 1;
        if (clears[i].first <= last - 1 && latest > maybe) maybe = latest;
      end
    endfunction

    // -----------------------------------------------------------------------
    // Clock step, inputs of this clock
    // -----------------------------------------------------------------------
    function void end_clock(bit rst_n, bit ev_valid, logic [127:0] ev_record, bit sync_in,
                            logic [31:0] ev_credit, bit sender_compliant);
      if (!rst_n && rst_prev1) begin
        reset_start = clock;
        started     = 1;
        for (int p = RESET_SETTLE; p <= PIN_LATENCY; p++) override_pins(clock + p, 8'h00, MODE_EXACT);
        probes.delete();
        for (int ch = 0; ch < CHANNELS; ch++) chan[ch].credit_held = 0;
      end
      if (!rst_n) reset_last = clock;

      observe_credits(rst_n, ev_credit);

      if (rst_n && ev_valid && started) accept(unpack_record(ev_record), sender_compliant);
      for (int ch = 0; ch < CHANNELS; ch++) active_end[int'(clock % HISTORY)][ch] = chan[ch].active();

      rst_prev2  = rst_prev1;
      rst_prev1  = rst_n;
      sync_prev2 = sync_prev1;
      sync_prev1 = sync_in && rst_n;
    endfunction

    // -----------------------------------------------------------------------
    // Intake and drop rules
    // -----------------------------------------------------------------------
    function void accept(record_t r, bit compliant);
      channel_model c;
      c = chan[r.channel];
      r.accepted       = clock;
      r.accepted_count = count;
      records_accepted++;
      c.last_send = clock;
      if (r.reserved != '0) begin
        drop_clocks.push_back(clock);
        records_dropped_reserved++;
        return;
      end
      // Only a send without a credit can find the FIFO full, and it is known to be
      // full only behind a train that cannot end, once the queued records have settled
      if (!compliant) begin
        bit settled;
        settled = c.busy && pulses_left(r.channel, 1000) >= 1000 &&
                  (c.waiting.size() == 0 || clock - c.waiting[c.waiting.size() - 1].accepted >= QUIET_CLOCKS);
        if (c.waiting.size() >= HEAD_AND_FIFO) begin
          if (!settled) ambiguous($sformatf("channel %0d FIFO may or may not be full", r.channel));
          drop_clocks.push_back(clock);
          records_dropped_full++;
          c.credit_held++;
          return;
        end
        if (c.waiting.size() == HEAD_AND_FIFO - 1 && !settled) begin
          ambiguous($sformatf("channel %0d FIFO may or may not be full", r.channel));
        end
      end
      if (c.waiting.size() == 0 && c.idle() &&
          tick_compare(r.stamp, count_after(ARM_CLOCKS)) < 0) begin
        tick_t  fall;
        int     mode;
        longint due;
        fall = r.stamp + r.width;
        due  = tick_compare(r.stamp, count);
        mode = MODE_ANY;
        if (due <= 0 && tick_compare(fall, count_after(ARM_CLOCKS)) >= 0) mode = MODE_MONO;
        r.relaxed     = 1;
        r.late_unsure = due > 0;
        relax(r.channel, clock + 1, clock + ARM_CLOCKS, mode, r.late_unsure);
      end
      c.waiting.push_back(r);
    endfunction

    // -----------------------------------------------------------------------
    // Credits
    // -----------------------------------------------------------------------
    function void observe_credits(bit rst_n, logic [31:0] ev_credit);
      bit settled;
      settled = clock >= reset_start + RESET_SETTLE;
      if (!started) return;
      if (!rst_n || clock <= reset_start + 2) begin
        if (!rst_n && settled && ev_credit != '0) fail($sformatf("ev_credit %h during core reset", ev_credit));
        if (!rst_n && settled) checks_credit++;
        for (int ch = 0; ch < CHANNELS; ch++) begin
          chan[ch].credit_held         = 0;
          chan[ch].credits_since_reset = 0;
        end
        return;
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        channel_model c;
        c = chan[ch];
        if (ev_credit[ch]) begin
          c.credit_held++;
          c.credits_since_reset++;
        end
        if (c.credit_held > CREDITS) begin
          fail($sformatf("channel %0d holds %0d credits, more than %0d", ch, c.credit_held, CREDITS));
          c.credit_held = CREDITS;
        end
        checks_credit++;
        if (clock == reset_last + CREDIT_RETURN) begin
          if (c.credits_since_reset < CREDITS) begin
            fail($sformatf("channel %0d returned %0d credits in the 12 clocks after reset",
                           ch, c.credits_since_reset));
          end
        end
      end
    endfunction

    function void check_quiet_credits();
      if (!started || in_core_reset()) return;
      if (clock < reset_last + QUIET_CLOCKS) return;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        channel_model c;
        c = chan[ch];
        if (clock - c.last_send < QUIET_CLOCKS || clock - c.last_busy < QUIET_CLOCKS) continue;
        if (c.waiting.size() != 0) continue;
        checks_credit++;
        if (c.credit_held != CREDITS) begin
          if (!c.quiet_error) begin
            fail($sformatf("channel %0d is drained but the sequencer holds %0d credits",
                           ch, c.credit_held));
          end
          c.quiet_error = 1;
        end else begin
          c.quiet_error = 0;
        end
      end
    endfunction

    function bit can_send(int ch);
      return chan[ch].credit_held > 0;
    endfunction

    function void note_send(int ch);
      chan[ch].credit_held--;
    endfunction

    // -----------------------------------------------------------------------
    // Configuration reset
    // -----------------------------------------------------------------------
    function void cfg_reset();
      reload_lo        = '0;
      reload_hi        = '0;
      reload_lo_unsure = 0;
      reload_hi_unsure = 0;
      reload_changed   = clock;
      staging        = '0;
      staging_unsure = 0;
    endfunction

    // -----------------------------------------------------------------------
    // Register writes
    // -----------------------------------------------------------------------
    function logic [1:0] expected_response(logic [15:0] address);
      return decode_address(address) == REG_NONE ? RESP_SLVERR : RESP_OKAY;
    endfunction

    // A write takes effect in some clock from first to last, or perhaps not at all when unsure
    function void apply_write(logic [15:0] address, logic [31:0] data, longint first, longint last,
                              bit unsure);
      int ch;
      int index;
      case (decode_address(address))
        REG_RELOAD_LO: begin
          reload_lo_other  = reload_lo;
          reload_lo        = {data[31:3], 3'b000};
          reload_lo_unsure = unsure;
          reload_changed   = clock;
        end
        REG_RELOAD_HI: begin
          reload_hi_other  = reload_hi;
          reload_hi        = {24'd0, data[7:0]};
          reload_hi_unsure = unsure;
          reload_changed   = clock;
        end
        REG_LATE: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (data[c]) clear_late(c, first, last, unsure);
          end
        end
        REG_LINK_ERR: add_clear(link_clears, first, last, !unsure);
        REG_DESC: begin
          ch    = int'((address - ADDR_DESC) >> 9);
          index = int'(address[8:3]);
          if (address[2] == 1'b0) begin
            staging        = data;
            staging_unsure = staging_unsure | unsure;
            if (!unsure) staging_unsure = 0;
          end else begin
            store_descriptor(ch, index, {data, staging}, !(unsure || staging_unsure));
          end
        end
        default: ;
      endcase
    endfunction

    function void clear_late(int ch, longint first, longint last, bit unsure);
      channel_model c;
      c = chan[ch];
      add_clear(c.late_clears, first, last, !unsure);
      while (c.late_events.size() != 0 && c.late_events[0].clock < clock - KEEP_CLOCKS) begin
        void'(c.late_events.pop_front());
      end
    endfunction

    // -----------------------------------------------------------------------
    // Register reads, performed in some clock from first to last
    // -----------------------------------------------------------------------
    function void check_read(logic [15:0] address, logic [31:0] data, longint first, longint last);
      int ch;
      int index;
      checks_register++;
      case (decode_address(address))
        REG_NONE: begin
          if (data != '0) fail($sformatf("read of unmapped %h returned %h, not zero", address, data));
        end
        REG_ID: begin
          if (data != ID_VALUE) fail($sformatf("ID read %h, expected %h", data, ID_VALUE));
        end
        REG_RELOAD_LO: begin
          if (reload_lo_unsure && data == reload_lo_other) reload_lo = data;
          if (data != reload_lo) fail($sformatf("RELOAD_LO read %h, expected %h", data, reload_lo));
          reload_lo_unsure = 0;
        end
        REG_RELOAD_HI: begin
          if (reload_hi_unsure && data == reload_hi_other) reload_hi = data;
          if (data != reload_hi) fail($sformatf("RELOAD_HI read %h, expected %h", data, reload_hi));
          reload_hi_unsure = 0;
        end
        REG_LATE: begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (!late_read_allowed(c, data[c], first, last)) begin
              fail($sformatf("LATE bit %0d read %0d in clocks %0d to %0d", c, data[c], first, last));
            end
          end
        end
        REG_LINK_ERR: begin
          int low;
          int high;
          link_range(first, last, low, high);
          if (data[31:16] != '0 || int'(data[15:0]) < low || int'(data[15:0]) > high) begin
            fail($sformatf("LINK_ERR read %0d, expected %0d to %0d", data, low, high));
          end
        end
        REG_ACTIVE: begin
          // ACTIVE shows the channel states two clocks before the read
          first -= ACTIVE_DELAY;
          last  -= ACTIVE_DELAY;
          if (!active_read_allowed(data, first, last)) begin
            longint match;
            match = -1;
            for (longint t = first - 1; t >= first - 16 && t > 0 && match < 0; t--) begin
              if (active_end[int'((t - 1) % HISTORY)] == data) match = t;
            end
            fail($sformatf("ACTIVE read %h, which it is in no clock from %0d to %0d (%h to %h)%s", data, first, last,
                           active_end[int'((first - 1) % HISTORY)], active_end[int'((last - 1) % HISTORY)],
                           match < 0 ? "" : $sformatf(", but is in clock %0d", match)));
          end
        end
        REG_DESC: begin
          logic [63:0] d;
          ch    = int'((address - ADDR_DESC) >> 9);
          index = int'(address[8:3]);
          d     = descriptor[ch][index];
          if (descriptor_known[ch][index]) begin
            if (data != (address[2] ? d[63:32] : d[31:0])) begin
              fail($sformatf("descriptor %0d of channel %0d word %0d read %h, expected %h",
                             index, ch, address[2], data, address[2] ? d[63:32] : d[31:0]));
            end
          end else begin
            checks_register--;
          end
        end
        default: ;
      endcase
    endfunction

    function bit late_read_allowed(int ch, bit value, longint first, longint last);
      channel_model c;
      bit     must;
      bit     may;
      longint surely;
      longint maybe;
      c    = chan[ch];
      must = 0;
      may  = 0;
      clear_bounds(c.late_clears, first, last, surely, maybe);
      if (c.late_unknown_till >= surely) return 1;
      // a flag set in clock p stands from clock p + 1, and survives a clear done in clock p
      foreach (c.late_events[i]) begin
        if (c.late_events[i].clock >= surely && c.late_events[i].clock <= last - 1) may = 1;
        if (c.late_events[i].certain && c.late_events[i].clock >= maybe &&
            c.late_events[i].clock <= first - 1) must = 1;
      end
      return value ? may : !must;
    endfunction

    function void link_range(longint first, longint last, output int low, output int high);
      longint surely;
      longint maybe;
      low  = 0;
      high = 0;
      clear_bounds(link_clears, first, last, surely, maybe);
      // a drop in the clock of a clear is not counted
      for (int i = drop_clocks.size() - 1; i >= 0; i--) begin
        if (drop_clocks[i] <= surely) break;
        if (drop_clocks[i] > maybe && drop_clocks[i] <= first - 1) low++;
        if (drop_clocks[i] <= last - 1) high++;
      end
      if (low > 16'hFFFF) low = 16'hFFFF;
      if (high > 16'hFFFF) high = 16'hFFFF;
    endfunction

    // All 32 bits as they stand in one clock t, after the events of clock t - 1
    function bit active_read_allowed(logic [31:0] value, longint first, longint last);
      for (longint t = first; t <= last; t++) begin
        if (t - 1 > clock || t - 1 < 0 || t - 1 <= clock - HISTORY) continue;
        if (active_end[int'((t - 1) % HISTORY)] == value) return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
