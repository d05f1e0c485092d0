-- ============================================================================
-- pipeline.m : miss-status file, bank queue and read-modify-write pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  NENT   : 3;     -- miss-status entries
  NMERGE : 2;     -- READs in one entry
  NBQ    : 2;     -- bank queue depth (one bank)
  NSLOT  : 2;     -- response slots
  NWB    : 1;     -- write-back buffer entries
  NVC    : 1;     -- victim credits
  NHDR   : 4;     -- response headers queued towards the egress
  HITMAX : 1;     -- younger row hits that may pass a request
  RL     : 1;     -- cycles from RD issue to read stage 0
  NSTAGE : 7;     -- read stages 0 to 6
  MAXW   : 2;     -- writes made by the requesters
  MAXREQ : 5;     -- requests in one run
  MAXREF : 1;     -- refresh intervals in one run

  -- A request linked behind an entry that completes in the same cycle
  -- becomes head. Set to false to reproduce the deadlock.
  LINK_BYPASS : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  line_t  : 0..2;          -- lines 0 and 1 share unit 0 (row 0), line 2 is unit 1 (row 1)
  unit_t  : 0..1;
  row_t   : 0..1;
  val_t   : 0..MAXW;
  ent_t   : 0..NENT-1;
  link_t  : 0..NENT;       -- NENT is no successor
  slot_t  : 0..NSLOT-1;
  op_t    : enum { READ, WFULL, WPART };
  hop_t   : enum { DATA, MISS, WMISS, VICTIM };
  open_t  : enum { CLOSED, OPEN0, OPEN1 };

  line_state_t : record
    valid : boolean;
    dirty : boolean;
    tag   : line_t;
    data  : val_t;
  end;

  entry_t : record
    valid  : boolean;
    op     : op_t;
    line   : line_t;
    val    : val_t;
    nids   : 1..NMERGE;
    issued : boolean;
    queued : boolean;
    head   : boolean;
    next   : link_t;
    rank   : 0..NENT-1;    -- ghost: older entries of the same unit
  end;

  stage_req_t : record
    valid : boolean;
    op    : op_t;
    line  : line_t;
    val   : val_t;
    match : array [ent_t] of boolean;
  end;

  bq_entry_t : record
    entry  : ent_t;
    row    : row_t;
    rmw    : boolean;
    passed : 0..HITMAX;
  end;

  burst_t : record
    valid : boolean;
    entry : ent_t;
    unit  : unit_t;
    slot  : slot_t;
    rmw   : boolean;
    raw   : line_state_t;
  end;

  hdr_t : record
    op    : hop_t;
    line  : line_t;
    val   : val_t;
    exp   : val_t;         -- ghost: newest value when decided
    slot  : slot_t;
    last  : boolean;       -- last use of the slot
    order : boolean;       -- ghost: per-unit response parity
  end;

  pending_hdr_t : record
    n    : 0..NMERGE;
    hdr  : array [0..NMERGE-1] of hdr_t;
    entry : ent_t;
    read : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  ent      : array [ent_t] of entry_t;
  s1       : stage_req_t;
  s2       : stage_req_t;
  bq       : array [0..NBQ-1] of bq_entry_t;
  nbq      : 0..NBQ;

  bank     : open_t;
  wpend    : boolean;
  colwait  : boolean;      -- tCCD
  actwait  : boolean;      -- tRCD
  refpend  : boolean;

  slotuse  : array [slot_t] of 0..NMERGE;   -- 0 free
  slotres  : array [slot_t] of boolean;
  vcredit  : 0..NVC;
  wbres    : 0..NWB;
  wbfull   : boolean;
  wb       : record entry : ent_t; unit : unit_t; data : line_state_t; end;

  pipe     : array [0..RL+NSTAGE-1] of burst_t;
  pend     : pending_hdr_t;                     -- headers of the burst at stage 5
  hq       : array [0..NHDR-1] of hdr_t;
  nhq      : 0..NHDR;
  hres     : 0..NHDR;                           -- header places reserved by bursts

  dram     : array [unit_t] of line_state_t;
  mem      : array [line_t] of val_t;
  ref      : array [line_t] of val_t;
  writes   : 0..MAXW;
  reqs     : 0..MAXREQ;
  refs     : 0..MAXREF;
  uorder   : array [unit_t] of boolean;
  rorder   : array [unit_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function unit_of(l : line_t) : unit_t;
begin
  if l = 2 then return 1; else return 0; endif;
end;

function free_slot() : 0..NSLOT;
begin
  for s : slot_t do
    if slotuse[s] = 0 & !slotres[s] then return s; endif;
  endfor;
  return NSLOT;
end;

function free_entry(e : array [ent_t] of entry_t) : link_t;
begin
  for k : ent_t do
    if !e[k].valid then return k; endif;
  endfor;
  return NENT;
end;

-- newest entry of the request's unit among the matches
function tail_of(e : array [ent_t] of entry_t; m : array [ent_t] of boolean) : link_t;
begin
  for k : ent_t do
    if m[k] & e[k].valid & e[k].next = NENT then return k; endif;
  endfor;
  return NENT;
end;

function needs_entry(e : array [ent_t] of entry_t; r : stage_req_t) : boolean;
var t : link_t;
begin
  t := tail_of(e, r.match);
  if r.op = READ & t != NENT then
    if e[t].op = READ & e[t].line = r.line & !e[t].issued & e[t].nids < NMERGE then
      return false;
    endif;
  endif;
  return true;
end;

procedure push_hdr(h : hdr_t);
begin
  assert nhq < NHDR "header queue overflow";
  hq[nhq] := h;
  nhq := nhq + 1;
end;

-- ----------------------------------------------------------------------------
-- One ctl_clk cycle
-- ----------------------------------------------------------------------------
ruleset req : 0..5; egress_ready : boolean; refresh_due : boolean do
rule "cycle"
  (req = 3 | req = 4 | req = 5 -> writes < MAXW) & (req != 0 -> reqs < MAXREQ & !s1.valid) &
  (refresh_due -> !refpend & refs < MAXREF)
==>
var e0       : array [ent_t] of entry_t;
var done     : array [ent_t] of boolean;
var rd_iss   : link_t;
var col_busy : boolean;
var row_busy : boolean;
var h        : hdr_t;
var b        : burst_t;
var r        : line_state_t;
var t        : link_t;
var k        : link_t;
var s        : 0..NSLOT;
var hit      : boolean;
var pick     : 0..NBQ;
var s1_moves : boolean;
var s2_moves : boolean;
var alloc    : link_t;
var u        : unit_t;
begin
  e0 := ent;
  for j : ent_t do done[j] := false; endfor;
  rd_iss := NENT;

  -- egress
  if egress_ready & nhq > 0 then
    h := hq[0];
    for j := 0 to NHDR-2 do hq[j] := hq[j+1]; endfor;
    undefine hq[NHDR-1];
    nhq := nhq - 1;
    u := unit_of(h.line);
    if h.order != rorder[u] then
      error "responses of one unit out of order";
    endif;
    rorder[u] := !rorder[u];
    switch h.op
    case DATA:
      if h.val != h.exp then error "DATA with old data"; endif;
      slotuse[h.slot] := slotuse[h.slot] - 1;
      assert (slotuse[h.slot] = 0) = h.last "slot freed early or late";
    case MISS:
      if mem[h.line] != h.exp then error "MISS answered from capacity memory with old data"; endif;
    case WMISS:
    case VICTIM:
      mem[h.line] := h.val;
      slotuse[h.slot] := 0;
      vcredit := vcredit + 1;
    endswitch;
  endif;

  -- read stage 5: headers leave one a cycle, then the READ entry completes
  if pend.n > 0 & nhq < NHDR then
    push_hdr(pend.hdr[0]);
    assert hres > 0 "header place not reserved";
    hres := hres - 1;
    for j := 0 to NMERGE-2 do pend.hdr[j] := pend.hdr[j+1]; endfor;
    undefine pend.hdr[NMERGE-1];
    pend.n := pend.n - 1;
    if pend.n = 0 then
      if pend.read then done[pend.entry] := true; endif;
      undefine pend;
      pend.n := 0;
    endif;
  endif;

  -- scheduler: column channel, write-backs first
  col_busy := colwait;
  colwait := false;
  if !col_busy & wbfull then
    dram[wb.unit] := wb.data;
    done[wb.entry] := true;
    wpend := false;
    wbfull := false;
    wbres := wbres - 1;
    undefine wb;
    col_busy := true;
    colwait := true;
  endif;

  -- read stage 6: unit in the write-back buffer
  b := pipe[RL+6];
  if b.valid & b.rmw then
    assert !wbfull "write-back buffer overrun";
    wbfull := true;
    wb.entry := b.entry;
    wb.unit := b.unit;
    wb.data := b.raw;
  endif;

  -- read stage 4: merge and victim select on the unit as read
  b := pipe[RL+4];
  if b.valid then
    if pend.n > 0 then
      error "header queue of the merge stage still busy";
    endif;
    if e0[b.entry].rank != 0 then
      error "access decided ahead of an older one of its unit";
    endif;
    r := b.raw;
    if r.valid & r.data != ref[r.tag] then
      error "unit read with old data";
    endif;
    hit := r.valid & r.tag = e0[b.entry].line;
    undefine pend;
    pend.n := 0;
    pend.entry := b.entry;
    pend.read := !b.rmw;
    u := b.unit;
    switch e0[b.entry].op
    case READ:
      for j := 0 to NMERGE-1 do
        if j < e0[b.entry].nids then
          undefine h;
          h.line := e0[b.entry].line;
          h.exp := ref[e0[b.entry].line];
          h.order := uorder[u];
          uorder[u] := !uorder[u];
          if hit then
            h.op := DATA;
            h.val := r.data;
            h.slot := b.slot;
            h.last := j = e0[b.entry].nids - 1;
          else
            h.op := MISS;
          endif;
          pend.hdr[j] := h;
        endif;
      endfor;
      pend.n := e0[b.entry].nids;
      if hit then
        slotuse[b.slot] := e0[b.entry].nids;
      endif;
      slotres[b.slot] := false;
      -- unused header places go back
      hres := hres - (NMERGE - e0[b.entry].nids);
    case WFULL, WPART:
      if hit | e0[b.entry].op = WFULL then
        ref[e0[b.entry].line] := e0[b.entry].val;
        if !hit & r.valid & r.dirty then
          undefine h;
          h.op := VICTIM;
          h.line := r.tag;
          h.val := r.data;
          h.slot := b.slot;
          h.order := uorder[u];
          uorder[u] := !uorder[u];
          pend.hdr[0] := h;
          pend.n := 1;
          slotuse[b.slot] := 1;
        else
          vcredit := vcredit + 1;
        endif;
        r.valid := true;
        r.dirty := true;
        r.tag := e0[b.entry].line;
        r.data := e0[b.entry].val;
      else
        undefine h;
        h.op := WMISS;
        h.line := e0[b.entry].line;
        h.order := uorder[u];
        uorder[u] := !uorder[u];
        pend.hdr[0] := h;
        pend.n := 1;
        vcredit := vcredit + 1;
      endif;
      slotres[b.slot] := false;
      hres := hres - (NMERGE - pend.n);
    endswitch;
    if pend.n = 0 then
      undefine pend;
      pend.n := 0;
    endif;
    if b.rmw then
      pipe[RL+4].raw := r;
    endif;
  endif;

  -- read pipeline advances
  for j := RL+NSTAGE-1 to 1 by -1 do
    pipe[j] := pipe[j-1];
  endfor;
  undefine pipe[0];
  pipe[0].valid := false;

  -- scheduler: oldest row hit, unless an older request has been passed enough
  pick := NBQ;
  if !col_busy & !actwait & bank != CLOSED then
    for j := NBQ-1 to 0 by -1 do
      if j < nbq then
        if (bq[j].row = 0 & bank = OPEN0) | (bq[j].row = 1 & bank = OPEN1) then
          pick := j;
        endif;
      endif;
    endfor;
    if pick != NBQ & pick > 0 then
      if bq[0].passed = HITMAX then
        pick := NBQ;
      endif;
    endif;
  endif;
  if pick != NBQ then
    s := free_slot();
    if s = NSLOT | nhq + hres + NMERGE > NHDR then
      pick := NBQ;
    elsif bq[pick].rmw & (wbres = NWB | vcredit = 0) then
      pick := NBQ;
    endif;
  endif;
  if pick != NBQ then
    undefine b;
    b.valid := true;
    b.entry := bq[pick].entry;
    b.unit := unit_of(e0[b.entry].line);
    b.slot := s;
    b.rmw := bq[pick].rmw;
    b.raw := dram[b.unit];
    pipe[0] := b;
    slotres[s] := true;
    hres := hres + NMERGE;
    if b.rmw then
      wbres := wbres + 1;
      vcredit := vcredit - 1;
      wpend := true;
    endif;
    rd_iss := b.entry;
    if pick > 0 then
      if bq[0].passed < HITMAX then bq[0].passed := bq[0].passed + 1; endif;
    endif;
    for j := 0 to NBQ-2 do
      if j >= pick then bq[j] := bq[j+1]; endif;
    endfor;
    undefine bq[NBQ-1];
    nbq := nbq - 1;
    colwait := true;
  endif;

  -- scheduler: row channel
  row_busy := false;
  actwait := false;
  if refpend then
    if bank != CLOSED & !wpend & !col_busy & pick = NBQ then
      bank := CLOSED;
    elsif bank = CLOSED then
      refpend := false;
    endif;
    row_busy := true;
  endif;
  if !row_busy & nbq > 0 & pick = NBQ & !col_busy then
    -- the oldest request with no row hit ahead of it
    if bank = CLOSED then
      if bq[0].row = 0 then bank := OPEN0; else bank := OPEN1; endif;
      actwait := true;
    elsif !wpend & !((bq[0].row = 0 & bank = OPEN0) | (bq[0].row = 1 & bank = OPEN1)) then
      hit := false;
      for j := 1 to NBQ-1 do
        if j < nbq then
          if (bq[j].row = 0 & bank = OPEN0) | (bq[j].row = 1 & bank = OPEN1) then hit := true; endif;
        endif;
      endfor;
      if !hit | bq[0].passed = HITMAX then
        bank := CLOSED;
      endif;
    endif;
  endif;
  if refresh_due then
    refpend := true;
    refs := refs + 1;
  endif;

  -- miss-status file: push one head to the bank queue
  k := NENT;
  for j := NENT-1 to 0 by -1 do
    if e0[j].valid & e0[j].head & !e0[j].queued then k := j; endif;
  endfor;
  if k != NENT & nbq < NBQ then
    undefine bq[nbq];
    bq[nbq].entry := k;
    if unit_of(e0[k].line) = 0 then bq[nbq].row := 0; else bq[nbq].row := 1; endif;
    bq[nbq].rmw := e0[k].op != READ;
    bq[nbq].passed := 0;
    nbq := nbq + 1;
    ent[k].queued := true;
  endif;
  if rd_iss != NENT then
    ent[rd_iss].issued := true;
  endif;

  -- miss-status file stage 2: merge, or allocate and link
  s2_moves := false;
  alloc := NENT;
  if s2.valid then
    t := tail_of(e0, s2.match);
    if !needs_entry(e0, s2) then
      ent[t].nids := ent[t].nids + 1;
      s2_moves := true;
    else
      alloc := free_entry(e0);
      if alloc != NENT then
        undefine ent[alloc];
        ent[alloc].valid := true;
        ent[alloc].op := s2.op;
        ent[alloc].line := s2.line;
        if s2.op != READ then ent[alloc].val := s2.val; endif;
        ent[alloc].nids := 1;
        ent[alloc].issued := false;
        ent[alloc].queued := false;
        ent[alloc].next := NENT;
        if t = NENT then
          ent[alloc].head := true;
          ent[alloc].rank := 0;
        else
          ent[alloc].head := LINK_BYPASS & done[t];
          ent[alloc].rank := e0[t].rank + 1;
          ent[t].next := alloc;
        endif;
        s2_moves := true;
      endif;
    endif;
  endif;

  -- completions free entries and make successors head
  for j : ent_t do
    if done[j] then
      assert e0[j].valid & e0[j].head "completion of an entry that is not head";
      k := e0[j].next;
      if k != NENT then
        ent[k].head := true;
      endif;
      u := unit_of(e0[j].line);
      for i : ent_t do
        if i != j & ent[i].valid then
          if unit_of(ent[i].line) = u & ent[i].rank > 0 then
            ent[i].rank := ent[i].rank - 1;
          endif;
        endif;
      endfor;
      undefine ent[j];
      ent[j].valid := false;
    endif;
  endfor;

  -- stage 1 to stage 2, with the bypass from stage 2
  s1_moves := s1.valid & (!s2.valid | s2_moves);
  if s2_moves then
    undefine s2;
    s2.valid := false;
  endif;
  if s1_moves then
    s2 := s1;
    for j : ent_t do
      s2.match[j] := e0[j].valid & unit_of(e0[j].line) = unit_of(s1.line);
    endfor;
    if alloc != NENT then
      if unit_of(ent[alloc].line) = unit_of(s1.line) then
        s2.match[alloc] := true;
      endif;
    endif;
    undefine s1;
    s1.valid := false;
  endif;

  -- a new request enters stage 1
  if !s1.valid & req != 0 then
    undefine s1;
    s1.valid := true;
    switch req
    case 1: s1.op := READ;  s1.line := 0;
    case 2: s1.op := READ;  s1.line := 2;
    case 3: s1.op := WFULL; s1.line := 0;
    case 4: s1.op := WFULL; s1.line := 1;
    case 5: s1.op := WPART; s1.line := 0;
    endswitch;
    reqs := reqs + 1;
    if s1.op != READ then
      writes := writes + 1;
      s1.val := writes;
    endif;
  endif;
  if !s1.valid then
    undefine s1;
    s1.valid := false;
  endif;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------
function quiet() : boolean;
begin
  return !s1.valid & !s2.valid & nbq = 0 & nhq = 0 & pend.n = 0 & !wbfull &
         forall j : ent_t do !ent[j].valid endforall &
         forall j := 0 to RL+NSTAGE-1 do !pipe[j].valid endforall;
end;

procedure reset_all();
begin
  for j : ent_t do ent[j].valid := false; endfor;
  s1.valid := false;
  s2.valid := false;
  nbq := 0;
  bank := CLOSED;
  wpend := false;
  colwait := false;
  actwait := false;
  refpend := false;
  for j : slot_t do
    slotuse[j] := 0;
    slotres[j] := false;
  endfor;
  vcredit := NVC;
  wbres := 0;
  wbfull := false;
  for j := 0 to RL+NSTAGE-1 do pipe[j].valid := false; endfor;
  pend.n := 0;
  nhq := 0;
  hres := 0;
  for j : unit_t do
    dram[j].valid := false;
    dram[j].dirty := false;
    dram[j].tag := 0;
    dram[j].data := 0;
    uorder[j] := false;
    rorder[j] := false;
  endfor;
  for l : line_t do
    mem[l] := 0;
    ref[l] := 0;
  endfor;
  writes := 0;
  reqs := 0;
  refs := 0;
end;

startstate
begin
  reset_all();
endstartstate;

-- A drained run starts again, so that a state with no change is a deadlock
rule "run drained"
  quiet() & reqs = MAXREQ
==>
begin
  reset_all();
endrule;


invariant "a unit has one head"
  forall i : ent_t do forall j : ent_t do
    (i != j & ent[i].valid & ent[j].valid & ent[i].head & ent[j].head) ->
      unit_of(ent[i].line) != unit_of(ent[j].line)
  endforall endforall;

invariant "reserved header places fit"
  nhq + hres <= NHDR;

invariant "write-pending holds the row open"
  wpend -> bank != CLOSED;

invariant "no data lost when idle"
  quiet() -> forall l : line_t do
    mem[l] = ref[l] | (dram[unit_of(l)].valid & dram[unit_of(l)].tag = l & dram[unit_of(l)].data = ref[l])
  endforall;
