// Sixteen-word output FIFO in flops with the registered output port.
module tof_output_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        fifo_write,
  input  logic [63:0] fifo_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        credit_pop
);

  // CONTROL

  logic [63:0] entry [16];
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [4:0]  count;
  logic        stored;
  logic        load;
  logic        bypass;
  logic        store;
  logic        pop;

  // A word that finds the FIFO empty goes straight to the port register, which keeps the latency at one edge.
  assign stored = count != 5'd0;
  assign load   = (~out_valid | out_ready) & (stored | fifo_write);
  assign bypass = load & ~stored;
  assign store  = fifo_write & ~bypass;
  assign pop    = load & stored;

  // CLOCK GATES

  logic unit_clk;
  logic port_clk;

  tof_clock_gate u_unit_gate (
    .clk       (core_clk),
    .enable    (fifo_write | load | (out_valid & out_ready) | credit_pop),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  tof_clock_gate u_port_gate (
    .clk       (core_clk),
    .enable    (load),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  // ENTRIES

  // The entry at the write index is free whenever a word arrives, so it takes the word even when
  // the word goes straight to the port register. That keeps out_ready off the entry gates. Only
  // a word that finds the FIFO and the port register both empty is certain to go straight, and
  // it leaves the entries alone.
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic entry_clk;

    tof_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (fifo_write && (stored || out_valid) && write_index == 4'(k)),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic [63:0] word;

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        word <= '0;
      end else begin
        word <= fifo_data;
      end
    end

    assign entry[k] = word;
  end

  // POINTERS

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      write_index <= store ? write_index + 4'd1 : write_index;
      read_index  <= pop ? read_index + 4'd1 : read_index;
      count       <= count + 5'(store) - 5'(pop);
    end
  end

  // PORT REGISTER

  // The credit goes back one edge after the word reaches the port register, to keep out_ready off the merge's path.
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid  <= 1'b0;
      credit_pop <= 1'b0;
    end else begin
      out_valid  <= load | (out_valid & ~out_ready);
      credit_pop <= load;
    end
  end

  always_ff @(posedge port_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= stored ? entry[read_index] : fifo_data;
    end
  end

  // ASSERTIONS
  // Checked from the edge after the first sampled core reset, because the state is arbitrary before it
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_seen <= reset_seen | ~core_rst_n;
    if (core_rst_n && reset_seen) begin
      assert (!(fifo_write && count == 5'd16))
      else $error("output FIFO written while full");
    end
  end

endmodule
