// Log staging: ring of write headers in arrival order for the drain.
module awsb_log_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hdr_valid,
  input  logic [63:0] hdr_w0,
  input  logic [63:0] hdr_w1,
  output logic [5:0]  tail,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  // HEADER WRITER
  // Word 0 is written in the cycle after the header, word 1 in the next, and
  // only then does the tail pass the entry. Headers come two cycles apart.
  logic [1:0]  phase;
  logic [63:0] word0;
  logic [63:0] word1;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      tail  <= '0;
    end else begin
      if (hdr_valid) begin
        phase <= 2'd2;
      end else if (phase != 2'd0) begin
        phase <= phase - 2'd1;
      end
      if (phase == 2'd1) begin
        tail <= tail + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      word0 <= hdr_w0;
      word1 <= hdr_w1;
    end
  end

  assign wen   = phase != 2'd0;
  assign waddr = {tail, phase == 2'd1};
  assign wdata = (phase == 2'd1) ? word1 : word0;

  // RING
  awsb_rf_128x64 u_ring (
    .clk   (clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (rd_data)
  );

  // RULES
  a_header_spacing: assert property (@(posedge clk) disable iff (!rst_n) hdr_valid |-> phase != 2'd2);

endmodule
