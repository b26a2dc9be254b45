-- ============================================================================
-- dirchk_msgs.m            Back-invalidate messages seen by the checker
-- ============================================================================

-- ---------------------------------------------------------------- constants
const
  HOSTS         : 2;
  TAGS          : 2;
  QUEUE_DEPTH   : 3;
  EVICT_EVENTS  : true;
  BIRSP_E_EVENT : true;
  OWNER_BIRSP_S : true;
  FAULTY_DEVICE : false;
  FAULTS        : 1;

-- ---------------------------------------------------------------- types
type
  host_t  : scalarset(HOSTS);
  tag_t   : scalarset(TAGS);
  slot_t  : 0..QUEUE_DEPTH-1;
  count_t : 0..QUEUE_DEPTH;

  cache_t : enum { C_I, C_S, C_E };
  want_t  : enum { WANT_S, WANT_E };
  phase_t : enum { DEV_IDLE, DEV_SERVE, DEV_RECALL, DEV_READ };

  m2s_kind_t : enum { REQ_DATA, REQ_INV, MEM_WR, CLN_EVCT,
                      BIRSP_I, BIRSP_S, BIRSP_E };
  s2m_kind_t : enum { CMP, CMP_S, CMP_E, BISNP_CUR, BISNP_DATA, BISNP_INV };

  m2s_msg_t : record
    kind : m2s_kind_t;
    tag  : tag_t;
  end;

  s2m_msg_t : record
    kind : s2m_kind_t;
    tag  : tag_t;
  end;

  -- seen counts the entries at the head that have passed the tap
  m2s_queue_t : record
    entry : array [slot_t] of m2s_msg_t;
    count : count_t;
    seen  : count_t;
  end;

  s2m_queue_t : record
    entry : array [slot_t] of s2m_msg_t;
    count : count_t;
    seen  : count_t;
  end;

  request_t : record
    valid : boolean;
    want  : want_t;
    tag   : tag_t;
  end;

  write_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  host_state_t : record
    cache : cache_t;
    read  : request_t;
    write : write_t;
  end;

  event_t : enum { EV_REQ_E, EV_GRANT_S, EV_GRANT_E, EV_BISNP,
                   EV_BIRSP_I, EV_BIRSP_S, EV_BIRSP_E, EV_EVICT };

-- ---------------------------------------------------------------- state
var
  host       : array [host_t] of host_state_t;
  m2s        : array [host_t] of m2s_queue_t;
  s2m        : array [host_t] of s2m_queue_t;

  -- device
  dev_dir    : array [host_t] of cache_t;
  dev_req    : array [host_t] of request_t;
  dev_snoop  : array [host_t] of boolean;
  dev_phase  : phase_t;
  dev_who    : host_t;
  faults     : 0..FAULTS;

  -- partition tables
  tracker    : array [host_t] of array [tag_t] of boolean;
  bi_table   : array [host_t] of boolean;

  -- checker directory for the line
  sharers    : array [host_t] of boolean;
  exclusive  : boolean;
  pend_inv   : array [host_t] of boolean;
  pend_valid : boolean;
  pend_host  : host_t;

  violated   : boolean;
  breach     : boolean;

  -- host whose Cmp-E the tap saw last, until the stream shows it giving up
  stream_owner : array [host_t] of boolean;

-- ---------------------------------------------------------------- queues
procedure push_m2s(h: host_t; k: m2s_kind_t; t: tag_t);
begin
  if m2s[h].count = QUEUE_DEPTH then
    error "M2S queue overflow";
  end;
  m2s[h].entry[m2s[h].count].kind := k;
  m2s[h].entry[m2s[h].count].tag := t;
  m2s[h].count := m2s[h].count + 1;
end;

procedure push_birsp(h: host_t; k: m2s_kind_t);
begin
  if m2s[h].count = QUEUE_DEPTH then
    error "M2S queue overflow";
  end;
  m2s[h].entry[m2s[h].count].kind := k;
  undefine m2s[h].entry[m2s[h].count].tag;
  m2s[h].count := m2s[h].count + 1;
end;

procedure push_s2m(h: host_t; k: s2m_kind_t; t: tag_t);
begin
  if s2m[h].count = QUEUE_DEPTH then
    error "S2M queue overflow";
  end;
  s2m[h].entry[s2m[h].count].kind := k;
  s2m[h].entry[s2m[h].count].tag := t;
  s2m[h].count := s2m[h].count + 1;
end;

