-- ------------------------------------------------------------------
-- qcab_pipeline.m      Merge and ordering pipelines by cycle
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  TAGS         : 2;
  CHUNKS       : 2;
  CONTEXTS     : 2;
  REQ_CREDITS  : 2;
  PREQ_CREDITS : 1;
  RSP_CREDITS  : 3;
  CPL_LINES    : 2;
  CPL_ACKS     : 1;
  CPL_SLOTS    : CPL_LINES + CPL_ACKS;
  KINDS        : 6;
  PAIRS        : KINDS * KINDS;
  SLOT_CHOICES : 1 + KINDS + PAIRS + TAGS * 2 * CHUNKS;
  MAX_WAIT     : 3;
  DRAIN_LIMIT  : 24;

-- ------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------

type
  Tag     : 0..TAGS-1;
  Half    : 0..1;
  Chunk   : 0..CHUNKS-1;
  Context : 0..CONTEXTS-1;
  Op      : enum { READ, WRITE };
  Kind    : 1..KINDS;
  Bank    : 0..2;

  SlotChoice     : 0..SLOT_CHOICES-1;
  ResponseChoice : 0..2*TAGS;
  AckChoice      : 0..TAGS;

  -- Every 16-byte chunk carries the identity of the write or read that produced it.
  Word : record
    tag  : Tag;
    half : Half;
    gen  : boolean;
  end;

  Request : record
    op    : Op;
    tag   : Tag;
    two   : boolean;
    named : array [Chunk] of boolean;
  end;

  Slot : record
    valid    : boolean;
    header   : boolean;
    count    : 1..2;
    requests : array [0..1] of Request;
    tag      : Tag;
    half     : Half;
    chunk    : Chunk;
    word     : Word;
  end;

  LinkTag : record
    busy     : boolean;
    gen      : boolean;
    op       : Op;
    two      : boolean;
    named    : array [Chunk] of boolean;
    credited : array [Half] of boolean;
    sent     : array [Half] of array [Chunk] of boolean;
  end;

  MergeContext : record
    valid    : boolean;
    tag      : Tag;
    half     : Half;
    count    : 0..CHUNKS;
    complete : boolean;
    data     : array [Chunk] of Word;
    mask     : array [Chunk] of boolean;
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
    word  : Word;
  end;

  Response : record
    valid : boolean;
    tag   : Tag;
    half  : Half;
    word  : Word;
  end;

  Beat : record
    valid : boolean;
    kind  : Op;
    tag   : Tag;
    half  : Half;
    two   : boolean;
    word  : Word;
  end;

  MeshTag : record
    busy     : boolean;
    op       : Op;
    two      : boolean;
    gen      : boolean;
    answered : array [Half] of boolean;
    lines    : 0..2;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  -- link layer
  link          : array [Tag] of LinkTag;
  link_order    : array [0..TAGS-1] of Tag;
  link_count    : 0..TAGS;
  link_req      : 0..REQ_CREDITS;
  link_wd       : 0..CONTEXTS;

  -- partition
  unpack        : Slot;
  queue         : array [0..REQ_CREDITS-1] of Request;
  queued        : 0..REQ_CREDITS;
  contexts      : array [Context] of MergeContext;
  second        : Context;
  second_valid  : boolean;
  preq_credits  : 0..PREQ_CREDITS;
  preq_return   : 0..PREQ_CREDITS;
  req_return    : 0..REQ_CREDITS;
  wd_return     : 0..CONTEXTS;
  cpl           : array [0..CPL_SLOTS-1] of Beat;
  cpl_count     : 0..CPL_SLOTS;

  -- top
  preq          : Request;
  preq_valid    : boolean;
  table         : array [Tag] of OrderEntry;
  stream        : array [0..TAGS-1] of Tag;
  stream_count  : 0..TAGS;
  rob           : array [Tag] of array [Half] of RobLine;
  read_response : Response;
  ack_valid     : boolean;
  ack_tag       : Tag;
  write_queue   : array [0..RSP_CREDITS-1] of Response;
  write_count   : 0..RSP_CREDITS;
  write_wait    : 0..MAX_WAIT;
  centre        : Beat;
  rsp_credits   : 0..RSP_CREDITS;
  held_credits  : 0..RSP_CREDITS;
  line_credits  : 0..CPL_LINES;
  ack_credits   : 0..CPL_ACKS;
  line_return   : 0..CPL_LINES;
  ack_return    : 0..CPL_ACKS;

  -- mesh
  mesh          : array [Tag] of MeshTag;

