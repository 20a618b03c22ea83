// Line allocator with the free map of the staging banks and the release of retired lines.
module awsb_alloc #(
  parameter int CT_DEPTH = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            rh_valid,
  input  logic [1:0]      rh_bank,
  input  logic            dr_valid,
  input  logic [1:0]      dr_bank,
  input  logic            need,
  output logic [3:0]      bank_sel,
  output logic [3:0][7:0] cand,
  output logic [9:0]      ptr,
  output logic            room,
  input  logic            hdr_valid,
  input  logic [5:0]      hdr_slot,
  input  logic [4:0]      hdr_lines,
  input  logic            rel_nak_valid,
  input  logic [5:0]      rel_nak_slot,
  input  logic            rel_log_valid,
  input  logic [5:0]      rel_log_slot,
  input  logic            rel_hide_valid,
  input  logic [5:0]      rel_hide_slot,
  output logic            released_valid,
  output logic [5:0]      released_slot,
  output logic            fr_ren,
  output logic [6:0]      fr_raddr,
  input  logic            fr_grant,
  input  logic [63:0]     pt_rdata,
  output logic            starve
);

  // HELPERS
  function automatic logic [31:0] lowest_one32(logic [31:0] bits);
    logic [31:0] below;
    below = bits;
    for (int span = 1; span < 32; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~(below << 1);
  endfunction

  function automatic logic [7:0] lowest_one8(logic [7:0] bits);
    logic [7:0] below;
    below = bits;
    for (int span = 1; span < 8; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~(below << 1);
  endfunction

  function automatic logic [31:0] decode32(logic [4:0] index);
    logic [31:0] onehot;
    onehot = '0;
    onehot[index] = 1'b1;
    return onehot;
  endfunction

  function automatic logic [4:0] encode32(logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      index = index | ({5{onehot[i]}} & 5'(i));
    end
    return index;
  endfunction

  function automatic logic [2:0] encode8(logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      index = index | ({3{onehot[i]}} & 3'(i));
    end
    return index;
  endfunction

  logic ok;

  // FREE MAP
  // Each bank keeps two free lines ready (cand and spare). A line leaves the
  // map when it becomes cand or spare, so the search for the next one reads
  // the map directly and the bank choice of this cycle only selects among
  // finished results.
  logic [3:0][255:0] free_map;
  logic [3:0][8:0]   free_count;
  logic [3:0]        cand_valid;
  logic [3:0][7:0]   spare;
  logic [3:0]        spare_valid;
  logic [3:0][3:0]   beats;          // beats[b][a]: bank b is preferred over bank a
  logic [3:0]        taken;          // bank_sel of the last cycle
  logic              line_free_valid;
  logic [9:0]        line_free_ptr;

  // BANK CHOICE
  // The bank with the most free lines among those that no read uses this
  // cycle. The counts take a line a cycle late and the ranking is one more
  // cycle old, which only blurs near-ties.
  logic [3:0] eligible;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      eligible[b] = cand_valid[b] && !(rh_valid && rh_bank == 2'(b)) && !(dr_valid && dr_bank == 2'(b));
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_sel[b] = need && eligible[b];
      for (int a = 0; a < 4; a++) begin
        if (a != b) begin
          bank_sel[b] = bank_sel[b] && (!eligible[a] || beats[b][a]);
        end
      end
    end
  end

  assign ok  = |bank_sel;
  assign ptr = bank_sel[1] ? {2'd1, cand[1]} : bank_sel[2] ? {2'd2, cand[2]} : bank_sel[3] ? {2'd3, cand[3]} : {2'd0, cand[0]};

  // ROOM FOR THE NEXT LINE
  // A line that enters I3 in the next cycle is sure of a bank when three banks
  // will still have a free line, since reads use at most two. The line written
  // now may take the last free line of one bank.
  logic [2:0] banks_one;
  logic [2:0] banks_two;

  always_comb begin
    banks_one = '0;
    banks_two = '0;
    for (int b = 0; b < 4; b++) begin
      banks_one = banks_one + 3'(cand_valid[b]);
      banks_two = banks_two + 3'(spare_valid[b]);
    end
  end

  assign room = (banks_one >= 3'd3 && !need) || banks_one == 3'd4 || banks_two >= 3'd3;

  // NEXT FREE LINE
  // The lowest free line of each 32-line word is found alongside the lowest
  // word that has one.
  logic [3:0]           given;
  logic [3:0]           consume;
  logic [3:0][7:0]      word_any;
  logic [3:0][7:0]      word_first;
  logic [3:0][7:0][4:0] word_index;
  logic [3:0][7:0]      found;
  logic [3:0]           found_valid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      given[b]       = line_free_valid && line_free_ptr[9:8] == 2'(b);
      consume[b]     = bank_sel[b] || !cand_valid[b] || !spare_valid[b];
      word_first[b]  = lowest_one8(word_any[b]);
      found[b][7:5]  = encode8(word_first[b]);
      found[b][4:0]  = '0;
      for (int w = 0; w < 8; w++) begin
        found[b][4:0] = found[b][4:0] | ({5{word_first[b][w]}} & word_index[b][w]);
      end
      found_valid[b] = |word_any[b];
    end
  end

  // MAP UPDATE
  // One gate for each 32-line word of a bank's map, since a cycle takes and
  // gives at most one line. The found line leaves the map in every cycle that
  // moves it into cand or spare.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic        word_hold;
      logic        word_give;
      logic        word_clock;
      logic [31:0] word;
      logic [31:0] word_low;

      assign word_low         = lowest_one32(word);
      assign word_any[b][w]   = |word;
      assign word_index[b][w] = encode32(word_low);
      assign word_hold        = consume[b] && word_first[b][w];
      assign word_give        = given[b] && line_free_ptr[7:5] == 3'(w);

      awsb_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_hold || word_give || !rst_n),
        .test_enable (scan_en),
        .gclk        (word_clock)
      );

      // Lines 0 and 1 leave reset as cand and spare, so word 0 starts without them.
      always_ff @(posedge word_clock) begin
        if (!rst_n) begin
          word <= (w == 0) ? 32'hffff_fffc : 32'hffff_ffff;
        end else begin
          word <= (word & ~({32{word_hold}} & word_low))
                  | ({32{word_give}} & decode32(line_free_ptr[4:0]));
        end
      end

      assign free_map[b][32*w +: 32] = word;
    end

    // CANDIDATE AND SPARE
    logic       cand_clock;
    logic       spare_clock;
    logic [7:0] cand_line;
    logic       cand_ready;
    logic [7:0] spare_line;
    logic       spare_ready;

    awsb_clock_gate u_cand_gate (
      .clk         (clk),
      .enable      (bank_sel[b] || !cand_valid[b] || !rst_n),
      .test_enable (scan_en),
      .gclk        (cand_clock)
    );

    always_ff @(posedge cand_clock) begin
      if (!rst_n) begin
        cand_line  <= 8'd0;
        cand_ready <= 1'b1;
      end else if (bank_sel[b]) begin
        cand_line  <= spare_valid[b] ? spare[b] : found[b];
        cand_ready <= spare_valid[b] || found_valid[b];
      end else begin
        cand_line  <= found[b];
        cand_ready <= found_valid[b];
      end
    end

    // A take without a spare moves the found line to cand, so the spare stays empty.
    awsb_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (bank_sel[b] || (cand_valid[b] && !spare_valid[b]) || !rst_n),
      .test_enable (scan_en),
      .gclk        (spare_clock)
    );

    always_ff @(posedge spare_clock) begin
      if (!rst_n) begin
        spare_line  <= 8'd1;
        spare_ready <= 1'b1;
      end else begin
        spare_line  <= found[b];
        spare_ready <= found_valid[b] && (spare_valid[b] || !bank_sel[b]);
      end
    end

    assign cand[b]        = cand_line;
    assign cand_valid[b]  = cand_ready;
    assign spare[b]       = spare_line;
    assign spare_valid[b] = spare_ready;
  end

  // FREE COUNTS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        free_count[b] <= 9'd256;
        taken[b]      <= 1'b0;
      end else begin
        free_count[b] <= free_count[b] - 9'(taken[b]) + 9'(given[b]);
        taken[b]      <= bank_sel[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 4; a++) begin
        beats[b][a] <= (b < a) ? (free_count[b] >= free_count[a]) : (free_count[b] > free_count[a]);
      end
    end
  end

  // RELEASE REQUESTS
  // Hidden slots wait four cycles, so that a read hit looked up just before
  // the hide has read its line before the line can be written again.
  logic [CT_DEPTH-1:0]      pending;
  logic [CT_DEPTH-1:0][4:0] slot_lines;
  logic [3:0]               hide_delay_valid;
  logic [3:0][5:0]          hide_delay_slot;
  logic                     hide_delay_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hide_delay_valid <= '0;
    end else begin
      hide_delay_valid <= {hide_delay_valid[2:0], rel_hide_valid};
    end
  end

  awsb_clock_gate u_hide_delay_gate (
    .clk         (clk),
    .enable      (rel_hide_valid || |hide_delay_valid[2:0]),
    .test_enable (scan_en),
    .gclk        (hide_delay_clock)
  );

  always_ff @(posedge hide_delay_clock) begin
    hide_delay_slot <= {hide_delay_slot[2:0], rel_hide_slot};
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < CT_DEPTH; s++) begin
      if (hdr_valid && hdr_slot == 6'(s)) begin
        slot_lines[s] <= hdr_lines;
      end
    end
  end

  // RELEASE ENGINE
  typedef enum logic [1:0] {
    REL_IDLE,
    REL_READ,
    REL_WAIT,
    REL_FREE
  } rel_state_t;

  rel_state_t          rel_state;
  logic [5:0]          rel_slot;
  logic [4:0]          rel_left;
  logic [1:0]          rel_word;
  logic [2:0]          rel_field;
  logic [59:0]         rel_buffer;
  logic [7:0][9:0]     rel_fields;     // six pointers, padded to eight
  logic                rel_buffer_clock;
  logic                line_free_clock;
  logic [CT_DEPTH-1:0] pick_slot;
  logic [CT_DEPTH-1:0] pick_below;
  logic [5:0]          pick_index;
  logic [4:0]          pick_lines;
  logic [4:0]          wait_count;

  always_comb begin
    pick_below = pending;
    for (int span = 1; span < CT_DEPTH; span = span * 2) begin
      pick_below = pick_below | (pick_below << span);
    end
    pick_slot  = pending & ~(pick_below << 1);
    pick_index = '0;
    pick_lines = '0;
    for (int s = 0; s < CT_DEPTH; s++) begin
      pick_index = pick_index | ({6{pick_slot[s]}} & 6'(s));
      pick_lines = pick_lines | ({5{pick_slot[s]}} & slot_lines[s]);
    end
  end

  assign fr_ren          = rel_state == REL_READ;
  assign fr_raddr        = 7'(rel_slot) + 7'({rel_slot, 1'b0}) + 7'(rel_word);

  // A released pointer is registered before it reaches the free map.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_free_valid <= 1'b0;
    end else begin
      line_free_valid <= rel_state == REL_FREE;
    end
  end

  assign rel_fields = {20'd0, rel_buffer};

  awsb_clock_gate u_line_free_gate (
    .clk         (clk),
    .enable      (rel_state == REL_FREE),
    .test_enable (scan_en),
    .gclk        (line_free_clock)
  );

  always_ff @(posedge line_free_clock) begin
    line_free_ptr <= rel_fields[rel_field];
  end

  awsb_clock_gate u_rel_buffer_gate (
    .clk         (clk),
    .enable      (rel_state == REL_WAIT),
    .test_enable (scan_en),
    .gclk        (rel_buffer_clock)
  );

  always_ff @(posedge rel_buffer_clock) begin
    rel_buffer <= pt_rdata[59:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_state      <= REL_IDLE;
      pending        <= '0;
      released_valid <= 1'b0;
      wait_count     <= '0;
      starve         <= 1'b0;
    end else begin
      logic [CT_DEPTH-1:0] arrive;
      arrive = '0;
      for (int s = 0; s < CT_DEPTH; s++) begin
        arrive[s] = (rel_nak_valid && rel_nak_slot == 6'(s))
                    || (rel_log_valid && rel_log_slot == 6'(s))
                    || (hide_delay_valid[3] && hide_delay_slot[3] == 6'(s));
      end
      released_valid <= 1'b0;
      case (rel_state)
        REL_IDLE: begin
          if (|pending) begin
            rel_slot <= pick_index;
            rel_left <= pick_lines;
            rel_word <= 2'd0;
            if (pick_lines == 5'd0) begin
              released_valid <= 1'b1;
              released_slot  <= pick_index;
            end else begin
              rel_state <= REL_READ;
            end
          end
        end
        REL_READ: begin
          if (fr_grant) begin
            rel_state <= REL_WAIT;
          end
        end
        REL_WAIT: begin
          rel_state <= REL_FREE;
          rel_field <= 3'd0;
        end
        default: begin
          rel_left <= rel_left - 5'd1;
          if (rel_left == 5'd1) begin
            rel_state      <= REL_IDLE;
            released_valid <= 1'b1;
            released_slot  <= rel_slot;
          end else if (rel_field == 3'd5) begin
            rel_state <= REL_READ;
            rel_word  <= rel_word + 2'd1;
          end else begin
            rel_field <= rel_field + 3'd1;
          end
        end
      endcase
      pending <= (pending & ~((rel_state == REL_IDLE) ? pick_slot : '0)) | arrive;
      if (fr_ren && !fr_grant) begin
        wait_count <= (wait_count == 5'd16) ? wait_count : wait_count + 5'd1;
      end else begin
        wait_count <= '0;
      end
      starve <= fr_ren && !fr_grant && wait_count >= 5'd15;
    end
  end

  // RULES
  a_one_bank: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(bank_sel));
  a_line_found: assert property (@(posedge clk) disable iff (!rst_n) need |-> ok);
  a_free_is_taken: assert property (@(posedge clk) disable iff (!rst_n)
    line_free_valid |-> !free_map[line_free_ptr[9:8]][line_free_ptr[7:0]]
                        && !(cand_valid[line_free_ptr[9:8]] && cand[line_free_ptr[9:8]] == line_free_ptr[7:0])
                        && !(spare_valid[line_free_ptr[9:8]] && spare[line_free_ptr[9:8]] == line_free_ptr[7:0]));

  // The search relies on cand and spare being out of the map and apart.
  for (genvar b = 0; b < 4; b++) begin : g_rule
    a_cand_held: assert property (@(posedge clk) disable iff (!rst_n) cand_valid[b] |-> !free_map[b][cand[b]]);
    a_spare_held: assert property (@(posedge clk) disable iff (!rst_n)
      spare_valid[b] |-> !free_map[b][spare[b]] && !(cand_valid[b] && cand[b] == spare[b]));
  end

  // Every granted pointer-table read is taken into rel_buffer in the next cycle, and nothing else loads it.
  a_release_read_taken: assert property (@(posedge clk) disable iff (!rst_n) fr_grant |=> rel_state == REL_WAIT);
  a_release_buffer_read: assert property (@(posedge clk) disable iff (!rst_n) rel_state == REL_WAIT |-> $past(fr_grant));
  a_release_field: assert property (@(posedge clk) disable iff (!rst_n) rel_state == REL_FREE |-> rel_field <= 3'd5);

  // The gated pointer registers hold old values, and are used only behind their valid.
  a_line_free_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    line_free_valid |-> line_free_ptr == $past(rel_fields[rel_field]));
  a_hide_delay_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    hide_delay_valid[3] |-> hide_delay_slot[3] == $past(rel_hide_slot, 4));

endmodule
