-- ------------------------------------------------------------------
-- qcab_messages.m      Link, port, top and mesh messages
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  PORTS           : 1;
  TAGS            : 2;
  LINES           : 2;
  CHUNKS          : 2;
  VALUES          : 2;
  REQ_CREDITS     : 2;
  CONTEXTS        : 2;
  PREQ_CREDITS    : 1;
  WLINE_CREDITS   : 2;
  MESH_RD_CREDITS : 1;
  MESH_WR_CREDITS : 1;
  WDAT_CREDITS    : 1;
  CPL_LINES       : 2;
  CPL_ACKS        : 1;
  MESH_SLOTS      : MESH_RD_CREDITS + MESH_WR_CREDITS;
  CPL_SLOTS       : CPL_LINES + CPL_ACKS;
  WDAT_SLOTS      : 2 * MESH_WR_CREDITS;

-- ------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------

type
  Port     : 0..PORTS-1;
  Tag      : scalarset(TAGS);
  Line     : 0..LINES-1;
  Half     : 0..1;
  Chunk    : 0..CHUNKS-1;
  Value    : 0..VALUES-1;
  Context  : 0..CONTEXTS-1;
  Op       : enum { READ, WRITE };
  TagState : enum { FREE, OUTSTANDING, LOST };

  -- A two-line request always starts at line 0, so it covers lines 0 and 1.
  Request : record
    op    : Op;
    tag   : Tag;
    two   : boolean;
    line  : Line;
  end;

  LinkTag : record
    state      : TagState;
    op         : Op;
    two        : boolean;
    line       : Line;
    value      : array [Half] of Value;
    credited   : array [Half] of boolean;
    sent       : array [Half] of array [Chunk] of boolean;
    expect     : array [Half] of Value;
    any_value  : array [Half] of boolean;
  end;

  Link : record
    tags        : array [Tag] of LinkTag;
    order       : array [0..TAGS-1] of Tag;
    count       : 0..TAGS;
    req_credits : 0..REQ_CREDITS;
    wd_credits  : 0..CONTEXTS;
    last_write  : array [Line] of Value;
    unknown     : array [Line] of boolean;
  end;

  MergeContext : record
    valid : boolean;
    tag   : Tag;
    half  : Half;
    got   : array [Chunk] of boolean;
    value : Value;
  end;

  Beat : record
    kind  : Op;
    tag   : Tag;
    half  : Half;
    two   : boolean;
    value : Value;
  end;

  SecondLine : record
    valid : boolean;
    tag   : Tag;
    value : Value;
  end;

  Partition : record
    ready         : boolean;
    link_reset    : boolean;
    flushing      : boolean;
    req_return    : 0..REQ_CREDITS;
    wd_return     : 0..CONTEXTS;
    queue         : array [0..REQ_CREDITS-1] of Request;
    queued        : 0..REQ_CREDITS;
    contexts      : array [Context] of MergeContext;
    second        : SecondLine;
    preq_credits  : 0..PREQ_CREDITS;
    wline_credits : 0..WLINE_CREDITS;
    outstanding   : 0..TAGS;
    cpl           : array [0..CPL_SLOTS-1] of Beat;
    cpl_count     : 0..CPL_SLOTS;
  end;

  WriteLine : record
    tag   : Tag;
    half  : Half;
    value : Value;
  end;

  OrderEntry : record
    valid : boolean;
    op    : Op;
    two   : boolean;
    got   : array [Half] of boolean;
    sent  : array [Half] of boolean;
    bank  : Half;
  end;

  RobLine : record
    valid : boolean;
    value : Value;
  end;

  TopPort : record
    requests         : array [0..PREQ_CREDITS-1] of Request;
    request_count    : 0..PREQ_CREDITS;
    lines            : array [0..WLINE_CREDITS-1] of WriteLine;
    line_count       : 0..WLINE_CREDITS;
    table            : array [Tag] of OrderEntry;
    stream           : array [0..TAGS-1] of Tag;
    stream_count     : 0..TAGS;
    rob              : array [Tag] of array [Half] of RobLine;
    cpl_line_credits : 0..CPL_LINES;
    cpl_ack_credits  : 0..CPL_ACKS;
  end;

  WdatSlot : record
    port : Port;
    tag  : Tag;
    half : Half;
  end;

  MeshRequest : record
    port  : Port;
    op    : Op;
    tag   : Tag;
    two   : boolean;
    line  : Line;
    data  : array [Half] of boolean;
    value : array [Half] of Value;
    done  : array [Half] of boolean;
  end;

  MeshResponse : record
    valid : boolean;
    kind  : Op;
    value : Value;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  links          : array [Port] of Link;
  parts          : array [Port] of Partition;
  tops           : array [Port] of TopPort;
  rd_credits     : 0..MESH_RD_CREDITS;
  wr_credits     : 0..MESH_WR_CREDITS;
  wdat_credits   : 0..WDAT_CREDITS;
  wdat_order     : array [0..WDAT_SLOTS-1] of WdatSlot;
  wdat_count     : 0..WDAT_SLOTS;
  mesh           : array [0..MESH_SLOTS-1] of MeshRequest;
  mesh_count     : 0..MESH_SLOTS;
  responses      : array [Port] of array [Tag] of array [Half] of MeshResponse;
  memory         : array [Line] of Value;
  cclk_reset     : boolean;
  quiet          : boolean;

