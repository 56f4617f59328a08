// Activity dump of the design under the testbench, for the power workloads.
module power_harness;

  malanga_tof_tb bench ();

  // WINDOW PROBE
  // The RTL run prints the BIST windows, since the testbench gives none: the BUSY span and each pass.
`ifdef POWER_RTL
  initial begin
    @(posedge bench.dut.u_mbist.busy);
    $display("FIGURE bist_start_ns %0.3f", $realtime);
    @(negedge bench.dut.u_mbist.busy);
    $display("FIGURE bist_end_ns %0.3f", $realtime);
  end

  initial begin
    @(posedge bench.dut.u_mbist.bank_bist_en);
    $display("FIGURE bist_banks_start_ns %0.3f", $realtime);
    @(negedge bench.dut.u_mbist.bank_bist_en);
    $display("FIGURE bist_banks_end_ns %0.3f", $realtime);
  end

  initial begin
    @(posedge bench.dut.u_mbist.link_bist_en);
    $display("FIGURE bist_links_start_ns %0.3f", $realtime);
    @(negedge bench.dut.u_mbist.link_bist_en);
    $display("FIGURE bist_links_end_ns %0.3f", $realtime);
  end
`endif

  // ACTIVITY DUMP
  real   from_ns;
  real   to_ns;
  string vcd_file;

  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("POWER FAIL: +power_from_ns and +power_to_ns must give a window");
        $finish;
      end
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      $display("POWER dump from %0.3f", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER dump to %0.3f", $realtime);
      $finish;
    end
  end

endmodule
