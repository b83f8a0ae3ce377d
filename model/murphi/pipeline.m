-- ============================================================================
-- pipeline.m : write pointer, reader and east end, cycle by cycle
-- ============================================================================

-- One rule is one core_clk edge. Every decision reads the registered state
-- before the edge, so a value written at edge k is first seen in cycle k.
-- Stages 1 to 3 are pure delay and are folded into the generator, except the
-- hold decision, which is made from the pointers of cycle 3.

const
  DWS           : 4;
  LINES         : 3;
  PTR_SPACE     : 6;
  CHECKERS      : 2;
  STAGE_SLOTS   : 2;
  COMMIT_DEPTH  : 4;
  SHORT         : 3;
  LONG          : 6;
  PRESENT_AHEAD : 1;
  SKID          : 2;
  PLACES        : 3;
  IDS           : 4;
  QUIET_LIMIT   : 2;

  -- 0 design rules, 1 rewind by the earliest failed TLP (DR-8 before its fix),
  -- 2 one-line skid, 3 retire lines with pending DWs, 4 retire only presented
  -- lines, 5 hold judged one line late, 6 a rewind in a held beat writes it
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

  -- drain check
  stopped         : boolean;
  quiet           : 0..QUIET_LIMIT;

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

-- A beat opens with the rest of a carried TLP or with idle DWs, and TLPs
-- then follow back to back. Only a TLP that opens at the last DW may be long,
-- which keeps a TLP that ends two lines later (rule c) at a small state count.
-- Without a header credit the link partner pads the beat with idle DWs.
function first_free(lead : 0..DWS) : 0..LONG;
begin
  if gen_open then
    return length_of(gen_long) - gen_index;
  end;
  return lead;
end;

function opens_at(d : dw_t; free : 0..LONG; credit : 0..COMMIT_DEPTH) : boolean;
begin
  if d < free | (d - free) % SHORT != 0 then
    return false;
  end;
  return (d - free) / SHORT < credit;
end;

-- A link partner that has stopped only finishes its open TLP
function credit_left() : 0..COMMIT_DEPTH;
begin
  if stopped then
    return 0;
  end;
  return COMMIT_DEPTH - headers_in_use;
end;

function beat_allowed(valid : boolean; lead : 0..DWS; long : boolean) : boolean;
begin
  if !valid then
    return lead = 0 & !long;
  end;
  if gen_open & lead != 0 then
    return false;
  end;
  return !long | opens_at(DWS - 1, first_free(lead), credit_left());
end;

-- Identities count TLP age, 0 the newest, so that states differing only in
-- the identity of the next TLP are stored once.
procedure age_tag(var tag : tag_t);
begin
  if !isundefined(tag.id) then
    tag.id := (tag.id + 1) % IDS;
  end;
end;

procedure age_identities();
begin
  for d : dw_t do
    age_tag(s4_beat[d]);
    for l : 0..LINES-1 do
      age_tag(buffer[l][d]);
    end;
    for k : 0..STAGE_SLOTS-1 do
      age_tag(stage[k][d]);
    end;
  end;
  for k : 0..COMMIT_DEPTH-1 do
    if k < commit_count then
      commit[k].id := (commit[k].id + 1) % IDS;
    end;
  end;
end;

procedure make_beat(lead : 0..DWS; long : boolean);
var
  free   : 0..LONG;
  credit : 0..COMMIT_DEPTH;
begin
  free := first_free(lead);
  credit := credit_left();
  for d : dw_t do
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
    elsif opens_at(d, free, credit) then
      age_identities();
      gen_open := true;
      gen_id := 0;
      gen_index := 1;
      gen_long := long & d = DWS - 1;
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

function drained() : boolean;
begin
  return rel = wp & commit_count = 0 & port_count = 0 & !flight_valid
         & !s4_valid & !open_valid & !gen_open;
end;

-- ----------------------------------------------------------------------------
-- Canonical form
-- ----------------------------------------------------------------------------

-- Buffer lines outside rel..wp and staging slots outside rel..fetch hold no
-- value. Undefining them keeps stale copies from multiplying the states, and
-- a read of one before it is written again stops the check.
procedure forget_free_lines();
begin
  for l : 0..LINES-1 do
    if (l + LINES - rel % LINES) % LINES >= distance(wp, rel) then
      undefine buffer[l];
    end;
  end;
  for k : 0..STAGE_SLOTS-1 do
    if (k + STAGE_SLOTS - rel % STAGE_SLOTS) % STAGE_SLOTS >= distance(fetch, rel) then
      undefine stage[k];
    end;
  end;
end;

