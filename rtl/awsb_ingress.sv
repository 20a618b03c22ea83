// Ingress pipeline from the port register to the write check.
module awsb_ingress #(
  parameter int CT_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,
  input  logic         finish_open,   // a write already begun may take its last beats
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [511:0] in_data,
  input  logic [33:0]  in_addr,
  input  logic [3:0]   in_count,
  input  logic [7:0]   in_tag,
  input  logic [31:0]  in_crc,
  input  logic         replay_mode,
  input  logic         rp_valid,
  input  logic         rp_first,
  input  logic         rp_last,
  input  logic         rp_probe,
  input  logic [511:0] rp_data,
  input  logic [33:0]  rp_addr,
  input  logic [3:0]   rp_count,
  input  logic [31:0]  rp_crc,
  output logic         rp_take,
  input  logic         slot_avail,
  input  logic         slot_return,
  output logic         wl_valid,
  output logic [33:0]  wl_base,
  output logic [3:0]   wl_count,
  input  logic         wl_done,
  input  logic [5:0]   wl_slot,
  output logic         alloc_need,
  input  logic         alloc_room,
  output logic         alloc_wait,
  input  logic [9:0]   alloc_ptr,
  output logic [511:0] wr_data,
  output logic [31:0]  wr_crc,
  output logic         pt_wen,
  output logic [6:0]   pt_waddr,
  output logic [63:0]  pt_wdata,
  output logic         hdr_valid,
  output logic [5:0]   hdr_slot,
  output logic [7:0]   hdr_tag,
  output logic         hdr_replayed,
  output logic [4:0]   hdr_lines,
  output logic [44:0]  hdr_entry,
  output logic [31:0]  hdr_crc,
  output logic         chk_valid,
  output logic [5:0]   chk_slot,
  output logic         chk_nak,
  output logic         chk_replayed,
  output logic         probe_valid,
  output logic [31:0]  probe_crc
);

  // I1 PORT STAGE AND SKID
  // The port register is stage I1 itself. in_ready comes from a register, so
  // a beat taken while I1 is held waits in the skid, and in_ready is low
  // while the skid is full.
  logic         skid_valid;
  logic         skid_first;
  logic         skid_last;
  logic [511:0] skid_data;
  logic [33:0]  skid_addr;
  logic [3:0]   skid_count;
  logic [7:0]   skid_tag;
  logic [31:0]  skid_crc;
  logic         accept;
  logic         port_take;
  logic         skid_valid_next;
  logic         i1_valid;
  logic         i1_first;
  logic         i1_last_n;
  logic         i1_probe;
  logic         i1_replayed;
  logic [511:0] i1_data_n;
  logic [33:0]  i1_addr;
  logic [3:0]   i1_count;
  logic [7:0]   i1_tag;
  logic [31:0]  i1_crc;
  logic         i1_block;
  logic         i1_move;
  logic         i1_free;
  logic         i1_overflow;
  logic         hold;
  logic         i2_valid;
  logic         i2_first_n;
  logic         in_ready_reg;

  // A header waits for a free slot.
  assign i1_block    = i1_first && !slot_avail;
  assign i1_move     = i1_valid && !hold && !i1_block;
  assign i1_free     = !i1_valid || i1_move;
  assign accept      = in_valid && in_ready;
  assign port_take   = !replay_mode && (skid_valid || accept) && i1_free;
  assign rp_take     = replay_mode && rp_valid && i1_free;
  assign i1_overflow = i1_addr > ~34'(i1_count);

  assign wl_valid = i1_move && i1_first;
  assign wl_base  = i1_addr;
  assign wl_count = i1_count;

  always_comb begin
    if (i1_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid || accept;
    end
  end

  // SLOT RESERVATION
  // A write holds a slot from the edge that takes its header at the port
  // until the slot returns, so headers in the skid and in I1 are covered.
  // in_ready is cleared ahead of a header beat when every slot is held.
  logic [5:0] slots_held;
  logic [5:0] slots_next;
  logic [5:0] slots_plus;        // a header taken at the port
  logic [5:0] slots_same;
  logic       port_header;
  logic       replay_header;
  logic       header_due;        // the next beat at the port is a header
  logic       room_one;
  logic       room_two;
  logic       room_plus;
  logic       room_same;
  logic       ready_beat;
  logic       ready_idle;
  logic       ready_next;

  assign port_header   = accept && in_first;
  assign replay_header = rp_take && rp_first && !rp_probe;
  assign room_one      = slots_held < 6'(CT_DEPTH);
  assign room_two      = slots_held < 6'(CT_DEPTH - 1);

  // The port's terms arrive late, so both outcomes are formed from registered
  // state and the beat selects at the end.
  assign slots_plus = slots_held + 6'd1 - 6'(slot_return);
  assign slots_same = slots_held + 6'(replay_header) - 6'(slot_return);
  assign slots_next = port_header ? slots_plus : slots_same;

  assign room_plus = slot_return ? room_one : room_two;
  assign room_same = replay_header ? room_plus : (room_one || slot_return);

  // A beat at the port empties the skid only if I1 is free. Losing enable
  // closes the port ahead of the next header, as lack of a slot does.
  assign ready_beat = i1_free && (in_last ? open && (in_first ? room_plus : room_same) : finish_open);
  assign ready_idle = !(skid_valid && !i1_free) && (header_due ? open && room_same : finish_open);
  assign ready_next = accept ? ready_beat : ready_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_held <= '0;
      header_due <= 1'b1;
    end else begin
      slots_held <= slots_next;
      if (accept) begin
        header_due <= in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid     <= 1'b0;
      skid_valid   <= 1'b0;
      in_ready_reg <= 1'b0;
    end else begin
      if (i1_free) begin
        i1_valid <= port_take || rp_take;
      end
      skid_valid   <= skid_valid_next;
      in_ready_reg <= ready_next;
    end
  end

  // Gated after the register so that the port is low from the first instant of a reset, before any edge.
  assign in_ready = in_ready_reg && rst_n;

  // The skid opens while the port is ready and I1 is held, beat or not. in_ready
  // is low while the skid is full, so it never overwrites a held beat.
  logic skid_clock;
  logic skid_load;

  assign skid_load = in_ready && !i1_free;

  awsb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_first <= in_first;
    skid_last  <= in_last;
    skid_data  <= in_data;
    skid_addr  <= in_addr;
    skid_count <= in_count;
    skid_tag   <= in_tag;
    skid_crc   <= in_crc;
  end

  // A probe carries a header beat of the log for its CRC alone. Bits 511:480
  // are zeroed so that a valid header gives one fixed line remainder. The
  // source is chosen by registers, so in_valid reaches only the clock gate.
  logic i1_clock;
  logic i1_load;
  logic i1_load_held;
  logic i1_load_offered;
  logic i1_from_skid;

  assign i1_from_skid    = !replay_mode && skid_valid;
  assign i1_load_held    = i1_free && (i1_from_skid || rp_take);
  assign i1_load_offered = i1_free && !replay_mode && in_ready;

  // in_valid picks the enable in kit cells, one level before the gate,
  // since the gate's clock leads its registers by its subtree.
  awsb_late_select u_i1_load (
    .select    (in_valid),
    .when_high (i1_load_held || i1_load_offered),
    .when_low  (i1_load_held),
    .value     (i1_load)
  );

  awsb_clock_gate u_i1_gate (
    .clk         (clk),
    .enable      (i1_load),
    .test_enable (scan_en),
    .gclk        (i1_clock)
  );

  // The line and most header fields change polarity from stage to stage, so
  // each stage loads straight from the QN pins of the one before it.
  always_ff @(posedge i1_clock) begin
    if (replay_mode) begin
      i1_first    <= rp_first && !rp_probe;
      i1_last_n   <= !(rp_last && !rp_probe);
      i1_probe    <= rp_probe;
      i1_replayed <= 1'b1;
      i1_data_n   <= ~(rp_probe ? {32'd0, rp_data[479:0]} : rp_data);
      i1_addr     <= rp_addr;
      i1_count    <= rp_count;
      i1_tag      <= 8'd0;
      i1_crc      <= rp_crc;
    end else if (i1_from_skid) begin
      i1_first    <= skid_first;
      i1_last_n   <= !skid_last;
      i1_probe    <= 1'b0;
      i1_replayed <= 1'b0;
      i1_data_n   <= ~skid_data;
      i1_addr     <= skid_addr;
      i1_count    <= skid_count;
      i1_tag      <= skid_tag;
      i1_crc      <= skid_crc;
    end else begin
      i1_first    <= in_first;
      i1_last_n   <= !in_last;
      i1_probe    <= 1'b0;
      i1_replayed <= 1'b0;
      i1_data_n   <= ~in_data;
      i1_addr     <= in_addr;
      i1_count    <= in_count;
      i1_tag      <= in_tag;
      i1_crc      <= in_crc;
    end
  end

  // LINE CRC
  // The drain shares this module, so its stages are gated here through the
  // clock pin and advance is tied high. The clock runs while a line is in I1,
  // I2 or the CRC output register. When all three are empty, a stalled edge
  // only keeps the valids low and the data stale, which nothing reads.
  logic        line_crc_valid;
  logic [31:0] line_crc;
  logic        crc_clock;

  awsb_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      ((!hold && (i1_valid || i2_valid || line_crc_valid)) || !rst_n),
    .test_enable (scan_en),
    .gclk        (crc_clock)
  );

  awsb_crc_line u_crc_line (
    .clk       (crc_clock),
    .rst_n     (rst_n),
    .advance   (1'b1),
    .in_valid  (i1_move),
    .in_data   (~i1_data_n),
    .out_valid (line_crc_valid),
    .out_crc   (line_crc)
  );

  // I2 SLOT STAGE
  logic         i2_last;
  logic         i2_probe_n;
  logic         i2_replayed_n;
  logic         i2_overflow;
  logic [511:0] i2_data;
  logic [33:0]  i2_addr_n;
  logic [3:0]   i2_count;
  logic [7:0]   i2_tag_n;
  logic [31:0]  i2_crc_n;
  logic [5:0]   i2_slot_held;
  logic [5:0]   i2_slot;
  logic         i2_move;

  assign i2_move = i2_valid && !hold;
  assign i2_slot = wl_done ? wl_slot : i2_slot_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
    end else if (!hold) begin
      i2_valid <= i1_move;
    end
  end

  // Header fields load with header beats only, since they are read only at
  // the header event and its capture into I3.
  logic i2_clock;
  logic i2_header_clock;

  awsb_clock_gate u_i2_gate (
    .clk         (clk),
    .enable      (i1_move),
    .test_enable (scan_en),
    .gclk        (i2_clock)
  );

  awsb_clock_gate u_i2_header_gate (
    .clk         (clk),
    .enable      (i1_move && i1_first),
    .test_enable (scan_en),
    .gclk        (i2_header_clock)
  );

  always_ff @(posedge i2_clock) begin
    i2_first_n <= !i1_first;
    i2_last    <= !i1_last_n;
    i2_probe_n <= !i1_probe;
    i2_data    <= ~i1_data_n;
  end

  always_ff @(posedge i2_header_clock) begin
    i2_replayed_n <= !i1_replayed;
    i2_overflow   <= i1_overflow;
    i2_addr_n     <= ~i1_addr;
    i2_count      <= i1_count;
    i2_tag_n      <= ~i1_tag;
    i2_crc_n      <= ~i1_crc;
  end

  // The slot arrives in the header's first cycle in I2, which a hold may stretch.
  always_ff @(posedge clk) begin
    if (wl_done) begin
      i2_slot_held <= wl_slot;
    end
  end

  // HEADER EVENT
  logic i2_header;

  assign i2_header    = i2_move && !i2_first_n;
  assign hdr_valid    = i2_header;
  assign hdr_slot     = i2_slot;
  assign hdr_tag      = ~i2_tag_n;
  assign hdr_replayed = !i2_replayed_n;
  assign hdr_lines    = i2_overflow ? 5'd0 : 5'(i2_count) + 5'd1;
  assign hdr_entry    = {!i2_replayed_n, i2_slot, i2_count, ~i2_addr_n};
  assign hdr_crc      = ~i2_crc_n;

  // I3 ALLOCATION STAGE
  logic         i3_valid;
  logic         i3_first;
  logic         i3_last_n;
  logic         i3_probe;
  logic [511:0] i3_data_n;
  logic [5:0]   write_slot_n;
  logic [6:0]   write_word0;     // 3 x slot
  logic         write_nak;
  logic         write_replayed;
  logic [31:0]  write_crc;
  logic [2:0]   field_index;
  logic [1:0]   word_index;
  logic [59:0]  pointer_word;
  logic [59:0]  pointer_word_next;
  logic         i3_move;

  // I3 never waits. A line moves into it only when the allocator is sure of a
  // bank for it, so the stall that reaches back to the port comes from
  // registers and not from this cycle's bank choice.
  assign alloc_need = i3_valid && !i3_probe && !write_nak;
  assign hold       = !alloc_room;
  assign i3_move    = i3_valid;
  assign wr_data    = ~i3_data_n;
  assign wr_crc     = line_crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i3_valid   <= 1'b0;
      alloc_wait <= 1'b0;
    end else begin
      i3_valid   <= i2_move;
      alloc_wait <= i2_valid && hold;
    end
  end

  logic i3_clock;

  awsb_clock_gate u_i3_gate (
    .clk         (clk),
    .enable      (i2_move),
    .test_enable (scan_en),
    .gclk        (i3_clock)
  );

  always_ff @(posedge i3_clock) begin
    i3_first  <= !i2_first_n;
    i3_last_n <= !i2_last;
    i3_probe  <= !i2_probe_n;
    i3_data_n <= ~i2_data;
  end

  // HEADER CAPTURE
  logic write_clock;

  awsb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (i2_header),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_slot_n   <= ~i2_slot;
    write_word0    <= 7'(i2_slot) + 7'({i2_slot, 1'b0});
    write_nak      <= i2_overflow;
    write_replayed <= !i2_replayed_n;
    write_crc      <= ~i2_crc_n;
  end

  // POINTER WORDS
  // Six pointers are gathered per word and the word is written whole.
  always_comb begin
    pointer_word_next = pointer_word;
    for (int f = 0; f < 6; f++) begin
      if (field_index == 3'(f)) begin
        pointer_word_next[10*f +: 10] = alloc_ptr;
      end
    end
  end

  logic pointer_load;
  logic pointer_write;

  assign pointer_load  = i3_move && alloc_need;
  assign pointer_write = pointer_load && (!i3_last_n || field_index == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_wen      <= 1'b0;
      field_index <= 3'd0;
      word_index  <= 2'd0;
    end else begin
      pt_wen <= pointer_write;
      if (i2_header) begin
        field_index <= 3'd0;
        word_index  <= 2'd0;
      end else if (pointer_load) begin
        if (field_index == 3'd5) begin
          field_index <= 3'd0;
          word_index  <= word_index + 2'd1;
        end else begin
          field_index <= field_index + 3'd1;
        end
      end
    end
  end

  // The write port registers load only for the word that pt_wen writes.
  logic        pointer_clock;
  logic        pt_clock;
  logic [6:0]  pt_waddr_n;
  logic [63:0] pt_wdata_n;

  awsb_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gclk        (pointer_clock)
  );

  awsb_clock_gate u_pt_gate (
    .clk         (clk),
    .enable      (pointer_write),
    .test_enable (scan_en),
    .gclk        (pt_clock)
  );

  always_ff @(posedge pointer_clock) begin
    pointer_word <= (field_index == 3'd5 || !i3_last_n) ? '0 : pointer_word_next;
  end

  always_ff @(posedge pt_clock) begin
    pt_waddr_n <= ~(write_word0 + 7'(word_index));
    pt_wdata_n <= ~{4'd0, pointer_word_next};
  end

  assign pt_waddr = ~pt_waddr_n;
  assign pt_wdata = ~pt_wdata_n;

  // RUNNING CRC
  logic [31:0] write_crc_now;

  awsb_crc_run u_crc_run (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .line_valid (i3_move && !i3_probe),
    .line_first (i3_first),
    .line_crc   (line_crc),
    .crc        (write_crc_now)
  );

  // PROBE RESULT
  assign probe_valid = i3_valid && i3_probe;
  assign probe_crc   = line_crc;

  // I4 CHECK
  logic        i4_overflow;
  logic [31:0] i4_crc_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_valid <= 1'b0;
    end else begin
      chk_valid <= i3_move && !i3_probe && !i3_last_n;
    end
  end

  logic i4_clock;

  awsb_clock_gate u_i4_gate (
    .clk         (clk),
    .enable      (i3_move && !i3_probe && !i3_last_n),
    .test_enable (scan_en),
    .gclk        (i4_clock)
  );

  always_ff @(posedge i4_clock) begin
    chk_slot     <= ~write_slot_n;
    chk_replayed <= write_replayed;
    i4_overflow  <= write_nak;
    i4_crc_n     <= ~write_crc;
  end

  assign chk_nak = i4_overflow || (write_crc_now != ~i4_crc_n);

  // RULES
  a_slots_held: assert property (@(posedge clk) disable iff (!rst_n) slots_held <= 6'(CT_DEPTH));
  a_crc_aligned: assert property (@(posedge clk) disable iff (!rst_n) i3_valid |-> line_crc_valid);
  a_line_crc_used: assert property (@(posedge clk) disable iff (!rst_n)
    (alloc_need || probe_valid || (i3_move && !i3_probe)) |-> line_crc_valid);
  a_header_fields: assert property (@(posedge clk) disable iff (!rst_n) hdr_valid |-> i2_valid && !i2_first_n);
  a_pt_word_loaded: assert property (@(posedge clk) disable iff (!rst_n) pt_wen |-> $past(pointer_write));

  // The skid also loads in cycles without a beat.
  a_skid_read_valid: assert property (@(posedge clk) disable iff (!rst_n) (i1_load && i1_from_skid) |-> skid_valid);

endmodule
