-- ============================================================================
-- link.m : MAC link messages, FPGA port and MAC ends
-- ============================================================================

-- One port against one MAC buffer, at the smallest size where copies, maps,
-- flushes and credit returns collide. Time advances only at the MAC's frame
-- boundaries. Every message crosses its channel well inside one frame, so a
-- boundary waits until the return channel has drained, the port has acted
-- on what it received, and no forward message is older than one boundary.

-- ----------------------------------------------------------------------------
-- Sizes and protocol options
-- ----------------------------------------------------------------------------

const
  BUF      : 2;    -- MAC buffer in credit units
  MAXSIZE  : 2;    -- largest copy in credit units
  NF       : 8;    -- frame numbers are kept mod NF
  NT       : 4;    -- frame tag carried by a copy, frame mod NT
  NS       : 3;    -- session numbers mod NS
  CM       : 4;    -- credit counter carried by CREDIT, mod CM (> BUF)
  FCAP     : 3;    -- forward channel depth in messages
  RCAP     : 3;    -- return channel depth in messages
  QMAX     : 8;    -- frames without progress allowed after the last fault

  -- Set FLUSH_MODE to 0 for the plan's resync without FLUSH, and CREDIT_MODE
  -- to 0 for CREDIT messages that carry increments. Both reproduce recorded
  -- counterexamples.
  FLUSH_MODE  : 1;
  CREDIT_MODE : 1;

type
  frame_t   : 0..NF-1;
  session_t : 0..NS-1;
  units_t   : 0..BUF;
  size_t    : 1..MAXSIZE;
  count_t   : 0..CM-1;

  pstate_t  : enum { P_LOST, P_FLUSH, P_SYNC0, P_SYNC1, P_RUN };
  fkind_t   : enum { F_COPY, F_MAP, F_FLUSH };
  rkind_t   : enum { R_SYNC, R_CREDIT, R_ACK, R_STATUS };

  fmsg_t : record
    kind    : fkind_t;
    tag     : 0..NT-1;     -- copy: frame tag
    frame   : frame_t;     -- map: frame number; copy: true frame (check only)
    size    : size_t;      -- copy: credit units
    session : session_t;   -- flush: session; copy: sender's session (check only)
    aged    : boolean;     -- has crossed one boundary
  end;

  rmsg_t : record
    kind     : rkind_t;
    frame    : frame_t;    -- sync
    units    : count_t;    -- credit
    session  : session_t;  -- flush ack
    absolute : units_t;    -- flush ack
  end;

  filed_t : record
    valid   : boolean;
    frame   : frame_t;
    size    : size_t;
    session : session_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- channels
  fwd      : array [0..FCAP-1] of fmsg_t;
  fcount   : 0..FCAP;
  ret      : array [0..RCAP-1] of rmsg_t;
  rcount   : 0..RCAP;

  -- FPGA port
  pst      : pstate_t;
  psession : session_t;
  credits  : units_t;
  pcount   : count_t;      -- last CREDIT count seen
  pf       : frame_t;      -- last SYNC frame seen
  mapped   : frame_t;      -- newest frame whose map was sent
  dframe   : frame_t;      -- frame of the last copy sent

  -- MAC
  mf       : frame_t;      -- current frame
  mopen    : boolean;      -- a FLUSH has been received
  msession : session_t;
  merr     : boolean;      -- bad forward message since the last FLUSH
  filed    : array [0..BUF-1] of filed_t;
  txbusy   : boolean;
  txsize   : size_t;
  mcount   : count_t;      -- units freed since the last FLUSH, or owed
  credit_due : boolean;
  status_due : boolean;
  map_next : boolean;      -- map for frame mf+1 received

  -- progress check
  quiet    : 0..QMAX;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function fnext(f: frame_t): frame_t;
begin
  return (f + 1) % NF;
end;

function fadd(f: frame_t; n: 0..NF-1): frame_t;
begin
  return (f + n) % NF;
end;

function fdiff(a: frame_t; b: frame_t): frame_t;
begin
  return (a + NF - b) % NF;
end;

function mac_used(): 0..2*BUF;
var u: 0..2*BUF;
begin
  u := 0;
  for i: 0..BUF-1 do
    if filed[i].valid then u := u + filed[i].size; end;
  end;
  return u;