-- ------------------------------------------------------------------
-- Functions
-- ------------------------------------------------------------------

function last_half(two : boolean) : Half;
begin
  if two then return 1; else return 0; end;
end;

function lines_of(two : boolean) : 1..2;
begin
  if two then return 2; else return 1; end;
end;

function named_count(r : Request) : 0..CHUNKS;
var n : 0..CHUNKS;
begin
  n := 0;
  for c : Chunk do
    if r.named[c] then n := n + 1; end;
  end;
  return n;
end;

-- Kinds: 1 and 2 read, 3 and 4 write naming every chunk, 5 and 6 write naming chunk 0 only.
-- Even kinds are two-line requests.
function kind_request(k : Kind; t : Tag) : Request;
var r : Request;
begin
  r.tag := t;
  r.two := k % 2 = 0;
  if k <= 2 then
    r.op := READ;
    for c : Chunk do r.named[c] := false; end;
  else
    r.op := WRITE;
    for c : Chunk do r.named[c] := c = 0 | k <= 4; end;
  end;
  return r;
end;

function free_tags() : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : Tag do
    if !link[t].busy then n := n + 1; end;
  end;
  return n;
end;

function first_free(skip : 0..TAGS) : Tag;
begin
  for t : Tag do
    if !link[t].busy & t != skip then return t; end;
  end;
  error "no free tag";
end;

function queue_index(t : Tag) : 0..REQ_CREDITS;
begin
  for i : 0..REQ_CREDITS-1 do
    if i < queued & queue[i].tag = t then return i; end;
  end;
  return REQ_CREDITS;
end;

function in_unpack(t : Tag) : boolean;
begin
  if unpack.valid & unpack.header then
    for i : 0..1 do
      if i < unpack.count & unpack.requests[i].tag = t then return true; end;
    end;
  end;
  return false;
end;

function find_context(t : Tag; h : Half) : 0..CONTEXTS;
begin
  for x : Context do
    if contexts[x].valid & contexts[x].tag = t & contexts[x].half = h then return x; end;
  end;
  return CONTEXTS;
end;

function line_ready(t : Tag; h : Half) : boolean;
var x : 0..CONTEXTS;
begin
  x := find_context(t, h);
  if x = CONTEXTS then return false; end;
  return contexts[x].complete;
end;

function slot_legal(s : SlotChoice) : boolean;
var i : 0..TAGS * 2 * CHUNKS - 1;
var t : Tag;
var h : Half;
var c : Chunk;
begin
  if s = 0 then return true; end;
  if s <= KINDS then
    return free_tags() >= 1 & link_req >= 1;
  end;
  if s <= KINDS + PAIRS then
    return free_tags() >= 2 & link_req >= 2;
  end;
  i := s - 1 - KINDS - PAIRS;
  t := i / (2 * CHUNKS);
  h := (i / CHUNKS) % 2;
  c := i % CHUNKS;
  return link[t].busy & link[t].op = WRITE
       & h <= last_half(link[t].two)
       & link[t].named[c]
       & link[t].credited[h] & !link[t].sent[h][c];
end;

function idle() : boolean;
begin
  return link_count = 0 & !unpack.valid & link_req = REQ_CREDITS & link_wd = CONTEXTS;
end;

-- ------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------

