// Link event buffer from the link clock into the core, ending in the head queue at the merge.
module tof_link_ingress #(
  parameter int LINK = 0
) (
  // LINK DOMAIN
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_valid,
  input  logic [63:0] link_data,
  output logic        link_overflow,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        bist_hold,
  input  logic        window_valid,
  input  logic [47:0] window_base,
  input  logic [47:0] window_mask,
  input  logic [47:0] window_end,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop,
  output logic        event_read,
  output logic        window_drop,
  output logic [3:0]  lost_delta,

  // BIST
  input  logic        bist_en,
  input  logic        bist_busy,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [8:0]  bist_a_addr,
  input  logic        bist_a_value,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr,
  input  logic        bist_capture,
  output logic [31:0] bist_dout_low,
  output logic [31:0] bist_dout_high
);

  localparam int QUEUE_DEPTH = 5;

  function automatic logic [9:0] gray_to_binary10(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [3:0] gray_to_binary4(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // LINK-SIDE RESETS
  logic hold_n;
  logic link_hold_rst_n;     // input register, overflow flag
  logic link_pointer_rst_n;  // read pointer synchroniser
  logic link_core_rst_n;     // write pointer, drop count
  logic pointer_clk;

  // BIST hold is masked in test mode so that scan sees only pin-controlled resets
  assign hold_n = link_rst_n & core_rst_n & (~bist_hold | test_mode);

  tof_reset_sync #(.STAGES(3)) u_hold_reset_sync (
    .clk        (pointer_clk),
    .rst_n      (hold_n),
    .test_mode  (test_mode),
    .rst_n_sync (link_hold_rst_n)
  );

  // The read pointer synchroniser is released one edge before the input register,
  // so the first full check after a hold already sees the flushed read pointer.
  tof_reset_sync #(.STAGES(2)) u_pointer_reset_sync (
    .clk        (pointer_clk),
    .rst_n      (hold_n),
    .test_mode  (test_mode),
    .rst_n_sync (link_pointer_rst_n)
  );

  tof_reset_sync #(.STAGES(3)) u_core_reset_sync (
    .clk        (pointer_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (link_core_rst_n)
  );

  // LINK-SIDE CLOCK GATES
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_clk;
  logic        link_unit_clk;

  tof_clock_gate u_input_gate (
    .clk       (link_clk),
    .enable    (link_valid),
    .rst_n     (link_hold_rst_n),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  tof_clock_gate u_link_gate (
    .clk       (link_clk),
    .enable    (input_valid | link_overflow),
    .rst_n     (link_hold_rst_n),
    .test_mode (test_mode),
    .gated_clk (link_unit_clk)
  );

  // INPUT REGISTER
  always_ff @(posedge pointer_clk or negedge link_hold_rst_n) begin
    if (!link_hold_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= link_valid;
    end
  end

  // The data is masked with the valid flag. A closed gate holds the clock low, which leaves each flop's
  // master latch open, so an idle link's changing data would otherwise keep switching inside the flops.
  always_ff @(posedge input_clk or negedge link_hold_rst_n) begin
    if (!link_hold_rst_n) begin
      input_data <= '0;
    end else begin
      input_data <= link_data & {64{link_valid}};
    end
  end

  // WRITE SIDE
  logic [9:0] write_gray;
  logic [9:0] write_binary;
  logic [9:0] write_binary_next;
  logic [9:0] read_gray;        // core domain
  logic [9:0] read_gray_link;
  logic [9:0] read_binary_link;
  logic [9:0] occupancy;
  logic       buffer_full;
  logic       buffer_write;
  logic       buffer_lost;
  logic [3:0] drop_gray;
  logic [3:0] drop_binary_next;
  logic       drop_parity;

  // POINTER GATE
  // The read pointer never passes the write pointer, and both synchroniser stages hold earlier
  // values of it. Once the last stage equals the write pointer, the read pointer equals it too and
  // cannot move before the next write, so every stage would reload its own value. The gate also
  // opens for the input valid flag and while any link-side reset synchroniser has not released.
  tof_clock_gate u_pointer_gate (
    .clk       (link_clk),
    .enable    (link_valid | input_valid | (write_gray != read_gray_link)),
    .rst_n     (link_hold_rst_n & link_core_rst_n),
    .test_mode (test_mode),
    .gated_clk (pointer_clk)
  );

  tof_sync #(.WIDTH(10), .STAGES(2)) u_read_pointer_sync (
    .clk   (pointer_clk),
    .rst_n (link_pointer_rst_n),
    .d     (read_gray),
    .q     (read_gray_link)
  );

  assign write_binary      = gray_to_binary10(write_gray);
  assign write_binary_next = write_binary + 10'd1;
  assign read_binary_link  = gray_to_binary10(read_gray_link);
  assign occupancy         = write_binary - read_binary_link;
  assign buffer_full       = (occupancy == 10'd512);
  assign buffer_write      = input_valid & ~buffer_full;
  assign buffer_lost       = input_valid & buffer_full;
  assign drop_binary_next  = gray_to_binary4(drop_gray) + 4'd1;

  // Both counters are held as Gray registers. A hold that lands near a link edge
  // can then only leave the old or the new value, never a mix of bits.
  always_ff @(posedge link_unit_clk or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      write_gray <= '0;
    end else if (buffer_write) begin
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // The parity flag toggles with every drop, and the core watches it to open its drop count gate
  always_ff @(posedge link_unit_clk or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      drop_gray <= '0;
      drop_parity <= 1'b0;
    end else if (buffer_lost) begin
      drop_gray <= drop_binary_next ^ (drop_binary_next >> 1);
      drop_parity <= ~drop_parity;
    end
  end

  always_ff @(posedge link_unit_clk or negedge link_hold_rst_n) begin
    if (!link_hold_rst_n) begin
      link_overflow <= 1'b0;
    end else begin
      link_overflow <= buffer_lost;
    end
  end

  // CORE-SIDE SYNCHRONISERS
  logic [9:0] write_gray_core;
  logic [9:0] write_binary_core;
  logic [3:0] drop_gray_core;
  logic [3:0] drop_gray_previous;
  logic       drop_parity_core;
  logic       drop_parity_changed;
  logic       drop_settle;
  logic       link_rst_n_core;
  logic       flush;
  logic [9:0] read_binary;
  logic [9:0] fill;
  logic       drop_clk;

  tof_sync #(.WIDTH(10), .STAGES(2)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  tof_sync #(.WIDTH(1), .STAGES(2)) u_link_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (link_rst_n),
    .q     (link_rst_n_core)
  );

  assign flush             = ~link_rst_n_core | bist_hold;
  assign write_binary_core = gray_to_binary10(write_gray_core);
  assign fill              = write_binary_core - read_binary;

  // DROP COUNT GATE
  // A link clock may stop with drops that the core has not yet counted, so the gate cannot wait for
  // a full buffer. The parity flag's synchroniser runs on the ungated clock, and the gate opens while
  // it differs from the parity of the counted value, for one edge after, and while the synchroniser's
  // output differs from the counted value. A flag level lasts at least one link period, longer than
  // a core period, so every toggle is seen and the gate never closes on a count two drops behind.
  tof_sync #(.WIDTH(1), .STAGES(2)) u_drop_parity_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (drop_parity),
    .q     (drop_parity_core)
  );

  assign drop_parity_changed = drop_parity_core ^ (^drop_gray_previous);

  tof_clock_gate u_drop_gate (
    .clk       (core_clk),
    .enable    (drop_parity_changed | drop_settle | (drop_gray_core != drop_gray_previous)),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (drop_clk)
  );

  tof_sync #(.WIDTH(4), .STAGES(2)) u_drop_count_sync (
    .clk   (drop_clk),
    .rst_n (core_rst_n),
    .d     (drop_gray),
    .q     (drop_gray_core)
  );

  // DROP COUNT DELTA
  always_ff @(posedge drop_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_gray_previous <= '0;
      drop_settle <= 1'b0;
    end else begin
      drop_gray_previous <= drop_gray_core;
      drop_settle <= drop_parity_changed;
    end
  end

  assign lost_delta = gray_to_binary4(drop_gray_core) - gray_to_binary4(drop_gray_previous);

  // CORE-SIDE CLOCK GATES
  // The read pointer and the SRAM read port sit at the SRAM pins in the link band, and the queue
  // control in the core band, so each group has a gate of its own beside it.
  logic [9:0] read_binary_next;
  logic       buffer_empty;
  logic       buffer_read;
  logic [2:0] credits;
  logic       read_pending;
  logic       capture_valid;
  logic       credit_refund;
  logic [2:0] stored;                      // head-queue entries, a popped one included
  logic       core_active;
  logic       core_unit_clk;
  logic       read_clk;

  assign buffer_empty = (write_gray_core == read_gray);
  assign core_active  = ~buffer_empty | read_pending | capture_valid | credit_refund | (stored != 3'd0) | bist_capture;

  tof_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (~buffer_empty | read_pending),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  tof_clock_gate u_core_gate (
    .clk       (core_clk),
    .enable    (core_active),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (core_unit_clk)
  );

  // READ SIDE
  assign buffer_read      = ~buffer_empty & (credits != 3'd0) & ~flush;
  assign read_binary_next = read_binary + 10'd1;

  // A flush moves the read pointer onto the write pointer, emptying the buffer
  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (flush) begin
      read_binary <= write_binary_core;
      read_gray   <= write_gray_core;
    end else if (buffer_read) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // BIST CLOCK
  // Each link pair has its own gate for the SRAM BIST clocks, so that no gated subtree spans the die
  logic bist_clk;

  tof_clock_gate u_bist_clock_gate (
    .clk       (core_clk),
    .enable    (bist_busy),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (bist_clk)
  );

  // BIST PORT REGISTERS
  // The engine's outputs are loaded here one edge before they reach the SRAM pins, so that the
  // long run from the engine ends in a flop beside the pair. The gate keeps its own clock apart
  // from the other links' copies, which synthesis would otherwise merge into one register.
  // It runs on core_clk and not on the BIST clock, which is itself gated. The enables are only
  // high while the engine is busy, which is when the BIST clock runs.
  logic       sram_bist_en;
  logic       sram_a_men;
  logic       sram_a_wen;
  logic [8:0] sram_a_addr;
  logic       sram_a_value;
  logic       sram_b_men;
  logic       sram_b_ren;
  logic [8:0] sram_b_addr;
  logic       bist_port_clk;

  tof_clock_gate u_bist_port_gate (
    .clk       (core_clk),
    .enable    (bist_en | sram_bist_en),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (bist_port_clk)
  );

  always_ff @(posedge bist_port_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sram_bist_en <= 1'b0;
      sram_a_men   <= 1'b0;
      sram_a_wen   <= 1'b0;
      sram_a_addr  <= '0;
      sram_a_value <= 1'b0;
      sram_b_men   <= 1'b0;
      sram_b_ren   <= 1'b0;
      sram_b_addr  <= '0;
    end else begin
      sram_bist_en <= bist_en;
      sram_a_men   <= bist_a_men;
      sram_a_wen   <= bist_a_wen;
      sram_a_addr  <= bist_a_addr;
      sram_a_value <= bist_a_value;
      sram_b_men   <= bist_b_men;
      sram_b_ren   <= bist_b_ren;
      sram_b_addr  <= bist_b_addr;
    end
  end

  // BUFFER SRAMS
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [31:0] unused_low_a;
  logic [31:0] unused_high_a;

  tof_sram_2p u_buffer_low (
    .test_mode   (test_mode),
    .a_clk       (link_unit_clk),
    .a_men       (buffer_write),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (write_binary[8:0]),
    .a_din       (input_data[31:0]),
    .a_dout      (unused_low_a),
    .b_clk       (read_clk),
    .b_men       (buffer_read),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (read_binary[8:0]),
    .b_din       ('0),
    .b_dout      (read_low),
    .bist_en     (sram_bist_en),
    .bist_clk    (bist_clk),
    .bist_rst_n  (core_rst_n),
    .bist_a_men  (sram_a_men),
    .bist_a_wen  (sram_a_wen),
    .bist_a_ren  (1'b0),
    .bist_a_addr (sram_a_addr),
    .bist_a_din  ({32{sram_a_value}}),
    .bist_b_men  (sram_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (sram_b_ren),
    .bist_b_addr (sram_b_addr),
    .bist_b_din  ('0)
  );

  tof_sram_2p u_buffer_high (
    .test_mode   (test_mode),
    .a_clk       (link_unit_clk),
    .a_men       (buffer_write),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (write_binary[8:0]),
    .a_din       (input_data[63:32]),
    .a_dout      (unused_high_a),
    .b_clk       (read_clk),
    .b_men       (buffer_read),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (read_binary[8:0]),
    .b_din       ('0),
    .b_dout      (read_high),
    .bist_en     (sram_bist_en),
    .bist_clk    (bist_clk),
    .bist_rst_n  (core_rst_n),
    .bist_a_men  (sram_a_men),
    .bist_a_wen  (sram_a_wen),
    .bist_a_ren  (1'b0),
    .bist_a_addr (sram_a_addr),
    .bist_a_din  ({32{sram_a_value}}),
    .bist_b_men  (sram_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (sram_b_ren),
    .bist_b_addr (sram_b_addr),
    .bist_b_din  ('0)
  );

  // CAPTURE REGISTER
  logic        capture_clk;
  logic [31:0] capture_low;
  logic [31:0] capture_high;

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= buffer_read;
    end
  end

  always_ff @(posedge core_unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_pending & ~flush;
    end
  end

  // BIST reads land here too, so the engine compares flops and not the SRAM outputs
  tof_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (read_pending | bist_capture),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  // SRAM data goes straight into these flops because its clock-to-output leaves no room for logic
  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_low  <= '0;
      capture_high <= '0;
    end else begin
      capture_low  <= read_low;
      capture_high <= read_high;
    end
  end

  assign bist_dout_low  = capture_low;
  assign bist_dout_high = capture_high;

  // WINDOW CHECK
  logic [63:0] capture_word;
  logic [47:0] capture_time;
  logic        base_match;               // bits above the mask equal to the base
  logic        end_match;                // bits above the mask equal to the end
  logic        last_match;               // bits under the mask equal to the end
  logic        low_borrow;
  logic        inside_window;
  logic        transport_valid;
  logic        queue_write;

  assign capture_word = {capture_high, capture_low};
  assign capture_time = capture_word[47:0];

  // Kept when (t - base) mod 2^48 <= 2^(k+1) - 2, which is the two-sided distance rule around the pulse.
  // The subtract is split at the mask edge so that no carry runs into a wide reduction. The upper part
  // of the offset is zero when t matches the base there, or matches the end (base + mask) after a
  // borrow from the lower part. The lower part is all ones exactly when t matches the end there.
  assign base_match      = ~|((capture_time ^ window_base) & ~window_mask);
  assign end_match       = ~|((capture_time ^ window_end) & ~window_mask);
  assign last_match      = ~|((capture_time ^ window_end) & window_mask);
  assign low_borrow      = (capture_time & window_mask) < (window_base & window_mask);
  assign inside_window   = (low_borrow ? end_match : base_match) & ~last_match;
  assign transport_valid = capture_valid & ~flush;
  assign queue_write     = transport_valid & (inside_window | ~window_valid);
  assign event_read      = transport_valid;
  assign window_drop     = transport_valid & window_valid & ~inside_window;

  // HEAD QUEUE
  // A pop is only recorded at its edge, and the entries move up one edge later, so the merge's
  // late pop drives flops only and never the data selects. Meanwhile the merge sees the second entry
  // if it holds the next event, and otherwise the first, so that the compares do not switch to a
  // stale word after a lone event leaves. The choice is registered with the pop because the queue
  // count on the select put it on the merge's one-cycle compare.
  // Entries load from flops alone, and a capture that the window check drops is stored unmarked.
  logic        popped;                     // first entry left at the last edge
  logic        show_second;                // popped, and the second entry holds the next event
  logic        second_next;
  logic [2:0]  kept;                       // entries held once the pop is carried out
  logic [63:0] first_data;
  logic [63:0] second_data;
  logic [63:0] back_entry [3];
  logic [1:0]  back_read;
  logic [1:0]  back_write;
  logic        head_clk;
  logic        first_load;
  logic        second_load;
  logic        back_take;
  logic        back_store;

  assign kept        = stored - 3'(popped);
  assign head_valid  = (kept != 3'd0) & ~flush;
  assign head_data   = show_second ? second_data : first_data;
  assign second_next = (kept > 3'd1) | ((kept == 3'd1) & queue_write);
  assign back_take   = popped & (stored > 3'd2);
  assign back_store  = kept > 3'd1;
  assign first_load  = show_second | (capture_valid & (kept == 3'd0));
  assign second_load = back_take | (capture_valid & (kept == 3'd1));

  tof_clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (first_load | second_load),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      first_data  <= '0;
      second_data <= '0;
    end else begin
      if (first_load) begin
        first_data <= (kept == 3'd0) ? capture_word : second_data;
      end
      if (second_load) begin
        second_data <= (kept == 3'd1) ? capture_word : back_entry[back_read];
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : gen_entry
    logic        entry_clk;
    logic [63:0] entry_data;

    tof_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (capture_valid & back_store & (back_write == 2'(i))),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= capture_word;
      end
    end

    assign back_entry[i] = entry_data;
  end

  // POINTERS AND CREDITS
  logic [2:0] credits_held;

  assign credits_held = credits - 3'(buffer_read) + 3'(credit_refund);

  // A window drop returns its credit one edge late to keep the subtract out of the credit path
  always_ff @(posedge core_unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_refund <= 1'b0;
    end else begin
      credit_refund <= window_drop;
    end
  end

  always_ff @(posedge core_unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      popped      <= 1'b0;
      show_second <= 1'b0;
      stored      <= '0;
      back_read   <= '0;
      back_write  <= '0;
      credits     <= 3'(QUEUE_DEPTH);
    end else if (flush) begin
      popped      <= 1'b0;
      show_second <= 1'b0;
      stored      <= '0;
      back_read   <= '0;
      back_write  <= '0;
      credits     <= 3'(QUEUE_DEPTH);
    end else begin
      popped      <= head_pop;
      show_second <= head_pop & second_next;
      stored      <= kept + 3'(queue_write);
      credits     <= credits_held + 3'(head_pop);
      if (back_take) begin
        back_read <= (back_read == 2'd2) ? 2'd0 : back_read + 2'd1;
      end
      if (queue_write & back_store) begin
        back_write <= (back_write == 2'd2) ? 2'd0 : back_write + 2'd1;
      end
    end
  end

  // ASSERTIONS
  // Checked from the edge after the first sampled core reset, because the state is arbitrary before it
  logic       reset_seen = 1'b0;
  logic [3:0] drop_gray_seen = '0;     // drop count as last changed, and core cycles since
  int         drop_stable = 0;

  always @(posedge core_clk) begin
    if (drop_gray != drop_gray_seen) begin
      drop_gray_seen <= drop_gray;
      drop_stable <= 0;
    end else if (drop_stable < 8) begin
      drop_stable <= drop_stable + 1;
    end
  end

  always @(posedge core_clk) begin
    reset_seen <= reset_seen | ~core_rst_n;
    if (core_rst_n && reset_seen) begin
      assert (!(head_pop && !head_valid))
      else $error("link %0d: head_pop without head_valid", LINK);
      assert (!(capture_valid && !flush && kept > 3'd4))
      else $error("link %0d: capture with the head queue full", LINK);
      assert (show_second == (popped && stored > 3'd1))
      else $error("link %0d: second entry shown without the next event", LINK);
      assert (drop_stable < 6 || drop_gray_previous == drop_gray_seen)
      else $error("link %0d: drop count not counted six core cycles after it settled", LINK);
    end
  end

  // A closed gate must only hold registers whose inputs equal their outputs
  logic link_reset_seen = 1'b0;

  always @(posedge link_clk) begin
    link_reset_seen <= link_reset_seen | ~link_core_rst_n;
    if (link_reset_seen) begin
      assert (!link_hold_rst_n || !link_core_rst_n || test_mode || link_valid || input_valid
              || write_gray != read_gray_link || read_gray == read_gray_link)
      else $error("link %0d: read pointer changed behind its closed gate", LINK);
      assert (drop_parity == ^drop_gray)
      else $error("link %0d: drop parity flag out of step with the drop count", LINK);
    end
  end

endmodule
