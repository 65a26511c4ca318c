const
  NTC: 1;                 -- traffic classes
  NFR: 3;                 -- new frames per TC
  WIN: 2;                 -- sender's unacknowledged frames per TC
  FSN0: 31;               -- first FSN, so the sequence wraps
  CHAN: 2;                -- AFC/NAC frames in flight on the opposite direction
  RESETS: 1;              -- core resets of the capture engine

type
  tc_t: 0..NTC-1;
  fsn_t: 0..31;
  dist_t: 0..31;
  ser_t: 0..NFR;          -- sender's serial number, NFR when none
  idx_t: 0..15;
  kind_t: enum { AFC, NAC };

  msg_t: record
    kind: kind_t;
    tc: tc_t;
    ser: ser_t;           -- AFC: last serial acknowledged
  end;

  sender_t: record
    nxt: ser_t;           -- next new serial
    base: ser_t;          -- oldest unacknowledged serial
    rp: ser_t;            -- next serial to send, below nxt while replaying
    nac_round: boolean;   -- replay round started by a NAC that the engine saw
  end;

  receiver_t: record
    expect: ser_t;
    err: boolean;         -- NAC sent, waiting for the expected frame
    nac_req: boolean;
    afc_req: boolean;
  end;

  entry_t: record
    fsn: fsn_t;
    content: ser_t;       -- stands for CRC and length, NFR for a corrupted frame
    reference: boolean;   -- written from a frame with a good CRC
  end;

  engine_t: record
    synced: boolean;
    e: fsn_t;
    h: fsn_t;
    window: boolean;      -- replay window after a NAC
    e_serial: ser_t;      -- serial that E stands for
    last: ser_t;          -- last serial accepted since reset, NFR when none
    sync_nxt: ser_t;      -- sender's next serial when the engine synced
  end;

var
  tx: array [tc_t] of sender_t;
  rx: array [tc_t] of receiver_t;
  eng: array [tc_t] of engine_t;
  hist: array [tc_t] of array [idx_t] of entry_t;
  acked: array [tc_t] of array [idx_t] of boolean;
  naked: array [tc_t] of array [idx_t] of boolean;
  valid: array [tc_t] of array [idx_t] of boolean;
  chan: array [0..CHAN-1] of msg_t;
  count: 0..CHAN;
  resets: 0..RESETS;
  nak_seen: array [tc_t] of array [ser_t] of boolean;  -- a NAC reached the engine after the first copy
  fsn_known: array [tc_t] of array [ser_t] of boolean; -- the engine has seen the FSN of a copy

-- ARITHMETIC

function fsn_of(s: ser_t): fsn_t;
begin
  return (FSN0 + s) % 32;
end;

function ahead(a: fsn_t; b: fsn_t): dist_t;
begin
  return (a + 32 - b) % 32;
end;

function fsn_max(a: fsn_t; b: fsn_t): fsn_t;
begin
  if ahead(b, a) >= 1 & ahead(b, a) <= 15 then
    return b;
  end;
  return a;
end;

-- OPPOSITE DIRECTION CHANNEL

procedure push(kind: kind_t; tc: tc_t; ser: ser_t);
begin
  assert count < CHAN "opposite direction channel overflow";
  chan[count].kind := kind;
  chan[count].tc := tc;
  chan[count].ser := ser;
  count := count + 1;
end;

procedure pop();
begin
  for i: 0..CHAN-1 do
    if i + 1 < count then
      chan[i] := chan[i + 1];
    end;
  end;
  count := count - 1;
  undefine chan[count];
end;

-- HISTORY WRITE

procedure write_entry(tc: tc_t; f: fsn_t; content: ser_t; reference: boolean);
var i: idx_t;
begin
  i := f % 16;
  hist[tc][i].fsn := f;
  hist[tc][i].content := content;
  hist[tc][i].reference := reference;
  acked[tc][i] := false;
  naked[tc][i] := false;
  valid[tc][i] := true;
end;

-- ENGINE VERDICT

procedure verdict(tc: tc_t; s: ser_t; good: boolean; eof_clean: boolean; retx: boolean);
var f: fsn_t;
    i: idx_t;
    flag: boolean;
    nak: boolean;
    known: boolean;
    d: dist_t;
