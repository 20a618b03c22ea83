// Unit testbench of the register crossing and register file, with resets of either side.
module tb;

  // CLOCKS
  // The 11:1 period ratio matches 10 ns against 909 ps. The cfg clock is
  // offset so that edges of the two clocks never coincide.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #3;
    forever #55 cfg_clk = ~cfg_clk;
  end

  // RESETS
  logic rst_core_async_n = 1'b0;
  logic rst_cfg_async_n = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  awsb_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_core_async_n),
    .scan_mode   (1'b0),
    .rst_n       (rst_n)
  );

  awsb_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_async_n (rst_cfg_async_n),
    .scan_mode   (1'b0),
    .rst_n       (cfg_rst_n)
  );

  // DEVICES UNDER TEST
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        enable;
  logic [39:12] log_base;
  logic [4:0]  log_k;
  logic        cfg_locked = 1'b0;
  logic [4:0]  status = '0;
  logic [47:0] seq_next = '0;
  logic [47:0] watermark = '0;
  logic        count_commit = 1'b0;
  logic        count_nak = 1'b0;
  logic        count_alloc_stall = 1'b0;

  awsb_reg_cdc u_cdc (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk),
    .rst_n     (rst_n),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  awsb_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .enable            (enable),
    .log_base          (log_base),
    .log_k             (log_k),
    .cfg_locked        (cfg_locked),
    .st_open           (status[0]),
    .st_replay_running (status[1]),
    .st_replay_done    (status[2]),
    .st_replay_err     (status[3]),
    .st_fatal          (status[4]),
    .seq_next          (seq_next),
    .watermark         (watermark),
    .count_commit      (count_commit),
    .count_nak         (count_nak),
    .count_alloc_stall (count_alloc_stall)
  );

  // ERRORS
  int errors = 0;

  task automatic fail_check(string text);
    errors++;
    if (errors <= 20) begin
      $error("regs_tb: %s at %0t", text, $time);
    end
  endtask

  // REQUEST RECORD
  // The request that software has raised, and the one it gave up on a cfg
  // reset, which the core may still complete for a short while.
  bit          request_active = 1'b0;
  bit          request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  bit          request_sampled = 1'b0;
  time         request_sampled_at;
  int          performed = 0;
  logic [31:0] performed_rdata;
  bit          abandoned_valid = 1'b0;
  bit          abandoned_write;
  logic [7:0]  abandoned_addr;
  logic [31:0] abandoned_wdata;
  bit          abandoned_sampled;
  time         abandoned_sampled_at;
  int          abandoned_performed;
  time         abandoned_until = 0;

  // CORE RESET BOUNDARY
  // A request sampled three core periods or more after rst_core_n rises must
  // be performed, and one sampled two periods or more before it must be
  // acknowledged without effect. Either outcome is correct in between, and a
  // request sampled before the reset fell may have been performed ahead of it.
  localparam time CORE_PERIOD = 10;

  time core_reset_rose = 0;
  int  window_performed = 0;
  int  window_skipped = 0;

  function automatic bit in_window(time sampled_at);
    return sampled_at + 2 * CORE_PERIOD > core_reset_rose && sampled_at < core_reset_rose + 3 * CORE_PERIOD;
  endfunction

  function automatic bit may_perform(time sampled_at);
    return sampled_at + 2 * CORE_PERIOD > core_reset_rose;
  endfunction

  function automatic bit may_skip(time sampled_at);
    return rst_core_async_n && sampled_at < core_reset_rose + 3 * CORE_PERIOD;
  endfunction

  // REGISTER MODEL
  bit          model_enable;
  logic [39:12] model_base;
  logic [4:0]  model_k;
  logic [31:0] model_commits;
  logic [31:0] model_naks;
  logic [31:0] model_stalls;

  function automatic logic [31:0] model_read(logic [7:0] addr);
    case (addr)
      8'h00: return {31'd0, model_enable};
      8'h04: return {27'd0, status};
      8'h08: return {model_base[31:12], 12'd0};
      8'h0C: return {24'd0, model_base[39:32]};
      8'h10: return {27'd0, model_k};
      8'h14: return seq_next[31:0];
      8'h18: return {16'd0, seq_next[47:32]};
      8'h1C: return watermark[31:0];
      8'h20: return {16'd0, watermark[47:32]};
      8'h24: return model_commits;
      8'h28: return model_naks;
      8'h2C: return model_stalls;
      default: return '0;
    endcase
  endfunction

  // CORE MONITOR
  always @(posedge clk) begin
    if (!rst_n) begin
      if (acc_valid) begin
        fail_check("access while the core is in reset");
      end
      model_enable = 1'b0;
      model_base = '0;
      model_k = 5'd7;
      model_commits = '0;
      model_naks = '0;
      model_stalls = '0;
    end else begin
      if (acc_valid) begin
        if (request_active && request_sampled && acc_write == request_write && acc_addr == request_addr
            && (!acc_write || acc_wdata == request_wdata)) begin
          if (performed > 0) begin
            fail_check($sformatf("access to %02h performed twice", acc_addr));
          end else if (!may_perform(request_sampled_at)) begin
            fail_check($sformatf("access to %02h sampled at %0t performed after the core reset that ended at %0t",
                                 acc_addr, request_sampled_at, core_reset_rose));
          end
          performed++;
          performed_rdata = acc_rdata;
          window_performed += in_window(request_sampled_at);
        end else if (abandoned_valid && abandoned_sampled && $time <= abandoned_until && acc_write == abandoned_write
                     && acc_addr == abandoned_addr && (!acc_write || acc_wdata == abandoned_wdata)) begin
          if (abandoned_performed > 0) begin
            fail_check($sformatf("abandoned access to %02h performed twice", acc_addr));
          end else if (!may_perform(abandoned_sampled_at)) begin
            fail_check($sformatf("abandoned access to %02h sampled at %0t performed after the core reset that ended at %0t",
                                 acc_addr, abandoned_sampled_at, core_reset_rose));
          end
          abandoned_performed++;
        end else begin
          fail_check($sformatf("access not requested: write %b addr %02h", acc_write, acc_addr));
        end
        if (!acc_write && acc_rdata !== model_read(acc_addr)) begin
          fail_check($sformatf("read of %02h gave %08h, expected %08h", acc_addr, acc_rdata, model_read(acc_addr)));
        end
        if (acc_write) begin
          case (acc_addr)
            8'h00: model_enable = acc_wdata[0];
            8'h08: if (!cfg_locked) model_base[31:12] = acc_wdata[31:12];
            8'h0C: if (!cfg_locked) model_base[39:32] = acc_wdata[7:0];
            8'h10: if (!cfg_locked && acc_wdata[4:0] >= 6 && acc_wdata[4:0] <= 20) model_k = acc_wdata[4:0];
            default: ;
          endcase
        end
      end
      model_commits = model_commits + 32'(count_commit);
      model_naks = model_naks + 32'(count_nak);
      model_stalls = model_stalls + 32'(count_alloc_stall);
    end
  end

  always @(negedge clk) begin
    if (rst_n && (enable !== model_enable || log_base !== model_base || log_k !== model_k)) begin
      fail_check("register outputs differ from the model");
    end
  end

  always @(posedge rst_core_async_n) begin
    core_reset_rose = $time;
  end

  // CORE SIDE INPUTS
  always @(negedge clk) begin
    count_commit = ($urandom_range(99) < 30);
    count_nak = ($urandom_range(99) < 10);
    count_alloc_stall = ($urandom_range(99) < 20);
    if ($urandom_range(99) < 5) begin
      status = 5'($urandom());
      seq_next = {16'($urandom()), 32'($urandom())};
      watermark = {16'($urandom()), 32'($urandom())};
    end
    if ($urandom_range(99) < 2) begin
      cfg_locked = $urandom_range(1);
    end
  end

  // SOFTWARE
  int acks = 0;
  int skips = 0;
  int abandons = 0;
  int reads_acked = 0;
  int first_cycle_accesses = 0;
  bit cfg_in_reset;
  bit first_after_cfg_reset = 1'b0;

  assign cfg_in_reset = !rst_cfg_async_n;

  task automatic random_fields();
    int choice;
    choice = $urandom_range(99);
    reg_write = ($urandom_range(99) < 40);
    reg_addr = (choice < 92) ? 8'(4 * $urandom_range(11)) : 8'(4 * $urandom_range(12, 63));
    reg_wdata = $urandom();
    if (choice < 10) begin
      reg_write = 1'b1;
      reg_addr = 8'h10;
      case ($urandom_range(5))
        0: reg_wdata = 32'd5;
        1: reg_wdata = 32'd6;
        2: reg_wdata = 32'd20;
        3: reg_wdata = 32'd21;
        default: reg_wdata = 32'($urandom_range(31));
      endcase
    end
  endtask

  task automatic abandon();
    if (request_active) begin
      abandoned_valid = 1'b1;
      abandoned_write = request_write;
      abandoned_addr = request_addr;
      abandoned_wdata = request_wdata;
      abandoned_sampled = request_sampled;
      abandoned_sampled_at = request_sampled_at;
      abandoned_performed = performed;
      abandoned_until = $time + 300;
      abandons++;
    end
    request_active = 1'b0;
    reg_req = 1'b0;
    random_fields();
  endtask

  task automatic one_access();
    int waited;
    random_fields();
    request_active = 1'b1;
    request_write = reg_write;
    request_addr = reg_addr;
    request_wdata = reg_wdata;
    request_sampled = 1'b0;
    performed = 0;
    reg_req = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (cfg_in_reset) begin
        abandon();
        return;
      end
      if (!rst_core_async_n) begin
        waited = 0;
      end
      if (waited > 40) begin
        fail_check("no acknowledge");
        abandon();
        return;
      end
    end

    if (!request_sampled) begin
      fail_check($sformatf("access to %02h acknowledged before it was sampled", request_addr));
    end else if (performed == 0) begin
      if (!may_skip(request_sampled_at)) begin
        fail_check($sformatf("access to %02h sampled at %0t acknowledged without being performed",
                             request_addr, request_sampled_at));
      end
      skips++;
      window_skipped += in_window(request_sampled_at);
    end
    if (!request_write) begin
      reads_acked++;
      if (performed > 0 && reg_rdata !== performed_rdata) begin
        fail_check($sformatf("read of %02h acknowledged with %08h, but the access returned %08h",
                             request_addr, reg_rdata, performed_rdata));
      end
      if (performed == 0 && reg_rdata !== '0) begin
        fail_check($sformatf("read of %02h acknowledged without effect with %08h", request_addr, reg_rdata));
      end
    end
    acks++;
    request_active = 1'b0;
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 40) begin
        fail_check("acknowledge stays high");
        return;
      end
    end
  endtask

  initial begin : software
    @(posedge rst_cfg_async_n);
    forever begin
      @(negedge cfg_clk);
      if (cfg_in_reset) begin
        random_fields();
        reg_req = 1'b0;
      end else if (first_after_cfg_reset || $urandom_range(99) < 70) begin
        if (first_after_cfg_reset) begin
          first_cycle_accesses++;
        end
        first_after_cfg_reset = 1'b0;
        one_access();
      end
    end
  end

  always @(posedge rst_cfg_async_n) begin
    first_after_cfg_reset = 1'b1;
  end

  // REQUEST SAMPLING
  // The cfg side takes the request at the first edge with its reset released.
  always @(posedge cfg_clk) begin
    if (request_active && !request_sampled && reg_req && cfg_rst_n) begin
      request_sampled = 1'b1;
      request_sampled_at = $time;
    end
  end

  // reg_ack must be low from the first cfg edge inside a cfg reset
  int cfg_reset_edges = 0;

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
  end

  always @(negedge cfg_clk) begin
    if (cfg_reset_edges > 0 && reg_ack !== 1'b0) begin
      fail_check("reg_ack high during cfg reset");
    end
  end

  // READ DATA STABILITY
  // In a zero-delay run a hold register that changes just before it is
  // sampled still gives a whole value, so its age is checked instead. The
  // crossing is timed to one core period, and two are required here.
  time hold_changed = 0;

  always @(u_cdc.core_rdata_hold) begin
    hold_changed = $time;
  end

  always @(reg_rdata) begin
    if (cfg_rst_n && $time - hold_changed < 20) begin
      fail_check($sformatf("read data taken %0t after it changed", $time - hold_changed));
    end
  end

  // The address and data held on the cfg side must not move while the
  // request is high or still passing the core synchronizer. They may load
  // at the edge that raises the request, so the request is taken as it
  // was before each cfg edge.
  bit request_in_flight = 1'b0;

  always @(posedge cfg_clk) begin
    request_in_flight = u_cdc.cfg_req || u_cdc.u_req_sync.meta || u_cdc.u_req_sync.q;
  end

  always @(u_cdc.hold_write or u_cdc.hold_addr or u_cdc.hold_wdata) begin
    if ($time > 0 && request_in_flight) begin
      fail_check("cfg hold register changed while the core may sample it");
    end
  end

  // RESET SEQUENCES
  int core_resets = 0;
  int cfg_resets = 0;

  task automatic core_reset();
    rst_core_async_n = 1'b0;
    core_resets++;
    #(10 * $urandom_range(4, 6));
    rst_core_async_n = 1'b1;
  endtask

  task automatic cfg_reset();
    rst_cfg_async_n = 1'b0;
    cfg_resets++;
    #(110 * $urandom_range(4, 5));
    rst_cfg_async_n = 1'b1;
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #600;
    rst_core_async_n = 1'b1;
    rst_cfg_async_n = 1'b1;
    #20000;

    // core reset at every core cycle of a transfer
    for (int offset = 0; offset < 90; offset++) begin
      @(posedge reg_req);
      #(10 * offset);
      core_reset();
      #2000;
    end

    // cfg reset at every cfg cycle of a transfer
    for (int offset = 0; offset < 12; offset++) begin
      @(posedge reg_req);
      #(110 * offset + 7 * (offset % 3));
      cfg_reset();
      #3000;
    end

    // both together, and at random
    for (int i = 0; i < 150; i++) begin
      #($urandom_range(500, 4000));
      case ($urandom_range(2))
        0: core_reset();
        1: cfg_reset();
        default: begin
          fork
            core_reset();
            begin
              #($urandom_range(300));
              cfg_reset();
            end
          join
        end
      endcase
    end
    #5000;

    $display("regs_tb: %0d accesses acknowledged (%0d reads), %0d abandoned, %0d in the first cycle after a cfg reset",
             acks, reads_acked, abandons, first_cycle_accesses);
    $display("regs_tb: %0d acknowledged without effect, %0d performed and %0d not of those sampled near a core reset release",
             skips, window_performed, window_skipped);
    $display("regs_tb: %0d core resets, %0d cfg resets, %0d errors", core_resets, cfg_resets, errors);
    if (acks < 500 || abandons == 0 || first_cycle_accesses == 0 || skips == 0) begin
      $error("regs_tb: too little traffic");
    end
    $finish;
  end

endmodule
