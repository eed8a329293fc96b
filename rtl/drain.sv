module drain
  import kosrae_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         scan_en,
  input  logic [2:0]   phase,
  input  logic [2:0]   period_slot,
  input  logic [2:0]   period_age,
  input  logic         fill_we,
  input  logic [2:0]   fill_slot,
  input  logic [7:0]   fill_addr,
  input  logic [255:0] fill_data,
  input  logic         pass_re,
  input  logic [2:0]   pass_slot,
  input  logic [7:0]   pass_addr,
  output logic [255:0] pass_rdata,
  input  logic         flip_valid,
  input  logic [2:0]   flip_slot,
  input  logic [7:0]   flip_row,
  input  logic [7:0]   flip_column,
  output logic         flip_ready,
  output logic         drain_idle,
  output logic         pay_valid,
  output logic         pay_sof,
  output logic [63:0]  pay_data
);

  logic [2:0]          phase_last;
  logic                output_start;
  logic [2:0]          drain_slot;
  logic [2:0]          window_last_slot;
  logic                output_active;
  logic [2:0]          output_slot;
  logic                output_request;
  logic [7:0]          output_row;
  logic                correction_request;
  logic [2:0]          correction_slot;
  logic [7:0]          correction_row;
  logic                write_valid;
  logic [2:0]          write_slot;
  logic [7:0]          write_row;
  logic [255:0]        write_data;
  logic                read_valid;
  logic [2:0]          read_slot;
  logic [7:0]          read_addr;
  logic [255:0]        read_data;

  logic [6:0]          fill_hit;
  logic [6:0]          pass_hit;
  logic [6:0]          read_hit;
  logic [6:0]          write_hit;
  logic [6:0]          ram_enable;
  logic [6:0]          ram_write;
  logic [6:0][7:0]     ram_addr;
  logic [255:0]        ram_write_data;
  logic [6:0][255:0]   ram_read_data;
  logic [6:0]          pass_select;
  logic [6:0]          read_select;
  logic [255:0]        pass_mux;
  logic [255:0]        read_mux;

  // slots of blocks n-6 and n-1
  assign drain_slot = (period_slot == 3'd6) ? 3'd0 : period_slot + 3'd1;
  assign window_last_slot = (period_slot == 3'd0) ? 3'd6 : period_slot - 3'd1;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      phase_last <= PHASE_DECODE;
    end else begin
      phase_last <= phase;
    end
  end

  assign output_start = (phase == PHASE_XFER) && (phase_last != PHASE_XFER) && (period_age == 3'd7);

  // payload
  drain_output u_output (
    .clk(clk),
    .rst(rst),
    .restart(restart),
    .start(output_start),
    .start_slot(drain_slot),
    .active(output_active),
    .slot(output_slot),
    .read_request(output_request),
    .read_row(output_row),
    .read_data(read_data[227:0]),
    .pay_valid(pay_valid),
    .pay_sof(pay_sof),
    .pay_data(pay_data)
  );

  // corrections
  drain_corrections u_corrections (
    .clk(clk),
    .rst(rst),
    .restart(restart),
    .scan_en(scan_en),
    .flip_valid(flip_valid),
    .flip_slot(flip_slot),
    .flip_row(flip_row),
    .flip_column(flip_column),
    .flip_ready(flip_ready),
    .idle(drain_idle),
    .read_free(!output_request),
    .read_request(correction_request),
    .read_slot(correction_slot),
    .read_row(correction_row),
    .read_data(read_data),
    .fill_we(fill_we),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_row(write_row),
    .write_data(write_data)
  );

  // shared read port, payload first
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= output_request || correction_request;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= output_request ? output_slot : correction_slot;
    read_addr <= output_request ? output_row : correction_row;
  end

  // macro ports
  for (genvar s = 0; s < 7; s++) begin : g_port
    assign fill_hit[s] = fill_we && fill_slot == 3'(s);
    assign pass_hit[s] = pass_re && pass_slot == 3'(s);
    assign read_hit[s] = read_valid && read_slot == 3'(s);
    assign write_hit[s] = write_valid && !fill_we && write_slot == 3'(s);
    assign ram_enable[s] = fill_hit[s] || pass_hit[s] || read_hit[s] || write_hit[s];
    assign ram_write[s] = fill_hit[s] || write_hit[s];
    assign ram_addr[s] = fill_hit[s] ? fill_addr : (write_hit[s] ? write_row : (pass_hit[s] ? pass_addr : read_addr));
  end

  // one write per cycle, the fill first
  assign ram_write_data = fill_we ? fill_data : write_data;

  hd_ram u_hd_ram [6:0] (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // read multiplexers
  always_ff @(posedge clk) begin
    pass_select <= pass_hit;
    read_select <= read_hit;
  end

  always_comb begin
    pass_mux = '0;
    read_mux = '0;
    for (int s = 0; s < 7; s++) begin
      pass_mux = pass_mux | ({256{pass_select[s]}} & ram_read_data[s]);
      read_mux = read_mux | ({256{read_select[s]}} & ram_read_data[s]);
    end
  end

  always_ff @(posedge clk) begin
    pass_rdata <= pass_mux;
    read_data <= read_mux;
  end

  // schedule checks
  for (genvar s = 0; s < 7; s++) begin : g_check
    assert property (@(posedge clk) disable iff ((rst) !== 1'b0)
      $onehot0({fill_hit[s], pass_hit[s], read_hit[s], write_hit[s]}))
      else $error("two accesses to one hard-decision macro");
  end

  assert property (@(posedge clk) disable iff ((rst || restart) !== 1'b0)
    fill_we && output_active |-> fill_slot != output_slot)
    else $error("block filled before its payload was sent");

  // the output of block n-6 ends inside its period; a restart clears the slot and cuts the output
  assert property (@(posedge clk) disable iff ((rst || restart) !== 1'b0)
    period_slot != $past(period_slot) && !$past(restart) |-> !$past(output_active))
    else $error("payload still being sent when the next period began");

  assert property (@(posedge clk) disable iff ((rst || restart) !== 1'b0)
    flip_valid |-> flip_slot != period_slot && (phase == PHASE_BOUNDARY || flip_slot != drain_slot))
    else $error("flip outside the window");

  assert property (@(posedge clk) disable iff ((rst || restart) !== 1'b0)
    pass_re |-> pass_slot == window_last_slot && (phase == PHASE_XFER || phase == PHASE_COLPASS))
    else $error("pass read outside block n-1");

endmodule
