-- ------------------------------------------------------------------------------
-- tracker_pipeline.m
-- Merge tracker tables and pipelines, cycle by cycle
-- ------------------------------------------------------------------------------

-- ------------------------------------------------------------------------------
-- Sizes and variants
-- ------------------------------------------------------------------------------

const
  TAG_COUNT      : 2;
  OWED_DEPTH     : 2;
  CODEWORDS      : 2;
  WORDS          : 3;
  REQUESTS       : 4;

  -- The query stage drops its answer and asks again when the owed list or an
  -- entry was written between its read and its write. Without the replay a
  -- header taken in that cycle gets a second completion.
  QUERY_REPLAY   : true;

  -- The release stage writes an owner only if the region is still free and
  -- the entry still needs it. Without the check a region can go to an entry
  -- that failed in the cycle between, and it is never taken back.
  RELEASE_CHECK  : true;

  -- region_done goes with the last read of a region that is taken, not the
  -- one that is presented. An unload write holds a read off, so the new
  -- owner could otherwise write the word before it is read.
  DONE_ON_TAKEN  : true;

type
  Tag          : 0..TAG_COUNT-1;
  Generation   : 0..1;
  EntryId      : 0..1;
  SlotId       : 0..1;
  CodewordId   : 0..CODEWORDS-1;
  CodewordCount : 0..CODEWORDS;
  WordId       : 0..WORDS-1;
  OwedIndex    : 0..OWED_DEPTH-1;
  OwedCount    : 0..OWED_DEPTH;
  RequestCount : 0..REQUESTS;

  Status       : enum { OK, UNCORRECTABLE, MALFORMED, NO_LLR, LLR_ABORT };
  OwedState    : enum { OWED_FREE, OWED_WAITING, OWED_ENTRY, OWED_MALFORMED, OWED_LOST };
  Answer       : enum { ANSWER_NONE, ANSWER_DRAIN, ANSWER_LOST, ANSWER_MALFORMED, ANSWER_LOAD };
  LoaderState  : enum { LOADER_IDLE, LOADER_QUERY, LOADER_LOAD };
  SlotState    : enum { SLOT_IDLE, SLOT_DECODING, SLOT_HOLDING, SLOT_UNLOADING };

  Action : enum {
    IDLE,
    SEND_0, SEND_1, SEND_BAD_0, SEND_BAD_1,
    PACKET_END,
    PAGE_START, PAGE_LOST, CODEWORD_STAGED, PAGE_BREAK,
    CONVERGE_0, CONVERGE_1, CAP_0, CAP_1
  };

  Instance : record
    tag        : Tag;
    generation : Generation;
  end;

  FabricTag : record
    outstanding : boolean;
    generation  : Generation;
    bad         : boolean;
    programmed  : boolean;
  end;

  OwedItem : record
    state      : OwedState;
    tag        : Tag;
    entry      : EntryId;
    generation : Generation;
  end;

  TrackerEntry : record
    valid      : boolean;
    tag        : Tag;
    generation : Generation;
    failed     : boolean;
    completed  : boolean;
    ended      : boolean;
    bad        : boolean;
    encoding   : boolean;
    unloaded   : array [CodewordId] of boolean;
  end;

  Region : record
    owned : boolean;
    owner : EntryId;
  end;

  Word : record
    full       : boolean;
    owner      : Instance;
  end;

  QueryStage : record
    answer : Answer;
    index  : OwedIndex;
    entry  : EntryId;
    stale  : boolean;
  end;

  ReleaseStage : record
    valid : boolean;
    owner : EntryId;
  end;

  Header : record
    valid      : boolean;
    tag        : Tag;
    generation : Generation;
    bad        : boolean;
  end;

  Loader : record
    state    : LoaderState;
    tag      : Tag;
    entry    : EntryId;
    next     : CodewordCount;
  end;

  Slot : record
    state    : SlotState;
    entry    : EntryId;
    codeword : CodewordId;
    word     : WordId;
    owner    : Instance;
  end;

  Encoder : record
    busy    : boolean;
    entry   : EntryId;
    region  : CodewordId;
    word    : WordId;
    done    : boolean;
  end;

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  fabric      : array [Tag] of FabricTag;
  requests    : RequestCount;
  nand        : array [OwedIndex] of Instance;
  nand_count  : OwedCount;

  owed        : array [OwedIndex] of OwedItem;
  owed_count  : OwedCount;
  entries     : array [EntryId] of TrackerEntry;
  older       : EntryId;
  regions     : array [CodewordId] of Region;
  words       : array [CodewordId] of array [WordId] of Word;
  query       : QueryStage;
  release     : array [CodewordId] of ReleaseStage;

  headers     : array [OwedIndex] of Header;
  ingress_busy : boolean;
  ingress_entry : EntryId;
  ingress_bad : boolean;

  loader      : Loader;
  slots       : array [SlotId] of Slot;
  encoder     : Encoder;
  rest        : boolean;

