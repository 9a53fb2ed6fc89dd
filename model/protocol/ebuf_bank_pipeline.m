-- SIZES
const
  LINE_WORDS: 2;
  BANK_LINES: 4;
  SKID_LINES: 3;
  QUEUE_DEPTH: 4;
  SEGMENT_WORDS: 3;
  BURSTS: 4;
  BURST_WORDS: 5;
  TAGS: 8;
  ADDRESSES: 16;    -- line address, four laps of the bank
  POSITIONS: 32;    -- word position, four laps of the bank

-- RULE SWITCHES
-- run.sh sets one of these to 0 and expects a counterexample.
const
  C1_RULE: 1;
  R1_RULE: 1;
  OLDEST_GUARD: 1;  -- a line never updates the skid's oldest entry

-- TYPES
type
  tag_t: 0..TAGS - 1;
  index_t: 0..SEGMENT_WORDS - 1;
  length_t: 1..SEGMENT_WORDS;
  offset_t: 0..LINE_WORDS - 1;
  address_t: 0..ADDRESSES - 1;
  position_t: 0..POSITIONS - 1;
  slot_t: 0..BANK_LINES - 1;
  skid_pointer_t: 0..2 * SKID_LINES - 1;
  skid_count_t: 0..SKID_LINES;
  queue_count_t: 0..QUEUE_DEPTH;
  ends_t: 0..LINE_WORDS;

  word_t: record
    tag: tag_t;
    index: index_t;
  end;

  line_t: array [offset_t] of word_t;

  skid_entry_t: record
    data: line_t;
    address: address_t;
    tag: tag_t;       -- segment that took the entry
    ends: ends_t;     -- segments whose last line it holds
  end;

  descriptor_t: record
    marker: boolean;
    tag: tag_t;
    start: position_t;
    length: length_t;
  end;

-- STATE
var
  -- input side
  bursts_left: 0..BURSTS;
  in_burst: boolean;
  dropping: boolean;
  burst_words: 0..BURST_WORDS;
  burst_queued: boolean;     -- an earlier segment of this burst was pushed

  -- line assembly
  segment_open: boolean;
  segment_tag: tag_t;
  segment_words: 0..SEGMENT_WORDS;
  segment_pushed: 0..SKID_LINES;   -- skid entries the open segment took, saturating
  next_tag: 0..TAGS;
  allocation: position_t;    -- next free word
  bank_end: position_t;      -- end of the last closed segment
  assembly: line_t;
  open_line: line_t;         -- partial last line of the last closed segment

  -- skid
  skid: array [0..SKID_LINES - 1] of skid_entry_t;
  skid_read: skid_pointer_t;
  skid_write: skid_pointer_t;

  -- bank and read register
  bank: array [slot_t] of line_t;
  bank_address: array [slot_t] of address_t;   -- line address last written to each slot
  replayed: position_t;      -- oldest word not yet replayed
  read_valid: boolean;
  read_address: address_t;
  read_data: line_t;
  complete_count: 0..TAGS;   -- queued segments whose last line is in the bank

  -- descriptor queue
  queue: array [0..QUEUE_DEPTH - 1] of descriptor_t;
  queue_count: queue_count_t;

  -- replay
  in_flight: boolean;
  replay: descriptor_t;
  replay_line: 0..SEGMENT_WORDS;

  -- observation only
  first_written: array [tag_t] of boolean;

-- HELPERS
function skid_count(): skid_count_t;
begin
  return (skid_write + 2 * SKID_LINES - skid_read) % (2 * SKID_LINES);
end;

function line_of(position: position_t): address_t;
begin
  return position / LINE_WORDS;
end;

function live(position: position_t): boolean;
begin
  return (position + POSITIONS - replayed) % POSITIONS
       < (allocation + POSITIONS - replayed) % POSITIONS;
end;

