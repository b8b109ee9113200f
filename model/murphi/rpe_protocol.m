-- fixes, each switched off in turn by run.sh
const
  FIX_DELIVERED : true;
  FIX_FENCE : true;
  FIX_RULE3 : true;
  FIX_RULE4 : true;
  FIX_META_FIRST : true;
  FIX_GENERATION : true;
  FIX_HANDOFF_RETRY : true;

  -- a cell holds one size unit, and a fill beat carries two cells
  PAGES : 2;
  LINES : 3;
  MAX_SIZE : 2;
  CELLS : 6;
  ROWS : 3;

  -- controller budget
  JOBS : 2;
  CHANGES : 1;
  READS : 1;

  MAX_VERSION : 3;
  MAX_GEN : 3;

  TOP_DEPTH : 2;
  OUT_DEPTH : 2;
  ENGINE_DEPTH : 2;
  CHANNEL_DEPTH : 2;

type
  PageId : 0..PAGES-1;
  LineId : 0..LINES-1;
  CellId : 0..CELLS-1;
  Size : 0..MAX_SIZE;
  Part : 0..MAX_SIZE-1;
  Offset : 0..CELLS;
  RowCount : 0..ROWS;
  Version : 0..MAX_VERSION;
  Generation : 0..MAX_GEN;
  Address : 0..2*PAGES-1;

  Cell : record
    full : boolean;
    line : LineId;
    version : Version;
    part : Part;
  end;
  PageData : array [CellId] of Cell;
  SlotData : array [Part] of Cell;
  Sizes : array [LineId] of Size;
  Versions : array [LineId] of Version;

  Metadata : record
    sizes : Sizes;
    gen : Generation;
  end;

  RequestKind : enum { CTRL_READ, CTRL_WRITE, CTRL_PAGE_WRITE, CTRL_META_WRITE,
                       META_READ, PAGE_READ, PAGE_WRITE, META_WRITE };
  Request : record
    kind : RequestKind;
    page : PageId;
    line : LineId;
    offset : Offset;
    size : Size;
    version : Version;
    expect_size : Size;
    resized : boolean;
    sizes : Sizes;
    versions : Versions;
    gen : Generation;
    data : PageData;
  end;

  Job : record
    page : PageId;
    gen : Generation;
    line : LineId;
    size : Size;
  end;

  EngineState : enum { E_IDLE, E_META, E_FILL, E_DRAIN, E_FINISH, E_DONE, E_DELIVER };
  Status : enum { DATA, RETRY, RESIZED, MISS };
  JobState : enum { J_NONE, J_SENT, J_WRITE };
  ReadState : enum { RD_NONE, RD_PENDING, RD_HIT };
  Beat : enum { B_NONE, B_META, B_PAGE };

var
  -- memory behind the channel
  memory : array [PageId] of PageData;
  meta : array [PageId] of Metadata;

  -- controller
  ref_version : array [PageId] of Versions;
  ref_size : array [PageId] of Sizes;
  layout : array [PageId] of Sizes;
  ctrl_gen : array [PageId] of Generation;
  job_state : array [PageId] of JobState;
  job_line : array [PageId] of LineId;
  read_state : ReadState;
  read_page : PageId;
  read_line : LineId;
  read_version : Version;
  read_size : Size;
  jobs_left : 0..JOBS;
  changes_left : 0..CHANGES;
  reads_left : 0..READS;
  outgoing : array [0..OUT_DEPTH-1] of Request;
  outgoing_count : 0..OUT_DEPTH;

  -- top queue and completion register
  queue : array [0..TOP_DEPTH-1] of Job;
  queue_count : 0..TOP_DEPTH;
  done_valid : boolean;
  done_page : PageId;
  done_gen : Generation;
  delivered : boolean;

  -- channel
  channel : array [0..CHANNEL_DEPTH-1] of Request;
  channel_count : 0..CHANNEL_DEPTH;
  meta_return : record
    valid : boolean;
    value : Metadata;
  end;
  page_return : record
    valid : boolean;
    beats : RowCount;
    data : PageData;
  end;
  presented : Beat;

  -- partition
  engine : EngineState;
  job : Job;
  old_sizes : Sizes;
  offsets_ready : boolean;
  rows : RowCount;
  source : PageData;
  fence_raised : boolean;
  fence_ok : boolean;
  engine_requests : array [0..ENGINE_DEPTH-1] of Request;
  engine_count : 0..ENGINE_DEPTH;
  cache : record
    valid : boolean;
    tag : PageId;
    gen : Generation;
    sizes : Sizes;
  end;

  -- demand-hit port
  hit_req : record
    valid : boolean;
    page : PageId;
    line : LineId;
  end;
  hit_rsp : record
    valid : boolean;
    status : Status;
    page : PageId;
    line : LineId;
    size : Size;
    data : SlotData;
  end;

