// Time-ordered merge of the four link heads and the pulse markers.
module tof_merge (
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
  output logic [3:0]  head_pop,
  input  logic [1:0]  credit_return,
  input  logic        table_bubble,
  output logic        ev_valid,
  output logic [15:0] ev_pixel,
  output logic [47:0] ev_time,
  output logic [1:0]  ev_link,
  output logic        marker_taken,
  output logic [47:0] marker_time,
  output logic [15:0] marker_id,
  output logic        marker_lost
);

  localparam logic [4:0] CREDITS = 5'd16;

  // First is after second when bit 47 of (second - first) mod 2^48 is set
  function automatic logic is_after(input logic [47:0] first, input logic [47:0] second);
    logic [47:0] difference;
    difference = second - first;
    return difference[47];
  endfunction

  // CLOCK GATES

  logic        unit_clk;
  logic        port_clk;
  logic        event_clk;
  logic        unit_enable;
  logic        port_valid;
  logic [2:0]  queue_count;
  logic        can_issue;
  logic        issue;

  assign unit_enable = pulse_valid | port_valid | (queue_count != 3'd0) | (|head_valid) | ev_valid | (|credit_return);

  tof_clock_gate u_unit_gate (
    .clk       (core_clk),
    .enable    (unit_enable),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  tof_clock_gate u_port_gate (
    .clk       (core_clk),
    .enable    (pulse_valid),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  // Issue is settled late in the cycle, so the event register loads whenever the gate opens and
  // only ev_valid follows issue. Every reader takes the event under ev_valid.
  tof_clock_gate u_event_gate (
    .clk       (core_clk),
    .enable    (can_issue),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (event_clk)
  );

  // MARKER PORT REGISTER

  logic [47:0] port_time;
  logic [15:0] port_id;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= pulse_valid;
    end
  end

  // Masked with the valid flag, as the link input registers are, so that the marker port's data between
  // markers does not switch inside the flops behind the closed gate
  always_ff @(posedge port_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_time <= '0;
      port_id   <= '0;
    end else begin
      port_time <= pulse_time & {48{pulse_valid}};
      port_id   <= pulse_id & {16{pulse_valid}};
    end
  end

  // MARKER QUEUE

  // Entry 0 is the front. A take is only recorded at its edge, and the queue shifts one edge later,
  // so the late take drives one flop and no entry select. Until then the merge reads entries 1 and 2
  // as the first and second marker, and the fill slot, full and loss follow the markers held.
  logic [63:0] queue_entry [5];            // {id, time}, entry 4 is a constant fill
  logic [2:0]  queue_kept;                 // markers held once the take is carried out
  logic        queue_full;
  logic        queue_write;
  logic        first_present;
  logic        second_present;
  logic        marker_take;

  assign queue_kept     = queue_count - 3'(marker_taken);
  assign queue_full     = queue_kept[2];
  assign queue_write    = port_valid & ~queue_full;
  assign marker_lost    = port_valid & queue_full;
  assign first_present  = queue_kept != 3'd0;
  assign second_present = queue_kept > 3'd1;
  assign queue_entry[4] = '0;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    logic        entry_clk;
    logic        fill;
    logic [63:0] marker;

    assign fill = queue_write && queue_kept == 3'(k);

    tof_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (port_valid | marker_taken),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        marker <= '0;
      end else if (fill) begin
        marker <= {port_id, port_time};
      end else if (marker_taken) begin
        marker <= queue_entry[k+1];
      end
    end

    assign queue_entry[k] = marker;
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count  <= '0;
      marker_taken <= 1'b0;
    end else begin
      queue_count  <= queue_kept + 3'(queue_write);
      marker_taken <= marker_take;
    end
  end

  // The history loads the taken marker from entry 0 at the edge after the take
  assign marker_time = queue_entry[0][47:0];
  assign marker_id   = queue_entry[0][63:48];

  // HEAD TOURNAMENT

  logic [47:0] head_time [4];
  logic [15:0] head_pixel [4];

  assign head_time[0]  = head_data0[47:0];
  assign head_time[1]  = head_data1[47:0];
  assign head_time[2]  = head_data2[47:0];
  assign head_time[3]  = head_data3[47:0];
  assign head_pixel[0] = head_data0[63:48];
  assign head_pixel[1] = head_data1[63:48];
  assign head_pixel[2] = head_data2[63:48];
  assign head_pixel[3] = head_data3[63:48];

  // The final round's four possible pairings are compared alongside the first round and picked afterwards,
  // so the choice costs one compare deep. The result is the same as comparing the two round winners.
  logic after_01;
  logic after_23;
  logic after_02;
  logic after_03;
  logic after_12;
  logic after_13;

  assign after_01 = is_after(head_time[0], head_time[1]);
  assign after_23 = is_after(head_time[2], head_time[3]);
  assign after_02 = is_after(head_time[0], head_time[2]);
  assign after_03 = is_after(head_time[0], head_time[3]);
  assign after_12 = is_after(head_time[1], head_time[2]);
  assign after_13 = is_after(head_time[1], head_time[3]);

  logic       pick_1;                      // head 1 beats head 0
  logic       pick_3;                      // head 3 beats head 2
  logic       pair_low_valid;
  logic       pair_high_valid;
  logic       pair_low_after;
  logic       pick_high;                   // winner of 2 and 3 beats winner of 0 and 1
  logic [3:0] winner;

  assign pick_1          = head_valid[1] & (~head_valid[0] | after_01);
  assign pick_3          = head_valid[3] & (~head_valid[2] | after_23);
  assign pair_low_valid  = head_valid[0] | head_valid[1];
  assign pair_high_valid = head_valid[2] | head_valid[3];

  // Picked with AND-OR rather than a case, so synthesis does not share one comparator between the pairings
  assign pair_low_after = (~pick_1 & ~pick_3 & after_02) | (~pick_1 & pick_3 & after_03) | (pick_1 & ~pick_3 & after_12) | (pick_1 & pick_3 & after_13);

  assign pick_high = pair_high_valid & (~pair_low_valid | pair_low_after);
  assign winner[0] = pair_low_valid & ~pick_high & ~pick_1;
  assign winner[1] = ~pick_high & pick_1;
  assign winner[2] = pick_high & ~pick_3;
  assign winner[3] = pick_high & pick_3;

  // MARKER AGAINST EVENT

  // Entries 0 to 2 are each compared and the result is picked by marker_taken, so no select
  // sits ahead of the compares.
  logic [3:0] first_after;
  logic [3:0] second_after;
  logic       first_after_winner;
  logic       second_after_winner;

  for (genvar i = 0; i < 4; i++) begin : g_marker_compare
    logic [2:0] entry_after;

    for (genvar k = 0; k < 3; k++) begin : g_entry
      assign entry_after[k] = is_after(queue_entry[k][47:0], head_time[i]);
    end

    assign first_after[i]  = marker_taken ? entry_after[1] : entry_after[0];
    assign second_after[i] = marker_taken ? entry_after[2] : entry_after[1];
  end

  assign first_after_winner  = |(winner & first_after);
  assign second_after_winner = |(winner & second_after);

  // ISSUE AND MARKER TAKE

  logic [4:0] credit;
  logic       hold_event;

  assign can_issue   = (|head_valid) & (credit != 5'd0) & ~table_bubble;

  // Two queued markers both due before the event: take the older one alone and hold the event a cycle,
  // because the event must be stamped against the newer one.
  assign hold_event  = first_present & ~first_after_winner & second_present & ~second_after_winner;
  assign issue       = can_issue & ~hold_event;
  assign marker_take = first_present & (~can_issue | ~first_after_winner);
  assign head_pop    = winner & {4{issue}};

  // CREDIT

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit <= CREDITS;
    end else begin
      credit <= credit - 5'(issue) + 5'(credit_return);
    end
  end

  // EVENT REGISTER

  logic [15:0] next_pixel;
  logic [47:0] next_time;
  logic [1:0]  next_link;

  always_comb begin
    next_pixel = '0;
    next_time  = '0;
    for (int i = 0; i < 4; i++) begin
      next_pixel = next_pixel | (head_pixel[i] & {16{winner[i]}});
      next_time  = next_time | (head_time[i] & {48{winner[i]}});
    end
  end

  assign next_link = {winner[2] | winner[3], winner[1] | winner[3]};

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= issue;
    end
  end

  always_ff @(posedge event_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_pixel <= '0;
      ev_time  <= '0;
      ev_link  <= '0;
    end else begin
      ev_pixel <= next_pixel;
      ev_time  <= next_time;
      ev_link  <= next_link;
    end
  end

  // ASSERTIONS
  // Checked from the edge after the first sampled core reset, because the state is arbitrary before it
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_seen <= reset_seen | ~core_rst_n;
    if (core_rst_n && reset_seen) begin
      assert (!(queue_write && queue_kept > 3'd3))
      else $error("marker written with the marker queue full");
      assert (!(marker_taken && queue_count == 3'd0))
      else $error("take recorded with the marker queue empty");
    end
  end

endmodule
