-- SIZES AND SWITCHES

const
  WRITES: 2;              -- writes over the whole run, all epochs
  LINES: 2;               -- lines of address space
  LOG_SLOTS: 2;           -- K
  CT_SLOTS: 2;            -- conflict-table slots (CT_DEPTH)
  BURSTS: 3;              -- bursts outstanding between AW and B
  SEQ_MAX: 10;
  RESETS: 2;

  -- protocol rules (the broken variants flip one of these)
  REUSE_DURABLE_WM: true; -- log record q waits for q <= (published watermark) + K
  COMMIT_WAITS_HIDE: true;
  COMMIT_IN_ORDER: true;
  COMMIT_AFTER_FATAL: false;
  STATUS_IN_ORDER: true;
  HIDE_AT_B: true;
  REPLAY_STOPS_AT_GAP: true;
  IDLE_HEADERS: true;
  IDLE_SELF_COUNT: true;

  -- faults offered by the environment
  CRC_FAULTS: true;
  READOUT_FAULTS: true;
  B_ERRORS: true;
  R_ERRORS: true;

type
  WriteId: 1..WRITES;
  WriteVal: 0..WRITES;             -- 0 = initial memory
  LogVal: 0..WRITES + 1;           -- WRITES + 1 = corrupt line
  Line: 0..LINES - 1;
  Beat: 0..LINES;                  -- LINES = no failing beat
  Seq: 0..SEQ_MAX;
  Slot: 0..LOG_SLOTS - 1;
  BurstIdx: 0..BURSTS - 1;
  BurstCount: 0..BURSTS;

  WriteState: enum {
    W_NONE,        -- not arrived
    W_QUEUED,      -- checked, header in log staging
    W_LOGGING,     -- log burst issued
    W_LOGBAD,      -- log burst issued with a read-out failure
    W_LOGBAD_B,    -- its B seen, header rewrite pending
    W_REWRITE,     -- count-zero rewrite issued
    W_DURABLE,     -- log B seen, waiting to commit
    W_COMMIT,      -- visible, home burst not issued
    W_HOMING,      -- visible, home burst issued
    W_HIDDEN,
    W_FAILED,      -- home burst failed, visible with err
    W_STUCK,       -- log B error, never commits
    W_NAK,
    W_GONE         -- lost to a core reset
  };

  Write: record
    state: WriteState;
    low: Line;
    high: Line;
    seq: Seq;
    status_done: boolean;
    acked: boolean;        -- status nak = 0 accepted
    bad: boolean;          -- CRC or read-out failure, never to be applied
    unchecked: boolean;    -- arrived since the last replay check
  end;

  BurstKind: enum {B_LOG, B_HOME, B_ZERO, B_REWRITE, B_REPLAY_HOME, B_REPLAY_END};

  Burst: record
    kind: BurstKind;
    writer: WriteVal;
    seq: Seq;
    mark: Seq;                           -- watermark carried by the header
    header_pending: boolean;
    data_pending: array [Line] of boolean;
    fail_beat: Beat;
  end;

  LogSlot: record
    seq: Seq;                            -- 0 = no valid header
    mark: Seq;
    writer: WriteVal;                    -- 0 = count-zero record
    data: array [Line] of LogVal;
  end;

  Mode: enum {M_OPEN, M_SCAN, M_FINISH, M_ERROR};

  ReadState: enum {R_IDLE, R_LOOKUP, R_MISS};

var
  writes: array [WriteId] of Write;
  next_id: 1..WRITES + 1;

  fifo: array [BurstIdx] of Burst;
  fifo_count: BurstCount;

  log: array [Slot] of LogSlot;
  home: array [Line] of WriteVal;

  next_seq: Seq;
  watermark: Seq;
  published: Seq;                        -- largest mark whose header B returned
  last_mark_sent: Seq;
  complete: array [Seq] of boolean;

  mode: Mode;
  fatal: boolean;
  replay_seq: Seq;
  replay_top: Seq;
  resets: 0..RESETS;

  read_state: ReadState;
  read_line: Line;
  read_floor: WriteVal;
  floor: array [Line] of WriteVal;       -- newest acked write on the line

  last_commit: WriteVal;
  last_status: WriteVal;
  inputs_stopped: boolean;

-- HELPERS

function line_count(w: WriteId): 1..LINES;
begin
  return writes[w].high - writes[w].low + 1;
end;

function covers(w: WriteId; l: Line): boolean;
begin
  return writes[w].low <= l & l <= writes[w].high;