-- ------------------------------------------------------------------
-- Functions
-- ------------------------------------------------------------------

function line_of(line : Line; half : Half) : Line;
begin
  return line + half;
end;

function lines_of(two : boolean) : 1..2;
begin
  if two then return 2; else return 1; end;
end;

function last_half(two : boolean) : Half;
begin
  if two then return 1; else return 0; end;
end;

function write_queued(p : Port; t : Tag) : boolean;
begin
  for i : 0..REQ_CREDITS-1 do
    if i < parts[p].queued & parts[p].queue[i].tag = t & parts[p].queue[i].op = WRITE then
      return true;
    end;
  end;
  return false;
end;

function queued_request(p : Port; t : Tag) : 0..REQ_CREDITS;
begin
  for i : 0..REQ_CREDITS-1 do
    if i < parts[p].queued & parts[p].queue[i].tag = t then
      return i;
    end;
  end;
  return REQ_CREDITS;
end;

function held_wd_credits(p : Port) : 0..2*TAGS;
var n : 0..2*TAGS;
begin
  n := 0;
  for t : Tag do
    if links[p].tags[t].state = OUTSTANDING & links[p].tags[t].op = WRITE & write_queued(p, t) then
      for h : Half do
        if h <= last_half(links[p].tags[t].two) then
          if links[p].tags[t].credited[h] then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

function line_complete(p : Port; t : Tag; h : Half) : boolean;
begin
  for x : Context do
    if parts[p].contexts[x].valid & parts[p].contexts[x].tag = t & parts[p].contexts[x].half = h then
      return forall c : Chunk do parts[p].contexts[x].got[c] endforall;
    end;
  end;
  return false;
end;

function context_value(p : Port; t : Tag; h : Half) : Value;
begin
  for x : Context do
    if parts[p].contexts[x].valid & parts[p].contexts[x].tag = t & parts[p].contexts[x].half = h then
      return parts[p].contexts[x].value;
    end;
  end;
  error "no context for an issued line";
end;

function line_count_of(p : Port) : 0..CPL_SLOTS;
var n : 0..CPL_SLOTS;
begin
  n := 0;
  for i : 0..CPL_SLOTS-1 do
    if i < parts[p].cpl_count & parts[p].cpl[i].kind = READ then n := n + 1; end;
  end;
  return n;
end;

function mesh_requests(o : Op) : 0..MESH_SLOTS;
var n : 0..MESH_SLOTS;
begin
  n := 0;
  for i : 0..MESH_SLOTS-1 do
    if i < mesh_count & mesh[i].op = o then n := n + 1; end;
  end;
  return n;
end;

function mesh_lines() : 0..2*MESH_SLOTS;
var n : 0..2*MESH_SLOTS;
begin
  n := 0;
  for i : 0..MESH_SLOTS-1 do
    for h : Half do
      if i < mesh_count & mesh[i].op = WRITE & mesh[i].data[h] & !mesh[i].done[h] then n := n + 1; end;
    end;
  end;
  return n;
end;

function link_idle(p : Port) : boolean;
begin
  return parts[p].ready
       & links[p].count = 0
       & links[p].req_credits = REQ_CREDITS
       & links[p].wd_credits = CONTEXTS;
end;

-- ------------------------------------------------------------------
-- Link side
-- ------------------------------------------------------------------

procedure link_response(p : Port; b : Beat; second : Value);
begin
  alias l : links[p] do
    assert l.count > 0 "response with nothing outstanding";
    assert l.order[0] = b.tag "response out of stream order";
    alias e : l.tags[b.tag] do
      assert e.state = OUTSTANDING "response for a tag that is not outstanding";
      assert e.op = b.kind & e.two = b.two "response of the wrong kind";
      if e.op = READ then
        assert e.any_value[0] | e.expect[0] = b.value "read returned stale data";
        if e.two then
          assert e.any_value[1] | e.expect[1] = second "read returned stale data";
        end;
      end;
      e.state := FREE;
      undefine e.op;
      undefine e.two;
      undefine e.line;
      undefine e.value;
      undefine e.credited;
      undefine e.sent;
      undefine e.expect;
      undefine e.any_value;
    end;
    for i : 0..TAGS-1 do
      if i + 1 < l.count then l.order[i] := l.order[i+1]; else undefine l.order[i]; end;
    end;
    undefine l.order[TAGS-1];
    l.count := l.count - 1;
  end;
