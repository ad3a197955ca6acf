-- Write-buffer slice pipeline, one rule per core cycle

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
  END_LIMIT: 24;

  -- design rules, false removes one
  SELECT_COUNTS_AS_DRAINING: true;
  ROWS_BEFORE_DRAIN: true;
  SELECT_COUNTS_AS_ISSUED: true;
  REFILL_WAITS_FOR_TABLE: true;
  DRAIN_LINE_IN_ORDER: true;
  VICTIM_SPARES_RESULT_WAY: true;

type
  Line: 0..LINE_COUNT-1;
  Page: 0..(LINE_COUNT/PAGE_LINES)-1;
  Entry: 0..ENTRY_COUNT-1;
  Tag: 0..TAG_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  Half: 0..1;
  Version: 0..WRITE_BUDGET;
  Word: array[Page] of boolean;

  EntryState: enum { E_FREE, E_WAIT, E_OK, E_DRAIN };
  LookupState: enum { L_NONE, L_READY, L_FLIGHT };
  TagState: enum { T_FREE, T_SENT, T_HELD, T_DONE };
  SlotState: enum { S_FREE, S_WAIT, S_FLIGHT, S_MISS, S_HELD, S_QUEUED, S_REQUEST, S_MEMORY };
  FlipState: enum { F_IDLE, F_WAIT, F_INV, F_DRAIN };
  RefillState: enum { R_IDLE, R_HOLD, R_REQUEST, R_DATA };
  TableState: enum { W_NONE, W_QUEUED, W_DRAIN };
  DrainState: enum { D_IDLE, D_ROW1, D_SEND };

  State: record
    writesSent: 0..WRITE_BUDGET;
    readsSent: 0..READ_BUDGET;
    evictions: 0..EVICT_BUDGET;
    endCycles: 0..END_LIMIT;
    credits: 0..ENTRY_COUNT;
    nextVersion: Version;
    ending: boolean;

    -- input register and row writer
    inValid, rowValid: boolean;
    inLine: Line;
    inTag: Tag;
    rowEntry: Entry;
    rowHalf: Half;
    rowVersion: Version;

    -- merge buffer, tags, tracker and read request register
    entries: array[Entry] of record
      state: EntryState; lookup: LookupState; line: Line; rank: Entry;
      row: array[Half] of Version; pending: 0..2; flipWait: boolean;
    end;
    tags: array[Tag] of record
      state: TagState; line: Line; version: Version; entry: Entry;
    end;
    slots: array[Slot] of record
      state: SlotState; line: Line; cached: boolean; version: Version;
    end;
    requestValid, requestRefill: boolean;
    requestSlot: Slot;

    -- bias cache, lookup result, refill, flip and table write
    cacheValid, resultValid, resultRead, resultHit, resultDevice: boolean;
    resultIndex: 0..ENTRY_COUNT+SLOT_COUNT-1;
    refill: RefillState;
    flip: FlipState;
    flipPage: Page;
    table: TableState;
    cacheBits, refillWord, tableWord: Word;

    -- drain
    drain: DrainState;
    drainTable: boolean;
    drainEntry: Entry;
    beat: array[Half] of Version;

    -- memory, device cache and reference
    memory: array[Line] of array[Half] of Version;
    memoryWord, bias: Word;
    devHolds: array[Line] of boolean;
    devVersion, accepted, completed: array[Line] of Version;
  end;

var
  s: State;

function PageOf(l: Line): Page;
begin return l / PAGE_LINES; end;

function Drainable(e: Entry): boolean;
begin
  if s.entries[e].state != E_OK then return false; endif;
  if ROWS_BEFORE_DRAIN & s.entries[e].pending != 0 then return false; endif;
  if DRAIN_LINE_IN_ORDER &
     exists o: Entry do
       (s.entries[o].state = E_WAIT | s.entries[o].state = E_OK) &
       s.entries[o].line = s.entries[e].line & s.entries[o].rank < s.entries[e].rank
     endexists then
    return false;
  endif;
  return true;
