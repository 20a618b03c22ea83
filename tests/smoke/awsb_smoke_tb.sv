`timescale 1ns/1ps
// Bring-up bench: a few writes to status and home, read hit and miss, NAKs and one replay.
module awsb_smoke_tb;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  always #0.4545 clk_core = !clk_core;
  always #5 cfg_clk = !cfg_clk;

  // PORTS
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
  logic         st_ready = 1'b1;
  logic [7:0]   st_tag;
  logic         st_nak;
  logic         rd_req_valid = 1'b0;
  logic         rd_req_ready;
  logic [33:0]  rd_req_addr = '0;
  logic [7:0]   rd_req_tag = '0;
  logic         rd_rsp_valid;
  logic         rd_rsp_ready = 1'b1;
  logic [511:0] rd_rsp_data;
  logic [7:0]   rd_rsp_tag;
  logic         rd_rsp_err;
  logic         awvalid;
  logic         awready = 1'b1;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic         wvalid;
  logic         wready = 1'b1;
  logic [511:0] wdata;
  logic [63:0]  wstrb;
  logic         wlast;
  logic         bvalid = 1'b0;
  logic         bready;
  logic [1:0]   bresp = 2'b00;
  logic         arvalid;
  logic         arready = 1'b1;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic         rvalid = 1'b0;
  logic         rready;
  logic [511:0] rdata = '0;
  logic [1:0]   rresp = 2'b00;
  logic         rlast = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [11:0]  scan_out;

  // Built with 32 entries, since at the default of 24 the one-line writes of
  // the reuse case never run far enough ahead of the durable watermark to wait.
  awsb #(
    .CT_DEPTH (32)
  ) dut (
    .clk_core      (clk_core),
    .cfg_clk       (cfg_clk),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_data       (in_data),
    .in_addr       (in_addr),
    .in_count      (in_count),
    .in_tag        (in_tag),
    .in_crc        (in_crc),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_tag        (st_tag),
    .st_nak        (st_nak),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_req_tag    (rd_req_tag),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_ready  (rd_rsp_ready),
    .rd_rsp_data   (rd_rsp_data),
    .rd_rsp_tag    (rd_rsp_tag),
    .rd_rsp_err    (rd_rsp_err),
    .m_axi_awvalid (awvalid),
    .m_axi_awready (awready),
    .m_axi_awaddr  (awaddr),
    .m_axi_awlen   (awlen),
    .m_axi_wvalid  (wvalid),
    .m_axi_wready  (wready),
    .m_axi_wdata   (wdata),
    .m_axi_wstrb   (wstrb),
    .m_axi_wlast   (wlast),
    .m_axi_bvalid  (bvalid),
    .m_axi_bready  (bready),
    .m_axi_bresp   (bresp),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (arready),
    .m_axi_araddr  (araddr),
    .m_axi_arlen   (arlen),
    .m_axi_rvalid  (rvalid),
    .m_axi_rready  (rready),
    .m_axi_rdata   (rdata),
    .m_axi_rresp   (rresp),
    .m_axi_rlast   (rlast),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // CHECKS
  int errors = 0;

  task automatic fail(string what);
    $error("smoke: %s", what);
    errors++;
  endtask

  // CRC-32C
  function automatic logic [31:0] crc_update(logic [31:0] state, logic [511:0] line, int bytes);
    for (int i = 0; i < 8 * bytes; i++) begin
      state = (state[0] ^ line[i]) ? ((state >> 1) ^ 32'h82F63B78) : (state >> 1);
    end
    return state;
  endfunction

  // HOST MEMORY
  // Lines never written read as a pattern of their address, log lines as zero.
  localparam logic [39:0] LOG_BASE = 40'h80_0000_0000;
  localparam int          LATENCY = 30;

  logic [511:0] memory [logic [33:0]];
  bit           drop_home = 1'b0;

  function automatic logic [511:0] initial_line(logic [33:0] line);
    return {16{line[31:0] ^ 32'h5A5A0000}};
  endfunction

  function automatic logic [511:0] host_line(logic [33:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    if (line >= LOG_BASE[39:6]) begin
      return '0;
    end
    return initial_line(line);
  endfunction

  function automatic logic [511:0] merge(logic [511:0] old, logic [511:0] data, logic [63:0] strobe);
    for (int i = 0; i < 64; i++) begin
      if (strobe[i]) begin
        old[8*i +: 8] = data[8*i +: 8];
      end
    end
    return old;
  endfunction

  // AW, W and B
  // Each burst keeps the durable watermark as it stood at its AW, and a
  // header's B makes its own watermark durable.
  logic [39:0] aw_queue [$];
  logic [47:0] aw_durable [$];
  longint      b_due [$];
  longint      b_mark [$];
  logic [33:0] w_line;
  logic [47:0] w_durable;
  longint      w_mark;
  bit          w_active = 1'b0;
  longint      cycle = 0;
  int          log_headers = 0;
  int          zero_headers = 0;
  int          b_latency = LATENCY;
  logic [47:0] durable_mark = '0;
  logic [47:0] top_record = '0;
  logic [1:0]  b_resp [$];
  bit          w_error = 1'b0;
  bit          fail_zero = 1'b0;      // next count-zero header gets SLVERR and is not written
  bit          fail_home = 1'b0;      // next burst to fail_line gets SLVERR
  logic [33:0] fail_line = '0;
  longint      zero_fail_cycle = -1;
  int          aw_total = 0;
  logic [63:0]  log_lines [$];        // header word 1 of every log record
  logic [31:0]  log_crcs [$];
  logic [511:0] log_data [$];         // first data line of every log record
  bit           log_next = 1'b0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      aw_queue.delete();
      aw_durable.delete();
      b_due.delete();
      b_mark.delete();
      b_resp.delete();
      durable_mark = '0;
      w_active = 1'b0;
      bvalid <= 1'b0;
    end else begin
      if (awvalid && awready) begin
        aw_total++;
        aw_queue.push_back(awaddr);
        aw_durable.push_back(durable_mark);
      end
      if (wvalid && wready) begin
        if (!w_active) begin
          w_line    = aw_queue.pop_front() >> 6;
          w_durable = aw_durable.pop_front();
          w_mark    = -1;
          w_active  = 1'b1;
          w_error   = 1'b0;
          if (fail_home && w_line == fail_line) begin
            fail_home = 1'b0;
            w_error   = 1'b1;
          end
          if (fail_zero && w_line >= LOG_BASE[39:6] && wdata[63:48] == 16'hA75B && wdata[104:100] == 5'd0) begin
            fail_zero       = 1'b0;
            w_error         = 1'b1;
            zero_fail_cycle = cycle;
          end
          if (w_line >= LOG_BASE[39:6] && wdata[63:48] == 16'hA75B) begin
            log_headers++;
            if (wdata[104:100] != 5'd0) begin
              log_lines.push_back(wdata[127:64]);
              log_crcs.push_back(wdata[223:192]);
              log_next = 1'b1;
            end
            w_mark = longint'(wdata[175:128]);
            if (wdata[104:100] == 5'd0) begin
              zero_headers++;
            end else begin
              if (wdata[47:0] > top_record) begin
                top_record = wdata[47:0];
              end
              if (wdata[47:0] > w_durable + 48'd64) begin
                fail($sformatf("record q %0d issued with durable watermark %0d", wdata[47:0], w_durable));
              end
            end
            if (wdata[479:448] != ~crc_update(32'hFFFFFFFF, wdata, 56)) begin
              fail("header CRC");
            end
          end
        end else if (log_next) begin
          log_data.push_back(wdata);
          log_next = 1'b0;
        end
        if (!(drop_home && w_line < LOG_BASE[39:6]) && !(w_error && w_line >= LOG_BASE[39:6])) begin
          memory[w_line] = merge(host_line(w_line), wdata, wstrb);
        end
        w_line = w_line + 1;
        if (wlast) begin
          w_active = 1'b0;
          b_due.push_back(cycle + b_latency);
          b_mark.push_back(w_error ? -1 : w_mark);
          b_resp.push_back(w_error ? 2'b10 : 2'b00);
        end
      end
      if (bvalid && bready) begin
        bvalid <= 1'b0;
        if (b_mark[0] > longint'(durable_mark)) begin
          durable_mark = 48'(b_mark[0]);
        end
        void'(b_mark.pop_front());
        void'(b_resp.pop_front());
      end else if (!bvalid && b_due.size() != 0 && b_due[0] <= cycle) begin
        void'(b_due.pop_front());
        bvalid <= 1'b1;
        bresp  <= b_resp[0];
      end
    end
  end

  // AR AND R
  logic [33:0] r_line [$];
  longint      r_due [$];
  int          r_count [$];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      r_line.delete();
      r_due.delete();
      r_count.delete();
      rvalid <= 1'b0;
    end else begin
      if (arvalid && arready) begin
        r_line.push_back(araddr >> 6);
        r_due.push_back(cycle + LATENCY);
        r_count.push_back(int'(arlen) + 1);
      end
      if (rvalid && rready) begin
        rvalid <= 1'b0;
      end else if (!rvalid && r_line.size() != 0 && r_due[0] <= cycle) begin
        rvalid <= 1'b1;
        rdata  <= host_line(r_line[0]);
        rlast  <= r_count[0] == 1;
        r_line[0] = r_line[0] + 1;
        r_count[0] = r_count[0] - 1;
        if (r_count[0] == 0) begin
          void'(r_line.pop_front());
          void'(r_due.pop_front());
          void'(r_count.pop_front());
        end
      end
    end
  end

  // PROBES
  // The bring-up bench may look inside: it counts read hits, ingress beats
  // and the cycles in which a log record waits for its slot.
  int hits = 0;
  int beats_in = 0;
  int beats_held = 0;
  int reuse_waits = 0;

  always @(posedge clk_core) begin
    if (dut.rl_hit_valid && dut.rl_hit) begin
      hits++;
    end
    if (dut.u_drain.record_waits) begin
      reuse_waits++;
    end
    if (in_valid && in_ready) begin
      beats_in++;
    end
    if (in_valid && !in_ready) begin
      beats_held++;
    end
  end

  // STATUS
  logic [8:0] statuses [$];

  always @(posedge clk_core) begin
    if (st_valid && st_ready) begin
      statuses.push_back({st_nak, st_tag});
    end
  end

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value, output logic [31:0] result);
    @(posedge cfg_clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= value;
    while (!reg_ack) @(posedge cfg_clk);
    result = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack) @(posedge cfg_clk);
  endtask

  task automatic reg_set(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, address, value, ignored);
  endtask

  task automatic reg_get(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  // INGRESS
  function automatic logic [511:0] payload(int key, int index);
    logic [511:0] line;
    for (int w = 0; w < 16; w++) begin
      line[32*w +: 32] = 32'(key * 1000 + index * 16 + w) ^ 32'hC0DE0000;
    end
    return line;
  endfunction

  task automatic send_write(input logic [33:0] address, input int lines, input logic [7:0] tag, input int key, input bit bad_crc);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < lines; i++) begin
      state = crc_update(state, payload(key, i), 64);
    end
    for (int i = 0; i < lines; i++) begin
      in_valid <= 1'b1;
      in_first <= i == 0;
      in_last  <= i == lines - 1;
      in_data  <= payload(key, i);
      in_addr  <= address;
      in_count <= 4'(lines - 1);
      in_tag   <= tag;
      in_crc   <= bad_crc ? ~state ^ 32'h1 : ~state;
      @(posedge clk_core);
      while (!in_ready) @(posedge clk_core);
    end
    in_valid <= 1'b0;
  endtask

  task automatic wait_statuses(input int count);
    int guard;
    guard = 0;
    while (statuses.size() < count && guard < 20000) begin
      @(posedge clk_core);
      guard++;
    end
    if (statuses.size() < count) begin
      fail($sformatf("%0d statuses of %0d", statuses.size(), count));
    end
  endtask

  task automatic expect_status(input logic [7:0] tag, input bit nak);
    logic [8:0] seen;
    if (statuses.size() == 0) begin
      fail($sformatf("no status for tag %0d", tag));
      return;
    end
    seen = statuses.pop_front();
    if (seen != {nak, tag}) begin
      fail($sformatf("status tag %0d nak %0d, expected tag %0d nak %0d", seen[7:0], seen[8], tag, nak));
    end
  endtask

  // READS
  bit read_err;

  task automatic read_line(input logic [33:0] line, input logic [7:0] tag, output logic [511:0] data, output int latency);
    longint start;
    int guard;
    rd_req_valid <= 1'b1;
    rd_req_addr  <= line;
    rd_req_tag   <= tag;
    @(posedge clk_core);
    while (!rd_req_ready) @(posedge clk_core);
    start = cycle;
    rd_req_valid <= 1'b0;
    guard = 0;
    do begin
      @(posedge clk_core);
      guard++;
    end while (!(rd_rsp_valid && rd_rsp_tag == tag) && guard < 2000);
    latency = int'(cycle - start);
    data = rd_rsp_data;
    read_err = rd_rsp_err;
    if (guard >= 2000) begin
      fail($sformatf("no response for read tag %0d", tag));
    end
  endtask

  task automatic wait_quiet(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic check_home(input logic [33:0] address, input int lines, input int key);
    for (int i = 0; i < lines; i++) begin
      if (host_line(address + 34'(i)) != payload(key, i)) begin
        fail($sformatf("home line %0h of write %0d", address + 34'(i), key));
      end
    end
  endtask

  task automatic wait_fatal();
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      reg_get(8'h04, status);
      guard++;
    end while (!status[4] && guard < 100);
    if (status[4:0] != 5'b10100) begin
      fail($sformatf("STATUS %0h, expected fatal and closed", status));
    end
  endtask

  task automatic core_reset();
    rst_core_n <= 1'b0;
    repeat (6) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk_core);
  endtask

  task automatic open_block();
    logic [31:0] status;
    int guard;
    reg_set(8'h0C, 32'(LOG_BASE[39:32]));
    reg_set(8'h08, 32'(LOG_BASE[31:0]));
    reg_set(8'h10, 32'd7);
    reg_set(8'h00, 32'd1);
    guard = 0;
    do begin
      reg_get(8'h04, status);
      guard++;
    end while (!status[2] && !status[3] && guard < 400);
    if (status[3:0] != 4'b0101) begin
      fail($sformatf("STATUS %0h after replay", status));
    end
  endtask

  // SEQUENCE
  logic [511:0] data;
  logic [31:0]  value;
  int           latency;

  initial begin
    repeat (8) @(posedge cfg_clk);
    rst_cfg_n <= 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (4) @(posedge cfg_clk);

    // Empty log: replay finds nothing and writes its closing header.
    open_block();

    // With +flip the first staged line reads back with one bit inverted, so
    // write 1 must come back NAKed and this bench must fail.
    if ($test$plusargs("flip")) begin
      awsb_fault_pkg::flip_path    = "u_banks.u_data_0_0.u_macro";
      awsb_fault_pkg::flip_address = 0;
      awsb_fault_pkg::flip_bit     = 5;
      awsb_fault_pkg::flip_armed   = 1'b1;
    end

    // Writes: two good, a bad CRC, one past the top of the address space, one across 4 KB.
    fork
      begin
        send_write(34'h100, 4, 8'd1, 1, 1'b0);
        send_write(34'h200, 1, 8'd2, 2, 1'b0);
        send_write(34'h300, 2, 8'd3, 3, 1'b1);
        send_write(34'h3_FFFF_FFFF, 2, 8'd4, 4, 1'b0);
        send_write(34'h13C, 16, 8'd5, 5, 1'b0);
      end
    join
    wait_statuses(5);
    expect_status(8'd1, 1'b0);
    expect_status(8'd2, 1'b0);
    expect_status(8'd3, 1'b1);
    expect_status(8'd4, 1'b1);
    expect_status(8'd5, 1'b0);

    // Read hit on a visible write: its status is in, its home B is not.
    send_write(34'h400, 3, 8'd6, 6, 1'b0);
    wait_statuses(1);
    expect_status(8'd6, 1'b0);
    read_line(34'h401, 8'd10, data, latency);
    if (data !== payload(6, 1)) begin
      fail("read hit data");
    end
    if (latency > 7) begin
      fail($sformatf("read hit latency %0d", latency));
    end
    $display("smoke: read hit latency %0d cycles", latency);
    if (hits != 1) begin
      fail($sformatf("%0d read hits, expected 1", hits));
    end

    // Read miss: passed through to the host.
    read_line(34'h5000, 8'd11, data, latency);
    if (data !== initial_line(34'h5000) || rd_rsp_err) begin
      fail("read miss data");
    end

    wait_quiet(600);
    check_home(34'h100, 4, 1);
    check_home(34'h200, 1, 2);
    check_home(34'h13C, 16, 5);
    check_home(34'h400, 3, 6);
    if (host_line(34'h300) != initial_line(34'h300)) begin
      fail("NAKed write reached home");
    end
    reg_get(8'h24, value);
    if (value != 32'd4) begin
      fail($sformatf("COMMITS %0d", value));
    end
    reg_get(8'h28, value);
    if (value != 32'd2) begin
      fail($sformatf("NAKS %0d", value));
    end
    if (zero_headers < 2) begin
      fail($sformatf("%0d count-zero headers", zero_headers));
    end

    // Replay: a committed write whose home lines are lost to a core reset.
    drop_home = 1'b1;
    send_write(34'h700, 2, 8'd7, 7, 1'b0);
    wait_statuses(1);
    expect_status(8'd7, 1'b0);
    wait_quiet(80);
    rst_core_n <= 1'b0;
    repeat (6) @(posedge clk_core);
    drop_home = 1'b0;
    if (host_line(34'h700) == payload(7, 0)) begin
      fail("home line written before the reset");
    end
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk_core);
    open_block();
    wait_quiet(200);
    check_home(34'h700, 2, 7);
    reg_get(8'h14, value);
    $display("smoke: SEQ after replay %0d, headers %0d, count-zero %0d", value, log_headers, zero_headers);

    // Overlapping writes: the newer one commits after the older is hidden.
    send_write(34'h900, 4, 8'd20, 20, 1'b0);
    send_write(34'h902, 2, 8'd21, 21, 1'b0);
    wait_statuses(2);
    expect_status(8'd20, 1'b0);
    expect_status(8'd21, 1'b0);
    wait_quiet(300);
    check_home(34'h900, 2, 20);
    check_home(34'h902, 2, 21);

    // One-line writes back to back.
    for (int i = 0; i < 8; i++) begin
      send_write(34'hA00 + 34'(i), 1, 8'(30 + i), 30 + i, 1'b0);
    end
    wait_statuses(8);
    for (int i = 0; i < 8; i++) begin
      expect_status(8'(30 + i), 1'b0);
    end

    // A burst of 32 one-line writes fills every slot at one line per cycle.
    wait_quiet(300);
    begin
      longint start;
      longint burst_cycles;
      int first_beat;
      int first_held;
      logic [31:0] state;
      log_lines.delete();
      log_crcs.delete();
      log_data.delete();
      first_beat = beats_in;
      first_held = beats_held;
      start = cycle;
      for (int i = 0; i < 32; i++) begin
        send_write(34'hB00 + 34'(3 * i), 1, 8'(200 + i), 200 + i, 1'b0);
      end
      burst_cycles = cycle - start;
      @(posedge clk_core);
      $display("smoke: burst of %0d one-line writes in %0d cycles, in_ready low for %0d", beats_in - first_beat,
               burst_cycles, beats_held - first_held);
      if (beats_in - first_beat != 32 || burst_cycles != 32 || beats_held != first_held) begin
        fail("one-line writes not taken at one line per cycle");
      end
      wait_statuses(32);
      for (int i = 0; i < 32; i++) begin
        expect_status(8'(200 + i), 1'b0);
      end
      wait_quiet(400);
      if (log_lines.size() != 32) begin
        fail($sformatf("%0d log records for 32 writes", log_lines.size()));
      end
      for (int i = 0; i < 32 && i < log_lines.size(); i++) begin
        state = ~crc_update(32'hFFFFFFFF, payload(200 + i, 0), 64);
        if (log_lines[i] != {3'd0, 5'd7, 8'(200 + i), 7'd0, 5'd1, 2'd0, 34'hB00 + 34'(3 * i)}
            || log_crcs[i] != state || log_data[i] != payload(200 + i, 0)) begin
          fail($sformatf("log record of write %0d", 200 + i));
        end
      end
      for (int i = 0; i < 32; i++) begin
        check_home(34'hB00 + 34'(3 * i), 1, 200 + i);
      end
    end

    // Sixteen writes of sixteen lines into an empty buffer.
    wait_quiet(300);
    begin
      longint start;
      int first_beat;
      first_beat = beats_in;
      start = cycle;
      for (int i = 0; i < 16; i++) begin
        send_write(34'h10000 + 34'(64 * i), 16, 8'(40 + i), 40 + i, 1'b0);
      end
      $display("smoke: ingress %0d lines in %0d cycles", beats_in - first_beat, cycle - start);
      wait_statuses(16);
      for (int i = 0; i < 16; i++) begin
        expect_status(8'(40 + i), 1'b0);
      end
      wait_quiet(400);
      for (int i = 0; i < 16; i++) begin
        check_home(34'h10000 + 34'(64 * i), 16, 40 + i);
      end
    end

    // Slot reuse: with every B held back for 600 cycles, one-line writes run
    // the sequence number 64 past the durable watermark, so records wait for
    // their slots and count-zero headers carry W.
    wait_quiet(400);
    begin
      int zero_before;
      zero_before = zero_headers;
      b_latency = 600;
      for (int i = 0; i < 160; i++) begin
        send_write(34'h20000 + 34'(i), 1, 8'(i), 100 + i, 1'b0);
      end
      wait_statuses(160);
      for (int i = 0; i < 160; i++) begin
        expect_status(8'(i), 1'b0);
      end
      b_latency = LATENCY;
      wait_quiet(2000);
      for (int i = 0; i < 160; i++) begin
        check_home(34'h20000 + 34'(i), 1, 100 + i);
      end
      $display("smoke: slot reuse waited %0d cycles, %0d count-zero headers, top record q %0d, durable watermark %0d",
               reuse_waits, zero_headers - zero_before, top_record, durable_mark);
      if (reuse_waits == 0) begin
        fail("no log record waited for slot reuse");
      end
    end

    // A write after replay.
    send_write(34'h800, 5, 8'd8, 8, 1'b0);
    wait_statuses(1);
    expect_status(8'd8, 1'b0);
    wait_quiet(300);
    check_home(34'h800, 5, 8);

    // Fatal on the log ring: a count-zero header gets SLVERR and is lost, and
    // the log record issued behind it gets OKAY. That write must not commit,
    // ingress closes, reads go on, and replay stops at the gap.
    wait_quiet(300);
    b_latency = 200;
    fail_zero = 1'b1;
    send_write(34'hE00, 1, 8'd69, 69, 1'b0);
    wait_statuses(1);
    expect_status(8'd69, 1'b0);
    while (zero_fail_cycle < 0 && cycle < 150000) @(posedge clk_core);
    send_write(34'hD00, 2, 8'd70, 70, 1'b0);
    wait_quiet(800);
    if (statuses.size() != 0) begin
      fail("a status left after fatal");
    end
    wait_fatal();
    if (in_ready) begin
      fail("in_ready high after fatal");
    end
    begin
      int aw_before;
      aw_before = aw_total;
      wait_quiet(400);
      if (aw_total != aw_before) begin
        fail("the drain issued a burst after fatal");
      end
    end
    read_line(34'hE00, 8'd12, data, latency);
    if (data !== payload(69, 0) || read_err) begin
      fail("read of a hidden write after fatal");
    end
    read_line(34'hD00, 8'd13, data, latency);
    if (data !== initial_line(34'hD00) || read_err) begin
      fail("read of a write that never committed");
    end
    b_latency = LATENCY;
    core_reset();
    open_block();
    wait_quiet(200);
    if (host_line(34'hD00) != initial_line(34'hD00) || host_line(34'hD01) != initial_line(34'hD01)) begin
      fail("replay applied the record behind the lost header");
    end

    // Fatal on a home burst: the write stays visible and its reads return an error.
    fail_line = 34'hF00;
    fail_home = 1'b1;
    send_write(34'hF00, 2, 8'd71, 71, 1'b0);
    wait_statuses(1);
    expect_status(8'd71, 1'b0);
    wait_fatal();
    read_line(34'hF01, 8'd14, data, latency);
    if (!read_err) begin
      fail("read of a write with a failed home burst without rd_rsp_err");
    end
    read_line(34'h5001, 8'd15, data, latency);
    if (data !== initial_line(34'h5001) || read_err) begin
      fail("read miss after fatal");
    end
    core_reset();
    open_block();
    wait_quiet(300);
    check_home(34'hF00, 2, 71);

    // A write after recovery.
    send_write(34'h880, 3, 8'd72, 72, 1'b0);
    wait_statuses(1);
    expect_status(8'd72, 1'b0);
    wait_quiet(300);
    check_home(34'h880, 3, 72);

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #400000;
    $error("smoke: watchdog");
    $finish;
  end

endmodule
