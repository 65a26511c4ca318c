const
  DEPTH: 4;               -- cycles from the EOF read to the verdict
  SPACING: 2;             -- shortest distance between two frame ends
  BUFFER: 2;              -- write buffer entries
  ENTRIES: 2;             -- history entries that frames can collide on

type
  idx_t: 0..ENTRIES-1;
  age_t: 0..DEPTH;
  gap_t: 0..SPACING;
  event_t: 0..ENTRIES+2;  -- 0 none, 1 NAC, 2 + n AFC acknowledging entries 0..n-1

  frame_t: record
    live: boolean;
    idx: idx_t;
    current: boolean;     -- read data equals the latest write of its entry
  end;

  slot_t: record
    idx: idx_t;
    current: boolean;     -- holds the latest write of its entry
  end;

var
  pipe: array [age_t] of frame_t;
  buf: array [0..BUFFER-1] of slot_t;
  count: 0..BUFFER;
  macro_current: array [idx_t] of boolean;
  gap: gap_t;
  acked: array [idx_t] of boolean;
  naked: array [idx_t] of boolean;
  ref_acked: array [idx_t] of boolean;
  ref_naked: array [idx_t] of boolean;

startstate
begin
  for a: age_t do
    pipe[a].live := false;
    undefine pipe[a].idx;
    undefine pipe[a].current;
  end;
  undefine buf;
  count := 0;
  for i: idx_t do
    macro_current[i] := true;
    acked[i] := false;
    naked[i] := false;
    ref_acked[i] := false;
    ref_naked[i] := false;
  end;
  gap := SPACING;
end;

-- ONE CORE CYCLE

ruleset eof: boolean; x: idx_t; write: boolean; event: event_t do
  rule "core cycle"
    (!eof | gap = SPACING) & (eof | x = 0) & (pipe[DEPTH].live | !write)
  ==>
  var value: boolean;
      w: idx_t;
      flag: boolean;
      ref_flag: boolean;
  begin

    -- EOF read, answered by the newest buffer entry of the same index
    if eof then
      value := macro_current[x];
      for b: 0..BUFFER-1 do
        if b < count then
          if buf[b].idx = x then
            value := buf[b].current;
          end;
        end;
      end;
      pipe[0].live := true;
      pipe[0].idx := x;
      pipe[0].current := value;
    end;

    -- retire in a cycle without a read
    if !eof & count > 0 then
      macro_current[buf[0].idx] := buf[0].current;
      for b: 0..BUFFER-1 do
        if b + 1 < count then
          buf[b] := buf[b + 1];
        end;
      end;
      count := count - 1;
      undefine buf[count];
    end;

    -- verdict
    if pipe[DEPTH].live then
      assert pipe[DEPTH].current "verdict used stale history data";
      w := pipe[DEPTH].idx;
      flag := naked[w];
      ref_flag := ref_naked[w];
      assert flag = ref_flag "NAK flag differs from the ordered model";
      if write then
        macro_current[w] := false;
        for b: 0..BUFFER-1 do
          if b < count then
            if buf[b].idx = w then
              buf[b].current := false;
            end;
          end;
        end;
        -- late bypass: reads already issued take the new data
        for a: 0..DEPTH-1 do
          if pipe[a].live & pipe[a].idx = w then
            pipe[a].current := true;
          end;
        end;
        assert count < BUFFER "write buffer overflow";
        buf[count].idx := w;
        buf[count].current := true;
        count := count + 1;
      end;
    end;

    -- ordered model: the verdict comes before the AFC or NAC of the same cycle
    if pipe[DEPTH].live & write then
      ref_acked[pipe[DEPTH].idx] := false;
      ref_naked[pipe[DEPTH].idx] := false;
    end;
    for i: idx_t do
      if event = 1 & !ref_acked[i] then
        ref_naked[i] := true;
      end;
      if event >= 2 & i < event - 2 then
        ref_acked[i] := true;
      end;
    end;

    -- acknowledge flops, the clear of a verdict write before the sets
    if pipe[DEPTH].live & write then
      acked[pipe[DEPTH].idx] := false;
      naked[pipe[DEPTH].idx] := false;
    end;
    for i: idx_t do
      if event = 1 & !acked[i] then
        naked[i] := true;
      end;
      if event >= 2 & i < event - 2 then
        acked[i] := true;
      end;
    end;

    -- advance
    for a: 0..DEPTH-1 do
      pipe[DEPTH - a] := pipe[DEPTH - a - 1];
    end;
    pipe[0].live := false;
    undefine pipe[0].idx;
    undefine pipe[0].current;
    if !pipe[DEPTH].live then
      undefine pipe[DEPTH].idx;
      undefine pipe[DEPTH].current;
    end;
    if eof then
      gap := 1;
    elsif gap < SPACING then
      gap := gap + 1;
    end;
  end;
end;

-- PROPERTIES

invariant "acknowledge flops follow the ordered model"
  forall i: idx_t do acked[i] = ref_acked[i] & naked[i] = ref_naked[i] endforall;

liveness "write buffer drains"
  count = 0;
