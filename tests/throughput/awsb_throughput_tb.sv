module awsb_throughput_tb #(
  parameter int CT_DEPTH = 24
);

  timeunit 1ns;
  timeprecision 1ps;

  import awsb_tb_pkg::*;

  localparam int          WRITES       = 500;
  localparam int          FIRST_WRITE  = 100;       // measured window, in writes of the sustained run
  localparam int          LAST_WRITE   = 400;
  localparam int          FIGURE_REACH = CT_DEPTH;  // the drain may send a whole convoy of CT_DEPTH records
  localparam int          LONE_WRITES  = 4;
  localparam int          RING_LATENCY = 20;        // host latency while replay scans the empty ring
  localparam logic [39:0] LOG_BASE     = 40'hF0_0000_0000;
  localparam int          LOG_K        = 7;
  localparam logic [33:0] WINDOW_BASE  = 34'h0_0010_0000;
  localparam longint      WATCHDOG     = 400000;

  localparam logic [7:0] REG_CTRL        = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h04;
  localparam logic [7:0] REG_LOG_BASE_LO = 8'h08;
  localparam logic [7:0] REG_LOG_BASE_HI = 8'h0C;
  localparam logic [7:0] REG_LOG_K       = 8'h10;
  localparam logic [7:0] REG_STALLS      = 8'h2C;

  // PORTS
  logic         clk_core = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [511:0] in_data = '0;
  logic [33:0]  in_addr = '0;
  logic [3:0]   in_count = '0;
  logic [7:0]   in_tag = '0;
  logic [31:0]  in_crc = '0;
  logic         st_valid;
  logic         st_ready = 1'b0;
  logic [7:0]   st_tag;
  logic         st_nak;
  logic         rd_req_valid = 1'b0;
  logic         rd_req_ready;
  logic [33:0]  rd_req_addr = '0;
  logic [7:0]   rd_req_tag = '0;
  logic         rd_rsp_valid;
  logic         rd_rsp_ready = 1'b0;
  logic [511:0] rd_rsp_data;
  logic [7:0]   rd_rsp_tag;
  logic         rd_rsp_err;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  awsb #(.CT_DEPTH(CT_DEPTH)) dut (.*);

  awsb_tb_host u_host (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  // RUN CONTROL
  real    period_ns = 0.833;
  int     latency = 100;
  longint cycle = 0;
  int     errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d depth %0d latency %0d: %s", cycle, CT_DEPTH, latency, text);
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("latency=%d", latency));
  end

  initial begin
    #1;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always #5 cfg_clk = ~cfg_clk;

  always @(posedge clk_core) begin
    cycle++;
    if (cycle > WATCHDOG) begin
      fail("watchdog");
      $display("THROUGHPUT FAIL");
      $finish;
    end
  end

  // WRITES
  // Write n covers 16 lines of its own at WINDOW_BASE + 16n, so a home burst names its write.
  int     total_writes = LONE_WRITES + WRITES;
  longint header_cycle [int];
  longint hide_cycle [int];
  longint home_beat_cycle [int];
  int     home_lead [int];            // log records on W ahead of its home lines, less the home bursts
  int     offered = 0;
  int     statuses = 0;
  int     naks = 0;
  int     hidden = 0;
  line_t  lines [16];
  logic [31:0] crc;

  function automatic logic [33:0] write_address(int id);
    return WINDOW_BASE + 34'(16 * id);
  endfunction

  function automatic void form_write(int id);
    crc = 32'd0;
    for (int line = 0; line < 16; line++) begin
      lines[line] = payload_line(64'(id) + 64'h7700_0000, line);
      crc = crc_line(crc, lines[line]);
    end
  endfunction

  // Writes go back to back, one beat in every cycle, while the budget allows.
  int current = -1;
  int beat = 0;
  int budget = 0;

  always @(posedge clk_core) begin
    if (in_valid && in_ready) begin
      if (in_first) header_cycle[current] = cycle;
      if (in_last) current = -1;
      else beat++;
    end
    if (!in_valid || in_ready) begin
      if (current < 0 && offered < budget) begin
        current = offered;
        beat = 0;
        offered++;
        form_write(current);
      end
      if (current >= 0) begin
        in_valid <= 1'b1;
        in_first <= beat == 0;
        in_last  <= beat == 15;
        in_data  <= lines[beat];
        in_addr  <= write_address(current);
        in_count <= 4'd15;
        in_tag   <= 8'(current);
        in_crc   <= crc;
      end else begin
        in_valid <= 1'b0;
        in_first <= 1'b0;
        in_last  <= 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    st_ready <= rst_core_n;
    rd_rsp_ready <= rst_core_n;
    if (st_valid && st_ready) begin
      statuses++;
      if (st_nak) naks++;
    end
  end

  // AXI MONITOR
  // One ID keeps W and B in the order of the AWs, and the host takes W only behind its AW.
  typedef struct {
    int  id;                          // write of a home burst, -1 for the log ring
    bit  record;                      // log burst with data lines
    int  beats;
    int  seen;
  } burst_t;

  burst_t w_queue [$];
  burst_t b_queue [$];
  int     records_sent = 0;
  int     homes_begun = 0;
  int     zero_headers = 0;

  always @(posedge clk_core) begin
    if (m_axi_awvalid && m_axi_awready) begin
      burst_t burst;
      burst.beats  = int'(m_axi_awlen) + 1;
      burst.seen   = 0;
      burst.record = 1'b0;
      burst.id     = -1;
      if (m_axi_awaddr >= LOG_BASE && m_axi_awaddr < LOG_BASE + (40'd1 << (LOG_K + 11))) begin
        burst.record = m_axi_awlen != 8'd0;
        if (!burst.record) zero_headers++;
      end else begin
        burst.id = int'((m_axi_awaddr[39:6] - WINDOW_BASE) / 34'd16);
        if (m_axi_awaddr[39:6] != write_address(burst.id) || burst.beats != 16) begin
          fail($sformatf("home burst at %h len %0d", m_axi_awaddr, m_axi_awlen));
        end
      end
      w_queue.push_back(burst);
    end

    if (m_axi_wvalid && m_axi_wready) begin
      if (w_queue.size() == 0) begin
        fail("W beat with no AW before it");
      end else begin
        if (w_queue[0].seen == 0 && w_queue[0].record) records_sent++;
        if (w_queue[0].seen == 0 && w_queue[0].id >= 0) begin
          home_beat_cycle[w_queue[0].id] = cycle;
          home_lead[w_queue[0].id] = records_sent - homes_begun;
          homes_begun++;
        end
        w_queue[0].seen++;
        if (w_queue[0].seen == w_queue[0].beats) b_queue.push_back(w_queue.pop_front());
      end
    end

    if (m_axi_bvalid && m_axi_bready) begin
      if (b_queue.size() == 0) begin
        fail("B with no burst waiting for it");
      end else begin
        burst_t burst;
        burst = b_queue.pop_front();
        if (m_axi_bresp != 2'b00) fail($sformatf("B error %0d", m_axi_bresp));
        if (burst.id >= 0) begin
          hide_cycle[burst.id] = cycle;
          hidden++;
        end
      end
    end
  end

  // REGISTER PORT
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    @(posedge cfg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    while (reg_ack !== 1'b1) @(posedge cfg_clk);
    value = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0) @(posedge cfg_clk);
  endtask

  // FIGURES
  // The drain sends log records and home bursts in runs, so home lines give a steady rate only between two
  // writes whose home lines had the same lead of log records on W. The window ends at the write nearest to
  // LAST_WRITE that has the lead of the first. It starts at FIRST_WRITE, or at the next write whose lead
  // recurs within reach, because the lead of a slot-bound run settles only after some hundred writes.
  task automatic report();
    int     first;
    int     last;
    real    rate;
    real    hold;
    real    lone;
    logic [31:0] stalls;

    reg_access(1'b0, REG_STALLS, 32'd0, stalls);

    lone = 0.0;
    for (int id = 0; id < LONE_WRITES; id++) lone += real'(hide_cycle[id] - header_cycle[id]);
    lone = lone / real'(LONE_WRITES);

    first = -1;
    last = -1;
    for (int start = LONE_WRITES + FIRST_WRITE; start <= LONE_WRITES + FIRST_WRITE + FIGURE_REACH && last < 0;
         start++) begin
      for (int distance = 0; distance <= FIGURE_REACH && last < 0; distance++) begin
        for (int side = 0; side < 2 && last < 0; side++) begin
          int id;
          id = LONE_WRITES + LAST_WRITE + (side == 0 ? -distance : distance);
          if (home_lead.exists(start) && home_lead.exists(id) && home_lead[id] == home_lead[start]) begin
            first = start;
            last = id;
          end
        end
      end
    end
    if (last < 0) begin
      fail($sformatf("no write within %0d of write %0d has the log lead of a write from %0d to %0d", FIGURE_REACH,
                     LAST_WRITE, FIRST_WRITE, FIRST_WRITE + FIGURE_REACH));
      return;
    end
    rate = real'(16 * (last - first)) / real'(home_beat_cycle[last] - home_beat_cycle[first]);

    hold = 0.0;
    for (int id = first; id < last; id++) hold += real'(hide_cycle[id] - header_cycle[id]);
    hold = hold / real'(last - first);

    $display("NOTE window from write %0d to write %0d, each with %0d log records ahead", first - LONE_WRITES,
             last - LONE_WRITES, home_lead[first]);
    $display("NOTE %0d count-zero headers, ALLOC_STALLS %0d", zero_headers, stalls);
    $display("RESULT %0d %0d %0.4f %0.1f %0.1f", CT_DEPTH, latency, rate, hold, lone);
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    int polls;

    repeat (4) @(posedge cfg_clk);
    rst_cfg_n = 1'b1;
    repeat (8) @(posedge clk_core);
    rst_core_n <= 1'b1;

    u_host.latency = RING_LATENCY;
    reg_access(1'b1, REG_LOG_BASE_LO, LOG_BASE[31:0], value);
    reg_access(1'b1, REG_LOG_BASE_HI, 32'(LOG_BASE[39:32]), value);
    reg_access(1'b1, REG_LOG_K, 32'(LOG_K), value);
    reg_access(1'b1, REG_CTRL, 32'd1, value);
    polls = 0;
    do begin
      reg_access(1'b0, REG_STATUS, 32'd0, value);
      polls++;
    end while (value[2:0] != 3'b101 && polls < 1000);
    if (value[2:0] != 3'b101) fail($sformatf("STATUS %h after replay", value));
    u_host.latency = latency;

    // Lone writes, each sent once the one before is home
    for (int id = 0; id < LONE_WRITES; id++) begin
      budget = id + 1;
      while (hidden <= id) @(posedge clk_core);
    end

    // Sustained run
    budget = total_writes;
    while (hidden < total_writes || statuses < total_writes) @(posedge clk_core);
    repeat (1000) @(posedge clk_core);

    if (naks != 0) fail($sformatf("%0d writes NAKed", naks));
    report();
    $display("THROUGHPUT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
