module awsb_tb;

  import awsb_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CT_DEPTH    = 24;     // the design's default, never overridden
  localparam int HIT_LIMIT   = 7;
  localparam int WMARK_LAG   = 16;     // cycles a header's watermark may trail the bench's
  localparam int IDLE_HEADER = 256;
  localparam int LOG_LEAD    = 64;     // records ahead of the durable watermark
  localparam logic [39:0] DEFAULT_LOG_BASE = 40'hF0_0000_0000;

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

  awsb dut (.*);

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
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.909;
  longint cycle = 0;
  longint cfg_cycle = 0;
  int     errors = 0;
  int     phase_errors = 0;
  longint watchdog_cycles = 200000;
  bit     verbose = 1'b0;

  // One generator for the whole bench, so that a seed gives the same traffic
  // in every simulator.
  logic [63:0] rng_state = 64'd1;

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
    return low + int'(splitmix64(rng_state) % 64'(high - low + 1));
  endfunction

  // Past the cap the first failure of each phase is still shown.
  function automatic void fail(string text);
    errors++;
    phase_errors++;
    if (errors <= 40 || phase_errors == 1) begin
      $display("ERROR cycle %0d test %s: %s", cycle, test_name, text);
    end
  endfunction

  function automatic void phase(string text);
    phase_errors = 0;
    $display("PHASE cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    rng_state = 64'(seed);
  end

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #5 cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk_core) cycle++;
  always @(posedge cfg_clk) cfg_cycle++;

  // CONFIGURATION AS PROGRAMMED
  logic [39:0] log_base = 40'd0;
  int          log_k = 7;
  bit          enabled = 1'b0;           // bench has written CTRL.enable = 1 since the last core reset
  bit          fatal_expected = 1'b0;
  int          epoch = 0;

  function automatic bit in_log_ring(logic [39:0] address);
    return address >= log_base && address < log_base + (40'd1 << (log_k + 11));
  endfunction

  function automatic logic [39:0] slot_address(logic [47:0] q);
    return log_base + 40'((q & ((48'd1 << log_k) - 1)) << 11);
  endfunction

  // WRITES
  // A write is known by its id, and its lines are kept at id * 16 + index.
  int          write_total = 0;
  logic [33:0] w_addr [int];
  int          w_count [int];              // lines minus one
  logic [7:0]  w_tag [int];
  logic [31:0] w_crc [int];
  bit          w_nak_predict [int];
  line_t       w_line [int];
  int          w_epoch [int];
  longint      w_commit_cycle [int];
  longint      w_status_cycle [int];
  longint      w_hidden_cycle [int];
  longint      w_home_beat_cycle [int];
  int          w_home_lead [int];          // log records on W ahead of its home lines, less the home bursts
  longint      w_log_aw_cycle [int];
  longint      w_home_aw_cycle [int];
  longint      w_rewrite_cycle [int];
  bit          w_arrived [int];
  bit          w_committed [int];
  bit          w_acked [int];
  bit          w_naked [int];
  bit          w_hidden [int];
  bit          w_failed [int];
  bit          w_log_fault [int];
  bit          w_log_lost [int];
  logic [47:0] w_q [int];
  int          w_home_next [int];          // next line offset of its home lines

  int          send_queue [$];
  int          status_expect [$];
  int          log_expect [$];
  int          home_pending [$];

  // Per line of the current epoch: writers in arrival order, value before them,
  // newest acknowledged writer, and a failed write covering it.
  int          line_writers [logic [33:0]][$];
  line_t       line_base [logic [33:0]];
  int          line_floor [logic [33:0]];
  longint      line_failed [logic [33:0]];
  int          line_r_errors [logic [33:0]];

  int          arrived_total = 0;
  int          status_total = 0;
  int          commit_total = 0;
  int          nak_total = 0;
  int          epoch_commits = 0;
  int          epoch_naks = 0;

  function automatic bit overflows(logic [33:0] address, int count);
    return 35'(address) + 35'(count) > 35'h3_FFFF_FFFF;
  endfunction

  function automatic int make_write(logic [33:0] address, int count, bit crc_error = 1'b0, logic [63:0] seed_value = 0);
    int id;
    logic [31:0] crc;
    id = write_total++;
    if (seed_value == 0) seed_value = 64'(id) + 64'(seed) * 64'h1_0000_0000;
    w_addr[id] = address;
    w_count[id] = count;
    w_tag[id] = id[7:0];
    w_epoch[id] = epoch;
    crc = 32'd0;
    for (int index = 0; index <= count; index++) begin
      w_line[id * 16 + index] = payload_line(seed_value, index);
      crc = crc_line(crc, w_line[id * 16 + index]);
    end
    w_crc[id] = crc_error ? crc ^ 32'h0001_0000 : crc;
    w_nak_predict[id] = crc_error || overflows(address, count);
    w_arrived[id] = 1'b0;
    w_committed[id] = 1'b0;
    w_acked[id] = 1'b0;
    w_naked[id] = 1'b0;
    w_hidden[id] = 1'b0;
    w_failed[id] = 1'b0;
    w_log_fault[id] = 1'b0;
    w_log_lost[id] = 1'b0;
    w_home_next[id] = 0;
    return id;
  endfunction

  function automatic void queue_write(int id);
    send_queue.push_back(id);
  endfunction

  function automatic int send_write(logic [33:0] address, int count, bit crc_error = 1'b0);
    int id;
    id = make_write(address, count, crc_error);
    queue_write(id);
    return id;
  endfunction

  // Keys that may be missing are tested with exists in a statement of its own. The sign-off's simulator can
  // evaluate both arms of a conditional, and its read of a missing key adds a zero entry.
  function automatic logic [47:0] record_q(int id);
    if (w_q.exists(id)) return w_q[id];
    return '0;
  endfunction

  // FAULT INJECTION
  bit fault_log_armed = 1'b0;
  int flips_seen = 0;
  int home_flip_write = -1;              // arm a bank flip when this write commits
  bit home_flip_word = 1'b0;             // that flip is the word flip, not the address flip
  int w_hold_write = -1;                 // hold W back once line w_hold_line of this write is taken on W
  int w_hold_line = 0;
  longint fatal_cycle = -1;
  logic [47:0] failed_log_q = '0;         // lowest q of a log-ring burst answered with an error

  function automatic int unsigned flips_taken();
    return awsb_fault_pkg::flip_done + awsb_model_pkg::word_done;
  endfunction

  // Sets up a flip of one bit of one line of a write, in whichever bank and index the line was given.
  // Slice s of a bank holds bits 128s+127 to 128s of the line.
  function automatic void set_word_flip(int id, int line, int flip_bit);
    awsb_model_pkg::word_match = w_line[id * 16 + line][128 * (flip_bit / 128) +: 128];
    awsb_model_pkg::word_bit   = flip_bit % 128;
  endfunction

  // WATERMARK
  bit          complete [logic [47:0]];
  logic [47:0] wmark_true = '0;
  logic [47:0] wmark_history [512];
  logic [47:0] next_q = 48'd1;
  logic [47:0] last_header_wmark = '0;
  logic [47:0] last_header_q = '0;
  logic [47:0] wmark_durable = '0;        // largest watermark in a header whose B has returned
  bit          last_header_zero = 1'b0;
  longint      last_header_cycle = 0;
  longint      last_b_cycle = 0;           // last B of any burst
  bit          header_seen = 1'b0;
  int          rewrite_pending [logic [47:0]];
  int          rewrites = 0;

  function automatic void complete_record(logic [47:0] q);
    complete[q] = 1'b1;
    while (complete.exists(wmark_true + 1)) begin
      wmark_true++;
    end
  endfunction

  // The idle count for a count-zero header restarts at every header and runs only while no burst waits for
  // its B, so it starts from the later of the two.
  function automatic longint idle_since();
    return last_header_cycle > last_b_cycle ? last_header_cycle : last_b_cycle;
  endfunction

  function automatic void reset_wmark(logic [47:0] value);
    complete.delete();
    wmark_true = value;
    for (int index = 0; index < 512; index++) wmark_history[index] = value;
  endfunction

  // REPLAY PREDICTION
  // The same rules as the reference model, applied to the host memory at the
  // moment replay starts.
  bit          replay_active = 1'b0;
  bit          replay_error_expect = 1'b0;
  bit          replay_end_seen = 1'b0;
  logic [47:0] replay_wstar = '0;
  logic [47:0] replay_qstar = '0;
  int          replay_records = 0;
  logic [33:0] replay_home [$];
  int          replay_lines [$];
  line_t       replay_data [int];
  int          replay_burst_line = 0;       // lines of replay_home already matched to bursts
  int          replay_line_total = 0;
  line_t       replay_expect [logic [33:0]];
  int          replay_reads_expect = 0;     // ARs on the ring: every slot in pass 1, then pass 2's
  int          replay_reads_seen = 0;

  // Name the writes whose data a line holds, for the log.
  function automatic void explain_line(logic [33:0] line, line_t data);
    for (int id = 0; id < write_total; id++) begin
      if (line >= w_addr[id] && 35'(line) <= 35'(w_addr[id]) + 35'(w_count[id]) && w_line[id * 16 + int'(line - w_addr[id])] == data) begin
        note($sformatf("line %h holds write %0d (epoch %0d, q %0d, acked %b, committed %b, hidden %b)", line, id, w_epoch[id],
                       record_q(id), w_acked[id], w_committed[id], w_hidden[id]));
      end
    end
  endfunction

  function automatic void predict_replay();
    int slots;
    bit any_header;
    replay_error_expect = 1'b0;
    replay_wstar = '0;
    replay_qstar = '0;
    replay_records = 0;
    replay_home.delete();
    replay_lines.delete();
    replay_data.delete();
    replay_expect.delete();
    replay_burst_line = 0;
    replay_line_total = 0;
    replay_end_seen = 1'b0;
    replay_reads_expect = 0;
    slots = 1 << log_k;
    any_header = 1'b0;
    for (int slot = 0; slot < slots; slot++) begin
      line_t line;
      header_t header;
      line = u_host.read_line(log_base + 40'(slot) * 40'(SLOT_BYTES));
      if (!header_valid(line)) continue;
      header = decode_header(line);
      if (int'(header.log_k) != log_k) begin
        replay_error_expect = 1'b1;
        return;
      end
      if (!any_header || header.wmark > replay_wstar) replay_wstar = header.wmark;
      if (!any_header || header.q > replay_qstar) replay_qstar = header.q;
      any_header = 1'b1;
    end
    replay_reads_expect = slots;
    for (logic [47:0] q = replay_wstar + 1; q <= replay_qstar; q++) begin
      line_t line;
      header_t header;
      logic [31:0] crc;
      logic [39:0] base;
      base = slot_address(q);
      line = u_host.read_line(base);
      replay_reads_expect++;
      if (!header_valid(line)) break;
      header = decode_header(line);
      if (header.q != q || header.count > 16) break;
      if (header.count > 0) replay_reads_expect++;
      crc = 32'd0;
      for (int index = 0; index < int'(header.count); index++) begin
        crc = crc_line(crc, u_host.read_line(base + 40'(64 * (index + 1))));
      end
      if (crc != header.write_crc) break;
      for (int index = 0; index < int'(header.count); index++) begin
        line_t data;
        data = u_host.read_line(base + 40'(64 * (index + 1)));
        replay_data[replay_line_total + index] = data;
        replay_expect[34'(header.home + 34'(index))] = data;
      end
      if (header.count > 0) begin
        replay_home.push_back(header.home);
        replay_lines.push_back(int'(header.count));
      end
      replay_line_total += int'(header.count);
      replay_records++;
    end
  endfunction

  // READS
  typedef struct {
    logic [33:0] address;
    longint      request_cycle;
    int          floor;
    int          others;
    bit          ready_low;
    bit          failed_line;
  } read_t;

  read_t       reads_out [int];
  int          read_queue [$];               // addresses waiting for the driver, as int index into read_address
  logic [33:0] read_address [int];
  int          read_total = 0;
  int          reads_done = 0;
  int          hits_timed = 0;
  int          poll_hits = 0;
  bit          tag_busy [256];
  int          poll_line_enable = 0;
  logic [33:0] poll_line = '0;

  function automatic void queue_read(logic [33:0] address);
    read_address[read_total] = address;
    read_queue.push_back(read_total);
    read_total++;
  endfunction

  function automatic bit data_allowed(logic [33:0] address, int floor, line_t data, output int writer);
    writer = -1;
    if (line_writers.exists(address)) begin
      foreach (line_writers[address][index]) begin
        int id;
        id = line_writers[address][index];
        if (id < floor || w_nak_predict[id] || w_naked[id] || w_log_fault[id] || !w_committed[id]) continue;
        if (w_line[id * 16 + int'(address - w_addr[id])] == data) begin
          writer = id;
          return 1'b1;
        end
      end
      if (floor < 0 && line_base.exists(address)) return line_base[address] == data;
      return 1'b0;
    end
    return u_host.read_line({address, 6'd0}) == data;
  endfunction

  // POINTER TABLE READS
  // A log record, the home lines of a write (split or not) and the release of its lines each read every
  // pointer word of the write once, and a read hit reads its own word. A miss, and a write NAKed for its
  // address, read none. Faults are left out.
  longint pointer_expect = 0;
  longint pointer_base_reads = 0;
  longint pointer_base_expect = 0;

  function automatic int pointer_words(int lines);
    return (lines + 5) / 6;
  endfunction

  function automatic longint pointer_table_reads(output int models);
    int lower;
    int upper;
    longint total;
    total = awsb_model_pkg::reads_of("u_ptr_table.u_lower.u_macro", lower);
    total += awsb_model_pkg::reads_of("u_ptr_table.u_upper.u_macro", upper);
    models = lower + upper;
    return total;
  endfunction

  function automatic void pointer_sync();
    int models;
    pointer_base_reads = pointer_table_reads(models);
    pointer_base_expect = pointer_expect;
  endfunction

  // Two models of the pointer table mean one design. A lockstep run holds two designs in one dut, and their
  // reads are not told apart, so the count is only noted there.
  task automatic check_pointer_reads(string what);
    int models;
    int still;
    longint reads;
    longint previous;
    still = 0;
    previous = -1;
    for (int waited = 0; waited < 2000 && still < 40; waited++) begin
      @(posedge clk_core);
      reads = pointer_table_reads(models);
      still = reads == previous ? still + 1 : 0;
      previous = reads;
    end
    reads = reads - pointer_base_reads;
    if (models == 0) begin
      fail("no model of the pointer table counts its reads");
    end else if (models > 2) begin
      note($sformatf("%0d pointer-table models in the dut, so the reads of %s are not checked", models, what));
    end else if (reads != pointer_expect - pointer_base_expect) begin
      fail($sformatf("pointer table read %0d times during %s, expected %0d", reads, what, pointer_expect - pointer_base_expect));
    end
  endtask

  // KNOBS OF THE DRIVERS
  int  in_gap_percent = 0;
  int  st_ready_percent = 100;
  int  rsp_ready_percent = 100;
  bit  st_hold_low = 1'b0;
  bit  rsp_hold_low = 1'b0;
  bit  drive_in_reset = 1'b0;             // keep offering transfers while in reset
  int  read_gap_percent = 0;
  bit  liveness_checks = 1'b1;
  bit  timing_checks = 1'b1;

  // FIGURE SUPPORT
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  int     beats_accepted = 0;

  // RESET MONITOR
  int     core_reset_edges = 0;              // posedges seen with rst_core_n low, saturating
  logic   core_reset_last = 1'b0;            // rst_core_n was low at the previous posedge

  always @(posedge clk_core) core_reset_last <= !rst_core_n;
  int     cfg_reset_edges = 0;
  bit     core_closed = 1'b1;                // since the last core reset and before enable
  longint core_release_cycle = 0;
  int     cfg_edges_released = 0;            // cfg_clk edges since rst_cfg_n rose, saturating
  bit     req_sampled = 1'b0;
  bit     req_in_core_reset = 1'b0;              // first sampled while the core was in reset

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (core_reset_edges < 1000) core_reset_edges++;
      core_closed = 1'b1;
      core_reset_during_access = 1'b1;
    end else begin
      if (core_reset_edges > 0) core_release_cycle = cycle;
      core_reset_edges = 0;
    end
    if (core_reset_edges >= 2) begin
      if (in_ready || rd_req_ready || st_valid || rd_rsp_valid) begin
        fail($sformatf("core in reset: in_ready %b rd_req_ready %b st_valid %b rd_rsp_valid %b",
                       in_ready, rd_req_ready, st_valid, rd_rsp_valid));
      end
      if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
        fail("core in reset: an AXI valid or ready is high");
      end
    end
    if (core_closed && rst_core_n && core_reset_edges == 0 && cycle > core_release_cycle + 1) begin
      if (in_ready || rd_req_ready || st_valid || rd_rsp_valid) begin
        fail("closed after core reset but a port handshake signal is high");
      end
      if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid) begin
        fail("AXI request before enable after a core reset");
      end
    end
    if (rst_core_n && replay_active && (in_valid && in_ready || rd_req_valid && rd_req_ready)) begin
      fail("ingress or read transfer while replay runs");
    end
    if (rst_core_n && fatal_expected && fatal_cycle >= 0 && cycle > fatal_cycle + 24) begin
      if (in_valid && in_ready) fail("ingress beat accepted after FATAL");
      if (m_axi_awvalid && m_axi_awready) fail("new AW after FATAL");
    end
  end

  // Edge times that decide the outcome of a register access against a core reset.
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime ack_rise_time = 0.0;
  realtime ack_fall_time = 0.0;

  always @(negedge rst_core_n) core_fall_time = $realtime;
  always @(posedge rst_core_n) core_rise_time = $realtime;
  always @(posedge reg_ack) ack_rise_time = $realtime;
  always @(negedge reg_ack) ack_fall_time = $realtime;

  // Nonblocking, so that the register driver reads it at the same edge without a race.
  always @(posedge cfg_clk) begin
    if (!rst_cfg_n) begin
      cfg_edges_released <= 0;
    end else if (cfg_edges_released < 1000) begin
      cfg_edges_released <= cfg_edges_released + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (!rst_cfg_n) begin
      if (cfg_reset_edges < 1000) cfg_reset_edges++;
    end else begin
      cfg_reset_edges = 0;
    end
    if (cfg_reset_edges >= 2 && reg_ack) begin
      fail("cfg in reset: reg_ack is high");
    end
    // A request that the core performed before its reset may be acknowledged in the reset, so only one
    // that was already in reset at its first edge is held to the release.
    if (!reg_req) begin
      req_sampled = 1'b0;
      req_in_core_reset = 1'b0;
    end else if (!req_sampled) begin
      req_sampled = 1'b1;
      req_in_core_reset = !rst_core_n;
    end
    if (req_in_core_reset && !rst_core_n && reg_ack && rst_cfg_n) begin
      fail("register request made in core reset acknowledged before the core left reset");
    end
  end

  // INGRESS DRIVER AND MONITOR
  int current_write = -1;
  int current_beat = 0;

  always @(posedge clk_core) begin
    if (in_valid && in_ready) begin
      if (core_reset_last && !rst_core_n) fail("ingress beat accepted in core reset");
      if (current_write < 0) begin
        fail("in_ready with a beat the bench does not know");
      end else begin
        beats_accepted++;
        if (first_beat_cycle < 0) first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        if (current_beat == 0) begin
          int id;
          id = current_write;
          w_arrived[id] = 1'b1;
          w_epoch[id] = epoch;
          arrived_total++;
          status_expect.push_back(id);
          if (!w_nak_predict[id]) log_expect.push_back(id);
          for (int index = 0; index <= w_count[id]; index++) begin
            logic [33:0] line;
            line = 34'(w_addr[id] + 34'(index));
            if (!line_writers.exists(line)) line_base[line] = u_host.read_line({line, 6'd0});
            line_writers[line].push_back(id);
          end
        end
        if (current_beat == w_count[current_write]) begin
          current_write = -1;
          current_beat = 0;
        end else begin
          current_beat++;
        end
      end
    end
    if (!rst_core_n && !drive_in_reset) begin
      current_write = -1;
      current_beat = 0;
      send_queue.delete();
      in_valid <= 1'b0;
    end else if (!rst_core_n) begin
      // A write cut by the reset starts again from its first beat.
      if (current_write < 0 && send_queue.size() > 0) current_write = send_queue.pop_front();
      current_beat = 0;
      if (current_write >= 0) begin
        in_valid <= 1'b1;
        in_first <= 1'b1;
        in_last  <= w_count[current_write] == 0;
        in_data  <= w_line[current_write * 16];
        in_addr  <= w_addr[current_write];
        in_count <= 4'(w_count[current_write]);
        in_tag   <= w_tag[current_write];
        in_crc   <= w_crc[current_write];
      end
    end else if (!(in_valid && !in_ready)) begin
      if (current_write < 0 && send_queue.size() > 0 &&
          (in_gap_percent == 0 || int'(draw(0, 99)) >= in_gap_percent)) begin
        current_write = send_queue.pop_front();
        current_beat = 0;
      end
      if (current_write >= 0 && (current_beat == 0 || in_gap_percent == 0 ||
                                 int'(draw(0, 99)) >= in_gap_percent)) begin
        in_valid <= 1'b1;
        in_first <= current_beat == 0;
        in_last  <= current_beat == w_count[current_write];
        in_data  <= w_line[current_write * 16 + current_beat];
        in_addr  <= current_beat == 0 ? w_addr[current_write] : 34'h2_DEAD_BEEF;
        in_count <= current_beat == 0 ? 4'(w_count[current_write]) : 4'hX;
        in_tag   <= current_beat == 0 ? w_tag[current_write] : 8'hXX;
        in_crc   <= current_beat == 0 ? w_crc[current_write] : 32'hXXXXXXXX;
      end else begin
        in_valid <= 1'b0;
        in_first <= 1'b0;
        in_last  <= 1'b0;
      end
    end
  end

  // Slots between header and status never exceed the conflict table.
  int slot_peak = 0;

  always @(posedge clk_core) begin
    if (status_expect.size() > CT_DEPTH && status_expect.size() > slot_peak) begin
      fail($sformatf("%0d writes wait for a status, more than the %0d slots", status_expect.size(), CT_DEPTH));
    end
    if (status_expect.size() > slot_peak) slot_peak = status_expect.size();
  end

  // ALLOCATION STALLS SEEN AT THE PORT
  // A data beat is never held for a slot, so in_ready low ahead of one while the block is open is a cycle in
  // which a line waited for a bank.
  int beat_stalls = 0;
  int stall_episodes = 0;
  bit beat_held = 1'b0;

  always @(posedge clk_core) begin
    bit held;
    held = rst_core_n && enabled && !replay_active && !fatal_expected && in_valid && !in_ready && current_write >= 0 &&
           current_beat != 0;
    if (held) beat_stalls++;
    if (held && !beat_held) stall_episodes++;
    beat_held = held;
  end

  // STATUS MONITOR
  bit          st_pending = 1'b0;
  logic [7:0]  st_held_tag;
  logic        st_held_nak;

  always @(posedge clk_core) begin
    if (rst_core_n && core_reset_edges == 0 && st_pending && !(st_valid && st_held_tag == st_tag && st_held_nak == st_nak)) begin
      fail("st_valid dropped or its fields changed before st_ready");
    end
    st_pending = st_valid && !st_ready && rst_core_n;
    st_held_tag = st_tag;
    st_held_nak = st_nak;
    if (st_valid && st_ready && rst_core_n) begin
      if (status_expect.size() == 0) begin
        fail($sformatf("status tag %02x with no write waiting for one", st_tag));
      end else begin
        int id;
        bit expect_nak;
        id = status_expect.pop_front();
        expect_nak = w_nak_predict[id] || w_log_fault[id];
        status_total++;
        w_status_cycle[id] = cycle;
        if (st_tag != w_tag[id]) fail($sformatf("status tag %02x, expected %02x (write %0d)", st_tag, w_tag[id], id));
        if (st_nak != expect_nak) fail($sformatf("status nak %b, expected %b (write %0d, tag %02x)", st_nak, expect_nak, id, w_tag[id]));
        if (!st_nak) begin
          if (!w_committed[id]) fail($sformatf("status nak 0 for write %0d before its log record's B", id));
          if (failed_log_q != 0 && w_q.exists(id) && w_q[id] > failed_log_q) begin
            fail($sformatf("write %0d (q %0d) acknowledged after the log-ring burst of q %0d failed", id, w_q[id], failed_log_q));
          end
          for (int index = 0; index <= w_count[id]; index++) begin
            logic [33:0] line;
            line = 34'(w_addr[id] + 34'(index));
            foreach (line_writers[line][position]) begin
              int older;
              older = line_writers[line][position];
              if (older >= id) break;
              if (!w_hidden[older] && !w_nak_predict[older] && !w_naked[older] && !w_log_fault[older] && !w_log_lost[older]) begin
                fail($sformatf("write %0d acknowledged while older overlapping write %0d is not hidden", id, older));
              end
            end
            if (!line_floor.exists(line) || line_floor[line] < id) line_floor[line] = id;
          end
          w_acked[id] = 1'b1;
          epoch_commits++;
        end else begin
          w_naked[id] = 1'b1;
          epoch_naks++;
          nak_total++;
          if (!overflows(w_addr[id], w_count[id])) pointer_expect += pointer_words(w_count[id] + 1);
          if (w_log_fault[id] && !(w_rewrite_cycle.exists(id) && w_rewrite_cycle[id] < cycle)) begin
            fail($sformatf("NAK of write %0d before the B of its rewritten header", id));
          end
        end
      end
    end
    if (!rst_core_n) begin
      st_ready <= 1'b0;
    end else begin
      st_ready <= !st_hold_low && (st_ready_percent >= 100 || int'(draw(0, 99)) < st_ready_percent);
    end
  end

  // READ DRIVER AND MONITOR
  int current_read = -1;
  logic [7:0] next_tag = 8'd0;

  always @(posedge clk_core) begin
    if (!rd_rsp_ready) begin
      foreach (reads_out[tag]) reads_out[tag].ready_low = 1'b1;
    end

    if (rd_req_valid && rd_req_ready) begin
      read_t entry;
      if (core_reset_last && !rst_core_n) fail("read request accepted in core reset");
      if (tag_busy[rd_req_tag]) fail($sformatf("read tag %02x accepted twice", rd_req_tag));
      entry.address = rd_req_addr;
      entry.request_cycle = cycle;
      entry.floor = -1;
      if (line_floor.exists(rd_req_addr)) entry.floor = line_floor[rd_req_addr];
      entry.others = reads_out.num();
      entry.ready_low = !rd_rsp_ready;
      entry.failed_line = line_failed.exists(rd_req_addr) && line_failed[rd_req_addr] + 8 < cycle;
      reads_out[int'(rd_req_tag)] = entry;
      pointer_expect++;
      tag_busy[rd_req_tag] = 1'b1;
      if (current_read >= 0) current_read = -1;
    end

    if (rd_rsp_valid && rd_rsp_ready && rst_core_n) begin
      int tag;
      tag = int'(rd_rsp_tag);
      if (!reads_out.exists(tag)) begin
        fail($sformatf("read response with tag %02x that is not outstanding", rd_rsp_tag));
      end else begin
        read_t entry;
        int writer;
        entry = reads_out[tag];
        reads_out.delete(tag);
        tag_busy[tag] = 1'b0;
        reads_done++;
        if (rd_rsp_err) begin
          if (line_r_errors.exists(entry.address) && line_r_errors[entry.address] > 0) begin
            line_r_errors[entry.address]--;
          end else if (!line_failed.exists(entry.address)) begin
            fail($sformatf("read of line %h returned err with no failed write and no R error", entry.address));
          end
        end else begin
          if (entry.failed_line) fail($sformatf("read of line %h of a failed write returned no err", entry.address));
          if (verbose) begin
            note($sformatf("read tag %02x line %h: %0d cycles, %0d others, ready low %b", rd_rsp_tag, entry.address,
                           cycle - entry.request_cycle, entry.others, entry.ready_low));
          end
          if (!data_allowed(entry.address, entry.floor, rd_rsp_data, writer)) begin
            fail($sformatf("read of line %h (tag %02x, floor write %0d) returned data that no allowed write holds",
                           entry.address, rd_rsp_tag, entry.floor));
          end else if (writer >= 0 && entry.others == 0 && !entry.ready_low &&
                       w_commit_cycle[writer] + 4 <= entry.request_cycle &&
                       (!w_hidden[writer] || w_hidden_cycle[writer] > entry.request_cycle + 10)) begin
            hits_timed++;
            if (cycle - entry.request_cycle > HIT_LIMIT) begin
              fail($sformatf("read hit of line %h took %0d cycles", entry.address, cycle - entry.request_cycle));
            end
          end
          if (poll_line_enable != 0 && writer >= 0) poll_hits++;
        end
      end
    end

    if (!rst_core_n) begin
      current_read = -1;
      reads_out.delete();
      foreach (tag_busy[index]) tag_busy[index] = 1'b0;
      if (!drive_in_reset) begin
        read_queue.delete();
        rd_req_valid <= 1'b0;
      end
    end else if (!(rd_req_valid && !rd_req_ready)) begin
      if (poll_line_enable != 0 && !tag_busy[next_tag]) begin
        rd_req_valid <= 1'b1;
        rd_req_addr  <= poll_line;
        rd_req_tag   <= next_tag;
        next_tag     <= next_tag + 8'd1;
      end else if (read_queue.size() > 0 && !tag_busy[next_tag] &&
                   (read_gap_percent == 0 || int'(draw(0, 99)) >= read_gap_percent)) begin
        current_read = read_queue.pop_front();
        rd_req_valid <= 1'b1;
        rd_req_addr  <= read_address[current_read];
        rd_req_tag   <= next_tag;
        next_tag     <= next_tag + 8'd1;
      end else begin
        rd_req_valid <= 1'b0;
      end
    end
    if (!rst_core_n) begin
      rd_rsp_ready <= 1'b0;
    end else begin
      rd_rsp_ready <= !rsp_hold_low && (rsp_ready_percent >= 100 || int'(draw(0, 99)) < rsp_ready_percent);
    end
  end

  // AXI MONITOR
  typedef enum int {KIND_LOG, KIND_HOME, KIND_REPLAY_HOME} kind_t;
  typedef enum int {ROLE_NONE, ROLE_RECORD, ROLE_ZERO, ROLE_REWRITE, ROLE_END} role_t;

  typedef struct {
    logic [39:0] address;
    int          beats;
    int          seen;
    kind_t       kind;
    role_t       role;
    logic [47:0] q;
    int          id;
    int          offset;          // first line offset within its write or replay stream
    bit          last_of_write;
    bit          failed;
    bit          log_fault;
    logic [47:0] wmark;
    logic [47:0] aw_wmark;        // the bench's watermark at the AW
    logic [47:0] aw_durable;      // the bench's durable watermark at the AW
    longint      aw_cycle;
  } burst_t;

  burst_t      aw_bursts [$];        // AW seen, W not complete
  burst_t      b_bursts [$];         // W complete, waiting for B
  longint      w_valid_since = -1;
  bit          aw_pending = 1'b0;
  logic [39:0] aw_held_addr;
  logic [7:0]  aw_held_len;
  int          log_bursts = 0;
  int          records_sent = 0;       // header beats of log records on W, count-zero headers left out
  int          homes_begun = 0;        // first home beats of writes on W
  int          home_bursts = 0;
  int          ring_reads = 0;
  int          axi_events = 0;         // AW, W last and B handshakes since reset
  typedef struct {
    logic [39:0] address;
    int          beats;
    int          seen;
  } read_burst_t;
  read_burst_t ar_bursts [$];

  function automatic burst_t start_home_burst(burst_t burst);
    int chosen;
    chosen = -1;
    foreach (home_pending[position]) begin
      int id;
      logic [33:0] next_line;
      id = home_pending[position];
      next_line = 34'(w_addr[id] + 34'(w_home_next[id]));
      if ({next_line, 6'd0} == burst.address) begin
        chosen = position;
        break;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("home burst at %h len %0d matches no committed write", burst.address, burst.beats - 1));
      burst.id = -1;
      return burst;
    end
    begin
      int id;
      int remaining;
      int to_boundary;
      int expect_beats;
      id = home_pending[chosen];
      remaining = w_count[id] + 1 - w_home_next[id];
      to_boundary = 64 - int'(burst.address[11:6]);
      expect_beats = remaining < to_boundary ? remaining : to_boundary;
      if (burst.beats != expect_beats) begin
        fail($sformatf("home burst of write %0d has %0d beats, expected %0d", id, burst.beats, expect_beats));
      end
      if (w_home_next[id] == 0) begin
        for (int index = 0; index <= w_count[id]; index++) begin
          logic [33:0] line;
          line = 34'(w_addr[id] + 34'(index));
          foreach (line_writers[line][position]) begin
            int older;
            older = line_writers[line][position];
            if (older >= id) break;
            if (w_committed[older] && !w_hidden[older] && !w_failed[older]) begin
              fail($sformatf("home lines of write %0d issued before older overlapping write %0d was hidden", id, older));
            end
          end
        end
      end
      burst.id = id;
      burst.offset = w_home_next[id];
      if (burst.offset == 0) begin
        pointer_expect += pointer_words(w_count[id] + 1);
        w_home_aw_cycle[id] = burst.aw_cycle;
      end
      w_home_next[id] += burst.beats;
      burst.last_of_write = w_home_next[id] >= w_count[id] + 1;
      if (burst.last_of_write) home_pending.delete(chosen);
    end
    return burst;
  endfunction

  function automatic burst_t start_replay_home_burst(burst_t burst);
    int line_index;
    int record;
    int consumed;
    logic [33:0] next_line;
    record = 0;
    consumed = 0;
    while (record < replay_home.size() && consumed + replay_lines[record] <= replay_burst_line) begin
      consumed += replay_lines[record];
      record++;
    end
    if (record >= replay_home.size()) begin
      fail($sformatf("replay wrote home at %h beyond the records that replay may apply", burst.address));
      burst.id = -1;
      return burst;
    end
    line_index = replay_burst_line - consumed;
    next_line = 34'(replay_home[record] + 34'(line_index));
    if ({next_line, 6'd0} != burst.address) begin
      fail($sformatf("replay home burst at %h, expected %h (records out of order or skipped)", burst.address, {next_line, 6'd0}));
    end
    burst.offset = replay_burst_line;
    burst.id = record;
    replay_burst_line += burst.beats;
    return burst;
  endfunction

  function automatic void check_header(int index, line_t data, logic [63:0] strobe);
    header_t header;
    if (!header_valid(data)) begin
      fail($sformatf("log burst at %h starts with an invalid header", aw_bursts[index].address));
      aw_bursts[index].role = ROLE_NONE;
      return;
    end
    header = decode_header(data);
    if (strobe != '1) fail("header beat without every strobe");
    if (!header_reserved_zero(data)) fail($sformatf("header q %0d has reserved bits set", header.q));
    if (int'(header.log_k) != log_k) fail($sformatf("header q %0d carries LOG_K %0d, register %0d", header.q, header.log_k, log_k));
    if (slot_address(header.q) != aw_bursts[index].address) fail($sformatf("header q %0d sent to %h, its slot is %h", header.q, aw_bursts[index].address, slot_address(header.q)));
    if (int'(header.count) + 1 != aw_bursts[index].beats) fail($sformatf("header q %0d count %0d in a burst of %0d beats", header.q, header.count, aw_bursts[index].beats));
    if (header.count > 16) fail($sformatf("header q %0d count %0d", header.q, header.count));
    if (header.wmark > wmark_true) fail($sformatf("header q %0d carries watermark %0d above the true %0d", header.q, header.wmark, wmark_true));
    // Back-pressure on W holds a built header inside the drain, so the lower
    // bound on its watermark and the idle spacing are judged only without it.
    if (timing_checks && w_valid_since >= 0 && cycle - w_valid_since < 60 &&
        header.wmark < wmark_history[(w_valid_since - WMARK_LAG) & 511]) begin
      fail($sformatf("header q %0d carries watermark %0d, the true one was %0d %0d cycles before", header.q, header.wmark,
                     wmark_history[(w_valid_since - WMARK_LAG) & 511], WMARK_LAG));
    end
    if (header_seen && header.wmark < last_header_wmark) fail($sformatf("watermark went back from %0d to %0d", last_header_wmark, header.wmark));
    aw_bursts[index].q = header.q;
    aw_bursts[index].wmark = header.wmark;
    aw_bursts[index].role = ROLE_NONE;
    if (header.count == 0 && (header.home != '0 || header.tag != 8'd0 || header.write_crc != 32'd0)) begin
      fail($sformatf("count-zero header q %0d has home %h tag %02x crc %h, all zero expected", header.q, header.home,
                     header.tag, header.write_crc));
    end
    if (replay_active) begin
      if (header.count != 0 || header.q != replay_qstar + 1 || header.wmark != replay_qstar) begin
        fail($sformatf("replay closed with header q %0d count %0d wmark %0d, expected q %0d wmark %0d", header.q, header.count,
                       header.wmark, replay_qstar + 1, replay_qstar));
      end
      aw_bursts[index].role = ROLE_END;
    end else if (header.count > 0) begin
      if (header.q != next_q) fail($sformatf("record q %0d, expected %0d", header.q, next_q));
      // Taken at the AW, because a B that returns later would excuse a record issued too early.
      if (header.q > aw_bursts[index].aw_durable + 48'(LOG_LEAD)) begin
        fail($sformatf("record q %0d issued while the durable watermark is %0d, more than %0d behind", header.q,
                       aw_bursts[index].aw_durable, LOG_LEAD));
      end
      next_q = header.q + 1;
      if (log_expect.size() == 0) begin
        fail($sformatf("log record q %0d with no write waiting for one", header.q));
      end else begin
        int id;
        id = log_expect.pop_front();
        aw_bursts[index].id = id;
        aw_bursts[index].role = ROLE_RECORD;
        w_q[id] = header.q;
        w_log_aw_cycle[id] = aw_bursts[index].aw_cycle;
        pointer_expect += pointer_words(int'(header.count));
        if (header.home != w_addr[id] || int'(header.count) != w_count[id] + 1 || header.tag != w_tag[id] || header.write_crc != w_crc[id]) begin
          fail($sformatf("record q %0d: home %h count %0d tag %02x crc %h, write %0d has %h %0d %02x %h", header.q, header.home,
                         header.count, header.tag, header.write_crc, id, w_addr[id], w_count[id] + 1, w_tag[id], w_crc[id]));
        end
      end
    end else if (header.q == next_q) begin
      aw_bursts[index].role = ROLE_ZERO;
      next_q = header.q + 1;
      // The block decides on its own W before the AW, and that W never leads the bench's.
      if (header.q > aw_bursts[index].aw_wmark + 48'd64) begin
        fail($sformatf("count-zero q %0d issued while the watermark was %0d at its AW, more than 64 behind", header.q,
                       aw_bursts[index].aw_wmark));
      end
      // An early count-zero header is allowed when a record waits for its slot.
      if (timing_checks && header_seen && w_valid_since - idle_since() < IDLE_HEADER - 8 &&
          !(log_expect.size() > 0 && header.q + 1 > wmark_durable + 48'(LOG_LEAD))) begin
        fail($sformatf("count-zero header q %0d only %0d cycles after the last header or B (header %0d, B %0d)", header.q,
                       w_valid_since - idle_since(), w_valid_since - last_header_cycle, w_valid_since - last_b_cycle));
      end
      if (header_seen && header.wmark == last_header_wmark) fail($sformatf("count-zero header q %0d with an unchanged watermark", header.q));
      if (header.write_crc != 32'd0) fail($sformatf("count-zero header q %0d with write CRC %h", header.q, header.write_crc));
    end else if (rewrite_pending.exists(header.q)) begin
      aw_bursts[index].role = ROLE_REWRITE;
      aw_bursts[index].id = rewrite_pending[header.q];
      rewrite_pending.delete(header.q);
      rewrites++;
    end else begin
      fail($sformatf("count-zero header q %0d is neither the next q %0d nor a rewrite", header.q, next_q));
    end
    header_seen = 1'b1;
    last_header_wmark = header.wmark;
    last_header_q = header.q;
    last_header_zero = header.count == 0;
    last_header_cycle = cycle;
  endfunction

  function automatic void on_w_beat(line_t data, logic [63:0] strobe, logic last);
    int index;
    index = -1;
    foreach (aw_bursts[position]) begin
      if (aw_bursts[position].seen < aw_bursts[position].beats) begin
        index = position;
        break;
      end
    end
    if (index < 0) begin
      fail("W beat with no AW before it");
      return;
    end
    begin
      int beat;
      beat = aw_bursts[index].seen;
      if (last != (beat + 1 == aw_bursts[index].beats)) fail($sformatf("wlast %b on beat %0d of a burst of %0d", last, beat, aw_bursts[index].beats));
      case (aw_bursts[index].kind)
        KIND_LOG: begin
          if (beat == 0) begin
            check_header(index, data, strobe);
            if (aw_bursts[index].role == ROLE_RECORD) records_sent++;
          end else if (aw_bursts[index].role == ROLE_RECORD) begin
            int id;
            id = aw_bursts[index].id;
            if (id == w_hold_write && beat - 1 == w_hold_line) u_host.w_hold = 40;
            if (data != w_line[id * 16 + beat - 1] || strobe != '1) begin
              if (fault_log_armed && flips_taken() != flips_seen) begin
                aw_bursts[index].log_fault = 1'b1;
                w_log_fault[id] = 1'b1;
              end else begin
                fail($sformatf("log record q %0d beat %0d differs from write %0d", aw_bursts[index].q, beat, id));
              end
            end
          end
        end
        KIND_HOME: begin
          int id;
          id = aw_bursts[index].id;
          if (id >= 0) begin
            int offset;
            bit good;
            offset = aw_bursts[index].offset + beat;
            good = data == w_line[id * 16 + offset] && strobe == '1;
            if (id == w_hold_write && offset == w_hold_line) u_host.w_hold = 40;
            if (offset == 0) begin
              w_home_beat_cycle[id] = cycle;
              w_home_lead[id] = records_sent - homes_begun;
              homes_begun++;
            end
            if (aw_bursts[index].failed) begin
              if (strobe != '0) fail($sformatf("home beat %0d of write %0d has strobes after a failed beat", offset, id));
            end else if (!good) begin
              if (strobe != '0) begin
                fail($sformatf("home beat %0d of write %0d carries wrong data or partial strobes %h", offset, id, strobe));
              end else if (flips_taken() == flips_seen) begin
                fail($sformatf("home beat %0d of write %0d has no strobes without an injected fault", offset, id));
              end
              aw_bursts[index].failed = 1'b1;
              mark_failed(id);
            end
          end
        end
        default: begin
          int position;
          bit agrees;
          position = aw_bursts[index].offset + beat;
          agrees = 1'b0;
          if (replay_data.exists(position)) agrees = data == replay_data[position] && strobe == '1;
          if (aw_bursts[index].id >= 0 && !agrees) begin
            fail($sformatf("replay home beat at %h differs from the record", aw_bursts[index].address + 40'(64 * beat)));
          end
        end
      endcase
      aw_bursts[index].seen++;
      if (aw_bursts[index].seen == aw_bursts[index].beats) begin
        b_bursts.push_back(aw_bursts[index]);
        aw_bursts.delete(index);
        axi_events++;
      end
    end
  endfunction

  function automatic void note_fatal();
    if (!fatal_expected) fatal_cycle = cycle;
    fatal_expected = 1'b1;
  endfunction

  function automatic void mark_failed(int id);
    if (!w_failed[id]) begin
      w_failed[id] = 1'b1;
      note_fatal();
      for (int index = 0; index <= w_count[id]; index++) begin
        logic [33:0] line;
        line = 34'(w_addr[id] + 34'(index));
        if (!line_failed.exists(line)) line_failed[line] = cycle;
      end
    end
  endfunction

  function automatic void on_b(logic [1:0] resp);
    burst_t burst;
    if (b_bursts.size() == 0) begin
      fail("B with no complete burst outstanding");
      return;
    end
    burst = b_bursts.pop_front();
    axi_events++;
    last_b_cycle = cycle;
    if (burst.kind == KIND_LOG && burst.role != ROLE_NONE && resp == 2'b00 && burst.wmark > wmark_durable) begin
      wmark_durable = burst.wmark;
    end
    if (resp != 2'b00) begin
      note_fatal();
      if (burst.kind == KIND_HOME && burst.id >= 0) mark_failed(burst.id);
      if (burst.kind == KIND_LOG && burst.role == ROLE_RECORD) w_log_lost[burst.id] = 1'b1;
      if (burst.kind == KIND_LOG && (failed_log_q == 0 || burst.q < failed_log_q)) failed_log_q = burst.q;
      return;
    end
    case (burst.kind)
      KIND_LOG: begin
        case (burst.role)
          ROLE_RECORD: begin
            if (burst.log_fault) begin
              rewrite_pending[burst.q] = burst.id;
            end else begin
              w_committed[burst.id] = 1'b1;
              w_commit_cycle[burst.id] = cycle;
              if (home_flip_write == burst.id) begin
                if (home_flip_word) awsb_model_pkg::word_armed = 1'b1;
                else awsb_fault_pkg::flip_armed = 1'b1;
                home_flip_write = -1;
              end
              commit_total++;
              home_pending.push_back(burst.id);
            end
          end
          ROLE_ZERO: complete_record(burst.q);
          ROLE_REWRITE: begin
            complete_record(burst.q);
            w_rewrite_cycle[burst.id] = cycle;
          end
          ROLE_END: begin
            judge_replay();
            replay_end_seen = 1'b1;
            replay_active = 1'b0;
            next_q = replay_qstar + 2;
            reset_wmark(replay_qstar + 1);
            last_header_wmark = replay_qstar;
            last_header_q = replay_qstar + 1;
            last_header_zero = 1'b1;
            last_header_cycle = cycle;
          end
          default: ;
        endcase
      end
      KIND_HOME: begin
        if (burst.id >= 0 && burst.last_of_write && !w_failed[burst.id] && !burst.failed) begin
          w_hidden[burst.id] = 1'b1;
          w_hidden_cycle[burst.id] = cycle;
          complete_record(w_q[burst.id]);
          pointer_expect += pointer_words(w_count[burst.id] + 1);
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk_core) begin
    wmark_history[cycle & 511] = wmark_true;
    if (!rst_core_n) begin
      aw_bursts.delete();
      b_bursts.delete();
      ar_bursts.delete();
      w_valid_since = -1;
      aw_pending = 1'b0;
    end else begin
      // AW stability
      if (aw_pending && !(m_axi_awvalid && m_axi_awaddr == aw_held_addr && m_axi_awlen == aw_held_len)) begin
        fail("AW changed or dropped before awready");
      end
      aw_pending = m_axi_awvalid && !m_axi_awready;
      aw_held_addr = m_axi_awaddr;
      aw_held_len = m_axi_awlen;

      if (m_axi_awvalid && m_axi_awready) begin
        burst_t burst;
        burst.address = m_axi_awaddr;
        burst.beats = int'(m_axi_awlen) + 1;
        burst.seen = 0;
        burst.role = ROLE_NONE;
        burst.q = '0;
        burst.id = -1;
        burst.offset = 0;
        burst.last_of_write = 1'b0;
        burst.failed = 1'b0;
        burst.log_fault = 1'b0;
        burst.wmark = '0;
        burst.aw_wmark = wmark_true;
        burst.aw_durable = wmark_durable;
        burst.aw_cycle = cycle;
        axi_events++;
        if (m_axi_awaddr[5:0] != 6'd0) fail($sformatf("AW address %h is not line aligned", m_axi_awaddr));
        if (int'(m_axi_awaddr[11:6]) + burst.beats > 64) fail($sformatf("AW at %h len %0d crosses 4 KB", m_axi_awaddr, m_axi_awlen));
        if (in_log_ring(m_axi_awaddr)) begin
          burst.kind = KIND_LOG;
          log_bursts++;
          if (m_axi_awaddr[10:0] != 11'd0) fail($sformatf("log burst at %h does not start a slot", m_axi_awaddr));
        end else if (replay_active) begin
          burst.kind = KIND_REPLAY_HOME;
          burst = start_replay_home_burst(burst);
        end else begin
          burst.kind = KIND_HOME;
          home_bursts++;
          burst = start_home_burst(burst);
        end
        if (!enabled) fail("AW before enable");
        aw_bursts.push_back(burst);
      end

      if (m_axi_wvalid && w_valid_since < 0) w_valid_since = cycle;
      if (m_axi_wvalid && m_axi_wready) begin
        on_w_beat(m_axi_wdata, m_axi_wstrb, m_axi_wlast);
        w_valid_since = -1;
      end

      if (m_axi_bvalid && m_axi_bready) begin
        on_b(m_axi_bresp);
      end

      if (m_axi_arvalid && m_axi_arready) begin
        read_burst_t request;
        request.address = m_axi_araddr;
        request.beats = int'(m_axi_arlen) + 1;
        request.seen = 0;
        if (m_axi_araddr[5:0] != 6'd0) fail($sformatf("AR address %h is not line aligned", m_axi_araddr));
        if (int'(m_axi_araddr[11:6]) + request.beats > 64) fail($sformatf("AR at %h len %0d crosses 4 KB", m_axi_araddr, m_axi_arlen));
        if (in_log_ring(m_axi_araddr)) ring_reads++;
        if (replay_active && in_log_ring(m_axi_araddr)) replay_reads_seen++;
        if (!replay_active && !in_log_ring(m_axi_araddr)) pointer_expect--;
        if (replay_active) begin
          if (!in_log_ring(m_axi_araddr)) fail($sformatf("replay read %h outside the log ring", m_axi_araddr));
        end else if (in_log_ring(m_axi_araddr)) begin
          fail($sformatf("log ring read at %h outside replay", m_axi_araddr));
        end else if (m_axi_arlen != 8'd0) begin
          fail($sformatf("pass-through AR at %h with len %0d", m_axi_araddr, m_axi_arlen));
        end
        ar_bursts.push_back(request);
      end

      if (m_axi_rvalid && m_axi_rready) begin
        if (ar_bursts.size() == 0) begin
          fail("R beat with no AR outstanding");
        end else begin
          if (m_axi_rresp != 2'b00 && !replay_active) begin
            logic [33:0] line;
            line = 34'((ar_bursts[0].address >> 6) + 40'(ar_bursts[0].seen));
            if (line_r_errors.exists(line)) line_r_errors[line]++;
            else line_r_errors[line] = 1;
          end
          ar_bursts[0].seen++;
          if (ar_bursts[0].seen == ar_bursts[0].beats) void'(ar_bursts.pop_front());
        end
      end
    end
  end

  // Periodic header when the drain has sent none for a while.
  // W moves only at a B, so once every B is back the watermark to announce is the bench's own.
  always @(posedge clk_core) begin
    if (liveness_checks && rst_core_n && enabled && !replay_active && !fatal_expected && header_seen &&
        u_host.ready_percent >= 100 && aw_bursts.size() == 0 && b_bursts.size() == 0 &&
        cycle - idle_since() > IDLE_HEADER + 300 && wmark_true != last_header_wmark &&
        !(last_header_zero && wmark_true == last_header_q && last_header_wmark + 1 == last_header_q)) begin
      fail($sformatf("no header for %0d cycles after the last header or B while the watermark moved from %0d to %0d",
                     cycle - idle_since(), last_header_wmark, wmark_true));
      last_header_cycle = cycle;
    end
  end

  // A ring named by software when the design must ignore it, watched until the next core reset.
  bit          stray_ring_watch = 1'b0;
  logic [39:0] stray_ring_base = '0;
  int          stray_ring_k = 7;

  always @(posedge clk_core) begin
    if (!rst_core_n) stray_ring_watch = 1'b0;
    if (stray_ring_watch && rst_core_n && m_axi_awvalid && m_axi_awready && m_axi_awaddr >= stray_ring_base &&
        m_axi_awaddr < stray_ring_base + (40'd1 << (stray_ring_k + 11))) begin
      fail($sformatf("AW at %h lies in the ring at %h, whose LOG_BASE write came after replay and must be ignored; the ring in use is at %h",
                     m_axi_awaddr, stray_ring_base, log_base));
    end
  end

  // REGISTER PORT
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_BASE_LO = 8'h08;
  localparam logic [7:0] REG_BASE_HI = 8'h0C;
  localparam logic [7:0] REG_LOG_K = 8'h10;
  localparam logic [7:0] REG_SEQ_LO = 8'h14;
  localparam logic [7:0] REG_SEQ_HI = 8'h18;
  localparam logic [7:0] REG_WMARK_LO = 8'h1C;
  localparam logic [7:0] REG_WMARK_HI = 8'h20;
  localparam logic [7:0] REG_COMMITS = 8'h24;
  localparam logic [7:0] REG_NAKS = 8'h28;
  localparam logic [7:0] REG_STALLS = 8'h2C;

  // Every access goes through this one process, so that the handshake is
  // elaborated once. It ends early, with aborted set, when a cfg reset comes,
  // because software then starts over.
  int          reg_cmd_seq = 0;
  bit          core_reset_during_access = 1'b0;
  int          reg_done_seq = 0;
  bit          reg_cmd_write = 1'b0;
  logic [7:0]  reg_cmd_address = '0;
  logic [31:0] reg_cmd_wdata = '0;
  logic [31:0] reg_cmd_rdata = '0;
  bit          reg_cmd_aborted = 1'b0;
  realtime     reg_cmd_sample_time = 0.0;  // first cfg_clk edge with reg_req high
  realtime     reg_cmd_ack_rise = 0.0;
  realtime     reg_cmd_ack_fall = 0.0;

  // reg_ack is due 8 cfg_clk cycles after reg_req rises or 10 after rst_cfg_n rises, whichever is later.
  initial begin
    forever begin
      int waited;
      int released;
      wait (reg_cmd_seq != reg_done_seq);
      reg_cmd_aborted = 1'b0;
      core_reset_during_access = !rst_core_n;
      reg_req <= 1'b1;
      reg_write <= reg_cmd_write;
      reg_addr <= reg_cmd_address;
      reg_wdata <= reg_cmd_wdata;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
        if (waited == 1) reg_cmd_sample_time = $realtime;
        released = cfg_edges_released;
        if (!rst_cfg_n) reg_cmd_aborted = 1'b1;
        if (!rst_core_n) core_reset_during_access = 1'b1;
      end while (!reg_ack && !reg_cmd_aborted && waited < 3000);
      if (!reg_cmd_aborted && !reg_ack) fail($sformatf("register access to %02x not acknowledged", reg_cmd_address));
      // reg_ack is seen one edge after it rose, and released holds the count up to that earlier edge.
      if (!reg_cmd_aborted && waited - 1 > 8 && released > 10 && !core_reset_during_access) begin
        fail($sformatf("reg_ack of %02x rose %0d cfg_clk cycles after reg_req and %0d after rst_cfg_n rose",
                       reg_cmd_address, waited - 1, released));
      end
      reg_cmd_rdata = reg_rdata;
      reg_req <= 1'b0;
      waited = 0;
      while (!reg_cmd_aborted && reg_ack && waited < 3000) begin
        @(posedge cfg_clk);
        waited++;
        if (!rst_cfg_n) reg_cmd_aborted = 1'b1;
        if (!rst_core_n) core_reset_during_access = 1'b1;
      end
      if (!reg_cmd_aborted && reg_ack) fail($sformatf("reg_ack of %02x never dropped", reg_cmd_address));
      if (!reg_cmd_aborted && waited - 1 > 8 && !core_reset_during_access) fail($sformatf("reg_ack fell %0d cfg_clk cycles after reg_req", waited - 1));
      reg_cmd_ack_rise = ack_rise_time;
      reg_cmd_ack_fall = ack_fall_time;
      reg_done_seq = reg_cmd_seq;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit aborted);
    int ticket;
    while (reg_cmd_seq != reg_done_seq) @(posedge cfg_clk);
    reg_cmd_write = write;
    reg_cmd_address = address;
    reg_cmd_wdata = wdata;
    reg_cmd_seq++;
    ticket = reg_cmd_seq;
    wait (reg_done_seq == ticket);
    rdata = reg_cmd_rdata;
    aborted = reg_cmd_aborted;
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit aborted;
    if (address == REG_CTRL && value[0]) begin
      enabled = 1'b1;
      core_closed = 1'b0;
    end
    reg_access(1'b1, address, value, unused, aborted);
    if (aborted) fail($sformatf("write of %02x aborted by a cfg reset", address));
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] value);
    bit aborted;
    reg_access(1'b0, address, 32'd0, value, aborted);
    if (aborted) fail($sformatf("read of %02x aborted by a cfg reset", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read_word(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %02x reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  // SEQUENCES
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic core_reset_body(int length);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (length) @(posedge clk_core);
    rst_core_n <= 1'b1;
    start_epoch();
  endtask

  // A core reset ends every transfer, so the last epoch's expectations go.
  function automatic void start_epoch();
    epoch++;
    enabled = 1'b0;
    replay_active = 1'b0;
    fatal_expected = 1'b0;
    fatal_cycle = -1;
    failed_log_q = '0;
    status_expect.delete();
    log_expect.delete();
    home_pending.delete();
    line_writers.delete();
    line_base.delete();
    line_floor.delete();
    line_failed.delete();
    line_r_errors.delete();
    rewrite_pending.delete();
    header_seen = 1'b0;
    wmark_durable = '0;
    epoch_commits = 0;
    epoch_naks = 0;
    fault_log_armed = 1'b0;
    awsb_fault_pkg::flip_armed = 1'b0;
    awsb_model_pkg::word_armed = 1'b0;
    home_flip_write = -1;
    flips_seen = flips_taken();
    beat_stalls = 0;
    stall_episodes = 0;
  endfunction

  // Program the log ring and enable, then check the replay that follows.
  task automatic bring_up_body(logic [39:0] base, int k, bit expect_error);
    logic [31:0] value;
    int polls;
    reg_write_word(REG_BASE_LO, base[31:0]);
    reg_write_word(REG_BASE_HI, {24'd0, base[39:32]});
    reg_write_word(REG_LOG_K, 32'(k));
    log_base = {base[39:12], 12'd0};
    log_k = k;
    start_replay();
    if (expect_error) replay_error_expect = 1'b1;
    polls = 0;
    do begin
      reg_read_word(REG_STATUS, value);
      polls++;
    end while (!value[2] && !value[3] && polls < 400);
    finish_replay(value);
  endtask

  task automatic start_replay();
    @(posedge clk_core);
    predict_replay();
    replay_reads_seen = 0;
    if (!replay_error_expect) reset_wmark(replay_qstar);
    if (verbose) note($sformatf("replay expected: W* %0d Q* %0d, %0d records, error %b", replay_wstar, replay_qstar, replay_records, replay_error_expect));
    replay_active = 1'b1;
    reg_write_word(REG_CTRL, 32'd1);
  endtask

  task automatic finish_replay(logic [31:0] status);
    if (replay_error_expect) begin
      if (!status[3]) fail($sformatf("replay_err expected, STATUS %h", status));
      if (status[0] || status[2]) fail($sformatf("replay failed but STATUS %h shows open or done", status));
      replay_active = 1'b0;
      return;
    end
    if (!status[2] || status[3] || !status[0] || status[1]) begin
      fail($sformatf("after replay STATUS reads %h, expected open and replay_done", status));
    end
    wait_until_end_seen();
  endtask

  // Replay's outcome is judged at the B of its closing header, before the
  // reopened ports can change home memory.
  function automatic void judge_replay();
    if (replay_burst_line != replay_line_total) fail($sformatf("replay wrote %0d home lines, expected %0d", replay_burst_line, replay_line_total));
    if (replay_reads_seen != replay_reads_expect) begin
      fail($sformatf("replay made %0d reads of the ring, expected %0d (K %0d, W* %0d, Q* %0d)", replay_reads_seen,
                     replay_reads_expect, 1 << log_k, replay_wstar, replay_qstar));
    end
    foreach (replay_expect[line]) begin
      if (u_host.read_line({line, 6'd0}) != replay_expect[line]) begin
        fail($sformatf("home line %h after replay holds %h, the record %h", line, u_host.read_line({line, 6'd0})[63:0], replay_expect[line][63:0]));
        if (verbose) explain_line(line, u_host.read_line({line, 6'd0}));
      end
    end
    foreach (saved_writers[line]) replay_snapshot[line] = u_host.read_line({line, 6'd0});
    begin
      line_t end_line;
      header_t header;
      end_line = u_host.read_line(slot_address(replay_qstar + 1));
      header = decode_header(end_line);
      if (!header_valid(end_line) || header.q != replay_qstar + 1 || header.count != 0 || header.wmark != replay_qstar) begin
        fail($sformatf("slot of q %0d after replay holds no count-zero header with watermark %0d", replay_qstar + 1, replay_qstar));
      end
    end
  endfunction

  task automatic wait_until_end_seen();
    int waited;
    waited = 0;
    while (!replay_end_seen && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!replay_end_seen) fail("replay never wrote its closing header");
  endtask

  // Wait until every write has its status and every committed write is home.
  task automatic quiesce_body(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = send_queue.size() > 0 || current_write >= 0 || status_expect.size() > 0 ||
             reads_out.num() > 0 || read_queue.size() > 0 || b_bursts.size() > 0 || aw_bursts.size() > 0;
      if (!fatal_expected) busy = busy || home_pending.size() > 0;
      for (int id = write_total - 1; id >= 0 && !busy; id--) begin
        if (w_epoch[id] != epoch) break;
        if (w_committed[id] && !w_hidden[id] && !w_failed[id] && !fatal_expected) busy = 1'b1;
      end
      if (!busy) break;
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not quiet after %0d cycles: %0d to send, %0d statuses, %0d reads, %0d home, %0d B", limit,
                     send_queue.size(), status_expect.size(), reads_out.num(), home_pending.size(), b_bursts.size()));
    end
  endtask

  // Home memory after the drain holds each line's newest good write.
  task automatic check_home_body();
    int checked;
    checked = 0;
    foreach (line_writers[line]) begin
      int newest;
      newest = -1;
      foreach (line_writers[line][position]) begin
        int id;
        id = line_writers[line][position];
        if (w_acked[id]) newest = id;
      end
      if (newest >= 0) begin
        line_t expected;
        expected = w_line[newest * 16 + int'(line - w_addr[newest])];
        if (u_host.read_durable({line, 6'd0}) != expected) fail($sformatf("home line %h does not hold write %0d", line, newest));
        checked++;
      end else if (u_host.read_durable({line, 6'd0}) != line_base[line]) begin
        fail($sformatf("home line %h changed although no write to it was acknowledged", line));
      end
    end
  endtask

  // Registers that follow the traffic, read when the block is quiet.
  task automatic check_counters_body();
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] before_q;
    logic [47:0] before_w;
    before_q = next_q;
    before_w = wmark_true;
    reg_read_word(REG_SEQ_LO, low);
    reg_read_word(REG_SEQ_HI, high);
    if ({high[15:0], low} < before_q || {high[15:0], low} > next_q) fail($sformatf("SEQ reads %0d, expected %0d..%0d", {high[15:0], low}, before_q, next_q));
    if (high[31:16] != 16'd0) fail("SEQ_HI upper bits set");
    reg_read_word(REG_WMARK_LO, low);
    reg_read_word(REG_WMARK_HI, high);
    if ({high[15:0], low} > wmark_true || {high[15:0], low} + 48'd1 < before_w) begin
      fail($sformatf("WMARK reads %0d, expected about %0d", {high[15:0], low}, before_w));
    end
    reg_read_word(REG_COMMITS, low);
    if (low != 32'(epoch_commits)) fail($sformatf("COMMITS reads %0d, expected %0d", low, epoch_commits));
    reg_read_word(REG_NAKS, low);
    if (low != 32'(epoch_naks)) fail($sformatf("NAKS reads %0d, expected %0d", low, epoch_naks));
  endtask

  // ALLOC_STALLS against the stalls seen at the port. The skid takes one beat and in_ready follows a register,
  // so each wait may show one cycle early and one late there.
  task automatic check_alloc_stalls();
    logic [31:0] stalls;
    reg_read_word(REG_STALLS, stalls);
    note($sformatf("ALLOC_STALLS %0d, %0d cycles in %0d waits of a data beat at the port", stalls, beat_stalls, stall_episodes));
    if ((stalls == 0) != (beat_stalls == 0) || int'(stalls) > beat_stalls + 2 * stall_episodes ||
        int'(stalls) + 2 * stall_episodes < beat_stalls) begin
      fail($sformatf("ALLOC_STALLS reads %0d, the port held a data beat for %0d cycles in %0d waits", stalls, beat_stalls,
                     stall_episodes));
    end
  endtask

  task automatic expect_status_bits(logic [4:0] expected, logic [4:0] mask = 5'h1F);
    reg_expect(REG_STATUS, {27'd0, expected}, {27'd0, mask});
  endtask

  // TRAFFIC HELPERS
  logic [33:0] home_window = 34'h0_0010_0000;

  function automatic logic [33:0] window_line(int index);
    return home_window + 34'(index);
  endfunction

  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || current_write >= 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) fail("ingress did not take the queued writes");
  endtask

  task automatic wait_committed(int id, int limit = 5000);
    int waited;
    waited = 0;
    while (!w_committed[id] && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!w_committed[id]) fail($sformatf("write %0d never committed", id));
  endtask

  // CASE FILES
  logic [559:0] case_rows [0:1023];

  task automatic load_case(string name);
    foreach (case_rows[index]) case_rows[index] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_rows);
    if (case_rows[0][559:552] == 8'h00) fail($sformatf("case %s is empty or missing", name));
  endtask

  // The bench's CRC, header coding and memory pattern agree with the reference model.
  task automatic check_crc_vectors();
    int preload;
    load_case("crc_vectors");
    preload = 0;
    for (int index = 0; index < 1024 && case_rows[index][559:552] != 8'h00; index++) begin
      logic [7:0] kind;
      line_t data;
      kind = case_rows[index][559:552];
      data = case_rows[index][511:0];
      if (kind == 8'h02 && crc_line(32'd0, data) != case_rows[index][543:512]) begin
        fail($sformatf("bench CRC-32C of vector %0d is %h, model %h", index, crc_line(32'd0, data), case_rows[index][543:512]));
      end
      if (kind == 8'h01 && preload == 0) begin
        header_t header;
        header = decode_header(data);
        if (!header_valid(data) || header.q != 48'h12_3456_789A || header.home != 34'h3_0000_0001 || header.count != 5'd16 ||
            header.tag != 8'hA5 || header.log_k != 5'd7 || header.wmark != 48'h1234 || header.write_crc != 32'hDEADBEEF ||
            encode_header(header) != data) begin
          fail("bench header coding disagrees with the model");
        end
      end
      if (kind == 8'h01 && preload == 1 && initial_line(40'h20_0000_0800) != data) begin
        fail("bench initial memory pattern disagrees with the model");
      end
      if (kind == 8'h01) preload++;
    end
  endtask

  // EPOCH INVARIANTS
  // After a power loss and replay: every acknowledged write is home, or a
  // newer write to the line is, and no unacknowledged write is half there.
  int    saved_writers [logic [33:0]][$];
  line_t replay_snapshot [logic [33:0]];

  // Acknowledgements are taken as they stood at the loss, because a write cut
  // by the reset is offered again and may be acknowledged in the next epoch.
  bit saved_acked [int];

  function automatic void save_epoch();
    if (line_writers.num() > 0) begin
      saved_writers = line_writers;
      saved_acked.delete();
      foreach (line_writers[line]) begin
        foreach (line_writers[line][position]) saved_acked[line_writers[line][position]] = w_acked[line_writers[line][position]];
      end
    end
  endfunction

  function automatic void check_after_loss_body();
    int partial [int];
    int total [int];
    foreach (saved_writers[line]) begin
      int newest_acked;
      int newest;
      line_t data;
      bit found;
      if (replay_snapshot.exists(line)) data = replay_snapshot[line];
      else data = u_host.read_line({line, 6'd0});
      newest_acked = -1;
      newest = -1;
      found = 1'b0;
      foreach (saved_writers[line][position]) begin
        int id;
        id = saved_writers[line][position];
        if (saved_acked[id]) newest_acked = id;
        if (!w_nak_predict[id] && !w_naked[id]) newest = id;
      end
      foreach (saved_writers[line][position]) begin
        int id;
        id = saved_writers[line][position];
        if (id >= newest_acked && !w_nak_predict[id] && !w_naked[id] && w_line[id * 16 + int'(line - w_addr[id])] == data) found = 1'b1;
      end
      if (newest_acked >= 0 && !found) begin
        fail($sformatf("after replay line %h holds neither acknowledged write %0d nor a newer one", line, newest_acked));
        if (verbose) begin
          longint hidden_at;
          hidden_at = 0;
          if (w_hidden_cycle.exists(newest_acked)) hidden_at = w_hidden_cycle[newest_acked];
          explain_line(line, data);
          note($sformatf("write %0d: q %0d, committed at %0d, acked at %0d, hidden %b at %0d", newest_acked,
                         record_q(newest_acked), w_commit_cycle[newest_acked], w_status_cycle[newest_acked],
                         w_hidden[newest_acked], hidden_at));
        end
      end
      if (newest >= 0 && !saved_acked[newest]) begin
        if (!total.exists(newest)) begin
          total[newest] = 0;
          partial[newest] = 0;
        end
        total[newest]++;
        if (w_line[newest * 16 + int'(line - w_addr[newest])] == data) partial[newest]++;
      end
    end
    foreach (total[id]) begin
      if (partial[id] != 0 && partial[id] != total[id]) begin
        fail($sformatf("unacknowledged write %0d is half applied: %0d of %0d lines", id, partial[id], total[id]));
      end
    end
    saved_writers.delete();
    replay_snapshot.delete();
  endfunction

  task automatic power_loss_and_replay(int length = 6, logic [39:0] base = DEFAULT_LOG_BASE, int k = 7);
    save_epoch();
    core_reset(length);
    bring_up(base, k);
    check_after_loss();
  endtask

  // SERVICES
  // Long sequences run in this one process, for the same reason as the
  // register port: each is elaborated once however often the tests call it.
  localparam int SVC_CORE_RESET = 1;
  localparam int SVC_BRING_UP = 2;
  localparam int SVC_START_REPLAY = 3;
  localparam int SVC_WAIT_DONE = 4;
  localparam int SVC_QUIESCE = 5;
  localparam int SVC_CHECK_HOME = 6;
  localparam int SVC_CHECK_COUNTERS = 7;
  localparam int SVC_CHECK_LOSS = 8;
  localparam int SVC_REPLAY_CASE = 9;

  int          svc_seq = 0;
  int          svc_done = 0;
  int          svc_code = 0;
  logic [39:0] svc_base = '0;
  int          svc_k = 0;
  int          svc_value = 0;
  bit          svc_flag = 1'b0;
  string       svc_name = "";

  initial begin
    forever begin
      wait (svc_seq != svc_done);
      case (svc_code)
        SVC_CORE_RESET: core_reset_body(svc_value);
        SVC_BRING_UP: bring_up_body(svc_base, svc_k, svc_flag);
        SVC_START_REPLAY: start_replay_only_body(svc_base, svc_k);
        SVC_WAIT_DONE: wait_status_done_body();
        SVC_QUIESCE: quiesce_body(svc_value);
        SVC_CHECK_HOME: check_home_body();
        SVC_CHECK_COUNTERS: check_counters_body();
        SVC_CHECK_LOSS: check_after_loss_body();
        SVC_REPLAY_CASE: replay_case_body(svc_name);
        default: fail($sformatf("unknown service %0d", svc_code));
      endcase
      svc_done = svc_seq;
    end
  end

  task automatic service(int code, logic [39:0] base = '0, int k = 0, int value = 0, bit flag = 1'b0, string name = "");
    int ticket;
    svc_code = code;
    svc_base = base;
    svc_k = k;
    svc_value = value;
    svc_flag = flag;
    svc_name = name;
    svc_seq++;
    ticket = svc_seq;
    wait (svc_done == ticket);
  endtask

  task automatic core_reset(int length = 8);
    service(SVC_CORE_RESET, '0, 0, length);
  endtask

  task automatic bring_up(logic [39:0] base = DEFAULT_LOG_BASE, int k = 7, bit expect_error = 1'b0);
    service(SVC_BRING_UP, base, k, 0, expect_error);
  endtask

  task automatic start_replay_only(logic [39:0] base, int k);
    service(SVC_START_REPLAY, base, k);
  endtask

  task automatic wait_status_done();
    service(SVC_WAIT_DONE);
  endtask

  task automatic quiesce(int limit = 20000);
    service(SVC_QUIESCE, '0, 0, limit);
  endtask

  task automatic check_home();
    service(SVC_CHECK_HOME);
  endtask

  task automatic check_counters();
    service(SVC_CHECK_COUNTERS);
  endtask

  task automatic check_after_loss();
    service(SVC_CHECK_LOSS);
  endtask

  task automatic replay_case(string name);
    service(SVC_REPLAY_CASE, '0, 0, 0, 1'b0, name);
  endtask

  // TRAFFIC
  // Background jobs count themselves, so that a test can wait for them.
  int traffic_stop = 0;
  int jobs = 0;

  task automatic wait_jobs();
    while (jobs > 0) @(posedge clk_core);
  endtask

  function automatic int recent_write();
    for (int tries = 0; tries < 8; tries++) begin
      int id;
      id = write_total - 1 - int'(draw(0, 15));
      if (id >= 0 && w_epoch[id] == epoch && w_arrived[id]) return id;
    end
    return -1;
  endfunction

  // Reads of lines of recent writes, about one every gap cycles.
  task automatic read_traffic(int gap);
    jobs++;
    while (!traffic_stop) begin
      int id;
      wait_cycles(gap);
      id = recent_write();
      if (id >= 0 && read_queue.size() < 4) queue_read(34'(w_addr[id] + 34'(draw(0, w_count[id]))));
    end
    jobs--;
  endtask

  task automatic random_writes(int count, int window, int max_lines, int nak_percent);
    jobs++;
    for (int index = 0; index < count && !traffic_stop; index++) begin
      int lines;
      int offset;
      bit bad;
      lines = int'(draw(1, max_lines));
      offset = int'(draw(0, window - 1));
      bad = int'(draw(0, 99)) < nak_percent;
      if (int'(draw(0, 99)) < 2) begin
        void'(send_write(34'h3_FFFF_FFFF - 34'(draw(0, 20)), lines - 1, bad));
      end else begin
        void'(send_write(window_line(offset), lines - 1, bad));
      end
      while (send_queue.size() > 4 && !traffic_stop) @(posedge clk_core);
    end
    jobs--;
  endtask

  // The drain sends log records and home bursts in runs, so home beats give a steady rate only between two
  // writes whose home lines had the same lead of log records on W. Then the window holds as many records as
  // home bursts. It ends at the write nearest to the one asked for that has the lead of the first.
  localparam int FIGURE_REACH = 8;

  task automatic drain_figure(int ids [$], int first_index, int last_index, string name);
    int first;
    int last;
    int lines;
    real rate;
    first = ids[first_index];
    last = -1;
    if (w_home_lead.exists(first)) begin
      for (int distance = 0; distance <= FIGURE_REACH && last < 0; distance++) begin
        foreach (ids[index]) begin
          if (last < 0 && (index == last_index - distance || index == last_index + distance) &&
              w_home_lead.exists(ids[index]) && w_home_lead[ids[index]] == w_home_lead[first]) begin
            last = index;
          end
        end
      end
    end
    if (last < 0) begin
      fail($sformatf("no write within %0d of write %0d has the log lead of write %0d to measure %s", FIGURE_REACH,
                     ids[last_index], first, name));
      return;
    end
    lines = 0;
    for (int index = first_index; index < last; index++) lines += w_count[ids[index]] + 1;
    rate = real'(lines) / real'(w_home_beat_cycle[ids[last]] - w_home_beat_cycle[first]);
    note($sformatf("%s from the home lines of write %0d to those of write %0d, each with %0d log records ahead", name,
                   first, ids[last], w_home_lead[first]));
    $display("FIGURE %s %0.4f", name, rate);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int ids [$];
    logic [31:0] stalls;
    real rate;
    bring_up();
    pointer_sync();

    first_beat_cycle = -1;
    beats_accepted = 0;
    for (int index = 0; index < 16; index++) void'(send_write(window_line(16 * index), 15));
    wait_sent();
    rate = real'(beats_accepted) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("FIGURE ingress_lines_per_cycle %0.4f", rate);
    if (beats_accepted != 256) fail($sformatf("burst took %0d beats, expected 256", beats_accepted));
    quiesce();

    traffic_stop = 0;
    fork
      read_traffic(6);
    join_none
    for (int index = 0; index < 64; index++) begin
      ids.push_back(send_write(window_line(512 + 16 * index), 15));
      while (send_queue.size() > 2) @(posedge clk_core);
    end
    wait_sent();
    stop_traffic();
    quiesce();
    drain_figure(ids, 8, 56, "drain_payload_lines_per_cycle");

    reg_read_word(REG_STALLS, stalls);
    $display("FIGURE alloc_stall_cycles %0d", stalls);
    check_home();
    check_counters();

    // One-line writes back to back
    // Send one write per slot and no more. A slot is held until its write is hidden, so a longer burst
    // waits for a home B, as it may.
    first_beat_cycle = -1;
    beats_accepted = 0;
    for (int index = 0; index < CT_DEPTH; index++) void'(send_write(window_line(2048 + index), 0));
    wait_sent();
    rate = real'(beats_accepted) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("FIGURE ingress_short_lines_per_cycle %0.4f", rate);
    if (beats_accepted != CT_DEPTH) fail($sformatf("short burst took %0d beats, expected %0d", beats_accepted, CT_DEPTH));
    if (rate < 0.99) fail($sformatf("%0d one-line writes took %0d cycles", CT_DEPTH, last_beat_cycle - first_beat_cycle + 1));
    quiesce();
    check_home();
    check_counters();

    // Every slot holding 16 lines
    // The home B is held back, so each write keeps its lines to the end, and a polled hit and the drain keep
    // two banks from the allocator. CT_DEPTH writes of 16 lines are at most 384 lines, fewer than the 512 of
    // two full banks, so no data beat may wait and ALLOC_STALLS stays at zero.
    phase("Every slot holds a 16-line write, home B held back, reads on two banks");
    begin
      int id;
      id = send_write(window_line(3072), 15);
      wait_committed(id);
      u_host.latency = 800;
      poll_line = window_line(3077);
      poll_line_enable = 1;
      for (int index = 1; index <= CT_DEPTH + 4; index++) begin
        void'(send_write(window_line(3072 + 16 * index), 15));
        while (send_queue.size() > 2) @(posedge clk_core);
      end
      wait_sent();
      poll_line_enable = 0;
      u_host.latency = 100;
      quiesce();
      if (slot_peak < CT_DEPTH) fail($sformatf("only %0d writes held a slot at once", slot_peak));
    end
    check_home();
    check_alloc_stalls();
    check_pointer_reads("the workload");
  endtask

  // OVERLAP
  task automatic test_overlap();
    int ids [$];
    bring_up();
    pointer_sync();
    traffic_stop = 0;
    fork
      read_traffic(5);
    join_none
    for (int index = 0; index < 64; index++) begin
      logic [33:0] address;
      address = (index % 8 == 7) ? w_addr[ids[index - 1]] : window_line(16 * index);
      ids.push_back(send_write(address, 15));
      while (send_queue.size() > 2) @(posedge clk_core);
    end
    wait_sent();
    stop_traffic();
    quiesce();
    drain_figure(ids, 8, 56, "overlap_payload_lines_per_cycle");
    for (int index = 7; index < 64; index += 8) begin
      for (int line = 0; line < 16; line += 5) queue_read(34'(w_addr[ids[index]] + 34'(line)));
    end
    quiesce();
    check_home();
    check_counters();
    check_pointer_reads("the overlap run");
  endtask

  // READS
  task automatic test_reads();
    int id;
    int first;
    bring_up();
    pointer_sync();

    phase("Hit latency with nothing else queued");
    u_host.latency = 400;
    id = send_write(window_line(0), 15);
    wait_committed(id);
    wait_cycles(6);
    for (int line = 0; line < 16; line++) begin
      queue_read(34'(w_addr[id] + 34'(line)));
      while (read_queue.size() > 0 || rd_req_valid || reads_out.num() > 0) @(posedge clk_core);
      wait_cycles(2);
    end
    if (hits_timed < 12) fail($sformatf("only %0d read hits were timed", hits_timed));
    quiesce();
    u_host.latency = 100;

    phase("Responses held back while the hit writes retire and their lines are reused");
    for (int stretch = 0; stretch < 2; stretch++) begin
      first = write_total;
      rsp_hold_low = 1'b1;
      for (int index = 0; index < 8; index++) void'(send_write(window_line(256 + 16 * index + 128 * stretch), 15));
      for (int index = 0; index < 8; index++) begin
        wait_committed(first + index);
        for (int line = 0; line < 16; line += 3) queue_read(34'(w_addr[first + index] + 34'(line)));
      end
      for (int index = 0; index < 8; index++) void'(send_write(window_line(1024 + 16 * index + 128 * stretch), 15));
      wait_cycles(700);
      if (reads_out.num() == 0) fail("no read was outstanding while rd_rsp_ready was held low");
      rsp_hold_low = 1'b0;
      quiesce();
    end

    phase("Misses: lines never written and lines already home");
    for (int line = 0; line < 8; line++) queue_read(window_line(4000 + line));
    for (int line = 0; line < 8; line++) queue_read(window_line(256 + line));
    quiesce();

    phase("A reader polling one hit line must not hold up the drain");
    id = send_write(window_line(2048), 15);
    wait_committed(id);
    poll_line = window_line(2050);
    poll_line_enable = 1;
    for (int index = 0; index < 12; index++) void'(send_write(window_line(2304 + 16 * index), 15));
    begin
      int waited;
      waited = 0;
      while (waited < 6000 && !(send_queue.size() == 0 && current_write < 0 && status_expect.size() == 0 && home_pending.size() == 0 &&
                                w_hidden[write_total - 1])) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 6000) fail("drain starved by a reader polling one line");
    end
    if (!w_hidden[id]) fail("polled write was never written home");
    if (poll_hits == 0) fail("the polled line never hit");
    poll_line_enable = 0;
    quiesce();
    check_home();
    check_counters();
    check_pointer_reads("the reads run");
  endtask

  // NAKS
  int  status_log_tag [$];
  bit  status_log_nak [$];

  always @(posedge clk_core) begin
    if (st_valid && st_ready && rst_core_n) begin
      status_log_tag.push_back(st_tag);
      status_log_nak.push_back(st_nak);
    end
  end

  task automatic test_naks();
    int expected_index;
    int row;
    int in_low;
    bring_up();
    pointer_sync();

    phase("Scripted case from the reference model");
    load_case("naks");
    status_log_tag.delete();
    status_log_nak.delete();
    row = 0;
    while (row < 1024 && case_rows[row][559:552] != 8'h00) begin
      if (case_rows[row][559:552] == 8'h04) begin
        int id;
        logic [33:0] address;
        int count;
        logic [31:0] crc;
        logic [31:0] good;
        address = case_rows[row][33:0];
        count = int'(case_rows[row][67:64]);
        id = make_write(address, count);
        w_tag[id] = case_rows[row][135:128];
        crc = case_rows[row][223:192];
        good = 32'd0;
        for (int index = 0; index <= count; index++) begin
          w_line[id * 16 + index] = case_rows[row + 1 + index][511:0];
          good = crc_line(good, w_line[id * 16 + index]);
        end
        w_crc[id] = crc;
        w_nak_predict[id] = crc != good || overflows(address, count);
        queue_write(id);
        row += count + 2;
      end else begin
        row++;
      end
    end
    wait_sent();
    quiesce();
    expected_index = 0;
    for (row = 0; row < 1024 && case_rows[row][559:552] != 8'h00; row++) begin
      if (case_rows[row][559:552] == 8'h06) begin
        if (expected_index >= status_log_tag.size()) begin
          fail("fewer statuses than the model expects");
        end else if (status_log_tag[expected_index] != case_rows[row][7:0] || status_log_nak[expected_index] != case_rows[row][8]) begin
          fail($sformatf("status %0d is tag %02x nak %b, the model expects %02x %b", expected_index, status_log_tag[expected_index],
                         status_log_nak[expected_index], case_rows[row][7:0], case_rows[row][8]));
        end
        expected_index++;
      end
      if (case_rows[row][559:552] == 8'h02 && u_host.read_durable(case_rows[row][551:512]) != case_rows[row][511:0]) begin
        fail($sformatf("home line %h differs from the model", case_rows[row][551:512]));
      end
    end

    phase("Statuses held back while writes and NAKs pile up");
    st_hold_low = 1'b1;
    for (int index = 0; index < 60; index++) void'(send_write(window_line(64 + 2 * index), index % 2, index % 3 == 1));
    in_low = 0;
    for (int waited = 0; waited < 1500; waited++) begin
      @(posedge clk_core);
      if (in_valid && !in_ready) in_low++;
      if (verbose && waited % 100 == 0) note($sformatf("%0d writes wait for a status, %0d arrived, %0d statuses", status_expect.size(), arrived_total, status_total));
    end
    if (in_low < 500) fail($sformatf("in_ready was low for only %0d cycles with statuses held", in_low));
    if (status_expect.size() < CT_DEPTH - 2) fail($sformatf("only %0d writes held a slot with statuses held", status_expect.size()));
    st_hold_low = 1'b0;
    wait_sent();
    quiesce();

    phase("Random status back-pressure over a mix");
    st_ready_percent = 40;
    random_writes(80, 96, 4, 30);
    wait_sent();
    quiesce();
    st_ready_percent = 100;
    check_home();
    check_counters();

    // Every slot has been used and returned by now, so one that never comes back shows here.
    phase("NAKs queued behind a good write whose log B is slow");
    begin
      int good;
      int peak;
      u_host.latency = 600;
      good = send_write(window_line(600), 3);
      for (int index = 0; index < 40; index++) void'(send_write(window_line(620 + index), 0, 1'b1));
      peak = 0;
      for (int waited = 0; waited < 500; waited++) begin
        @(posedge clk_core);
        if (status_expect.size() > peak) peak = status_expect.size();
      end
      u_host.latency = 100;
      if (w_committed[good]) fail("the good write committed before its slow log B");
      if (peak != CT_DEPTH) fail($sformatf("%0d writes held a slot behind a slow log B, expected all %0d", peak, CT_DEPTH));
      wait_sent();
      quiesce();
      if (!w_acked[good]) fail("the good write ahead of the NAKs was not acknowledged");
      check_home();
    end
    check_pointer_reads("the naks run");
  endtask

  // REPLAY
  task automatic replay_case_body(string name);
    logic [39:0] base;
    int k;
    bit error;
    logic [47:0] wmark;
    logic [47:0] sequence_next;
    int applied;
    logic [31:0] low;
    logic [31:0] high;
    core_reset_body(6);
    load_case(name);
    u_host.clear_memory();
    base = case_rows[0][39:0];
    k = int'(case_rows[0][68:64]);
    error = case_rows[0][128];
    wmark = case_rows[0][239:192];
    sequence_next = case_rows[0][303:256];
    applied = int'(case_rows[0][335:320]);
    for (int row = 1; row < 1024 && case_rows[row][559:552] != 8'h00; row++) begin
      if (case_rows[row][559:552] == 8'h01) u_host.load_line(case_rows[row][551:512], case_rows[row][511:0]);
    end
    u_host.latency = 20;
    bring_up_body(base, k, 1'b0);
    u_host.latency = 100;
    if (replay_error_expect != error || (!error && replay_records != applied)) begin
      fail($sformatf("case %s: bench predicts error %b and %0d records, the model %b and %0d", name, replay_error_expect,
                     replay_records, error, applied));
    end
    for (int row = 1; row < 1024 && case_rows[row][559:552] != 8'h00; row++) begin
      if (case_rows[row][559:552] == 8'h02 && u_host.read_line(case_rows[row][551:512]) != case_rows[row][511:0]) begin
        fail($sformatf("case %s: home line %h differs from the model after replay", name, case_rows[row][551:512]));
      end
    end
    if (!error) begin
      reg_read_word(REG_WMARK_LO, low);
      reg_read_word(REG_WMARK_HI, high);
      if ({high[15:0], low} != wmark) fail($sformatf("case %s: WMARK %0d, model %0d", name, {high[15:0], low}, wmark));
      reg_read_word(REG_SEQ_LO, low);
      reg_read_word(REG_SEQ_HI, high);
      if ({high[15:0], low} != sequence_next) fail($sformatf("case %s: SEQ %0d, model %0d", name, {high[15:0], low}, sequence_next));
    end
    $display("NOTE case %s: %0d records applied, error %b", name, replay_records, replay_error_expect);
  endtask

  // A fixed script cut by a power loss after its step-th AXI event. The
  // second write overlaps the first, so its home lines wait for the first.
  function automatic void loss_script(int round);
    logic [33:0] base;
    base = window_line(64 * (round % 4));
    void'(send_write(base, 3));
    void'(send_write(base + 34'd2, 3));
  endfunction

  // One-line writes until the newest header, at q least_q or later, lies in the given slot of the ring. A
  // count-zero header that lands there serves as well. The last record is then durable.
  task automatic fill_ring_to(int slot, logic [47:0] least_q);
    int ring;
    int index;
    int waited;
    ring = 1 << log_k;
    index = 0;
    for (waited = 0; waited < 30000; waited++) begin
      logic [47:0] newest;
      int distance;
      newest = next_q - 1;
      if (newest >= least_q && int'(newest % 48'(ring)) == slot) break;
      distance = (slot - int'(newest % 48'(ring)) + ring) % ring;
      if (send_queue.size() == 0 && current_write < 0 && log_expect.size() == 0) begin
        repeat (distance > 4 || distance == 0 ? 3 : 1) begin
          void'(send_write(window_line(6000 + index), 0));
          index++;
        end
      end
      @(posedge clk_core);
    end
    if (waited >= 30000) fail($sformatf("the newest header never reached slot %0d", slot));
    wait_committed(write_total - 1);
  endtask

  task automatic test_replay();
    logic [39:0] base;
    int step;
    bit finished;
    logic [31:0] value;

    phase("Images from the reference model");
    replay_case("replay_basic");
    replay_case("replay_gap");
    replay_case("replay_torn");
    replay_case("replay_k64");
    replay_case("replay_kmismatch");
    replay_case("replay_zero");
    replay_case("replay_empty");

    phase("Power loss after every AXI step of a short script, K = 64");
    base = 40'hE0_0004_0000;
    core_reset(6);
    bring_up(base, 6);
    step = 0;
    finished = 1'b0;
    while (!finished && step < 40) begin
      int start;
      int waited;
      start = axi_events;
      loss_script(step);
      waited = 0;
      while (axi_events < start + step + 1 && waited < 3000) begin
        @(posedge clk_core);
        waited++;
        if (send_queue.size() == 0 && current_write < 0 && status_expect.size() == 0 && home_pending.size() == 0 &&
            b_bursts.size() == 0 && aw_bursts.size() == 0 && waited > 400) break;
      end
      finished = axi_events < start + step + 1;
      // The replay scan keeps four reads in flight, so a short latency shortens it.
      u_host.latency = 20;
      power_loss_and_replay(4 + step % 4, base, 6);
      u_host.latency = 100;
      step++;
    end
    note($sformatf("power loss at %0d drain steps", step));

    phase("Loss in the middle of replay, then a second replay");
    loss_script(1);
    wait_cycles(150);
    save_epoch();
    core_reset(5);
    u_host.loss_mode = 0;
    start_replay_only(base, 6);
    wait_cycles(60);
    core_reset(4);
    bring_up(base, 6);
    check_after_loss();

    phase("Enable written again and the ring moved while replay runs");
    loss_script(2);
    wait_cycles(120);
    save_epoch();
    core_reset(4);
    start_replay_only(base, 6);
    reg_write_word(REG_CTRL, 32'd1);
    reg_write_word(REG_BASE_LO, 32'h1234_5000);
    reg_write_word(REG_LOG_K, 32'd9);
    wait_status_done();
    reg_expect(REG_BASE_LO, base[31:0]);
    reg_expect(REG_LOG_K, 32'd6);
    check_after_loss();

    phase("A later record durable while an earlier one is lost");
    u_host.latency = 300;
    begin
      int first;
      first = send_write(window_line(700), 3);
      void'(send_write(window_line(710), 3));
      while (log_bursts == 0 || b_bursts.size() < 2) @(posedge clk_core);
      u_host.loss_mode = 3;
      u_host.loss_keep_mask = 64'h2;
      save_epoch();
      core_reset(4);
      u_host.loss_mode = 0;
      u_host.latency = 100;
      bring_up(base, 6);
      check_after_loss();
      if (u_host.read_line({window_line(710), 6'd0}) == w_line[(first + 1) * 16]) fail("a record after a lost one was applied");
    end

    phase("Non-default ring written before enable");
    core_reset(4);
    bring_up(40'h3C_0000_0000, 8);
    loss_script(3);
    wait_cycles(200);
    power_loss_and_replay(4, 40'h3C_0000_0000, 8);
    quiesce();
    check_home();

    phase("K mismatch stops replay and keeps the block closed");
    core_reset(4);
    bring_up(40'h3C_0000_0000, 7, 1'b1);
    reg_read_word(REG_STATUS, value);
    if (!value[3] || value[0]) fail($sformatf("STATUS %h after a K mismatch", value));
    void'(send_write(window_line(800), 0));
    wait_cycles(300);
    if (status_expect.size() != 0 || current_write < 0) fail("ingress accepted a write after replay_err");
    core_reset(4);
    bring_up(40'h3C_0000_0000, 8);
    quiesce();

    // The ring holds a count-zero header at slot 1000 from an earlier run, so the records that
    // follow use slots above 512. Acknowledged writes whose home lines are still in flight at the
    // reset must then be found and completed by the replay.
    phase("K = 1024 at another base, acknowledged writes completed by replay");
    base = 40'h5A_0040_0000;
    core_reset(4);
    begin
      header_t old_header;
      old_header = '{q: 48'd1000, home: '0, count: 5'd0, tag: 8'd0, log_k: 5'd10, wmark: 48'd999, write_crc: 32'd0};
      u_host.load_line(base + 40'd1000 * 40'(SLOT_BYTES), encode_header(old_header));
    end
    u_host.latency = 20;
    bring_up(base, 10);
    if (next_q != 48'd1002) fail($sformatf("replay of a ring with q 1000 resumed at q %0d", next_q));
    reg_expect(REG_LOG_K, 32'd10);
    u_host.latency = 300;
    begin
      int first;
      int waited;
      int on_way;
      first = write_total;
      for (int index = 0; index < 6; index++) void'(send_write(window_line(900 + 16 * index), 15));
      waited = 0;
      while (!(w_acked[first] && w_acked[first + 1]) && waited < 5000) begin
        @(posedge clk_core);
        waited++;
      end
      on_way = 0;
      for (int id = first; id < first + 6; id++) if (w_acked[id] && !w_hidden[id]) on_way++;
      if (on_way == 0) fail("no acknowledged write was still on its way home at the reset");
      u_host.latency = 40;
      power_loss_and_replay(4, base, 10);
      u_host.latency = 100;
      for (int id = first; id < first + 6; id++) begin
        if (saved_acked.exists(id) && saved_acked[id]) begin
          for (int line = 0; line <= w_count[id]; line++) begin
            if (u_host.read_durable({34'(w_addr[id] + 34'(line)), 6'd0}) != w_line[id * 16 + line]) begin
              fail($sformatf("acknowledged write %0d line %0d not home after replay with K = 1024", id, line));
            end
          end
        end
      end
    end
    void'(send_write(window_line(1000), 3));
    quiesce();
    check_home();

    // A scan that stops short of the last slots, or runs past them, finds another Q* or reads too often.
    phase("Records that wrap the ring twice, the newest in its last slot and then in slot K - 4");
    base = 40'h6E_0002_0000;
    u_host.latency = 20;
    core_reset(4);
    bring_up(base, 6);
    fill_ring_to(63, 48'd64);
    power_loss_and_replay(4, base, 6);
    fill_ring_to(60, next_q + 48'd64);
    power_loss_and_replay(4, base, 6);
    u_host.latency = 100;
    quiesce();
    check_home();
  endtask

  task automatic start_replay_only_body(logic [39:0] base, int k);
    reg_write_word(REG_BASE_LO, base[31:0]);
    reg_write_word(REG_BASE_HI, {24'd0, base[39:32]});
    reg_write_word(REG_LOG_K, 32'(k));
    log_base = {base[39:12], 12'd0};
    log_k = k;
    start_replay();
  endtask

  task automatic wait_status_done_body();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read_word(REG_STATUS, value);
      polls++;
    end while (!value[2] && !value[3] && polls < 400);
    finish_replay(value);
  endtask

  // FAULTS
  task automatic test_faults();
    int id;
    logic [31:0] value;

    phase("Bank bit flipped before the log read-out: NAK after a rewritten header");
    core_reset(4);
    bring_up();
    flips_seen = flips_taken();
    awsb_fault_pkg::flip_path = "u_data_0_0.u_macro";
    awsb_fault_pkg::flip_address = 0;
    awsb_fault_pkg::flip_bit = 5;
    awsb_fault_pkg::flip_armed = 1'b1;
    fault_log_armed = 1'b1;
    id = send_write(window_line(0), 15);
    wait_sent();
    quiesce();
    if (flips_taken() == flips_seen) fail("the bank flip before the log read-out was never taken");
    if (!w_log_fault[id]) fail("flipped bit did not show in the log record");
    if (rewrites == 0) fail("no count-zero rewrite of the failed record");
    fault_log_armed = 1'b0;
    flips_seen = flips_taken();
    check_home();
    id = send_write(window_line(32), 3);
    quiesce();
    check_home();

    phase("Bank bit flipped before the home read-out: FATAL, no strobes, err reads");
    core_reset(4);
    bring_up();
    flips_seen = flips_taken();
    awsb_fault_pkg::flip_path = "u_data_0_0.u_macro";
    awsb_fault_pkg::flip_address = 0;
    awsb_fault_pkg::flip_bit = 9;
    id = make_write(window_line(64), 15);
    home_flip_write = id;
    queue_write(id);
    wait_committed(id);
    wait_cycles(300);
    if (flips_taken() == flips_seen) fail("the bank flip before the home read-out was never taken");
    if (!w_failed[id]) fail("flipped bit in a home burst was not seen as failed");
    expect_status_bits(5'h10, 5'h10);
    for (int line = 0; line < 16; line += 4) queue_read(34'(w_addr[id] + 34'(line)));
    void'(send_write(window_line(128), 0));
    wait_cycles(400);
    if (reads_out.num() != 0 || read_queue.size() != 0) fail("reads stopped working after FATAL");
    power_loss_and_replay(4);
    for (int line = 0; line < 16; line++) begin
      if (u_host.read_line({34'(w_addr[id] + 34'(line)), 6'd0}) != w_line[id * 16 + line]) fail($sformatf("replay did not repair line %0d of the failed write", line));
    end

    // W held back for a while fills the W skid, so the drain's bank reads stop and the beat loaded next waits
    // in the second request entry. That beat lies some lines past the last one taken on W.
    phase("Bit flipped in line 3 of a log record, W held back after it: NAK, not FATAL");
    core_reset(4);
    bring_up();
    flips_seen = flips_taken();
    id = make_write(window_line(1400), 15);
    set_word_flip(id, 3, 300);
    awsb_model_pkg::word_armed = 1'b1;
    fault_log_armed = 1'b1;
    w_hold_write = id;
    w_hold_line = 3;
    queue_write(id);
    wait_sent();
    quiesce();
    if (flips_taken() == flips_seen) fail("the flip of line 3 before the log read-out was never taken");
    if (!w_log_fault[id]) fail("flipped line 3 did not show in the log record");
    if (!w_naked[id]) fail("write with a flipped line in its log record was not NAKed");
    expect_status_bits(5'h01, 5'h11);
    fault_log_armed = 1'b0;
    flips_seen = flips_taken();
    void'(send_write(window_line(1432), 3));
    quiesce();
    check_home();

    // The hold starts after each of five lines in turn, so that in one of them the failed last line waits in
    // the second request entry, whatever the depth of the read-out pipeline. Writes behind it keep ingress and
    // the drain busy, and both must stop as soon as the failed beat leaves. A short host latency keeps the
    // replay scans of the five bring-ups short.
    u_host.latency = 20;
    for (int hold = 5; hold <= 9; hold++) begin
      phase($sformatf("Bit flipped in the last line of a home burst, W held back after line %0d: FATAL at once", hold));
      core_reset(4);
      bring_up();
      flips_seen = flips_taken();
      id = make_write(window_line(1500), 15);
      set_word_flip(id, 15, 141);
      home_flip_write = id;
      home_flip_word = 1'b1;
      w_hold_write = id;
      w_hold_line = hold;
      queue_write(id);
      wait_committed(id);
      for (int index = 0; index < 6; index++) void'(send_write(window_line(1536 + 8 * index), 3));
      wait_cycles(300);
      if (flips_taken() == flips_seen) fail("the flip of the last line before the home read-out was never taken");
      if (!w_failed[id]) fail("flipped last line in a home burst was not seen as failed");
      expect_status_bits(5'h10, 5'h10);
    end
    home_flip_word = 1'b0;
    w_hold_write = -1;
    power_loss_and_replay(4);
    u_host.latency = 100;
    for (int line = 0; line < 16; line++) begin
      if (u_host.read_durable({34'(w_addr[id] + 34'(line)), 6'd0}) != w_line[id * 16 + line]) fail($sformatf("replay did not repair line %0d of the failed write", line));
    end

    phase("B error on a log burst");
    u_host.b_error_low = log_base;
    u_host.b_error_high = log_base + (40'd1 << (log_k + 11)) - 1;
    u_host.b_error_armed = 1'b1;
    id = send_write(window_line(200), 1);
    wait_cycles(500);
    if (w_committed[id] || w_acked[id]) fail("write committed although its log burst failed");
    expect_status_bits(5'h10, 5'h10);
    power_loss_and_replay(4);

    phase("B error on a home burst");
    u_host.b_error_low = {home_window, 6'd0};
    u_host.b_error_high = {home_window + 34'h10_0000, 6'd0};
    u_host.b_error_armed = 1'b1;
    id = send_write(window_line(300), 7);
    wait_committed(id);
    wait_cycles(400);
    expect_status_bits(5'h10, 5'h10);
    if (!w_failed[id]) fail("home burst B error did not fail its write");
    for (int line = 0; line < 8; line += 3) queue_read(34'(w_addr[id] + 34'(line)));
    wait_cycles(100);
    power_loss_and_replay(4);

    phase("R error on a pass-through read");
    u_host.r_error_low = {window_line(3000), 6'd0};
    u_host.r_error_high = {window_line(3000), 6'd0};
    u_host.r_error_armed = 1'b1;
    queue_read(window_line(3000));
    quiesce();
    if (line_r_errors.exists(window_line(3000)) && line_r_errors[window_line(3000)] != 0) fail("R error did not reach rd_rsp_err");
    expect_status_bits(5'h05, 5'h1D);

    phase("R error while replay reads the log");
    save_epoch();
    core_reset(4);
    u_host.r_error_low = log_base;
    u_host.r_error_high = log_base + (40'd1 << (log_k + 11)) - 1;
    u_host.r_error_armed = 1'b1;
    start_replay_only(log_base, log_k);
    replay_error_expect = 1'b1;
    wait_status_done();
    core_reset(4);
    u_host.r_error_armed = 1'b0;
    bring_up();
    check_after_loss();
    void'(send_write(window_line(400), 3));
    quiesce();

    // With the responses held, the fifth or sixth miss waits in the R hold register while the
    // next beat, which carries the error, is already offered.
    phase("R error on the beat behind a pass-through beat held for room");
    for (int error_index = 5; error_index < 8; error_index++) begin
      logic [33:0] first_line;
      first_line = window_line(3200 + 16 * error_index);
      u_host.r_error_low = {34'(first_line + 34'(error_index)), 6'd0};
      u_host.r_error_high = {34'(first_line + 34'(error_index)), 6'd0};
      u_host.r_error_armed = 1'b1;
      rsp_hold_low = 1'b1;
      for (int line = 0; line < 8; line++) queue_read(34'(first_line + 34'(line)));
      wait_cycles(400);
      rsp_hold_low = 1'b0;
      quiesce();
      if (u_host.r_error_armed) fail($sformatf("no read took the R error of line %0d", error_index));
    end

    phase("Failed home burst holds the watermark below its record");
    core_reset(4);
    bring_up();
    flips_seen = flips_taken();
    awsb_fault_pkg::flip_path = "u_data_0_0.u_macro";
    awsb_fault_pkg::flip_address = 0;
    awsb_fault_pkg::flip_bit = 17;
    id = make_write(window_line(1200), 15);
    home_flip_write = id;
    queue_write(id);
    void'(send_write(window_line(1232), 3));
    wait_committed(id);
    wait_cycles(400);
    if (!w_failed[id]) fail("flipped bit in a home burst was not seen as failed");
    begin
      logic [31:0] low;
      logic [31:0] high;
      reg_read_word(REG_WMARK_LO, low);
      reg_read_word(REG_WMARK_HI, high);
      if ({high[15:0], low} >= w_q[id]) fail($sformatf("WMARK %0d passed record %0d of a failed home burst", {high[15:0], low}, w_q[id]));
    end
    for (int line = 0; line < 16; line += 5) queue_read(34'(w_addr[id] + 34'(line)));
    wait_cycles(200);
    power_loss_and_replay(4);
    for (int line = 0; line < 16; line++) begin
      if (u_host.read_durable({34'(w_addr[id] + 34'(line)), 6'd0}) != w_line[id * 16 + line]) fail($sformatf("replay did not repair line %0d of the failed write", line));
    end
    quiesce();

    phase("Core reset before the rewritten header of a log read-out failure is durable");
    core_reset(4);
    bring_up();
    flips_seen = flips_taken();
    awsb_fault_pkg::flip_path = "u_data_0_0.u_macro";
    awsb_fault_pkg::flip_address = 0;
    awsb_fault_pkg::flip_bit = 5;
    awsb_fault_pkg::flip_armed = 1'b1;
    fault_log_armed = 1'b1;
    u_host.latency = 300;
    begin
      line_t earlier [16];
      int waited;
      for (int line = 0; line < 16; line++) earlier[line] = u_host.read_durable({window_line(1300 + line), 6'd0});
      id = send_write(window_line(1300), 15);
      waited = 0;
      while (rewrite_pending.num() == 0 && waited < 3000) begin
        @(posedge clk_core);
        waited++;
      end
      if (!w_log_fault[id] || rewrite_pending.num() == 0) fail("the log read-out failure never reached its record's B");
      save_epoch();
      core_reset(4);
      u_host.latency = 100;
      bring_up();
      check_after_loss();
      if (w_status_cycle.exists(id)) fail($sformatf("write %0d got a status before its rewritten header was durable", id));
      for (int line = 0; line < 16; line++) begin
        if (u_host.read_durable({window_line(1300 + line), 6'd0}) != earlier[line]) fail($sformatf("replay applied line %0d of a write NAKed at log read-out", line));
      end
    end
    void'(send_write(window_line(1300), 3));
    quiesce();
    check_home();
  endtask

  // RESETS
  task automatic traffic_burst(int cycles);
    traffic_stop = 0;
    fork
      read_traffic(7);
    join_none
    fork
      random_writes(1000, 128, 16, 10);
    join_none
    wait_cycles(cycles);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    wait_jobs();
  endtask

  // ACCESS AGAINST A CORE RESET
  // Outcome classes from the edge that sampled the request. Only a request sampled 3 clk_core periods or
  // more after rst_core_n rises must be performed, and only one sampled 2 or more ahead of it must leave the
  // reset register file alone. Between the two either outcome is allowed. The core side takes a request
  // within four clk_core cycles, so one sampled at least that long before rst_core_n falls was performed.
  typedef enum int {
    CUT_DONE_BEFORE,       // acknowledged before the reset began
    CUT_PERFORMED_BEFORE,  // performed before the reset, caught before its acknowledge
    CUT_BEFORE_OR_PENDING, // sampled before the reset, caught before its acknowledge
    CUT_PENDING,           // sampled in the reset, ahead of the boundary
    CUT_EITHER,
    CUT_PERFORMED
  } cut_t;

  function automatic cut_t access_cut();
    if (reg_cmd_sample_time >= core_rise_time + 3.0 * period_ns) return CUT_PERFORMED;
    if (reg_cmd_sample_time > core_rise_time - 2.0 * period_ns) return CUT_EITHER;
    if (core_fall_time > reg_cmd_ack_rise && reg_cmd_ack_rise > reg_cmd_sample_time) return CUT_DONE_BEFORE;
    if (reg_cmd_sample_time + 4.0 * period_ns <= core_fall_time) return CUT_PERFORMED_BEFORE;
    if (reg_cmd_sample_time < core_fall_time) return CUT_BEFORE_OR_PENDING;
    return CUT_PENDING;
  endfunction

  function automatic string access_timing();
    return $sformatf("request sampled %.1f clk_core periods after rst_core_n rose, %.1f after it fell",
                     (reg_cmd_sample_time - core_rise_time) / period_ns, (reg_cmd_sample_time - core_fall_time) / period_ns);
  endfunction

  // A read returns the value held ahead of the reset, 0, or the reset value, as its class allows.
  function automatic void check_cut_read(string what, cut_t cut, string timing, logic [31:0] value, logic [31:0] held,
                                         logic [31:0] reset_value);
    bit allowed;
    case (cut)
      CUT_DONE_BEFORE, CUT_PERFORMED_BEFORE: allowed = value == held;
      CUT_BEFORE_OR_PENDING: allowed = value == held || value == 32'd0;
      CUT_PENDING: allowed = value == 32'd0;
      CUT_EITHER: allowed = value == reset_value || value == 32'd0;
      default: allowed = value == reset_value;
    endcase
    if (!allowed) fail($sformatf("%s returned %h, %s (%s)", what, value, cut.name(), timing));
  endfunction

  // A write is found on the reset register file only when its class allows it.
  function automatic void check_cut_write(string what, cut_t cut, string timing, logic [31:0] value, logic [31:0] written,
                                          logic [31:0] reset_value);
    bit allowed;
    case (cut)
      CUT_EITHER: allowed = value == written || value == reset_value;
      CUT_PERFORMED: allowed = value == written;
      default: allowed = value == reset_value;
    endcase
    if (!allowed) fail($sformatf("%s left %h after the reset, %s (%s)", what, value, cut.name(), timing));
  endfunction

  // Register access started in the first cfg cycle after a reset ends.
  task automatic first_access_after(bit core, logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    bit aborted;
    jobs++;
    if (core) begin
      @(posedge rst_core_n);
    end else begin
      @(posedge rst_cfg_n);
    end
    @(posedge cfg_clk);
    reg_access(1'b0, address, 32'd0, value, aborted);
    if (aborted) fail("first access after reset aborted");
    if (core) begin
      check_cut_read($sformatf("first read of %02x after a core reset", address), access_cut(), access_timing(), value,
                     expected, expected);
    end else if (value != expected) begin
      fail($sformatf("first access after cfg reset read %h from %02x, expected %h", value, address, expected));
    end
    jobs--;
  endtask

  // One access with a core reset that starts offset clk_core edges after reg_req rises. beyond tells
  // that the reset began only after reg_ack had fallen.
  task automatic access_in_core_reset(bit write, logic [7:0] address, logic [31:0] wdata, int offset, int length,
                                      output logic [31:0] rdata, output cut_t cut, output string timing, output bit beyond);
    bit aborted;
    @(posedge cfg_clk);
    fork
      reg_access(write, address, wdata, rdata, aborted);
      begin
        wait_cycles(offset);
        rst_core_n <= 1'b0;
        wait_cycles(length);
        rst_core_n <= 1'b1;
        start_epoch();
      end
    join
    // The release and the edge monitors share a time step, so the times are read an edge later.
    @(posedge clk_core);
    if (aborted) fail($sformatf("access to %02x aborted in the core reset sweep", address));
    cut = access_cut();
    timing = access_timing();
    beyond = core_fall_time > reg_cmd_ack_fall;
  endtask

  task automatic cfg_reset(int length = 4);
    @(posedge cfg_clk);
    rst_cfg_n <= 1'b0;
    repeat (length) @(posedge cfg_clk);
    rst_cfg_n <= 1'b1;
  endtask

  task automatic test_resets();
    logic [39:0] base;
    logic [31:0] value;
    base = 40'hF0_1234_5000;

    phase("Core reset alone in mid-traffic, minimum length, ports offered throughout");
    bring_up(base, 7);
    drive_in_reset = 1'b1;
    traffic_burst(600);
    save_epoch();
    fork
      first_access_after(1'b1, REG_LOG_K, 32'd7);
    join_none
    core_reset(4);
    wait_cycles(300);
    stop_traffic();
    bring_up(base, 7);
    check_after_loss();
    drive_in_reset = 1'b0;
    quiesce();

    phase("Register request made while the core is in reset");
    for (int write = 1; write >= 0; write--) begin
      logic [7:0] address;
      bit aborted;
      address = write ? REG_BASE_LO : REG_LOG_K;
      @(posedge clk_core);
      rst_core_n <= 1'b0;
      wait_cycles(3);
      fork
        reg_access(write, address, 32'hABCD_E000, value, aborted);
        begin
          wait_cycles(150);
          rst_core_n <= 1'b1;
          start_epoch();
        end
      join
      @(posedge clk_core);
      if (aborted) fail("register access in a core reset aborted");
      if (access_cut() != CUT_PENDING) fail($sformatf("request in a core reset not sampled in it (%s)", access_timing()));
      if (reg_cmd_ack_rise <= core_rise_time) fail($sformatf("access to %02x made in a core reset acknowledged before the core left reset", address));
      if (write) begin
        reg_read_word(REG_BASE_LO, value);
        if (value != 32'd0) fail($sformatf("write of %02x made in a core reset took effect: reads %h", address, value));
      end else if (value != 32'd0) begin
        fail($sformatf("read of %02x made in a core reset returned %h, not 0", address, value));
      end
    end

    phase("Core reset of 150 cycles after the core performed a register write, a read and an enable write");
    core_reset_after_access();

    phase("Register request sampled at the first cfg_clk edge after a core reset");
    first_edge_after_core_reset();
    bring_up(base, 7);

    phase("Cfg reset alone in mid-traffic");
    traffic_burst(300);
    fork
      begin
        logic [31:0] unused;
        bit aborted;
        jobs++;
        reg_access(1'b0, REG_STATUS, 32'd0, unused, aborted);
        jobs--;
      end
      first_access_after(1'b0, REG_LOG_K, 32'd7);
    join_none
    wait_cycles(8);
    cfg_reset(4);
    wait_cycles(300);
    stop_traffic();
    wait_sent();
    quiesce();
    check_home();

    phase("Both together, in three overlaps");
    for (int overlap = 0; overlap < 3; overlap++) begin
      traffic_burst(200);
      save_epoch();
      fork
        first_access_after(1'b0, REG_LOG_K, 32'd7);
      join_none
      case (overlap)
        0: begin
          fork
            core_reset(4);
            cfg_reset(4);
          join
        end
        1: begin
          @(posedge cfg_clk);
          rst_cfg_n <= 1'b0;
          wait_cycles(3);
          rst_core_n <= 1'b0;
          repeat (4) @(posedge cfg_clk);
          rst_cfg_n <= 1'b1;
          wait_cycles(6);
          rst_core_n <= 1'b1;
          start_epoch();
        end
        default: begin
          @(posedge clk_core);
          rst_core_n <= 1'b0;
          repeat (4) @(posedge clk_core);
          rst_cfg_n <= 1'b0;
          rst_core_n <= 1'b1;
          start_epoch();
          repeat (4) @(posedge cfg_clk);
          rst_cfg_n <= 1'b1;
        end
      endcase
      stop_traffic();
      bring_up(base, 7);
      check_after_loss();
      quiesce();
    end

    phase("Core reset starting in each clk_core cycle of a register write, a read and an enable write");
    reset_sweep_core();
    phase("Cfg reset at each cycle of a register write and read");
    reset_sweep_cfg();

    core_reset(4);
    bring_up(base, 7);
    void'(send_write(window_line(0), 15));
    quiesce();
    check_home();
  endtask

  // The reset falls 6 or 20 clk_core cycles after the edge that samples the request, before and after the cfg
  // side can have seen the core's acknowledge, and outlasts the handshake, so the acknowledge can come in the
  // reset. Replay reads of the ring before the later reset show that an enable write took effect.
  task automatic core_reset_after_access();
    for (int step = 0; step < 6; step++) begin
      int          kind;
      int          delay;
      logic [7:0]  address;
      logic [31:0] wdata;
      logic [31:0] rdata;
      logic [31:0] value;
      bit          aborted;
      int          ring_reads_before;
      int          reads_in_access;
      cut_t        cut;
      string       timing;
      string       what;

      // SETUP
      kind = step % 3;
      delay = step < 3 ? 6 : 20;
      case (kind)
        0: what = "write";
        1: what = "read";
        default: what = "enable write";
      endcase
      what = $sformatf("%s cut at %0d", what, delay);
      address = kind == 0 ? REG_BASE_LO : kind == 1 ? REG_LOG_K : REG_CTRL;
      wdata = kind == 0 ? 32'h5A5A_5000 : kind == 1 ? 32'd0 : 32'd1;
      if (kind != 0) reg_write_word(REG_LOG_K, 32'd9);
      if (kind == 2) begin
        reg_write_word(REG_BASE_LO, 32'h7654_3000);
        log_base = 40'h00_7654_3000;
        log_k = 9;
        enabled = 1'b1;
        core_closed = 1'b0;
        replay_active = 1'b1;
      end
      ring_reads_before = ring_reads;
      reads_in_access = 0;

      // ACCESS AND RESET
      @(posedge cfg_clk);
      fork
        reg_access(kind != 1, address, wdata, rdata, aborted);
        begin
          @(posedge cfg_clk);
          wait_cycles(delay);
          reads_in_access = ring_reads - ring_reads_before;
          rst_core_n <= 1'b0;
          wait_cycles(150);
          rst_core_n <= 1'b1;
          start_epoch();
        end
      join
      @(posedge clk_core);
      cut = access_cut();
      timing = access_timing();
      if (aborted) fail($sformatf("%s of %02x aborted in a long core reset", what, address));
      if (cut != CUT_PERFORMED_BEFORE) fail($sformatf("%s of %02x not caught by the reset after it was performed, %s (%s)", what,
                                                      address, cut.name(), timing));
      note($sformatf("%s of %02x acknowledged %.1f clk_core periods after rst_core_n fell, the reset lasting %.1f", what, address,
                     (reg_cmd_ack_rise - core_fall_time) / period_ns, (core_rise_time - core_fall_time) / period_ns));

      // OUTCOME
      case (kind)
        0: begin
          reg_read_word(REG_BASE_LO, value);
          check_cut_write(what, cut, timing, value, wdata, 32'd0);
        end
        1: begin
          check_cut_read(what, cut, timing, rdata, 32'd9, 32'd7);
          reg_expect(REG_LOG_K, 32'd7);
        end
        default: begin
          if (delay == 20 && reads_in_access == 0) fail($sformatf("%s started no replay before the reset (%s)", what, timing));
          reg_read_word(REG_CTRL, value);
          check_cut_write(what, cut, timing, value, wdata, 32'd0);
          reg_expect(REG_STATUS, 32'd0);
        end
      endcase
    end
  endtask

  // Each request is sampled at the first cfg_clk edge after the release, which comes lead clk_core
  // cycles ahead of that edge.
  task automatic first_edge_after_core_reset();
    for (int lead = 1; lead <= 10; lead++) begin
      for (int write = 0; write < 2; write++) begin
        logic [31:0] value;
        bit aborted;
        cut_t cut;
        string timing;
        @(posedge cfg_clk);
        rst_core_n <= 1'b0;
        @(posedge cfg_clk);
        fork
          reg_access(write, write ? REG_BASE_LO : REG_LOG_K, 32'h3333_3000, value, aborted);
          begin
            wait_cycles(11 - lead);
            rst_core_n <= 1'b1;
            start_epoch();
          end
        join
        @(posedge clk_core);
        if (aborted) fail("access after a core reset aborted");
        cut = access_cut();
        timing = access_timing();
        if (reg_cmd_sample_time <= core_rise_time || reg_cmd_sample_time > core_rise_time + 10.0) begin
          fail($sformatf("request with lead %0d not sampled in the first cfg_clk cycle after the core reset (%s)", lead, timing));
        end
        if (write) begin
          reg_read_word(REG_BASE_LO, value);
          check_cut_write($sformatf("write sampled %0d cycles after a core reset", lead), cut, timing, value, 32'h3333_3000, 32'd0);
        end else begin
          check_cut_read($sformatf("read sampled %0d cycles after a core reset", lead), cut, timing, value, 32'd7, 32'd7);
        end
        if (verbose) note($sformatf("%s with lead %0d: %s, %h (%s)", write ? "write" : "read", lead, cut.name(), value, timing));
      end
    end
  endtask

  // A core reset starts in each clk_core cycle from reg_req rising until reg_ack falls, once for a write, once
  // for a read and once for the write that sets CTRL.enable with a programmed log ring (review finding RTL-3).
  task automatic reset_sweep_core();
    bit beyond_write;
    bit beyond_read;
    bit beyond_enable;
    int offset;
    core_reset(4);
    offset = 0;
    do begin
      logic [31:0] value;
      logic [31:0] rdata;
      cut_t cut;
      string timing;

      // WRITE
      access_in_core_reset(1'b1, REG_BASE_LO, 32'h2222_2000, offset, 4, rdata, cut, timing, beyond_write);
      reg_read_word(REG_BASE_LO, value);
      check_cut_write($sformatf("write cut by a core reset at %0d", offset), cut, timing, value, 32'h2222_2000, 32'd0);
      if (verbose) note($sformatf("write at %0d: %s, reads %h (%s)", offset, cut.name(), value, timing));

      // READ
      reg_write_word(REG_LOG_K, 32'd9);
      access_in_core_reset(1'b0, REG_LOG_K, 32'd0, offset, 4, rdata, cut, timing, beyond_read);
      check_cut_read($sformatf("read cut by a core reset at %0d", offset), cut, timing, rdata, 32'd9, 32'd7);
      if (verbose) note($sformatf("read at %0d: %s, returned %h (%s)", offset, cut.name(), rdata, timing));

      // ENABLE
      // The reset lasts until 16 cycles after reg_req rises, so it always catches the request. A replay
      // started ahead of the reset may read the programmed ring, and nothing may follow the release.
      reg_write_word(REG_BASE_LO, 32'h7654_3000);
      reg_write_word(REG_LOG_K, 32'd9);
      log_base = 40'h00_7654_3000;
      log_k = 9;
      enabled = 1'b1;
      core_closed = 1'b0;
      replay_active = 1'b1;
      access_in_core_reset(1'b1, REG_CTRL, 32'd1, offset, offset < 12 ? 16 - offset : 4, rdata, cut, timing, beyond_enable);
      if (cut >= CUT_EITHER) fail($sformatf("enable write at %0d not caught by the core reset (%s)", offset, timing));
      reg_read_word(REG_STATUS, value);
      if (value != 32'd0) fail($sformatf("enable write cut by a core reset at %0d: STATUS reads %h after it (%s)", offset, value, timing));
      if (verbose) note($sformatf("enable at %0d: %s, STATUS %h (%s)", offset, cut.name(), value, timing));

      offset++;
    end while (!(beyond_write && beyond_read && beyond_enable) && offset < 200);
    if (offset >= 200) fail("register handshake in the core reset sweep never ended");
    note($sformatf("core reset sweep covered %0d offsets", offset));
  endtask

  task automatic reset_sweep_cfg();
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] value;
      bit aborted;
      bit is_read;
      is_read = offset % 2 == 1;
      reg_write_word(REG_BASE_LO, 32'h1111_1000);
      reg_write_word(REG_BASE_HI, 32'h0000_0011);
      reg_write_word(REG_LOG_K, 32'd9);
      @(posedge cfg_clk);
      fork
        reg_access(!is_read, is_read ? REG_LOG_K : REG_BASE_LO, 32'h2222_2000, value, aborted);
        begin
          repeat (offset / 2) @(posedge cfg_clk);
          rst_cfg_n <= 1'b0;
          repeat (4) @(posedge cfg_clk);
          rst_cfg_n <= 1'b1;
        end
      join
      if (!aborted && is_read && value != 32'd9) fail($sformatf("read finished across a cfg reset at %0d with %h", offset, value));
      if (is_read) begin
        reg_read_word(REG_BASE_HI, value);
        if (value != 32'h11) fail($sformatf("first read after a cfg reset at %0d returned %h", offset, value));
      end else begin
        reg_write_word(REG_BASE_HI, 32'h0000_005A);
        reg_read_word(REG_BASE_LO, value);
        if (value != 32'h1111_1000 && value != 32'h2222_2000) fail($sformatf("write cut by a cfg reset at %0d left %h", offset, value));
        reg_expect(REG_BASE_HI, 32'h5A);
      end
      reg_expect(REG_LOG_K, 32'd9);
    end
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [7:0] unmapped [5] = '{8'h30, 8'h34, 8'h40, 8'h80, 8'hFC};
    logic [31:0] value;

    phase("Reset values");
    reg_expect(REG_CTRL, 32'd0);
    reg_expect(REG_STATUS, 32'd0);
    reg_expect(REG_BASE_LO, 32'd0);
    reg_expect(REG_BASE_HI, 32'd0);
    reg_expect(REG_LOG_K, 32'd7);
    reg_expect(REG_SEQ_LO, 32'd0);
    reg_expect(REG_SEQ_HI, 32'd0);
    reg_expect(REG_WMARK_LO, 32'd0);
    reg_expect(REG_WMARK_HI, 32'd0);
    reg_expect(REG_COMMITS, 32'd0);
    reg_expect(REG_NAKS, 32'd0);
    reg_expect(REG_STALLS, 32'd0);
    foreach (unmapped[index]) reg_expect(unmapped[index], 32'd0);

    phase("Field widths and ignored writes");
    reg_write_word(REG_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_BASE_LO, 32'hFFFF_F000);
    reg_write_word(REG_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_BASE_HI, 32'h0000_00FF);
    reg_write_word(REG_LOG_K, 32'd5);
    reg_expect(REG_LOG_K, 32'd7);
    reg_write_word(REG_LOG_K, 32'd21);
    reg_expect(REG_LOG_K, 32'd7);
    reg_write_word(REG_LOG_K, 32'd20);
    reg_expect(REG_LOG_K, 32'd20);
    reg_write_word(REG_LOG_K, 32'd0);
    reg_expect(REG_LOG_K, 32'd20);
    reg_write_word(REG_LOG_K, 32'd6);
    reg_expect(REG_LOG_K, 32'd6);
    reg_write_word(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'd0);
    foreach (unmapped[index]) begin
      reg_write_word(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'd0);
    end
    for (logic [7:0] address = REG_STATUS; address <= REG_STALLS; address += 8'h04) begin
      if (address == REG_BASE_LO || address == REG_BASE_HI || address == REG_LOG_K) continue;
      reg_write_word(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'd0);
    end

    phase("Enable: replay, then the ring registers are locked");
    bring_up();
    reg_expect(REG_CTRL, 32'd1);
    reg_write_word(REG_BASE_LO, 32'h5555_5000);
    reg_write_word(REG_BASE_HI, 32'h0000_0001);
    reg_write_word(REG_LOG_K, 32'd9);
    reg_expect(REG_BASE_LO, DEFAULT_LOG_BASE[31:0]);
    reg_expect(REG_BASE_HI, {24'd0, DEFAULT_LOG_BASE[39:32]});
    reg_expect(REG_LOG_K, 32'd7);
    void'(send_write(window_line(0), 3));
    void'(send_write(window_line(8), 0, 1'b1));
    quiesce();
    check_counters();

    phase("Enable cleared closes the ports; set again reopens without replay");
    reg_write_word(REG_CTRL, 32'd0);
    wait_cycles(16);
    expect_status_bits(5'h04, 5'h07);
    void'(send_write(window_line(16), 1));
    queue_read(window_line(0));
    wait_cycles(400);
    if (current_write < 0 || status_expect.size() != 0) fail("ingress accepted a write with enable cleared");
    if (reads_done != 0 && read_queue.size() == 0 && reads_out.num() == 0) fail("a read was accepted with enable cleared");
    reg_write_word(REG_LOG_K, 32'd8);
    reg_expect(REG_LOG_K, 32'd7);
    reg_write_word(REG_CTRL, 32'd1);
    quiesce();
    expect_status_bits(5'h05, 5'h1F);
    check_home();
    check_counters();
  endtask

  // MODEL COUNTEREXAMPLES
  // Cases from the protocol models. The first (slot reuse against the current
  // watermark) needs more records in flight than CT_DEPTH allows at K = 64,
  // so the reuse rule is checked on every record header instead.
  task automatic test_counterexamples();
    int first;
    int aws;
    int killed;
    int later;
    bring_up();

    phase("Idle count-zero headers stop");
    first = send_write(window_line(0), 3);
    quiesce();
    wait_cycles(400);
    aws = log_bursts + home_bursts;
    wait_cycles(4000);
    if (log_bursts + home_bursts - aws > 1) fail($sformatf("%0d AWs in 4000 idle cycles", log_bursts + home_bursts - aws));

    phase("Kill and allocation in one cycle");
    killed = send_write(window_line(101), 0, 1'b1);
    void'(send_write(window_line(300), 0));
    later = send_write(window_line(101), 0);
    wait_sent();
    begin
      int waited;
      waited = 0;
      while (!w_acked[later] && waited < 1500) begin
        @(posedge clk_core);
        waited++;
      end
      if (!w_acked[later]) fail($sformatf("write %0d behind a killed overlapping write got no acknowledgement", later));
    end
    quiesce();

    phase("Stale range of a freed slot");
    core_reset(4);
    bring_up();
    first = send_write(window_line(400), 0);
    quiesce();
    first = send_write(window_line(401), 0);
    later = send_write(window_line(400), 0);
    quiesce();
    if (!w_hidden[first] || !w_acked[later] || w_status_cycle[later] > w_hidden_cycle[first]) begin
      fail($sformatf("write %0d waited for the home B of write %0d, which it does not overlap", later, first));
    end

    phase("Log-ring B error with a later record in flight");
    u_host.latency = 200;
    u_host.b_error_low = log_base;
    u_host.b_error_high = log_base + (40'd1 << (log_k + 11)) - 1;
    u_host.b_error_armed = 1'b1;
    for (int index = 0; index < 4; index++) void'(send_write(window_line(500 + 4 * index), 1));
    wait_cycles(1500);
    expect_status_bits(5'h10, 5'h10);
    u_host.latency = 100;
    power_loss_and_replay(4);
    quiesce();
    check_home();

    // The sign-off takes twelve bench runs, so the repairs run inside this one.
    test_repairs();
  endtask

  // REPAIRS
  task automatic read_ring(output logic [39:0] base, output int k);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    reg_read_word(REG_BASE_LO, low);
    reg_read_word(REG_BASE_HI, high);
    reg_read_word(REG_LOG_K, value);
    base = {high[7:0], low[31:12], 12'd0};
    k = int'(value[4:0]);
  endtask

  // Writes first to first + count - 1 whose lines are not all durable in host memory.
  function automatic int writes_not_home(int first, int count);
    int missing;
    missing = 0;
    for (int id = first; id < first + count; id++) begin
      for (int line = 0; line <= w_count[id]; line++) begin
        if (u_host.read_durable({34'(w_addr[id] + 34'(line)), 6'd0}) != w_line[id * 16 + line]) begin
          missing++;
          break;
        end
      end
    end
    return missing;
  endfunction

  task automatic home_ahead_of_newer_logs();
    int ids [$];
    int most;
    int most_id;
    int broken;
    int widest;
    core_reset(4);
    u_host.latency = 20;
    bring_up(40'h54_0000_0000, 7);
    u_host.latency = 100;
    for (int index = 0; index < 30; index++) ids.push_back(send_write(34'h350_0000 + 34'(16 * index), 15));
    wait_sent();
    quiesce();

    // Log AWs between a commit and its home AW
    // The planner chooses the next burst while the one before it is loaded, and the commit reaches it a few
    // cycles after the log B, so two records may still go first. A third means the home burst lost the choice.
    most = 0;
    most_id = -1;
    broken = 0;
    widest = 0;
    for (int older = 0; older < ids.size(); older++) begin
      int id;
      int ahead;
      string listed;
      id = ids[older];
      if (!w_committed[id] || !w_home_aw_cycle.exists(id)) begin
        fail($sformatf("write %0d was not committed and sent home", id));
        continue;
      end
      if (int'(w_home_aw_cycle[id] - w_commit_cycle[id]) > widest) widest = int'(w_home_aw_cycle[id] - w_commit_cycle[id]);
      ahead = 0;
      listed = "";
      for (int newer = older + 1; newer < ids.size(); newer++) begin
        longint issued;
        if (!w_log_aw_cycle.exists(ids[newer])) continue;
        issued = w_log_aw_cycle[ids[newer]];
        if (issued > w_commit_cycle[id] && issued < w_home_aw_cycle[id]) begin
          ahead++;
          if (ahead > 1) listed = {listed, ", "};
          listed = {listed, $sformatf("write %0d at cycle %0d", ids[newer], issued)};
        end
      end
      if (ahead > most) begin
        most = ahead;
        most_id = id;
      end
      if (ahead > 2) broken++;
      if (ahead > 2 && broken == 1) begin
        fail($sformatf("%0d log records went out after write %0d committed at cycle %0d and before its home AW at cycle %0d (%s); at most two newer log records may come between a write's log B and its home AW",
                       ahead, id, w_commit_cycle[id], w_home_aw_cycle[id], listed));
      end
    end
    if (broken > 1) note($sformatf("%0d writes had three or more newer log records ahead of their home burst", broken));
    note($sformatf("most newer log records between a commit and its home AW: %0d (write %0d)", most, most_id));
    note($sformatf("largest gap from a log B to the home AW of its write: %0d cycles", widest));
    check_home();
    check_counters();
  endtask

  task automatic enable_cleared_in_write();
    int id;
    int next;
    int taken;
    int waited;
    longint last_beat;
    bit ready_seen;
    bit header_seen_closed;
    core_reset(4);
    u_host.latency = 20;
    bring_up(40'h55_0000_0000, 7);
    u_host.latency = 100;

    // Offer about every other beat, then hold the rest back until enable is clear.
    in_gap_percent = 50;
    id = send_write(34'h360_0000, 15);
    waited = 0;
    while (!(current_write == id && current_beat == 13 && in_valid) && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    in_gap_percent = 100;
    @(posedge clk_core);
    while (in_valid && !in_ready) @(posedge clk_core);
    reg_write_word(REG_CTRL, 32'd0);
    taken = current_write == id ? current_beat : 16;
    note($sformatf("enable cleared with %0d of the 16 beats of write %0d taken", taken, id));
    next = send_write(34'h360_0100, 0);
    in_gap_percent = 50;

    // Enable clear for 600 cycles
    last_beat = -1;
    ready_seen = 1'b0;
    header_seen_closed = 1'b0;
    for (waited = 0; waited < 600; waited++) begin
      @(negedge clk_core);
      if (current_write == id) continue;
      if (last_beat < 0) last_beat = cycle;
      if (in_ready && !ready_seen) begin
        fail($sformatf("in_ready is high %0d cycles after the last beat of write %0d with enable clear; clearing enable closes in_ready from the beat after that write's last beat",
                       cycle - last_beat, id));
        ready_seen = 1'b1;
      end
      if (w_arrived[next] && !header_seen_closed) begin
        fail($sformatf("header of write %0d taken with enable clear", next));
        header_seen_closed = 1'b1;
      end
    end
    if (current_write == id) begin
      fail($sformatf("write %0d has %0d of its 16 beats taken %0d cycles after enable was cleared; every beat of a write whose header was taken must be taken",
                     id, current_beat, waited));
    end else if (!w_status_cycle.exists(id)) begin
      fail($sformatf("write %0d got no status in the %0d cycles after its last beat with enable clear; every write taken gets exactly one status",
                     id, cycle - last_beat));
    end

    reg_write_word(REG_CTRL, 32'd1);
    wait_sent();
    in_gap_percent = 0;
    quiesce();
    check_home();
    check_counters();
  endtask

  // Largest watermark in a valid header of the ring.
  function automatic logic [47:0] ring_watermark();
    logic [47:0] peak;
    peak = '0;
    for (int slot = 0; slot < (1 << log_k); slot++) begin
      line_t line;
      header_t header;
      line = u_host.read_line(log_base + 40'(slot) * 40'(SLOT_BYTES));
      if (!header_valid(line)) continue;
      header = decode_header(line);
      if (header.wmark > peak) peak = header.wmark;
    end
    return peak;
  endfunction

  task automatic idle_headers_stop();
    int first;
    int last;
    int waited;
    int logs;
    int homes;
    logic [47:0] peak;
    core_reset(4);
    u_host.latency = 20;
    bring_up(40'h56_0000_0000, 7);
    u_host.latency = 300;
    first = send_write(34'h370_0000, 0);
    waited = 0;
    while (!w_arrived[first] && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(50);
    last = send_write(34'h370_0010, 0);
    waited = 0;
    while (!(w_hidden[first] && w_hidden[last]) && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!(w_hidden[first] && w_hidden[last])) fail("the two one-line writes did not reach home");

    // Idle stretch
    logs = log_bursts;
    homes = home_bursts;
    wait_cycles(8000);
    logs = log_bursts - logs;
    homes = home_bursts - homes;
    if (logs > 2 || homes > 0) begin
      fail($sformatf("%0d log-ring and %0d home AWs in the 8000 idle cycles after the last home B; once the write channels are quiet at most two count-zero headers may follow",
                     logs, homes));
    end

    // Watermark left in the ring
    peak = ring_watermark();
    if (peak < w_q[last]) begin
      fail($sformatf("the largest watermark in the ring is %0d, below q %0d of the last record, 8000 cycles after it was home",
                     peak, w_q[last]));
    end
    note($sformatf("%0d count-zero headers after the last home B, largest watermark in the ring %0d, last record q %0d", logs,
                   peak, w_q[last]));
    u_host.latency = 100;
  endtask

  task automatic idle_headers_held_commits();
    int ids [$];
    int last;
    int waited;
    int paused;
    int homes;
    logic [47:0] held_zeros;
    logic [47:0] zeros;
    logic [47:0] peak;
    core_reset(4);
    u_host.latency = 20;
    bring_up(40'h5A_0000_0000, 7);
    u_host.latency = 100;

    // Writes taken with st_ready low
    // Two statuses wait and commits then pause, so the later writes keep their log B without a commit
    // while the channels go quiet.
    st_hold_low = 1'b1;
    ids.push_back(send_write(34'h380_0000, 0));
    ids.push_back(send_write(34'h380_0020, 3));
    ids.push_back(send_write(34'h380_0040, 7));
    ids.push_back(send_write(34'h380_0060, 1));
    ids.push_back(send_write(34'h380_0080, 15));
    last = ids[ids.size() - 1];
    wait_sent();
    waited = 0;
    while (!w_committed[last] && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!w_committed[last]) fail($sformatf("the log B of write %0d did not return with st_ready low", last));
    waited = 0;
    while (!(aw_bursts.size() == 0 && b_bursts.size() == 0 && cycle - last_b_cycle > 2 * IDLE_HEADER) && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    paused = 0;
    foreach (ids[index]) begin
      if (w_committed[ids[index]] && !w_home_aw_cycle.exists(ids[index])) paused++;
    end
    if (paused == 0) fail("no write waited for its commit with its log B back while st_ready was low");
    held_zeros = next_q - 1 - w_q[last];
    note($sformatf("%0d writes held with their log B back, %0d count-zero headers while st_ready was low", paused,
                   held_zeros));
    st_hold_low = 1'b0;
    quiesce();

    // Idle stretch
    homes = home_bursts;
    wait_cycles(8000);
    homes = home_bursts - homes;
    zeros = next_q - 1 - w_q[last];
    if (zeros > 2 || homes > 0) begin
      fail($sformatf("%0d count-zero headers after the last record q %0d and %0d home AWs in the 8000 idle cycles after the last home B; at most two count-zero headers follow the last write before the write channels go quiet",
                     zeros, w_q[last], homes));
    end

    // Watermark left in the ring
    peak = ring_watermark();
    if (peak < w_q[last]) begin
      fail($sformatf("the largest watermark in the ring is %0d, below q %0d of the last record, 8000 cycles after it was home; every completion must reach a header in the ring",
                     peak, w_q[last]));
    end
    note($sformatf("%0d count-zero headers after the last record, largest watermark in the ring %0d, last record q %0d", zeros,
                   peak, w_q[last]));
    check_home();
    check_counters();
  endtask

  task automatic ring_base_after_replay();
    logic [39:0] base;
    logic [39:0] moved;
    logic [39:0] read_base;
    int read_k;
    int first;
    int waited;
    int missing;
    longint written;
    base = 40'h57_0000_0000;
    moved = 40'h58_0000_0000;
    core_reset(4);
    u_host.latency = 20;
    bring_up(base, 7);
    u_host.latency = 900;
    first = write_total;
    for (int index = 0; index < 10; index++) void'(send_write(34'h300_0000 + 34'(32 * index), 7));
    waited = 0;
    while (!w_acked[first + 9] && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!w_acked[first + 9]) fail("the ten writes were not acknowledged");

    // Ring moved with enable clear
    stray_ring_base = moved;
    stray_ring_k = 7;
    stray_ring_watch = 1'b1;
    reg_write_word(REG_CTRL, 32'd0);
    reg_write_word(REG_BASE_LO, moved[31:0]);
    reg_write_word(REG_BASE_HI, {24'd0, moved[39:32]});
    written = cycle;
    read_ring(read_base, read_k);
    if (read_base != base || read_k != 7) begin
      fail($sformatf("ring registers read base %h K %0d after LOG_BASE was written with enable clear after replay; such a write is ignored and the ring in use is at %h with K 7",
                     read_base, read_k, base));
    end
    while (cycle < written + 50) @(posedge clk_core);
    for (int id = first; id < first + 10; id++) begin
      if (w_hidden[id]) fail($sformatf("write %0d was home before the core reset, so replay is not needed for it", id));
    end

    // Power loss and replay
    // Every burst without its B is lost, so only replay can bring the writes home.
    u_host.loss_mode = 2;
    u_host.latency = 20;
    power_loss_and_replay(4, read_base, read_k);
    u_host.loss_mode = 0;
    missing = writes_not_home(first, 10);
    if (missing > 0) begin
      fail($sformatf("%0d of the 10 acknowledged writes are not home after replay of the ring read back before the core reset (base %h, K %0d)",
                     missing, read_base, read_k));
    end
    u_host.latency = 100;
    quiesce();
  endtask

  task automatic ring_k_after_replay();
    logic [39:0] base;
    logic [39:0] read_base;
    logic [31:0] value;
    int read_k;
    int first;
    int waited;
    int missing;
    base = 40'h59_0000_0000;
    core_reset(4);
    u_host.latency = 20;
    bring_up(base, 7);
    u_host.latency = 100;
    for (int index = 0; index < 8; index++) void'(send_write(34'h320_0000 + 34'(8 * index), 3));
    wait_sent();
    quiesce();
    check_home();

    // K changed with enable clear
    reg_write_word(REG_CTRL, 32'd0);
    reg_write_word(REG_LOG_K, 32'd8);
    reg_read_word(REG_LOG_K, value);
    if (value != 32'd7) begin
      fail($sformatf("LOG_K reads %0d after it was written with enable clear after replay; such a write is ignored and the ring in use has K 7",
                     value));
    end
    // The bench follows whatever K the design took.
    log_k = int'(value[4:0]);
    reg_write_word(REG_CTRL, 32'd1);

    // Committed writes still on their way home
    u_host.latency = 600;
    first = write_total;
    for (int index = 0; index < 8; index++) void'(send_write(34'h320_0100 + 34'(8 * index), 3));
    waited = 0;
    while (!w_committed[first + 7] && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!w_committed[first + 7]) fail("the eight later writes were not committed");
    read_ring(read_base, read_k);
    for (int id = first; id < first + 8; id++) begin
      if (w_hidden[id]) fail($sformatf("write %0d was home before the core reset, so replay is not needed for it", id));
    end

    // Power loss and replay
    u_host.loss_mode = 2;
    u_host.latency = 20;
    power_loss_and_replay(4, read_base, read_k);
    u_host.loss_mode = 0;
    reg_read_word(REG_STATUS, value);
    if (value[4:0] != 5'h05) begin
      fail($sformatf("STATUS reads %h after replay of the ring read back before the core reset (base %h, K %0d); replay must end with replay_done",
                     value, read_base, read_k));
    end
    missing = writes_not_home(first, 8);
    if (missing > 0) begin
      fail($sformatf("%0d of the 8 committed writes are not home after replay of the ring read back before the core reset (base %h, K %0d)",
                     missing, read_base, read_k));
    end
    u_host.latency = 100;
    quiesce();
  endtask

  task automatic test_repairs();
    phase("Home burst of a committed write ahead of newer log records");
    home_ahead_of_newer_logs();

    phase("Enable cleared inside a write: the write completes and gets its status");
    enable_cleared_in_write();

    phase("Count-zero headers stop once the write channels are quiet");
    idle_headers_stop();

    phase("Count-zero headers with commits held by st_ready low");
    idle_headers_held_commits();

    phase("LOG_BASE written with enable clear after replay is ignored");
    ring_base_after_replay();

    phase("LOG_K written with enable clear after replay is ignored");
    ring_k_after_replay();
  endtask

  // RANDOM MIX
  task automatic test_random();
    logic [39:0] base;
    int k;
    base = {8'hC0 + 8'(draw(0, 15)), 20'(draw(0, 1048575)), 12'd0};
    k = 6 + int'(draw(0, 2));
    u_host.ready_percent = 60 + int'(draw(0, 30));
    u_host.latency = 40 + int'(draw(0, 60));
    u_host.latency_spread = int'(draw(0, 160));
    st_ready_percent = 70;
    rsp_ready_percent = 75;
    in_gap_percent = 10;
    read_gap_percent = 20;
    liveness_checks = 1'b0;
    timing_checks = 1'b0;
    note($sformatf("host ready %0d%%, latency %0d + %0d, ring at %h with K %0d", u_host.ready_percent, u_host.latency,
                   u_host.latency_spread, base, 1 << k));
    bring_up(base, k);
    for (int round = 0; round < 4; round++) begin
      int action;
      traffic_stop = 0;
      fork
        read_traffic(5);
        random_writes(60, 160, 16, 8);
      join_none
      wait_cycles(1200 + int'(draw(0, 600)));
      action = int'(draw(0, 2));
      case (action)
        0: note($sformatf("round %0d ends with a power loss", round));
        1: note($sformatf("round %0d ends with a cfg reset", round));
        default: note($sformatf("round %0d ends with a drain", round));
      endcase
      if (action == 0) begin
        stop_traffic();
        power_loss_and_replay(4 + int'(draw(0, 4)), base, k);
      end else begin
        if (action == 1) cfg_reset(4);
        while (jobs > 1) @(posedge clk_core);
        stop_traffic();
        wait_sent();
        quiesce(40000);
        check_home();
      end
    end
    traffic_stop = 1;
    wait_sent();
    quiesce(40000);
    check_home();
    check_counters();
  endtask


  // MAIN
  // Each test runs in a process of its own, which keeps the simulator's
  // generated functions small.
  bit test_start = 1'b0;
  bit test_done = 1'b0;

  initial begin wait (test_start); if (test_name == "workload") begin test_workload(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "overlap") begin test_overlap(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "reads") begin test_reads(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "naks") begin test_naks(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "replay") begin test_replay(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "faults") begin test_faults(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "resets") begin test_resets(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "regs") begin test_regs(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "random") begin test_random(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "counterexamples") begin test_counterexamples(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "repairs") begin test_repairs(); test_done = 1'b1; end end

  initial begin
    int runtime;
    u_host.latency = 100;
    u_host.ready_percent = 100;
    u_host.rng_state = 64'(seed) * 64'd7919;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    start_epoch();
    repeat (4) @(posedge cfg_clk);
    check_crc_vectors();
    if (!(test_name inside {"workload", "overlap", "reads", "naks", "replay", "faults", "resets", "regs", "random", "counterexamples", "repairs"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    test_start = 1'b1;
    wait (test_done);
    $display("SUMMARY test %s seed %0d: %0d writes, %0d statuses, %0d reads, %0d timed hits, %0d log and %0d home bursts, %0d cycles",
             test_name, seed, write_total, status_total, reads_done, hits_timed, log_bursts, home_bursts, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
