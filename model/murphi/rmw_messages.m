-- ------------------------------------------------------------------------------
-- rmw_messages.m
-- Request, LLR page, program and completion ordering
-- ------------------------------------------------------------------------------

-- ------------------------------------------------------------------------------
-- Sizes and variants
-- ------------------------------------------------------------------------------

const
  TAG_COUNT      : 2;
  OWED_DEPTH     : 3;
  CODEWORDS      : 2;
  NAND_DEPTH     : 3;
  STREAM_DEPTH   : 3;
  CPL_DEPTH      : 5;

  -- A waiting request judged lost keeps its place in the owed list until its
  -- header reaches the tracker. Set to false for the behaviour of the
  -- Specification as written, which binds that header to the wrong request.
  LOST_MARKER    : true;

  -- Lets a page start before its owed tag has crossed into the core. The
  -- page is then drained although its request is owed.
  EARLY_PAGE     : false;

  -- After a core or fabric reset the fabric holds new requests until every
  -- page requested before the reset has come or been discarded. Without the
  -- hold, a stale page judges a newer request lost.
  RESET_HOLDS    : true;

  -- The loader moves to the next staging buffer only when a codeword is
  -- whole. Moving at the first beat leaves the decoder waiting on the buffer
  -- of a codeword that broke off.
  TURN_AT_STAGE  : true;

type
  TagValue     : 0..TAG_COUNT;
  Tag          : 0..TAG_COUNT-1;
  Generation   : 0..1;
  EntryId      : 0..1;
  BufferId     : 0..1;
  SlotId       : 0..1;
  CodewordId   : 0..CODEWORDS-1;
  PartIndex    : 0..CODEWORDS;
  OwedIndex    : 0..OWED_DEPTH-1;
  OwedCount    : 0..OWED_DEPTH;
  StreamIndex  : 0..STREAM_DEPTH-1;
  StreamCount  : 0..STREAM_DEPTH;
  NandIndex    : 0..NAND_DEPTH-1;
  NandCount    : 0..NAND_DEPTH;
  CplIndex     : 0..CPL_DEPTH-1;
  CplCount     : 0..CPL_DEPTH;

  Status       : enum { OK, UNCORRECTABLE, MALFORMED, NO_LLR, LLR_ABORT };
  OwedState    : enum { OWED_FREE, OWED_WAITING, OWED_ENTRY, OWED_MALFORMED, OWED_LOST };
  BeatKind     : enum { BEAT_START, BEAT_PART, BEAT_JUNK };
  LoaderState  : enum { LOADER_WAIT, LOADER_QUERY, LOADER_LOAD };
  BufferState  : enum { BUFFER_FREE, BUFFER_FILLING, BUFFER_FULL };
  SlotState    : enum { SLOT_IDLE, SLOT_DECODING, SLOT_HOLDING };

  -- Fabric view of a tag (checks only)
  FabricTag : record
    outstanding : boolean;
    generation  : Generation;
    bad         : boolean;
    programmed  : boolean;
  end;

  Packet : record
    tag        : Tag;
    generation : Generation;
    bad        : boolean;
  end;

  OwedTag : record
    tag        : Tag;
    generation : Generation;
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
    failed     : boolean;
    completed  : boolean;
    ended      : boolean;
    bad        : boolean;
    encoding   : boolean;
    unloaded   : array [CodewordId] of boolean;
    generation : Generation;
  end;

  Completion : record
    tag    : Tag;
    status : Status;
  end;

  NandPage : record
    tag        : Tag;
    generation : Generation;
    stale      : boolean;
  end;

  NandCursor : record
    active     : boolean;
    extra      : boolean;
    stale      : boolean;
    tag        : TagValue;
    generation : Generation;
    next       : PartIndex;
  end;

  LlrBeat : record
    valid      : boolean;
    kind       : BeatKind;
    tag        : TagValue;
    part       : PartIndex;
    generation : Generation;
    stale      : boolean;
  end;

  Loader : record
    state      : LoaderState;
    tag        : TagValue;
    entry      : EntryId;
    next       : PartIndex;
    has_buffer : boolean;
    buffer     : BufferId;
    generation : Generation;
    stale      : boolean;
  end;

  StagingBuffer : record
    state      : BufferState;
    entry      : EntryId;
    codeword   : CodewordId;
    data_tag   : TagValue;
    owner_tag  : Tag;
    owner_gen  : Generation;
  end;

  DecoderSlot : record
    state      : SlotState;
    entry      : EntryId;
    codeword   : CodewordId;
    data_tag   : TagValue;
    owner_tag  : Tag;
    owner_gen  : Generation;
  end;

  Region : record
    owned      : boolean;
    owner      : EntryId;
    full       : boolean;
    data_tag   : TagValue;
    codeword   : CodewordId;
    owner_tag  : Tag;
    owner_gen  : Generation;
  end;

  DirtyBuffer : record
    tag        : Tag;
    generation : Generation;
  end;

  Encoder : record
    busy  : boolean;
    entry : EntryId;
    next  : PartIndex;
  end;

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  fabric       : array [Tag] of FabricTag;
  credit       : OwedCount;

  stream       : array [StreamIndex] of Packet;
  stream_count : StreamCount;
  crossing     : array [OwedIndex] of OwedTag;
  crossing_count : OwedCount;
  ingress_busy : boolean;
  ingress_entry : EntryId;
  ingress_bad  : boolean;

  owed         : array [OwedIndex] of OwedItem;
  owed_count   : OwedCount;
  entries      : array [EntryId] of TrackerEntry;
  older        : EntryId;
  dirty        : array [EntryId] of DirtyBuffer;
  regions      : array [CodewordId] of Region;
  cpl          : array [CplIndex] of Completion;
  cpl_count    : CplCount;

  nand         : array [NandIndex] of NandPage;
  nand_count   : NandCount;
  cursor       : NandCursor;
  beat         : LlrBeat;

  loader       : Loader;
  staging      : array [BufferId] of StagingBuffer;
  fill_turn    : BufferId;
  decode_turn  : BufferId;
  slots        : array [SlotId] of DecoderSlot;
  encoder      : Encoder;

  core_resets  : 0..1;
  llr_resets   : 0..1;
  extra_pages  : 0..1;
  draining     : boolean;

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
  entries[e].failed := false;
  entries[e].completed := false;
  entries[e].ended := false;
  entries[e].bad := false;
  entries[e].encoding := false;
  entries[e].generation := 0;
  for k : CodewordId do
    entries[e].unloaded[k] := false;
  end;
  dirty[e].tag := 0;
  dirty[e].generation := 0;
