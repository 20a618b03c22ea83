package awsb_tb_pkg;

  localparam logic [15:0] MAGIC = 16'hA75B;
  localparam int SLOT_BYTES = 2048;
  localparam logic [31:0] CRC_POLY = 32'h82F63B78;

  typedef logic [511:0] line_t;

  typedef struct packed {
    logic [47:0] q;
    logic [33:0] home;
    logic [4:0]  count;
    logic [7:0]  tag;
    logic [4:0]  log_k;
    logic [47:0] wmark;
    logic [31:0] write_crc;
  } header_t;

  // CRC-32C

  function automatic logic [31:0] crc_byte(logic [31:0] state, logic [7:0] data);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = state ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ CRC_POLY) : (value >> 1);
    end
    return value;
  endfunction

  // Continues a standard CRC-32C over the first byte_count bytes of a line.
  function automatic logic [31:0] crc_line(logic [31:0] crc, line_t line, int byte_count = 64);
    /*verilator no_inline_task*/
    logic [31:0] state;
    state = crc ^ 32'hFFFFFFFF;
    for (int byte_index = 0; byte_index < byte_count; byte_index++) begin
      state = crc_byte(state, line[8*byte_index +: 8]);
    end
    return state ^ 32'hFFFFFFFF;
  endfunction

  // DATA PATTERNS

  function automatic logic [63:0] splitmix64(logic [63:0] value);
    /*verilator no_inline_task*/
    value = value + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic line_t pattern_line(logic [63:0] key);
    /*verilator no_inline_task*/
    line_t line;
    for (int word = 0; word < 8; word++) begin
      line[64*word +: 64] = splitmix64(key * 8 + 64'(word));
    end
    return line;
  endfunction

  function automatic line_t initial_line(logic [39:0] byte_address);
    /*verilator no_inline_task*/
    return pattern_line(64'(byte_address >> 6) ^ 64'h5A5A_0000_0000);
  endfunction

  function automatic line_t payload_line(logic [63:0] seed, int index);
    /*verilator no_inline_task*/
    return pattern_line((seed << 8) | 64'(index));
  endfunction

  // HEADER

  function automatic line_t encode_header(header_t header);
    /*verilator no_inline_task*/
    line_t line;
    line = '0;
    line[47:0]    = header.q;
    line[63:48]   = MAGIC;
    line[64+:34]  = header.home;
    line[100+:5]  = header.count;
    line[112+:8]  = header.tag;
    line[120+:5]  = header.log_k;
    line[128+:48] = header.wmark;
    line[192+:32] = header.write_crc;
    line[448+:32] = crc_line(32'd0, line, 56);
    return line;
  endfunction

  function automatic bit header_valid(line_t line);
    /*verilator no_inline_task*/
    return line[63:48] == MAGIC && line[448+:32] == crc_line(32'd0, line, 56);
  endfunction

  function automatic header_t decode_header(line_t line);
    /*verilator no_inline_task*/
    header_t header;
    header.q         = line[47:0];
    header.home      = line[64+:34];
    header.count     = line[100+:5];
    header.tag       = line[112+:8];
    header.log_k     = line[120+:5];
    header.wmark     = line[128+:48];
    header.write_crc = line[192+:32];
    return header;
  endfunction

  function automatic bit header_reserved_zero(line_t line);
    /*verilator no_inline_task*/
    return line[98+:2] == 2'd0 && line[105+:7] == 7'd0 && line[125+:3] == 3'd0 && line[176+:16] == 16'd0 &&
           line[224+:32] == 32'd0 && line[256+:192] == '0 && line[480+:32] == 32'd0;
  endfunction

  // Byte-merge of a write beat into a line.
  function automatic line_t merge_line(line_t old_line, line_t data, logic [63:0] strobe);
    /*verilator no_inline_task*/
    line_t line;
    line = old_line;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      if (strobe[byte_index]) begin
        line[8*byte_index +: 8] = data[8*byte_index +: 8];
      end
    end
    return line;
  endfunction

endpackage
