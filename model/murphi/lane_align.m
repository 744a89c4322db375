-- Lane alignment and deskew

-- Sizes are the specification's divided by four, with the shortest marker
-- period at 32 words: a 16-entry buffer, a 32-word period, a 12-word wait and
-- 6 words of skew become 4, 8, 3 and 1.
const
  LANES: 2;
  DEPTH: 4;
  PERIOD: 8;
  SKEW: 1;
  WAIT_LIMIT: 3;
  KEEP_POINTER: true;
  HOLD_FLUSH: true;
  RELEASE_NEEDS_ALL: true;

type
  Lane: 0..LANES-1;
  Index: 0..2*PERIOD-1;
  Entry: 0..DEPTH-1;
  Fill: 0..DEPTH;
  Word: record
    index: Index;
    marker: boolean;
  end;
  Buffer: record
    entry: array [Entry] of Word;
    fill: Fill;
  end;
  Mode: enum { ALIGN, RUN };

var
  base: Index;
  lead: array [Lane] of 0..SKEW;
  buffer: array [Lane] of Buffer;
  overflow: array [Lane] of boolean;
  in_reset: array [Lane] of boolean;
  reset_seen: array [Lane] of boolean;
  stale: array [Lane] of boolean;
  mode: Mode;
  dropped: array [Lane] of 0..WAIT_LIMIT+1;
  since: 0..PERIOD;
  stalled: array [Lane] of boolean;
  fault: boolean;
  gap: boolean;
  slipped: 0..PERIOD+1;

-- Source side

function NextIndex(k: Lane): Index;
begin
  return (base + lead[k]) % (2*PERIOD);
end;

procedure Advance(k: Lane);
begin
  lead[k] := lead[k] + 1;

  -- rebase once every source has moved on
  if forall j: Lane do lead[j] > 0 endforall then
    base := (base + 1) % (2*PERIOD);
    for j: Lane do
      lead[j] := lead[j] - 1;
    endfor;
  endif;
end;

procedure Write(k: Lane; flag: boolean);
var index: Index;
begin
  index := NextIndex(k);

  -- The core holds every lane flushed while it sees any lane reset, so a
  -- word written then is gone in the same cycle.
  if stalled[k] then
    gap := true;
  elsif !in_reset[k] & !(HOLD_FLUSH & exists j: Lane do reset_seen[j] endexists) then
    if buffer[k].fill = DEPTH then
      overflow[k] := true;
    else
      buffer[k].entry[buffer[k].fill].index := index;
      buffer[k].entry[buffer[k].fill].marker := flag & index % PERIOD = 0;
      buffer[k].fill := buffer[k].fill + 1;
    endif;
  endif;

  Advance(k);
end;

-- Core side

procedure Flush();
begin
  for k: Lane do
    undefine buffer[k].entry;
    buffer[k].fill := 0;
    overflow[k] := false;
    dropped[k] := 0;
    if reset_seen[k] then
      stale[k] := false;
    endif;
  endfor;
  mode := ALIGN;
  undefine since;
  for k: Lane do
    stalled[k] := false;
  endfor;
  fault := false;
  gap := false;
  slipped := 0;
end;

procedure Pop(k: Lane);
begin
  for i: Entry do
    if i + 1 < buffer[k].fill then
      buffer[k].entry[i] := buffer[k].entry[i + 1];
    endif;
  endfor;
  buffer[k].fill := buffer[k].fill - 1;
  undefine buffer[k].entry[buffer[k].fill];
end;

function HeadMarker(k: Lane): boolean;
begin
  return buffer[k].fill > 0 & buffer[k].entry[0].marker;
end;

function AllHeld(): boolean;
begin
  return forall k: Lane do buffer[k].fill > 0 endforall;
end;

procedure PopPair();
begin
  -- check that every word of the pair is the same sample
  if exists k: Lane do buffer[k].entry[0].index != buffer[0].entry[0].index endexists then
    assert gap "words of different samples paired";
    assert slipped < PERIOD "lost words not detected within a marker period";
    slipped := slipped + 1;
  endif;

  for k: Lane do
    Pop(k);
  endfor;
end;

