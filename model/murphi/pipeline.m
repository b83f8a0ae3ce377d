-- ============================================================================
-- pipeline.m : write pointer, reader and east end, cycle by cycle
-- ============================================================================

-- One rule is one core_clk edge. Every decision reads the registered state
-- before the edge, so a value written at edge k is first seen in cycle k.
-- Stages 1 to 3 are pure delay and are folded into the generator, except the
-- hold decision, which is made from the pointers of cycle 3.

const
  DWS           : 4;
  LINES         : 4;
  PTR_SPACE     : 8;
  CHECKERS      : 2;
  STAGE_SLOTS   : 2;
  COMMIT_DEPTH  : 2;
  SHORT         : 3;
  LONG          : 6;
  PRESENT_AHEAD : 1;
  SKID          : 2;
  PLACES        : 3;
  IDS           : 3;

  -- A rewind in a held beat writes that beat at the target, as the write
  -- pointer rules state. With a full buffer the target can be the write
  -- pointer itself, one lap ahead of the release pointer. False gives the
  -- alternative, where a held beat is never written and the write pointer
  -- returns to the target.
  HELD_REWIND_WRITES : true;

  -- 0 design rules, 1 rewind by the earliest failed TLP (DR-8 before its fix),
  -- 2 one-line skid, 3 retire lines with pending DWs, 4 retire only presented
  -- lines, 5 hold judged one line late
  MUTANT        : 0;

type
  ptr_t     : 0..PTR_SPACE-1;
  dw_t      : 0..DWS-1;
  id_t      : 0..IDS-1;
  index_t   : 0..LONG-1;
  number_t  : 0..7;
  role_t    : enum { IDLE, STP, BODY, LCRC };

  -- id and index are ghost fields, undefined on idle DWs
  tag_t : record
    role  : role_t;
    id    : id_t;
    index : index_t;
  end;

  line_t : array [dw_t] of tag_t;

  addr_t : record
    line  : ptr_t;
    dw    : dw_t;
  end;

  entry_t : record
    first : addr_t;
    last  : addr_t;
    id    : id_t;
    long  : boolean;
  end;

var
  -- generator (link partner and PCS)
  gen_open        : boolean;
  gen_id          : id_t;
  gen_index       : index_t;
  gen_long        : boolean;
  gen_next_id     : id_t;
  headers_in_use  : 0..COMMIT_DEPTH;

  -- stage 4, verdict registered
  s4_valid        : boolean;
  s4_hold         : boolean;
  s4_beat         : line_t;
  s4_ends         : 0..DWS;

  -- write pointer loop, registered at edge 5
  wp              : ptr_t;
  rewound         : boolean;
  rewound_line    : ptr_t;
  open_valid      : boolean;
  open_first      : addr_t;
  open_shared     : boolean;
  open_discard    : boolean;
  open_long       : boolean;
  buffer          : array [0..LINES-1] of line_t;
  commit          : array [0..COMMIT_DEPTH-1] of entry_t;
  commit_count    : 0..COMMIT_DEPTH;

  -- reader
  rel             : ptr_t;
  fetch           : ptr_t;
  stage           : array [0..STAGE_SLOTS-1] of line_t;
  head_done       : 0..DWS;
  next_index      : index_t;
  flight_valid    : boolean;
  flight_line     : ptr_t;
  flight_number   : number_t;
  issue_number    : number_t;

  -- east end: port register first, then the skid
  port            : array [0..PLACES-1] of number_t;
  port_count      : 0..PLACES;
  deliver_number  : number_t;

-- ----------------------------------------------------------------------------
-- Pointer arithmetic
-- ----------------------------------------------------------------------------

function distance(a : ptr_t; b : ptr_t) : ptr_t;
begin
  return (a + PTR_SPACE - b) % PTR_SPACE;
end;

function next_ptr(a : ptr_t) : ptr_t;
begin
  return (a + 1) % PTR_SPACE;
end;

-- DW position after rel, negative for a DW in a line already released
function offset(line : ptr_t; dw : dw_t) : -PTR_SPACE*DWS..PTR_SPACE*DWS;
var
  lines : ptr_t;
begin
  lines := distance(line, rel);
  if lines >= LINES then
    return (lines - PTR_SPACE) * DWS + dw;
  end;
  return lines * DWS + dw;
end;

