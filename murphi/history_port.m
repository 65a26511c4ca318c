const
  DEPTH: 3;               -- cycles from the EOF read to the verdict
  BUFFER: 2;              -- write buffer entries
  WINDOW: 4;              -- replays up to WINDOW behind, one history entry each
  FSNS: 8;                -- FSN modulo, twice the window
  OLD_RULE: false;        -- release 1.0: read at every EOF
  READ_IF_EMPTY: true;    -- release 2.1: any EOF reads while the write buffer is empty
  GUARD_ON_WRITE: true;   -- a full buffer refuses a read only if a verdict write enters
  AFC_IN_WINDOW: true;    -- AFCs only where the frames in flight fit one sender window
  FRAMES_IN_WINDOW: true; -- no frame WINDOW away from a frame in flight

type
  age_t: 0..DEPTH;
  fsn_t: 0..FSNS-1;
  idx_t: 0..WINDOW-1;
  step_t: 0..WINDOW;

  frame_t: record
    live: boolean;
    fsn: fsn_t;
    clean: boolean;       -- EOF symbol decoded without an error
    known: boolean;       -- read issued or forwarded
    current: boolean;     -- data equals the latest write of its entry
    moved: boolean;       -- a peer AFC moved E after the EOF, while not known
    busy: boolean;        -- the EOF met an occupied write buffer, while not known
  end;

  slot_t: record
    idx: idx_t;
    current: boolean;     -- holds the latest write of its entry
  end;

-- Once synchronized, every FSN is kept relative to the expected FSN, which is
-- therefore 0 at the start of each cycle. Before that the expected FSN is unused.
var
  pipe: array [age_t] of frame_t;
  buf: array [0..BUFFER-1] of slot_t;
  count: 0..BUFFER;
  macro_current: array [idx_t] of boolean;
  good_copy: array [idx_t] of 0..FSNS;    -- FSN of a good copy in the entry, FSNS if none
  synced: boolean;
  gap: 1..2;              -- cycles since the last frame end, saturated
  short: boolean;         -- the last two frame ends were one cycle apart

function ahead(a: fsn_t; b: fsn_t): fsn_t;
begin
  return (a + FSNS - b) % FSNS;
end;

-- A sender keeps at most WINDOW frames unacknowledged, so the frames in flight
-- and the E that an AFC sets lie in one window. A wider AFC could later leave a
-- replay that has been read more than WINDOW behind, where it is discarded and
-- written as well.
function afc_fits(e: fsn_t; step: step_t): boolean;
var low: 0..2*WINDOW;
    high: 0..2*WINDOW;
    position: 0..2*WINDOW-1;
begin
  low := WINDOW;
  high := WINDOW + step;
  for a: 0..DEPTH-1 do
    if pipe[a].live & pipe[a].clean then
      position := (ahead(pipe[a].fsn, e) + WINDOW) % FSNS;
      if position < low then
        low := position;
      end;
      if position + 1 > high then
        high := position + 1;
      end;
    end;
  end;
  return high - low <= WINDOW;
end;

-- A sender never sends a frame WINDOW behind one that it sent before, and it can
-- send one WINDOW ahead only once its window has moved past the earlier frame. A
-- frame WINDOW from an accepted frame in flight reads as a replay and is then
-- discarded or given the no-reference mark, which takes a second access.
function frame_fits(f: fsn_t): boolean;
begin
  for a: 1..DEPTH do
    if pipe[a].live & pipe[a].clean then
      if ahead(f, pipe[a].fsn) = WINDOW then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure clear_frame(var frame: frame_t);
begin
  frame.live := false;
  undefine frame.fsn;
  undefine frame.clean;
  undefine frame.known;
  undefine frame.current;
  undefine frame.moved;
  undefine frame.busy;
end;

-- renumber so that FSN e becomes 0
procedure rebase(e: fsn_t);
var old_current: array [idx_t] of boolean;
    old_copy: array [idx_t] of 0..FSNS;
begin
  for a: age_t do
    if pipe[a].live & pipe[a].clean then
      pipe[a].fsn := ahead(pipe[a].fsn, e);
    end;
  end;
  for b: 0..BUFFER-1 do
    if b < count then
      buf[b].idx := (buf[b].idx + WINDOW - e % WINDOW) % WINDOW;
    end;
  end;
  old_current := macro_current;
  old_copy := good_copy;
  for i: idx_t do
    macro_current[i] := old_current[(i + e) % WINDOW];
    good_copy[i] := old_copy[(i + e) % WINDOW];
    if good_copy[i] < FSNS then
      good_copy[i] := ahead(good_copy[i], e);
    end;
  end;
end;

startstate
begin
  for a: age_t do
    clear_frame(pipe[a]);
  end;
  undefine buf;
  count := 0;
  for i: idx_t do
    macro_current[i] := true;
    good_copy[i] := FSNS;
  end;
  synced := false;
  gap := 2;
  short := false;
end;

-- ONE CORE CYCLE

