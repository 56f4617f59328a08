// Time-of-flight stamper and wavelength converter, top level.
module malanga_tof #(
  parameter int PULSE_DEPTH = 8
) (
  // CORE
  input  logic        core_clk,
  input  logic        core_rst_n,

  // LINKS
  input  logic        link0_clk,
  input  logic        link0_rst_n,
  input  logic        link0_valid,
  input  logic [63:0] link0_data,
  output logic        link0_overflow,
  input  logic        link1_clk,
  input  logic        link1_rst_n,
  input  logic        link1_valid,
  input  logic [63:0] link1_data,
  output logic        link1_overflow,
  input  logic        link2_clk,
  input  logic        link2_rst_n,
  input  logic        link2_valid,
  input  logic [63:0] link2_data,
  output logic        link2_overflow,
  input  logic        link3_clk,
  input  logic        link3_rst_n,
  input  logic        link3_valid,
  input  logic [63:0] link3_data,
  output logic        link3_overflow,

  // PULSE MARKERS
  input  logic        pulse_valid,
  input  logic [47:0] pulse_time,
  input  logic [15:0] pulse_id,

  // OUTPUT TO FRAMER
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,   // used after scan insertion
  input  logic [15:0] scan_in,   // used after scan insertion
  output logic [15:0] scan_out
);

  // CORE RESET
  logic core_rst_n_sync;

  tof_core_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  // INTERNAL NETS
  logic [3:0]        head_valid;
  logic [3:0][63:0]  head_data;
  logic [3:0]        head_pop;
  logic [3:0]        event_read;
  logic [3:0]        window_drop;
  logic [3:0][3:0]   lost_delta;
  logic [3:0][31:0]  link_dout_low;
  logic [3:0][31:0]  link_dout_high;

  logic              ev_valid;
  logic [15:0]       ev_pixel;
  logic [47:0]       ev_time;
  logic [1:0]        ev_link;
  logic              marker_taken;
  logic [47:0]       marker_time;
  logic [15:0]       marker_id;
  logic              marker_lost;
  logic              table_bubble;
  logic [1:0]        credit_return;

  logic              lk_found;
  logic [47:0]       lk_pulse;
  logic              lk_prev_found;
  logic [47:0]       lk_prev;
  logic              newest_valid;
  logic [47:0]       newest_time;
  logic [15:0]       newest_id;
  logic              window_valid;
  logic [47:0]       window_base;
  logic [47:0]       window_mask;
  logic [47:0]       window_end;

  logic [63:0]       cal_entry;
  logic              fifo_write;
  logic [63:0]       fifo_data;
  logic              drop_range;
  logic              drop_masked;
  logic              drop_unresolved;
  logic              credit_drop;
  logic              credit_pop;

  logic [4:0]        cnt_addr;
  logic [31:0]       cnt_data;
  logic [5:0]        window_log2;
  logic              tab_req;
  logic              tab_write;
  logic [10:0]       tab_addr;
  logic [63:0]       tab_wdata;
  logic              tab_done;
  logic [63:0]       tab_rdata;

  logic              req;
  logic              req_write;
  logic [7:0]        req_addr;
  logic [31:0]       req_wdata;
  logic              ack;
  logic [31:0]       ack_rdata;
  logic [1:0]        ack_status;

  logic              bist_start;
  logic              bist_busy;
  logic              bist_done;
  logic [11:0]       bist_fail;
  logic              bist_hold;
  logic              bank_bist_en;
  logic              link_bist_en;
  logic              bank_men;
  logic              bank_wen;
  logic              bank_ren;
  logic [8:0]        bank_addr;
  logic              bank_value;
  logic              bank_capture;
  logic              link_capture;
  logic [63:0]       bank_dout0;
  logic [63:0]       bank_dout1;
  logic [63:0]       bank_dout2;
  logic [63:0]       bank_dout3;
  logic              link_a_men;
  logic              link_a_wen;
  logic [8:0]        link_a_addr;
  logic              link_a_value;
  logic              link_b_men;
  logic              link_b_ren;
  logic [8:0]        link_b_addr;

  // LINK PORTS AS ARRAYS
  // The instances keep the names u_link0 to u_link3 that the floorplan uses, which a generate loop
  // cannot produce, so they are written out and differ only in their index.
  logic [3:0]       link_clk;
  logic [3:0]       link_rst_n;
  logic [3:0]       link_valid;
  logic [3:0][63:0] link_data;
  logic [3:0]       link_overflow;

  assign link_clk   = {link3_clk, link2_clk, link1_clk, link0_clk};
  assign link_rst_n = {link3_rst_n, link2_rst_n, link1_rst_n, link0_rst_n};
  assign link_valid = {link3_valid, link2_valid, link1_valid, link0_valid};
  assign link_data  = {link3_data, link2_data, link1_data, link0_data};

  assign link0_overflow = link_overflow[0];
  assign link1_overflow = link_overflow[1];
  assign link2_overflow = link_overflow[2];
  assign link3_overflow = link_overflow[3];

  // LINK INGRESS
  tof_link_ingress #(
    .LINK (0)
  ) u_link0 (
    .link_clk       (link_clk[0]),
    .link_rst_n     (link_rst_n[0]),
    .link_valid     (link_valid[0]),
    .link_data      (link_data[0]),
    .link_overflow  (link_overflow[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_sync),
    .test_mode      (test_mode),
    .bist_hold      (bist_hold),
    .window_valid   (window_valid),
    .window_base    (window_base),
    .window_mask    (window_mask),
    .window_end     (window_end),
    .head_valid     (head_valid[0]),
    .head_data      (head_data[0]),
    .head_pop       (head_pop[0]),
    .event_read     (event_read[0]),
    .window_drop    (window_drop[0]),
    .lost_delta     (lost_delta[0]),
    .bist_en        (link_bist_en),
    .bist_busy      (bist_busy),
    .bist_a_men     (link_a_men),
    .bist_a_wen     (link_a_wen),
    .bist_a_addr    (link_a_addr),
    .bist_a_value   (link_a_value),
    .bist_b_men     (link_b_men),
    .bist_b_ren     (link_b_ren),
    .bist_b_addr    (link_b_addr),
    .bist_capture   (link_capture),
    .bist_dout_low  (link_dout_low[0]),
    .bist_dout_high (link_dout_high[0])
  );

  tof_link_ingress #(
    .LINK (1)
  ) u_link1 (
    .link_clk       (link_clk[1]),
    .link_rst_n     (link_rst_n[1]),
    .link_valid     (link_valid[1]),
    .link_data      (link_data[1]),
    .link_overflow  (link_overflow[1]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_sync),
    .test_mode      (test_mode),
    .bist_hold      (bist_hold),
    .window_valid   (window_valid),
    .window_base    (window_base),
    .window_mask    (window_mask),
    .window_end     (window_end),
    .head_valid     (head_valid[1]),
    .head_data      (head_data[1]),
    .head_pop       (head_pop[1]),
    .event_read     (event_read[1]),
    .window_drop    (window_drop[1]),
    .lost_delta     (lost_delta[1]),
    .bist_en        (link_bist_en),
    .bist_busy      (bist_busy),
    .bist_a_men     (link_a_men),
    .bist_a_wen     (link_a_wen),
    .bist_a_addr    (link_a_addr),
    .bist_a_value   (link_a_value),
    .bist_b_men     (link_b_men),
    .bist_b_ren     (link_b_ren),
    .bist_b_addr    (link_b_addr),
    .bist_capture   (link_capture),
    .bist_dout_low  (link_dout_low[1]),
    .bist_dout_high (link_dout_high[1])
  );

  tof_link_ingress #(
    .LINK (2)
  ) u_link2 (
    .link_clk       (link_clk[2]),
    .link_rst_n     (link_rst_n[2]),
    .link_valid     (link_valid[2]),
    .link_data      (link_data[2]),
    .link_overflow  (link_overflow[2]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_sync),
    .test_mode      (test_mode),
    .bist_hold      (bist_hold),
    .window_valid   (window_valid),
    .window_base    (window_base),
    .window_mask    (window_mask),
    .window_end     (window_end),
    .head_valid     (head_valid[2]),
    .head_data      (head_data[2]),
    .head_pop       (head_pop[2]),
    .event_read     (event_read[2]),
    .window_drop    (window_drop[2]),
    .lost_delta     (lost_delta[2]),
    .bist_en        (link_bist_en),
    .bist_busy      (bist_busy),
    .bist_a_men     (link_a_men),
    .bist_a_wen     (link_a_wen),
    .bist_a_addr    (link_a_addr),
    .bist_a_value   (link_a_value),
    .bist_b_men     (link_b_men),
    .bist_b_ren     (link_b_ren),
    .bist_b_addr    (link_b_addr),
    .bist_capture   (link_capture),
    .bist_dout_low  (link_dout_low[2]),
    .bist_dout_high (link_dout_high[2])
  );

  tof_link_ingress #(
    .LINK (3)
  ) u_link3 (
    .link_clk       (link_clk[3]),
    .link_rst_n     (link_rst_n[3]),
    .link_valid     (link_valid[3]),
    .link_data      (link_data[3]),
    .link_overflow  (link_overflow[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_sync),
    .test_mode      (test_mode),
    .bist_hold      (bist_hold),
    .window_valid   (window_valid),
    .window_base    (window_base),
    .window_mask    (window_mask),
    .window_end     (window_end),
    .head_valid     (head_valid[3]),
    .head_data      (head_data[3]),
    .head_pop       (head_pop[3]),
    .event_read     (event_read[3]),
    .window_drop    (window_drop[3]),
    .lost_delta     (lost_delta[3]),
    .bist_en        (link_bist_en),
    .bist_busy      (bist_busy),
    .bist_a_men     (link_a_men),
    .bist_a_wen     (link_a_wen),
    .bist_a_addr    (link_a_addr),
    .bist_a_value   (link_a_value),
    .bist_b_men     (link_b_men),
    .bist_b_ren     (link_b_ren),
    .bist_b_addr    (link_b_addr),
    .bist_capture   (link_capture),
    .bist_dout_low  (link_dout_low[3]),
    .bist_dout_high (link_dout_high[3])
  );

  // MERGE AND PULSE HISTORY
  // Both a FIFO pop and a pipeline drop can return a credit in the same cycle
  assign credit_return = {1'b0, credit_pop} + {1'b0, credit_drop};

  tof_merge u_merge (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .test_mode     (test_mode),
    .pulse_valid   (pulse_valid),
    .pulse_time    (pulse_time),
    .pulse_id      (pulse_id),
    .head_valid    (head_valid),
    .head_data0    (head_data[0]),
    .head_data1    (head_data[1]),
    .head_data2    (head_data[2]),
    .head_data3    (head_data[3]),
    .head_pop      (head_pop),
    .credit_return (credit_return),
    .table_bubble  (table_bubble),
    .ev_valid      (ev_valid),
    .ev_pixel      (ev_pixel),
    .ev_time       (ev_time),
    .ev_link       (ev_link),
    .marker_taken  (marker_taken),
    .marker_time   (marker_time),
    .marker_id     (marker_id),
    .marker_lost   (marker_lost)
  );

  tof_pulse_history #(
    .DEPTH (PULSE_DEPTH)
  ) u_history (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .test_mode     (test_mode),
    .marker_taken  (marker_taken),
    .marker_time   (marker_time),
    .marker_id     (marker_id),
    .ev_valid      (ev_valid),
    .ev_time       (ev_time),
    .lk_found      (lk_found),
    .lk_pulse      (lk_pulse),
    .lk_prev_found (lk_prev_found),
    .lk_prev       (lk_prev),
    .newest_valid  (newest_valid),
    .newest_time   (newest_time),
    .newest_id     (newest_id),
    .window_log2   (window_log2),
    .window_valid  (window_valid),
    .window_base   (window_base),
    .window_mask   (window_mask),
    .window_end    (window_end)
  );

  // CALIBRATION TABLE
  tof_calibration u_table (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .test_mode    (test_mode),
    .ev_valid     (ev_valid),
    .ev_pixel     (ev_pixel),
    .cal_entry    (cal_entry),
    .tab_req      (tab_req),
    .tab_write    (tab_write),
    .tab_addr     (tab_addr),
    .tab_wdata    (tab_wdata),
    .tab_done     (tab_done),
    .tab_rdata    (tab_rdata),
    .table_bubble (table_bubble),
    .bist_en      (bank_bist_en),
    .bist_busy    (bist_busy),
    .bist_men     (bank_men),
    .bist_wen     (bank_wen),
    .bist_ren     (bank_ren),
    .bist_addr    (bank_addr),
    .bist_value   (bank_value),
    .bist_capture (bank_capture),
    .bist_dout0   (bank_dout0),
    .bist_dout1   (bank_dout1),
    .bist_dout2   (bank_dout2),
    .bist_dout3   (bank_dout3)
  );

  // COMPUTE AND OUTPUT
  tof_compute u_compute (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .test_mode       (test_mode),
    .ev_valid        (ev_valid),
    .ev_pixel        (ev_pixel),
    .ev_time         (ev_time),
    .ev_link         (ev_link),
    .lk_found        (lk_found),
    .lk_pulse        (lk_pulse),
    .lk_prev_found   (lk_prev_found),
    .lk_prev         (lk_prev),
    .cal_entry       (cal_entry),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_data),
    .drop_range      (drop_range),
    .drop_masked     (drop_masked),
    .drop_unresolved (drop_unresolved),
    .credit_drop     (credit_drop)
  );

  tof_output_fifo u_fifo (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_sync),
    .test_mode  (test_mode),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .credit_pop (credit_pop)
  );

  // COUNTERS AND REGISTERS
  tof_counters u_counters (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .test_mode       (test_mode),
    .event_read      (event_read),
    .lost_delta0     (lost_delta[0]),
    .lost_delta1     (lost_delta[1]),
    .lost_delta2     (lost_delta[2]),
    .lost_delta3     (lost_delta[3]),
    .window_drop     (window_drop),
    .drop_range      (drop_range),
    .drop_masked     (drop_masked),
    .drop_unresolved (drop_unresolved),
    .marker_lost     (marker_lost),
    .rd_addr         (cnt_addr),
    .rd_data         (cnt_data)
  );

  tof_registers u_registers (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .test_mode    (test_mode),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_status   (ack_status),
    .window_log2  (window_log2),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .newest_valid (newest_valid),
    .newest_time  (newest_time),
    .newest_id    (newest_id),
    .cnt_addr     (cnt_addr),
    .cnt_data     (cnt_data),
    .tab_req      (tab_req),
    .tab_write    (tab_write),
    .tab_addr     (tab_addr),
    .tab_wdata    (tab_wdata),
    .tab_done     (tab_done),
    .tab_rdata    (tab_rdata)
  );

  tof_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_in_reset  (!core_rst_n_sync),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_status     (ack_status)
  );

  // MEMORY BIST
  tof_mbist u_mbist (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .test_mode       (test_mode),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .bist_hold       (bist_hold),
    .bank_bist_en    (bank_bist_en),
    .link_bist_en    (link_bist_en),
    .bank_men        (bank_men),
    .bank_wen        (bank_wen),
    .bank_ren        (bank_ren),
    .bank_addr       (bank_addr),
    .bank_value      (bank_value),
    .bank_capture    (bank_capture),
    .bank_dout0      (bank_dout0),
    .bank_dout1      (bank_dout1),
    .bank_dout2      (bank_dout2),
    .bank_dout3      (bank_dout3),
    .link_a_men      (link_a_men),
    .link_a_wen      (link_a_wen),
    .link_a_addr     (link_a_addr),
    .link_a_value    (link_a_value),
    .link_b_men      (link_b_men),
    .link_b_ren      (link_b_ren),
    .link_b_addr     (link_b_addr),
    .link_capture    (link_capture),
    .link_dout_low0  (link_dout_low[0]),
    .link_dout_high0 (link_dout_high[0]),
    .link_dout_low1  (link_dout_low[1]),
    .link_dout_high1 (link_dout_high[1]),
    .link_dout_low2  (link_dout_low[2]),
    .link_dout_high2 (link_dout_high[2]),
    .link_dout_low3  (link_dout_low[3]),
    .link_dout_high3 (link_dout_high[3])
  );

  // SCAN
  assign scan_out = '0;

endmodule