end;

procedure ClearBuffer(b : BufferId);
begin
  staging[b].state := BUFFER_FREE;
  staging[b].entry := 0;
  staging[b].codeword := 0;
  staging[b].data_tag := 0;
  staging[b].owner_tag := 0;
  staging[b].owner_gen := 0;
end;

procedure ClearSlot(s : SlotId);
begin
  slots[s].state := SLOT_IDLE;
  slots[s].entry := 0;
  slots[s].codeword := 0;
  slots[s].data_tag := 0;
  slots[s].owner_tag := 0;
  slots[s].owner_gen := 0;
end;

procedure ClearRegion(k : CodewordId);
begin
  regions[k].owned := false;
  regions[k].owner := 0;
  regions[k].full := false;
  regions[k].data_tag := 0;
  regions[k].codeword := 0;
  regions[k].owner_tag := 0;
  regions[k].owner_gen := 0;
end;

procedure ClearLoader();
begin
  loader.state := LOADER_WAIT;
  loader.tag := 0;
  loader.entry := 0;
  loader.next := 0;
  loader.has_buffer := false;
  loader.buffer := 0;
  loader.generation := 0;
  loader.stale := false;
end;

procedure ClearEncoder();
begin
  encoder.busy := false;
  encoder.entry := 0;
  encoder.next := 0;
end;

procedure ClearCursor();
begin
  cursor.active := false;
  cursor.extra := false;
  cursor.stale := false;
  cursor.tag := 0;
  cursor.generation := 0;
  cursor.next := 0;
end;

procedure ClearBeat();
begin
  beat.valid := false;
  beat.kind := BEAT_JUNK;
  beat.tag := 0;
  beat.part := 0;
  beat.generation := 0;
  beat.stale := false;
end;