startstate "reset"
begin
  undefine link;
  for t : Tag do
    link[t].busy := false;
    link[t].gen := false;
  end;
  undefine link_order;
  link_count := 0;
  link_req := REQ_CREDITS;
  link_wd := CONTEXTS;

  undefine unpack;
  unpack.valid := false;
  undefine queue;
  queued := 0;
  undefine contexts;
  for x : Context do contexts[x].valid := false; end;
  undefine second;
  second_valid := false;
  preq_credits := PREQ_CREDITS;
  preq_return := 0;
  req_return := 0;
  wd_return := 0;
  undefine cpl;
  cpl_count := 0;

  undefine preq;
  preq_valid := false;
  undefine table;
  for t : Tag do table[t].valid := false; end;
  undefine stream;
  stream_count := 0;
  undefine rob;
  for t : Tag do
    for b : Half do rob[t][b].valid := false; end;
  end;
  undefine read_response;
  read_response.valid := false;
  undefine ack_tag;
  ack_valid := false;
  undefine write_queue;
  write_count := 0;
  write_wait := 0;
  undefine centre;
  centre.valid := false;
  rsp_credits := RSP_CREDITS;
  held_credits := 0;
  line_credits := CPL_LINES;
  ack_credits := CPL_ACKS;
  line_return := 0;
  ack_return := 0;

  undefine mesh;
  for t : Tag do mesh[t].busy := false; end;
end;

-- ------------------------------------------------------------------
-- One core clock cycle
-- ------------------------------------------------------------------

-- s: slot from the receive FIFO, r: read response (0 none, else tag and half),
-- a: write acknowledgement (0 none, else tag + 1), d: packer sends its head.
function inputs_legal(s : SlotChoice; r : ResponseChoice; a : AckChoice; d : boolean) : boolean;
begin
  if d & cpl_count = 0 then return false; end;
  if a > 0 then
    if !(mesh[a-1].busy & mesh[a-1].op = WRITE & mesh[a-1].lines = 0 & !mesh[a-1].answered[0]) then
      return false;
    end;
  end;
  if r > 0 then
    if !(rsp_credits > 0
         & mesh[(r-1)/2].busy & mesh[(r-1)/2].op = READ
         & (r-1)%2 <= last_half(mesh[(r-1)/2].two)
         & !mesh[(r-1)/2].answered[(r-1)%2]) then
      return false;
    end;
  end;
  return slot_legal(s);
end;