-- ------------------------------------------------------------------------------
-- Clearing
-- ------------------------------------------------------------------------------

procedure ClearOwed(i : OwedIndex);
begin
  owed[i].state := OWED_FREE;
  owed[i].tag := 0;
  owed[i].entry := 0;
  owed[i].generation := 0;
end;

procedure ClearEntry(e : EntryId);
begin
  entries[e].valid := false;
  entries[e].tag := 0;
  entries[e].generation := 0;
  entries[e].failed := false;
  entries[e].completed := false;
  entries[e].ended := false;
  entries[e].bad := false;
  entries[e].encoding := false;
  for k : CodewordId do
    entries[e].unloaded[k] := false;
  end;
end;

procedure ClearRegion(k : CodewordId);
begin
  regions[k].owned := false;
  regions[k].owner := 0;
end;

procedure ClearQuery();
begin
  query.answer := ANSWER_NONE;
  query.index := 0;
  query.entry := 0;
  query.stale := false;
end;

procedure ClearLoader();
begin
  loader.state := LOADER_IDLE;
  loader.tag := 0;
  loader.entry := 0;
  loader.next := 0;
end;

procedure ClearSlot(s : SlotId);
begin
  slots[s].state := SLOT_IDLE;
  slots[s].entry := 0;
  slots[s].codeword := 0;
  slots[s].word := 0;
  slots[s].owner.tag := 0;
  slots[s].owner.generation := 0;
end;

procedure ClearEncoder();
begin
  encoder.busy := false;
  encoder.entry := 0;
  encoder.region := 0;
  encoder.word := 0;
  encoder.done := false;
end;

-- ------------------------------------------------------------------------------
-- Tracker functions
-- ------------------------------------------------------------------------------

-- Completions are checked where they are queued
procedure Complete(tag : Tag; generation : Generation; status : Status);
begin
  assert fabric[tag].outstanding & fabric[tag].generation = generation
    "completion for a request that has none owed";
  assert (status = OK) = fabric[tag].programmed "status OK exactly when the page was programmed";
  assert status != MALFORMED | fabric[tag].bad "MALFORMED for a well-formed request";
  fabric[tag].outstanding := false;
  fabric[tag].programmed := false;
end;

procedure RemoveOwed(i : OwedIndex);
begin
  for j : OwedIndex do
    if j >= i & j + 1 < owed_count then
      owed[j] := owed[j + 1];
    end;
  end;
  ClearOwed(owed_count - 1);
  owed_count := owed_count - 1;
end;

procedure FailEntry(e : EntryId; status : Status);
begin
  assert entries[e].valid "failure for a free entry";
  if !entries[e].failed then
    entries[e].failed := true;
    if !entries[e].completed then
      Complete(entries[e].tag, entries[e].generation, status);
      entries[e].completed := true;
    end;
    for k : CodewordId do
      if regions[k].owned & regions[k].owner = e then
        ClearRegion(k);
      end;
    end;
  end;
end;

function IsOwed(state : OwedState) : boolean;
begin
  return state = OWED_WAITING | state = OWED_ENTRY | state = OWED_MALFORMED;
end;

function Needs(e : EntryId; k : CodewordId) : boolean;
begin
  return entries[e].valid & !entries[e].failed & !entries[e].unloaded[k];
end;

function EntryInUse(e : EntryId) : boolean;
begin
  return (exists s : SlotId do slots[s].state != SLOT_IDLE & slots[s].entry = e end)
       | (loader.state = LOADER_LOAD & loader.entry = e)
       | (encoder.busy & encoder.entry = e);
