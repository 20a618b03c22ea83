// Commit: writes resolved in arrival order, the status port and the return of slots.
module awsb_commit #(
  parameter int CT_DEPTH = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                hdr_valid,
  input  logic [5:0]          hdr_slot,
  input  logic [7:0]          hdr_tag,
  input  logic                hdr_replayed,
  input  logic                chk_valid,
  input  logic [5:0]          chk_slot,
  input  logic                chk_nak,
  input  logic                durable_valid,
  input  logic [5:0]          durable_slot,
  input  logic                lognak_valid,
  input  logic [5:0]          lognak_slot,
  input  logic                hide_valid,
  input  logic [5:0]          hide_slot,
  input  logic                drained_valid,
  input  logic [5:0]          drained_slot,
  input  logic                released_valid,
  input  logic [5:0]          released_slot,
  input  logic [CT_DEPTH-1:0] deps_clear,
  input  logic                fatal,
  output logic                st_valid,
  input  logic                st_ready,
  output logic [7:0]          st_tag,
  output logic                st_nak,
  output logic                commit_valid,
  output logic [5:0]          commit_slot,
  output logic                kill_valid,
  output logic [5:0]          kill_slot,
  output logic                free_valid,
  output logic [5:0]          free_slot,
  output logic [CT_DEPTH-1:0] slot_checked,
  output logic [CT_DEPTH-1:0] slot_nak,
  output logic [CT_DEPTH-1:0] slot_dead,
  output logic [CT_DEPTH-1:0] slot_committed,
  output logic [CT_DEPTH-1:0] slot_replayed,
  input  logic [5:0]          lookup_slot,
  output logic [7:0]          lookup_tag,
  output logic                idle,
  output logic                count_commit,
  output logic                count_nak
);

  // Flag of one slot, by a compare per slot so that any CT_DEPTH takes a six-bit slot number.
  function automatic logic slot_flag(logic [CT_DEPTH-1:0] flags, logic [5:0] slot);
    logic flag;
    flag = 1'b0;
    for (int s = 0; s < CT_DEPTH; s++) begin
      flag = flag | (flags[s] && slot == 6'(s));
    end
    return flag;
  endfunction

  // SLOT STATE
  logic [CT_DEPTH-1:0]      busy;
  logic [CT_DEPTH-1:0]      durable;
  logic [CT_DEPTH-1:0]      lognak;
  logic [CT_DEPTH-1:0]      status_done;
  logic [CT_DEPTH-1:0]      retired;
  logic [CT_DEPTH-1:0]      released;
  logic [CT_DEPTH-1:0]      drained;
  logic [CT_DEPTH-1:0][7:0] slot_tag;

  assign slot_dead = slot_nak | lognak;
  assign idle      = ~|busy;

  // ARRIVAL ORDER
  // Entries never exceed the slots in use, so six-bit pointers cannot wrap
  // onto each other. The head entry is kept in a register, with its slot
  // decoded, so that the commit decision does not read the queue.
  logic [63:0][5:0]    order;
  logic [5:0]          head;
  logic [5:0]          tail;
  logic [5:0]          head_slot;
  logic [CT_DEPTH-1:0] head_onehot;
  logic                head_valid;
  logic [5:0]          head_next;
  logic [5:0]          slot_next;
  logic [5:0]          head_new;
  logic                advance;
  logic                head_load;
  logic                head_clock;

  assign head_valid = head != tail;
  assign head_next  = head + 6'd1;
  assign slot_next  = (hdr_valid && tail == head_next) ? hdr_slot : order[head_next];
  assign head_new   = advance ? slot_next : hdr_slot;
  assign head_load  = advance || (hdr_valid && tail == head);

  // Entries are six bits wide, too narrow for a gate of their own, so they keep their hold multiplexers.
  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      order[tail] <= hdr_slot;
    end
  end

  awsb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_slot <= head_new;
    for (int s = 0; s < CT_DEPTH; s++) begin
      head_onehot[s] <= head_new == 6'(s);
    end
  end

  // HEAD RESOLUTION
  // The status register ahead of st_ takes one status, so the head waits on a
  // register and never on st_ready. Once fatal is set nothing commits, even on
  // a good log B, because an earlier log burst may have left a gap that
  // replay stops at.
  logic pend_valid;
  logic pend_nak;
  logic [7:0] pend_tag;
  logic [5:0] pend_slot;
  logic [7:0] head_tag;
  logic [5:0] st_slot;
  logic head_checked;
  logic head_replayed;
  logic head_nak;
  logic head_ready;
  logic head_commit;
  logic head_kill;
  logic head_status;

  assign head_checked  = |(slot_checked & head_onehot);
  assign head_replayed = |(slot_replayed & head_onehot);
  assign head_nak      = |(slot_dead & head_onehot);
  assign head_ready    = |(durable & deps_clear & head_onehot);

  always_comb begin
    head_commit = 1'b0;
    head_kill   = 1'b0;
    head_status = 1'b0;
    if (head_valid && head_checked) begin
      if (head_replayed) begin
        head_kill   = head_nak;
        head_commit = !head_nak && !fatal && |(deps_clear & head_onehot);
      end else if (!pend_valid) begin
        head_kill   = head_nak;
        head_commit = !head_nak && !fatal && head_ready;
        head_status = head_kill || head_commit;
      end
    end
  end

  assign advance      = head_commit || head_kill;
  assign commit_valid = head_commit;
  assign commit_slot  = head_slot;
  assign kill_valid   = head_kill;
  assign kill_slot    = head_slot;
  assign count_commit = head_commit && !head_replayed;
  assign count_nak    = head_kill && !head_replayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (hdr_valid) begin
        tail <= tail + 6'd1;
      end
      if (advance) begin
        head <= head + 6'd1;
      end
    end
  end

  // STATUS PORT
  logic st_accept;
  logic st_load;
  logic st_valid_reg;
  logic pend_clock;
  logic st_clock;

  // Gated after the register so that the port is low from the first instant of a reset, before any edge.
  assign st_valid = st_valid_reg && rst_n;

  assign st_accept = st_valid && st_ready;
  assign st_load   = pend_valid && (!st_valid || st_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid   <= 1'b0;
      st_valid_reg <= 1'b0;
    end else begin
      if (head_status) begin
        pend_valid <= 1'b1;
      end else if (st_load) begin
        pend_valid <= 1'b0;
      end
      if (st_load) begin
        st_valid_reg <= 1'b1;
      end else if (st_ready) begin
        st_valid_reg <= 1'b0;
      end
    end
  end

  // The head's tag is selected by its one-hot code, which has no value past the last slot.
  always_comb begin
    head_tag = '0;
    for (int s = 0; s < CT_DEPTH; s++) begin
      head_tag = head_tag | ({8{head_onehot[s]}} & slot_tag[s]);
    end
  end

  awsb_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (head_status),
    .test_enable (scan_en),
    .gclk        (pend_clock)
  );

  always_ff @(posedge pend_clock) begin
    pend_nak  <= head_kill;
    pend_tag  <= head_tag;
    pend_slot <= head_slot;
  end

  // st_ready reaches this enable through three gates.
  awsb_clock_gate u_st_gate (
    .clk         (clk),
    .enable      (st_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (st_clock)
  );

  always_ff @(posedge st_clock) begin
    if (!rst_n) begin
      st_nak <= 1'b0;
      st_tag <= '0;
    end else begin
      st_nak <= pend_nak;
      st_tag <= pend_tag;
    end
    st_slot <= pend_slot;
  end

  // SLOT RETURN
  // A slot goes back once its status is accepted, it is hidden or killed,
  // its lines are released and the drain has passed its log entry.
  logic [CT_DEPTH-1:0] can_free;
  logic [CT_DEPTH-1:0] free_below;
  logic [CT_DEPTH-1:0] free_pick;

  assign can_free = busy & status_done & retired & released & drained;

  always_comb begin
    free_below = can_free;
    for (int span = 1; span < CT_DEPTH; span = span * 2) begin
      free_below = free_below | (free_below << span);
    end
    free_pick = can_free & ~(free_below << 1);
    free_slot = '0;
    for (int s = 0; s < CT_DEPTH; s++) begin
      free_slot = free_slot | ({6{free_pick[s]}} & 6'(s));
    end
  end

  assign free_valid = |can_free;

  // SLOT FLAGS
  always_ff @(posedge clk) begin
    for (int s = 0; s < CT_DEPTH; s++) begin
      if (!rst_n) begin
        busy[s]           <= 1'b0;
        slot_checked[s]   <= 1'b0;
        slot_nak[s]       <= 1'b0;
        slot_replayed[s]  <= 1'b0;
        durable[s]        <= 1'b0;
        lognak[s]         <= 1'b0;
        slot_committed[s] <= 1'b0;
        status_done[s]    <= 1'b0;
        retired[s]        <= 1'b0;
        released[s]       <= 1'b0;
        drained[s]        <= 1'b0;
      end else if (hdr_valid && hdr_slot == 6'(s)) begin
        busy[s]           <= 1'b1;
        slot_checked[s]   <= 1'b0;
        slot_nak[s]       <= 1'b0;
        slot_replayed[s]  <= hdr_replayed;
        durable[s]        <= 1'b0;
        lognak[s]         <= 1'b0;
        slot_committed[s] <= 1'b0;
        status_done[s]    <= 1'b0;
        retired[s]        <= 1'b0;
        released[s]       <= 1'b0;
        drained[s]        <= 1'b0;
      end else begin
        if (free_pick[s]) begin
          busy[s] <= 1'b0;
        end
        if (chk_valid && chk_slot == 6'(s)) begin
          slot_checked[s] <= 1'b1;
          slot_nak[s]     <= chk_nak;
          durable[s]      <= slot_replayed[s];
        end
        if (durable_valid && durable_slot == 6'(s)) begin
          durable[s] <= 1'b1;
        end
        if (lognak_valid && lognak_slot == 6'(s)) begin
          lognak[s] <= 1'b1;
        end
        if (advance && head_onehot[s]) begin
          slot_committed[s] <= head_commit;
          retired[s]        <= retired[s] || head_kill;
          status_done[s]    <= head_replayed;
        end
        if (st_accept && st_slot == 6'(s)) begin
          status_done[s] <= 1'b1;
        end
        if (hide_valid && hide_slot == 6'(s)) begin
          retired[s] <= 1'b1;
        end
        if (released_valid && released_slot == 6'(s)) begin
          released[s] <= 1'b1;
        end
        if (drained_valid && drained_slot == 6'(s)) begin
          drained[s] <= 1'b1;
        end
      end
    end
  end

  // SLOT TAGS
  for (genvar s = 0; s < CT_DEPTH; s++) begin : g_slot_tag
    logic       entry_clock;
    logic [7:0] entry_tag;

    awsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (hdr_valid && hdr_slot == 6'(s)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_tag <= hdr_tag;
    end

    assign slot_tag[s] = entry_tag;
  end

  // Tag lookup for the drain
  always_comb begin
    lookup_tag = '0;
    for (int s = 0; s < CT_DEPTH; s++) begin
      lookup_tag = lookup_tag | ({8{lookup_slot == 6'(s)}} & slot_tag[s]);
    end
  end

  // RULES
  a_order_room: assert property (@(posedge clk) disable iff (!rst_n) hdr_valid |-> !slot_flag(busy, hdr_slot));
  a_head_onehot: assert property (@(posedge clk) disable iff (!rst_n) head_valid |-> head_onehot == CT_DEPTH'(1) << head_slot);

endmodule