end;

-- The link layer treats every outstanding request as lost and keeps its tags until ready rises.
procedure link_down(p : Port);
begin
  alias l : links[p] do
    for t : Tag do
      if l.tags[t].state = OUTSTANDING then
        if l.tags[t].op = WRITE then
          for h : Half do
            if h <= last_half(l.tags[t].two) then
              l.unknown[line_of(l.tags[t].line, h)] := true;
            end;
          end;
        end;
        l.tags[t].state := LOST;
        undefine l.tags[t].op;
        undefine l.tags[t].two;
        undefine l.tags[t].line;
        undefine l.tags[t].value;
        undefine l.tags[t].credited;
        undefine l.tags[t].sent;
        undefine l.tags[t].expect;
        undefine l.tags[t].any_value;
      end;
    end;
    undefine l.order;
    l.count := 0;
    l.req_credits := 0;
    l.wd_credits := 0;
  end;
  parts[p].ready := false;
  parts[p].req_return := 0;
  parts[p].wd_return := 0;
end;

-- ------------------------------------------------------------------
-- Partition
-- ------------------------------------------------------------------

procedure port_request(p : Port; r : Request);
begin
  alias q : parts[p] do
    assert q.ready "request while the port is not ready";
    assert q.queued < REQ_CREDITS "request queue overflow";
    assert queued_request(p, r.tag) = REQ_CREDITS "tag already in the request queue";
    q.queue[q.queued] := r;
    q.queued := q.queued + 1;
  end;
end;

-- Every named chunk of a line is written, so a correct link layer causes no drop.
procedure port_data(p : Port; t : Tag; h : Half; c : Chunk; v : Value);
var i : 0..REQ_CREDITS;
var found : boolean;
begin
  alias q : parts[p] do
    assert q.ready "data slot while the port is not ready";
    i := queued_request(p, t);
    assert i < REQ_CREDITS "data slot dropped: no write waiting for its tag";
    assert q.queue[i].op = WRITE "data slot dropped: tag belongs to a read";
    assert h = 0 | q.queue[i].two "data slot dropped: second line of a one-line write";
    found := false;
    for x : Context do
      if !found & q.contexts[x].valid & q.contexts[x].tag = t & q.contexts[x].half = h then
        assert !q.contexts[x].got[c] "chunk sent twice";
        assert q.contexts[x].value = v "chunks of one line disagree";
        q.contexts[x].got[c] := true;
        found := true;
      end;
    end;
    for x : Context do
      if !found & !q.contexts[x].valid then
        q.contexts[x].valid := true;
        q.contexts[x].tag := t;
        q.contexts[x].half := h;
        for k : Chunk do q.contexts[x].got[k] := false; end;
        q.contexts[x].got[c] := true;
        q.contexts[x].value := v;
        found := true;
      end;
    end;
    assert found "data slot dropped: no free merge context";
  end;
end;

procedure free_context(p : Port; t : Tag; h : Half);
begin
  for x : Context do
    if parts[p].contexts[x].valid & parts[p].contexts[x].tag = t & parts[p].contexts[x].half = h then
      undefine parts[p].contexts[x];
      parts[p].contexts[x].valid := false;
    end;
  end;
end;

procedure pop_queue(p : Port);
begin
  alias q : parts[p] do
    for i : 0..REQ_CREDITS-1 do
      if i + 1 < q.queued then q.queue[i] := q.queue[i+1]; else undefine q.queue[i]; end;
    end;
    undefine q.queue[REQ_CREDITS-1];
    q.queued := q.queued - 1;
  end;
end;

procedure clear_cpl(p : Port);
begin
  alias q : parts[p] do
    for i : 0..CPL_SLOTS-1 do
      if i < q.cpl_count then
        if q.cpl[i].kind = READ then
          tops[p].cpl_line_credits := tops[p].cpl_line_credits + 1;
        else
          tops[p].cpl_ack_credits := tops[p].cpl_ack_credits + 1;
        end;
      end;
    end;
    undefine q.cpl;
    q.cpl_count := 0;
  end;
end;

procedure flush_core(p : Port);
begin
  alias q : parts[p] do
    undefine q.queue;
    q.queued := 0;
    for x : Context do
      undefine q.contexts[x];
      q.contexts[x].valid := false;
    end;
    clear_cpl(p);
    q.flushing := true;
  end;