end;

function TagsOn(e: Entry): 0..TAG_COUNT;
var count: 0..TAG_COUNT;
begin
  count := 0;
  for t: Tag do
    if s.tags[t].state = T_HELD & s.tags[t].entry = e then count := count + 1; endif;
  endfor;
  return count;
end;

function Quiet(): boolean;
begin
  return !s.inValid &
    forall t: Tag do s.tags[t].state = T_FREE endforall &
    forall i: Slot do s.slots[i].state = S_FREE endforall;
end;

function LowestCompleting(): 0..SLOT_COUNT;
begin
  for i: Slot do
    if s.slots[i].state = S_MEMORY then return i; endif;
  endfor;
  return SLOT_COUNT;
end;

function Issued(i: Slot): boolean;
begin return s.slots[i].state = S_REQUEST | s.slots[i].state = S_MEMORY; end;

ruleset writeIn: 0..LINE_COUNT; readIn: 0..LINE_COUNT; readDone: 0..SLOT_COUNT;
        wrReady: boolean; rdReady: boolean; refillDone: boolean; invDone: boolean;
        evict: boolean do
rule "core cycle"
  -- once traffic ends, the memory controller and the device cache answer at once
  (!s.ending | (writeIn = LINE_COUNT & readIn = LINE_COUNT & !evict &
                readDone = LowestCompleting() & wrReady = (s.drain = D_SEND) &
                rdReady = s.requestValid & refillDone = (s.refill = R_DATA) &
                invDone = (s.flip = F_INV))) &
  (writeIn = LINE_COUNT | (!s.inValid & s.credits > 0 & s.writesSent < WRITE_BUDGET &
                           exists t: Tag do s.tags[t].state = T_FREE endexists)) &
  (readIn = LINE_COUNT | (s.readsSent < READ_BUDGET &
                          exists i: Slot do s.slots[i].state = S_FREE endexists)) &
  (readDone = SLOT_COUNT | s.slots[readDone].state = S_MEMORY) &
  (!wrReady | s.drain = D_SEND) &
  (!rdReady | s.requestValid) &
  (!refillDone | s.refill = R_DATA) &
  (!invDone | s.flip = F_INV) &
  (!evict | (s.evictions < EVICT_BUDGET & s.cacheValid &
             (s.flip = F_IDLE | s.flip = F_DRAIN) &
             !(VICTIM_SPARES_RESULT_WAY & s.resultValid & s.resultHit)))
==>
var
  n: State;
  selected: boolean;
  selectEntry: Entry;
  issueSelected: boolean;
  issueSlot: Slot;
  found: boolean;
  target: Entry;
  version: Version;
  used: 0..ENTRY_COUNT;
  sramBusy: boolean;
  lookupValid: boolean;
  lookupRead: boolean;
  lookupIndex: 0..ENTRY_COUNT+SLOT_COUNT-1;
  lookupLine: Line;
  flipStart: boolean;
  page: Page;
  line: Line;
  slot: Slot;