procedure push_bisnp(h: host_t; k: s2m_kind_t);
begin
  if s2m[h].count = QUEUE_DEPTH then
    error "S2M queue overflow";
  end;
  s2m[h].entry[s2m[h].count].kind := k;
  undefine s2m[h].entry[s2m[h].count].tag;
  s2m[h].count := s2m[h].count + 1;
end;

procedure pop_m2s(h: host_t);
begin
  for i: slot_t do
    if i + 1 < m2s[h].count then
      m2s[h].entry[i] := m2s[h].entry[i + 1];
    end;
  end;
  m2s[h].count := m2s[h].count - 1;
  m2s[h].seen := m2s[h].seen - 1;
  undefine m2s[h].entry[m2s[h].count];
end;

procedure pop_s2m(h: host_t);
begin
  for i: slot_t do
    if i + 1 < s2m[h].count then
      s2m[h].entry[i] := s2m[h].entry[i + 1];
    end;
  end;
  s2m[h].count := s2m[h].count - 1;
  s2m[h].seen := s2m[h].seen - 1;
  undefine s2m[h].entry[s2m[h].count];
end;

function tag_free(h: host_t; t: tag_t): boolean;
begin
  return !(host[h].read.valid & host[h].read.tag = t)
       & !(host[h].write.valid & host[h].write.tag = t);
end;

-- ---------------------------------------------------------------- host cache
-- A breach is a grant that leaves two caches in conflicting states.
procedure take_grant(h: host_t; c: cache_t);
begin
  for g: host_t do
    if g != h then
      if c = C_E & host[g].cache != C_I then
        breach := true;
      end;
      if c = C_S & host[g].cache = C_E then
        breach := true;
      end;
    end;
  end;
  host[h].cache := c;
  host[h].read.valid := false;
  undefine host[h].read.want;
  undefine host[h].read.tag;
end;

-- ---------------------------------------------------------------- checker
procedure check_event(e: event_t; h: host_t);
begin
  switch e
  case EV_REQ_E:
    cover "COMPETING on legal traffic" faults = 0 & pend_valid & pend_host != h;
    if !pend_valid then
      pend_valid := true;
      pend_host := h;
    end;

  case EV_GRANT_E:
    cover "UNSOLICITED on legal traffic" faults = 0 & !(pend_valid & pend_host = h);
    if exists g: host_t do g != h & sharers[g] end then
      violated := true;
    end;
    for g: host_t do
      sharers[g] := (g = h);
    end;
    exclusive := true;
    if pend_valid & pend_host = h then
      pend_valid := false;
      undefine pend_host;
    end;

  case EV_GRANT_S:
    if exclusive & exists g: host_t do g != h & sharers[g] end then
      violated := true;
    end;
    sharers[h] := true;
    exclusive := false;

  case EV_BISNP:
    cover "NOT_SHARER on legal traffic" faults = 0 & !sharers[h];
    pend_inv[h] := true;

  case EV_BIRSP_I:
    assert faults > 0 | pend_inv[h] "NO_SNOOP on legal traffic";
    if exclusive & sharers[h] then
      exclusive := false;
    end;
    pend_inv[h] := false;
    sharers[h] := false;

  case EV_BIRSP_S:
    assert faults > 0 | pend_inv[h] "NO_SNOOP on legal traffic";
    pend_inv[h] := false;
    if exclusive & (sharers[h] | !OWNER_BIRSP_S) then
      exclusive := false;
    end;

  case EV_BIRSP_E:
    assert faults > 0 | pend_inv[h] "NO_SNOOP on legal traffic";
    cover "owner answers BIRspE" faults = 0 & exclusive & sharers[h];
    pend_inv[h] := false;

  case EV_EVICT:
    if exclusive & sharers[h] then
      exclusive := false;
    end;
    sharers[h] := false;
  end;
end;

-- ---------------------------------------------------------------- partition
procedure capture_m2s(h: host_t; m: m2s_msg_t);
begin
  if m.kind = MEM_WR | m.kind = CLN_EVCT | m.kind = BIRSP_I | m.kind = BIRSP_S then
    stream_owner[h] := false;
  end;

  switch m.kind
  case REQ_DATA:
    assert !tracker[h][m.tag] "Tag reuse on legal traffic";
    tracker[h][m.tag] := true;

  case REQ_INV:
    assert !tracker[h][m.tag] "Tag reuse on legal traffic";
    tracker[h][m.tag] := true;
    check_event(EV_REQ_E, h);

  case MEM_WR, CLN_EVCT:
    if EVICT_EVENTS then
      check_event(EV_EVICT, h);
    end;

  case BIRSP_I:
    assert bi_table[h] "BIRsp with no BI table entry";
    bi_table[h] := false;
    check_event(EV_BIRSP_I, h);

  case BIRSP_S:
    assert bi_table[h] "BIRsp with no BI table entry";
    bi_table[h] := false;
    check_event(EV_BIRSP_S, h);

  case BIRSP_E:
    assert bi_table[h] "BIRsp with no BI table entry";
    bi_table[h] := false;
    if BIRSP_E_EVENT then
      check_event(EV_BIRSP_E, h);
    else
      check_event(EV_BIRSP_S, h);
    end;
  end;
