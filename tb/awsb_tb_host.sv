module awsb_tb_host (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import awsb_tb_pkg::*;

  typedef struct {
    logic [39:0] address;
    int          beats;
    int          received;
    int          first_beat;
    longint      due;
    logic [1:0]  resp;
  } burst_t;

  typedef struct {
    logic [33:0] line;
    line_t       data;
    logic [63:0] strobe;
  } beat_t;

  typedef struct {
    logic [39:0] address;
    int          beats;
    int          sent;
    longint      due;
    logic [1:0]  resp;
  } read_t;

  // KNOBS
  int          latency        = 100;
  int          latency_spread = 0;     // extra random cycles, 0..spread
  int          ready_percent  = 100;
  int          w_hold         = 0;     // cycles left with wready held low
  int          loss_mode      = 0;     // 0 random, 1 keep all, 2 drop all, 3 keep by loss_keep_mask
  logic [63:0] loss_keep_mask = '0;
  bit          b_error_armed  = 1'b0;  // next burst that starts in the window gets SLVERR
  logic [39:0] b_error_low    = '0;
  logic [39:0] b_error_high   = '0;
  bit          r_error_armed  = 1'b0;
  logic [39:0] r_error_low    = '0;
  logic [39:0] r_error_high   = '0;

  logic [63:0] rng_state = 64'd1;

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
    return low + int'(splitmix64(rng_state) % 64'(high - low + 1));
  endfunction

  // MEMORY
  // mem is what reads see, durable what survives a power loss.
  line_t       mem     [logic [33:0]];
  line_t       durable [logic [33:0]];
  burst_t      writes  [$];
  beat_t       beats   [$];
  read_t       reads   [$];
  longint      cycle   = 0;
  longint      last_b_due = 0;
  longint      last_r_due = 0;
  bit          in_reset = 1'b0;
  int          losses = 0;
  int          beats_lost = 0;

  // A line never written reads as its initial pattern. The exists test stays out of a conditional
  // expression, where the sign-off's simulator can read first and add a zero entry.
  function automatic line_t read_line(logic [39:0] address);
    logic [33:0] line;
    line = address[39:6];
    if (mem.exists(line)) return mem[line];
    return initial_line(address);
  endfunction

  function automatic line_t read_durable(logic [39:0] address);
    logic [33:0] line;
    line = address[39:6];
    if (durable.exists(line)) return durable[line];
    return initial_line(address);
  endfunction

  // Preload of a line, taken as durable.
  function automatic void load_line(logic [39:0] address, line_t data);
    mem[address[39:6]]     = data;
    durable[address[39:6]] = data;
  endfunction

  function automatic void clear_memory();
    mem.delete();
    durable.delete();
  endfunction

  function automatic void make_durable(int index);
    for (int beat = 0; beat < writes[index].received; beat++) begin
      beat_t entry;
      entry = beats[writes[index].first_beat + beat];
      durable[entry.line] = merge_line(read_durable({entry.line, 6'd0}), entry.data, entry.strobe);
    end
  endfunction

  function automatic int draw_latency();
    return latency + (latency_spread > 0 ? int'(draw(0, latency_spread)) : 0);
  endfunction

  // POWER LOSS
  // Bursts whose B has not been sent survive whole, not at all, or beat by
  // beat, and the live view becomes the durable one.
  function automatic void power_loss();
    for (int index = 0; index < writes.size(); index++) begin
      int mode;
      case (loss_mode)
        1: mode = 0;
        2: mode = 1;
        3: mode = (index < 64 && loss_keep_mask[index]) ? 0 : 1;
        default: mode = int'(draw(0, 2));
      endcase
      for (int beat = 0; beat < writes[index].received; beat++) begin
        beat_t entry;
        bit    keep;
        entry = beats[writes[index].first_beat + beat];
        keep = (mode == 0) || (mode == 2 && draw(0, 1) == 1);
        if (keep) begin
          durable[entry.line] = merge_line(read_durable({entry.line, 6'd0}), entry.data, entry.strobe);
        end else begin
          beats_lost++;
        end
      end
    end
    mem = durable;
    writes.delete();
    beats.delete();
    reads.delete();
    losses++;
  endfunction

  function automatic bit draw_ready();
    return ready_percent >= 100 || int'(draw(0, 99)) < ready_percent;
  endfunction

  // CHANNELS
  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bresp   = 2'b00;
    arready = 1'b0;
    rvalid  = 1'b0;
    rdata   = '0;
    rresp   = 2'b00;
    rlast   = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!in_reset) begin
        power_loss();
      end
      in_reset = 1'b1;
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
      last_b_due = 0;
      last_r_due = 0;
    end else begin
      int open_index;
      in_reset = 1'b0;

      // AW
      if (awvalid && awready) begin
        burst_t burst;
        burst.address    = awaddr;
        burst.beats      = int'(awlen) + 1;
        burst.received   = 0;
        burst.first_beat = beats.size();
        burst.due        = 0;
        burst.resp       = 2'b00;
        if (b_error_armed && awaddr >= b_error_low && awaddr <= b_error_high) begin
          burst.resp    = 2'b10;
          b_error_armed = 1'b0;
        end
        writes.push_back(burst);
        for (int beat = 0; beat < burst.beats; beat++) begin
          beat_t empty;
          empty.line   = 34'(awaddr[39:6] + 34'(beat));
          empty.data   = '0;
          empty.strobe = '0;
          beats.push_back(empty);
        end
      end

      // W
      open_index = -1;
      for (int index = 0; index < writes.size(); index++) begin
        if (writes[index].received < writes[index].beats) begin
          open_index = index;
          break;
        end
      end
      if (wvalid && wready && open_index >= 0) begin
        int slot;
        slot = writes[open_index].first_beat + writes[open_index].received;
        beats[slot].data   = wdata;
        beats[slot].strobe = wstrb;
        mem[beats[slot].line] = merge_line(read_line({beats[slot].line, 6'd0}), wdata, wstrb);
        writes[open_index].received++;
        if (writes[open_index].received == writes[open_index].beats) begin
          longint due;
          due = cycle + longint'(draw_latency());
          if (due < last_b_due) due = last_b_due;
          writes[open_index].due = due;
          last_b_due = due;
        end
      end

      // B in order, and a burst is durable once its B is sent
      if (bvalid && bready) begin
        int popped;
        popped = writes[0].beats;
        for (int beat = 0; beat < popped; beat++) begin
          void'(beats.pop_front());
        end
        void'(writes.pop_front());
        for (int index = 0; index < writes.size(); index++) begin
          writes[index].first_beat -= popped;
        end
      end
      if (!bvalid || bready) begin
        if (writes.size() > 0 && writes[0].received == writes[0].beats && cycle >= writes[0].due) begin
          make_durable(0);
          bvalid <= 1'b1;
          bresp  <= writes[0].resp;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // AR
      if (arvalid && arready) begin
        read_t request;
        longint due;
        request.address = araddr;
        request.beats   = int'(arlen) + 1;
        request.sent    = 0;
        request.resp    = 2'b00;
        if (r_error_armed && araddr >= r_error_low && araddr <= r_error_high) begin
          request.resp  = 2'b10;
          r_error_armed = 1'b0;
        end
        due = cycle + longint'(draw_latency());
        if (due < last_r_due) due = last_r_due;
        request.due = due;
        last_r_due = due;
        reads.push_back(request);
      end

      // R, in order
      if (rvalid && rready) begin
        reads[0].sent++;
        if (reads[0].sent == reads[0].beats) begin
          void'(reads.pop_front());
        end
      end
      if (!(rvalid && !rready)) begin
        if (reads.size() > 0 && cycle >= reads[0].due) begin
          rvalid <= 1'b1;
          rdata  <= read_line(reads[0].address + 40'(64 * reads[0].sent));
          rresp  <= reads[0].resp;
          rlast  <= (reads[0].sent + 1 == reads[0].beats);
        end else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end

      // W is taken only for a burst whose AW has arrived.
      open_index = -1;
      for (int index = 0; index < writes.size(); index++) begin
        if (writes[index].received < writes[index].beats) begin
          open_index = index;
          break;
        end
      end
      if (w_hold > 0) w_hold--;
      awready <= draw_ready();
      wready  <= open_index >= 0 && draw_ready() && w_hold == 0;
      arready <= draw_ready();
    end
  end

endmodule
