-- SIZES AND SWITCHES

const
  SLOTS: 2;                  -- conflict-table entries
  LINES: 2;
  FREE_DELAY: 4;             -- cycles from hide to line release

  -- design choices (the broken variants flip one of these)
  STATE_AT_STAGE2: true;     -- read stage 2 applies entry states of its own cycle
  BYPASS: true;              -- compare with the header allocating in stage 2
  BYPASS_REPLACES: true;     -- bypass result replaces the stale stage-1 bit of that slot
  NEW_DEPS_SEE_COMMANDS: true; -- hide or kill in the allocation cycle also clears the new vector

type
  Slot: 0..SLOTS - 1;
  SlotOrNone: 0..SLOTS;      -- SLOTS = no command
  Line: 0..LINES - 1;
  Range: 1..3;               -- {0}, {1}, {0, 1}
  RangeOrNone: 0..3;
  ReadOrNone: 0..LINES;      -- LINES = no read
  Age: 0..FREE_DELAY;

  EntryState: enum {E_FREE, E_LIVE, E_VISIBLE, E_HIDDEN, E_KILLED};

  Entry: record
    state: EntryState;
    range: Range;            -- kept after free, stage 1 still compares it
    deps: array [Slot] of boolean;
    age: Age;
    released: boolean;       -- lines back in the free map
  end;

  WriteStage2: record
    valid: boolean;
    range: Range;
    match: array [Slot] of boolean;
    bypass_valid: boolean;
    bypass_slot: Slot;
    bypass_hit: boolean;
  end;

  ReadStage2: record
    valid: boolean;
    line: Line;
    match: array [Slot] of boolean;
    seen: array [Slot] of boolean;   -- visible in the stage-1 cycle
  end;

  ReadHit: record
    valid: boolean;
    slot: Slot;
  end;

var
  entries: array [Slot] of Entry;
  older: array [Slot] of array [Slot] of boolean;
  write2: WriteStage2;
  tail_beat: boolean;                -- previous header was a 2-line write
  read2: ReadStage2;
  read3: ReadHit;
  read4: ReadHit;
  read5: ReadHit;
  inputs_stopped: boolean;

-- HELPERS

function low_of(r: Range): Line;
begin
  if r = 2 then return 1; else return 0; end;
end;

function high_of(r: Range): Line;
begin
  if r = 1 then return 0; else return 1; end;
end;

function ranges_overlap(a: Range; b: Range): boolean;
begin
  return low_of(a) <= high_of(b) & low_of(b) <= high_of(a);
end;

function covers(r: Range; l: Line): boolean;
begin
  return low_of(r) <= l & l <= high_of(r);
end;

function live(s: Slot): boolean;
begin
  return entries[s].state = E_LIVE | entries[s].state = E_VISIBLE;
end;

function lowest_free(): SlotOrNone;
begin
  for s: Slot do
    if entries[s].state = E_FREE then return s; end;
  end;
  return SLOTS;
end;

function free_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if entries[s].state = E_FREE then n := n + 1; end;
  end;
  return n;
end;

function hit_in_flight(s: Slot): boolean;
begin
  return (read3.valid & read3.slot = s) | (read4.valid & read4.slot = s) | (read5.valid & read5.slot = s);
end;

function deps_clear(s: Slot): boolean;
begin
  return forall v: Slot do !entries[s].deps[v] end;
end;

-- START

startstate
begin
  for s: Slot do
    entries[s].state := E_FREE;
    entries[s].range := 1;
    for v: Slot do
      entries[s].deps[v] := false;
      older[s][v] := false;
    end;
    entries[s].age := 0;
    entries[s].released := false;
  end;
  undefine write2;
  write2.valid := false;
  tail_beat := false;
  undefine read2;
  read2.valid := false;
  undefine read3;
  read3.valid := false;
  undefine read4;
  read4.valid := false;
  undefine read5;
  read5.valid := false;
  inputs_stopped := false;
end;

-- ONE CLOCK CYCLE