procedure cycle(s : SlotChoice; r : ResponseChoice; a : AckChoice; d : boolean);
var beat : Beat;
var second_word : Word;
var n : 0..2;
var t : Tag;
var h : Half;
var x : 0..CONTEXTS;
var read_bank : Bank;
var write_bank : Bank;
var new_bank : Bank;
var buffer_empty : boolean;
var queue_was_empty : boolean;
var last : boolean;
var held : array [Context] of boolean;
var second_busy : boolean;
var new_line_return : 0..CPL_LINES;
var new_ack_return : 0..CPL_ACKS;
var new_req_return : 0..REQ_CREDITS;
var new_wd_return : 0..CONTEXTS;
var new_preq_return : 0..PREQ_CREDITS;
var k1 : Kind;
var k2 : Kind;
var i : 0..TAGS * 2 * CHUNKS - 1;
var c : Chunk;
var r0 : Request;
begin
  new_line_return := 0;
  new_ack_return := 0;
  new_req_return := 0;
  new_wd_return := 0;
  new_preq_return := 0;
  for y : Context do held[y] := contexts[y].valid; end;
  second_busy := second_valid;

  -- packer and link receive
  if d then
    beat := cpl[0];
    n := 1;
    if beat.kind = READ & beat.two then
      if cpl_count >= 2 then
        n := 2;
        assert cpl[1].tag = beat.tag & cpl[1].half = 1 "second line out of order";
        second_word := cpl[1].word;
      else
        n := 0;
      end;
    end;
    if n > 0 then
      assert link_count > 0 & link_order[0] = beat.tag "response out of stream order";
      alias e : link[beat.tag] do
        assert e.busy & e.op = beat.kind & e.two = beat.two "response of the wrong kind";
        if beat.kind = READ then
          assert beat.word.tag = beat.tag & beat.word.half = 0 & beat.word.gen = e.gen "read returned wrong data";
          if beat.two then
            assert second_word.tag = beat.tag & second_word.half = 1 & second_word.gen = e.gen
              "read returned wrong data";
          end;
        end;
        e.busy := false;
        undefine e.op;
        undefine e.two;
        undefine e.named;
        undefine e.credited;
        undefine e.sent;
      end;
      for j : 0..TAGS-1 do
        if j + 1 < link_count then link_order[j] := link_order[j+1]; else undefine link_order[j]; end;
      end;
      link_count := link_count - 1;
      for j : 0..CPL_SLOTS-1 do
        if j + n < cpl_count then cpl[j] := cpl[j+n]; else undefine cpl[j]; cpl[j].valid := false; end;
      end;
      cpl_count := cpl_count - n;
      if beat.kind = READ then new_line_return := n; else new_ack_return := 1; end;
    end;
  end;

  -- completion credits reach the top a cycle after the packer frees them
  line_credits := line_credits + line_return;
  ack_credits := ack_credits + ack_return;
  line_return := new_line_return;
  ack_return := new_ack_return;

  -- centre pipeline into the completion buffer
  if centre.valid then
    assert cpl_count < CPL_SLOTS "completion buffer overflow";
    cpl[cpl_count] := centre;
    cpl_count := cpl_count + 1;
    undefine centre;
    centre.valid := false;
  end;

  -- read scheduler
  read_bank := 2;
  buffer_empty := line_credits = CPL_LINES;
  if stream_count > 0 then
    t := stream[0];
    alias e : table[t] do
      if e.op = WRITE then
        if e.got[0] & ack_credits > 0 then
          centre.valid := true;
          centre.kind := WRITE;
          centre.tag := t;
          centre.half := 0;
          centre.two := e.two;
          ack_credits := ack_credits - 1;
          undefine e;
          e.valid := false;
          for j : 0..TAGS-1 do
            if j + 1 < stream_count then stream[j] := stream[j+1]; else undefine stream[j]; end;
          end;
          stream_count := stream_count - 1;
        end;
      elsif e.got[0] & (!e.two | e.got[1]) & line_credits > 0 then
        if e.sent[0] then h := 1; else h := 0; end;
        if e.two then read_bank := h; else read_bank := e.bank; end;

        -- A queued line keeps its bank unless the reading port has no line buffered or in flight.
        if write_count > 0 & write_queue[0].half = read_bank & !buffer_empty then
          read_bank := 2;
        else
          assert rob[t][read_bank].valid "reorder buffer line missing";
          centre.valid := true;
          centre.kind := READ;
          centre.tag := t;
          centre.half := h;
          centre.two := e.two;
          centre.word := rob[t][read_bank].word;
          undefine rob[t][read_bank];
          rob[t][read_bank].valid := false;
          line_credits := line_credits - 1;
          e.sent[h] := true;
          last := h = last_half(e.two);
          if last then
            undefine e;
            e.valid := false;
            for j : 0..TAGS-1 do
              if j + 1 < stream_count then stream[j] := stream[j+1]; else undefine stream[j]; end;
            end;
            stream_count := stream_count - 1;
          end;
        end;
      end;
    end;
  end;

  -- queue head, only in a cycle with no new response
  queue_was_empty := write_count = 0;
  write_bank := 2;
  if write_count > 0 then
    alias q : write_queue[0] do
      if !read_response.valid & q.half != read_bank then
        write_bank := q.half;
        assert table[q.tag].valid & table[q.tag].two & !table[q.tag].got[q.half] "queued response for no request";
        assert !rob[q.tag][q.half].valid "reorder buffer line taken twice";
        rob[q.tag][q.half].valid := true;
        rob[q.tag][q.half].word := q.word;
        table[q.tag].got[q.half] := true;
        rsp_credits := rsp_credits + 1;
        for j : 0..RSP_CREDITS-1 do
          if j + 1 < write_count then write_queue[j] := write_queue[j+1]; else undefine write_queue[j]; end;
        end;
        write_count := write_count - 1;
        write_wait := 0;
      else
        assert write_wait < MAX_WAIT "queued response starved";
        write_wait := write_wait + 1;
      end;
    end;
  end;

  -- new read response
  if read_response.valid then
    t := read_response.tag;
    h := read_response.half;
    assert table[t].valid & table[t].op = READ "response for a tag that is not outstanding";
    assert h <= last_half(table[t].two) & !table[t].got[h] "response for an unexpected line";
    new_bank := 2;
    if table[t].two then
      if h != read_bank & h != write_bank then new_bank := h; end;
    else
      if read_bank != 0 & write_bank != 0 then
        new_bank := 0;
      elsif read_bank != 1 & write_bank != 1 then
        new_bank := 1;
      end;
      assert new_bank != 2 "one-line response found no bank";
    end;
    if new_bank != 2 then
      assert !rob[t][new_bank].valid "reorder buffer line taken twice";
      rob[t][new_bank].valid := true;
      rob[t][new_bank].word := read_response.word;
      if !table[t].two then table[t].bank := new_bank; end;
      table[t].got[h] := true;
      held_credits := held_credits + 1;
    else
      assert write_count < RSP_CREDITS "response write queue overflow";
      write_queue[write_count] := read_response;
      write_count := write_count + 1;
    end;
    undefine read_response;
    read_response.valid := false;
  end;

  -- Credits of written responses are held back while the queue holds lines, so the mesh leaves gaps.
  if queue_was_empty then
    rsp_credits := rsp_credits + held_credits;
    held_credits := 0;
  end;

  -- write acknowledgement
  if ack_valid then
    assert table[ack_tag].valid & table[ack_tag].op = WRITE & !table[ack_tag].got[0]
      "acknowledgement for a tag that is not outstanding";
    table[ack_tag].got[0] := true;
    undefine ack_tag;
    ack_valid := false;
  end;

  -- mesh responses
  if r > 0 then
    t := (r-1)/2;
    h := (r-1)%2;
    read_response.valid := true;
    read_response.tag := t;
    read_response.half := h;
    read_response.word.tag := t;
    read_response.word.half := h;
    read_response.word.gen := mesh[t].gen;
    mesh[t].answered[h] := true;
    rsp_credits := rsp_credits - 1;
  end;
  if a > 0 then
    ack_valid := true;
    ack_tag := a - 1;
    mesh[a-1].answered[0] := true;
  end;
  for u : Tag do
    if mesh[u].busy
       & (mesh[u].op = WRITE -> mesh[u].answered[0])
       & (mesh[u].op = READ -> forall k : Half do k > last_half(mesh[u].two) | mesh[u].answered[k] endforall) then
      undefine mesh[u];
      mesh[u].busy := false;
    end;
  end;

  -- top takes preq
  preq_credits := preq_credits + preq_return;
  preq_return := 0;
  if preq_valid then
    t := preq.tag;
    assert !table[t].valid "ordering table entry taken twice";
    assert !mesh[t].busy "mesh tag taken twice";
    table[t].valid := true;
    table[t].op := preq.op;
    table[t].two := preq.two;
    for k : Half do
      table[t].got[k] := false;
      table[t].sent[k] := false;
    end;
    stream[stream_count] := t;
    stream_count := stream_count + 1;
    mesh[t].busy := true;
    mesh[t].op := preq.op;
    mesh[t].two := preq.two;
    mesh[t].gen := link[t].gen;
    for k : Half do mesh[t].answered[k] := false; end;
    if preq.op = WRITE then
      if second_valid then mesh[t].lines := 1; else mesh[t].lines := 0; end;
    else
      mesh[t].lines := 0;
    end;
    new_preq_return := 1;
    undefine preq;
    preq_valid := false;
  end;

  -- second line of a two-line write leaves on wline
  if second_valid then
    alias m : contexts[second] do
      for u : Tag do
        if mesh[u].busy & mesh[u].op = WRITE & mesh[u].lines = 1 then
          assert m.tag = u & m.half = 1 "second line of another write";
          mesh[u].lines := 0;
        end;
      end;
      for k : Chunk do
        assert m.mask[k] -> (m.data[k].tag = m.tag & m.data[k].half = 1 & m.data[k].gen = link[m.tag].gen)
          "write line carries wrong data";
      end;
      undefine m;
      m.valid := false;
    end;
    undefine second;
    second_valid := false;
  end;

  -- request queue head issues
  if queued > 0 & preq_credits > 0 then
    alias q : queue[0] do
      if q.op = READ then
        preq := q;
        preq_valid := true;
        preq_credits := preq_credits - 1;
        new_req_return := 1;
      elsif line_ready(q.tag, 0) & (!q.two | line_ready(q.tag, 1)) & !second_busy then
        x := find_context(q.tag, 0);
        for k : Chunk do
          assert contexts[x].mask[k] = q.named[k] "line mask differs from the chunk mask";
          assert q.named[k] -> (contexts[x].data[k].tag = q.tag & contexts[x].data[k].half = 0
                                & contexts[x].data[k].gen = link[q.tag].gen)
            "write line carries wrong data";
        end;
        undefine contexts[x];
        contexts[x].valid := false;
        if q.two then
          second := find_context(q.tag, 1);
          second_valid := true;
        end;
        preq := q;
        preq_valid := true;
        preq_credits := preq_credits - 1;
        new_req_return := 1;
        new_wd_return := lines_of(q.two);
      end;
      if preq_valid then
        for j : 0..REQ_CREDITS-1 do
          if j + 1 < queued then queue[j] := queue[j+1]; else undefine queue[j]; end;
        end;
        queued := queued - 1;
      end;
    end;
  end;
  preq_return := new_preq_return;

  -- unpack and merge
  if unpack.valid then
    if unpack.header then
      for j : 0..1 do
        if j < unpack.count then
          assert queued < REQ_CREDITS "request queue overflow";
          assert queue_index(unpack.requests[j].tag) = REQ_CREDITS "tag already in the request queue";
          queue[queued] := unpack.requests[j];
          queued := queued + 1;
        end;
      end;
    else
      t := unpack.tag;
      h := unpack.half;
      c := unpack.chunk;
      assert queue_index(t) < REQ_CREDITS "data slot dropped: no write waiting for its tag";
      alias q : queue[queue_index(t)] do
        assert q.op = WRITE & (h = 0 | q.two) "data slot dropped: no such line";
        assert q.named[c] "data slot dropped: chunk not named";
        x := find_context(t, h);
        if x = CONTEXTS then
          -- A context freed in this cycle opens again only from the next cycle.
          for y : Context do
            if x = CONTEXTS & !held[y] & !contexts[y].valid then x := y; end;
          end;
          assert x < CONTEXTS "data slot dropped: no free merge context";
          contexts[x].valid := true;
          contexts[x].tag := t;
          contexts[x].half := h;
          contexts[x].count := 0;
          contexts[x].complete := false;
          for k : Chunk do contexts[x].mask[k] := false; end;
        end;
        assert !contexts[x].mask[c] "chunk merged twice";
        contexts[x].mask[c] := true;
        contexts[x].data[c] := unpack.word;
        contexts[x].count := contexts[x].count + 1;
        contexts[x].complete := contexts[x].count = named_count(q);
      end;
    end;
    undefine unpack;
    unpack.valid := false;
  end;

  -- link sends a slot
  if s > 0 then
    unpack.valid := true;
    if s <= KINDS + PAIRS then
      unpack.header := true;
      if s <= KINDS then
        unpack.count := 1;
        k1 := s;
      else
        unpack.count := 2;
        k1 := (s - 1 - KINDS) / KINDS + 1;
        k2 := (s - 1 - KINDS) % KINDS + 1;
      end;
      for j : 0..1 do
        if j < unpack.count then
          if j = 0 then
            r0 := kind_request(k1, first_free(TAGS));
          else
            r0 := kind_request(k2, first_free(unpack.requests[0].tag));
          end;
          unpack.requests[j] := r0;
          alias e : link[r0.tag] do
            e.busy := true;
            e.gen := !e.gen;
            e.op := r0.op;
            e.two := r0.two;
            e.named := r0.named;
            for k : Half do
              e.credited[k] := false;
              for m : Chunk do e.sent[k][m] := false; end;
            end;
          end;
          link_order[link_count] := r0.tag;
          link_count := link_count + 1;
          link_req := link_req - 1;
        end;
      end;
    else
      i := s - 1 - KINDS - PAIRS;
      t := i / (2 * CHUNKS);
      h := (i / CHUNKS) % 2;
      c := i % CHUNKS;
      unpack.header := false;
      unpack.tag := t;
      unpack.half := h;
      unpack.chunk := c;
      unpack.word.tag := t;
      unpack.word.half := h;
      unpack.word.gen := link[t].gen;
      link[t].sent[h][c] := true;
    end;
  end;

  -- credits back to the link a cycle later, write-data credits taken in header order
  link_req := link_req + req_return;
  link_wd := link_wd + wd_return;
  req_return := new_req_return;
  wd_return := new_wd_return;
  for j : 0..TAGS-1 do
    if j < link_count then
      alias e : link[link_order[j]] do
        if e.op = WRITE then
          for k : Half do
            if link_wd > 0 & k <= last_half(e.two) & !e.credited[k] then
              if k = 0 | e.credited[0] then
                e.credited[k] := true;
                link_wd := link_wd - 1;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