-- layout functions

function offset_of (sizes : Sizes; i : LineId) : Offset;
var o : Offset;
begin
  o := 0;
  for j : LineId do
    if j < i then
      o := o + sizes[j];
    endif;
  endfor;
  return o;
end;

function slot_cell (i : LineId; v : Version; k : Part) : Cell;
var c : Cell;
begin
  c.full := true;
  c.line := i;
  c.version := v;
  c.part := k;
  return c;
end;

function zero_cell () : Cell;
var c : Cell;
begin
  clear c;
  return c;
end;

function packed (sizes : Sizes; versions : Versions) : PageData;
var d : PageData; o : Offset;
begin
  for c : CellId do
    d[c] := zero_cell();
  endfor;
  o := 0;
  for i : LineId do
    for k : Part do
      if k < sizes[i] then
        d[o + k] := slot_cell(i, versions[i], k);
      endif;
    endfor;
    o := o + sizes[i];
  endfor;
  return d;
end;

-- the mover: slots other than the resized one keep their bytes, the resized
-- slot and the spare room are zero
function repacked (a : PageData; old : Sizes; line : LineId; size : Size) : PageData;
var d : PageData; src : Offset; dst : Offset;
begin
  for c : CellId do
    d[c] := zero_cell();
  endfor;
  src := 0;
  dst := 0;
  for i : LineId do
    if i != line then
      for k : Part do
        if k < old[i] then
          d[dst + k] := a[src + k];
        endif;
      endfor;
      dst := dst + old[i];
    else
      dst := dst + size;
    endif;
    src := src + old[i];
  endfor;
  return d;
end;

function slot_matches (d : PageData; o : Offset; size : Size;
                       i : LineId; v : Version; expect_size : Size) : boolean;
begin
  if size != expect_size then
    return false;
  endif;
  for k : Part do
    if k < size then
      if o + k >= CELLS then
        return false;
      endif;
      if d[o + k] != slot_cell(i, v, k) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function address_of (r : Request) : Address;
begin
  if r.kind = CTRL_META_WRITE | r.kind = META_READ | r.kind = META_WRITE then
    return 2 * r.page + 1;
  endif;
  return 2 * r.page;
end;

function blank_request () : Request;
var r : Request;
begin
  clear r;
  return r;
end;

-- queues

procedure push_outgoing (r : Request);
begin
  assert outgoing_count < OUT_DEPTH "controller queue overflow";
  outgoing[outgoing_count] := r;
  outgoing_count := outgoing_count + 1;
end;

procedure push_engine (r : Request);
begin
  assert engine_count < ENGINE_DEPTH "engine request overflow";
  engine_requests[engine_count] := r;
  engine_count := engine_count + 1;
end;

procedure push_channel (r : Request);
begin
  assert channel_count < CHANNEL_DEPTH "channel queue overflow";
  channel[channel_count] := r;
  channel_count := channel_count + 1;
end;

