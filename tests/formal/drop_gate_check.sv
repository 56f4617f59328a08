// Drop count gate of the link ingress against a link count that changes between core edges.
module drop_gate_check #(
  parameter int SETTLE = 6,  // core cycles after the last change by which the count is taken
  parameter int LAG    = 3   // drops by which the counters may trail the link
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [3:0]  link_drops,   // link count in binary once this edge's window has closed
  input  logic        near_edge,    // the change lies inside this edge's setup and hold window
  input  logic        gray_late,    // the Gray synchroniser's first flop takes the old word
  input  logic        parity_late,  // the parity synchroniser's first flop takes the old flag
  input  logic        link_rst_n,
  input  logic        link_valid,
  input  logic [63:0] link_data,
  input  logic        test_mode,
  input  logic        bist_hold,
  input  logic        window_valid,
  input  logic [47:0] window_base,
  input  logic [47:0] window_mask,
  input  logic [47:0] window_end,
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

  // DESIGN
  // A solver step is one core cycle. The flow cuts drop_gray and drop_parity out of the link side,
  // and the environment drives each with the value that its synchroniser's first flop takes.
  logic        link_overflow;
  logic        head_valid;
  logic [63:0] head_data;
  logic        event_read;
  logic        window_drop;
  logic [3:0]  lost_delta;
  logic [31:0] bist_dout_low;
  logic [31:0] bist_dout_high;

  tof_link_ingress u_link (
    .*,
    .link_clk (clk),
    .core_clk (clk)
  );

  // LINK COUNT
  logic       started = 1'b0;
  logic [3:0] link_previous;
  logic       near_previous;
  logic       link_changed;
  logic [3:0] link_gray;
  logic [3:0] previous_gray;

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    link_previous <= link_drops;
    near_previous <= near_edge;
  end

  assign link_changed  = link_drops != link_previous;
  assign link_gray     = link_drops ^ (link_drops >> 1);
  assign previous_gray = link_previous ^ (link_previous >> 1);

  // LINK PERIOD
  // Time from the earliest moment at which the last change can have happened to this core edge, in
  // units of 10 ps. Sampling windows are taken as 0.5 ns wide, which only lets a change come a little
  // earlier than a real link edge could.
  localparam logic [11:0] CORE_PERIOD = 12'd851;
  localparam logic [11:0] LINK_PERIOD = 12'd1600;
  localparam logic [11:0] WINDOW      = 12'd50;
  localparam logic [11:0] IDLE        = LINK_PERIOD + CORE_PERIOD;

  logic [11:0] link_elapsed;
  logic [11:0] change_elapsed;

  always_comb begin
    if (!link_changed) begin
      change_elapsed = link_elapsed;
    end else if (near_edge) begin
      change_elapsed = WINDOW;
    end else if (link_elapsed < LINK_PERIOD) begin
      change_elapsed = '0;
    end else if (link_elapsed - LINK_PERIOD < CORE_PERIOD) begin
      change_elapsed = link_elapsed - LINK_PERIOD;
    end else begin
      change_elapsed = CORE_PERIOD;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_elapsed <= IDLE;
    end else if (change_elapsed + CORE_PERIOD < IDLE) begin
      link_elapsed <= change_elapsed + CORE_PERIOD;
    end else begin
      link_elapsed <= IDLE;
    end
  end

  // ENVIRONMENT
  // The core reset clears the link count at once through the link side's reset synchroniser. A link
  // edge drops at most one event and comes at least one link period after the last, and a change
  // inside an edge's window leaves each first flop with the old or the new value, chosen apart.
  // A value that arrived in a window is held over the next edge, so every value is sampled cleanly
  // at least once.
  always_comb begin
    assume (clk);
    assume (!test_mode);
    if (!started) begin
      assume (!core_rst_n);
    end
    if (!core_rst_n) begin
      assume (link_drops == '0);
    end else if (started) begin
      assume (link_drops == link_previous || link_drops == link_previous + 4'd1);
      assume (!link_changed || link_elapsed >= LINK_PERIOD - WINDOW);
      assume (!near_previous || !link_changed);
    end
    assume (!near_edge || link_changed);
    assume (u_link.drop_gray == ((near_edge && gray_late) ? previous_gray : link_gray));
    assume (u_link.drop_parity == ((near_edge && parity_late) ? ^previous_gray : ^link_gray));
  end

  // COUNT
  // The counters add lost_delta at every core edge, and counted is their sum
  logic [3:0] counted;
  logic [3:0] lag;
  logic [3:0] stable_held;
  logic [3:0] stable;           // core edges since the link count last changed

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      counted <= '0;
    end else begin
      counted <= counted + lost_delta;
    end
    stable_held <= (stable == 4'd15) ? stable : stable + 4'd1;
  end

  assign lag    = link_drops - counted;
  assign stable = link_changed ? '0 : stable_held;

  // PROPERTIES
  // Counts are compared mod 16, as the Gray register holds them, so a count ahead of the link
  // shows as a lag above the bound
  always_comb begin
    if (started && core_rst_n) begin
      assert (lag <= 4'(LAG));
      if (stable >= 4'(SETTLE)) begin
        assert (counted == link_drops);
        assert (u_link.drop_gray_previous == link_gray);
      end
    end
  end

  // COVERAGE
  // The edge that the settle flag alone opens carries a new word, and both bounds are reached
  always_comb begin
    if (started && core_rst_n) begin
      cover (u_link.drop_settle && !u_link.drop_parity_changed && u_link.drop_gray_core == u_link.drop_gray_previous
             && u_link.u_drop_count_sync.stage[0] != u_link.drop_gray_core);
      cover (near_edge && gray_late != parity_late);
      cover (lost_delta == 4'd2);
      cover (lag == 4'(LAG));
      cover (stable == 4'(SETTLE - 1) && counted != link_drops);
    end
  end

`ifdef INDUCTION
  // INDUCTION INVARIANTS
  // Counts in binary behind the two parity flops, which the environment records, and behind the
  // three Gray registers. Each lies between the counted value and the link's, in the order of the
  // edges that sampled it. While the parity pipeline is two or more drops ahead of the counted
  // value, the gate is held open by more than the parity term.
  function automatic logic [3:0] binary(input logic [3:0] gray);
    for (int i = 3; i >= 0; i--) begin
      binary[i] = (i == 3) ? gray[3] : binary[i+1] ^ gray[i];
    end
  endfunction

  logic [3:0] parity_first;
  logic [3:0] parity_second;
  logic [3:0] gray_first;
  logic [3:0] gray_second;
  logic [3:0] gray_counted;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      parity_first  <= '0;
      parity_second <= '0;
    end else begin
      parity_first  <= (near_edge && parity_late) ? link_previous : link_drops;
      parity_second <= parity_first;
    end
  end

  assign gray_first   = binary(u_link.u_drop_count_sync.stage[0]);
  assign gray_second  = binary(u_link.drop_gray_core);
  assign gray_counted = binary(u_link.drop_gray_previous);

  always_comb begin
    if (started && core_rst_n) begin
      assert (counted == gray_counted);
      assert (u_link.u_drop_parity_sync.stage[0] == parity_first[0]);
      assert (u_link.drop_parity_core == parity_second[0]);
      assert (link_drops - parity_first <= 4'd1);
      assert (parity_first - parity_second <= 4'd1);
      assert (parity_second - gray_counted <= link_drops - gray_counted);
      assert (gray_second - gray_counted <= gray_first - gray_counted);
      assert (gray_first - gray_counted <= link_drops - gray_counted);
      assert (gray_second - gray_counted <= parity_first - gray_counted);
      assert (gray_first - gray_counted <= parity_first - gray_counted + 4'd1);
      if (parity_second - gray_counted >= 4'd2) begin
        assert (u_link.drop_settle || u_link.drop_gray_core != u_link.drop_gray_previous);
      end
    end
  end
`endif

endmodule