-- Everything behind rst_core_n and rst_fab_n
procedure ResetRequestState();
begin
  credit := 0;
  for i : StreamIndex do
    stream[i].tag := 0;
    stream[i].generation := 0;
    stream[i].bad := false;
  end;
  stream_count := 0;
  for i : OwedIndex do
    crossing[i].tag := 0;
    crossing[i].generation := 0;
    ClearOwed(i);
  end;
  crossing_count := 0;
  owed_count := 0;
  ingress_busy := false;
  ingress_entry := 0;
  ingress_bad := false;
  for e : EntryId do
    ClearEntry(e);
  end;
  older := 0;
  for k : CodewordId do
    ClearRegion(k);
  end;
  for i : CplIndex do
    cpl[i].tag := 0;
    cpl[i].status := OK;
  end;
  cpl_count := 0;
  ClearLoader();
  for b : BufferId do
    ClearBuffer(b);
  end;
  fill_turn := 0;
  decode_turn := 0;
  for s : SlotId do
    ClearSlot(s);
  end;
  ClearEncoder();
end;

-- ------------------------------------------------------------------------------
-- Tracker functions
-- ------------------------------------------------------------------------------

procedure PushCompletion(tag : Tag; status : Status);
begin
  assert cpl_count < CPL_DEPTH "completion FIFO overflow";
  cpl[cpl_count].tag := tag;
  cpl[cpl_count].status := status;
  cpl_count := cpl_count + 1;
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

-- owed_retire returns one credit at fab_in
procedure RetireOwed(i : OwedIndex);
begin
  RemoveOwed(i);
  assert credit > 0 "owed_retire without an owed request";
  credit := credit - 1;
end;

-- First failure wins and completes at once
procedure FailEntry(e : EntryId; status : Status);
begin
  assert entries[e].valid "failure for a free entry";
  if !entries[e].failed then
    entries[e].failed := true;
    if !entries[e].completed then
      PushCompletion(entries[e].tag, status);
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

function OldestOwed() : OwedCount;
begin
  for i : OwedIndex do
    if i < owed_count & IsOwed(owed[i].state) then
      return i;
    end;
  end;
  return OWED_DEPTH;
end;

function OwedHasTag(tag : TagValue) : boolean;
begin
  return exists i : OwedIndex do
    i < owed_count & IsOwed(owed[i].state) & owed[i].tag = tag
  end;
end;

-- The header goes with the oldest owed tag that has no header yet
function UnboundOwed() : OwedCount;
begin
  for i : OwedIndex do
    if i < owed_count & (owed[i].state = OWED_WAITING | owed[i].state = OWED_LOST) then
      return i;
    end;
  end;
  return OWED_DEPTH;
end;

function OldestNeeding(k : CodewordId) : 0..2;
var
  found : 0..2;
begin
  found := 2;
  for e : EntryId do
    if entries[e].valid & !entries[e].failed & !entries[e].unloaded[k] then
      if found = 2 | e = older then
        found := e;
      end;
    end;
  end;
  return found;
end;

function OldestReady() : 0..2;
var
  found : 0..2;
begin
  found := 2;
  for e : EntryId do
    if entries[e].valid & !entries[e].failed & entries[e].ended & !entries[e].bad
       & !entries[e].encoding
       & (forall k : CodewordId do entries[e].unloaded[k] end) then
      if found = 2 | e = older then
        found := e;
      end;
    end;
  end;
  return found;
end;

function EntryInUse(e : EntryId) : boolean;
begin
  return (exists s : SlotId do slots[s].state != SLOT_IDLE & slots[s].entry = e end)
       | (exists b : BufferId do staging[b].state != BUFFER_FREE & staging[b].entry = e end)
       | (loader.state = LOADER_LOAD & loader.entry = e)
       | (encoder.busy & encoder.entry = e);
end;

-- Ghost: the request's own page has not yet come from the NAND read path
function PagePending(tag : Tag; generation : Generation) : boolean;
begin
  return (exists i : NandIndex do
            i < nand_count & nand[i].tag = tag & nand[i].generation = generation
            & !nand[i].stale
          end)
       | (cursor.active & !cursor.extra & cursor.tag = tag & cursor.generation = generation
          & !cursor.stale);
end;