procedure pop_outgoing ();
begin
  for k := 0 to OUT_DEPTH - 2 do
    outgoing[k] := outgoing[k + 1];
  endfor;
  outgoing[OUT_DEPTH - 1] := blank_request();
  outgoing_count := outgoing_count - 1;
end;

procedure pop_engine ();
begin
  for k := 0 to ENGINE_DEPTH - 2 do
    engine_requests[k] := engine_requests[k + 1];
  endfor;
  engine_requests[ENGINE_DEPTH - 1] := blank_request();
  engine_count := engine_count - 1;
end;

procedure remove_channel (n : 0..CHANNEL_DEPTH-1);
begin
  for k := 0 to CHANNEL_DEPTH - 2 do
    if k >= n then
      channel[k] := channel[k + 1];
    endif;
  endfor;
  channel[CHANNEL_DEPTH - 1] := blank_request();
  channel_count := channel_count - 1;
end;

function outgoing_has (p : PageId; k : RequestKind) : boolean;
begin
  for n := 0 to OUT_DEPTH - 1 do
    if n < outgoing_count & outgoing[n].page = p & outgoing[n].kind = k then
      return true;
    endif;
  endfor;
  return false;
end;

function outgoing_writes (p : PageId) : boolean;
begin
  return outgoing_has(p, CTRL_WRITE) | outgoing_has(p, CTRL_PAGE_WRITE)
       | outgoing_has(p, CTRL_META_WRITE);
end;

-- controller state

-- rule 4 window: from job send until the resized line's write is accepted
function own_data (p : PageId; i : LineId) : boolean;
begin
  return job_state[p] != J_NONE & job_line[p] = i;
end;

function reading (p : PageId; i : LineId) : boolean;
begin
  return read_state != RD_NONE & read_page = p & read_line = i;
end;

-- a job is open in the partition until its completion leaves for the top
function job_open () : boolean;
begin
  return engine != E_IDLE & engine != E_DELIVER;
end;

function quiescent () : boolean;
begin
  return engine = E_IDLE & queue_count = 0 & !done_valid & !delivered
       & channel_count = 0 & outgoing_count = 0 & engine_count = 0
       & presented = B_NONE & !meta_return.valid & !page_return.valid
       & read_state = RD_NONE & !hit_req.valid & !hit_rsp.valid
       & forall p : PageId do job_state[p] = J_NONE endforall;
end;

procedure memory_read (p : PageId; i : LineId; v : Version; s : Size);
var r : Request;
begin
  r := blank_request();
  r.kind := CTRL_READ;
  r.page := p;
  r.line := i;
  r.offset := offset_of(layout[p], i);
  r.size := layout[p][i];
  r.version := v;
  r.expect_size := s;
  push_outgoing(r);
end;

procedure end_read ();
begin
  read_state := RD_NONE;
  read_page := 0;
  read_line := 0;
  read_version := 0;
  read_size := 0;
end;

-- partition state

procedure engine_idle ();
begin
  engine := E_IDLE;
  clear job;
  clear old_sizes;
  offsets_ready := false;
  rows := 0;
  for c : CellId do
    source[c] := zero_cell();
  endfor;
  fence_raised := false;
  fence_ok := false;
end;

function slot_filled (i : LineId) : boolean;
var o : Offset;
begin
  if !offsets_ready then
    return false;
  endif;
  if old_sizes[i] = 0 then
    return true;
  endif;
  o := offset_of(old_sizes, i);
  return rows > (o + old_sizes[i] - 1) / 2;
end;

