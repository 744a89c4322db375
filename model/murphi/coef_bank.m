-- Coefficient bank pipeline

-- One carrier of a band at TAPS = 1: two sweep positions of two updates, so
-- a page holds four words and the same word comes back after four issues.
const
  WORDS: 4;
  UPDATES: 2;
  POSITIONS: 2;
  DRAIN_BEFORE_HOST: true;
  HOST_WAITS_FOR_INIT: true;
  CANCEL_PENDING_SWITCH: true;
  SWAP_AT_ANY_PAIR: true;

type
  Page: 0..1;
  Address: 0..WORDS-1;
  Value: 0..1;
  Position: 0..POSITIONS-1;
  Phase: enum { INIT, IDLE, PAIR, SWAP };
  Kind: enum { UPDATE, COPY };
  Stage: record
    valid: boolean;
    kind: Kind;
    page: Page;
    address: Address;
    data: Value;
  end;
  Access: record
    pending: boolean;
    write: boolean;
    logical: Page;
    address: Address;
    data: Value;
  end;

var
  bank: array [Page] of array [Address] of Value;
  expected: array [Page] of array [Address] of Value;
  phase: Phase;
  cleared: 0..2*WORDS-1;
  position: Position;
  update: 0..UPDATES-1;
  stream: 0..WORDS;
  active: Page;
  cycle1: Stage;
  cycle2: Stage;
  host: Access;
  swap_pending: boolean;
  pair_ready: boolean;
  link_up: boolean;
  shadow: array [Address] of Page;
  taps: array [Address] of Page;
  switch_pending: boolean;
  switch_page: Page;

-- Helpers

function Drained(): boolean;
begin
  return !cycle1.valid & !cycle2.valid;
end;

procedure Empty(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure Issue(var stage: Stage; kind: Kind; page: Page; address: Address);
begin
  stage.valid := true;
  stage.kind := kind;
  stage.page := page;
  stage.address := address;
end;

procedure NextUpdate(var stage: Stage);
var address: Address;
begin
  address := position * UPDATES + update;
  Issue(stage, UPDATE, 1 - active, address);
  expected[1 - active][address] := (expected[1 - active][address] + 1) % 2;

  -- step to the next update, then to the next sweep position
  if update = UPDATES - 1 then
    undefine update;
    position := (position + 1) % POSITIONS;
    phase := IDLE;
  else
    update := update + 1;
  endif;
end;

procedure NextCopy(var stage: Stage);
begin
  Issue(stage, COPY, active, stream);
  stream := stream + 1;
end;

function HostReady(): boolean;
begin
  return host.pending
    & (Drained() | !DRAIN_BEFORE_HOST)
    & (phase = IDLE | phase = INIT & !HOST_WAITS_FOR_INIT);
end;

function SwapReady(): boolean;
begin
  return swap_pending & phase = IDLE & Drained()
    & (position = 0 | SWAP_AT_ANY_PAIR);
end;

-- Engine

rule "core cycle"
var issue: Stage;
var read: boolean;
var physical: Page;
var write_host: boolean;
var served: boolean;
begin
  Empty(issue);
  write_host := false;
  served := HostReady();

  -- serve the host first, then a swap, then a pair
  if served then
    if host.logical = 0 then
      physical := 1 - active;
    else
      physical := active;
    endif;
    if host.write then
      write_host := host.logical = 0;
    else
      if isundefined(bank[physical][host.address]) then
        error "host read of a word not yet cleared";
      endif;
      assert bank[physical][host.address] = expected[physical][host.address]
        "host read returned a word with an update in flight";
    endif;
  elsif SwapReady() then
    active := 1 - active;
    expected[1 - active] := expected[active];
    swap_pending := false;
    phase := SWAP;
    stream := 0;
    NextCopy(issue);
  elsif phase = IDLE & pair_ready then
    pair_ready := false;
    phase := PAIR;
    update := 0;
    NextUpdate(issue);
  elsif phase = PAIR then
    NextUpdate(issue);
  elsif phase = SWAP & stream < WORDS then
    NextCopy(issue);
  endif;

  -- read port, old data on a same-cycle write
  if issue.valid then
    issue.data := bank[issue.page][issue.address];
  endif;

  -- write port
  if cycle2.valid then
    switch cycle2.kind
    case UPDATE:
      assert cycle2.page != active "update written to the active page";
      bank[cycle2.page][cycle2.address] := (cycle2.data + 1) % 2;
    case COPY:
      assert cycle2.page = active & cycle2.data = bank[active][cycle2.address]
        "swap streamed a word that is not on the new active page";
      bank[1 - cycle2.page][cycle2.address] := cycle2.data;
      if CANCEL_PENDING_SWITCH & cycle2.address = 0 then
        switch_pending := false;
      endif;
      shadow[cycle2.address] := cycle2.page;

      -- pulse the switch after the last streamed word
      if cycle2.address = WORDS - 1 then
        switch_pending := true;
        switch_page := active;
        undefine stream;
        phase := IDLE;
      endif;
    endswitch;
  endif;
  if write_host then
    bank[1 - active][host.address] := host.data;
    expected[1 - active][host.address] := host.data;
  endif;
  if served then
    host.pending := false;
    undefine host.write;
    undefine host.logical;
    undefine host.address;
    undefine host.data;
  endif;

  -- clear one word per cycle after reset
  if phase = INIT then
    bank[cleared / WORDS][cleared % WORDS] := 0;
    if cleared = 2*WORDS - 1 then
      undefine cleared;
      phase := IDLE;
    else
      cleared := cleared + 1;
    endif;
  endif;

  -- advance the pipeline
  cycle2 := cycle1;
  cycle1 := issue;
end;

-- Injector

rule "slot start"
  switch_pending
==>
begin
  for a: Address do
    assert shadow[a] = switch_page "taps switch to a mix of two swaps";
    taps[a] := shadow[a];
  endfor;
  switch_pending := false;
  undefine switch_page;
end;

-- Environment

ruleset write: boolean; logical: Page; address: Address; data: Value do
  rule "host requests bank access"
    !host.pending
  ==>
  begin
    host.pending := true;
    host.write := write;
    host.logical := logical;
    host.address := address;
    if write then
      host.data := data;
    endif;
  end;
endruleset;

rule "host commands swap"
  !swap_pending
==>
begin
  swap_pending := true;
end;

rule "residual pair arrives"
  link_up & !pair_ready
==>
begin
  pair_ready := true;
end;

rule "link goes down"
  link_up
==>
begin
  link_up := false;
end;

startstate
begin
  undefine bank;
  for p: Page do
    for a: Address do
      expected[p][a] := 0;
    endfor;
  endfor;
  phase := INIT;
  cleared := 0;
  position := 0;
  undefine update;
  undefine stream;
  active := 0;
  Empty(cycle1);
  Empty(cycle2);
  undefine host;
  host.pending := false;
  swap_pending := false;
  pair_ready := false;
  link_up := true;
  undefine shadow;
  for a: Address do
    taps[a] := 0;
  endfor;
  switch_pending := false;
  undefine switch_page;
end;

-- Properties

invariant "no update lost, doubled or overwritten"
  phase = IDLE & Drained() -> bank = expected;

invariant "taps hold the active page"
  phase = IDLE & Drained() & !switch_pending
    -> forall a: Address do taps[a] = active endforall;

liveness "host access completes"
  !host.pending;

liveness "swap completes"
  !swap_pending & phase != SWAP;
