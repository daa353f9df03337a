-- Segment owners and messages

const
  LINES: 2;
  SLICES: 2;
  SEGMENTS: 6;
  DEPTH: 2;
  CHAIN: 2;

type
  line_t: scalarset(LINES);
  slice_t: 0..SLICES-1;
  seg_t: scalarset(SEGMENTS);
  length_t: 0..CHAIN;
  depth_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  count_t: 0..SEGMENTS;
  parity_t: 0..1;

  owner_t: enum { FREE, BUILDING, COMMITTED, RETIRED };
  message_t: enum { ALLOCATE, COMMIT, RETIRE, FREE_SEGMENT, SCAN_READ, SCAN_DONE };

  -- An invalid entry is a blank line and leaves every other field undefined.
  entry_t: record
    valid: boolean;
    head: seg_t;
    first: array [slice_t] of seg_t;
  end;

  merge_t: record
    busy: boolean;
    line: line_t;
    seq: parity_t;
    old: entry_t;
    new: entry_t;
    tail: array [slice_t] of seg_t;
    length: array [slice_t] of length_t;
    done: array [slice_t] of boolean;
    failed: boolean;
  end;

  job_t: record
    busy: boolean;
    read: boolean;
    line: line_t;
    seq: parity_t;
    old: entry_t;
  end;

  retired_t: record
    line: line_t;
    entry: entry_t;
  end;

  scan_t: record
    busy: boolean;
    line: line_t;
    entry: entry_t;
  end;

var
  -- hardware tables
  free: array [seg_t] of boolean;
  next: array [seg_t] of seg_t;
  directory: array [line_t] of entry_t;
  queue: array [slot_t] of retired_t;
  queued: depth_t;
  merge: merge_t;
  job: job_t;
  scan: scan_t;
  storage_error: boolean;

  -- segment owners as the messages see them
  owner: array [seg_t] of owner_t;
  owner_line: array [seg_t] of line_t;
  held: array [seg_t] of boolean;

  -- order and progress
  issued: parity_t;
  expected: parity_t;
  committed: boolean;

-- Deliver one message to the owner of a segment
procedure deliver(s: seg_t; m: message_t; y: line_t; failed: boolean);
begin
  switch m
  case ALLOCATE:
    if owner[s] != FREE then error "allocate of an owned segment" endif;
    if held[s] then error "allocate of a segment that scanout reads" endif;
    owner[s] := BUILDING;
  case COMMIT:
    if owner[s] != BUILDING then error "commit of a segment not being built" endif;
    owner[s] := COMMITTED;
    owner_line[s] := y;
  case RETIRE:
    if owner[s] != COMMITTED | owner_line[s] != y then error "retire of a segment not committed to the line" endif;
    owner[s] := RETIRED;
  case FREE_SEGMENT:
    if owner[s] = FREE then error "segment freed twice" endif;
    if owner[s] = COMMITTED then error "free of a committed segment" endif;
    if owner[s] = BUILDING & !failed then error "free of a segment being built" endif;
    if owner[s] = RETIRED & owner_line[s] != y then error "free under the wrong line tag" endif;
    if held[s] then error "free of a segment that scanout reads" endif;
    owner[s] := FREE;
    undefine owner_line[s];
  case SCAN_READ:
    if owner[s] != COMMITTED | owner_line[s] != y then error "scanout found a segment not committed to its line" endif;
    if held[s] then error "scanout holds the segment twice" endif;
    held[s] := true;
  case SCAN_DONE:
    if !held[s] then error "scanout done on a segment it does not hold" endif;
    if owner[s] = FREE | owner[s] = BUILDING then error "scanout held a segment that was freed" endif;
    held[s] := false;
  endswitch;
end;

-- Send one message to every segment of an entry
procedure deliver_entry(e: entry_t; m: message_t; y: line_t; failed: boolean);
var p: seg_t;
var steps: 0..CHAIN+1;
begin
  if e.valid then
    deliver(e.head, m, y, failed);
    for k: slice_t do
      steps := 0;
      if !isundefined(e.first[k]) then
        p := e.first[k];
        while !isundefined(p) do
          if steps = CHAIN then error "overflow chain longer than the bound" endif;
          steps := steps + 1;
          deliver(p, m, y, failed);
          if isundefined(next[p]) then undefine p; else p := next[p]; endif;
        endwhile;
      endif;
    endfor;
  endif;
end;

-- Count the places where an entry names a segment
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

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_merge();
begin
  undefine merge;
  merge.busy := false;
end;

procedure clear_job();
begin
  undefine job;
  job.busy := false;
end;

procedure clear_scan();
begin
  undefine scan;
  scan.busy := false;
end;

procedure allocate(s: seg_t);
begin
  deliver(s, ALLOCATE, merge.line, false);
  free[s] := false;
end;

procedure finish_order();
begin
  if merge.seq != expected then error "commit out of job order" endif;
  expected := 1 - expected;
end;

-- Count the tables that hold a segment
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

startstate "reset"
begin
  for s: seg_t do
    free[s] := true;
    undefine next[s];
    owner[s] := FREE;
    undefine owner_line[s];
    held[s] := false;
  endfor;
  for y: line_t do
    clear_entry(directory[y]);
  endfor;
  undefine queue;
  queued := 0;
  clear_merge();
  clear_job();
  clear_scan();
  storage_error := false;
  issued := 0;
  expected := 0;
  committed := false;
