module syndrome_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         column_valid,
  input  logic [255:0] column_bits,
  input  logic [27:0]  column_operand,
  input  logic         single_valid,
  input  logic [7:0]   single_index,
  input  logic [27:0]  single_operand,
  input  logic         single_clear,
  input  logic [7:0]   read_index,
  output logic [27:0]  read_data
);

  logic [255:0]           enable_next;
  logic [255:0]           enable;
  logic [27:0]            operand;
  logic                   clear;
  logic [255:0][27:0]     entry;
  logic [15:0][27:0]      read_group;
  logic [3:0]             read_high;

  // one operand for every enabled entry; a clear sets the entry to the operand, so that it
  // leaves an entry known even from an unknown start
  for (genvar e = 0; e < 256; e++) begin : g_enable
    assign enable_next[e] = (column_valid && column_bits[e]) || (single_valid && single_index == 8'(e));
  end

  always_ff @(posedge clk) begin
    enable <= enable_next;
    operand <= column_valid ? column_operand : single_operand;
    clear <= single_valid && single_clear && !column_valid;
  end

  // entries, each behind its own clock gate
  for (genvar e = 0; e < 256; e++) begin : g_entry
    logic        entry_clk;
    logic [27:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(enable[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= (clear ? 28'd0 : value) ^ operand;
    end

    assign entry[e] = value;
  end

  // read, low index then high index
  for (genvar g = 0; g < 16; g++) begin : g_read
    always_ff @(posedge clk) begin
      read_group[g] <= entry[{4'(g), read_index[3:0]}];
    end
  end

  always_ff @(posedge clk) begin
    read_high <= read_index[7:4];
    read_data <= read_group[read_high];
  end

endmodule
