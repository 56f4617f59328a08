// Recent source-pulse times, searched in one cycle for each merged event.
module tof_pulse_history #(
  parameter int DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        marker_taken,
  input  logic [47:0] marker_time,
  input  logic [15:0] marker_id,
  input  logic        ev_valid,
  input  logic [47:0] ev_time,
  output logic        lk_found,
  output logic [47:0] lk_pulse,
  output logic        lk_prev_found,
  output logic [47:0] lk_prev,
  output logic        newest_valid,
  output logic [47:0] newest_time,
  output logic [15:0] newest_id,
  input  logic [5:0]  window_log2,
  output logic        window_valid,
  output logic [47:0] window_base,
  output logic [47:0] window_mask,
  output logic [47:0] window_end
);

  // CLOCK GATE
  logic lookup_clk;

  tof_clock_gate u_lookup_gate (
    .clk       (core_clk),
    .enable    (ev_valid),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (lookup_clk)
  );

  // PULSE ENTRIES
  // A take is only recorded at its edge, and the entries shift one edge later from the front of
  // the merge's queue, which still holds the taken marker. Until then that front is the newest pulse.
  // The gate opens only on a recorded take, so the entries shift on every edge they see.

  logic [47:0] entry_time [DEPTH];         // entry 0 is the newest
  logic        entry_valid [DEPTH];
  logic [15:0] entry_id;                   // ID of entry 0

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic entry_clk;

    tof_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (marker_taken),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic        stored_valid;
    logic [47:0] stored_time;
    logic        shift_valid;
    logic [47:0] shift_time;

    if (j == 0) begin : g_newest
      logic [15:0] stored_id;

      assign shift_valid = 1'b1;
      assign shift_time  = marker_time;

      always_ff @(posedge entry_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          stored_id <= '0;
        end else begin
          stored_id <= marker_id;
        end
      end

      assign entry_id = stored_id;
    end else begin : g_older
      assign shift_valid = entry_valid[j-1];
      assign shift_time  = entry_time[j-1];
    end

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stored_valid <= 1'b0;
        stored_time  <= '0;
      end else begin
        stored_valid <= shift_valid;
        stored_time  <= shift_time;
      end
    end

    assign entry_valid[j] = stored_valid;
    assign entry_time[j]  = stored_time;
  end

  assign newest_valid = marker_taken | entry_valid[0];
  assign newest_time  = marker_taken ? marker_time : entry_time[0];
  assign newest_id    = marker_taken ? marker_id : entry_id;

  // LOOKUP VIEW
  // Position 0 is the queue front, valid only while a take is recorded, and position j+1 is entry j.
  // After a take the oldest entry stays in view although the shift drops it. It is never chosen,
  // because the event issued with a take is never older than the taken marker, and the front has
  // priority.

  logic [47:0] view_time [DEPTH+1];
  logic        view_valid [DEPTH+1];

  assign view_valid[0] = marker_taken;
  assign view_time[0]  = marker_time;

  for (genvar j = 0; j < DEPTH; j++) begin : g_view
    assign view_valid[j+1] = entry_valid[j];
    assign view_time[j+1]  = entry_time[j];
  end

  // PARALLEL COMPARE

  logic [DEPTH:0] candidate;               // valid and not after the event

  for (genvar j = 0; j <= DEPTH; j++) begin : g_compare
    logic [47:0] difference;

    assign difference   = ev_time - view_time[j];
    assign candidate[j] = view_valid[j] & ~difference[47];
  end

  // PRIORITY SELECT

  logic [DEPTH:0] select;
  logic [47:0]    next_pulse;
  logic           next_prev_found;
  logic [47:0]    next_prev;

  // Each select looks at all newer candidates at once to avoid a ripple through the entries
  assign select[0] = candidate[0];

  for (genvar j = 1; j <= DEPTH; j++) begin : g_select
    assign select[j] = candidate[j] & ~(|candidate[j-1:0]);
  end

  // One-hot AND-OR of the view, so no index is encoded before the wide mux
  always_comb begin
    next_pulse      = '0;
    next_prev_found = 1'b0;
    next_prev       = '0;
    for (int j = 0; j <= DEPTH; j++) begin
      next_pulse = next_pulse | (view_time[j] & {48{select[j]}});
    end
    for (int j = 0; j < DEPTH; j++) begin
      next_prev_found = next_prev_found | (view_valid[j+1] & select[j]);
      next_prev       = next_prev | (view_time[j+1] & {48{select[j]}});
    end
  end

  // LOOKUP REGISTER

  always_ff @(posedge lookup_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lk_found      <= 1'b0;
      lk_pulse      <= '0;
      lk_prev_found <= 1'b0;
      lk_prev       <= '0;
    end else begin
      lk_found      <= |candidate;
      lk_pulse      <= next_pulse;
      lk_prev_found <= next_prev_found;
      lk_prev       <= next_prev;
    end
  end

  // ASSERTIONS
  // The core reset synchroniser can hold the reset off for two edges after power-up, and until the
  // reset has been sampled the state is arbitrary. The checks therefore start at the edge after it.
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_seen <= reset_seen | ~core_rst_n;
    if (core_rst_n && reset_seen) begin
      assert (!(ev_valid && marker_taken && !candidate[0]))
      else $error("event issued with a marker take is older than the marker");
    end
  end

  // WINDOW BOUNDS
  // The bounds follow entry 0 and window_log2 one edge late, which keeps their arithmetic
  // out of the transport check in every link.
  logic [5:0]  bound_log2;
  logic        bound_update;
  logic        window_clk;
  logic [47:0] below_window;               // 2^k - 1
  logic [47:0] window_reach;               // 2^k
  logic [47:0] next_mask;                  // 2^(k+1) - 1

  assign bound_update = marker_taken | (bound_log2 != window_log2);

  always_comb begin
    for (int b = 0; b < 48; b++) begin
      below_window[b] = 6'(b) < window_log2;
      window_reach[b] = 6'(b) == window_log2;
      next_mask[b]    = 6'(b) <= window_log2;
    end
  end

  tof_clock_gate u_window_gate (
    .clk       (core_clk),
    .enable    (bound_update),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bound_log2   <= '0;
      window_valid <= 1'b0;
      window_base  <= '0;
      window_mask  <= '0;
      window_end   <= '0;
    end else begin
      bound_log2   <= window_log2;
      window_valid <= newest_valid;
      window_base  <= newest_time - below_window;
      window_mask  <= next_mask;
      window_end   <= newest_time + window_reach;
    end
  end

  // The link check relies on a mask of ones from bit 0 and on an end of base + mask
  always @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!window_valid || (window_mask[0] && (window_mask & (window_mask + 48'd1)) == '0
                                && window_end == window_base + window_mask))
      else $error("window bounds: base %h, mask %h, end %h", window_base, window_mask, window_end);
    end
  end

endmodule
