-- ============================================================================
-- pipeline.m
-- Directory pipeline, bypass and transient table by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WAYS     : 2;
  LINES    : 3;
  SLOTS    : 2;
  INJECT   : 2;

-- ============================================================================
-- Types
-- ============================================================================

type
  Line     : scalarset(LINES);
  Way      : 0 .. WAYS - 1;
  Slot     : 0 .. SLOTS - 1;
  Budget   : 0 .. INJECT;

  Operation : enum { RD, DONE };
  Ecc       : enum { CLEAN, SINGLE, DOUBLE };

  Request : record
    operation : Operation;
    line      : Line;
  end;

  Entry : record
    valid   : boolean;
    line    : Line;
    locked  : boolean;
    inexact : boolean;
  end;

  Word : record
    entry : Entry;
    ecc   : Ecc;
  end;

  Ways : array [Way] of Word;

  Stage : record
    busy    : boolean;
    request : Request;
    blind   : array [Way] of boolean;
    ways    : Ways;
    match   : array [Slot] of boolean;
  end;

  Write : record
    busy   : boolean;
    way    : Way;
    entry  : Entry;
    inject : Ecc;
  end;

  TableEntry : record
    busy : boolean;
    line : Line;
  end;

  RetiredEntry : record
    busy : boolean;
    way  : Way;
  end;

  View : record
    ways    : Ways;
    locked  : boolean;
    slot    : Slot;
    retired : array [Way] of boolean;
  end;

  Decision : record
    write       : boolean;
    way         : Way;
    entry       : Entry;
    allocate    : boolean;
    slot        : Slot;
    evict       : boolean;
    victimSlot  : Slot;
    victimLine  : Line;
    release     : boolean;
    corrected   : array [Way] of boolean;
    retire      : array [Way] of boolean;
    step        : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- array and stages
  ram      : Ways;
  s2       : Stage;
  s3       : Stage;
  s4       : Stage;
  s5       : Stage;
  s6       : Write;
  history1 : Write;
  history2 : Write;

  -- registers that S5 reads and writes in the same cycle
  table    : array [Slot] of TableEntry;
  retired  : RetiredEntry;
  pointer  : Way;

  -- test controls
  armed    : Ecc;
  budget   : Budget;
  owed     : array [Slot] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure EmptyEntry(var entry : Entry);
begin
  clear entry;
  undefine entry.line;
end;

procedure EmptyStage(var stage : Stage);
begin
  undefine stage;
  stage.busy := false;
end;

procedure EmptyWrite(var write : Write);
begin
  undefine write;
  write.busy := false;
end;

function Retired(way : Way) : boolean;
begin
  return retired.busy & retired.way = way;
end;

-- Writes of requests ahead, oldest first, replace stale array data.
procedure Merge(var ways : Ways; write : Write);
begin
  if write.busy then
    ways[write.way].entry := write.entry;
    ways[write.way].ecc := CLEAN;
  endif;
end;

-- ============================================================================
-- Decision
-- ============================================================================

function Decide(request : Request; view : View) : Decision;
var d : Decision;
    usable : array [Way] of boolean;
    hit : boolean;
    hitWay : Way;
    spare : boolean;
    target : Way;
    found : boolean;
    free : 0 .. SLOTS;
    first : Slot;
    second : Slot;
    partial : boolean;
    noWay : boolean;
    listFree : boolean;
    w : Way;