begin
  f := fsn_of(s);
  i := f % 16;

  if !good then
    if eng[tc].synced & eof_clean then
      fsn_known[tc][s] := true;
      eng[tc].h := fsn_max(eng[tc].h, f);
      if ahead(f, eng[tc].e) <= 15 then
        write_entry(tc, f, NFR, false);
      end;
    end;
    return;
  end;

  known := fsn_known[tc][s];
  if eng[tc].synced then
    fsn_known[tc][s] := true;
  end;

  if !eng[tc].synced then
    eng[tc].synced := true;
    eng[tc].e := (f + 1) % 32;
    eng[tc].h := f;
    eng[tc].window := false;
    eng[tc].e_serial := s + 1;
    eng[tc].sync_nxt := tx[tc].nxt;
    assert eng[tc].last = NFR | s > eng[tc].last "frame accepted twice";
    eng[tc].last := s;
    write_entry(tc, f, s, true);
    return;
  end;

  d := ahead(eng[tc].e, f);

  if d = 0 then
    nak := naked[tc][i] & hist[tc][i].fsn = f & valid[tc][i];
    flag := eng[tc].window & ahead(eng[tc].h, f) <= 15;
    assert s = eng[tc].e_serial "accepted frame is not the sender's next frame";
    assert eng[tc].last = NFR | s > eng[tc].last "frame accepted twice";
    assert !flag | retx "new frame marked as replay";
    assert flag | !retx | !tx[tc].nac_round | !known | s < eng[tc].sync_nxt "retransmission after a NAC accepted without the replay flag";
    assert !nak | nak_seen[tc][s] "NAK mark of another frame";
    eng[tc].last := s;
    eng[tc].e := (f + 1) % 32;
    eng[tc].e_serial := s + 1;
    eng[tc].h := fsn_max(eng[tc].h, f);
    if ahead(eng[tc].e, eng[tc].h) >= 1 & ahead(eng[tc].e, eng[tc].h) <= 16 then
      eng[tc].window := false;
    end;
    write_entry(tc, f, s, true);
    return;
  end;

  if d >= 1 & d <= 16 then
    assert retx "new frame taken for a replay";
    if valid[tc][i] & hist[tc][i].reference & hist[tc][i].fsn = f then
      assert hist[tc][i].content = s "replay mismatch on a true replay";
      assert !naked[tc][i] | nak_seen[tc][s] "NAK mark of another frame";
    end;
    return;
  end;

  eng[tc].h := fsn_max(eng[tc].h, f);
  write_entry(tc, f, s, true);
end;

-- ENGINE ACKNOWLEDGE UPDATES

procedure engine_afc(tc: tc_t; s: ser_t);
var f: fsn_t;
begin
  f := fsn_of(s);
  for i: idx_t do
    if valid[tc][i] & ahead(f, hist[tc][i].fsn) <= 15 then
      acked[tc][i] := true;
    end;
  end;
  if eng[tc].synced & ahead(f, eng[tc].e) <= 15 then
    eng[tc].e := (f + 1) % 32;
    eng[tc].e_serial := s + 1;
    eng[tc].h := fsn_max(eng[tc].h, f);
    if ahead(eng[tc].e, eng[tc].h) >= 1 & ahead(eng[tc].e, eng[tc].h) <= 16 then
      eng[tc].window := false;
    end;
  end;
end;

procedure engine_nac();
begin
  for tc: tc_t do
    for i: idx_t do
      if valid[tc][i] & !acked[tc][i] then
        naked[tc][i] := true;
      end;
    end;
    for s: ser_t do
      if s < tx[tc].nxt then
        nak_seen[tc][s] := true;
      end;
    end;
    if eng[tc].synced then
      eng[tc].window := true;
    end;
  end;
end;

-- START STATE

startstate
begin
  for tc: tc_t do
    tx[tc].nxt := 0;
    tx[tc].base := 0;
    tx[tc].rp := 0;
    tx[tc].nac_round := false;
    rx[tc].expect := 0;
    rx[tc].err := false;
    rx[tc].nac_req := false;
    rx[tc].afc_req := false;
    eng[tc].synced := false;
    eng[tc].window := false;
    eng[tc].last := NFR;
    undefine eng[tc].e;
    undefine eng[tc].h;
    undefine eng[tc].e_serial;
    undefine eng[tc].sync_nxt;
    for i: idx_t do
      hist[tc][i].fsn := 0;
      hist[tc][i].content := NFR;
      hist[tc][i].reference := true;
      acked[tc][i] := false;
      naked[tc][i] := false;
      valid[tc][i] := false;
    end;
  end;
  for tc: tc_t do
    for s: ser_t do
      nak_seen[tc][s] := false;
      fsn_known[tc][s] := false;
    end;
  end;
  undefine chan;
  count := 0;
  resets := 0;
