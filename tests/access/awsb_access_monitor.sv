// Macro access counter, run as a second top beside the testbench.
`ifndef ACCESS_DUT
`define ACCESS_DUT awsb_tb.dut
`endif

// One macro: reads, writes, reads not captured in the next cycle, and unknown controls.
module awsb_access_count #(
  parameter string KIND = "",
  parameter string NAME = ""
) (
  input logic       clk,
  input logic       running,     // core reset released
  input logic       traffic,     // a handshake at the ports in this cycle
  input logic [1:0] controls,    // enable and write enable as the macro sees them
  input logic       write,
  input logic       read,
  input logic       captured     // a capture register or consumer takes last cycle's read
);

  longint reads = 0;
  longint writes = 0;
  longint uncaptured = 0;
  longint unknown = 0;
  longint window_start [3];
  longint window_end [3];
  bit     seen = 1'b0;
  bit     read_before = 1'b0;

  always @(posedge clk) begin
    if (!seen && traffic === 1'b1) begin
      window_start = '{reads, writes, uncaptured};
    end

    if (running === 1'b1) begin
      if ($isunknown(controls) || (read_before && $isunknown(captured))) begin
        unknown++;
        if (unknown <= 5) begin
          $display("ACCESS unknown %s at %0t: controls %b captured %b", NAME, $time, controls, captured);
        end
      end else begin
        if (read_before && !captured) begin
          uncaptured++;
          if (uncaptured <= 5) begin
            $display("ACCESS uncaptured %s at %0t", NAME, $time);
          end
        end
        reads += longint'(read);
        writes += longint'(write);
      end
      read_before = read === 1'b1;
    end

    if (traffic === 1'b1) begin
      seen = 1'b1;
      window_end = '{reads, writes, uncaptured};
    end
  end

  final begin
    if (!seen) begin
      window_start = '{0, 0, 0};
      window_end = '{0, 0, 0};
    end
    $display("ACCESS macro %s kind %s reads %0d writes %0d uncaptured %0d unknown %0d window_reads %0d window_writes %0d window_uncaptured %0d",
             NAME, KIND, reads, writes, uncaptured, unknown, window_end[0] - window_start[0],
             window_end[1] - window_start[1], window_end[2] - window_start[2]);
  end

endmodule

// One event, over the whole run and over the traffic window.
module awsb_access_tally #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic traffic,
  input logic event_now
);

  longint total = 0;
  longint window_start = 0;
  longint window_end = 0;
  bit     seen = 1'b0;

  always @(posedge clk) begin
    if (!seen && traffic === 1'b1) begin
      window_start = total;
    end
    total += longint'(event_now === 1'b1);
    if (traffic === 1'b1) begin
      seen = 1'b1;
      window_end = total;
    end
  end

  final begin
    $display("ACCESS reader %s total %0d window %0d", NAME, total, window_end - window_start);
  end

endmodule

module awsb_access_monitor;

  logic clk;
  logic running;
  logic traffic;

  assign clk     = `ACCESS_DUT.clk_core;
  assign running = `ACCESS_DUT.rst_n;

  // TRAFFIC WINDOW
  assign traffic = (`ACCESS_DUT.in_valid && `ACCESS_DUT.in_ready)
                   || (`ACCESS_DUT.st_valid && `ACCESS_DUT.st_ready)
                   || (`ACCESS_DUT.rd_req_valid && `ACCESS_DUT.rd_req_ready)
                   || (`ACCESS_DUT.rd_rsp_valid && `ACCESS_DUT.rd_rsp_ready)
                   || (`ACCESS_DUT.m_axi_awvalid && `ACCESS_DUT.m_axi_awready)
                   || (`ACCESS_DUT.m_axi_wvalid && `ACCESS_DUT.m_axi_wready)
                   || (`ACCESS_DUT.m_axi_bvalid && `ACCESS_DUT.m_axi_bready)
                   || (`ACCESS_DUT.m_axi_arvalid && `ACCESS_DUT.m_axi_arready)
                   || (`ACCESS_DUT.m_axi_rvalid && `ACCESS_DUT.m_axi_rready);

  longint cycle = 0;
  longint first_traffic = -1;
  longint last_traffic = -1;

  always @(posedge clk) begin
    if (traffic === 1'b1) begin
      if (first_traffic < 0) begin
        first_traffic = cycle;
      end
      last_traffic = cycle;
    end
    cycle++;
  end

  final begin
    $display("ACCESS cycles %0d window %0d %0d", cycle, first_traffic, last_traffic);
  end

  // DATA AND CRC CAPTURE
  // A bank's read lands in the read-hit or drain channel register one cycle later.
  logic [3:0] bank_taken;
  logic [3:0] crc_taken;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      crc_taken[b]  = `ACCESS_DUT.u_banks.dr_read && `ACCESS_DUT.u_banks.dr_bank_read == 2'(b);
      bank_taken[b] = crc_taken[b] || (`ACCESS_DUT.u_banks.rh_read && `ACCESS_DUT.u_banks.rh_bank_read == 2'(b));
    end
  end

  // POINTER TABLE CAPTURE
  // The read port serves the read hit first, then the drain, then line release. Each takes its
  // word in the next cycle: the read in R2, the drain in pf_wait, line release in REL_WAIT.
  localparam logic [1:0] BY_NONE = 2'd0;
  localparam logic [1:0] BY_READ = 2'd1;
  localparam logic [1:0] BY_DRAIN = 2'd2;
  localparam logic [1:0] BY_RELEASE = 2'd3;

  logic [1:0] pointer_reader;
  logic       pointer_taken;

  always @(posedge clk) begin
    pointer_reader <= `ACCESS_DUT.u_ptr_table.rh_ren ? BY_READ
                      : `ACCESS_DUT.u_ptr_table.dr_ren ? BY_DRAIN
                      : `ACCESS_DUT.u_ptr_table.fr_ren ? BY_RELEASE : BY_NONE;
  end

  assign pointer_taken = (pointer_reader == BY_READ && `ACCESS_DUT.u_read.r2_valid)
                         || (pointer_reader == BY_DRAIN && `ACCESS_DUT.u_drain.pf_wait)
                         || (pointer_reader == BY_RELEASE && `ACCESS_DUT.u_alloc.rel_state == `ACCESS_DUT.u_alloc.REL_WAIT);

  // READS BY READER
  awsb_access_tally #(.NAME("pointer read_hit")) pointer_by_read (
    .clk       (clk),
    .traffic   (traffic),
    .event_now (`ACCESS_DUT.u_ptr_table.rh_ren)
  );

  awsb_access_tally #(.NAME("pointer drain")) pointer_by_drain (
    .clk       (clk),
    .traffic   (traffic),
    .event_now (`ACCESS_DUT.u_ptr_table.dr_grant)
  );

  // A drain word whose first field lies beyond the burst's lines is captured but feeds no beat.
  awsb_access_tally #(.NAME("pointer drain_beyond_lines")) pointer_beyond_lines (
    .clk       (clk),
    .traffic   (traffic),
    .event_now (`ACCESS_DUT.u_ptr_table.dr_grant && 5'd6 * 5'(`ACCESS_DUT.u_drain.pf_next) >= `ACCESS_DUT.u_drain.nx_lines)
  );

  awsb_access_tally #(.NAME("pointer release")) pointer_by_release (
    .clk       (clk),
    .traffic   (traffic),
    .event_now (`ACCESS_DUT.u_ptr_table.fr_grant)
  );

  awsb_access_tally #(.NAME("bank read_hit")) bank_by_read (
    .clk       (clk),
    .traffic   (traffic),
    .event_now (`ACCESS_DUT.u_banks.rh_valid)
  );

  awsb_access_tally #(.NAME("bank drain")) bank_by_drain (
    .clk       (clk),
    .traffic   (traffic),
    .event_now (`ACCESS_DUT.u_banks.dr_grant)
  );

  // MACROS
  `define ACCESS_DATA(b, s) \
    awsb_access_count #(.KIND("256x128"), .NAME(`"u_banks.u_data_``b``_``s`")) data_``b``_``s`` ( \
      .clk      (clk), \
      .running  (running), \
      .traffic  (traffic), \
      .controls ({`ACCESS_DUT.u_banks.u_data_``b``_``s``.u_macro.ce_in, `ACCESS_DUT.u_banks.u_data_``b``_``s``.u_macro.we_in}), \
      .write    (`ACCESS_DUT.u_banks.u_data_``b``_``s``.u_macro.ce_in && `ACCESS_DUT.u_banks.u_data_``b``_``s``.u_macro.we_in), \
      .read     (`ACCESS_DUT.u_banks.u_data_``b``_``s``.u_macro.ce_in && !`ACCESS_DUT.u_banks.u_data_``b``_``s``.u_macro.we_in), \
      .captured (bank_taken[b]) \
    );

  `define ACCESS_CRC(b) \
    awsb_access_count #(.KIND("256x32"), .NAME(`"u_banks.u_crc_``b`")) crc_``b`` ( \
      .clk      (clk), \
      .running  (running), \
      .traffic  (traffic), \
      .controls ({`ACCESS_DUT.u_banks.u_crc_``b``.u_macro.ce_in, `ACCESS_DUT.u_banks.u_crc_``b``.u_macro.we_in}), \
      .write    (`ACCESS_DUT.u_banks.u_crc_``b``.u_macro.ce_in && `ACCESS_DUT.u_banks.u_crc_``b``.u_macro.we_in), \
      .read     (`ACCESS_DUT.u_banks.u_crc_``b``.u_macro.ce_in && !`ACCESS_DUT.u_banks.u_crc_``b``.u_macro.we_in), \
      .captured (crc_taken[b]) \
    );

  `ACCESS_DATA(0, 0)
  `ACCESS_DATA(0, 1)
  `ACCESS_DATA(0, 2)
  `ACCESS_DATA(0, 3)
  `ACCESS_DATA(1, 0)
  `ACCESS_DATA(1, 1)
  `ACCESS_DATA(1, 2)
  `ACCESS_DATA(1, 3)
  `ACCESS_DATA(2, 0)
  `ACCESS_DATA(2, 1)
  `ACCESS_DATA(2, 2)
  `ACCESS_DATA(2, 3)
  `ACCESS_DATA(3, 0)
  `ACCESS_DATA(3, 1)
  `ACCESS_DATA(3, 2)
  `ACCESS_DATA(3, 3)

  `ACCESS_CRC(0)
  `ACCESS_CRC(1)
  `ACCESS_CRC(2)
  `ACCESS_CRC(3)

  awsb_access_count #(.KIND("64x64"), .NAME("u_ptr_table.u_lower")) pointer_lower (
    .clk      (clk),
    .running  (running),
    .traffic  (traffic),
    .controls ({`ACCESS_DUT.u_ptr_table.u_lower.u_macro.ren_in, `ACCESS_DUT.u_ptr_table.u_lower.u_macro.wen_in}),
    .write    (`ACCESS_DUT.u_ptr_table.u_lower.u_macro.wen_in),
    .read     (`ACCESS_DUT.u_ptr_table.u_lower.u_macro.ren_in),
    .captured (pointer_taken && !`ACCESS_DUT.u_ptr_table.upper_read)
  );

  awsb_access_count #(.KIND("64x64"), .NAME("u_ptr_table.u_upper")) pointer_upper (
    .clk      (clk),
    .running  (running),
    .traffic  (traffic),
    .controls ({`ACCESS_DUT.u_ptr_table.u_upper.u_macro.ren_in, `ACCESS_DUT.u_ptr_table.u_upper.u_macro.wen_in}),
    .write    (`ACCESS_DUT.u_ptr_table.u_upper.u_macro.wen_in),
    .read     (`ACCESS_DUT.u_ptr_table.u_upper.u_macro.ren_in),
    .captured (pointer_taken && `ACCESS_DUT.u_ptr_table.upper_read)
  );

  awsb_access_count #(.KIND("128x64"), .NAME("u_log_stage.u_ring")) log_ring (
    .clk      (clk),
    .running  (running),
    .traffic  (traffic),
    .controls ({`ACCESS_DUT.u_log_stage.u_ring.u_macro.ren_in, `ACCESS_DUT.u_log_stage.u_ring.u_macro.wen_in}),
    .write    (`ACCESS_DUT.u_log_stage.u_ring.u_macro.wen_in),
    .read     (`ACCESS_DUT.u_log_stage.u_ring.u_macro.ren_in),
    .captured (`ACCESS_DUT.u_drain.fetch_valid)
  );

endmodule