begin
  clear d;

  -- ECC and retirement
  listFree := !retired.busy;
  partial := false;
  noWay := true;
  for k : Way do
    usable[k] := !view.retired[k] & view.ways[k].ecc != DOUBLE;
    d.corrected[k] := !view.retired[k] & view.ways[k].ecc = SINGLE;
    if !view.retired[k] & view.ways[k].ecc = DOUBLE & listFree then
      d.retire[k] := true;
      listFree := false;
    endif;
    if !usable[k] then
      partial := true;
    else
      noWay := false;
    endif;
  endfor;

  -- hit
  hit := false;
  for k : Way do
    if usable[k] & view.ways[k].entry.valid & view.ways[k].entry.line = request.line then
      hit := true;
      hitWay := k;
    endif;
  endfor;

  -- free transient entries, lowest first
  free := 0;
  for k : Slot do
    if !table[k].busy then
      if free = 0 then
        first := k;
      elsif free = 1 then
        second := k;
      endif;
      free := free + 1;
    endif;
  endfor;

  if request.operation = DONE then
    assert view.locked "response to a line that is not locked";
    d.release := true;
    d.slot := view.slot;
    if hit then
      d.write := true;
      d.way := hitWay;
      d.entry := view.ways[hitWay].entry;
      d.entry.locked := false;
    endif;

  elsif view.locked then
    -- NACK

  elsif hit then
    if free > 0 then
      d.write := true;
      d.way := hitWay;
      d.entry := view.ways[hitWay].entry;
      d.entry.locked := true;
      d.allocate := true;
      d.slot := first;
    endif;

  else
    -- miss: lowest empty way, else the round-robin victim
    spare := false;
    for k : Way do
      if usable[k] & !view.ways[k].entry.valid & !spare then
        spare := true;
        target := k;
      endif;
    endfor;
    found := spare;
    if !spare then
      w := pointer;
      for step : Way do
        if !found & usable[w] & !view.ways[w].entry.locked then
          found := true;
          target := w;
        endif;
        w := (w + 1) % WAYS;
      endfor;
    endif;

    -- an eviction needs a transient entry of its own
    if found & ((spare & free > 0) | (!spare & free >= 2)) then
      d.write := true;
      d.way := target;
      d.entry.valid := true;
      d.entry.line := request.line;
      d.entry.locked := true;
      d.entry.inexact := partial;
      d.allocate := true;
      d.slot := first;
      if !spare then
        d.evict := true;
        d.victimSlot := second;
        d.victimLine := view.ways[target].entry.line;
        d.step := true;
      endif;
    elsif noWay & free > 0 then
      -- a set with no usable way locks the line in the table alone
      d.allocate := true;
      d.slot := first;
    endif;
  endif;

  -- a corrected way is written back when the request writes nothing else
  if !d.write then
    for k : Way do
      if d.corrected[k] & !d.write then
        d.write := true;
        d.way := k;
        d.entry := view.ways[k].entry;
      endif;
    endfor;
  endif;

  return d;
end;

-- The architectural array is the physical one with the S6 write done. Every
-- error in the model is injected, so a blind request sees none in that way.
function ShadowView(stage : Stage) : View;
var v : View;
begin
  v.ways := ram;
  if s6.busy then
    v.ways[s6.way].entry := s6.entry;
    v.ways[s6.way].ecc := s6.inject;
  endif;
  for k : Way do
    if stage.blind[k] then
      v.ways[k].ecc := CLEAN;
    endif;
    v.retired[k] := Retired(k);
  endfor;
  v.locked := false;
  clear v.slot;
  for k : Slot do
    if table[k].busy & table[k].line = stage.request.line then
      v.locked := true;
      v.slot := k;
    endif;
  endfor;
  return v;
end;

function PipelineView(stage : Stage) : View;
var v : View;
begin
  v.ways := stage.ways;
  Merge(v.ways, s6);
  for k : Way do
    v.retired[k] := Retired(k);
  endfor;
  v.locked := false;
  clear v.slot;
  for k : Slot do
    if stage.match[k] then
      v.locked := true;
      v.slot := k;
    endif;
  endfor;
  return v;
end;

-- ============================================================================
-- Clock
-- ============================================================================

procedure Forward(var stage : Stage; d : Decision);
begin
  if stage.busy then
    if d.allocate & stage.request.line = table[d.slot].line then
      stage.match[d.slot] := true;
    endif;
    if d.evict & stage.request.line = d.victimLine then
      stage.match[d.victimSlot] := true;
    endif;
    if d.release then
      stage.match[d.slot] := false;
    endif;
  endif;
end;