ruleset s : SlotChoice; r : ResponseChoice; a : AckChoice; d : boolean do
  rule "cycle"
    inputs_legal(s, r, a, d)
  ==>
  begin
    cycle(s, r, a, d);
  end;
end;

-- ------------------------------------------------------------------
-- Ownership and credits
-- ------------------------------------------------------------------

function unissued_lines() : 0..2*TAGS;
var n : 0..2*TAGS;
begin
  n := 0;
  for t : Tag do
    if link[t].busy & link[t].op = WRITE & (queue_index(t) < REQ_CREDITS | in_unpack(t)) then
      for k : Half do
        if k <= last_half(link[t].two) then
          if link[t].credited[k] then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

function header_requests() : 0..2;
begin
  if unpack.valid & unpack.header then return unpack.count; end;
  return 0;
end;

function buffered_lines() : 0..CPL_SLOTS+1;
var n : 0..CPL_SLOTS+1;
begin
  n := 0;
  for j : 0..CPL_SLOTS-1 do
    if j < cpl_count & cpl[j].kind = READ then n := n + 1; end;
  end;
  if centre.valid & centre.kind = READ then n := n + 1; end;
  return n;
end;

function buffered_acks() : 0..CPL_SLOTS+1;
var n : 0..CPL_SLOTS+1;
begin
  n := 0;
  for j : 0..CPL_SLOTS-1 do
    if j < cpl_count & cpl[j].kind = WRITE then n := n + 1; end;
  end;
  if centre.valid & centre.kind = WRITE then n := n + 1; end;
  return n;
