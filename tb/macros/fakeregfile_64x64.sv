// Simulation model of the two-port register file macro fakeregfile_64x64.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // STORAGE
  // Masked bits are replaced on a write. A read of the word written at the
  // same edge returns the old word.
  logic [63:0] memory [64];
  string       instance_path;
  int          model_id;

  initial begin
    instance_path = $sformatf("%m");
    model_id = awsb_model_pkg::register_model(instance_path);
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      awsb_model_pkg::count_read(model_id);
      if (awsb_fault_pkg::take_flip(instance_path, 32'(raddr_in))) begin
        rdata_out <= memory[raddr_in] ^ (64'(1) << awsb_fault_pkg::flip_bit);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