function AnyStale() : boolean;
begin
  return (exists i : NandIndex do i < nand_count & nand[i].stale end)
       | (cursor.active & cursor.stale)
       | (beat.valid & beat.stale)
       | (loader.state = LOADER_QUERY & loader.stale);
end;

procedure EndLoad(abort : boolean);
begin
  if loader.has_buffer then
    ClearBuffer(loader.buffer);
  end;
  if abort then
    FailEntry(loader.entry, LLR_ABORT);
  end;
  ClearLoader();
end;

-- ------------------------------------------------------------------------------
-- Loader, decoder and tracker steps
-- ------------------------------------------------------------------------------

-- These units act as soon as they can, so each is a step of Settle rather
-- than a rule. Their latency changes no order that the messages can show.

procedure AnswerQuery(var changed : boolean);
var
  i     : OwedCount;
  e     : EntryId;
  t     : TagValue;
  done  : boolean;
begin
  t := loader.tag;
  done := false;
  while !done do
    i := OldestOwed();
    if !OwedHasTag(t) then
      -- Step 1: drain
      assert !(exists j : OwedIndex do
                 j < crossing_count & crossing[j].tag = t
                 & crossing[j].generation = loader.generation
               end)
        "page drained although its own request is owed";
      ClearLoader();
      changed := true;
      done := true;
    elsif owed[i].tag != t then
      -- Step 2: the oldest is lost
      assert !PagePending(owed[i].tag, owed[i].generation)
        "request judged lost while its page is still to come";
      if owed[i].state = OWED_WAITING then
        PushCompletion(owed[i].tag, NO_LLR);
        if LOST_MARKER then
          owed[i].state := OWED_LOST;
        else
          RetireOwed(i);
        end;
      elsif owed[i].state = OWED_ENTRY then
        FailEntry(owed[i].entry, NO_LLR);
        RetireOwed(i);
      else
        RetireOwed(i);
      end;
      changed := true;
    elsif owed[i].state = OWED_MALFORMED then
      -- Step 3: drain for a malformed request
      RetireOwed(i);
      ClearLoader();
      changed := true;
      done := true;
    elsif owed[i].state = OWED_ENTRY then
      -- Step 4: load
      e := owed[i].entry;
      assert entries[e].valid & entries[e].tag = t & !entries[e].failed
        "page loads into an entry of another request";
      RetireOwed(i);
      loader.state := LOADER_LOAD;
      loader.entry := e;
      loader.next := 1;
      loader.has_buffer := false;
      loader.buffer := 0;
      changed := true;
      done := true;
    else
      -- Step 5: wait for the header
      done := true;
    end;
  end;
end;

procedure StepLoader(var changed : boolean);
begin
  if loader.state = LOADER_WAIT & beat.valid then
    if beat.kind = BEAT_START then
      loader.state := LOADER_QUERY;
      loader.tag := beat.tag;
      loader.generation := beat.generation;
      loader.stale := beat.stale;
    end;
    ClearBeat();
    changed := true;
  elsif loader.state = LOADER_QUERY then
    AnswerQuery(changed);
  elsif loader.state = LOADER_LOAD then
    if entries[loader.entry].failed then
      EndLoad(false);
      changed := true;
    elsif !loader.has_buffer & staging[fill_turn].state = BUFFER_FREE then
      loader.has_buffer := true;
      loader.buffer := fill_turn;
      staging[fill_turn].state := BUFFER_FILLING;
      staging[fill_turn].entry := loader.entry;
      staging[fill_turn].codeword := loader.next - 1;
      staging[fill_turn].data_tag := loader.tag;
      staging[fill_turn].owner_tag := entries[loader.entry].tag;
      staging[fill_turn].owner_gen := entries[loader.entry].generation;
      if !TURN_AT_STAGE then
        fill_turn := 1 - fill_turn;
      end;
      changed := true;
    elsif loader.has_buffer & beat.valid then
      if beat.kind = BEAT_PART & beat.tag = loader.tag & beat.part = loader.next then
        ClearBeat();
        staging[loader.buffer].state := BUFFER_FULL;
        if TURN_AT_STAGE then
          fill_turn := 1 - fill_turn;
        end;
        loader.has_buffer := false;
        loader.buffer := 0;
        if loader.next = CODEWORDS then
          ClearLoader();
        else
          loader.next := loader.next + 1;
        end;
      else
        -- The beat that broke the page is judged again while waiting
        EndLoad(true);
      end;
      changed := true;
    end;
  end;
