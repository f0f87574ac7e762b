from . import CELLS

FORMAT = 0xE
BUILT_WORDS = 36
EMPTY_WORDS = 4
HEADER_WORDS = 4
EVENT_BYTES = 4 * BUILT_WORDS

REASON_VALID = 0
REASON_NOT_VALID = 1
REASON_NOT_WRITTEN = 2
REASON_OVERWRITTEN = 3
REASON_CLOSED = 4
REASON_LOST = 5
REASON_QUEUE_FULL = 6
EMPTY_REASONS = (REASON_CLOSED, REASON_LOST, REASON_QUEUE_FULL)

AGE_CURRENT = 0
AGE_NOT_WRITTEN = 1
AGE_OVERWRITTEN = 2

BUFFER_DEPTH = 2048
READ_GUARD = 20                 # crossings that may be written while a read is under way
RULE_GAP = 4                    # crossings from one accept to the next

FRAME_VERSION = 0x01
FRAME_HEADER_BYTES = 8
MAX_PAYLOAD = 1472
TRUNCATED_BIT = 16

WORD_MASK = 0xFFFFFFFF

# STATUS WORD BITS
FORMAT_SHIFT = 28
REASON_SHIFT = 24
LENGTH_SHIFT = 16
EMPTY_BIT = 15
FLAGGED_BIT = 14
VALID_BIT = 13
VIOLATED_BIT = 12
INVALID_SHIFT = 8
WINDOW_BAD_SHIFT = 4
BANK_BIT = 3
MIXED_BIT = 2

# RECORD BITS
RECORD_VALID = 1024
RECORD_INVALID = 1025
RECORD_BANK = 1029
RECORD_MIXED = 1030
RECORD_WINDOW_BAD = 1031


# RECORD AGE

def record_age(last_xnum, run_length, accepted_xnum):
    """Age of the record at accepted_xnum, judged against the run of consecutive crossings written.

    last_xnum is the newest crossing written and run_length the number of consecutive crossings
    written up to it since the last processing reset (capped at the buffer depth).
    """
    distance = (last_xnum - accepted_xnum) & WORD_MASK
    if distance < run_length and distance < BUFFER_DEPTH - READ_GUARD:
        return AGE_CURRENT
    if run_length >= BUFFER_DEPTH - READ_GUARD and BUFFER_DEPTH - READ_GUARD <= distance < 1 << 31:
        return AGE_OVERWRITTEN
    return AGE_NOT_WRITTEN


def built_reason(record, age):
    if age == AGE_OVERWRITTEN:
        return REASON_OVERWRITTEN
    if age == AGE_NOT_WRITTEN:
        return REASON_NOT_WRITTEN
    return REASON_VALID if (record >> RECORD_VALID) & 1 else REASON_NOT_VALID


# WORDS

def status_word(reason, length, record=0, violated=False):
    """Status word of an event; record is the 1,035-bit record, or 0 where it is not trusted."""
    empty = reason in EMPTY_REASONS
    word = FORMAT << FORMAT_SHIFT | reason << REASON_SHIFT | length << LENGTH_SHIFT
    word |= int(empty) << EMPTY_BIT
    word |= int(reason != REASON_VALID or bool(violated)) << FLAGGED_BIT
    word |= int(bool(violated)) << VIOLATED_BIT
    word |= status_fields(record)
    return word


def status_fields(record):
    """Status bits 13 and 11:2 taken from a record (or from a record mask)."""
    word = ((record >> RECORD_VALID) & 1) << VALID_BIT
    word |= ((record >> RECORD_INVALID) & 0xF) << INVALID_SHIFT
    word |= ((record >> RECORD_WINDOW_BAD) & 0xF) << WINDOW_BAD_SHIFT
    word |= ((record >> RECORD_BANK) & 1) << BANK_BIT
    word |= ((record >> RECORD_MIXED) & 1) << MIXED_BIT
    return word


def data_words(record):
    """{E[s], sample[s]} for s = 0 to 31."""
    return [((record >> (448 + 18 * s)) & 0x3FFFF) << 14 | ((record >> (14 * s)) & 0x3FFF)
            for s in range(CELLS)]


def built_event(number, sample_xnum, accept_latency, record, age=AGE_CURRENT, violated=False):
    """The 36 words of an event built from a record read at sample_xnum - accept_latency."""
    reason = built_reason(record, age)
    trusted = record if age == AGE_CURRENT else 0
    accepted_xnum = (sample_xnum - accept_latency) & WORD_MASK
    header = [status_word(reason, BUILT_WORDS, trusted, violated), number & WORD_MASK,
              sample_xnum & WORD_MASK, accepted_xnum]
    return header + data_words(trusted)


def empty_event(number, reason):
    """The 4 words of an empty event. The rule bit is clear because the rule is judged only for
    built events, so an empty event of an accept that broke the rule differs from a built one."""
    if reason not in EMPTY_REASONS:
        raise ValueError("reason %d is not an empty-event reason" % reason)
    return [status_word(reason, EMPTY_WORDS), number & WORD_MASK, 0, 0]