end;

invariant "request credits conserved"
  link_req + req_return + queued + header_requests() = REQ_CREDITS;

invariant "write-data credits conserved"
  link_wd + wd_return + unissued_lines() = CONTEXTS;

invariant "preq credits conserved"
  preq_credits + preq_return + (preq_valid ? 1 : 0) = PREQ_CREDITS;

invariant "completion credits conserved"
  line_credits + line_return + buffered_lines() = CPL_LINES
  & ack_credits + ack_return + buffered_acks() = CPL_ACKS;

invariant "response credits conserved"
  rsp_credits + held_credits + (read_response.valid ? 1 : 0) + write_count = RSP_CREDITS;

invariant "merge context held once"
  forall x : Context do
    forall y : Context do
      (x != y & contexts[x].valid & contexts[y].valid)
        -> !(contexts[x].tag = contexts[y].tag & contexts[x].half = contexts[y].half)
    endforall
  endforall;

invariant "reorder buffer line owned by its request"
  forall t : Tag do
    forall b : Half do
      rob[t][b].valid -> (table[t].valid & table[t].op = READ)
    endforall
  endforall;

-- ------------------------------------------------------------------
-- Liveness
-- ------------------------------------------------------------------

function drain_slot() : SlotChoice;
begin
  for s : SlotChoice do
    if s > KINDS + PAIRS & slot_legal(s) then return s; end;
  end;
  return 0;
end;

function drain_response() : ResponseChoice;
begin
  for r : ResponseChoice do
    if r > 0 & inputs_legal(0, r, 0, false) then return r; end;
  end;
  return 0;
end;

function drain_ack() : AckChoice;
begin
  for a : AckChoice do
    if a > 0 & inputs_legal(0, 0, a, false) then return a; end;
  end;
  return 0;
end;

-- From any state, the traffic stops and the mesh, the link layer and the packer
-- answer as early as they are allowed. The pipeline must then reach idle.
rule "pipeline drains"
  !idle()
==>
var cycles : 0..DRAIN_LIMIT;
begin
  cycles := 0;
  while !idle() do
    assert cycles < DRAIN_LIMIT "pipeline does not drain";
    cycle(drain_slot(), drain_response(), drain_ack(), cpl_count > 0);
    cycles := cycles + 1;
  end;
end;