end;

-- Completions of a flushed port are dropped and their entries handed back at once.
procedure port_completion(p : Port; b : Beat);
begin
  alias q : parts[p] do
    if q.flushing then
      if b.kind = READ then
        tops[p].cpl_line_credits := tops[p].cpl_line_credits + 1;
      else
        tops[p].cpl_ack_credits := tops[p].cpl_ack_credits + 1;
      end;
    else
      assert q.cpl_count < CPL_SLOTS "completion buffer overflow";
      q.cpl[q.cpl_count] := b;
      q.cpl_count := q.cpl_count + 1;
    end;
    if b.kind = WRITE | b.half = last_half(b.two) then
      assert q.outstanding > 0 "completion with nothing outstanding";
      q.outstanding := q.outstanding - 1;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Top
-- ------------------------------------------------------------------

procedure top_request(p : Port; r : Request);
begin
  alias s : tops[p] do
    assert s.request_count < PREQ_CREDITS "preq overflow";
    assert !s.table[r.tag].valid "ordering table entry taken twice";
    s.requests[s.request_count] := r;
    s.request_count := s.request_count + 1;
    s.table[r.tag].valid := true;
    s.table[r.tag].op := r.op;
    s.table[r.tag].two := r.two;
    for h : Half do
      s.table[r.tag].got[h] := false;
      s.table[r.tag].sent[h] := false;
    end;
    s.stream[s.stream_count] := r.tag;
    s.stream_count := s.stream_count + 1;
  end;
end;

procedure top_line(p : Port; t : Tag; h : Half; v : Value);
begin
  alias s : tops[p] do
    assert s.line_count < WLINE_CREDITS "wline overflow";
    s.lines[s.line_count].tag := t;
    s.lines[s.line_count].half := h;
    s.lines[s.line_count].value := v;
    s.line_count := s.line_count + 1;
  end;
end;

procedure pop_top_request(p : Port);
begin
  alias s : tops[p] do
    for i : 0..PREQ_CREDITS-1 do
      if i + 1 < s.request_count then s.requests[i] := s.requests[i+1]; else undefine s.requests[i]; end;
    end;
    undefine s.requests[PREQ_CREDITS-1];
    s.request_count := s.request_count - 1;
  end;
  parts[p].preq_credits := parts[p].preq_credits + 1;
end;

procedure mesh_accept(p : Port; r : Request);
begin
  assert mesh_count < MESH_SLOTS "mesh request overflow";
  mesh[mesh_count].port := p;
  mesh[mesh_count].op := r.op;
  mesh[mesh_count].tag := r.tag;
  mesh[mesh_count].two := r.two;
  mesh[mesh_count].line := r.line;
  for h : Half do
    mesh[mesh_count].data[h] := false;
    mesh[mesh_count].done[h] := false;
  end;
  mesh_count := mesh_count + 1;
end;

procedure reset_core();
begin
  for p : Port do
    if parts[p].ready then link_down(p); end;
    undefine parts[p].queue;
    parts[p].queued := 0;
    for x : Context do
      undefine parts[p].contexts[x];
      parts[p].contexts[x].valid := false;
    end;
    undefine parts[p].second;
    parts[p].second.valid := false;
    parts[p].flushing := false;
    parts[p].outstanding := 0;
    undefine parts[p].cpl;
    parts[p].cpl_count := 0;
    parts[p].preq_credits := 0;
    parts[p].wline_credits := 0;
    parts[p].req_return := 0;
    parts[p].wd_return := 0;

    undefine tops[p];
    tops[p].request_count := 0;
    tops[p].line_count := 0;
    tops[p].stream_count := 0;
    for t : Tag do
      tops[p].table[t].valid := false;
      for b : Half do tops[p].rob[t][b].valid := false; end;
    end;
    tops[p].cpl_line_credits := 0;
    tops[p].cpl_ack_credits := 0;

    for t : Tag do
      for h : Half do
        undefine responses[p][t][h];
        responses[p][t][h].valid := false;
      end;
    end;
  end;
  undefine wdat_order;
  wdat_count := 0;
  undefine mesh;
  mesh_count := 0;
  rd_credits := 0;
  wr_credits := 0;
  wdat_credits := 0;
end;

procedure restart_credits();
begin
  for p : Port do
    parts[p].preq_credits := PREQ_CREDITS;
    parts[p].wline_credits := WLINE_CREDITS;
    tops[p].cpl_line_credits := CPL_LINES;
    tops[p].cpl_ack_credits := CPL_ACKS;
  end;
  rd_credits := MESH_RD_CREDITS;
  wr_credits := MESH_WR_CREDITS;
  wdat_credits := WDAT_CREDITS;