def event_mask(record_mask):
    """Compare mask of the words of a built event whose record is compared under record_mask.

    The event number and both crossing numbers are known only at run time and are left open, and
    the rule bit is left to the caller, which knows the accept spacing.
    """
    if record_mask == 0:
        return [0] * BUILT_WORDS
    fixed = 0xF << FORMAT_SHIFT | 0xFF << LENGTH_SHIFT | 1 << EMPTY_BIT | 0x3
    valid = (record_mask >> RECORD_VALID) & 1
    status = fixed | valid * (0xF << REASON_SHIFT | 1 << FLAGGED_BIT) | status_fields(record_mask)
    return [status, 0, 0, 0] + data_words(record_mask)


def decode_status(word):
    return {
        "format": word >> FORMAT_SHIFT,
        "reason": (word >> REASON_SHIFT) & 0xF,
        "length": (word >> LENGTH_SHIFT) & 0xFF,
        "empty": (word >> EMPTY_BIT) & 1,
        "flagged": (word >> FLAGGED_BIT) & 1,
        "record_valid": (word >> VALID_BIT) & 1,
        "violated": (word >> VIOLATED_BIT) & 1,
        "group_invalid": (word >> INVALID_SHIFT) & 0xF,
        "group_window_bad": (word >> WINDOW_BAD_SHIFT) & 0xF,
        "bank": (word >> BANK_BIT) & 1,
        "mixed_bank": (word >> MIXED_BIT) & 1,
        "reserved": word & 0x3,
    }


def to_bytes(words):
    return b"".join((int(w) & WORD_MASK).to_bytes(4, "big") for w in words)


def pack_words(words):
    """Words as one integer, word w at bits [32 w + 31 : 32 w] (the layout of exp_event.hex)."""
    value = 0
    for w, word in enumerate(words):
        value |= (int(word) & WORD_MASK) << (32 * w)
    return value


# READOUT OF AN OPEN PATH

def readout(records, xnum0, accept_xnums, accept_latency, first_number=0, run_start=0, lag=1):
    """Events of accepts while the readout is open and every accept is built.

    records[i] is the record written at crossing xnum0 + i, written without a gap from index
    run_start after a processing reset. An accept at sample_xnum reads the record at
    sample_xnum - accept_latency while the newest record written is that of sample_xnum - lag.
    The lag is set by the pipeline and matters only within a crossing of the age limits.
    """
    events = []
    previous = None
    for k, sample_xnum in enumerate(accept_xnums):
        accepted = (sample_xnum - accept_latency) & WORD_MASK
        last = min(sample_xnum - lag - xnum0, len(records) - 1)
        run = min(max(last - run_start + 1, 0), BUFFER_DEPTH)
        age = record_age(xnum0 + last, run, accepted)
        index = (accepted - xnum0) & WORD_MASK
        record = records[index] if age == AGE_CURRENT else 0
        violated = previous is not None and ((sample_xnum - previous) & WORD_MASK) < RULE_GAP
        events.append(built_event(first_number + k, sample_xnum, accept_latency, record, age, violated))
        previous = sample_xnum
    return events


# EVENT FRAMES

def pack_frames(events, max_payload=MAX_PAYLOAD, first_sequence=0):
    """UDP payloads of the event frames, each closed when the next event would not fit.

    A frame can also close earlier on the flush time-out, which depends on arrival times and is
    not modelled, so a receiver must accept any split at event boundaries. An event that does
    not fit an empty frame keeps its first (max_words - 1) words and is marked truncated.
    """
    max_words = (max_payload - FRAME_HEADER_BYTES) >> 2
    frames = []
    body, count = [], 0

    def close():
        nonlocal body, count
        header = [FRAME_VERSION << 24 | count, (first_sequence + len(frames)) & WORD_MASK]
        frames.append(to_bytes(header + body))
        body, count = [], 0

    for words in events:
        if count and len(body) + 1 + len(words) > max_words:
            close()
        kept = list(words)
        truncated = len(body) + 1 + len(kept) > max_words
        if truncated:
            kept = kept[:max_words - 1 - len(body)]
        body += [int(truncated) << TRUNCATED_BIT | len(kept)] + kept
        count += 1
    if count:
        close()
    return frames


def unpack_frame(payload):
    """(sequence, [(words, truncated)]) of one event-frame payload; raises on a malformed one."""
    if len(payload) % 4 or len(payload) < FRAME_HEADER_BYTES:
        raise ValueError("event frame payload of %d bytes" % len(payload))
    words = [int.from_bytes(payload[i:i + 4], "big") for i in range(0, len(payload), 4)]
    if words[0] >> 16 != FRAME_VERSION << 8:
        raise ValueError("event frame header %08x" % words[0])
    count, sequence = words[0] & 0xFFFF, words[1]
    events, at = [], 2
    for _ in range(count):
        if at >= len(words):
            raise ValueError("event frame holds fewer events than its header says")
        length, truncated = words[at] & 0xFFFF, (words[at] >> TRUNCATED_BIT) & 1
        if words[at] >> 17 or at + 1 + length > len(words):
            raise ValueError("length word %08x" % words[at])
        events.append((words[at + 1:at + 1 + length], bool(truncated)))
        at += 1 + length
    if at != len(words):
        raise ValueError("%d bytes after the last event" % (4 * (len(words) - at)))
    return sequence, events

