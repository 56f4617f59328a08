// Reset synchroniser with asynchronous assertion and synchronous release.
module tof_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,      // raw, asynchronous
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan controls the reset straight from the pin
  assign rst_n_sync = test_mode ? rst_n : stage[STAGES-1];

endmodule
