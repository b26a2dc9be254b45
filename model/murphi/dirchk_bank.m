-- ============================================================================
-- dirchk_bank.m            One directory bank pipeline, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- constants
const
  EVENTS               : 3;
  SWEEPS               : 1;
  FORWARD_AS_PLANNED   : false;
  SWEEP_CLEARS_FORWARD : true;

  HOSTS      : 2;
  LINES      : 8;
  DIR_SRAMS  : 2;
  DIR_WORDS  : 2;
  DIR_SLOTS  : 2;
  PEND_WORDS : 2;
  PEND_SLOTS : 4;

-- ---------------------------------------------------------------- types
type
  host_t      : 0..HOSTS-1;
  line_t      : 0..LINES-1;
  sram_t      : 0..DIR_SRAMS-1;
  word_t      : 0..DIR_WORDS-1;
  slot_t      : 0..DIR_SLOTS-1;
  pend_word_t : 0..PEND_WORDS-1;
  pend_slot_t : 0..PEND_SLOTS-1;

  kind_t  : enum { REQ_E, GRANT_S, GRANT_E, BISNP, BIRSP_I, BIRSP_S, BIRSP_E,
                   EVICT };
  class_t : enum { VIOL_NONE, VIOL_E_SHARED, VIOL_S_OWNED };
  ctrl_t  : enum { CTRL_NONE, CTRL_WINDOW, CTRL_RESET };
  phase_t : enum { RUN, DRAIN, SWEEP };

  dir_slot_rec_t : record
    sharers   : array [host_t] of boolean;
    exclusive : boolean;
    pend_inv  : array [host_t] of boolean;
  end;

  pend_slot_rec_t : record
    valid : boolean;
    host  : host_t;
  end;

  dir_word_rec_t  : array [slot_t] of dir_slot_rec_t;
  pend_word_rec_t : array [pend_slot_t] of pend_slot_rec_t;

  verdict_t : record
    class       : class_t;
    competing   : boolean;
    unsolicited : boolean;
    not_sharer  : boolean;
    no_snoop    : boolean;
  end;

  dispatch_t : record
    valid : boolean;
    line  : line_t;
  end;

  stage_t : record
    valid : boolean;
    line  : line_t;
    dir   : dir_word_rec_t;
    pend  : pend_word_rec_t;
  end;

  -- valid: the word may be forwarded; pending: not yet written
  dir_buffer_t : record
    valid   : boolean;
    pending : boolean;
    sram    : sram_t;
    word    : word_t;
    data    : dir_word_rec_t;
  end;

  pend_buffer_t : record
    valid   : boolean;
    pending : boolean;
    word    : pend_word_t;
    data    : pend_word_rec_t;
  end;

-- ---------------------------------------------------------------- state
var
  dir_sram    : array [sram_t] of array [word_t] of dir_word_rec_t;
  pend_sram   : array [pend_word_t] of pend_word_rec_t;

  -- sequential directory
  ref_dir     : array [sram_t] of array [word_t] of dir_word_rec_t;
  ref_pend    : array [pend_word_t] of pend_word_rec_t;

  root_held   : boolean;
  root_line   : line_t;
  b0          : dispatch_t;
  b1          : stage_t;
  b2          : stage_t;
  dir_buffer  : dir_buffer_t;
  pend_buffer : pend_buffer_t;

  phase       : phase_t;
  sweep_word  : word_t;

  events_left : 0..EVENTS;
  sweeps_left : 0..SWEEPS;

-- ---------------------------------------------------------------- address split
function slot_of(l: line_t): slot_t;
begin
  return l % 2;
end;

function sram_of(l: line_t): sram_t;
begin
  return (l / 2) % 2;
end;

function word_of(l: line_t): word_t;
begin
  return l / 4;
end;

function pend_slot_of(l: line_t): pend_slot_t;
begin
  return l % 4;
end;

function pend_word_of(l: line_t): pend_word_t;
begin
  return l / 4;
end;