end;

function overlap(a: WriteId; b: WriteId): boolean;
begin
  return writes[a].low <= writes[b].high & writes[b].low <= writes[a].high;
end;

function current(w: WriteId): boolean;
begin
  return writes[w].state != W_NONE & writes[w].state != W_GONE;
end;

function visible(w: WriteId): boolean;
begin
  return writes[w].state = W_COMMIT | writes[w].state = W_HOMING | writes[w].state = W_FAILED;
end;

function committed(w: WriteId): boolean;
begin
  return visible(w) | writes[w].state = W_HIDDEN;
end;

function slot_busy(w: WriteId): boolean;
begin
  return current(w) & !((writes[w].state = W_HIDDEN | writes[w].state = W_NAK) & writes[w].status_done);
end;

function busy_slots(): 0..WRITES;
var n: 0..WRITES;
begin
  n := 0;
  for w: WriteId do
    if slot_busy(w) then n := n + 1; end;
  end;
  return n;
end;

function drain_open(): boolean;
begin
  return mode = M_OPEN & !fatal & fifo_count < BURSTS;
end;

-- address of a beat, for same-address ordering on the host
function data_address(b: BurstIdx; i: Line): 0..LINES + LOG_SLOTS * LINES;
begin
  if fifo[b].kind = B_HOME | fifo[b].kind = B_REPLAY_HOME then
    return writes[fifo[b].writer].low + i;
  else
    return LINES + (fifo[b].seq % LOG_SLOTS) * LINES + i;
  end;
end;

function earlier_pending(b: BurstIdx; i: Line): boolean;
begin
  for e: BurstIdx do
    if e < b then
      for j: Line do
        if fifo[e].kind != B_ZERO & fifo[e].kind != B_REWRITE & fifo[e].kind != B_REPLAY_END
           & fifo[e].data_pending[j] & data_address(e, j) = data_address(b, i) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure push(kind: BurstKind; writer: WriteVal; seq: Seq; mark: Seq; fail_beat: Beat);
begin
  assert fifo_count < BURSTS "burst queue overflow";
  alias burst: fifo[fifo_count] do
    burst.kind := kind;
    burst.writer := writer;
    burst.seq := seq;
    burst.mark := mark;
    burst.header_pending := kind = B_LOG | kind = B_ZERO | kind = B_REWRITE | kind = B_REPLAY_END;
    for i: Line do
      burst.data_pending[i] := false;
    end;
    if kind = B_LOG | kind = B_HOME | kind = B_REPLAY_HOME then
      for i: Line do
        if i < line_count(writer) & (kind = B_LOG | i < fail_beat) then
          burst.data_pending[i] := true;
        end;
      end;
    end;
    burst.fail_beat := fail_beat;
  end;
  fifo_count := fifo_count + 1;
end;

