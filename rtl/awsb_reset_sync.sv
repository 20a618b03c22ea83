// Reset synchronizer with asynchronous assertion and synchronous release.
module awsb_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n
);

  // RELEASE CHAIN
  // These two flops are the only asynchronous-reset flops of the design.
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
  assign rst_n = scan_mode ? rst_async_n : settled;

endmodule
