-- Merge pipeline and scanout, cycle by cycle

const
  LINES: 2;
  SLICES: 2;
  SEGMENTS: 5;
  DEPTH: 2;
  CHAIN: 1;

type
  line_t: 0..LINES-1;
  slice_t: 0..SLICES-1;
  seg_t: scalarset(SEGMENTS);
  length_t: 0..CHAIN;
  depth_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  count_t: 0..SEGMENTS;
  parity_t: 0..1;

  owner_t: enum { FREE, BUILDING, COMMITTED, RETIRED };
  slice_state_t: enum { ENCODING, REQUESTING, FINISHED };
  read_stage_t: enum { WAITING, ISSUED, READY };
  scan_stage_t: enum { IDLE, ADDRESSED, WALKING };

  -- grant target: 0 none, 1 head, 2 + k overflow of slice k
  grant_t: 0..SLICES+1;

  entry_t: record
    valid: boolean;
    head: seg_t;
    first: array [slice_t] of seg_t;
  end;

  -- job waiting for the slices, with its directory read
  pipe_t: record
    busy: boolean;
    stage: read_stage_t;
    line: line_t;
    seq: parity_t;
    old: entry_t;
  end;

  -- job in the slices
  merge_t: record
    busy: boolean;
    line: line_t;
    seq: parity_t;
    old: entry_t;
    new: entry_t;
    tail: array [slice_t] of seg_t;
    length: array [slice_t] of length_t;
    slice: array [slice_t] of slice_state_t;
    failed: boolean;
  end;

  retired_t: record
    line: line_t;
    entry: entry_t;
  end;

  scan_t: record
    stage: scan_stage_t;
    line: line_t;
    entry: entry_t;
    position: array [slice_t] of seg_t;
    at_head: array [slice_t] of boolean;
  end;

var
  -- tables and registers
  free: array [seg_t] of boolean;
  next: array [seg_t] of seg_t;
  directory: array [line_t] of entry_t;
  queue: array [slot_t] of retired_t;
  queued: depth_t;
  pipe: pipe_t;
  merge: merge_t;
  scan: scan_t;
  storage_error: boolean;
  grant: grant_t;
  fresh: array [seg_t] of boolean;

  -- segment owners, and the part of a chain that scanout still has to read
  owner: array [seg_t] of owner_t;
  owner_line: array [seg_t] of line_t;
  held: array [seg_t] of array [slice_t] of boolean;

  -- order
  issued: parity_t;
  expected: parity_t;

function held_by_scanout(s: seg_t): boolean;
begin
  return exists k: slice_t do held[s][k] endexists;
end;

procedure take(s: seg_t);
begin
  if owner[s] != FREE then error "allocate of an owned segment" endif;
  if held_by_scanout(s) then error "allocate of a segment that scanout still reads" endif;
  if !free[s] then error "allocate of a segment missing from the free list" endif;
  owner[s] := BUILDING;
  free[s] := false;
end;

procedure release(s: seg_t; y: line_t; failed: boolean);
begin
  if owner[s] = FREE then error "segment freed twice" endif;
  if owner[s] = COMMITTED then error "free of a committed segment" endif;
  if owner[s] = BUILDING & !failed then error "free of a segment being built" endif;
  if owner[s] = RETIRED & owner_line[s] != y then error "free under the wrong line tag" endif;
  if held_by_scanout(s) then error "free of a segment that scanout still reads" endif;
  owner[s] := FREE;
  undefine owner_line[s];
  free[s] := true;
  if grant != 0 then fresh[s] := true; endif;
end;

procedure settle(s: seg_t; y: line_t);
begin
  if owner[s] != BUILDING then error "commit of a segment not being built" endif;
  owner[s] := COMMITTED;
  owner_line[s] := y;
end;

procedure retire(s: seg_t; y: line_t);
begin
  if owner[s] != COMMITTED | owner_line[s] != y then error "retire of a segment not committed to the line" endif;
  owner[s] := RETIRED;
end;

procedure hold(s: seg_t; k: slice_t; y: line_t);
begin
  if owner[s] != COMMITTED | owner_line[s] != y then error "scanout found a segment not committed to its line" endif;
  held[s][k] := true;
end;