end;

procedure StepDecoder(var changed : boolean);
var
  b : BufferId;
  e : EntryId;
  k : CodewordId;
  s : SlotId;
begin
  -- Take staged codewords in turn
  b := decode_turn;
  if staging[b].state = BUFFER_FULL then
    e := staging[b].entry;
    assert entries[e].valid & entries[e].tag = staging[b].owner_tag
           & entries[e].generation = staging[b].owner_gen
      "staged codeword of a freed entry";
    if entries[e].failed then
      ClearBuffer(b);
      decode_turn := 1 - decode_turn;
      changed := true;
    elsif exists j : SlotId do slots[j].state = SLOT_IDLE end then
      if slots[0].state = SLOT_IDLE then
        s := 0;
      else
        s := 1;
      end;
      slots[s].state := SLOT_DECODING;
      slots[s].entry := e;
      slots[s].codeword := staging[b].codeword;
      slots[s].data_tag := staging[b].data_tag;
      slots[s].owner_tag := staging[b].owner_tag;
      slots[s].owner_gen := staging[b].owner_gen;
      ClearBuffer(b);
      decode_turn := 1 - decode_turn;
      changed := true;
    end;
  end;

  -- Stop or unload
  for j : SlotId do
    e := slots[j].entry;
    k := slots[j].codeword;
    if slots[j].state != SLOT_IDLE & entries[e].failed then
      ClearSlot(j);
      changed := true;
    elsif slots[j].state = SLOT_HOLDING & regions[k].owned & regions[k].owner = e then
      assert !regions[k].full "region written over another page's data";
      assert entries[e].tag = slots[j].owner_tag & entries[e].generation = slots[j].owner_gen
        "unload for a freed entry";
      regions[k].full := true;
      regions[k].data_tag := slots[j].data_tag;
      regions[k].codeword := k;
      regions[k].owner_tag := slots[j].owner_tag;
      regions[k].owner_gen := slots[j].owner_gen;
      entries[e].unloaded[k] := true;
      ClearSlot(j);
      changed := true;
    end;
  end;
end;

procedure StepTracker(var changed : boolean);
var
  found : 0..2;
  e     : EntryId;
begin
  -- Region release
  for k : CodewordId do
    found := OldestNeeding(k);
    if !regions[k].owned & found < 2 then
      regions[k].owned := true;
      regions[k].owner := found;
      changed := true;
    end;
  end;

  -- Page to encoder
  found := OldestReady();
  if !encoder.busy & found < 2 then
    e := found;
    assert dirty[e].tag = entries[e].tag & dirty[e].generation = entries[e].generation
      "dirty buffer of another request";
    entries[e].encoding := true;
    encoder.busy := true;
    encoder.entry := e;
    encoder.next := 0;
    changed := true;
  end;

  -- Entry free
  for j : EntryId do
    if entries[j].valid & entries[j].completed & entries[j].ended & !EntryInUse(j) then
      assert !(exists i : OwedIndex do
                 i < owed_count & owed[i].state = OWED_ENTRY & owed[i].entry = j
               end)
        "entry freed while its request is owed a page";
      assert !(exists k : CodewordId do regions[k].owned & regions[k].owner = j end)
        "entry freed while it holds a region";
      ClearEntry(j);
      changed := true;
    end;
  end;
end;

procedure Settle();
var
  changed : boolean;
begin
  changed := true;
  while changed do
    changed := false;
    StepLoader(changed);
    StepDecoder(changed);
    StepTracker(changed);
  end;
end;


-- ------------------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------------------

startstate "reset"
begin
  for t : Tag do
    fabric[t].outstanding := false;
    fabric[t].generation := 0;
    fabric[t].bad := false;
    fabric[t].programmed := false;
  end;
  ResetRequestState();
  for i : NandIndex do
    nand[i].tag := 0;
    nand[i].generation := 0;
    nand[i].stale := false;
  end;
  nand_count := 0;
  ClearCursor();
  ClearBeat();
  core_resets := 1;
  llr_resets := 1;
  extra_pages := 1;
  draining := false;
