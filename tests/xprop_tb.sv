`timescale 1ns/1ps

module xprop_tb;

  // CLOCKS

  localparam realtime CORE_HALF = 4.255;
  localparam realtime LINK_HALF = 8.0;
  localparam realtime RING_HALF = 25.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] link_clk = '0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // The link clocks are asynchronous, so each starts at its own phase.
  for (genvar i = 0; i < 4; i++) begin : g_link_clock
    initial begin
      #(1.3 + 3.1 * i);
      forever #(LINK_HALF) link_clk[i] = ~link_clk[i];
    end
  end

  // RESETS AND INPUTS

  logic       core_rst_n = 1'b0;
  logic [3:0] link_rst_n = '0;
  logic       ring_rst_n = 1'b0;

  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data  = '0;

  logic        out_valid;
  logic [63:0] out_data;
  logic [3:0]  link_overflow;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [15:0] scan_out;

  // DESIGN

  malanga_tof dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .link0_clk      (link_clk[0]),
    .link0_rst_n    (link_rst_n[0]),
    .link0_valid    (1'b0),
    .link0_data     (64'd0),
    .link0_overflow (link_overflow[0]),
    .link1_clk      (link_clk[1]),
    .link1_rst_n    (link_rst_n[1]),
    .link1_valid    (1'b0),
    .link1_data     (64'd0),
    .link1_overflow (link_overflow[1]),
    .link2_clk      (link_clk[2]),
    .link2_rst_n    (link_rst_n[2]),
    .link2_valid    (1'b0),
    .link2_data     (64'd0),
    .link2_overflow (link_overflow[2]),
    .link3_clk      (link_clk[3]),
    .link3_rst_n    (link_rst_n[3]),
    .link3_valid    (1'b0),
    .link3_data     (64'd0),
    .link3_overflow (link_overflow[3]),
    .pulse_valid    (1'b0),
    .pulse_time     (48'd0),
    .pulse_id       (16'd0),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // UNKNOWN MONITOR

  logic armed = 1'b0;
  int   samples = 0;
  int   unknowns = 0;
  string phase = "power-up";

  always begin
    #1;
    if (armed) begin
      samples++;
      // Reduction XOR rather than $isunknown, which Icarus gets wrong on a concatenation.
      if ((^{out_valid, link_overflow, ring_out_valid, scan_out}) === 1'bx) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("XPROP unknown at %0t after %s: out_valid=%b link_overflow=%b ring_out_valid=%b scan_out=%h",
                   $time, phase, out_valid, link_overflow, ring_out_valid, scan_out);
        end
      end
    end
  end

  // RING READ

  int answers = 0;

  task automatic ring_read_id();
    logic [7:0] reply [8];

    // A read of register 0x00 (ID) at hop 0 is eight zero bytes.
    @(negedge ring_clk);
    for (int b = 0; b < 8; b++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = 8'h00;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    // Access bound is 24 ring cycles after the last byte, so 40 is ample.
    for (int cycle = 0; cycle < 40 && ring_out_valid !== 1'b1; cycle++) begin
      @(negedge ring_clk);
    end
    if (ring_out_valid !== 1'b1) begin
      $display("XPROP no ring answer after %s", phase);
    end else begin
      for (int b = 0; b < 8; b++) begin
        reply[b] = ring_out_data;
        @(negedge ring_clk);
      end
      answers++;
      $display("XPROP ring answer after %s: command %h status %h data %h%h%h%h",
               phase, reply[0], reply[7], reply[6], reply[5], reply[4], reply[3]);
    end
  endtask

  // SEQUENCE

  // Resets are numbered rather than named because Icarus fails a case on a string.
  localparam int CORE = 0;
  localparam int RING = 5;

  task automatic pulse_reset(input int which, input realtime low_time);
    @(negedge core_clk);
    if (which == CORE) begin
      phase = "core_rst_n";
      core_rst_n = 1'b0;
    end else if (which == RING) begin
      phase = "ring_rst_n";
      ring_rst_n = 1'b0;
    end else begin
      phase = $sformatf("link%0d_rst_n", which - 1);
      link_rst_n[which - 1] = 1'b0;
    end
    $display("XPROP %s low for %0.1f ns", phase, low_time);
    #(low_time);
    core_rst_n = 1'b1;
    link_rst_n = '1;
    ring_rst_n = 1'b1;
    #2000;
  endtask

  // Minimum low times are 200 ns for the core, 64 ns for a link and 150 ns for the ring,
  // and each reset here is held about twice as long.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    phase = "all resets";
    #400;
    core_rst_n = 1'b1;
    link_rst_n = '1;
    ring_rst_n = 1'b1;
    armed = 1'b1;
    $display("XPROP armed at %0d ps", $rtoi($realtime * 1000.0));
    #2000;
    ring_read_id();

    pulse_reset(CORE, 400);
    for (int link = 0; link < 4; link++) begin
      pulse_reset(1 + link, 130);
    end
    pulse_reset(RING, 300);
    ring_read_id();

    $display("XPROP %0d samples, %0d unknown, %0d of 2 ring answers", samples, unknowns, answers);
    if (unknowns == 0 && answers == 2 && samples > 10000) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

  // Stop a hung run with a failure rather than letting the time-out decide.
  initial begin
    #100000;
    $display("XPROP FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