begin
  n := s;

  -- drain select, table write first
  selected := false;
  if s.drain = D_IDLE & s.table = W_QUEUED then
    n.drain := D_SEND;
    n.drainTable := true;
    n.table := W_DRAIN;
  elsif s.drain = D_IDLE then
    for e: Entry do
      if Drainable(e) &
         !exists o: Entry do Drainable(o) & s.entries[o].rank < s.entries[e].rank endexists then
        selected := true;
        selectEntry := e;
        n.entries[e].state := E_DRAIN;
        n.beat[0] := s.entries[e].row[0];
        n.drain := D_ROW1;
        n.drainTable := false;
        n.drainEntry := e;
      endif;
    endfor;
  endif;

  -- drain row reads and beats
  -- Row 0 is read in the select cycle and row 1 in the next, so a row written
  -- in either cycle is missed.
  if s.drain = D_ROW1 then
    n.beat[1] := s.entries[s.drainEntry].row[1];
    n.drain := D_SEND;
  elsif s.drain = D_SEND & wrReady then
    if s.drainTable then
      n.memoryWord := s.tableWord;
      n.table := W_NONE;
      undefine n.tableWord;
    else
      line := s.entries[s.drainEntry].line;
      if s.beat[0] != s.beat[1] then error "line drained with mixed rows"; endif;
      if s.beat[0] <= s.memory[line][0] then error "line reaches memory out of order"; endif;
      n.memory[line] := s.beat;
      for t: Tag do
        if s.tags[t].state = T_HELD & s.tags[t].entry = s.drainEntry then
          n.tags[t].state := T_DONE;
          undefine n.tags[t].entry;
        endif;
      endfor;
      for o: Entry do
        if s.entries[o].state != E_FREE & s.entries[o].rank > s.entries[s.drainEntry].rank then
          n.entries[o].rank := n.entries[o].rank - 1;
        endif;
      endfor;
      undefine n.entries[s.drainEntry];
      n.entries[s.drainEntry].state := E_FREE;
      n.entries[s.drainEntry].lookup := L_NONE;
      n.entries[s.drainEntry].flipWait := false;
      n.credits := n.credits + 1;
    endif;
    n.drain := D_IDLE;
    undefine n.drainTable;
    undefine n.drainEntry;
    undefine n.beat;
  endif;

  -- row writer
  if s.rowValid then
    n.entries[s.rowEntry].row[s.rowHalf] := s.rowVersion;
    n.entries[s.rowEntry].pending := n.entries[s.rowEntry].pending - 1;
    if s.rowHalf = 0 then
      n.rowHalf := 1;
    else
      n.rowValid := false;
      undefine n.rowEntry;
      undefine n.rowHalf;
      undefine n.rowVersion;
    endif;
  endif;

  -- ingress match in the input register cycle
  -- An install or a commit writes the bias SRAM and takes the lookup slot.
  sramBusy := refillDone | invDone;
  lookupValid := false;
  if s.inValid then
    version := s.nextVersion + 1;
    n.nextVersion := version;
    n.accepted[s.inLine] := version;
    n.tags[s.inTag].version := version;
    found := false;
    for e: Entry do
      if (s.entries[e].state = E_WAIT | s.entries[e].state = E_OK) &
         !(SELECT_COUNTS_AS_DRAINING & selected & selectEntry = e) &
         s.entries[e].line = s.inLine & TagsOn(e) < LIST_SIZE then
        if found then error "write matches two waiting entries"; endif;
        found := true;
        target := e;
      endif;
    endfor;
    if found then
      n.credits := n.credits + 1;
    else
      for e: Entry do
        if !found & s.entries[e].state = E_FREE then
          found := true;
          target := e;
        endif;
      endfor;
      if !found then error "write without a free entry"; endif;
      used := 0;
      for o: Entry do
        if n.entries[o].state != E_FREE then used := used + 1; endif;
      endfor;
      n.entries[target].state := E_WAIT;
      n.entries[target].line := s.inLine;
      n.entries[target].rank := used;
      n.entries[target].flipWait := false;
      if sramBusy then
        n.entries[target].lookup := L_READY;
      else
        n.entries[target].lookup := L_FLIGHT;
        lookupValid := true;
        lookupRead := false;
        lookupIndex := target;
        lookupLine := s.inLine;
        sramBusy := true;
      endif;
    endif;
    n.entries[target].pending := 2;
    n.tags[s.inTag].entry := target;
    n.tags[s.inTag].state := T_HELD;
    n.rowValid := true;
    n.rowEntry := target;
    n.rowHalf := 0;
    n.rowVersion := version;
    n.inValid := false;
    undefine n.inLine;
    undefine n.inTag;
  endif;

  -- lookup retries, entries before reads
  for e: Entry do
    if !sramBusy & s.entries[e].state = E_WAIT & s.entries[e].lookup = L_READY &
       !exists o: Entry do
         s.entries[o].state = E_WAIT & s.entries[o].lookup = L_READY &
         s.entries[o].rank < s.entries[e].rank
       endexists then
      n.entries[e].lookup := L_FLIGHT;
      lookupValid := true;
      lookupRead := false;
      lookupIndex := e;
      lookupLine := s.entries[e].line;
      sramBusy := true;
    endif;
  endfor;
  for i: Slot do
    if !sramBusy & s.slots[i].state = S_WAIT then
      n.slots[i].state := S_FLIGHT;
      lookupValid := true;
      lookupRead := true;
      lookupIndex := ENTRY_COUNT + i;
      lookupLine := s.slots[i].line;
      sramBusy := true;
    endif;
  endfor;
  if evict & !sramBusy then
    n.cacheValid := false;
    undefine n.cacheBits;
    n.evictions := s.evictions + 1;
  endif;

  -- lookup result register
  n.resultValid := lookupValid;
  if lookupValid then
    n.resultRead := lookupRead;
    n.resultIndex := lookupIndex;
    n.resultHit := s.cacheValid;
    if s.cacheValid then
      n.resultDevice := s.cacheBits[PageOf(lookupLine)];
    else
      undefine n.resultDevice;
    endif;
  else
    undefine n.resultRead;
    undefine n.resultIndex;
    undefine n.resultHit;
    undefine n.resultDevice;
  endif;

  -- read request register
  issueSelected := false;
  if s.requestValid & rdReady then
    if s.requestRefill then
      n.refillWord := s.memoryWord;
      n.refill := R_DATA;
    else
      slot := s.requestSlot;
      if s.slots[slot].state != S_REQUEST then
        error "request register holds a read that is not issued";
      endif;
      line := s.slots[slot].line;
      if s.memory[line][0] < s.completed[line] then error "device reads stale data"; endif;
      n.slots[slot].version := s.memory[line][0];
      n.slots[slot].state := S_MEMORY;
    endif;
    n.requestValid := false;
    undefine n.requestRefill;
    undefine n.requestSlot;
  elsif !s.requestValid & s.refill = R_REQUEST then
    n.requestValid := true;
    n.requestRefill := true;
  elsif !s.requestValid then
    for i: Slot do
      if !issueSelected & s.slots[i].state = S_QUEUED then
        issueSelected := true;
        issueSlot := i;
        n.slots[i].state := S_REQUEST;
        n.requestValid := true;
        n.requestRefill := false;
        n.requestSlot := i;
      endif;
    endfor;
  endif;

  -- lookup result and flip compare
  flipStart := false;
  if s.resultValid & !s.resultRead then
    target := s.resultIndex;
    page := PageOf(s.entries[target].line);
    if s.entries[target].state = E_WAIT & s.entries[target].lookup = L_FLIGHT then
      n.entries[target].lookup := L_NONE;
      if !s.resultHit then
        if s.refill = R_IDLE then
          if REFILL_WAITS_FOR_TABLE & s.table != W_NONE then
            n.refill := R_HOLD;
          else
            n.refill := R_REQUEST;
          endif;
        endif;
      elsif !s.resultDevice then
        n.entries[target].state := E_OK;
      elsif s.flip = F_IDLE then
        flipStart := true;
        n.flip := F_WAIT;
        n.flipPage := page;
        for i: Slot do
          if !isundefined(s.slots[i].line) & PageOf(s.slots[i].line) = page &
             (s.slots[i].state = S_WAIT | s.slots[i].state = S_FLIGHT |
              s.slots[i].state = S_MISS | s.slots[i].state = S_QUEUED) &
             !(SELECT_COUNTS_AS_ISSUED & issueSelected & issueSlot = i) then
            n.slots[i].state := S_HELD;
            n.slots[i].cached := false;
          endif;
        endfor;
      endif;
    endif;
  elsif s.resultValid then
    slot := s.resultIndex - ENTRY_COUNT;
    page := PageOf(s.slots[slot].line);
    if s.slots[slot].state = S_FLIGHT then
      if s.flip != F_IDLE & s.flipPage = page then
        n.slots[slot].state := S_HELD;
        n.slots[slot].cached := false;
      elsif !s.resultHit then
        n.slots[slot].state := S_MISS;
        if s.refill = R_IDLE then
          if REFILL_WAITS_FOR_TABLE & s.table != W_NONE then
            n.refill := R_HOLD;
          else
            n.refill := R_REQUEST;
          endif;
        endif;
      else
        n.slots[slot].state := S_QUEUED;
        n.slots[slot].cached := s.resultDevice;
      endif;
    endif;
  endif;

  -- arriving read
  if readIn != LINE_COUNT then
    found := false;
    for i: Slot do
      if !found & s.slots[i].state = S_FREE then
        found := true;
        slot := i;
      endif;
    endfor;
    page := PageOf(readIn);
    n.readsSent := s.readsSent + 1;
    n.slots[slot].line := readIn;
    n.slots[slot].cached := false;
    if (s.flip != F_IDLE & s.flipPage = page) | (flipStart & n.flipPage = page) then
      n.slots[slot].state := S_HELD;
    else
      n.slots[slot].state := S_WAIT;
    endif;
  endif;

  -- read completion after the device cache installed the line
  if readDone != SLOT_COUNT then
    line := s.slots[readDone].line;
    if s.slots[readDone].cached then
      n.devHolds[line] := true;
      n.devVersion[line] := s.slots[readDone].version;
    endif;
    undefine n.slots[readDone];
    n.slots[readDone].state := S_FREE;
  endif;

  -- refill
  if s.refill = R_HOLD & s.table = W_NONE then n.refill := R_REQUEST; endif;
  if refillDone then
    if s.cacheValid then error "refill of a present block"; endif;
    n.cacheValid := true;
    n.cacheBits := s.refillWord;
    n.refill := R_IDLE;
    undefine n.refillWord;
    for e: Entry do
      if n.entries[e].state = E_WAIT & n.entries[e].lookup = L_NONE then
        n.entries[e].lookup := L_READY;
      endif;
    endfor;
    for i: Slot do
      if n.slots[i].state = S_MISS then n.slots[i].state := S_WAIT; endif;
    endfor;
  endif;

  -- flip
  if s.flip = F_WAIT &
     !exists i: Slot do Issued(i) & PageOf(s.slots[i].line) = s.flipPage endexists then
    n.flip := F_INV;
  endif;
  if invDone then
    -- the device cache acknowledges once no line of the page can hit
    for l: Line do
      if PageOf(l) = s.flipPage then
        n.devHolds[l] := false;
        undefine n.devVersion[l];
      endif;
    endfor;
    if !s.cacheValid then error "flip entry evicted"; endif;
    if s.table != W_NONE then error "commit with a table write pending"; endif;
    n.cacheBits[s.flipPage] := false;
    n.bias[s.flipPage] := false;
    n.table := W_QUEUED;
    n.tableWord := n.cacheBits;
    for e: Entry do
      if n.entries[e].state != E_FREE & PageOf(n.entries[e].line) = s.flipPage then
        n.entries[e].flipWait := true;
        if n.entries[e].state = E_WAIT then
          n.entries[e].state := E_OK;
          n.entries[e].lookup := L_NONE;
        endif;
      endif;
    endfor;
    n.flip := F_DRAIN;
  endif;
  if s.flip = F_DRAIN & s.table = W_NONE &
     !exists e: Entry do s.entries[e].flipWait endexists then
    for i: Slot do
      if n.slots[i].state = S_HELD & PageOf(n.slots[i].line) = s.flipPage then
        if exists e: Entry do n.entries[e].flipWait endexists then
          error "held read issued before the page's lines";
        endif;
        n.slots[i].state := S_QUEUED;
        n.slots[i].cached := false;
      endif;
    endfor;
    for e: Entry do
      if n.entries[e].state = E_WAIT & n.entries[e].lookup = L_NONE then
        n.entries[e].lookup := L_READY;
      endif;
    endfor;
    n.flip := F_IDLE;
    undefine n.flipPage;
  endif;

  -- completions to the host, one per cycle
  found := false;
  for t: Tag do
    if !found & s.tags[t].state = T_DONE then
      found := true;
      line := s.tags[t].line;
      if s.devHolds[line] then error "write completes while the device cache holds the line"; endif;
      if n.completed[line] < s.tags[t].version then n.completed[line] := s.tags[t].version; endif;
      undefine n.tags[t];
      n.tags[t].state := T_FREE;
    endif;
  endfor;

  -- host write into the input register
  if writeIn != LINE_COUNT then
    found := false;
    for t: Tag do
      if !found & s.tags[t].state = T_FREE then
        found := true;
        n.inTag := t;
        n.tags[t].line := writeIn;
        n.tags[t].state := T_SENT;
      endif;
    endfor;
    n.inValid := true;
    n.inLine := writeIn;
    n.credits := n.credits - 1;
    n.writesSent := s.writesSent + 1;
  endif;

  -- bounded completion after the end of traffic
  if s.ending & !Quiet() then
    if s.endCycles = END_LIMIT then error "requests still open after the end of traffic"; endif;
    n.endCycles := s.endCycles + 1;
  endif;

  s := n;
