module awsb_lockstep #(
  parameter int CT_DEPTH = 24
) (
  input  logic         clk_core,
  input  logic         cfg_clk,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [511:0] in_data,
  input  logic [33:0]  in_addr,
  input  logic [3:0]   in_count,
  input  logic [7:0]   in_tag,
  input  logic [31:0]  in_crc,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [7:0]   st_tag,
  output logic         st_nak,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [33:0]  rd_req_addr,
  input  logic [7:0]   rd_req_tag,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [511:0] rd_rsp_data,
  output logic [7:0]   rd_rsp_tag,
  output logic         rd_rsp_err,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // CURRENT RTL
  awsb #(.CT_DEPTH(CT_DEPTH)) u_current (.*);

  // RELEASE 1.0
  logic         release_in_ready;
  logic         release_st_valid;
  logic [7:0]   release_st_tag;
  logic         release_st_nak;
  logic         release_rd_req_ready;
  logic         release_rd_rsp_valid;
  logic [511:0] release_rd_rsp_data;
  logic [7:0]   release_rd_rsp_tag;
  logic         release_rd_rsp_err;
  logic         release_m_axi_awvalid;
  logic [39:0]  release_m_axi_awaddr;
  logic [7:0]   release_m_axi_awlen;
  logic         release_m_axi_wvalid;
  logic [511:0] release_m_axi_wdata;
  logic [63:0]  release_m_axi_wstrb;
  logic         release_m_axi_wlast;
  logic         release_m_axi_bready;
  logic         release_m_axi_arvalid;
  logic [39:0]  release_m_axi_araddr;
  logic [7:0]   release_m_axi_arlen;
  logic         release_m_axi_rready;
  logic         release_reg_ack;
  logic [31:0]  release_reg_rdata;
  logic [11:0]  release_scan_out;

  awsb_release #(.CT_DEPTH(CT_DEPTH)) u_release (
    .clk_core,
    .cfg_clk,
    .rst_core_n,
    .rst_cfg_n,
    .in_valid,
    .in_ready      (release_in_ready),
    .in_first,
    .in_last,
    .in_data,
    .in_addr,
    .in_count,
    .in_tag,
    .in_crc,
    .st_valid      (release_st_valid),
    .st_ready,
    .st_tag        (release_st_tag),
    .st_nak        (release_st_nak),
    .rd_req_valid,
    .rd_req_ready  (release_rd_req_ready),
    .rd_req_addr,
    .rd_req_tag,
    .rd_rsp_valid  (release_rd_rsp_valid),
    .rd_rsp_ready,
    .rd_rsp_data   (release_rd_rsp_data),
    .rd_rsp_tag    (release_rd_rsp_tag),
    .rd_rsp_err    (release_rd_rsp_err),
    .m_axi_awvalid (release_m_axi_awvalid),
    .m_axi_awready,
    .m_axi_awaddr  (release_m_axi_awaddr),
    .m_axi_awlen   (release_m_axi_awlen),
    .m_axi_wvalid  (release_m_axi_wvalid),
    .m_axi_wready,
    .m_axi_wdata   (release_m_axi_wdata),
    .m_axi_wstrb   (release_m_axi_wstrb),
    .m_axi_wlast   (release_m_axi_wlast),
    .m_axi_bvalid,
    .m_axi_bready  (release_m_axi_bready),
    .m_axi_bresp,
    .m_axi_arvalid (release_m_axi_arvalid),
    .m_axi_arready,
    .m_axi_araddr  (release_m_axi_araddr),
    .m_axi_arlen   (release_m_axi_arlen),
    .m_axi_rvalid,
    .m_axi_rready  (release_m_axi_rready),
    .m_axi_rdata,
    .m_axi_rresp,
    .m_axi_rlast,
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack       (release_reg_ack),
    .reg_rdata     (release_reg_rdata),
    .scan_en,
    .scan_mode,
    .scan_in,
    .scan_out      (release_scan_out)
  );

  // COMPARISON
  localparam int SHOWN = 5;              // failures printed in full for each check

  longint core_samples = 0;
  longint cfg_samples = 0;
  int     differences = 0;
  int     departures = 0;
  int     unknowns = 0;
  int     failures [string];             // failed samples by check

  function automatic bit count_failure(string check);
    if (!failures.exists(check)) failures[check] = 0;
    failures[check]++;
    return failures[check] <= SHOWN;
  endfunction

  function automatic void compare(string name, logic [511:0] current, logic [511:0] release_value);
    if (current !== release_value) begin
      differences++;
      if (count_failure({name, " differs"})) begin
        $error("LOCKSTEP %s differs at %0.3f ns: current %0h, release %0h", name, $realtime, current,
               release_value);
      end
    end
  endfunction

  // Where the interface fixes a value, the current RTL is held to it as well, since both designs could agree
  // on a wrong one.
  function automatic void compare_zero(string name, logic [511:0] current, logic [511:0] release_value);
    compare(name, current, release_value);
    if (current !== '0) begin
      departures++;
      if (count_failure({name, " is not 0"})) begin
        $error("LOCKSTEP %s is %0h at %0.3f ns, where the interface gives 0", name, current, $realtime);
      end
    end
  endfunction

  function automatic void known(string name, logic [511:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (count_failure({name, " unknown"})) begin
        $error("LOCKSTEP %s unknown at %0.3f ns: %0h", name, $realtime, value);
      end
    end
  endfunction

  // RESET EDGES
  // A side is compared from the first edge of its clock in reset, and its data outputs are held to 0 from
  // then on until the reset ends. Until then a random start state is not cleared, and the two designs may
  // differ legally. A reset that is low from time 0 never falls in the simulator, so the synchronizers assert
  // it only at the first edge, and that reset counts from the second.
  int core_reset_edges = 0;              // clk_core edges in the present core reset, saturating
  int cfg_reset_edges = 0;               // cfg_clk edges in the present cfg reset, saturating
  bit core_fell = 1'b0;
  bit cfg_fell = 1'b0;
  bit core_in_reset = 1'b0;              // from the first edge of a core reset to its end
  bit cfg_in_reset = 1'b0;
  bit core_defined = 1'b0;
  bit cfg_defined = 1'b0;

  always @(negedge rst_core_n) core_fell = 1'b1;
  always @(negedge rst_cfg_n) cfg_fell = 1'b1;

  always @(posedge rst_core_n) begin
    core_reset_edges = 0;
    core_fell = 1'b0;
    core_in_reset = 1'b0;
  end

  always @(posedge rst_cfg_n) begin
    cfg_reset_edges = 0;
    cfg_fell = 1'b0;
    cfg_in_reset = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      if (core_reset_edges < 2) core_reset_edges++;
      if (core_reset_edges >= (core_fell ? 1 : 2)) begin
        core_in_reset = 1'b1;
        core_defined = 1'b1;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (rst_cfg_n === 1'b0) begin
      if (cfg_reset_edges < 2) cfg_reset_edges++;
      if (cfg_reset_edges >= (cfg_fell ? 1 : 2)) begin
        cfg_in_reset = 1'b1;
        cfg_defined = 1'b1;
      end
    end
  end

  // CORE SIDE
  always @(negedge clk_core) begin
    if (core_defined) begin
      core_samples++;
      compare("in_ready", in_ready, release_in_ready);
      compare("st_valid", st_valid, release_st_valid);
      compare("rd_req_ready", rd_req_ready, release_rd_req_ready);
      compare("rd_rsp_valid", rd_rsp_valid, release_rd_rsp_valid);
      compare("m_axi_awvalid", m_axi_awvalid, release_m_axi_awvalid);
      compare("m_axi_wvalid", m_axi_wvalid, release_m_axi_wvalid);
      compare("m_axi_bready", m_axi_bready, release_m_axi_bready);
      compare("m_axi_arvalid", m_axi_arvalid, release_m_axi_arvalid);
      compare("m_axi_rready", m_axi_rready, release_m_axi_rready);

      // Payloads while their valid is high, and read data only without an error
      if (st_valid === 1'b1) begin
        compare("st_tag", st_tag, release_st_tag);
        compare("st_nak", st_nak, release_st_nak);
      end
      if (rd_rsp_valid === 1'b1) begin
        compare("rd_rsp_tag", rd_rsp_tag, release_rd_rsp_tag);
        compare("rd_rsp_err", rd_rsp_err, release_rd_rsp_err);
        if (rd_rsp_err === 1'b0) compare("rd_rsp_data", rd_rsp_data, release_rd_rsp_data);
      end
      if (m_axi_awvalid === 1'b1) begin
        compare("m_axi_awaddr", m_axi_awaddr, release_m_axi_awaddr);
        compare("m_axi_awlen", m_axi_awlen, release_m_axi_awlen);
      end
      if (m_axi_wvalid === 1'b1) begin
        compare("m_axi_wdata", m_axi_wdata, release_m_axi_wdata);
        compare("m_axi_wstrb", m_axi_wstrb, release_m_axi_wstrb);
        compare("m_axi_wlast", m_axi_wlast, release_m_axi_wlast);
      end
      if (m_axi_arvalid === 1'b1) begin
        compare("m_axi_araddr", m_axi_araddr, release_m_axi_araddr);
        compare("m_axi_arlen", m_axi_arlen, release_m_axi_arlen);
      end

      // Payloads in a core reset, from its first edge
      if (core_in_reset) begin
        compare_zero("st_tag in reset", st_tag, release_st_tag);
        compare_zero("st_nak in reset", st_nak, release_st_nak);
        compare_zero("rd_rsp_tag in reset", rd_rsp_tag, release_rd_rsp_tag);
        compare_zero("rd_rsp_err in reset", rd_rsp_err, release_rd_rsp_err);
        compare_zero("m_axi_awaddr in reset", m_axi_awaddr, release_m_axi_awaddr);
        compare_zero("m_axi_awlen in reset", m_axi_awlen, release_m_axi_awlen);
        compare_zero("m_axi_wstrb in reset", m_axi_wstrb, release_m_axi_wstrb);
        compare_zero("m_axi_wlast in reset", m_axi_wlast, release_m_axi_wlast);
        compare_zero("m_axi_araddr in reset", m_axi_araddr, release_m_axi_araddr);
        compare_zero("m_axi_arlen in reset", m_axi_arlen, release_m_axi_arlen);
      end
    end

    // Scan outputs are tied low in the RTL, from time 0.
    if (scan_en === 1'b0 && scan_mode === 1'b0) compare_zero("scan_out", scan_out, release_scan_out);
  end

  // CFG SIDE
  always @(negedge cfg_clk) begin
    if (cfg_defined) begin
      cfg_samples++;
      compare("reg_ack", reg_ack, release_reg_ack);
      if (reg_ack === 1'b1) compare("reg_rdata", reg_rdata, release_reg_rdata);
      if (cfg_in_reset) compare_zero("reg_rdata in reset", reg_rdata, release_reg_rdata);
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  // Checked from the first release of each reset on, since the outputs are unknown until then.
  bit core_started = 1'b0;
  bit cfg_started = 1'b0;

  always @(posedge clk_core) if (rst_core_n === 1'b1) core_started <= 1'b1;
  always @(posedge cfg_clk) if (rst_cfg_n === 1'b1) cfg_started <= 1'b1;

  always @(negedge clk_core) begin
    if (core_started) begin
      known("in_ready", in_ready);
      known("st_valid", st_valid);
      known("rd_req_ready", rd_req_ready);
      known("rd_rsp_valid", rd_rsp_valid);
      known("m_axi_awvalid", m_axi_awvalid);
      known("m_axi_wvalid", m_axi_wvalid);
      known("m_axi_bready", m_axi_bready);
      known("m_axi_arvalid", m_axi_arvalid);
      known("m_axi_rready", m_axi_rready);
      if (st_valid === 1'b1) known("st_tag, st_nak", {st_tag, st_nak});
      if (rd_rsp_valid === 1'b1) known("rd_rsp_tag, rd_rsp_err", {rd_rsp_tag, rd_rsp_err});
      if (m_axi_awvalid === 1'b1) known("m_axi_awaddr, m_axi_awlen", {m_axi_awaddr, m_axi_awlen});
      if (m_axi_wvalid === 1'b1) known("m_axi_wstrb, m_axi_wlast", {m_axi_wstrb, m_axi_wlast});
      if (m_axi_arvalid === 1'b1) known("m_axi_araddr, m_axi_arlen", {m_axi_araddr, m_axi_arlen});
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_started) known("reg_ack", reg_ack);
  end

  // SUMMARY
  final begin
    foreach (failures[check]) $display("FAILED %s: %0d samples", check, failures[check]);
    $display("LOCKSTEP %s %0d clk_core and %0d cfg_clk samples, %0d differences, %0d off the interface, %0d unknown control outputs",
             differences == 0 && departures == 0 && unknowns == 0 ? "PASS" : "FAIL", core_samples, cfg_samples,
             differences, departures, unknowns);
  end

endmodule
