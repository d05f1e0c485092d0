-- ============================================================================
-- request.m : request protocol of one cache unit, two lines
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  NREQ   : 1;     -- request channel places
  NENT   : 2;     -- accesses held for the unit
  NMERGE : 2;     -- READs in one access
  NRSP   : 2;     -- response channel places
  NREC   : 2;     -- fill records
  NRING  : 2;     -- retained victims
  NFILL  : 1;     -- FILLs held by the capacity side
  NOUT   : 2;     -- requester ids
  MAXW   : 2;     -- writes made by the requesters
  NRESET : 1;     -- noc_rst_n pulses
  NGEN   : 3;     -- generations of one fill record

  -- A FILL names its record's generation as well as its number. Set to false
  -- to check the fill records as first written (record number only).
  RECORD_GEN : true;

  -- Lets the request port rise before the retained victims are handed to the
  -- egress. Set to true only to reproduce the counterexample.
  EARLY_READY : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  line_t : 0..1;
  val_t  : 0..MAXW;
  rec_t  : 0..NREC-1;
  gen_t  : 0..NGEN-1;
  id_t   : 0..NOUT-1;
  rop_t  : enum { READ, WFULL, WPART, FILL };
  sop_t  : enum { DATA, MISS, WMISS, VICTIM };
  phase_t : enum { RUN, FLUSH, RESEND };

  req_t : record
    op   : rop_t;
    line : line_t;
    val  : val_t;
    rec  : rec_t;
    gen  : gen_t;
    id   : id_t;
  end;

  rsp_t : record
    op   : sop_t;
    line : line_t;
    val  : val_t;
    rec  : rec_t;
    gen  : gen_t;
    id   : id_t;
    exp  : val_t;
  end;

  access_t : record
    op     : rop_t;
    line   : line_t;
    val    : val_t;
    rec    : rec_t;
    gen    : gen_t;
    n      : 1..NMERGE;
    id     : array [0..NMERGE-1] of id_t;
    issued : boolean;
  end;

  unit_t : record
    valid : boolean;
    dirty : boolean;
    tag   : line_t;
    data  : val_t;
  end;

  record_t : record
    live : boolean;
    line : line_t;
    gen  : gen_t;
  end;

  victim_t : record
    line : line_t;
    val  : val_t;
  end;

  fill_t : record
    line : line_t;
    val  : val_t;
    rec  : rec_t;
    gen  : gen_t;
  end;

  out_t : record
    busy : boolean;
    op   : rop_t;
    line : line_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  rq      : array [0..NREQ-1] of req_t;
  nrq     : 0..NREQ;
  acc     : array [0..NENT-1] of access_t;
  nacc    : 0..NENT;
  unit    : unit_t;
  recs    : array [rec_t] of record_t;
  recptr  : rec_t;
  ring    : array [0..NRING-1] of victim_t;
  nring   : 0..NRING;
  npushed : 0..NRING;
  credit  : boolean;
  rs      : array [0..NRSP-1] of rsp_t;
  nrs     : 0..NRSP;
  reports : 0..NRING;
  phase   : phase_t;
  resets  : 0..NRESET;

  mem     : array [line_t] of val_t;
  fills   : array [0..NFILL-1] of fill_t;
  nfill   : 0..NFILL;
  out     : array [id_t] of out_t;
  writes  : 0..MAXW;

  -- newest value of each line in arrival order
  ref     : array [line_t] of val_t;

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------
procedure pop_rq();
begin
  for i := 0 to NREQ-1 do
    if i < NREQ-1 then
      rq[i] := rq[i+1];
    endif;
  endfor;
  undefine rq[NREQ-1];
  nrq := nrq - 1;
end;

procedure pop_acc();
begin
  for i := 0 to NENT-2 do
    acc[i] := acc[i+1];
  endfor;
  undefine acc[NENT-1];
  nacc := nacc - 1;
end;

procedure pop_rs();
begin
  for i := 0 to NRSP-2 do
    rs[i] := rs[i+1];
  endfor;
  undefine rs[NRSP-1];
  nrs := nrs - 1;
end;

procedure pop_fill(k : 0..NFILL-1);
begin
  for i := 0 to NFILL-1 do
    if i >= k & i < NFILL-1 then
      fills[i] := fills[i+1];
    endif;
  endfor;
  undefine fills[NFILL-1];
  nfill := nfill - 1;