function live_tag(tag: tag_t): boolean;
begin
  if segment_open & segment_tag = tag then return true; end;
  if in_flight & !replay.marker & replay.tag = tag then return true; end;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count & !queue[i].marker & queue[i].tag = tag then return true; end;
  end;
  return false;
end;

function line_free(address: address_t): boolean;
begin
  return (address + ADDRESSES - line_of(replayed)) % ADDRESSES < BANK_LINES;
end;

function holds_line(address: address_t): boolean;
begin
  if !read_valid then return false; end;
  return read_address = address;
end;

function head_ready(): boolean;
begin
  if in_flight | queue_count = 0 then return false; end;
  if queue[0].marker then return true; end;
  if C1_RULE = 1 & complete_count = 0 then return false; end;
  return holds_line(line_of(queue[0].start));
end;

function written(segment: descriptor_t): boolean;
var position: position_t;
    slot: slot_t;
begin
  for i: index_t do
    if i < segment.length then
      position := (segment.start + i) % POSITIONS;
      slot := line_of(position) % BANK_LINES;
      if isundefined(bank_address[slot]) then return false; end;
      if bank_address[slot] != line_of(position) then return false; end;
      if isundefined(bank[slot][position % LINE_WORDS].tag) then return false; end;
      if bank[slot][position % LINE_WORDS].tag != segment.tag
         | bank[slot][position % LINE_WORDS].index != i then
        return false;
      end;
    end;
  end;
  return true;
end;

function written_segments(): queue_count_t;
var count: queue_count_t;
begin
  count := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if !queue[i].marker then
        if written(queue[i]) then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

-- The open segment's words in a skid entry that an older segment took
function open_segment_updated(): boolean;
begin
  for i: 0..2 * SKID_LINES - 1 do
    if (i + 2 * SKID_LINES - skid_read) % (2 * SKID_LINES) < skid_count() then
      if skid[i % SKID_LINES].tag != segment_tag then
        for w: offset_t do
          if !isundefined(skid[i % SKID_LINES].data[w].tag) then
            if skid[i % SKID_LINES].data[w].tag = segment_tag then return true; end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- Drop words that no segment can read any more, so that equal states merge.
procedure forget_dead_words(var data: line_t; address: address_t);
begin
  for w: offset_t do
    if !live((address * LINE_WORDS + w) % POSITIONS) then undefine data[w]; end;
  end;
end;

procedure canonicalize();
var address: address_t;
begin
  for k: slot_t do
    if isundefined(bank_address[k]) then
      undefine bank[k];
    else
      forget_dead_words(bank[k], bank_address[k]);
    end;
  end;

  for i: 0..2 * SKID_LINES - 1 do
    if (i + 2 * SKID_LINES - skid_read) % (2 * SKID_LINES) < skid_count() then
      address := skid[i % SKID_LINES].address;
      forget_dead_words(skid[i % SKID_LINES].data, address);
    end;
  end;
  for i: 0..SKID_LINES - 1 do
    if !((i + 2 * SKID_LINES - skid_read % SKID_LINES) % SKID_LINES < skid_count()) then
      undefine skid[i];
    end;
  end;

  -- A replay keeps using the register after a write has cleared its valid bit.
  if isundefined(read_address) then
    undefine read_data;
  elsif read_valid | in_flight then
    forget_dead_words(read_data, read_address);
  else
    undefine read_data;
    undefine read_address;
  end;

  forget_dead_words(assembly, line_of(allocation));
  forget_dead_words(open_line, line_of(bank_end));

  for i: 0..QUEUE_DEPTH - 1 do
    if i >= queue_count then undefine queue[i]; end;
  end;
  if !in_flight then
    undefine replay;
    replay_line := 0;
  end;
  if !segment_open then
    undefine segment_tag;
    segment_words := 0;
    segment_pushed := 0;
  end;
  if !in_burst then
    burst_words := 0;
    burst_queued := false;
    dropping := false;
  end;
end;