-- Issue the scanout directory read and note the chain it finds
procedure issue_scan(y: line_t);
var p: seg_t;
begin
  scan.stage := ADDRESSED;
  scan.line := y;
  scan.entry := directory[y];
  if scan.entry.valid then
    for k: slice_t do
      hold(scan.entry.head, k, y);
      if !isundefined(scan.entry.first[k]) then
        p := scan.entry.first[k];
        while !isundefined(p) do
          hold(p, k, y);
          if isundefined(next[p]) then undefine p; else p := next[p]; endif;
        endwhile;
      endif;
    endfor;
  endif;
end;

-- Collect the segments of an entry
procedure members(e: entry_t; var found: array [seg_t] of boolean);
var p: seg_t;
var steps: 0..CHAIN+1;
begin
  for s: seg_t do found[s] := false; endfor;
  if e.valid then
    found[e.head] := true;
    for k: slice_t do
      steps := 0;
      if !isundefined(e.first[k]) then
        p := e.first[k];
        while !isundefined(p) do
          if steps = CHAIN then error "overflow chain longer than the bound" endif;
          steps := steps + 1;
          found[p] := true;
          if isundefined(next[p]) then undefine p; else p := next[p]; endif;
        endwhile;
      endif;
    endfor;
  endif;
end;

function occurrences(e: entry_t; s: seg_t): count_t;
var n: count_t;
var p: seg_t;
var steps: 0..CHAIN+1;
begin
  n := 0;
  if e.valid then
    if e.head = s then n := n + 1; endif;
    for k: slice_t do
      steps := 0;
      if !isundefined(e.first[k]) then
        p := e.first[k];
        while !isundefined(p) & steps < CHAIN do
          steps := steps + 1;
          if p = s & n < SEGMENTS then n := n + 1; endif;
          if isundefined(next[p]) then undefine p; else p := next[p]; endif;
        endwhile;
      endif;
    endfor;
  endif;
  return n;
end;