end;

procedure push_rs(op : sop_t; line : line_t; val : val_t; rec : rec_t; id : id_t);
begin
  assert nrs < NRSP "response channel overflow";
  undefine rs[nrs];
  rs[nrs].op := op;
  rs[nrs].line := line;
  if op = DATA | op = VICTIM then
    rs[nrs].val := val;
  endif;
  if op = MISS | op = WMISS then
    rs[nrs].rec := rec;
    if RECORD_GEN then
      rs[nrs].gen := recs[rec].gen;
    endif;
  endif;
  if op != VICTIM then
    rs[nrs].id := id;
  endif;
  if op = MISS then
    rs[nrs].exp := ref[line];
  endif;
  nrs := nrs + 1;
end;

procedure push_rq(op : rop_t; line : line_t; val : val_t; rec : rec_t; gen : gen_t; id : id_t);
begin
  undefine rq[nrq];
  rq[nrq].op := op;
  rq[nrq].line := line;
  if op != READ then
    rq[nrq].val := val;
  endif;
  if op = FILL then
    rq[nrq].rec := rec;
    if RECORD_GEN then
      rq[nrq].gen := gen;
    endif;
  endif;
  if op = READ | op = WPART then
    rq[nrq].id := id;
  endif;
  nrq := nrq + 1;
end;

-- ----------------------------------------------------------------------------
-- Controller actions
-- ----------------------------------------------------------------------------
function held(line : line_t) : boolean;
begin
  if mem[line] = ref[line] then
    return true;
  endif;
  for i := 0 to NRING-1 do
    if i < nring then
      if ring[i].line = line & ring[i].val = ref[line] then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure clear_records(line : line_t);
begin
  for r : rec_t do
    if recs[r].live & recs[r].line = line then
      recs[r].live := false;
    endif;
  endfor;
end;

function new_record(line : line_t) : rec_t;
var r : rec_t;
begin
  r := recptr;
  recs[r].live := true;
  recs[r].line := line;
  if RECORD_GEN then
    recs[r].gen := (recs[r].gen + 1) % NGEN;
  endif;
  recptr := (recptr + 1) % NREC;
  return r;
end;

procedure evict_and_install(line : line_t; val : val_t; dirty : boolean);
begin
  if unit.valid & unit.dirty & unit.tag != line then
    assert nring < NRING "victim without a credit";
    ring[nring].line := unit.tag;
    ring[nring].val := unit.data;
    nring := nring + 1;
    push_rs(VICTIM, unit.tag, unit.data, 0, 0);
    npushed := npushed + 1;
  endif;
  unit.valid := true;
  unit.dirty := dirty;
  unit.tag := line;
  unit.data := val;
end;

-- Room needed in the response channel by the unit's oldest access
function rsp_need(a : access_t) : 0..NMERGE;
var hit : boolean;
begin
  hit := unit.valid & unit.tag = a.line;
  switch a.op
  case READ:
    return a.n;
  case WPART:
    if hit then return 0; else return 1; endif;
  else
    if unit.valid & unit.dirty & !hit then return 1; else return 0; endif;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Requesters and the capacity side
-- ----------------------------------------------------------------------------
function running() : boolean;
begin
  return phase = RUN | (EARLY_READY & phase = RESEND);
end;

function port_ready() : boolean;
begin
  return nrq < NREQ & running();
end;

ruleset l : line_t; i : id_t do
  rule "send READ"
    port_ready() & !out[i].busy & forall j : id_t do j < i -> out[j].busy endforall
  ==>
  begin
    out[i].busy := true;
    out[i].op := READ;
    out[i].line := l;
    push_rq(READ, l, 0, 0, 0, i);
  endrule;

  rule "send partial WRITE"
    port_ready() & writes < MAXW & !out[i].busy & forall j : id_t do j < i -> out[j].busy endforall
  ==>
  begin
    writes := writes + 1;
    out[i].busy := true;
    out[i].op := WPART;
    out[i].line := l;
    push_rq(WPART, l, writes, 0, 0, i);
  endrule;
endruleset;

ruleset l : line_t do
  rule "send full WRITE"
    port_ready() & writes < MAXW
  ==>
  begin
    writes := writes + 1;
    push_rq(WFULL, l, writes, 0, 0, 0);
  endrule;
