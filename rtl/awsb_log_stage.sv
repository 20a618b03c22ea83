// Log staging: ring of write headers in arrival order for the drain.
module awsb_log_stage #(
  parameter int CT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hdr_valid,
  input  logic [44:0] hdr_entry,
  input  logic [31:0] hdr_crc,
  output logic [5:0]  tail,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [44:0] rd_data,
  input  logic [5:0]  crc_slot,
  output logic [31:0] crc
);

  // HEADER WRITER
  // Entry: base 33:0, count 37:34, slot 43:38, replayed 44. It is written in
  // the cycle after the header, and the tail passes it at the same edge.
  logic        pending;
  logic [44:0] entry;
  logic [31:0] entry_crc;
  logic [5:0]  entry_slot;
  logic [63:0] ring_data;
  logic        entry_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      tail    <= '0;
    end else begin
      pending <= hdr_valid;
      if (pending) begin
        tail <= tail + 6'd1;
      end
    end
  end

  awsb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (hdr_valid),
    .test_enable (scan_en),
    .gclk        (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry     <= hdr_entry;
    entry_crc <= hdr_crc;
  end

  assign entry_slot = entry[43:38];

  // RING
  // One word per header, in the lower 64 words of the register file.
  awsb_rf_128x64 u_ring (
    .clk   (clk),
    .wen   (pending),
    .waddr ({1'b0, tail}),
    .wdata ({19'd0, entry}),
    .ren   (rd_en),
    .raddr ({1'b0, rd_addr}),
    .rdata (ring_data)
  );

  assign rd_data = ring_data[44:0];

  // WRITE CRC BY SLOT
  // A slot is held until its log record has been planned, so the value stays put until the drain reads it.
  logic [CT_DEPTH-1:0][31:0] slot_crc;

  for (genvar s = 0; s < CT_DEPTH; s++) begin : g_slot
    logic        slot_clock;
    logic [31:0] saved_crc;

    awsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending && entry_slot == 6'(s)),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      saved_crc <= entry_crc;
    end

    assign slot_crc[s] = saved_crc;
  end

  always_comb begin
    crc = '0;
    for (int s = 0; s < CT_DEPTH; s++) begin
      crc = crc | ({32{crc_slot == 6'(s)}} & slot_crc[s]);
    end
  end

  // RULES
  // The drain reads entries behind the tail. An entry read at the edge that
  // writes it would return the old word.
  a_ring_read_written: assert property (@(posedge clk) disable iff (!rst_n) rd_en |-> !(pending && rd_addr == tail));

endmodule
