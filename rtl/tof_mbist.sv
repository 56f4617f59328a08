// March C- memory BIST of the table banks and then the link buffers.
module tof_mbist (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [11:0] fail,
  output logic        bist_hold,
  output logic        bank_bist_en,
  output logic        link_bist_en,

  // TABLE BANKS
  output logic        bank_men,
  output logic        bank_wen,
  output logic        bank_ren,
  output logic [8:0]  bank_addr,
  output logic        bank_value,    // solid write data, widened beside each bank
  output logic        bank_capture,
  input  logic [63:0] bank_dout0,
  input  logic [63:0] bank_dout1,
  input  logic [63:0] bank_dout2,
  input  logic [63:0] bank_dout3,

  // LINK BUFFERS
  output logic        link_a_men,
  output logic        link_a_wen,
  output logic [8:0]  link_a_addr,
  output logic        link_a_value,  // solid write data, widened beside each pair
  output logic        link_b_men,
  output logic        link_b_ren,
  output logic [8:0]  link_b_addr,
  output logic        link_capture,
  input  logic [31:0] link_dout_low0,
  input  logic [31:0] link_dout_high0,
  input  logic [31:0] link_dout_low1,
  input  logic [31:0] link_dout_high1,
  input  logic [31:0] link_dout_low2,
  input  logic [31:0] link_dout_high2,
  input  logic [31:0] link_dout_low3,
  input  logic [31:0] link_dout_high3
);

  localparam int SETTLE_CYCLES = 8;
  localparam int GUARD_CYCLES  = 2;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE_BANKS,
    MARCH_BANKS,
    SETTLE_LINKS,
    MARCH_LINKS,
    SETTLE_RELEASE
  } phase_t;

  typedef enum logic [1:0] {
    GUARD_IN,
    RUN,
    DRAIN,
    GUARD_OUT
  } step_t;

  // UNIT CLOCK GATE
  logic unit_clk;

  tof_clock_gate u_unit_gate (
    .clk       (core_clk),
    .enable    (busy | start),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // MARCH SEQUENCE
  phase_t     phase;
  step_t      step;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic       operation;     // second operation of the element
  logic       gap;           // idle cycle after every access
  logic [8:0] address;
  logic       march_active;
  logic       element_down;
  logic       element_last_operation;
  logic       address_last;
  logic       march_last;
  logic       access_read;
  logic       access_value;  // solid data of this access

  // The link hold is busy itself. Two equal registers were merged or kept apart by synthesis from one
  // change to the next, which moved the name that the reset crossing into the links is listed under.
  assign bist_hold = busy;

  assign march_active           = (phase == MARCH_BANKS) | (phase == MARCH_LINKS);
  assign element_down           = (element == 3'd3) | (element == 3'd4);
  assign element_last_operation = operation | (element == 3'd0) | (element == 3'd5);
  assign address_last           = element_down ? (address == 9'd0) : (address == 9'd511);
  assign march_last             = (element == 3'd5) & address_last & element_last_operation;

  // Element 0 writes 0, element 5 reads 0, the others read then write the inverse
  assign access_read  = (element != 3'd0) & ~operation;
  assign access_value = access_read ? ((element == 3'd2) | (element == 3'd4))
                                    : ((element == 3'd1) | (element == 3'd3));

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase        <= IDLE;
      step         <= GUARD_IN;
      wait_count   <= '0;
      element      <= '0;
      operation    <= 1'b0;
      gap          <= 1'b0;
      address      <= '0;
      busy         <= 1'b0;
      done         <= 1'b0;
      bank_bist_en <= 1'b0;
      link_bist_en <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase      <= SETTLE_BANKS;
            wait_count <= '0;
            busy       <= 1'b1;
            done       <= 1'b0;
          end
        end

        SETTLE_BANKS, SETTLE_LINKS, SETTLE_RELEASE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(SETTLE_CYCLES - 1)) begin
            wait_count <= '0;
            step       <= GUARD_IN;
            element    <= '0;
            operation  <= 1'b0;
            gap        <= 1'b0;
            address    <= '0;
            if (phase == SETTLE_BANKS) begin
              phase        <= MARCH_BANKS;
              bank_bist_en <= 1'b1;
            end else if (phase == SETTLE_LINKS) begin
              phase        <= MARCH_LINKS;
              link_bist_en <= 1'b1;
            end else begin
              phase     <= IDLE;
              busy      <= 1'b0;
              done      <= 1'b1;
            end
          end
        end

        MARCH_BANKS, MARCH_LINKS: begin
          case (step)
            GUARD_IN: begin
              wait_count <= wait_count + 4'd1;
              if (wait_count == 4'(GUARD_CYCLES - 1)) begin
                wait_count <= '0;
                step       <= RUN;
              end
            end

            RUN: begin
              gap <= ~gap;
              if (gap) begin
                if (march_last) begin
                  step <= DRAIN;
                end else if (!element_last_operation) begin
                  operation <= 1'b1;
                end else begin
                  operation <= 1'b0;
                  if (address_last) begin
                    element <= element + 3'd1;
                    address <= ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;
                  end else if (element_down) begin
                    address <= address - 9'd1;
                  end else begin
                    address <= address + 9'd1;
                  end
                end
              end
            end

            // Let the last read reach its compare before BIST_EN falls
            DRAIN: begin
              wait_count <= wait_count + 4'd1;
              if (wait_count == 4'd3) begin
                wait_count   <= '0;
                step         <= GUARD_OUT;
                bank_bist_en <= 1'b0;
                link_bist_en <= 1'b0;
              end
            end

            GUARD_OUT: begin
              wait_count <= wait_count + 4'd1;
              if (wait_count == 4'(GUARD_CYCLES - 1)) begin
                wait_count <= '0;
                if (phase == MARCH_BANKS) begin
                  phase <= SETTLE_LINKS;
                end else begin
                  phase <= SETTLE_RELEASE;
                end
              end
            end

            default: begin
              step <= GUARD_IN;
            end
          endcase
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // PORT REGISTERS
  logic access_issue;
  logic bank_pass;
  logic data_value;

  assign access_issue = march_active & (step == RUN) & ~gap;
  assign bank_pass    = (phase == MARCH_BANKS);

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_men    <= 1'b0;
      bank_wen    <= 1'b0;
      bank_ren    <= 1'b0;
      bank_addr   <= '0;
      link_a_men  <= 1'b0;
      link_a_wen  <= 1'b0;
      link_a_addr <= '0;
      link_b_men  <= 1'b0;
      link_b_ren  <= 1'b0;
      link_b_addr <= '0;
      data_value  <= 1'b0;
    end else begin
      bank_men    <= access_issue & bank_pass;
      bank_wen    <= access_issue & bank_pass & ~access_read;
      bank_ren    <= access_issue & bank_pass & access_read;
      bank_addr   <= address;
      link_a_men  <= access_issue & ~bank_pass & ~access_read;
      link_a_wen  <= access_issue & ~bank_pass & ~access_read;
      link_a_addr <= address;
      link_b_men  <= access_issue & ~bank_pass & access_read;
      link_b_ren  <= access_issue & ~bank_pass & access_read;
      link_b_addr <= address;
      data_value  <= access_value;
    end
  end

  assign bank_value   = data_value;
  assign link_a_value = data_value;

  // COMPARE
  // The port registers beside each SRAM add one edge before the SRAM pins. The capture registers
  // then take the read data one edge after the SRAM edge, and the compare below works on those
  // flops one edge later, so no path spans two cycles. The drain wait still ends after this compare.
  logic        read_stage1;
  logic        read_stage2;
  logic        read_stage3;
  logic        bank_stage1;
  logic        bank_stage2;
  logic        bank_stage3;
  logic        link_stage1;
  logic        link_stage2;
  logic        expect_stage1;
  logic        expect_stage2;
  logic        expect_stage3;
  logic [11:0] mismatch;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_stage1   <= 1'b0;
      read_stage2   <= 1'b0;
      read_stage3   <= 1'b0;
      bank_stage1   <= 1'b0;
      bank_stage2   <= 1'b0;
      bank_stage3   <= 1'b0;
      link_stage1   <= 1'b0;
      link_stage2   <= 1'b0;
      expect_stage1 <= 1'b0;
      expect_stage2 <= 1'b0;
      expect_stage3 <= 1'b0;
    end else begin
      read_stage1   <= bank_ren | link_b_ren;
      read_stage2   <= read_stage1;
      read_stage3   <= read_stage2;
      bank_stage1   <= bank_ren;
      bank_stage2   <= bank_stage1;
      bank_stage3   <= bank_stage2;
      link_stage1   <= link_b_ren;
      link_stage2   <= link_stage1;
      expect_stage1 <= data_value;
      expect_stage2 <= expect_stage1;
      expect_stage3 <= expect_stage2;
    end
  end

  assign bank_capture = bank_stage2;
  assign link_capture = link_stage2;

  assign mismatch[0]  = bank_dout0 != {64{expect_stage3}};
  assign mismatch[1]  = bank_dout1 != {64{expect_stage3}};
  assign mismatch[2]  = bank_dout2 != {64{expect_stage3}};
  assign mismatch[3]  = bank_dout3 != {64{expect_stage3}};
  assign mismatch[4]  = link_dout_low0 != {32{expect_stage3}};
  assign mismatch[5]  = link_dout_high0 != {32{expect_stage3}};
  assign mismatch[6]  = link_dout_low1 != {32{expect_stage3}};
  assign mismatch[7]  = link_dout_high1 != {32{expect_stage3}};
  assign mismatch[8]  = link_dout_low2 != {32{expect_stage3}};
  assign mismatch[9]  = link_dout_high2 != {32{expect_stage3}};
  assign mismatch[10] = link_dout_low3 != {32{expect_stage3}};
  assign mismatch[11] = link_dout_high3 != {32{expect_stage3}};

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fail <= '0;
    end else if (start && !busy) begin
      fail <= '0;
    end else if (read_stage3) begin
      fail <= fail | (mismatch & (bank_stage3 ? 12'h00F : 12'hFF0));
    end
  end

endmodule
