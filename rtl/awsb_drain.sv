// Drain: log records, home bursts and watermark headers on the AXI write channels.
module awsb_drain #(
  parameter int CT_DEPTH = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                axi_rst_n,     // own synchronizer, for the AXI outputs
  input  logic                scan_en,
  input  logic [39:12]        log_base,
  input  logic [4:0]          log_k,
  input  logic [5:0]          ls_tail,
  output logic                ls_rd_en,
  output logic [5:0]          ls_rd_addr,
  input  logic [44:0]         ls_rd_data,
  output logic [5:0]          ls_crc_slot,
  input  logic [31:0]         ls_crc,
  output logic [5:0]          tag_slot,
  input  logic [7:0]          tag,
  input  logic [CT_DEPTH-1:0] slot_checked,
  input  logic [CT_DEPTH-1:0] slot_nak,
  input  logic [CT_DEPTH-1:0] slot_dead,
  input  logic [CT_DEPTH-1:0] slot_committed,
  input  logic [CT_DEPTH-1:0] slot_replayed,
  output logic                pt_ren,
  output logic [6:0]          pt_raddr,
  input  logic                pt_grant,
  input  logic [63:0]         pt_rdata,
  output logic                bk_valid,
  output logic [1:0]          bk_bank,
  output logic [7:0]          bk_index,
  input  logic                bk_grant,
  input  logic [511:0]        bk_data,
  input  logic [31:0]         bk_crc,
  output logic                m_axi_awvalid,
  input  logic                m_axi_awready,
  output logic [39:0]         m_axi_awaddr,
  output logic [7:0]          m_axi_awlen,
  output logic                m_axi_wvalid,
  input  logic                m_axi_wready,
  output logic [511:0]        m_axi_wdata,
  output logic [63:0]         m_axi_wstrb,
  output logic                m_axi_wlast,
  input  logic                m_axi_bvalid,
  output logic                m_axi_bready,
  input  logic [1:0]          m_axi_bresp,
  output logic                durable_valid,
  output logic [5:0]          durable_slot,
  output logic                lognak_valid,
  output logic [5:0]          lognak_slot,
  output logic                hide_valid,
  output logic [5:0]          hide_slot,
  output logic                fail_valid,
  output logic [5:0]          fail_slot,
  output logic                drained_valid,
  output logic [5:0]          drained_slot,
  output logic                fatal,
  output logic                starve,
  output logic [47:0]         seq_next,
  output logic [47:0]         watermark,
  input  logic                end_req,
  input  logic [47:0]         end_q,
  output logic                end_done
);

  // CONSTANTS
  localparam logic [15:0] MAGIC      = 16'hA75B;
  localparam logic [31:0] POLY       = 32'h82F63B78;
  localparam int          BQ_DEPTH   = 32;

  typedef enum logic [2:0] {
    KIND_LOG,
    KIND_HOME,
    KIND_ZERO,
    KIND_REWRITE,
    KIND_END
  } kind_t;

  // HEADER CRC
  // Column k is the remainder of the 448 header bits with only bit k set, and
  // START is the remainder of all zeros from the standard initial value.
  function automatic logic [447:0][31:0] header_columns();
    logic [447:0][31:0] columns;
    logic [31:0]        state;
    state = POLY;
    for (int k = 447; k >= 0; k--) begin
      columns[k] = state;
      state = state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
    end
    return columns;
  endfunction

  function automatic logic [31:0] header_start();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int k = 0; k < 448; k++) begin
      state = state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
    end
    return state;
  endfunction

  localparam logic [447:0][31:0] COLUMNS = header_columns();
  localparam logic [31:0]        START   = header_start();

  function automatic logic [31:0] header_crc(logic [447:0] bytes);
    logic [31:0] remainder;
    remainder = START;
    for (int k = 0; k < 448; k++) begin
      remainder = remainder ^ ({32{bytes[k]}} & COLUMNS[k]);
    end
    return ~remainder;
  endfunction

  // Flag of one slot, by a compare per slot so that any CT_DEPTH takes a six-bit slot number.
  function automatic logic slot_flag(logic [CT_DEPTH-1:0] flags, logic [5:0] slot);
    logic flag;
    flag = 1'b0;
    for (int s = 0; s < CT_DEPTH; s++) begin
      flag = flag | (flags[s] && slot == 6'(s));
    end
    return flag;
  endfunction

  // Low q bits of one slot, read the same way, so a slot number past CT_DEPTH - 1 gives zero.
  function automatic logic [5:0] slot_low(logic [CT_DEPTH-1:0][5:0] lows, logic [5:0] slot);
    logic [5:0] low;
    low = '0;
    for (int s = 0; s < CT_DEPTH; s++) begin
      low = low | ({6{slot == 6'(s)}} & lows[s]);
    end
    return low;
  endfunction

  // LOG STAGING CANDIDATES
  // The entry at log_ptr is the next log record, the entry at home_ptr the
  // next home burst. One register file read a cycle fills them. The tag and
  // the write CRC of a log record are looked up by its slot.
  logic [5:0]  log_ptr;
  logic [5:0]  home_ptr;
  logic        lc_valid;
  logic [33:0] lc_base;
  logic [3:0]  lc_count;
  logic [5:0]  lc_slot;
  logic        hc_valid;
  logic [33:0] hc_base;
  logic [3:0]  hc_count;
  logic [5:0]  hc_slot;
  logic        fetch_valid;
  logic        fetch_home;     // the read in flight is for the home candidate
  logic        fetch_issue;
  logic        fetch_pick;
  logic        fetch_open;
  logic        lc_consume;
  logic        hc_consume;

  // Nothing is planned in reset or after fatal, so no entry is read then.
  assign fetch_open = rst_n && !fatal;

  always_comb begin
    fetch_issue = 1'b0;
    fetch_pick  = 1'b0;
    if (fetch_open && log_ptr != ls_tail && !lc_valid && !(fetch_valid && !fetch_home)) begin
      fetch_issue = 1'b1;
    end else if (fetch_open && home_ptr != log_ptr && !hc_valid && !(fetch_valid && fetch_home)) begin
      fetch_issue = 1'b1;
      fetch_pick  = 1'b1;
    end
  end

  assign ls_rd_en   = fetch_issue;
  assign ls_rd_addr = fetch_pick ? home_ptr : log_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      lc_valid    <= 1'b0;
      hc_valid    <= 1'b0;
      log_ptr     <= '0;
      home_ptr    <= '0;
    end else begin
      fetch_valid <= fetch_issue;
      if (lc_consume) begin
        lc_valid <= 1'b0;
        log_ptr  <= log_ptr + 6'd1;
      end else if (fetch_valid && !fetch_home) begin
        lc_valid <= 1'b1;
      end
      if (hc_consume) begin
        hc_valid <= 1'b0;
        home_ptr <= home_ptr + 6'd1;
      end else if (fetch_valid && fetch_home) begin
        hc_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      fetch_home <= fetch_pick;
    end
  end

  // Entry: base 33:0, count 37:34, slot 43:38.
  logic lc_clock;
  logic hc_clock;

  awsb_clock_gate u_lc_gate (
    .clk         (clk),
    .enable      (fetch_valid && !fetch_home),
    .test_enable (scan_en),
    .gclk        (lc_clock)
  );

  awsb_clock_gate u_hc_gate (
    .clk         (clk),
    .enable      (fetch_valid && fetch_home),
    .test_enable (scan_en),
    .gclk        (hc_clock)
  );

  always_ff @(posedge lc_clock) begin
    lc_base  <= ls_rd_data[33:0];
    lc_count <= ls_rd_data[37:34];
    lc_slot  <= ls_rd_data[43:38];
  end

  always_ff @(posedge hc_clock) begin
    hc_base  <= ls_rd_data[33:0];
    hc_count <= ls_rd_data[37:34];
    hc_slot  <= ls_rd_data[43:38];
  end

  assign ls_crc_slot = lc_slot;
  assign tag_slot    = lc_slot;

  // WATERMARK
  // Records between W + 1 and W + 64 are tracked in a window indexed by q mod 64.
  // next_done is the window bit of W + 1, worked out a cycle ahead, so that the
  // two gates below take a register and not a 64-way read of the window. While
  // it is low the bit of W + 1 is clear, and only a completion can set it.
  logic [63:0] complete;
  logic        complete_set;
  logic [5:0]  complete_low;
  logic [5:0]  next_low;
  logic [5:0]  step_low;
  logic [5:0]  jump_low;
  logic        next_done;
  logic        complete_clear;
  logic        end_plan;
  logic        watermark_clock;
  logic        complete_clock;

  assign next_low       = 6'(watermark) + 6'd1;
  assign step_low       = 6'(watermark) + 6'd2;
  assign jump_low       = 6'(end_q) + 6'd1;
  assign complete_clear = next_done && !end_plan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_done <= 1'b0;
    end else if (end_plan) begin
      next_done <= complete[jump_low] || (complete_set && complete_low == jump_low);
    end else if (next_done) begin
      next_done <= complete[step_low] || (complete_set && complete_low == step_low);
    end else begin
      next_done <= complete_set && complete_low == next_low;
    end
  end

  awsb_clock_gate u_watermark_gate (
    .clk         (clk),
    .enable      (end_plan || next_done || !rst_n),
    .test_enable (scan_en),
    .gclk        (watermark_clock)
  );

  awsb_clock_gate u_complete_gate (
    .clk         (clk),
    .enable      (complete_set || complete_clear || !rst_n),
    .test_enable (scan_en),
    .gclk        (complete_clock)
  );

  always_ff @(posedge watermark_clock) begin
    if (!rst_n) begin
      watermark <= '0;
    end else if (end_plan) begin
      watermark <= end_q;
    end else begin
      watermark <= watermark + 48'd1;
    end
  end

  always_ff @(posedge complete_clock) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      logic [63:0] set_bit;
      logic [63:0] clear_bit;
      set_bit   = '0;
      clear_bit = '0;
      set_bit[complete_low] = complete_set;
      clear_bit[next_low]   = complete_clear;
      complete <= (complete & ~clear_bit) | set_bit;
    end
  end

  // SLOT REUSE
  // A log record takes q only while q <= durable_mark + 64, where durable_mark
  // is the largest watermark in a header whose B has returned. Since K is at
  // least 64, this is the ring rule in a stricter form, and it also keeps
  // every record inside the completion window. A count-zero header needs only
  // q <= W + 64. Both flags are one cycle old, and the step taken by a
  // transfer in that cycle is allowed for. Outside replay the sequence number
  // is never more than 130 ahead of either mark, so nine low bits decide.
  logic [47:0] durable_mark;
  logic        record_room;
  logic        zero_room;
  logic        seq_step;
  logic        seq_jump;
  logic [8:0]  record_span;
  logic [8:0]  zero_span;

  assign record_span = seq_next[8:0] - durable_mark[8:0];
  assign zero_span   = seq_next[8:0] - watermark[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_room <= 1'b0;
      zero_room   <= 1'b0;
    end else if (seq_jump) begin
      record_room <= 1'b0;
      zero_room   <= 1'b0;
    end else begin
      record_room <= seq_step ? record_span < 9'd64 : record_span <= 9'd64;
      zero_room   <= seq_step ? zero_span < 9'd64 : zero_span <= 9'd64;
    end
  end

  // PER-SLOT SEQUENCE
  logic [CT_DEPTH-1:0][5:0] slot_qlow;
  logic [CT_DEPTH-1:0]      rewrite_pending;
  logic                     rewrite_set;
  logic [5:0]               rewrite_set_slot;

  // PLANNER
  typedef enum logic [1:0] {
    PL_IDLE,
    PL_FETCH,
    PL_READY
  } plan_state_t;

  plan_state_t      pl_state;
  kind_t            nx_kind;
  logic [5:0]       nx_slot;
  logic [47:0]      nx_q_n;
  logic [4:0]       nx_first;
  logic [4:0]       nx_stop;
  logic             nx_header;
  logic             nx_last_part;
  logic [39:0]      nx_awaddr;     // home bursts
  logic [7:0]       nx_awlen;
  logic [33:0]      nx_base_n;
  logic [4:0]       nx_lines;
  logic [7:0]       nx_tag_n;
  logic [31:0]      nx_crc_n;
  logic             nx_split;      // a second home part follows
  logic [47:0]      nx_after;      // sequence number after a replay end header
  logic [5:0]       nx_home_qlow;  // low q bits of the record a home burst completes
  logic [15:0][9:0] pl_ptrs;
  logic [1:0]       pf_next;       // next pointer word to request
  logic [1:0]       pf_words;      // words needed
  logic [1:0]       pf_got;
  logic             pf_wait;       // a granted read returns this cycle
  logic [1:0]       pf_wait_word;
  logic             transfer;
  logic             fatal_stop;
  logic [8:0]       idle_count;
  logic [47:0]      sent_mark;     // largest watermark sent in a header
  logic [47:0]      idle_mark;     // the same, with a count-zero header counting its own q
  logic             end_issued;
  logic             zero_plan;
  logic             record_waits;
  logic             cur_header;    // header beat still to be loaded

  logic [CT_DEPTH-1:0] rewrite_below;
  logic [CT_DEPTH-1:0] rewrite_pick;
  logic [5:0]          rewrite_slot;
  logic [5:0]          rewrite_pick_low;

  always_comb begin
    rewrite_below = rewrite_pending;
    for (int span = 1; span < CT_DEPTH; span = span * 2) begin
      rewrite_below = rewrite_below | (rewrite_below << span);
    end
    rewrite_pick = rewrite_pending & ~(rewrite_below << 1);
    rewrite_slot     = '0;
    rewrite_pick_low = '0;
    for (int s = 0; s < CT_DEPTH; s++) begin
      rewrite_slot     = rewrite_slot | ({6{rewrite_pick[s]}} & 6'(s));
      rewrite_pick_low = rewrite_pick_low | ({6{rewrite_pick[s]}} & slot_qlow[s]);
    end
  end

  // A rewrite is planned from registers. Its slot and low q bits are taken in
  // one cycle and its full q in the next, so rewrite_ready trails the pending
  // flags by two cycles and drops for two after a rewrite is planned. Both
  // stages load only while a rewrite is pending, which covers those two cycles.
  logic        plan_free;
  logic        rewrite_wait;
  logic        rewrite_taken;
  logic        rewrite_seen;
  logic        rewrite_ready;
  logic [5:0]  rewrite_slot_seen_n;
  logic [5:0]  rewrite_low;
  logic [5:0]  rewrite_slot_ready;
  logic [47:0] rewrite_q;

  assign rewrite_wait  = |rewrite_pending;
  assign rewrite_taken = pl_state == PL_IDLE && plan_free && rewrite_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_seen  <= 1'b0;
      rewrite_ready <= 1'b0;
    end else begin
      rewrite_seen  <= rewrite_wait && !rewrite_taken;
      rewrite_ready <= rewrite_seen && rewrite_wait && !rewrite_taken;
    end
  end

  logic rewrite_clock;

  awsb_clock_gate u_rewrite_gate (
    .clk         (clk),
    .enable      (rewrite_wait),
    .test_enable (scan_en),
    .gclk        (rewrite_clock)
  );

  always_ff @(posedge rewrite_clock) begin
    rewrite_slot_seen_n <= ~rewrite_slot;
    rewrite_low         <= rewrite_pick_low;
    rewrite_slot_ready  <= ~rewrite_slot_seen_n;
    rewrite_q           <= full_q(rewrite_low, watermark);
  end

  // Log slot byte address of record q.
  function automatic logic [39:0] slot_address(logic [47:0] q, logic [4:0] k, logic [39:12] base);
    logic [19:0] index;
    for (int i = 0; i < 20; i++) begin
      index[i] = q[i] && (5'(i) < k);
    end
    return {base, 12'd0} + {9'd0, index, 11'd0};
  endfunction

  // The full q of an unfinished record from its low bits: it lies in W+1 .. W+64.
  function automatic logic [47:0] full_q(logic [5:0] low, logic [47:0] mark);
    logic [5:0] distance;
    distance = low - 6'(mark) - 6'd1;
    return mark + 48'd1 + 48'(distance);
  endfunction

  logic        lc_checked;
  logic        lc_skip;
  logic        hc_dead;
  logic        hc_committed;
  logic [4:0]  lc_lines;
  logic [4:0]  hc_lines;
  logic [6:0]  hc_room;
  logic [4:0]  hc_part;

  assign lc_checked   = slot_flag(slot_checked, lc_slot);
  assign lc_skip      = slot_flag(slot_nak, lc_slot) || slot_flag(slot_replayed, lc_slot);
  assign hc_dead      = slot_flag(slot_dead, hc_slot);
  assign hc_committed = slot_flag(slot_committed, hc_slot);
  assign lc_lines     = 5'(lc_count) + 5'd1;
  assign hc_lines     = 5'(hc_count) + 5'd1;
  assign hc_room      = 7'd64 - 7'(hc_base[5:0]);
  assign hc_part      = (7'(hc_lines) <= hc_room) ? hc_lines : 5'(hc_room);
  assign plan_free    = pl_state == PL_IDLE && !fatal_stop;

  // While the next home entry is still being read from log staging it may
  // belong to a committed write, so no newer log record or count-zero header
  // is planned ahead of it.
  logic home_unread;

  assign home_unread = home_ptr != log_ptr && !hc_valid;

  assign lc_consume = plan_free && !rewrite_wait && !home_unread && !(hc_valid && (hc_dead || hc_committed))
                      && lc_valid && lc_checked && (lc_skip || record_room);
  assign hc_consume = (plan_free && !rewrite_wait && hc_valid && hc_dead)
                      || (transfer && nx_kind == KIND_HOME && nx_last_part);
  assign end_plan   = plan_free && end_req && !end_issued && !rewrite_wait && !hc_valid && !lc_valid;

  // COUNT-ZERO HEADERS
  // One goes out once W has passed the last mark sent and 256 cycles have gone
  // by with no header sent and no B awaited, and at once when a record waits
  // for slot reuse while W is ahead of every watermark sent. A count-zero header that carries q - 1, the one
  // that ends replay included, counts its own q as sent, since its own B moves
  // W onto q. One that carries less does not, or a record completing behind it
  // would never be announced. The marks move when a header beat is formed, so
  // none is planned while a header is still to be formed.
  logic signed [8:0] idle_lead;
  logic signed [8:0] sent_lead;

  assign idle_lead    = watermark[8:0] - idle_mark[8:0];
  assign sent_lead    = watermark[8:0] - sent_mark[8:0];
  assign record_waits = lc_valid && lc_checked && !lc_skip && !record_room;
  assign zero_plan    = plan_free && !rewrite_wait && !home_unread && !(hc_valid && (hc_dead || hc_committed))
                        && !lc_consume
                        && !end_plan && !cur_header && zero_room
                        && ((idle_count[8] && idle_lead > 9'sd0) || (record_waits && sent_lead > 9'sd0));

  // A pointer word is asked for only while the burst still lacks it, and never after fatal,
  // when the burst can no longer be issued.
  assign pt_ren   = rst_n && !fatal_stop && pl_state == PL_FETCH && pf_next != pf_words;
  assign pt_raddr = 7'(nx_slot) + 7'({nx_slot, 1'b0}) + 7'(pf_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pl_state        <= PL_IDLE;
      rewrite_pending <= '0;
      end_issued      <= 1'b0;
      pf_wait         <= 1'b0;
    end else begin
      pf_wait <= pt_ren && pt_grant;
      case (pl_state)
        PL_IDLE: begin
          if (plan_free) begin
            if (rewrite_ready) begin
              pl_state <= PL_READY;
            end else if (rewrite_wait) begin
              pl_state <= PL_IDLE;
            end else if (hc_valid && hc_committed) begin
              pl_state <= PL_FETCH;
            end else if (lc_consume && !lc_skip) begin
              pl_state <= PL_FETCH;
            end else if (end_plan) begin
              pl_state   <= PL_READY;
              end_issued <= 1'b1;
            end else if (zero_plan) begin
              pl_state <= PL_READY;
            end
          end
        end
        PL_FETCH: begin
          if (pf_wait && pf_got + 2'd1 == pf_words) begin
            pl_state <= PL_READY;
          end
        end
        default: begin
          if (transfer) begin
            pl_state <= nx_split ? PL_READY : PL_IDLE;
          end
        end
      endcase
      for (int s = 0; s < CT_DEPTH; s++) begin
        if (rewrite_set && rewrite_set_slot == 6'(s)) begin
          rewrite_pending[s] <= 1'b1;
        end else if (rewrite_taken && rewrite_slot_ready == 6'(s)) begin
          rewrite_pending[s] <= 1'b0;
        end
      end
    end
  end

  // DESCRIPTOR OF THE NEXT BURST
  // It loads only in cycles where the planner may leave PL_IDLE, and each
  // choice writes every field, so no field holds. Fields that a kind never
  // reads take the value nearest to hand.
  logic plan_wake;
  logic plan_load;
  logic part_step;
  logic plan_clock;
  logic part_clock;

  assign plan_wake = rewrite_ready || hc_valid || lc_valid || end_req || idle_count[8];
  assign plan_load = plan_free && plan_wake;
  assign part_step = transfer && nx_split;

  awsb_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_load),
    .test_enable (scan_en),
    .gclk        (plan_clock)
  );

  awsb_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (plan_load || part_step),
    .test_enable (scan_en),
    .gclk        (part_clock)
  );

  // end_q holds still from the planning of the replay end header to its transfer.
  always_ff @(posedge plan_clock) begin
    nx_after     <= end_q + 48'd2;
    nx_home_qlow <= slot_low(slot_qlow, hc_slot);
    nx_q_n       <= ~(rewrite_ready ? rewrite_q : end_plan ? end_q + 48'd1 : seq_next);
    if (rewrite_ready) begin
      nx_kind   <= KIND_REWRITE;
      nx_slot   <= rewrite_slot_ready;
      nx_header <= 1'b1;
      nx_base_n <= '1;
      nx_lines  <= 5'd0;
      nx_tag_n  <= '1;
      nx_crc_n  <= '1;
      pf_words  <= 2'((lc_lines + 5'd5) / 5'd6);
    end else if (hc_valid && hc_committed) begin
      nx_kind   <= KIND_HOME;
      nx_slot   <= hc_slot;
      nx_header <= 1'b0;
      nx_base_n <= ~hc_base;
      nx_lines  <= hc_lines;
      nx_tag_n  <= '1;
      nx_crc_n  <= '1;
      pf_words  <= 2'((hc_lines + 5'd5) / 5'd6);
    end else if (lc_consume && !lc_skip) begin
      nx_kind   <= KIND_LOG;
      nx_slot   <= lc_slot;
      nx_header <= 1'b1;
      nx_base_n <= ~lc_base;
      nx_lines  <= lc_lines;
      nx_tag_n  <= ~tag;
      nx_crc_n  <= ~ls_crc;
      pf_words  <= 2'((lc_lines + 5'd5) / 5'd6);
    end else begin
      nx_kind   <= end_plan ? KIND_END : KIND_ZERO;
      nx_slot   <= lc_slot;
      nx_header <= 1'b1;
      nx_base_n <= '1;
      nx_lines  <= 5'd0;
      nx_tag_n  <= '1;
      nx_crc_n  <= '1;
      pf_words  <= 2'((lc_lines + 5'd5) / 5'd6);
    end
  end

  // Part fields and the split step
  always_ff @(posedge part_clock) begin
    if (pl_state == PL_IDLE) begin
      nx_first  <= 5'd0;
      nx_awaddr <= {hc_base, 6'd0};
      if (rewrite_ready) begin
        nx_split     <= 1'b0;
        nx_last_part <= 1'b1;
        nx_stop      <= 5'd0;
        nx_awlen     <= 8'd0;
      end else if (hc_valid && hc_committed) begin
        nx_split     <= hc_part != hc_lines;
        nx_last_part <= hc_part == hc_lines;
        nx_stop      <= hc_part;
        nx_awlen     <= 8'(hc_part) - 8'd1;
      end else if (lc_consume && !lc_skip) begin
        nx_split     <= 1'b0;
        nx_last_part <= 1'b1;
        nx_stop      <= lc_lines;
        nx_awlen     <= 8'(lc_lines);
      end else begin
        nx_split     <= 1'b0;
        nx_last_part <= 1'b1;
        nx_stop      <= 5'd0;
        nx_awlen     <= 8'd0;
      end
    end else begin
      nx_split     <= 1'b0;
      nx_last_part <= 1'b1;
      nx_first     <= nx_stop;
      nx_stop      <= nx_lines;
      nx_awaddr    <= {~nx_base_n + 34'(nx_stop), 6'd0};
      nx_awlen     <= 8'(nx_lines - nx_stop) - 8'd1;
    end
  end

  // POINTER FETCH
  always_ff @(posedge clk) begin
    if (plan_free) begin
      pf_next <= 2'd0;
      pf_got  <= 2'd0;
    end else if (pl_state == PL_FETCH) begin
      if (pt_ren && pt_grant) begin
        pf_next <= pf_next + 2'd1;
      end
      if (pf_wait) begin
        pf_got <= pf_got + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pt_ren && pt_grant) begin
      pf_wait_word <= pf_next;
    end
  end

  // Six pointers to a word, and four in the third.
  for (genvar w = 0; w < 3; w++) begin : g_word
    localparam int COUNT = (w == 2) ? 4 : 6;

    logic                  word_clock;
    logic [COUNT-1:0][9:0] word_ptrs;

    awsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (pf_wait && pf_wait_word == 2'(w)),
      .test_enable (scan_en),
      .gclk        (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_ptrs <= pt_rdata[10*COUNT-1:0];
    end

    assign pl_ptrs[6*w +: COUNT] = word_ptrs;
  end

  // BURST QUEUE
  // One entry per burst with its AW sent, in order, until its B returns.
  logic [BQ_DEPTH-1:0][2:0] bq_kind;
  logic [BQ_DEPTH-1:0][5:0] bq_slot;
  logic [BQ_DEPTH-1:0][5:0] bq_qlow;
  logic [BQ_DEPTH-1:0][7:0] bq_mark;   // watermark in the header, low bits
  logic [BQ_DEPTH-1:0]      bq_counts;
  logic [BQ_DEPTH-1:0]      bq_last;
  logic [BQ_DEPTH-1:0]      bq_failed;
  logic [4:0]               bq_wp;
  logic [4:0]               bq_rp;
  logic [4:0]               bq_rp_next;
  logic [5:0]               bq_count;

  // AW CHANNEL
  // A queue of two entries. A burst is written once, at the write pointer,
  // when it is planned, and the port shows the entry at the read pointer.
  logic [1:0]       aw_count;
  logic             aw_wp;
  logic             aw_rp;
  logic [1:0]       aw_load;
  logic [1:0][39:0] aw_addr_n;
  logic [1:0][7:0]  aw_len_n;
  logic             m_axi_awvalid_reg;

  // Gated after the register so that the port is low from the first instant of a reset, before any edge.
  // The unit itself reads the register, so that axi_rst_n drives only the port gates. The two are equal
  // while rst_n is high, since the handshake registers are still low in the first cycle after either
  // reset releases (a_axi_gates_open).
  assign m_axi_awvalid = m_axi_awvalid_reg && axi_rst_n;

  // CURRENT BURST
  logic [4:0]       cur_line;
  logic [4:0]       cur_stop;
  logic [4:0]       cur_bid;
  logic             cur_home;
  logic             cur_zero;
  logic [15:0][9:0] cur_ptrs_n;
  logic [47:0]      cur_q;
  logic [33:0]      cur_base;
  logic [4:0]       cur_lines;
  logic [7:0]       cur_tag;
  logic [31:0]      cur_crc;
  logic             cur_left;
  logic             cur_last_beat;
  logic             beat_load;

  assign cur_left      = cur_header || cur_line != cur_stop;
  assign cur_last_beat = cur_header ? (cur_line == cur_stop) : (cur_line + 5'd1 == cur_stop);
  assign fatal_stop    = fatal;

  assign transfer = pl_state == PL_READY && !fatal_stop && aw_count != 2'd2 && bq_count != 6'(BQ_DEPTH)
                    && (!cur_left || (beat_load && cur_last_beat));

  // AW QUEUE STATE
  // The next state is formed from registers for both values of m_axi_awready,
  // and the port picks one in kept cells next to the flops. Left to synthesis,
  // the pick was buried several levels deep behind the late input.
  logic       aw_valid_ready;
  logic       aw_valid_not_ready;
  logic       aw_valid_next;
  logic [1:0] aw_count_ready;
  logic [1:0] aw_count_not_ready;
  logic [1:0] aw_count_next;
  logic       aw_rp_ready;
  logic       aw_rp_next;

  assign aw_valid_ready     = aw_count == 2'd2 || transfer;
  assign aw_valid_not_ready = m_axi_awvalid_reg || aw_count == 2'd2 || transfer;
  assign aw_count_ready     = aw_count - 2'(m_axi_awvalid_reg) + 2'(transfer);
  assign aw_count_not_ready = aw_count + 2'(transfer);
  assign aw_rp_ready        = aw_rp ^ m_axi_awvalid_reg;

  awsb_late_select #(
    .WIDTH (4)
  ) u_aw_next (
    .select    (m_axi_awready),
    .when_high ({aw_valid_ready, aw_count_ready, aw_rp_ready}),
    .when_low  ({aw_valid_not_ready, aw_count_not_ready, aw_rp}),
    .value     ({aw_valid_next, aw_count_next, aw_rp_next})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid_reg <= 1'b0;
      aw_count          <= '0;
      aw_wp             <= 1'b0;
      aw_rp             <= 1'b0;
    end else begin
      m_axi_awvalid_reg <= aw_valid_next;
      aw_count          <= aw_count_next;
      aw_wp             <= aw_wp ^ transfer;
      aw_rp             <= aw_rp_next;
    end
  end

  // A header's slot address is formed from the planned q, after the planning
  // cycle, so that the adder is not shared behind the planner's choice.
  logic [39:0] nx_address;

  assign nx_address = nx_header ? slot_address(~nx_q_n, log_k, log_base) : nx_awaddr;

  // The entries hold the complement of the port, so that the multiplexer
  // takes their QN. They are cleared in reset, when the port must read zero.
  for (genvar e = 0; e < 2; e++) begin : g_aw_entry
    logic        entry_clock;
    logic [39:0] entry_addr_n;
    logic [7:0]  entry_len_n;

    assign aw_load[e] = transfer && aw_wp == 1'(e);

    awsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (aw_load[e] || !rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        entry_addr_n <= '1;
        entry_len_n  <= '1;
      end else begin
        entry_addr_n <= ~nx_address;
        entry_len_n  <= ~nx_awlen;
      end
    end

    assign aw_addr_n[e] = entry_addr_n;
    assign aw_len_n[e]  = entry_len_n;
  end

  // AW PORT
  // Three one-hot copies of the read pointer pick the head entry, for address
  // bits 15:0, address bits 31:16, and address bits 39:32 with the length.
  // A copy drives 16 multiplexers, and since it is one-hot, each multiplexer
  // is a single gate on the QN of the entry and of the copy. Synthesis keeps
  // the copies apart.
  logic [2:0][1:0]  aw_part_head;
  logic [2:0][1:0]  aw_part_head_next;
  logic [1:0][47:0] aw_entry_n;
  logic [47:0]      aw_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_part_head <= {3{2'b01}};
    end else begin
      aw_part_head <= aw_part_head_next;
    end
  end

  for (genvar part = 0; part < 3; part++) begin : g_aw_part
    awsb_late_select #(
      .WIDTH (2)
    ) u_head_next (
      .select    (m_axi_awready),
      .when_high (m_axi_awvalid_reg ? {aw_part_head[part][0], aw_part_head[part][1]} : aw_part_head[part]),
      .when_low  (aw_part_head[part]),
      .value     (aw_part_head_next[part])
    );

    assign aw_port[16*part +: 16] = ~(({16{aw_part_head[part][0]}} & aw_entry_n[0][16*part +: 16])
                                     | ({16{aw_part_head[part][1]}} & aw_entry_n[1][16*part +: 16]));

    a_aw_part_head: assert property (@(posedge clk) disable iff (!rst_n) aw_part_head[part] == 2'b01 << aw_rp);
  end

  assign aw_entry_n[0] = {aw_len_n[0], aw_addr_n[0]};
  assign aw_entry_n[1] = {aw_len_n[1], aw_addr_n[1]};
  assign m_axi_awaddr  = aw_port[39:0];
  assign m_axi_awlen   = aw_port[47:40];

  // Sequence numbers and the current burst.
  assign seq_step = transfer && (nx_kind == KIND_LOG || nx_kind == KIND_ZERO);
  assign seq_jump = transfer && nx_kind == KIND_END;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_header <= 1'b0;
      cur_line   <= '0;
      cur_stop   <= '0;
    end else begin
      if (transfer) begin
        cur_header <= nx_header;
        cur_line   <= nx_first;
        cur_stop   <= nx_stop;
      end else if (beat_load) begin
        if (cur_header) begin
          cur_header <= 1'b0;
        end else begin
          cur_line <= cur_line + 5'd1;
        end
      end
    end
  end

  logic seq_clock;
  logic cur_clock;

  awsb_clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (seq_step || seq_jump || !rst_n),
    .test_enable (scan_en),
    .gclk        (seq_clock)
  );

  awsb_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gclk        (cur_clock)
  );

  always_ff @(posedge seq_clock) begin
    if (!rst_n) begin
      seq_next <= 48'd1;
    end else if (nx_kind == KIND_END) begin
      seq_next <= nx_after;
    end else begin
      seq_next <= seq_next + 48'd1;
    end
  end

  always_ff @(posedge cur_clock) begin
    cur_bid    <= bq_wp;
    cur_home   <= nx_kind == KIND_HOME;
    cur_zero   <= nx_kind == KIND_ZERO || nx_kind == KIND_END;
    cur_ptrs_n <= ~pl_ptrs;
    cur_q      <= ~nx_q_n;
    cur_base   <= ~nx_base_n;
    cur_lines  <= (nx_kind == KIND_LOG) ? nx_lines : 5'd0;
    cur_tag    <= ~nx_tag_n;
    cur_crc    <= ~nx_crc_n;
  end

  // Six bits a slot are too few to pay for a gate, so this table keeps its hold.
  always_ff @(posedge clk) begin
    if (transfer && nx_kind == KIND_LOG) begin
      slot_qlow[nx_slot] <= ~nx_q_n[5:0];
    end
  end

  // BEAT REQUESTS
  // A bank read cannot be held, so a beat is granted only while the W queue
  // holds at most one beat. The queue then still has room for one beat in the
  // next cycle, and the pipeline behind it moves when the granted beat lands.
  // Requests wait in two entries, the head (rq) and the tail (rt). A beat is
  // loaded whenever the tail is empty, so the bank grant steers only these
  // entries and never the planner, which issues a burst with its last beat.
  logic       rq_valid;
  logic       rq_header;
  logic       rq_last;
  logic       rq_home;
  logic [4:0] rq_bid;
  logic       rq_go;
  logic       rq_free;
  logic       rt_valid;
  logic       rt_header;
  logic       rt_last;
  logic       rt_home;
  logic [4:0] rt_bid;
  logic [1:0] rt_bank;
  logic [7:0] rt_index;
  logic       flow_ok;
  logic       header_busy;
  logic [9:0] beat_ptr;
  logic       a_valid;
  logic       a_header_n;
  logic       b_valid;
  logic       b_header;
  logic [1:0] w_count;

  assign flow_ok     = w_count < 2'd2;
  assign rq_go       = rq_valid && flow_ok && (rq_header || bk_grant);
  assign header_busy = (rq_valid && rq_header) || (rt_valid && rt_header) || (a_valid && !a_header_n)
                       || (b_valid && b_header);
  assign beat_ptr    = ~cur_ptrs_n[cur_line[3:0]];
  assign beat_load   = !rt_valid && cur_left && !(cur_header && header_busy);
  assign bk_valid    = rst_n && rq_valid && !rq_header && flow_ok;
  assign rq_free     = !rq_valid || rq_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rt_valid <= 1'b0;
    end else begin
      if (rq_free) begin
        rq_valid <= rt_valid || beat_load;
        rt_valid <= 1'b0;
      end else if (beat_load) begin
        rt_valid <= 1'b1;
      end
    end
  end

  logic rq_load;
  logic rt_load;
  logic rq_clock;
  logic rt_clock;

  assign rq_load = rq_free && (rt_valid || beat_load);
  assign rt_load = beat_load && !rq_free;

  awsb_clock_gate u_rq_gate (
    .clk         (clk),
    .enable      (rq_load),
    .test_enable (scan_en),
    .gclk        (rq_clock)
  );

  awsb_clock_gate u_rt_gate (
    .clk         (clk),
    .enable      (rt_load),
    .test_enable (scan_en),
    .gclk        (rt_clock)
  );

  // Head from the tail, or from the new beat
  always_ff @(posedge rq_clock) begin
    if (rt_valid) begin
      rq_header <= rt_header;
      rq_last   <= rt_last;
      rq_home   <= rt_home;
      rq_bid    <= rt_bid;
      bk_bank   <= rt_bank;
      bk_index  <= rt_index;
    end else begin
      rq_header <= cur_header;
      rq_last   <= cur_last_beat;
      rq_home   <= cur_home;
      rq_bid    <= cur_bid;
      bk_bank   <= beat_ptr[9:8];
      bk_index  <= beat_ptr[7:0];
    end
  end

  always_ff @(posedge rt_clock) begin
    rt_header <= cur_header;
    rt_last   <= cur_last_beat;
    rt_home   <= cur_home;
    rt_bid    <= cur_bid;
    rt_bank   <= beat_ptr[9:8];
    rt_index  <= beat_ptr[7:0];
  end

  // HEADER BEAT
  // Fields are taken when the header beat is loaded, with the watermark as it
  // stands then. The beat is formed when it leaves the channel stage, and no
  // other header is loaded before that. The fields hold the complement, so the
  // C stage mux gets them from QN in the polarity of the bank data.
  logic [47:0]  hd_q_n;
  logic [47:0]  hd_mark_n;
  logic [33:0]  hd_base_n;
  logic [4:0]   hd_lines_n;
  logic [7:0]   hd_tag_n;
  logic [31:0]  hd_crc_n;
  logic [31:0]  hd_check_n;
  logic [447:0] hd_bytes;
  logic [511:0] hd_beat;

  assign hd_bytes = {192'd0, 32'd0, ~hd_crc_n, 16'd0, ~hd_mark_n, 3'd0, log_k, ~hd_tag_n, 7'd0, ~hd_lines_n, 2'd0,
                     ~hd_base_n, MAGIC, ~hd_q_n};
  assign hd_beat  = {32'd0, ~hd_check_n, hd_bytes};

  logic header_load;
  logic header_clock;
  logic idle_clock;

  assign header_load = beat_load && cur_header;

  awsb_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (header_clock)
  );

  awsb_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (header_load || !idle_count[8] || bq_count != 6'd0 || !rst_n),
    .test_enable (scan_en),
    .gclk        (idle_clock)
  );

  // The header fields also load in reset, when no header is in flight.
  always_ff @(posedge header_clock) begin
    hd_q_n     <= ~cur_q;
    hd_mark_n  <= ~watermark;
    hd_base_n  <= ~cur_base;
    hd_lines_n <= ~cur_lines;
    hd_tag_n   <= ~cur_tag;
    hd_crc_n   <= ~cur_crc;
    if (!rst_n) begin
      sent_mark <= '0;
      idle_mark <= '0;
    end else begin
      sent_mark <= watermark;
      idle_mark <= (cur_zero && cur_q[8:0] - watermark[8:0] == 9'd1) ? cur_q : watermark;
    end
  end

  always_ff @(posedge clk) begin
    hd_check_n <= ~header_crc(hd_bytes);
  end

  // The count runs only while no burst waits for its B. A header sent while
  // an older B is out can carry no more than q - 2, and counting from its send
  // would call for a further header each time that B moved W.
  always_ff @(posedge idle_clock) begin
    if (!rst_n || header_load || bq_count != 6'd0) begin
      idle_count <= '0;
    end else begin
      idle_count <= idle_count + 9'd1;
    end
  end

  // SRAM ACCESS AND CHANNEL REGISTER
  // The channel register in the banks holds a beat until the pipeline moves.
  logic       a_last_n;
  logic       a_home_n;
  logic [4:0] a_bid_n;
  logic       b_last;
  logic       b_home;
  logic [4:0] b_bid;
  logic       advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= rq_go;
      if (a_valid) begin
        b_valid <= 1'b1;
      end else if (advance) begin
        b_valid <= 1'b0;
      end
    end
  end

  logic a_clock;
  logic b_clock;

  awsb_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (rq_go),
    .test_enable (scan_en),
    .gclk        (a_clock)
  );

  awsb_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gclk        (b_clock)
  );

  always_ff @(posedge a_clock) begin
    a_header_n <= !rq_header;
    a_last_n   <= !rq_last;
    a_home_n   <= !rq_home;
    a_bid_n    <= ~rq_bid;
  end

  always_ff @(posedge b_clock) begin
    b_header <= !a_header_n;
    b_last   <= !a_last_n;
    b_home   <= !a_home_n;
    b_bid    <= ~a_bid_n;
  end

  // CRC RE-CHECK
  // Stages C and D move together with the line CRC. Data beats are compared
  // in D with the remainder stored when the line was written.
  // A and C hold the complement, so each stage from RQ to D loads the QN of
  // the stage before. D keeps the true value, and the W queue's entries load
  // its QN.
  logic         c_valid;
  logic         c_header_n;
  logic         c_last_n;
  logic         c_home_n;
  logic [4:0]   c_bid_n;
  logic [31:0]  c_stored;
  logic [511:0] c_data_n;
  logic         d_valid;
  logic         d_header;
  logic         d_last;
  logic         d_home;
  logic [4:0]   d_bid;
  logic [31:0]  d_stored_n;
  logic [511:0] d_data;
  logic         d_leave;
  logic         d_fail;
  logic         zero_rest;
  logic         recheck_valid;
  logic [31:0]  recheck_crc;
  logic         c_clock;
  logic         d_clock;
  logic         recheck_clock;

  assign advance = !d_valid || w_count != 2'd3;
  assign d_leave = d_valid && w_count != 2'd3;

  // The line CRC is clocked only when the stages move with a beat in B, C or
  // D, so its advance input is tied high and it keeps no hold inside.
  awsb_clock_gate u_recheck_gate (
    .clk         (clk),
    .enable      (advance && (b_valid || c_valid || d_valid) || !rst_n),
    .test_enable (scan_en),
    .gclk        (recheck_clock)
  );

  awsb_crc_line u_recheck (
    .clk       (recheck_clock),
    .rst_n     (rst_n),
    .advance   (1'b1),
    .in_valid  (b_valid && !b_header),
    .in_data   (bk_data),
    .out_valid (recheck_valid),
    .out_crc   (recheck_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else if (advance) begin
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  awsb_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (advance && b_valid),
    .test_enable (scan_en),
    .gclk        (c_clock)
  );

  awsb_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (advance && c_valid),
    .test_enable (scan_en),
    .gclk        (d_clock)
  );

  always_ff @(posedge c_clock) begin
    c_header_n <= !b_header;
    c_last_n   <= !b_last;
    c_home_n   <= !b_home;
    c_bid_n    <= ~b_bid;
    c_stored   <= bk_crc;
    c_data_n   <= ~(b_header ? hd_beat : bk_data);
  end

  always_ff @(posedge d_clock) begin
    d_header   <= !c_header_n;
    d_last     <= !c_last_n;
    d_home     <= !c_home_n;
    d_bid      <= ~c_bid_n;
    d_stored_n <= ~c_stored;
    d_data     <= ~c_data_n;
  end

  // Strobes stay zero from a failed beat to the end of its burst.
  assign d_fail = !d_header && (zero_rest || recheck_crc != ~d_stored_n);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_rest <= 1'b0;
    end else if (d_leave) begin
      zero_rest <= d_fail && !d_last;
    end
  end

  // W QUEUE
  // Three entries between D and the port. A beat leaving D is written once,
  // at the write pointer, and the port shows the entry at the read pointer.
  // The entries hold the complement of the data, as the AW entries do.
  // Strobes and last come from a copy of the head entry's flags, so that they
  // do not pass the data's multiplexer.
  logic [2:0][511:0] w_data_n;
  logic [2:0]        w_fail;
  logic [2:0]        w_last;
  logic [2:0]        w_load;
  logic [1:0]        w_wp;
  logic [1:0]        w_rp;
  logic [1:0]        w_rp_step;
  logic              w_head_fail;
  logic              w_head_last_n;
  logic              m_axi_wvalid_reg;

  assign m_axi_wvalid = m_axi_wvalid_reg && axi_rst_n;
  assign w_rp_step    = (w_rp == 2'd2) ? 2'd0 : w_rp + 2'd1;

  for (genvar e = 0; e < 3; e++) begin : g_w_entry
    logic         entry_clock;
    logic [511:0] entry_n;
    logic         entry_fail;
    logic         entry_last;

    assign w_load[e] = d_leave && w_wp == 2'(e);

    awsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (w_load[e]),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_n    <= ~d_data;
      entry_fail <= d_fail;
      entry_last <= d_last;
    end

    assign w_data_n[e] = entry_n;
    assign w_fail[e]   = entry_fail;
    assign w_last[e]   = entry_last;
  end

  // W QUEUE STATE
  // As on AW, m_axi_wready picks between next states formed from registers,
  // in kept cells next to the flops. The slices' head copies are picked the
  // same way below.
  logic       w_valid_ready;
  logic       w_valid_not_ready;
  logic       w_valid_next;
  logic [1:0] w_count_ready;
  logic [1:0] w_count_not_ready;
  logic [1:0] w_count_next;
  logic [1:0] w_rp_ready;
  logic [1:0] w_rp_next;

  assign w_valid_ready     = w_count >= 2'd2 || d_leave;
  assign w_valid_not_ready = m_axi_wvalid_reg || w_count >= 2'd2 || d_leave;
  assign w_count_ready     = w_count - 2'(m_axi_wvalid_reg) + 2'(d_leave);
  assign w_count_not_ready = w_count + 2'(d_leave);
  assign w_rp_ready        = m_axi_wvalid_reg ? w_rp_step : w_rp;

  awsb_late_select #(
    .WIDTH (5)
  ) u_w_next (
    .select    (m_axi_wready),
    .when_high ({w_valid_ready, w_count_ready, w_rp_ready}),
    .when_low  ({w_valid_not_ready, w_count_not_ready, w_rp}),
    .value     ({w_valid_next, w_count_next, w_rp_next})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_wvalid_reg <= 1'b0;
      w_count          <= '0;
      w_wp             <= '0;
      w_rp             <= '0;
    end else begin
      if (d_leave) begin
        w_wp <= (w_wp == 2'd2) ? 2'd0 : w_wp + 2'd1;
      end
      m_axi_wvalid_reg <= w_valid_next;
      w_count          <= w_count_next;
      w_rp             <= w_rp_next;
    end
  end

  // The next head is the entry after the read pointer while one is held
  // behind the present head, and the beat leaving D otherwise. With neither,
  // the flags take their reset value, so that strobes and last read zero and
  // never pick up D's unknown state after a reset. A head that waits for
  // m_axi_wready keeps its flags.
  logic [1:0] w_head_fresh;
  logic [1:0] w_head_not_ready;
  logic [1:0] w_head_next;

  assign w_head_fresh[1]  = (w_count >= 2'd2) ? w_fail[w_rp_step] : !d_leave || d_fail;
  assign w_head_fresh[0]  = (w_count >= 2'd2) ? !w_last[w_rp_step] : !d_leave || !d_last;
  assign w_head_not_ready = m_axi_wvalid_reg ? {w_head_fail, w_head_last_n} : w_head_fresh;

  awsb_late_select #(
    .WIDTH (2)
  ) u_w_head_next (
    .select    (m_axi_wready),
    .when_high (w_head_fresh),
    .when_low  (w_head_not_ready),
    .value     (w_head_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_head_fail   <= 1'b1;
      w_head_last_n <= 1'b1;
    end else begin
      w_head_fail   <= w_head_next[1];
      w_head_last_n <= w_head_next[0];
    end
  end

  // W CHANNEL
  // Each 64-bit slice of W picks the head entry with its own one-hot copy of
  // the read pointer, so that a select drives 64 multiplexers near their pins
  // and not 512 along the edge. Synthesis keeps the copies apart.
  logic [7:0][2:0] w_slice_head;
  logic [7:0][2:0] w_slice_head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_slice_head <= {8{3'b001}};
    end else begin
      w_slice_head <= w_slice_head_next;
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_w_slice
    awsb_late_select #(
      .WIDTH (3)
    ) u_head_next (
      .select    (m_axi_wready),
      .when_high (m_axi_wvalid_reg ? {w_slice_head[slice][1:0], w_slice_head[slice][2]} : w_slice_head[slice]),
      .when_low  (w_slice_head[slice]),
      .value     (w_slice_head_next[slice])
    );

    assign m_axi_wdata[64*slice +: 64] = ~(({64{w_slice_head[slice][0]}} & w_data_n[0][64*slice +: 64])
                                          | ({64{w_slice_head[slice][1]}} & w_data_n[1][64*slice +: 64])
                                          | ({64{w_slice_head[slice][2]}} & w_data_n[2][64*slice +: 64]));

    a_w_slice_head: assert property (@(posedge clk) disable iff (!rst_n) w_slice_head[slice] == 3'b001 << w_rp);
  end
  assign m_axi_wstrb = {64{!w_head_fail}};
  assign m_axi_wlast = !w_head_last_n;

  // B CHANNEL
  logic       b_take;
  logic       b_seen;
  logic       b_open;
  logic [1:0] b_resp;
  logic       bresp_clock;
  logic       m_axi_bready_reg;

  assign m_axi_bready = m_axi_bready_reg && axi_rst_n;
  assign b_take       = m_axi_bvalid && m_axi_bready_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready_reg <= 1'b0;
      b_seen           <= 1'b0;
    end else begin
      m_axi_bready_reg <= 1'b1;
      b_seen           <= b_take;
    end
  end

  // The response and the head copy load in every cycle that a B can arrive,
  // while bready is set and a burst waits for its B, so that m_axi_bvalid
  // reaches only b_seen. They are read only at b_seen, which follows the load
  // of the transfer.
  assign b_open = m_axi_bready_reg && bq_count != 6'd0;

  awsb_clock_gate u_bresp_gate (
    .clk         (clk),
    .enable      (b_open),
    .test_enable (scan_en),
    .gclk        (bresp_clock)
  );

  always_ff @(posedge bresp_clock) begin
    b_resp <= m_axi_bresp;
  end

  // Burst queue writes at AW, the re-check marks failures, B retires.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bq_wp     <= '0;
      bq_rp      <= '0;
      bq_rp_next <= 5'd1;
      bq_count   <= '0;
      bq_failed <= '0;
    end else begin
      if (transfer) begin
        bq_wp <= bq_wp + 5'd1;
      end
      if (b_seen) begin
        bq_rp      <= bq_rp_next;
        bq_rp_next <= bq_rp_next + 5'd1;
      end
      bq_count <= bq_count + 6'(transfer) - 6'(b_seen);
      for (int e = 0; e < BQ_DEPTH; e++) begin
        if (bq_count != 6'(BQ_DEPTH) && bq_wp == 5'(e)) begin
          bq_failed[e] <= 1'b0;
        end else if (d_leave && d_fail && d_bid == 5'(e)) begin
          bq_failed[e] <= 1'b1;
        end
      end
    end
  end

  // The entry at the write pointer is not in the queue until the transfer,
  // so it is written in every cycle with room, which keeps transfer off the
  // write enables of the whole queue. Its watermark is written with its
  // header beat.
  logic       bq_room;
  logic [5:0] bq_qlow_in;
  logic       bq_counts_in;

  assign bq_room      = bq_count != 6'(BQ_DEPTH);
  assign bq_qlow_in   = (nx_kind == KIND_HOME) ? nx_home_qlow : ~nx_q_n[5:0];
  assign bq_counts_in = !(nx_kind == KIND_HOME && slot_flag(slot_replayed, nx_slot));

  for (genvar e = 0; e < BQ_DEPTH; e++) begin : g_queue
    logic       entry_clock;
    logic       mark_clock;
    logic [2:0] entry_kind;
    logic [5:0] entry_slot;
    logic [5:0] entry_qlow;
    logic [7:0] entry_mark;
    logic       entry_counts;
    logic       entry_last;

    awsb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (bq_room && bq_wp == 5'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    awsb_clock_gate u_mark_gate (
      .clk         (clk),
      .enable      (header_load && cur_bid == 5'(e)),
      .test_enable (scan_en),
      .gclk        (mark_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_kind   <= nx_kind;
      entry_slot   <= nx_slot;
      entry_qlow   <= bq_qlow_in;
      entry_counts <= bq_counts_in;
      entry_last   <= nx_last_part;
    end

    always_ff @(posedge mark_clock) begin
      entry_mark <= watermark[7:0];
    end

    assign bq_kind[e]   = entry_kind;
    assign bq_slot[e]   = entry_slot;
    assign bq_qlow[e]   = entry_qlow;
    assign bq_mark[e]   = entry_mark;
    assign bq_counts[e] = entry_counts;
    assign bq_last[e]   = entry_last;
  end

  // B RETIREMENT
  kind_t      r_kind;
  logic [5:0] r_slot;
  logic       r_error;
  logic       r_bad;
  logic       home_bad;

  // The head entry is copied into registers with the response, a cycle
  // ahead, so the B events decode registers and not the queue. A B never
  // returns in the cycle after its AW, so the copy is never older than the
  // entry.
  logic [4:0] bq_ahead;
  logic [2:0] head_kind;
  logic [5:0] head_slot;
  logic [5:0] head_qlow;
  logic [7:0] head_mark_n;
  logic       head_counts;
  logic       head_last;
  logic       head_failed;

  assign bq_ahead = b_seen ? bq_rp_next : bq_rp;

  always_ff @(posedge bresp_clock) begin
    head_kind   <= bq_kind[bq_ahead];
    head_slot   <= bq_slot[bq_ahead];
    head_qlow   <= bq_qlow[bq_ahead];
    head_mark_n <= ~bq_mark[bq_ahead];
    head_counts <= bq_counts[bq_ahead];
    head_last   <= bq_last[bq_ahead];
    head_failed <= bq_failed[bq_ahead];
  end

  assign r_kind  = kind_t'(head_kind);
  assign r_slot  = head_slot;
  assign r_error = b_resp != 2'b00;
  assign r_bad   = r_error || head_failed;

  assign rewrite_set      = b_seen && r_kind == KIND_LOG && !r_error && head_failed;
  assign rewrite_set_slot = r_slot;
  assign drained_valid    = hc_consume;
  assign drained_slot     = hc_slot;

  // The events for other units leave registers, because a hide fans out to
  // every dependence vector of the conflict table. A failed part of a split
  // home burst marks its write at once, since fatal may keep the second part
  // from ever being issued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      durable_valid <= 1'b0;
      lognak_valid  <= 1'b0;
      hide_valid    <= 1'b0;
      fail_valid    <= 1'b0;
      end_done      <= 1'b0;
    end else begin
      durable_valid <= b_seen && r_kind == KIND_LOG && !r_bad;
      lognak_valid  <= b_seen && r_kind == KIND_REWRITE && !r_error;
      hide_valid    <= b_seen && r_kind == KIND_HOME && head_last && !r_bad && !home_bad;
      fail_valid    <= b_seen && r_kind == KIND_HOME && (r_bad || home_bad);
      end_done      <= b_seen && r_kind == KIND_END && !r_error;
    end
  end

  logic event_clock;

  awsb_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (b_seen),
    .test_enable (scan_en),
    .gclk        (event_clock)
  );

  always_ff @(posedge event_clock) begin
    durable_slot <= r_slot;
    lognak_slot  <= r_slot;
    hide_slot    <= r_slot;
    fail_slot    <= r_slot;
  end

  always_comb begin
    complete_set = 1'b0;
    complete_low = head_qlow;
    if (b_seen && !r_error) begin
      case (r_kind)
        KIND_HOME: complete_set = head_last && !head_failed && !home_bad && head_counts;
        KIND_ZERO: complete_set = 1'b1;
        KIND_REWRITE: complete_set = 1'b1;
        KIND_END: complete_set = 1'b1;
        default: complete_set = 1'b0;
      endcase
    end
  end

  // DURABLE WATERMARK
  // The header keeps only the low bits of its watermark. A cycle after its B,
  // W is at most 66 ahead of it (records stop at durable_mark + 64 and a
  // count-zero header cannot be followed by another before its own q
  // completes), so the full value is W less the distance in the low bits.
  logic       header_durable;
  logic [7:0] durable_low;
  logic [7:0] mark_distance;
  logic       durable_clock;

  assign mark_distance = watermark[7:0] - durable_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_durable <= 1'b0;
    end else begin
      header_durable <= b_seen && !r_error && r_kind != KIND_HOME;
    end
  end

  awsb_clock_gate u_durable_gate (
    .clk         (clk),
    .enable      (header_durable || !rst_n),
    .test_enable (scan_en),
    .gclk        (durable_clock)
  );

  always_ff @(posedge durable_clock) begin
    if (!rst_n) begin
      durable_mark <= '0;
    end else begin
      durable_mark <= watermark - 48'(mark_distance);
    end
  end

  always_ff @(posedge event_clock) begin
    durable_low <= ~head_mark_n;
  end

  // FATAL
  // A failed home beat stops new bursts at once. Any B error stops them too.
  logic b_error_seen;
  logic b_home_seen;

  assign b_error_seen = b_seen && r_error;
  assign b_home_seen  = b_seen && r_kind == KIND_HOME;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fatal    <= 1'b0;
      home_bad <= 1'b0;
    end else begin
      if ((d_leave && d_fail && d_home) || b_error_seen) begin
        fatal <= 1'b1;
      end
      if (b_home_seen) begin
        home_bad <= !head_last && (home_bad || r_bad);
      end
    end
  end

  // STARVATION
  logic [4:0] wait_count;
  logic       waiting;

  assign waiting = (bk_valid && !bk_grant) || (pt_ren && !pt_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      starve     <= 1'b0;
    end else begin
      if (waiting) begin
        wait_count <= (wait_count == 5'd16) ? wait_count : wait_count + 5'd1;
      end else begin
        wait_count <= '0;
      end
      starve <= waiting && wait_count >= 5'd15;
    end
  end

  // RULES
  a_log_read_used: assert property (@(posedge clk) disable iff (!rst_n)
    ls_rd_en |=> fetch_valid && (fetch_home ? !hc_valid : !lc_valid));
  a_pointer_read_used: assert property (@(posedge clk) disable iff (!rst_n)
    pt_ren && pt_grant |=> pf_wait && pl_state == PL_FETCH && pf_wait_word < pf_words);
  a_bank_read_used: assert property (@(posedge clk) disable iff (!rst_n)
    bk_valid && bk_grant |=> a_valid && a_header_n);
  a_bank_read_held: assert property (@(posedge clk) disable iff (!rst_n) a_valid && a_header_n |=> b_valid && !b_header);
  a_fatal_reads: assert property (@(posedge clk) disable iff (!rst_n) fatal |-> !ls_rd_en && !pt_ren);
  a_next_done: assert property (@(posedge clk) disable iff (!rst_n) next_done == complete[next_low]);
  a_rewrite_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    rewrite_ready |-> $past(rewrite_wait) && $past(rewrite_wait, 2));
  a_plan_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    pl_state != PL_IDLE && $past(pl_state == PL_IDLE) |-> $past(plan_load));
  a_end_q_still: assert property (@(posedge clk) disable iff (!rst_n)
    pl_state != PL_IDLE && nx_kind == KIND_END |-> $stable(end_q));
  a_tail_loaded: assert property (@(posedge clk) disable iff (!rst_n) $rose(rt_valid) |-> $past(rt_load));
  a_c_loaded: assert property (@(posedge clk) disable iff (!rst_n) c_valid && $past(advance) |-> $past(b_valid));
  a_d_loaded: assert property (@(posedge clk) disable iff (!rst_n) d_valid && $past(advance) |-> $past(c_valid));
  a_d_leaves_valid: assert property (@(posedge clk) disable iff (!rst_n) |w_load |-> d_valid);
  a_b_decoded_at_b: assert property (@(posedge clk) disable iff (!rst_n) complete_set || rewrite_set |-> b_seen);
  a_b_events_after_b: assert property (@(posedge clk) disable iff (!rst_n)
    durable_valid || lognak_valid || hide_valid || fail_valid || end_done || header_durable |-> $past(b_seen));
  a_log_slot_range: assert property (@(posedge clk) disable iff (!rst_n) lc_valid |-> lc_slot < 6'(CT_DEPTH));
  a_home_slot_range: assert property (@(posedge clk) disable iff (!rst_n) hc_valid |-> hc_slot < 6'(CT_DEPTH));
  a_channel_room: assert property (@(posedge clk) disable iff (!rst_n) a_valid |-> !b_valid || advance);
  a_w_room: assert property (@(posedge clk) disable iff (!rst_n) |w_load |-> w_count != 2'd3);
  a_check_order: assert property (@(posedge clk) disable iff (!rst_n) d_valid && !d_header |-> recheck_valid);
  a_b_expected: assert property (@(posedge clk) disable iff (!rst_n) b_seen |-> bq_count != 6'd0);
  a_record_reuse: assert property (@(posedge clk) disable iff (!rst_n)
    transfer && nx_kind == KIND_LOG |-> ~nx_q_n <= durable_mark + 48'd64);
  a_zero_reuse: assert property (@(posedge clk) disable iff (!rst_n)
    transfer && nx_kind == KIND_ZERO |-> ~nx_q_n <= watermark + 48'd64);
  a_marks_near: assert property (@(posedge clk) disable iff (!rst_n) plan_free && !cur_header && !end_req |->
    watermark - sent_mark < 48'd200 && (watermark > idle_mark ? watermark - idle_mark : idle_mark - watermark) < 48'd200
    && seq_next - durable_mark < 48'd200 && seq_next - watermark < 48'd200);
  a_durable_rises: assert property (@(posedge clk) disable iff (!rst_n)
    header_durable |-> watermark - 48'(mark_distance) >= durable_mark);

  // Queue entries that hold a burst or a beat. They only feed the rules below.
  logic [1:0] aw_held;
  logic [2:0] w_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= '0;
      w_held  <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (aw_load[e]) begin
          aw_held[e] <= 1'b1;
        end else if (m_axi_awvalid_reg && m_axi_awready && aw_rp == 1'(e)) begin
          aw_held[e] <= 1'b0;
        end
      end
      for (int e = 0; e < 3; e++) begin
        if (w_load[e]) begin
          w_held[e] <= 1'b1;
        end else if (m_axi_wvalid_reg && m_axi_wready && w_rp == 2'(e)) begin
          w_held[e] <= 1'b0;
        end
      end
    end
  end

  a_aw_written_once: assert property (@(posedge clk) disable iff (!rst_n) transfer |-> !aw_held[aw_wp]);
  a_aw_read_held: assert property (@(posedge clk) disable iff (!rst_n) m_axi_awvalid_reg |-> aw_held[aw_rp]);
  a_w_written_once: assert property (@(posedge clk) disable iff (!rst_n) d_leave |-> !w_held[w_wp]);
  a_w_read_held: assert property (@(posedge clk) disable iff (!rst_n) m_axi_wvalid_reg |-> w_held[w_rp]);
  a_w_flags_head: assert property (@(posedge clk) disable iff (!rst_n)
    m_axi_wvalid_reg |-> w_head_fail == w_fail[w_rp] && !w_head_last_n == w_last[w_rp]);
  a_b_open: assert property (@(posedge clk) disable iff (!rst_n) b_take |-> b_open);
  a_axi_gates_open: assert property (@(posedge clk) disable iff (!rst_n)
    m_axi_awvalid == m_axi_awvalid_reg && m_axi_wvalid == m_axi_wvalid_reg && m_axi_bready == m_axi_bready_reg);
  a_b_copy_read: assert property (@(posedge clk) disable iff (!rst_n)
    complete_set || rewrite_set || b_error_seen || b_home_seen |-> b_seen);

endmodule