end;

function IsOwner(e : EntryId; tag : Tag; generation : Generation) : boolean;
begin
  return entries[e].tag = tag & entries[e].generation = generation;
end;

-- ------------------------------------------------------------------------------
-- Pipeline write stages (read one cycle earlier)
-- ------------------------------------------------------------------------------

procedure WriteQuery();
var
  i : OwedIndex;
  e : EntryId;
begin
  i := query.index;
  if query.answer = ANSWER_NONE | (QUERY_REPLAY & query.stale) then
    ClearQuery();
    return;
  end;

  if query.answer = ANSWER_DRAIN then
    ClearLoader();
  elsif query.answer = ANSWER_LOST then
    -- Step 2, one owed request a cycle
    if owed[i].state = OWED_WAITING then
      Complete(owed[i].tag, owed[i].generation, NO_LLR);
      owed[i].state := OWED_LOST;
    elsif owed[i].state = OWED_ENTRY then
      FailEntry(owed[i].entry, NO_LLR);
      RemoveOwed(i);
    else
      RemoveOwed(i);
    end;
  elsif query.answer = ANSWER_MALFORMED then
    RemoveOwed(i);
    ClearLoader();
  else
    e := query.entry;
    assert entries[e].valid & entries[e].tag = loader.tag
      "page loads into an entry of another request";
    RemoveOwed(i);
    loader.state := LOADER_LOAD;
    loader.entry := e;
    loader.next := 0;
  end;
  ClearQuery();
end;

procedure WriteRelease();
var
  e : EntryId;
begin
  for k : CodewordId do
    if release[k].valid then
      e := release[k].owner;
      if !RELEASE_CHECK | (!regions[k].owned & Needs(e, k)) then
        regions[k].owned := true;
        regions[k].owner := e;
      end;
    end;
    release[k].valid := false;
    release[k].owner := 0;
  end;
end;

-- ------------------------------------------------------------------------------
-- Pipeline read stages
-- ------------------------------------------------------------------------------

procedure ReadQuery();
var
  i      : OwedCount;
  tagged : boolean;
begin
  if loader.state != LOADER_QUERY | query.answer != ANSWER_NONE then
    return;
  end;
  i := OWED_DEPTH;
  tagged := false;
  for j : OwedIndex do
    if j < owed_count & IsOwed(owed[j].state) then
      if i = OWED_DEPTH then
        i := j;
      end;
      if owed[j].tag = loader.tag then
        tagged := true;
      end;
    end;
  end;

  if !tagged then
    query.answer := ANSWER_DRAIN;
  elsif owed[i].tag != loader.tag then
    query.answer := ANSWER_LOST;
    query.index := i;
  elsif owed[i].state = OWED_MALFORMED then
    query.answer := ANSWER_MALFORMED;
    query.index := i;
  elsif owed[i].state = OWED_ENTRY then
    query.answer := ANSWER_LOAD;
    query.index := i;
    query.entry := owed[i].entry;
  end;
end;

procedure ReadRelease();
begin
  for k : CodewordId do
    if !regions[k].owned then
      for e : EntryId do
        if Needs(e, k) & (!release[k].valid | e = older) then
          release[k].valid := true;
          release[k].owner := e;
        end;
      end;
    end;
  end;
end;

-- ------------------------------------------------------------------------------
-- Merged-page macro port
-- ------------------------------------------------------------------------------

-- One unload write a cycle, slot 0 first. A read is taken only in a cycle
-- without a write.
procedure MacroPort();
var
  wrote : boolean;
  e     : EntryId;
  k     : CodewordId;
  w     : WordId;
