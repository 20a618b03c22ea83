`timescale 1ns/100fs
module awsb_xcheck_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real CFG_PERIOD  = 10.0;
  localparam int  RESET_CYCLES = 4;      // minimum length of each reset
  localparam int  IDLE_CYCLES = 400;
  localparam int  TAIL_CYCLES = 200;
  localparam logic [7:0] REG_LOG_K = 8'h10;

  // PORTS
  // Inputs that a valid or request qualifies are X while it is low, so that an output which
  // takes them without their valid shows up.
  logic         clk_core = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_first = 1'bx;
  logic         in_last = 1'bx;
  logic [511:0] in_data = 'x;
  logic [33:0]  in_addr = 'x;
  logic [3:0]   in_count = 'x;
  logic [7:0]   in_tag = 'x;
  logic [31:0]  in_crc = 'x;
  logic         st_valid;
  logic         st_ready = 1'b1;
  logic [7:0]   st_tag;
  logic         st_nak;
  logic         rd_req_valid = 1'b0;
  logic         rd_req_ready;
  logic [33:0]  rd_req_addr = 'x;
  logic [7:0]   rd_req_tag = 'x;
  logic         rd_rsp_valid;
  logic         rd_rsp_ready = 1'b1;
  logic [511:0] rd_rsp_data;
  logic [7:0]   rd_rsp_tag;
  logic         rd_rsp_err;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp = 'x;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata = 'x;
  logic [1:0]   m_axi_rresp = 'x;
  logic         m_axi_rlast = 1'bx;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'bx;
  logic [7:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  awsb dut (.*);

  // CLOCKS
  // The first cfg_clk edge comes early in the core reset, to reset cfg_req before the core side last samples
  // it in reset. Its power-up value would reach both the request synchronizer and stale, and four states
  // cannot tell that the two are equal where they meet at acc_valid.
  localparam real CFG_FIRST_EDGE = 0.5;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(CFG_FIRST_EDGE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // CHECKS
  int  unknowns = 0;
  bit  core_checked = 1'b0;
  bit  cfg_checked = 1'b0;
  longint core_samples = 0;
  longint cfg_samples = 0;

  int  unknown_samples [string];

  // The first unknown sample of each output is printed, and the count at the end.
  function automatic void check(string name, logic [511:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        $display("XCHECK unknown %s = %0h at %0.3f ns", name, value, $realtime);
      end
      unknown_samples[name]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      check("in_ready", in_ready);
      check("st_valid", st_valid);
      check("st_tag", st_tag);
      check("st_nak", st_nak);
      check("rd_req_ready", rd_req_ready);
      check("rd_rsp_valid", rd_rsp_valid);
      check("rd_rsp_err", rd_rsp_err);
      check("rd_rsp_tag", rd_rsp_tag);
      check("m_axi_awvalid", m_axi_awvalid);
      check("m_axi_awaddr", m_axi_awaddr);
      check("m_axi_awlen", m_axi_awlen);
      check("m_axi_wvalid", m_axi_wvalid);
      check("m_axi_wstrb", m_axi_wstrb);
      check("m_axi_wlast", m_axi_wlast);
      check("m_axi_bready", m_axi_bready);
      check("m_axi_arvalid", m_axi_arvalid);
      check("m_axi_araddr", m_axi_araddr);
      check("m_axi_arlen", m_axi_arlen);
      check("m_axi_rready", m_axi_rready);
      check("scan_out", scan_out);

      // Data buses
      if (rd_rsp_valid !== 1'b0) check("rd_rsp_data", rd_rsp_data);
      if (m_axi_wvalid !== 1'b0) check("m_axi_wdata", m_axi_wdata);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checked) begin
      cfg_samples++;
      check("reg_ack", reg_ack);
      check("reg_rdata", reg_rdata);
    end
  end

  // RESETS
  // Both resets fall together shortly after time zero, so that the synchronizers see the
  // asynchronous assertion before the first clock edge. Each is released after exactly its
  // minimum length.
  localparam real RESET_START = 0.1;

  initial begin
    #(RESET_START);
    rst_core_n = 1'b0;
    #(RESET_CYCLES * CORE_PERIOD);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    core_checked = 1'b1;
  end

  initial begin
    #(RESET_START);
    rst_cfg_n = 1'b0;
    #(RESET_CYCLES * CFG_PERIOD);
    rst_cfg_n = 1'b1;
    @(posedge cfg_clk);
    cfg_checked = 1'b1;
  end

  // IDLE AND ONE REGISTER READ
  logic [31:0] value;

  initial begin
    wait (core_checked && cfg_checked);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr = REG_LOG_K;
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
        @(negedge cfg_clk);
        value = reg_rdata;
        reg_req = 1'b0;
        reg_write = 1'bx;
        reg_addr = 'x;
        wait (reg_ack === 1'b0);
      end
      begin
        repeat (50) @(posedge cfg_clk);
        $display("XCHECK register read of LOG_K not acknowledged within 50 cfg_clk cycles");
        unknowns++;
      end
    join_any
    disable fork;
    if (value !== 32'd7) begin
      $display("XCHECK LOG_K reads %h, expected 00000007", value);
      unknowns++;
    end

    repeat (TAIL_CYCLES) @(posedge clk_core);
    if (unknowns == 0) begin
      $display("XCHECK PASS %0d clk_core and %0d cfg_clk samples", core_samples, cfg_samples);
    end else begin
      foreach (unknown_samples[name]) begin
        $display("XCHECK %s unknown in %0d samples", name, unknown_samples[name]);
      end
      $error("XCHECK FAIL %0d unknown samples or errors", unknowns);
    end
    $finish;
  end

endmodule
