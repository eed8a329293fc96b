module syndrome_store
  import kosrae_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        scan_en,
  input  logic        outer_enable,

  // window control
  input  logic [2:0]  period_group,
  input  logic [2:0]  period_slot,
  input  logic [2:0]  period_age,
  input  logic        running,
  input  logic [2:0]  phase,

  // builder
  input  logic        xfer_valid,
  input  logic [7:0]  xfer_addr,
  input  logic [27:0] xfer_data,
  output logic        xfer_ready,
  output logic        bank_update_valid,
  output logic [7:0]  bank_update_addr,
  output logic [27:0] bank_update_delta,
  input  logic        bank_update_ready,

  // component decoder 0
  output logic        bch0_in_valid,
  output logic [27:0] bch0_in_syndrome,
  input  logic        bch0_out_valid,
  input  logic        bch0_out_fail,
  input  logic [1:0]  bch0_out_count,
  input  logic [8:0]  bch0_out_position0,
  input  logic [8:0]  bch0_out_position1,
  input  logic [8:0]  bch0_out_position2,

  // component decoder 1
  output logic        bch1_in_valid,
  output logic [27:0] bch1_in_syndrome,
  input  logic        bch1_out_valid,
  input  logic        bch1_out_fail,
  input  logic [1:0]  bch1_out_count,
  input  logic [8:0]  bch1_out_position0,
  input  logic [8:0]  bch1_out_position1,
  input  logic [8:0]  bch1_out_position2,

  // drain
  output logic        flip_valid,
  output logic [2:0]  flip_slot,
  output logic [7:0]  flip_row,
  output logic [7:0]  flip_column,
  input  logic        flip_ready,

  output logic        synstore_idle,
  output logic        event_fix,
  output logic        event_stale
);

  localparam int TRANSFER_DEPTH = 2;

  logic clear;

  assign clear = rst || restart;

  // group roles move only at a period start, and the registered decode below is a
  // cycle late then, so reads and sequencing wait for that one cycle
  logic [2:0] window_group;
  logic       window_steady;

  assign window_steady = period_group == window_group;

  always_ff @(posedge clk) begin
    window_group <= period_group;
  end

  // groups held by the memories
  logic       decode_open;
  logic [1:0] memory_offset [4];
  logic [2:0] memory_age [4];
  logic [2:0] memory_group_now [4];
  logic [2:0] memory_group [4];
  logic [3:0] memory_open;
  logic [3:0] memory_active;

  assign decode_open = running && outer_enable && (phase == PHASE_XFER || phase == PHASE_COLPASS || phase == PHASE_DECODE);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      memory_offset[s] = period_group[1:0] - 2'(s);
      memory_age[s] = memory_offset[s] == 2'd0 ? 3'd4 : {1'b0, memory_offset[s]};
      memory_group_now[s] = period_group - memory_age[s];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      memory_open <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        memory_open[s] <= decode_open && memory_age[s] < period_age && (memory_age[s] != 3'd1 || phase == PHASE_DECODE);
      end
    end
  end

  always_ff @(posedge clk) begin
    memory_group <= memory_group_now;
  end

  assign memory_active = memory_open & {4{window_steady && outer_enable}};

  // transfer words into the memory of group n-1
  logic                      transfer_valid [TRANSFER_DEPTH];
  logic [7:0]                transfer_addr [TRANSFER_DEPTH];
  logic [27:0]               transfer_data [TRANSFER_DEPTH];
  logic                      transfer_head;
  logic                      transfer_tail;
  logic [8:0]                transfer_count;
  logic [1:0]                transfer_memory;
  logic                      transfer_push;
  logic                      transfer_pop;
  logic [3:0]                port_transfer_valid;
  logic [3:0]                port_transfer_grant;

  assign xfer_ready = !transfer_valid[transfer_tail];
  assign transfer_push = xfer_valid && xfer_ready;
  assign transfer_memory = period_group[1:0] - 2'd1;
  assign transfer_pop = |port_transfer_grant;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      port_transfer_valid[s] = transfer_valid[transfer_head] && transfer_memory == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int i = 0; i < TRANSFER_DEPTH; i++) begin
        transfer_valid[i] <= 1'b0;
      end
      transfer_head <= 1'b0;
      transfer_tail <= 1'b0;
    end else begin
      if (transfer_pop) begin
        transfer_valid[transfer_head] <= 1'b0;
        transfer_head <= !transfer_head;
      end
      if (transfer_push) begin
        transfer_valid[transfer_tail] <= 1'b1;
        transfer_tail <= !transfer_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_push) begin
      transfer_addr[transfer_tail] <= xfer_addr;
      transfer_data[transfer_tail] <= xfer_data;
    end
  end

  // words of group n-1 that its updates may reach: none while the transfer runs and all 256 once it has
  // written word 255, so that updates never take the memory's port from the transfer and hold it past
  // its period
  always_ff @(posedge clk) begin
    if (clear || phase == PHASE_BOUNDARY) begin
      transfer_count <= 9'd0;
    end else if (transfer_pop && transfer_addr[transfer_head] == 8'd255) begin
      transfer_count <= 9'd256;
    end
  end

  // readers and sequencer
  logic [1:0]             mark_valid;
  logic [1:0][2:0]        mark_group;
  logic [1:0][7:0]        mark_addr;
  logic [1:0]             take;
  logic [1:0]             head_valid;
  logic [1:0]             head_stale;
  logic [1:0][2:0]        head_group;
  logic [1:0][7:0]        head_addr;
  logic [1:0][27:0]       head_syndrome;
  logic [1:0][1:0]        head_count;
  logic [1:0][2:0][8:0]   head_position;
  logic [1:0]             reader_busy;
  logic [3:0]             read_request;
  logic [3:0]             read_grant;
  logic [3:0]             read_pending;
  logic [3:0][27:0]       read_data;
  logic [1:0][7:0]        read_addr;
  logic [3:0]             update_full;
  logic [3:0]             update_valid;
  logic [3:0][7:0]        update_addr;
  logic [3:0][27:0]       update_delta;
  logic [3:0]             port_busy;
  logic                   sequencer_busy;

  // decoder d reads memories d and d+2
  synstore_reader u_reader0 (
    .clk(clk),
    .clear(clear),
    .active({memory_active[2], memory_active[0]}),
    .memory_group({memory_group[2], memory_group[0]}),
    .read_grant({read_grant[2], read_grant[0]}),
    .read_pending({read_pending[2], read_pending[0]}),
    .read_data({read_data[2], read_data[0]}),
    .read_request({read_request[2], read_request[0]}),
    .read_addr(read_addr[0]),
    .bch_in_valid(bch0_in_valid),
    .bch_in_syndrome(bch0_in_syndrome),
    .bch_out_valid(bch0_out_valid),
    .bch_out_fail(bch0_out_fail),
    .bch_out_count(bch0_out_count),
    .bch_out_position0(bch0_out_position0),
    .bch_out_position1(bch0_out_position1),
    .bch_out_position2(bch0_out_position2),
    .mark_valid(mark_valid[0]),
    .mark_group(mark_group[0]),
    .mark_addr(mark_addr[0]),
    .take(take[0]),
    .head_valid(head_valid[0]),
    .head_stale(head_stale[0]),
    .head_group(head_group[0]),
    .head_addr(head_addr[0]),
    .head_syndrome(head_syndrome[0]),
    .head_count(head_count[0]),
    .head_position(head_position[0]),
    .busy(reader_busy[0])
  );

  synstore_reader u_reader1 (
    .clk(clk),
    .clear(clear),
    .active({memory_active[3], memory_active[1]}),
    .memory_group({memory_group[3], memory_group[1]}),
    .read_grant({read_grant[3], read_grant[1]}),
    .read_pending({read_pending[3], read_pending[1]}),
    .read_data({read_data[3], read_data[1]}),
    .read_request({read_request[3], read_request[1]}),
    .read_addr(read_addr[1]),
    .bch_in_valid(bch1_in_valid),
    .bch_in_syndrome(bch1_in_syndrome),
    .bch_out_valid(bch1_out_valid),
    .bch_out_fail(bch1_out_fail),
    .bch_out_count(bch1_out_count),
    .bch_out_position0(bch1_out_position0),
    .bch_out_position1(bch1_out_position1),
    .bch_out_position2(bch1_out_position2),
    .mark_valid(mark_valid[1]),
    .mark_group(mark_group[1]),
    .mark_addr(mark_addr[1]),
    .take(take[1]),
    .head_valid(head_valid[1]),
    .head_stale(head_stale[1]),
    .head_group(head_group[1]),
    .head_addr(head_addr[1]),
    .head_syndrome(head_syndrome[1]),
    .head_count(head_count[1]),
    .head_position(head_position[1]),
    .busy(reader_busy[1])
  );

  synstore_sequencer u_sequencer (
    .clk(clk),
    .clear(clear),
    .period_group(period_group),
    .period_slot(period_slot),
    .period_age(period_age),
    .phase(phase),
    .window_steady(window_steady),
    .transfer_count(transfer_count),
    .head_valid(head_valid),
    .head_stale(head_stale),
    .head_group(head_group),
    .head_addr(head_addr),
    .head_syndrome(head_syndrome),
    .head_count(head_count),
    .head_position(head_position),
    .take(take),
    .mark_valid(mark_valid),
    .mark_group(mark_group),
    .mark_addr(mark_addr),
    .update_full(update_full),
    .update_valid(update_valid),
    .update_addr(update_addr),
    .update_delta(update_delta),
    .bank_update_valid(bank_update_valid),
    .bank_update_addr(bank_update_addr),
    .bank_update_delta(bank_update_delta),
    .bank_update_ready(bank_update_ready),
    .flip_valid(flip_valid),
    .flip_slot(flip_slot),
    .flip_row(flip_row),
    .flip_column(flip_column),
    .flip_ready(flip_ready),
    .event_fix(event_fix),
    .event_stale(event_stale),
    .busy(sequencer_busy)
  );

  // memory ports
  logic [3:0]       ram_enable;
  logic [3:0]       ram_write;
  logic [3:0][7:0]  ram_addr;
  logic [3:0][31:0] ram_write_data;
  logic [3:0][31:0] ram_read_data;

  for (genvar s = 0; s < 4; s++) begin : g_port
    synstore_port u_port (
      .clk(clk),
      .clear(clear),
      .push_valid(update_valid[s]),
      .push_addr(update_addr[s]),
      .push_delta(update_delta[s]),
      .full(update_full[s]),
      .transfer_valid(port_transfer_valid[s]),
      .transfer_addr(transfer_addr[transfer_head]),
      .transfer_data(transfer_data[transfer_head]),
      .transfer_grant(port_transfer_grant[s]),
      .read_request(read_request[s]),
      .read_addr(read_addr[s % 2]),
      .read_grant(read_grant[s]),
      .read_pending(read_pending[s]),
      .read_data(read_data[s]),
      .ram_enable(ram_enable[s]),
      .ram_write(ram_write[s]),
      .ram_addr(ram_addr[s]),
      .ram_write_data(ram_write_data[s]),
      .ram_read_data(ram_read_data[s]),
      .busy(port_busy[s])
    );
  end

  syn_ram u_syn_ram [3:0] (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // only a read issue makes an idle store busy, so idle can be registered from it
  logic busy;

  assign busy = (|reader_busy) || (|port_busy) || sequencer_busy;

  always_ff @(posedge clk) begin
    if (clear) begin
      synstore_idle <= 1'b1;
    end else begin
      synstore_idle <= !busy && !(|(read_request & read_grant));
    end
  end

  // transfer and column pass end before the next period
  assert property (@(posedge clk) disable iff ((clear) !== 1'b0)
    (running && $past(running) && period_group != $past(period_group)) |->
      ($past(phase) == PHASE_DECODE && !transfer_valid[0] && !transfer_valid[1]));

  // no transfer word follows word 255
  assert property (@(posedge clk) disable iff ((clear) !== 1'b0)
    transfer_pop |-> transfer_count == 9'd0);

endmodule