end;
end;

rule "traffic ends"
  !s.ending
==>
begin
  s.ending := true;
  s.endCycles := 0;
end;

ruleset initialBias: 0..(1 << (LINE_COUNT/PAGE_LINES)) - 1 do
  startstate "page bias"
  begin
    undefine s;
    s.writesSent := 0;
    s.readsSent := 0;
    s.evictions := 0;
    s.ending := false;
    s.credits := ENTRY_COUNT;
    s.nextVersion := 0;
    s.inValid := false;
    s.rowValid := false;
    for e: Entry do
      s.entries[e].state := E_FREE;
      s.entries[e].lookup := L_NONE;
      s.entries[e].flipWait := false;
    endfor;
    for t: Tag do s.tags[t].state := T_FREE; endfor;
    for i: Slot do s.slots[i].state := S_FREE; endfor;
    s.requestValid := false;
    s.cacheValid := false;
    s.resultValid := false;
    s.refill := R_IDLE;
    s.flip := F_IDLE;
    s.table := W_NONE;
    s.drain := D_IDLE;
    for p: Page do s.memoryWord[p] := ((initialBias >> p) & 1) = 1; endfor;
    s.bias := s.memoryWord;
    for l: Line do
      s.memory[l][0] := 0;
      s.memory[l][1] := 0;
      s.accepted[l] := 0;
      s.completed[l] := 0;
      s.devHolds[l] := s.bias[PageOf(l)];
      if s.devHolds[l] then s.devVersion[l] := 0; endif;
    endfor;
  end;
end;

-- checks

invariant "device cache holds only device-biased pages"
  forall l: Line do s.devHolds[l] -> s.bias[PageOf(l)] endforall;

invariant "device cache holds no stale line"
  forall l: Line do s.devHolds[l] -> s.devVersion[l] >= s.completed[l] endforall;

invariant "memory ends with the last accepted write"
  (forall e: Entry do s.entries[e].state = E_FREE endforall & !s.inValid)
  -> forall l: Line do s.memory[l][0] = s.accepted[l] endforall;

-- reachability of the cases above
cover "write merged" exists e: Entry do TagsOn(e) = LIST_SIZE endexists;
cover "read held" exists i: Slot do s.slots[i].state = S_HELD endexists;
cover "cacheable read completes"
  exists i: Slot do s.slots[i].state = S_MEMORY & s.slots[i].cached endexists;
cover "flip committed" s.flip = F_DRAIN;
cover "refill waits for table write" s.refill = R_HOLD;
cover "quiet after the end of traffic" s.ending & Quiet();