end;

-- ------------------------------------------------------------------------------
-- Fabric
-- ------------------------------------------------------------------------------

ruleset t : Tag; bad : boolean do
  rule "fabric sends merge request"
    !fabric[t].outstanding & credit < OWED_DEPTH
    & stream_count < STREAM_DEPTH & nand_count < NAND_DEPTH
    & (!RESET_HOLDS | !AnyStale()) & !draining
  ==>
  var
    g : Generation;
  begin
    g := 1 - fabric[t].generation;
    fabric[t].outstanding := true;
    fabric[t].generation := g;
    fabric[t].bad := bad;
    fabric[t].programmed := false;

    stream[stream_count].tag := t;
    stream[stream_count].generation := g;
    stream[stream_count].bad := bad;
    stream_count := stream_count + 1;

    assert crossing_count < OWED_DEPTH "owed tag FIFO overflow";
    crossing[crossing_count].tag := t;
    crossing[crossing_count].generation := g;
    crossing_count := crossing_count + 1;
    credit := credit + 1;

    nand[nand_count].tag := t;
    nand[nand_count].generation := g;
    nand[nand_count].stale := false;
    nand_count := nand_count + 1;
    Settle();
  end;
end;

rule "fabric takes completion"
  cpl_count > 0
==>
var
  c : Completion;
begin
  c := cpl[0];
  for i : CplIndex do
    if i + 1 < cpl_count then
      cpl[i] := cpl[i + 1];
    end;
  end;
  cpl[cpl_count - 1].tag := 0;
  cpl[cpl_count - 1].status := OK;
  cpl_count := cpl_count - 1;

  assert fabric[c.tag].outstanding "completion for a request that has none owed";
  assert (c.status = OK) = fabric[c.tag].programmed "status OK exactly when the page was programmed";
  assert c.status != MALFORMED | fabric[c.tag].bad "MALFORMED for a well-formed request";
  assert !fabric[c.tag].bad | c.status != OK "malformed request completed OK";
  fabric[c.tag].outstanding := false;
  fabric[c.tag].programmed := false;
  Settle();
end;

-- ------------------------------------------------------------------------------
-- NAND read path
-- ------------------------------------------------------------------------------

rule "NAND starts next page"
  !cursor.active & nand_count > 0
  & (EARLY_PAGE | nand_count > crossing_count)
==>
begin
  cursor.active := true;
  cursor.extra := false;
  cursor.stale := nand[0].stale;
  cursor.tag := nand[0].tag;
  cursor.generation := nand[0].generation;
  cursor.next := 0;
  for i : NandIndex do
    if i + 1 < nand_count then
      nand[i] := nand[i + 1];
    end;
  end;
  nand[nand_count - 1].tag := 0;
  nand[nand_count - 1].generation := 0;
  nand[nand_count - 1].stale := false;
  nand_count := nand_count - 1;
  Settle();
end;

rule "NAND loses next page"
  !cursor.active & nand_count > 0
==>
begin
  for i : NandIndex do
    if i + 1 < nand_count then
      nand[i] := nand[i + 1];
    end;
  end;
  nand[nand_count - 1].tag := 0;
  nand[nand_count - 1].generation := 0;
  nand[nand_count - 1].stale := false;
  nand_count := nand_count - 1;
  Settle();
end;

rule "NAND inserts page with unknown tag"
  !cursor.active & extra_pages > 0 & !draining
==>
begin
  extra_pages := extra_pages - 1;
  cursor.active := true;
  cursor.extra := true;
  cursor.stale := false;
  cursor.tag := TAG_COUNT;
  cursor.generation := 0;
  cursor.next := 0;
  Settle();
end;

rule "NAND sends beat"
  cursor.active & !beat.valid
==>
begin
  beat.valid := true;
  if cursor.next = 0 then
    beat.kind := BEAT_START;
  else
    beat.kind := BEAT_PART;
  end;
  beat.tag := cursor.tag;
  beat.part := cursor.next;
  beat.generation := cursor.generation;
  beat.stale := cursor.stale;
  if cursor.next = CODEWORDS then
    ClearCursor();
  else
    cursor.next := cursor.next + 1;
  end;
  Settle();
