`timescale 1ns/1ps
module awsb_scan_tb;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 8192;

  // PORTS
  logic         clk_core = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  awsb dut (.*);

  // CLOCKS
  // Both clocks run at 10 ns in phase, as the tester drives them in shift mode.
  always #5 clk_core = ~clk_core;
  always #5 cfg_clk = ~cfg_clk;

  // SHIFT
  // A bit goes in at the falling edge and is taken at the next rising edge. scan_out is read at
  // the falling edge too, so a chain of N flops shows a bit N falling edges after it went in.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "+pattern= and +cycles= are needed");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "at most %0d cycles", MAX_CYCLES);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      $display("SCAN_OUT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SCAN_DONE");
    $finish;
  end

endmodule
