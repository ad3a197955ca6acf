-- Write-buffer slice, bias flip and read tracker at message level

const
  LINE_COUNT: 2;
  PAGE_LINES: 1;
  ENTRY_COUNT: 2;
  TAG_COUNT: 3;
  LIST_SIZE: 2;
  SLOT_COUNT: 2;
  WRITE_BUDGET: 3;
  READ_BUDGET: 2;
  EVICT_BUDGET: 1;
  TABLE_FAULTS: 1;

  -- design rules, false removes one
  REFILL_WAITS_FOR_TABLE: true;
  RELEASE_AFTER_LINES: true;
  DRAIN_LINE_IN_ORDER: true;
  UNCERTAIN_READS_UNCACHED: true;

type
  Line: 0..LINE_COUNT-1;
  Page: 0..(LINE_COUNT/PAGE_LINES)-1;
  Rank: 0..ENTRY_COUNT-1;
  Version: 0..WRITE_BUDGET;
  Entry: scalarset(ENTRY_COUNT);
  Tag: scalarset(TAG_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Word: array[Page] of boolean;

  EntryState: enum { E_FREE, E_WAIT, E_OK, E_DRAIN };
  TagState: enum { T_FREE, T_SENT, T_HELD, T_DONE };
  SlotState: enum { S_FREE, S_LOOKUP, S_HELD, S_ISSUED };
  ReadMessage: enum { RM_NONE, RM_REQUEST, RM_DATA, RM_COMPLETION };
  FlipState: enum { F_IDLE, F_WAIT, F_INV, F_DRAIN };
  RefillState: enum { R_IDLE, R_HOLD, R_READ };
  TableState: enum { W_NONE, W_QUEUED, W_SENT };
  WriteMessage: enum { WM_NONE, WM_LINE, WM_TABLE };

  EntryRecord: record
    state: EntryState; line: Line; version: Version; rank: Rank; flipWait: boolean;
  end;
  TagRecord: record
    state: TagState; line: Line; version: Version; entry: Entry;
  end;
  SlotRecord: record
    state: SlotState; line: Line; cached: boolean; message: ReadMessage; version: Version;
  end;

var
  -- host and device requesters
  writesSent: 0..WRITE_BUDGET;
  readsSent: 0..READ_BUDGET;
  evictions: 0..EVICT_BUDGET;
  faults: 0..TABLE_FAULTS;
  writeCredits: 0..ENTRY_COUNT;
  ingress: Tag;
  readIngress: Line;
  tags: array[Tag] of TagRecord;

  -- slice
  entries: array[Entry] of EntryRecord;
  slots: array[Slot] of SlotRecord;
  nextVersion: Version;
  refill: RefillState;
  flip: FlipState;
  flipPage: Page;
  table: TableState;
  cacheBits, refillWord, tableWord: Word;
  cacheValid, refillData, readArriving: boolean;
  cacheUncertain, refillUncertain, tableUncertain: boolean;

  -- memory controller and device cache
  writeMessage: WriteMessage;
  writeEntry: Entry;
  memoryVersion, devVersion: array[Line] of Version;
  memoryWord: Word;
  devHolds: array[Line] of boolean;
  writeAck, memoryUncertain, invMessage, invAck: boolean;

  -- reference
  bias: Word;
  acceptedVersion, completedVersion: array[Line] of Version;

function PageOf(l: Line): Page;
begin return l / PAGE_LINES; end;

function FlipOn(p: Page): boolean;
begin return flip != F_IDLE & flipPage = p; end;

function UsedEntries(): Rank;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: Entry do
    if entries[e].state != E_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function TagsOn(e: Entry): 0..TAG_COUNT;
var n: 0..TAG_COUNT;
begin
  n := 0;
  for t: Tag do
    if tags[t].state = T_HELD & tags[t].entry = e then n := n + 1; endif;
  endfor;
  return n;
end;

function OlderSameLine(e: Entry): boolean;
begin
  return exists o: Entry do
    (entries[o].state = E_WAIT | entries[o].state = E_OK) & o != e &
    entries[o].line = entries[e].line & entries[o].rank < entries[e].rank
  endexists;
end;

function Drainable(e: Entry): boolean;
begin
  if entries[e].state != E_OK then return false; endif;
  if DRAIN_LINE_IN_ORDER & OlderSameLine(e) then return false; endif;
  return true;
end;

procedure IssueRead(s: Slot; cached: boolean);
begin
  slots[s].state := S_ISSUED;
  slots[s].cached := cached;
  slots[s].message := RM_REQUEST;
end;

procedure RequestRefill();
begin
  if refill = R_IDLE then
    if REFILL_WAITS_FOR_TABLE & table != W_NONE then refill := R_HOLD; else refill := R_READ; endif;
  endif;
end;

procedure StartFlip(p: Page);
begin
  flip := F_WAIT;
  flipPage := p;
  for s: Slot do
    if slots[s].state = S_LOOKUP & PageOf(slots[s].line) = p then
      slots[s].state := S_HELD;
    endif;
  endfor;
end;

procedure FreeEntry(e: Entry);
begin
  for o: Entry do
    if entries[o].state != E_FREE & entries[o].rank > entries[e].rank then
      entries[o].rank := entries[o].rank - 1;
    endif;
  endfor;
  undefine entries[e];
  entries[e].state := E_FREE;
  entries[e].flipWait := false;
  writeCredits := writeCredits + 1;
end;

procedure FreeSlot(s: Slot);
begin
  undefine slots[s];
  slots[s].state := S_FREE;
  slots[s].message := RM_NONE;
end;

-- host writes

ruleset t: Tag; l: Line do
  rule "host sends write"
    writesSent < WRITE_BUDGET & writeCredits > 0 & isundefined(ingress) &
    tags[t].state = T_FREE
  ==>
  begin
    writesSent := writesSent + 1;
    writeCredits := writeCredits - 1;
    tags[t].state := T_SENT;
    tags[t].line := l;
    ingress := t;
  end;
end;

rule "slice accepts write"
  !isundefined(ingress)
==>
var t: Tag; l: Line; target: Entry; found: boolean;
begin
  t := ingress;
  undefine ingress;
  if tags[t].state != T_SENT then error "write for a tag not sent"; endif;
  l := tags[t].line;
  nextVersion := nextVersion + 1;
  acceptedVersion[l] := nextVersion;
  tags[t].version := nextVersion;

  found := false;
  for e: Entry do
    if (entries[e].state = E_WAIT | entries[e].state = E_OK) &
       entries[e].line = l & TagsOn(e) < LIST_SIZE then
      if found then error "write matches two waiting entries"; endif;
      found := true;
      target := e;
    endif;
  endfor;

  if found then
    entries[target].version := nextVersion;
    writeCredits := writeCredits + 1;
  else
    found := false;
    for e: Entry do
      if !found & entries[e].state = E_FREE then
        found := true;
        target := e;
      endif;
    endfor;
    if !found then error "write accepted without a free entry"; endif;
    entries[target].rank := UsedEntries();
    entries[target].state := E_WAIT;
    entries[target].line := l;
    entries[target].version := nextVersion;
  endif;
  tags[t].entry := target;
  tags[t].state := T_HELD;
end;

-- bias lookup of a waiting entry

ruleset e: Entry do
  rule "entry looks up bias"
    entries[e].state = E_WAIT
  ==>
  var p: Page;
  begin
    p := PageOf(entries[e].line);
    if FlipOn(p) then
      -- waits for the commit
    elsif !cacheValid then
      RequestRefill();
    elsif !cacheBits[p] then
      entries[e].state := E_OK;
    elsif flip = F_IDLE then
      StartFlip(p);
    endif;
  end;
end;

-- device reads

ruleset l: Line do
  rule "device sends read"
    readsSent < READ_BUDGET & !readArriving &
    exists s: Slot do slots[s].state = S_FREE endexists
  ==>
  begin
    readsSent := readsSent + 1;
    readArriving := true;
    readIngress := l;
  end;
end;

ruleset s: Slot do
  rule "slice accepts read"
    readArriving & slots[s].state = S_FREE
  ==>
  begin
    readArriving := false;
    slots[s].line := readIngress;
    undefine readIngress;
    slots[s].message := RM_NONE;
    if FlipOn(PageOf(slots[s].line)) then
      slots[s].state := S_HELD;
    else
      slots[s].state := S_LOOKUP;
    endif;
  end;

  rule "read looks up bias"
    slots[s].state = S_LOOKUP
  ==>
  var p: Page;
  begin
    p := PageOf(slots[s].line);
    if FlipOn(p) then
      error "read under flip not held";
    elsif !cacheValid then
      RequestRefill();
    else
      IssueRead(s, cacheBits[p] & !(UNCERTAIN_READS_UNCACHED & cacheUncertain));
    endif;
  end;

  rule "memory serves read"
    slots[s].message = RM_REQUEST
  ==>
  var l: Line;
  begin
    l := slots[s].line;
    if memoryVersion[l] < completedVersion[l] then error "device reads stale data"; endif;
    slots[s].version := memoryVersion[l];
    slots[s].message := RM_DATA;
  end;

  rule "device cache takes read data"
    slots[s].message = RM_DATA
  ==>
  var l: Line;
  begin
    l := slots[s].line;
    if slots[s].cached then
      devHolds[l] := true;
      devVersion[l] := slots[s].version;
    endif;
    slots[s].message := RM_COMPLETION;
    undefine slots[s].version;
  end;

  rule "slice takes read completion"
    slots[s].message = RM_COMPLETION
  ==>
  begin
    if slots[s].state != S_ISSUED then error "read completion for a slot not issued"; endif;
    FreeSlot(s);
  end;
end;

-- refill

rule "refill waits for table write"
  refill = R_HOLD & table = W_NONE
==>
begin
  refill := R_READ;
end;

-- an uncorrectable word installs every page device-biased
ruleset uncorrectable: boolean do
  rule "memory serves refill"
    refill = R_READ & !refillData & (!uncorrectable | faults < TABLE_FAULTS)
  ==>
  begin
    refillData := true;
    refillWord := memoryWord;
    refillUncertain := memoryUncertain;
    if uncorrectable then
      faults := faults + 1;
      for p: Page do refillWord[p] := true; endfor;
      refillUncertain := true;
    endif;
  end;
end;

rule "slice takes refill data"
  refillData
==>
begin
  if refill != R_READ then error "refill data without a refill"; endif;
  if cacheValid then error "refill of a present block"; endif;
  cacheValid := true;
  cacheBits := refillWord;
  cacheUncertain := refillUncertain;
  refill := R_IDLE;
  refillData := false;
  undefine refillWord;
  undefine refillUncertain;
end;

-- eviction by another block
-- A refill never takes the way of an active flip's block, so the entry stays
-- until the commit.
rule "bias entry evicted"
  cacheValid & evictions < EVICT_BUDGET & (flip = F_IDLE | flip = F_DRAIN)
==>
begin
  evictions := evictions + 1;
  cacheValid := false;
  undefine cacheBits;
  undefine cacheUncertain;
end;

-- flip

rule "flip sends invalidate"
  flip = F_WAIT &
  !exists s: Slot do
    slots[s].state = S_ISSUED & PageOf(slots[s].line) = flipPage
  endexists
==>
begin
  flip := F_INV;
  invMessage := true;
end;

rule "device cache takes invalidate"
  invMessage
==>
begin
  for l: Line do
    if PageOf(l) = flipPage then
      devHolds[l] := false;
      undefine devVersion[l];
    endif;
  endfor;
  invMessage := false;
  invAck := true;
end;

rule "slice takes inv_done"
  invAck
==>
begin
  invAck := false;
  if flip != F_INV then error "inv_done without an invalidate"; endif;
  if !cacheValid then error "flip entry evicted"; endif;
  cacheBits[flipPage] := false;
  bias[flipPage] := false;
  table := W_QUEUED;
  tableWord := cacheBits;
  tableUncertain := cacheUncertain;
  for e: Entry do
    if entries[e].state != E_FREE & PageOf(entries[e].line) = flipPage then
      entries[e].flipWait := true;
      if entries[e].state = E_WAIT then entries[e].state := E_OK; endif;
    endif;
  endfor;
  flip := F_DRAIN;
end;

rule "flip releases held reads"
  flip = F_DRAIN & table = W_NONE &
  (!RELEASE_AFTER_LINES | !exists e: Entry do entries[e].flipWait endexists)
==>
begin
  for s: Slot do
    if slots[s].state = S_HELD & PageOf(slots[s].line) = flipPage then
      if exists e: Entry do entries[e].flipWait endexists then
        error "held read issued before the page's lines";
      endif;
      IssueRead(s, false);
    endif;
  endfor;
  flip := F_IDLE;
  undefine flipPage;
end;

-- drain

rule "drain sends table write"
  table = W_QUEUED & writeMessage = WM_NONE
==>
begin
  table := W_SENT;
  writeMessage := WM_TABLE;
end;

ruleset e: Entry do
  rule "drain sends line"
    writeMessage = WM_NONE & table != W_QUEUED & Drainable(e) &
    !exists o: Entry do Drainable(o) & entries[o].rank < entries[e].rank endexists
  ==>
  begin
    entries[e].state := E_DRAIN;
    writeMessage := WM_LINE;
    writeEntry := e;
  end;
end;

rule "memory accepts write"
  writeMessage != WM_NONE & !writeAck
==>
var l: Line;
begin
  if writeMessage = WM_TABLE then
    memoryWord := tableWord;
    memoryUncertain := tableUncertain;
  else
    l := entries[writeEntry].line;
    if entries[writeEntry].version <= memoryVersion[l] then
      error "line reaches memory out of order";
    endif;
    memoryVersion[l] := entries[writeEntry].version;
  endif;
  writeAck := true;
end;

rule "slice takes write acknowledge"
  writeAck
==>
var e: Entry;
begin
  writeAck := false;
  if writeMessage = WM_TABLE then
    if table != W_SENT then error "table acknowledge without a table write"; endif;
    table := W_NONE;
    undefine tableWord;
    undefine tableUncertain;
  else
    e := writeEntry;
    undefine writeEntry;
    if entries[e].state != E_DRAIN then error "line acknowledge for an entry not draining"; endif;
    for t: Tag do
      if tags[t].state = T_HELD & tags[t].entry = e then
        tags[t].state := T_DONE;
        undefine tags[t].entry;
      endif;
    endfor;
    FreeEntry(e);
  endif;
  writeMessage := WM_NONE;
end;

-- host completions

ruleset t: Tag do
  rule "host takes completion"
    tags[t].state = T_DONE
  ==>
  var l: Line;
  begin
    l := tags[t].line;
    if devHolds[l] then error "write completes while the device cache holds the line"; endif;
    if completedVersion[l] < tags[t].version then
      completedVersion[l] := tags[t].version;
    endif;
    undefine tags[t];
    tags[t].state := T_FREE;
  end;
end;

-- device cache replacement

ruleset l: Line do
  rule "device cache drops line"
    devHolds[l]
  ==>
  begin
    devHolds[l] := false;
    undefine devVersion[l];
  end;
end;

rule "idle after the last request"
  writesSent = WRITE_BUDGET & readsSent = READ_BUDGET &
  forall t: Tag do tags[t].state = T_FREE endforall &
  forall s: Slot do slots[s].state = S_FREE endforall
==>
begin
end;

ruleset initialBias: 0..(1 << (LINE_COUNT/PAGE_LINES)) - 1 do
  startstate "page bias"
  begin
    for e: Entry do entries[e].state := E_FREE; entries[e].flipWait := false; endfor;
    for t: Tag do tags[t].state := T_FREE; endfor;
    for s: Slot do slots[s].state := S_FREE; slots[s].message := RM_NONE; endfor;
    writesSent := 0;
    readsSent := 0;
    evictions := 0;
    faults := 0;
    writeCredits := ENTRY_COUNT;
    readArriving := false;
    nextVersion := 0;
    cacheValid := false;
    refill := R_IDLE;
    refillData := false;
    flip := F_IDLE;
    table := W_NONE;
    writeMessage := WM_NONE;
    writeAck := false;
    for p: Page do memoryWord[p] := ((initialBias >> p) & 1) = 1; endfor;
    bias := memoryWord;
    memoryUncertain := false;
    for l: Line do
      memoryVersion[l] := 0;
      acceptedVersion[l] := 0;
      completedVersion[l] := 0;
      devHolds[l] := bias[PageOf(l)];
      if devHolds[l] then devVersion[l] := 0; endif;
    endfor;
    invMessage := false;
    invAck := false;
  end;
end;

-- checks

invariant "device cache holds only device-biased pages"
  forall l: Line do devHolds[l] -> bias[PageOf(l)] endforall;

invariant "device cache holds no stale line"
  forall l: Line do devHolds[l] -> devVersion[l] >= completedVersion[l] endforall;

invariant "memory ends with the last accepted write"
  (forall e: Entry do entries[e].state = E_FREE endforall & isundefined(ingress))
  -> forall l: Line do memoryVersion[l] = acceptedVersion[l] endforall;

liveness "every write and read completes"
  forall t: Tag do tags[t].state = T_FREE endforall &
  forall s: Slot do slots[s].state = S_FREE endforall &
  isundefined(ingress) & !readArriving;

-- reachability of the cases above
cover "write merged" exists e: Entry do TagsOn(e) = LIST_SIZE endexists;
cover "two entries on one line"
  exists e: Entry do entries[e].state != E_FREE & OlderSameLine(e) endexists;
cover "read held" exists s: Slot do slots[s].state = S_HELD endexists;
cover "cacheable read completes"
  exists s: Slot do slots[s].message = RM_COMPLETION & slots[s].cached endexists;
cover "flip committed" flip = F_DRAIN;
cover "refill waits for table write" refill = R_HOLD;
cover "uncertain block installed" cacheValid & cacheUncertain;
