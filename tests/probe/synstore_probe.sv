module synstore_probe #(
  parameter int DEPTH = 8
) (
  input logic       clk,
  input logic       clear,
  input logic       read_grant,
  input logic [7:0] read_addr,
  input logic [DEPTH-1:0] entry_valid,
  input logic [7:0] entry_addr [DEPTH],
  input logic       fetch_valid,
  input logic [7:0] fetch_addr,
  input logic       merge_valid,
  input logic [7:0] merge_addr,
  input logic       push_valid,
  input logic [7:0] push_addr,
  input logic       update_read
);

  int    memory = -1;
  int    cycle = 0;
  int    reads = 0;
  bit    trace = 1'b0;

  // the port's instance index, from its place in the hierarchy
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_port[") begin
        memory = path.getc(i + 7) - "0";
      end
    end
    trace = $test$plusargs("probe_trace");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (trace && clear === 1'b0 && push_valid === 1'b1) begin
      $display("PROBE push memory %0d word %0d cycle %0d", memory, push_addr, cycle);
    end
    if (trace && clear === 1'b0 && update_read === 1'b1) begin
      $display("PROBE update memory %0d cycle %0d", memory, cycle);
    end
    if (clear === 1'b0 && read_grant === 1'b1) begin
      reads <= reads + 1;
      if (trace) $display("PROBE read memory %0d word %0d cycle %0d", memory, read_addr, cycle);
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_valid[i] && entry_addr[i] == read_addr) begin
          $display("PROBE meet memory %0d word %0d slot %0d cycle %0d", memory, read_addr, i, cycle);
        end
      end
      if (fetch_valid && fetch_addr == read_addr) begin
        $display("PROBE meet memory %0d word %0d stage fetch cycle %0d", memory, read_addr, cycle);
      end
      if (merge_valid && merge_addr == read_addr) begin
        $display("PROBE meet memory %0d word %0d stage merge cycle %0d", memory, read_addr, cycle);
      end
    end
  end

  final $display("PROBE reads memory %0d %0d", memory, reads);

endmodule

bind synstore_port synstore_probe #(.DEPTH(DEPTH)) u_probe (
  .clk(clk),
  .clear(clear),
  .read_grant(read_grant),
  .read_addr(read_addr),
  .entry_valid(entry_valid),
  .entry_addr(entry_addr),
  .fetch_valid(fetch_valid),
  .fetch_addr(fetch_addr),
  .merge_valid(merge_valid),
  .merge_addr(merge_addr),
  .push_valid(push_valid),
  .push_addr(push_addr),
  .update_read(update_read)
);
