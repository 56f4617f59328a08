// Core-side register file behind the ring handshake.
module tof_registers (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        req,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic [1:0]  ack_status,
  output logic [5:0]  window_log2,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic        newest_valid,
  input  logic [47:0] newest_time,
  input  logic [15:0] newest_id,
  output logic [4:0]  cnt_addr,
  input  logic [31:0] cnt_data,
  output logic        tab_req,
  output logic        tab_write,
  output logic [10:0] tab_addr,
  output logic [63:0] tab_wdata,
  input  logic        tab_done,
  input  logic [63:0] tab_rdata
);

  localparam logic [31:0] ID_VALUE        = 32'h4D54_4601;
  localparam logic [5:0]  WINDOW_RESET    = 6'd30;
  localparam logic [5:0]  WINDOW_MAXIMUM  = 6'd45;

  localparam logic [1:0]  STATUS_OK       = 2'd1;
  localparam logic [1:0]  STATUS_ERROR    = 2'd2;
  localparam logic [1:0]  STATUS_UNMAPPED = 2'd3;

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL      = 8'h01;
  localparam logic [7:0]  ADDR_STATUS       = 8'h02;
  localparam logic [7:0]  ADDR_BIST_FAIL    = 8'h03;
  localparam logic [7:0]  ADDR_PULSE_ID     = 8'h04;
  localparam logic [7:0]  ADDR_PULSE_LO     = 8'h05;
  localparam logic [7:0]  ADDR_PULSE_HI     = 8'h06;
  localparam logic [7:0]  ADDR_COUNTER_LOW  = 8'h08;
  localparam logic [7:0]  ADDR_COUNTER_HIGH = 8'h14;
  localparam logic [7:0]  ADDR_TABLE_ADDR   = 8'h20;
  localparam logic [7:0]  ADDR_WDATA_LO     = 8'h21;
  localparam logic [7:0]  ADDR_WDATA_HI     = 8'h22;
  localparam logic [7:0]  ADDR_RDATA_LO     = 8'h23;
  localparam logic [7:0]  ADDR_RDATA_HI     = 8'h24;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    COUNTER,
    TABLE,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        armed;
  logic [1:0]  settle;
  logic        start;

  logic        request_write;   // captured from the ring side
  logic [7:0]  request_address;
  logic [31:0] request_data;

  logic [10:0] table_address;
  logic [31:0] table_wdata_lo;
  logic [31:0] table_wdata_hi;
  logic [31:0] table_rdata_hi;

  logic [31:0] read_value;
  logic [1:0]  status_value;
  logic        table_access;
  logic        counter_hit;
  logic        table_read;
  logic        decode_write;
  logic        answer_load;
  logic [5:0]  window_written;
  logic [31:0] pulse_time_low;
  logic [15:0] pulse_time_high;

  logic        control_clk;
  logic        capture_clk;
  logic        config_clk;
  logic        wdata_lo_clk;
  logic        wdata_hi_clk;
  logic        rdata_hi_clk;
  logic        answer_clk;

  // REQUEST SYNCHRONISER
  tof_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (request_seen)
  );

  // HANDSHAKE
  // A request that was already high when the core left reset belongs to an access
  // the ring has aborted, so nothing starts until req has been seen low once.
  // The synchroniser leaves reset reading low, so its first two outputs do not count.
  assign start = (state == IDLE) && armed && request_seen;

  // Once armed and idle, the handshake and the control register change only after a request is seen
  tof_clock_gate u_control_gate (
    .clk       (core_clk),
    .enable    (!armed || request_seen || state != IDLE),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= '0;
      armed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      tab_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (counter_hit) begin
            state <= COUNTER;
          end else if (table_access) begin
            state <= TABLE;
            tab_req <= 1'b1;
          end else begin
            state <= ANSWER;
            ack <= 1'b1;
          end
        end
        COUNTER: begin
          state <= ANSWER;
          ack <= 1'b1;
        end
        TABLE: begin
          if (tab_done) begin
            state <= ANSWER;
            tab_req <= 1'b0;
            ack <= 1'b1;
          end
        end
        ANSWER: begin
          if (!request_seen) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST CAPTURE
  tof_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (start),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (start) begin
      request_write <= req_write;
      request_address <= req_addr;
      request_data <= req_wdata;
    end
  end

  // DECODE
  assign counter_hit = request_address >= ADDR_COUNTER_LOW && request_address <= ADDR_COUNTER_HIGH;

  assign window_written = (request_data[5:0] > WINDOW_MAXIMUM) ? WINDOW_MAXIMUM : request_data[5:0];

  assign pulse_time_low = newest_time[31:0];
  assign pulse_time_high = newest_time[47:32];

  always_comb begin
    read_value = '0;
    status_value = STATUS_OK;
    table_access = 1'b0;
    if (!counter_hit) begin
      case (request_address)
        ADDR_ID: begin
          read_value = ID_VALUE;
        end
        ADDR_CONTROL: begin
          read_value = {26'd0, window_log2};
        end
        ADDR_STATUS: begin
          read_value = {29'd0, |bist_fail, bist_done, bist_busy};
        end
        ADDR_BIST_FAIL: begin
          read_value = {20'd0, bist_fail};
        end
        ADDR_PULSE_ID: begin
          read_value = {15'd0, newest_valid, newest_id};
        end
        ADDR_PULSE_LO: begin
          read_value = pulse_time_low;
        end
        ADDR_PULSE_HI: begin
          read_value = {16'd0, pulse_time_high};
        end
        ADDR_TABLE_ADDR: begin
          read_value = {21'd0, table_address};
        end
        ADDR_WDATA_LO: begin
          read_value = table_wdata_lo;
        end
        ADDR_WDATA_HI: begin
          read_value = table_wdata_hi;
          if (request_write) begin
            table_access = !bist_busy;
            status_value = bist_busy ? STATUS_ERROR : STATUS_OK;
          end
        end
        ADDR_RDATA_LO: begin
          if (!request_write) begin
            table_access = !bist_busy;
            status_value = bist_busy ? STATUS_ERROR : STATUS_OK;
          end
        end
        ADDR_RDATA_HI: begin
          read_value = table_rdata_hi;
        end
        default: begin
          status_value = STATUS_UNMAPPED;
        end
      endcase
    end

    if (request_write || status_value != STATUS_OK) begin
      read_value = '0;
    end
  end

  assign decode_write = (state == DECODE) && request_write;
  assign table_read = (state == TABLE) && tab_done && !request_write;

  // TABLE ADDRESS, COUNTER SELECT, BIST START
  // The counter select is registered so that the wide counter mux starts from a flop.
  tof_clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (state == DECODE || tab_done || bist_start),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_address <= '0;
      cnt_addr <= '0;
      bist_start <= 1'b0;
    end else begin
      if (state == DECODE) begin
        cnt_addr <= request_address[4:0] - 5'd8;
      end
      bist_start <= decode_write && request_address == ADDR_CONTROL && request_data[8] && !bist_busy;
      if (decode_write && request_address == ADDR_TABLE_ADDR) begin
        table_address <= request_data[10:0];
      end else if (state == TABLE && tab_done) begin
        table_address <= table_address + (request_write ? 11'd1 : 11'd0);
      end else if (state == DECODE && !request_write && request_address == ADDR_RDATA_HI) begin
        table_address <= table_address + 11'd1;
      end
    end
  end

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_log2 <= WINDOW_RESET;
    end else if (decode_write && request_address == ADDR_CONTROL) begin
      window_log2 <= window_written;
    end
  end

  // TABLE STAGING
  tof_clock_gate u_wdata_lo_gate (
    .clk       (core_clk),
    .enable    (decode_write && request_address == ADDR_WDATA_LO),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (wdata_lo_clk)
  );

  always_ff @(posedge wdata_lo_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_wdata_lo <= '0;
    end else if (decode_write && request_address == ADDR_WDATA_LO) begin
      table_wdata_lo <= request_data;
    end
  end

  tof_clock_gate u_wdata_hi_gate (
    .clk       (core_clk),
    .enable    (decode_write && request_address == ADDR_WDATA_HI),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (wdata_hi_clk)
  );

  // A refused write leaves the staging register as it was
  always_ff @(posedge wdata_hi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_wdata_hi <= '0;
    end else if (decode_write && request_address == ADDR_WDATA_HI && !bist_busy) begin
      table_wdata_hi <= request_data;
    end
  end

  tof_clock_gate u_rdata_hi_gate (
    .clk       (core_clk),
    .enable    (table_read),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (rdata_hi_clk)
  );

  always_ff @(posedge rdata_hi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_rdata_hi <= '0;
    end else if (table_read) begin
      table_rdata_hi <= tab_rdata[63:32];
    end
  end

  assign tab_write = request_write;
  assign tab_addr = table_address;
  assign tab_wdata = {table_wdata_hi, table_wdata_lo};

  // ANSWER
  assign answer_load = (state == DECODE && !table_access && !counter_hit) || state == COUNTER || (state == TABLE && tab_done);

  tof_clock_gate u_answer_gate (
    .clk       (core_clk),
    .enable    (answer_load),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_rdata <= '0;
      ack_status <= '0;
    end else if (state == TABLE && tab_done) begin
      ack_rdata <= request_write ? 32'd0 : tab_rdata[31:0];
      ack_status <= STATUS_OK;
    end else if (state == COUNTER) begin
      ack_rdata <= request_write ? 32'd0 : cnt_data;
      ack_status <= STATUS_OK;
    end else if (state == DECODE && !table_access) begin
      ack_rdata <= read_value;
      ack_status <= status_value;
    end
  end

endmodule