end;

-- ------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------

startstate "reset"
begin
  for p : Port do
    undefine links[p];
    for t : Tag do links[p].tags[t].state := FREE; end;
    links[p].count := 0;
    links[p].req_credits := 0;
    links[p].wd_credits := 0;
    for l : Line do
      links[p].last_write[l] := 0;
      links[p].unknown[l] := false;
    end;
    undefine parts[p];
    parts[p].ready := false;
    parts[p].link_reset := false;
  end;
  for l : Line do memory[l] := 0; end;
  reset_core();
  restart_credits();
  cclk_reset := false;
  quiet := false;
end;

-- ------------------------------------------------------------------
-- Link layer rules
-- ------------------------------------------------------------------

ruleset p : Port; t : Tag; o : Op; two : boolean; l : Line do
  rule "link sends request"
    !quiet & parts[p].ready & links[p].tags[t].state = FREE & links[p].req_credits > 0 & (!two | l = 0)
  ==>
  var r : Request;
  begin
    alias e : links[p].tags[t] do
      e.state := OUTSTANDING;
      e.op := o;
      e.two := two;
      e.line := l;
      for h : Half do
        if h <= last_half(two) then
          if o = WRITE then
            e.value[h] := (links[p].last_write[line_of(l, h)] + 1) % VALUES;
            links[p].last_write[line_of(l, h)] := e.value[h];
            links[p].unknown[line_of(l, h)] := false;
            e.credited[h] := false;
            for c : Chunk do e.sent[h][c] := false; end;
          else
            e.expect[h] := links[p].last_write[line_of(l, h)];
            e.any_value[h] := links[p].unknown[line_of(l, h)];
          end;
        end;
      end;
    end;
    links[p].order[links[p].count] := t;
    links[p].count := links[p].count + 1;
    links[p].req_credits := links[p].req_credits - 1;
    r.op := o;
    r.tag := t;
    r.two := two;
    r.line := l;
    port_request(p, r);
  end;
end;

-- Write-data credits are taken line by line in header order.
ruleset p : Port do
  rule "link takes write-data credit"
    parts[p].ready & links[p].wd_credits > 0
    & exists i : 0..TAGS-1 do
        i < links[p].count
        & links[p].tags[links[p].order[i]].op = WRITE
        & exists h : Half do
            h <= last_half(links[p].tags[links[p].order[i]].two)
            & !links[p].tags[links[p].order[i]].credited[h]
          endexists
      endexists
  ==>
  var done : boolean;
  begin
    done := false;
    for i : 0..TAGS-1 do
      if !done & i < links[p].count then
        alias e : links[p].tags[links[p].order[i]] do
          if e.op = WRITE then
            for h : Half do
              if !done & h <= last_half(e.two) & !e.credited[h] then
                e.credited[h] := true;
                done := true;
              end;
            end;
          end;
        end;
      end;
    end;
    links[p].wd_credits := links[p].wd_credits - 1;
  end;
end;

ruleset p : Port; t : Tag; h : Half; c : Chunk do
  rule "link sends data slot"
    parts[p].ready
    & links[p].tags[t].state = OUTSTANDING & links[p].tags[t].op = WRITE
    & h <= last_half(links[p].tags[t].two)
    & links[p].tags[t].credited[h] & !links[p].tags[t].sent[h][c]
  ==>
  begin
    links[p].tags[t].sent[h][c] := true;
    port_data(p, t, h, c, links[p].tags[t].value[h]);
  end;
end;

ruleset p : Port do
  rule "request credit returns"
    parts[p].req_return > 0
  ==>
  begin
    links[p].req_credits := links[p].req_credits + parts[p].req_return;
    parts[p].req_return := 0;
  end;

  rule "write-data credit returns"
    parts[p].wd_return > 0
  ==>
  begin
    links[p].wd_credits := links[p].wd_credits + parts[p].wd_return;
    parts[p].wd_return := 0;
  end;
end;

-- ------------------------------------------------------------------
-- Partition rules
-- ------------------------------------------------------------------

