"""Readout records of the DAQ snapshot ring and z histogram counts, as the card forms them.

Every accept runs through the ring's builder cycle by cycle: the 8-entry
queue, the slot check, the copy or the bare header, and the room in the
1,024-word readout buffer. Only the drain of that buffer depends on the
Ethernet side, so the builder is run twice, once with a reader that takes
a word every cycle and once with the slowest drain the Ethernet chapter
allows, and an accept whose outcome differs between the two gets both."""

from types import SimpleNamespace

BODY_WORDS = 61
RECORD_WORDS = BODY_WORDS + 1
BUFFER_WORDS = 1024
RESERVE = 8
QUEUE_DEPTH = 8
SLOTS = 64

# Ring schedule, cycles from phase 0 of the grid window that presents a 2D frame
TAKEOVER_CYCLE = 21
HISTORY_LAST_CYCLE = 117
ACCEPT_CYCLE = 24 + 19

# Builder, cycles from the latch of the queue head
CHECK_STEP = 1
MATCH_STEP = 2
DECIDE_STEP = 3
HEADER_NEXT_STEP = 5
CLOSE_STEP = 68
FULL_NEXT_STEP = 70
SPOIL_LAST_STEP = 67

# Slowest drain: a datagram may wait behind two register replies of full
# length (12.3 us each) before it goes on the line.
REPLY_HOLD_CYCLES = 2 * 1476
FULL_LINE_CYCLES = 307
HEADER_LINE_CYCLES = 82

FULL = "full"
OVERFLOW = "overflow"
NOT_AVAILABLE = "na"
LOST = "lost"
ABSENT = "absent"
ANY = (FULL, OVERFLOW, NOT_AVAILABLE, LOST, ABSENT)

HEADER_NA = 1 << 15
HEADER_OVERFLOW = 1 << 14
HEADER_LOST = 1 << 13
STATUS_MASK = 0x7 << 10


class Window:
    """What the ring may hold for one presented window."""

    def __init__(self, number, words, recorded=True):
        self.number = number
        self.recorded = recorded
        self.words = list(words)
        self.word_mask = [(1 << 64) - 1] * 6
        self.status = 0
        self.status_known = True
        self.results = [0] * 4
        self.result_mask = [(1 << 64) - 1] * 4
        self.inputs = [[0] * 18 for _ in range(4)]
        self.input_known = [False] * 4


def body(window):
    """The 61 body words and their compare masks."""
    words = []
    masks = []
    for w in range(6):
        words += [window.words[w] >> 32, window.words[w] & 0xFFFFFFFF]
        masks += [window.word_mask[w] >> 32, window.word_mask[w] & 0xFFFFFFFF]
    for k in range(4):
        words += [window.results[k] >> 32, window.results[k] & 0xFFFFFFFF]
        masks += [window.result_mask[k] >> 32, window.result_mask[k] & 0xFFFFFFFF]
    entries = []
    for k in range(4):
        for s in range(9):
            x0 = window.inputs[k][2 * s] & 0x3FFFF
            x1 = window.inputs[k][2 * s + 1] & 0x3FFFF
            entries.append((((x1 & 0xFFFF) << 16) | (x0 & 0xFFFF), ((x1 >> 16) << 2) | (x0 >> 16),
                            window.input_known[k]))
    group = []
    for e, (low, top, known) in enumerate(entries):
        words.append(low)
        masks.append(0xFFFFFFFF if known else 0)
        group.append((top, known))
        if len(group) == 8 or e == len(entries) - 1:
            top_word = 0
            top_mask = 0
            for m, (bits, bits_known) in enumerate(group):
                top_word |= bits << (4 * m)
                top_mask |= (0xF if bits_known else 0) << (4 * m)
            words.append(top_word)
            masks.append(top_mask)
            group = []
    assert len(words) == BODY_WORDS
    return words, masks


class Drain:
    """Words fetched from the readout buffer by a given cycle."""

    def __init__(self, slow):
        self.slow = slow
        self.records = []
        self.reader = -1
        self.line_free = -1

    def add(self, visible, size):
        if self.slow:
            start = max(visible, self.line_free)
            done = start + size
            line = FULL_LINE_CYCLES if size > 1 else HEADER_LINE_CYCLES
            self.line_free = done + REPLY_HOLD_CYCLES + line
        else:
            done = max(visible, self.reader) + size
            self.reader = done
        self.records.append((done, size))

    def fetched(self, cycle):
        return sum(size for done, size in self.records if done <= cycle)


