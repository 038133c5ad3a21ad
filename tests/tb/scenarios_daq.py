"""Host scenarios for DAQ readout, the z histograms and the event-window counter reset."""

import collections
import functools
import struct
import sys
from pathlib import Path

import scenarios as base
from ztcard import frames, registers as reg
from ztcard.protocol import DONE, MAX_OPERATIONS, Op, decode_readout, encode_request, match_reply, status_name
from ztcard.readout import Record

READOUT_HOST_PORT = 0xC001
ETH_READOUT_COUNTS = 0x0698
SHADOW_IMAGE = Path(__file__).resolve().parent.parent / "cases" / "weights_shadow.hex"
CORE_NS = 1000.0 / 120.0
HIST_SWEEP_NS = 1280 * CORE_NS
CLEAR_LIMIT_NS = 40_000.0
POLL_NS = 500.0

# Enough scratch reads that one reply fills the line for about 12 us
LINE_FILLER = [Op(False, reg.SCRATCH)] * MAX_OPERATIONS
SCRATCH_VALUE = 0x5A5A0D0E


# Expected records

Block = collections.namedtuple("Block", "index timing_window window number pin_cycle outcomes headers")
Header = collections.namedtuple("Header", "outcome word mask body")


def read_expect_daq(path):
    """Blocks of expect_daq.txt. An unknown line stops the case, because a
    half-read file would compare fewer records than the model wrote."""
    blocks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "accept" and len(fields) == 7:
            blocks.append(Block(int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16),
                                int(fields[5]), fields[6].split(","), []))
        elif fields[0] == "header" and len(fields) == 4 and blocks:
            blocks[-1].headers.append(Header(fields[1], int(fields[2], 16), int(fields[3], 16), []))
        elif fields[0] == "body" and len(fields) == 3 and blocks and blocks[-1].headers:
            blocks[-1].headers[-1].body.append((int(fields[1], 16), int(fields[2], 16)))
        else:
            raise base.HostError("%s line %d not understood: %s" % (path.name, number, line))
    for block in blocks:
        for header in block.headers:
            if header.outcome == "full" and len(header.body) != 61:
                raise base.HostError("%s: accept %d has %d body lines" % (path.name, block.index, len(header.body)))
    return blocks


def read_expect_hist(path):
    pairs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise base.HostError("%s line %d not understood: %s" % (path.name, number, line))
        pairs.append((int(fields[0], 16), int(fields[1], 16)))
    if len(pairs) != reg.HIST_SECTORS * reg.HIST_BINS:
        raise base.HostError("%s holds %d bins" % (path.name, len(pairs)))
    return pairs


# Header bits 12 to 10 and the result-word flags of the same frame flags
FRAME_FLAGS = ((12, 1, "crc"), (11, 2, "slot"), (10, 5, "timing"))

# Hit mask field in the lower half of each result word, by body position
HIT_MASK_WORDS = {13: 0x1FF << 7, 15: 0x1FF << 7, 17: 0x1FF << 7, 19: 0x1FF << 7}


def header_matches(header, words, ignore=None):
    if words[0] & header.mask != header.word or len(words) - 1 != len(header.body):
        return False
    ignore = ignore or {}
    return all(got & mask & ~ignore.get(k, 0) == want & ~ignore.get(k, 0)
               for k, (got, (want, mask)) in enumerate(zip(words[1:], header.body)))


def first_difference(header, words):
    if words[0] & header.mask != header.word:
        return "header 0x%08X, expected 0x%08X under mask 0x%08X" % (words[0], header.word, header.mask)
    if len(words) - 1 != len(header.body):
        return "%d body words, expected %d" % (len(words) - 1, len(header.body))
    for position, (got, (want, mask)) in enumerate(zip(words[1:], header.body)):
        if got & mask != want:
            return "body word %d 0x%08X, expected 0x%08X under mask 0x%08X" % (position, got, want, mask)
    return "equal"


