// Simulation model of the integrated clock gate cell ICGx1_ASAP7_75t_L.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // ENABLE LATCH
  // Transparent while CLK is low, so a change of ENA or SE during the high
  // phase cannot cut a pulse short.
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
