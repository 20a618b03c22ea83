// Counts the core cycles in which one clock gate is open.
module awsb_gate_probe (
  input logic clk,
  input logic enable
);

  longint open_cycles = 0;
  longint cycles = 0;

  always @(posedge clk) begin
    if (awsb_tb.rst_core_n === 1'b1) begin
      cycles++;
      if (enable === 1'b1) begin
        open_cycles++;
      end
    end
  end

  final $display("GATE_OPEN %m %0d %0d", open_cycles, cycles);

endmodule

bind awsb_clock_gate awsb_gate_probe u_probe (
  .clk    (clk),
  .enable (enable)
);