-- QUEUE
procedure push_descriptor(marker: boolean; tag: tag_t; start: position_t; length: length_t);
begin
  assert queue_count < QUEUE_DEPTH "descriptor queue overflow";
  queue[queue_count].marker := marker;
  if marker then
    undefine queue[queue_count].tag;
    undefine queue[queue_count].start;
    queue[queue_count].length := 1;
  else
    queue[queue_count].tag := tag;
    queue[queue_count].start := start;
    queue[queue_count].length := length;
  end;
  queue_count := queue_count + 1;
end;

procedure pop_descriptor();
begin
  for i: 0..QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- REPLAY STEP
-- Output line j takes the segment's words from the read register (bank line j)
-- and, past the start offset, from the macro output (bank line j + 1).
procedure replay_step(var port_busy: boolean);
var first_line: address_t;
    offset: 0..LINE_WORDS - 1;
    last_line: 0..SEGMENT_WORDS;
    macro: line_t;
    source: word_t;
    index: 0..SEGMENT_WORDS;
    relative: 0..SEGMENT_WORDS + LINE_WORDS;
begin
  undefine macro;

  if replay.marker then
    cover true "drop marker replayed";
    in_flight := false;
    return;
  end;

  first_line := line_of(replay.start);
  offset := replay.start % LINE_WORDS;
  last_line := (offset + replay.length - 1) / LINE_WORDS;
  assert read_address = (first_line + replay_line) % ADDRESSES "read register holds the wrong line";

  if replay_line + 1 <= last_line then
    cover offset != 0 "realignment reads the next line";
    macro := bank[(first_line + replay_line + 1) % BANK_LINES];
    port_busy := true;
  end;

  for w: offset_t do
    index := replay_line * LINE_WORDS + w;
    if index < replay.length then
      relative := offset + index;
      if relative / LINE_WORDS = replay_line then
        source := read_data[relative % LINE_WORDS];
      else
        source := macro[relative % LINE_WORDS];
      end;
      assert !isundefined(source.tag) "replayed word was never written";
      assert source.tag = replay.tag & source.index = index "replayed word is stale";
    end;
  end;

  if replay_line + 1 <= last_line then
    read_data := macro;
    read_address := (first_line + replay_line + 1) % ADDRESSES;
    read_valid := true;
  end;

  replay_line := replay_line + 1;
  if replay_line > last_line then
    replayed := (replay.start + replay.length) % POSITIONS;
    in_flight := false;
  end;
end;

-- DROP
-- The open segment's lines are the youngest in the skid, so the write pointer
-- steps back by their count. A saved pointer would alias once a segment has put
-- more than twice the skid depth through it.
procedure drop_burst(end_of_burst: boolean);
var removed: skid_count_t;
begin
  removed := segment_pushed;
  if skid_count() < removed then
    removed := skid_count();
  end;
  cover segment_pushed > 0 & removed = 0 "rollback after lines reached the bank";
  cover removed > 0 & removed < skid_count() "rollback keeps older lines";
  cover open_segment_updated() "rollback keeps an entry that the segment updated";
  skid_write := (skid_write + 2 * SKID_LINES - removed) % (2 * SKID_LINES);

  allocation := bank_end;
  assembly := open_line;
  segment_open := false;

  if burst_queued then
    cover true "drop marker pushed";
    cover queue_count = QUEUE_DEPTH - 1 "drop marker takes the reserved entry";
    push_descriptor(true, 0, 0, 1);
  end;

  if end_of_burst then
    in_burst := false;
  else
    dropping := true;
  end;
end;

-- STARTSTATE
startstate "reset"
begin
  bursts_left := BURSTS;
  in_burst := false;
  dropping := false;
  burst_words := 0;
  burst_queued := false;
  segment_open := false;
  segment_words := 0;
  next_tag := 0;
  allocation := 0;
  bank_end := 0;
  undefine assembly;
  undefine open_line;
  undefine skid;
  skid_read := 0;
  skid_write := 0;
  undefine bank;
  undefine bank_address;
  replayed := 0;
  read_valid := false;
  undefine read_address;
  undefine read_data;
  complete_count := 0;
  undefine queue;
  queue_count := 0;
  in_flight := false;
  undefine replay;
  replay_line := 0;
  for t: tag_t do
    first_written[t] := false;
  end;
  undefine segment_tag;
  segment_pushed := 0;