def _run_builder(accepts, windows, slot_events, slow):
    """One pass of the builder. accepts is a list of (cycle, number, taken);
    returns per accept (outcome, check cycle, header cycle) and the header
    cycles."""
    drain = Drain(slow)
    commit = 0
    commits = []
    queue = []
    free = None
    results = [None] * len(accepts)
    order = sorted(range(len(accepts)), key=lambda i: accepts[i][0])

    def room(cycle):
        return BUFFER_WORDS - (sum(size for at, size in commits if at <= cycle) - drain.fetched(cycle))

    def process(limit):
        nonlocal free
        while queue:
            index, enqueued = queue[0]
            latch = enqueued + 1 if free is None else max(free, enqueued + 1)
            if latch + DECIDE_STEP >= limit:
                return
            check = latch + CHECK_STEP
            available, spoiled = slot_state(slot_events, accepts[index][1], check)
            free_words = room(latch + MATCH_STEP)
            decide = latch + DECIDE_STEP
            if available and free_words >= RECORD_WORDS + RESERVE:
                close = latch + CLOSE_STEP
                outcome = NOT_AVAILABLE if spoiled else FULL
                size = 1 if spoiled else RECORD_WORDS
                visible = latch + FULL_NEXT_STEP
                commits.append((visible, size))
                drain.add(visible, size)
                free = latch + FULL_NEXT_STEP
                results[index] = (outcome, check, close)
            elif free_words > 0:
                outcome = OVERFLOW if available else NOT_AVAILABLE
                visible = latch + HEADER_NEXT_STEP
                commits.append((visible, 1))
                drain.add(visible, 1)
                free = latch + HEADER_NEXT_STEP
                results[index] = (outcome, check, decide)
            else:
                free = latch + DECIDE_STEP + 1
                continue
            queue.pop(0)

    for index in order:
        cycle, _, taken = accepts[index]
        if not taken:
            results[index] = (ABSENT, None, None)
            continue
        # The head decided in this very cycle still counts against the depth
        process(cycle)
        if len(queue) >= QUEUE_DEPTH:
            results[index] = (LOST, cycle, None)
            continue
        queue.append((index, cycle))
    process(float("inf"))
    return results, [done for done, _ in drain.records]


def slot_owner(slot_events, number, check):
    """The case window that owns the slot of a window number at a cycle."""
    owner = None
    for event in slot_events.get(number % SLOTS, []):
        if event[0] < check:
            owner = event
    return owner


def slot_state(slot_events, number, check):
    """Whether the slot of an accepted window number is available at its
    check cycle, and whether a takeover spoils a copy that starts then."""
    spoiled = any(check <= event[0] <= check + SPOIL_LAST_STEP - CHECK_STEP
                  for event in slot_events.get(number % SLOTS, []))
    owner = slot_owner(slot_events, number, check)
    if owner is None or not owner[2]:
        return False, spoiled
    takeover, owner_number, _, _ = owner
    in_history = check <= takeover - TAKEOVER_CYCLE + HISTORY_LAST_CYCLE
    return owner_number == number and not in_history, spoiled


def records(accepts, windows, window_cycle):
    """Expected records. accepts holds dicts with cycle, number, window
    (the case window named), taken and disturbed; windows maps a case window
    to its Window; window_cycle(n) is phase 0 of the grid window that
    presents it."""
    slot_events = {}
    for n in sorted(windows):
        w = windows[n]
        slot_events.setdefault(w.number % SLOTS, []).append((window_cycle(n) + TAKEOVER_CYCLE, w.number, w.recorded, n))

    plain = [(a["cycle"], a["number"], a["taken"]) for a in accepts]
    fast, fast_done = _run_builder(plain, windows, slot_events, slow=False)
    slow, slow_done = _run_builder(plain, windows, slot_events, slow=True)

    # Up to the first accept on which the two drains disagree, the builder
    # runs the same in every world, because the room only grows with a
    # faster drain. From the decision of that accept on, nothing is sure
    # until both worlds have emptied their buffer and their queue.
    out = []
    diverged = None
    for index, accept in enumerate(accepts):
        cycle = accept["cycle"]
        if diverged is not None and cycle > _quiet_after(fast, slow, fast_done, slow_done, cycle, diverged):
            diverged = None
        outcomes = {fast[index][0], slow[index][0]}
        checks = [r[1] for r in (fast[index], slow[index]) if r[1] is not None]
        differs = accept["disturbed"] or len(outcomes) > 1 or fast[index][1] != slow[index][1]
        late = diverged is not None and (cycle >= diverged or outcomes != {LOST} and max(checks) >= diverged)
        unsure = differs or late
        if differs and diverged is None:
            diverged = cycle if accept["disturbed"] or not checks else min(checks) + DECIDE_STEP - CHECK_STEP
        if accept["disturbed"]:
            outcomes = set(ANY)
        elif unsure:
            outcomes.add(LOST)
            if checks:
                for check in range(min(checks), max(checks) + 24 * QUEUE_DEPTH * 3):
                    available, spoiled = slot_state(slot_events, accept["number"], check)
                    outcomes.add(OVERFLOW if available else NOT_AVAILABLE)
                    if available and not spoiled:
                        outcomes.add(FULL)
        # After a counter reset a newer window can own the slot under the
        # same number, and the ring then sends that window's contents.
        source = accept["window"]
        if checks:
            owner = slot_owner(slot_events, accept["number"], min(checks))
            if owner is not None and owner[1] == accept["number"]:
                source = owner[3]
        out.append(SimpleNamespace(accept=accept, outcomes=[o for o in ANY if o in outcomes], unsure=unsure,
                                   source=source))

    _lost_flags(out, fast, slow)
    for record in out:
        record.headers = _headers(record, windows)
    return out