end;

function flight_units(s: session_t): 0..FCAP*MAXSIZE;
var u: 0..FCAP*MAXSIZE;
begin
  u := 0;
  for i: 0..FCAP-1 do
    if i < fcount then
      if fwd[i].kind = F_COPY & fwd[i].session = s then u := u + fwd[i].size; end;
    end;
  end;
  return u;
end;

function fwd_has(k: fkind_t): boolean;
begin
  for i: 0..FCAP-1 do
    if i < fcount then
      if fwd[i].kind = k then return true; end;
    end;
  end;
  return false;
end;

function fwd_has_aged(): boolean;
begin
  for i: 0..FCAP-1 do
    if i < fcount then
      if fwd[i].aged then return true; end;
    end;
  end;
  return false;
end;

function ret_has(k: rkind_t): boolean;
begin
  for i: 0..RCAP-1 do
    if i < rcount then
      if ret[i].kind = k then return true; end;
    end;
  end;
  return false;
end;

-- units the MAC has freed that the port has not yet counted
function unreported(): 0..CM*RCAP+CM;
var u: 0..CM*RCAP+CM;
begin
  if CREDIT_MODE = 1 then
    return (mcount + CM - pcount) % CM;
  else
    u := mcount;
    for i: 0..RCAP-1 do
      if i < rcount then
        if ret[i].kind = R_CREDIT then u := u + ret[i].units; end;
      end;
    end;
    return u;
  end;
end;

function progress(): boolean;
var held: 0..4*BUF+FCAP*MAXSIZE+CM*RCAP+CM;
begin
  if pst != P_RUN then return false; end;
  held := credits + mac_used() + unreported();
  if txbusy then held := held + txsize; end;
  return held + flight_units(psession) >= BUF;
end;

procedure fwd_pop();
begin
  for i: 0..FCAP-2 do
    fwd[i] := fwd[i+1];
  end;
  undefine fwd[FCAP-1];
  fcount := fcount - 1;
end;

procedure ret_pop();
begin
  for i: 0..RCAP-2 do
    ret[i] := ret[i+1];
  end;
  undefine ret[RCAP-1];
  rcount := rcount - 1;
end;

procedure fwd_push_copy(f: frame_t; s: size_t);
begin
  undefine fwd[fcount];
  fwd[fcount].kind    := F_COPY;
  fwd[fcount].tag     := f % NT;
  fwd[fcount].frame   := f;
  fwd[fcount].size    := s;
  fwd[fcount].session := psession;
  fwd[fcount].aged    := false;
  fcount := fcount + 1;
end;

procedure fwd_push_map(f: frame_t);
begin
  undefine fwd[fcount];
  fwd[fcount].kind  := F_MAP;
  fwd[fcount].frame := f;
  fwd[fcount].aged  := false;
  fcount := fcount + 1;
end;

procedure fwd_push_flush(s: session_t);
begin
  undefine fwd[fcount];
  fwd[fcount].kind    := F_FLUSH;
  fwd[fcount].session := s;
  fwd[fcount].aged    := false;
  fcount := fcount + 1;
end;

procedure ret_push_sync(f: frame_t);
begin
  undefine ret[rcount];
  ret[rcount].kind  := R_SYNC;
  ret[rcount].frame := f;
  rcount := rcount + 1;
end;

procedure ret_push_credit(n: count_t);
begin
  undefine ret[rcount];
  ret[rcount].kind  := R_CREDIT;
  ret[rcount].units := n;
  rcount := rcount + 1;
end;

procedure ret_push_ack(s: session_t; a: units_t);
begin
  undefine ret[rcount];
  ret[rcount].kind     := R_ACK;
  ret[rcount].session  := s;
  ret[rcount].absolute := a;
  rcount := rcount + 1;
end;

procedure ret_push_status();
begin
  undefine ret[rcount];
  ret[rcount].kind := R_STATUS;
  rcount := rcount + 1;
end;