end;

ruleset junk : boolean do
  rule "NAND breaks page off"
    cursor.active & cursor.next > 0 & !beat.valid
  ==>
  begin
    if junk then
      beat.valid := true;
      beat.kind := BEAT_JUNK;
      beat.tag := 0;
      beat.part := 0;
      beat.generation := 0;
      beat.stale := false;
    end;
    ClearCursor();
    Settle();
  end;
end;

-- ------------------------------------------------------------------------------
-- Ingress
-- ------------------------------------------------------------------------------

rule "owed tag reaches core"
  crossing_count > 0
==>
begin
  assert owed_count < OWED_DEPTH "owed list overflow";
  owed[owed_count].state := OWED_WAITING;
  owed[owed_count].tag := crossing[0].tag;
  owed[owed_count].entry := 0;
  owed[owed_count].generation := crossing[0].generation;
  owed_count := owed_count + 1;
  for i : OwedIndex do
    if i + 1 < crossing_count then
      crossing[i] := crossing[i + 1];
    end;
  end;
  crossing[crossing_count - 1].tag := 0;
  crossing[crossing_count - 1].generation := 0;
  crossing_count := crossing_count - 1;
  Settle();
end;

rule "tracker takes header"
  stream_count > 0 & !ingress_busy
  & (exists e : EntryId do !entries[e].valid end)
  & UnboundOwed() < OWED_DEPTH
==>
var
  e : EntryId;
  i : OwedIndex;
  p : Packet;
begin
  p := stream[0];
  for j : StreamIndex do
    if j + 1 < stream_count then
      stream[j] := stream[j + 1];
    end;
  end;
  stream[stream_count - 1].tag := 0;
  stream[stream_count - 1].generation := 0;
  stream[stream_count - 1].bad := false;
  stream_count := stream_count - 1;

  if !entries[0].valid then
    e := 0;
  else
    e := 1;
  end;
  i := UnboundOwed();
  assert owed[i].tag = p.tag & owed[i].generation = p.generation
    "header taken for another request's owed tag";

  entries[e].valid := true;
  entries[e].tag := p.tag;
  entries[e].generation := p.generation;
  if entries[1 - e].valid then
    older := 1 - e;
  else
    older := e;
  end;
  dirty[e].tag := p.tag;
  dirty[e].generation := p.generation;
  ingress_busy := true;
  ingress_entry := e;
  ingress_bad := p.bad;

  -- A request judged lost before its header arrived already has its completion
  if owed[i].state = OWED_LOST then
    entries[e].failed := true;
    entries[e].completed := true;
    RetireOwed(i);
  else
    owed[i].state := OWED_ENTRY;
    owed[i].entry := e;
  end;
  Settle();
end;

rule "ingress ends packet"
  ingress_busy
==>
var
  e   : EntryId;
  bad : boolean;
begin
  e := ingress_entry;
  bad := ingress_bad;
  ingress_busy := false;
  ingress_entry := 0;
  ingress_bad := false;
  assert entries[e].valid & !entries[e].ended "packet end for an entry without a packet";
  entries[e].ended := true;
  entries[e].bad := bad;
  if bad then
    for i : OwedIndex do
      if i < owed_count & owed[i].state = OWED_ENTRY & owed[i].entry = e then
        owed[i].state := OWED_MALFORMED;
      end;
    end;
    FailEntry(e, MALFORMED);
  end;
  Settle();
end;

-- ------------------------------------------------------------------------------
-- Decoder and encoder
-- ------------------------------------------------------------------------------

ruleset s : SlotId; converged : boolean do
  rule "slot ends decoding"
    slots[s].state = SLOT_DECODING & !entries[slots[s].entry].failed
  ==>
  begin
    if converged then
      slots[s].state := SLOT_HOLDING;
    else
      FailEntry(slots[s].entry, UNCORRECTABLE);
      ClearSlot(s);
    end;
    Settle();
  end;
end;

rule "encoder reads region"
  encoder.busy & encoder.next < CODEWORDS
==>
var
  k : CodewordId;
  e : EntryId;