def assign_records(blocks, records, ignore=None):
    """Outcome of every block, in order, or None when the records cannot be
    the model's. A block whose outcomes include lost or absent may send
    nothing. ignore maps a body word to bits left out of the compare."""
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 4 * len(blocks) + 100))

    @functools.lru_cache(maxsize=None)
    def walk(block, record):
        if block == len(blocks):
            return () if record == len(records) else None
        if record < len(records):
            for header in blocks[block].headers:
                if header_matches(header, records[record].words, ignore):
                    rest = walk(block + 1, record + 1)
                    if rest is not None:
                        return (header.outcome,) + rest
        silent = [o for o in ("absent", "lost") if o in blocks[block].outcomes]
        if silent:
            rest = walk(block + 1, record)
            if rest is not None:
                return (silent[0],) + rest
        return None

    return walk(0, 0)


def explain_mismatch(ctx, blocks, records):
    """The first block that a greedy walk cannot place, with its record."""
    record = 0
    for block in blocks:
        words = records[record].words if record < len(records) else None
        if words is not None and any(header_matches(h, words) for h in block.headers):
            record += 1
            continue
        if "lost" in block.outcomes or "absent" in block.outcomes:
            continue
        if words is None:
            ctx.error("accept %d (window %04x) expects %s, no record left" % (
                block.index, block.number, ",".join(block.outcomes)))
        else:
            notes = "; ".join("%s: %s" % (h.outcome, first_difference(h, words)) for h in block.headers)
            ctx.error("accept %d (window %04x, %s) against record %d of window %04x: %s" % (
                block.index, block.number, ",".join(block.outcomes), record, words[0] >> 16, notes))
        return
    if record < len(records):
        ctx.error("%d records beyond the last expected one, the first of window %04x" % (
            len(records) - record, records[record].words[0] >> 16))


# Register traffic

def pipeline(ctx, chunks, until_ns=None, check=None, timeout_ns=150_000.0):
    """Requests with two in flight, as the card's two request slots allow,
    readout datagrams queued on the way. With until_ns no new request is
    sent after that time. check(ops, answers) sees every reply. Returns the
    number of requests that ran."""
    Pending = collections.namedtuple("Pending", "ops frame sent tries")
    in_flight = collections.OrderedDict()
    chunks = iter(chunks)
    sent = 0
    exhausted = False
    while True:
        while len(in_flight) < 2 and not exhausted and (until_ns is None or ctx.now_ns < until_ns):
            ops = next(chunks, None)
            if ops is None:
                exhausted = True
                break
            number = ctx.card.next_number()
            frame = ctx.transport.request_frame(encode_request(number, ops))
            ctx.transport.send(frame)
            in_flight[number] = Pending(ops, frame, ctx.now_ns, 1)
            sent += 1
        if not in_flight:
            return sent
        number, oldest = next(iter(in_flight.items()))
        remaining = oldest.sent + timeout_ns - ctx.now_ns
        parsed = ctx.transport._receive(remaining) if remaining > 0 else None
        if parsed is None:
            if oldest.tries > ctx.transport.retries:
                raise base.HostError("request 0x%08X unanswered after %d tries" % (number, oldest.tries))
            ctx.transport.send(oldest.frame)
            in_flight[number] = oldest._replace(sent=ctx.now_ns, tries=oldest.tries + 1)
            continue
        if ctx.transport._dispatch(parsed):
            continue
        if parsed.kind != "udp" or not parsed.ok or parsed.src_port != ctx.transport.card_port:
            continue
        number = struct.unpack_from(">I", parsed.payload)[0] if len(parsed.payload) >= 4 else None
        if number not in in_flight:
            continue
        ops = in_flight.pop(number).ops
        answers = match_reply(number, ops, parsed.payload)
        for answer in answers:
            if answer.status != DONE:
                ctx.error("%s 0x%04X answered %s" % ("write" if answer.write else "read", answer.addr,
                                                     status_name(answer.status)))
        if check is not None:
            check(ops, answers)


def fill_line(ctx, until_ns):
    """Full-length replies back to back, the slowest drain the model allows for readout."""
    def check(ops, answers):
        wrong = [a for a in answers if a.status == DONE and a.data != SCRATCH_VALUE]
        if wrong:
            ctx.error("scratch reads 0x%08X while the line is filled, wrote 0x%08X" % (wrong[0].data,
                                                                                  SCRATCH_VALUE))

    started = ctx.now_ns
    ctx.write(reg.SCRATCH, SCRATCH_VALUE)
    requests = pipeline(ctx, iter(lambda: LINE_FILLER, None), until_ns=until_ns, check=check)
    ctx.log("line filled with %d replies of %d reads from %.1f to %.1f us" % (
        requests, MAX_OPERATIONS, started / 1000.0, ctx.now_ns / 1000.0))