end;

-- DATA FRAME ON THE LINK

ruleset tc: tc_t; eng_good: boolean; eof_clean: boolean; rx_good: boolean do
  rule "data frame"
    (!eng_good | eof_clean) &
    (tx[tc].rp < tx[tc].nxt | (tx[tc].nxt < NFR & tx[tc].nxt - tx[tc].base < WIN))
  ==>
  var s: ser_t;
      retx: boolean;
  begin
    s := tx[tc].rp;
    retx := s < tx[tc].nxt;
    if !retx then
      tx[tc].nxt := tx[tc].nxt + 1;
    end;
    tx[tc].rp := s + 1;

    verdict(tc, s, eng_good, eof_clean, retx);

    if !rx_good then
      if !rx[tc].err then
        rx[tc].err := true;
        rx[tc].nac_req := true;
      end;
    elsif s = rx[tc].expect then
      rx[tc].expect := s + 1;
      rx[tc].err := false;
      rx[tc].afc_req := true;
    elsif s < rx[tc].expect then
      rx[tc].afc_req := true;
    end;

    if tx[tc].rp = tx[tc].nxt then
      tx[tc].nac_round := false;
    end;
  end;
end;

-- RECEIVER SENDS AFC OR NAC

ruleset tc: tc_t do
  rule "receiver sends NAC"
    rx[tc].nac_req & count < CHAN
  ==>
  begin
    push(NAC, tc, NFR);
    rx[tc].nac_req := false;
  end;

  rule "receiver sends AFC"
    rx[tc].afc_req & count < CHAN
  ==>
  begin
    push(AFC, tc, rx[tc].expect - 1);
    rx[tc].afc_req := false;
  end;

  rule "receiver repeats AFC"
    !rx[tc].afc_req & rx[tc].expect > 0 & count = 0
  ==>
  begin
    push(AFC, tc, rx[tc].expect - 1);
  end;
end;

-- AFC OR NAC ON THE OPPOSITE DIRECTION

ruleset eng_good: boolean; tx_good: boolean do
  rule "opposite direction frame"
    count > 0
  ==>
  var m: msg_t;
  begin
    m := chan[0];
    pop();

    if eng_good then
      if m.kind = AFC then
        engine_afc(m.tc, m.ser);
      else
        engine_nac();
      end;
    end;

    if tx_good then
      if m.kind = AFC then
        assert m.ser < tx[m.tc].nxt "AFC for a frame never sent";
        if m.ser >= tx[m.tc].base then
          tx[m.tc].base := m.ser + 1;
          if tx[m.tc].rp < tx[m.tc].base then
            tx[m.tc].rp := tx[m.tc].base;
          end;
        end;
      else
        for tc: tc_t do
          if tx[tc].base < tx[tc].nxt then
            tx[tc].rp := tx[tc].base;
            tx[tc].nac_round := eng_good;
          end;
        end;
      end;
    end;
  end;
end;

-- SENDER REPLAY TIMER

ruleset tc: tc_t do
  rule "replay timer"
    tx[tc].base < tx[tc].nxt & tx[tc].rp = tx[tc].nxt
  ==>
  begin
    tx[tc].rp := tx[tc].base;
    tx[tc].nac_round := false;
  end;
end;

-- CORE RESET OF THE ENGINE

rule "engine reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for tc: tc_t do
    eng[tc].synced := false;
    eng[tc].window := false;
    eng[tc].last := NFR;
    undefine eng[tc].e;
    undefine eng[tc].h;
    undefine eng[tc].e_serial;
    undefine eng[tc].sync_nxt;
    for i: idx_t do
      acked[tc][i] := false;
      naked[tc][i] := false;
      valid[tc][i] := false;
    end;
    for s: ser_t do
      fsn_known[tc][s] := false;
    end;
  end;
end;

-- PROPERTIES

rule "link idle"
  forall tc: tc_t do rx[tc].expect = NFR & tx[tc].base = NFR endforall
==>
begin
end;

liveness "every frame delivered and acknowledged"
  forall tc: tc_t do rx[tc].expect = NFR & tx[tc].base = NFR endforall;

liveness "engine follows the receiver"
  forall tc: tc_t do !eng[tc].synced | eng[tc].e = fsn_of(rx[tc].expect) endforall;

invariant "receiver never ahead of the sender"
  forall tc: tc_t do rx[tc].expect <= tx[tc].nxt & tx[tc].base <= rx[tc].expect endforall;