ruleset p : Port do
  rule "port issues read"
    !cclk_reset & parts[p].queued > 0 & parts[p].queue[0].op = READ & parts[p].preq_credits > 0
  ==>
  var r : Request;
  begin
    r := parts[p].queue[0];
    pop_queue(p);
    parts[p].preq_credits := parts[p].preq_credits - 1;
    parts[p].req_return := parts[p].req_return + 1;
    parts[p].outstanding := parts[p].outstanding + 1;
    top_request(p, r);
  end;

  rule "port issues write"
    !cclk_reset & parts[p].queued > 0 & parts[p].queue[0].op = WRITE
    & !parts[p].second.valid
    & parts[p].preq_credits > 0
    & parts[p].wline_credits >= lines_of(parts[p].queue[0].two)
    & line_complete(p, parts[p].queue[0].tag, 0)
    & (!parts[p].queue[0].two | line_complete(p, parts[p].queue[0].tag, 1))
  ==>
  var r : Request;
  begin
    r := parts[p].queue[0];
    pop_queue(p);
    top_request(p, r);
    top_line(p, r.tag, 0, context_value(p, r.tag, 0));
    free_context(p, r.tag, 0);
    if r.two then
      parts[p].second.valid := true;
      parts[p].second.tag := r.tag;
      parts[p].second.value := context_value(p, r.tag, 1);
      free_context(p, r.tag, 1);
    end;
    parts[p].preq_credits := parts[p].preq_credits - 1;
    parts[p].wline_credits := parts[p].wline_credits - lines_of(r.two);
    parts[p].req_return := parts[p].req_return + 1;
    parts[p].wd_return := parts[p].wd_return + lines_of(r.two);
    parts[p].outstanding := parts[p].outstanding + 1;
  end;

  -- The second line leaves even while the port flushes.
  rule "port sends second line"
    !cclk_reset & parts[p].second.valid
  ==>
  begin
    top_line(p, parts[p].second.tag, 1, parts[p].second.value);
    undefine parts[p].second;
    parts[p].second.valid := false;
  end;

  rule "port sends response"
    !cclk_reset & parts[p].ready & parts[p].cpl_count > 0
    & (parts[p].cpl[0].kind = WRITE | !parts[p].cpl[0].two | parts[p].cpl_count > 1)
  ==>
  var b : Beat;
  var second : Value;
  var n : 1..2;
  begin
    b := parts[p].cpl[0];
    second := 0;
    n := 1;
    if b.kind = READ & b.two then
      assert parts[p].cpl[1].tag = b.tag & parts[p].cpl[1].half = 1 "second line out of order";
      second := parts[p].cpl[1].value;
      n := 2;
    end;
    for i : 0..CPL_SLOTS-1 do
      if i + n < CPL_SLOTS then
        parts[p].cpl[i] := parts[p].cpl[i+n];
      else
        undefine parts[p].cpl[i];
      end;
    end;
    parts[p].cpl_count := parts[p].cpl_count - n;
    if b.kind = READ then
      tops[p].cpl_line_credits := tops[p].cpl_line_credits + n;
    else
      tops[p].cpl_ack_credits := tops[p].cpl_ack_credits + 1;
    end;
    link_response(p, b, second);
  end;
end;

-- ------------------------------------------------------------------
-- Top and mesh rules
-- ------------------------------------------------------------------

ruleset p : Port do
  rule "top sends read request"
    !cclk_reset & tops[p].request_count > 0 & tops[p].requests[0].op = READ & rd_credits > 0
  ==>
  begin
    mesh_accept(p, tops[p].requests[0]);
    rd_credits := rd_credits - 1;
    pop_top_request(p);
  end;

  rule "top sends write request"
    !cclk_reset & tops[p].request_count > 0 & tops[p].requests[0].op = WRITE & wr_credits > 0
  ==>
  begin
    mesh_accept(p, tops[p].requests[0]);
    for h : Half do
      if h <= last_half(tops[p].requests[0].two) then
        wdat_order[wdat_count].port := p;
        wdat_order[wdat_count].tag := tops[p].requests[0].tag;
        wdat_order[wdat_count].half := h;
        wdat_count := wdat_count + 1;
      end;
    end;
    wr_credits := wr_credits - 1;
    pop_top_request(p);
  end;
end;

rule "top sends write line"
  !cclk_reset & wdat_count > 0 & wdat_credits > 0
  & tops[wdat_order[0].port].line_count > 0
  & tops[wdat_order[0].port].lines[0].tag = wdat_order[0].tag
  & tops[wdat_order[0].port].lines[0].half = wdat_order[0].half
==>
var found : boolean;
begin
  alias w : wdat_order[0]; s : tops[wdat_order[0].port] do
    found := false;
    for i : 0..MESH_SLOTS-1 do
      if !found & i < mesh_count & mesh[i].port = w.port & mesh[i].tag = w.tag & mesh[i].op = WRITE then
        assert !mesh[i].data[w.half] "write line sent twice";
        mesh[i].data[w.half] := true;
        mesh[i].value[w.half] := s.lines[0].value;
        found := true;
      end;
    end;
    assert found "write line without its request";
    for i : 0..WLINE_CREDITS-1 do
      if i + 1 < s.line_count then s.lines[i] := s.lines[i+1]; else undefine s.lines[i]; end;
    end;
    undefine s.lines[WLINE_CREDITS-1];
    s.line_count := s.line_count - 1;
    parts[w.port].wline_credits := parts[w.port].wline_credits + 1;
  end;
  for i : 0..WDAT_SLOTS-1 do
    if i + 1 < wdat_count then wdat_order[i] := wdat_order[i+1]; else undefine wdat_order[i]; end;
  end;
  undefine wdat_order[WDAT_SLOTS-1];
  wdat_count := wdat_count - 1;
  wdat_credits := wdat_credits - 1;