-- MAC frees units and owes them to the port
procedure mac_free(s: size_t);
begin
  if CREDIT_MODE = 1 then
    mcount := (mcount + s) % CM;
  else
    assert mcount + s < CM "credit increment overflows its field";
    mcount := mcount + s;
  end;
  credit_due := true;
end;

-- keep filed entries packed and sorted to merge equal states
procedure mac_sort();
var t: filed_t;
begin
  if BUF = 2 then
    if !filed[0].valid & filed[1].valid then
      filed[0] := filed[1];
      undefine filed[1];
      filed[1].valid := false;
    elsif filed[0].valid & filed[1].valid then
      if filed[1].frame < filed[0].frame
         | (filed[1].frame = filed[0].frame & filed[1].size < filed[0].size) then
        t := filed[0]; filed[0] := filed[1]; filed[1] := t;
      end;
    end;
  end;
end;

procedure mac_clear_filed();
begin
  for i: 0..BUF-1 do
    undefine filed[i];
    filed[i].valid := false;
  end;
end;

procedure port_sync_loss();
begin
  credits := 0;
  undefine pf;
  undefine mapped;
  undefine dframe;
  if FLUSH_MODE = 1 then
    undefine pcount;
    pst := P_LOST;
  else
    pst := P_SYNC0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "link reset"
begin
  undefine fwd; fcount := 0;
  undefine ret; rcount := 0;

  -- the port leaves reset and sends FLUSH
  psession := 0;
  undefine pf; undefine mapped; undefine dframe;
  if FLUSH_MODE = 1 then
    pst := P_LOST;
    credits := 0;
    undefine pcount;
  else
    pst := P_SYNC0;
    credits := BUF;
    pcount := 0;
  end;

  mf := 0;
  mac_clear_filed();
  txbusy := false; undefine txsize;
  mcount := 0;
  credit_due := false;
  status_due := false;
  map_next := false;
  merr := false;
  if FLUSH_MODE = 1 then
    mopen := false;
    undefine msession;
  else
    mopen := true;
    msession := 0;
  end;

  quiet := 0;
end;

-- ----------------------------------------------------------------------------
-- FPGA port, transmit
-- ----------------------------------------------------------------------------

rule "port sends FLUSH"
  pst = P_LOST & fcount < FCAP
==>
begin
  psession := (psession + 1) % NS;
  fwd_push_flush(psession);
  pst := P_FLUSH;
end;

-- No FLUSH or FLUSH_ACK is left in flight, so one was lost. Retry under a new
-- session so that a late answer to the old one can never match.
rule "port FLUSH timeout"
  pst = P_FLUSH & !fwd_has(F_FLUSH) & !ret_has(R_ACK)
==>
begin
  pst := P_LOST;
end;

-- RESYNC against a running resync, once its FLUSH has gone. The sequence
-- starts again under the next session, so the answer to the old FLUSH can
-- arrive at any later step and must never match. A restart waits until no
-- message of an older session is in flight, because the image's 8-bit
-- session cannot wrap within the life of a message, while NS here can.
rule "port restarts a running resync"
  (pst = P_FLUSH | pst = P_SYNC0 | pst = P_SYNC1)
  & forall i: 0..FCAP-1 do
      (i < fcount & fwd[i].kind = F_FLUSH) -> fwd[i].session = psession
    end
  & forall i: 0..RCAP-1 do
      (i < rcount & ret[i].kind = R_ACK) -> ret[i].session = psession
    end
==>
begin
  pst := P_LOST;
  quiet := 0;
end;

rule "port sends map at cutoff"
  pst = P_RUN & mapped != fnext(pf) & fcount < FCAP
==>
begin
  fwd_push_map(fnext(pf));
  mapped := fnext(pf);
end;

-- Copies go in frame order, and no copy of pf+2 leaves before map pf+1.
ruleset ahead: 1..2; s: size_t do
  rule "port sends copy"
    pst = P_RUN & fcount < FCAP & credits >= s
    & (ahead = 1 | mapped = fnext(pf))
    & (isundefined(dframe) | fdiff(dframe, pf) = 0 | fdiff(dframe, pf) > 2
       | fdiff(dframe, pf) <= ahead)
  ==>
  begin
    credits := credits - s;
    fwd_push_copy(fadd(pf, ahead), s);
    dframe := fadd(pf, ahead);
  end;
