module staircase_builder
  import kosrae_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         scan_en,
  input  logic         dec_valid,
  input  logic         dec_first,
  input  logic [118:0] dec_bits,
  input  logic [2:0]   phase,
  input  logic [2:0]   period_slot,
  input  logic [2:0]   period_age,
  output logic         period_start,
  output logic         xfer_done,
  output logic         colpass_done,
  output logic         fill_we,
  output logic [2:0]   fill_slot,
  output logic [7:0]   fill_addr,
  output logic [255:0] fill_data,
  output logic         pass_re,
  output logic [2:0]   pass_slot,
  output logic [7:0]   pass_addr,
  input  logic [255:0] pass_rdata,
  output logic         xfer_valid,
  output logic [7:0]   xfer_addr,
  output logic [27:0]  xfer_data,
  input  logic         xfer_ready,
  input  logic         bank_update_valid,
  input  logic [7:0]   bank_update_addr,
  input  logic [27:0]  bank_update_delta,
  output logic         bank_update_ready
);

  localparam logic [2:0] PASS_IDLE = 3'd0;
  localparam logic [2:0] PASS_XFER = 3'd1;
  localparam logic [2:0] PASS_XFER_END = 3'd2;
  localparam logic [2:0] PASS_COLUMN_WAIT = 3'd3;
  localparam logic [2:0] PASS_COLUMN = 3'd4;
  localparam logic [2:0] PASS_COLUMN_END = 3'd5;
  localparam logic [2:0] PASS_DONE = 3'd6;

  localparam logic [1:0] KIND_XFER = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_COLUMN = 2'd2;

  // a^-1, a^-3 and a^-5 are both the locator powers of H(0) and their step per row
  localparam logic [8:0] STEP1 = gf_alpha_power(510);
  localparam logic [8:0] STEP3 = gf_alpha_power(508);
  localparam logic [8:0] STEP5 = gf_alpha_power(506);

  // eight slots behind the output register, so that the slot pointers wrap on their own
  localparam int QUEUE_CAPACITY = 9;

  logic [2:0]       state;
  logic             clear_only;
  logic [7:0]       issue_row;
  logic             issue;
  logic [3:0]       outstanding;
  logic             pop;
  logic [5:0]       stage_valid;
  logic [5:0][1:0]  stage_kind;
  logic [5:0][7:0]  stage_row;
  logic [255:0]     row_bits;
  logic [8:0]       locator;
  logic [8:0]       cube;
  logic [8:0]       fifth;
  logic [27:0]      row_syndrome;
  logic [27:0]      bank_data;
  logic             column_op;
  logic             clear_op;
  logic             update_op;
  logic             queue_push;

  // row packing and fill
  builder_packer u_packer (
    .clk(clk),
    .rst(rst),
    .restart(restart),
    .scan_en(scan_en),
    .dec_valid(dec_valid),
    .dec_first(dec_first),
    .dec_bits(dec_bits),
    .period_slot(period_slot),
    .period_start(period_start),
    .fill_we(fill_we),
    .fill_slot(fill_slot),
    .fill_addr(fill_addr),
    .fill_data(fill_data)
  );

  // pass sequencing
  always_comb begin
    issue = 1'b0;
    if (state == PASS_XFER) begin
      issue = clear_only || (outstanding < 4'(QUEUE_CAPACITY));
    end else if (state == PASS_COLUMN) begin
      issue = 1'b1;
    end
  end

  assign pop = xfer_valid && xfer_ready;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      state <= PASS_IDLE;
      issue_row <= 8'd0;
      clear_only <= 1'b0;
      xfer_done <= 1'b0;
      colpass_done <= 1'b0;
    end else begin
      xfer_done <= 1'b0;
      colpass_done <= 1'b0;
      if (issue) begin
        issue_row <= issue_row + 8'd1;
      end
      case (state)
        PASS_IDLE: begin
          if (phase == PHASE_XFER) begin
            state <= PASS_XFER;
            issue_row <= 8'd0;
            clear_only <= (period_age == 3'd1);
          end
        end
        PASS_XFER: begin
          if (issue && issue_row == 8'd255) begin
            state <= PASS_XFER_END;
          end
        end
        PASS_XFER_END: begin
          if (clear_only ? (stage_valid[5] && stage_row[5] == 8'd255) : (pop && xfer_addr == 8'd255)) begin
            xfer_done <= 1'b1;
            state <= PASS_COLUMN_WAIT;
          end
        end
        PASS_COLUMN_WAIT: begin
          if (phase == PHASE_COLPASS) begin
            state <= PASS_COLUMN;
            issue_row <= 8'd0;
          end
        end
        PASS_COLUMN: begin
          if (issue_row == 8'd255) begin
            state <= PASS_COLUMN_END;
          end
        end
        PASS_COLUMN_END: begin
          if (stage_valid[4] && stage_kind[4] == KIND_COLUMN && stage_row[4] == 8'd255) begin
            colpass_done <= 1'b1;
            state <= PASS_DONE;
          end
        end
        default: begin
          if (phase != PHASE_COLPASS) begin
            state <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  // read credits of the transfer queue
  always_ff @(posedge clk) begin
    if (rst || restart || state == PASS_IDLE) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + 4'(issue && !clear_only && state == PASS_XFER) - 4'(pop);
    end
  end

  // a row read in stage 0 returns in stage 2 and is registered again beside the builder in stage 3;
  // its syndrome and bank entry are ready in stage 5
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      stage_valid <= '0;
      pass_re <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:0], issue};
      pass_re <= issue && !(state == PASS_XFER && clear_only);
    end
  end

  always_ff @(posedge clk) begin
    stage_kind <= {stage_kind[4:0], (state == PASS_COLUMN) ? KIND_COLUMN : (clear_only ? KIND_CLEAR : KIND_XFER)};
    stage_row <= {stage_row[4:0], issue_row};
    pass_addr <= issue_row;
    pass_slot <= (period_slot == 3'd0) ? 3'd6 : period_slot - 3'd1;
  end

  // the row crosses from the hard-decision channel to the bank here
  always_ff @(posedge clk) begin
    row_bits <= pass_rdata;
  end

  // H(r) of the row at stage 3
  always_ff @(posedge clk) begin
    if (state == PASS_COLUMN_WAIT) begin
      locator <= STEP1;
      cube <= STEP3;
      fifth <= STEP5;
    end else if (column_op) begin
      locator <= gf_mul(locator, STEP1);
      cube <= gf_mul(cube, STEP3);
      fifth <= gf_mul(fifth, STEP5);
    end
  end

  builder_row_syndrome u_row_syndrome (
    .clk(clk),
    .row_bits(row_bits),
    .syndrome(row_syndrome)
  );

  // bank operations
  assign column_op = stage_valid[3] && stage_kind[3] == KIND_COLUMN;
  assign clear_op = stage_valid[5] && stage_kind[5] != KIND_COLUMN;
  assign bank_update_ready = (state == PASS_IDLE) && (phase != PHASE_XFER) && (phase != PHASE_COLPASS);
  assign update_op = bank_update_valid && bank_update_ready;

  syndrome_bank u_bank (
    .clk(clk),
    .scan_en(scan_en),
    .column_valid(column_op),
    .column_bits(row_bits),
    .column_operand({1'b1, fifth, cube, locator}),
    .single_valid(clear_op || update_op),
    .single_index(clear_op ? stage_row[5] : bank_update_addr),
    .single_operand(clear_op ? 28'd0 : bank_update_delta),
    .single_clear(clear_op),
    .read_index(stage_row[3]),
    .read_data(bank_data)
  );

  // transfer words
  assign queue_push = stage_valid[5] && stage_kind[5] == KIND_XFER;

  builder_xfer_queue #(
    .WIDTH(28),
    .STORAGE(QUEUE_CAPACITY - 1)
  ) u_queue (
    .clk(clk),
    .scan_en(scan_en),
    .clear(rst || restart),
    .push(queue_push),
    .push_data(bank_data ^ row_syndrome),
    .pop(pop),
    .out_valid(xfer_valid),
    .out_data(xfer_data)
  );

  always_ff @(posedge clk) begin
    if (rst || restart || state == PASS_IDLE) begin
      xfer_addr <= 8'd0;
    end else if (pop) begin
      xfer_addr <= xfer_addr + 8'd1;
    end
  end

  // bank ownership
  assert property (@(posedge clk) disable iff ((rst || restart) !== 1'b0)
    !(column_op && (clear_op || update_op)) && !(clear_op && update_op))
    else $error("two bank operations in one cycle");

  assert property (@(posedge clk) disable iff ((rst || restart) !== 1'b0)
    outstanding <= 4'(QUEUE_CAPACITY))
    else $error("transfer queue overrun");

endmodule
