-- one rule firing is one clk cycle; the parameters are the inputs of that cycle
const
  FIX_DELIVERED : true;
  FIX_HANDOFF_RETRY : true;
  FIX_HIT_GAP : true;

  PAGES : 2;
  LINES : 3;
  JOBS : 2;
  RESIZED_LINE : 0;

  -- scaled: 3 rows for 128, 2 cycles for the 16 of the prefix sums, 1 for
  -- the drain and 8 for the fence delay of 16; the hit pipeline is full length
  ROWS : 3;
  PREFIX_CYCLES : 2;
  DRAIN_CYCLES : 1;
  FENCE_DELAY : 8;

  FIRST_BEAT : 6;
  MAX_LATENCY : 8;
  MAX_FILL_STALL : 5;
  MAX_AGE : 8;
  SLOTS : 3;

type
  PageId : 0..PAGES-1;
  LineId : 0..LINES-1;
  RowCount : 0..ROWS;
  RowId : 0..ROWS-1;
  JobTag : 0..JOBS;
  Age : 0..MAX_AGE;
  Phase : enum { IDLE, META, PREFIX, FILL, DRAIN, DONE, DELIVER, LAST };
  Status : enum { UNKNOWN, DATA, RETRY, RESIZED, MISS };
  Slot : 0..SLOTS-1;

  Hit : record
    valid : boolean;
    page : PageId;
    line : LineId;
    age : Age;
    status : Status;
    tag : JobTag;
  end;

var
  -- job control
  phase : Phase;
  job_page : PageId;
  job_line : LineId;
  job_tag : JobTag;
  jobs_left : 0..JOBS;
  counter : 0..PREFIX_CYCLES;
  since_current : 0..FENCE_DELAY;
  offsets_ready : boolean;
  fence_valid : boolean;
  fence_done : boolean;
  undelivered : array [PageId] of boolean;
  awaiting_delivery : boolean;
  delivery_page : PageId;

  -- fill
  meta_beats : 0..2;
  page_beats : RowCount;
  rows_written : RowCount;
  fill_valid : boolean;
  fill_stall : 0..MAX_FILL_STALL;
  source_tag : array [RowId] of JobTag;

  -- hit pipeline
  hits : array [Slot] of Hit;
  hit_req_ready : boolean;
  rd_ready : boolean;

  -- inputs held by their sources
  hit_req : record
    valid : boolean;
    page : PageId;
    line : LineId;
  end;
  rd_valid : boolean;
  meta_left : 0..2;
  page_left : RowCount;

-- old layout of the page, in 32-byte rows: line 0 is 16 bytes at 0, line 1
-- is 64 bytes at 16 (three rows), line 2 is empty at 80
function first_row (l : LineId) : RowId;
begin
  if l = 2 then
    return 2;
  endif;
  return 0;
end;

function read_rows (l : LineId) : 0..3;
begin
  switch l
  case 0: return 1;
  case 1: return 3;
  else return 0;
  endswitch;
end;

function response_beats (l : LineId) : 1..2;
begin
  if l = 1 then
    return 2;
  endif;
  return 1;
end;

-- a size-0 slot needs no row, so it is DATA with one beat of zeros
function slot_filled (l : LineId) : boolean;
begin
  if !offsets_ready then
    return false;
  endif;
  if read_rows(l) = 0 then
    return true;
  endif;
  return rows_written > first_row(l) + read_rows(l) - 1;
end;

function current (p : PageId) : boolean;
begin
  return phase != IDLE & job_page = p;
end;

function reads_now (h : Hit) : boolean;
begin
  return h.valid & h.status = DATA & h.age >= 2 & h.age < 2 + read_rows(h.line);
end;

function hold_end (h : Hit) : Age;
begin
  if h.status = DATA then
    return 1 + read_rows(h.line);
  endif;
  return 1;
end;

-- ready stays low while the hit holds the source buffer and one cycle after
function hit_blocks (h : Hit) : boolean;
begin
  if !h.valid then
    return false;
  endif;
  if h.status = UNKNOWN then
    return true;
  endif;
  if FIX_HIT_GAP then
    return h.age <= hold_end(h) + 1;
  endif;
  return h.age <= hold_end(h);
end;

function last_age (h : Hit) : Age;
begin
  return FIRST_BEAT + response_beats(h.line) - 1;
end;