begin
  k := encoder.next;
  e := encoder.entry;
  assert regions[k].owned & regions[k].owner = e & regions[k].full
    "encoder reads a region that its page does not hold";
  assert regions[k].data_tag = entries[e].tag & regions[k].codeword = k
         & regions[k].owner_tag = entries[e].tag & regions[k].owner_gen = entries[e].generation
    "page merged with another page's codeword";
  ClearRegion(k);
  encoder.next := encoder.next + 1;
  Settle();
end;

rule "encoder ends page"
  encoder.busy & encoder.next = CODEWORDS
==>
var
  e : EntryId;
  t : Tag;
begin
  e := encoder.entry;
  t := entries[e].tag;
  assert !entries[e].failed & !entries[e].completed "program of a failed page";
  assert fabric[t].outstanding & fabric[t].generation = entries[e].generation
         & !fabric[t].bad & !fabric[t].programmed
    "page programmed for a request that is not owed one";
  fabric[t].programmed := true;
  PushCompletion(t, OK);
  entries[e].completed := true;
  ClearEncoder();
  Settle();
end;

-- ------------------------------------------------------------------------------
-- Resets
-- ------------------------------------------------------------------------------

rule "core or fabric reset"
  core_resets > 0 & !draining
==>
begin
  core_resets := core_resets - 1;
  ResetRequestState();
  for t : Tag do
    fabric[t].outstanding := false;
    fabric[t].bad := false;
    fabric[t].programmed := false;
  end;
  for i : NandIndex do
    if i < nand_count then
      nand[i].stale := true;
    end;
  end;
  if cursor.active then
    cursor.stale := true;
  end;
  if beat.valid then
    beat.stale := true;
  end;
  Settle();
end;

rule "LLR reset"
  llr_resets > 0 & !draining
==>
begin
  llr_resets := llr_resets - 1;
  if loader.state = LOADER_LOAD then
    EndLoad(true);
  else
    ClearLoader();
  end;
  Settle();
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

invariant "owed list agrees with the entries"
  forall i : OwedIndex do
    (i < owed_count & owed[i].state = OWED_ENTRY)
    -> (entries[owed[i].entry].valid & !entries[owed[i].entry].failed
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
        & entries[slots[s].entry].tag = slots[s].owner_tag
        & entries[slots[s].entry].generation = slots[s].owner_gen)
  end;

invariant "staging buffer held by its own page"
  forall b : BufferId do
    staging[b].state != BUFFER_FREE
    -> (entries[staging[b].entry].valid
        & entries[staging[b].entry].tag = staging[b].owner_tag
        & entries[staging[b].entry].generation = staging[b].owner_gen)
  end;

invariant "one loading buffer at most"
  forall b : BufferId do
    staging[b].state = BUFFER_FILLING
    -> (loader.state = LOADER_LOAD & loader.has_buffer & loader.buffer = b)
  end;

invariant "one live request per tag"
  forall e : EntryId do
    (entries[e].valid & entries[1 - e].valid & !entries[e].completed
     & !entries[1 - e].completed)
    -> entries[e].tag != entries[1 - e].tag
  end;

-- ------------------------------------------------------------------------------
-- Progress
-- ------------------------------------------------------------------------------

-- Every request completes, or it still waits for LLR beats that never came
function Quiet() : boolean;
begin
  return nand_count = 0 & !cursor.active & !beat.valid
       & stream_count = 0 & crossing_count = 0 & !ingress_busy & cpl_count = 0
       & !encoder.busy
       & (forall t : Tag do
            fabric[t].outstanding
            -> ((exists i : OwedIndex do
                   i < owed_count & (owed[i].state = OWED_WAITING | owed[i].state = OWED_ENTRY)
                   & owed[i].tag = t & owed[i].generation = fabric[t].generation
                 end)
                | (loader.state = LOADER_LOAD & entries[loader.entry].tag = t
                   & entries[loader.entry].generation = fabric[t].generation))
          end);
end;

-- Once the fabric and the NAND read path stop adding work, every run must
-- end in a quiet state. A state with no rule to fire is reported as a
-- deadlock, and a quiet state is the only one allowed to rest.
rule "fabric and NAND stop adding work"
  !draining
==>
begin
  draining := true;
end;

rule "quiet"
  draining & Quiet()
==>
begin
end;