end;

procedure capture_s2m(h: host_t; m: s2m_msg_t);
begin
  switch m.kind
  case CMP:
    tracker[h][m.tag] := false;

  case CMP_S:
    assert tracker[h][m.tag] "grant with no tracker entry";
    tracker[h][m.tag] := false;
    check_event(EV_GRANT_S, h);
    for g: host_t do
      stream_owner[g] := false;
    end;

  case CMP_E:
    assert tracker[h][m.tag] "grant with no tracker entry";
    tracker[h][m.tag] := false;
    check_event(EV_GRANT_E, h);
    for g: host_t do
      stream_owner[g] := (g = h);
    end;

  case BISNP_CUR, BISNP_DATA, BISNP_INV:
    bi_table[h] := true;
    check_event(EV_BISNP, h);
  end;
end;

-- ---------------------------------------------------------------- device
function others_hold(h: host_t): boolean;
begin
  return exists g: host_t do g != h & dev_dir[g] != C_I end;
end;

function other_owns(h: host_t): boolean;
begin
  return exists g: host_t do g != h & dev_dir[g] = C_E end;
end;

procedure finish_request(h: host_t; c: cache_t);
begin
  if c = C_E then
    push_s2m(h, CMP_E, dev_req[h].tag);
  else
    push_s2m(h, CMP_S, dev_req[h].tag);
  end;
  dev_dir[h] := c;
  dev_req[h].valid := false;
  undefine dev_req[h].want;
  undefine dev_req[h].tag;
end;

-- ---------------------------------------------------------------- start
startstate
begin
  undefine host;
  undefine m2s;
  undefine s2m;
  undefine dev_req;
  undefine dev_who;
  undefine pend_host;

  for h: host_t do
    host[h].cache := C_I;
    host[h].read.valid := false;
    host[h].write.valid := false;
    m2s[h].count := 0;
    m2s[h].seen := 0;
    s2m[h].count := 0;
    s2m[h].seen := 0;
    dev_dir[h] := C_I;
    dev_req[h].valid := false;
    dev_snoop[h] := false;
    bi_table[h] := false;
    sharers[h] := false;
    pend_inv[h] := false;
    stream_owner[h] := false;
    for t: tag_t do
      tracker[h][t] := false;
    end;
  end;

  dev_phase := DEV_IDLE;
  faults := 0;
  exclusive := false;
  pend_valid := false;
  violated := false;
  breach := false;
end;