def load_shadow_in_run(ctx, words, until_ns):
    """Shadow words from address 0 while tracks and readout flow. Returns how many were written."""
    per_request = MAX_OPERATIONS - 1
    chunks = []
    for first in range(0, len(words), per_request):
        ops = [Op(True, reg.SHADOW_ADDRESS, first)]
        ops += [Op(True, reg.SHADOW_DATA, word) for word in words[first:first + per_request]]
        chunks.append(ops)
    started = ctx.now_ns
    requests = pipeline(ctx, chunks, until_ns=until_ns)
    written = min(requests * per_request, len(words))
    span = ctx.now_ns - started
    ctx.log("%d shadow words written in the run from %.1f to %.1f us, %.2f M words a second" % (
        written, started / 1000.0, ctx.now_ns / 1000.0, written / span * 1000.0 if span else 0.0))
    return written


def verify_shadow(ctx, words, first, count):
    ops = [Op(True, reg.SHADOW_ADDRESS, first)] + [Op(False, reg.SHADOW_DATA)] * count
    answers = ctx.run(ops, DONE)[1:]
    wrong = [(first + k, a.data, words[first + k]) for k, a in enumerate(answers) if a.data != words[first + k]]
    for address, got, want in wrong[:3]:
        ctx.error("shadow word %d reads 0x%05X, loaded 0x%05X" % (address, got, want))
    return not wrong


# Histograms

def histogram_range(ctx):
    config = ctx.case.get("histogram") or {"z_low": -16384, "width_log2": 9}
    return config["z_low"], config["width_log2"]


def read_bins(ctx):
    """All 1,280 bins, two requests in flight."""
    addresses = [reg.histogram_bin(s, b) for s in range(reg.HIST_SECTORS) for b in range(reg.HIST_BINS)]
    chunks = [[Op(False, a) for a in addresses[first:first + MAX_OPERATIONS]]
              for first in range(0, len(addresses), MAX_OPERATIONS)]
    counts = {}

    def keep(ops, answers):
        counts.update((answer.addr, answer.data) for answer in answers if answer.status == DONE)

    started = ctx.now_ns
    pipeline(ctx, chunks, check=keep)
    ctx.log("%d bins read from %.1f to %.1f us" % (len(counts), started / 1000.0, ctx.now_ns / 1000.0))
    if len(counts) != len(addresses):
        raise base.HostError("%d of %d histogram reads answered done" % (len(counts), len(addresses)))
    return [counts[a] for a in addresses]


def wait_clear(ctx, started_ns, what):
    """The clearing bit must be seen set and then fall no earlier than one
    whole sweep after the request that started it was sent."""
    seen_set = False
    while ctx.now_ns < started_ns + CLEAR_LIMIT_NS:
        status = ctx.read(reg.HIST_STATUS).data
        if status & 1:
            seen_set = True
        elif seen_set:
            elapsed = ctx.now_ns - started_ns
            ctx.check(elapsed >= HIST_SWEEP_NS, "%s: clearing fell %.2f us after the request, a sweep takes %.2f us"
                      % (what, elapsed / 1000.0, HIST_SWEEP_NS / 1000.0))
            ctx.log("%s: clearing bit set, then clear %.2f us after the request at %.1f us" % (
                what, elapsed / 1000.0, started_ns / 1000.0))
            return status
        ctx.sleep_ns(POLL_NS)
    ctx.error("%s: clearing bit %s within %.0f us" % (what, "still set" if seen_set else "never seen set",
                                                      CLEAR_LIMIT_NS / 1000.0))
    return None