endruleset;

ruleset k : 0..NFILL-1 do
  rule "send FILL"
    port_ready() & k < nfill
  ==>
  begin
    push_rq(FILL, fills[k].line, fills[k].val, fills[k].rec, fills[k].gen, 0);
    pop_fill(k);
  endrule;
endruleset;

-- A message that the receiver does not expect is an error
procedure check_expected(m : rsp_t);
begin
  if m.op != VICTIM then
    if !out[m.id].busy then
      error "response for an id with nothing outstanding";
    endif;
    if out[m.id].line != m.line then
      error "response for the wrong line";
    endif;
    if (m.op = DATA | m.op = MISS) & out[m.id].op != READ then
      error "read response for a write";
    endif;
    if m.op = WMISS & out[m.id].op != WPART then
      error "write miss for a read";
    endif;
  endif;
end;

ruleset take_fill : boolean do
  rule "receive response"
    nrs > 0 & (take_fill -> (rs[0].op = MISS | rs[0].op = WMISS) & nfill < NFILL)
  ==>
  var m : rsp_t;
  begin
    m := rs[0];
    pop_rs();
    check_expected(m);

    -- a later notice with the same record makes a held FILL stale
    if m.op = MISS | m.op = WMISS then
      for k := NFILL-1 to 0 by -1 do
        if k < nfill then
          if fills[k].rec = m.rec then
            pop_fill(k);
          endif;
        endif;
      endfor;
    endif;
    switch m.op
    case DATA:
      undefine out[m.id];
      out[m.id].busy := false;
    case MISS:
      if mem[m.line] != m.exp then
        error "MISS answered from capacity memory with old data";
      endif;
      undefine out[m.id];
      out[m.id].busy := false;
    case WMISS:
      undefine out[m.id];
      out[m.id].busy := false;
    case VICTIM:
      mem[m.line] := m.val;
      assert reports < NRING "victim report overflow";
      reports := reports + 1;
    endswitch;
    if take_fill then
      fills[nfill].line := m.line;
      fills[nfill].val := mem[m.line];
      fills[nfill].rec := m.rec;
      if RECORD_GEN then
        fills[nfill].gen := m.gen;
      endif;
      nfill := nfill + 1;
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Controller: arrival, issue, completion
-- ----------------------------------------------------------------------------
rule "accept request"
  nrq > 0 & running()
==>
var m : req_t;
var merged : boolean;
begin
  m := rq[0];
  merged := false;
  if m.op = READ & nacc > 0 then
    if acc[nacc-1].op = READ & acc[nacc-1].line = m.line & !acc[nacc-1].issued & acc[nacc-1].n < NMERGE then
      acc[nacc-1].id[acc[nacc-1].n] := m.id;
      acc[nacc-1].n := acc[nacc-1].n + 1;
      merged := true;
    endif;
  endif;
  if !merged then
    if nacc < NENT then
      undefine acc[nacc];
      acc[nacc].op := m.op;
      acc[nacc].line := m.line;
      if m.op != READ then acc[nacc].val := m.val; endif;
      if m.op = FILL then
        acc[nacc].rec := m.rec;
        if RECORD_GEN then acc[nacc].gen := m.gen; endif;
      endif;
      acc[nacc].n := 1;
      if m.op = READ | m.op = WPART then acc[nacc].id[0] := m.id; endif;
      acc[nacc].issued := false;
      nacc := nacc + 1;
      merged := true;
    endif;
  endif;
  if merged then
    pop_rq();
  endif;
endrule;

rule "issue DRAM read"
  running() & nacc > 0 & !acc[0].issued & (acc[0].op != READ -> !credit & nring < NRING)
==>
begin
  acc[0].issued := true;
  if acc[0].op != READ then
    credit := true;
  endif;
endrule;

rule "complete access"
  running() & nacc > 0 & acc[0].issued & nrs + rsp_need(acc[0]) <= NRSP
