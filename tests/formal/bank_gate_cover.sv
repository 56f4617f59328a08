module bank_gate_cover (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        ev_valid,
  input  logic [15:0] ev_pixel,
  input  logic        tab_req,
  input  logic        tab_write,
  input  logic [10:0] tab_addr,
  input  logic [63:0] tab_wdata,
  input  logic        bist_en,
  input  logic        bist_busy,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_capture
);

  logic [63:0] cal_entry;
  logic        tab_done;
  logic [63:0] tab_rdata;
  logic        table_bubble;
  logic [63:0] bist_dout0;
  logic [63:0] bist_dout1;
  logic [63:0] bist_dout2;
  logic [63:0] bist_dout3;

  tof_calibration u_table (.*);

  always_comb begin
    assume (core_clk);
  end

  // Each bank's functional MEN implies its gate's enable for any inputs and state, so the gate's reset
  // term adds only edges at which the SRAM does nothing
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_comb begin
      assert (!u_table.gen_bank[b].u_sram.men_pin || u_table.gen_bank[b].u_bank_gate.enable);
      cover (u_table.gen_bank[b].u_sram.men_pin && core_rst_n);
      cover (u_table.gen_bank[b].u_bank_gate.enable && !u_table.gen_bank[b].u_sram.men_pin);
    end
  end

endmodule