begin
  wrote := false;
  for s : SlotId do
    if !wrote & slots[s].state = SLOT_UNLOADING then
      e := slots[s].entry;
      k := slots[s].codeword;
      w := slots[s].word;
      assert !(regions[k].owned & regions[k].owner != e)
        "unload write into a region held by another page";
      words[k][w].full := true;
      words[k][w].owner := slots[s].owner;
      wrote := true;
      if w = WORDS - 1 then
        if regions[k].owned & regions[k].owner = e then
          entries[e].unloaded[k] := true;
        end;
        ClearSlot(s);
      else
        slots[s].word := w + 1;
      end;
    end;
  end;

  if encoder.busy & !encoder.done then
    e := encoder.entry;
    k := encoder.region;
    w := encoder.word;
    if !DONE_ON_TAKEN & w = WORDS - 1 & regions[k].owned & regions[k].owner = e then
      ClearRegion(k);
    end;
    if !wrote then
      assert words[k][w].full & IsOwner(e, words[k][w].owner.tag, words[k][w].owner.generation)
        "page merged with another page's data";
      words[k][w].full := false;
      words[k][w].owner.tag := 0;
      words[k][w].owner.generation := 0;
      if w = WORDS - 1 then
        if DONE_ON_TAKEN then
          assert regions[k].owned & regions[k].owner = e "region_done for a region not held";
          ClearRegion(k);
        end;
        if k = CODEWORDS - 1 then
          encoder.done := true;
          encoder.word := 0;
          encoder.region := 0;
        else
          encoder.region := k + 1;
          encoder.word := 0;
        end;
      else
        encoder.word := w + 1;
      end;
    end;
  end;
end;

-- ------------------------------------------------------------------------------
-- Single-cycle tracker steps
-- ------------------------------------------------------------------------------

procedure TrackerStep();
var
  e     : EntryId;
  i     : OwedCount;
  found : 0..2;
begin
  -- Page done
  if encoder.busy & encoder.done then
    e := encoder.entry;
    assert !entries[e].failed & !entries[e].completed "program of a failed page";
    assert fabric[entries[e].tag].outstanding & !fabric[entries[e].tag].bad
           & fabric[entries[e].tag].generation = entries[e].generation
      "page programmed for a request that is not owed one";
    fabric[entries[e].tag].programmed := true;
    Complete(entries[e].tag, entries[e].generation, OK);
    entries[e].completed := true;
    entries[e].encoding := false;
    ClearEncoder();
  end;

  -- Header take
  i := OWED_DEPTH;
  for j : OwedIndex do
    if i = OWED_DEPTH & j < owed_count
       & (owed[j].state = OWED_WAITING | owed[j].state = OWED_LOST) then
      i := j;
    end;
  end;
  if headers[0].valid & !ingress_busy & i < OWED_DEPTH
     & exists f : EntryId do !entries[f].valid end then
    if !entries[0].valid then
      e := 0;
    else
      e := 1;
    end;
    assert owed[i].tag = headers[0].tag & owed[i].generation = headers[0].generation
      "header taken for another request's owed tag";
    entries[e].valid := true;
    entries[e].tag := headers[0].tag;
    entries[e].generation := headers[0].generation;
    older := 1 - e;
    if !entries[1 - e].valid then
      older := e;
    end;
    ingress_busy := true;
    ingress_entry := e;
    ingress_bad := headers[0].bad;
    if owed[i].state = OWED_LOST then
      entries[e].failed := true;
      entries[e].completed := true;
      RemoveOwed(i);
    else
      owed[i].state := OWED_ENTRY;
      owed[i].entry := e;
    end;
    for j : OwedIndex do
      if j < OWED_DEPTH - 1 then
        headers[j] := headers[j + 1];
      end;
    end;
    headers[OWED_DEPTH - 1].valid := false;
    headers[OWED_DEPTH - 1].tag := 0;
    headers[OWED_DEPTH - 1].generation := 0;
    headers[OWED_DEPTH - 1].bad := false;
  end;

  -- Holding slots start to unload once their region is released
  for s : SlotId do
    if slots[s].state = SLOT_HOLDING & regions[slots[s].codeword].owned
       & regions[slots[s].codeword].owner = slots[s].entry then
      slots[s].state := SLOT_UNLOADING;
    end;
    if slots[s].state != SLOT_IDLE & entries[slots[s].entry].failed then
      ClearSlot(s);
    end;
  end;

  -- Loader drops an aborted page
  if loader.state = LOADER_LOAD & entries[loader.entry].failed then
    ClearLoader();
  end;

  -- Page to encoder
  found := 2;
  for f : EntryId do
    if entries[f].valid & !entries[f].failed & !entries[f].completed & entries[f].ended
       & !entries[f].encoding
       & (forall k : CodewordId do entries[f].unloaded[k] end)
       & (found = 2 | f = older) then
      found := f;
    end;
  end;
  if !encoder.busy & found < 2 then
    entries[found].encoding := true;
    encoder.busy := true;
    encoder.entry := found;
  end;

  -- Entry free
  for f : EntryId do
    if entries[f].valid & entries[f].completed & entries[f].ended & !EntryInUse(f) then
      assert !(exists k : CodewordId do regions[k].owned & regions[k].owner = f end)
        "entry freed while it holds a region";
      ClearEntry(f);
    end;
  end;