startstate "packed pages"
var sizes : Sizes; versions : Versions;
begin
  for i : LineId do
    versions[i] := 0;
  endfor;
  for p : PageId do
    if p = 0 then
      sizes[0] := 1; sizes[1] := 2; sizes[2] := 1;
    else
      sizes[0] := 2; sizes[1] := 0; sizes[2] := 2;
    endif;
    memory[p] := packed(sizes, versions);
    meta[p].sizes := sizes;
    meta[p].gen := 0;
    ref_version[p] := versions;
    ref_size[p] := sizes;
    layout[p] := sizes;
    ctrl_gen[p] := 0;
    job_state[p] := J_NONE;
    job_line[p] := 0;
  endfor;
  end_read();
  jobs_left := JOBS;
  changes_left := CHANGES;
  reads_left := READS;
  for k := 0 to OUT_DEPTH - 1 do
    outgoing[k] := blank_request();
  endfor;
  outgoing_count := 0;

  clear queue;
  queue_count := 0;
  done_valid := false;
  done_page := 0;
  done_gen := 0;
  delivered := false;

  for k := 0 to CHANNEL_DEPTH - 1 do
    channel[k] := blank_request();
  endfor;
  channel_count := 0;
  clear meta_return;
  clear page_return;
  presented := B_NONE;

  engine_idle();
  for k := 0 to ENGINE_DEPTH - 1 do
    engine_requests[k] := blank_request();
  endfor;
  engine_count := 0;
  clear cache;

  clear hit_req;
  clear hit_rsp;
end;

-- controller: reads

ruleset p : PageId; i : LineId do
  rule "controller starts a read"
    read_state = RD_NONE & reads_left > 0
  ==>
  begin
    reads_left := reads_left - 1;
    read_state := RD_PENDING;
    read_page := p;
    read_line := i;
    read_version := ref_version[p][i];
    read_size := ref_size[p][i];
  end;
end;

rule "controller serves the resized line from its own data"
  read_state = RD_PENDING & FIX_RULE4 & own_data(read_page, read_line)
==>
begin
  end_read();
end;

rule "controller sends a read to the hit port"
  read_state = RD_PENDING & !(FIX_RULE4 & own_data(read_page, read_line))
  & job_state[read_page] = J_SENT & !hit_req.valid
==>
begin
  hit_req.valid := true;
  hit_req.page := read_page;
  hit_req.line := read_line;
  read_state := RD_HIT;
end;

rule "controller reads memory"
  read_state = RD_PENDING & !(FIX_RULE4 & own_data(read_page, read_line))
  & job_state[read_page] != J_SENT & outgoing_count < OUT_DEPTH
==>
begin
  memory_read(read_page, read_line, read_version, read_size);
  end_read();
end;

rule "controller takes a hit response"
  hit_rsp.valid & (hit_rsp.status != MISS | outgoing_count < OUT_DEPTH)
==>
begin
  assert read_state = RD_HIT & read_page = hit_rsp.page & read_line = hit_rsp.line
    "hit response without a request";
  if FIX_RULE4 & own_data(hit_rsp.page, hit_rsp.line) then
    end_read();
  else
    switch hit_rsp.status
    case DATA:
      for k : Part do
        if k < hit_rsp.size then
          assert hit_rsp.data[k] = slot_cell(read_line, read_version, k)
            "hit DATA is not the newest value";
        endif;
      endfor;
      assert hit_rsp.size = read_size "hit DATA has the wrong size";
      end_read();
    case RETRY:
      read_state := RD_PENDING;
    case RESIZED:
      assert own_data(hit_rsp.page, hit_rsp.line)
        "RESIZED for a line that is not being resized";
      read_state := RD_PENDING;
    case MISS:
      -- the read counts as issued from the cycle the MISS arrives, so the
      -- fence of a later job covers it
      memory_read(read_page, read_line, read_version, read_size);
      end_read();
    endswitch;
  endif;
  clear hit_rsp;
end;

-- controller: writes, jobs and fresh packs

ruleset p : PageId; i : LineId do
  rule "controller writes a line in place"
    changes_left > 0 & outgoing_count < OUT_DEPTH
    & (!FIX_RULE3 | job_state[p] != J_SENT)
    & !own_data(p, i) & !reading(p, i)
    & ref_version[p][i] < MAX_VERSION
  ==>
  var r : Request;
  begin
    changes_left := changes_left - 1;
    ref_version[p][i] := ref_version[p][i] + 1;
    r := blank_request();
    r.kind := CTRL_WRITE;
    r.page := p;
    r.line := i;
    r.offset := offset_of(layout[p], i);
    r.size := layout[p][i];
    r.version := ref_version[p][i];
    push_outgoing(r);
  end;