-- ---------------------------------------------------------------- hosts
ruleset h: host_t do

  ruleset t: tag_t do

    rule "host reads shared"
      host[h].cache = C_I & !host[h].read.valid & tag_free(h, t)
    ==>
    begin
      host[h].read.valid := true;
      host[h].read.want := WANT_S;
      host[h].read.tag := t;
      push_m2s(h, REQ_DATA, t);
    end;

    rule "host reads exclusive"
      host[h].cache != C_E & !host[h].read.valid & tag_free(h, t)
    ==>
    begin
      host[h].read.valid := true;
      host[h].read.want := WANT_E;
      host[h].read.tag := t;
      push_m2s(h, REQ_INV, t);
    end;

    -- A host gives up a line only with no request of its own open, because a
    -- cache blocks the line while its request is outstanding.
    rule "host writes back"
      host[h].cache = C_E & !host[h].read.valid & !host[h].write.valid
      & tag_free(h, t)
    ==>
    begin
      host[h].cache := C_I;
      host[h].write.valid := true;
      host[h].write.tag := t;
      push_m2s(h, MEM_WR, t);
    end;

    rule "host evicts clean"
      host[h].cache != C_I & !host[h].read.valid & !host[h].write.valid
      & tag_free(h, t)
    ==>
    begin
      host[h].cache := C_I;
      host[h].write.valid := true;
      host[h].write.tag := t;
      push_m2s(h, CLN_EVCT, t);
    end;

    -- Dirty owner answers a BISnpInv with its write-back first.
    rule "host writes back on snoop"
      s2m[h].seen > 0 & s2m[h].entry[0].kind = BISNP_INV
      & host[h].cache = C_E & !host[h].write.valid & tag_free(h, t)
    ==>
    begin
      pop_s2m(h);
      host[h].cache := C_I;
      host[h].write.valid := true;
      host[h].write.tag := t;
      push_m2s(h, MEM_WR, t);
      push_birsp(h, BIRSP_I);
    end;

  end;

  rule "host drops shared line silently"
    host[h].cache = C_S
  ==>
  begin
    host[h].cache := C_I;
  end;

  -- S2M arrivals
  rule "host receives completion"
    s2m[h].seen > 0 & (s2m[h].entry[0].kind = CMP | s2m[h].entry[0].kind = CMP_S
       | s2m[h].entry[0].kind = CMP_E)
  ==>
  var
    m : s2m_msg_t;
  begin
    m := s2m[h].entry[0];
    pop_s2m(h);
    switch m.kind
    case CMP:
      if !(host[h].write.valid & host[h].write.tag = m.tag) then
        error "Cmp with no write outstanding";
      end;
      host[h].write.valid := false;
      undefine host[h].write.tag;

    case CMP_S:
      if !(host[h].read.valid & host[h].read.tag = m.tag
           & host[h].read.want = WANT_S) then
        error "Cmp-S not expected";
      end;
      take_grant(h, C_S);

    case CMP_E:
      if !(host[h].read.valid & host[h].read.tag = m.tag) then
        error "Cmp-E not expected";
      end;
      take_grant(h, C_E);
    end;
  end;

  rule "host answers BISnpInv"
    s2m[h].seen > 0 & s2m[h].entry[0].kind = BISNP_INV
  ==>
  begin
    pop_s2m(h);
    host[h].cache := C_I;
    push_birsp(h, BIRSP_I);
  end;

  rule "host answers BISnpData or BISnpCur keeping a copy"
    s2m[h].seen > 0
    & (s2m[h].entry[0].kind = BISNP_DATA | s2m[h].entry[0].kind = BISNP_CUR)
    & host[h].cache != C_I
  ==>
  begin
    pop_s2m(h);
    host[h].cache := C_S;
    push_birsp(h, BIRSP_S);
  end;

  rule "host answers BISnpData or BISnpCur invalid"
    s2m[h].seen > 0
    & (s2m[h].entry[0].kind = BISNP_DATA | s2m[h].entry[0].kind = BISNP_CUR)
  ==>
  begin
    pop_s2m(h);
    host[h].cache := C_I;
    push_birsp(h, BIRSP_I);
  end;

  rule "host answers BISnpCur keeping E"
    s2m[h].seen > 0 & s2m[h].entry[0].kind = BISNP_CUR
    & host[h].cache = C_E
  ==>
  begin
    pop_s2m(h);
    push_birsp(h, BIRSP_E);
  end;

  -- ---------------------------------------------------------------- tap
  rule "tap captures M2S"
    m2s[h].seen < m2s[h].count
  ==>
  begin
    capture_m2s(h, m2s[h].entry[m2s[h].seen]);
    m2s[h].seen := m2s[h].seen + 1;
  end;

  rule "tap captures S2M"
    s2m[h].seen < s2m[h].count
  ==>
  begin
    capture_s2m(h, s2m[h].entry[s2m[h].seen]);
    s2m[h].seen := s2m[h].seen + 1;
  end;

  -- ---------------------------------------------------------------- device
  rule "device receives M2S"
    m2s[h].seen > 0
  ==>
  var
    m : m2s_msg_t;
  begin
    m := m2s[h].entry[0];
    pop_m2s(h);
    switch m.kind
    case REQ_DATA, REQ_INV:
      if dev_req[h].valid then
        error "second request from one host";
      end;
      dev_req[h].valid := true;
      dev_req[h].tag := m.tag;
      if m.kind = REQ_DATA then
        dev_req[h].want := WANT_S;
      else
        dev_req[h].want := WANT_E;
      end;

    case MEM_WR:
      if dev_dir[h] != C_E then
        error "MemWr from a host that does not own the line";
      end;
      dev_dir[h] := C_I;
      push_s2m(h, CMP, m.tag);

    case CLN_EVCT:
      if dev_dir[h] = C_I then
        error "MemClnEvct from a host that does not hold the line";
      end;
      dev_dir[h] := C_I;
      push_s2m(h, CMP, m.tag);

    case BIRSP_I, BIRSP_S, BIRSP_E:
      if !dev_snoop[h] then
        error "BIRsp with no BISnp outstanding";
      end;
      dev_snoop[h] := false;
      switch m.kind
      case BIRSP_I:
        dev_dir[h] := C_I;
      case BIRSP_S:
        dev_dir[h] := C_S;
      case BIRSP_E:
        if dev_dir[h] != C_E then
          error "BIRspE from a host that does not own the line";
        end;
      end;
    end;
  end;

  rule "device starts a request"
    dev_phase = DEV_IDLE & dev_req[h].valid
  ==>
  begin
    dev_phase := DEV_SERVE;
    dev_who := h;
    for g: host_t do
      if g != h then
        if dev_req[h].want = WANT_E & dev_dir[g] != C_I then
          dev_snoop[g] := true;
          push_bisnp(g, BISNP_INV);
        elsif dev_req[h].want = WANT_S & dev_dir[g] = C_E then
          dev_snoop[g] := true;
          push_bisnp(g, BISNP_DATA);
        end;
      end;
    end;
  end;

  rule "device grants shared"
    dev_phase = DEV_SERVE & dev_who = h & dev_req[h].want = WANT_S
    & forall g: host_t do !dev_snoop[g] end
  ==>
  begin
    finish_request(h, C_S);
    dev_phase := DEV_IDLE;
    undefine dev_who;
  end;

  rule "device grants exclusive"
    dev_phase = DEV_SERVE & dev_who = h
    & forall g: host_t do !dev_snoop[g] end
    & !others_hold(h)
  ==>
  begin
    finish_request(h, C_E);
    dev_phase := DEV_IDLE;
    undefine dev_who;
  end;

  rule "device recalls the line"
    dev_phase = DEV_IDLE & dev_dir[h] != C_I
  ==>
  begin
    dev_phase := DEV_RECALL;
    for g: host_t do
      if dev_dir[g] != C_I then
        dev_snoop[g] := true;
        push_bisnp(g, BISNP_INV);
      end;
    end;
  end;

  rule "device reads the owner's current data"
    dev_phase = DEV_IDLE & dev_dir[h] = C_E
  ==>
  begin
    dev_phase := DEV_READ;
    dev_snoop[h] := true;
    push_bisnp(h, BISNP_CUR);
  end;

  -- Fault injection: a grant that skips the snoops it needs.
  rule "faulty device grants exclusive"
    FAULTY_DEVICE & faults < FAULTS
    & dev_phase = DEV_IDLE & dev_req[h].valid & others_hold(h)
  ==>
  begin
    faults := faults + 1;
    finish_request(h, C_E);
  end;

  rule "faulty device grants shared"
    FAULTY_DEVICE & faults < FAULTS
    & dev_phase = DEV_IDLE & dev_req[h].valid
    & dev_req[h].want = WANT_S & other_owns(h)
  ==>
  begin
    faults := faults + 1;
    finish_request(h, C_S);
  end;