end;

-- ------------------------------------------------------------------------------
-- Neighbours
-- ------------------------------------------------------------------------------

function Allowed(a : Action) : boolean;
begin
  switch a
  case IDLE:
    return true;
  case SEND_0, SEND_BAD_0:
    return requests < REQUESTS & owed_count < OWED_DEPTH & !fabric[0].outstanding;
  case SEND_1, SEND_BAD_1:
    return requests < REQUESTS & owed_count < OWED_DEPTH & !fabric[1].outstanding;
  case PACKET_END:
    return ingress_busy;
  case PAGE_START:
    return loader.state = LOADER_IDLE & nand_count > 0;
  case PAGE_LOST:
    return loader.state = LOADER_IDLE & nand_count > 0;
  case CODEWORD_STAGED:
    return loader.state = LOADER_LOAD & loader.next < CODEWORDS
           & exists s : SlotId do slots[s].state = SLOT_IDLE end;
  case PAGE_BREAK:
    return loader.state = LOADER_LOAD;
  case CONVERGE_0, CAP_0:
    return slots[0].state = SLOT_DECODING;
  case CONVERGE_1, CAP_1:
    return slots[1].state = SLOT_DECODING;
  end;
  return false;
end;

procedure Send(t : Tag; bad : boolean);
var
  g : Generation;
  i : OwedIndex;
begin
  g := 1 - fabric[t].generation;
  requests := requests + 1;
  fabric[t].outstanding := true;
  fabric[t].generation := g;
  fabric[t].bad := bad;
  fabric[t].programmed := false;
  owed[owed_count].state := OWED_WAITING;
  owed[owed_count].tag := t;
  owed[owed_count].generation := g;
  owed_count := owed_count + 1;
  assert !headers[OWED_DEPTH - 1].valid "header FIFO overflow";
  i := OWED_DEPTH - 1;
  for j : OwedIndex do
    if !headers[j].valid & j < i then
      i := j;
    end;
  end;
  headers[i].valid := true;
  headers[i].tag := t;
  headers[i].generation := g;
  headers[i].bad := bad;
  nand[nand_count].tag := t;
  nand[nand_count].generation := g;
  nand_count := nand_count + 1;
end;

procedure PopNand();
begin
  for j : OwedIndex do
    if j + 1 < nand_count then
      nand[j] := nand[j + 1];
    end;
  end;
  nand[nand_count - 1].tag := 0;
  nand[nand_count - 1].generation := 0;
  nand_count := nand_count - 1;
end;

procedure Neighbour(a : Action);
var
  e : EntryId;
  s : SlotId;
begin
  switch a
  case SEND_0:
    Send(0, false);
  case SEND_1:
    Send(1, false);
  case SEND_BAD_0:
    Send(0, true);
  case SEND_BAD_1:
    Send(1, true);
  case PACKET_END:
    e := ingress_entry;
    entries[e].ended := true;
    entries[e].bad := ingress_bad;
    if ingress_bad then
      for i : OwedIndex do
        if i < owed_count & owed[i].state = OWED_ENTRY & owed[i].entry = e then
          owed[i].state := OWED_MALFORMED;
        end;
      end;
      FailEntry(e, MALFORMED);
    end;
    ingress_busy := false;
    ingress_entry := 0;
    ingress_bad := false;
  case PAGE_START:
    loader.state := LOADER_QUERY;
    loader.tag := nand[0].tag;
    PopNand();
  case PAGE_LOST:
    PopNand();
  case CODEWORD_STAGED:
    if slots[0].state = SLOT_IDLE then
      s := 0;
    else
      s := 1;
    end;
    slots[s].state := SLOT_DECODING;
    slots[s].entry := loader.entry;
    slots[s].codeword := loader.next;
    slots[s].word := 0;
    slots[s].owner.tag := entries[loader.entry].tag;
    slots[s].owner.generation := entries[loader.entry].generation;
    if loader.next = CODEWORDS - 1 then
      ClearLoader();
    else
      loader.next := loader.next + 1;
    end;
  case PAGE_BREAK:
    FailEntry(loader.entry, LLR_ABORT);
    ClearLoader();
  case CONVERGE_0:
    slots[0].state := SLOT_HOLDING;
  case CONVERGE_1:
    slots[1].state := SLOT_HOLDING;
  case CAP_0:
    FailEntry(slots[0].entry, UNCORRECTABLE);
    ClearSlot(0);
  case CAP_1:
    FailEntry(slots[1].entry, UNCORRECTABLE);
    ClearSlot(1);
  else
  end;