function length_of(long : boolean) : 0..LONG;
begin
  if long then
    return LONG;
  end;
  return SHORT;
end;

-- ----------------------------------------------------------------------------
-- Generator
-- ----------------------------------------------------------------------------

-- choice per DW: 0 idle, 1 opens a short TLP, 2 opens a long TLP. It must be
-- 0 on a DW inside a TLP. Idle DWs lead a beat only, and long TLPs open at
-- DW 3 only, which keeps a TLP that ends two lines later (rule c) while
-- cutting the state space.
function beat_allowed(valid : boolean; c0 : 0..2; c1 : 0..2; c2 : 0..2; c3 : 0..2) : boolean;
var
  open    : boolean;
  left    : 0..LONG;
  starts  : 0..DWS;
  choice  : 0..2;
  seen    : boolean;
begin
  if !valid then
    return c0 = 0 & c1 = 0 & c2 = 0 & c3 = 0;
  end;
  open := gen_open;
  if open then
    left := length_of(gen_long) - gen_index;
  else
    left := 0;
  end;
  starts := 0;
  seen := open;
  for d : dw_t do
    switch d
      case 0: choice := c0;
      case 1: choice := c1;
      case 2: choice := c2;
      else    choice := c3;
    end;
    if !open & seen & choice = 0 then
      return false;
    end;
    if open then
      seen := true;
      if choice != 0 then
        return false;
      end;
      left := left - 1;
      open := left > 0;
    elsif choice != 0 then
      if choice = 2 & d != DWS - 1 then
        return false;
      end;
      starts := starts + 1;
      left := length_of(choice = 2) - 1;
      open := true;
    end;
  end;
  return headers_in_use + starts <= COMMIT_DEPTH;
end;

procedure make_beat(c0 : 0..2; c1 : 0..2; c2 : 0..2; c3 : 0..2);
var
  choice  : 0..2;
begin
  for d : dw_t do
    switch d
      case 0: choice := c0;
      case 1: choice := c1;
      case 2: choice := c2;
      else    choice := c3;
    end;
    if gen_open then
      s4_beat[d].id := gen_id;
      s4_beat[d].index := gen_index;
      if gen_index = length_of(gen_long) - 1 then
        s4_beat[d].role := LCRC;
        gen_open := false;
        undefine gen_id;
        undefine gen_index;
        undefine gen_long;
      else
        s4_beat[d].role := BODY;
        gen_index := gen_index + 1;
      end;
    elsif choice != 0 then
      gen_open := true;
      gen_id := gen_next_id;
      gen_index := 1;
      gen_long := choice = 2;
      gen_next_id := (gen_next_id + 1) % IDS;
      headers_in_use := headers_in_use + 1;
      s4_beat[d].role := STP;
      s4_beat[d].id := gen_id;
      s4_beat[d].index := 0;
    else
      s4_beat[d].role := IDLE;
      undefine s4_beat[d].id;
      undefine s4_beat[d].index;
    end;
  end;
end;

-- TLPs that end in the beat in stage 4
function ends_in_stage4() : 0..DWS;
var
  ends : 0..DWS;
begin
  ends := 0;
  if s4_valid then
    for d : dw_t do
      if s4_beat[d].role = LCRC then
        ends := ends + 1;
      end;
    end;
  end;
  return ends;
end;

-- ----------------------------------------------------------------------------
-- Reader masks
-- ----------------------------------------------------------------------------

-- presented DWs of a commit queue entry lie strictly between its STP and LCRC
function committed(line : ptr_t; dw : dw_t) : boolean;
var
  here : -PTR_SPACE*DWS..PTR_SPACE*DWS;
begin
  here := offset(line, dw);
  for k : 0..COMMIT_DEPTH-1 do
    if k < commit_count then
      if offset(commit[k].first.line, commit[k].first.dw) < here
         & here < offset(commit[k].last.line, commit[k].last.dw) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- first DW of the line held by the open TLP, DWS if none
function pending_from(line : ptr_t) : 0..DWS;
var
  first : -PTR_SPACE*DWS..PTR_SPACE*DWS;
  start : -PTR_SPACE*DWS..PTR_SPACE*DWS;
begin
  if !open_valid then
    return DWS;
  end;
  first := offset(open_first.line, open_first.dw);
  start := offset(line, 0);
  if first <= start then
    return 0;
  elsif first < start + DWS then
    return first - start;
  end;
  return DWS;
