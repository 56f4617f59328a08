// Output FIFO and register file against the copies before their gates were narrowed, from reset, on one clock.
module fifo_gating_equiv (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fifo_write,
  input  logic [63:0] fifo_data,
  input  logic        out_ready
);

  typedef struct packed {
    logic        out_valid;
    logic [63:0] out_data;
    logic        credit_pop;
  } fifo_outputs;

  logic test_mode;
  logic started = 1'b0;

  assign test_mode = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // DESIGNS
  fifo_outputs previous_out;
  fifo_outputs revised_out;

  tof_output_fifo_previous u_previous (
    .*,
    .out_valid  (previous_out.out_valid),
    .out_data   (previous_out.out_data),
    .credit_pop (previous_out.credit_pop)
  );

  tof_output_fifo u_revised (
    .*,
    .out_valid  (revised_out.out_valid),
    .out_data   (revised_out.out_data),
    .credit_pop (revised_out.credit_pop)
  );

  // ENVIRONMENT
  // The merge's credits never let a word reach a full FIFO
  always_comb begin
    assume (core_clk);
    if (!started) begin
      assume (!core_rst_n);
    end
    assume (!fifo_write || u_previous.count != 5'd16);
  end

  // PORTS
  always_comb begin
    assert (revised_out == previous_out);
  end

  // COVERAGE
  always_comb begin
    cover (fifo_write && !u_revised.stored && !u_revised.out_valid);
    cover (fifo_write && !u_revised.stored && u_revised.out_valid && !out_ready);
    cover (u_revised.count == 5'd16);
  end

`ifdef INDUCTION
  // INDUCTION INVARIANTS
  // Pointers and flags are equal, and so is every entry that holds a word
  logic [15:0] live;

  for (genvar k = 0; k < 16; k++) begin : g_live
    logic [3:0] offset;

    assign offset  = 4'(k) - u_revised.read_index;
    assign live[k] = u_revised.count[4] || 5'(offset) < u_revised.count;
  end

  always_comb begin
    assert (u_revised.write_index == u_previous.write_index);
    assert (u_revised.read_index == u_previous.read_index);
    assert (u_revised.count == u_previous.count);
    assert (u_revised.count <= 5'd16);
    assert (4'(u_revised.count) == u_revised.write_index - u_revised.read_index);
    assert (u_revised.out_valid == u_previous.out_valid);
    assert (u_revised.credit_pop == u_previous.credit_pop);
    assert (u_revised.out_data == u_previous.out_data);
    for (int k = 0; k < 16; k++) begin
      assert (!live[k] || u_revised.entry[k] == u_previous.entry[k]);
    end
  end
`endif

endmodule

module control_gating_equiv (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic        newest_valid,
  input  logic [47:0] newest_time,
  input  logic [15:0] newest_id,
  input  logic [31:0] cnt_data,
  input  logic        tab_done,
  input  logic [63:0] tab_rdata
);

  typedef struct packed {
    logic        ack;
    logic [31:0] ack_rdata;
    logic [1:0]  ack_status;
    logic [5:0]  window_log2;
    logic        bist_start;
    logic [4:0]  cnt_addr;
    logic        tab_req;
    logic        tab_write;
    logic [10:0] tab_addr;
    logic [63:0] tab_wdata;
  } register_outputs;

  logic test_mode;
  logic started = 1'b0;

  assign test_mode = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // DESIGNS
  register_outputs previous_out;
  register_outputs revised_out;

  tof_registers_previous u_previous (
    .*,
    .ack         (previous_out.ack),
    .ack_rdata   (previous_out.ack_rdata),
    .ack_status  (previous_out.ack_status),
    .window_log2 (previous_out.window_log2),
    .bist_start  (previous_out.bist_start),
    .cnt_addr    (previous_out.cnt_addr),
    .tab_req     (previous_out.tab_req),
    .tab_write   (previous_out.tab_write),
    .tab_addr    (previous_out.tab_addr),
    .tab_wdata   (previous_out.tab_wdata)
  );

  tof_registers u_revised (
    .*,
    .ack         (revised_out.ack),
    .ack_rdata   (revised_out.ack_rdata),
    .ack_status  (revised_out.ack_status),
    .window_log2 (revised_out.window_log2),
    .bist_start  (revised_out.bist_start),
    .cnt_addr    (revised_out.cnt_addr),
    .tab_req     (revised_out.tab_req),
    .tab_write   (revised_out.tab_write),
    .tab_addr    (revised_out.tab_addr),
    .tab_wdata   (revised_out.tab_wdata)
  );

  // ENVIRONMENT
  // Every other input is free in every cycle, the ring's request and the table's answer included
  always_comb begin
    assume (core_clk);
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // PORTS
  always_comb begin
    assert (revised_out == previous_out);
  end

  // COVERAGE
  always_comb begin
    cover (u_revised.state == 3'd4 && revised_out.ack_status == 2'd1 && revised_out.window_log2 == 6'd45);
    cover (u_revised.state == 3'd3 && tab_done);
  end

`ifdef INDUCTION
  // INDUCTION INVARIANTS
  // Every register is equal in both copies, and the handshake is only armed once it has settled
  always_comb begin
    assert (u_revised.settle == u_previous.settle);
    assert (u_revised.armed == u_previous.armed);
    assert (u_revised.state == u_previous.state);
    assert (u_revised.request_seen == u_previous.request_seen);
    assert (u_revised.u_req_sync.stage[0] == u_previous.u_req_sync.stage[0]);
    assert (u_revised.request_write == u_previous.request_write);
    assert (u_revised.request_address == u_previous.request_address);
    assert (u_revised.request_data == u_previous.request_data);
    assert (u_revised.table_address == u_previous.table_address);
    assert (u_revised.table_wdata_lo == u_previous.table_wdata_lo);
    assert (u_revised.table_wdata_hi == u_previous.table_wdata_hi);
    assert (u_revised.table_rdata_hi == u_previous.table_rdata_hi);
    assert (!u_revised.armed || u_revised.settle == 2'b11);
    assert (u_revised.settle != 2'b10);
  end
`endif

endmodule