end;

-- ------------------------------------------------------------------------------
-- Start state and clock
-- ------------------------------------------------------------------------------

startstate "reset"
begin
  for t : Tag do
    fabric[t].outstanding := false;
    fabric[t].generation := 0;
    fabric[t].bad := false;
    fabric[t].programmed := false;
  end;
  requests := 0;
  for i : OwedIndex do
    nand[i].tag := 0;
    nand[i].generation := 0;
    ClearOwed(i);
    headers[i].valid := false;
    headers[i].tag := 0;
    headers[i].generation := 0;
    headers[i].bad := false;
  end;
  nand_count := 0;
  owed_count := 0;
  for e : EntryId do
    ClearEntry(e);
  end;
  older := 0;
  for k : CodewordId do
    ClearRegion(k);
    release[k].valid := false;
    release[k].owner := 0;
    for w : WordId do
      words[k][w].full := false;
      words[k][w].owner.tag := 0;
      words[k][w].owner.generation := 0;
    end;
  end;
  ClearQuery();
  ingress_busy := false;
  ingress_entry := 0;
  ingress_bad := false;
  ClearLoader();
  for s : SlotId do
    ClearSlot(s);
  end;
  ClearEncoder();
  rest := false;
end;

ruleset a : Action do
  rule "clock"
    Allowed(a)
  ==>
  var
    owed_before    : array [OwedIndex] of OwedItem;
    entries_before : array [EntryId] of TrackerEntry;
  begin
    -- Writes of the stages that read last cycle
    WriteQuery();
    WriteRelease();

    -- Reads of this cycle
    ReadQuery();
    ReadRelease();
    owed_before := owed;
    entries_before := entries;

    -- Macro port, neighbours, single-cycle steps
    MacroPort();
    Neighbour(a);
    TrackerStep();

    if query.answer != ANSWER_NONE then
      query.stale := !(owed = owed_before & entries = entries_before);
    end;
    rest := false;
  end;
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

invariant "owed list agrees with the entries"
  forall i : OwedIndex do
    (i < owed_count & owed[i].state = OWED_ENTRY)
    -> (entries[owed[i].entry].valid
        & entries[owed[i].entry].tag = owed[i].tag
        & entries[owed[i].entry].generation = owed[i].generation)
  end;

invariant "region held only by a live entry"
  forall k : CodewordId do
    regions[k].owned
    -> (entries[regions[k].owner].valid & !entries[regions[k].owner].failed)
  end;

invariant "slot held by its own page"
  forall s : SlotId do
    slots[s].state != SLOT_IDLE
    -> (entries[slots[s].entry].valid
        & IsOwner(slots[s].entry, slots[s].owner.tag, slots[s].owner.generation))
  end;

-- Every request completes, or it still waits for a page that never came
function Quiet() : boolean;
begin
  return nand_count = 0 & loader.state = LOADER_IDLE & !ingress_busy
       & !headers[0].valid & !encoder.busy
       & (forall s : SlotId do slots[s].state = SLOT_IDLE end)
       & (forall t : Tag do
            fabric[t].outstanding
            -> exists i : OwedIndex do
                 i < owed_count & (owed[i].state = OWED_WAITING | owed[i].state = OWED_ENTRY)
                 & owed[i].tag = t & owed[i].generation = fabric[t].generation
               end
          end);
end;

-- An idle cycle leaves a resting state unchanged, which the checker reports
-- as a deadlock unless the state is quiet
rule "quiet"
  Quiet()
==>
begin
  rest := !rest;
end;
