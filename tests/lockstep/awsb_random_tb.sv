module awsb_random_tb #(
  parameter int CT_DEPTH = 24
);

  timeunit 1ns;
  timeprecision 1ps;

  import awsb_tb_pkg::*;

  localparam real CORE_PERIOD = 0.909;
  localparam real CFG_PERIOD  = 10.0;
  localparam logic [33:0] WINDOW_BASE = 34'h0_0010_0000;

  localparam logic [7:0] REG_CTRL        = 8'h00;
  localparam logic [7:0] REG_LOG_BASE_LO = 8'h08;
  localparam logic [7:0] REG_LOG_BASE_HI = 8'h0C;
  localparam logic [7:0] REG_LOG_K       = 8'h10;
  localparam int         REG_COUNT       = 12;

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
  logic         m_axi_awready = 1'b0;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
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

  awsb_lockstep #(.CT_DEPTH(CT_DEPTH)) dut (.*);

  // RANDOM NUMBERS
  logic [63:0] rng_state = 64'd1;

  function automatic logic [63:0] draw_bits();
    rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
    return splitmix64(rng_state);
  endfunction

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    return low + int'(draw_bits() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(draw(0, 99)) < percent;
  endfunction

  function automatic int pick(int choices[]);
    return choices[draw(0, choices.size() - 1)];
  endfunction

  // KNOBS
  int seed = 1;
  int cycles = 20000;
  int latency_min;
  int latency_max;
  int aw_ready_percent;
  int w_ready_percent;
  int ar_ready_percent;
  bit w_early;                  // W beats may be taken ahead of their AW
  int b_error_permille;
  int r_error_permille;
  bit replay_errors;            // R errors also before the ports first open, which fail replay
  int st_ready_percent;
  int rsp_ready_percent;
  int gap_percent;
  int read_percent;
  int nak_percent;
  int max_count;
  int window;                   // lines that writes and reads fall in
  int log_k;                    // 9 only with short latency, because replay reads every slot
  int resets;
  int idle_percent;
  int flips;
  int reg_read_gap;             // mean cfg_clk cycles between register reads, 0 for none
  int cfg_resets;               // cfg resets alone, spread over the run
  int cfg_with_core_percent;    // core resets that have a cfg reset near or across them

  localparam int LATENCY_LOW  [6] = '{0, 0, 0, 1, 5, 0};
  localparam int LATENCY_HIGH [6] = '{0, 2, 10, 5, 60, 200};

  function automatic void draw_knobs();
    int range;
    range             = int'(draw(0, 5));
    latency_min       = LATENCY_LOW[range];
    latency_max       = LATENCY_HIGH[range];
    aw_ready_percent  = pick('{100, 80, 50, 20});
    w_ready_percent   = pick('{100, 80, 50, 20});
    ar_ready_percent  = pick('{100, 70, 30});
    w_early           = chance(40);
    b_error_permille  = pick('{0, 0, 0, 1, 5});
    r_error_permille  = pick('{0, 0, 1, 10});
    replay_errors     = chance(15);
    st_ready_percent  = pick('{100, 60, 20, 5});
    rsp_ready_percent = pick('{100, 60, 20, 5});
    gap_percent       = pick('{0, 0, 20, 60});
    read_percent      = pick('{0, 10, 30, 70});
    nak_percent       = pick('{0, 5, 30});
    max_count         = pick('{0, 3, 15, 15});
    window            = pick('{8, 32, 64, 256, 2048});
    log_k             = pick('{6, 6, 7, 9});
    if (latency_max > 10 && log_k > 7) log_k = 7;
    resets            = pick('{0, 0, 1, 3, 6});
    idle_percent      = pick('{0, 20, 50});
    flips             = pick('{0, 0, 1, 4});
    reg_read_gap      = pick('{0, 10, 30});
    cfg_resets            = pick('{0, 2, 4, 8});
    cfg_with_core_percent = pick('{0, 50, 100});
  endfunction

  // CLOCKS
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(CFG_PERIOD / 2.0) cfg_clk = !cfg_clk;

  longint cycle = 0;
  always @(posedge clk_core) cycle++;

  // HOST MEMORY
  // Memory keeps every beat that was taken, across core resets as well, so that replay finds the records.
  line_t memory [logic [33:0]];

  function automatic line_t read_memory(logic [33:0] line);
    return memory.exists(line) ? memory[line] : initial_line({line, 6'd0});
  endfunction

  // AXI SUBORDINATE
  typedef struct {
    logic [39:0] address;
    int          beats;
    int          first;             // number of its first W beat
    int          received;
    longint      due;
    logic [1:0]  resp;
  } burst_t;

  typedef struct {
    logic [39:0] address;
    int          beats;
    int          sent;
    longint      due;
    logic [1:0]  resp;
  } read_t;

  burst_t      bursts [$];
  read_t       reads [$];
  line_t       early_data [int];
  logic [63:0] early_strobe [int];
  int          beats_taken = 0;
  int          beats_claimed = 0;
  longint      last_b_due = 0;
  longint      last_r_due = 0;
  int          b_errors = 0;
  int          r_errors = 0;
  bit          opened = 1'b0;

  function automatic longint draw_due(longint last_due);
    longint due;
    due = cycle + longint'(draw(latency_min, latency_max));
    return due < last_due ? last_due : due;
  endfunction

  function automatic void take_beat(int number, line_t data, logic [63:0] strobe);
    foreach (bursts[index]) begin
      if (number >= bursts[index].first && number < bursts[index].first + bursts[index].beats) begin
        logic [33:0] line;
        line = 34'(bursts[index].address[39:6] + 34'(number - bursts[index].first));
        memory[line] = merge_line(read_memory(line), data, strobe);
        bursts[index].received++;
        if (bursts[index].received == bursts[index].beats) begin
          bursts[index].due = draw_due(last_b_due);
          last_b_due = bursts[index].due;
        end
        return;
      end
    end
    early_data[number] = data;
    early_strobe[number] = strobe;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      bursts.delete();
      reads.delete();
      early_data.delete();
      early_strobe.delete();
      beats_taken = 0;
      beats_claimed = 0;
      last_b_due = 0;
      last_r_due = 0;
      opened = 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready  <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_bvalid  <= 1'b0;
      m_axi_rvalid  <= 1'b0;
      m_axi_rlast   <= 1'b0;
    end else begin
      if (in_ready) opened = 1'b1;

      // AW
      if (m_axi_awvalid && m_axi_awready) begin
        burst_t burst;
        burst.address  = m_axi_awaddr;
        burst.beats    = int'(m_axi_awlen) + 1;
        burst.first    = beats_claimed;
        burst.received = 0;
        burst.due      = -1;
        burst.resp     = int'(draw(0, 999)) < b_error_permille ? 2'b10 : 2'b00;
        if (burst.resp != 2'b00) b_errors++;
        beats_claimed += burst.beats;
        bursts.push_back(burst);
        for (int number = burst.first; number < beats_claimed; number++) begin
          if (early_data.exists(number)) begin
            take_beat(number, early_data[number], early_strobe[number]);
            early_data.delete(number);
            early_strobe.delete(number);
          end
        end
      end

      // W
      if (m_axi_wvalid && m_axi_wready) begin
        take_beat(beats_taken, m_axi_wdata, m_axi_wstrb);
        beats_taken++;
      end

      // B
      if (m_axi_bvalid && m_axi_bready) void'(bursts.pop_front());
      if (!m_axi_bvalid || m_axi_bready) begin
        if (bursts.size() > 0 && bursts[0].received == bursts[0].beats && cycle >= bursts[0].due) begin
          m_axi_bvalid <= 1'b1;
          m_axi_bresp  <= bursts[0].resp;
        end else begin
          m_axi_bvalid <= 1'b0;
        end
      end

      // AR
      if (m_axi_arvalid && m_axi_arready) begin
        read_t request;
        request.address = m_axi_araddr;
        request.beats   = int'(m_axi_arlen) + 1;
        request.sent    = 0;
        request.due     = draw_due(last_r_due);
        request.resp    = (opened || replay_errors) && int'(draw(0, 999)) < r_error_permille ? 2'b10 : 2'b00;
        if (request.resp != 2'b00) r_errors++;
        last_r_due = request.due;
        reads.push_back(request);
      end

      // R
      if (m_axi_rvalid && m_axi_rready) begin
        reads[0].sent++;
        if (reads[0].sent == reads[0].beats) void'(reads.pop_front());
      end
      if (!m_axi_rvalid || m_axi_rready) begin
        if (reads.size() > 0 && cycle >= reads[0].due) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rdata  <= read_memory(34'(reads[0].address[39:6] + 34'(reads[0].sent)));
          m_axi_rresp  <= reads[0].resp;
          m_axi_rlast  <= reads[0].sent + 1 == reads[0].beats;
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rlast  <= 1'b0;
        end
      end

      // READY
      m_axi_awready <= chance(aw_ready_percent);
      m_axi_arready <= chance(ar_ready_percent);
      if (w_early) m_axi_wready <= beats_taken - beats_claimed < 40 && chance(w_ready_percent);
      else m_axi_wready <= beats_taken < beats_claimed && chance(w_ready_percent);
    end
  end

  // INGRESS
  bit          traffic = 1'b0;
  bit          idle = 1'b0;
  line_t       write_lines [16];
  logic [33:0] write_address;
  logic [3:0]  write_count;
  logic [7:0]  write_tag;
  logic [31:0] write_crc;
  int          beats_left = 0;
  int          beat = 0;
  int          writes = 0;

  // One write in 200 ends at the top of the address space, and some of those run past it.
  function automatic void new_write();
    logic [31:0] crc;
    write_count = 4'(draw(0, max_count));
    if (draw(0, 199) == 0) write_address = 34'h3_FFFF_FFFF - 34'(draw(0, 3));
    else write_address = WINDOW_BASE + 34'(draw(0, window - 1));
    write_tag = 8'(draw(0, 255));
    crc = 32'd0;
    for (int line = 0; line <= int'(write_count); line++) begin
      write_lines[line] = pattern_line(draw_bits());
      crc = crc_line(crc, write_lines[line]);
    end
    write_crc = chance(nak_percent) ? crc ^ 32'h1 : crc;
    beats_left = int'(write_count) + 1;
    beat = 0;
  endfunction

  // The header fields carry noise on every beat but the first, where the block must ignore them.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
      beats_left = 0;
    end else begin
      if (in_valid && in_ready) begin
        beat++;
        beats_left--;
        if (beats_left == 0) writes++;
      end
      if (!in_valid || in_ready) begin
        if (beats_left == 0 && traffic && !idle && chance(100 - gap_percent)) new_write();
        if (beats_left > 0 && chance(100 - gap_percent)) begin
          in_valid <= 1'b1;
          in_first <= beat == 0;
          in_last  <= beats_left == 1;
          in_data  <= write_lines[beat];
          in_addr  <= beat == 0 ? write_address : 34'(draw_bits());
          in_count <= beat == 0 ? write_count : 4'(draw(0, 15));
          in_tag   <= beat == 0 ? write_tag : 8'(draw(0, 255));
          in_crc   <= beat == 0 ? write_crc : 32'(draw_bits());
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  // STATUS AND READS
  int statuses = 0;
  int naks = 0;
  int read_requests = 0;
  int responses = 0;
  int response_errors = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rd_req_valid <= 1'b0;
      st_ready     <= 1'b0;
      rd_rsp_ready <= 1'b0;
    end else begin
      if (st_valid && st_ready) begin
        statuses++;
        if (st_nak) naks++;
      end
      if (rd_rsp_valid && rd_rsp_ready) begin
        responses++;
        if (rd_rsp_err) response_errors++;
      end
      if (rd_req_valid && rd_req_ready) read_requests++;
      if (!rd_req_valid || rd_req_ready) begin
        if (traffic && !idle && chance(read_percent)) begin
          rd_req_valid <= 1'b1;
          rd_req_addr  <= WINDOW_BASE + 34'(draw(0, window + 15));
          rd_req_tag   <= 8'(draw(0, 255));
        end else begin
          rd_req_valid <= 1'b0;
        end
      end
      st_ready     <= chance(st_ready_percent);
      rd_rsp_ready <= chance(rsp_ready_percent);
    end
  end

  // IDLE STRETCHES
  // Long idle stretches leave the clock gates closed for thousands of cycles.
  initial begin
    forever begin
      repeat (200) @(posedge clk_core);
      if (idle_percent > 0 && chance(idle_percent)) begin
        idle = 1'b1;
        repeat (int'(draw(100, 1500))) @(posedge clk_core);
        idle = 1'b0;
      end
    end
  end

  // REGISTER PORT
  semaphore register_port = new(1);
  int       register_reads = 0;
  int       register_cuts = 0;

  // A cfg reset drops reg_ack, and software cannot tell whether the core performed the access. Half the
  // accesses so cut drop reg_req and repeat the access after the reset, and the others hold reg_req through
  // it, which the block takes as a new access.
  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data);
    bit done;
    register_port.get(1);
    do begin
      bit hold;
      done = 1'b1;
      hold = chance(50);
      wait (rst_cfg_n === 1'b1);
      @(posedge cfg_clk);
      reg_write <= write;
      reg_addr  <= address;
      reg_wdata <= data;
      reg_req   <= 1'b1;
      while (reg_ack !== 1'b1 && done) begin
        @(posedge cfg_clk);
        if (rst_cfg_n !== 1'b1) begin
          register_cuts++;
          if (hold) wait (rst_cfg_n === 1'b1);
          else done = 1'b0;
        end
      end
      reg_req <= 1'b0;
      while (reg_ack !== 1'b0) @(posedge cfg_clk);
    end while (!done);
    register_port.put(1);
  endtask

  task automatic enable_block();
    register_access(1'b1, REG_LOG_BASE_LO, 32'hF000_0000);
    register_access(1'b1, REG_LOG_BASE_HI, 32'h0000_00E0);
    register_access(1'b1, REG_LOG_K, 32'(log_k));
    register_access(1'b1, REG_CTRL, 32'd1);
  endtask

  // Reads of every register while traffic runs
  initial begin
    wait (traffic);
    if (reg_read_gap > 0) forever begin
      repeat (int'(draw(1, 2 * reg_read_gap))) @(posedge cfg_clk);
      if (rst_core_n === 1'b1) begin
        register_access(1'b0, 8'(4 * draw(0, REG_COUNT - 1)), 32'd0);
        register_reads++;
      end
    end
  end

  // BIT FLIPS
  // A flip that no read has taken within 2,000 cycles is withdrawn, so that the next one can be armed.
  int flips_armed = 0;

  initial begin
    wait (traffic);
    for (int flip = 0; flip < flips; flip++) begin
      repeat (int'(draw(1, 2 * cycles / (flips + 1)))) @(posedge clk_core);
      if (draw(0, 1) == 1) begin
        awsb_fault_pkg::flip_path = $sformatf("u_banks.u_data_%0d_%0d.u_macro", draw(0, 3), draw(0, 3));
      end else begin
        awsb_fault_pkg::flip_path = $sformatf("u_banks.u_crc_%0d.u_macro", draw(0, 3));
      end
      awsb_fault_pkg::flip_address = draw(0, 7);
      awsb_fault_pkg::flip_bit = draw(0, 31);
      awsb_fault_pkg::flip_armed = 1'b1;
      flips_armed++;
      repeat (2000) begin
        @(posedge clk_core);
        if (!awsb_fault_pkg::flip_armed) break;
      end
      awsb_fault_pkg::flip_armed = 1'b0;
    end
  end

  // CFG RESETS
  // Assertion and release fall a quarter clk_core period after a clk_core edge. That is never a cfg_clk edge,
  // so neither design sees the reset and a clock edge in one time step. The low time is at least the
  // interface's 4 cfg_clk cycles.
  semaphore cfg_reset_owner = new(1);
  int       cfg_resets_done = 0;
  int       cfg_resets_cut = 0;        // of those, begun while reg_req was high
  int       cfg_resets_across = 0;     // of those, overlapping a core reset
  bit       core_reset_seen;

  always @(posedge clk_core) if (rst_cfg_n === 1'b0 && rst_core_n === 1'b0) core_reset_seen = 1'b1;

  task automatic cfg_reset_pulse();
    @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
    if (reg_req === 1'b1) cfg_resets_cut++;
    core_reset_seen = rst_core_n === 1'b0;
    rst_cfg_n = 1'b0;
    #(CFG_PERIOD * real'(pick('{4, 4, 5, 7, 12})));
    @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
    rst_cfg_n = 1'b1;
    cfg_resets_done++;
    if (core_reset_seen) cfg_resets_across++;
  endtask

  // Alone, most of them once a register access is under way
  initial begin
    wait (traffic);
    for (int index = 0; index < cfg_resets; index++) begin
      repeat (int'(draw(1, 2 * cycles / (cfg_resets + 1)))) @(posedge clk_core);
      if (chance(70)) begin
        for (int waited = 0; waited < 2000 && reg_req !== 1'b1; waited++) @(posedge clk_core);
        repeat (int'(draw(0, 12))) @(posedge cfg_clk);
      end
      cfg_reset_owner.get(1);
      cfg_reset_pulse();
      cfg_reset_owner.put(1);
    end
  end

  // Near or across a core reset, starting up to lead clk_core cycles before or after it
  task automatic cfg_reset_near_core(int lead);
    if (cfg_reset_owner.try_get(1)) begin
      repeat (lead) @(posedge clk_core);
      cfg_reset_pulse();
      cfg_reset_owner.put(1);
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    rng_state = 64'(seed) * 64'd104729;
    draw_knobs();
    $display("KNOBS seed %0d depth %0d: latency %0d to %0d, ready percent AW %0d W %0d AR %0d status %0d response %0d",
             seed, CT_DEPTH, latency_min, latency_max, aw_ready_percent, w_ready_percent, ar_ready_percent,
             st_ready_percent, rsp_ready_percent);
    $display("KNOBS W %s AW, errors per mille B %0d R %0d%s",
             w_early ? "may lead" : "follows", b_error_permille, r_error_permille,
             replay_errors ? " (in replay too)" : "");
    $display("KNOBS percent gaps %0d reads %0d NAKs %0d, up to %0d lines, window %0d lines, K %0d",
             gap_percent, read_percent, nak_percent, max_count + 1, window, 1 << log_k);
    $display("KNOBS resets %0d, idle %0d percent, %0d flips, register reads about every %0d cfg_clk cycles",
             resets, idle_percent, flips, reg_read_gap);
    $display("KNOBS cfg resets %0d alone, near %0d percent of the core resets", cfg_resets, cfg_with_core_percent);

    repeat (8) @(posedge cfg_clk);
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    enable_block();
    traffic = 1'b1;

    // Core resets at even spacing, each with its own short length. One with a cfg reset near it may be
    // long enough to hold the whole cfg reset.
    for (int span = 0; span <= resets; span++) begin
      repeat (cycles / (resets + 1)) @(posedge clk_core);
      if (span < resets) begin
        int length;
        int lead;
        traffic = 1'b0;
        repeat (int'(draw(0, 40))) @(posedge clk_core);
        length = 4 + int'(draw(0, 6));
        if (chance(cfg_with_core_percent)) begin
          length = pick('{4, 10, 60, 120});
          lead = int'(draw(0, 100));
          if (chance(50)) begin
            fork cfg_reset_near_core(0); join_none
            repeat (lead) @(posedge clk_core);
          end else begin
            fork cfg_reset_near_core(lead); join_none
          end
        end
        rst_core_n <= 1'b0;
        repeat (length) @(posedge clk_core);
        rst_core_n <= 1'b1;
        enable_block();
        traffic = 1'b1;
      end
    end

    traffic = 1'b0;
    repeat (3000) @(posedge clk_core);
    $display("RANDOM seed %0d: %0d writes, %0d statuses (%0d NAKs), %0d reads, %0d responses (%0d errors)",
             seed, writes, statuses, naks, read_requests, responses, response_errors);
    $display("RANDOM seed %0d: %0d B and %0d R errors, %0d flips armed and %0d taken, %0d register reads, %0d cycles",
             seed, b_errors, r_errors, flips_armed, awsb_fault_pkg::flip_done, register_reads, cycle);
    $display("RANDOM seed %0d: %0d core resets, %0d cfg resets (%0d begun in a register access, %0d across a core reset), %0d accesses cut",
             seed, resets, cfg_resets_done, cfg_resets_cut, cfg_resets_across, register_cuts);
    $finish;
  end

endmodule
