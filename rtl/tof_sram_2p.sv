// Two-port 512x32 SRAM with its BIST pins and enable checks.
module tof_sram_2p (
  input  logic        test_mode,

  // PORT A
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,

  // PORT B
  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,

  // BIST
  input  logic        bist_en,
  input  logic        bist_clk,
  input  logic        bist_rst_n,              // reset of the registers behind the BIST pins
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [8:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr,
  input  logic [31:0] bist_b_din
);

  logic a_men_pin;
  logic b_men_pin;
  logic bist_a_men_pin;
  logic bist_b_men_pin;

  // ENABLES
  assign a_men_pin      = a_men & ~test_mode;
  assign b_men_pin      = b_men & ~test_mode;
  assign bist_a_men_pin = bist_a_men & ~test_mode;
  assign bist_b_men_pin = bist_b_men & ~test_mode;

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (a_clk),
    .A_MEN       (a_men_pin),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men_pin),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men_pin),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men_pin),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // ENABLE ASSERTIONS
  // Every instance forms MEN from REN and WEN or ties one of them high, so the functional checks
  // need no reset.
  always @(posedge a_clk) begin
    assert (!a_men_pin || a_ren || a_wen)
    else $error("tof_sram_2p %m: A_MEN high without A_REN or A_WEN");
  end

  always @(posedge b_clk) begin
    assert (!b_men_pin || b_ren || b_wen)
    else $error("tof_sram_2p %m: B_MEN high without B_REN or B_WEN");
  end

  // The BIST pins come straight from registers that are arbitrary until their reset has been
  // sampled, so these checks start at the edge after it.
  logic reset_seen = 1'b0;

  always @(posedge bist_clk) begin
    reset_seen <= reset_seen | ~bist_rst_n;
    if (bist_rst_n && reset_seen) begin
      assert (!bist_a_men_pin || bist_a_ren || bist_a_wen)
      else $error("tof_sram_2p %m: A_BIST_MEN high without A_BIST_REN or A_BIST_WEN");
      assert (!bist_b_men_pin || bist_b_ren || bist_b_wen)
      else $error("tof_sram_2p %m: B_BIST_MEN high without B_BIST_REN or B_BIST_WEN");
    end
  end

endmodule
