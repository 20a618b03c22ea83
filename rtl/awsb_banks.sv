// Staging banks: sixteen data SRAMs and four CRC SRAMs with their access steering.
module awsb_banks (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            rh_valid,
  input  logic [1:0]      rh_bank,
  input  logic [7:0]      rh_index,
  input  logic            dr_valid,
  input  logic [1:0]      dr_bank,
  input  logic [7:0]      dr_index,
  output logic            dr_grant,
  input  logic [3:0]      wr_sel,
  input  logic [3:0][7:0] wr_cand,
  input  logic [511:0]    wr_data,
  input  logic [31:0]     wr_crc,
  output logic [511:0]    rh_data,
  output logic [511:0]    dr_data,
  output logic [31:0]     dr_crc
);

  // ACCESS STEERING
  // Each bank does one access a cycle: the read hit first, then the drain,
  // and the ingress write only in a bank that neither uses.
  logic [3:0]      rh_sel;
  logic [3:0]      dr_sel;
  logic [3:0]      ce;
  logic [3:0]      we;
  logic [3:0]      crc_ce;
  logic [3:0][7:0] addr;
  logic [3:0][7:0] crc_addr;

  assign dr_grant = dr_valid && !(rh_valid && rh_bank == dr_bank);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rh_sel[b]   = rh_valid && rh_bank == 2'(b);
      dr_sel[b]   = dr_grant && dr_bank == 2'(b);
      we[b]       = wr_sel[b];
      ce[b]       = rh_sel[b] || dr_sel[b] || wr_sel[b];
      crc_ce[b]   = dr_sel[b] || wr_sel[b];
      addr[b]     = rh_sel[b] ? rh_index : (dr_sel[b] ? dr_index : wr_cand[b]);
      crc_addr[b] = dr_sel[b] ? dr_index : wr_cand[b];
    end
  end

  // READ SELECTS
  logic       rh_read;
  logic       dr_read;
  logic [1:0] rh_bank_read;
  logic [1:0] dr_bank_read;

  always_ff @(posedge clk) begin
    rh_read <= rh_valid;
    dr_read <= dr_grant;
  end

  always_ff @(posedge clk) begin
    if (rh_valid) begin
      rh_bank_read <= rh_bank;
    end
    if (dr_grant) begin
      dr_bank_read <= dr_bank;
    end
  end

  // DATA SRAMS
  logic [3:0][3:0][127:0] data_out;   // [bank][slice]

  awsb_sram_256x128 u_data_0_0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (wr_data[127:0]),
    .rdata (data_out[0][0])
  );

  awsb_sram_256x128 u_data_0_1 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (wr_data[255:128]),
    .rdata (data_out[0][1])
  );

  awsb_sram_256x128 u_data_0_2 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (wr_data[383:256]),
    .rdata (data_out[0][2])
  );

  awsb_sram_256x128 u_data_0_3 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (wr_data[511:384]),
    .rdata (data_out[0][3])
  );

  awsb_sram_256x128 u_data_1_0 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (wr_data[127:0]),
    .rdata (data_out[1][0])
  );

  awsb_sram_256x128 u_data_1_1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (wr_data[255:128]),
    .rdata (data_out[1][1])
  );

  awsb_sram_256x128 u_data_1_2 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (wr_data[383:256]),
    .rdata (data_out[1][2])
  );

  awsb_sram_256x128 u_data_1_3 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (wr_data[511:384]),
    .rdata (data_out[1][3])
  );

  awsb_sram_256x128 u_data_2_0 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[2]),
    .wdata (wr_data[127:0]),
    .rdata (data_out[2][0])
  );

  awsb_sram_256x128 u_data_2_1 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[2]),
    .wdata (wr_data[255:128]),
    .rdata (data_out[2][1])
  );

  awsb_sram_256x128 u_data_2_2 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[2]),
    .wdata (wr_data[383:256]),
    .rdata (data_out[2][2])
  );

  awsb_sram_256x128 u_data_2_3 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[2]),
    .wdata (wr_data[511:384]),
    .rdata (data_out[2][3])
  );

  awsb_sram_256x128 u_data_3_0 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (we[3]),
    .addr  (addr[3]),
    .wdata (wr_data[127:0]),
    .rdata (data_out[3][0])
  );

  awsb_sram_256x128 u_data_3_1 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (we[3]),
    .addr  (addr[3]),
    .wdata (wr_data[255:128]),
    .rdata (data_out[3][1])
  );

  awsb_sram_256x128 u_data_3_2 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (we[3]),
    .addr  (addr[3]),
    .wdata (wr_data[383:256]),
    .rdata (data_out[3][2])
  );

  awsb_sram_256x128 u_data_3_3 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (we[3]),
    .addr  (addr[3]),
    .wdata (wr_data[511:384]),
    .rdata (data_out[3][3])
  );

  // CRC SRAMS
  logic [3:0][31:0] crc_out;

  awsb_sram_256x32 u_crc_0 (
    .clk   (clk),
    .ce    (crc_ce[0]),
    .we    (we[0]),
    .addr  (crc_addr[0]),
    .wdata (wr_crc),
    .rdata (crc_out[0])
  );

  awsb_sram_256x32 u_crc_1 (
    .clk   (clk),
    .ce    (crc_ce[1]),
    .we    (we[1]),
    .addr  (crc_addr[1]),
    .wdata (wr_crc),
    .rdata (crc_out[1])
  );

  awsb_sram_256x32 u_crc_2 (
    .clk   (clk),
    .ce    (crc_ce[2]),
    .we    (we[2]),
    .addr  (crc_addr[2]),
    .wdata (wr_crc),
    .rdata (crc_out[2])
  );

  awsb_sram_256x32 u_crc_3 (
    .clk   (clk),
    .ce    (crc_ce[3]),
    .we    (we[3]),
    .addr  (crc_addr[3]),
    .wdata (wr_crc),
    .rdata (crc_out[3])
  );

  // SLICE CHANNELS
  // Channel s holds both 4:1 bank muxes of slice s and their registers, so
  // only its own 128 bits of each bus enter or leave it. Each channel has its
  // own pair of gates, which keeps every gated clock inside its channel.
  for (genvar s = 0; s < 4; s++) begin : g_channel
    logic         rh_clock;
    logic         dr_clock;
    logic [127:0] rh_slice;
    logic [127:0] dr_slice;

    awsb_clock_gate u_rh_gate (
      .clk         (clk),
      .enable      (rh_read),
      .test_enable (scan_en),
      .gclk        (rh_clock)
    );

    awsb_clock_gate u_dr_gate (
      .clk         (clk),
      .enable      (dr_read),
      .test_enable (scan_en),
      .gclk        (dr_clock)
    );

    always_ff @(posedge rh_clock) begin
      rh_slice <= data_out[rh_bank_read][s];
    end

    always_ff @(posedge dr_clock) begin
      dr_slice <= data_out[dr_bank_read][s];
    end

    assign rh_data[128*s +: 128] = rh_slice;
    assign dr_data[128*s +: 128] = dr_slice;
  end

  // CRC READ-OUT
  logic crc_clock;

  awsb_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (dr_read),
    .test_enable (scan_en),
    .gclk        (crc_clock)
  );

  always_ff @(posedge crc_clock) begin
    dr_crc <= crc_out[dr_bank_read];
  end

  // RULES
  // The unit has no reset input, so these properties run without disable iff.
  // Each of them holds from any start state.
  for (genvar b = 0; b < 4; b++) begin : g_rules
    a_write_bank_free: assert property (@(posedge clk) wr_sel[b] |-> !rh_sel[b] && !dr_sel[b]);
    a_bank_read_captured: assert property (@(posedge clk)
      ce[b] && !we[b] |=> (rh_read && rh_bank_read == 2'(b)) || (dr_read && dr_bank_read == 2'(b)));
    a_crc_read_captured: assert property (@(posedge clk)
      crc_ce[b] && !we[b] |=> dr_read && dr_bank_read == 2'(b));
  end

endmodule