end;

-- resizing the last line moves no slot, so jobs resize line 0 or 1
ruleset p : PageId; i : LineId; s : Size do
  rule "controller sends a job"
    jobs_left > 0 & queue_count < TOP_DEPTH & job_state[p] = J_NONE
    & s != ref_size[p][i] & i != LINES - 1
    & (!FIX_RULE3 | !outgoing_writes(p))
    & !reading(p, i) & ref_version[p][i] < MAX_VERSION
  ==>
  begin
    jobs_left := jobs_left - 1;
    ref_version[p][i] := ref_version[p][i] + 1;
    ref_size[p][i] := s;
    job_state[p] := J_SENT;
    job_line[p] := i;
    assert forall n : 0..TOP_DEPTH-1 do n >= queue_count | queue[n].page != p endforall
      & (!job_open() | job.page != p)
      "job for a page that has one outstanding";
    queue[queue_count].page := p;
    queue[queue_count].gen := ctrl_gen[p];
    queue[queue_count].line := i;
    queue[queue_count].size := s;
    queue_count := queue_count + 1;
  end;
end;

-- a fresh pack rotates the sizes, so every slot after line 0 moves
ruleset p : PageId do
  rule "controller packs a page afresh"
    changes_left > 0 & job_state[p] = J_NONE & outgoing_count = 0
    & read_state = RD_NONE & ctrl_gen[p] < MAX_GEN
    & forall i : LineId do ref_version[p][i] < MAX_VERSION endforall
  ==>
  var sizes : Sizes; r : Request;
  begin
    changes_left := changes_left - 1;
    for i : LineId do
      sizes[i] := layout[p][(i + 1) % LINES];
      ref_version[p][i] := ref_version[p][i] + 1;
    endfor;
    layout[p] := sizes;
    ref_size[p] := sizes;
    ctrl_gen[p] := ctrl_gen[p] + 1;
    r := blank_request();
    r.kind := CTRL_PAGE_WRITE;
    r.page := p;
    r.sizes := sizes;
    r.versions := ref_version[p];
    push_outgoing(r);
    r := blank_request();
    r.kind := CTRL_META_WRITE;
    r.page := p;
    r.sizes := sizes;
    r.gen := ctrl_gen[p];
    push_outgoing(r);
  end;
end;

rule "controller answers the fence"
  fence_raised & !fence_ok & !outgoing_has(job.page, CTRL_READ)
==>
begin
  assert job_state[job.page] = J_SENT "fence for a page without a job";
  fence_ok := true;
end;

rule "controller accepts the completion"
  done_valid & outgoing_count < OUT_DEPTH
==>
var p : PageId; l : LineId; r : Request;
begin
  p := done_page;
  l := job_line[p];
  assert job_state[p] = J_SENT "completion without a job";
  assert done_gen = ctrl_gen[p] + 1 "completion with the wrong generation";
  ctrl_gen[p] := done_gen;
  layout[p][l] := ref_size[p][l];
  job_state[p] := J_WRITE;
  r := blank_request();
  r.kind := CTRL_WRITE;
  r.page := p;
  r.line := l;
  r.offset := offset_of(layout[p], l);
  r.size := layout[p][l];
  r.version := ref_version[p][l];
  r.resized := true;
  push_outgoing(r);
  done_valid := false;
  done_page := 0;
  done_gen := 0;
  if FIX_DELIVERED then
    delivered := true;
  endif;
end;

rule "idle end"
  quiescent()
==>
begin
end;

-- top queue

rule "top dispatches a job"
  queue_count > 0 & engine = E_IDLE