def prepare_histograms(ctx, hold_clear_bit):
    """Range of the case, then a clear through 0x0500 before window 0. With
    hold_clear_bit the bit stays at 1 for the run."""
    z_low, width = histogram_range(ctx)
    ctx.card.set_histogram_range(z_low, width)
    started = ctx.now_ns
    ctx.write(reg.HIST_CLEAR, 1)
    wait_clear(ctx, started, "clear before the run")
    if not hold_clear_bit:
        ctx.write(reg.HIST_CLEAR, 0)


def compare_histograms(ctx, expected):
    bins = read_bins(ctx)
    misses = [(a, got, low, high) for a, (got, (low, high)) in enumerate(zip(bins, expected))
              if not low <= got <= high]
    for address, got, low, high in misses[:5]:
        ctx.error("histogram sector %d bin %d reads %d, expected %d to %d" % (
            address // reg.HIST_BINS, address % reg.HIST_BINS, got, low, high))
    print("HISTOGRAM: %d bins read, %d outside their range, %d counts in %d bins, model %d to %d" % (
        len(bins), len(misses), sum(bins), sum(1 for b in bins if b), sum(low for low, _ in expected),
        sum(high for _, high in expected)), flush=True)
    return bins


def clear_and_check(ctx, through_control):
    """Clear once more, through control bit 4 or through a rising edge of
    0x0500 bit 0, and check that every bin then reads zero."""
    dropped_before = ctx.read(reg.HIST_STATUS).data >> 16
    started = ctx.now_ns
    if through_control:
        what = "clear through control bit 4"
        answers = ctx.run([Op(True, reg.CONTROL, reg.CONTROL_HIST_CLEAR), Op(False, reg.CONTROL)], DONE)
        ctx.check(answers[1].data & reg.CONTROL_HIST_CLEAR,
                  "control reads 0x%08X right after the histogram clear bit was written" % answers[1].data)
    else:
        what = "clear through 0x0500"
        ctx.write(reg.HIST_CLEAR, 1)
    status = wait_clear(ctx, started, what)
    if through_control:
        control = ctx.read(reg.CONTROL).data
        ctx.check(not control & reg.CONTROL_HIST_CLEAR, "control reads 0x%08X after the clear" % control)
    else:
        ctx.write(reg.HIST_CLEAR, 0)
    if status is not None:
        ctx.check(status >> 16 == dropped_before, "results not counted went from %d to %d in a clear without"
                  " results" % (dropped_before, status >> 16))
    bins = read_bins(ctx)
    left = [(a, b) for a, b in enumerate(bins) if b]
    for address, value in left[:5]:
        ctx.error("%s: sector %d bin %d reads %d" % (what, address // reg.HIST_BINS, address % reg.HIST_BINS,
                                                     value))
    ctx.log("%s: %d bins read, %d not zero" % (what, len(bins), len(left)))


# Readout

def readout_times(ctx):
    """Start time of every readout datagram on the wire, in arrival order."""
    times = []
    for direction, time_ns, frame in ctx.bridge.log:
        if direction != "from card":
            continue
        parsed = frames.parse_frame(frame)
        if parsed.kind == "udp" and parsed.ok and parsed.src_port == ctx.transport.readout_port:
            times.append(time_ns)
    return times


def daq_counters(ctx):
    addrs = [reg.DAQ_ACCEPTS, reg.DAQ_HEADERS, reg.DAQ_LOST, reg.DAQ_ERRORS, ETH_READOUT_COUNTS]
    values = dict(zip(addrs, ctx.card.read_many(addrs)))
    return {
        "accepts": values[reg.DAQ_ACCEPTS] & 0xFFFF, "full": values[reg.DAQ_ACCEPTS] >> 16,
        "not_available": values[reg.DAQ_HEADERS] & 0xFFFF, "overflow": values[reg.DAQ_HEADERS] >> 16,
        "lost": values[reg.DAQ_LOST] & 0xFFFF, "spoiled": values[reg.DAQ_LOST] >> 16,
        "schedule_errors": values[reg.DAQ_ERRORS] & 0xFFFF, "cut": values[reg.DAQ_ERRORS] >> 16,
        "datagrams": values[ETH_READOUT_COUNTS] >> 16, "dropped": values[ETH_READOUT_COUNTS] & 0xFFFF,
    }


def check_frame_flags(ctx, records):
    """The formatter sets the CRC, slot and timing flags of a window in
    every result word, and the header of a full record carries the same
    three flags, so each header bit must equal the flag of its record's
    present result words. Returns the records whose words carry each flag."""
    seen = collections.Counter()
    compared = 0
    for record in records:
        present = [result for result in record.results if result.present]
        if not present:
            continue
        compared += 1
        for bit, flag, name in FRAME_FLAGS:
            in_words = {result.flags >> flag & 1 for result in present}
            if len(in_words) > 1:
                ctx.error("record of window %04x: flag %d (%s) differs between its result words" % (
                    record.window, flag, name))
                continue
            word_flag = in_words.pop()
            seen[name] += word_flag
            if word_flag != record.header >> bit & 1:
                ctx.error("record of window %04x: header 0x%08X has bit %d %s, its result words %s flag %d (%s)" % (
                    record.window, record.header, bit, "set" if record.header >> bit & 1 else "clear",
                    "carry" if word_flag else "lack", flag, name))
    print("READOUT: frame flags of %d full records against their result words, flagged crc %d, slot %d, "
          "timing %d" % (compared, seen["crc"], seen["slot"], seen["timing"]), flush=True)
    return seen


def check_readout(ctx, records, times):
    blocks = read_expect_daq(ctx.folder / "expect_daq.txt")
    outcomes = assign_records(blocks, records)
    if outcomes is None:
        ctx.error("%d records do not follow the %d accepts of expect_daq.txt" % (len(records), len(blocks)))
        explain_mismatch(ctx, blocks, records)
        # Tell a record that differs only in its hit masks from one that is wrong elsewhere
        outcomes = assign_records(blocks, records, HIT_MASK_WORDS)
        if outcomes is None:
            outcomes = []
        else:
            ctx.error("the records match the model when the hit masks of their result words are left out")
            report_hit_masks(ctx, blocks, records, outcomes)
    tally = collections.Counter(outcomes)
    print("READOUT: %d accepts expected, %d records received: %s" % (
        len(blocks), len(records), ", ".join("%s %d" % (o, tally[o]) for o in
                                            ("full", "overflow", "na", "lost", "absent"))), flush=True)
    ambiguous = sum(1 for b in blocks if len(b.outcomes) > 1)
    print("READOUT: %d accepts with more than one allowed outcome" % ambiguous, flush=True)
    ctx.frame_flags_seen = check_frame_flags(ctx, records)

    ctx.check(not ctx.card.readout_gaps, "readout sequence gaps or restarts: %s" % ctx.card.readout_gaps)
    if records:
        ctx.check(records[0].sequence == 0, "first readout datagram has sequence %d" % records[0].sequence)

    counters = daq_counters(ctx)
    ctx.log("DAQ counters %s" % counters)
    skipped_lost = sum(1 for o, b in zip(outcomes, blocks) if o in ("lost", "absent") and "absent" not in b.outcomes)
    skipped = tally["lost"] + tally["absent"]
    ctx.check(counters["full"] == tally["full"], "card counts %d full records, %d received" % (
        counters["full"], tally["full"]))
    ctx.check(counters["overflow"] == tally["overflow"], "card counts %d overflow headers, %d received" % (
        counters["overflow"], tally["overflow"]))
    ctx.check(counters["not_available"] + counters["spoiled"] == tally["na"],
              "card counts %d not-available and %d spoiled headers, %d received" % (
                  counters["not_available"], counters["spoiled"], tally["na"]))
    ctx.check(skipped_lost <= counters["lost"] <= skipped, "card counts %d lost accepts, the records allow %d to %d"
              % (counters["lost"], skipped_lost, skipped))
    ctx.check(counters["accepts"] == len(records) + counters["lost"], "card counts %d accepts, %d records and %d"
              " lost" % (counters["accepts"], len(records), counters["lost"]))
    ctx.check(counters["schedule_errors"] == ctx.schedule_errors_before and counters["cut"] == 0,
              "schedule errors %d (%d before window 0), cut records %d" % (
                  counters["schedule_errors"], ctx.schedule_errors_before, counters["cut"]))
    ctx.check(counters["datagrams"] == len(records) & 0xFFFF and counters["dropped"] == 0,
              "Ethernet counts %d readout datagrams and %d dropped, %d received" % (
                  counters["datagrams"], counters["dropped"], len(records)))

    report_rates(ctx, blocks, outcomes, records, times)


def report_rates(ctx, blocks, outcomes, records, times):
    """Accept rate at the pins, record rate and the delay from accept to datagram."""
    if len(times) != len(records):
        ctx.error("%d readout datagrams in the bridge log, %d records" % (len(times), len(records)))
        return
    stop = ctx.case.get("run_stop_window") or ctx.case["windows"]
    span_us = (ctx.window_ns(stop) - ctx.window_ns(0)) / 1000.0
    in_run = sum(1 for b in blocks if 0 <= b.timing_window < stop)
    delays = []
    placed = [b for b, o in zip(blocks, outcomes) if o not in ("lost", "absent")]
    for block, record, time_ns in zip(placed, records, times):
        delays.append((time_ns - ctx.bridge.cycle_ns(block.pin_cycle)) / 1000.0)
    body_bytes = sum(4 * (len(r.words) + 1) for r in records)
    print("READOUT: %d accepts in %.1f us from window 0 to the run stop, %.1f kHz; %d records, %d payload bytes, "
          "%.2f MB/s over that time"
          % (in_run, span_us, in_run / span_us * 1000.0 if span_us else 0.0, len(records), body_bytes,
             body_bytes / span_us if span_us else 0.0), flush=True)
    if delays:
        print("READOUT: timing frame on the pins to datagram start %.2f to %.2f us, mean %.2f" % (
            min(delays), max(delays), sum(delays) / len(delays)), flush=True)
    gaps = [b - a for a, b in zip(times, times[1:])]
    if gaps:
        print("READOUT: shortest gap between datagram starts %.2f us" % (min(gaps) / 1000.0), flush=True)


def report_hit_masks(ctx, blocks, records, outcomes):
    placed = [b for b, o in zip(blocks, outcomes) if o not in ("lost", "absent")]
    differ = zeros = 0
    for block, record, outcome in zip(placed, records, [o for o in outcomes if o not in ("lost", "absent")]):
        if outcome != "full":
            continue
        header = next(h for h in block.headers if h.outcome == "full")
        for position, field in HIT_MASK_WORDS.items():
            want, mask = header.body[position]
            got = record.words[1 + position]
            if (got ^ want) & mask & field:
                differ += 1
                zeros += not got & field
    print("READOUT: %d result words differ from the model in the hit mask, %d of them read 0" % (differ, zeros),
          flush=True)


def collect_records(ctx):
    records = []
    while ctx.transport.readout:
        sequence, words = decode_readout(ctx.transport.readout.popleft())
        records.append(ctx.card.readout_check.check(Record(words, sequence)))
    return records


# Scenarios

def daq_run(ctx, through_control, hold_clear_bit=False, during_run=None, after_run=None):
    """Bring-up, histogram range and clear, readout to this host and the run.
    Then the bins against the model, a clear, and the records of every
    accept against the model."""
    base.bring_up(ctx)
    expected_hist = read_expect_hist(ctx.folder / "expect_hist.txt")
    accepts = read_expect_daq(ctx.folder / "expect_daq.txt")
    prepare_histograms(ctx, hold_clear_bit)
    ctx.card.enable_readout(base.HOST_MAC, base.HOST_IP, READOUT_HOST_PORT)
    grid_errors = ctx.read(reg.GRID_ERRORS).data & 0xFFFF
    ctx.schedule_errors_before = ctx.read(reg.DAQ_ERRORS).data & 0xFFFF
    ctx.log("DAQ schedule errors before window 0: %d" % ctx.schedule_errors_before)
    ctx.check(ctx.now_ns < ctx.window_ns(0), "readout enabled only at %.1f us, after window 0" % (
        ctx.now_ns / 1000.0))

    if during_run is not None:
        during_run(ctx)
    base.run_actions(ctx)

    # The last results leave about five windows after their track window
    track_windows = ctx.case.get("track_windows") or ctx.case["windows"]
    ctx.wait_window(track_windows + 8)
    compare_histograms(ctx, expected_hist)
    clear_and_check(ctx, through_control)
    if hold_clear_bit:
        ctx.write(reg.HIST_CLEAR, 0)
    if after_run is not None:
        after_run(ctx)

    if accepts:
        ctx.wait_until_ns(ctx.bridge.cycle_ns(max(b.pin_cycle for b in accepts)) + 30_000.0)
    ctx.sleep_ns(5_000.0)
    records = collect_records(ctx)
    check_readout(ctx, records, readout_times(ctx))
    return grid_errors


def daq(ctx):
    """Readout records and histograms, then a clear through 0x0500."""
    daq_run(ctx, through_control=False)


def counter_reset(ctx):
    """As daq, with 0x0500 bit 0 held at 1 for the run and the final clear
    through control bit 4. The grid takes the counter reset, so no window
    error may be counted, or, when the command was lost, the grid keeps its
    count and every timing frame after the relock is one."""
    grid_before = daq_run(ctx, through_control=True, hold_clear_bit=True)

    lost = [r["window"] for r in ctx.case.get("counter_resets", []) if r["lost"]]
    first = ctx.read(reg.GRID_ERRORS).data & 0xFFFF
    first_ns = ctx.now_ns
    ctx.sleep_ns(20_000.0)
    second = ctx.read(reg.GRID_ERRORS).data & 0xFFFF
    windows = (ctx.now_ns - first_ns) / (base.WINDOW_CYCLES * CORE_NS)
    growth = (second - first) & 0xFFFF
    if lost:
        # Each read may sample anywhere inside its own round trip of about 2 us
        ctx.check(abs(growth - windows) <= 15, "window errors grew by %d in %.1f windows after a lost counter "
                  "reset" % (growth, windows))
    else:
        ctx.check((second - grid_before) & 0xFFFF == 0, "window errors went from %d to %d across a counter "
                  "reset" % (grid_before, second))
    print("GRID: window errors %d before the run, %d and %d at the end, %d in %.1f windows" % (
        grid_before, first, second, growth, windows), flush=True)


def daq_burst(ctx):
    """Readout with the line filled by full-length replies during the second burst."""
    accepts = read_expect_daq(ctx.folder / "expect_daq.txt")
    burst = [b for b in accepts if 100 <= b.timing_window < 130]

    def during_run(ctx):
        if not burst:
            ctx.error("no burst in the case")
            return
        ctx.wait_until_ns(ctx.window_ns(burst[0].timing_window) - 20_000.0)
        fill_line(ctx, ctx.window_ns(burst[-1].timing_window) + 60_000.0)

    daq_run(ctx, through_control=False, during_run=during_run)


def fullload_daq(ctx):
    """Full load with readout and a shadow load running until shortly before the last track window."""
    words = base.read_store(SHADOW_IMAGE)
    loaded = []

    def during_run(ctx):
        ctx.wait_window(0)
        loaded.append(load_shadow_in_run(ctx, words, ctx.window_ns(ctx.case["track_windows"] - 50)))

    def after_run(ctx):
        written = loaded[0] if loaded else 0
        ctx.check(written >= 2 * (MAX_OPERATIONS - 1), "only %d shadow words written in the run" % written)
        if written:
            count = MAX_OPERATIONS - 1
            ok = verify_shadow(ctx, words, 0, min(count, written))
            ok = verify_shadow(ctx, words, max(written - count, 0), min(count, written)) and ok
            ctx.log("shadow words 0 to %d and %d to %d read back %s" % (
                min(count, written) - 1, max(written - count, 0), written - 1, "equal" if ok else "different"))

    daq_run(ctx, through_control=True, during_run=during_run, after_run=after_run)


def daq_timing(ctx):
    """As daq, for a case whose timing frames fail the window check in
    accepted windows. At least one full record must carry the timing flag
    in its result words, so the header check above has something to see."""
    daq_run(ctx, through_control=False)
    ctx.check(ctx.frame_flags_seen["timing"] > 0, "no full record with the timing flag in its result words")


SCENARIOS = {"daq": daq, "counter_reset": counter_reset, "daq_burst": daq_burst, "fullload_daq": fullload_daq,
             "daq_timing": daq_timing}
