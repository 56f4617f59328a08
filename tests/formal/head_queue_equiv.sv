// Head queue of the link ingress against the release copy, from reset, on one clock.
module head_queue_equiv (
  input  logic        clk,
  input  logic        link_rst_n,
  input  logic        link_valid,
  input  logic [63:0] link_data,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        bist_hold,
  input  logic        window_valid,
  input  logic [47:0] window_base,
  input  logic [47:0] window_mask,
  input  logic        head_pop,
  input  logic        bist_en,
  input  logic        bist_busy,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [8:0]  bist_a_addr,
  input  logic        bist_a_value,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr,
  input  logic        bist_capture
);

  typedef struct packed {
    logic        link_overflow;
    logic        head_valid;
    logic [63:0] head_data;
    logic        event_read;
    logic        window_drop;
    logic [3:0]  lost_delta;
    logic [31:0] bist_dout_low;
    logic [31:0] bist_dout_high;
  } ingress_outputs;

  // CLOCK
  // The link and core clocks are one clock, and a solver step is one cycle of it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // WINDOW BOUNDS
  // Only the new copy reads window_end. It is derived here as the history's register holds it, and the
  // mask is held to that register's form: ones from bit 0 up, or zeros after reset.
  logic [47:0] window_end;

  assign window_end = window_base + window_mask;

  // DESIGNS
  ingress_outputs release_out;
  ingress_outputs revised_out;

  tof_link_ingress_release u_release (
    .*,
    .link_clk       (clk),
    .core_clk       (clk),
    .link_overflow  (release_out.link_overflow),
    .head_valid     (release_out.head_valid),
    .head_data      (release_out.head_data),
    .event_read     (release_out.event_read),
    .window_drop    (release_out.window_drop),
    .lost_delta     (release_out.lost_delta),
    .bist_dout_low  (release_out.bist_dout_low),
    .bist_dout_high (release_out.bist_dout_high)
  );

  tof_link_ingress u_revised (
    .*,
    .link_clk       (clk),
    .core_clk       (clk),
    .link_overflow  (revised_out.link_overflow),
    .head_valid     (revised_out.head_valid),
    .head_data      (revised_out.head_data),
    .event_read     (revised_out.event_read),
    .window_drop    (revised_out.window_drop),
    .lost_delta     (revised_out.lost_delta),
    .bist_dout_low  (revised_out.bist_dout_low),
    .bist_dout_high (revised_out.bist_dout_high)
  );

  // ENVIRONMENT
  // Scan mode is excluded because the open gates reload every ring entry on each edge there.
  always_comb begin
    assume (clk);
    if (!started) begin
      assume (!core_rst_n);
    end
    assume (!test_mode);
    assume ((window_mask & (window_mask + 48'd1)) == '0);
    assume (!head_pop || release_out.head_valid);
    assume (!bist_a_men || bist_a_wen);
    assume (!bist_b_men || bist_b_ren);
    assume (u_release.read_low == u_revised.read_low);
    assume (u_release.read_high == u_revised.read_high);
  end

  // PORTS
  // The assertions inside both designs are checked as well, the new one against a capture into a
  // full queue among them. lost_delta is compared through its sum below, because the new drop count
  // gate opens at other edges.
  always_comb begin
    assert (revised_out.head_valid == release_out.head_valid);
    assert (!release_out.head_valid || revised_out.head_data == release_out.head_data);
    assert (revised_out.event_read == release_out.event_read);
    assert (revised_out.window_drop == release_out.window_drop);
    assert (revised_out.link_overflow == release_out.link_overflow);
    assert (revised_out.bist_dout_low == release_out.bist_dout_low);
    assert (revised_out.bist_dout_high == release_out.bist_dout_high);
  end

  // DROP COUNT
  // The loss counter adds lost_delta in every cycle. In each copy its sum, modulo 16, must equal the
  // counted value, and the counted value must equal the link count once that count has not changed
  // at the last five edges. A drop needs a full buffer of 512 entries, so only the proof reaches one.
  function automatic logic [3:0] drop_value(input logic [3:0] gray);
    for (int i = 3; i >= 0; i--) begin
      drop_value[i] = (i == 3) ? gray[3] : drop_value[i+1] ^ gray[i];
    end
  endfunction

  logic [4:0][3:0] drop_history;  // link count before each of the last five edges, newest first
  logic [3:0]      release_lost_sum;
  logic [3:0]      revised_lost_sum;
  logic            drop_settled;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_history     <= '0;
      release_lost_sum <= '0;
      revised_lost_sum <= '0;
    end else begin
      drop_history     <= {drop_history[3:0], u_revised.drop_gray};
      release_lost_sum <= release_lost_sum + release_out.lost_delta;
      revised_lost_sum <= revised_lost_sum + revised_out.lost_delta;
    end
  end

  assign drop_settled = (drop_history == {5{u_revised.drop_gray}});

  always_comb begin
    assert (release_lost_sum == drop_value(u_release.drop_gray_previous));
    assert (revised_lost_sum == drop_value(u_revised.drop_gray_previous));
    assert (!drop_settled || u_release.drop_gray_previous == u_release.drop_gray);
    assert (!drop_settled || u_revised.drop_gray_previous == u_revised.drop_gray);
  end

  // COVERAGE
  always_comb begin
    cover (u_revised.kept == 3'd5);
    cover (head_pop && u_revised.popped && u_revised.stored > 3'd2);
    cover (revised_out.window_drop && u_revised.kept > 3'd1);
    cover (u_revised.back_take && u_revised.back_read == 2'd2);
    cover (bist_hold && revised_out.head_valid == 1'b0 && u_revised.stored != 3'd0);
  end

`ifdef INDUCTION
  // INDUCTION INVARIANTS
  // These hold in every reachable state and let k-induction close. The registers outside the
  // head queue are the same in both copies, apart from the drop count crossing.
`define SAME(signal) assert (u_revised.signal == u_release.signal);

  always_comb begin
    `SAME(u_hold_reset_sync.stage)
    `SAME(u_pointer_reset_sync.stage)
    `SAME(u_core_reset_sync.stage)
    `SAME(input_valid)
    `SAME(input_data)
    `SAME(write_gray)
    `SAME(drop_gray)
    `SAME(link_overflow)
    `SAME(u_read_pointer_sync.stage[0])
    `SAME(u_read_pointer_sync.stage[1])
    `SAME(u_write_pointer_sync.stage[0])
    `SAME(u_write_pointer_sync.stage[1])
    `SAME(u_link_reset_sync.stage[0])
    `SAME(u_link_reset_sync.stage[1])
    `SAME(read_binary)
    `SAME(read_gray)
    `SAME(sram_bist_en)
    `SAME(sram_a_men)
    `SAME(sram_a_wen)
    `SAME(sram_a_addr)
    `SAME(sram_a_value)
    `SAME(sram_b_men)
    `SAME(sram_b_ren)
    `SAME(sram_b_addr)
    `SAME(read_pending)
    `SAME(capture_valid)
    `SAME(capture_low)
    `SAME(capture_high)
    `SAME(credit_refund)
    `SAME(credits)
  end

`undef SAME

  // Buffer pointers of the revised copy, in binary. The gated synchronisers rely on their order
  // around the buffer: link write pointer, its two synchroniser stages in the core, the read
  // pointer, and its two synchroniser stages on the link side, each at most a few steps behind the
  // one before and never more than the buffer in all. The link-side stages are apart from that
  // order while the link side is held and in the cycle after it is released.
  function automatic logic [9:0] binary(input logic [9:0] gray);
    for (int i = 9; i >= 0; i--) begin
      binary[i] = (i == 9) ? gray[9] : binary[i+1] ^ gray[i];
    end
  endfunction

  logic [9:0] write_link;
  logic [9:0] write_first;
  logic [9:0] write_core;
  logic [9:0] read_core;
  logic [9:0] read_first;
  logic [9:0] read_link;
  logic       link_running;

  assign write_link   = binary(u_revised.write_gray);
  assign write_first  = binary(u_revised.u_write_pointer_sync.stage[0]);
  assign write_core   = u_revised.write_binary_core;
  assign read_core    = u_revised.read_binary;
  assign read_first   = binary(u_revised.u_read_pointer_sync.stage[0]);
  assign read_link    = binary(u_revised.read_gray_link);
  assign link_running = u_revised.link_hold_rst_n;

  always_comb begin
    assert (u_revised.read_gray == (read_core ^ (read_core >> 1)));
    assert (write_link - write_first <= 10'd1);
    assert (write_first - write_core <= 10'd1);
    assert (write_core - read_core <= 10'd512);
    assert (write_link - read_core <= 10'd512);
    assert (!link_running || read_core - read_first <= 10'd1);
    assert (!link_running || read_first - read_link <= 10'd1 || (read_link == '0 && !u_revised.input_valid));
    assert (!link_running || write_link - read_link <= 10'd512 || (read_link == '0 && !u_revised.input_valid));
  end

  // Drop count crossings. The release synchroniser runs on every edge, so its stages hold the link
  // count of one, two and three edges back. In the new copy the parity stages hold the parity of the
  // link count one and two edges back, each count stage is at most three drops behind the one
  // before, the counted value at most five behind the link, and a closed gate holds the count of
  // two edges back.
  logic [3:0] drop_link;
  logic [3:0] drop_first;
  logic [3:0] drop_core;
  logic [3:0] drop_counted;
  logic       drop_gate_open;

  assign drop_link      = drop_value(u_revised.drop_gray);
  assign drop_first     = drop_value(u_revised.u_drop_count_sync.stage[0]);
  assign drop_core      = drop_value(u_revised.drop_gray_core);
  assign drop_counted   = drop_value(u_revised.drop_gray_previous);
  assign drop_gate_open = u_revised.drop_parity_changed | u_revised.drop_settle
                        | (u_revised.drop_gray_core != u_revised.drop_gray_previous);

  always_comb begin
    assert (u_release.u_drop_count_sync.stage[0] == drop_history[0]);
    assert (u_release.drop_gray_core == drop_history[1]);
    assert (u_release.drop_gray_previous == drop_history[2]);
    assert (u_revised.drop_parity == ^u_revised.drop_gray);
    assert (u_revised.u_drop_parity_sync.stage[0] == ^drop_history[0]);
    assert (u_revised.u_drop_parity_sync.stage[1] == ^drop_history[1]);
    assert (drop_link - drop_value(drop_history[0]) <= 4'd1);
    for (int i = 0; i < 4; i++) begin
      assert (drop_value(drop_history[i]) - drop_value(drop_history[i+1]) <= 4'd1);
    end
    assert (drop_link - drop_first <= 4'd3);
    assert (drop_first - drop_core <= 4'd3);
    assert (drop_core - drop_counted <= 4'd3);
    assert (drop_link - drop_counted <= 4'd5);
    assert (drop_gate_open || u_revised.drop_gray_previous == drop_history[1]);
  end

  // The new copy's own drop assertion counts core cycles since the link count last changed. Its
  // registers have no reset, so in a reset cycle they still hold the count of the edge before.
  always_comb begin
    assert (!core_rst_n || u_revised.drop_gray_seen == drop_history[0]);
    assert (u_revised.drop_stable >= 0 && u_revised.drop_stable <= 8);
    for (int i = 1; i < 5; i++) begin
      assert (u_revised.drop_stable < i || drop_history[i-1] == drop_history[i]);
    end
  end

  // The link-side reset synchronisers fill with ones from stage 0, the hold and pointer
  // synchronisers see the same input, and while the link side still holds the core reset
  // both pointers and the drop count are at zero.
  logic [2:0] hold_stages;
  logic [1:0] pointer_stages;
  logic [2:0] core_stages;

  assign hold_stages    = u_revised.u_hold_reset_sync.stage;
  assign pointer_stages = u_revised.u_pointer_reset_sync.stage;
  assign core_stages    = u_revised.u_core_reset_sync.stage;

  always_comb begin
    assert (hold_stages == 3'b000 || hold_stages == 3'b001 || hold_stages == 3'b011 || hold_stages == 3'b111);
    assert (core_stages == 3'b000 || core_stages == 3'b001 || core_stages == 3'b011 || core_stages == 3'b111);
    assert (pointer_stages == hold_stages[1:0]);
    assert (core_stages[2] || (write_link == '0 && write_first == '0 && write_core == '0 && read_core == '0
                               && u_revised.drop_gray == '0 && drop_history == '0
                               && u_revised.u_drop_count_sync.stage[0] == '0 && u_revised.drop_gray_core == '0
                               && u_revised.drop_gray_previous == '0 && !u_revised.drop_settle));
    assert ((hold_stages & ~core_stages) == 3'b000);
  end

  // Release queue: the front register, then the ring from its read pointer
  logic [2:0]  release_back_count;
  logic [2:0]  release_count;
  logic [63:0] release_entry [5];

  assign release_back_count = u_release.back_write - u_release.back_read;
  assign release_count      = 3'(u_release.front_valid) + release_back_count;

  always_comb begin
    logic [2:0] slot;
    release_entry[0] = u_release.front_data;
    for (int i = 1; i < 5; i++) begin
      slot = u_release.back_read + 3'(i - 1);
      release_entry[i] = u_release.back_entry[slot[1:0]];
    end
  end

  // Revised queue: the first and second registers, then the ring. A popped first entry is skipped.
  logic [2:0]  revised_ring_count;
  logic [63:0] revised_entry [5];

  assign revised_ring_count = (u_revised.stored > 3'd2) ? u_revised.stored - 3'd2 : 3'd0;

  always_comb begin
    logic [2:0] place;
    logic [1:0] slot;
    for (int i = 0; i < 5; i++) begin
      place = 3'(i) + 3'(u_revised.popped);
      slot  = 2'((3'(u_revised.back_read) + place - 3'd2) % 3'd3);
      case (place)
        3'd0:    revised_entry[i] = u_revised.first_data;
        3'd1:    revised_entry[i] = u_revised.second_data;
        default: revised_entry[i] = u_revised.back_entry[slot];
      endcase
    end
  end

  always_comb begin
    assert (!u_revised.sram_a_men || u_revised.sram_a_wen);
    assert (!u_revised.sram_b_men || u_revised.sram_b_ren);
    assert (release_back_count <= 3'd4);
    assert (u_release.front_valid || release_back_count == 3'd0);
    assert (u_revised.stored <= 3'd5);
    assert (!u_revised.popped || u_revised.stored != 3'd0);
    assert (u_revised.show_second == (u_revised.popped && u_revised.stored > 3'd1));
    assert (u_revised.back_read <= 2'd2);
    assert (u_revised.back_write <= 2'd2);
    assert ((3'(u_revised.back_read) + revised_ring_count) % 3'd3 == 3'(u_revised.back_write));
    assert (u_revised.kept == release_count);
    assert (4'(u_revised.credits) + 4'(u_revised.kept) + 4'(u_revised.read_pending) + 4'(u_revised.capture_valid)
            + 4'(u_revised.credit_refund) == 4'(5));
    for (int i = 0; i < 5; i++) begin
      assert (3'(i) >= release_count || revised_entry[i] == release_entry[i]);
    end
  end
`endif

endmodule