==>
var hit : boolean; r : Request;
begin
  job := queue[0];
  for k := 0 to TOP_DEPTH - 2 do
    queue[k] := queue[k + 1];
  endfor;
  clear queue[TOP_DEPTH - 1];
  queue_count := queue_count - 1;

  hit := cache.valid & cache.tag = job.page & (!FIX_GENERATION | cache.gen = job.gen);
  r := blank_request();
  r.page := job.page;
  if hit then
    old_sizes := cache.sizes;
    offsets_ready := true;
    r.kind := PAGE_READ;
    push_engine(r);
    engine := E_FILL;
  else
    r.kind := META_READ;
    push_engine(r);
    if !FIX_META_FIRST then
      r.kind := PAGE_READ;
      push_engine(r);
    endif;
    engine := E_META;
  endif;
end;

rule "top takes the completion"
  engine = E_DONE & !done_valid
==>
begin
  done_valid := true;
  done_page := job.page;
  done_gen := job.gen + 1;
  if FIX_DELIVERED then
    engine := E_DELIVER;
  else
    engine_idle();
  endif;
end;

-- channel

rule "channel accepts an engine request"
  engine_count > 0 & channel_count < CHANNEL_DEPTH
==>
begin
  push_channel(engine_requests[0]);
  pop_engine();
end;

rule "channel accepts a controller request"
  outgoing_count > 0 & channel_count < CHANNEL_DEPTH
==>
var r : Request;
begin
  r := outgoing[0];
  if r.resized then
    assert job_state[r.page] = J_WRITE "resized write without a completion";
    job_state[r.page] := J_NONE;
    job_line[r.page] := 0;
  endif;
  push_channel(r);
  pop_outgoing();
end;

-- requests to one address execute in acceptance order (rule 2)
ruleset n : 0..CHANNEL_DEPTH-1 do
  rule "channel executes a request"
    n < channel_count
    & forall m : 0..CHANNEL_DEPTH-1 do
        m >= n | address_of(channel[m]) != address_of(channel[n])
      endforall
  ==>
  var r : Request;
  begin
    r := channel[n];
    switch r.kind
    case CTRL_READ:
      assert slot_matches(memory[r.page], r.offset, r.size, r.line, r.version, r.expect_size)
        "memory read is not the newest value";
    case CTRL_WRITE:
      for k : Part do
        if k < r.size then
          memory[r.page][r.offset + k] := slot_cell(r.line, r.version, k);
        endif;
      endfor;
    case CTRL_PAGE_WRITE:
      memory[r.page] := packed(r.sizes, r.versions);
    case CTRL_META_WRITE, META_WRITE:
      meta[r.page].sizes := r.sizes;
      meta[r.page].gen := r.gen;
    case META_READ:
      assert !meta_return.valid "second metadata read";
      meta_return.valid := true;
      meta_return.value := meta[r.page];
    case PAGE_READ:
      assert !page_return.valid "second page read";
      page_return.valid := true;
      page_return.beats := 0;
      page_return.data := memory[r.page];
    case PAGE_WRITE:
      memory[r.page] := r.data;
    endswitch;
    remove_channel(n);
  end;
end;

-- a presented beat is held until the engine takes it
rule "channel presents the metadata"
  presented = B_NONE & meta_return.valid
==>
begin
  presented := B_META;
end;

rule "channel presents a page beat"
  presented = B_NONE & page_return.valid
==>
begin
  presented := B_PAGE;
end;

-- partition

-- both metadata beats in one step
rule "engine takes the metadata"
  presented = B_META
==>
var r : Request;
begin
  assert engine = E_META "metadata beat not expected";
  presented := B_NONE;
  cache.valid := true;
  cache.tag := job.page;
  cache.gen := meta_return.value.gen;
  cache.sizes := meta_return.value.sizes;
  old_sizes := meta_return.value.sizes;
  offsets_ready := true;
  clear meta_return;
  if FIX_META_FIRST then
    r := blank_request();
    r.kind := PAGE_READ;
    r.page := job.page;
    push_engine(r);
  endif;
  engine := E_FILL;
