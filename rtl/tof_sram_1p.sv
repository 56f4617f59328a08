// Single-port 512x64 SRAM with its BIST pins and enable checks.
module tof_sram_1p (
  input  logic        test_mode,

  // FUNCTIONAL PORT
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,

  // BIST
  input  logic        bist_en,
  input  logic        bist_clk,
  input  logic        bist_rst_n,              // reset of the registers behind the BIST pins
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic men_pin;
  logic bist_men_pin;

  // ENABLES
  assign men_pin      = men & ~test_mode;
  assign bist_men_pin = bist_men & ~test_mode;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men_pin),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men_pin),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ENABLE ASSERTIONS
  // Every instance forms MEN from REN and WEN, so the functional check needs no reset
  always @(posedge clk) begin
    assert (!men_pin || ren || wen)
    else $error("tof_sram_1p %m: A_MEN high without A_REN or A_WEN");
  end

  // The BIST pins come straight from registers that are arbitrary until their reset has been
  // sampled, so this check starts at the edge after it
  logic reset_seen = 1'b0;

  always @(posedge bist_clk) begin
    reset_seen <= reset_seen | ~bist_rst_n;
    if (bist_rst_n && reset_seen) begin
      assert (!bist_men_pin || bist_ren || bist_wen)
      else $error("tof_sram_1p %m: A_BIST_MEN high without A_BIST_REN or A_BIST_WEN");
    end
  end

endmodule
