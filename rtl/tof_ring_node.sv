// Register ring node that forwards frames and executes those addressed to the block.
module tof_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_in_reset,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic [1:0]  ack_status
);

  localparam logic [1:0] STATUS_ERROR = 2'd2;

  typedef enum logic [1:0] {
    OUTPUT_EMPTY,
    OUTPUT_WAIT,
    OUTPUT_SEND
  } output_state_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_ARM,
    ACCESS_REQUEST,
    ACCESS_RELEASE,
    ACCESS_SETTLE
  } access_state_t;

  logic             rst_n_sync;
  logic             ack_seen;
  logic             core_reset_seen;
  logic             held_load;
  logic             held_clear;

  logic             input_valid;     // port register
  logic [7:0]       input_data;
  logic             input_clk;

  logic [7:0][7:0]  input_buffer;
  logic [2:0]       input_position;
  logic             input_active;
  logic             input_discard;
  logic             input_full;
  logic             frame_start;
  logic             byte_store;
  logic             overrun;
  logic             overrun_set;

  logic [7:0][7:0]  output_buffer;
  logic [2:0]       output_position;
  output_state_t    output_state;
  logic             output_accept;
  logic             move;
  logic             move_execute;
  logic             move_done;
  logic [7:0]       move_hop;
  logic             output_clk;
  logic             send_clk;

  access_state_t    access_state;
  logic             access_capture;
  logic             access_complete;
  logic             access_abort;
  logic             access_reset_seen;
  logic [1:0]       access_status;
  logic [1:0]       final_status;
  logic             held_clk;

  // RESET AND SYNCHRONISERS
  tof_reset_sync #(
    .STAGES (2)
  ) u_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  tof_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n_sync),
    .d     (ack),
    .q     (ack_seen)
  );

  tof_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (rst_n_sync),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // PORT REGISTER
  tof_clock_gate u_input_gate (
    .clk       (ring_clk),
    .enable    (ring_in_valid || input_valid),
    .rst_n     (rst_n_sync),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      input_valid <= 1'b0;
      input_data <= '0;
    end else begin
      input_valid <= ring_in_valid;
      input_data <= ring_in_data;
    end
  end

  // RECEIVE
  // A frame may start in the same cycle as the previous one moves out, which keeps
  // back to back frames flowing. Only a start against a frame that stays is an overrun.
  assign frame_start = input_valid && !input_active;
  assign overrun_set = frame_start && input_full && !move;
  assign byte_store = input_valid && !(frame_start ? overrun_set : input_discard);

  always_ff @(posedge ring_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      input_active <= 1'b0;
      input_discard <= 1'b0;
      input_position <= '0;
      input_full <= 1'b0;
    end else begin
      if (input_valid) begin
        input_position <= input_position + 3'd1;
        input_active <= (input_position != 3'd7);
        if (frame_start) begin
          input_discard <= overrun_set;
        end
      end else begin
        input_position <= '0;
        input_active <= 1'b0;
        input_discard <= 1'b0;
      end

      if (input_valid && input_position == 3'd7 && !input_discard) begin
        input_full <= 1'b1;
      end else if (move) begin
        input_full <= 1'b0;
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_input_byte
    logic       byte_enable;
    logic       byte_clk;
    logic [7:0] value;

    assign byte_enable = byte_store && input_position == 3'(index);

    tof_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (byte_enable),
      .rst_n     (rst_n_sync),
      .test_mode (test_mode),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n_sync) begin
      if (!rst_n_sync) begin
        value <= '0;
      end else if (byte_enable) begin
        value <= input_data;
      end
    end

    assign input_buffer[index] = value;
  end

  always_ff @(posedge ring_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      overrun <= 1'b0;
    end else if (overrun_set) begin
      overrun <= 1'b1;
    end else if (access_complete) begin
      overrun <= 1'b0;
    end
  end

  // MOVE TO OUTPUT BUFFER
  assign output_accept = (output_state == OUTPUT_EMPTY) || (output_state == OUTPUT_SEND && output_position == 3'd7);
  assign move = input_full && output_accept;
  assign move_done = input_buffer[0][7];
  assign move_hop = input_buffer[1];
  assign move_execute = !move_done && move_hop == 8'd0;

  // ACCESS HANDSHAKE
  assign access_capture = (access_state == ACCESS_REQUEST) && ack_seen && !core_reset_seen;
  assign access_abort = core_reset_seen && (access_state == ACCESS_ARM || access_state == ACCESS_REQUEST);
  assign access_complete = access_abort || (access_state == ACCESS_SETTLE);
  assign final_status = (access_abort || access_reset_seen || core_reset_seen || access_status == 2'd0) ? STATUS_ERROR : access_status;

  always_ff @(posedge ring_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      access_state <= ACCESS_IDLE;
      req <= 1'b0;
      access_reset_seen <= 1'b0;
      access_status <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (move && move_execute) begin
            access_state <= ACCESS_ARM;
            access_reset_seen <= 1'b0;
            access_status <= '0;
          end
        end
        ACCESS_ARM: begin
          if (core_reset_seen) begin
            access_state <= ACCESS_IDLE;
          end else if (!ack_seen) begin
            access_state <= ACCESS_REQUEST;
            req <= 1'b1;
          end
        end
        ACCESS_REQUEST: begin
          if (core_reset_seen) begin
            access_state <= ACCESS_IDLE;
            req <= 1'b0;
          end else if (ack_seen) begin
            access_state <= ACCESS_RELEASE;
            req <= 1'b0;
            access_status <= ack_status;
          end
        end
        ACCESS_RELEASE: begin
          if (core_reset_seen) begin
            access_reset_seen <= 1'b1;
          end
          if (!ack_seen) begin
            access_state <= ACCESS_SETTLE;
          end
        end
        ACCESS_SETTLE: begin
          access_state <= ACCESS_IDLE;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST
  // The ring reset must not reach these flops, because the core may be sampling them. They are
  // cleared synchronously instead, while the core is in reset and req is low. A frame that moves
  // at the same edge loads them, so a clear never takes the request of an access that goes ahead.
  assign held_load = move && move_execute;
  assign held_clear = core_reset_seen && !req;

  tof_clock_gate u_held_gate (
    .clk       (ring_clk),
    .enable    (held_load || held_clear),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (held_load) begin
      req_write <= input_buffer[0][0];
      req_addr <= input_buffer[2];
      req_wdata <= {input_buffer[6], input_buffer[5], input_buffer[4], input_buffer[3]};
    end else if (held_clear) begin
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end
  end

  // OUTPUT BUFFER
  tof_clock_gate u_output_gate (
    .clk       (ring_clk),
    .enable    (move || access_capture || access_complete),
    .rst_n     (rst_n_sync),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      output_buffer <= '0;
    end else if (move) begin
      output_buffer <= input_buffer;
      if (!move_done && !move_execute) begin
        output_buffer[1] <= move_hop - 8'd1;
      end
    end else if (access_capture && !output_buffer[0][0]) begin
      output_buffer[3] <= ack_rdata[7:0];
      output_buffer[4] <= ack_rdata[15:8];
      output_buffer[5] <= ack_rdata[23:16];
      output_buffer[6] <= ack_rdata[31:24];
    end else if (access_complete) begin
      output_buffer[0][7] <= 1'b1;
      output_buffer[7] <= {overrun, 5'd0, final_status};
      if (!output_buffer[0][0] && final_status == STATUS_ERROR) begin
        output_buffer[3] <= '0;
        output_buffer[4] <= '0;
        output_buffer[5] <= '0;
        output_buffer[6] <= '0;
      end
    end
  end

  // SEND
  always_ff @(posedge ring_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      output_state <= OUTPUT_EMPTY;
      output_position <= '0;
    end else begin
      if (move && move_execute) begin
        output_state <= OUTPUT_WAIT;
        output_position <= '0;
      end else if (move) begin
        output_state <= OUTPUT_SEND;
        output_position <= '0;
      end else if (output_state == OUTPUT_WAIT && access_complete) begin
        output_state <= OUTPUT_SEND;
        output_position <= '0;
      end else if (output_state == OUTPUT_SEND) begin
        output_position <= output_position + 3'd1;
        if (output_position == 3'd7) begin
          output_state <= OUTPUT_EMPTY;
        end
      end
    end
  end

  tof_clock_gate u_send_gate (
    .clk       (ring_clk),
    .enable    (output_state == OUTPUT_SEND || ring_out_valid),
    .rst_n     (rst_n_sync),
    .test_mode (test_mode),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (output_state == OUTPUT_SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= output_buffer[output_position];
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

endmodule