startstate "idle"
begin
  phase := IDLE;
  job_page := 0;
  job_line := 0;
  job_tag := 0;
  jobs_left := JOBS;
  counter := 0;
  since_current := 0;
  offsets_ready := false;
  fence_valid := false;
  fence_done := false;
  for p : PageId do
    undelivered[p] := false;
  endfor;
  awaiting_delivery := false;
  delivery_page := 0;
  meta_beats := 0;
  page_beats := 0;
  rows_written := 0;
  fill_valid := false;
  fill_stall := 0;
  for r : RowId do
    source_tag[r] := 0;
  endfor;
  for k : Slot do
    clear hits[k];
  endfor;
  hit_req_ready := true;
  rd_ready := false;
  clear hit_req;
  rd_valid := false;
  meta_left := 0;
  page_left := 0;
end;

-- hit_in: 0 none, else page and line of a new request
-- job_in: 0 none, else page and metadata hit of a dispatched job
-- control: job_done_ready in DONE, ch_fence_ready while the fence is raised
ruleset hit_in : 0..PAGES*LINES; rd_in : boolean; job_in : 0..PAGES*2;
        control : boolean; delivered : boolean do
  rule "cycle"
    (hit_in = 0 | !hit_req.valid)
    & (!rd_in | (!rd_valid & (meta_left > 0 | page_left > 0)))
    & (job_in = 0 | (phase = IDLE & jobs_left > 0
                     & !undelivered[(job_in - 1) / 2]))
    & (!control | phase = DONE | fence_valid)
    & (!delivered | awaiting_delivery)
  ==>
  var
    hit_accept : boolean;
    rd_accept : boolean;
    source_busy : boolean;
    wrote : boolean;
    beats_out : 0..2;
    row : RowId;
    new_page : PageId;
    meta_hit : boolean;
    blocked : boolean;
    reading : boolean;
  begin
    -- inputs of this cycle
    if hit_in > 0 then
      hit_req.valid := true;
      hit_req.page := (hit_in - 1) / LINES;
      hit_req.line := (hit_in - 1) % LINES;
    endif;
    if rd_in then
      rd_valid := true;
    endif;
    hit_accept := hit_req.valid & hit_req_ready;
    rd_accept := rd_valid & rd_ready;

    -- lookup and status
    for k : Slot do
      if hits[k].valid & hits[k].age = 1 then
        if !current(hits[k].page) then
          assert !undelivered[hits[k].page] "MISS for a page whose completion is not delivered";
          hits[k].status := MISS;
        elsif FIX_HANDOFF_RETRY & (phase = DELIVER | phase = LAST) then
          hits[k].status := RETRY;
        elsif hits[k].line = job_line then
          hits[k].status := RESIZED;
        elsif slot_filled(hits[k].line) then
          hits[k].status := DATA;
          hits[k].tag := job_tag;
        else
          hits[k].status := RETRY;
        endif;
      endif;
    endfor;

    -- source buffer reads of the hits
    source_busy := false;
    for k : Slot do
      if reads_now(hits[k]) then
        assert !source_busy "two hits read the source buffer";
        source_busy := true;
        row := first_row(hits[k].line) + hits[k].age - 2;
        assert source_tag[row] = hits[k].tag
          "DATA reads a source row that the fill has not written for this job";
      endif;
    endfor;

    -- response beats
    beats_out := 0;
    for k : Slot do
      if hits[k].valid & hits[k].age >= FIRST_BEAT & hits[k].age <= last_age(hits[k]) then
        assert hits[k].status != UNKNOWN "response without a status";
        beats_out := beats_out + 1;
      endif;
      if hits[k].valid & hits[k].age >= MAX_LATENCY then
        assert hits[k].age > FIRST_BEAT "first beat later than 8 cycles";
      endif;
    endfor;
    assert beats_out <= 1 "two response beats in one cycle";

    -- fill writes the source buffer when the hits leave it free
    wrote := false;
    if fill_valid & offsets_ready & !source_busy then
      source_tag[rows_written] := job_tag;
      rows_written := rows_written + 1;
      fill_valid := false;
      wrote := true;
    endif;

    blocked := phase = FILL & rows_written < ROWS & !wrote
             & (fill_valid | (rd_valid & meta_left = 0));
    if blocked then
      assert fill_stall < MAX_FILL_STALL "fill starved by hits";
      fill_stall := fill_stall + 1;
    else
      fill_stall := 0;
    endif;

    -- read beats
    if rd_accept then
      rd_valid := false;
      if meta_left > 0 then
        assert phase = META "metadata beat not expected";
        meta_left := meta_left - 1;
        meta_beats := meta_beats + 1;
      else
        assert phase = FILL & !fill_valid "page beat with the fill register full";
        page_left := page_left - 1;
        page_beats := page_beats + 1;
        fill_valid := true;
      endif;
    endif;

    -- job control
    if fence_valid & control then
      fence_valid := false;
      fence_done := true;
    endif;
    if delivered then
      awaiting_delivery := false;
      undelivered[delivery_page] := false;
    endif;
    switch phase
    case IDLE:
      if job_in > 0 then
        new_page := (job_in - 1) / 2;
        meta_hit := (job_in - 1) % 2 = 1;
        job_page := new_page;
        job_line := RESIZED_LINE;
        job_tag := JOBS - jobs_left + 1;
        jobs_left := jobs_left - 1;
        undelivered[new_page] := true;
        since_current := 1;
        rows_written := 0;
        page_beats := 0;
        meta_beats := 0;
        if meta_hit then
          phase := PREFIX;
          counter := PREFIX_CYCLES;
          page_left := ROWS;
        else
          phase := META;
          meta_left := 2;
        endif;
      endif;
    case META:
      if meta_beats = 2 then
        phase := PREFIX;
        counter := PREFIX_CYCLES;
        page_left := ROWS;
      endif;
    case PREFIX:
      counter := counter - 1;
      if counter = 0 then
        offsets_ready := true;
        phase := FILL;
      endif;
    case FILL:
      if rows_written = ROWS & fence_done then
        phase := DRAIN;
        counter := DRAIN_CYCLES;
      endif;
    case DRAIN:
      counter := counter - 1;
      if counter = 0 then
        phase := DONE;
      endif;
    case DONE:
      if control then
        awaiting_delivery := true;
        delivery_page := job_page;
        if FIX_DELIVERED then
          phase := DELIVER;
        else
          phase := IDLE;
        endif;
      endif;
    case DELIVER:
      if delivered then
        phase := LAST;
      endif;
    case LAST:
      phase := IDLE;
    endswitch;

    if phase = IDLE then
      job_line := 0;
      counter := 0;
      since_current := 0;
      offsets_ready := false;
      fence_done := false;
      meta_beats := 0;
      page_beats := 0;
      rows_written := 0;
      fill_stall := 0;
    endif;

    -- fence, raised before the first page write and at least 16 cycles
    -- after the page became current
    if phase != IDLE & since_current < FENCE_DELAY & job_in = 0 then
      since_current := since_current + 1;
    endif;
    if (phase = META | phase = PREFIX | phase = FILL) & !fence_valid & !fence_done
       & since_current = FENCE_DELAY then
      for k : Slot do
        assert !(hits[k].valid & hits[k].status = MISS & hits[k].page = job_page)
          "fence raised with a MISS for the page still in the hit pipeline";
      endfor;
      fence_valid := true;
    endif;

    -- hit pipeline advances, youngest hit first
    for k : Slot do
      if hits[k].valid then
        if hits[k].age = last_age(hits[k]) then
          clear hits[k];
        else
          hits[k].age := hits[k].age + 1;
        endif;
      endif;
    endfor;
    if hit_accept then
      assert !hits[SLOTS - 1].valid "hit pipeline overflow";
      for k := SLOTS - 1 to 1 by -1 do
        hits[k] := hits[k - 1];
      endfor;
      hits[0].valid := true;
      hits[0].page := hit_req.page;
      hits[0].line := hit_req.line;
      hits[0].age := 1;
      hits[0].status := UNKNOWN;
      hits[0].tag := 0;
      clear hit_req;
    endif;

    -- registered ready outputs
    hit_req_ready := true;
    reading := false;
    for k : Slot do
      if hit_blocks(hits[k]) then
        hit_req_ready := false;
      endif;
      if reads_now(hits[k]) then
        reading := true;
      endif;
    endfor;
    if phase = META then
      rd_ready := meta_left > 0;
    elsif phase = FILL then
      rd_ready := !hit_accept & !reading & page_beats < ROWS;
    else
      rd_ready := false;
    endif;
  end;
end;

invariant "fill register within the page"
  page_beats = rows_written + (fill_valid ? 1 : 0);
