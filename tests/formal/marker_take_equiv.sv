// Merge and pulse history against the copies before the recorded take, from reset, on one clock.
module marker_take_equiv #(
  parameter int DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        pulse_valid,
  input  logic [47:0] pulse_time,
  input  logic [15:0] pulse_id,
  input  logic [3:0]  head_valid,
  input  logic [63:0] head_data0,
  input  logic [63:0] head_data1,
  input  logic [63:0] head_data2,
  input  logic [63:0] head_data3,
  input  logic [1:0]  credit_return,
  input  logic        table_bubble,
  input  logic [5:0]  window_log2
);

  typedef struct packed {
    logic [3:0]  head_pop;
    logic        ev_valid;
    logic [15:0] ev_pixel;
    logic [47:0] ev_time;
    logic [1:0]  ev_link;
    logic        marker_lost;
    logic        lk_found;
    logic [47:0] lk_pulse;
    logic        lk_prev_found;
    logic [47:0] lk_prev;
    logic        newest_valid;
    logic [47:0] newest_time;
    logic [15:0] newest_id;
    logic        window_valid;
    logic [47:0] window_base;
    logic [47:0] window_mask;
  } pair_outputs;

  // CLOCK
  // A solver step is one cycle of the core clock
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // PREVIOUS PAIR
  pair_outputs previous_out;
  logic        previous_queued;
  logic        previous_take;
  logic [47:0] previous_marker_time;
  logic [15:0] previous_marker_id;

  tof_merge_previous u_previous_merge (
    .*,
    .head_pop      (previous_out.head_pop),
    .ev_valid      (previous_out.ev_valid),
    .ev_pixel      (previous_out.ev_pixel),
    .ev_time       (previous_out.ev_time),
    .ev_link       (previous_out.ev_link),
    .marker_queued (previous_queued),
    .marker_take   (previous_take),
    .marker_time   (previous_marker_time),
    .marker_id     (previous_marker_id),
    .marker_lost   (previous_out.marker_lost)
  );

  tof_pulse_history_previous #(
    .DEPTH (DEPTH)
  ) u_previous_history (
    .*,
    .marker_queued (previous_queued),
    .marker_take   (previous_take),
    .marker_time   (previous_marker_time),
    .marker_id     (previous_marker_id),
    .ev_valid      (previous_out.ev_valid),
    .ev_time       (previous_out.ev_time),
    .lk_found      (previous_out.lk_found),
    .lk_pulse      (previous_out.lk_pulse),
    .lk_prev_found (previous_out.lk_prev_found),
    .lk_prev       (previous_out.lk_prev),
    .newest_valid  (previous_out.newest_valid),
    .newest_time   (previous_out.newest_time),
    .newest_id     (previous_out.newest_id),
    .window_valid  (previous_out.window_valid),
    .window_base   (previous_out.window_base),
    .window_mask   (previous_out.window_mask)
  );

  // REVISED PAIR
  pair_outputs revised_out;
  logic        revised_taken;
  logic [47:0] revised_marker_time;
  logic [15:0] revised_marker_id;
  logic [47:0] revised_window_end;         // proven by make formal-window-check

  tof_merge u_revised_merge (
    .*,
    .head_pop      (revised_out.head_pop),
    .ev_valid      (revised_out.ev_valid),
    .ev_pixel      (revised_out.ev_pixel),
    .ev_time       (revised_out.ev_time),
    .ev_link       (revised_out.ev_link),
    .marker_taken  (revised_taken),
    .marker_time   (revised_marker_time),
    .marker_id     (revised_marker_id),
    .marker_lost   (revised_out.marker_lost)
  );

  tof_pulse_history #(
    .DEPTH (DEPTH)
  ) u_revised_history (
    .*,
    .marker_taken  (revised_taken),
    .marker_time   (revised_marker_time),
    .marker_id     (revised_marker_id),
    .ev_valid      (revised_out.ev_valid),
    .ev_time       (revised_out.ev_time),
    .lk_found      (revised_out.lk_found),
    .lk_pulse      (revised_out.lk_pulse),
    .lk_prev_found (revised_out.lk_prev_found),
    .lk_prev       (revised_out.lk_prev),
    .newest_valid  (revised_out.newest_valid),
    .newest_time   (revised_out.newest_time),
    .newest_id     (revised_out.newest_id),
    .window_valid  (revised_out.window_valid),
    .window_base   (revised_out.window_base),
    .window_mask   (revised_out.window_mask),
    .window_end    (revised_window_end)
  );

  // ENVIRONMENT
  // Scan mode is excluded because the open gates load the lookup register on every edge there,
  // and after a take a stale event time can then choose the entry that the previous history has shifted out.
  always_comb begin
    assume (core_clk);
    if (!started) begin
      assume (!core_rst_n);
    end
    assume (!test_mode);
  end

  // PORTS
  // Every output of the pair is compared in every cycle, valid or not. The assertions inside the
  // revised pair are checked as well.
  always_comb begin
    assert (revised_out.head_pop == previous_out.head_pop);
    assert (revised_out.ev_valid == previous_out.ev_valid);
    assert (revised_out.ev_pixel == previous_out.ev_pixel);
    assert (revised_out.ev_time == previous_out.ev_time);
    assert (revised_out.ev_link == previous_out.ev_link);
    assert (revised_out.marker_lost == previous_out.marker_lost);
    assert (revised_out.lk_found == previous_out.lk_found);
    assert (revised_out.lk_pulse == previous_out.lk_pulse);
    assert (revised_out.lk_prev_found == previous_out.lk_prev_found);
    assert (revised_out.lk_prev == previous_out.lk_prev);
    assert (revised_out.newest_valid == previous_out.newest_valid);
    assert (revised_out.newest_time == previous_out.newest_time);
    assert (revised_out.newest_id == previous_out.newest_id);
    assert (revised_out.window_valid == previous_out.window_valid);
    assert (revised_out.window_base == previous_out.window_base);
    assert (revised_out.window_mask == previous_out.window_mask);
  end

  // COVERAGE
  always_comb begin
    cover (revised_taken && u_revised_merge.queue_count == 3'd4);
    cover (revised_taken && u_revised_merge.queue_write && u_revised_merge.queue_count == 3'd4);
    cover (revised_taken && u_revised_merge.marker_take && u_revised_merge.second_present);
    cover (revised_taken && u_revised_merge.hold_event && u_revised_merge.can_issue);
    cover (revised_out.marker_lost && u_revised_merge.marker_take);
    cover (revised_taken && revised_out.ev_valid && u_revised_history.select[0]);
    cover (revised_taken && revised_out.ev_valid && u_revised_history.entry_valid[DEPTH-1]);
    cover (!revised_taken && revised_out.ev_valid && u_revised_history.select[DEPTH]);
  end

  // INVARIANTS
  // These hold in every reachable state and let k-induction close. The BMC checks them too and
  // takes each one as given in later cycles, which keeps its steps short. The registers outside
  // the marker queue and the pulse entries are the same in both copies.
`define SAME(unit, signal) assert (u_revised_``unit.signal == u_previous_``unit.signal);

  always_comb begin
    `SAME(merge, port_valid)
    `SAME(merge, port_time)
    `SAME(merge, port_id)
    `SAME(merge, credit)
    `SAME(merge, ev_valid)
    `SAME(merge, ev_pixel)
    `SAME(merge, ev_time)
    `SAME(merge, ev_link)
    `SAME(history, lk_found)
    `SAME(history, lk_pulse)
    `SAME(history, lk_prev_found)
    `SAME(history, lk_prev)
    `SAME(history, bound_log2)
    `SAME(history, window_valid)
    `SAME(history, window_base)
    `SAME(history, window_mask)
  end

`undef SAME

  // Marker queue: the revised front is entry 1 while a take is recorded
  logic [2:0] previous_count;
  logic [2:0] revised_count;

  assign previous_count = u_previous_merge.queue_count;
  assign revised_count  = u_revised_merge.queue_count;

  always_comb begin
    assert (previous_count <= 3'd4);
    assert (revised_count <= 3'd4);
    assert (!revised_taken || revised_count != 3'd0);
    assert (revised_taken == u_previous_history.marker_taken);
    assert (revised_count - 3'(revised_taken) == previous_count);
    for (int i = 0; i < 4; i++) begin
      if (revised_taken) begin
        assert (3'(i) >= previous_count || u_revised_merge.queue_entry[i+1] == u_previous_merge.queue_entry[i]);
      end else begin
        assert (3'(i) >= previous_count || u_revised_merge.queue_entry[i] == u_previous_merge.queue_entry[i]);
      end
    end
  end

  // An event issued with a take is never older than the taken marker
  always_comb begin
    assert (!(revised_taken && revised_out.ev_valid) || u_revised_history.candidate[0]);
  end

  // Pulse entries: while a take is recorded, the previous entry 0 is the revised queue front and
  // the revised entries are one place behind
  always_comb begin
    if (revised_taken) begin
      assert (u_previous_history.entry_valid[0]);
      assert (u_previous_history.entry_time[0] == u_revised_merge.queue_entry[0][47:0]);
      assert (u_previous_history.newest_id == u_revised_merge.queue_entry[0][63:48]);
      for (int j = 1; j < DEPTH; j++) begin
        assert (u_previous_history.entry_valid[j] == u_revised_history.entry_valid[j-1]);
        assert (u_previous_history.entry_time[j] == u_revised_history.entry_time[j-1]);
      end
    end else begin
      assert (u_previous_history.newest_id == u_revised_history.entry_id);
      for (int j = 0; j < DEPTH; j++) begin
        assert (u_previous_history.entry_valid[j] == u_revised_history.entry_valid[j]);
        assert (u_previous_history.entry_time[j] == u_revised_history.entry_time[j]);
      end
    end
  end

endmodule
