// Unit testbench of the line CRC and running CRC against reference vectors.
module tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // VECTORS
  localparam int MAX_ROWS = 8192;

  logic [579:0] rows [MAX_ROWS];   // flags, line, raw remainder, write CRC so far
  int           row_count;
  string        vector_file;
  int           seed;

  function automatic logic row_first(int row);
    return rows[row][576];
  endfunction

  function automatic logic [511:0] row_data(int row);
    return rows[row][575:64];
  endfunction

  function automatic logic [31:0] row_raw(int row);
    return rows[row][63:32];
  endfunction

  function automatic logic [31:0] row_running(int row);
    return rows[row][31:0];
  endfunction

  // DEVICES UNDER TEST
  logic         advance = 1'b0;
  logic         in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic         line_valid;
  logic         line_first = 1'b0;
  logic [31:0]  line_crc;
  logic [31:0]  write_crc;

  awsb_crc_line u_line (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (line_valid),
    .out_crc   (line_crc)
  );

  awsb_crc_run u_run (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .line_valid (line_valid && advance),
    .line_first (line_first),
    .line_crc   (line_crc),
    .crc        (write_crc)
  );

  // PIPELINE TRACKING
  int stage1_row = -1;
  int stage2_row = -1;
  int next_row = 0;
  int run_check_row = -1;
  int lines_checked = 0;
  int writes_checked = 0;
  int errors = 0;


  // STIMULUS AND CHECKS
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "crc_tb: no +vectors=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(vector_file, rows);
    row_count = 0;
    while (row_count < MAX_ROWS && rows[row_count][578] === 1'b1) begin
      row_count++;
    end
    if (row_count == 0) begin
      $fatal(1, "crc_tb: no vectors read from %s", vector_file);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (next_row < row_count || stage1_row >= 0 || stage2_row >= 0 || run_check_row >= 0) begin
      @(negedge clk);

      // running CRC after the line taken at the last edge
      if (run_check_row >= 0) begin
        if (write_crc !== row_running(run_check_row)) begin
          errors++;
          $error("crc_tb: running CRC mismatch at row %0d: got %08h, expected %08h",
                 run_check_row, write_crc, row_running(run_check_row));
        end
        if (rows[run_check_row][577]) begin
          writes_checked++;
        end
        run_check_row = -1;
      end

      // line remainder at the pipeline output
      if (line_valid !== (stage2_row >= 0)) begin
        errors++;
        $error("crc_tb: out_valid is %b, expected %b", line_valid, stage2_row >= 0);
      end else if (stage2_row >= 0 && line_crc !== row_raw(stage2_row)) begin
        errors++;
        $error("crc_tb: line CRC mismatch at row %0d: got %08h, expected %08h",
               stage2_row, line_crc, row_raw(stage2_row));
      end

      // next inputs, with random holds and bubbles
      advance = ($urandom_range(99) < 75);
      in_valid = (next_row < row_count) && ($urandom_range(99) < 85);
      in_data = in_valid ? row_data(next_row) : {16{$urandom()}};

      // what the coming edge does
      line_first = (stage2_row >= 0) ? row_first(stage2_row) : 1'b0;
      if (advance) begin
        if (stage2_row >= 0) begin
          run_check_row = stage2_row;
          lines_checked++;
        end
        stage2_row = stage1_row;
        stage1_row = in_valid ? next_row : -1;
        if (in_valid) begin
          next_row++;
        end
      end
    end

    if (lines_checked != row_count) begin
      errors++;
      $error("crc_tb: %0d of %0d lines checked", lines_checked, row_count);
    end
    $display("crc_tb: %0d lines and %0d writes checked, %0d errors", lines_checked, writes_checked, errors);
    $finish;
  end

endmodule