end;

-- ----------------------------------------------------------------------------
-- FPGA port, return receive
-- ----------------------------------------------------------------------------

rule "port receives"
  rcount > 0
==>
var n: 0..2*CM;
begin
  alias m: ret[0] do
  switch m.kind

  case R_SYNC:
    switch pst
    case P_LOST, P_FLUSH:
    case P_SYNC0:
      pf := m.frame;
      pst := P_SYNC1;
    case P_SYNC1:
      if m.frame = fnext(pf) then
        pst := P_RUN;
        mapped := m.frame;
      end;
      pf := m.frame;
    case P_RUN:
      if m.frame = fnext(pf) then
        assert mapped = m.frame "map sent after its boundary";
        pf := m.frame;
      else
        port_sync_loss();
      end;
    end;

  case R_CREDIT:
    switch pst
    case P_LOST, P_FLUSH:
    else
      if CREDIT_MODE = 1 then
        n := credits + (m.units + CM - pcount) % CM;
        pcount := m.units;
      else
        n := credits + m.units;
      end;
      assert n <= BUF "port holds more credits than the MAC buffer";
      credits := n;
    end;

  case R_ACK:
    switch pst
    case P_LOST:
    case P_FLUSH:
      if m.session = psession then
        credits := m.absolute;
        pcount := 0;
        pst := P_SYNC0;
      end;
    else
      error "FLUSH_ACK outside a flush";
    end;

  case R_STATUS:
    switch pst
    case P_LOST, P_FLUSH:
    else
      port_sync_loss();
    end;

  end;
  ret_pop();
  end;
end;

-- The predicted boundary plus 2 us has passed with no SYNC.
rule "port misses SYNC"
  (pst = P_SYNC1 | pst = P_RUN) & pf != mf & !ret_has(R_SYNC)
==>
begin
  if pst = P_SYNC1 then
    pst := P_SYNC0;
    undefine pf;
  else
    port_sync_loss();
  end;
end;

-- ----------------------------------------------------------------------------
-- MAC, forward receive
-- ----------------------------------------------------------------------------

rule "MAC receives"
  fcount > 0 & rcount < RCAP
==>
var
  off    : 0..NT-1;
  target : frame_t;
  slot   : 0..BUF;
begin
  alias m: fwd[0] do
  switch m.kind

  case F_FLUSH:
    mac_clear_filed();
    map_next := false;
    merr := false;
    mopen := true;
    msession := m.session;
    mcount := 0;
    credit_due := false;
    status_due := false;
    if txbusy then
      ret_push_ack(m.session, BUF - txsize);
    else
      ret_push_ack(m.session, BUF);
    end;

  case F_COPY:
    if !mopen then
      error "copy before the first FLUSH";
    elsif !merr then
      off := (m.tag + NT - (mf % NT)) % NT;
      if off = NT - 1 then
        -- late, dropped and returned
        mac_free(m.size);
      else
        target := fadd(mf, off);
        assert target = m.frame "copy filed under the wrong frame";
        assert m.session = msession "copy from before a FLUSH filed after it";
        assert mac_used() + m.size + (txbusy ? txsize : 0) <= BUF
          "MAC buffer overrun";
        slot := BUF;
        for i: 0..BUF-1 do
          if slot = BUF & !filed[i].valid then slot := i; end;
        end;
        assert slot < BUF "no free filing entry";
        filed[slot].valid   := true;
        filed[slot].frame   := target;
        filed[slot].size    := m.size;
        filed[slot].session := m.session;
        mac_sort();
      end;
    end;

  case F_MAP:
    if !mopen then
      error "map before the first FLUSH";
    elsif !merr then
      if m.frame = fnext(mf) then
        map_next := true;
      else
        error "map for an unexpected frame";
      end;
    end;

  end;
  fwd_pop();
  end;
end;

-- ----------------------------------------------------------------------------
-- MAC, buffer and return transmit
-- ----------------------------------------------------------------------------

ruleset i: 0..BUF-1 do
  rule "MAC starts sending a copy on the PON"
    !txbusy & filed[i].valid & filed[i].frame = mf
  ==>
  begin
    txbusy := true;
    txsize := filed[i].size;
    undefine filed[i];
    filed[i].valid := false;
    mac_sort();
  end;
