// Pointer table: the line pointers of every slot in two register files.
module awsb_ptr_table (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rh_ren,
  input  logic [6:0]  rh_raddr,
  input  logic        dr_ren,
  input  logic [6:0]  dr_raddr,
  output logic        dr_grant,
  input  logic        fr_ren,
  input  logic [6:0]  fr_raddr,
  output logic        fr_grant,
  output logic [63:0] rdata
);

  // READ PORT ARBITRATION
  // Read hits never wait, the drain comes next and line release last.
  logic       ren;
  logic [6:0] raddr;
  logic       upper_read;

  assign dr_grant = dr_ren && !rh_ren;
  assign fr_grant = fr_ren && !rh_ren && !dr_ren;
  assign ren      = rh_ren || dr_ren || fr_ren;
  assign raddr    = rh_ren ? rh_raddr : (dr_ren ? dr_raddr : fr_raddr);

  always_ff @(posedge clk) begin
    if (ren) begin
      upper_read <= raddr[6];
    end
  end

  // REGISTER FILES
  // Words 0 to 63 are in the lower file, words 64 to 127 in the upper one.
  logic [63:0] lower_rdata;
  logic [63:0] upper_rdata;

  awsb_rf_64x64 u_lower (
    .clk   (clk),
    .wen   (wen && !waddr[6]),
    .waddr (waddr[5:0]),
    .wdata (wdata),
    .ren   (ren && !raddr[6]),
    .raddr (raddr[5:0]),
    .rdata (lower_rdata)
  );

  awsb_rf_64x64 u_upper (
    .clk   (clk),
    .wen   (wen && waddr[6]),
    .waddr (waddr[5:0]),
    .wdata (wdata),
    .ren   (ren && raddr[6]),
    .raddr (raddr[5:0]),
    .rdata (upper_rdata)
  );

  assign rdata = upper_read ? upper_rdata : lower_rdata;

  // RULES
  // The unit has no reset input, so these properties run without disable iff.
  // Each read serves exactly one requester, and its half is selected in the next cycle.
  a_one_reader: assert property (@(posedge clk) ren |-> $onehot({rh_ren, dr_grant, fr_grant}));
  a_half_selected: assert property (@(posedge clk) ren |=> upper_read == $past(raddr[6]));

endmodule