end;

function unpresented(line : ptr_t; from : 0..DWS; upto : 0..DWS) : boolean;
begin
  for d : dw_t do
    if d >= from & d < upto & committed(line, d) then
      return true;
    end;
  end;
  return false;
end;

-- a committed TLP's first presented DW lies in the line at or after from
function first_dw_here(line : ptr_t; from : 0..DWS) : boolean;
var
  here  : -PTR_SPACE*DWS..PTR_SPACE*DWS;
  first : -PTR_SPACE*DWS..PTR_SPACE*DWS;
begin
  here := offset(line, 0);
  for k : 0..COMMIT_DEPTH-1 do
    if k < commit_count then
      first := offset(commit[k].first.line, commit[k].first.dw) + 1;
      if first >= here + from & first < here + DWS then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the open TLP ends more than PRESENT_AHEAD lines after the line, by its length
function ends_far(line : ptr_t) : boolean;
var
  span : 0..LONG;
begin
  span := (open_first.dw + length_of(open_long) - 1) / DWS;
  return distance((open_first.line + span) % PTR_SPACE, line) > PRESENT_AHEAD
         & distance((open_first.line + span) % PTR_SPACE, line) < LINES + 2;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
  gen_open := false;
  undefine gen_id;
  undefine gen_index;
  undefine gen_long;
  gen_next_id := 0;
  headers_in_use := 0;
  s4_valid := false;
  s4_hold := false;
  undefine s4_beat;
  s4_ends := 0;
  wp := 0;
  rewound := false;
  undefine rewound_line;
  open_valid := false;
  undefine open_first;
  open_shared := false;
  open_discard := false;
  open_long := false;
  undefine buffer;
  undefine commit;
  commit_count := 0;
  rel := 0;
  fetch := 0;
  undefine stage;
  head_done := 0;
  next_index := 1;
  flight_valid := false;
  undefine flight_line;
  undefine flight_number;
  issue_number := 0;
  undefine port;
  port_count := 0;
  deliver_number := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

ruleset valid : boolean; c0 : 0..2; c1 : 0..2; c2 : 0..2; c3 : 0..2;
        kept0 : boolean; kept1 : boolean; rd_ready : boolean do
rule "core_clk edge"
  (!rd_ready | port_count > 0)
  & (!kept0 | s4_ends >= 1)
  & (!kept1 | s4_ends >= 2)
  & beat_allowed(valid, c0, c1, c2, c3)
==>
var
  -- stage 4
  carried      : boolean;
  segment      : 0..DWS;
  ends         : 0..DWS;
  kept         : boolean;
  kept_before  : boolean;
  t0_failed    : boolean;
  late_failed  : boolean;
  late_target  : ptr_t;
  write        : boolean;
  write_line   : ptr_t;
  target       : ptr_t;
  new_open     : boolean;
  new_first    : addr_t;
  new_shared   : boolean;
  new_discard  : boolean;
  new_long     : boolean;
  opened_here  : boolean;
  pushed       : array [0..1] of entry_t;
  push_count   : 0..2;
  occupancy    : 0..PLACES+1;
  tlp_discard  : boolean;
  -- reader
  from         : 0..DWS;
  upto         : 0..DWS;
  head         : ptr_t;
  next_fetch   : ptr_t;
  issue        : boolean;
  issue_line   : ptr_t;
  places       : 0..PLACES;
  old_wp       : ptr_t;
  old_rel      : ptr_t;
