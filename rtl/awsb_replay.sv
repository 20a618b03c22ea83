// Replay: scan of the log ring after a core reset and re-application of the records not yet complete.
module awsb_replay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [39:12] log_base,
  input  logic [4:0]   log_k,
  output logic         running,
  output logic         done,
  output logic         error,
  output logic         ar_valid,
  output logic [39:0]  ar_addr,
  output logic [7:0]   ar_len,
  input  logic         ar_ready,        // m_axi_arready
  input  logic         ar_take_ready,   // the read is taken if ar_ready is high
  input  logic         ar_take_wait,    // and if it is low
  input  logic         r_valid,
  input  logic [511:0] r_data,
  input  logic [1:0]   r_resp,
  output logic         feed_valid,
  output logic         feed_first,
  output logic         feed_last,
  output logic         feed_probe,
  output logic [33:0]  feed_addr,
  output logic [3:0]   feed_count,
  output logic [31:0]  feed_crc,
  input  logic         feed_take,
  input  logic         probe_valid,
  input  logic [31:0]  probe_crc,
  input  logic         chk_valid,
  input  logic         chk_nak,
  input  logic         fatal,
  input  logic         idle,
  output logic         end_req,
  output logic [47:0]  end_q,
  input  logic         end_done
);

  // CONSTANTS
  localparam logic [15:0] MAGIC = 16'hA75B;
  localparam logic [31:0] POLY  = 32'h82F63B78;
  localparam int          AR_OUTSTANDING = 4;

  // A valid header beat, with bits 511:480 zeroed, has one fixed raw line
  // remainder: the header CRC cancels the remainder of the 56 bytes before
  // it. RESIDUE is that remainder, taken from the all-zero header.
  function automatic logic [31:0] header_residue();
    logic [31:0] state;
    logic [31:0] header_crc;
    state = 32'hFFFFFFFF;
    for (int k = 0; k < 448; k++) begin
      state = state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
    end
    header_crc = ~state;
    state = '0;
    for (int k = 0; k < 512; k++) begin
      logic in_bit;
      in_bit = (k >= 448 && k < 480) ? header_crc[k - 448] : 1'b0;
      state = (state[0] ^ in_bit) ? ((state >> 1) ^ POLY) : (state >> 1);
    end
    return state;
  endfunction

  localparam logic [31:0] RESIDUE = header_residue();

  // STATE
  typedef enum logic [3:0] {
    WAIT_ENABLE,
    SCAN,
    SCAN_PROBE,
    SCAN_END,
    NEXT,
    HEADER,
    HEADER_PROBE,
    LINES_AR,
    LINES,
    CHECK,
    FINISH,
    CLOSE,
    DONE,
    FAILED
  } state_t;

  state_t      state;
  logic [20:0] scan_issued;
  logic [20:0] scan_seen;
  logic [2:0]  outstanding;
  logic [47:0] best_mark;
  logic [47:0] best_q;
  logic [47:0] want_q;
  logic        h_magic;
  logic [47:0] h_q;
  logic [47:0] h_mark;
  logic [33:0] h_home;
  logic [4:0]  h_lines;
  logic [4:0]  h_log_k;
  logic [31:0] h_crc;
  logic [4:0]  line_index;
  logic [20:0] ring_size;
  logic        r_error;
  logic        header_ok;
  logic        probe_seen;
  logic        probe_good;
  logic        mark_higher;   // h_mark > best_mark
  logic        q_higher;      // h_q > best_q
  logic        q_match;       // h_q == want_q
  logic [39:0] scan_addr;
  logic [39:0] want_addr;
  logic        want_fits;     // want_q <= best_q
  logic        want_settled;  // want_addr and want_fits follow want_q
  logic        scan_taken;    // a header read was taken in the last cycle
  logic        scan_step;
  logic        want_step;     // want_q moves at this edge
  logic        probe_done;
  logic        header_kept;
  logic        mark_load;
  logic        q_load;
  logic        header_load;
  logic        scan_addr_clock;
  logic        want_addr_clock;
  logic        issued_clock;
  logic        seen_clock;
  logic        mark_clock;
  logic        best_q_clock;
  logic        want_q_clock;
  logic        header_clock;

  assign ring_size = 21'd1 << log_k;
  assign r_error   = r_resp != 2'b00;
  assign header_ok = h_magic && probe_good;
  assign running   = state != WAIT_ENABLE && state != DONE && state != FAILED;
  assign done      = state == DONE;
  assign error     = state == FAILED;
  assign end_req   = state == CLOSE;
  assign end_q     = best_q;

  // Log slot byte address of record q.
  function automatic logic [39:0] slot_address(logic [47:0] q, logic [4:0] k, logic [39:12] base);
    logic [19:0] index;
    for (int i = 0; i < 20; i++) begin
      index[i] = q[i] && (5'(i) < k);
    end
    return {base, 12'd0} + {9'd0, index, 11'd0};
  endfunction

  // READ REQUESTS
  // Slot addresses are kept in registers. The scan address steps by one slot
  // per request, and the address of want_q is formed in the cycle after
  // want_q moves, which NEXT waits for.
  // The scan counts a request in the cycle after it is taken (scan_taken,
  // which loads with the state) and issues at most every other cycle, which
  // keeps arready off the counters' enables.
  assign scan_step = state == WAIT_ENABLE || scan_taken;

  awsb_clock_gate u_scan_addr_gate (
    .clk         (clk),
    .enable      (scan_step),
    .test_enable (scan_en),
    .gclk        (scan_addr_clock)
  );

  always_ff @(posedge scan_addr_clock) begin
    scan_addr <= (state == WAIT_ENABLE) ? {log_base, 12'd0} : scan_addr + 40'd2048;
  end

  // want_addr and want_fits load only in the cycle after want_q moves.
  // log_base and log_k cannot change then, since they are locked while
  // replay runs.
  awsb_clock_gate u_want_addr_gate (
    .clk         (clk),
    .enable      (!want_settled),
    .test_enable (scan_en),
    .gclk        (want_addr_clock)
  );

  always_ff @(posedge want_addr_clock) begin
    want_addr <= slot_address(want_q, log_k, log_base);
    want_fits <= want_q <= best_q;
  end

  always_comb begin
    ar_valid = 1'b0;
    ar_len   = 8'd0;
    ar_addr  = want_addr;
    if ((state == SCAN || state == SCAN_PROBE) && !scan_taken && scan_issued != ring_size
        && outstanding != 3'(AR_OUTSTANDING)) begin
      ar_valid = 1'b1;
      ar_addr  = scan_addr;
    end else if (state == NEXT && want_settled && want_fits) begin
      ar_valid = 1'b1;
    end else if (state == LINES_AR) begin
      ar_valid = 1'b1;
      ar_addr  = {want_addr[39:7], 1'b1, 6'd0};   // slots are 2 KB aligned
      ar_len   = 8'(h_lines) - 8'd1;
    end
  end

  // INGRESS FEED
  // Header beats go in as probes for their CRC. Data lines go in as one
  // replayed write with the header's home address, count and CRC.
  assign feed_valid = r_valid && (state == SCAN || state == HEADER || state == LINES);
  assign feed_probe = state != LINES;
  assign feed_first = line_index == 5'd0;
  assign feed_last  = line_index + 5'd1 == h_lines;
  assign feed_addr  = h_home;
  assign feed_count = 4'(h_lines - 5'd1);
  assign feed_crc   = h_crc;

  // PROBE RESULT
  // The header check is registered, so that the CRC compare does not reach
  // the sequence arithmetic in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_seen <= 1'b0;
    end else begin
      probe_seen <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    probe_good <= probe_crc == RESIDUE;
  end

  // The compares with the header fields are registered. The fields load at
  // the probe's feed and the probe result comes at least two cycles later.
  always_ff @(posedge clk) begin
    mark_higher <= h_mark > best_mark;
    q_higher    <= h_q > best_q;
    q_match     <= h_q == want_q;
  end

  // SEQUENCE
  // The next state and scan_taken are formed for both levels of ar_ready,
  // from the take that each level implies, and ar_ready picks one in kit
  // cells just ahead of the flops.
  function automatic state_t state_after(logic taken);
    state_t next;
    next = state;
    case (state)
      WAIT_ENABLE: begin
        if (enable) begin
          next = SCAN;
        end
      end
      SCAN: begin
        if (r_valid && r_error) begin
          next = FAILED;
        end else if (feed_take) begin
          next = SCAN_PROBE;
        end
      end
      SCAN_PROBE: begin
        if (probe_seen) begin
          if (header_ok && h_log_k != log_k) begin
            next = FAILED;
          end else begin
            next = (scan_seen + 21'd1 == ring_size) ? SCAN_END : SCAN;
          end
        end
      end
      SCAN_END: begin
        next = NEXT;
      end
      NEXT: begin
        if (!want_settled) begin
          next = NEXT;
        end else if (!want_fits) begin
          next = FINISH;
        end else if (taken) begin
          next = HEADER;
        end
      end
      HEADER: begin
        if (r_valid && r_error) begin
          next = FAILED;
        end else if (feed_take) begin
          next = HEADER_PROBE;
        end
      end
      HEADER_PROBE: begin
        if (probe_seen) begin
          if (!header_ok || !q_match || h_lines > 5'd16) begin
            next = FINISH;
          end else if (h_lines == 5'd0) begin
            next = NEXT;
          end else begin
            next = LINES_AR;
          end
        end
      end
      LINES_AR: begin
        if (taken) begin
          next = LINES;
        end
      end
      LINES: begin
        if (r_valid && r_error) begin
          next = FAILED;
        end else if (feed_take && feed_last) begin
          next = CHECK;
        end
      end
      CHECK: begin
        if (chk_valid) begin
          next = chk_nak ? FINISH : NEXT;
        end
      end
      FINISH: begin
        if (idle) begin
          next = CLOSE;
        end
      end
      CLOSE: begin
        if (end_done) begin
          next = DONE;
        end
      end
      default: begin
        next = state;
      end
    endcase

    // A B error on a replay burst ends replay, since the drain stops and
    // the records left would never complete.
    if (fatal && running) begin
      next = FAILED;
    end
    return next;
  endfunction

  state_t     state_wait;
  state_t     state_take;
  state_t     state_ready;
  state_t     state_not_ready;
  logic [3:0] state_next;
  logic       scanning;
  logic       scan_taken_next;

  always_comb begin
    state_wait      = state_after(1'b0);
    state_take      = state_after(1'b1);
    state_ready     = ar_take_ready ? state_take : state_wait;
    state_not_ready = ar_take_wait ? state_take : state_wait;
  end

  assign scanning = state == SCAN || state == SCAN_PROBE;

  // The reset goes in through both candidates, so that the select cell
  // drives the D pins with no reset gate behind them.
  awsb_late_select #(
    .WIDTH (5)
  ) u_state_next (
    .select    (ar_ready),
    .when_high (rst_n ? {ar_take_ready && scanning, state_ready} : {1'b0, WAIT_ENABLE}),
    .when_low  (rst_n ? {ar_take_wait && scanning, state_not_ready} : {1'b0, WAIT_ENABLE}),
    .value     ({scan_taken_next, state_next})
  );

  always_ff @(posedge clk) begin
    state      <= state_t'(state_next);
    scan_taken <= scan_taken_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(scan_taken)
                     - 3'(feed_take && state == SCAN);
    end
  end

  // SCAN COUNTS AND BEST HEADER
  assign probe_done  = state == SCAN_PROBE && probe_seen;
  assign header_kept = probe_done && header_ok && h_log_k == log_k;
  assign mark_load   = header_kept && mark_higher;
  assign q_load      = header_kept && q_higher;

  awsb_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (scan_taken || !rst_n),
    .test_enable (scan_en),
    .gclk        (issued_clock)
  );

  always_ff @(posedge issued_clock) begin
    scan_issued <= !rst_n ? '0 : scan_issued + 21'd1;
  end

  awsb_clock_gate u_seen_gate (
    .clk         (clk),
    .enable      (probe_done || !rst_n),
    .test_enable (scan_en),
    .gclk        (seen_clock)
  );

  always_ff @(posedge seen_clock) begin
    scan_seen <= !rst_n ? '0 : scan_seen + 21'd1;
  end

  awsb_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (mark_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (mark_clock)
  );

  always_ff @(posedge mark_clock) begin
    best_mark <= !rst_n ? '0 : h_mark;
  end

  awsb_clock_gate u_best_q_gate (
    .clk         (clk),
    .enable      (q_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (best_q_clock)
  );

  always_ff @(posedge best_q_clock) begin
    best_q <= !rst_n ? '0 : h_q;
  end

  // HEADER CAPTURE
  assign header_load = feed_take && feed_probe;

  awsb_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gclk        (header_clock)
  );

  always_ff @(posedge header_clock) begin
    h_magic <= r_data[63:48] == MAGIC && r_data[511:480] == 32'd0;
    h_q     <= r_data[47:0];
    h_home  <= r_data[97:64];
    h_lines <= r_data[104:100];
    h_log_k <= r_data[124:120];
    h_mark  <= r_data[175:128];
    h_crc   <= r_data[223:192];
  end

  // NEXT RECORD
  // The two sums are combined by AND-OR. Written as a choice, synthesis
  // puts one incrementer behind the state decode, a path over 100 ps longer.
  logic [47:0] mark_next;
  logic [47:0] want_next;
  logic        from_mark;

  assign want_step = state == SCAN_END || (state == HEADER_PROBE && probe_seen && h_lines == 5'd0)
                     || (state == CHECK && chk_valid);
  assign from_mark = state == SCAN_END;
  assign mark_next = best_mark + 48'd1;
  assign want_next = want_q + 48'd1;

  awsb_clock_gate u_want_q_gate (
    .clk         (clk),
    .enable      (want_step),
    .test_enable (scan_en),
    .gclk        (want_q_clock)
  );

  always_ff @(posedge want_q_clock) begin
    want_q <= ({48{from_mark}} & mark_next) | ({48{!from_mark}} & want_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_settled <= 1'b0;
    end else begin
      want_settled <= !want_step;
    end
    if (state == LINES && feed_take) begin
      line_index <= line_index + 5'd1;
    end else if (state != LINES) begin
      line_index <= 5'd0;
    end
  end

  // RULES
  a_want_read_settled: assert property (@(posedge clk) disable iff (!rst_n)
    (ar_valid && state != SCAN && state != SCAN_PROBE) |-> want_settled);
  a_want_inputs_locked: assert property (@(posedge clk) disable iff (!rst_n)
    running |=> $stable(log_base) && $stable(log_k));

endmodule
