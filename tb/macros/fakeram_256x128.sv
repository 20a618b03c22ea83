// Simulation model of the single-port SRAM macro fakeram_256x128.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // STORAGE
  // A write replaces the word and leaves rd_out as it was.
  logic [127:0] memory [256];
  string        instance_path;

  initial begin
    instance_path = $sformatf("%m");
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      if (awsb_fault_pkg::take_flip(instance_path, 32'(addr_in))) begin
        rd_out <= memory[addr_in] ^ (128'(1) << awsb_fault_pkg::flip_bit);
      end else if (awsb_model_pkg::take_word_flip(memory[addr_in])) begin
        rd_out <= memory[addr_in] ^ (128'(1) << awsb_model_pkg::word_bit);
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