function holders(s: seg_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if merge.busy then n := occurrences(merge.new, s); endif;
  if free[s] then n := n + 1; endif;
  for y: line_t do
    n := n + occurrences(directory[y], s);
  endfor;
  for i: slot_t do
    if i < queued then n := n + occurrences(queue[i].entry, s); endif;
  endfor;
  return n;
end;

function same_segment(a: seg_t; b: seg_t): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  endif;
  return a = b;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  if a.head != b.head then return false; endif;
  for k: slice_t do
    if !same_segment(a.first[k], b.first[k]) then return false; endif;
  endfor;
  return true;
end;

function free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for s: seg_t do
    if free[s] then n := n + 1; endif;
  endfor;
  return n;
end;

function slices_finished(): boolean;
begin
  return forall k: slice_t do merge.slice[k] = FINISHED endforall;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

startstate "reset"
begin
  for s: seg_t do
    free[s] := true;
    fresh[s] := false;
    undefine next[s];
    owner[s] := FREE;
    undefine owner_line[s];
    for k: slice_t do held[s][k] := false; endfor;
  endfor;
  for y: line_t do
    clear_entry(directory[y]);
  endfor;
  undefine queue;
  queued := 0;
  undefine pipe;
  pipe.busy := false;
  undefine merge;
  merge.busy := false;
  undefine scan;
  scan.stage := IDLE;
  storage_error := false;
  grant := 0;
  issued := 0;
  expected := 0;
end;

-- One clock cycle. Inputs: a job offered for line offer - 1, the action of
-- each slice (0 encode, 1 need a segment, 2 finish), and for scanout either
-- a line request (request - 1) or, while walking, one advance bit per slice.
ruleset offer: 0..LINES; action0: 0..2; action1: 0..2; request: 0..3 do
rule "cycle"
  grant = 0
  & (offer = 0 | !pipe.busy)
  & (action0 = 0 | (merge.busy & (merge.new.valid | merge.failed) & merge.slice[0] = ENCODING
                    & (action0 = 2 | (!merge.failed & merge.length[0] < CHAIN))))
  & (action1 = 0 | (merge.busy & (merge.new.valid | merge.failed) & merge.slice[1] = ENCODING
                    & (action1 = 2 | (!merge.failed & merge.length[1] < CHAIN))))
  & (scan.stage != IDLE | request <= LINES)
  & (scan.stage != ADDRESSED | request = 0)
  & (scan.stage != WALKING
     | forall k: slice_t do ((request / (k + 1)) % 2 = 0 | !isundefined(scan.position[k])) endforall)
==>
var action: array [slice_t] of 0..2;
var scan_issue: boolean;
var scan_line: line_t;
var commit_go: boolean;
var read_go: boolean;
var free_go: boolean;
var enter: boolean;
var empty: boolean;
var requester: grant_t;
var found: array [seg_t] of boolean;
var e: entry_t;
var p: seg_t;
begin
  action[0] := action0;
  action[1] := action1;

  -- decide from the registers at the start of the cycle
  empty := free_count() = 0;
  scan_issue := scan.stage = IDLE & request > 0;
  if scan_issue then scan_line := request - 1; endif;

  -- The directory has one port. A scanout read takes it first and a commit
  -- waits a cycle. A failed line writes nothing, so it does not wait.
  commit_go := false;
  if merge.busy & slices_finished() then
    if merge.failed | !merge.old.valid | queued < DEPTH then
#ifdef COMMIT_BEFORE_SCANOUT
      commit_go := true;
#else
      commit_go := merge.failed | !scan_issue;
#endif
    endif;
  endif;

  read_go := pipe.busy & pipe.stage = WAITING & !scan_issue & !(commit_go & !merge.failed);
#ifndef NO_INTERLOCK
  if read_go & merge.busy & merge.line = pipe.line then read_go := false; endif;
#endif

  -- Scanout is busy on its line from the cycle that issues the read.
  free_go := queued > 0;
#ifndef FREE_IGNORES_SCANOUT
  if free_go & scan.stage != IDLE & scan.line = queue[0].line then free_go := false; endif;
#ifndef BUSY_FROM_NEXT_CYCLE
  if free_go & scan_issue & scan_line = queue[0].line then free_go := false; endif;
#endif
#endif

  enter := !merge.busy & pipe.busy & pipe.stage = READY;

  -- walk the scanout chains
  if scan.stage = WALKING then
    for k: slice_t do
      if (request / (k + 1)) % 2 = 1 then
        p := scan.position[k];
        if owner[p] = FREE | owner[p] = BUILDING then error "scanout read a freed or unfinished segment" endif;
        if owner_line[p] != scan.line then error "scanout read a segment of another line" endif;
        if !held[p][k] then error "scanout left the chain it found" endif;
        held[p][k] := false;
        if scan.at_head[k] then
          scan.at_head[k] := false;
          if isundefined(scan.entry.first[k]) then
            undefine scan.position[k];
            undefine scan.at_head[k];
          else
            scan.position[k] := scan.entry.first[k];
          endif;
        elsif isundefined(next[p]) then
          undefine scan.position[k];
          undefine scan.at_head[k];
        else
          scan.position[k] := next[p];
        endif;
      endif;
    endfor;
    if forall k: slice_t do isundefined(scan.position[k]) endforall then
      for s: seg_t do
        if held_by_scanout(s) then error "scanout finished before the end of its chain" endif;
      endfor;
      undefine scan;
      scan.stage := IDLE;
    endif;
  elsif scan.stage = ADDRESSED then
    if scan.entry.valid then
      scan.stage := WALKING;
      for k: slice_t do
        scan.position[k] := scan.entry.head;
        scan.at_head[k] := true;
      endfor;
    else
      undefine scan;
      scan.stage := IDLE;
    endif;
  endif;

#ifndef COMMIT_BEFORE_SCANOUT
  if scan_issue then issue_scan(scan_line); endif;
#endif

  -- free the oldest retired entry
  if free_go then
    e := queue[0].entry;
    members(e, found);
    for s: seg_t do
      if found[s] then release(s, queue[0].line, false); endif;
    endfor;
    for s: seg_t do
      if found[s] then undefine next[s]; endif;
    endfor;
    for i: slot_t do
      if i + 1 < queued then queue[i] := queue[i + 1]; endif;
    endfor;
    queued := queued - 1;
    undefine queue[queued];
  endif;

  -- commit or drop the line in the slices
  if commit_go then
    if merge.seq != expected then error "commit out of job order" endif;
    expected := 1 - expected;
    members(merge.new, found);
    if merge.failed then
      for s: seg_t do
        if found[s] then release(s, merge.line, true); endif;
      endfor;
      for s: seg_t do
        if found[s] then undefine next[s]; endif;
      endfor;
      storage_error := true;
    else
      if merge.old.valid then
        e := merge.old;
        members(e, found);
        for s: seg_t do
          if found[s] then retire(s, merge.line); endif;
        endfor;
        queue[queued].line := merge.line;
        queue[queued].entry := merge.old;
        queued := queued + 1;
        members(merge.new, found);
      endif;
      for s: seg_t do
        if found[s] then settle(s, merge.line); endif;
      endfor;
      directory[merge.line] := merge.new;
    endif;
    undefine merge;
    merge.busy := false;
  endif;

#ifdef COMMIT_BEFORE_SCANOUT
  if scan_issue then issue_scan(scan_line); endif;
#endif

  -- slices encode, ask for segments and finish
  if merge.busy & (merge.new.valid | merge.failed) then
    for k: slice_t do
      if action[k] = 1 then merge.slice[k] := REQUESTING; endif;
      if action[k] = 2 then merge.slice[k] := FINISHED; endif;
    endfor;
    requester := 0;
    for k: slice_t do
      if requester = 0 & merge.slice[k] = REQUESTING then requester := k + 2; endif;
    endfor;
    if requester != 0 then
      if empty then
        merge.failed := true;
        for k: slice_t do
          if merge.slice[k] = REQUESTING then merge.slice[k] := ENCODING; endif;
        endfor;
      else
        grant := requester;
      endif;
    endif;
  endif;

  -- move the waiting job into the slices and ask for its head
  if enter then
    merge.busy := true;
    merge.line := pipe.line;
    merge.seq := pipe.seq;
    merge.old := pipe.old;
    clear_entry(merge.new);
    merge.failed := empty;
    for k: slice_t do
      undefine merge.tail[k];
      merge.length[k] := 0;
      merge.slice[k] := ENCODING;
    endfor;
    if !empty then grant := 1; endif;
    undefine pipe;
    pipe.busy := false;
    endif;

  -- directory read for the waiting job
  if pipe.busy & pipe.stage = ISSUED then
    pipe.stage := READY;
  elsif read_go then
    pipe.old := directory[pipe.line];
    pipe.stage := ISSUED;
  endif;

  -- accept a job
  if offer > 0 then
    pipe.busy := true;
    pipe.stage := WAITING;
    pipe.line := offer - 1;
    pipe.seq := issued;
    issued := 1 - issued;
    clear_entry(pipe.old);
  endif;

  if grant = 0 then
    for s: seg_t do fresh[s] := false; endfor;
  endif;
end;
end;

-- The allocator hands out any segment that was free at the start of the
-- cycle, so every order of the free list is covered.
ruleset s: seg_t do
  rule "allocator grant"
    grant != 0 & free[s] & !fresh[s]
  ==>
  var k: slice_t;
  begin
    take(s);
    if grant = 1 then
      merge.new.valid := true;
      merge.new.head := s;
    else
      k := grant - 2;
      if merge.length[k] = 0 then
        merge.new.first[k] := s;
      else
        next[merge.tail[k]] := s;
      endif;
      merge.tail[k] := s;
      merge.length[k] := merge.length[k] + 1;
      merge.slice[k] := ENCODING;
    endif;
    grant := 0;
    for t: seg_t do fresh[t] := false; endfor;
  end;
end;

-- Ownership
invariant "one owner per segment"
  forall s: seg_t do holders(s) = 1 endforall;

invariant "owner state agrees with the tables"
  forall s: seg_t do
    (owner[s] = FREE -> free[s])
    & (owner[s] = BUILDING -> merge.busy & occurrences(merge.new, s) = 1)
    & (owner[s] = COMMITTED -> occurrences(directory[owner_line[s]], s) = 1)
    & (owner[s] = RETIRED -> exists i: slot_t do i < queued & queue[i].line = owner_line[s] & occurrences(queue[i].entry, s) = 1 endexists)
  endforall;

-- Order
invariant "merge holds the current entry of its line"
  merge.busy -> same_entry(merge.old, directory[merge.line]);

invariant "waiting job holds the current entry of its line"
  (pipe.busy & pipe.stage != WAITING) -> same_entry(pipe.old, directory[pipe.line]);

-- Progress
liveness "merge and scanout drain"
  !merge.busy & !pipe.busy & scan.stage = IDLE & queued = 0;
