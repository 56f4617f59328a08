module mbist_address_equiv (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        start,
  input  logic [63:0] bank_dout0,
  input  logic [63:0] bank_dout1,
  input  logic [63:0] bank_dout2,
  input  logic [63:0] bank_dout3,
  input  logic [31:0] link_dout_low0,
  input  logic [31:0] link_dout_high0,
  input  logic [31:0] link_dout_low1,
  input  logic [31:0] link_dout_high1,
  input  logic [31:0] link_dout_low2,
  input  logic [31:0] link_dout_high2,
  input  logic [31:0] link_dout_low3,
  input  logic [31:0] link_dout_high3
);

  typedef struct packed {
    logic        busy;
    logic        done;
    logic [11:0] fail;
    logic        bist_hold;
    logic        bank_bist_en;
    logic        link_bist_en;
    logic        bank_men;
    logic        bank_wen;
    logic        bank_ren;
    logic [8:0]  bank_addr;
    logic        bank_value;
    logic        bank_capture;
    logic        link_a_men;
    logic        link_a_wen;
    logic [8:0]  link_a_addr;
    logic        link_a_value;
    logic        link_b_men;
    logic        link_b_ren;
    logic [8:0]  link_b_addr;
    logic        link_capture;
  } engine_outputs;

  logic test_mode;
  logic started = 1'b0;

  // In test mode the SRAMs are held disabled
  assign test_mode = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // DESIGNS
  engine_outputs design_out;
  engine_outputs variant_out;

  tof_mbist u_design (
    .*,
    .busy         (design_out.busy),
    .done         (design_out.done),
    .fail         (design_out.fail),
    .bist_hold    (design_out.bist_hold),
    .bank_bist_en (design_out.bank_bist_en),
    .link_bist_en (design_out.link_bist_en),
    .bank_men     (design_out.bank_men),
    .bank_wen     (design_out.bank_wen),
    .bank_ren     (design_out.bank_ren),
    .bank_addr    (design_out.bank_addr),
    .bank_value   (design_out.bank_value),
    .bank_capture (design_out.bank_capture),
    .link_a_men   (design_out.link_a_men),
    .link_a_wen   (design_out.link_a_wen),
    .link_a_addr  (design_out.link_a_addr),
    .link_a_value (design_out.link_a_value),
    .link_b_men   (design_out.link_b_men),
    .link_b_ren   (design_out.link_b_ren),
    .link_b_addr  (design_out.link_b_addr),
    .link_capture (design_out.link_capture)
  );

  tof_mbist_variant u_variant (
    .*,
    .busy         (variant_out.busy),
    .done         (variant_out.done),
    .fail         (variant_out.fail),
    .bist_hold    (variant_out.bist_hold),
    .bank_bist_en (variant_out.bank_bist_en),
    .link_bist_en (variant_out.link_bist_en),
    .bank_men     (variant_out.bank_men),
    .bank_wen     (variant_out.bank_wen),
    .bank_ren     (variant_out.bank_ren),
    .bank_addr    (variant_out.bank_addr),
    .bank_value   (variant_out.bank_value),
    .bank_capture (variant_out.bank_capture),
    .link_a_men   (variant_out.link_a_men),
    .link_a_wen   (variant_out.link_a_wen),
    .link_a_addr  (variant_out.link_a_addr),
    .link_a_value (variant_out.link_a_value),
    .link_b_men   (variant_out.link_b_men),
    .link_b_ren   (variant_out.link_b_ren),
    .link_b_addr  (variant_out.link_b_addr),
    .link_capture (variant_out.link_capture)
  );

  // ENVIRONMENT
  always_comb begin
    assume (core_clk);
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // PORTS
  // The addresses may differ only while their enables are low, when the SRAMs ignore them
  engine_outputs design_masked;
  engine_outputs variant_masked;

  always_comb begin
    design_masked  = design_out;
    variant_masked = variant_out;
    if (!design_out.bank_men) begin
      design_masked.bank_addr  = '0;
      variant_masked.bank_addr = '0;
    end
    if (!design_out.link_a_men) begin
      design_masked.link_a_addr  = '0;
      variant_masked.link_a_addr = '0;
    end
    if (!design_out.link_b_men) begin
      design_masked.link_b_addr  = '0;
      variant_masked.link_b_addr = '0;
    end
    assert (variant_masked == design_masked);
  end

  // COVERAGE
  always_comb begin
    cover (design_out.bank_men && design_out.bank_addr == 9'd1);
    cover (!design_out.bank_men && design_out.bank_bist_en && variant_out.bank_addr != design_out.bank_addr);
  end

`ifdef INDUCTION
  // INDUCTION INVARIANTS
  // The variant's address differs in bit 1 after an odd number of guard or drain edges
  localparam logic [2:0] MARCH_BANKS = 3'd2;
  localparam logic [2:0] MARCH_LINKS = 3'd4;
  localparam logic [1:0] RUN         = 2'd1;

  logic toggled;

  assign toggled = (u_design.phase == MARCH_BANKS || u_design.phase == MARCH_LINKS) && u_design.step != RUN
                   && u_design.wait_count[0];

  always_comb begin
    assert (u_variant.phase == u_design.phase);
    assert (u_variant.step == u_design.step);
    assert (u_variant.wait_count == u_design.wait_count);
    assert (u_variant.element == u_design.element);
    assert (u_variant.operation == u_design.operation);
    assert (u_variant.gap == u_design.gap);
    assert (u_variant.address == (u_design.address ^ {7'd0, toggled, 1'b0}));
    assert (u_variant.data_value == u_design.data_value);
    assert (u_variant.read_stage1 == u_design.read_stage1);
    assert (u_variant.read_stage2 == u_design.read_stage2);
    assert (u_variant.read_stage3 == u_design.read_stage3);
    assert (u_variant.bank_stage1 == u_design.bank_stage1);
    assert (u_variant.bank_stage2 == u_design.bank_stage2);
    assert (u_variant.bank_stage3 == u_design.bank_stage3);
    assert (u_variant.link_stage1 == u_design.link_stage1);
    assert (u_variant.link_stage2 == u_design.link_stage2);
    assert (u_variant.expect_stage1 == u_design.expect_stage1);
    assert (u_variant.expect_stage2 == u_design.expect_stage2);
    assert (u_variant.expect_stage3 == u_design.expect_stage3);
    assert (!design_out.bank_men || !design_out.link_a_men);
    assert (u_design.phase <= 3'd5);
    assert (u_design.step != RUN || ((u_design.phase == MARCH_BANKS || u_design.phase == MARCH_LINKS)
                                     && u_design.wait_count == 4'd0));
  end
`endif

endmodule
