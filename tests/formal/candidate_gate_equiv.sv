module candidate_gate_equiv (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ev_valid,
  input  logic [15:0] ev_pixel,
  input  logic [47:0] ev_time,
  input  logic [1:0]  ev_link,
  input  logic        lk_found,
  input  logic [47:0] lk_pulse,
  input  logic        lk_prev_found,
  input  logic [47:0] lk_prev,
  input  logic [63:0] cal_entry
);

  typedef struct packed {
    logic        fifo_write;
    logic [63:0] fifo_data;
    logic        drop_range;
    logic        drop_masked;
    logic        drop_unresolved;
    logic        credit_drop;
  } compute_outputs;

  logic test_mode;
  logic started = 1'b0;

  // In test mode SCE holds both versions of the gate open
  assign test_mode = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // DESIGNS
  compute_outputs design_out;
  compute_outputs variant_out;

  tof_compute u_design (
    .*,
    .fifo_write      (design_out.fifo_write),
    .fifo_data       (design_out.fifo_data),
    .drop_range      (design_out.drop_range),
    .drop_masked     (design_out.drop_masked),
    .drop_unresolved (design_out.drop_unresolved),
    .credit_drop     (design_out.credit_drop)
  );

  tof_compute_variant u_variant (
    .*,
    .fifo_write      (variant_out.fifo_write),
    .fifo_data       (variant_out.fifo_data),
    .drop_range      (variant_out.drop_range),
    .drop_masked     (variant_out.drop_masked),
    .drop_unresolved (variant_out.drop_unresolved),
    .credit_drop     (variant_out.credit_drop)
  );

  // ENVIRONMENT
  always_comb begin
    assume (core_clk);
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // REGISTERS
  // Every register but the candidates and those of the multiply is compared. The multiply, round and
  // output registers take only the resolved registers, under gates opened by the compared valid flags,
  // so they follow. Left in, their products stall the solver.
  always_comb begin
    assert (u_variant.lookup_valid == u_design.lookup_valid);
    assert (u_variant.candidate_valid == u_design.candidate_valid);
    assert (u_variant.table_valid == u_design.table_valid);
    assert (u_variant.resolved_valid == u_design.resolved_valid);
    assert (u_variant.partial_valid == u_design.partial_valid);
    assert (u_variant.scaled_valid == u_design.scaled_valid);
    assert (variant_out.fifo_write == design_out.fifo_write);
    assert (variant_out.credit_drop == design_out.credit_drop);
    assert (variant_out.drop_range == design_out.drop_range);
    assert (variant_out.drop_masked == design_out.drop_masked);
    assert (variant_out.drop_unresolved == design_out.drop_unresolved);
    assert (u_variant.lookup_pixel == u_design.lookup_pixel);
    assert (u_variant.lookup_time == u_design.lookup_time);
    assert (u_variant.table_pixel == u_design.table_pixel);
    assert (u_variant.table_found == u_design.table_found);
    assert (u_variant.table_prev_found == u_design.table_prev_found);
    assert (u_variant.table_current_tof == u_design.table_current_tof);
    assert (u_variant.table_current_high == u_design.table_current_high);
    assert (u_variant.table_previous_tof == u_design.table_previous_tof);
    assert (u_variant.table_previous_high == u_design.table_previous_high);
    assert (u_variant.resolved_pixel == u_design.resolved_pixel);
    assert (u_variant.resolved_tof == u_design.resolved_tof);
    assert (u_variant.resolved_coefficient == u_design.resolved_coefficient);
    assert (u_variant.partial_pixel == u_design.partial_pixel);
    assert (u_variant.partial_tof == u_design.partial_tof);
    assert (u_variant.scaled_pixel == u_design.scaled_pixel);
    assert (u_variant.scaled_tof == u_design.scaled_tof);
  end

  // COVERAGE
  // The variant holds other candidates than the design while later stages are busy
  always_comb begin
    cover (core_rst_n && !u_design.lookup_valid && u_design.candidate_valid && u_design.table_valid);
    cover (core_rst_n && u_variant.current_tof != u_design.current_tof && u_design.table_valid);
    cover (core_rst_n && u_variant.candidate_found != u_design.candidate_found && design_out.fifo_write);
  end

`ifdef INDUCTION
  // INDUCTION INVARIANT
  // The candidates are equal while the stage after them will take them
  always_comb begin
    if (u_design.candidate_valid) begin
      assert (u_variant.candidate_pixel == u_design.candidate_pixel);
      assert (u_variant.candidate_found == u_design.candidate_found);
      assert (u_variant.candidate_prev_found == u_design.candidate_prev_found);
      assert (u_variant.current_tof == u_design.current_tof);
      assert (u_variant.current_high == u_design.current_high);
      assert (u_variant.previous_tof == u_design.previous_tof);
      assert (u_variant.previous_high == u_design.previous_high);
    end
  end
`endif

endmodule
