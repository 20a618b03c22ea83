// Conflict table: range lookups for writes and reads, entry states and commit ordering.
module awsb_conflict #(
  parameter int CT_DEPTH = 32
) (
  input  logic                clk,
  input  logic                rst_n,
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
  output logic [5:0]          rl_slot,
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
  // Range ends are kept one bit wider than line addresses, so a range that
  // runs past the top of the address space does not wrap onto low lines.
  function automatic logic ranges_overlap(
    logic [33:0] base_a,
    logic [34:0] end_a,
    logic [33:0] base_b,
    logic [34:0] end_b
  );
    return ({1'b0, base_a} <= end_b) && ({1'b0, base_b} <= end_a);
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
  logic [CT_DEPTH-1:0][34:0]         entry_end;   // base + count
  logic [CT_DEPTH-1:0][CT_DEPTH-1:0] depends;     // row w: older overlapping live entries

  // COMMAND DECODE
  logic [CT_DEPTH-1:0] commit_onehot;
  logic [CT_DEPTH-1:0] hide_onehot;
  logic [CT_DEPTH-1:0] kill_onehot;
  logic [CT_DEPTH-1:0] fail_onehot;
  logic [CT_DEPTH-1:0] free_onehot;
  logic [CT_DEPTH-1:0] retire_onehot;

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

  // WRITE LOOKUP STAGE 1
  logic                s2_valid;
  logic [33:0]         s2_base;
  logic [34:0]         s2_end;
  logic [CT_DEPTH-1:0] s2_onehot;
  logic [5:0]          s2_slot;
  logic [CT_DEPTH-1:0] s2_overlap;
  logic                s2_bypass_overlap;
  logic [CT_DEPTH-1:0] s2_prior_onehot;   // entry allocated by the previous header
  logic [CT_DEPTH-1:0] alloc_onehot;
  logic [CT_DEPTH-1:0] free_candidates;
  logic [CT_DEPTH-1:0] free_below;
  logic [CT_DEPTH-1:0] pick_onehot;
  logic [34:0]         wl_end;
  logic [CT_DEPTH-1:0] wl_overlap;
  logic                wl_bypass_overlap;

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

  // Lowest free slot wins. The prefix OR keeps the encoder at log depth.
  always_comb begin
    free_below = free_candidates;
    for (int span = 1; span < CT_DEPTH; span = span * 2) begin
      free_below = free_below | (free_below << span);
    end
    pick_onehot = free_candidates & ~(free_below << 1);
  end

  assign wl_end = {1'b0, wl_base} + 35'(wl_count);

  always_comb begin
    for (int i = 0; i < CT_DEPTH; i++) begin
      wl_overlap[i] = ranges_overlap(wl_base, wl_end, entry_base[i], entry_end[i]);
    end
  end

  // The header now in stage 2 owns no entry yet, so it is compared here.
  assign wl_bypass_overlap = ranges_overlap(wl_base, wl_end, s2_base, s2_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= wl_valid && slot_avail;
    end
  end

  always_ff @(posedge clk) begin
    s2_base           <= wl_base;
    s2_end            <= wl_end;
    s2_onehot         <= pick_onehot;
    s2_slot           <= encode(pick_onehot);
    s2_overlap        <= wl_overlap;
    s2_bypass_overlap <= wl_bypass_overlap;
    s2_prior_onehot   <= alloc_onehot;
  end

  // WRITE LOOKUP STAGE 2
  // Stage 1 compared against the stale contents of the previous header's
  // entry, so that bit is replaced by the bypass result. Entries retired in
  // this cycle are left out, since their column clears at the same edge.
  logic [CT_DEPTH-1:0] new_depends;

  assign new_depends = ((s2_overlap & ~s2_prior_onehot) | (s2_prior_onehot & {CT_DEPTH{s2_bypass_overlap}}))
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < CT_DEPTH; i++) begin
      if (alloc_onehot[i]) begin
        entry_base[i] <= s2_base;
        entry_end[i]  <= s2_end;
      end
    end
  end

  // DEPENDENCE VECTORS
  always_ff @(posedge clk) begin
    for (int w = 0; w < CT_DEPTH; w++) begin
      if (!rst_n) begin
        depends[w] <= '0;
      end else if (alloc_onehot[w]) begin
        depends[w] <= new_depends;
      end else begin
        depends[w] <= depends[w] & ~retire_onehot;
      end
    end
  end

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

  always_comb begin
    for (int i = 0; i < CT_DEPTH; i++) begin
      rl_cover[i] = (entry_base[i] <= rl_addr) && ({1'b0, rl_addr} <= entry_end[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= rl_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_cover    <= rl_cover;
    r2_addr_low <= rl_addr[3:0];
  end

  // READ LOOKUP STAGE 2
  // At most one visible entry covers a line, so the slot and base are
  // reduced by AND-OR. The offset is below 16, so four base bits suffice.
  logic [CT_DEPTH-1:0] hit_vector;
  logic [3:0]          hit_base_low;

  assign hit_vector = r2_cover & visible;

  always_comb begin
    hit_base_low = '0;
    for (int i = 0; i < CT_DEPTH; i++) begin
      hit_base_low = hit_base_low | ({4{hit_vector[i]}} & entry_base[i][3:0]);
    end
  end

  assign rl_hit_valid = r2_valid;
  assign rl_hit       = r2_valid && (|hit_vector);
  assign rl_slot      = encode(hit_vector);
  assign rl_offset    = r2_addr_low - hit_base_low;
  assign rl_err       = r2_valid && (|(hit_vector & failed));

  // RULES
  a_avail_exact: assert property (@(posedge clk) disable iff (!rst_n) slot_avail == |free_candidates);

endmodule
