// Conflict table: range lookups for writes and reads, entry states and commit ordering.
module awsb_conflict #(
  parameter int CT_DEPTH = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  output logic                slot_avail,
  input  logic                wl_valid,
  input  logic [33:0]         wl_base,
  input  logic [3:0]          wl_count,
  output logic                wl_done,
  output logic [5:0]          wl_slot,
  input  logic                rl_valid,
  input  logic [33:0]         rl_addr,
  output logic                rl_hit_valid,
  output logic                rl_hit,
  output logic [6:0]          rl_word_addr,
  output logic [3:0]          rl_offset,
  output logic                rl_err,
  input  logic                commit_valid,
  input  logic [5:0]          commit_slot,
  input  logic                hide_valid,
  input  logic [5:0]          hide_slot,
  input  logic                kill_valid,
  input  logic [5:0]          kill_slot,
  input  logic                fail_valid,
  input  logic [5:0]          fail_slot,
  input  logic                free_valid,
  input  logic [5:0]          free_slot,
  output logic [CT_DEPTH-1:0] deps_clear
);

  // HELPERS
  // A range is at most 16 lines, so two ranges can meet only when their
  // 16-line groups are equal or adjacent. Each entry keeps its group's two
  // neighbours, so the lookups do equal compares on registers and five-bit
  // compares on the low bits, with no carry on the request side. The
  // neighbours are 31 bits wide, so nothing wraps at either end.
  function automatic logic ranges_meet(
    logic [33:0] base,        // entry
    logic [4:0]  end_low,     // entry base[3:0] + count
    logic [30:0] base_up,     // entry group + 1
    logic [30:0] base_down,   // entry group - 1
    logic [33:0] new_base,
    logic [4:0]  sum          // new base[3:0] + count
  );
    logic same;
    logic entry_below;
    logic entry_above;
    same        = base[33:4] == new_base[33:4];
    entry_below = base_up == 31'(new_base[33:4]);
    entry_above = base_down == 31'(new_base[33:4]);
    return (same && {1'b0, new_base[3:0]} <= end_low && {1'b0, base[3:0]} <= sum)
           || (entry_below && {1'b1, new_base[3:0]} <= end_low)
           || (entry_above && {1'b1, base[3:0]} <= sum);
  endfunction

  function automatic logic covers(
    logic [33:0] base,
    logic [4:0]  end_low,
    logic [30:0] base_up,
    logic [33:0] line
  );
    logic same;
    logic entry_below;
    same        = base[33:4] == line[33:4];
    entry_below = base_up == 31'(line[33:4]);
    return (same && base[3:0] <= line[3:0] && {1'b0, line[3:0]} <= end_low)
           || (entry_below && {1'b1, line[3:0]} <= end_low);
  endfunction

  // Group plus or minus one, with the carry as a prefix AND so that it does
  // not ripple. Bit 30 is the carry out, which keeps both ends from wrapping.
  function automatic logic [30:0] group_step(logic [29:0] group, logic down);
    logic [29:0] ones;
    logic [30:0] run;
    ones = down ? ~group : group;
    for (int span = 1; span < 30; span = span * 2) begin
      ones = ones & ((ones << span) | ((30'd1 << span) - 30'd1));
    end
    run = {ones, 1'b1};
    return {run[30], group ^ run[29:0]};
  endfunction

  function automatic logic [5:0] encode(logic [CT_DEPTH-1:0] onehot);
    logic [5:0] slot;
    slot = '0;
    for (int i = 0; i < CT_DEPTH; i++) begin
      slot = slot | ({6{onehot[i]}} & 6'(i));
    end
    return slot;
  endfunction

  // ENTRY STATE
  logic [CT_DEPTH-1:0]               busy;        // allocated, not yet freed
  logic [CT_DEPTH-1:0]               live;        // allocated, not hidden nor killed
  logic [CT_DEPTH-1:0]               visible;     // committed, not hidden
  logic [CT_DEPTH-1:0]               failed;      // home burst failed
  logic [CT_DEPTH-1:0][33:0]         entry_base;
  logic [CT_DEPTH-1:0][4:0]          entry_end;   // base[3:0] + count
  logic [CT_DEPTH-1:0][30:0]         entry_up;
  logic [CT_DEPTH-1:0][30:0]         entry_down;
  logic [CT_DEPTH-1:0][CT_DEPTH-1:0] depends;     // row w: older overlapping live entries

  // COMMAND DECODE
  logic [CT_DEPTH-1:0] commit_onehot;
  logic [CT_DEPTH-1:0] hide_onehot;
  logic [CT_DEPTH-1:0] kill_onehot;
  logic [CT_DEPTH-1:0] fail_onehot;
  logic [CT_DEPTH-1:0] free_onehot;
  logic [CT_DEPTH-1:0] retire_onehot;
  logic                retire_any;

  always_comb begin
    for (int i = 0; i < CT_DEPTH; i++) begin
      commit_onehot[i] = commit_valid && (commit_slot == 6'(i));
      hide_onehot[i]   = hide_valid && (hide_slot == 6'(i));
      kill_onehot[i]   = kill_valid && (kill_slot == 6'(i));
      fail_onehot[i]   = fail_valid && (fail_slot == 6'(i));
      free_onehot[i]   = free_valid && (free_slot == 6'(i));
    end
  end

  assign retire_onehot = hide_onehot | kill_onehot;
  assign retire_any    = hide_valid || kill_valid;

  // WRITE LOOKUP STAGE 1
  logic                s2_valid;
  logic [33:0]         s2_base;
  logic [4:0]          s2_end;
  logic [CT_DEPTH-1:0] s2_onehot;
  logic [5:0]          s2_slot;
  logic [CT_DEPTH-1:0] s2_overlap_n;
  logic                s2_bypass_overlap_n;
  logic [CT_DEPTH-1:0] s2_prior_onehot;   // entry allocated by the previous header
  logic [CT_DEPTH-1:0] alloc_onehot;
  logic [CT_DEPTH-1:0] free_candidates;
  logic [CT_DEPTH-1:0] pick_onehot;
  logic [4:0]          wl_sum;
  logic [30:0]         s2_up;
  logic [30:0]         s2_down;
  logic [CT_DEPTH-1:0] wl_overlap;
  logic                wl_bypass_overlap;
  logic                s2_load;
  logic                s2_clock;

  assign alloc_onehot    = s2_valid ? s2_onehot : '0;
  assign free_candidates = ~busy & ~alloc_onehot;

  // SLOT AVAILABILITY
  // Worked out a cycle ahead for both outcomes of this cycle's request, so
  // that slot_avail leaves a register and a mux on s2_valid. A request takes
  // one free slot and a free returns a busy one, so the next cycle has a slot
  // after a request when two are free now or one is freed.
  logic [CT_DEPTH-1:0] busy_next;
  logic                avail_after_alloc;
  logic                avail_after_none;
  logic                free_two;

  assign busy_next  = (busy & ~free_onehot) | alloc_onehot;
  assign slot_avail = s2_valid ? avail_after_alloc : avail_after_none;

  always_comb begin
    logic [CT_DEPTH-1:0] any;
    logic [CT_DEPTH-1:0] two;
    any = free_candidates;
    two = '0;
    for (int span = 1; span < CT_DEPTH; span = span * 2) begin
      for (int i = 0; i + span < CT_DEPTH; i = i + 2 * span) begin
        two[i] = two[i] || two[i + span] || (any[i] && any[i + span]);
        any[i] = any[i] || any[i + span];
      end
    end
    free_two = two[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_after_alloc <= 1'b1;
      avail_after_none  <= 1'b1;
    end else begin
      avail_after_alloc <= free_two || free_valid;
      avail_after_none  <= slot_avail || free_valid;
    end
  end

  // Lowest free slot wins. The lowest two slots free after this edge are
  // found a cycle ahead, and the header in stage 2 can only have taken the
  // first of them, so the pick is a mux on registers.
  logic [CT_DEPTH-1:0] first_next;
  logic [CT_DEPTH-1:0] second_next;
  logic [CT_DEPTH-1:0] first_onehot;
  logic [CT_DEPTH-1:0] second_onehot;
  logic [5:0]          first_slot;
  logic [5:0]          second_slot;
  logic                take_second;

  // Prefix scan of the free vector: one or more, and two or more, at or below each slot.
  always_comb begin
    logic [CT_DEPTH-1:0] free_next;
    logic [CT_DEPTH-1:0] one_up;
    logic [CT_DEPTH-1:0] two_up;
    free_next = ~busy_next;
    one_up    = free_next;
    two_up    = '0;
    for (int span = 1; span < CT_DEPTH; span = span * 2) begin
      two_up = two_up | (two_up << span) | (one_up & (one_up << span));
      one_up = one_up | (one_up << span);
    end
    first_next  = free_next & ~(one_up << 1);
    second_next = free_next & (one_up << 1) & ~(two_up << 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_onehot  <= CT_DEPTH'(1);
      second_onehot <= CT_DEPTH'(2);
      first_slot    <= 6'd0;
      second_slot   <= 6'd1;
    end else begin
      first_onehot  <= first_next;
      second_onehot <= second_next;
      first_slot    <= encode(first_next);
      second_slot   <= encode(second_next);
    end
  end

  assign take_second = s2_valid && |(s2_onehot & first_onehot);
  assign pick_onehot = take_second ? second_onehot : first_onehot;

  assign wl_sum        = {1'b0, wl_base[3:0]} + {1'b0, wl_count};
  assign s2_up         = group_step(s2_base[33:4], 1'b0);
  assign s2_down       = group_step(s2_base[33:4], 1'b1);

  always_comb begin
    for (int i = 0; i < CT_DEPTH; i++) begin
      wl_overlap[i] = ranges_meet(entry_base[i], entry_end[i], entry_up[i], entry_down[i], wl_base, wl_sum);
    end
  end

  // The header now in stage 2 owns no entry yet, so it is compared here.
  assign wl_bypass_overlap = ranges_meet(s2_base, s2_end, s2_up, s2_down, wl_base, wl_sum);

  assign s2_load = wl_valid && slot_avail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s2_load;
    end
  end

  awsb_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gclk        (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_base             <= wl_base;
    s2_end              <= wl_sum;
    s2_onehot           <= pick_onehot;
    s2_slot             <= take_second ? second_slot : first_slot;
    s2_overlap_n        <= ~wl_overlap;
    s2_bypass_overlap_n <= ~wl_bypass_overlap;
    s2_prior_onehot     <= alloc_onehot;
  end

  // WRITE LOOKUP STAGE 2
  // Stage 1 compared against the stale contents of the previous header's
  // entry, so that bit is replaced by the bypass result. Entries retired in
  // this cycle are left out, since their column clears at the same edge.
  logic [CT_DEPTH-1:0] new_depends;

  assign new_depends = ((~s2_overlap_n & ~s2_prior_onehot) | (s2_prior_onehot & {CT_DEPTH{~s2_bypass_overlap_n}}))
                       & live & ~retire_onehot;
  assign wl_done = s2_valid;
  assign wl_slot = s2_slot;

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= '0;
      live    <= '0;
      visible <= '0;
      failed  <= '0;
    end else begin
      busy    <= busy_next;
      live    <= (live | alloc_onehot) & ~retire_onehot;
      visible <= (visible | commit_onehot) & ~retire_onehot;
      failed  <= failed | fail_onehot;
    end
  end

  // ENTRY RANGES AND DEPENDENCE ROWS
  // A row is clocked by every hide or kill, since its column may be set.
  for (genvar i = 0; i < CT_DEPTH; i++) begin : g_entry
    logic range_clock;
    logic row_clock;

    awsb_clock_gate u_range_gate (
      .clk         (clk),
      .enable      (alloc_onehot[i]),
      .test_enable (scan_en),
      .gclk        (range_clock)
    );

    awsb_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (alloc_onehot[i] || retire_any || !rst_n),
      .test_enable (scan_en),
      .gclk        (row_clock)
    );

    logic [33:0]         range_base_n;
    logic [4:0]          range_end_n;
    logic [30:0]         range_up_n;
    logic [30:0]         range_down_n;
    logic [CT_DEPTH-1:0] row;

    // Stored inverted, so that stage 2 drives these D pins straight from QN.
    always_ff @(posedge range_clock) begin
      range_base_n <= ~s2_base;
      range_end_n  <= ~s2_end;
      range_up_n   <= ~s2_up;
      range_down_n <= ~s2_down;
    end

    always_ff @(posedge row_clock) begin
      if (!rst_n) begin
        row <= '0;
      end else if (alloc_onehot[i]) begin
        row <= new_depends;
      end else begin
        row <= row & ~retire_onehot;
      end
    end

    assign entry_base[i] = ~range_base_n;
    assign entry_end[i]  = ~range_end_n;
    assign entry_up[i]   = ~range_up_n;
    assign entry_down[i] = ~range_down_n;
    assign depends[i]    = row;
  end

  // DEPENDENCE VECTORS
  always_comb begin
    for (int w = 0; w < CT_DEPTH; w++) begin
      deps_clear[w] = ~|depends[w];
    end
  end

  // READ LOOKUP STAGE 1
  logic                r2_valid;
  logic [CT_DEPTH-1:0] r2_cover;
  logic [3:0]          r2_addr_low;
  logic [CT_DEPTH-1:0] rl_cover;
  logic [CT_DEPTH-1:0][1:0] r2_word;
  logic [CT_DEPTH-1:0][1:0] rl_word;
  logic                r2_clock;

  // Each entry's pointer word for the line (lines 0-5, 6-11, 12-15 of the
  // write) is formed here, so that stage 2 needs no offset before the table.
  always_comb begin
    for (int i = 0; i < CT_DEPTH; i++) begin
      logic [3:0] offset;
      rl_cover[i] = covers(entry_base[i], entry_end[i], entry_up[i], rl_addr);
      offset      = rl_addr[3:0] - entry_base[i][3:0];
      rl_word[i]  = (offset < 4'd6) ? 2'd0 : ((offset < 4'd12) ? 2'd1 : 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= rl_valid;
    end
  end

  awsb_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (rl_valid),
    .test_enable (scan_en),
    .gclk        (r2_clock)
  );

  always_ff @(posedge r2_clock) begin
    r2_cover    <= rl_cover;
    r2_word     <= rl_word;
    r2_addr_low <= rl_addr[3:0];
  end

  // READ LOOKUP STAGE 2
  // At most one visible entry covers a line, so the pointer-table word and
  // the base are reduced by AND-OR. Slot w keeps its pointers in words 3w to
  // 3w+2. The offset is below 16, so four base bits suffice.
  logic [CT_DEPTH-1:0] hit_vector;
  logic [3:0]          hit_base_low;

  assign hit_vector = r2_cover & visible;

  always_comb begin
    hit_base_low = '0;
    rl_word_addr = '0;
    for (int i = 0; i < CT_DEPTH; i++) begin
      hit_base_low = hit_base_low | ({4{hit_vector[i]}} & entry_base[i][3:0]);
      rl_word_addr = rl_word_addr | ({7{hit_vector[i]}} & (7'(3 * i) + 7'(r2_word[i])));
    end
  end

  assign rl_hit_valid = r2_valid;
  assign rl_hit       = r2_valid && (|hit_vector);
  assign rl_offset    = r2_addr_low - hit_base_low;
  assign rl_err       = r2_valid && (|(hit_vector & failed));

  // RULES
  a_avail_exact: assert property (@(posedge clk) disable iff (!rst_n) slot_avail == |free_candidates);

  // The stage 2 registers hold old headers and lines while their stage is empty.
  a_write_stage_valid: assert property (@(posedge clk) disable iff (!rst_n) (|alloc_onehot || wl_done) |-> s2_valid);
  a_bypass_stage_valid: assert property (@(posedge clk) disable iff (!rst_n)
    (s2_valid && |s2_prior_onehot) |-> $past(s2_valid));
  a_read_stage_valid: assert property (@(posedge clk) disable iff (!rst_n) (rl_hit || rl_err) |-> r2_valid);
  a_read_hit_single: assert property (@(posedge clk) disable iff (!rst_n) r2_valid |-> $onehot0(hit_vector));

endmodule
