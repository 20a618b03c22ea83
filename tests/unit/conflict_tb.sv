// Unit testbench of the conflict table against a cycle-level reference model.
module tb;

  localparam int CT_DEPTH = 32;
  localparam int CYCLES = 40000;
  localparam longint TOP = 64'h3_FFFF_FFFF;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic                slot_avail;
  logic                wl_valid = 1'b0;
  logic [33:0]         wl_base = '0;
  logic [3:0]          wl_count = '0;
  logic                wl_done;
  logic [5:0]          wl_slot;
  logic                rl_valid = 1'b0;
  logic [33:0]         rl_addr = '0;
  logic                rl_hit_valid;
  logic                rl_hit;
  logic [5:0]          rl_slot;
  logic [3:0]          rl_offset;
  logic                rl_err;
  logic                commit_valid = 1'b0;
  logic [5:0]          commit_slot = '0;
  logic                hide_valid = 1'b0;
  logic [5:0]          hide_slot = '0;
  logic                kill_valid = 1'b0;
  logic [5:0]          kill_slot = '0;
  logic                fail_valid = 1'b0;
  logic [5:0]          fail_slot = '0;
  logic                free_valid = 1'b0;
  logic [5:0]          free_slot = '0;
  logic [CT_DEPTH-1:0] deps_clear;

  awsb_conflict #(
    .CT_DEPTH (CT_DEPTH)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slot_avail   (slot_avail),
    .wl_valid     (wl_valid),
    .wl_base      (wl_base),
    .wl_count     (wl_count),
    .wl_done      (wl_done),
    .wl_slot      (wl_slot),
    .rl_valid     (rl_valid),
    .rl_addr      (rl_addr),
    .rl_hit_valid (rl_hit_valid),
    .rl_hit       (rl_hit),
    .rl_slot      (rl_slot),
    .rl_offset    (rl_offset),
    .rl_err       (rl_err),
    .commit_valid (commit_valid),
    .commit_slot  (commit_slot),
    .hide_valid   (hide_valid),
    .hide_slot    (hide_slot),
    .kill_valid   (kill_valid),
    .kill_slot    (kill_slot),
    .fail_valid   (fail_valid),
    .fail_slot    (fail_slot),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .deps_clear   (deps_clear)
  );

  // REFERENCE MODEL
  bit [CT_DEPTH-1:0] busy;
  bit [CT_DEPTH-1:0] live;
  bit [CT_DEPTH-1:0] visible;
  bit [CT_DEPTH-1:0] failed;
  bit [CT_DEPTH-1:0] depends [CT_DEPTH];
  longint            range_base [CT_DEPTH];
  longint            range_end [CT_DEPTH];
  bit                stage2_write;
  longint            stage2_base;
  longint            stage2_end;
  bit                stage2_read;
  longint            stage2_addr;
  int                previous_alloc;
  int                committed_last;

  function automatic int pick(bit [CT_DEPTH-1:0] candidates);
    int chosen;
    int count;
    count = $countones(candidates);
    if (count == 0) begin
      return -1;
    end
    chosen = $urandom_range(count - 1);
    for (int i = 0; i < CT_DEPTH; i++) begin
      if (candidates[i]) begin
        if (chosen == 0) begin
          return i;
        end
        chosen--;
      end
    end
    return -1;
  endfunction

  function automatic bit overlaps(longint base_a, longint end_a, longint base_b, longint end_b);
    return base_a <= end_b && base_b <= end_a;
  endfunction

  task automatic model_reset();
    busy = '0;
    live = '0;
    visible = '0;
    failed = '0;
    stage2_write = 1'b0;
    stage2_read = 1'b0;
    previous_alloc = -1;
    committed_last = -1;
    for (int i = 0; i < CT_DEPTH; i++) begin
      depends[i] = '0;
    end
  endtask

  // COVERAGE COUNTS
  int errors = 0;
  int allocations = 0;
  int bypass_dependences = 0;
  int kills_at_allocation = 0;
  int retire_at_allocation = 0;
  int hits = 0;
  int hits_after_commit = 0;
  int error_hits = 0;
  int full_cycles = 0;
  int top_ranges = 0;
  int commits = 0;

  task automatic fail_check(string text);
    errors++;
    if (errors <= 20) begin
      $error("conflict_tb: %s", text);
    end
  endtask

  // OUTPUT CHECKS
  task automatic check_outputs();
    bit [CT_DEPTH-1:0] hit_set;
    int                expected_free;
    int                slot;

    expected_free = CT_DEPTH - $countones(busy) - (stage2_write ? 1 : 0);
    if (slot_avail !== (expected_free > 0)) begin
      fail_check($sformatf("slot_avail %b with %0d free", slot_avail, expected_free));
    end
    if (expected_free == 0) begin
      full_cycles++;
    end

    if (wl_done !== stage2_write) begin
      fail_check($sformatf("wl_done %b, expected %b", wl_done, stage2_write));
    end else if (stage2_write && (wl_slot >= CT_DEPTH || busy[wl_slot])) begin
      fail_check($sformatf("wl_slot %0d is not free", wl_slot));
    end

    hit_set = '0;
    if (stage2_read) begin
      for (int i = 0; i < CT_DEPTH; i++) begin
        hit_set[i] = visible[i] && range_base[i] <= stage2_addr && stage2_addr <= range_end[i];
      end
      if ($countones(hit_set) > 1) begin
        fail_check("the model has two visible entries on one line");
      end
    end
    slot = pick(hit_set);
    if (rl_hit_valid !== stage2_read) begin
      fail_check($sformatf("rl_hit_valid %b, expected %b", rl_hit_valid, stage2_read));
    end else if (stage2_read && rl_hit !== (slot >= 0)) begin
      fail_check($sformatf("rl_hit %b at line %0h, expected %b", rl_hit, stage2_addr, slot >= 0));
    end else if (stage2_read && slot >= 0) begin
      hits++;
      if (slot == committed_last) begin
        hits_after_commit++;
      end
      if (failed[slot]) begin
        error_hits++;
      end
      if (rl_slot !== 6'(slot) || rl_offset !== 4'(stage2_addr - range_base[slot]) || rl_err !== failed[slot]) begin
        fail_check($sformatf("hit at line %0h: slot %0d offset %0d err %b, expected %0d %0d %b",
                             stage2_addr, rl_slot, rl_offset, rl_err, slot,
                             stage2_addr - range_base[slot], failed[slot]));
      end
    end

    for (int w = 0; w < CT_DEPTH; w++) begin
      if (live[w] && deps_clear[w] !== (depends[w] == '0)) begin
        fail_check($sformatf("deps_clear[%0d] %b, expected %b", w, deps_clear[w], depends[w] == '0));
      end
    end
  endtask

  // STIMULUS
  int     phase_fill;
  longint last_header_base;

  task automatic random_range(output longint base, output int count);
    int choice;
    choice = $urandom_range(99);
    count = $urandom_range(15);
    if (choice < 5) begin
      base = TOP - $urandom_range(20);
    end else if (choice < 30) begin
      base = last_header_base + $urandom_range(8);
    end else begin
      base = $urandom_range(160);
    end
    if (base > TOP) begin
      base = TOP;
    end
  endtask

  int     commit_pick;
  int     hide_pick;
  int     kill_pick;
  int     fail_pick;
  int     free_pick;
  int     alloc_slot;
  longint base;
  int     count;

  task automatic drive();
    int alloc_rate;
    int retire_rate;

    alloc_rate  = phase_fill ? 70 : 25;
    retire_rate = phase_fill ? 15 : 45;
    alloc_slot  = stage2_write ? int'(wl_slot) : -1;

    // state commands
    commit_pick = -1;
    for (int tries = 0; tries < 4 && commit_pick < 0; tries++) begin
      commit_pick = pick(live & ~visible);
      if (commit_pick >= 0 && depends[commit_pick] != '0) begin
        commit_pick = -1;
      end
    end
    if ($urandom_range(99) >= retire_rate + 20) begin
      commit_pick = -1;
    end
    hide_pick = ($urandom_range(99) < retire_rate) ? pick(visible & ~failed) : -1;
    fail_pick = ($urandom_range(999) < 3 && $countones(failed) < 2) ? pick(visible & ~failed) : -1;
    if (fail_pick == hide_pick) begin
      fail_pick = -1;
    end
    kill_pick = -1;
    if (alloc_slot >= 0 && $urandom_range(99) < 10) begin
      kill_pick = alloc_slot;
    end else if ($urandom_range(99) < retire_rate / 3) begin
      kill_pick = pick(live & ~visible);
    end
    if (kill_pick == commit_pick) begin
      commit_pick = -1;
    end
    free_pick = ($urandom_range(99) < retire_rate + 10) ? pick(busy & ~live & ~visible & ~failed) : -1;

    commit_valid = commit_pick >= 0;
    commit_slot  = 6'(commit_pick);
    hide_valid   = hide_pick >= 0;
    hide_slot    = 6'(hide_pick);
    kill_valid   = kill_pick >= 0;
    kill_slot    = 6'(kill_pick);
    fail_valid   = fail_pick >= 0;
    fail_slot    = 6'(fail_pick);
    free_valid   = free_pick >= 0;
    free_slot    = 6'(free_pick);

    // lookups
    wl_valid = slot_avail && ($urandom_range(99) < alloc_rate);
    random_range(base, count);
    wl_base  = 34'(base);
    wl_count = 4'(count);
    if (wl_valid) begin
      last_header_base = base;
      if (base + count > TOP) begin
        top_ranges++;
      end
    end
    rl_valid = ($urandom_range(99) < 60);
    if (commit_pick >= 0 && $urandom_range(99) < 50) begin
      rl_addr = 34'(range_base[commit_pick] + $urandom_range(int'(range_end[commit_pick] - range_base[commit_pick])));
    end else if ($urandom_range(99) < 5) begin
      rl_addr = 34'(TOP - $urandom_range(20));
    end else begin
      rl_addr = 34'($urandom_range(180));
    end

  endtask

  // MODEL UPDATE AT THE EDGE
  task automatic advance();
    bit [CT_DEPTH-1:0] retire;
    bit [CT_DEPTH-1:0] new_depends;

    retire = '0;
    if (hide_pick >= 0) begin
      retire[hide_pick] = 1'b1;
    end
    if (kill_pick >= 0) begin
      retire[kill_pick] = 1'b1;
    end

    if (alloc_slot >= 0) begin
      allocations++;
      new_depends = '0;
      for (int j = 0; j < CT_DEPTH; j++) begin
        new_depends[j] = live[j] && !retire[j] && overlaps(stage2_base, stage2_end, range_base[j], range_end[j]);
      end
      if (previous_alloc >= 0 && new_depends[previous_alloc]) begin
        bypass_dependences++;
      end
      if ((retire & live) != '0) begin
        retire_at_allocation++;
      end
      if (kill_pick == alloc_slot) begin
        kills_at_allocation++;
      end
      depends[alloc_slot] = new_depends;
      range_base[alloc_slot] = stage2_base;
      range_end[alloc_slot] = stage2_end;
      busy[alloc_slot] = 1'b1;
      live[alloc_slot] = 1'b1;
      failed[alloc_slot] = 1'b0;
    end
    previous_alloc = alloc_slot;

    if (commit_pick >= 0) begin
      visible[commit_pick] = 1'b1;
      commits++;
    end
    committed_last = commit_pick;
    if (fail_pick >= 0) begin
      failed[fail_pick] = 1'b1;
    end
    if (free_pick >= 0) begin
      busy[free_pick] = 1'b0;
    end
    for (int w = 0; w < CT_DEPTH; w++) begin
      if (retire[w]) begin
        live[w] = 1'b0;
        visible[w] = 1'b0;
      end
      if (w != alloc_slot) begin
        depends[w] = depends[w] & ~retire;
      end
    end

    stage2_write = wl_valid;
    stage2_base = base;
    stage2_end = base + count;
    stage2_read = rl_valid;
    stage2_addr = longint'(rl_addr);
  endtask

  // MAIN
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_reset();
    last_header_base = 0;
    phase_fill = 1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % 700 == 0) begin
        phase_fill = !phase_fill;
      end
      if (cycle % 9000 == 8999) begin
        rst_n = 1'b0;
        wl_valid = 1'b0;
        rl_valid = 1'b0;
        commit_valid = 1'b0;
        hide_valid = 1'b0;
        kill_valid = 1'b0;
        fail_valid = 1'b0;
        free_valid = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        model_reset();
      end else begin
        // inputs first, so that a path from an input to an output is seen
        drive();
        #1;
        check_outputs();
        advance();
      end
    end

    $display("conflict_tb: %0d allocations, %0d commits, %0d hits (%0d in the cycle after commit, %0d err)",
             allocations, commits, hits, hits_after_commit, error_hits);
    $display("conflict_tb: %0d bypass dependences, %0d kills at allocation, %0d retires beside allocation",
             bypass_dependences, kills_at_allocation, retire_at_allocation);
    $display("conflict_tb: %0d full cycles, %0d ranges past the top, %0d errors", full_cycles, top_ranges, errors);
    if (bypass_dependences == 0 || kills_at_allocation == 0 || retire_at_allocation == 0 || hits_after_commit == 0
        || error_hits == 0 || full_cycles == 0 || top_ranges == 0) begin
      $error("conflict_tb: a case was never reached");
    end
    $finish;
  end

endmodule