end;

rule "MAC finishes a copy"
  txbusy
==>
begin
  mac_free(txsize);
  txbusy := false;
  undefine txsize;
end;

rule "MAC sends CREDIT"
  credit_due & rcount < RCAP
==>
begin
  ret_push_credit(mcount);
  if CREDIT_MODE = 0 then mcount := 0; end;
  credit_due := false;
end;

rule "MAC sends STATUS"
  status_due & rcount < RCAP
==>
begin
  ret_push_status();
  status_due := false;
end;

-- Frame boundary. The guard holds the timing assumptions: everything sent on
-- the return pair has arrived, the port has acted on it, a FLUSH has been
-- answered or timed out, the map for the next frame has reached the MAC, and
-- no forward message is two boundaries old.
rule "MAC frame boundary"
  rcount = 0 & !credit_due & !status_due & !txbusy
  & pst != P_LOST & pst != P_FLUSH & !fwd_has(F_FLUSH) & !fwd_has_aged()
  & !((pst = P_SYNC1 | pst = P_RUN) & pf != mf)
  & !fwd_has(F_MAP) & !(pst = P_RUN & mapped != fnext(mf))
==>
begin
  if pst = P_RUN & mopen & !merr & msession = psession then
    assert map_next "map missing at its boundary";
  end;

  -- copies left over from the closing frame are dropped and returned
  for i: 0..BUF-1 do
    if filed[i].valid then
      if filed[i].frame = mf then
        mac_free(filed[i].size);
        undefine filed[i];
        filed[i].valid := false;
      end;
    end;
  end;
  mac_sort();

  mf := fnext(mf);
  map_next := false;
  ret_push_sync(mf);
  if CREDIT_MODE = 1 | mcount > 0 then credit_due := true; end;
  if merr then status_due := true; end;

  for i: 0..FCAP-1 do
    if i < fcount then fwd[i].aged := true; end;
  end;

  if progress() then
    quiet := 0;
  else
    assert quiet < QMAX "port has not resumed within QMAX frames";
    quiet := quiet + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Faults
-- ----------------------------------------------------------------------------

-- The MAC sees a code or CRC-16 error and drops the message.
rule "forward message lost"
  fcount > 0
==>
begin
  if mopen then
    merr := true;
    status_due := true;
  end;
  fwd_pop();
  quiet := 0;
end;

-- The port sees a code or CRC-8 error and drops the message.
rule "return message lost"
  rcount > 0
==>
begin
  ret_pop();
  quiet := 0;
end;

-- Code-error burst or comma loss on the return pair alone. While a FLUSH
-- awaits its answer the port only realigns, so the fault is not seen here.
rule "return pair fault"
  pst = P_SYNC0 | pst = P_SYNC1 | pst = P_RUN
==>
begin
  port_sync_loss();
  quiet := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "MAC buffer within its size"
  mac_used() + (txbusy ? txsize : 0) <= BUF;

invariant "credits conserved"
  FLUSH_MODE = 1 & (pst = P_SYNC0 | pst = P_SYNC1 | pst = P_RUN) & mopen & !merr
  & msession = psession
  ->
  credits + flight_units(psession) + mac_used() + (txbusy ? txsize : 0)
    + unreported() = BUF;

invariant "filed copies of one session"
  forall i: 0..BUF-1 do
    filed[i].valid -> (mopen & filed[i].session = msession)
  end;

liveness "port can run with its whole buffer"
  progress();

cover "MAC buffer full when the port loses sync"
  pst = P_LOST & mac_used() = BUF;

cover "FLUSH_ACK while a copy is on the PON"
  rcount > 0 & ret[0].kind = R_ACK & ret[0].absolute < BUF;

cover "copies of two frames filed"
  filed[0].valid & filed[1].valid & filed[0].frame != filed[1].frame;

cover "port running after a second flush"
  pst = P_RUN & psession = 2;

cover "stale FLUSH_ACK before a restarted port"
  pst = P_FLUSH & rcount > 0 & ret[0].kind = R_ACK & ret[0].session != psession;