==>
var a : access_t;
var hit : boolean;
var r : rec_t;
begin
  a := acc[0];
  hit := unit.valid & unit.tag = a.line;
  switch a.op
  case READ:
    if hit then
      if unit.data != ref[a.line] then
        error "DATA with old data";
      endif;
      for j := 0 to NMERGE-1 do
        if j < a.n then push_rs(DATA, a.line, unit.data, 0, a.id[j]); endif;
      endfor;
    else
      r := new_record(a.line);
      for j := 0 to NMERGE-1 do
        if j < a.n then push_rs(MISS, a.line, 0, r, a.id[j]); endif;
      endfor;
    endif;
  case WFULL:
    ref[a.line] := a.val;
    clear_records(a.line);
    if hit then
      unit.data := a.val;
      unit.dirty := true;
    else
      evict_and_install(a.line, a.val, true);
    endif;
  case WPART:
    if hit then
      ref[a.line] := a.val;
      clear_records(a.line);
      unit.data := a.val;
      unit.dirty := true;
      undefine out[a.id[0]];
      out[a.id[0]].busy := false;
    else
      r := new_record(a.line);
      push_rs(WMISS, a.line, 0, r, a.id[0]);
    endif;
  case FILL:
    if recs[a.rec].live & recs[a.rec].line = a.line & (RECORD_GEN -> recs[a.rec].gen = a.gen) then
      recs[a.rec].live := false;
      if !hit then
        if a.val != ref[a.line] then
          error "FILL installs old data";
        endif;
        evict_and_install(a.line, a.val, false);
      endif;
    endif;
  endswitch;
  if a.op != READ then
    credit := false;
  endif;
  pop_acc();
endrule;

rule "victim report"
  reports > 0
==>
begin
  assert nring > 0 & npushed > 0 "report without a victim";
  for i := 0 to NRING-2 do
    ring[i] := ring[i+1];
  endfor;
  undefine ring[NRING-1];
  nring := nring - 1;
  npushed := npushed - 1;
  reports := reports - 1;
endrule;

-- ----------------------------------------------------------------------------
-- noc_rst_n
-- ----------------------------------------------------------------------------
rule "noc reset"
  resets < NRESET & phase = RUN
==>
begin
  resets := resets + 1;

  -- router port and noc side
  for i := 0 to NREQ-1 do undefine rq[i]; endfor;
  nrq := 0;
  for i := 0 to NRSP-1 do undefine rs[i]; endfor;
  nrs := 0;
  reports := 0;
  for i : id_t do
    undefine out[i];
    out[i].busy := false;
  endfor;

  -- queued accesses are dropped, an issued one finishes
  if nacc > 0 then
    if acc[0].issued then
      for i := 1 to NENT-1 do undefine acc[i]; endfor;
      nacc := 1;
    else
      for i := 0 to NENT-1 do undefine acc[i]; endfor;
      nacc := 0;
    endif;
  endif;
  phase := FLUSH;
endrule;

-- An issued read-modify-write writes the unit back as read, a READ sends nothing
rule "flush issued access"
  phase = FLUSH & nacc > 0
==>
begin
  if acc[0].op != READ then
    credit := false;
  endif;
  pop_acc();
endrule;

rule "start resend"
  phase = FLUSH & nacc = 0
==>
begin
  npushed := 0;
  phase := RESEND;
endrule;

rule "resend victim"
  phase = RESEND & npushed < nring & nrs < NRSP
==>
begin
  push_rs(VICTIM, ring[npushed].line, ring[npushed].val, 0, 0);
  npushed := npushed + 1;
endrule;

rule "request port ready"
  phase = RESEND & npushed = nring
==>
begin
  phase := RUN;
endrule;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------
startstate
begin
  nrq := 0;
  nacc := 0;
  unit.valid := false;
  unit.dirty := false;
  unit.tag := 0;
  unit.data := 0;
  for r : rec_t do
    recs[r].live := false;
    recs[r].line := 0;
    recs[r].gen := 0;
  endfor;
  recptr := 0;
  nring := 0;
  npushed := 0;
  credit := false;
  nrs := 0;
  reports := 0;
  phase := RUN;
  resets := 0;
  for l : line_t do
    mem[l] := 0;
    ref[l] := 0;
  endfor;
  nfill := 0;
  for i : id_t do
    out[i].busy := false;
  endfor;
  writes := 0;
endstartstate;

invariant "dirty data is held"
  forall l : line_t do
    (unit.valid & unit.tag = l & unit.dirty) | held(l)
  endforall;

invariant "the unit holds the newest data"
  unit.valid -> unit.data = ref[unit.tag];

invariant "retained victims are ordered"
  npushed <= nring;