end;

-- ONE CORE CYCLE
-- input: 0 idle, 1 word, 2 word with eob, 3 word with sob, 4 word with sob and eob
-- lane: 1 grants the request or steps the replay, 0 pauses
ruleset input: 0..4; lane: 0..1 do
  rule "cycle"
    (input = 0
     | (input = 1 & in_burst & burst_words + 1 < BURST_WORDS)
     | (input = 2 & in_burst)
     | (input >= 3 & !in_burst & bursts_left > 0))
    & (lane = 0 | in_flight | head_ready())
  ==>
  var flight_at_start: boolean;
      request_at_start: boolean;
      skid_full_at_start: boolean;
      oldest_at_start: skid_pointer_t;
      queue_count_at_start: queue_count_t;
      port_busy: boolean;
      entry: skid_entry_t;
      end_of_burst: boolean;
      line_full: boolean;
      closing: boolean;
      head_line: address_t;
      address: address_t;
      updated: boolean;
      target: 0..SKID_LINES - 1;
  begin
    flight_at_start := in_flight;
    request_at_start := head_ready();
    skid_full_at_start := skid_count() = SKID_LINES;
    oldest_at_start := skid_read;
    queue_count_at_start := queue_count;
    port_busy := false;

    -- bank port: replay, then prefetch, then skid write
    if flight_at_start & lane = 1 then
      replay_step(port_busy);
    end;

    if !flight_at_start & !request_at_start & queue_count > 0 then
      if !queue[0].marker then
        head_line := line_of(queue[0].start);
        if first_written[queue[0].tag] & !holds_line(head_line) then
          read_data := bank[head_line % BANK_LINES];
          read_address := head_line;
          read_valid := true;
          port_busy := true;
        end;
      end;
    end;

    if !port_busy & skid_count() > 0 then
      entry := skid[skid_read % SKID_LINES];
      cover !line_free(entry.address) "skid waits for a free bank line";
      if line_free(entry.address) then
        bank[entry.address % BANK_LINES] := entry.data;
        bank_address[entry.address % BANK_LINES] := entry.address;
        for w: offset_t do
          if !isundefined(entry.data[w].tag) then
            if entry.data[w].index = 0 then first_written[entry.data[w].tag] := true; end;
          end;
        end;
        cover entry.ends > 1 "one write completes more than one segment";
        complete_count := complete_count + entry.ends;
        if R1_RULE = 1 & holds_line(entry.address) then
          cover true "write clears the read register";
          read_valid := false;
        end;
        skid_read := (skid_read + 1) % (2 * SKID_LINES);
      end;
    end;

    -- grant
    if !flight_at_start & request_at_start & lane = 1 then
      replay := queue[0];
      replay_line := 0;
      in_flight := true;
      -- With C1_RULE at 0 a segment can be granted before its end is counted.
      if !replay.marker & complete_count > 0 then
        complete_count := complete_count - 1;
      end;
      pop_descriptor();
    end;

    -- input word
    if input >= 3 then
      in_burst := true;
      dropping := false;
      bursts_left := bursts_left - 1;
      burst_words := 0;
      burst_queued := false;
    end;

    if input != 0 then
      end_of_burst := input = 2 | input = 4;
      burst_words := burst_words + 1;

      if dropping then
        if end_of_burst then in_burst := false; end;
      else
        if !segment_open then
          segment_open := true;
          segment_tag := next_tag;
          next_tag := next_tag + 1;
          segment_words := 0;
          segment_pushed := 0;
          if allocation % LINE_WORDS = 0 then
            undefine assembly;
          else
            cover true "segment opens inside a shared line";
            assembly := open_line;
          end;
        end;

        assembly[allocation % LINE_WORDS].tag := segment_tag;
        assembly[allocation % LINE_WORDS].index := segment_words;
        segment_words := segment_words + 1;
        allocation := (allocation + 1) % POSITIONS;
        line_full := allocation % LINE_WORDS = 0;
        closing := end_of_burst | segment_words = SEGMENT_WORDS;

        if ((line_full | closing) & skid_full_at_start)
           | (closing & queue_count_at_start + 1 >= QUEUE_DEPTH) then
          cover (line_full | closing) & skid_full_at_start "full skid drops a burst";
          cover !((line_full | closing) & skid_full_at_start) "full queue drops a burst";
          drop_burst(end_of_burst);
        else
          if line_full | closing then
            address := line_of((allocation + POSITIONS - 1) % POSITIONS);

            -- The bank may write the entry that was oldest at the cycle's start in this cycle, so a
            -- line for it takes a new entry. Without the guard an update of that entry can be lost.
            updated := false;
            for i: 0..2 * SKID_LINES - 1 do
              if (i + 2 * SKID_LINES - oldest_at_start) % (2 * SKID_LINES)
                   < (skid_write + 2 * SKID_LINES - oldest_at_start) % (2 * SKID_LINES)
                 & (OLDEST_GUARD = 0 | i != oldest_at_start) then
                if skid[i % SKID_LINES].address = address then
                  updated := true;
                  target := i % SKID_LINES;
                end;
              end;
            end;
            cover !updated & oldest_at_start != skid_write
                  & skid[oldest_at_start % SKID_LINES].address = address
              "line for the oldest entry takes a new one";

            if updated then
              cover true "line updates a waiting entry";
              cover closing "update ends a segment";
              skid[target].data := assembly;
              if closing then skid[target].ends := skid[target].ends + 1; end;
            else
              skid[skid_write % SKID_LINES].data := assembly;
              skid[skid_write % SKID_LINES].address := address;
              skid[skid_write % SKID_LINES].tag := segment_tag;
              skid[skid_write % SKID_LINES].ends := closing ? 1 : 0;
              skid_write := (skid_write + 1) % (2 * SKID_LINES);
              if segment_pushed < SKID_LINES then segment_pushed := segment_pushed + 1; end;
            end;
            if line_full then undefine assembly; end;
          end;

          if closing then
            push_descriptor(false, segment_tag, bank_end, segment_words);
            bank_end := allocation;
            open_line := assembly;
            segment_open := false;
            if end_of_burst then
              in_burst := false;
            else
              burst_queued := true;
            end;
          end;
        end;
      end;
    end;

    canonicalize();
  end;
end;

-- PROPERTIES
invariant "skid holds no orphan line"
  forall i: 0..2 * SKID_LINES - 1 do
    (i + 2 * SKID_LINES - skid_read) % (2 * SKID_LINES) < skid_count()
    -> live_tag(skid[i % SKID_LINES].tag)
  end;

invariant "bank holds no orphan word"
  forall k: slot_t do
    forall w: offset_t do
      !isundefined(bank[k][w].tag) -> live_tag(bank[k][w].tag)
    end
  end;

invariant "open segment starts at the bank end"
  segment_open | allocation = bank_end;

invariant "live words fit bank, skid and assembly line"
  (allocation + POSITIONS - replayed) % POSITIONS
    <= (BANK_LINES + SKID_LINES + 1) * LINE_WORDS;

invariant "completion count equals the queued segments written whole"
  C1_RULE = 0 | complete_count = written_segments();

invariant "reserved entry is never taken by a segment"
  in_burst & burst_queued & !dropping -> queue_count < QUEUE_DEPTH;

liveness "everything drains"
  bursts_left = 0 & !in_burst & queue_count = 0 & !in_flight & skid_count() = 0;
