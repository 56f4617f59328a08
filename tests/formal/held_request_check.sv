// Held request of the ring node against the frame of its last execute move, from reset, on the ring clock.
module held_request_check (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        core_in_reset,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic [1:0]  ack_status
);

  localparam logic [2:0] ACCESS_IDLE    = 3'd0;
  localparam logic [2:0] ACCESS_ARM     = 3'd1;
  localparam logic [2:0] ACCESS_REQUEST = 3'd2;
  localparam logic [2:0] ACCESS_SETTLE  = 3'd4;
  localparam logic [1:0] OUTPUT_WAIT    = 2'd1;
  localparam logic [1:0] OUTPUT_SEND    = 2'd2;

  logic test_mode;
  logic started = 1'b0;

  assign test_mode = 1'b0;

  always_ff @(posedge ring_clk) begin
    started <= 1'b1;
  end

  // DESIGN
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        req;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;

  tof_ring_node u_node (.*);

  // ENVIRONMENT
  // The core's reset, its answer and the ring are free in every cycle
  always_comb begin
    assume (ring_clk);
    if (!started) begin
      assume (!ring_rst_n);
    end
  end

  // LAST LOADED FRAME
  logic        frame_write;
  logic [7:0]  frame_addr;
  logic [31:0] frame_wdata;

  always_ff @(posedge ring_clk) begin
    if (u_node.held_load) begin
      frame_write <= u_node.input_buffer[0][0];
      frame_addr  <= u_node.input_buffer[2];
      frame_wdata <= {u_node.input_buffer[6], u_node.input_buffer[5], u_node.input_buffer[4], u_node.input_buffer[3]};
    end
  end

  // PROPERTIES
  // A load only starts an access, so the frame loaded last is the one whose access raised req
  always_comb begin
    if (req) begin
      assert (req_write == frame_write);
      assert (req_addr == frame_addr);
      assert (req_wdata == frame_wdata);
    end
    if (u_node.held_load) begin
      assert (u_node.access_state == ACCESS_IDLE);
    end
  end

  // COVERAGE
  // A request rises after a clear, and after a load at an edge at which the clear was also due
  logic req_previous;
  logic cleared;
  logic load_in_clear;

  always_ff @(posedge ring_clk) begin
    req_previous <= req;
    if (!started) begin
      cleared <= 1'b0;
      load_in_clear <= 1'b0;
    end else begin
      if (u_node.held_clear && !u_node.held_load) begin
        cleared <= 1'b1;
      end
      if (u_node.held_load) begin
        load_in_clear <= u_node.held_clear;
      end
    end
  end

  always_comb begin
    if (started) begin
      cover (req && !req_previous && cleared && frame_addr != 8'd0);
      cover (req && !req_previous && load_in_clear && frame_addr != 8'd0);
    end
  end

`ifdef INDUCTION
  // INDUCTION INVARIANTS
  // req is high exactly in ACCESS_REQUEST, and an access runs exactly while the output buffer waits
  // for it. From the load until req falls, the held registers keep the loaded frame.
  always_comb begin
    assert (u_node.access_state <= ACCESS_SETTLE);
    assert (u_node.output_state <= OUTPUT_SEND);
    assert (req == (u_node.access_state == ACCESS_REQUEST));
    assert ((u_node.access_state != ACCESS_IDLE) == (u_node.output_state == OUTPUT_WAIT));
    if (u_node.access_state == ACCESS_ARM || u_node.access_state == ACCESS_REQUEST) begin
      assert (req_write == frame_write);
      assert (req_addr == frame_addr);
      assert (req_wdata == frame_wdata);
    end
  end
`endif

endmodule
