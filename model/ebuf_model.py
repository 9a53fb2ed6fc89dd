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


def parse_bursts(words, disabled=()):
    """Split one port's word stream into bursts and segments.

    Stray words are discarded. A burst whose index is in disabled is kept in the
    list with enabled=False and no segments, because it still takes a burst index.
    A burst left open at the end of the stream keeps only its closed segments.
    """
    bursts = []
    burst = None                    # open burst
    segment = None                  # open segment of that burst
    ignoring = False

    for word in words:
        if word.sob:
            # Missing end word: close the open burst as truncated.
            if burst is not None:
                if segment.words:
                    segment.last = True
                    segment.err = True
                    burst.segments.append(segment)
                else:
                    burst.segments.append(Segment([], first=False, last=True, err=True, empty_close=True))
                burst.truncated = True
                burst.complete = True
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