procedure Blind(var stage : Stage; write : Write);
begin
  if stage.busy then
    stage.blind[write.way] := true;
  endif;
end;

procedure Cycle(issue : boolean; request : Request);
var d : Decision;
    view : View;
    write : Write;
begin
  -- an injected word in S6 is hidden from every request that read before it
  if s6.busy & s6.inject != CLEAN then
    Blind(s2, s6);
    Blind(s3, s6);
    Blind(s4, s6);
    Blind(s5, s6);
  endif;

  -- S2: array read and CAM, before this cycle's write and table update
  if s2.busy then
    s2.ways := ram;
    for k : Slot do
      s2.match[k] := table[k].busy & table[k].line = s2.request.line;
    endfor;
  endif;

  -- S4: distances 4, 3 and 2
  if s4.busy then
    Merge(s4.ways, history2);
    Merge(s4.ways, history1);
    Merge(s4.ways, s6);
  endif;

  -- S5: distance 1, decision, table update
  EmptyWrite(write);
  if s5.busy then
    view := PipelineView(s5);
    assert view = ShadowView(s5) "pipelined view differs from the sequential one";
    d := Decide(s5.request, view);

    if d.write then
      write.busy := true;
      write.way := d.way;
      write.entry := d.entry;
      write.inject := armed;
      armed := CLEAN;
    endif;

    if d.allocate then
      table[d.slot].busy := true;
      table[d.slot].line := s5.request.line;
      owed[d.slot] := true;
    endif;
    if d.evict then
      table[d.victimSlot].busy := true;
      table[d.victimSlot].line := d.victimLine;
      owed[d.victimSlot] := true;
    endif;

    Forward(s2, d);
    Forward(s3, d);
    Forward(s4, d);

    if d.release then
      undefine table[d.slot];
      table[d.slot].busy := false;
    endif;

    for k : Way do
      if d.retire[k] then
        retired.busy := true;
        retired.way := k;
      endif;
    endfor;
    if d.step then
      pointer := (d.way + 1) % WAYS;
    endif;
  endif;

  -- S6: array write, kept for the bypass
  if s6.busy then
    ram[s6.way].entry := s6.entry;
    ram[s6.way].ecc := s6.inject;
  endif;
  history2 := history1;
  history1 := s6;
  s6 := write;

  -- advance
  s5 := s4;
  s4 := s3;
  s3 := s2;
  EmptyStage(s2);
  if issue then
    s2.busy := true;
    s2.request := request;
    for k : Way do
      s2.blind[k] := false;
    endfor;
  endif;
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset line : Line do
  rule "issue a read"
    true
  ==>
  var request : Request;
  begin
    request.operation := RD;
    request.line := line;
    Cycle(true, request);
  endrule;
endruleset;

ruleset k : Slot do
  rule "issue the last answer of a transaction"
    owed[k]
  ==>
  var request : Request;
  begin
    request.operation := DONE;
    request.line := table[k].line;
    owed[k] := false;
    Cycle(true, request);
  endrule;
endruleset;

rule "idle cycle"
  true
==>
var request : Request;
begin
  undefine request;
  Cycle(false, request);
endrule;

ruleset fault : Ecc do
  rule "arm an ECC injection"
    fault != CLEAN & armed = CLEAN & budget > 0
  ==>
    armed := fault;
    budget := budget - 1;
  endrule;
endruleset;

-- ============================================================================
-- Start
-- ============================================================================

startstate "initialized"
begin
  for w : Way do
    EmptyEntry(ram[w].entry);
    ram[w].ecc := CLEAN;
  endfor;
  pointer := 0;
  EmptyStage(s2);
  EmptyStage(s3);
  EmptyStage(s4);
  EmptyStage(s5);
  EmptyWrite(s6);
  EmptyWrite(history1);
  EmptyWrite(history2);
  for k : Slot do
    undefine table[k];
    table[k].busy := false;
    owed[k] := false;
  endfor;
  undefine retired;
  retired.busy := false;
  armed := CLEAN;
  budget := INJECT;
end;
