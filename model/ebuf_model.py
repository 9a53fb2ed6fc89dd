from dataclasses import dataclass, field

SEGMENT_WORDS = 128
LINE_BYTES = 16
WORD_BYTES = 4
PORTS = 8


# INPUT WORD

@dataclass(frozen=True)
class Word:
    data: int
    sob: bool = False
    eob: bool = False
    err: bool = False
    nbytes: int = 3                 # valid bytes minus one, read only with eob
    alloc_id: int = 0               # read only with sob
    idle: int = 0                   # valid=0 cycles before this word

    def size(self):
        return self.nbytes + 1 if self.eob else WORD_BYTES

    def payload(self):
        return self.data.to_bytes(WORD_BYTES, "little")[:self.size()]


# SEGMENTS AND BURSTS

@dataclass
class Segment:
    words: list
    first: bool
    last: bool = False
    err: bool = False
    empty_close: bool = False       # closing descriptor of a burst truncated right after a cut

    def length(self):
        return sum(word.size() for word in self.words)

    def payload(self):
        return b"".join(word.payload() for word in self.words)


@dataclass
class Burst:
    index: int
    alloc_id: int
    enabled: bool = True
    segments: list = field(default_factory=list)
    truncated: bool = False
    complete: bool = False

    def data_segments(self):
        return [segment for segment in self.segments if not segment.empty_close]

    def has_error(self):
        return self.truncated or any(segment.err for segment in self.segments)


@dataclass
class Line:
    burst_index: int
    sop: bool
    eop: bool
    dropped: bool
    sob: bool
    eob: bool
    err: bool
    nbytes: int
    alloc_id: int
    data: int

    def pack(self):
        flags = (self.sop << 5) | (self.eop << 4) | (self.dropped << 3)
        flags |= (self.sob << 2) | (self.eob << 1) | int(self.err)
        value = self.burst_index
        value = (value << 6) | flags
        value = (value << 6) | self.nbytes
        value = (value << 16) | self.alloc_id
        return (value << 128) | self.data


# PORT DISABLE RULES
# Releases 1.0 to 1.2 let a burst in progress complete when its port is disabled. From release 1.3
# the disable closes the open burst at once, as a lost end word does, and the rest of the burst is
# ignored like words outside a burst, also after the port is enabled again.
COMPLETE_RULE = "complete"
CLOSE_RULE = "close"
DISABLE_RULES = (COMPLETE_RULE, CLOSE_RULE)


def check_disable_rule(rule):
    if rule not in DISABLE_RULES:
        raise ValueError(f"unknown disable rule {rule}")


def close_truncated(burst, segment):
    if segment.words:
        segment.last = True
        segment.err = True
        burst.segments.append(segment)
    else:
        burst.segments.append(Segment([], first=False, last=True, err=True, empty_close=True))
    burst.truncated = True
    burst.complete = True


def parse_bursts(words, disabled=(), closes=(), disable_rule=COMPLETE_RULE):
    """Split one port's word stream into bursts and segments.

    Stray words are discarded. A burst whose index is in disabled is kept in the
    list with enabled=False and no segments, because it still takes a burst index.
    A burst left open at the end of the stream keeps only its closed segments.

    closes holds the close points of port disables: close point i falls before
    word i, the first word that the disable keeps out, and len(words) falls after
    the last word. Under the close rule a burst open there is closed as by a lost
    end word. Under the complete rule the close points change nothing.
    """
    check_disable_rule(disable_rule)
    closes = set(closes) if disable_rule == CLOSE_RULE else set()
    bursts = []
    burst = None                    # open burst
    segment = None                  # open segment of that burst
    ignoring = False

    for index, word in enumerate(words):
        if index in closes and burst is not None:
            close_truncated(burst, segment)
            burst = None

        if word.sob:
            # Missing end word: close the open burst as truncated.
            if burst is not None:
                close_truncated(burst, segment)
                burst = None
            ignoring = False

            index = len(bursts)
            if index in disabled:
                bursts.append(Burst(index, word.alloc_id, enabled=False))
                ignoring = not word.eob
                continue
            burst = Burst(index, word.alloc_id)
            bursts.append(burst)
            segment = Segment([], first=True)
        elif ignoring:
            ignoring = not word.eob
            continue
        elif burst is None:
            continue

        segment.words.append(word)
        segment.err = segment.err or word.err
        if word.eob:
            segment.last = True
            burst.segments.append(segment)
            burst.complete = True
            burst = None
        elif len(segment.words) == SEGMENT_WORDS:
            burst.segments.append(segment)
            segment = Segment([], first=False)

    if len(words) in closes and burst is not None:
        close_truncated(burst, segment)

    return bursts


