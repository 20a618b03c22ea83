// Register file of the block in the core clock domain.
module awsb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        enable,
  output logic [39:12] log_base,
  output logic [4:0]  log_k,
  input  logic        cfg_locked,
  input  logic        st_open,
  input  logic        st_replay_running,
  input  logic        st_replay_done,
  input  logic        st_replay_err,
  input  logic        st_fatal,
  input  logic [47:0] seq_next,
  input  logic [47:0] watermark,
  input  logic        count_commit,
  input  logic        count_nak,
  input  logic        count_alloc_stall
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_CTRL         = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h04;
  localparam logic [7:0] ADDR_LOG_BASE_LO  = 8'h08;
  localparam logic [7:0] ADDR_LOG_BASE_HI  = 8'h0C;
  localparam logic [7:0] ADDR_LOG_K        = 8'h10;
  localparam logic [7:0] ADDR_SEQ_LO       = 8'h14;
  localparam logic [7:0] ADDR_SEQ_HI       = 8'h18;
  localparam logic [7:0] ADDR_WMARK_LO     = 8'h1C;
  localparam logic [7:0] ADDR_WMARK_HI     = 8'h20;
  localparam logic [7:0] ADDR_COMMITS      = 8'h24;
  localparam logic [7:0] ADDR_NAKS         = 8'h28;
  localparam logic [7:0] ADDR_ALLOC_STALLS = 8'h2C;

  // WRITE DECODE
  logic write_ctrl;
  logic write_base_lo;
  logic write_base_hi;
  logic write_k;
  logic k_in_range;

  assign write_ctrl    = acc_valid && acc_write && (acc_addr == ADDR_CTRL);
  assign write_base_lo = acc_valid && acc_write && (acc_addr == ADDR_LOG_BASE_LO) && !cfg_locked;
  assign write_base_hi = acc_valid && acc_write && (acc_addr == ADDR_LOG_BASE_HI) && !cfg_locked;
  assign k_in_range    = (acc_wdata[4:0] >= 5'd6) && (acc_wdata[4:0] <= 5'd20);
  assign write_k       = acc_valid && acc_write && (acc_addr == ADDR_LOG_K) && !cfg_locked && k_in_range;

  // CONTROL REGISTERS
  // CTRL and LOG_K are too narrow for a gate and keep their hold multiplexers.
  logic [31:12] base_low;
  logic [39:32] base_high;
  logic         base_low_clock;
  logic         base_high_clock;

  assign log_base = {base_high, base_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      log_k  <= 5'd7;
    end else begin
      if (write_ctrl) begin
        enable <= acc_wdata[0];
      end
      if (write_k) begin
        log_k <= acc_wdata[4:0];
      end
    end
  end

  awsb_clock_gate u_base_low_gate (
    .clk         (clk),
    .enable      (write_base_lo || !rst_n),
    .test_enable (scan_en),
    .gclk        (base_low_clock)
  );

  always_ff @(posedge base_low_clock) begin
    base_low <= !rst_n ? '0 : acc_wdata[31:12];
  end

  awsb_clock_gate u_base_high_gate (
    .clk         (clk),
    .enable      (write_base_hi || !rst_n),
    .test_enable (scan_en),
    .gclk        (base_high_clock)
  );

  always_ff @(posedge base_high_clock) begin
    base_high <= !rst_n ? '0 : acc_wdata[7:0];
  end

  // EVENT COUNTERS
  logic [31:0] commits;
  logic [31:0] naks;
  logic [31:0] alloc_stalls;
  logic        commits_clock;
  logic        naks_clock;
  logic        alloc_stalls_clock;

  awsb_clock_gate u_commits_gate (
    .clk         (clk),
    .enable      (count_commit || !rst_n),
    .test_enable (scan_en),
    .gclk        (commits_clock)
  );

  always_ff @(posedge commits_clock) begin
    commits <= !rst_n ? '0 : commits + 32'd1;
  end

  awsb_clock_gate u_naks_gate (
    .clk         (clk),
    .enable      (count_nak || !rst_n),
    .test_enable (scan_en),
    .gclk        (naks_clock)
  );

  always_ff @(posedge naks_clock) begin
    naks <= !rst_n ? '0 : naks + 32'd1;
  end

  awsb_clock_gate u_alloc_stalls_gate (
    .clk         (clk),
    .enable      (count_alloc_stall || !rst_n),
    .test_enable (scan_en),
    .gclk        (alloc_stalls_clock)
  );

  always_ff @(posedge alloc_stalls_clock) begin
    alloc_stalls <= !rst_n ? '0 : alloc_stalls + 32'd1;
  end

  // READ MUX
  always_comb begin
    acc_rdata = '0;
    case (acc_addr)
      ADDR_CTRL:         acc_rdata = {31'd0, enable};
      ADDR_STATUS:       acc_rdata = {27'd0, st_fatal, st_replay_err, st_replay_done, st_replay_running, st_open};
      ADDR_LOG_BASE_LO:  acc_rdata = {log_base[31:12], 12'd0};
      ADDR_LOG_BASE_HI:  acc_rdata = {24'd0, log_base[39:32]};
      ADDR_LOG_K:        acc_rdata = {27'd0, log_k};
      ADDR_SEQ_LO:       acc_rdata = seq_next[31:0];
      ADDR_SEQ_HI:       acc_rdata = {16'd0, seq_next[47:32]};
      ADDR_WMARK_LO:     acc_rdata = watermark[31:0];
      ADDR_WMARK_HI:     acc_rdata = {16'd0, watermark[47:32]};
      ADDR_COMMITS:      acc_rdata = commits;
      ADDR_NAKS:         acc_rdata = naks;
      ADDR_ALLOC_STALLS: acc_rdata = alloc_stalls;
      default:           acc_rdata = '0;
    endcase
  end

endmodule