function back(a : ptr_t) : ptr_t;
begin
  return (a + PTR_SPACE - 1) % PTR_SPACE;
end;

-- Pointers are kept relative to the release pointer, which stays at line 0,
-- so that translations of one state are stored once. Every rule depends on
-- pointer differences only, and an SRAM collision on the parity of one.
procedure shift_back();
var
  slot : line_t;
begin
  rel := back(rel);
  wp := back(wp);
  fetch := back(fetch);
  if rewound then
    rewound_line := back(rewound_line);
  end;
  if open_valid then
    open_first.line := back(open_first.line);
  end;
  if flight_valid then
    flight_line := back(flight_line);
  end;
  for k : 0..COMMIT_DEPTH-1 do
    if k < commit_count then
      commit[k].first.line := back(commit[k].first.line);
      commit[k].last.line := back(commit[k].last.line);
    end;
  end;

  slot := buffer[0];
  for l : 0..LINES-2 do
    buffer[l] := buffer[l+1];
  end;
  buffer[LINES-1] := slot;

  slot := stage[0];
  for k : 0..STAGE_SLOTS-2 do
    stage[k] := stage[k+1];
  end;
  stage[STAGE_SLOTS-1] := slot;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
  gen_open := false;
  undefine gen_id;
  undefine gen_index;
  undefine gen_long;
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
  stopped := false;
  quiet := 0;
  undefine port;
  port_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

rule "link partner stops"
  !stopped
==>
  stopped := true;
end;

ruleset valid : boolean; lead : 0..DWS; long : boolean;
        kept0 : boolean; kept1 : boolean; rd_ready : boolean do
rule "core_clk edge"
  (!rd_ready | port_count > 0)
  & (!kept0 | s4_ends >= 1)
  & (!kept1 | s4_ends >= 2)
  & beat_allowed(valid, lead, long)
  & (!stopped | (valid = gen_open & rd_ready = (port_count > 0)))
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
  keeps        : boolean;
  open_end     : boolean;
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
  moved        : boolean;
begin
  old_wp := wp;
  old_rel := rel;
  moved := s4_valid;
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
  keeps := false;
  ends := 0;
  if s4_valid then
    carried := s4_beat[0].role = BODY | s4_beat[0].role = LCRC;
    open_end := carried;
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
        open_end := true;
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
        keeps := keeps | kept;
        open_end := false;
      end;
    end;

    -- A beat keeps something when a TLP is accepted in it or is open at its
    -- end. Only such a beat is written.
    keeps := keeps | open_end;

    -- write line
    if t0_failed then
      target := open_first.line;
      if open_shared then
        target := next_ptr(target);
      end;
      assert distance(target, rel) <= distance(wp, rel) "rewind target below the release pointer";
      write_line := target;
      -- A held beat is never written, so a rewind in it only moves the write
      -- pointer back. Writing it could hit the line the reader still needs.
      write := keeps & (!s4_hold | MUTANT = 6);
    elsif MUTANT = 1 & late_failed then
      target := late_target;
      write_line := target;
      write := true;
    elsif s4_hold then
      write := false;
    elsif keeps then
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

  -- East end: the port register moves when empty or taken. Lines are
  -- numbered from the next one to be delivered.
  if rd_ready & port_count > 0 then
    moved := true;
    assert port[0] = 0 "line lost or repeated at the port";
    for k : 0..PLACES-2 do
      if k + 1 < port_count then
        port[k] := (port[k+1] + 7) % 8;
      else
        undefine port[k];
      end;
    end;
    undefine port[PLACES-1];
    port_count := port_count - 1;
    issue_number := (issue_number + 7) % 8;
    if flight_valid then
      flight_number := (flight_number + 7) % 8;
    end;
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
      moved := true;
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
  moved := moved | issue;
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
    make_beat(lead, long);
    s4_ends := ends_in_stage4();
  else
    s4_hold := false;
    undefine s4_beat;
    s4_ends := 0;
  end;

  -- Drain check: edges without a beat, a retire, an issue or a delivery
  if stopped then
    if moved | drained() then
      quiet := 0;
    elsif quiet < QUIET_LIMIT then
      quiet := quiet + 1;
    end;
  end;

  forget_free_lines();
  if rel != 0 then
    shift_back();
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

-- Once the link partner stops and rd_ready stays high, a beat, a retire, an
-- issue or a delivery must come at least every QUIET_LIMIT edges until the
-- buffer is empty. Each of these is finite without new TLPs, so the buffer
-- then drains.
invariant "buffer drains"
  !stopped | quiet < QUIET_LIMIT;
