// Allocator beside release 1.3's, under takes and frees that often empty a bank's spare line.
module awsb_alloc_lockstep_tb #(
  parameter int CT_DEPTH = 24
);

  timeunit 1ns;
  timeprecision 1ps;

  import awsb_tb_pkg::splitmix64;

  localparam int SHOWN = 5;             // failures printed in full for each check
  localparam int MAX_LINES = 16;        // lines of one write

  // CLOCK
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // INPUTS
  logic        rh_valid = 1'b0;
  logic [1:0]  rh_bank = '0;
  logic        dr_valid = 1'b0;
  logic [1:0]  dr_bank = '0;
  logic        need = 1'b0;
  logic        hdr_valid = 1'b0;
  logic [5:0]  hdr_slot = '0;
  logic [4:0]  hdr_lines = '0;
  logic        rel_nak_valid = 1'b0;
  logic [5:0]  rel_nak_slot = '0;
  logic        rel_log_valid = 1'b0;
  logic [5:0]  rel_log_slot = '0;
  logic        rel_hide_valid = 1'b0;
  logic [5:0]  rel_hide_slot = '0;
  logic        table_free = 1'b0;       // no bank read holds the pointer table this cycle
  logic        fr_grant;
  logic [63:0] pt_rdata = '0;

  // CURRENT RTL
  logic [3:0]      bank_sel;
  logic [3:0][7:0] cand;
  logic [9:0]      ptr;
  logic            room;
  logic            released_valid;
  logic [5:0]      released_slot;
  logic            fr_ren;
  logic [6:0]      fr_raddr;
  logic            starve;

  // The grant follows the design's own wiring, from the current allocator's request.
  assign fr_grant = fr_ren && table_free;

  awsb_alloc #(.CT_DEPTH(CT_DEPTH)) u_current (
    .clk, .rst_n, .scan_en(1'b0), .rh_valid, .rh_bank, .dr_valid, .dr_bank, .need,
    .bank_sel, .cand, .ptr, .room, .hdr_valid, .hdr_slot, .hdr_lines,
    .rel_nak_valid, .rel_nak_slot, .rel_log_valid, .rel_log_slot, .rel_hide_valid, .rel_hide_slot,
    .released_valid, .released_slot, .fr_ren, .fr_raddr, .fr_grant, .pt_rdata, .starve
  );

  // RELEASE 1.3
  logic [3:0]      release_bank_sel;
  logic [3:0][7:0] release_cand;
  logic [9:0]      release_ptr;
  logic            release_room;
  logic            release_released_valid;
  logic [5:0]      release_released_slot;
  logic            release_fr_ren;
  logic [6:0]      release_fr_raddr;
  logic            release_starve;

  awsb_alloc_release #(.CT_DEPTH(CT_DEPTH)) u_release (
    .clk, .rst_n, .scan_en(1'b0), .rh_valid, .rh_bank, .dr_valid, .dr_bank, .need,
    .bank_sel       (release_bank_sel),
    .cand           (release_cand),
    .ptr            (release_ptr),
    .room           (release_room),
    .hdr_valid, .hdr_slot, .hdr_lines,
    .rel_nak_valid, .rel_nak_slot, .rel_log_valid, .rel_log_slot, .rel_hide_valid, .rel_hide_slot,
    .released_valid (release_released_valid),
    .released_slot  (release_released_slot),
    .fr_ren         (release_fr_ren),
    .fr_raddr       (release_fr_raddr),
    .fr_grant,
    .pt_rdata,
    .starve         (release_starve)
  );

  // RANDOM NUMBERS
  logic [63:0] rng_state = 64'd1;

  function automatic logic [63:0] draw_bits();
    rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
    return splitmix64(rng_state);
  endfunction

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    return low + int'(draw_bits() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(draw(0, 99)) < percent;
  endfunction

  function automatic int pick(int choices[]);
    return choices[draw(0, choices.size() - 1)];
  endfunction

  // KNOBS
  int seed = 1;
  int cycles = 50000;
  int fill_take_percent;
  int drain_take_percent;
  int fill_header_percent;
  int drain_header_percent;
  int read_percent;
  int free_table_percent;
  int table_stall_permille;     // starts of a long stretch without the pointer table
  int request_delay_max;
  int overflow_percent;
  int resets;

  function automatic void draw_knobs();
    fill_take_percent    = pick('{70, 85, 100});
    drain_take_percent   = pick('{0, 5, 15, 30});
    fill_header_percent  = pick('{1, 2, 3});
    drain_header_percent = pick('{15, 30, 60});
    read_percent         = pick('{0, 20, 50, 90});
    free_table_percent   = pick('{100, 70, 30});
    table_stall_permille = pick('{0, 1, 3});
    request_delay_max    = pick('{1, 8, 60});
    overflow_percent     = pick('{0, 5});
    resets               = pick('{0, 1, 2, 4});
  endfunction

  // MODEL
  // Every taken line is held until the request that releases its slot, so a take of a held line is an error
  // of both designs. Lines of a slot beyond its count carry noise, which the release path must not free.
  longint      cycle = 0;
  bit          held [1024];
  logic [9:0]  pool [$];                  // taken lines that are not yet in a slot
  logic [59:0] table_data [128];
  bit          busy [64];                 // from the header to released_valid
  bit          waiting [64];              // from the header to the release request
  int          slot_count [64];
  logic [9:0]  slot_line [64][MAX_LINES];
  longint      request_due [64];
  int          request_path [64];
  bit          fill = 1'b0;
  int          phase_left = 0;
  int          stall_left = 0;

  int          takes = 0;
  int          headers = 0;
  int          requests = 0;
  int          releases = 0;
  int          lines_released = 0;      // lines of the requested slots
  int          model_errors = 0;

  function automatic void model_error(string message);
    model_errors++;
    if (model_errors <= SHOWN) $error("ALLOC %s at %0.3f ns", message, $realtime);
  endfunction

  function automatic void clear_model();
    foreach (held[line]) held[line] = 1'b0;
    pool.delete();
    foreach (busy[slot]) begin
      busy[slot] = 1'b0;
      waiting[slot] = 1'b0;
    end
  endfunction

  // Sends the due request of one path, lowest slot first.
  task automatic send_request(int path);
    for (int slot = 0; slot < CT_DEPTH; slot++) begin
      if (waiting[slot] && request_path[slot] == path && request_due[slot] <= cycle) begin
        waiting[slot] = 1'b0;
        for (int index = 0; index < slot_count[slot]; index++) held[slot_line[slot][index]] = 1'b0;
        requests++;
        lines_released += slot_count[slot];
        case (path)
          0: begin rel_nak_valid <= 1'b1; rel_nak_slot <= 6'(slot); end
          1: begin rel_log_valid <= 1'b1; rel_log_slot <= 6'(slot); end
          default: begin rel_hide_valid <= 1'b1; rel_hide_slot <= 6'(slot); end
        endcase
        return;
      end
    end
  endtask

  // Fills the slot's three pointer-table words from the pool and schedules its release request.
  task automatic send_header();
    int slot;
    int count;
    slot = int'(draw(0, CT_DEPTH - 1));
    if (busy[slot]) return;
    if (chance(overflow_percent)) count = 0;
    else begin
      if (pool.size() == 0) return;
      count = int'(draw(1, MAX_LINES));
      if (count > pool.size()) count = pool.size();
    end
    for (int index = 0; index < 18; index++) begin
      logic [9:0] line;
      line = 10'(draw_bits());
      if (index < count) begin
        int position;
        position = int'(draw(0, pool.size() - 1));
        line = pool[position];
        pool.delete(position);
        slot_line[slot][index] = line;
      end
      table_data[3 * slot + index / 6][10 * (index % 6) +: 10] = line;
    end
    slot_count[slot] = count;
    busy[slot] = 1'b1;
    waiting[slot] = 1'b1;
    request_due[slot] = cycle + longint'(draw(1, request_delay_max));
    request_path[slot] = int'(draw(0, 2));
    headers++;
    hdr_valid <= 1'b1;
    hdr_slot  <= 6'(slot);
    hdr_lines <= 5'(count);
  endtask

  // STIMULUS
  // The outputs of the cycle that ends are read at its clock edge, and the inputs of the next cycle follow.
  always @(posedge clk) begin
    cycle++;
    rel_nak_valid  <= 1'b0;
    rel_log_valid  <= 1'b0;
    rel_hide_valid <= 1'b0;
    hdr_valid      <= 1'b0;

    // Noise on the table output, except in the cycle after a granted read
    if (fr_grant) pt_rdata <= {4'(draw_bits()), table_data[fr_raddr]};
    else pt_rdata <= draw_bits();

    if (rst_n !== 1'b1) begin
      clear_model();
      need       <= 1'b0;
      rh_valid   <= 1'b0;
      dr_valid   <= 1'b0;
      table_free <= 1'b0;
    end else begin
      // TAKES AND RELEASES
      if (|bank_sel) begin
        if (held[ptr]) model_error($sformatf("line %0h taken while held", ptr));
        held[ptr] = 1'b1;
        pool.push_back(ptr);
        takes++;
      end
      if (released_valid) begin
        if (!busy[released_slot] || waiting[released_slot]) begin
          model_error($sformatf("slot %0d released without a request", released_slot));
        end
        busy[released_slot] = 1'b0;
        releases++;
      end

      // PHASES
      if (phase_left == 0) begin
        fill = !fill;
        phase_left = fill ? int'(draw(1000, 4000)) : int'(draw(200, 2000));
      end
      phase_left--;

      // A line may enter only after a cycle with room, as the ingress holds it back otherwise.
      need <= room && chance(fill ? fill_take_percent : drain_take_percent);

      // BANK READS
      rh_valid <= chance(read_percent);
      rh_bank  <= 2'(draw(0, 3));
      dr_valid <= chance(read_percent);
      dr_bank  <= 2'(draw(0, 3));

      // POINTER TABLE
      if (stall_left > 0) stall_left--;
      else if (int'(draw(0, 999)) < table_stall_permille) stall_left = int'(draw(10, 40));
      table_free <= stall_left == 0 && chance(free_table_percent);

      // SLOTS
      for (int path = 0; path < 3; path++) send_request(path);
      if (chance(fill ? fill_header_percent : drain_header_percent)) send_header();
    end
  end

  // COMPARISON
  longint samples = 0;
  int     differences = 0;
  int     unknowns = 0;
  int     failures [string];
  bit     compare_on = 1'b0;            // from the first edge in reset
  bit     started = 1'b0;               // from the first edge after reset

  function automatic bit count_failure(string check);
    if (!failures.exists(check)) failures[check] = 0;
    failures[check]++;
    return failures[check] <= SHOWN;
  endfunction

  function automatic void compare(string name, logic [31:0] current, logic [31:0] release_value);
    if (current !== release_value) begin
      differences++;
      if (count_failure({name, " differs"})) begin
        $error("LOCKSTEP %s differs at %0.3f ns: current %0h, release %0h", name, $realtime, current,
               release_value);
      end
    end
  endfunction

  function automatic void known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (count_failure({name, " unknown"})) $error("LOCKSTEP %s unknown at %0.3f ns: %0h", name, $realtime, value);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0) compare_on <= 1'b1;
    if (rst_n === 1'b1) started <= 1'b1;
  end

  // SPARE LINES
  // Read from release 1.3's allocator, whose internal names never change.
  int         spare_empty_cycles = 0;
  int         cand_empty_cycles = 0;
  int         refills = 0;              // a bank's spare line filled again without a take
  int         starve_cycles = 0;
  logic [3:0] spare_seen = '1;
  bit         running = 1'b0;           // out of reset at the last sample

  always @(negedge clk) begin
    if (compare_on) begin
      samples++;
      compare("bank_sel", bank_sel, release_bank_sel);
      compare("cand", cand, release_cand);
      compare("ptr", ptr, release_ptr);
      compare("room", room, release_room);
      compare("released_valid", released_valid, release_released_valid);
      compare("released_slot", released_slot, release_released_slot);
      compare("fr_ren", fr_ren, release_fr_ren);
      compare("fr_raddr", fr_raddr, release_fr_raddr);
      compare("starve", starve, release_starve);
    end

    if (started) begin
      known("bank_sel", bank_sel);
      known("room", room);
      known("released_valid", released_valid);
      known("fr_ren", fr_ren);
      known("starve", starve);
      known("cand", cand);
      if (|bank_sel) known("ptr", ptr);
      if (released_valid) known("released_slot", released_slot);
      if (fr_ren) known("fr_raddr", fr_raddr);
    end

    if (running && rst_n === 1'b1) begin
      if (u_release.spare_valid != 4'hf) spare_empty_cycles++;
      if (u_release.cand_valid != 4'hf) cand_empty_cycles++;
      for (int bank = 0; bank < 4; bank++) begin
        if (u_release.spare_valid[bank] && !spare_seen[bank]) refills++;
      end
      if (starve) starve_cycles++;
    end
    spare_seen = u_release.spare_valid;
    running = started && rst_n === 1'b1;
  end

  // MAIN
  initial begin
    bit passed;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    rng_state = 64'(seed) * 64'd104729;
    draw_knobs();
    $display("KNOBS seed %0d depth %0d: take percent %0d filling and %0d draining, header percent %0d and %0d",
             seed, CT_DEPTH, fill_take_percent, drain_take_percent, fill_header_percent, drain_header_percent);
    $display("KNOBS read percent %0d, table free percent %0d, %0d stalls per mille, requests 1 to %0d cycles after the header, %0d percent overflow, %0d resets",
             read_percent, free_table_percent, table_stall_permille, request_delay_max, overflow_percent, resets);

    // Resets at even spacing, each of its own length. A reset is two cycles at least, because a single one
    // resets a granted table read without disabling the rule that checks it, in both designs.
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int span = 0; span <= resets; span++) begin
      repeat (cycles / (resets + 1)) @(posedge clk);
      if (span < resets) begin
        rst_n <= 1'b0;
        repeat (int'(draw(2, 8))) @(posedge clk);
        rst_n <= 1'b1;
      end
    end

    foreach (failures[check]) $display("FAILED %s: %0d samples", check, failures[check]);
    $display("ALLOC seed %0d depth %0d: %0d takes, %0d headers, %0d requests for %0d lines, %0d slots released, %0d resets",
             seed, CT_DEPTH, takes, headers, requests, lines_released, releases, resets);
    $display("ALLOC seed %0d: %0d cycles with a spare line empty, %0d with a cand line empty, %0d refills, %0d cycles of starve",
             seed, spare_empty_cycles, cand_empty_cycles, refills, starve_cycles);
    if (spare_empty_cycles == 0 || refills == 0) begin
      $error("ALLOC no bank ran its spare line empty and refilled it, so the refill path went untested");
    end
    passed = differences == 0 && unknowns == 0 && model_errors == 0 && spare_empty_cycles > 0 && refills > 0;
    $display("LOCKSTEP %s allocator seed %0d depth %0d: %0d samples, %0d differences, %0d unknown outputs, %0d model errors, %0d cycles with a spare line empty",
             passed ? "PASS" : "FAIL", seed, CT_DEPTH, samples, differences, unknowns, model_errors,
             spare_empty_cycles);
    $finish;
  end

endmodule
