module cfg_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_open,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic        cfg_in_sop,
  input  logic        cfg_in_last,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic        cfg_out_sop,
  output logic        cfg_out_last,
  output logic [31:0] cfg_out_data,
  input  logic        event_frame,
  input  logic        event_frame_error,
  input  logic        event_inner_fail,
  input  logic        event_fix,
  input  logic        event_stale,
  output logic        outer_enable
);

  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] RESPONSE_FLAG = 8'h80;
  localparam logic [31:0] ID_VALUE = 32'h4B46_0002;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_FRAMES = 8'h02;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h07;
  localparam int COUNTERS = 5;

  // pin registers
  logic        in_valid_q;
  logic        in_sop_q;
  logic        in_last_q;
  logic [31:0] in_data_q;
  logic        out_ready_q;

  always_ff @(posedge clk) begin
    in_valid_q <= cfg_in_valid & port_open;
    in_sop_q <= cfg_in_sop;
    in_last_q <= cfg_in_last;
    in_data_q <= cfg_in_data;
    out_ready_q <= cfg_out_ready;
  end

  // ready as driven in the cycle the pin registers sampled
  logic in_ready;
  logic ready_seen;
  logic accepted;

  assign cfg_in_ready = in_ready;
  assign accepted = in_valid_q & ready_seen;

  // packet parser
  logic        in_packet;
  logic [7:0]  opcode;
  logic [7:0]  address;
  logic        has_data;
  logic [31:0] write_data;
  logic        extra;
  logic        start;
  logic        follow;
  logic        complete;
  logic [7:0]  request_opcode;
  logic [7:0]  request_address;
  logic        request_has_data;
  logic [31:0] request_data;
  logic        request_extra;

  assign start = accepted & in_sop_q;
  assign follow = accepted & ~in_sop_q & in_packet;
  assign complete = (start | follow) & in_last_q;

  always_comb begin
    request_opcode = opcode;
    request_address = address;
    request_has_data = has_data;
    request_data = write_data;
    request_extra = extra;
    if (start) begin
      request_opcode = in_data_q[31:24];
      request_address = in_data_q[7:0];
      request_has_data = 1'b0;
      request_extra = 1'b0;
    end else if (follow) begin
      if (opcode == OPCODE_WRITE && !has_data) begin
        request_has_data = 1'b1;
        request_data = in_data_q;
      end else begin
        request_extra = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
    end else if (start || follow) begin
      in_packet <= ~in_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start || follow) begin
      opcode <= request_opcode;
      address <= request_address;
      has_data <= request_has_data;
      write_data <= request_data;
      extra <= request_extra;
    end
  end

  // request decode
  logic       is_read;
  logic       is_write;
  logic       mapped;
  logic       writable;
  logic       status_unmapped;
  logic       status_malformed;
  logic       write_now;
  logic [7:0] write_hit;
  logic       read_now;
  logic [7:0] read_hit;

  assign is_read = request_opcode == OPCODE_READ;
  assign is_write = request_opcode == OPCODE_WRITE;
  assign mapped = request_address <= ADDRESS_SCRATCH;
  assign writable = mapped & (request_address != ADDRESS_ID);
  assign status_unmapped = (is_read & ~mapped) | (is_write & ~writable);
  assign status_malformed = ~(is_read | is_write) | request_extra | (is_write & ~request_has_data);
  assign write_now = complete & is_write & request_has_data & writable;
  assign read_now = complete & is_read & mapped;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      write_hit[index] = write_now & (request_address[2:0] == 3'(index));
      read_hit[index] = read_now & (request_address[2:0] == 3'(index));
    end
  end

  // registers
  logic        outer_enable_bit;
  logic [31:0] scratch;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] event_bits;

  assign event_bits = {event_stale, event_fix, event_inner_fail, event_frame_error, event_frame};
  assign outer_enable = outer_enable_bit;

  always_ff @(posedge clk) begin
    if (rst) begin
      outer_enable_bit <= 1'b1;
      scratch <= '0;
    end else begin
      if (write_hit[ADDRESS_CONTROL[2:0]]) begin
        outer_enable_bit <= request_data[0];
      end
      if (write_hit[ADDRESS_SCRATCH[2:0]]) begin
        scratch <= request_data;
      end
    end
  end

  // a clearing write wins over an event in the same cycle, while a read that clears keeps that event
  // as the first count of the new value, so that reads in a row lose nothing
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst || write_hit[int'(ADDRESS_FRAMES) + index]) begin
        counter[index] <= '0;
      end else if (read_hit[int'(ADDRESS_FRAMES) + index]) begin
        counter[index] <= 32'(event_bits[index]);
      end else if (event_bits[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    case (request_address)
      8'h00: read_data = ID_VALUE;
      8'h01: read_data = {31'b0, outer_enable_bit};
      8'h02: read_data = counter[0];
      8'h03: read_data = counter[1];
      8'h04: read_data = counter[2];
      8'h05: read_data = counter[3];
      8'h06: read_data = counter[4];
      8'h07: read_data = scratch;
      default: read_data = '0;
    endcase
  end

  // response words
  logic [1:0]  response_words;
  logic [1:0]  response_words_next;
  logic [31:0] response_header;
  logic [31:0] held_word;
  logic        out_valid;
  logic        out_sop;
  logic        out_last;
  logic [31:0] out_word;
  logic        offered;
  logic        taken;

  assign response_header = {RESPONSE_FLAG | request_opcode, 14'b0, status_malformed, status_unmapped,
                            request_address};

  // each word is offered for one cycle and offered again two cycles later if it was not taken,
  // because cfg_out_ready reaches the logic through its pin register one cycle late
  assign taken = offered & out_ready_q;

  always_comb begin
    response_words_next = response_words;
    if (complete) begin
      response_words_next = is_read ? 2'd2 : 2'd1;
    end else if (taken) begin
      response_words_next = response_words - 2'd1;
    end
  end

  // ready rises at most every other cycle, so that a word taken while it was high can execute
  // in the next cycle before another word arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      response_words <= 2'd0;
      out_valid <= 1'b0;
      offered <= 1'b0;
      in_ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      response_words <= response_words_next;
      out_valid <= ~out_valid & (response_words_next != 2'd0);
      offered <= out_valid;
      in_ready <= ~in_ready & (response_words_next == 2'd0);
      ready_seen <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      out_word <= response_header;
      held_word <= read_data;
    end else if (taken) begin
      out_word <= held_word;
    end
  end

  // framing known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      out_sop <= 1'b0;
      out_last <= 1'b0;
    end else if (complete) begin
      out_sop <= 1'b1;
      out_last <= ~is_read;
    end else if (taken) begin
      out_sop <= 1'b0;
      out_last <= 1'b1;
    end
  end

  // ready stays low from a request's last word until its response has left
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(complete && response_words != 2'd0));
    end
  end

  assign cfg_out_valid = out_valid;
  assign cfg_out_sop = out_sop;
  assign cfg_out_last = out_last;
  assign cfg_out_data = out_word;

endmodule