procedure pop();
begin
  for b: BurstIdx do
    if b + 1 < fifo_count then
      fifo[b] := fifo[b + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure mark_complete(q: Seq);
begin
  complete[q] := true;
  while watermark < SEQ_MAX & complete[watermark + 1] do
    watermark := watermark + 1;
    complete[watermark] := false;
  end;
end;

procedure take_seq();
begin
  assert next_seq < SEQ_MAX "sequence space of the model exhausted";
  next_seq := next_seq + 1;
end;

function oldest_queued(): WriteVal;
begin
  for w: WriteId do
    if writes[w].state = W_QUEUED then
      return w;
    end;
  end;
  return 0;
end;

function oldest_open(): WriteVal;
begin
  for w: WriteId do
    if current(w) & !committed(w) & writes[w].state != W_NAK then
      return w;
    end;
  end;
  return 0;
end;

-- RECOVERY CHECKS

procedure check_recovery();
begin
  for w: WriteId do
    if writes[w].state != W_NONE then

      -- acked writes survive
      if writes[w].acked then
        for l: Line do
          if covers(w, l) then
            assert home[l] >= w "acknowledged write lost by replay";
          end;
        end;
      end;

      -- no torn write
      for a: Line do
        for b: Line do
          if covers(w, a) & covers(w, b) & home[a] = w then
            assert home[b] >= w "write partly applied after replay";
          end;
        end;
      end;

      -- no later write over a lost one
      if writes[w].unchecked then
        for l: Line do
          if home[l] = w then
            for e: WriteId do
              if e < w & writes[e].unchecked & !writes[e].bad & writes[e].state != W_NONE then
                for m: Line do
                  if covers(e, m) then
                    assert home[m] >= e "later write applied while an earlier one is lost";
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  for w: WriteId do
    if writes[w].state != W_NONE then
      writes[w].unchecked := false;
    end;
  end;
end;

-- START

startstate
begin
  for w: WriteId do
    undefine writes[w];
    writes[w].state := W_NONE;
  end;
  next_id := 1;
  undefine fifo;
  fifo_count := 0;
  for s: Slot do
    log[s].seq := 0;
    log[s].mark := 0;
    log[s].writer := 0;
    for i: Line do
      log[s].data[i] := 0;
    end;
  end;
  for l: Line do
    home[l] := 0;
    floor[l] := 0;
  end;
  next_seq := 1;
  watermark := 0;
  published := 0;
  last_mark_sent := 0;
  for q: Seq do
    complete[q] := false;
  end;
  mode := M_OPEN;
  fatal := false;
  undefine replay_seq;
  undefine replay_top;
  resets := 0;
  read_state := R_IDLE;
  undefine read_line;
  undefine read_floor;
  last_commit := 0;
  last_status := 0;
  inputs_stopped := false;
end;

-- INGRESS

ruleset low: Line; high: Line; crc_good: boolean do
  rule "write arrives"
    !inputs_stopped & mode = M_OPEN & !fatal & next_id <= WRITES & low <= high
    & busy_slots() < CT_SLOTS & (crc_good | CRC_FAULTS)
  ==>
  begin
    alias w: writes[next_id] do
      w.low := low;
      w.high := high;
      w.status_done := false;
      w.acked := false;
      w.bad := !crc_good;
      w.unchecked := true;
      if crc_good then
        w.state := W_QUEUED;
      else
        w.state := W_NAK;
      end;
    end;
    next_id := next_id + 1;
  end;
end;

-- DRAIN ISSUE

ruleset fail_beat: Beat do
  rule "issue log record"
    drain_open() & oldest_queued() != 0
    & (fail_beat = LINES | (READOUT_FAULTS & !inputs_stopped & fail_beat < line_count(oldest_queued())))
    & (REUSE_DURABLE_WM -> next_seq <= published + LOG_SLOTS)
    & (!REUSE_DURABLE_WM -> next_seq <= watermark + LOG_SLOTS)
  ==>
  var w: WriteId;
  begin
    w := oldest_queued();
    if fail_beat < LINES then
      writes[w].state := W_LOGBAD;
      writes[w].bad := true;
    else
      writes[w].state := W_LOGGING;
    end;
    writes[w].seq := next_seq;
    push(B_LOG, w, next_seq, watermark, fail_beat);
    last_mark_sent := watermark;
    take_seq();
  end;
end;

ruleset w: WriteId; fail_beat: Beat do
  rule "issue home burst"
    drain_open() & writes[w].state = W_COMMIT
    & (fail_beat = LINES | (READOUT_FAULTS & !inputs_stopped & fail_beat < line_count(w)))
  ==>
  begin
    writes[w].state := W_HOMING;
    push(B_HOME, w, writes[w].seq, 0, fail_beat);
    if !HIDE_AT_B & fail_beat = LINES then
      writes[w].state := W_HIDDEN;
      mark_complete(writes[w].seq);
    end;
  end;
end;

ruleset w: WriteId do
  rule "issue header rewrite"
    drain_open() & writes[w].state = W_LOGBAD_B
  ==>
  begin
    writes[w].state := W_REWRITE;
    push(B_REWRITE, w, writes[w].seq, watermark, LINES);
    last_mark_sent := watermark;
  end;
end;

-- An idle header above the watermark counts its own q as sent, because its own
-- B moves the watermark onto that q.
rule "issue count-zero header"
  drain_open() & IDLE_HEADERS & watermark > last_mark_sent & next_seq <= watermark + LOG_SLOTS
==>
begin
  push(B_ZERO, 0, next_seq, watermark, LINES);
  if IDLE_SELF_COUNT & next_seq > watermark then
    last_mark_sent := next_seq;
  else
    last_mark_sent := watermark;
  end;
  take_seq();
end;

-- HOST DURABILITY

ruleset b: BurstIdx; i: Line do
  rule "data beat durable"
    b < fifo_count & fifo[b].data_pending[i] & !earlier_pending(b, i)
  ==>
  begin
    alias burst: fifo[b] do
      burst.data_pending[i] := false;
      if burst.kind = B_LOG then
        if i < burst.fail_beat then
          log[burst.seq % LOG_SLOTS].data[i] := burst.writer;
        else
          log[burst.seq % LOG_SLOTS].data[i] := WRITES + 1;
        end;
      else
        home[writes[burst.writer].low + i] := burst.writer;
      end;
    end;
  end;
end;

ruleset b: BurstIdx do
  rule "header beat durable"
    b < fifo_count & fifo[b].header_pending
  ==>
  begin
    alias burst: fifo[b] do
      alias slot: log[burst.seq % LOG_SLOTS] do
        burst.header_pending := false;
        slot.seq := burst.seq;
        slot.mark := burst.mark;
        if burst.kind = B_LOG then
          slot.writer := burst.writer;
        else
          slot.writer := 0;
        end;
      end;
    end;
  end;
end;

-- B CHANNEL

ruleset bad_resp: boolean do
  rule "B returns"
    fifo_count > 0
    & (bad_resp -> (B_ERRORS & !inputs_stopped))
    & (!bad_resp -> (!fifo[0].header_pending & forall i: Line do !fifo[0].data_pending[i] end))
  ==>
  var kind: BurstKind;
      writer: WriteVal;
      seq: Seq;
      mark: Seq;
      failed: boolean;
  begin
    kind := fifo[0].kind;
    writer := fifo[0].writer;
    seq := fifo[0].seq;
    mark := fifo[0].mark;
    failed := bad_resp | fifo[0].fail_beat < LINES;
    pop();

    switch kind
    case B_LOG:
      if writes[writer].state = W_LOGGING then
        if bad_resp then
          writes[writer].state := W_STUCK;
          fatal := true;
        else
          writes[writer].state := W_DURABLE;
        end;
      elsif writes[writer].state = W_LOGBAD then
        if bad_resp then
          writes[writer].state := W_STUCK;
          fatal := true;
        else
          writes[writer].state := W_LOGBAD_B;
        end;
      else
        error "log B for a write not logging";
      end;
      if !bad_resp & mark > published then
        published := mark;
      end;

    case B_HOME:
      if writes[writer].state = W_HOMING then
        if failed then
          writes[writer].state := W_FAILED;
          fatal := true;
        else
          writes[writer].state := W_HIDDEN;
          mark_complete(seq);
        end;
      elsif writes[writer].state = W_HIDDEN & !HIDE_AT_B then
        -- already hidden at issue
      else
        error "home B for a write not homing";
      end;

    case B_ZERO:
      if bad_resp then
        fatal := true;
      else
        if mark > published then
          published := mark;
        end;
        mark_complete(seq);
      end;

    case B_REWRITE:
      if writes[writer].state != W_REWRITE then
        error "rewrite B for a write not rewriting";
      end;
      if bad_resp then
        writes[writer].state := W_STUCK;
        fatal := true;
      else
        writes[writer].state := W_NAK;
        if mark > published then
          published := mark;
        end;
        mark_complete(seq);
      end;

    case B_REPLAY_HOME:
      if mode != M_SCAN & mode != M_ERROR then
        error "replay home B outside replay";
      end;
      if bad_resp then
        mode := M_ERROR;
      end;

    case B_REPLAY_END:
      if mode != M_FINISH then
        error "replay end B outside replay";
      end;
      if bad_resp then
        mode := M_ERROR;
      else
        mode := M_OPEN;
        next_seq := replay_top + 2;
        watermark := replay_top + 1;
        published := replay_top;
        last_mark_sent := replay_top;
        undefine replay_seq;
        undefine replay_top;
        check_recovery();
      end;
    end;
  end;
end;

-- COMMIT AND STATUS

ruleset w: WriteId do
  rule "commit"
    writes[w].state = W_DURABLE & (COMMIT_AFTER_FATAL | !fatal)
    & (COMMIT_IN_ORDER -> oldest_open() = w)
    & (COMMIT_WAITS_HIDE -> !exists v: WriteId do v < w & visible(v) & overlap(v, w) end)
  ==>
  begin
    assert w > last_commit "commit out of arrival order";
    last_commit := w;
    writes[w].state := W_COMMIT;
  end;
end;

ruleset w: WriteId do
  rule "status accepted"
    current(w) & !writes[w].status_done & (committed(w) | writes[w].state = W_NAK)
    & (STATUS_IN_ORDER -> !exists v: WriteId do v < w & current(v) & !writes[v].status_done end)
  ==>
  begin
    assert w > last_status "status out of arrival order";
    last_status := w;
    writes[w].status_done := true;
    if writes[w].state != W_NAK then
      writes[w].acked := true;
      for l: Line do
        if covers(w, l) & floor[l] < w then
          floor[l] := w;
        end;
      end;
    end;
  end;
end;

-- READS

ruleset l: Line do
  rule "read request"
    !inputs_stopped & mode = M_OPEN & read_state = R_IDLE
  ==>
  begin
    read_state := R_LOOKUP;
    read_line := l;
    read_floor := floor[l];
  end;
end;

rule "read lookup"
  read_state = R_LOOKUP
==>
var hit: WriteVal;
begin
  hit := 0;
  for w: WriteId do
    if visible(w) & covers(w, read_line) then
      hit := w;
    end;
  end;
  if hit = 0 then
    read_state := R_MISS;
  else
    if writes[hit].state != W_FAILED then
      assert hit >= read_floor "read hit older than an acknowledged write";
      assert !writes[hit].bad "read hit a NAKed write";
    end;
    read_state := R_IDLE;
    undefine read_line;
    undefine read_floor;
  end;
end;

rule "read R returns"
  read_state = R_MISS
==>
var value: WriteVal;
begin
  value := home[read_line];
  assert value >= read_floor "read passed through to stale home data";
  assert value = 0 | !writes[value].bad "read returned a NAKed write";
  read_state := R_IDLE;
  undefine read_line;
  undefine read_floor;
end;

-- CORE RESET AND REPLAY

rule "core reset"
  !inputs_stopped & resets < RESETS
==>
begin
  resets := resets + 1;
  undefine fifo;
  fifo_count := 0;
  for w: WriteId do
    if current(w) then
      writes[w].state := W_GONE;
      undefine writes[w].seq;
    end;
  end;
  fatal := false;
  read_state := R_IDLE;
  undefine read_line;
  undefine read_floor;
  for q: Seq do
    complete[q] := false;
  end;
  next_seq := 0;
  watermark := 0;
  published := 0;
  last_mark_sent := 0;

  -- pass 1
  replay_top := 0;
  replay_seq := 0;
  for s: Slot do
    if log[s].seq != 0 then
      if log[s].seq > replay_top then replay_top := log[s].seq; end;
      if log[s].mark > replay_seq then replay_seq := log[s].mark; end;
    end;
  end;
  replay_seq := replay_seq + 1;
  mode := M_SCAN;
end;

rule "replay record"
  mode = M_SCAN & replay_seq <= replay_top & fifo_count < BURSTS
==>
var good: boolean;
begin
  alias slot: log[replay_seq % LOG_SLOTS] do
    good := slot.seq = replay_seq;
    if good & slot.writer != 0 then
      for i: Line do
        if i < line_count(slot.writer) & slot.data[i] != slot.writer then
          good := false;
        end;
      end;
    end;
    if good then
      if slot.writer != 0 then
        push(B_REPLAY_HOME, slot.writer, replay_seq, 0, LINES);
      end;
      replay_seq := replay_seq + 1;
    elsif REPLAY_STOPS_AT_GAP then
      replay_seq := replay_top + 1;
    else
      replay_seq := replay_seq + 1;
    end;
  end;
end;

rule "replay R error"
  mode = M_SCAN & R_ERRORS & !inputs_stopped
==>
begin
  mode := M_ERROR;
end;

rule "replay end header"
  mode = M_SCAN & replay_seq > replay_top & fifo_count = 0
==>
begin
  push(B_REPLAY_END, 0, replay_top + 1, replay_top, LINES);
  mode := M_FINISH;
end;

rule "inputs stop"
  !inputs_stopped
==>
begin
  inputs_stopped := true;
end;

-- PROPERTIES

invariant "one visible write per line"
  forall l: Line do
    forall a: WriteId do
      forall b: WriteId do
        (a < b & visible(a) & visible(b)) -> !(covers(a, l) & covers(b, l))
      end
    end
  end;

invariant "home never holds a NAKed write"
  forall l: Line do
    home[l] = 0 | !writes[home[l]].bad
  end;

liveness "quiescence"
  inputs_stopped & fifo_count = 0 & read_state = R_IDLE
  & (mode = M_ERROR
     | (mode = M_OPEN
        & (fatal
           | forall w: WriteId do
               current(w) -> ((writes[w].state = W_HIDDEN | writes[w].state = W_NAK) & writes[w].status_done)
             end)));