ruleset header: RangeOrNone; read: ReadOrNone;
        commit: SlotOrNone; hide: SlotOrNone; kill: SlotOrNone;
        release: SlotOrNone; free: SlotOrNone do
  rule "cycle"
    -- inputs
    (header = 0 | (!inputs_stopped & !tail_beat
                   & free_count() - (write2.valid ? 1 : 0) >= 1))
    & (read = LINES | !inputs_stopped)

    -- drain and commit unit commands
    & (commit = SLOTS | (entries[commit].state = E_LIVE & deps_clear(commit)
                         & !exists v: Slot do older[v][commit] & entries[v].state = E_LIVE end))
    & (hide = SLOTS | entries[hide].state = E_VISIBLE)
    & (kill = SLOTS | (entries[kill].state = E_LIVE & kill != commit & !inputs_stopped))
    & (release = SLOTS | (entries[release].state = E_HIDDEN & !entries[release].released
                          & entries[release].age >= FREE_DELAY))
    & (free = SLOTS | ((entries[free].state = E_HIDDEN | entries[free].state = E_KILLED)
                       & entries[free].released))
  ==>
  var next_write2: WriteStage2;
      next_read2: ReadStage2;
      next_read3: ReadHit;
      new_slot: SlotOrNone;
      reference: SlotOrNone;
  begin
    undefine next_write2;
    next_write2.valid := false;
    undefine next_read2;
    next_read2.valid := false;
    undefine next_read3;
    next_read3.valid := false;
    new_slot := SLOTS;

    -- read stage 2
    if read2.valid then
      reference := SLOTS;
      for s: Slot do
        if entries[s].state = E_VISIBLE & covers(entries[s].range, read2.line) then
          reference := s;
        end;
      end;
      for s: Slot do
        if read2.match[s] & entries[s].state = E_VISIBLE & (STATE_AT_STAGE2 | read2.seen[s]) then
          next_read3.valid := true;
          next_read3.slot := s;
        end;
      end;
      if reference = SLOTS then
        assert !next_read3.valid "read hit with no visible write on the line";
      else
        assert next_read3.valid & next_read3.slot = reference "read missed a committed write";
      end;
    end;

    -- read stage 1
    if read != LINES then
      next_read2.valid := true;
      next_read2.line := read;
      for s: Slot do
        next_read2.match[s] := covers(entries[s].range, read);
        next_read2.seen[s] := entries[s].state = E_VISIBLE;
      end;
    end;

    -- slot taken by stage 2
    if write2.valid then
      new_slot := lowest_free();
      assert new_slot != SLOTS "slot_avail promised a slot";
    end;

    -- write stage 1, against the ranges registered before this cycle's allocation
    if header != 0 then
      next_write2.valid := true;
      next_write2.range := header;
      for s: Slot do
        next_write2.match[s] := ranges_overlap(entries[s].range, header);
      end;
      next_write2.bypass_valid := new_slot != SLOTS;
      if new_slot != SLOTS then
        next_write2.bypass_slot := new_slot;
        next_write2.bypass_hit := ranges_overlap(write2.range, header);
      end;
    end;

    -- write stage 2, allocation
    if write2.valid then
      assert !hit_in_flight(new_slot) & !(next_read3.valid & next_read3.slot = new_slot)
        "slot reused under a read hit";
      alias e: entries[new_slot] do
        e.state := E_LIVE;
        e.range := write2.range;
        e.age := 0;
        e.released := false;
        for v: Slot do
          e.deps[v] := write2.match[v];
          if BYPASS & write2.bypass_valid & write2.bypass_slot = v then
            if BYPASS_REPLACES then
              e.deps[v] := write2.bypass_hit;
            else
              e.deps[v] := e.deps[v] | write2.bypass_hit;
            end;
          end;
          e.deps[v] := e.deps[v] & v != new_slot & live(v);
          if NEW_DEPS_SEE_COMMANDS & (v = hide | v = kill) then
            e.deps[v] := false;
          end;
        end;
      end;
      for v: Slot do
        older[v][new_slot] := v != new_slot & entries[v].state != E_FREE;
        older[new_slot][v] := false;
      end;
    end;
    tail_beat := header = 3;

    -- commands
    if commit != SLOTS then
      entries[commit].state := E_VISIBLE;
    end;
    if hide != SLOTS then
      entries[hide].state := E_HIDDEN;
      entries[hide].age := 0;
      for s: Slot do
        if s != new_slot | NEW_DEPS_SEE_COMMANDS then
          entries[s].deps[hide] := false;
        end;
      end;
    end;
    if kill != SLOTS then
      entries[kill].state := E_KILLED;
      entries[kill].released := true;
      for v: Slot do
        entries[kill].deps[v] := false;
      end;
      for s: Slot do
        if s != new_slot | NEW_DEPS_SEE_COMMANDS then
          entries[s].deps[kill] := false;
        end;
      end;
    end;
    if release != SLOTS then
      assert !hit_in_flight(release) & !(next_read3.valid & next_read3.slot = release)
        "lines released under a read hit";
      entries[release].released := true;
    end;
    if free != SLOTS then
      entries[free].state := E_FREE;
      entries[free].age := 0;
      entries[free].released := false;
      for v: Slot do
        entries[free].deps[v] := false;
        older[free][v] := false;
        older[v][free] := false;
      end;
    end;

    -- hide timers
    for s: Slot do
      if entries[s].state = E_HIDDEN & entries[s].age < FREE_DELAY then
        entries[s].age := entries[s].age + 1;
      end;
    end;

    -- pipeline registers
    write2 := next_write2;
    read5 := read4;
    read4 := read3;
    read3 := next_read3;
    read2 := next_read2;
  end;
end;

rule "inputs stop"
  !inputs_stopped
==>
begin
  inputs_stopped := true;
end;

-- PROPERTIES

invariant "dependence vectors exact"
  forall s: Slot do
    entries[s].state = E_LIVE ->
      forall v: Slot do
        entries[s].deps[v] = (v != s & live(v) & older[v][s]
                              & ranges_overlap(entries[v].range, entries[s].range))
      end
  end;

invariant "one visible write per line"
  forall l: Line do
    forall a: Slot do
      forall b: Slot do
        (a < b & entries[a].state = E_VISIBLE & entries[b].state = E_VISIBLE)
          -> !(covers(entries[a].range, l) & covers(entries[b].range, l))
      end
    end
  end;

liveness "table drains"
  inputs_stopped & !write2.valid & !read2.valid & !read3.valid & !read4.valid & !read5.valid
  & forall s: Slot do entries[s].state = E_FREE end;
