module window_probe (
  input logic       clk,
  input logic       rst,
  input logic [2:0] period_age,
  input logic [2:0] period_group,
  input logic [2:0] phase,
  input logic       outer_enable
);

  int         cycle = 0;
  logic [2:0] last_phase = '0;
  logic       last_enable = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst === 1'b0 && (phase != last_phase || outer_enable != last_enable)) begin
      $display("PROBE window group %0d age %0d phase %0d enable %0d cycle %0d", period_group, period_age, phase,
               outer_enable, cycle);
    end
    last_phase <= phase;
    last_enable <= outer_enable;
  end

endmodule

bind syndrome_store window_probe u_window_probe (
  .clk(clk),
  .rst(rst),
  .period_age(period_age),
  .period_group(period_group),
  .phase(phase),
  .outer_enable(outer_enable)
);