end;

-- One line of a request is applied once no earlier request of the same port still waits on that line.
ruleset i : 0..MESH_SLOTS-1; h : Half do
  rule "mesh applies line"
    !cclk_reset & i < mesh_count
    & h <= last_half(mesh[i].two) & !mesh[i].done[h]
    & (mesh[i].op = READ | mesh[i].data[h])
    & !exists j : 0..MESH_SLOTS-1 do
         j < i & mesh[j].port = mesh[i].port
         & exists k : Half do
             k <= last_half(mesh[j].two) & !mesh[j].done[k]
             & line_of(mesh[j].line, k) = line_of(mesh[i].line, h)
           endexists
       endexists
  ==>
  var r : MeshRequest;
  begin
    r := mesh[i];
    if r.op = READ then
      assert !responses[r.port][r.tag][h].valid "read response taken twice";
      responses[r.port][r.tag][h].valid := true;
      responses[r.port][r.tag][h].kind := READ;
      responses[r.port][r.tag][h].value := memory[line_of(r.line, h)];
    else
      memory[line_of(r.line, h)] := r.value[h];
      wdat_credits := wdat_credits + 1;
    end;
    mesh[i].done[h] := true;

    if forall k : Half do k > last_half(r.two) | mesh[i].done[k] endforall then
      if r.op = READ then
        rd_credits := rd_credits + 1;
      else
        assert !responses[r.port][r.tag][0].valid "write acknowledgement taken twice";
        responses[r.port][r.tag][0].valid := true;
        responses[r.port][r.tag][0].kind := WRITE;
        wr_credits := wr_credits + 1;
      end;
      for j : 0..MESH_SLOTS-2 do
        if j >= i & j + 1 < mesh_count then mesh[j] := mesh[j+1]; end;
      end;
      undefine mesh[MESH_SLOTS-1];
      mesh_count := mesh_count - 1;
    end;
  end;
end;

-- Bank choice is left to the pipeline model, so a one-line read takes bank 0 here.
ruleset p : Port; t : Tag; h : Half do
  rule "top takes mesh response"
    !cclk_reset & responses[p][t][h].valid
  ==>
  var b : Half;
  begin
    b := h;
    alias e : tops[p].table[t]; m : responses[p][t][h] do
      assert e.valid "response for a tag that is not outstanding";
      assert e.op = m.kind "response of the wrong kind";
      assert h <= last_half(e.two) "response for a line the request does not have";
      assert !e.got[h] "response received twice";
      if m.kind = READ then
        assert !tops[p].rob[t][b].valid "reorder buffer line taken twice";
        tops[p].rob[t][b].valid := true;
        tops[p].rob[t][b].value := m.value;
        if !e.two then e.bank := b; end;
      end;
      e.got[h] := true;
      undefine m;
      m.valid := false;
    end;
  end;
end;

ruleset p : Port do
  rule "top sends completion"
    !cclk_reset & tops[p].stream_count > 0
    & (tops[p].table[tops[p].stream[0]].op = WRITE
         -> (tops[p].table[tops[p].stream[0]].got[0] & tops[p].cpl_ack_credits > 0))
    & (tops[p].table[tops[p].stream[0]].op = READ
         -> (tops[p].cpl_line_credits > 0
             & forall k : Half do
                 k > last_half(tops[p].table[tops[p].stream[0]].two) | tops[p].table[tops[p].stream[0]].got[k]
               endforall))
  ==>
  var t : Tag;
  var b : Beat;
  var h : Half;
  var bank : Half;
  var last : boolean;
  begin
    t := tops[p].stream[0];
    alias e : tops[p].table[t] do
      b.kind := e.op;
      b.tag := t;
      b.two := e.two;
      if e.op = WRITE then
        b.half := 0;
        b.value := 0;
        tops[p].cpl_ack_credits := tops[p].cpl_ack_credits - 1;
        last := true;
      else
        if e.sent[0] then h := 1; else h := 0; end;
        if e.two then bank := h; else bank := e.bank; end;
        assert tops[p].rob[t][bank].valid "reorder buffer line missing";
        b.half := h;
        b.value := tops[p].rob[t][bank].value;
        undefine tops[p].rob[t][bank];
        tops[p].rob[t][bank].valid := false;
        e.sent[h] := true;
        tops[p].cpl_line_credits := tops[p].cpl_line_credits - 1;
        last := h = last_half(e.two);
      end;
      if last then
        undefine e;
        e.valid := false;
      end;
    end;
    if last then
      for i : 0..TAGS-1 do
        if i + 1 < tops[p].stream_count then tops[p].stream[i] := tops[p].stream[i+1]; else undefine tops[p].stream[i]; end;
      end;
      undefine tops[p].stream[TAGS-1];
      tops[p].stream_count := tops[p].stream_count - 1;
    end;
    port_completion(p, b);
  end;