# LANE LINES

def segment_lines(burst, segment):
    if segment.empty_close:
        return [marker_line(burst, err=True)]
    payload = segment.payload()
    count = -(-len(payload) // LINE_BYTES)
    lines = []
    for j in range(count):
        chunk = payload[LINE_BYTES * j:LINE_BYTES * (j + 1)]
        eop = j == count - 1
        lines.append(Line(
            burst_index=burst.index,
            sop=j == 0,
            eop=eop,
            dropped=False,
            sob=segment.first,
            eob=segment.last,
            err=segment.err,
            nbytes=(len(payload) - 1) % LINE_BYTES if eop else LINE_BYTES - 1,
            alloc_id=burst.alloc_id,
            data=int.from_bytes(chunk, "little"),
        ))
    return lines


def marker_line(burst, err=False):
    return Line(burst.index, True, True, True, False, True, err, 0, burst.alloc_id, 0)


def burst_lines(burst, drop_at=None):
    """Lines of one burst, or its drop outcome when drop_at is given.

    drop_at is the number of the burst's segments already queued when the drop
    hit. Those segments are sent and followed by one drop marker; with none
    queued nothing of the burst is sent.
    """
    if not burst.enabled:
        return []
    if drop_at is None:
        return [line for segment in burst.segments for line in segment_lines(burst, segment)]
    data_segments = burst.data_segments()
    if not 0 <= drop_at < max(len(data_segments), 1):
        raise ValueError(f"burst {burst.index}: drop at segment {drop_at} of {len(data_segments)}")
    if drop_at == 0:
        return []
    lines = [line for segment in data_segments[:drop_at] for line in segment_lines(burst, segment)]
    return lines + [marker_line(burst)]


def drop_outcomes(burst):
    """Every line sequence that a drop of this burst can leave."""
    return [burst_lines(burst, k) for k in range(max(len(burst.data_segments()), 1))]


def port_lines(bursts, drops=None):
    drops = drops or {}
    lines = []
    for burst in bursts:
        lines.extend(burst_lines(burst, drops.get(burst.index)))
    return lines


def close_outcomes(words, first, last, store=None, disabled=()):
    """Lines and counters of a port for each close point from first to last, under the close rule.

    store, if given, makes a PortStore for the port's state, so that a close that
    finds the skid full or only the queue's reserve entry free drops its burst.
    """
    outcomes = {}
    for close in range(first, last + 1):
        bursts = parse_bursts(words, disabled, closes=(close,), disable_rule=CLOSE_RULE)
        drops = store().run(words, closes=(close,)) if store else {}
        outcomes[close] = (port_lines(bursts, drops), port_counters(bursts, drops))
    return outcomes


# COUNTERS

@dataclass(frozen=True)
class Counters:
    bursts: int
    drops: int
    errors: int


def port_counters(bursts, drops=None):
    """PORT_BURSTS, PORT_DROPS and PORT_ERRORS after the stream has ended.

    A dropped burst counts as a drop only, even when it carried err. A burst still
    open at the end of the stream counts nowhere, although its closed segments
    are sent.
    """
    drops = drops or {}
    done = dropped = errors = 0
    for burst in bursts:
        if not burst.enabled:
            continue
        if burst.index in drops:
            dropped += 1
        elif burst.complete:
            done += 1
            errors += burst.has_error()
    return Counters(done, dropped, errors)


# PORT STORE
# The write side of one port: the bank pair, the skid and the descriptor queue. Nothing is
# replayed, so it stands for a port whose replay is held, by a stalled lane or by both lanes
# low.

@dataclass
class SkidEntry:
    bank: int
    line: int
    owner: int                      # segment that took the entry
    ends: int = 0                   # segments whose last line the entry holds


class PortStore:
    """One port's bank pair, skid and descriptor queue with no line replayed.

    Segments open in the bank with more free lines, pack at word granularity, and
    pass their lines through the skid, which holds one bank line per entry. A line
    that a waiting entry of its bank other than the oldest already holds updates
    that entry, and any other line takes a free entry. Each bank writes its own
    entries in order once they lie within bank_lines. A line that meets a full
    skid drops its burst, also one that would only update an entry, as does a
    normal segment close with one queue entry left. A drop frees only the entries
    that the dropped segment took. The first `taken` segments to close are granted
    at once and hold no queue entry. Returns the number of segments queued before
    the drop for every dropped burst.
    """

    def __init__(self, bank_lines=256, skid_lines=8, queue_depth=64, taken=0):
        self.bank_lines = bank_lines
        self.skid_lines = skid_lines
        self.queue_depth = queue_depth
        self.taken = taken
        self.position = [0, 0]          # next free word of each bank
        self.serial = 0                 # segment that owns a skid entry
        self.previous_bank = 1
        self.skid = []                  # SkidEntry, oldest first
        self.complete = [0, 0]          # segments whose last line each bank has written
        self.queued = 0
        self.marker_overflow = 0

    def free_lines(self, bank):
        return self.bank_lines - -(-self.position[bank] // 4)

    def waiting(self, bank):
        return [entry for entry in self.skid if entry.bank == bank]

    def drain(self):
        for bank in (0, 1):
            for entry in self.waiting(bank):
                if entry.line >= self.bank_lines:
                    break
                self.skid.remove(entry)
                self.complete[bank] += entry.ends

    def push_line(self, bank, line):
        self.drain()
        if len(self.skid) >= self.skid_lines:
            return False

        # The bank may write its oldest entry in this very cycle, so a line for that entry takes a
        # new one behind it.
        for entry in self.waiting(bank)[1:]:
            if entry.line == line:
                return True

        self.skid.append(SkidEntry(bank, line, self.serial))
        self.drain()
        return True

    def end_segment(self):
        line = (self.position[self.bank] - 1) // 4
        holders = [entry for entry in self.waiting(self.bank) if entry.line == line]
        if holders:
            holders[-1].ends += 1
        else:
            self.complete[self.bank] += 1

    def run(self, words, closes=()):
        """Drops of the stream, with the port disables of the close rule at the close points."""
        drops = {}
        burst = -1
        state = "idle"                  # idle, open, ignore
        index = -1
        for index, word in enumerate(words):
            if index in closes:
                state = self.close_open(drops, burst, state)
            if word.sob:
                if state == "open":
                    self.close_open(drops, burst, state)
                burst += 1
                state = "open"
                self.segments = 0
                self.open_segment()
            elif state == "ignore":
                state = "idle" if word.eob else "ignore"
                continue
            elif state == "idle":
                continue

            ok = self.add_word(word)
            if ok and (word.eob or self.count == SEGMENT_WORDS):
                ok = self.close(last=word.eob)
                if ok and not word.eob:
                    self.open_segment()
            if not ok:
                self.drop(drops, burst)
                state = "idle" if word.eob else "ignore"
            elif word.eob:
                state = "idle"
        if index + 1 in closes:
            self.close_open(drops, burst, state)
        return drops

    # A closing descriptor with no data takes an entry if there is one, the reserve included.
    def close_open(self, drops, burst, state):
        if state != "open":
            return state
        if not self.count:
            self.queued += self.queued < self.queue_depth
        elif not self.close(last=True):
            self.drop(drops, burst)
        return "idle"

    def drop(self, drops, burst):
        drops[burst] = self.segments
        self.skid = [entry for entry in self.skid if entry.owner != self.serial]
        self.position[self.bank] = self.start
        self.count = 0
        if self.segments:
            if self.queued < self.queue_depth:
                self.queued += 1
            else:
                self.marker_overflow += 1

    def open_segment(self):
        free = [self.free_lines(0), self.free_lines(1)]
        if free[0] == free[1]:
            self.bank = 1 - self.previous_bank
        else:
            self.bank = 0 if free[0] > free[1] else 1
        self.previous_bank = self.bank
        self.start = self.position[self.bank]
        self.serial += 1
        self.count = 0

    def add_word(self, word):
        self.position[self.bank] += 1
        self.count += 1
        if self.position[self.bank] % 4 == 0:
            return self.push_line(self.bank, self.position[self.bank] // 4 - 1)
        return True

    def close(self, last):
        if self.position[self.bank] % 4:
            if not self.push_line(self.bank, self.position[self.bank] // 4):
                return False
        if self.queued >= self.queue_depth - 1:
            return False
        self.end_segment()
        self.queued += 1
        self.segments += 1
        self.count = 0
        if self.taken:
            self.taken -= 1
            self.queued -= 1
        return True


# LANE START RULES
# Release 1.0 opens a lane's slot, and starts a granted segment, only in a cycle after its
# ready was high. ECO 1 also lets a lane with nothing in flight open and start, and of two
# open lanes prefers the one whose ready was high. Under the ECO rule a lane whose engine
# stalls while it is empty takes a segment, and that segment's port replays nothing else
# until the stall ends.
READY_RULE = "ready"
EMPTY_RULE = "empty"
RULES = (READY_RULE, EMPTY_RULE)


# LANE REPLAY

@dataclass(frozen=True)
class Timing:
    request: int = 8                # closing word sampled to the cycle the scheduler can grant it
    first_line: int = 7             # grant register to first line valid
    lead: int = 4                   # unstepped lines of a lane's segment when it opens its slot again
    credits: int = 9                # lines a lane may have stepped and not yet moved
    release: int = 6                # last line of a port's segment moved to its next request


@dataclass
class Replayed:
    port: int
    ordinal: int                    # segment number within the port
    close: int                      # cycle of the closing word
    lines: int
    burst: int = -1
    lane: int = -1
    grant: int = -1                 # cycle of the grant register
    first_line_index: int = -1      # position of its first line in its lane's stream
    first_valid: int = -1           # cycle its first line is valid at the pins
    first_moved: int = -1
    done: int = -1                  # cycle the last line moved

    def waited(self):
        return self.first_moved - self.first_valid


class Replay:
    """Grants and lane lines cycle by cycle, for segments that are never dropped.

    ready(lane, cycle) gives each lane's ready. A scheduler grant decided in cycle t
    is registered in t + 1, the lane steps the segment from t + 2 and its first line
    is valid in the grant register's cycle plus first_line. Lines move one a cycle on
    a lane while valid and ready are both high. The handover of a held grant is not
    modelled, so callers keep every ready change away from grants.
    """

    def __init__(self, segments, ready, rule=READY_RULE, timing=Timing()):
        if rule not in RULES:
            raise ValueError(f"unknown lane rule {rule}")
        self.segments = sorted(segments, key=lambda s: (s.close, s.port))
        self.ready = ready
        self.rule = rule
        self.timing = timing
        self.lanes = [[], []]           # granted segments not yet done, in lane order
        self.stepped = [0, 0]
        self.moved = [0, 0]
        self.steps = {}                 # id(segment) -> lines stepped
        self.line_times = [[], []]      # cycle each stepped line becomes valid
        self.port_free = {}             # port -> first cycle it may request again
        self.last_grant = -2
        self.last_lane = -1

    def run(self, until):
        waiting = {}
        for segment in self.segments:
            waiting.setdefault(segment.port, []).append(segment)
        for cycle in range(until):
            self.move_lines(cycle)
            self.step_lines(cycle)
            self.schedule(cycle, waiting)
        return self.segments

    def ready_q(self, lane, cycle):
        return self.ready(lane, cycle - 1)

    def outstanding(self, lane):
        return self.stepped[lane] - self.moved[lane]

    def current(self, lane):
        for segment in self.lanes[lane]:
            if self.steps[id(segment)] < segment.lines:
                return segment
        return None

    def idle(self, lane):
        return self.current(lane) is None and self.outstanding(lane) == 0

    def may_start(self, lane, cycle):
        if self.ready_q(lane, cycle):
            return True
        return self.rule == EMPTY_RULE and self.outstanding(lane) == 0

    def slot_open(self, lane, cycle):
        unstepped = [s for s in self.lanes[lane] if self.steps[id(s)] < s.lines]
        if len(unstepped) > 1 or self.outstanding(lane) >= self.timing.credits:
            return False
        if not self.ready_q(lane, cycle) and not (self.rule == EMPTY_RULE and self.idle(lane)):
            return False
        current = unstepped[0] if unstepped else None
        return current is None or current.lines - self.steps[id(current)] < self.timing.lead

    def move_lines(self, cycle):
        for lane in (0, 1):
            times = self.line_times[lane]
            if self.moved[lane] >= len(times) or times[self.moved[lane]] > cycle or not self.ready(lane, cycle):
                continue
            segment = self.line_owner(lane, self.moved[lane])
            if self.moved[lane] == segment.first_line_index:
                segment.first_moved = cycle
            self.moved[lane] += 1
            if self.moved[lane] == segment.first_line_index + segment.lines:
                segment.done = cycle
                self.lanes[lane] = [s for s in self.lanes[lane] if s is not segment]
                self.port_free[segment.port] = cycle + self.timing.release
            if self.moved[lane] < len(times):
                times[self.moved[lane]] = max(times[self.moved[lane]], cycle + 1)

    def line_owner(self, lane, index):
        for segment in self.lanes[lane]:
            if segment.first_line_index <= index < segment.first_line_index + segment.lines:
                return segment
        raise AssertionError("line without a segment")

    def step_lines(self, cycle):
        for lane in (0, 1):
            segment = self.current(lane)
            if segment is None or segment.grant >= cycle or self.outstanding(lane) >= self.timing.credits:
                continue
            stepped = self.steps[id(segment)]
            if stepped == 0 and not self.may_start(lane, cycle):
                continue
            if stepped == 0:
                segment.first_line_index = self.stepped[lane]
            self.steps[id(segment)] = stepped + 1
            self.stepped[lane] += 1
            valid = cycle + self.timing.first_line - 1
            if self.line_times[lane]:
                valid = max(valid, self.line_times[lane][-1] + 1)
            self.line_times[lane].append(valid)
            if stepped == 0:
                segment.first_valid = valid

    def schedule(self, cycle, waiting):
        requests = []
        for port, queue in waiting.items():
            if queue and queue[0].close + self.timing.request <= cycle and self.port_free.get(port, 0) <= cycle:
                requests.append(queue[0])
        if not requests:
            return
        open_lanes = [lane for lane in (0, 1)
                      if self.slot_open(lane, cycle) and not (self.last_grant == cycle - 1 and self.last_lane == lane)]
        if not open_lanes:
            return
        lane = self.choose(open_lanes, cycle)
        segment = min(requests, key=lambda s: (s.close, s.port))
        waiting[segment.port].pop(0)
        segment.lane = lane
        segment.grant = cycle + 1
        self.steps[id(segment)] = 0
        self.lanes[lane].append(segment)
        self.port_free[segment.port] = 1 << 62
        self.last_grant = cycle
        self.last_lane = lane

    def choose(self, open_lanes, cycle):
        if len(open_lanes) == 1:
            return open_lanes[0]
        if self.rule == EMPTY_RULE:
            ready = [lane for lane in open_lanes if self.ready_q(lane, cycle)]
            if len(ready) == 1:
                return ready[0]
        idle = [lane for lane in open_lanes if self.idle(lane)]
        return idle[0] if len(idle) == 1 else 0


def replayed_segments(port, words):
    """Replayed records of one port's segments, closing at the cycle of their last word.

    The replay model takes complete bursts only, so a burst closed by a lost end word
    is refused.
    """
    cycles = word_cycles(words)
    index_of = {id(word): i for i, word in enumerate(words)}
    segments = []
    for burst in parse_bursts(words):
        if burst.truncated or not burst.complete:
            raise ValueError(f"port {port} burst {burst.index}: the replay model needs complete bursts")
        for segment in burst.segments:
            close = cycles[index_of[id(segment.words[-1])]]
            lines = -(-segment.length() // LINE_BYTES)
            segments.append(Replayed(port, len(segments), close, lines, burst=burst.index))
    return segments


def word_cycles(words):
    cycles = []
    cycle = 0
    for word in words:
        cycle += word.idle
        cycles.append(cycle)
        cycle += 1
    return cycles


# CASE FILE RECORDS

def stimulus_record(word):
    if not 0 <= word.idle < 1 << 16:
        raise ValueError(f"idle {word.idle} does not fit 16 bits")
    value = word.idle
    value = (value << 4) | (word.sob << 3) | (word.eob << 2) | (word.err << 1)
    value = (value << 4) | (word.nbytes & 3)
    value = (value << 16) | (word.alloc_id & 0x3FFF)
    value = (value << 32) | (word.data & 0xFFFFFFFF)
    return f"{value:018x}"


def unpack_stimulus(text):
    value = int(text, 16)
    return Word(
        data=value & 0xFFFFFFFF,
        alloc_id=(value >> 32) & 0x3FFF,
        nbytes=(value >> 48) & 3,
        err=bool((value >> 53) & 1),
        eob=bool((value >> 54) & 1),
        sob=bool((value >> 55) & 1),
        idle=value >> 56,
    )


def expected_record(line):
    return f"{line.pack():043x}"


def unpack_expected(text):
    value = int(text, 16)
    flags = (value >> 150) & 0x3F
    return Line(
        burst_index=value >> 156,
        sop=bool(flags & 32),
        eop=bool(flags & 16),
        dropped=bool(flags & 8),
        sob=bool(flags & 4),
        eob=bool(flags & 2),
        err=bool(flags & 1),
        nbytes=(value >> 144) & 0xF,
        alloc_id=(value >> 128) & 0x3FFF,
        data=value & ((1 << 128) - 1),
    )


def counts_record(words, lines, bursts):
    return f"{words:08x}{lines:08x}{bursts:08x}"


def counters_record(counters):
    return f"{counters.bursts:08x}{counters.drops:08x}{counters.errors:08x}"


def drop_record(port, burst_index, kind):
    return f"{port:01x}{burst_index:04x}{kind:01x}"
