module malanga_tof_tb;
  import tof_model_pkg::*;

  // PORTS
  logic        core_clk = '0;
  logic        core_rst_n = '0;
  logic        link_clk      [4] = '{default: '0};
  logic        link_rst_n    [4] = '{default: '0};
  logic        link_valid    [4] = '{default: '0};
  logic [63:0] link_data     [4] = '{default: '0};
  wire         link_overflow [4];
  logic        pulse_valid = '0;
  logic [47:0] pulse_time = '0;
  logic [15:0] pulse_id = '0;
  wire         out_valid;
  wire  [63:0] out_data;
  logic        out_ready = '0;
  logic        ring_clk = '0;
  logic        ring_rst_n = '0;
  logic        ring_in_valid = '0;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  logic        test_mode = '0;
  logic        scan_en = '0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  malanga_tof dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .link0_clk       (link_clk[0]),
    .link0_rst_n     (link_rst_n[0]),
    .link0_valid     (link_valid[0]),
    .link0_data      (link_data[0]),
    .link0_overflow  (link_overflow[0]),
    .link1_clk       (link_clk[1]),
    .link1_rst_n     (link_rst_n[1]),
    .link1_valid     (link_valid[1]),
    .link1_data      (link_data[1]),
    .link1_overflow  (link_overflow[1]),
    .link2_clk       (link_clk[2]),
    .link2_rst_n     (link_rst_n[2]),
    .link2_valid     (link_valid[2]),
    .link2_data      (link_data[2]),
    .link2_overflow  (link_overflow[2]),
    .link3_clk       (link_clk[3]),
    .link3_rst_n     (link_rst_n[3]),
    .link3_valid     (link_valid[3]),
    .link3_data      (link_data[3]),
    .link3_overflow  (link_overflow[3]),
    .pulse_valid     (pulse_valid),
    .pulse_time      (pulse_time),
    .pulse_id        (pulse_id),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_ready       (out_ready),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CONSTANTS
  localparam int      LINK_BUFFER        = 512;
  localparam int      HEAD_QUEUE         = 5;
  localparam int      OUTPUT_CREDITS     = 16;
  localparam int      MARKER_SPACING     = 4;
  localparam int      LATENCY_LIMIT      = 13;
  localparam int      LATENCY_PIPELINE   = 12;
  localparam int      RING_ACCESS_BOUND  = 24;
  localparam int      LINK_RESET_CYCLES  = 4;
  localparam int      RING_RESET_CYCLES  = 3;
  localparam real     CORE_RESET_NS      = 200.0;
  localparam int      LINK_FIRST_EDGE    = 4;      // first link edge that accepts after a release
  localparam int      RING_FIRST_EDGE    = 3;
  localparam int      MARKER_FIRST_EDGE  = 3;      // core edges after core_rst_n rises
  localparam real     VISIBLE_NS         = 150.0;  // sample edge to head of queue, with margin
  localparam real     PULSE_PERIOD_TICKS = 1089.0;
  localparam int      WINDOW_LOG2_RESET  = 30;
  localparam int      BIST_CYCLES        = 20520;  // two passes of 10,256 and the release wait

  localparam logic [31:0] ID_VALUE        = 32'h4D54_4601;
  localparam logic [7:0]  REG_ID          = 8'h00;
  localparam logic [7:0]  REG_CONTROL     = 8'h01;
  localparam logic [7:0]  REG_STATUS      = 8'h02;
  localparam logic [7:0]  REG_BIST_FAIL   = 8'h03;
  localparam logic [7:0]  REG_PULSE_ID    = 8'h04;
  localparam logic [7:0]  REG_PULSE_LO    = 8'h05;
  localparam logic [7:0]  REG_PULSE_HI    = 8'h06;
  localparam logic [7:0]  REG_LINK_EVENTS = 8'h08;
  localparam logic [7:0]  REG_LINK_DROPS  = 8'h0C;
  localparam logic [7:0]  REG_MASKED      = 8'h10;
  localparam logic [7:0]  REG_RANGE       = 8'h11;
  localparam logic [7:0]  REG_UNRESOLVED  = 8'h12;
  localparam logic [7:0]  REG_WINDOW      = 8'h13;
  localparam logic [7:0]  REG_MARKER_LOST = 8'h14;
  localparam logic [7:0]  REG_TABLE_ADDR  = 8'h20;
  localparam logic [7:0]  REG_WDATA_LO    = 8'h21;
  localparam logic [7:0]  REG_WDATA_HI    = 8'h22;
  localparam logic [7:0]  REG_RDATA_LO    = 8'h23;
  localparam logic [7:0]  REG_RDATA_HI    = 8'h24;

  localparam logic [7:0]  STATUS_OK       = 8'h01;
  localparam logic [7:0]  STATUS_ERROR    = 8'h02;
  localparam logic [7:0]  STATUS_UNMAPPED = 8'h03;

  localparam int FATE_QUEUED   = 0;
  localparam int FATE_IGNORED  = 1;
  localparam int FATE_ACCEPTED = 2;
  localparam int FATE_LOST     = 3;

  // RUN STATE
  string   test_name = "";
  int      seed = '0;
  int      error_count = '0;
  real     core_period = 0.0;
  bit      core_running = 1'b1;
  real     link_period [4] = '{default: 0.0};
  real     link_phase  [4] = '{default: 0.0};
  bit      link_running[4] = '{default: '0};
  bit      link_stop_high[4] = '{default: '0};
  real     ring_period = 0.0;
  longint  core_edges = '0;
  realtime core_edge_time = 0.0;
  longint  link_edges  [4] = '{default: '0};
  longint  ring_edges = '0;
  realtime ring_edge_time = 0.0;
  stamp_t  stamp_base = '0;

  // MODEL STATE
  pulse_history     history;
  calibration_table table_model;
  int               window_log2 = '0;
  int               epoch = '0;
  int               marker_count = '0;

  // RESET VIEW
  bit      core_hold = '0;
  bit      link_hold   [4] = '{default: '0};
  bit      bist_hold = '0;
  longint  link_accept_edge [4] = '{default: '0};
  longint  marker_accept_edge = '0;
  bit      overflow_allowed [4] = '{default: '0};
  int      flush_count [4] = '{default: '0};
  bit      ring_cut_allowed = '0;
  bit      accept_uncertain = '0;
  bit      monitor_enable = '0;
  bit      output_reset_window = '0;
  bit      output_flushed = '0;

  // EVENT RECORDS
  typedef struct {
    int            link;
    int            link_position;
    int            epoch;
    logic [15:0]   pixel;
    stamp_t        stamp;
    outcome_t      predicted;
    outcome_t      alternative;
    bit            has_alternative;
    int            fate;
    bit            optional;
    bit            ordered;
    bit            consumed;
    bit            skipped;
    int            deadline;      // last output position allowed, -1 for none
    realtime       sample_time;
    realtime       out_time;
    longint        load_edge;
    longint        idle_at_out;
    int            out_order;
    bit            matched_alternative;
  } event_record_t;

  event_record_t events[$];
  int            link_queue  [4][$];
  int            link_events [4][$];
  int            link_cursor [4] = '{default: '0};
  int            pixel_pending[int][$];
  int            scan_from = '0;

  // OUTPUT RECORDS
  int            out_position = '0;
  int            out_epoch_start = '0;
  int            out_index  [$];
  realtime       out_load   [$];
  longint        transfer_count = '0;
  longint        idle_edges = '0;
  realtime       last_idle_time = 0.0;
  longint        order_checks = '0;
  bit            ready_random = '0;
  int            ready_percent = '0;
  bit            ready_forced_low = '0;

  // MARKERS
  typedef struct {
    stamp_t      time_value;
    logic [15:0] id;
    bit          expect_taken;
    bit          stamp_at_drive;    // take the time from the bench clock when driven
  } marker_t;

  marker_t marker_queue[$];
  longint  last_marker_edge = '0;
  longint  marker_not_before = '0;

  // RING FRAMES
  typedef struct {
    logic [63:0] bytes;
    longint      first_edge;
    realtime     first_time;
  } ring_frame_t;

  ring_frame_t ring_frames[$];
  int          ring_taken = '0;
  realtime     ring_sent_time = 0.0;
  realtime     ring_answer_time = 0.0;

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // CLOCKS
  initial begin
    core_clk   = 1'b0;
    core_edges = 0;
    wait (core_period > 0.0);
    #(1.7);
    forever begin
      #(core_period / 2.0);
      if (!core_clk) begin
        if (!core_running)
          wait (core_running);
        core_edges++;
        core_edge_time = $realtime;
      end
      core_clk = ~core_clk;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : link_clock
    initial begin
      link_clk[g]   = 1'b0;
      link_edges[g] = 0;
      wait (link_period[g] > 0.0);
      #(link_phase[g]);
      forever begin
        #(link_period[g] / 2.0);
        if (!link_clk[g]) begin
          if (!link_running[g])
            wait (link_running[g]);
          link_edges[g]++;
        end else if (link_stop_high[g] && !link_running[g])
          wait (link_running[g]);
        link_clk[g] = ~link_clk[g];
      end
    end
  end

  initial begin
    ring_clk   = 1'b0;
    ring_edges = 0;
    wait (ring_period > 0.0);
    #(3.3);
    forever begin
      #(ring_period / 2.0);
      if (!ring_clk) begin
        ring_edges++;
        ring_edge_time = $realtime;
      end
      ring_clk = ~ring_clk;
    end
  end

  // STAMPS
  function automatic stamp_t stamp_now();
    return stamp_base + stamp_t'(longint'($realtime / 8.0));
  endfunction

  function automatic bit link_accepting(int link);
    return link_rst_n[link] && !link_hold[link] && !core_hold && !bist_hold &&
           (link_edges[link] >= link_accept_edge[link]);
  endfunction

  function automatic bit is_mandatory(int index);
    return events[index].fate == FATE_ACCEPTED && !events[index].optional &&
           events[index].predicted.kind == OUTCOME_WORD &&
           (!events[index].has_alternative || events[index].alternative.kind == OUTCOME_WORD);
  endfunction

  // LINK DRIVERS
  for (genvar g = 0; g < 4; g++) begin : link_driver
    initial begin
      int driven;
      int previous;
      driven   = -1;
      previous = -1;
      link_valid[g] = 1'b0;
      link_data[g]  = '0;
      forever begin
        @(posedge link_clk[g]);
        if (driven >= 0) begin
          events[driven].sample_time = $realtime;
          events[driven].fate        = link_accepting(g) ? FATE_ACCEPTED : FATE_IGNORED;
          if (accept_uncertain && events[driven].fate == FATE_ACCEPTED)
            events[driven].optional = 1'b1;
        end
        @(negedge link_clk[g]);

        if (monitor_enable && link_overflow[g] === 1'b1) begin
          if (previous < 0 || events[previous].fate != FATE_ACCEPTED)
            fail($sformatf("link%0d_overflow high with no accepted event sampled at the edge before", g));
          else begin
            events[previous].fate = FATE_LOST;
            if (!overflow_allowed[g])
              fail($sformatf("link%0d overflow where the buffer cannot be full (event %0d)", g, previous));
          end
        end
        previous = driven;

        if (link_queue[g].size() > 0) begin
          driven = link_queue[g].pop_front();
          link_valid[g] = 1'b1;
          link_data[g]  = {events[driven].pixel, events[driven].stamp};
        end else begin
          driven = -1;
          link_valid[g] = 1'b0;
          link_data[g]  = {$urandom(), $urandom()};
        end
      end
    end
  end

  // EVENT PUSH
  function automatic int push_event(int link, logic [15:0] pixel, stamp_t stamp, bit ordered = 1'b1);
    event_record_t record;
    int            index;
    record.link            = link;
    record.link_position        = link_events[link].size();
    record.epoch           = epoch;
    record.pixel           = pixel;
    record.stamp           = stamp;
    record.predicted       = tof_reference::predict(pixel, stamp, table_model, history, window_log2);
    record.alternative     = record.predicted;
    record.has_alternative = 1'b0;
    record.fate            = FATE_QUEUED;
    record.optional        = 1'b0;
    record.ordered         = ordered;
    record.consumed        = 1'b0;
    record.skipped         = 1'b0;
    record.deadline        = -1;
    record.sample_time     = 0;
    record.out_time        = 0;
    record.load_edge       = 0;
    record.idle_at_out     = 0;
    record.out_order       = -1;
    record.matched_alternative = 1'b0;
    events.push_back(record);
    index = events.size() - 1;
    if (ordered)
      link_last_stamp[link] = stamp;
    link_queue[link].push_back(index);
    link_events[link].push_back(index);
    if (record.predicted.kind == OUTCOME_WORD)
      pixel_pending[int'(pixel)].push_back(index);
    return index;
  endfunction

  function automatic void repredict(int index);
    outcome_t earlier;
    earlier = events[index].predicted;
    events[index].predicted   = tof_reference::predict(events[index].pixel, events[index].stamp, table_model, history,
                                                       window_log2);
    events[index].alternative = events[index].predicted;
    if (events[index].predicted.kind == OUTCOME_WORD && earlier.kind != OUTCOME_WORD)
      pixel_pending[int'(events[index].pixel)].push_back(index);
  endfunction

  function automatic void set_alternative(int index, outcome_t alternative);
    events[index].alternative     = alternative;
    events[index].has_alternative = 1'b1;
    if (alternative.kind == OUTCOME_WORD && events[index].predicted.kind != OUTCOME_WORD)
      pixel_pending[int'(events[index].pixel)].push_back(index);
  endfunction

  // Events already taken by a link become optional when a flush or reset can remove them.
  function automatic void make_optional(int link, int deadline);
    for (int position = link_cursor[link]; position < link_events[link].size(); position++) begin
      int index;
      index = link_events[link][position];
      if (events[index].fate == FATE_ACCEPTED && !events[index].consumed) begin
        events[index].optional = 1'b1;
        if (events[index].deadline < 0)
          events[index].deadline = deadline;
      end
    end
  endfunction

  // OUTPUT MONITOR
  function automatic bit word_matches(int index, logic [63:0] word);
    if (events[index].predicted.kind == OUTCOME_WORD && events[index].predicted.word == word)
      return 1'b1;
    return events[index].has_alternative && events[index].alternative.kind == OUTCOME_WORD &&
           events[index].alternative.word == word;
  endfunction

  function automatic bit link_order_clear(int index);
    int link;
    link = events[index].link;
    for (int position = link_cursor[link]; position < events[index].link_position; position++)
      if (is_mandatory(link_events[link][position]) && !events[link_events[link][position]].consumed)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void advance_link(int index);
    int link;
    link = events[index].link;
    for (int position = link_cursor[link]; position < events[index].link_position; position++) begin
      int other;
      other = link_events[link][position];
      if (!events[other].consumed) begin
        if (is_mandatory(other))
          fail($sformatf("link %0d event %0d (pixel %0d stamp %0h) missing or out of order: a later event of the link came out first",
                         link, other, events[other].pixel, events[other].stamp));
        events[other].skipped = 1'b1;
      end
    end
    if (events[index].link_position + 1 > link_cursor[link])
      link_cursor[link] = events[index].link_position + 1;
  endfunction

  // Word k left the merge no earlier than word k-16 entered the output register, because the merge
  // holds 16 credits. An event sampled well before that moment was at its head of queue when word k
  // was chosen, so it must not be older than word k.
  function automatic void check_order(int index);
    int      previous;
    int      reference;
    realtime reference_time;
    int      count;
    count = out_index.size();
    if (count < 2)
      return;
    previous = out_index[count - 2];
    if (previous < 0 || !events[previous].ordered || !events[index].ordered)
      return;
    if (events[previous].link == events[index].link)
      return;
    reference = count - 2 - OUTPUT_CREDITS;
    if (reference < out_epoch_start)
      return;
    reference_time = out_load[reference] - core_period;
    if (events[index].sample_time + VISIBLE_NS > reference_time)
      return;
    order_checks++;
    if (!goes_first(events[previous].stamp, events[previous].link, events[index].stamp, events[index].link))
      fail($sformatf("order: link %0d stamp %0h (pixel %0d, sampled %0.3f ns) came out after link %0d stamp %0h (pixel %0d, sampled %0.3f ns) although it was at the merge first",
                     events[index].link, events[index].stamp, events[index].pixel, events[index].sample_time,
                     events[previous].link, events[previous].stamp, events[previous].pixel,
                     events[previous].sample_time));
  endfunction

  function automatic int match_rank(int index);
    int rank;
    rank = events[index].link;
    if (events[index].optional)
      rank += 4;
    for (int position = link_cursor[events[index].link]; position < events[index].link_position; position++) begin
      int other;
      other = link_events[events[index].link][position];
      if (!events[other].consumed && events[other].fate == FATE_ACCEPTED &&
          (events[other].predicted.kind == OUTCOME_WORD ||
           (events[other].has_alternative && events[other].alternative.kind == OUTCOME_WORD)))
        rank += 8;
    end
    if (events[index].deadline >= 0 && out_position + 1 > events[index].deadline)
      rank += 1000000;
    return rank;
  endfunction

  function automatic void consume_word(logic [63:0] word, realtime edge_time, realtime load_time, longint load_edge);
    int pixel;
    int chosen;
    int fallback;
    pixel    = int'(word[63:48]);
    chosen   = -1;
    fallback = -1;

    if (pixel_pending.exists(pixel)) begin
      while (pixel_pending[pixel].size() > 0 && events[pixel_pending[pixel][0]].consumed)
        void'(pixel_pending[pixel].pop_front());
      foreach (pixel_pending[pixel][position]) begin
        int index;
        index = pixel_pending[pixel][position];
        if (events[index].consumed || events[index].fate != FATE_ACCEPTED)
          continue;
        if (!word_matches(index, word))
          continue;
        if (fallback < 0)
          fallback = index;
        // Equal words from several links cannot be told apart. Take an event that must come out before one
        // that may have been flushed, and then the one that the tie rule sends first.
        if (link_order_clear(index) && (chosen < 0 || match_rank(index) < match_rank(chosen)))
          chosen = index;
      end
    end
    if (chosen < 0)
      chosen = fallback;

    out_position++;
    out_load.push_back(load_time);
    transfer_count++;
    if (chosen < 0) begin
      out_index.push_back(-1);
      fail($sformatf("unexpected output word %016h (pixel %0d tof %0d wavelength %0d)", word, word[63:48],
                     word[47:24], word[23:0]));
      if (pixel_pending.exists(pixel))
        foreach (pixel_pending[pixel][position]) begin
          int index;
          index = pixel_pending[pixel][position];
          if (!events[index].consumed && events[index].predicted.tof == word[47:24])
            note($sformatf("  same pixel and TOF: event %0d link %0d stamp %0h sampled at %0.3f ns, fate %0d, %s %016h",
                           index, events[index].link, events[index].stamp, events[index].sample_time,
                           events[index].fate, outcome_name(events[index].predicted.kind),
                           events[index].predicted.word));
        end
      return;
    end
    out_index.push_back(chosen);

    if (events[chosen].skipped)
      fail($sformatf("link %0d event %0d came out after a later event of the same link", events[chosen].link, chosen));
    if (events[chosen].deadline >= 0 && out_position > events[chosen].deadline)
      fail($sformatf("link %0d event %0d came out at position %0d, after its flush (limit %0d)",
                     events[chosen].link, chosen, out_position, events[chosen].deadline));
    events[chosen].consumed  = 1'b1;
    events[chosen].out_order = out_position;
    events[chosen].matched_alternative = !(events[chosen].predicted.kind == OUTCOME_WORD &&
                                           events[chosen].predicted.word == word);
    events[chosen].out_time = edge_time;
    events[chosen].load_edge = load_edge;
    advance_link(chosen);
    check_order(chosen);
    events[chosen].idle_at_out = idle_edges;
  endfunction

  initial begin
    bit          shown_valid;
    logic [63:0] shown_data;
    bit          ready_at_edge;
    realtime     shown_load;
    longint      shown_load_edge;
    realtime     edge_time;
    shown_valid   = 1'b0;
    shown_data    = '0;
    ready_at_edge = 1'b0;
    shown_load    = 0;
    out_ready     = 1'b0;
    forever begin
      @(posedge core_clk);
      edge_time = $realtime;
      @(negedge core_clk);
      if (!monitor_enable) begin
        out_ready     = 1'b0;
        ready_at_edge = 1'b0;
        shown_valid   = 1'b0;
        continue;
      end
      if (output_flushed) begin
        shown_valid    = 1'b0;
        output_flushed = 1'b0;
      end
      if (shown_valid && ready_at_edge)
        consume_word(shown_data, edge_time, shown_load, shown_load_edge);
      else if (shown_valid && !output_reset_window && !core_hold) begin
        if (out_valid !== 1'b1)
          fail("out_valid fell without a transfer");
        else if (out_data !== shown_data)
          fail($sformatf("out_data changed from %016h to %016h while stalled", shown_data, out_data));
      end
      if (ready_at_edge && !shown_valid) begin
        idle_edges++;
        last_idle_time = edge_time;
      end
      if (out_valid === 1'b1 && (!shown_valid || ready_at_edge)) begin
        shown_load      = edge_time;
        shown_load_edge = core_edges;
      end
      shown_valid = (out_valid === 1'b1);
      shown_data  = out_data;

      if (ready_forced_low)
        out_ready = 1'b0;
      else if (ready_random)
        out_ready = ($urandom_range(99, 0) < ready_percent);
      else
        out_ready = 1'b1;
      ready_at_edge = out_ready;
    end
  end

  // MARKER DRIVER
  initial begin
    pulse_valid      = 1'b0;
    pulse_time       = '0;
    pulse_id         = '0;
    last_marker_edge = -100;
    forever begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (marker_queue.size() > 0 && core_edges + 1 - last_marker_edge >= MARKER_SPACING &&
          core_edges + 1 >= marker_not_before) begin
        marker_t marker;
        marker = marker_queue.pop_front();
        if (marker.stamp_at_drive)
          marker.time_value = stamp_now() + 48'd2;
        pulse_valid = 1'b1;
        pulse_time  = marker.time_value;
        pulse_id    = marker.id;
        last_marker_edge = core_edges + 1;
        if (marker.expect_taken && !core_hold && core_edges + 1 >= marker_accept_edge)
          history.take(marker.time_value, marker.id);
        marker_count++;
      end else begin
        pulse_valid = 1'b0;
        pulse_time  = {$urandom(), $urandom()};
        pulse_id    = $urandom();
      end
    end
  end

  // Blocks until the marker is on the port, so that events pushed afterwards see it in the model.
  int marker_tickets = '0;

  task automatic send_marker(stamp_t time_value, logic [15:0] id = 16'hFFFF, bit expect_taken = 1'b1,
                             bit stamp_at_drive = 1'b0);
    marker_t marker;
    int      ticket;
    marker.stamp_at_drive = stamp_at_drive;
    marker.time_value   = time_value;
    marker.id           = (id == 16'hFFFF) ? 16'($urandom_range(16'hFFFE, 0)) : id;
    marker.expect_taken = expect_taken;
    marker_tickets++;
    ticket = marker_tickets;
    marker_queue.push_back(marker);
    wait (marker_count >= ticket);
  endtask

  // RING MONITOR
  initial begin
    logic [63:0] collected;
    int          count;
    longint      first_edge;
    realtime     first_time;
    count = 0;
    collected = '0;
    forever begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (ring_rst_n !== 1'b1) begin
        count = 0;
      end else if (ring_out_valid === 1'b1) begin
        if (count == 0) begin
          first_edge = ring_edges;
          first_time = ring_edge_time;
        end
        collected[8 * count +: 8] = ring_out_data;
        count++;
        if (count == 8) begin
          ring_frame_t frame;
          frame.bytes      = collected;
          frame.first_edge = first_edge;
          frame.first_time = first_time;
          ring_frames.push_back(frame);
          count = 0;
        end
      end else if (count != 0) begin
        if (!ring_cut_allowed)
          fail($sformatf("ring output frame cut short after %0d bytes", count));
        count = 0;
      end
    end
  end

  // RING MASTER
  function automatic logic [63:0] make_frame(logic [7:0] command, logic [7:0] hop, logic [7:0] address,
                                             logic [31:0] data, logic [7:0] status);
    return {status, data, address, hop, command};
  endfunction

  task automatic ring_align();
    @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  // Sends eight bytes from the current drive point; ends at the drive point after the last byte.
  task automatic ring_send(logic [63:0] frame, output longint last_edge);
    for (int position = 0; position < 8; position++) begin
      if (ring_rst_n !== 1'b1)
        break;
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8 * position +: 8];
      @(posedge ring_clk);
      @(negedge ring_clk);
    end
    last_edge      = ring_edges;
    ring_sent_time = ring_edge_time;
    ring_in_valid  = 1'b0;
    ring_in_data  = 8'($urandom());
  endtask

  task automatic ring_wait_frame(int index, int limit_cycles, output bit arrived);
    arrived = 1'b0;
    for (int cycle = 0; cycle < limit_cycles; cycle++) begin
      if (ring_frames.size() > index) begin
        arrived = 1'b1;
        return;
      end
      @(posedge ring_clk);
      @(negedge ring_clk);
    end
    arrived = ring_frames.size() > index;
  endtask

  // One process runs every register access, so the access sequence is built once.
  bit          ring_job_write = '0;
  logic [7:0]  ring_job_address = '0;
  logic [31:0] ring_job_data = '0;
  bit          ring_job_bound = '0;
  logic [31:0] ring_job_read_data = '0;
  logic [7:0]  ring_job_status = '0;
  int          ring_jobs_posted = '0;
  int          ring_jobs_done = '0;

  initial begin
    logic [7:0]  command;
    logic [63:0] frame;
    longint      last_edge;
    bit          arrived;
    ring_frame_t answer;
    ring_jobs_posted = 0;
    ring_jobs_done   = 0;
    forever begin
      wait (ring_jobs_posted > ring_jobs_done);
      command = {1'b0, 6'($urandom()), ring_job_write};
      frame   = make_frame(command, 8'h00, ring_job_address, ring_job_data, 8'($urandom()));
      ring_align();
      ring_taken = ring_frames.size();
      ring_send(frame, last_edge);
      ring_wait_frame(ring_taken, 400, arrived);
      ring_job_read_data = '0;
      ring_job_status    = 8'hFF;
      if (!arrived)
        fail($sformatf("ring access to 0x%02h got no answer", ring_job_address));
      else begin
        answer = ring_frames[ring_taken];
        ring_taken++;
        if (answer.bytes[7:0] != (command | 8'h80))
          fail($sformatf("ring answer command %02h, expected %02h", answer.bytes[7:0], command | 8'h80));
        if (answer.bytes[15:8] != 8'h00)
          fail($sformatf("ring answer hop %02h, expected 00", answer.bytes[15:8]));
        if (answer.bytes[23:16] != ring_job_address)
          fail($sformatf("ring answer address %02h, expected %02h", answer.bytes[23:16], ring_job_address));
        if (ring_job_write && answer.bytes[55:24] != ring_job_data)
          fail($sformatf("ring write answer data %08h, expected the written %08h", answer.bytes[55:24], ring_job_data));
        if (ring_job_bound && answer.first_edge - last_edge > RING_ACCESS_BOUND)
          fail($sformatf("ring access to 0x%02h took %0d ring cycles (bound %0d)", ring_job_address,
                         answer.first_edge - last_edge, RING_ACCESS_BOUND));
        ring_job_read_data = answer.bytes[55:24];
        ring_job_status    = answer.bytes[63:56];
        ring_answer_time   = answer.first_time;
      end
      ring_jobs_done++;
    end
  end

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                             output logic [7:0] status, input bit check_bound = 1'b1);
    ring_job_write   = write;
    ring_job_address = address;
    ring_job_data    = data;
    ring_job_bound   = check_bound;
    ring_jobs_posted++;
    wait (ring_jobs_done == ring_jobs_posted);
    read_data = ring_job_read_data;
    status    = ring_job_status;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value, input bit check_bound = 1'b1);
    logic [7:0] status;
    ring_access(1'b0, address, 32'($urandom()), value, status, check_bound);
    if (status != STATUS_OK)
      fail($sformatf("ring read of 0x%02h returned status %02h", address, status));
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value, input bit check_bound = 1'b1);
    logic [31:0] unused;
    logic [7:0]  status;
    ring_access(1'b1, address, value, unused, status, check_bound);
    if (status != STATUS_OK)
      fail($sformatf("ring write of 0x%02h returned status %02h", address, status));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("%s (0x%02h) reads %08h, expected %08h", name, address, value, expected));
  endtask

  // TABLE
  task automatic table_write_entry(int index, logic [63:0] entry, bit set_address = 1'b1);
    if (set_address)
      ring_write(REG_TABLE_ADDR, 32'(index));
    ring_write(REG_WDATA_LO, entry[31:0]);
    ring_write(REG_WDATA_HI, entry[63:32]);
    table_model.write(index, entry);
  endtask

  task automatic table_load_block(int first, int count, ref logic [63:0] entries[$]);
    ring_write(REG_TABLE_ADDR, 32'(first));
    for (int offset = 0; offset < count; offset++)
      table_write_entry(first + offset, entries[offset], 1'b0);
  endtask

  task automatic table_read_entry(int index, output logic [63:0] entry, input bit set_address = 1'b1);
    logic [31:0] low;
    logic [31:0] high;
    if (set_address)
      ring_write(REG_TABLE_ADDR, 32'(index));
    ring_read(REG_RDATA_LO, low);
    ring_read(REG_RDATA_HI, high);
    entry = {high, low};
  endtask

  function automatic logic [63:0] random_entry(int min_tof_limit = 700, bit masked = 1'b0);
    logic [23:0] coefficient;
    logic [23:0] min_tof;
    logic [15:0] mask;
    coefficient = 24'($urandom());
    min_tof     = ($urandom_range(3, 0) == 0) ? 24'd0 : 24'($urandom_range(min_tof_limit, 1));
    mask        = {15'($urandom()), masked};
    return make_entry(coefficient, min_tof, mask);
  endfunction

  int pixels[$];
  int pixel_base = '0;
  int pixel_count = '0;

  // Loads count consecutive entries in every bank, from a random base.
  task automatic load_pixel_set(int count);
    int base;
    logic [63:0] block[$];
    base = 4 + $urandom_range(511 - count - 4, 0);
    pixel_base  = base;
    pixel_count = count;
    pixels.delete();
    for (int bank = 0; bank < 4; bank++) begin
      block.delete();
      for (int offset = 0; offset < count; offset++) begin
        block.push_back(random_entry());
        pixels.push_back(bank * 512 + base + offset);
      end
      table_load_block(bank * 512 + base, count, block);
    end
  endtask

  int range_percent = '0;

  function automatic logic [15:0] random_pixel();
    if ($urandom_range(99, 0) < range_percent)
      return 16'($urandom_range(16'hFFFF, 16'd2048));
    return 16'(pixels[$urandom_range(pixels.size() - 1, 0)]);
  endfunction

  // RESET DRIVERS
  function automatic void core_reset_enter();
    core_rst_n = 1'b0;
    core_hold  = 1'b1;
    output_reset_window = 1'b1;
    for (int link = 0; link < 4; link++)
      make_optional(link, out_position + 4);
    epoch++;
    history.clear();
    marker_count += marker_queue.size();
    marker_queue.delete();
  endfunction

  function automatic void core_reset_leave();
    for (int link = 0; link < 4; link++) begin
      link_accept_edge[link] = link_edges[link] + LINK_FIRST_EDGE;
      flush_count[link]      = 0;
    end
    core_hold       = 1'b0;
    out_epoch_start = out_index.size();
    window_log2     = WINDOW_LOG2_RESET;
  endfunction

  // A marker can be placed at core edge marker_edge after the release (1 is the first edge).
  task automatic core_reset_apply(real low_ns, int marker_edge = 0, logic [15:0] marker_id = 16'h0);
    core_reset_enter();
    #(low_ns);

    core_rst_n = 1'b1;
    @(posedge core_clk);
    marker_accept_edge = core_edges + MARKER_FIRST_EDGE - 1;
    if (marker_edge > 0) begin
      marker_t marker;
      marker.time_value   = stamp_now();
      marker.id           = marker_id;
      marker.expect_taken = 1'b1;
      marker.stamp_at_drive = 1'b0;
          marker_not_before   = core_edges + marker_edge - 1;
      marker_tickets++;
      marker_queue.push_back(marker);
    end
    @(posedge core_clk);
    #(0.001);
    core_reset_leave();
    @(posedge core_clk);
    @(negedge core_clk);
    output_reset_window = 1'b0;
  endtask

  task automatic link_reset_apply(int link, real low_ns);
    link_rst_n[link] = 1'b0;
    link_hold[link]  = 1'b1;
    make_optional(link, out_position + 20);
    flush_count[link]++;
    #(low_ns);
    link_rst_n[link] = 1'b1;
    #(0.001);
    link_accept_edge[link] = link_edges[link] + LINK_FIRST_EDGE;
    link_hold[link] = 1'b0;
  endtask

  task automatic ring_reset_apply(real low_ns);
    ring_cut_allowed = 1'b1;
    ring_rst_n       = 1'b0;
    ring_in_valid    = 1'b0;
    #(low_ns);
    ring_rst_n = 1'b1;
    repeat (RING_FIRST_EDGE) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_frames.delete();
    ring_taken       = 0;
    ring_cut_allowed = 1'b0;
  endtask

  // Every reset low together, each released after its own minimum.
  task automatic bring_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int link = 0; link < 4; link++) begin
      link_rst_n[link] = 1'b0;
      link_hold[link]  = 1'b1;
    end
    core_hold = 1'b1;
    output_reset_window = 1'b1;
    #(400.0);
    fork
      begin
        #(real'($urandom_range(40, 0)));
        ring_rst_n = 1'b1;
      end
      begin
        #(real'($urandom_range(40, 0)));
        for (int link = 0; link < 4; link++)
          link_rst_n[link] = 1'b1;
      end
      begin
        #(real'($urandom_range(40, 0)));
        core_reset_apply(0.0);
      end
    join
    for (int link = 0; link < 4; link++)
      link_hold[link] = 1'b0;
    monitor_enable = 1'b1;
    repeat (RING_FIRST_EDGE + 1) @(posedge ring_clk);
    repeat (8) @(posedge link_clk[0]);
    @(negedge link_clk[0]);
  endtask

  // TRAFFIC
  bit     traffic_stop = '0;
  bit     link_paused    [4] = '{default: '0};
  stamp_t link_last_stamp[4] = '{default: '0};

  // Rate is events per link cycle; an accumulator keeps the average exact.
  task automatic link_traffic(int link, real rate, int link_cycles, int jitter_ticks = 4);
    real credit;
    credit = $urandom_range(999, 0) / 1000.0;
    for (int cycle = 0; cycle < link_cycles && !traffic_stop; cycle++) begin
      @(posedge link_clk[link]);
      credit += rate;
      if (credit >= 1.0 && !link_paused[link]) begin
        stamp_t stamp;
        credit -= 1.0;
        stamp = stamp_now() - stamp_t'($urandom_range(jitter_ticks, 0));
        if (link_events[link].size() > 0 && !not_after(link_last_stamp[link], stamp))
          stamp = link_last_stamp[link];
        void'(push_event(link, random_pixel(), stamp));
      end
    end
  endtask

  task automatic all_traffic(real rate, int link_cycles);
    fork
      link_traffic(0, rate, link_cycles);
      link_traffic(1, rate, link_cycles);
      link_traffic(2, rate, link_cycles);
      link_traffic(3, rate, link_cycles);
    join
  endtask

  bit marker_beat_run = '0;

  task automatic marker_beat(int period_cycles);
    while (marker_beat_run) begin
      send_marker('0, 16'hFFFF, 1'b1, 1'b1);
      repeat (period_cycles - 1) begin
        @(posedge core_clk);
        if (!marker_beat_run)
          break;
      end
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  function automatic int pending_count();
    int count;
    count = 0;
    while (scan_from < events.size() && (events[scan_from].consumed || !is_mandatory(scan_from)) &&
           events[scan_from].fate != FATE_QUEUED)
      scan_from++;
    for (int index = scan_from; index < events.size(); index++)
      if (events[index].fate == FATE_QUEUED || (is_mandatory(index) && !events[index].consumed))
        count++;
    return count;
  endfunction

  task automatic drain(int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (pending_count() > 0 && waited < limit_cycles) begin
      wait_core(32);
      waited += 32;
    end
    wait_core(48);
    if (pending_count() > 0) begin
      fail($sformatf("%0d events still expected after %0d cycles of drain", pending_count(), waited));
      for (int index = scan_from; index < events.size(); index++)
        if (events[index].fate == FATE_QUEUED || (is_mandatory(index) && !events[index].consumed))
          note($sformatf("  missing: event %0d link %0d pixel %0d stamp %0h sampled at %0.3f ns", index,
                         events[index].link, events[index].pixel, events[index].stamp, events[index].sample_time));
    end
  endtask

  // COUNTERS
  typedef struct {
    longint low;
    longint high;
  } range_t;

  task automatic check_range(logic [7:0] address, range_t expected, string name);
    logic [31:0] value;
    ring_read(address, value);
    if (value < expected.low || value > expected.high)
      fail($sformatf("%s reads %0d, expected %0d..%0d", name, value, expected.low, expected.high));
  endtask

  task automatic check_counters(int marker_lost_expected = 0);
    range_t link_events_range[4];
    range_t link_drops[4];
    range_t kinds[5];
    int     uncertain[4];

    for (int link = 0; link < 4; link++) begin
      link_events_range[link] = '{0, 0};
      link_drops[link]        = '{0, 0};
      uncertain[link]         = 0;
    end
    for (int kind = 0; kind < 5; kind++)
      kinds[kind] = '{0, 0};

    foreach (events[index]) begin
      int link;
      if (events[index].epoch != epoch)
        continue;
      link = events[index].link;
      if (events[index].fate == FATE_LOST) begin
        link_drops[link].low++;
        link_drops[link].high++;
      end
      if (events[index].fate != FATE_ACCEPTED)
        continue;
      if (!events[index].optional || events[index].consumed) begin
        link_events_range[link].low++;
        link_events_range[link].high++;
        if (!events[index].consumed) begin
          if (!events[index].has_alternative || events[index].alternative.kind == events[index].predicted.kind) begin
            kinds[events[index].predicted.kind].low++;
            kinds[events[index].predicted.kind].high++;
          end else begin
            kinds[events[index].predicted.kind].high++;
            kinds[events[index].alternative.kind].high++;
          end
        end
      end else begin
        uncertain[link]++;
        kinds[events[index].predicted.kind].high++;
      end
    end
    for (int link = 0; link < 4; link++) begin
      int allowance;
      allowance = HEAD_QUEUE * flush_count[link];
      link_events_range[link].high += (uncertain[link] < allowance) ? uncertain[link] : allowance;
    end

    for (int link = 0; link < 4; link++) begin
      check_range(REG_LINK_EVENTS + 8'(link), link_events_range[link], $sformatf("LINK_EVENTS_%0d", link));
      check_range(REG_LINK_DROPS + 8'(link), link_drops[link], $sformatf("LINK_DROPS_%0d", link));
    end
    check_range(REG_MASKED, kinds[OUTCOME_MASKED], "MASKED_COUNT");
    check_range(REG_RANGE, kinds[OUTCOME_RANGE], "RANGE_COUNT");
    check_range(REG_UNRESOLVED, kinds[OUTCOME_UNRESOLVED], "UNRESOLVED_COUNT");
    check_range(REG_WINDOW, kinds[OUTCOME_WINDOW], "WINDOW_COUNT");
    check_range(REG_MARKER_LOST, '{marker_lost_expected, marker_lost_expected}, "MARKER_LOST");
  endtask

  task automatic finish_run(int marker_lost_expected = 0);
    drain();
    check_counters(marker_lost_expected);
    foreach (events[index])
      if (events[index].fate == FATE_QUEUED)
        fail($sformatf("event %0d on link %0d was never driven", index, events[index].link));
    note($sformatf("%0d events, %0d words out, %0d markers", events.size(), transfer_count, marker_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // MODEL SELF-CHECK
  task automatic model_self_check();
    pulse_history probe;
    lookup_t      found;
    outcome_t     result;
    probe = new();
    probe.take(48'd8911, 16'd1);
    probe.take(48'd10100, 16'd2);
    probe.take(48'd11189, 16'd3);
    found  = probe.lookup(48'd11500);
    result = resolve(16'd5, 48'd11500, make_entry(24'h080000, 24'd200, 16'h0), found);
    if (result.kind != OUTCOME_WORD || result.tof != 24'd311 || result.wavelength != 24'd156)
      fail("model: TOF 311 case");
    result = resolve(16'd5, 48'd11189 + 48'd150, make_entry(24'h080000, 24'd200, 16'h0), probe.lookup(48'd11339));
    if (result.tof != 24'd1239)
      fail("model: older frame case");
    if (wavelength_of(24'd1, 24'h080000) != 24'd1 || wavelength_of(24'd1, 24'h07FFFF) != 24'd0)
      fail("model: rounding case");
    if (wavelength_of(24'hFFFFFF, 24'hFFFFFF) != 24'hFFFFFF)
      fail("model: wavelength saturation case");
    if (!not_after(48'hFFFF_FFFF_FFF0, 48'h10) || not_after(48'h10, 48'hFFFF_FFFF_FFF0))
      fail("model: wrap compare case");
    if (!window_drop(1'b1, 48'd1 << 30, 48'd0, 30) || window_drop(1'b1, (48'd1 << 30) - 1, 48'd0, 30))
      fail("model: window boundary case");
  endtask

  // SHARED STEPS
  task automatic prime_markers();
    send_marker(stamp_now() - stamp_t'(2 * PULSE_PERIOD_TICKS));
    send_marker(stamp_now() - stamp_t'(PULSE_PERIOD_TICKS));
  endtask

  task automatic start_marker_beat();
    marker_beat_run = 1'b1;
    fork
      marker_beat(1024);
    join_none
  endtask

  task automatic wait_link_edge(int link, longint index);
    while (link_edges[link] < index)
      @(posedge link_clk[link]);
  endtask

  task automatic wait_links_idle();
    for (int link = 0; link < 4; link++)
      wait (link_queue[link].size() == 0 || !link_running[link]);
    wait_core(8);
  endtask

  // One event on the last link edge that must ignore it, one on the first that must take it.
  task automatic link_boundary(int link);
    longint first;
    first = link_accept_edge[link];
    wait_link_edge(link, first - 2);
    void'(push_event(link, random_pixel(), stamp_now()));
    @(posedge link_clk[link]);
    void'(push_event(link, random_pixel(), stamp_now()));
  endtask

  // One event on a link edge whose write edge is clear of every core edge, so that V is exact.
  task automatic timed_event(int link, logic [15:0] pixel, stamp_t stamp, bit ordered, output int index,
                             output longint visible_edge);
    realtime write_edge;
    realtime core_after;
    realtime last_core;
    longint  last_count;
    forever begin
      @(posedge link_clk[link]);
      last_core  = core_edge_time;
      last_count = core_edges;
      write_edge = $realtime + 2.0 * link_period[link];
      core_after = last_core + core_period * $ceil((write_edge - last_core) / core_period);
      if (core_after - write_edge > 0.01 && core_after - write_edge < core_period - 0.01)
        break;
    end
    index        = push_event(link, pixel, stamp, ordered);
    visible_edge = last_count + longint'((core_after - last_core) / core_period) + 1;
  endtask

  // WORKLOAD
  task automatic test_workload();
    realtime start_time;
    realtime end_time;
    longint  start_count;
    longint  end_count;
    int      start_markers;
    int      end_markers;
    real     throughput;

    bring_up();
    load_pixel_set(4);
    stamp_base = 48'hFFFF_FFFF_FFFF - stamp_t'(longint'($realtime / 8.0)) - 48'd3000;
    prime_markers();
    start_marker_beat();
    wait_core(64);

    all_traffic(1.0, 100);
    fork
      all_traffic(0.47, 2450);
      begin
        wait_core(300);
        #(0.1);
        start_time    = core_edge_time;
        start_count   = transfer_count;
        start_markers = marker_count;
        wait_core(4000);
        #(0.1);
        end_time      = core_edge_time;
        end_count     = transfer_count;
        end_markers   = marker_count;
      end
    join
    marker_beat_run = 1'b0;

    throughput = real'(end_count - start_count) * 1000.0 / (end_time - start_time);
    $display("FIGURE throughput_meps %0.3f", throughput);
    $display("FIGURE load_start_ns %0.3f", start_time);
    $display("FIGURE load_end_ns %0.3f", end_time);
    if (throughput < 117.5)
      fail($sformatf("throughput %0.3f Mevents/s is below 117.5 (%0d words in %0.1f ns)", throughput,
                     end_count - start_count, end_time - start_time));
    if (end_markers - start_markers < 3)
      fail("fewer than three markers arrived in the measured window");
    if (order_checks < 1000)
      fail($sformatf("only %0d ordered pairs were checked under backlog", order_checks));
    finish_run();
  endtask

  // IDLE
  task automatic test_idle();
    stamp_t newest;
    longint words;
    bring_up();
    load_pixel_set(2);
    stamp_base = {$urandom(), $urandom()};
    prime_markers();
    all_traffic(0.3, 200);
    drain();
    check_counters();

    $display("FIGURE idle_start_ns %0.3f", $realtime);
    words = transfer_count;
    start_marker_beat();
    wait_core(4000);
    marker_beat_run = 1'b0;
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    wait_core(100);

    newest = history.newest_time();
    expect_register(REG_PULSE_ID, {15'd0, 1'b1, history.newest_id()}, "PULSE_ID");
    expect_register(REG_PULSE_LO, newest[31:0], "PULSE_TIME_LO");
    expect_register(REG_PULSE_HI, {16'd0, newest[47:32]}, "PULSE_TIME_HI");
    if (transfer_count != words)
      fail($sformatf("%0d words were sent while the links were idle", transfer_count - words));
    finish_run();
  endtask

  // ONE LINK
  task automatic test_one_link();
    bring_up();
    load_pixel_set(4);
    stamp_base = {$urandom(), $urandom()};
    prime_markers();
    start_marker_beat();
    $display("FIGURE one_link_start_ns %0.3f", $realtime);
    link_traffic(0, 0.47, 2200);
    $display("FIGURE one_link_end_ns %0.3f", $realtime);
    marker_beat_run = 1'b0;
    finish_run();
  endtask

  // OVERFLOW
  task automatic overdrive(int link, int count, output int first);
    first = events.size();
    for (int number = 0; number < count; number++)
      void'(push_event(link, random_pixel(), stamp_now() + stamp_t'(number / 2)));
    wait (link_queue[link].size() == 0);
    repeat (4) @(posedge link_clk[link]);
    @(negedge link_clk[link]);
  endtask

  task automatic test_overflow();
    int          first;
    int          accepted;
    int          first_lost;
    int          flushed;
    int          held;
    logic [31:0] drops;

    bring_up();
    load_pixel_set(4);
    stamp_base = {$urandom(), $urandom()};
    prime_markers();
    wait_core(20);

    // Output stalled: 17 words past the merge, 5 in the head queue, 512 in the buffer.
    held = LINK_BUFFER + HEAD_QUEUE + OUTPUT_CREDITS + 1;
    overflow_allowed[1] = 1'b1;
    ready_forced_low    = 1'b1;
    overdrive(1, held + 25, first);
    accepted   = 0;
    first_lost = -1;
    for (int index = first; index < events.size(); index++) begin
      if (events[index].fate == FATE_ACCEPTED)
        accepted++;
      else if (events[index].fate == FATE_LOST && first_lost < 0)
        first_lost = index - first;
      if (first_lost >= 0 && events[index].fate != FATE_LOST)
        fail($sformatf("event %0d on link 1 was taken after the buffer had filled", index - first));
    end
    if (accepted != held || first_lost != held)
      fail($sformatf("link 1 took %0d events before overflow (first lost %0d), expected %0d", accepted, first_lost, held));
    ready_forced_low = 1'b0;
    drain();
    expect_register(REG_LINK_DROPS + 8'd1, 32'd25, "LINK_DROPS_1 after overflow");

    // R5: a link reset after overflow adds no drops
    link_reset_apply(1, LINK_RESET_CYCLES * link_period[1]);
    wait_core(40);
    expect_register(REG_LINK_DROPS + 8'd1, 32'd25, "LINK_DROPS_1 after link reset");
    link_traffic(1, 0.5, 60);
    drain();

    // A core reset while words leave, then the same capacity on another link
    fork
      all_traffic(1.0, 100);
      begin
        wait_core($urandom_range(250, 150));
        core_reset_apply(CORE_RESET_NS);
      end
    join
    prime_markers();
    drain();

    // Link reset while the buffer is full and the output is stalled
    overflow_allowed[3] = 1'b1;
    ready_forced_low    = 1'b1;
    overdrive(3, held + 9, first);
    accepted = 0;
    for (int index = first; index < events.size(); index++)
      if (events[index].fate == FATE_ACCEPTED)
        accepted++;
    if (accepted != held)
      fail($sformatf("link 3 took %0d events before overflow after a core reset, expected %0d", accepted, held));
    expect_register(REG_LINK_DROPS + 8'd3, 32'd9, "LINK_DROPS_3 after overflow");
    link_reset_apply(3, LINK_RESET_CYCLES * link_period[3]);
    wait_core(40);
    expect_register(REG_LINK_DROPS + 8'd3, 32'd9, "LINK_DROPS_3 after link reset");
    ready_forced_low = 1'b0;
    drain();
    flushed = 0;
    for (int index = first; index < events.size(); index++)
      if (events[index].fate == FATE_ACCEPTED && !events[index].consumed)
        flushed++;
    if (flushed != LINK_BUFFER + HEAD_QUEUE)
      fail($sformatf("link reset flushed %0d events of link 3, expected the %0d in its buffer and head queue", flushed,
                     LINK_BUFFER + HEAD_QUEUE));
    link_traffic(3, 0.5, 60);

    // Link clocks stopped while their buffers overflow
    drain();
    clock_stop_case(1, 1'b0, 90);
    clock_stop_case(3, 1'b1, 90);
    clock_stop_case(0, 1'b1, 37);
    clock_stop_case(2, 1'b0, 61);
    finish_run();
  endtask

  // BACKPRESSURE
  bit stall_run = '0;

  task automatic stall_pattern();
    while (stall_run) begin
      wait_core($urandom_range(900, 300));
      ready_forced_low = 1'b1;
      wait_core($urandom_range(300, 50));
      ready_forced_low = 1'b0;
    end
  endtask

  // E on link 0 has the time of M2 and ties with B on link 1. Links 2 and 3 keep older heads
  // until E and B are both at the front, so the merge holds E while it still wins the tie.
  task automatic tie_behind_markers();
    logic [15:0] pixel_e;
    logic [15:0] pixel_b;
    int          tie_e;
    int          tie_b;
    stamp_t      first;

    pixel_e = 16'(pixels[0]);
    pixel_b = 16'(pixels[1]);
    table_write_entry(int'(pixel_e), make_entry(24'($urandom()), 24'd0, 16'($urandom()) & 16'hFFFE));
    table_write_entry(int'(pixel_b), make_entry(24'($urandom()), 24'd0, 16'($urandom()) & 16'hFFFE));

    first = 48'd12000;
    ready_forced_low = 1'b1;
    for (int step = 0; step < 20; step++)
      for (int link = 0; link < 4; link++)
        void'(push_event(link, random_pixel(), first + stamp_t'(40 * step + 10 * link)));
    for (int step = 0; step < 4; step++) begin
      void'(push_event(2, random_pixel(), first + stamp_t'(800 + 40 * step)));
      void'(push_event(3, random_pixel(), first + stamp_t'(810 + 40 * step)));
    end
    wait_links_idle();
    wait_core(20);
    ready_forced_low = 1'b0;
    send_marker(48'd13100);
    send_marker(48'd14189);
    tie_e = push_event(0, pixel_e, 48'd14189);
    tie_b = push_event(1, pixel_b, 48'd14189);
    drain();

    if (events[tie_e].predicted.tof != 24'd0 || events[tie_b].predicted.tof != 24'd0)
      fail("model does not stamp the tied events against M2");
    if (!events[tie_e].consumed || !events[tie_b].consumed)
      fail("a tied event at the time of M2 did not come out with TOF 0");
    else if (events[tie_b].out_order != events[tie_e].out_order + 1)
      fail($sformatf("tie at M2: link 0 word at %0d, link 1 word at %0d", events[tie_e].out_order,
                     events[tie_b].out_order));
  endtask

  task automatic test_backpressure();
    int          target;
    logic [15:0] pixel;
    logic [63:0] entry;

    bring_up();
    load_pixel_set(4);
    pixel = random_pixel();
    entry = make_entry(24'($urandom()), 24'd200, 16'($urandom()) & 16'hFFFE);
    table_write_entry(int'(pixel), entry);
    stamp_base = 48'd8000 - stamp_t'(longint'($realtime / 8.0));

    // Two queued markers ahead of an event: M1 is taken alone and E resolves against M2
    send_marker(48'd8911);
    ready_forced_low = 1'b1;
    for (int step = 0; step < 25; step++)
      for (int link = 0; link < 4; link++)
        void'(push_event(link, random_pixel(), 48'd9000 + stamp_t'(40 * step + 10 * link)));
    wait_links_idle();
    wait_core(20);
    ready_forced_low = 1'b0;
    send_marker(48'd10100);
    send_marker(48'd11189);
    target = push_event(0, pixel, 48'd11500);
    drain();
    if (events[target].predicted.tof != 24'd311)
      fail($sformatf("model gives TOF %0d for E, expected 311", events[target].predicted.tof));
    if (!events[target].consumed)
      fail("event E (11,500) did not come out with TOF 311");

    tie_behind_markers();

    // Random stalls against four links
    stamp_base = stamp_base + 48'd8000;
    prime_markers();
    start_marker_beat();
    ready_random  = 1'b1;
    ready_percent = 85;
    stall_run     = 1'b1;
    fork
      stall_pattern();
    join_none
    all_traffic(0.25, 3000);
    stall_run        = 1'b0;
    marker_beat_run  = 1'b0;
    wait_core(400);
    ready_random     = 1'b0;
    ready_forced_low = 1'b0;
    if (order_checks < 200)
      fail($sformatf("only %0d ordered pairs were checked under backlog", order_checks));
    finish_run();
  endtask

  // RESETS
  task automatic table_verify_all(int target = -1, logic [63:0] alternative = '0);
    logic [63:0] entry;
    for (int bank = 0; bank < 4; bank++) begin
      ring_write(REG_TABLE_ADDR, 32'(bank * 512 + pixel_base));
      for (int offset = 0; offset < pixel_count; offset++) begin
        int index;
        index = bank * 512 + pixel_base + offset;
        table_read_entry(index, entry, 1'b0);
        if (index == target && entry == alternative)
          table_model.write(index, entry);
        else if (entry != table_model.read(index))
          fail($sformatf("table entry %0d reads %016h, expected %016h", index, entry, table_model.read(index)));
      end
    end
  endtask

  task automatic resets_link_random();
    for (int link = 0; link < 4; link++) begin
      fork
        all_traffic(0.35, 300);
        begin
          #(real'($urandom_range(1500, 800)) + real'($urandom_range(999, 0)) * link_period[link] / 1000.0);
          link_reset_apply(link, LINK_RESET_CYCLES * link_period[link]);
          link_paused[link] = 1'b1;
          link_boundary(link);
          link_paused[link] = 1'b0;
        end
      join
    end
    drain();
  endtask

  task automatic resets_link_flush();
    int first;
    int flushed;
    first = events.size();
    ready_forced_low = 1'b1;
    all_traffic(0.45, 150);
    wait_core(30);
    link_reset_apply(2, LINK_RESET_CYCLES * link_period[2]);
    wait_core(10);
    ready_forced_low = 1'b0;
    all_traffic(0.3, 100);
    drain();
    flushed = 0;
    for (int index = first; index < events.size(); index++)
      if (events[index].link == 2 && events[index].optional && !events[index].consumed)
        flushed++;
    if (flushed < 30)
      fail($sformatf("a link reset behind a stalled output flushed only %0d events of link 2", flushed));
  endtask

  task automatic resets_pointer_sweep();
    traffic_stop = 1'b0;
    fork
      link_traffic(0, 0.3, 1000000);
      link_traffic(2, 0.3, 1000000);
      link_traffic(3, 0.3, 1000000);
      begin
        // Reset falls from just before the write edge to six core cycles after it
        for (int offset = 0; offset < 8; offset++) begin
          @(posedge link_clk[1]);
          void'(push_event(1, random_pixel(), stamp_now()));
          @(posedge link_clk[1]);
          #(link_period[1] + (real'(offset) - 0.63) * core_period);
          link_reset_apply(1, LINK_RESET_CYCLES * link_period[1]);
          link_boundary(1);
          wait_core(60);
        end
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    drain();
  endtask

  task automatic resets_core_with_table();
    int          target;
    logic [63:0] new_entry;
    int          saved[$];

    target    = pixels[$urandom_range(pixels.size() - 1, 0)];
    new_entry = random_entry();
    saved     = pixels;
    pixels.delete();
    foreach (saved[position])
      if (saved[position] != target)
        pixels.push_back(saved[position]);

    fork
      all_traffic(0.35, 500);
      begin
        logic [31:0] unused;
        logic [7:0]  status[3];
        wait_core(100);
        ring_access(1'b1, REG_TABLE_ADDR, 32'(target), unused, status[0], 1'b0);
        ring_access(1'b1, REG_WDATA_LO, new_entry[31:0], unused, status[1], 1'b0);
        ring_access(1'b1, REG_WDATA_HI, new_entry[63:32], unused, status[2], 1'b0);
        foreach (status[position])
          if (status[position] != STATUS_OK && status[position] != STATUS_ERROR)
            fail($sformatf("table write across a core reset returned status %02h", status[position]));
      end
      begin
        wait_core(100);
        #(real'($urandom_range(3400, 0)) + real'($urandom_range(999, 0)) * core_period / 1000.0);
        core_reset_apply(CORE_RESET_NS);
      end
    join

    table_verify_all(target, new_entry);
    pixels = saved;
  endtask

  // The reset lands while events cross transport every cycle, so increments are in flight at its edge.
  // Every counter must read zero right after the release and count only new events later.
  task automatic resets_core_in_flight();
    for (int round = 0; round < 3; round++) begin
      traffic_stop = 1'b0;
      fork
        all_traffic(0.45, 1000000);
        begin
          wait_core($urandom_range(220, 160));
          #(real'($urandom_range(999, 0)) * core_period / 1000.0);
          traffic_stop = 1'b1;
          core_reset_apply(CORE_RESET_NS);
        end
      join
      traffic_stop = 1'b0;
      check_counters();
    end
    prime_markers();
    all_traffic(0.3, 100);
    drain();
    check_counters();
  endtask

  task automatic resets_core_backlog();
    ready_forced_low = 1'b1;
    all_traffic(0.45, 120);
    wait_core($urandom_range(40, 1));
    #(real'($urandom_range(999, 0)) * core_period / 1000.0);
    core_reset_apply(CORE_RESET_NS);
    ready_forced_low = 1'b0;
    wait_core(200);
    expect_register(REG_PULSE_ID, 32'h0, "PULSE_ID after a core reset");
    check_counters();
    prime_markers();
    all_traffic(0.3, 150);
    drain();
  endtask

  task automatic resets_ring_sweep();
    logic [31:0] value;
    int          old_value;
    int          new_value;
    old_value    = window_log2;
    traffic_stop = 1'b0;
    fork
      all_traffic(0.1, 1000000);
      begin
        for (int offset = 0; offset < 28; offset++) begin
          new_value = $urandom_range(WINDOW_LOG2_MAX, 24);
          ring_align();
          fork
            begin
              longint last_edge;
              ring_send(make_frame(8'h01, 8'h00, REG_CONTROL, 32'(new_value), 8'h00), last_edge);
            end
            begin
              repeat (offset) @(posedge ring_clk);
              #(real'($urandom_range(990, 10)) * ring_period / 1000.0);
              ring_reset_apply(RING_RESET_CYCLES * ring_period);
            end
          join
          ring_read(REG_CONTROL, value);
          if (value != 32'(old_value) && value != 32'(new_value))
            fail($sformatf("CONTROL reads %0d after a ring reset %0d cycles into its write, expected %0d or %0d",
                           value, offset, old_value, new_value));
          window_log2 = int'(value);
          old_value   = int'(value);
        end
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    drain();
  endtask

  task automatic resets_core_sweep();
    for (int offset = -4; offset < 14; offset++) begin
      logic [31:0] value;
      logic [7:0]  status;
      fork
        ring_access(1'b0, REG_ID, 32'($urandom()), value, status, 1'b0);
        begin
          wait (ring_in_valid === 1'b1);
          if (offset < 0)
            repeat (8 + offset) @(posedge ring_clk);
          else begin
            wait (ring_in_valid === 1'b0);
            repeat (offset) @(posedge ring_clk);
          end
          if (offset == 0)
            #(real'($urandom_range(3000, 0)) / 1000.0);
          else
            #(real'($urandom_range(999, 0)) * ring_period / 1000.0);
          core_reset_apply(CORE_RESET_NS);
        end
      join
      if (status != STATUS_OK && status != STATUS_ERROR)
        fail($sformatf("ring read across a core reset (offset %0d) returned status %02h", offset, status));
      if (status == STATUS_OK && value != ID_VALUE)
        fail($sformatf("ring read across a core reset (offset %0d) returned %08h with status OK", offset, value));
      if (offset == 0 && status != STATUS_ERROR)
        fail("a ring request that reached the core in reset did not complete with status 02");
      expect_register(REG_ID, ID_VALUE, "ID after a core reset");
    end
  endtask

  task automatic ring_boundary(int first_byte_edge, bit expect_answer);
    longint      release_edge;
    longint      last_edge;
    bit          arrived;
    ring_frame_t answer;

    ring_cut_allowed = 1'b1;
    @(posedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * ring_period);
    ring_rst_n   = 1'b1;
    release_edge = ring_edges;
    ring_frames.delete();
    ring_taken = 0;

    while (ring_edges < release_edge + first_byte_edge - 1)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_send(make_frame(8'h00, 8'h00, REG_ID, 32'h0, 8'h00), last_edge);
    ring_wait_frame(0, 60, arrived);
    if (arrived != expect_answer)
      fail($sformatf("frame starting at ring edge %0d after the reset release was %s", first_byte_edge,
                     arrived ? "answered" : "not answered"));
    if (arrived) begin
      answer = ring_frames[0];
      if (answer.bytes[55:24] != ID_VALUE || answer.bytes[63:56] != STATUS_OK)
        fail($sformatf("first frame after a ring reset answered %016h", answer.bytes));
    end
    ring_frames.delete();
    ring_cut_allowed = 1'b0;
  endtask

  task automatic marker_boundary();
    logic [15:0] id;
    id = 16'($urandom_range(16'hFFFE, 1));

    core_reset_apply(CORE_RESET_NS, MARKER_FIRST_EDGE - 1, id);
    fork
      link_boundary(0);
      link_boundary(1);
      link_boundary(2);
      link_boundary(3);
    join
    wait_core(40);
    expect_register(REG_PULSE_ID, 32'h0, "PULSE_ID after a marker on the last edge before markers are taken");

    core_reset_apply(CORE_RESET_NS, MARKER_FIRST_EDGE, id);
    fork
      link_boundary(0);
      link_boundary(1);
      link_boundary(2);
      link_boundary(3);
    join
    wait_core(40);
    expect_register(REG_PULSE_ID, {15'd0, 1'b1, id}, "PULSE_ID after a marker on the first edge that takes markers");
  endtask

  task automatic resets_all_together();
    fork
      all_traffic(0.35, 300);
      begin
        longint last_edge;
        wait_core($urandom_range(300, 150));
        ring_align();
        fork
          ring_send(make_frame(8'h00, 8'h00, REG_ID, 32'h0, 8'h00), last_edge);
          begin
            repeat ($urandom_range(12, 2)) @(posedge ring_clk);
            #(real'($urandom_range(999, 0)) * ring_period / 1000.0);
            fork
              core_reset_apply(CORE_RESET_NS);
              ring_reset_apply(RING_RESET_CYCLES * ring_period);
              link_reset_apply(0, LINK_RESET_CYCLES * link_period[0]);
              link_reset_apply(1, LINK_RESET_CYCLES * link_period[1]);
              link_reset_apply(2, LINK_RESET_CYCLES * link_period[2]);
              link_reset_apply(3, LINK_RESET_CYCLES * link_period[3]);
            join
          end
        join
      end
    join
    expect_register(REG_CONTROL, 32'h0000_001E, "CONTROL after all resets");
    table_verify_all();
    prime_markers();
    all_traffic(0.35, 200);
    drain();
  endtask

  task automatic test_resets();
    bring_up();
    load_pixel_set(4);
    table_write_entry(pixels[1], random_entry(700, 1'b1));
    stamp_base = {$urandom(), $urandom()};
    prime_markers();

    resets_link_random();
    resets_link_flush();
    resets_pointer_sweep();
    check_counters();

    range_percent = 10;
    resets_core_with_table();
    prime_markers();
    all_traffic(0.3, 100);
    drain();
    check_counters();
    resets_core_in_flight();
    resets_core_backlog();
    range_percent = 0;

    resets_ring_sweep();
    resets_core_sweep();
    ring_boundary(RING_FIRST_EDGE - 1, 1'b0);
    ring_boundary(RING_FIRST_EDGE, 1'b1);
    marker_boundary();
    check_counters();

    resets_all_together();
    finish_run();
  endtask

  // SCAN RESET
  // In test mode the reset synchronisers pass core_rst_n straight to the flops' clears, so a pulse with
  // core_clk stopped must clear the core on its own, counts registered ahead of the adders included.
  // Called at a falling edge, it holds the next rising edge until test mode has ended again.
  task automatic scan_reset_pulse();
    core_running = 1'b0;
    #(core_period);
    test_mode = 1'b1;
    #(core_period);

    core_reset_enter();
    output_flushed = 1'b1;
    #(1.0);
    if (out_valid !== 1'b0)
      fail("out_valid is not low during a core reset in test mode");
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;

    // The link-side synchronisers finish their release before test mode ends
    fork
      repeat (LINK_RESET_CYCLES) @(posedge link_clk[0]);
      repeat (LINK_RESET_CYCLES) @(posedge link_clk[1]);
      repeat (LINK_RESET_CYCLES) @(posedge link_clk[2]);
      repeat (LINK_RESET_CYCLES) @(posedge link_clk[3]);
    join
    test_mode = 1'b0;
    #(core_period);
    core_running = 1'b1;
    wait_core(2);
    core_reset_leave();
    marker_accept_edge  = core_edges;
    output_reset_window = 1'b0;
  endtask

  // The clock stops after the edge that registers one event's count, before the edge that adds it:
  // transport at V+3 for LINK_EVENTS, one edge after the frame stage at V+8 for RANGE_COUNT.
  task automatic scan_count_case(int link, logic [15:0] pixel, int stop_edge, logic [7:0] address, string name);
    int     index;
    longint visible_edge;
    wait_links_idle();
    wait_core(8);
    timed_event(link, pixel, stamp_now(), 1'b1, index, visible_edge);
    while (core_edges < visible_edge + stop_edge)
      @(posedge core_clk);
    @(negedge core_clk);
    scan_reset_pulse();
    expect_register(address, 32'h0, $sformatf("%s after a core reset in test mode with its count in flight", name));
  endtask

  task automatic test_scan_reset();
    bring_up();
    load_pixel_set(4);
    stamp_base = {$urandom(), $urandom()};
    prime_markers();
    wait_core(40);

    for (int link = 0; link < 4; link++)
      scan_count_case(link, random_pixel(), 3, REG_LINK_EVENTS + 8'(link), $sformatf("LINK_EVENTS_%0d", link));
    scan_count_case(2, 16'($urandom_range(16'hFFFF, 16'd2048)), 9, REG_RANGE, "RANGE_COUNT");

    // Under backlog, with words waiting at the port
    prime_markers();
    ready_forced_low = 1'b1;
    all_traffic(0.45, 120);
    ready_forced_low = 1'b0;
    wait_core($urandom_range(60, 8));
    scan_reset_pulse();
    check_counters();
    expect_register(REG_PULSE_ID, 32'h0, "PULSE_ID after a core reset in test mode");
    expect_register(REG_CONTROL, 32'h0000_001E, "CONTROL after a core reset in test mode");

    prime_markers();
    all_traffic(0.3, 150);
    finish_run();
  endtask

  // RING AND TABLE
  task automatic expect_frame(logic [63:0] expected, int limit_cycles, longint last_edge, int bound, string what);
    bit          arrived;
    ring_frame_t answer;
    ring_wait_frame(ring_taken, limit_cycles, arrived);
    if (!arrived) begin
      fail($sformatf("%s: no frame came back", what));
      return;
    end
    answer = ring_frames[ring_taken];
    ring_taken++;
    if (answer.bytes != expected)
      fail($sformatf("%s: frame %016h, expected %016h", what, answer.bytes, expected));
    if (bound > 0 && answer.first_edge - last_edge > bound)
      fail($sformatf("%s: first byte %0d ring cycles after the last byte in (bound %0d)", what,
                     answer.first_edge - last_edge, bound));
  endtask

  task automatic ring_frame_checks();
    logic [63:0] frame[3];
    logic [63:0] expected;
    longint      last_edge[3];
    logic [31:0] value;
    logic [7:0]  status;
    bit          arrived;

    // A frame with a hop count is forwarded with one hop less and not executed
    frame[0] = make_frame({1'b0, 6'($urandom()), 1'b1}, 8'd3, REG_CONTROL, 32'd12, 8'($urandom()));
    ring_align();
    ring_taken = ring_frames.size();
    ring_send(frame[0], last_edge[0]);
    expected = frame[0];
    expected[15:8] = 8'd2;
    expect_frame(expected, 60, last_edge[0], 4, "forwarded frame");

    // A done frame is forwarded unchanged
    frame[0] = make_frame({1'b1, 6'($urandom()), 1'b1}, 8'd0, REG_CONTROL, 32'd13, 8'($urandom()));
    ring_align();
    ring_send(frame[0], last_edge[0]);
    expect_frame(frame[0], 60, last_edge[0], 4, "done frame");
    expect_register(REG_CONTROL, 32'(WINDOW_LOG2_RESET), "CONTROL after foreign frames");

    // Foreign frames back to back leave back to back
    ring_align();
    for (int number = 0; number < 3; number++) begin
      frame[number] = make_frame({1'b0, 6'($urandom()), 1'($urandom())}, 8'(number + 1), 8'($urandom()),
                                 $urandom(), 8'($urandom()));
      ring_send(frame[number], last_edge[number]);
    end
    for (int number = 0; number < 3; number++) begin
      expected = frame[number];
      expected[15:8] = 8'(number);
      expect_frame(expected, 60, last_edge[number], 4, $sformatf("back-to-back foreign frame %0d", number));
    end

    // Behind an executed frame one frame waits and the next is discarded
    ring_align();
    frame[0] = make_frame(8'h00, 8'd0, REG_ID, 32'h0, 8'h00);
    frame[1] = make_frame({1'b0, 6'($urandom()), 1'b0}, 8'd1, REG_CONTROL, $urandom(), 8'($urandom()));
    frame[2] = make_frame({1'b0, 6'($urandom()), 1'b1}, 8'd1, REG_CONTROL, $urandom(), 8'($urandom()));
    for (int number = 0; number < 3; number++)
      ring_send(frame[number], last_edge[number]);
    expected = frame[0];
    expected[7:0]   = 8'h80;
    expected[55:24] = ID_VALUE;
    expected[63:56] = STATUS_OK;
    expect_frame(expected, 80, last_edge[0], RING_ACCESS_BOUND, "executed frame ahead of two others");
    expected = frame[1];
    expected[15:8] = 8'd0;
    expect_frame(expected, 80, 0, 0, "frame waiting behind an executed frame");
    ring_wait_frame(ring_taken, 60, arrived);
    if (arrived)
      fail("a frame that started while the input buffer was full was not discarded");
    ring_access(1'b0, REG_ID, 32'h0, value, status);
    if (status != (STATUS_OK | 8'h80) || value != ID_VALUE)
      fail($sformatf("frame after an overrun returned status %02h data %08h, expected 81 and the ID", status, value));
    ring_access(1'b0, REG_ID, 32'h0, value, status);
    if (status != STATUS_OK)
      fail($sformatf("overrun flag not cleared, status %02h", status));
  endtask

  task automatic register_checks();
    logic [31:0] value;
    logic [7:0]  status;
    logic [7:0]  read_only[$];
    logic [7:0]  unmapped[$];
    int          window_values[$];
    logic [63:0] entry;
    logic [63:0] entries[$];
    int          first;
    int          walk[$];

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'h0000_001E, "CONTROL");
    expect_register(REG_STATUS, 32'h0, "STATUS");
    expect_register(REG_BIST_FAIL, 32'h0, "BIST_FAIL");
    expect_register(REG_PULSE_ID, 32'h0, "PULSE_ID");
    expect_register(REG_PULSE_LO, 32'h0, "PULSE_TIME_LO");
    expect_register(REG_PULSE_HI, 32'h0, "PULSE_TIME_HI");
    for (int address = 8'h08; address <= 8'h14; address++)
      expect_register(8'(address), 32'h0, $sformatf("counter 0x%02h", address));
    expect_register(REG_TABLE_ADDR, 32'h0, "TABLE_ADDR");
    expect_register(REG_WDATA_LO, 32'h0, "TABLE_WDATA_LO");
    expect_register(REG_WDATA_HI, 32'h0, "TABLE_WDATA_HI");

    // Read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_BIST_FAIL, REG_PULSE_ID, REG_PULSE_LO, REG_PULSE_HI, 8'h08, 8'h09,
                  8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, REG_MASKED, REG_RANGE, REG_UNRESOLVED, REG_WINDOW,
                  REG_MARKER_LOST};
    foreach (read_only[position]) begin
      ring_write(read_only[position], $urandom() & 32'hFFFF_FEFF);
      expect_register(read_only[position], (read_only[position] == REG_ID) ? ID_VALUE : 32'h0,
                      $sformatf("read-only 0x%02h after a write", read_only[position]));
    end
    ring_write(REG_TABLE_ADDR, 32'd77);
    ring_write(REG_RDATA_LO, $urandom());
    ring_write(REG_RDATA_HI, $urandom());
    expect_register(REG_TABLE_ADDR, 32'd77, "TABLE_ADDR after writes to the read data registers");

    // CONTROL window field
    window_values = '{0, 1, 29, 31, 32, 44, 45, 46, 63};
    foreach (window_values[position]) begin
      ring_write(REG_CONTROL, 32'(window_values[position]));
      expect_register(REG_CONTROL, 32'(clamp_window_log2(window_values[position])),
                      $sformatf("CONTROL after writing %0d", window_values[position]));
    end
    ring_write(REG_CONTROL, 32'(WINDOW_LOG2_RESET));

    // Unmapped addresses
    unmapped = '{8'h07, 8'h15, 8'h1F, 8'h25, 8'h3F, 8'h80, 8'hFF};
    foreach (unmapped[position]) begin
      ring_access(1'b0, unmapped[position], $urandom(), value, status);
      if (status != STATUS_UNMAPPED || value != 32'h0)
        fail($sformatf("read of unmapped 0x%02h: status %02h data %08h", unmapped[position], status, value));
      ring_access(1'b1, unmapped[position], $urandom(), value, status);
      if (status != STATUS_UNMAPPED)
        fail($sformatf("write of unmapped 0x%02h: status %02h", unmapped[position], status));
    end
    expect_register(REG_CONTROL, 32'(WINDOW_LOG2_RESET), "CONTROL after unmapped writes");

    // Auto-increment over a run of entries
    first = $urandom_range(2040, 4);
    entries.delete();
    for (int offset = 0; offset < 6; offset++)
      entries.push_back({$urandom(), $urandom()});
    table_load_block(first, 6, entries);
    expect_register(REG_TABLE_ADDR, 32'(first + 6), "TABLE_ADDR after six writes");
    expect_register(REG_WDATA_HI, entries[5][63:32], "TABLE_WDATA_HI read back");
    expect_register(REG_WDATA_LO, entries[5][31:0], "TABLE_WDATA_LO read back");
    ring_write(REG_TABLE_ADDR, 32'(first));
    for (int offset = 0; offset < 6; offset++) begin
      table_read_entry(first + offset, entry, 1'b0);
      if (entry != entries[offset])
        fail($sformatf("table entry %0d reads %016h, expected %016h", first + offset, entry, entries[offset]));
    end
    expect_register(REG_TABLE_ADDR, 32'(first + 6), "TABLE_ADDR after six reads");

    // Walking index bits, and the wrap from 2047
    walk = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 512, 1024, 1365, 682, 2047};
    foreach (walk[position])
      table_write_entry(walk[position], {$urandom(), $urandom()});
    expect_register(REG_TABLE_ADDR, 32'd0, "TABLE_ADDR after a write to entry 2047");
    foreach (walk[position]) begin
      table_read_entry(walk[position], entry);
      if (entry != table_model.read(walk[position]))
        fail($sformatf("table entry %0d reads %016h, expected %016h", walk[position], entry,
                       table_model.read(walk[position])));
    end

    // RDATA_HI returns the bits held by the last fetch
    ring_write(REG_TABLE_ADDR, 32'd16);
    ring_read(REG_RDATA_LO, value);
    ring_write(REG_TABLE_ADDR, 32'd1024);
    ring_read(REG_RDATA_HI, value);
    if (value != table_model.read(16) >> 32)
      fail($sformatf("TABLE_RDATA_HI reads %08h, expected the held bits of entry 16", value));
    expect_register(REG_TABLE_ADDR, 32'd1025, "TABLE_ADDR after a TABLE_RDATA_HI read");
  endtask

  // Events of one pixel race a write of its entry.
  bit     race_open = '0;
  bit     race_done = '0;

  task automatic table_race();
    int          pixel;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    int          saved[$];
    int          first;
    realtime     frame_end;
    realtime     answer_start;
    logic [31:0] unused;
    logic [7:0]  status;

    pixel     = pixels[$urandom_range(pixels.size() - 1, 0)];
    old_entry = table_model.read(pixel);
    new_entry = random_entry(100);
    saved     = pixels;
    pixels.delete();
    foreach (saved[position])
      if (saved[position] != pixel)
        pixels.push_back(saved[position]);
    first     = events.size();
    race_open = 1'b0;
    race_done = 1'b0;

    fork
      begin
        while (!race_done) begin
          int index;
          repeat (3) @(posedge link_clk[0]);
          index = push_event(0, 16'(pixel), stamp_now());
          if (race_open)
            set_alternative(index, tof_reference::resolve_entry(16'(pixel), events[index].stamp, new_entry, history));
        end
      end
      begin
        traffic_stop = 1'b0;
        fork
          link_traffic(1, 0.2, 1000000);
          link_traffic(2, 0.2, 1000000);
          link_traffic(3, 0.2, 1000000);
        join
      end
      begin
        ring_write(REG_TABLE_ADDR, 32'(pixel));
        ring_write(REG_WDATA_LO, new_entry[31:0]);
        race_open = 1'b1;
        ring_access(1'b1, REG_WDATA_HI, new_entry[63:32], unused, status);
        if (status != STATUS_OK)
          fail($sformatf("table write against traffic returned status %02h", status));
        table_model.write(pixel, new_entry);
        race_open    = 1'b0;
        frame_end    = ring_sent_time;
        answer_start = ring_answer_time;
        wait_core(200);
        race_done    = 1'b1;
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    drain();

    for (int index = first; index < events.size(); index++) begin
      if (events[index].pixel != 16'(pixel) || !events[index].consumed || !events[index].has_alternative)
        continue;
      if (events[index].sample_time > answer_start && !events[index].matched_alternative)
        fail($sformatf("event of pixel %0d offered after the write's answer used the old entry", pixel));
      if (events[index].out_time < frame_end && events[index].matched_alternative)
        fail($sformatf("event of pixel %0d that left before the write frame ended used the new entry", pixel));
    end
    pixels = saved;
  endtask

  task automatic bubble_checks();
    int          saved[$];
    longint      idle_before;
    logic [31:0] value;
    logic [63:0] entry;
    int          spare;

    saved = pixels;
    pixels.delete();
    for (int offset = 0; offset < pixel_count; offset++)
      pixels.push_back(saved[offset]);
    spare = pixel_base + pixel_count;
    ring_write(REG_TABLE_ADDR, 32'(pixel_base));

    all_traffic(1.0, 80);
    fork
      all_traffic(0.47, 1600);
      begin
        wait_core(100);
        idle_before = idle_edges;
        ring_read(REG_RDATA_LO, value);
        wait_core(30);
        if (value != table_model.read(pixel_base) % 64'h1_0000_0000)
          fail($sformatf("table read under full traffic returned %08h", value));
        if (idle_edges - idle_before != 1)
          fail($sformatf("table read of a busy bank cost %0d output slots, expected one bubble", idle_edges - idle_before));
        else if (last_idle_time < ring_sent_time + 24.0 * core_period)
          fail($sformatf("bubble reached the output %0.1f ns after the frame, before 16 waiting cycles could pass",
                         last_idle_time - ring_sent_time));

        idle_before = idle_edges;
        ring_read(REG_RDATA_HI, value);
        ring_write(REG_TABLE_ADDR, 32'(2 * 512 + pixel_base));
        ring_read(REG_RDATA_LO, value);
        wait_core(30);
        if (value != table_model.read(2 * 512 + pixel_base) % 64'h1_0000_0000)
          fail($sformatf("table read of an idle bank returned %08h", value));
        if (idle_edges - idle_before != 0)
          fail($sformatf("table read of an idle bank cost %0d output slots", idle_edges - idle_before));

        entry = random_entry();
        ring_write(REG_TABLE_ADDR, 32'(spare));
        ring_write(REG_WDATA_LO, entry[31:0]);
        idle_before = idle_edges;
        ring_write(REG_WDATA_HI, entry[63:32]);
        wait_core(30);
        table_model.write(spare, entry);
        if (idle_edges - idle_before != 1)
          fail($sformatf("table write to a busy bank cost %0d output slots, expected one bubble", idle_edges - idle_before));
      end
    join
    pixels = saved;
    drain();
    table_read_entry(spare, entry);
    if (entry != table_model.read(spare))
      fail($sformatf("entry written under full traffic reads %016h", entry));
  endtask

  // Bank 0 is read on 13 cycles out of 14 and bank 1 on the other while the links keep every head full.
  // A table access to bank 0 then never waits 16 cycles, so it must go in at a free cycle and cost no output slot.
  // The output FIFO stays empty at this rate, so a bubble would show at the port.
  task automatic bubble_short_waits();
    localparam int SLOTS  = 1650;
    localparam int PERIOD = 14;
    stamp_t      first;
    int          group_first;
    int          busy_count;
    int          drained;
    longint      idle_before;
    logic [31:0] value;
    logic [63:0] expected;

    ring_write(REG_TABLE_ADDR, 32'(pixel_base));
    expected = table_model.read(pixel_base);

    first       = stamp_now();
    group_first = events.size();
    busy_count  = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot % PERIOD == PERIOD - 1)
        void'(push_event(0, 16'(512 + pixel_base + slot % pixel_count), first + stamp_t'(slot)));
      else begin
        void'(push_event(1 + busy_count % 3, 16'(pixel_base + slot % pixel_count), first + stamp_t'(slot)));
        busy_count++;
      end
    end
    wait_core(120);

    idle_before = idle_edges;
    for (int access = 0; access < 8; access++) begin
      ring_read(REG_RDATA_LO, value);
      if (value != expected[31:0])
        fail($sformatf("table read against a bank-0 stream returned %08h, expected %08h", value, expected[31:0]));
    end
    drained = 0;
    for (int index = group_first; index < events.size(); index++)
      if (events[index].consumed)
        drained++;
    if (drained > SLOTS - 40)
      fail($sformatf("the stream had nearly drained (%0d of %0d) before the table reads ended", drained, SLOTS));
    if (idle_edges != idle_before)
      fail($sformatf("table reads that never waited 16 cycles cost %0d output slots", idle_edges - idle_before));
    drain();
  endtask

  task automatic test_ring_table();
    bring_up();
    register_checks();
    ring_frame_checks();
    load_pixel_set(4);
    stamp_base = {$urandom(), $urandom()};
    prime_markers();
    table_race();
    bubble_checks();
    bubble_short_waits();
    finish_run();
  endtask

  // BIST
  // Every SRAM must see one whole March C- run at its pins, the banks together and then the link SRAMs together.
  task automatic check_march_pins();
    realtime bank_rise;
    realtime bank_fall;
    realtime link_rise;
    int      banks;
    int      links;
    int      errors_before;

    errors_before = error_count;
    sram_bist_watch_pkg::watching = 1'b0;
    foreach (sram_bist_watch_pkg::messages[k])
      fail($sformatf("BIST pins of %s", sram_bist_watch_pkg::messages[k]));

    banks = 0;
    links = 0;
    foreach (sram_bist_watch_pkg::srams[place]) begin
      sram_bist_watch_pkg::sram_t sram;

      sram = sram_bist_watch_pkg::srams[place];
      if (sram.runs != 1)
        fail($sformatf("%s saw %0d whole March C- runs at its BIST pins, expected 1", sram.place, sram.runs));
      if (!sram.two_port) begin
        if (banks == 0) begin
          bank_rise = sram.rise_time;
          bank_fall = sram.fall_time;
        end
        if (sram.rise_time != bank_rise)
          fail($sformatf("%s BIST_EN rose at %0.3f ns, another bank at %0.3f ns", sram.place, sram.rise_time, bank_rise));
        if (sram.fall_time > bank_fall)
          bank_fall = sram.fall_time;
        banks++;
      end else begin
        if (links == 0)
          link_rise = sram.rise_time;
        if (sram.rise_time != link_rise)
          fail($sformatf("%s BIST_EN rose at %0.3f ns, another link SRAM at %0.3f ns", sram.place, sram.rise_time,
                         link_rise));
        links++;
      end
    end
    if (banks != 4 || links != 8)
      fail($sformatf("%0d single-port and %0d two-port SRAMs report their BIST pins, expected 4 and 8", banks, links));
    else if (link_rise <= bank_fall)
      fail($sformatf("link SRAMs entered BIST at %0.3f ns, before the banks left it at %0.3f ns", link_rise, bank_fall));
    if (error_count == errors_before)
      note($sformatf("March C- at the pins of %0d banks from %0.3f ns and %0d link SRAMs from %0.3f ns", banks, bank_rise,
                     links, link_rise));
  endtask

  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] address_before;
    logic [7:0]  status;
    realtime     start_time;
    realtime     start_sent;
    realtime     start_answer;
    realtime     busy_sent;
    realtime     idle_answer;
    real         shortest;
    real         longest;
    int          polls;

    bring_up();
    load_pixel_set(3);
    stamp_base = {$urandom(), $urandom()};
    prime_markers();
    start_marker_beat();

    traffic_stop = 1'b0;
    fork
      all_traffic(0.3, 1000000);
      begin
        wait_core(200);
        link_running[3] = 1'b0;
        wait_core(50);

        // Start with the other links streaming
        sram_bist_watch_pkg::watch_start();
        accept_uncertain = 1'b1;
        start_time = $realtime;
        ring_write(REG_CONTROL, 32'h100 | 32'(window_log2));
        start_sent       = ring_sent_time;
        start_answer     = ring_answer_time;
        bist_hold        = 1'b1;
        accept_uncertain = 1'b0;
        table_model.forget();
        for (int link = 0; link < 4; link++) begin
          make_optional(link, out_position + 20);
          flush_count[link]++;
        end

        // Table accesses are refused while BIST runs
        ring_read(REG_TABLE_ADDR, address_before);
        ring_access(1'b0, REG_RDATA_LO, 32'h0, value, status);
        if (status != STATUS_ERROR)
          fail($sformatf("table read during BIST returned status %02h", status));
        ring_access(1'b1, REG_WDATA_HI, $urandom(), value, status);
        if (status != STATUS_ERROR)
          fail($sformatf("table write during BIST returned status %02h", status));
        expect_register(REG_TABLE_ADDR, address_before, "TABLE_ADDR after refused table accesses");
        ring_write(REG_CONTROL, 32'h100 | 32'(window_log2));
        traffic_stop = 1'b1;
        link_running[3] = 1'b1;
      end
    join
    traffic_stop = 1'b0;

    // Every event offered so far was offered before this busy answer
    ring_read(REG_STATUS, value);
    if (value != 32'h1)
      fail($sformatf("STATUS %08h while BIST should still run, expected busy only", value));

    // BUSY is sampled between a frame's last byte and its answer, which bounds the run from both sides.
    // Polls are spaced out until shortly before the expected end and then sent back to back.
    busy_sent   = ring_sent_time;
    idle_answer = 0.0;
    polls       = 0;
    do begin
      if (ring_sent_time - start_answer < real'(BIST_CYCLES - 1000) * core_period)
        wait_core(200);
      ring_read(REG_STATUS, value);
      if (value[0] === 1'b1)
        busy_sent = ring_sent_time;
      else
        idle_answer = ring_answer_time;
      polls++;
    end while (value[0] === 1'b1 && polls < 400);
    if (value != 32'h2)
      fail($sformatf("STATUS %08h after BIST, expected done without fail", value));
    shortest = (busy_sent - start_answer) / core_period;
    longest  = (idle_answer - start_sent) / core_period;
    note($sformatf("BIST_BUSY high for %0.0f to %0.0f core cycles", shortest, longest));
    if (shortest > real'(BIST_CYCLES + 1) || longest < real'(BIST_CYCLES - 1))
      fail($sformatf("BIST_BUSY lasted %0.0f to %0.0f core cycles, expected %0d", shortest, longest, BIST_CYCLES));
    expect_register(REG_BIST_FAIL, 32'h0, "BIST_FAIL");
    check_march_pins();
    expect_register(REG_CONTROL, 32'(window_log2), "CONTROL after BIST");

    // No word until new traffic arrives, and the table holds zeros
    value = 32'(transfer_count);
    wait_core(300);
    if (transfer_count != longint'(value))
      fail("words left after BIST with no new traffic");
    bist_hold = 1'b0;
    for (int link = 0; link < 4; link++)
      link_accept_edge[link] = link_edges[link];
    all_traffic(0.3, 200);
    drain();
    table_verify_all();

    load_pixel_set(3);
    all_traffic(0.4, 300);
    marker_beat_run = 1'b0;
    finish_run();
  endtask

  // FRAMES AND MASKS
  localparam logic [15:0] PIXEL_A     = 16'h0010;   // min_tof 200
  localparam logic [15:0] PIXEL_HALF  = 16'h0211;   // coefficient 2^19, rounding half up
  localparam logic [15:0] PIXEL_BELOW = 16'h0412;   // coefficient 2^19 - 1
  localparam logic [15:0] PIXEL_SAT   = 16'h0613;   // coefficient 2^24 - 1
  localparam logic [15:0] PIXEL_MASK  = 16'h0014;   // mask bit 0
  localparam logic [15:0] PIXEL_UPPER = 16'h0215;   // mask bits 15:1 only, min_tof 100
  localparam logic [15:0] PIXEL_ZERO  = 16'h0416;   // min_tof 0

  // One event at the minimum latency with the marker's time, and the marker sampled lead core edges after V.
  // The link edge is chosen so that the write edge L1 is not within 10 ps of a core edge, which keeps V exact.
  task automatic marker_lead_case(int link, int lead, stamp_t pulse, output int index);
    longint  visible_edge;
    marker_t marker;
    int      ticket;

    wait_links_idle();
    wait_core(8);
    timed_event(link, PIXEL_ZERO, pulse, 1'b0, index, visible_edge);

    marker.time_value     = pulse;
    marker.id             = 16'($urandom_range(16'hFFFE, 0));
    marker.expect_taken   = 1'b1;
    marker.stamp_at_drive = 1'b0;
    marker_not_before     = visible_edge + lead;
    marker_tickets++;
    ticket = marker_tickets;
    marker_queue.push_back(marker);
    wait (marker_count >= ticket);
    if (last_marker_edge != visible_edge + lead)
      fail($sformatf("lead case marker went out at core edge %0d, wanted %0d", last_marker_edge, visible_edge + lead));

    // Within the rule the event must see the marker, so it is predicted again now that the model holds it
    if (lead <= 2)
      repredict(index);
    drain();
  endtask

  task automatic test_frames_masks();
    stamp_t      t0;
    stamp_t      pulse[8];
    stamp_t      newest;
    int          zero_event;
    int          late_event;
    int          lead_event;
    int          group_first;
    int          group_last;
    int          first_out;
    int          last_out;
    logic [15:0] tie_pixel[4];
    logic [15:0] lost_id[6];

    bring_up();
    table_write_entry(PIXEL_A, make_entry(24'($urandom()), 24'd200, 16'h0));
    table_write_entry(PIXEL_HALF, make_entry(24'h08_0000, 24'd0, 16'h0));
    table_write_entry(PIXEL_BELOW, make_entry(24'h07_FFFF, 24'd0, 16'h0));
    table_write_entry(PIXEL_SAT, make_entry(24'hFF_FFFF, 24'd0, 16'h0));
    table_write_entry(PIXEL_MASK, make_entry(24'($urandom()), 24'd0, 16'h8001 | 16'($urandom())));
    table_write_entry(PIXEL_UPPER, make_entry(24'($urandom()), 24'd100, 16'hFFFE));
    table_write_entry(PIXEL_ZERO, make_entry(24'($urandom()), 24'd0, 16'h0));
    pixels = '{int'(PIXEL_A), int'(PIXEL_UPPER), int'(PIXEL_ZERO), int'(PIXEL_HALF)};
    stamp_base = {$urandom(), $urandom()};
    t0 = stamp_now();

    // No pulse yet: range and mask are decided before the pulse lookup
    void'(push_event(0, PIXEL_A, t0));
    void'(push_event(1, PIXEL_MASK, t0));
    void'(push_event(2, 16'd2048, t0));
    void'(push_event(3, 16'hFFFF, t0));
    void'(push_event(0, 16'h0800 | PIXEL_A, t0 + 1));

    // Heads 2^47 apart, before any marker opens the window
    for (int step = 0; step < 4; step++) begin
      void'(push_event(0, PIXEL_A, t0 + 48'd10 + stamp_t'(step), 1'b0));
      void'(push_event(1, PIXEL_HALF, t0 + 48'd10 + stamp_t'(step) + (48'd1 << 47), 1'b0));
      void'(push_event(2, PIXEL_BELOW, t0 + 48'd11 + stamp_t'(step) + (48'd1 << 47), 1'b0));
      void'(push_event(3, PIXEL_UPPER, t0 + 48'd5 + stamp_t'(step), 1'b0));
    end
    wait_links_idle();
    wait_core(60);

    // First pulse: the older frame has no pulse
    pulse[0] = t0 + 48'd100;
    send_marker(pulse[0]);
    void'(push_event(0, PIXEL_A, pulse[0] + 48'd100));
    void'(push_event(1, PIXEL_A, pulse[0] + 48'd300));
    void'(push_event(2, PIXEL_UPPER, pulse[0] + 48'd50));
    void'(push_event(3, PIXEL_UPPER, pulse[0] + 48'd150));
    void'(push_event(0, PIXEL_MASK, pulse[0] + 48'd400));
    void'(push_event(1, 16'h0800 | PIXEL_MASK, pulse[0] + 48'd400));
    for (int bit_index = 11; bit_index < 16; bit_index++)
      for (int link = 0; link < 4; link++)
        void'(push_event(link, (16'd1 << bit_index) | PIXEL_A, pulse[0] + 48'd300, 1'b0));
    drain();

    // The history grows to sixteen pulses and the oldest never has a previous one
    for (int count = 2; count <= PULSE_DEPTH; count++) begin
      send_marker(pulse[0] + stamp_t'(1089 * (count - 1)));
      void'(push_event(count % 4, PIXEL_A, pulse[0] + 48'd100, 1'b0));
      void'(push_event((count + 1) % 4, PIXEL_A, pulse[0] + 48'd300, 1'b0));
      wait_links_idle();
      wait_core(20);
    end
    newest = pulse[0] + stamp_t'(1089 * (PULSE_DEPTH - 1));

    // Late events resolve against every entry of the history
    for (int entry = 0; entry < PULSE_DEPTH; entry++) begin
      stamp_t entry_time;
      entry_time = pulse[0] + stamp_t'(1089 * entry);
      void'(push_event(entry % 4, PIXEL_A, entry_time + 48'd300 + stamp_t'(entry), 1'b0));
      void'(push_event((entry + 1) % 4, PIXEL_A, entry_time + 48'd100 + stamp_t'(entry), 1'b0));
      void'(push_event((entry + 2) % 4, PIXEL_ZERO, entry_time + stamp_t'(entry), 1'b0));
    end
    drain();

    // Frame resolution and rounding against the second pulse
    pulse[1] = pulse[0] + 48'd1089;
    void'(push_event(0, PIXEL_A, pulse[1] + 48'd150));
    void'(push_event(0, PIXEL_A, pulse[1] + 48'd199));
    void'(push_event(0, PIXEL_A, pulse[1] + 48'd200));
    void'(push_event(0, PIXEL_A, pulse[1] + 48'd250));
    void'(push_event(1, PIXEL_HALF, pulse[1] + 48'd1));
    void'(push_event(1, PIXEL_HALF, pulse[1] + 48'd2));
    void'(push_event(1, PIXEL_HALF, pulse[1] + 48'd3));
    void'(push_event(1, PIXEL_HALF, pulse[1] + 48'd1001));
    void'(push_event(2, PIXEL_BELOW, pulse[1] + 48'd1));
    void'(push_event(2, PIXEL_BELOW, pulse[1] + 48'd3));
    void'(push_event(3, PIXEL_SAT, pulse[1] + 48'd16));
    drain();

    // Saturation, one event at a time because these heads lie far ahead
    for (int position = 0; position < 5; position++) begin
      stamp_t offsets[5];
      offsets = '{48'd1048575, 48'd1048577, 48'd16777215, 48'd16777216, 48'd16777223};
      void'(push_event(3, PIXEL_SAT, newest + offsets[position], 1'b0));
      drain();
    end

    // A marker and an event chosen at one edge, with no slot lost
    pulse[2] = newest + 48'd1089;
    ready_forced_low = 1'b1;
    group_first = events.size();
    for (int step = 0; step < 10; step++)
      for (int link = 0; link < 4; link++)
        void'(push_event(link, random_pixel(), pulse[2] - 48'd40 + stamp_t'(4 * step + link)));
    wait_links_idle();
    wait_core(20);
    send_marker(pulse[2]);
    zero_event = push_event(2, PIXEL_ZERO, pulse[2]);
    void'(push_event(1, PIXEL_A, pulse[2] + 48'd5));
    group_last = events.size() - 1;
    wait_links_idle();
    wait_core(20);
    ready_forced_low = 1'b0;
    drain();
    if (events[zero_event].predicted.tof != 24'd0 || !events[zero_event].consumed)
      fail("event stamped at the pulse did not resolve against the marker taken with it");
    first_out = group_first;
    last_out  = group_first;
    for (int index = group_first; index <= group_last; index++) begin
      if (events[index].out_order < events[first_out].out_order)
        first_out = index;
      if (events[index].out_order > events[last_out].out_order)
        last_out = index;
    end
    if (events[last_out].idle_at_out != events[first_out].idle_at_out)
      fail($sformatf("%0d idle output cycles while a backlog drained past a marker",
                     events[last_out].idle_at_out - events[first_out].idle_at_out));

    // Markers beyond the four-entry queue are lost while older events drain
    pulse[3] = pulse[2] + 48'd1089;
    ready_forced_low = 1'b1;
    for (int step = 0; step < 20; step++)
      for (int link = 0; link < 4; link++)
        void'(push_event(link, random_pixel(), pulse[2] + 48'd100 + stamp_t'(40 * step + link)));
    wait_links_idle();
    wait_core(20);
    ready_forced_low = 1'b0;
    wait_core(4);
    for (int number = 0; number < 6; number++) begin
      lost_id[number] = 16'($urandom_range(16'hFFFE, 0));
      send_marker(pulse[3] + stamp_t'(1089 * number), lost_id[number], number < 4);
    end
    drain();
    late_event = push_event(0, PIXEL_A, pulse[3] + 48'd5455);
    drain();
    if (events[late_event].predicted.tof != 24'd2188)
      fail($sformatf("model gives TOF %0d after two lost markers, expected 2188", events[late_event].predicted.tof));
    newest = pulse[3] + stamp_t'(3 * 1089);
    expect_register(REG_PULSE_ID, {15'd0, 1'b1, lost_id[3]}, "PULSE_ID after lost markers");
    expect_register(REG_PULSE_LO, newest[31:0], "PULSE_TIME_LO after lost markers");
    expect_register(REG_PULSE_HI, {16'd0, newest[47:32]}, "PULSE_TIME_HI after lost markers");

    // Only the sixteen newest pulses are searched
    for (int number = 6; number < 18; number++)
      send_marker(pulse[3] + stamp_t'(1089 * number));
    void'(push_event(0, PIXEL_ZERO, pulse[3] + 48'd7, 1'b0));
    void'(push_event(1, PIXEL_A, pulse[3] + 48'd100, 1'b0));
    void'(push_event(2, PIXEL_ZERO, pulse[3] - 48'd7, 1'b0));
    drain();
    newest = pulse[3] + stamp_t'(1089 * 17);

    // Heads far from the newest pulse are dropped at transport and the link keeps flowing
    void'(push_event(2, PIXEL_A, newest + 48'd10));
    void'(push_event(2, PIXEL_A, newest + (48'd1 << 40), 1'b0));
    void'(push_event(2, PIXEL_A, newest + 48'd20));
    void'(push_event(2, PIXEL_A, newest - (48'd1 << 35), 1'b0));
    void'(push_event(2, PIXEL_A, newest + 48'd30));
    void'(push_event(2, PIXEL_A, newest + (48'd1 << 30), 1'b0));
    void'(push_event(2, PIXEL_A, newest + 48'd40));
    void'(push_event(0, PIXEL_HALF, newest + 48'd12));
    void'(push_event(1, PIXEL_UPPER, newest + 48'd215));
    void'(push_event(3, PIXEL_ZERO, newest + 48'd18));
    drain();

    ring_write(REG_CONTROL, 32'd20);
    window_log2 = 20;
    void'(push_event(0, PIXEL_A, newest + (48'd1 << 20), 1'b0));
    drain();
    void'(push_event(0, PIXEL_A, newest + (48'd1 << 20) - 48'd1, 1'b0));
    drain();
    void'(push_event(1, PIXEL_A, newest - (48'd1 << 20), 1'b0));
    void'(push_event(2, PIXEL_A, newest - (48'd1 << 20) + 48'd1, 1'b0));
    drain();
    ring_write(REG_CONTROL, 32'(WINDOW_LOG2_RESET));
    window_log2 = WINDOW_LOG2_RESET;

    // Equal stamps on every link leave lowest link first
    tie_pixel = '{PIXEL_A, PIXEL_HALF, PIXEL_UPPER, PIXEL_ZERO};
    ready_forced_low = 1'b1;
    for (int step = 0; step < 24; step++)
      void'(push_event(0, PIXEL_ZERO, newest + 48'd400 + stamp_t'(step)));
    wait_links_idle();
    wait_core(20);
    group_first = events.size();
    for (int step = 0; step < 5; step++)
      for (int link = 0; link < 4; link++)
        void'(push_event(link, tie_pixel[link], newest + 48'd500 + stamp_t'(step)));
    wait_links_idle();
    wait_core(20);
    ready_forced_low = 1'b0;
    drain();
    for (int index = group_first; index + 1 < events.size(); index++)
      if (events[index].stamp == events[index + 1].stamp && events[index + 1].link > events[index].link &&
          events[index + 1].out_order != events[index].out_order + 1)
        fail($sformatf("equal stamps: link %0d word at %0d, link %0d word at %0d", events[index].link,
                       events[index].out_order, events[index + 1].link, events[index + 1].out_order));

    // A core reset forgets every pulse, so events between the old and the new ones are unresolved
    check_counters(2);
    core_reset_apply(CORE_RESET_NS);
    newest = newest + 48'd50000;
    for (int count = 1; count <= 6; count++) begin
      send_marker(newest + stamp_t'(1089 * count));
      void'(push_event(count % 4, PIXEL_ZERO, newest + stamp_t'(1089 - 10 * count), 1'b0));
      void'(push_event((count + 1) % 4, PIXEL_A, newest + stamp_t'(1089 + 100 + count), 1'b0));
      void'(push_event((count + 2) % 4, PIXEL_ZERO, newest + stamp_t'(1089 * count + 5), 1'b0));
      wait_links_idle();
      wait_core(20);
    end
    drain();
    check_counters();

    // Marker one edge past the lead rule with no older pulse: the event is unresolved
    core_reset_apply(CORE_RESET_NS);
    wait_core(40);
    newest = newest + 48'd20000;
    marker_lead_case(3, 3, newest, lead_event);
    if (events[lead_event].predicted.kind != OUTCOME_UNRESOLVED)
      fail("model does not leave the late-marker event unresolved");

    // At the last edge the rule allows the event is stamped against the marker, one edge later against the one before
    marker_lead_case(0, 2, newest + 48'd1089, lead_event);
    if (events[lead_event].predicted.tof != 24'd0 || !events[lead_event].consumed)
      fail("event at the marker's time with the marker at V+2 was not stamped against it");
    marker_lead_case(1, 3, newest + 48'd2178, lead_event);
    if (events[lead_event].predicted.tof != 24'd1089 || !events[lead_event].consumed)
      fail("event at the marker's time with the marker at V+3 was not stamped against the pulse before");
    newest = newest + 48'd2178;

    // Small windows at their exact bounds, each around a pulse of its own
    for (int size_log2 = 4; size_log2 >= 0; size_log2--) begin
      stamp_t reach;
      reach  = stamp_t'(1) << size_log2;
      newest = newest + 48'd1089;
      ring_write(REG_CONTROL, 32'(size_log2));
      window_log2 = size_log2;
      send_marker(newest);
      wait_core(8);
      void'(push_event(0, PIXEL_ZERO, newest - reach, 1'b0));
      void'(push_event(1, PIXEL_ZERO, newest - reach + 48'd1, 1'b0));
      void'(push_event(2, PIXEL_ZERO, newest + reach - 48'd1, 1'b0));
      void'(push_event(3, PIXEL_ZERO, newest + reach, 1'b0));
      drain();
    end
    ring_write(REG_CONTROL, 32'(WINDOW_LOG2_RESET));
    window_log2 = WINDOW_LOG2_RESET;
    finish_run();
  endtask

  // LATENCY
  task automatic test_latency();
    int      worst;
    int      samples;
    realtime write_edge;
    realtime first_core_edge;
    longint  visible_edge;

    bring_up();
    load_pixel_set(2);
    stamp_base = {$urandom(), $urandom()};
    prime_markers();
    wait_core(40);
    worst   = 0;
    samples = 0;
    for (int sample = 0; sample < 24; sample++) begin
      int link;
      int index;
      int latency;
      link = sample % 4;
      repeat ($urandom_range(7, 1)) @(posedge link_clk[link]);
      index = push_event(link, random_pixel(), stamp_now());
      @(posedge link_clk[link]);
      write_edge = $realtime + link_period[link];
      #(write_edge - $realtime + 0.0005);
      @(posedge core_clk);
      first_core_edge = $realtime;
      @(posedge core_clk);
      visible_edge = core_edges;
      for (int cycle = 0; cycle < 200 && !events[index].consumed; cycle++)
        @(posedge core_clk);
      if (!events[index].consumed) begin
        fail($sformatf("latency sample %0d on link %0d did not come out", sample, link));
        continue;
      end
      if (first_core_edge - write_edge < 0.01) begin
        note($sformatf("latency sample %0d skipped: core edge within 10 ps of the link write edge", sample));
        continue;
      end
      latency = int'(events[index].load_edge - visible_edge);
      samples++;
      if (latency > worst)
        worst = latency;
      if (latency != LATENCY_PIPELINE)
        fail($sformatf("link %0d event: %0d core cycles from visibility to the port, expected %0d", link, latency,
                       LATENCY_PIPELINE));
      wait_core(30);
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (samples < 20)
      fail($sformatf("only %0d latency samples", samples));
    if (worst > LATENCY_LIMIT)
      fail($sformatf("latency %0d core cycles is over the limit of %0d", worst, LATENCY_LIMIT));
    finish_run();
  endtask

  // RING ACCESS AT THE CORE RESET RELEASE
  localparam int  RESET_EDGE_SPAN = 11;     // ring edges from the fall edge to the last one before the rise
  localparam real RESET_EDGE_FALL = 6.6;    // ns after the ring edge

  int reset_edge_ok    [int];
  int reset_edge_error [int];
  int reset_edge_phase [2][4];

  // The reset falls after ring edge n and rises rise_ns after edge n + RESET_EDGE_SPAN, so edge 0 (the first
  // after the rise) is n + RESET_EDGE_SPAN + 1 and the frame's last byte is sampled at edge k.
  task automatic reset_edge_case(int k, bit write, logic [7:0] address, real rise_ns);
    logic [31:0] reset_value;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0]  command;
    logic [7:0]  status;
    longint      fall_edge;
    longint      first_edge;
    longint      last_edge;
    longint      rise_edge;
    realtime     rise_phase;
    int          answer_index;
    bit          arrived;
    ring_frame_t answer;
    string       kind;
    string       what;

    reset_value = (address == REG_CONTROL) ? 32'(WINDOW_LOG2_RESET) : 32'h0;
    if (!write)
      data = $urandom();
    else if (address == REG_CONTROL) begin
      data = 32'($urandom_range(WINDOW_LOG2_MAX - 1, 0));
      if (data >= reset_value)
        data++;
    end else
      data = 32'($urandom_range(2047, 1));
    command = {1'b0, 6'($urandom()), write};
    kind = write ? "write" : "read";
    what = $sformatf("%s 0x%02h, last byte at edge %0d, rise %0.1f ns into the ring cycle", kind, address, k, rise_ns);

    ring_align();
    fall_edge    = ring_edges + 1;
    first_edge   = fall_edge + RESET_EDGE_SPAN + 1 + k - 7;
    answer_index = ring_frames.size();
    fork
      begin
        while (ring_edges < fall_edge)
          @(posedge ring_clk);
        #(RESET_EDGE_FALL);
        core_reset_apply(RESET_EDGE_SPAN * ring_period + rise_ns - RESET_EDGE_FALL);
      end
      begin
        @(posedge core_rst_n);
        rise_edge  = ring_edges;
        rise_phase = $realtime - core_edge_time;
      end
      begin
        while (ring_edges < first_edge - 1)
          @(posedge ring_clk);
        @(negedge ring_clk);
        ring_send(make_frame(command, 8'h00, address, data, 8'($urandom())), last_edge);
      end
    join

    if (last_edge - rise_edge - 1 != longint'(k))
      fail($sformatf("%s: the last byte came at edge %0d", what, last_edge - rise_edge - 1));
    ring_wait_frame(answer_index, 60, arrived);
    if (!arrived) begin
      fail($sformatf("%s: no answer", what));
      return;
    end
    answer = ring_frames[answer_index];
    status = answer.bytes[63:56];
    if (answer.bytes[23:0] != {address, 8'h00, command | 8'h80})
      fail($sformatf("%s: answer %016h does not match the frame", what, answer.bytes));
    if (write && answer.bytes[55:24] != data)
      fail($sformatf("%s: answer data %08h, expected the written %08h", what, answer.bytes[55:24], data));

    // Tally by outcome, and by quarter of the core cycle in which the rise fell
    if (status == STATUS_OK)
      reset_edge_ok[k] = reset_edge_ok.exists(k) ? reset_edge_ok[k] + 1 : 1;
    else if (status == STATUS_ERROR)
      reset_edge_error[k] = reset_edge_error.exists(k) ? reset_edge_error[k] + 1 : 1;
    else
      fail($sformatf("%s: status %02h", what, status));
    if (status == STATUS_OK || status == STATUS_ERROR)
      reset_edge_phase[status == STATUS_ERROR][int'($floor(4.0 * rise_phase / core_period)) % 4]++;
    if (k >= 0 && status != STATUS_OK)
      fail($sformatf("%s: status %02h, expected 01", what, status));
    if (!write && status == STATUS_OK && answer.bytes[55:24] != reset_value)
      fail($sformatf("%s: answered 01 with %08h, the register holds %08h", what, answer.bytes[55:24], reset_value));

    ring_read(address, value);
    expected = (write && status == STATUS_OK) ? data : reset_value;
    if (value != expected)
      fail($sformatf("%s: answered %02h, then the register reads %08h, expected %08h", what, status, value, expected));
    if (address == REG_CONTROL)
      window_log2 = int'(value);
  endtask

  task automatic test_ring_reset_edge();
    real         rise_offsets[3] = '{25.9, 37.4, 46.8};
    logic [7:0]  addresses[2] = '{REG_CONTROL, REG_TABLE_ADDR};
    int          ok_total;
    int          error_total;

    bring_up();

    // From edge 2 on, the reset synchroniser of the ring node has settled before the frame moves, so one
    // access a case suffices there, taking the four in turn
    foreach (rise_offsets[offset])
      for (int k = -3; k <= 6; k++)
        for (int access = 0; access < 4; access++)
          if (k < 2 || access == (k + offset) % 4)
            reset_edge_case(k, access < 2, addresses[access % 2], rise_offsets[offset]);

    ok_total    = 0;
    error_total = 0;
    for (int k = -3; k <= 6; k++) begin
      int ok;
      int error;
      ok    = reset_edge_ok.exists(k) ? reset_edge_ok[k] : 0;
      error = reset_edge_error.exists(k) ? reset_edge_error[k] : 0;
      ok_total    += ok;
      error_total += error;
      note($sformatf("last byte at edge %0d: %0d answered 01, %0d answered 02", k, ok, error));
    end
    note($sformatf("rise in core cycle quarters 0-3: 01 %0d %0d %0d %0d, 02 %0d %0d %0d %0d",
                   reset_edge_phase[0][0], reset_edge_phase[0][1], reset_edge_phase[0][2], reset_edge_phase[0][3],
                   reset_edge_phase[1][0], reset_edge_phase[1][1], reset_edge_phase[1][2], reset_edge_phase[1][3]));
    $display("RING RESET EDGE cases %0d, status 01 %0d, status 02 %0d", ok_total + error_total, ok_total,
             error_total);
    if (ok_total == 0 || error_total == 0)
      fail("the sweep did not reach both status 01 and status 02");
    finish_run();
  endtask

  // LINK CLOCK STOP
  function automatic int lost_count(int link);
    int count;
    count = 0;
    foreach (events[index])
      if (events[index].epoch == epoch && events[index].link == link && events[index].fate == FATE_LOST)
        count++;
    return count;
  endfunction

  // The link overflows with the output stalled, and its clock stops with the valid high and two events
  // still to be judged against a full buffer: the one in the input register and the one on the port.
  // The core drains the buffer meanwhile, so the link sees stale read pointers for two edges after the restart.
  task automatic clock_stop_case(int link, bit stop_high, int lost_target);
    int          held;
    int          lost_before;
    int          lost_after;
    logic [31:0] value;
    logic [7:0]  status;
    string       what;

    what = $sformatf("link %0d clock stopped low", link);
    if (stop_high)
      what = $sformatf("link %0d clock stopped high", link);
    held = LINK_BUFFER + HEAD_QUEUE + OUTPUT_CREDITS + 1;
    overflow_allowed[link] = 1'b1;
    ready_forced_low       = 1'b1;
    link_stop_high[link]   = stop_high;
    for (int number = 0; number < held + lost_target + 3; number++)
      void'(push_event(link, random_pixel(), stamp_now() + stamp_t'(number / 2)));

    // A clock stopped low halts before the edge that samples the second event; one stopped high, after the first
    wait (link_queue[link].size() == (stop_high ? 2 : 1));
    if (stop_high)
      @(posedge link_clk[link]);
    link_running[link] = 1'b0;

    ready_forced_low = 1'b0;
    wait_core(1000);
    if (link_valid[link] !== 1'b1 || link_overflow[link] !== 1'b1)
      fail($sformatf("%s: valid %b and overflow %b during the stop, expected both high", what, link_valid[link],
                     link_overflow[link]));

    // A clock stopped high holds the pulse of its last edge, which the link driver counts at the next falling edge
    lost_before = lost_count(link) + int'(stop_high && link_overflow[link] === 1'b1);
    ring_read(REG_LINK_DROPS + 8'(link), value);
    if (value != 32'(lost_before))
      fail($sformatf("%s: LINK_DROPS_%0d reads %0d with %0d overflow pulses seen", what, link, value, lost_before));

    // The clock restarts at the edge that samples the frame's last byte, so the request reaches the core
    // about 15 to 20 core cycles after the last overflow pulse
    fork
      ring_access(1'b0, REG_LINK_DROPS + 8'(link), 32'($urandom()), value, status);
      begin
        wait (ring_in_valid === 1'b1);
        repeat (8) @(posedge ring_clk);
        link_running[link] = 1'b1;
      end
    join
    lost_after = lost_count(link);
    if (status != STATUS_OK)
      fail($sformatf("%s: LINK_DROPS_%0d read returned status %02h", what, link, status));
    if (value != 32'(lost_after))
      fail($sformatf("%s: LINK_DROPS_%0d reads %0d just after the restart with %0d overflow pulses seen", what, link,
                     value, lost_after));
    wait_core(500);
    if (lost_count(link) != lost_after)
      fail($sformatf("%s: overflow pulses after the read", what));
    ring_read(REG_LINK_DROPS + 8'(link), value);
    if (value != 32'(lost_after))
      fail($sformatf("%s: LINK_DROPS_%0d reads %0d with %0d overflow pulses seen", what, link, value, lost_after));
    note($sformatf("%s: %0d events lost before the stop and %0d at the restart, LINK_DROPS_%0d reads %0d", what,
                   lost_before, lost_after - lost_before, link, value));
    if (lost_after == lost_before)
      fail($sformatf("%s: no event lost at the restart, so the case checks nothing", what));

    drain();
    overflow_allowed[link] = 1'b0;
    link_stop_high[link]   = 1'b0;
  endtask

  // MAIN
  initial begin
    real watchdog_us;

    error_count = 0;
    core_period = 0.0;
    ring_period = 0.0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    core_rst_n  = 1'b0;
    ring_rst_n  = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int link = 0; link < 4; link++) begin
      link_rst_n[link]       = 1'b0;
      link_period[link]      = 0.0;
      link_running[link]     = 1'b1;
      link_accept_edge[link] = 0;
    end
    history     = new();
    table_model = new();
    window_log2 = WINDOW_LOG2_RESET;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.51;
    seed = 17;
    foreach (test_name[position])
      seed = seed * 31 + int'(test_name[position]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Link clocks differ a little where a run checks crossings
    link_phase = '{0.9, 4.9, 8.7, 12.3};
    if (test_name inside {"resets", "backpressure", "overflow"})
      link_period = '{16.0, 15.91, 16.07, 16.13};
    else
      link_period = '{16.0, 16.0, 16.0, 16.0};
    ring_period = 50.0;

    model_self_check();
    watchdog_us = (test_name == "bist") ? 900.0 : 1500.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none

    if (!(test_name inside {"workload", "idle", "one_link", "overflow", "backpressure", "resets", "ring_table", "bist",
                            "frames_masks", "latency", "scan_reset", "ring_reset_edge"})) begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    test_started = 1'b1;
  end

  // Each run in its own process keeps the generated code of one run apart from the others.
  bit test_started = '0;

  initial begin
    wait (test_started);
    if (test_name == "workload")
      test_workload();
  end

  initial begin
    wait (test_started);
    if (test_name == "idle")
      test_idle();
  end

  initial begin
    wait (test_started);
    if (test_name == "one_link")
      test_one_link();
  end

  initial begin
    wait (test_started);
    if (test_name == "overflow")
      test_overflow();
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure")
      test_backpressure();
  end

  initial begin
    wait (test_started);
    if (test_name == "resets")
      test_resets();
  end

  initial begin
    wait (test_started);
    if (test_name == "ring_table")
      test_ring_table();
  end

  initial begin
    wait (test_started);
    if (test_name == "bist")
      test_bist();
  end

  initial begin
    wait (test_started);
    if (test_name == "frames_masks")
      test_frames_masks();
  end

  initial begin
    wait (test_started);
    if (test_name == "latency")
      test_latency();
  end

  initial begin
    wait (test_started);
    if (test_name == "scan_reset")
      test_scan_reset();
  end

  initial begin
    wait (test_started);
    if (test_name == "ring_reset_edge")
      test_ring_reset_edge();
  end

endmodule