end;

-- Accept a job
ruleset y: line_t do
  rule "accept job"
    !job.busy
  ==>
  begin
    job.busy := true;
    job.read := false;
    job.line := y;
    job.seq := issued;
    issued := 1 - issued;
    clear_entry(job.old);
  end;
end;

-- Read the old entry, after any commit to the same line
rule "merge directory read"
  job.busy & !job.read
#ifndef NO_INTERLOCK
  & !(merge.busy & merge.line = job.line)
#endif
==>
begin
  job.old := directory[job.line];
  job.read := true;
end;

-- Start the slices
rule "merge start"
  job.busy & job.read & !merge.busy
==>
begin
  merge.busy := true;
  merge.line := job.line;
  merge.seq := job.seq;
  merge.old := job.old;
  clear_entry(merge.new);
  merge.failed := false;
  for k: slice_t do
    undefine merge.tail[k];
    merge.length[k] := 0;
    merge.done[k] := false;
  endfor;
  clear_job();
  committed := false;
end;

-- Allocate the head segment
ruleset s: seg_t do
  rule "allocate head"
    merge.busy & !merge.new.valid & !merge.failed & free[s]
  ==>
  begin
    allocate(s);
    merge.new.valid := true;
    merge.new.head := s;
  end;
end;

rule "head allocation fails"
  merge.busy & !merge.new.valid & !merge.failed & free_count() = 0
==>
begin
  merge.failed := true;
end;

-- Allocate overflow segments
ruleset k: slice_t; s: seg_t do
  rule "allocate overflow"
    merge.busy & merge.new.valid & !merge.failed & !merge.done[k]
    & merge.length[k] < CHAIN & free[s]
  ==>
  begin
    allocate(s);
    if merge.length[k] = 0 then
      merge.new.first[k] := s;
    else
      next[merge.tail[k]] := s;
    endif;
    merge.tail[k] := s;
    merge.length[k] := merge.length[k] + 1;
  end;
end;

ruleset k: slice_t do
  rule "overflow allocation fails"
    merge.busy & merge.new.valid & !merge.failed & !merge.done[k]
    & merge.length[k] < CHAIN & free_count() = 0
  ==>
  begin
    merge.failed := true;
  end;

  rule "slice done"
    merge.busy & (merge.new.valid | merge.failed) & !merge.done[k]
  ==>
  begin
    merge.done[k] := true;
  end;
end;

-- Return the segments of a failed line
rule "commit failed line"
  merge.busy & merge.failed & forall k: slice_t do merge.done[k] endforall
==>
var e: entry_t;
begin
  e := merge.new;
  deliver_entry(e, FREE_SEGMENT, merge.line, true);
  for s: seg_t do
    if e.valid & occurrences(e, s) > 0 then
      free[s] := true;
    endif;
  endfor;
  for s: seg_t do
    if free[s] then undefine next[s]; endif;
  endfor;
  storage_error := true;
  finish_order();
  clear_merge();
end;

-- Commit the new entry and retire the old one
rule "commit"
  merge.busy & !merge.failed & forall k: slice_t do merge.done[k] endforall
  & (!merge.old.valid | queued < DEPTH)
==>
begin
  if merge.old.valid then
    deliver_entry(merge.old, RETIRE, merge.line, false);
    queue[queued].line := merge.line;
    queue[queued].entry := merge.old;
    queued := queued + 1;
  endif;
  deliver_entry(merge.new, COMMIT, merge.line, false);
  directory[merge.line] := merge.new;
  finish_order();
  clear_merge();
  committed := true;
end;

-- Scanout
ruleset y: line_t do
  rule "scanout read"
    !scan.busy
  ==>
  begin
    scan.busy := true;
    scan.line := y;
    scan.entry := directory[y];
    deliver_entry(scan.entry, SCAN_READ, y, false);
  end;
end;

rule "scanout done"
  scan.busy
==>
begin
  deliver_entry(scan.entry, SCAN_DONE, scan.line, false);
  clear_scan();
end;

-- Free the oldest retired entry
rule "deferred free"
  queued > 0
#ifndef FREE_IGNORES_SCANOUT
  & !(scan.busy & scan.line = queue[0].line)
#endif
==>
var e: entry_t;
begin
  e := queue[0].entry;
  deliver_entry(e, FREE_SEGMENT, queue[0].line, false);
  for s: seg_t do
    if occurrences(e, s) > 0 then
      free[s] := true;
    endif;
  endfor;
  for s: seg_t do
    if free[s] then undefine next[s]; endif;
  endfor;
  for i: slot_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
end;

-- Ownership of every segment by exactly one table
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

invariant "next job holds the current entry of its line"
  (job.busy & job.read) -> same_entry(job.old, directory[job.line]);

-- Progress
liveness "merge and scanout drain"
  !merge.busy & !job.busy & !scan.busy & queued = 0;

liveness "merge commits unless the store is full"
  committed | (!merge.busy & !job.busy & !scan.busy & queued = 0 & free_count() = 0);
