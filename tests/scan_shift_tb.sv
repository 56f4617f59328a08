`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 40;
  localparam int CYCLES = 700 + WINDOW + 20;
  localparam realtime PERIOD = 40.0;

  // CLOCKS
  // Every clock runs at the shift period and in phase, because no chain crosses a domain.

  logic clock = 1'b0;

  always #(PERIOD / 2) clock = ~clock;

  // STIMULUS
  // 0011 repeated six times, then a single one four cycles later, then zeros.

  function automatic logic pattern_bit(int cycle);
    if (cycle < 24) begin
      return cycle[1];
    end
    return cycle == 28;
  endfunction

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] observed [CYCLES];

  // DESIGN

  malanga_tof dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .link0_clk      (clock),
    .link0_rst_n    (1'b1),
    .link0_valid    (1'b0),
    .link0_data     (64'd0),
    .link0_overflow (),
    .link1_clk      (clock),
    .link1_rst_n    (1'b1),
    .link1_valid    (1'b0),
    .link1_data     (64'd0),
    .link1_overflow (),
    .link2_clk      (clock),
    .link2_rst_n    (1'b1),
    .link2_valid    (1'b0),
    .link2_data     (64'd0),
    .link2_overflow (),
    .link3_clk      (clock),
    .link3_rst_n    (1'b1),
    .link3_valid    (1'b0),
    .link3_data     (64'd0),
    .link3_overflow (),
    .pulse_valid    (1'b0),
    .pulse_time     (48'd0),
    .pulse_id       (16'd0),
    .out_valid      (),
    .out_data       (),
    .out_ready      (1'b0),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT
  // Sample and drive 5 ns into the low phase, so sample k holds what k rising edges left at the chain end.

  initial begin
    #5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      observed[cycle] = scan_out;
      scan_in = {CHAINS{pattern_bit(cycle)}};
      #(PERIOD);
    end

    // MATCH
    for (int chain = 0; chain < CHAINS; chain++) begin
      int seen;
      bit inverted;

      seen = -1;
      for (int offset = 0; offset + WINDOW <= CYCLES && seen < 0; offset++) begin
        bit same;
        bit opposite;

        same = 1'b1;
        opposite = 1'b1;
        for (int cycle = 0; cycle < WINDOW; cycle++) begin
          same &= observed[offset + cycle][chain] === pattern_bit(cycle);
          opposite &= observed[offset + cycle][chain] === !pattern_bit(cycle);
        end
        if (same || opposite) begin
          seen = offset;
          inverted = opposite;
        end
      end

      if (seen < 0) begin
        $display("SCAN chain %0d unseen", chain);
      end else begin
        $display("SCAN chain %0d seen %0d %s", chain, seen, inverted ? "inverted" : "true");
      end
    end
    $finish;
  end

endmodule