-- ---------------------------------------------------------------- word values
procedure clear_dir_word(var d: dir_word_rec_t);
begin
  for s: slot_t do
    for h: host_t do
      d[s].sharers[h] := false;
      d[s].pend_inv[h] := false;
    end;
    d[s].exclusive := false;
  end;
end;

procedure clear_pend_word(var p: pend_word_rec_t);
begin
  for s: pend_slot_t do
    p[s].valid := false;
    undefine p[s].host;
  end;
end;

function pend_slot_equal(a: pend_slot_rec_t; b: pend_slot_rec_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | a.host = b.host);
end;

function pend_word_equal(a: pend_word_rec_t; b: pend_word_rec_t): boolean;
begin
  return forall s: pend_slot_t do pend_slot_equal(a[s], b[s]) end;
end;

-- ---------------------------------------------------------------- directory rules
procedure apply_event(k: kind_t; h: host_t;
                      var d: dir_slot_rec_t; var p: pend_slot_rec_t;
                      var v: verdict_t);
var
  owner : boolean;
begin
  v.class := VIOL_NONE;
  v.competing := false;
  v.unsolicited := false;
  v.not_sharer := false;
  v.no_snoop := false;
  owner := d.exclusive & d.sharers[h];

  switch k
  case REQ_E:
    if p.valid then
      v.competing := p.host != h;
    else
      p.valid := true;
      p.host := h;
    end;

  case GRANT_E:
    if exists g: host_t do g != h & d.sharers[g] end then
      v.class := VIOL_E_SHARED;
    end;
    if p.valid & p.host = h then
      p.valid := false;
      undefine p.host;
    else
      v.unsolicited := true;
    end;
    for g: host_t do
      d.sharers[g] := (g = h);
    end;
    d.exclusive := true;

  case GRANT_S:
    if d.exclusive & exists g: host_t do g != h & d.sharers[g] end then
      v.class := VIOL_S_OWNED;
    end;
    d.sharers[h] := true;
    d.exclusive := false;

  case BISNP:
    v.not_sharer := !d.sharers[h];
    d.pend_inv[h] := true;

  case BIRSP_I:
    v.no_snoop := !d.pend_inv[h];
    d.pend_inv[h] := false;
    d.sharers[h] := false;
    if owner then
      d.exclusive := false;
    end;

  case BIRSP_S:
    v.no_snoop := !d.pend_inv[h];
    d.pend_inv[h] := false;
    if owner then
      d.exclusive := false;
    end;

  case BIRSP_E:
    v.no_snoop := !d.pend_inv[h];
    d.pend_inv[h] := false;

  case EVICT:
    d.sharers[h] := false;
    if owner then
      d.exclusive := false;
    end;
  end;
end;

-- ---------------------------------------------------------------- one clock edge
procedure cycle(offer: boolean; offer_line: line_t;
                work: boolean; k: kind_t; h: host_t;
                ctrl: ctrl_t);
var
  next_b0      : dispatch_t;
  next_b1      : stage_t;
  dir_in       : dir_word_rec_t;
  pend_in      : pend_word_rec_t;
  ref_verdict  : verdict_t;
  verdict      : verdict_t;
  line         : line_t;
  candidate    : boolean;
  chosen       : line_t;
  dir_forward  : boolean;
  pend_forward : boolean;