def _quiet_after(fast, slow, fast_done, slow_done, cycle, diverged):
    """Last cycle before the given one at which some world may still be busy
    with a record or hold words in its buffer."""
    busy = diverged
    for run in (fast, slow):
        for outcome, check, header in run:
            if header is not None and check is not None and check < cycle:
                busy = max(busy, header + FULL_NEXT_STEP)
    for done in fast_done + slow_done:
        if done < cycle + REPLY_HOLD_CYCLES + FULL_LINE_CYCLES:
            busy = max(busy, done)
    return busy


def _run_flags(run, order):
    """Lost flag of every accept taken into the queue in one builder run, or
    None. The flag goes with the first accept taken after a lost one."""
    flags = [None] * len(run)
    lost = False
    for index in order:
        outcome = run[index][0]
        if outcome == LOST:
            lost = True
        elif outcome != ABSENT:
            flags[index] = lost
            lost = False
    return flags


def _lost_flags(out, fast, slow):
    """Bit 13 of each header, an accept lost between the one before it that
    was taken and this one. After an accept whose fate is unsure, the next
    header cannot tell either."""
    order = sorted(range(len(out)), key=lambda i: out[i].accept["cycle"])
    fast_flags = _run_flags(fast, order)
    slow_flags = _run_flags(slow, order)
    doubt = False
    for index in order:
        record = out[index]
        flags = {fast_flags[index], slow_flags[index]}
        if doubt or record.unsure or None in flags or len(flags) > 1:
            record.lost_flag = "either"
        else:
            record.lost_flag = flags.pop()
        doubt = record.unsure


def _headers(record, windows):
    number = record.accept["number"]
    lost = record.lost_flag
    lost_bit = HEADER_LOST if lost is True else 0
    lost_mask = 0 if lost == "either" else HEADER_LOST
    full_mask = 0xFFFFFFFF & ~(HEADER_LOST ^ lost_mask)
    out = []
    for outcome in record.outcomes:
        if outcome == FULL:
            window = windows.get(record.source)
            status = window.status if window is not None else 0
            mask = full_mask
            if window is None or not window.status_known:
                mask &= ~STATUS_MASK
                status = 0
            word = (number << 16) | lost_bit | (status << 10) | BODY_WORDS
            words, masks = body(window) if window is not None else ([0] * BODY_WORDS, [0] * BODY_WORDS)
            out.append((FULL, word, mask, words, masks))
        elif outcome == OVERFLOW:
            out.append((OVERFLOW, (number << 16) | HEADER_OVERFLOW | lost_bit, full_mask, None, None))
        elif outcome == NOT_AVAILABLE:
            out.append((NOT_AVAILABLE, (number << 16) | HEADER_NA | lost_bit, full_mask, None, None))
    return out


def format_records(out):
    lines = []
    for index, record in enumerate(out):
        accept = record.accept
        lines.append("accept %d %d %d %04x %d %s" % (index, accept["timing_window"], accept["window"],
                                                   accept["number"], accept["pin_cycle"],
                                                   ",".join(record.outcomes)))
        for outcome, word, mask, words, masks in record.headers:
            lines.append("header %s %08x %08x" % (outcome, word, mask))
            if words is not None:
                lines += ["body %08x %08x" % (w & masks[i], masks[i]) for i, w in enumerate(words)]
    return lines


# z histograms

BINS = 64
SECTORS = 20


def histogram_bin(z, z_low, width_log2):
    q = (int(z) - int(z_low)) >> width_log2
    return min(max(q, 0), BINS - 1)


def histograms(tracks, z_low, width_log2):
    """tracks holds (sector, z, certain) of every track that may leave
    valid. Returns the least and the largest count of every bin, in the
    order of the histogram window (64 * sector + bin)."""
    low = [0] * (SECTORS * BINS)
    high = [0] * (SECTORS * BINS)
    for sector, z, certain in tracks:
        if not 0 <= sector < SECTORS:
            continue
        address = BINS * sector + histogram_bin(z, z_low, width_log2)
        high[address] += 1
        if certain:
            low[address] += 1
    return low, high