begin
  old_wp := wp;
  old_rel := rel;
  occupancy := port_count;
  if flight_valid then
    occupancy := occupancy + 1;
  end;

  -- Stage 4: verdict, rewind, hold, advance
  write := false;
  undefine write_line;
  undefine target;
  new_open := open_valid;
  new_first := open_first;
  new_shared := open_shared;
  new_discard := open_discard;
  new_long := open_long;
  opened_here := false;
  undefine pushed;
  push_count := 0;
  tlp_discard := false;
  t0_failed := false;
  late_failed := false;
  undefine late_target;
  kept_before := false;
  ends := 0;
  if s4_valid then
    carried := s4_beat[0].role = BODY | s4_beat[0].role = LCRC;
    segment := 0;
    if carried then
      tlp_discard := open_discard | s4_hold;
    end;
    for d : dw_t do
      if s4_beat[d].role = STP then
        if d > 0 | carried then
          segment := segment + 1;
        end;
        tlp_discard := s4_hold;
      end;
      if s4_beat[d].role != IDLE & segment >= CHECKERS then
        tlp_discard := true;
      end;
      if s4_beat[d].role = LCRC then
        kept := !tlp_discard & ((ends = 0 & kept0) | (ends = 1 & kept1));
        if carried & segment = 0 then
          t0_failed := !kept;
        elsif !kept & !late_failed & !t0_failed then
          late_failed := true;
          late_target := wp;
          if kept_before then
            late_target := next_ptr(wp);
          end;
        end;
        ends := ends + 1;
        kept_before := kept;
      end;
    end;

    -- write line
    if t0_failed then
      target := open_first.line;
      if open_shared then
        target := next_ptr(target);
      end;
      assert distance(target, rel) <= distance(wp, rel) "rewind target below the release pointer";
      write_line := target;
      write := HELD_REWIND_WRITES | !s4_hold;
    elsif MUTANT = 1 & late_failed then
      target := late_target;
      write_line := target;
      write := true;
    elsif s4_hold then
      write := false;
    else
      write_line := wp;
      write := true;
    end;

    -- open TLP record and commit queue, in DW order
    ends := 0;
    kept_before := false;
    segment := 0;
    if carried then
      tlp_discard := open_discard | s4_hold;
    end;
    for d : dw_t do
      if s4_beat[d].role = STP then
        if d > 0 | carried then
          segment := segment + 1;
        end;
        new_open := true;
        if write then
          new_first.line := write_line;
        elsif t0_failed then
          new_first.line := target;
        else
          new_first.line := wp;
        end;
        new_first.dw := d;
        new_shared := kept_before;
        tlp_discard := s4_hold;
        opened_here := true;
      end;
      if s4_beat[d].role != IDLE & segment >= CHECKERS then
        tlp_discard := true;
      end;
      if s4_beat[d].role = LCRC then
        kept := !tlp_discard & ((ends = 0 & kept0) | (ends = 1 & kept1));
        if kept then
          pushed[push_count].first := new_first;
          pushed[push_count].last.line := write_line;
          pushed[push_count].last.dw := d;
          pushed[push_count].id := s4_beat[d].id;
          pushed[push_count].long := s4_beat[d].index = LONG - 1;
          push_count := push_count + 1;
        else
          headers_in_use := headers_in_use - 1;
        end;
        ends := ends + 1;
        kept_before := kept;
        new_open := false;
      end;
    end;
    new_discard := new_open & tlp_discard;

    -- the TLP left open is the generator's own, which holds its STP length
    if new_open & opened_here then
      assert gen_open "open TLP unknown to the generator";
      new_long := gen_long;
    end;
    if !new_open then
      undefine new_first;
      new_shared := false;
      new_long := false;
    end;
  end;


  -- Reader: a rewind seen this cycle drops fetched lines at or after its target
  if rewound then
    if distance(fetch, rel) > distance(rewound_line, rel) then
      fetch := rewound_line;
    end;
    if rewound_line = rel then
      head_done := 0;
    end;
  end;

  -- Reader: masks of the line issued last cycle, with this cycle's verdicts
  if flight_valid then
    assert flight_line = rel "presented line is not the head line";
    from := head_done;
    upto := pending_from(rel);
    for d : dw_t do
      if d >= from & d < upto & committed(rel, d) then
        assert commit_count > 0 "presented DW with an empty commit queue";
        assert stage[rel % STAGE_SLOTS][d].role = BODY
               & stage[rel % STAGE_SLOTS][d].id = commit[0].id
               & stage[rel % STAGE_SLOTS][d].index = next_index
               "presented DW is not the next DW of the oldest committed TLP";
        if offset(rel, d) + 1 = offset(commit[0].last.line, commit[0].last.dw) then
          assert next_index = length_of(commit[0].long) - 2 "committed TLP cut short at the port";
          for k : 0..COMMIT_DEPTH-2 do
            if k + 1 < commit_count then
              commit[k] := commit[k+1];
            else
              undefine commit[k];
            end;
          end;
          undefine commit[COMMIT_DEPTH-1];
          commit_count := commit_count - 1;
          headers_in_use := headers_in_use - 1;
          next_index := 1;
        else
          next_index := next_index + 1;
        end;
      end;
    end;
    head_done := upto;
  end;

  -- East end: the port register moves when empty or taken
  if rd_ready & port_count > 0 then
    assert port[0] = deliver_number "line lost or repeated at the port";
    deliver_number := (deliver_number + 1) % 8;
    for k : 0..PLACES-2 do
      if k + 1 < port_count then
        port[k] := port[k+1];
      else
        undefine port[k];
      end;
    end;
    undefine port[PLACES-1];
    port_count := port_count - 1;
  end;
  if flight_valid then
    if MUTANT = 2 then
      places := 1 + SKID - 1;
    else
      places := 1 + SKID;
    end;
    assert port_count < places "skid overrun, line lost";
    port[port_count] := flight_number;
    port_count := port_count + 1;
  end;

  -- Reader: retire the head line
  if rel != wp then
    upto := pending_from(rel);
    if MUTANT = 3 then
      upto := DWS;
    end;
    if upto = DWS & !unpresented(rel, head_done, DWS)
       & (MUTANT != 4 | head_done = DWS) then
      -- A released line holds no value for the model, so reading one before it
      -- is written again stops the check.
      undefine buffer[rel % LINES];
      if distance(fetch, rel) > 0 then
        undefine stage[rel % STAGE_SLOTS];
      end;
      rel := next_ptr(rel);
      head_done := 0;
      if distance(fetch, old_rel) = 0 then
        fetch := rel;
      end;
    end;
  end;

  -- Reader: issue the head line
  issue := false;
  head := rel;
  if distance(fetch, head) > 0 & distance(fetch, head) <= STAGE_SLOTS & head != wp
     & occupancy + 1 <= PLACES then
    upto := pending_from(head);
    if unpresented(head, head_done, upto)
       & (first_dw_here(head, head_done) | upto = DWS | ends_far(head)) then
      issue := true;
      issue_line := head;
    end;
  end;
  flight_valid := issue;
  if issue then
    flight_line := issue_line;
    flight_number := issue_number;
    issue_number := (issue_number + 1) % 8;
  else
    undefine flight_line;
    undefine flight_number;
  end;

  -- Reader: fetch in write order, one access per SRAM, write first
  for k : 0..1 do
    next_fetch := fetch;
    if next_fetch != old_wp & distance(next_fetch, old_rel) < STAGE_SLOTS
       & !(write & write_line % 2 = next_fetch % 2) then
      stage[next_fetch % STAGE_SLOTS] := buffer[next_fetch % LINES];
      fetch := next_ptr(fetch);
    end;
  end;

  -- Stage 4 results, registered at edge 5
  rewound := false;
  undefine rewound_line;
  if write then
    assert distance(write_line, old_rel) < LINES "line overwritten before release";
    buffer[write_line % LINES] := s4_beat;
    wp := next_ptr(write_line);
    if t0_failed | (MUTANT = 1 & late_failed) then
      rewound := true;
      rewound_line := write_line;
    end;
  elsif t0_failed then
    wp := target;
    rewound := true;
    rewound_line := target;
  end;
  for k : 0..1 do
    if k < push_count then
      assert commit_count < COMMIT_DEPTH "commit queue overflow";
      commit[commit_count] := pushed[k];
      commit_count := commit_count + 1;
    end;
  end;
  open_valid := new_open;
  open_first := new_first;
  open_shared := new_shared;
  open_discard := new_discard;
  open_long := new_long;

  -- Stage 3 to stage 4: the hold is judged from the pointers of cycle 3
  s4_valid := valid;
  if valid then
    if MUTANT = 5 then
      s4_hold := distance(old_wp, old_rel) >= LINES;
    else
      s4_hold := distance(old_wp, old_rel) >= LINES - 1;
    end;
    make_beat(c0, c1, c2, c3);
    s4_ends := ends_in_stage4();
  else
    s4_hold := false;
    undefine s4_beat;
    s4_ends := 0;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "write pointer within the buffer"
  distance(wp, rel) <= LINES;

-- A fetch at the edge of a rewind may pass the new write pointer. Its line
-- is dropped in the next cycle, when the rewind is seen.
invariant "fetch pointer between release and write pointers"
  rewound | distance(fetch, rel) <= distance(wp, rel);

liveness "buffer drains"
  rel = wp & commit_count = 0 & port_count = 0 & !flight_valid & !s4_valid & !open_valid;