begin
  -- SRAM writes, only where the SRAM has no read this cycle
  if phase = SWEEP then
    assert !b0.valid & !dir_buffer.pending & !pend_buffer.pending
      "sweep shares the SRAM ports";
    for s: sram_t do
      clear_dir_word(dir_sram[s][sweep_word]);
    end;
    clear_pend_word(pend_sram[sweep_word]);
  end;

  cover "write held back by a read"
    dir_buffer.pending & b0.valid & sram_of(b0.line) = dir_buffer.sram;
  cover "core reset drops a pending write"
    ctrl = CTRL_RESET & (dir_buffer.pending | b2.valid);

  if dir_buffer.pending
     & !(b0.valid & sram_of(b0.line) = dir_buffer.sram) then
    dir_sram[dir_buffer.sram][dir_buffer.word] := dir_buffer.data;
    dir_buffer.pending := false;
    if FORWARD_AS_PLANNED then
      dir_buffer.valid := false;
      undefine dir_buffer.sram;
      undefine dir_buffer.word;
      undefine dir_buffer.data;
    end;
  end;

  if pend_buffer.pending & !b0.valid then
    pend_sram[pend_buffer.word] := pend_buffer.data;
    pend_buffer.pending := false;
    if FORWARD_AS_PLANNED then
      pend_buffer.valid := false;
      undefine pend_buffer.word;
      undefine pend_buffer.data;
    end;
  end;

  -- B0 to B1: SRAM outputs
  if b0.valid then
    next_b1.valid := true;
    next_b1.line := b0.line;
    next_b1.dir := dir_sram[sram_of(b0.line)][word_of(b0.line)];
    next_b1.pend := pend_sram[pend_word_of(b0.line)];
  else
    undefine next_b1;
    next_b1.valid := false;
  end;

  -- B2: forward, check, update
  if b2.valid then
    assert work "B2 holds an event with no kind";
    line := b2.line;

    dir_forward := dir_buffer.valid
                 & dir_buffer.sram = sram_of(line)
                 & dir_buffer.word = word_of(line);
    pend_forward := pend_buffer.valid & pend_buffer.word = pend_word_of(line);

    cover "directory word forwarded" FORWARD_AS_PLANNED | dir_forward;
    cover "pending-E word forwarded alone"
      FORWARD_AS_PLANNED | (pend_forward & !dir_forward);

    dir_in := b2.dir;
    if dir_forward then
      dir_in := dir_buffer.data;
    end;

    pend_in := b2.pend;
    if pend_forward then
      pend_in := pend_buffer.data;
    end;

    apply_event(k, h,
                ref_dir[sram_of(line)][word_of(line)][slot_of(line)],
                ref_pend[pend_word_of(line)][pend_slot_of(line)],
                ref_verdict);
    apply_event(k, h, dir_in[slot_of(line)], pend_in[pend_slot_of(line)],
                verdict);

    assert verdict = ref_verdict "verdict differs from the sequential directory";
    assert !dir_buffer.pending & !pend_buffer.pending
      "write buffer loaded while its write is pending";

    dir_buffer.valid := true;
    dir_buffer.pending := true;
    dir_buffer.sram := sram_of(line);
    dir_buffer.word := word_of(line);
    dir_buffer.data := dir_in;
    pend_buffer.valid := true;
    pend_buffer.pending := true;
    pend_buffer.word := pend_word_of(line);
    pend_buffer.data := pend_in;
  end;

  b2 := b1;
  b1 := next_b1;

  -- root and dispatch
  if offer then
    assert !root_held "root offered a second event";
    events_left := events_left - 1;
  end;
  candidate := root_held | offer;
  if root_held then
    chosen := root_line;
  else
    chosen := offer_line;
  end;
  undefine next_b0;
  next_b0.valid := false;
  if candidate & phase = RUN & ctrl = CTRL_NONE & !b0.valid then
    next_b0.valid := true;
    next_b0.line := chosen;
    root_held := false;
    undefine root_line;
  elsif candidate then
    root_held := true;
    root_line := chosen;
  end;
  b0 := next_b0;

  cover "root holds an event through a sweep" root_held & phase = SWEEP;

  -- sweep control
  switch phase
  case RUN:
    if ctrl = CTRL_WINDOW then
      phase := DRAIN;
    end;

  case DRAIN:
    if !b0.valid & !b1.valid & !b2.valid
       & !dir_buffer.pending & !pend_buffer.pending then
      phase := SWEEP;
      sweep_word := 0;
      if SWEEP_CLEARS_FORWARD then
        dir_buffer.valid := false;
        undefine dir_buffer.sram;
        undefine dir_buffer.word;
        undefine dir_buffer.data;
        pend_buffer.valid := false;
        undefine pend_buffer.word;
        undefine pend_buffer.data;
      end;
      for s: sram_t do
        for w: word_t do
          clear_dir_word(ref_dir[s][w]);
        end;
      end;
      for w: pend_word_t do
        clear_pend_word(ref_pend[w]);
      end;
    end;

  case SWEEP:
    if sweep_word = DIR_WORDS - 1 then
      phase := RUN;
      undefine sweep_word;
    else
      sweep_word := sweep_word + 1;
    end;
  end;

  -- Core reset clears control state only, so the SRAMs keep their words.
  if ctrl = CTRL_RESET then
    undefine b0;
    undefine b1;
    undefine b2;
    undefine dir_buffer;
    undefine pend_buffer;
    undefine root_line;
    b0.valid := false;
    b1.valid := false;
    b2.valid := false;
    dir_buffer.valid := false;
    dir_buffer.pending := false;
    pend_buffer.valid := false;
    pend_buffer.pending := false;
    root_held := false;
    phase := SWEEP;
    sweep_word := 0;
    for s: sram_t do
      for w: word_t do
        clear_dir_word(ref_dir[s][w]);
      end;
    end;
    for w: pend_word_t do
      clear_pend_word(ref_pend[w]);
    end;
  end;
