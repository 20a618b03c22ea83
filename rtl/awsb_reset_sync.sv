// Reset synchronizer with asynchronous assertion and synchronous release.
module awsb_reset_sync #(
  parameter bit AXI_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic axi_rst_n     // copy for the AXI handshake outputs
);

  // RELEASE CHAIN
  // These flops are the only asynchronous-reset flops of the design. The AXI
  // outputs at the east edge get a release chain of their own, since the
  // reset's fan-out tree left them no time at 833 ps. The two chains may
  // release a cycle apart. The five handshake registers behind the gating
  // are reset by rst_n and still low in the first cycle after either
  // release, so each gated value, and every use of it, is the same then.
  logic meta;
  logic settled;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta    <= 1'b0;
      settled <= 1'b0;
    end else begin
      meta    <= 1'b1;
      settled <= meta;
    end
  end

  // OUTPUT AND SCAN BYPASS
  // The bypass is built from kit cells that synthesis keeps. Folded into the
  // loads' logic, it let the raw reset reach the flops past the chain.
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_bypass_select (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_async_n),
    .B1 (scan_mode_n),
    .B2 (settled),
    .Y  (rst_n)
  );

  if (AXI_COPY) begin : g_axi_copy
    logic meta_axi;
    logic settled_axi;

    always_ff @(posedge clk or negedge rst_async_n) begin
      if (!rst_async_n) begin
        meta_axi    <= 1'b0;
        settled_axi <= 1'b0;
      end else begin
        meta_axi    <= 1'b1;
        settled_axi <= meta_axi;
      end
    end

    AO22x1_ASAP7_75t_L u_axi_bypass (
      .A1 (scan_mode),
      .A2 (rst_async_n),
      .B1 (scan_mode_n),
      .B2 (settled_axi),
      .Y  (axi_rst_n)
    );
  end else begin : g_no_axi_copy
    assign axi_rst_n = rst_n;
  end

endmodule
