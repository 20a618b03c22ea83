// Atomic multi-line write staging buffer of one NIC port.
module awsb #(
  parameter int CT_DEPTH = 24
) (
  input  logic         clk_core,
  input  logic         cfg_clk,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [511:0] in_data,
  input  logic [33:0]  in_addr,
  input  logic [3:0]   in_count,
  input  logic [7:0]   in_tag,
  input  logic [31:0]  in_crc,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [7:0]   st_tag,
  output logic         st_nak,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [33:0]  rd_req_addr,
  input  logic [7:0]   rd_req_tag,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [511:0] rd_rsp_data,
  output logic [7:0]   rd_rsp_tag,
  output logic         rd_rsp_err,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic rst_n;
  logic axi_rst_n;
  logic cfg_rst_n;

  awsb_reset_sync #(
    .AXI_COPY (1'b1)
  ) u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n)
  );

  awsb_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_async_n (rst_cfg_n),
    .scan_mode   (scan_mode),
    .rst_n       (cfg_rst_n),
    .axi_rst_n   ()
  );

  // REGISTERS
  logic         acc_valid;
  logic         acc_write;
  logic [7:0]   acc_addr;
  logic [31:0]  acc_wdata;
  logic [31:0]  acc_rdata;
  logic         enable;
  logic [39:12] log_base;
  logic [4:0]   log_k;
  logic         replay_running;
  logic         replay_done;
  logic         replay_err;
  logic         fatal;
  logic [47:0]  seq_next;
  logic [47:0]  seq_shown;
  logic [47:0]  watermark;
  logic         count_commit;
  logic         count_nak;
  logic         alloc_stall;
  logic         reads_open;
  logic         writes_open;
  logic         writes_finish;

  assign reads_open  = enable && replay_done;
  // SEQ reads zero until replay has set the next q.
  assign seq_shown   = replay_done ? seq_next : 48'd0;
  assign writes_open   = reads_open && !fatal;
  assign writes_finish = replay_done && !fatal;

  // The ring registers are taken only before replay starts, since until the
  // next replay the ring in use may hold records that it needs.
  logic ring_locked;

  assign ring_locked = enable || replay_running || replay_done || replay_err;

  awsb_reg_cdc u_reg_cdc (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk_core),
    .rst_n     (rst_n),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  awsb_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .enable            (enable),
    .log_base          (log_base),
    .log_k             (log_k),
    .cfg_locked        (ring_locked),
    .st_open           (writes_open),
    .st_replay_running (replay_running),
    .st_replay_done    (replay_done),
    .st_replay_err     (replay_err),
    .st_fatal          (fatal),
    .seq_next          (seq_shown),
    .watermark         (watermark),
    .count_commit      (count_commit),
    .count_nak         (count_nak),
    .count_alloc_stall (alloc_stall)
  );

  // CONFLICT TABLE
  logic                slot_avail;
  logic                wl_valid;
  logic [33:0]         wl_base;
  logic [3:0]          wl_count;
  logic                wl_done;
  logic [5:0]          wl_slot;
  logic                rl_valid;
  logic [33:0]         rl_addr;
  logic                rl_hit_valid;
  logic                rl_hit;
  logic [6:0]          rl_word_addr;
  logic [3:0]          rl_offset;
  logic                rl_err;
  logic                commit_valid;
  logic [5:0]          commit_slot;
  logic                hide_valid;
  logic [5:0]          hide_slot;
  logic                kill_valid;
  logic [5:0]          kill_slot;
  logic                fail_valid;
  logic [5:0]          fail_slot;
  logic                free_valid;
  logic [5:0]          free_slot;
  logic [CT_DEPTH-1:0] deps_clear;

  awsb_conflict #(
    .CT_DEPTH (CT_DEPTH)
  ) u_conflict (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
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
    .rl_word_addr (rl_word_addr),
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

  // INGRESS
  logic         replay_mode;
  logic         feed_valid;
  logic         feed_first;
  logic         feed_last;
  logic         feed_probe;
  logic [33:0]  feed_addr;
  logic [3:0]   feed_count;
  logic [31:0]  feed_crc;
  logic         feed_take;
  logic         alloc_need;
  logic         alloc_room;
  logic [9:0]   alloc_ptr;
  logic [3:0]   alloc_sel;
  logic [3:0][7:0] alloc_cand;
  logic [511:0] wr_data;
  logic [31:0]  wr_crc;
  logic         pt_wen;
  logic [6:0]   pt_waddr;
  logic [63:0]  pt_wdata;
  logic         hdr_valid;
  logic [5:0]   hdr_slot;
  logic [7:0]   hdr_tag;
  logic         hdr_replayed;
  logic [4:0]   hdr_lines;
  logic [44:0]  hdr_entry;
  logic [31:0]  hdr_crc;
  logic         chk_valid;
  logic [5:0]   chk_slot;
  logic         chk_nak;
  logic         chk_replayed;
  logic         probe_valid;
  logic [31:0]  probe_crc;
  logic [511:0] rp_r_data;

  assign replay_mode = replay_running;

  awsb_ingress #(
    .CT_DEPTH (CT_DEPTH)
  ) u_ingress (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .open         (writes_open),
    .finish_open  (writes_finish),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_data      (in_data),
    .in_addr      (in_addr),
    .in_count     (in_count),
    .in_tag       (in_tag),
    .in_crc       (in_crc),
    .replay_mode  (replay_mode),
    .rp_valid     (feed_valid),
    .rp_first     (feed_first),
    .rp_last      (feed_last),
    .rp_probe     (feed_probe),
    .rp_data      (rp_r_data),
    .rp_addr      (feed_addr),
    .rp_count     (feed_count),
    .rp_crc       (feed_crc),
    .rp_take      (feed_take),
    .slot_avail   (slot_avail),
    .slot_return  (free_valid),
    .wl_valid     (wl_valid),
    .wl_base      (wl_base),
    .wl_count     (wl_count),
    .wl_done      (wl_done),
    .wl_slot      (wl_slot),
    .alloc_need   (alloc_need),
    .alloc_room   (alloc_room),
    .alloc_wait   (alloc_stall),
    .alloc_ptr    (alloc_ptr),
    .wr_data      (wr_data),
    .wr_crc       (wr_crc),
    .pt_wen       (pt_wen),
    .pt_waddr     (pt_waddr),
    .pt_wdata     (pt_wdata),
    .hdr_valid    (hdr_valid),
    .hdr_slot     (hdr_slot),
    .hdr_tag      (hdr_tag),
    .hdr_replayed (hdr_replayed),
    .hdr_lines    (hdr_lines),
    .hdr_entry    (hdr_entry),
    .hdr_crc      (hdr_crc),
    .chk_valid    (chk_valid),
    .chk_slot     (chk_slot),
    .chk_nak      (chk_nak),
    .chk_replayed (chk_replayed),
    .probe_valid  (probe_valid),
    .probe_crc    (probe_crc)
  );

  // ALLOCATOR
  logic         rh_valid;
  logic [1:0]   rh_bank;
  logic [7:0]   rh_index;
  logic         bk_valid;
  logic [1:0]   bk_bank;
  logic [7:0]   bk_index;
  logic         bk_grant;
  logic         lognak_valid;
  logic [5:0]   lognak_slot;
  logic         released_valid;
  logic [5:0]   released_slot;
  logic         fr_ren;
  logic [6:0]   fr_raddr;
  logic         fr_grant;
  logic [63:0]  pt_rdata;
  logic         alloc_starve;

  awsb_alloc #(
    .CT_DEPTH (CT_DEPTH)
  ) u_alloc (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rh_valid       (rh_valid),
    .rh_bank        (rh_bank),
    .dr_valid       (bk_valid),
    .dr_bank        (bk_bank),
    .need           (alloc_need),
    .bank_sel       (alloc_sel),
    .cand           (alloc_cand),
    .ptr            (alloc_ptr),
    .room           (alloc_room),
    .hdr_valid      (hdr_valid),
    .hdr_slot       (hdr_slot),
    .hdr_lines      (hdr_lines),
    .rel_nak_valid  (chk_valid && chk_nak),
    .rel_nak_slot   (chk_slot),
    .rel_log_valid  (lognak_valid),
    .rel_log_slot   (lognak_slot),
    .rel_hide_valid (hide_valid),
    .rel_hide_slot  (hide_slot),
    .released_valid (released_valid),
    .released_slot  (released_slot),
    .fr_ren         (fr_ren),
    .fr_raddr       (fr_raddr),
    .fr_grant       (fr_grant),
    .pt_rdata       (pt_rdata),
    .starve         (alloc_starve)
  );

  // BANKS
  logic [511:0] rh_data;
  logic [511:0] bk_data;
  logic [31:0]  bk_crc;

  awsb_banks u_banks (
    .clk      (clk_core),
    .scan_en  (scan_en),
    .rh_valid (rh_valid),
    .rh_bank  (rh_bank),
    .rh_index (rh_index),
    .dr_valid (bk_valid),
    .dr_bank  (bk_bank),
    .dr_index (bk_index),
    .dr_grant (bk_grant),
    .wr_sel   (alloc_sel),
    .wr_cand  (alloc_cand),
    .wr_data  (wr_data),
    .wr_crc   (wr_crc),
    .rh_data  (rh_data),
    .dr_data  (bk_data),
    .dr_crc   (bk_crc)
  );

  // POINTER TABLE
  logic       rh_ren;
  logic [6:0] rh_raddr;
  logic       dr_ren;
  logic [6:0] dr_raddr;
  logic       dr_grant;

  awsb_ptr_table u_ptr_table (
    .clk      (clk_core),
    .wen      (pt_wen),
    .waddr    (pt_waddr),
    .wdata    (pt_wdata),
    .rh_ren   (rh_ren),
    .rh_raddr (rh_raddr),
    .dr_ren   (dr_ren),
    .dr_raddr (dr_raddr),
    .dr_grant (dr_grant),
    .fr_ren   (fr_ren),
    .fr_raddr (fr_raddr),
    .fr_grant (fr_grant),
    .rdata    (pt_rdata)
  );

  // COMMIT
  logic                durable_valid;
  logic [5:0]          durable_slot;
  logic                drained_valid;
  logic [5:0]          drained_slot;
  logic [CT_DEPTH-1:0] slot_checked;
  logic [CT_DEPTH-1:0] slot_nak;
  logic [CT_DEPTH-1:0] slot_dead;
  logic [CT_DEPTH-1:0] slot_committed;
  logic [CT_DEPTH-1:0] slot_replayed;
  logic [5:0]          log_tag_slot;
  logic [7:0]          log_tag;
  logic                idle;

  awsb_commit #(
    .CT_DEPTH (CT_DEPTH)
  ) u_commit (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hdr_valid      (hdr_valid),
    .hdr_slot       (hdr_slot),
    .hdr_tag        (hdr_tag),
    .hdr_replayed   (hdr_replayed),
    .chk_valid      (chk_valid),
    .chk_slot       (chk_slot),
    .chk_nak        (chk_nak),
    .durable_valid  (durable_valid),
    .durable_slot   (durable_slot),
    .lognak_valid   (lognak_valid),
    .lognak_slot    (lognak_slot),
    .hide_valid     (hide_valid),
    .hide_slot      (hide_slot),
    .drained_valid  (drained_valid),
    .drained_slot   (drained_slot),
    .released_valid (released_valid),
    .released_slot  (released_slot),
    .deps_clear     (deps_clear),
    .fatal          (fatal),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_tag         (st_tag),
    .st_nak         (st_nak),
    .commit_valid   (commit_valid),
    .commit_slot    (commit_slot),
    .kill_valid     (kill_valid),
    .kill_slot      (kill_slot),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .slot_checked   (slot_checked),
    .slot_nak       (slot_nak),
    .slot_dead      (slot_dead),
    .slot_committed (slot_committed),
    .slot_replayed  (slot_replayed),
    .lookup_slot    (log_tag_slot),
    .lookup_tag     (log_tag),
    .idle           (idle),
    .count_commit   (count_commit),
    .count_nak      (count_nak)
  );

  // LOG STAGING
  logic [5:0]  ls_tail;
  logic        ls_rd_en;
  logic [5:0]  ls_rd_addr;
  logic [44:0] ls_rd_data;
  logic [5:0]  ls_crc_slot;
  logic [31:0] ls_crc;

  awsb_log_stage #(
    .CT_DEPTH (CT_DEPTH)
  ) u_log_stage (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hdr_valid (hdr_valid),
    .hdr_entry (hdr_entry),
    .hdr_crc   (hdr_crc),
    .tail      (ls_tail),
    .rd_en     (ls_rd_en),
    .rd_addr   (ls_rd_addr),
    .rd_data   (ls_rd_data),
    .crc_slot  (ls_crc_slot),
    .crc       (ls_crc)
  );

  // DRAIN
  logic        drain_starve;
  logic        end_req;
  logic [47:0] end_q;
  logic        end_done;

  awsb_drain #(
    .CT_DEPTH (CT_DEPTH)
  ) u_drain (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .log_base       (log_base),
    .log_k          (log_k),
    .ls_tail        (ls_tail),
    .ls_rd_en       (ls_rd_en),
    .ls_rd_addr     (ls_rd_addr),
    .ls_rd_data     (ls_rd_data),
    .ls_crc_slot    (ls_crc_slot),
    .ls_crc         (ls_crc),
    .tag_slot       (log_tag_slot),
    .tag            (log_tag),
    .slot_checked   (slot_checked),
    .slot_nak       (slot_nak),
    .slot_dead      (slot_dead),
    .slot_committed (slot_committed),
    .slot_replayed  (slot_replayed),
    .pt_ren         (dr_ren),
    .pt_raddr       (dr_raddr),
    .pt_grant       (dr_grant),
    .pt_rdata       (pt_rdata),
    .bk_valid       (bk_valid),
    .bk_bank        (bk_bank),
    .bk_index       (bk_index),
    .bk_grant       (bk_grant),
    .bk_data        (bk_data),
    .bk_crc         (bk_crc),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .durable_valid  (durable_valid),
    .durable_slot   (durable_slot),
    .lognak_valid   (lognak_valid),
    .lognak_slot    (lognak_slot),
    .hide_valid     (hide_valid),
    .hide_slot      (hide_slot),
    .fail_valid     (fail_valid),
    .fail_slot      (fail_slot),
    .drained_valid  (drained_valid),
    .drained_slot   (drained_slot),
    .fatal          (fatal),
    .starve         (drain_starve),
    .seq_next       (seq_next),
    .watermark      (watermark),
    .end_req        (end_req),
    .end_q          (end_q),
    .end_done       (end_done)
  );

  // READ
  logic        rp_ar_valid;
  logic [39:0] rp_ar_addr;
  logic [7:0]  rp_ar_len;
  logic        rp_ar_take_ready;
  logic        rp_ar_take_wait;
  logic        rp_r_valid;
  logic [1:0]  rp_r_resp;

  awsb_read u_read (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .scan_en          (scan_en),
    .open             (reads_open),
    .starve           (drain_starve || alloc_starve),
    .replay_mode      (replay_mode),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_addr      (rd_req_addr),
    .rd_req_tag       (rd_req_tag),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_ready     (rd_rsp_ready),
    .rd_rsp_data      (rd_rsp_data),
    .rd_rsp_tag       (rd_rsp_tag),
    .rd_rsp_err       (rd_rsp_err),
    .rl_valid         (rl_valid),
    .rl_addr          (rl_addr),
    .rl_hit_valid     (rl_hit_valid),
    .rl_hit           (rl_hit),
    .rl_word_addr     (rl_word_addr),
    .rl_offset        (rl_offset),
    .rl_err           (rl_err),
    .pt_ren           (rh_ren),
    .pt_raddr         (rh_raddr),
    .pt_rdata         (pt_rdata),
    .rh_valid         (rh_valid),
    .rh_bank          (rh_bank),
    .rh_index         (rh_index),
    .rh_data          (rh_data),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .rp_ar_valid      (rp_ar_valid),
    .rp_ar_addr       (rp_ar_addr),
    .rp_ar_len        (rp_ar_len),
    .rp_ar_take_ready (rp_ar_take_ready),
    .rp_ar_take_wait  (rp_ar_take_wait),
    .rp_r_valid       (rp_r_valid),
    .rp_r_data        (rp_r_data),
    .rp_r_resp        (rp_r_resp),
    .rp_r_take        (feed_take)
  );

  // REPLAY
  awsb_replay u_replay (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .log_base      (log_base),
    .log_k         (log_k),
    .running       (replay_running),
    .done          (replay_done),
    .error         (replay_err),
    .ar_valid      (rp_ar_valid),
    .ar_addr       (rp_ar_addr),
    .ar_len        (rp_ar_len),
    .ar_ready      (m_axi_arready),
    .ar_take_ready (rp_ar_take_ready),
    .ar_take_wait  (rp_ar_take_wait),
    .r_valid       (rp_r_valid),
    .r_data        (rp_r_data),
    .r_resp        (rp_r_resp),
    .feed_valid    (feed_valid),
    .feed_first    (feed_first),
    .feed_last     (feed_last),
    .feed_probe    (feed_probe),
    .feed_addr     (feed_addr),
    .feed_count    (feed_count),
    .feed_crc      (feed_crc),
    .feed_take     (feed_take),
    .probe_valid   (probe_valid),
    .probe_crc     (probe_crc),
    .chk_valid     (chk_valid && chk_replayed),
    .chk_nak       (chk_nak),
    .fatal         (fatal),
    .idle          (idle),
    .end_req       (end_req),
    .end_q         (end_q),
    .end_done      (end_done)
  );

  // RULES
  // DR-1: a line released while a read hit is about to read it from its bank.
  a_dr1_no_early_release: assert property (@(posedge clk_core) disable iff (!rst_n)
    !(u_alloc.line_free_valid && rh_valid && u_alloc.line_free_ptr == {rh_bank, rh_index}));

  // The AXI outputs' reset releases at most a cycle apart from rst_n, while the handshake registers are low.
  a_axi_reset_skew: assert property (@(posedge clk_core) disable iff (!rst_core_n) (rst_n != axi_rst_n) |->
    !(u_drain.m_axi_awvalid_reg || u_drain.m_axi_wvalid_reg || u_drain.m_axi_bready_reg
      || u_read.m_axi_arvalid_reg || u_read.m_axi_rready_reg));

endmodule