end;

-- ---------------------------------------------------------------- start
startstate
begin
  undefine dir_sram;
  undefine pend_sram;
  undefine ref_dir;
  undefine ref_pend;
  undefine root_line;
  undefine b0;
  undefine b1;
  undefine b2;
  undefine dir_buffer;
  undefine pend_buffer;
  undefine sweep_word;

  for s: sram_t do
    for w: word_t do
      clear_dir_word(dir_sram[s][w]);
      clear_dir_word(ref_dir[s][w]);
    end;
  end;
  for w: pend_word_t do
    clear_pend_word(pend_sram[w]);
    clear_pend_word(ref_pend[w]);
  end;

  root_held := false;
  b0.valid := false;
  b1.valid := false;
  b2.valid := false;
  dir_buffer.valid := false;
  dir_buffer.pending := false;
  pend_buffer.valid := false;
  pend_buffer.pending := false;
  phase := RUN;
  events_left := EVENTS;
  sweeps_left := SWEEPS;
end;

-- ---------------------------------------------------------------- inputs
ruleset l: line_t do

  rule "event offered"
    !root_held & events_left > 0 & !b2.valid
  ==>
  begin
    cycle(true, l, false, REQ_E, 0, CTRL_NONE);
  end;

  ruleset k: kind_t; h: host_t do
    rule "event offered, B2 event"
      !root_held & events_left > 0 & b2.valid
    ==>
    begin
      cycle(true, l, true, k, h, CTRL_NONE);
    end;
  end;

end;

rule "no event"
  !b2.valid
==>
begin
  cycle(false, 0, false, REQ_E, 0, CTRL_NONE);
end;

ruleset k: kind_t; h: host_t do
  rule "no event, B2 event"
    b2.valid
  ==>
  begin
    cycle(false, 0, true, k, h, CTRL_NONE);
  end;
end;

ruleset c: ctrl_t do

  rule "window write or reset"
    c != CTRL_NONE & sweeps_left > 0 & phase = RUN & !b2.valid
  ==>
  begin
    sweeps_left := sweeps_left - 1;
    cycle(false, 0, false, REQ_E, 0, c);
  end;

  ruleset k: kind_t; h: host_t do
    rule "window write or reset, B2 event"
      c != CTRL_NONE & sweeps_left > 0 & phase = RUN & b2.valid
    ==>
    begin
      sweeps_left := sweeps_left - 1;
      cycle(false, 0, true, k, h, c);
    end;
  end;

end;

-- ---------------------------------------------------------------- properties
function quiet(): boolean;
begin
  return phase = RUN & !root_held & !b0.valid & !b1.valid & !b2.valid
       & !dir_buffer.pending & !pend_buffer.pending;
end;

invariant "every word matches the sequential directory when quiet"
  !quiet() |
  ( (forall s: sram_t do forall w: word_t do
       dir_sram[s][w] = ref_dir[s][w] end end)
  & (forall w: pend_word_t do pend_word_equal(pend_sram[w], ref_pend[w]) end) );

invariant "root holds an event for one cycle at most"
  !(root_held & phase = RUN & b0.valid);

liveness "pipeline drains"
  quiet();