end;

-- ------------------------------------------------------------------
-- Resets
-- ------------------------------------------------------------------

ruleset p : Port do
  rule "link reset asserts"
    !quiet & !parts[p].link_reset
  ==>
  begin
    parts[p].link_reset := true;
    if parts[p].ready then link_down(p); end;
    parts[p].req_return := 0;
    parts[p].wd_return := 0;
    if !cclk_reset then flush_core(p); end;
  end;

  rule "link reset releases"
    parts[p].link_reset
  ==>
  begin
    parts[p].link_reset := false;
  end;

  -- Ready rises once the flush has drained, and the port advertises its credits again.
  rule "port ready rises"
    !parts[p].ready & !parts[p].link_reset & !cclk_reset & parts[p].outstanding = 0
  ==>
  begin
    parts[p].flushing := false;
    parts[p].ready := true;
    parts[p].req_return := REQ_CREDITS;
    parts[p].wd_return := CONTEXTS;
    for t : Tag do
      if links[p].tags[t].state = LOST then links[p].tags[t].state := FREE; end;
    end;
  end;
end;

-- The mesh stop shares the core reset, so it drops this block's requests and responses.
rule "core reset asserts"
  !quiet & !cclk_reset
==>
begin
  cclk_reset := true;
  reset_core();
end;

rule "core reset releases"
  cclk_reset
==>
begin
  cclk_reset := false;
  restart_credits();
end;

-- Traffic and resets stop here, so a state that cannot drain shows up as a deadlock.
rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet & forall p : Port do link_idle(p) endforall
==>
begin
end;

-- ------------------------------------------------------------------
-- Ownership and credits
-- ------------------------------------------------------------------

invariant "request credits conserved"
  forall p : Port do
    parts[p].ready -> links[p].req_credits + parts[p].req_return + parts[p].queued = REQ_CREDITS
  endforall;

invariant "write-data credits conserved"
  forall p : Port do
    parts[p].ready -> links[p].wd_credits + parts[p].wd_return + held_wd_credits(p) = CONTEXTS
  endforall;

invariant "preq and wline credits conserved"
  !cclk_reset ->
  forall p : Port do
    parts[p].preq_credits + tops[p].request_count = PREQ_CREDITS
    & parts[p].wline_credits + tops[p].line_count + (parts[p].second.valid ? 1 : 0) = WLINE_CREDITS
  endforall;

invariant "completion credits conserved"
  !cclk_reset ->
  forall p : Port do
    tops[p].cpl_line_credits + line_count_of(p) = CPL_LINES
    & tops[p].cpl_ack_credits + parts[p].cpl_count - line_count_of(p) = CPL_ACKS
  endforall;

invariant "mesh credits conserved"
  !cclk_reset ->
  (rd_credits + mesh_requests(READ) = MESH_RD_CREDITS
   & wr_credits + mesh_requests(WRITE) = MESH_WR_CREDITS
   & wdat_credits + mesh_lines() = WDAT_CREDITS);

invariant "merge context held once"
  forall p : Port do
    forall x : Context do
      forall y : Context do
        (x != y & parts[p].contexts[x].valid & parts[p].contexts[y].valid)
          -> !(parts[p].contexts[x].tag = parts[p].contexts[y].tag
               & parts[p].contexts[x].half = parts[p].contexts[y].half)
      endforall
      & (parts[p].contexts[x].valid -> write_queued(p, parts[p].contexts[x].tag))
    endforall
  endforall;

invariant "tag held by one request"
  forall p : Port do
    forall t : Tag do
      (tops[p].table[t].valid -> links[p].tags[t].state != FREE)
      & (tops[p].table[t].valid -> queued_request(p, t) = REQ_CREDITS)
      & (queued_request(p, t) < REQ_CREDITS -> links[p].tags[t].state = OUTSTANDING)
      & (forall b : Half do tops[p].rob[t][b].valid -> tops[p].table[t].valid endforall)
    endforall
  endforall;
