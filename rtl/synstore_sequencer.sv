module synstore_sequencer
  import kosrae_pkg::*;
(
  input  logic                   clk,
  input  logic                   clear,

  // window
  input  logic [2:0]             period_group,
  input  logic [2:0]             period_slot,
  input  logic [2:0]             period_age,
  input  logic [2:0]             phase,
  input  logic                   window_steady,
  input  logic [8:0]             transfer_count,

  // result queue heads
  input  logic [1:0]             head_valid,
  input  logic [1:0]             head_stale,
  input  logic [1:0][2:0]        head_group,
  input  logic [1:0][7:0]        head_addr,
  input  logic [1:0][27:0]       head_syndrome,
  input  logic [1:0][1:0]        head_count,
  input  logic [1:0][2:0][8:0]   head_position,
  output logic [1:0]             take,

  // stale marks, one target per reader
  output logic [1:0]             mark_valid,
  output logic [1:0][2:0]        mark_group,
  output logic [1:0][7:0]        mark_addr,

  // updates of the syndrome memories
  input  logic [3:0]             update_full,
  output logic [3:0]             update_valid,
  output logic [3:0][7:0]        update_addr,
  output logic [3:0][27:0]       update_delta,

  // bank
  output logic                   bank_update_valid,
  output logic [7:0]             bank_update_addr,
  output logic [27:0]            bank_update_delta,
  input  logic                   bank_update_ready,

  // hard-decision flips
  output logic                   flip_valid,
  output logic [2:0]             flip_slot,
  output logic [7:0]             flip_row,
  output logic [7:0]             flip_column,
  input  logic                   flip_ready,

  output logic                   event_fix,
  output logic                   event_stale,
  output logic                   busy
);

  typedef logic [27:0] syndrome_table_t [256];

  function automatic syndrome_table_t crossing_table(input int first);
    syndrome_table_t table_value;
    for (int r = 0; r < 256; r++) begin
      table_value[r] = position_syndrome(first + r);
    end
    return table_value;
  endfunction

  // H(r) and H(256 + r)
  localparam syndrome_table_t ROW_SYNDROME = crossing_table(0);
  localparam syndrome_table_t COLUMN_SYNDROME = crossing_table(256);

  // a table entry of the newest group becomes a wait or a memory route, so the two share a code
  localparam logic [1:0] ROUTE_DROP = 2'd0;
  localparam logic [1:0] ROUTE_MEMORY = 2'd1;
  localparam logic [1:0] ROUTE_BANK = 2'd2;
  localparam logic [1:0] ROUTE_NEWEST = 2'd3;
  localparam logic [1:0] ROUTE_WAIT = 2'd3;

  // route of each group by its offset below n, registered a cycle ahead
  logic [2:0]      window_group;
  logic [2:0]      window_slot;
  logic [7:0][1:0] group_route;
  logic [2:0]      group_offset [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_offset[g] = period_group - 3'(g);
    end
  end

  always_ff @(posedge clk) begin
    window_group <= period_group;
    window_slot <= period_slot;
    for (int g = 0; g < 8; g++) begin
      if (group_offset[g] >= 3'd5 || group_offset[g] >= period_age) begin
        group_route[g] <= ROUTE_DROP;
      end else if (group_offset[g] == 3'd0 || (group_offset[g] == 3'd1 && phase == PHASE_BOUNDARY)) begin
        group_route[g] <= ROUTE_BANK;
      end else if (group_offset[g] == 3'd1) begin
        group_route[g] <= ROUTE_NEWEST;
      end else begin
        group_route[g] <= ROUTE_MEMORY;
      end
    end
  end

  // destination of an update. The newest group waits for its transfer, which opens no word until it has
  // written all 256.
  function automatic logic [1:0] route(input logic [1:0] group_class, input logic [7:0] addr, input logic [8:0] written);
    if (group_class == ROUTE_NEWEST && {1'b0, addr} >= written) begin
      return ROUTE_WAIT;
    end
    if (group_class == ROUTE_NEWEST) begin
      return ROUTE_MEMORY;
    end
    return group_class;
  endfunction

  // current result
  logic             current_valid;
  logic [2:0]       current_group;
  logic [7:0]       current_addr;
  logic [27:0]      current_syndrome;
  logic [1:0]       current_count;
  logic [1:0][8:0]  later_position;
  logic [1:0]       step;
  logic [8:0]       next_position;
  logic             toggle;

  // step of the current result; its position has a register of its own
  logic [8:0]  position;
  logic        upper;
  logic [2:0]  self_offset;
  logic [2:0]  cross_group;
  logic [7:0]  cross_addr;
  logic [1:0]  self_route;
  logic [1:0]  cross_route;
  logic        self_step;
  logic        self_memory;
  logic        self_stop;
  logic        cross_memory;
  logic        cross_bank;
  logic        cross_stop;
  logic        bank_busy;
  logic        flip_busy;
  logic        go;
  logic        last;
  logic [27:0] cross_delta;
  logic [2:0]  block_offset;
  logic [3:0]  slot_difference;

  // neighbour groups looked up through rotated tables, so no adder sits before them
  logic [7:0][1:0] up_route;
  logic [7:0][1:0] down_route;
  logic [3:0]      up_full;
  logic [3:0]      down_full;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      up_route[g] = group_route[(g + 1) % 8];
      down_route[g] = group_route[(g + 7) % 8];
    end
    for (int m = 0; m < 4; m++) begin
      up_full[m] = update_full[(m + 1) % 4];
      down_full[m] = update_full[(m + 3) % 4];
    end
  end

  assign upper = position[8];
  assign self_offset = window_group - current_group;
  assign cross_group = upper ? current_group + 3'd1 : current_group - 3'd1;
  assign cross_addr = position[7:0];
  assign self_step = step == 2'd0;
  assign self_route = route(group_route[current_group], current_addr, transfer_count);
  assign self_memory = self_step && self_route == ROUTE_MEMORY;
  assign self_stop = self_memory && update_full[current_group[1:0]];
  assign cross_route = route(upper ? up_route[current_group] : down_route[current_group], cross_addr, transfer_count);
  assign cross_memory = cross_route == ROUTE_MEMORY;
  assign cross_bank = cross_route == ROUTE_BANK;
  assign bank_busy = bank_update_valid && !bank_update_ready;
  assign flip_busy = flip_valid && !flip_ready;
  assign cross_stop = cross_route == ROUTE_WAIT || (cross_memory && (upper ? up_full[current_group[1:0]] : down_full[current_group[1:0]])) || (cross_bank && bank_busy);
  assign go = current_valid && window_steady && !flip_busy && !cross_stop && !self_stop;
  assign last = step == current_count - 2'd1;

  // crossing position: r when p is in the row half, 256 + r otherwise
  assign cross_delta = upper ? ROW_SYNDROME[current_addr] : COLUMN_SYNDROME[current_addr];

  // hard-decision slot of the flipped bit
  assign block_offset = upper ? self_offset : self_offset + 3'd1;
  assign slot_difference = {1'b0, window_slot} - {1'b0, block_offset};

  // update pushes, self and crossing go to different memories
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (current_group[1:0] == 2'(s)) begin
        update_valid[s] = go && self_memory;
        update_addr[s] = current_addr;
        update_delta[s] = current_syndrome;
      end else begin
        update_valid[s] = go && cross_memory && cross_group[1:0] == 2'(s);
        update_addr[s] = cross_addr;
        update_delta[s] = cross_delta;
      end
    end
  end

  // a held result marks from the cycle it is presented; no result can leave a queue
  // before it is accepted, so this equals marking at acceptance
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      if (current_group[0] == 1'(d)) begin
        mark_valid[d] = current_valid && self_step;
        mark_group[d] = current_group;
        mark_addr[d] = current_addr;
      end else begin
        mark_valid[d] = current_valid;
        mark_group[d] = cross_group;
        mark_addr[d] = cross_addr;
      end
    end
  end

  assign next_position = step == 2'd0 ? later_position[0] : later_position[1];

  // result choice, decoder 0 on even cycles when both wait
  logic free;
  logic pick;
  logic any;
  logic chosen_stale;

  // A result taken during the boundary is dropped unapplied, as if it had not been read: the boundary
  // then waits only for the result already held and the work queued before it, and its length no longer
  // follows the load (specification, Window schedule). Its codeword is read again on a later sweep
  // while its group is in the window.
  logic boundary;

  assign boundary = phase == PHASE_BOUNDARY;
  assign free = !current_valid || (go && last);
  assign any = |head_valid;
  assign pick = head_valid[1] && (!head_valid[0] || toggle);
  assign chosen_stale = head_stale[pick];
  assign take[0] = free && any && !pick;
  assign take[1] = free && any && pick;

  always_ff @(posedge clk) begin
    if (clear) begin
      current_valid <= 1'b0;
      step <= 2'd0;
      toggle <= 1'b0;
      bank_update_valid <= 1'b0;
      flip_valid <= 1'b0;
      event_fix <= 1'b0;
      event_stale <= 1'b0;
    end else begin
      toggle <= !toggle;
      if (free) begin
        current_valid <= any && !chosen_stale && !boundary;
        step <= 2'd0;
      end else if (go) begin
        step <= step + 2'd1;
      end
      if (!bank_busy) begin
        bank_update_valid <= go && cross_bank;
      end
      if (!flip_busy) begin
        flip_valid <= go;
      end
      event_fix <= go && last;
      event_stale <= free && any && chosen_stale;
    end
  end

  always_ff @(posedge clk) begin
    if (free) begin
      current_group <= head_group[pick];
      current_addr <= head_addr[pick];
      current_syndrome <= head_syndrome[pick];
      current_count <= head_count[pick];
      later_position <= head_position[pick][2:1];
      position <= head_position[pick][0];
    end else if (go) begin
      position <= next_position;
    end
    // data loads whenever the register is free, the valid bit qualifies it
    if (!bank_busy) begin
      bank_update_addr <= cross_addr;
      bank_update_delta <= cross_delta;
    end
    // a negative difference wraps by adding 7, which is minus 1 in three bits
    if (!flip_busy) begin
      flip_slot <= slot_difference[3] ? slot_difference[2:0] - 3'd1 : slot_difference[2:0];
      flip_row <= upper ? current_addr : cross_addr;
      flip_column <= upper ? cross_addr : current_addr;
    end
  end

  assign busy = current_valid || bank_update_valid || flip_valid;

  // a result's own codeword is never in the bank or the transfer
  assert property (@(posedge clk) disable iff ((clear) !== 1'b0)
    (current_valid && self_step) |-> (self_route == ROUTE_MEMORY || self_route == ROUTE_DROP));

  assert property (@(posedge clk) disable iff ((clear) !== 1'b0)
    current_valid |-> current_count != 2'd0);

endmodule
