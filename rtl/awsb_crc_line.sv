// Raw CRC-32C remainder of one 512-bit line in two pipeline stages.
module awsb_crc_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [31:0]  out_crc
);

  // CONSTANTS
  localparam logic [31:0] POLY   = 32'h82F63B78;  // 0x1EDC6F41 reflected
  localparam int          GROUPS = 16;
  localparam int          SPAN   = 512 / GROUPS;

  // Column k is the remainder of a line with only bit k set. Bits enter the
  // reflected register in order 0..511, so column k is the polynomial term
  // advanced over the 511 - k zero bits that follow it.
  function automatic logic [511:0][31:0] crc_columns();
    logic [511:0][31:0] columns;
    logic [31:0]        state;
    state = POLY;
    for (int k = 511; k >= 0; k--) begin
      columns[k] = state;
      state = state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
    end
    return columns;
  endfunction

  localparam logic [511:0][31:0] COLUMNS = crc_columns();

  // STAGE 1: PARTIAL REMAINDERS
  // Sixteen groups of 32 input bits, so each stage holds about half of the XOR tree depth.
  logic [GROUPS-1:0][31:0] partial;
  logic [GROUPS-1:0][31:0] partial_q;
  logic                    valid_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      partial[g] = '0;
      for (int b = 0; b < SPAN; b++) begin
        partial[g] = partial[g] ^ ({32{in_data[g * SPAN + b]}} & COLUMNS[g * SPAN + b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (advance) begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      partial_q <= partial;
    end
  end

  // STAGE 2: SUM OF PARTIALS
  logic [31:0] remainder;

  always_comb begin
    remainder = '0;
    for (int g = 0; g < GROUPS; g++) begin
      remainder = remainder ^ partial_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_crc <= remainder;
    end
  end

endmodule