ruleset eof: boolean; f: fsn_t; clean: boolean; good: boolean; afc: step_t do
  rule "core cycle"
    (!eof | gap = 2 | !short) &
    (eof | f = 0 & clean) &
    (pipe[DEPTH].live & pipe[DEPTH].clean | !good) &
    (synced | pipe[DEPTH].live | afc = 0)
  ==>
  var e: fsn_t;
      v: fsn_t;
      w: idx_t;
      i: idx_t;
      behind: fsn_t;
      accepted: boolean;
      failed: boolean;
      write_entry: boolean;
      rd_req: boolean;
      rd_allowed: boolean;
      rd_issue: boolean;
  begin
    e := 0;

    -- verdict decision
    accepted := false;
    failed := false;
    write_entry := false;
    if pipe[DEPTH].live & pipe[DEPTH].clean then
      v := pipe[DEPTH].fsn;
      w := v % WINDOW;
      behind := ahead(e, v);
      if !good then
        failed := true;
        write_entry := synced & ahead(v, e) <= WINDOW - 1;
      elsif !synced | behind = 0 then
        accepted := true;
        write_entry := true;
      elsif behind > WINDOW then
        write_entry := true;
      end;
    end;

    if FRAMES_IN_WINDOW & eof & clean then
      assume frame_fits(f) "frame beyond the sender window";
    end;

    -- read at EOF against the registered E, refused by a full buffer
    rd_req := eof & (OLD_RULE | synced & ahead(e, f) >= 1 & ahead(e, f) <= WINDOW | READ_IF_EMPTY & count = 0);
    rd_allowed := !(count = BUFFER & (GUARD_ON_WRITE ? write_entry : pipe[DEPTH].live));
    rd_issue := rd_req & rd_allowed;

    -- Under the 1.0 rule a refused read is followed to the verdict it leaves unchecked.
    if !OLD_RULE then
      assert !rd_req | rd_allowed "history read refused";
    end;

    -- every EOF starts a track, and the newest buffer entry wins over the macro
    if eof then
      i := f % WINDOW;
      pipe[0].live := true;
      pipe[0].clean := clean;
      if clean then
        pipe[0].fsn := f;
        pipe[0].known := rd_issue;
        if rd_issue then
          pipe[0].current := macro_current[i];
        end;
        for b: 0..BUFFER-1 do
          if b < count then
            if buf[b].idx = i then
              pipe[0].known := true;
              pipe[0].current := buf[b].current;
            end;
          end;
        end;
        if !pipe[0].known then
          pipe[0].moved := false;
          pipe[0].busy := count > 0;
        end;
      end;
    end;

    -- retire in a cycle without a read
    if !rd_issue & count > 0 then
      macro_current[buf[0].idx] := buf[0].current;
      for b: 0..BUFFER-1 do
        if b + 1 < count then
          buf[b] := buf[b + 1];
        end;
      end;
      count := count - 1;
      undefine buf[count];
    end;

    -- verdict, with the replay check against a good copy
    if pipe[DEPTH].live & pipe[DEPTH].clean then
      if good & synced & behind >= 1 & behind <= WINDOW & good_copy[w] = v then
        if pipe[DEPTH].known then
          assert pipe[DEPTH].current "replay without current history data";
        else
          assert !OLD_RULE & pipe[DEPTH].moved & pipe[DEPTH].busy "replay without current history data";
          cover pipe[DEPTH].moved & pipe[DEPTH].busy "replay not read after a peer AFC, buffer occupied at EOF";
        end;
      end;
      if accepted then
        e := (v + 1) % FSNS;
        synced := true;
      end;
      if write_entry then
        good_copy[w] := failed ? FSNS : v;
      end;
    end;

    -- verdict write into the buffer, forwarded to every track of its entry
    if write_entry then
      macro_current[w] := false;
      for b: 0..BUFFER-1 do
        if b < count then
          if buf[b].idx = w then
            buf[b].current := false;
          end;
        end;
      end;
      for a: 0..DEPTH-1 do
        if pipe[a].live & pipe[a].clean then
          if pipe[a].fsn % WINDOW = w then
            pipe[a].known := true;
            pipe[a].current := true;
            undefine pipe[a].moved;
            undefine pipe[a].busy;
          end;
        end;
      end;
      assert count < BUFFER "write buffer overflow";
      buf[count].idx := w;
      buf[count].current := true;
      count := count + 1;
    end;

    -- peer AFC after the verdict, for FSN e + afc - 1
    if afc > 0 & synced then
      if AFC_IN_WINDOW then
        assume afc_fits(e, afc) "AFC beyond the sender window";
      end;
      e := (e + afc) % FSNS;
      for a: 0..DEPTH-1 do
        if pipe[a].live & pipe[a].clean then
          if !pipe[a].known then
            pipe[a].moved := true;
          end;
        end;
      end;
    end;

    -- advance
    for a: 0..DEPTH-1 do
      pipe[DEPTH - a] := pipe[DEPTH - a - 1];
    end;
    clear_frame(pipe[0]);
    if eof then
      short := gap = 1;
      gap := 1;
    else
      short := false;
      gap := 2;
    end;
    if synced & e != 0 then
      rebase(e);
    end;
  end;
end;

-- PROPERTIES

liveness "write buffer drains"
  count = 0;
