// Running CRC-32C of a whole write, built from the raw remainders of its lines.
module awsb_crc_run (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        line_valid,
  input  logic        line_first,
  input  logic [31:0] line_crc,
  output logic [31:0] crc
);

  // CONSTANTS
  localparam logic [31:0] POLY = 32'h82F63B78;

  // Column j is register bit j advanced over 512 zero bits (one line).
  function automatic logic [31:0][31:0] advance_columns();
    logic [31:0][31:0] columns;
    logic [31:0]       state;
    for (int j = 0; j < 32; j++) begin
      state = 32'h1 << j;
      for (int n = 0; n < 512; n++) begin
        state = state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
      end
      columns[j] = state;
    end
    return columns;
  endfunction

  localparam logic [31:0][31:0] M512 = advance_columns();

  function automatic logic [31:0] advance_line(logic [31:0] value);
    logic [31:0] result;
    result = '0;
    for (int j = 0; j < 32; j++) begin
      result = result ^ ({32{value[j]}} & M512[j]);
    end
    return result;
  endfunction

  // FEEDBACK
  // The register holds the inverted CRC state, so crc leaves a flop directly.
  logic [31:0] state;
  logic [31:0] state_next;

  assign state = line_first ? 32'hFFFFFFFF : ~crc;
  assign state_next = advance_line(state) ^ line_crc;

  logic state_clock;

  awsb_clock_gate u_gate (
    .clk         (clk),
    .enable      (line_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (state_clock)
  );

  always_ff @(posedge state_clock) begin
    crc <= !rst_n ? '0 : ~state_next;
  end

endmodule
