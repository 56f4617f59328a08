// Calibration table in four SRAM banks, shared by event reads and ring accesses.
module tof_calibration (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // EVENT READ
  input  logic        ev_valid,
  input  logic [15:0] ev_pixel,
  output logic [63:0] cal_entry,

  // RING ACCESS
  input  logic        tab_req,
  input  logic        tab_write,
  input  logic [10:0] tab_addr,
  input  logic [63:0] tab_wdata,
  output logic        tab_done,
  output logic [63:0] tab_rdata,
  output logic        table_bubble,

  // BIST
  input  logic        bist_en,
  input  logic        bist_busy,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_capture,
  output logic [63:0] bist_dout0,
  output logic [63:0] bist_dout1,
  output logic [63:0] bist_dout2,
  output logic [63:0] bist_dout3
);

  localparam int BUBBLE_WAIT = 16;

  // EVENT BANK SELECT
  logic [3:0] event_bank;
  logic       event_in_range;

  assign event_in_range = ev_valid & (ev_pixel[15:11] == 5'd0);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      event_bank[b] = event_in_range & (ev_pixel[10:9] == 2'(b));
    end
  end

  // RING ACCESS ARBITRATION
  logic       access_taken;   // issued, waiting for tab_req to fall
  logic       access_waiting;
  logic       access_go;
  logic [3:0] access_bank;
  logic [4:0] wait_count;
  logic       read_stage1;
  logic       read_stage2;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      access_bank[b] = (tab_addr[10:9] == 2'(b));
    end
  end

  assign access_waiting = tab_req & ~access_taken;
  assign access_go      = access_waiting & ~|(event_bank & access_bank);

  // UNIT CLOCK GATE
  logic       unit_active;
  logic       unit_clk;
  logic [3:0] event_stage1;
  logic [3:0] event_stage2;
  logic [3:0] bank_read_pending;

  assign unit_active = ev_valid | tab_req | access_taken | (wait_count != 5'd0) | table_bubble
                     | tab_done | read_stage1 | read_stage2
                     | (|event_stage1) | (|event_stage2) | (|bank_read_pending) | bist_capture;

  tof_clock_gate u_unit_gate (
    .clk       (core_clk),
    .enable    (unit_active),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // BUBBLE AND ACCESS STATE
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_taken <= 1'b0;
      wait_count   <= '0;
      table_bubble <= 1'b0;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
      tab_done     <= 1'b0;
    end else begin
      if (access_go) begin
        access_taken <= 1'b1;
      end else if (!tab_req) begin
        access_taken <= 1'b0;
      end

      // Count the cycles an access loses to events on its bank
      if (access_waiting && !access_go && wait_count != 5'(BUBBLE_WAIT - 1)) begin
        wait_count <= wait_count + 5'd1;
      end else begin
        wait_count <= '0;
      end

      table_bubble <= access_waiting & ~access_go & (wait_count == 5'(BUBBLE_WAIT - 1));
      read_stage1  <= access_go & ~tab_write;
      read_stage2  <= read_stage1;
      tab_done     <= (access_go & tab_write) | read_stage2;
    end
  end

  // BANK PORTS
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [3:0]  bank_due;
  logic [3:0]  bank_clk;
  logic [8:0]  bank_addr [4];
  logic [63:0] bank_dout [4];
  logic [63:0] capture [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b]  = event_bank[b] | (access_go & ~tab_write & access_bank[b]);
      bank_write[b] = access_go & tab_write & access_bank[b];
      bank_addr[b]  = event_bank[b] ? ev_pixel[8:0] : tab_addr[8:0];
      bank_due[b]   = event_bank[b] | (access_waiting & access_bank[b]);
    end
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_read_pending <= '0;
      event_stage1      <= '0;
      event_stage2      <= '0;
    end else begin
      bank_read_pending <= bank_read;
      event_stage1      <= event_bank;
      event_stage2      <= event_stage1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic        capture_clk;
    logic [63:0] capture_data;
    logic        bist_port_clk;
    logic        sram_bist_en;
    logic        sram_men;
    logic        sram_wen;
    logic        sram_ren;
    logic [8:0]  sram_addr;
    logic        sram_value;

    // SRAM BIST clock, gated beside the bank
    logic bist_clk;

    tof_clock_gate u_bist_clock_gate (
      .clk       (core_clk),
      .enable    (bist_busy),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .gated_clk (bist_clk)
    );

    // BIST port registers
    // Each bank loads the engine's outputs one edge before its SRAM pins, from a flop beside the bank.
    // The gate gives every bank a clock of its own, so synthesis cannot merge the four copies.
    // It runs on core_clk, because the BIST clock is itself gated and bist_en only rises while it runs.
    tof_clock_gate u_bist_port_gate (
      .clk       (core_clk),
      .enable    (bist_en | sram_bist_en),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .gated_clk (bist_port_clk)
    );

    always_ff @(posedge bist_port_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        sram_bist_en <= 1'b0;
        sram_men     <= 1'b0;
        sram_wen     <= 1'b0;
        sram_ren     <= 1'b0;
        sram_addr    <= '0;
        sram_value   <= 1'b0;
      end else begin
        sram_bist_en <= bist_en;
        sram_men     <= bist_men;
        sram_wen     <= bist_wen;
        sram_ren     <= bist_ren;
        sram_addr    <= bist_addr;
        sram_value   <= bist_value;
      end
    end

    // Opened for a waiting ring access even when an event takes the bank, to keep the arbitration
    // out of the enable. The SRAM ignores that edge, since MEN stays low.
    tof_clock_gate u_bank_gate (
      .clk       (core_clk),
      .enable    (bank_due[b]),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .gated_clk (bank_clk[b])
    );

    tof_sram_1p u_sram (
      .test_mode  (test_mode),
      .clk        (bank_clk[b]),
      .men        (bank_read[b] | bank_write[b]),
      .wen        (bank_write[b]),
      .ren        (bank_read[b]),
      .addr       (bank_addr[b]),
      .din        (tab_wdata),
      .dout       (bank_dout[b]),
      .bist_en    (sram_bist_en),
      .bist_clk   (bist_clk),
      .bist_rst_n (core_rst_n),
      .bist_men   (sram_men),
      .bist_wen   (sram_wen),
      .bist_ren   (sram_ren),
      .bist_addr  (sram_addr),
      .bist_din   ({64{sram_value}})
    );

    // BIST reads are captured here as well, for the engine to compare one edge later
    tof_clock_gate u_capture_gate (
      .clk       (core_clk),
      .enable    (bank_read_pending[b] | bist_capture),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .gated_clk (capture_clk)
    );

    // Read data goes straight into the capture flops beside the bank
    always_ff @(posedge capture_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        capture_data <= '0;
      end else begin
        capture_data <= bank_dout[b];
      end
    end

    assign capture[b] = capture_data;
  end

  assign bist_dout0 = capture[0];
  assign bist_dout1 = capture[1];
  assign bist_dout2 = capture[2];
  assign bist_dout3 = capture[3];

  // BANK MUX
  logic [63:0] event_mux;
  logic [63:0] access_mux;
  logic        entry_clk;
  logic        rdata_clk;

  always_comb begin
    event_mux  = '0;
    access_mux = '0;
    for (int b = 0; b < 4; b++) begin
      event_mux  = event_mux | ({64{event_stage2[b]}} & capture[b]);
      access_mux = access_mux | ({64{access_bank[b]}} & capture[b]);
    end
  end

  tof_clock_gate u_entry_gate (
    .clk       (core_clk),
    .enable    (|event_stage2),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cal_entry <= '0;
    end else begin
      cal_entry <= event_mux;
    end
  end

  tof_clock_gate u_rdata_gate (
    .clk       (core_clk),
    .enable    (read_stage2),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tab_rdata <= '0;
    end else begin
      tab_rdata <= access_mux;
    end
  end

endmodule
