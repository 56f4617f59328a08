// Core reset synchroniser with synchronous assertion and release.
module tof_core_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,      // raw core reset pin
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [STAGES-1:0] stage;

  // The raw reset is the data input, so these flops take no asynchronous clear.
  // An asynchronous clear here could reach the table's enable flops mid-cycle.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n};
  end

  assign rst_n_sync = test_mode ? rst_n : stage[STAGES-1];

endmodule
