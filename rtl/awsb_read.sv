// Read port: lookup, hit path through the banks, pass-through on AR and R, response buffer.
module awsb_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,      // own synchronizer, for the AXI outputs
  input  logic         scan_en,
  input  logic         open,
  input  logic         starve,
  input  logic         replay_mode,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [33:0]  rd_req_addr,
  input  logic [7:0]   rd_req_tag,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [511:0] rd_rsp_data,
  output logic [7:0]   rd_rsp_tag,
  output logic         rd_rsp_err,
  output logic         rl_valid,
  output logic [33:0]  rl_addr,
  input  logic         rl_hit_valid,
  input  logic         rl_hit,
  input  logic [6:0]   rl_word_addr,
  input  logic [3:0]   rl_offset,
  input  logic         rl_err,
  output logic         pt_ren,
  output logic [6:0]   pt_raddr,
  input  logic [63:0]  pt_rdata,
  output logic         rh_valid,
  output logic [1:0]   rh_bank,
  output logic [7:0]   rh_index,
  input  logic [511:0] rh_data,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         rp_ar_valid,
  input  logic [39:0]  rp_ar_addr,
  input  logic [7:0]   rp_ar_len,
  output logic         rp_ar_take_ready,  // replay's read is taken if arready is high
  output logic         rp_ar_take_wait,   // and if it is low
  output logic         rp_r_valid,
  output logic [511:0] rp_r_data,
  output logic [1:0]   rp_r_resp,
  input  logic         rp_r_take
);

  // SIZES
  localparam int BUFFER_DEPTH = 4;                 // response FIFO entries
  localparam int CAPACITY     = BUFFER_DEPTH + 1;  // with the output register
  localparam int MISS_DEPTH   = 4;
  localparam int TAG_DEPTH    = 8;

  // PORT HANDSHAKE GATING
  // Each valid and ready is gated after its register so that the port is low
  // from the first instant of a reset, before any edge.
  // Inside the unit arvalid and rready are read at their registers, so that
  // axi_rst_n drives only the two port ANDs. This is safe because the
  // registers are low whenever axi_rst_n differs from rst_n, and every
  // register that reads them takes its reset value while rst_n is low.
  logic rd_req_ready_reg;
  logic rd_rsp_valid_reg;
  logic m_axi_arvalid_reg;
  logic m_axi_rready_reg;

  assign rd_req_ready  = rd_req_ready_reg && rst_n;
  assign rd_rsp_valid  = rd_rsp_valid_reg && rst_n;
  assign m_axi_arvalid = m_axi_arvalid_reg && axi_rst_n;
  assign m_axi_rready  = m_axi_rready_reg && axi_rst_n;

  // R0 REQUEST REGISTER
  logic        accept;
  logic        r0_valid;
  logic [33:0] r0_addr;
  logic [7:0]  r0_tag;
  logic        r0_clock;

  assign accept   = rd_req_valid && rd_req_ready;
  assign rl_valid = r0_valid;
  assign rl_addr  = r0_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= accept;
    end
  end

  // rd_req_valid reaches this enable through one AND.
  awsb_clock_gate u_r0_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (r0_clock)
  );

  always_ff @(posedge r0_clock) begin
    r0_addr <= rd_req_addr;
    r0_tag  <= rd_req_tag;
  end

  // R1 LOOKUP
  // R1, R3 and R5 hold the complement of their address, tag and error fields,
  // so each stage loads the QN of the stage before.
  logic        r1_valid;
  logic [33:0] r1_addr_n;
  logic [7:0]  r1_tag_n;
  logic        r1_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
  end

  awsb_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (r0_valid),
    .test_enable (scan_en),
    .gclk        (r1_clock)
  );

  always_ff @(posedge r1_clock) begin
    r1_addr_n <= ~r0_addr;
    r1_tag_n  <= ~r0_tag;
  end

  // R2 HIT OR MISS
  // A hit reads its pointer word in the lookup's second cycle. A hit on a
  // failed write returns an error with undefined data, so it reads neither
  // the pointer table nor a bank.
  logic       hit;
  logic       miss;
  logic [1:0] hit_word;
  logic [2:0] hit_field;
  logic       r2_valid;
  logic       r2_err;
  logic [2:0] r2_field;
  logic [7:0] r2_tag;
  logic       r2_clock;

  assign hit       = rl_hit_valid && rl_hit;
  assign miss      = rl_hit_valid && !rl_hit;
  assign hit_word  = (rl_offset < 4'd6) ? 2'd0 : ((rl_offset < 4'd12) ? 2'd1 : 2'd2);
  assign hit_field = 3'(rl_offset - 4'(6 * hit_word));
  assign pt_ren    = hit && !rl_err;
  assign pt_raddr  = rl_word_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= hit;
    end
  end

  awsb_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (hit),
    .test_enable (scan_en),
    .gclk        (r2_clock)
  );

  always_ff @(posedge r2_clock) begin
    r2_err   <= rl_err;
    r2_field <= hit_field;
    r2_tag   <= ~r1_tag_n;
  end

  // R3 POINTER FIELD
  // rh_valid is the bank's read request and leaves out failed hits, while
  // r3_valid carries every hit on to the response.
  logic        r3_valid;
  logic        r3_err_n;
  logic [7:0]  r3_tag_n;
  logic [79:0] pt_word;
  logic [9:0]  field_ptr;
  logic        r3_load;
  logic        r3_clock;

  // The word is padded to eight fields so that no value of r2_field reads past its end.
  assign pt_word   = {16'd0, pt_rdata};
  assign field_ptr = pt_word[10*r2_field +: 10];
  assign r3_load   = r2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      rh_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      rh_valid <= r2_valid && !r2_err;
    end
  end

  awsb_clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r3_load),
    .test_enable (scan_en),
    .gclk        (r3_clock)
  );

  always_ff @(posedge r3_clock) begin
    rh_bank  <= field_ptr[9:8];
    rh_index <= field_ptr[7:0];
    r3_err_n <= !r2_err;
    r3_tag_n <= ~r2_tag;
  end

  // R4 AND R5 BANK READ
  logic       r4_valid;
  logic       r4_err;
  logic [7:0] r4_tag;
  logic       r4_load;
  logic       r4_clock;
  logic       r5_valid;
  logic       r5_err_n;
  logic [7:0] r5_tag_n;
  logic       r5_load;
  logic       r5_clock;

  assign r4_load = r3_valid;
  assign r5_load = r4_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
    end
  end

  awsb_clock_gate u_r4_gate (
    .clk         (clk),
    .enable      (r4_load),
    .test_enable (scan_en),
    .gclk        (r4_clock)
  );

  always_ff @(posedge r4_clock) begin
    r4_err <= !r3_err_n;
    r4_tag <= ~r3_tag_n;
  end

  awsb_clock_gate u_r5_gate (
    .clk         (clk),
    .enable      (r5_load),
    .test_enable (scan_en),
    .gclk        (r5_clock)
  );

  always_ff @(posedge r5_clock) begin
    r5_err_n <= !r4_err;
    r5_tag_n <= ~r4_tag;
  end

  // MISS QUEUE AND AR
  logic [MISS_DEPTH-1:0][33:0] mq_addr;
  logic [MISS_DEPTH-1:0][7:0]  mq_tag;
  logic [1:0]                  mq_wp;
  logic [1:0]                  mq_rp;
  logic [2:0]                  mq_count;
  logic [TAG_DEPTH-1:0][7:0]   tq_tag;
  logic [2:0]                  tq_wp;
  logic [2:0]                  tq_rp;
  logic [3:0]                  tq_count;
  logic                        ar_request;
  logic                        ar_from_miss;
  logic                        miss_take_ready;  // a miss's read is taken if arready is high
  logic                        miss_take_wait;   // and if it is low
  logic                        r_miss_take;

  // Every register that m_axi_arready steers has its next value formed for
  // both levels from registers alone, and arready picks one in kit cells
  // just ahead of the flops.
  assign ar_from_miss     = !replay_mode && mq_count != 3'd0 && tq_count != 4'(TAG_DEPTH);
  assign ar_request       = ar_from_miss || (replay_mode && rp_ar_valid);
  assign miss_take_ready  = ar_from_miss;
  assign miss_take_wait   = ar_from_miss && !m_axi_arvalid_reg;
  assign rp_ar_take_ready = ar_request && replay_mode;
  assign rp_ar_take_wait  = ar_request && replay_mode && !m_axi_arvalid_reg;

  logic       ar_rp;
  logic       ar_rp_ready;
  logic       ar_rp_next;
  logic       arvalid_ready;
  logic       arvalid_wait;
  logic       arvalid_next;
  logic [1:0] mq_rp_ready;
  logic [1:0] mq_rp_wait;
  logic [1:0] mq_rp_next;
  logic [2:0] mq_count_ready;
  logic [2:0] mq_count_wait;
  logic [2:0] mq_count_next;
  logic [2:0] tq_wp_ready;
  logic [2:0] tq_wp_wait;
  logic [2:0] tq_wp_next;
  logic [3:0] tq_count_ready;
  logic [3:0] tq_count_wait;
  logic [3:0] tq_count_next;

  assign ar_rp_ready    = ar_rp != (m_axi_arvalid_reg && ar_request);
  assign arvalid_ready  = ar_request;
  assign arvalid_wait   = m_axi_arvalid_reg || ar_request;
  assign mq_rp_ready    = mq_rp + 2'(miss_take_ready);
  assign mq_rp_wait     = mq_rp + 2'(miss_take_wait);
  assign mq_count_ready = mq_count + 3'(miss) - 3'(miss_take_ready);
  assign mq_count_wait  = mq_count + 3'(miss) - 3'(miss_take_wait);
  assign tq_wp_ready    = tq_wp + 3'(miss_take_ready);
  assign tq_wp_wait     = tq_wp + 3'(miss_take_wait);
  assign tq_count_ready = tq_count + 4'(miss_take_ready) - 4'(r_miss_take);
  assign tq_count_wait  = tq_count + 4'(miss_take_wait) - 4'(r_miss_take);

  // These registers take their reset through both candidates, so that the
  // select cells drive the D pins with no reset gate behind them.
  awsb_late_select #(
    .WIDTH (2)
  ) u_ar_next (
    .select    (m_axi_arready),
    .when_high (rst_n ? {ar_rp_ready, arvalid_ready} : 2'b00),
    .when_low  (rst_n ? {ar_rp, arvalid_wait} : 2'b00),
    .value     ({ar_rp_next, arvalid_next})
  );

  awsb_late_select #(
    .WIDTH (5)
  ) u_mq_next (
    .select    (m_axi_arready),
    .when_high (rst_n ? {mq_rp_ready, mq_count_ready} : 5'd0),
    .when_low  (rst_n ? {mq_rp_wait, mq_count_wait} : 5'd0),
    .value     ({mq_rp_next, mq_count_next})
  );

  awsb_late_select #(
    .WIDTH (7)
  ) u_tq_next (
    .select    (m_axi_arready),
    .when_high (rst_n ? {tq_wp_ready, tq_count_ready} : 7'd0),
    .when_low  (rst_n ? {tq_wp_wait, tq_count_wait} : 7'd0),
    .value     ({tq_wp_next, tq_count_next})
  );

  always_ff @(posedge clk) begin
    ar_rp             <= ar_rp_next;
    m_axi_arvalid_reg <= arvalid_next;
    mq_rp             <= mq_rp_next;
    mq_count          <= mq_count_next;
    tq_wp             <= tq_wp_next;
    tq_count          <= tq_count_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mq_wp <= '0;
      tq_rp <= '0;
    end else begin
      if (miss) begin
        mq_wp <= mq_wp + 2'd1;
      end
      if (r_miss_take) begin
        tq_rp <= tq_rp + 3'd1;
      end
    end
  end

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_miss
    logic        entry_clock;
    logic [33:0] entry_addr;
    logic [7:0]  entry_tag;

    awsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (miss && mq_wp == 2'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_addr <= ~r1_addr_n;
      entry_tag  <= ~r1_tag_n;
    end

    assign mq_addr[e] = entry_addr;
    assign mq_tag[e]  = entry_tag;
  end

  // The tag is written in every cycle that a miss waits for AR, into the
  // entry past the tail, which no R beat reads before the miss's AR moves tq_wp.
  // This keeps arready off these enables.
  for (genvar e = 0; e < TAG_DEPTH; e++) begin : g_tag
    logic       entry_clock;
    logic [7:0] entry_tag;

    awsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (ar_from_miss && tq_wp == 3'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_tag <= mq_tag[mq_rp];
    end

    assign tq_tag[e] = entry_tag;
  end

  // AR REGISTER
  // Two entries, and the port shows the one at ar_rp. The entry on the port
  // takes the request while AR is idle, and the other one while AR is valid,
  // so that a transfer only has to flip ar_rp. An entry loaded while AR
  // stalls is overwritten before it reaches the port.
  // The entries hold the complement of the port, because the flops have only QN.
  logic [1:0][39:0] ar_addr_n;
  logic [1:0][7:0]  ar_len_n;
  logic [39:0]      ar_next_addr;
  logic [7:0]       ar_next_len;

  assign ar_next_addr = ar_from_miss ? {mq_addr[mq_rp], 6'd0} : rp_ar_addr;
  assign ar_next_len  = ar_from_miss ? 8'd0 : rp_ar_len;
  assign m_axi_araddr = ~ar_addr_n[ar_rp];
  assign m_axi_arlen  = ~ar_len_n[ar_rp];

  for (genvar e = 0; e < 2; e++) begin : g_ar
    logic entry_clock;
    logic entry_load;

    assign entry_load = ar_request && (m_axi_arvalid_reg != (ar_rp == 1'(e)));

    awsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load || !rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        ar_addr_n[e] <= '1;
        ar_len_n[e]  <= '1;
      end else begin
        ar_addr_n[e] <= ~ar_next_addr;
        ar_len_n[e]  <= ~ar_next_len;
      end
    end
  end

  // R HOLD REGISTER
  logic         r_valid;
  logic [511:0] r_data;
  logic [1:0]   r_resp;
  logic         r_beat;
  logic         r_take;
  logic         r_keep;
  logic         r_valid_beat;   // next r_valid if rvalid is high
  logic         r_valid_next;
  logic         rready_next;
  logic         r_stray;
  logic         r_open;
  logic         r_clock;

  // Beats of replay reads still in flight when replay stops on an error have
  // no tag, so they are dropped.
  assign r_stray      = !replay_mode && r_valid && tq_count == 4'd0;
  assign r_take       = replay_mode ? rp_r_take : (r_miss_take || r_stray);
  assign r_beat       = m_axi_rvalid && m_axi_rready_reg;
  assign r_keep       = r_valid && !r_take;
  assign r_valid_beat = r_keep || m_axi_rready_reg;
  assign rp_r_valid   = replay_mode && r_valid;
  assign rp_r_data    = r_data;
  assign rp_r_resp    = r_resp;

  // Reset through the candidates, as for AR.
  awsb_late_select #(
    .WIDTH (2)
  ) u_r_next (
    .select    (m_axi_rvalid),
    .when_high (rst_n ? {r_valid_beat, !r_valid_beat} : 2'b00),
    .when_low  (rst_n ? {r_keep, !r_keep} : 2'b00),
    .value     ({r_valid_next, rready_next})
  );

  always_ff @(posedge clk) begin
    r_valid          <= r_valid_next;
    m_axi_rready_reg <= rready_next;
  end

  // The register loads in every cycle that rready is high while a read is in
  // flight, beat or not, so that m_axi_rvalid stays off the enable and
  // m_axi_rdata goes to the D pins without a hold multiplexer. rready is low
  // while r_valid is set, so a beat is never overwritten. ar_from_miss covers
  // a beat that finds tq_count at zero in the cycle that a miss's AR loads.
  assign r_open = m_axi_rready_reg && (tq_count != 4'd0 || ar_from_miss || replay_mode);

  awsb_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_open),
    .test_enable (scan_en),
    .gclk        (r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_data <= m_axi_rdata;
    r_resp <= m_axi_rresp;
  end

  // RESPONSE BUFFER
  // Room is kept for every read between R0 and R5, so a hit never waits.
  // A returning miss takes a place only when one is left over.
  logic [BUFFER_DEPTH-1:0][511:0] buffer_data;
  logic [BUFFER_DEPTH-1:0][7:0]   buffer_tag;
  logic [BUFFER_DEPTH-1:0]        buffer_err;
  logic [BUFFER_DEPTH-1:0]        buffer_clock;
  logic [1:0]                     buffer_wp;
  logic [1:0]                     buffer_rp;
  logic [2:0]                     buffer_count;
  logic [3:0]                     in_flight;
  logic [3:0]                     held;
  logic                           hit_write;
  logic                           put;
  logic [511:0]                   put_data;
  logic [7:0]                     put_tag;
  logic                           put_err;
  logic                           out_load;
  logic                           from_buffer;     // the output loads from the head

  assign in_flight    = 4'(r0_valid) + 4'(r1_valid) + 4'(r2_valid) + 4'(r3_valid) + 4'(r4_valid) + 4'(r5_valid);
  assign held         = 4'(buffer_count) + 4'(rd_rsp_valid);
  assign hit_write    = r5_valid;
  assign r_miss_take  = !replay_mode && r_valid && tq_count != 4'd0 && !hit_write
                        && (held + in_flight + 4'(rd_req_ready) < 4'(CAPACITY));
  assign put          = hit_write || r_miss_take;
  assign put_data     = hit_write ? rh_data : r_data;
  assign put_tag      = hit_write ? ~r5_tag_n : tq_tag[tq_rp];
  assign put_err      = hit_write ? !r5_err_n : (r_resp != 2'b00);
  assign out_load     = !rd_rsp_valid || rd_rsp_ready;
  assign from_buffer  = buffer_count != 3'd0;

  // A put is written into the entry at the write pointer only when it stays
  // in the buffer. rd_rsp_ready picks the enables in kept cells one level
  // before the gates, since the gates' clocks lead their registers.
  logic [BUFFER_DEPTH-1:0] buffer_load;
  logic [BUFFER_DEPTH-1:0] buffer_load_if_ready;
  logic [BUFFER_DEPTH-1:0] buffer_load_if_stalled;

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer_load
    assign buffer_load_if_ready[e]   = put && from_buffer && buffer_wp == 2'(e);
    assign buffer_load_if_stalled[e] = put && (from_buffer || rd_rsp_valid_reg) && buffer_wp == 2'(e);
  end

  awsb_late_select #(
    .WIDTH (BUFFER_DEPTH)
  ) u_buffer_load (
    .select    (rd_rsp_ready),
    .when_high (buffer_load_if_ready),
    .when_low  (buffer_load_if_stalled),
    .value     (buffer_load)
  );

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    awsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[e]),
      .test_enable (scan_en),
      .gclk        (buffer_clock[e])
    );

    logic [511:0] entry_data;
    logic [7:0]   entry_tag;
    logic         entry_err;

    always_ff @(posedge buffer_clock[e]) begin
      entry_data <= put_data;
      entry_tag  <= put_tag;
      entry_err  <= put_err;
    end

    assign buffer_data[e] = entry_data;
    assign buffer_tag[e]  = entry_tag;
    assign buffer_err[e]  = entry_err;
  end

  // Next pointers, count and valid for both levels of rd_rsp_ready, which
  // picks one. The output register loads while it is empty or taken, from
  // the buffer's head if there is one and else from the put.
  logic       buffer_keep_load;   // a put stays in the buffer when the output loads
  logic [1:0] buffer_wp_load;
  logic [1:0] buffer_wp_hold;
  logic [1:0] buffer_rp_load;
  logic [2:0] buffer_count_load;
  logic [2:0] buffer_count_hold;
  logic       rsp_valid_load;

  assign buffer_keep_load  = put && from_buffer;
  assign buffer_wp_load    = buffer_wp + 2'(buffer_keep_load);
  assign buffer_wp_hold    = buffer_wp + 2'(put);
  assign buffer_rp_load    = buffer_rp + 2'(from_buffer);
  assign buffer_count_load = buffer_count + 3'(buffer_keep_load) - 3'(from_buffer);
  assign buffer_count_hold = buffer_count + 3'(put);
  assign rsp_valid_load    = from_buffer || put;

  logic         out_clock;
  logic [511:0] rd_rsp_data_n;
  logic [7:0]   rd_rsp_tag_n;
  logic         rd_rsp_err_n;

  assign rd_rsp_data = ~rd_rsp_data_n;
  assign rd_rsp_tag  = ~rd_rsp_tag_n;
  assign rd_rsp_err  = !rd_rsp_err_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_wp        <= '0;
      buffer_rp        <= '0;
      buffer_count     <= '0;
      rd_rsp_valid_reg <= 1'b0;
    end else begin
      buffer_wp        <= out_load ? buffer_wp_load : buffer_wp_hold;
      buffer_rp        <= out_load ? buffer_rp_load : buffer_rp;
      buffer_count     <= out_load ? buffer_count_load : buffer_count_hold;
      rd_rsp_valid_reg <= out_load ? rsp_valid_load : rd_rsp_valid_reg;
    end
  end

  // The gate opens whenever there is something to load, and rd_rsp_ready
  // selects a hold at the D pins, because its input delay leaves too little
  // for an enable behind the gate's early clock.
  awsb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rsp_valid_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (out_load) begin
      rd_rsp_data_n <= ~(from_buffer ? buffer_data[buffer_rp] : put_data);
    end
    if (!rst_n) begin
      rd_rsp_tag_n <= '1;
      rd_rsp_err_n <= 1'b1;
    end else if (out_load) begin
      rd_rsp_tag_n  <= ~(from_buffer ? buffer_tag[buffer_rp] : put_tag);
      rd_rsp_err_n  <= !(from_buffer ? buffer_err[buffer_rp] : put_err);
    end
  end

  // REQUEST READY
  // Counted as if a request were taken in this cycle, because the port's
  // valid may not steer this register.
  logic [3:0] hold_next;
  logic [3:0] miss_next;

  assign hold_next = held + in_flight + 4'(rd_req_ready) + 4'(r_miss_take);
  assign miss_next = 4'(mq_count) + 4'(r0_valid) + 4'(r1_valid) + 4'(rd_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_ready_reg <= 1'b0;
    end else begin
      rd_req_ready_reg <= open && !replay_mode && !starve && hold_next < 4'(CAPACITY) && miss_next < 4'(MISS_DEPTH);
    end
  end

  // RULES
  // Every put writes the entry at the write pointer, which must not hold a response.
  a_buffer_room: assert property (@(posedge clk) disable iff (!rst_n) put |-> buffer_count != 3'(BUFFER_DEPTH));
  a_miss_room: assert property (@(posedge clk) disable iff (!rst_n) miss |-> mq_count != 3'(MISS_DEPTH));

  // Stage registers gated by their valid are read only while that stage is valid.
  a_r1_read_valid: assert property (@(posedge clk) disable iff (!rst_n) rl_hit_valid |-> r1_valid);
  a_r2_read_valid: assert property (@(posedge clk) disable iff (!rst_n) r3_load |-> r2_valid && r2_field < 3'd6);
  a_r3_read_valid: assert property (@(posedge clk) disable iff (!rst_n) (rh_valid || r4_load) |-> r3_valid);
  a_r4_read_valid: assert property (@(posedge clk) disable iff (!rst_n) r5_load |-> r4_valid);
  a_r5_read_valid: assert property (@(posedge clk) disable iff (!rst_n) (put && !r_miss_take) |-> r5_valid);

  // The R hold register loads without a beat, so it is read only while r_valid
  // is set, and a beat that finds the gate shut is dropped as stray.
  a_r_read_valid: assert property (@(posedge clk) disable iff (!rst_n) (r_miss_take || (replay_mode && rp_r_take)) |-> r_valid);
  a_r_beat_kept: assert property (@(posedge clk) disable iff (!rst_n) (r_beat && !r_open) |=> r_stray);

  // arvalid and rready as the port shows them, wherever the unit reads their registers.
  a_arvalid_port: assert property (@(posedge clk) disable iff (!rst_n) m_axi_arvalid == m_axi_arvalid_reg);
  a_rready_port: assert property (@(posedge clk) disable iff (!rst_n) m_axi_rready == m_axi_rready_reg);

  // Every pointer-table and bank read of a hit lands in the register that uses it.
  a_pt_read_used: assert property (@(posedge clk) disable iff (!rst_n) pt_ren |=> r3_load && !r2_err);
  a_bank_read_used: assert property (@(posedge clk) disable iff (!rst_n) $past(rh_valid, 2) |-> hit_write && r5_err_n);

endmodule