procedure AlignCycle();
var held: boolean;
var release: boolean;
begin
  if RELEASE_NEEDS_ALL then
    release := forall k: Lane do HeadMarker(k) endforall;
  else
    release := AllHeld() & exists k: Lane do HeadMarker(k) endexists;
  endif;

  -- release with the marker pair as r = 0
  if release then
    PopPair();
    mode := RUN;
    since := 0;
    for k: Lane do
      dropped[k] := 0;
    endfor;
    return;
  endif;

  -- drop heads that are not markers
  held := exists k: Lane do HeadMarker(k) endexists;
  for k: Lane do
    if buffer[k].fill > 0 & !buffer[k].entry[0].marker then
      Pop(k);
      if held & dropped[k] <= WAIT_LIMIT then
        dropped[k] := dropped[k] + 1;
      endif;
    endif;
  endfor;

  -- give up on a marker that waits too long
  if exists k: Lane do dropped[k] > WAIT_LIMIT endexists then
    Flush();
  endif;
end;

procedure RunCycle();
var markers: 0..LANES;
begin
  if !AllHeld() then
    return;
  endif;

  -- count markers in the popped pair
  markers := 0;
  for k: Lane do
    if buffer[k].entry[0].marker then
      markers := markers + 1;
    endif;
  endfor;
  PopPair();

  -- check marker simultaneity and spacing
  if markers = 0 then
    if since < PERIOD then
      since := since + 1;
    endif;
  elsif markers = LANES & since = PERIOD - 1 then
    since := 0;
  else
    Flush();
  endif;
end;

-- Source rules

ruleset k: Lane do

  rule "source sends word"
    lead[k] < SKEW
  ==>
  begin
    Write(k, true);
  end;

  -- Allow one source fault between flushes to keep the state space small.
  rule "source loses marker flag"
    lead[k] < SKEW & NextIndex(k) % PERIOD = 0 & !fault
  ==>
  begin
    fault := true;
    Write(k, false);
  end;

  rule "source stalls"
    !fault
  ==>
  begin
    fault := true;
    stalled[k] := true;
  end;

  rule "source resumes"
    stalled[k]
  ==>
  begin
    stalled[k] := false;
  end;

  -- A lane reset that resets the write pointer makes its Gray code jump, so
  -- the core can see a false fill level before it sees the reset level.
  rule "lane reset asserted"
    !in_reset[k] & !reset_seen[k]
  ==>
  begin
    in_reset[k] := true;
    if !KEEP_POINTER then
      stale[k] := true;
    endif;
  end;

  -- Release waits for the core to see the reset, because the lane-side
  -- reset synchronizer stretches every pulse past the core's two flops.
  rule "lane reset released"
    in_reset[k] & reset_seen[k]
  ==>
  begin
    in_reset[k] := false;
  end;

  -- Flush in the cycle the synchronized level rises, so a short reset is
  -- never missed between two core cycles.
  rule "core synchronizes lane reset"
    reset_seen[k] != in_reset[k]
  ==>
  begin
    reset_seen[k] := in_reset[k];
    if reset_seen[k] then
      Flush();
    endif;
  end;

endruleset;

-- Core rules

rule "host commands lane restart"
  mode = RUN | exists k: Lane do buffer[k].fill > 0 endexists
==>
begin
  Flush();
end;

rule "core cycle"
begin
  -- The overflow flag crosses like a pointer bit and is set on the lane edge
  -- that drops the word, so the core sees it before the next word's pointer.
  if exists k: Lane do reset_seen[k] endexists then
    Flush();
  elsif exists k: Lane do stale[k] endexists then
    error "core reads a lane whose write pointer was reset";
  elsif exists k: Lane do overflow[k] endexists then
    Flush();
  else
    switch mode
    case ALIGN:
      AlignCycle();
    case RUN:
      RunCycle();
    endswitch;
  endif;
end;

startstate
begin
  base := 0;
  for k: Lane do
    lead[k] := 0;
    buffer[k].fill := 0;
    undefine buffer[k].entry;
    overflow[k] := false;
    in_reset[k] := false;
    reset_seen[k] := false;
    stale[k] := false;
    dropped[k] := 0;
  endfor;
  mode := ALIGN;
  undefine since;
  for k: Lane do
    stalled[k] := false;
  endfor;
  fault := false;
  gap := false;
  slipped := 0;
end;

-- Properties

invariant "run mode has a marker count"
  mode = RUN -> !isundefined(since);

invariant "align mode keeps no marker count"
  mode = ALIGN -> isundefined(since);

liveness "lanes realign"
  mode = RUN;