end;

-- ch_rd_ready is low until the offsets are ready
rule "engine takes a page beat"
  presented = B_PAGE & offsets_ready
==>
var row : RowCount;
begin
  assert engine = E_FILL "page beat not expected";
  presented := B_NONE;
  row := page_return.beats;
  source[2 * row] := page_return.data[2 * row];
  source[2 * row + 1] := page_return.data[2 * row + 1];
  rows := rows + 1;
  page_return.beats := page_return.beats + 1;
  if page_return.beats = ROWS then
    clear page_return;
    engine := E_DRAIN;
  endif;
end;

rule "engine raises the fence"
  FIX_FENCE & (engine = E_META | engine = E_FILL | engine = E_DRAIN) & !fence_raised
  & !(hit_rsp.valid & hit_rsp.status = MISS & hit_rsp.page = job.page)
==>
begin
  fence_raised := true;
end;

rule "engine drains page and metadata"
  engine = E_DRAIN & (!FIX_FENCE | fence_ok) & engine_count = 0
==>
var r : Request; sizes : Sizes;
begin
  sizes := old_sizes;
  sizes[job.line] := job.size;
  r := blank_request();
  r.kind := PAGE_WRITE;
  r.page := job.page;
  r.data := repacked(source, old_sizes, job.line, job.size);
  push_engine(r);
  r := blank_request();
  r.kind := META_WRITE;
  r.page := job.page;
  r.sizes := sizes;
  r.gen := job.gen + 1;
  push_engine(r);
  cache.valid := true;
  cache.tag := job.page;
  cache.gen := job.gen + 1;
  cache.sizes := sizes;
  engine := E_FINISH;
end;

rule "engine presents the completion"
  engine = E_FINISH & engine_count = 0
==>
begin
  engine := E_DONE;
end;

rule "engine takes the delivered pulse"
  delivered
==>
begin
  assert engine = E_DELIVER "delivered pulse not expected";
  delivered := false;
  engine_idle();
end;

rule "hit port answers"
  hit_req.valid & !hit_rsp.valid
==>
var o : Offset;
begin
  hit_rsp.valid := true;
  hit_rsp.page := hit_req.page;
  hit_rsp.line := hit_req.line;
  if engine = E_IDLE | job.page != hit_req.page then
    hit_rsp.status := MISS;
  elsif FIX_HANDOFF_RETRY & engine = E_DELIVER then
    hit_rsp.status := RETRY;
  elsif job.line = hit_req.line then
    hit_rsp.status := RESIZED;
  elsif slot_filled(hit_req.line) then
    hit_rsp.status := DATA;
    hit_rsp.size := old_sizes[hit_req.line];
    o := offset_of(old_sizes, hit_req.line);
    for k : Part do
      if k < hit_rsp.size then
        hit_rsp.data[k] := source[o + k];
      endif;
    endfor;
  else
    hit_rsp.status := RETRY;
  endif;
  clear hit_req;
end;

-- checks

function memory_newest (p : PageId) : boolean;
var expected : PageData;
begin
  expected := packed(layout[p], ref_version[p]);
  return memory[p] = expected & meta[p].sizes = layout[p]
       & meta[p].gen = ctrl_gen[p] & layout[p] = ref_size[p];
end;

invariant "one job per page"
  forall p : PageId do
    (job_open() & job.page = p ->
      forall n : 0..TOP_DEPTH-1 do n >= queue_count | queue[n].page != p endforall)
    & forall n : 0..TOP_DEPTH-1 do forall m : 0..TOP_DEPTH-1 do
        n >= m | m >= queue_count | queue[n].page != queue[m].page
      endforall endforall
  endforall;

invariant "memory holds the newest page when idle"
  quiescent() -> forall p : PageId do memory_newest(p) endforall;