end;

rule "device ends the recall or read"
  (dev_phase = DEV_RECALL | dev_phase = DEV_READ)
  & forall g: host_t do !dev_snoop[g] end
==>
begin
  dev_phase := DEV_IDLE;
end;

-- ---------------------------------------------------------------- properties
function quiet(): boolean;
begin
  return dev_phase = DEV_IDLE
       & forall h: host_t do
           m2s[h].count = 0 & s2m[h].count = 0 & !dev_req[h].valid
         end;
end;

invariant "at most one owner, and an owner excludes sharers"
  faults > 0 |
  forall h: host_t do
    host[h].cache = C_E ->
      forall g: host_t do g = h | host[g].cache = C_I end
  end;

invariant "no violation on legal traffic"
  faults > 0 | !violated;

invariant "every breach is reported"
  breach -> violated;

invariant "an owner stays recorded until the stream shows it giving up"
  forall h: host_t do stream_owner[h] -> exclusive & sharers[h] end;

invariant "checker agrees with the device when quiet"
  faults > 0 | !quiet() |
  ( !pend_valid
  & (exclusive = exists h: host_t do dev_dir[h] = C_E end)
  & forall h: host_t do
      sharers[h] = (dev_dir[h] != C_I) & !pend_inv[h] & !bi_table[h]
      & forall t: tag_t do !tracker[h][t] end
    end );

liveness "a quiet state can always be reached"
  quiet();

cover "legal traffic reaches a quiet state with an owner"
  faults = 0 & quiet() & exclusive;

cover "illegal grant reported"
  !FAULTY_DEVICE | (faults > 0 & violated);

cover "illegal grant unreported, no breach"
  !FAULTY_DEVICE | (faults > 0 & quiet() & !violated & !breach);
