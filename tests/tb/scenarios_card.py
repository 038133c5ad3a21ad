"""Card-level host scenarios: flash fallback, MDIO, LEDs, host-side errors, resets and readout."""

import json
import struct

from ztcard import ZtcardError, frames, registers as reg, weights
from ztcard.protocol import ABORTED, DONE, MAX_OPERATIONS, Op, encode_request, status_name

from scenarios import PHY_ADDRESS, PHY_ID, WINDOW_CYCLES, HostError, write_config

CTRL_NS = 20.0
ETH_NS = 8.0

# After an eth_tx reset the receive FIFO takes no byte for about 10 cycles and
# the card has no addresses for about 15, so a request is answered for sure
# only when its first byte is read this many eth_tx cycles after the release.
TX_ANSWER_EDGE = 24

# LED tick of the card, 2^21 ctrl cycles. Every check below runs inside tick
# 0, where LED 0 shows the heartbeat (dark) with good clocks and LED 2 cannot
# show accepts yet, because activity is judged at the end of a tick.
LED_TICK_NS = (1 << 21) * CTRL_NS

LAMP_TEST = 0x0018
ERROR_FLAGS = 0x001C

CLOCKS_GOOD = 1 << 0 | 1 << 1 | 1 << 7
LINKS_LOCKED = 0x7FF << 16
RUN_ACTIVE = 1 << 4


# Common steps

def port_up(ctx, limit_ns=60_000.0):
    """ARP, then identity reads until one is answered done. The weight
    status is not used, because the flash loader may hold the weight block."""
    deadline = ctx.now_ns + limit_ns
    timeout_ns, retries = ctx.transport.timeout_ns, ctx.transport.retries
    ctx.transport.timeout_ns, ctx.transport.retries = 2_000, 0
    mac = None
    while mac is None and ctx.now_ns < deadline:
        try:
            mac = ctx.transport.resolve()
        except ZtcardError:
            ctx.sleep_ns(1_000.0)
    identity = None
    while mac is not None and ctx.now_ns < deadline:
        try:
            answer = ctx.card.run([Op(False, reg.IDENTITY)])[0]
            if answer.status == DONE:
                identity = answer.data
                break
        except ZtcardError:
            pass
        ctx.sleep_ns(1_000.0)
    ctx.transport.timeout_ns, ctx.transport.retries = timeout_ns, retries
    if not ctx.check(identity == reg.IDENTITY_VALUE, "card not answering its identity %.0f us after power-up"
                     % (limit_ns / 1000.0)):
        raise HostError("card not reachable")
    ctx.check(mac == frames.mac_bytes(reg.CARD_MAC_RESET), "ARP reply gives MAC %s" % frames.mac_text(mac))
    ctx.log("card answers at %.1f us" % (ctx.now_ns / 1000.0))


def wait_links_locked(ctx, limit_ns):
    deadline = ctx.now_ns + limit_ns
    status = 0
    while status & LINKS_LOCKED != LINKS_LOCKED and ctx.now_ns < deadline:
        ctx.sleep_ns(2_000.0)
        status = ctx.read(reg.STATUS).data
    ctx.check(status & LINKS_LOCKED == LINKS_LOCKED, "links locked 0x%03X" % (status >> 16 & 0x7FF))
    return status


def eth_counters(ctx):
    """The seven counter words of the Ethernet block as named 16-bit fields.

    The counters reach ctrl through a bundle, so a read at the head of a
    request may not yet see the request's own frame. Sixteen scratch reads
    go first, which take about 2 us on the register port.
    """
    ops = [Op(False, reg.SCRATCH)] * 16 + [Op(False, reg.ETH_STATUS + 4 * n) for n in range(7)]
    words = [answer.data for answer in ctx.run(ops, DONE)[16:]]
    names = ["fcs", "good", "fragment", "ip_check", "no_slot", "udp_check", "arp", "malformed",
             "replayed", "run", "sent", "cut", "records_dropped", "readout"]
    values = {}
    for n, word in enumerate(words):
        values[names[2 * n]] = word & 0xFFFF
        values[names[2 * n + 1]] = word >> 16
    return values


def counter_deltas(before, after):
    return {name: (after[name] - before[name]) & 0xFFFF for name in before}


def expect_silence(ctx, number, span_ns):
    """No register reply with this number within span_ns."""
    deadline = ctx.now_ns + span_ns
    while ctx.now_ns < deadline:
        frame = ctx.bridge.receive_frame(deadline - ctx.now_ns)
        if frame is None:
            return True
        parsed = frames.parse_frame(frame)
        if parsed.kind == "udp" and parsed.ok and len(parsed.payload) >= 4 \
                and struct.unpack_from(">I", parsed.payload)[0] == number:
            ctx.error("request 0x%08X answered, expected no reply" % number)
            return False
    return True


def wait_reply(ctx, number, span_ns):
    """The payload of the next reply with this number, or None."""
    deadline = ctx.now_ns + span_ns
    while ctx.now_ns < deadline:
        frame = ctx.bridge.receive_frame(deadline - ctx.now_ns)
        if frame is None:
            return None
        parsed = frames.parse_frame(frame)
        if parsed.kind == "udp" and parsed.ok and parsed.src_port == ctx.transport.card_port \
                and len(parsed.payload) >= 4 and struct.unpack_from(">I", parsed.payload)[0] == number:
            return parsed.payload
    return None


def replies_logged(ctx, number, since_ns):
    """Good replies with this number in the bridge log since since_ns, whoever
    took them off the queue."""
    found = []
    for direction, time, frame in ctx.bridge.log:
        if direction != "from card" or time < since_ns:
            continue
        parsed = frames.parse_frame(frame)
        if parsed.kind == "udp" and parsed.ok and len(parsed.payload) >= 4 \
                and struct.unpack_from(">I", parsed.payload)[0] == number:
            found.append(time)
    return found


def request(ctx, ops):
    """A numbered request frame that the scenario sends itself."""
    number = ctx.card.next_number()
    return number, ctx.transport.request_frame(encode_request(number, ops))


# LEDs

def expected_leds(status, flags, lamp):
    """LED pins for a status word, the error flags and the lamp test, inside LED tick 0."""
    clocks = 0 if status & CLOCKS_GOOD == CLOCKS_GOOD else 1
    links = 1 if status & LINKS_LOCKED else 0
    run = 1 if status & RUN_ACTIVE else 0
    error = 1 if flags & 7 else 0
    return (clocks | links << 1 | run << 2 | error << 3 | lamp) & 0xF


def check_leds(ctx, what, lamp=0):
    """LED pins against the state read around them. A state that moved during the
    reads is read again, at most three times."""
    if not ctx.check(ctx.now_ns < LED_TICK_NS, "LED check at %.1f ms falls outside LED tick 0" % (ctx.now_ns / 1e6)):
        return
    for _ in range(3):
        first = [answer.data for answer in ctx.run([Op(False, reg.STATUS), Op(False, ERROR_FLAGS)], DONE)]
        ctx.sleep_ns(200.0)
        led = ctx.bridge.pins()["led"]
        second = [answer.data for answer in ctx.run([Op(False, reg.STATUS), Op(False, ERROR_FLAGS)], DONE)]
        if first == second:
            want = expected_leds(first[0], first[1], lamp)
            ctx.check(led == want, "LEDs %s %s, expected %s (status 0x%08X, flags %d, lamp test %X)" % (
                format(led, "04b"), what, format(want, "04b"), first[0], first[1], lamp))
            ctx.log("LEDs %s %s" % (format(led, "04b"), what))
            return led
    ctx.error("card state kept moving around the LED check %s" % what)
    return None


def leds_and_flags(ctx, crc_window):
    """Lamp test, and error flag 1 from the case's CRC error, latched and cleared.
    Flag 2 is already set, because the erased flash ends the fallback load
    with result 3."""
    ctx.write(LAMP_TEST, 0xF)
    ctx.check(ctx.read(LAMP_TEST).data == 0xF, "lamp test register does not read back 0xF")
    check_leds(ctx, "with the lamp test of all four", 0xF)
    ctx.write(LAMP_TEST, 0x4)
    check_leds(ctx, "with the lamp test of LED 2", 0x4)
    ctx.write(LAMP_TEST, 0)
    check_leds(ctx, "after the lamp test")

    ctx.wait_window(crc_window + 3)
    flags = ctx.read(ERROR_FLAGS).data
    ctx.check(flags == 6, "error flags 0x%X after the CRC error of window %d, expected 6" % (flags, crc_window))
    check_leds(ctx, "with the CRC error flag set")

    # A write of 1 clears only its own bit
    ctx.write(ERROR_FLAGS, 5)
    flags = ctx.read(ERROR_FLAGS).data
    ctx.check(flags == 2, "error flags 0x%X after clearing bits 0 and 2, expected 2" % flags)
    ctx.write(ERROR_FLAGS, 2)
    flags = ctx.read(ERROR_FLAGS).data
    ctx.check(flags == 0, "error flags 0x%X after clearing bit 1" % flags)
    led = check_leds(ctx, "after the flag was cleared")
    ctx.check(led is None or not led & 8, "LED 3 still lit after the flags were cleared")


# MDIO

def mdio_status(ctx):
    return ctx.read(reg.MDIO_STATUS).data


def mdio_checks(ctx):
    """Write and read-back, a read-only register, an address nobody answers and a
    command written while an operation runs."""
    _, reads, writes = ctx.bridge.phy_register(0)

    ctx.card.mdio_write(PHY_ADDRESS, 0, 0x0100, timeout=200e-6, interval=5e-6)
    value = ctx.card.mdio_read(PHY_ADDRESS, 0, timeout=200e-6, interval=5e-6)
    model, reads_now, writes_now = ctx.bridge.phy_register(0)
    ctx.check(value == 0x0100 and model == 0x0100, "PHY control reads 0x%04X, model 0x%04X, wrote 0x0100" % (
        value, model))
    ctx.check((reads_now - reads, writes_now - writes) == (1, 1), "MDIO model counted %d reads and %d writes, "
              "expected 1 and 1" % (reads_now - reads, writes_now - writes))

    # Writes to a read-only register reach the PHY and change nothing
    ctx.card.mdio_write(PHY_ADDRESS, 2, 0x1234, timeout=200e-6, interval=5e-6)
    value = ctx.card.mdio_read(PHY_ADDRESS, 2, timeout=200e-6, interval=5e-6)
    ctx.check(value == PHY_ID[0], "PHY identifier high reads 0x%04X after a write" % value)

    # Nobody drives MDIO for PHY address 5, so the pull-up gives all ones
    _, reads, writes = ctx.bridge.phy_register(0)
    value = ctx.card.mdio_read(5, 2, timeout=200e-6, interval=5e-6)
    ctx.card.mdio_write(5, 0, 0x0000, timeout=200e-6, interval=5e-6)
    model, reads_now, writes_now = ctx.bridge.phy_register(0)
    ctx.check(value == 0xFFFF, "read at an unanswered PHY address gave 0x%04X, expected 0xFFFF" % value)
    ctx.check((reads_now, writes_now, model) == (reads, writes, 0x0100),
              "the MDIO model took an operation for PHY address 5")
    ctx.log("MDIO write, read-back and unanswered address done")

    # Command while busy: a read of register 3, and while it runs a write of
    # register 0 with the start bit flipped back. The write runs after the read.
    start = ctx.read(reg.MDIO_COMMAND).data & reg.MDIO_START
    address = PHY_ADDRESS << 21
    ctx.write(reg.MDIO_COMMAND, (start ^ reg.MDIO_START) | reg.MDIO_READ | address | 3 << 16)
    ctx.sleep_ns(3_000.0)
    first = mdio_status(ctx)
    ctx.write(reg.MDIO_COMMAND, start | address | 0 << 16 | 0x1140)
    during = mdio_status(ctx)
    ctx.check(first & reg.MDIO_BUSY and during & reg.MDIO_BUSY,
              "MDIO status 0x%08X and 0x%08X, expected busy while the read runs" % (first, during))
    ctx.check(during & reg.MDIO_START == start, "MDIO status bit 31 reads %d while the read runs, expected %d" % (
        during >> 31, start >> 31))
    deadline = ctx.now_ns + 120_000.0
    status = during
    while ctx.now_ns < deadline:
        ctx.sleep_ns(5_000.0)
        status = mdio_status(ctx)
        if not status & reg.MDIO_BUSY and status & reg.MDIO_START == start:
            break
    model, reads_now, writes_now = ctx.bridge.phy_register(0)
    ctx.check(not status & reg.MDIO_BUSY and status & 0xFFFF == PHY_ID[1],
              "MDIO status 0x%08X after the queued write, expected idle with the read data 0x%04X" % (
                  status, PHY_ID[1]))
    ctx.check(model == 0x1140 and (reads_now - reads, writes_now - writes) == (1, 1),
              "after a command while busy the model holds 0x%04X with %d reads and %d writes, expected 0x1140, 1, 1"
              % (model, reads_now - reads, writes_now - writes))
    ctx.log("MDIO command while busy ran after the read, status 0x%08X" % status)


# Host-side errors

def faulty_frames(ctx, number, frame):
    """Broken copies of one request frame, with the counter each one must move.
    None means that only the good-frame count moves."""
    payload = encode_request(number, [Op(True, reg.SCRATCH, 0xBAD0_0000 | number & 0xFFFF)])
    build = lambda body: frames.udp_frame(ctx.transport.host_mac, ctx.transport.card_mac, ctx.transport.host_ip,
                                          ctx.transport.card_ip, ctx.transport.host_port, ctx.transport.card_port,
                                          body)
    too_many = struct.pack(">I", number) + struct.pack(">BBHI", 0, 0, reg.SCRATCH, 0) * (MAX_OPERATIONS + 1)
    return [
        ("bad FCS", frames.bad_fcs(frame), "fcs", False),
        ("runt of 60 bytes", frames.runt(frame, 60), "malformed", False),
        ("other destination MAC", frames.wrong_mac(frame), None, True),
        ("other destination IPv4", frames.wrong_ip(frame), None, True),
        ("other UDP port", frames.wrong_port(frame), "malformed", True),
        ("IPv4 length 8 short", frames.bad_length(frame), "malformed", True),
        ("IPv4 header checksum", frames.bad_ip_checksum(frame), "ip_check", True),
        ("fragment", frames.fragment(frame), "fragment", True),
        ("UDP checksum", frames.bad_udp_checksum(frame), "udp_check", True),
        ("payload of 4 + 8n + 3 bytes", build(payload + b"\0\0\0"), "malformed", True),
        ("payload of 2 bytes", build(payload[:2]), "malformed", True),
        ("184 operations", build(too_many), "malformed", False),
    ]


def host_side_errors(ctx):
    scratch = 0x5C0A_7C11
    ctx.write(reg.SCRATCH, scratch)
    number, frame = request(ctx, [Op(True, reg.SCRATCH, 0)])
    for name, broken, counter, good in faulty_frames(ctx, number, frame):
        before = eth_counters(ctx)
        ctx.send_raw(broken)
        expect_silence(ctx, number, 20_000.0)
        after = eth_counters(ctx)
        delta = counter_deltas(before, after)
        want = {name_: 0 for name_ in delta}
        want.update(good=1 + int(good), run=1, sent=1)
        if counter:
            want[counter] += 1
        wrong = {key: (delta[key], want[key]) for key in delta if delta[key] != want[key] and key != "readout"
                 and key != "records_dropped"}
        ctx.check(not wrong, "%s: counters moved %s, as (seen, expected)" % (name, wrong))
        ctx.log("%s dropped, %s" % (name, counter or "no count"))
    value = ctx.read(reg.SCRATCH).data
    ctx.check(value == scratch, "scratch 0x%08X after the broken requests, expected 0x%08X" % (value, scratch))


def slots_and_replay(ctx):
    # Two long requests fill both slots, so the third frame is dropped
    before = eth_counters(ctx)
    first, first_frame = request(ctx, [Op(False, reg.IDENTITY)] * MAX_OPERATIONS)
    second, second_frame = request(ctx, [Op(False, reg.IDENTITY)] * MAX_OPERATIONS)
    third, third_frame = request(ctx, [Op(False, reg.SCRATCH)])
    for frame in (first_frame, second_frame, third_frame):
        ctx.send_raw(frame)
    replies = []
    deadline = ctx.now_ns + 150_000.0
    while ctx.now_ns < deadline and len(replies) < 3:
        frame = ctx.bridge.receive_frame(deadline - ctx.now_ns)
        if frame is None:
            break
        parsed = frames.parse_frame(frame)
        if parsed.kind == "udp" and parsed.ok and len(parsed.payload) >= 4:
            replies.append(struct.unpack_from(">I", parsed.payload)[0])
    ctx.check(replies == [first, second], "replies %s to the requests 0x%X, 0x%X and 0x%X, expected the first two"
              % (["0x%X" % n for n in replies], first, second, third))
    delta = counter_deltas(before, eth_counters(ctx))
    ctx.check(delta["no_slot"] == 1 and delta["run"] == 3,
              "with both slots full: %d dropped for want of a slot and %d run, expected 1 and 3" % (
                  delta["no_slot"], delta["run"]))
    ctx.log("third request dropped with both slots full")

    # A retransmission is answered from the reply store and not run again.
    # The store keeps two replies, so nothing else runs in between.
    before = eth_counters(ctx)
    kept, kept_frame = request(ctx, [Op(True, reg.SCRATCH, 0x11111111), Op(False, reg.IDENTITY)])
    ctx.send_raw(kept_frame)
    original = wait_reply(ctx, kept, 50_000.0)
    ctx.write(reg.SCRATCH, 0x22222222)
    ctx.send_raw(kept_frame)
    repeat = wait_reply(ctx, kept, 50_000.0)
    delta = counter_deltas(before, eth_counters(ctx))
    ctx.check(original is not None and repeat == original, "retransmission answered %s, original %s" % (
        repeat.hex() if repeat else None, original.hex() if original else None))
    ctx.check(delta["replayed"] == 1 and delta["run"] == 3,
              "retransmission: %d answered from the store and %d run, expected 1 and 3" % (
                  delta["replayed"], delta["run"]))
    value = ctx.read(reg.SCRATCH).data
    ctx.check(value == 0x22222222, "scratch 0x%08X after the retransmission, the store must not run it" % value)

    # A repeat while the original still runs is answered twice, run once
    before = eth_counters(ctx)
    busy, busy_frame = request(ctx, [Op(False, reg.IDENTITY)] * 100)
    ctx.send_raw(busy_frame)
    ctx.send_raw(busy_frame)
    answers = [wait_reply(ctx, busy, 60_000.0), wait_reply(ctx, busy, 60_000.0)]
    delta = counter_deltas(before, eth_counters(ctx))
    ctx.check(None not in answers and answers[0] == answers[1],
              "a repeat during its original got %d replies" % sum(a is not None for a in answers))
    ctx.check(delta["replayed"] == 1 and delta["run"] == 2,
              "repeat during its original: %d from the store and %d run, expected 1 and 2" % (
                  delta["replayed"], delta["run"]))

    # Two requests later the number is forgotten and the request runs again
    ctx.write(reg.SCRATCH, 0x33333333)
    ctx.send_raw(kept_frame)
    again = wait_reply(ctx, kept, 50_000.0)
    value = ctx.read(reg.SCRATCH).data
    ctx.check(again is not None and value == 0x11111111,
              "an old number ran again: reply %s, scratch 0x%08X" % (again is not None, value))
    ctx.log("reply store: retransmission replayed, repeat during the original replayed, old number run again")


def host_errors(ctx):
    """MDIO, LEDs and host-side errors on a card without tracks, so no weight load."""
    port_up(ctx)
    check_leds(ctx, "before the links lock")
    write_config(ctx)
    ctx.wait_window(-200)
    wait_links_locked(ctx, 200_000.0)
    ctx.wait_window(2)
    check_leds(ctx, "with the links locked and the run active")
    flags = ctx.read(ERROR_FLAGS).data
    ctx.check(flags == 4, "error flags 0x%X after the links locked, expected 4 from the erased flash" % flags)

    mdio_checks(ctx)
    crc_errors = [error for error in ctx.case.get("errors", []) if error["kind"] == "crc"]
    if not ctx.check(len(crc_errors) == 1, "the case must hold one CRC error"):
        return
    leds_and_flags(ctx, crc_errors[0]["window"])
    host_side_errors(ctx)
    slots_and_replay(ctx)
    ctx.log("host errors done at %.1f us" % (ctx.now_ns / 1000.0))


# Flash fallback

def flash_fallback(ctx):
    """Power-up load of the fallback image from the flash model. The streams
    start after the load has ended."""
    port_up(ctx)
    write_config(ctx)
    first = ctx.card.flash_status()
    ctx.check(first["load_running"] == 1 and first["load_result"] == 0,
              "flash status %s at %.1f us, expected the load running" % (first, ctx.now_ns / 1000.0))

    # The load reads 40,578 bytes at 19 ctrl cycles each, about 16.2 ms here
    status = first
    while status["load_running"] and ctx.now_ns < ctx.bridge.stream_start_ns:
        ctx.sleep_ns(500_000.0 if ctx.now_ns < 15_800_000.0 else 20_000.0)
        status = ctx.card.flash_status()
    end_ns = ctx.now_ns
    ctx.check(not status["load_running"] and end_ns < ctx.bridge.stream_start_ns,
              "fallback load still running at %.1f us, streams start at %.1f us" % (
                  end_ns / 1000.0, ctx.bridge.stream_start_ns / 1000.0))
    want = ctx.case.get("flash_result")
    ctx.check(status["load_result"] == want, "fallback result %d, expected %s" % (status["load_result"], want))
    ctx.log("fallback load ended with result %d by %.1f us" % (status["load_result"], end_ns / 1000.0))

    image = bytes(int(text, 16) for text in (ctx.folder / "flash.hex").read_text().split())
    words = [int.from_bytes(image[8 + 3 * k:11 + 3 * k], "big") & weights.WORD_MASK for k in range(13522)]
    count, crc, flags, weight_status = [answer.data for answer in ctx.run(
        [Op(False, reg.FLASH_LOAD_WORDS), Op(False, reg.FLASH_LOAD_CRC), Op(False, ERROR_FLAGS),
         Op(False, reg.WEIGHT_STATUS)], DONE)]
    stored_crc = struct.unpack_from(">I", image, 8 + 3 * 13522)[0]
    ctx.check(count == 13522, "the load wrote %d store words, expected 13522" % count)
    ctx.check(crc == weights.image_crc(words), "load CRC 0x%08X, the image words give 0x%08X" % (
        crc, weights.image_crc(words)))

    if want == 1:
        ctx.check(crc == stored_crc, "good image: load CRC 0x%08X, image CRC field 0x%08X" % (crc, stored_crc))
        ctx.check(flags == 0, "error flags 0x%X after a good load" % flags)
        ctx.check(weight_status & 1, "weight status 0x%X after a good load, expected armed" % weight_status)
        check_leds(ctx, "after a good fallback load")

        # The commit fires once the grid is numbered and the run is stopped
        deadline = ctx.window_ns(0)
        while ctx.now_ns < deadline:
            ctx.sleep_ns(5_000.0)
            weight_status = ctx.read(reg.WEIGHT_STATUS).data
            if weight_status & 4:
                break
        ctx.check(weight_status & 4, "weights not ready by window 0, weight status 0x%X" % weight_status)
        ctx.weights_ready_ns = ctx.now_ns
        crcs = [answer.data for answer in ctx.run([Op(False, reg.set_crc(n)) for n in range(20)]
                                                  + [Op(False, reg.TABLE_CRC)], DONE)]
        expected = weights.set_crcs(words)
        wrong = [n for n in range(21) if crcs[n] != expected[n]]
        ctx.check(not wrong, "published CRCs differ from the image in sets %s" % wrong)
        ctx.log("weights ready at %.1f us, the 21 CRCs match the image" % (ctx.now_ns / 1000.0))
    else:
        ctx.check(crc != stored_crc, "bad image: load CRC equals the image CRC field 0x%08X" % stored_crc)
        ctx.check(flags == 4, "error flags 0x%X after a CRC mismatch, expected 4" % flags)
        ctx.check(weight_status == 0, "weight status 0x%X after a CRC mismatch, expected nothing armed" %
                  weight_status)
        led = check_leds(ctx, "after the CRC mismatch")
        ctx.check(led is None or led & 8, "LED 3 dark after the CRC mismatch")

        # Nothing may be armed later, and the flag clears on a write of 1
        ctx.wait_window(-100)
        weight_status = ctx.read(reg.WEIGHT_STATUS).data
        ctx.check(weight_status == 0, "weight status 0x%X in the warm-up after a CRC mismatch" % weight_status)
        ctx.write(ERROR_FLAGS, 4)
        ctx.check(ctx.read(ERROR_FLAGS).data == 0, "error flag 2 not cleared by a write of 1")
        check_leds(ctx, "after the flash flag was cleared")
    ctx.wait_window(ctx.case["windows"] - 1)


# Resets of eth_rx, eth_tx and the core register crossing

def probe(ctx):
    """Release time (ns) and first-transfer edge of eth_rx, eth_tx, the core
    crossing and the DAQ ring, the start of the latest frame at the receive
    pins and the latest accept at the ring (ns)."""
    fields = ctx.bridge._command("probe")
    values = [int(text) for text in fields[2:12]]
    return {"rx": (values[0] / 1000.0, values[1]), "tx": (values[2] / 1000.0, values[3]),
            "core": (values[4] / 1000.0, values[5]), "rx_frame": values[6] / 1000.0,
            "ring": (values[7] / 1000.0, values[8]), "accept": values[9] / 1000.0}


def eth_reset(ctx, bit):
    """Write one of the delayed Ethernet reset bits. Returns the time the write
    request was handed to the PHY."""
    sent = ctx.now_ns
    ctx.write(reg.CONTROL, bit)
    return sent


def wait_release(ctx, domain, after_ns, limit_ns=60_000.0):
    deadline = ctx.now_ns + limit_ns
    while ctx.now_ns < deadline:
        ctx.sleep_ns(2_000.0)
        release, _ = probe(ctx)[domain]
        if release > after_ns:
            return release
    raise HostError("no %s reset release seen" % domain)


def eth_rx_resets(ctx, offsets):
    """Frames timed around the end of an eth_rx reset. The first reset only
    measures the time from the write to the release."""
    results = []
    lead = None
    for offset in [None] + offsets:
        sent = eth_reset(ctx, reg.CONTROL_ETH_RX_RESET)
        if offset is None:
            lead = wait_release(ctx, "rx", sent) - sent
            ctx.log("eth_rx reset released %.0f ns after its write" % lead)
            continue

        # Preamble start at the pins, offset receive clock cycles from the release
        number, frame = request(ctx, [Op(False, reg.SCRATCH)])
        target = sent + lead + offset * ETH_NS
        ctx.wait_until_ns(target - 6.0)
        ctx.send_raw(frame)
        answered = wait_reply(ctx, number, 30_000.0) is not None
        state = probe(ctx)
        release, first = state["rx"]
        landed = round((state["rx_frame"] - release) / ETH_NS)
        results.append((offset, landed, first, answered))
        ctx.log("eth_rx offset %+d: frame start %+d cycles from the first cycle out of reset, probe edge %d, %s" % (
            offset, landed, first, "answered" if answered else "no reply"))
        if landed >= 0:
            ctx.check(answered, "a frame starting %d cycles after the eth_rx reset ended got no reply" % landed)
    return results


def eth_rx_cut(ctx):
    """A long request cut by an eth_rx reset in mid-reception must be lost
    without a count, and the next request must be answered at its first try."""
    port_up(ctx)
    write_config(ctx)
    ctx.wait_window(-400)
    before = eth_counters(ctx)
    sent = eth_reset(ctx, reg.CONTROL_ETH_RX_RESET)

    # About 1,040 ctrl cycles from the write to the release. A 1,500-byte
    # frame sent 4 us before that is on the wire when the reset starts.
    cut, cut_frame = request(ctx, [Op(False, reg.IDENTITY)] * MAX_OPERATIONS)
    ctx.wait_until_ns(sent + 1_040 * CTRL_NS - 4_000.0)
    ctx.send_raw(cut_frame)
    release = wait_release(ctx, "rx", sent)
    expect_silence(ctx, cut, 40_000.0)
    ctx.check(not replies_logged(ctx, cut, sent), "reply to a request cut by the eth_rx reset")

    retries = ctx.transport.retries
    ctx.transport.retries = 0
    try:
        after = eth_counters(ctx)
    except ZtcardError as error:
        ctx.error("first request after the cut frame: %s" % error)
        ctx.transport.retries = retries
        after = eth_counters(ctx)
    ctx.transport.retries = retries
    delta = counter_deltas(before, after)
    wrong = {name: value for name, value in delta.items()
             if value != {"good": 2, "run": 2, "sent": 2}.get(name, 0) and name not in ("readout", "records_dropped")}
    ctx.check(not wrong, "counters around a frame cut by the eth_rx reset: %s" % wrong)
    ctx.log("eth_rx reset released %.0f ns after its write, counters moved %s" % (release - sent, {
        name: value for name, value in delta.items() if value}))
    ctx.wait_window(ctx.case["windows"] - 1)


def eth_tx_resets(ctx, offsets):
    """Requests timed so that their first byte leaves the receive FIFO around the
    end of an eth_tx reset. The first reset also cuts a reply on the line."""
    results = []
    lead = None

    # Preamble, delimiter and about 11 cycles through the framer and the FIFO
    fifo_lag = 19 * ETH_NS
    for offset in [None] + offsets:
        if offset is None:
            # 125 reads sent right after the reset write arrive in 8.4 us, run for
            # about 8.8 us and reply from about 18 to 26 us after the write, so the
            # reset 21.6 us after the write falls on the reply
            cut, cut_frame = request(ctx, [Op(False, reg.IDENTITY)] * 125)
            sent = eth_reset(ctx, reg.CONTROL_ETH_TX_RESET)
            ctx.send_raw(cut_frame)
            release = wait_release(ctx, "tx", sent)
            lead = release - sent
            ctx.sleep_ns(40_000.0)
            ctx.check(not replies_logged(ctx, cut, sent), "reply to a request whose reply the eth_tx reset cut")
            broken = [time for direction, time, frame in ctx.bridge.log
                      if direction == "from card" and sent < time < release and not frames.parse_frame(frame).fcs_ok]
            ctx.check(len(broken) == 1, "%d frames with a bad FCS at the PHY around the eth_tx reset, expected the "
                      "cut reply" % len(broken))
            ctx.broken_frames_allowed += 1
            counters = eth_counters(ctx)
            ctx.send_raw(cut_frame)
            reply = wait_reply(ctx, cut, 60_000.0)
            after = eth_counters(ctx)
            ctx.check(reply is not None, "retransmission after the eth_tx reset got no reply")
            ctx.check(counters["replayed"] == 0 and counters["run"] <= 1 and after["replayed"] == 0,
                      "counters after the eth_tx reset: %s, then %s" % (counters, after))
            ctx.log("eth_tx reset %.0f ns after its write, the reply on the line cut, retransmission run again" %
                    lead)
            continue

        number, frame = request(ctx, [Op(False, reg.SCRATCH)])
        sent = eth_reset(ctx, reg.CONTROL_ETH_TX_RESET)
        target = sent + lead + offset * ETH_NS - fifo_lag
        ctx.wait_until_ns(target - 6.0)
        ctx.send_raw(frame)
        answered = wait_reply(ctx, number, 30_000.0) is not None
        release, first = probe(ctx)["tx"]
        results.append((offset, first, answered))
        ctx.log("eth_tx offset %+d: first byte read %d cycles after the first cycle out of reset, %s" % (
            offset, first, "answered" if answered else "no reply"))
        if first >= TX_ANSWER_EDGE:
            ctx.check(answered, "a request read %d eth_tx cycles after the reset ended got no reply" % first)
        if not answered:
            # A request that found the card without addresses is dropped, and the
            # host sends it again under its number
            ctx.send_raw(frame)
            ctx.check(wait_reply(ctx, number, 30_000.0) is not None,
                      "retransmission after an eth_tx reset got no reply")
    return results


def link_resets(ctx):
    """Link resets of the case's actions, each cleared by a request with k
    scratch reads between the clearing write and a write of the quadrant, a word
    held in core. Operations answered aborted have no effect, and the first
    that reaches core must be carried out."""
    results = []
    links = [(cycle, windows) for cycle, name, windows, _ in ctx.actions if name == "link_reset"]
    for k, (cycle, windows) in enumerate(links):
        fillers = 2 * k
        ctx.run_at_cycle(cycle, [Op(True, reg.CONTROL, reg.CONTROL_LINK_RESET)], DONE)
        ops = [Op(True, reg.CONTROL, 0)] + [Op(False, reg.SCRATCH)] * fillers
        ops += [Op(True, reg.QUADRANT, ctx.quadrant), Op(False, reg.QUADRANT)]
        answers = ctx.run_at_cycle(cycle + windows * WINDOW_CYCLES, ops)
        release, first = probe(ctx)["core"]
        statuses = [answer.status for answer in answers[-2:]]
        ctx.check(all(answer.status == DONE for answer in answers[:-2]), "clearing write or filler reads refused")
        ctx.check(statuses in ([DONE, DONE], [ABORTED, ABORTED], [ABORTED, DONE]),
                  "quadrant write and read answered %s" % [status_name(s) for s in statuses])
        if statuses[1] == DONE:
            ctx.check(answers[-1].data == ctx.quadrant if statuses[0] == DONE else answers[-1].data == 0,
                      "quadrant reads 0x%08X after a write answered %s" % (answers[-1].data, status_name(statuses[0])))
        results.append((fillers, [status_name(s) for s in statuses], first))
        ctx.log("link reset at cycle %d, %d fillers: quadrant write %s, read %s, first core request %d core "
                "cycles after the crossing left reset" % (cycle, fillers, status_name(statuses[0]),
                                                           status_name(statuses[1]), first))
        tries = 0
        while statuses[0] != DONE and tries < 20:
            statuses[0] = ctx.write(reg.QUADRANT, ctx.quadrant, None).status
            tries += 1
        write_config(ctx)
    return results


def datapath_accepts(ctx, offsets):
    """Datapath resets whose end is timed to an accept of the case. An accept
    in the reset is not taken, and one in the first cycle after it or later
    gets a bare header with the not-available flag, because the ring has
    emptied. The first reset only measures the accept time and the time from
    the clearing write to the release."""
    from scenarios import HOST_IP, HOST_MAC
    from ztcard.protocol import decode_readout

    ctx.card.enable_readout(HOST_MAC, HOST_IP, 0x5A55)
    accepts = {block["timing_window"]: block for block in read_expect_daq(ctx.folder / "expect_daq.txt")}
    resets = [(cycle, windows) for cycle, name, windows, _ in ctx.actions if name == "datapath_reset"]
    if not ctx.check(len(resets) == len(offsets) + 1, "the case holds %d datapath resets for %d offsets" % (
            len(resets), len(offsets))):
        return []
    results = []
    lead = accept_base = base_window = None
    for (cycle, windows), offset in zip(resets, [None] + offsets):
        window = (cycle - ctx.case["trk_start_cycle"]) // WINDOW_CYCLES
        block = accepts.get(window + windows - 1)
        if not ctx.check(block is not None, "no accept in window %d" % (window + windows - 1)):
            return results
        ctx.transport.readout.clear()
        ctx.run_at_cycle(cycle, [Op(True, reg.CONTROL, reg.CONTROL_DATAPATH_RESET)], DONE)
        if offset is None:
            ctx.wait_cycle(cycle + windows * WINDOW_CYCLES + 2 * WINDOW_CYCLES)
            sent = ctx.now_ns
            ctx.write(reg.CONTROL, 0)
            ctx.sleep_ns(2_000.0)
            state = probe(ctx)
            lead = state["ring"][0] - sent
            accept_base, base_window = state["accept"], block["timing_window"]
            ctx.log("datapath reset released %.1f ns after its clearing write, accept of window %d at %.1f ns" % (
                lead, base_window, accept_base))
            ctx.sleep_ns(10_000.0)
            continue

        # Clearing write timed so that the release falls offset core cycles before the accept
        target = accept_base + (block["timing_window"] - base_window) * WINDOW_CYCLES * ctx.bridge.core_period_ns
        ctx.wait_until_ns(target - offset * ctx.bridge.core_period_ns - lead - 2.0)
        sent = ctx.now_ns
        ctx.write(reg.CONTROL, 0)
        ctx.sleep_ns(10_000.0)
        state = probe(ctx)
        release, first = state["ring"]
        ctx.log("datapath offset %+d: write sent at %.1f ns, release at %.1f ns, accept at %.1f ns (target %.1f)" % (
            offset, sent, release, state["accept"], target))
        daq = [answer.data for answer in ctx.run([Op(False, reg.DAQ_STATUS), Op(False, reg.DAQ_STATUS + 4)], DONE)]
        headers = []
        while ctx.transport.readout:
            _, words = decode_readout(ctx.transport.readout.popleft())
            if words and words[0] >> 16 == block["number"]:
                headers.append(words)
        taken, unavailable = daq[0] & 0xFFFF, daq[1] & 0xFFFF
        results.append((offset, first, taken, [hex(words[0]) for words in headers]))
        ctx.log("datapath offset %+d: accept %d core cycles after the release, %d taken, headers %s" % (
            offset, first, taken, [hex(words[0]) for words in headers]))
        if first >= 0:
            ctx.check(len(headers) == 1 and len(headers[0]) == 1 and headers[0][0] & 0x80FF == 0x8000,
                      "accept %d cycles after a datapath reset: records %s, expected one bare header with the "
                      "not-available flag" % (first, [[hex(word) for word in words[:2]] for words in headers]))
            ctx.check(taken == 1 and unavailable == 1, "accept %d cycles after a datapath reset counted %d taken "
                      "and %d not available, expected 1 and 1" % (first, taken, unavailable))
        else:
            ctx.check(not headers and taken == 0, "accept in a datapath reset gave %d records and %d taken" % (
                len(headers), taken))
    return results


def eth_resets(ctx):
    port_up(ctx)
    write_config(ctx)
    ctx.wait_window(-400)
    rx = eth_rx_resets(ctx, [-4, -3, -2, -1, 0, 1, 2, 3])
    tx = eth_tx_resets(ctx, [10, 12, 13, 14, 15, 16, 18, 20, 22, 24, 28, 32])
    datapath = datapath_accepts(ctx, [-9, -6, -4, -3, -2, -1, 0, 2])
    core = link_resets(ctx)
    for offset, landed, first, answered in rx:
        print("PROBE: eth_rx offset %+d frame start %+d probe edge %d %s" % (
            offset, landed, first, "answered" if answered else "lost"), flush=True)
    for offset, first, answered in tx:
        print("PROBE: eth_tx offset %+d first read edge %d %s" % (
            offset, first, "answered" if answered else "dropped"), flush=True)
    for offset, first, taken, headers in datapath:
        print("PROBE: datapath offset %+d accept edge %d taken %d headers %s" % (offset, first, taken, headers),
              flush=True)
    for fillers, statuses, first in core:
        print("PROBE: link fillers %d quadrant %s first core edge %d" % (fillers, "/".join(statuses), first),
              flush=True)
    ctx.wait_window(ctx.case["windows"] - 1)


SCENARIOS = {"host_errors": host_errors, "flash_fallback": flash_fallback, "eth_resets": eth_resets,
             "eth_rx_cut": eth_rx_cut}


# Readout behind a slow host

def read_expect_daq(path):
    blocks = []
    for line in path.read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "accept":
            blocks.append({"index": int(parts[1]), "timing_window": int(parts[2]), "window": int(parts[3]),
                           "number": int(parts[4], 16), "cycle": int(parts[5]),
                           "outcomes": parts[6].split(","), "headers": {}, "body": []})
        elif parts[0] == "header":
            blocks[-1]["headers"][parts[1]] = (int(parts[2], 16), int(parts[3], 16))
        elif parts[0] == "body":
            blocks[-1]["body"].append((int(parts[1], 16), int(parts[2], 16)))
        else:
            raise HostError("expect_daq.txt: unknown line %r" % line)
    return blocks


def record_outcome(block, words):
    """The outcome whose header the record matches, or None, and the body
    words that differ from the model's, as (word, received, expected, mask)."""
    for outcome, (word, mask) in block["headers"].items():
        if not words or words[0] & mask != word:
            continue
        if outcome != "full":
            if len(words) == 1:
                return outcome, []
            continue
        if len(words) == 1 + len(block["body"]):
            return outcome, [(n, words[1 + n], want, mask) for n, (want, mask) in enumerate(block["body"])
                             if words[1 + n] & mask != want]
    return None, []


def slow_readout(ctx):
    """Readout records while the host keeps two register requests of full
    length in flight, the slowest drain that the DAQ chapter allows. Every
    record must match its accept in order, and the counters must agree."""
    from scenarios import bring_up, HOST_IP, HOST_MAC
    from ztcard.protocol import decode_readout

    bring_up(ctx)
    ctx.card.enable_readout(HOST_MAC, HOST_IP, 0x5A55)
    before_daq = [answer.data for answer in ctx.run([Op(False, reg.DAQ_STATUS + 4 * n) for n in range(4)], DONE)]
    before_eth = eth_counters(ctx)

    # Two requests of 183 reads in flight from window 0 to the end of the accepts
    blocks = read_expect_daq(ctx.folder / "expect_daq.txt")
    last_cycle = max(block["cycle"] for block in blocks) if blocks else ctx.case["trk_start_cycle"]
    stop_ns = ctx.cycle_ns(last_cycle) + 40_000.0
    ctx.wait_window(0)
    records = []
    in_flight = {}
    requests = 0
    while ctx.now_ns < stop_ns or in_flight:
        while len(in_flight) < 2 and ctx.now_ns < stop_ns:
            number, frame = request(ctx, [Op(False, reg.IDENTITY)] * MAX_OPERATIONS)
            ctx.send_raw(frame)
            in_flight[number] = ctx.now_ns
            requests += 1
        frame = ctx.bridge.receive_frame(200_000.0)
        if frame is None:
            ctx.error("no frame from the card for 200 us with %d requests in flight" % len(in_flight))
            break
        parsed = frames.parse_frame(frame)
        if parsed.kind != "udp" or not parsed.ok:
            continue
        if parsed.src_port == 0x5A55:
            records.append(decode_readout(parsed.payload))
        elif len(parsed.payload) >= 4:
            in_flight.pop(struct.unpack_from(">I", parsed.payload)[0], None)

    # Records still in the buffer leave once the line is free, one every
    # 3.2 us or so, so collect until the line has been quiet for 20 us
    quiet_ns = ctx.now_ns + 20_000.0
    while ctx.now_ns < quiet_ns:
        frame = ctx.bridge.receive_frame(quiet_ns - ctx.now_ns)
        if frame is None:
            break
        parsed = frames.parse_frame(frame)
        if parsed.kind == "udp" and parsed.ok and parsed.src_port == 0x5A55:
            records.append(decode_readout(parsed.payload))
            quiet_ns = ctx.now_ns + 20_000.0
    ctx.log("%d register requests of %d reads, %d readout records" % (requests, MAX_OPERATIONS, len(records)))

    # Records against the accepts, in order
    outcomes = {"full": 0, "overflow": 0, "na": 0, "lost": 0, "absent": 0}
    body_errors = 0
    position = 0
    for sequence, (number, words) in enumerate(records):
        ctx.check(number == sequence, "readout record %d carries sequence number %d" % (sequence, number))
        while position < len(blocks):
            block = blocks[position]
            position += 1
            outcome, wrong = record_outcome(block, words)
            if outcome is not None:
                outcomes[outcome] += 1
                if wrong:
                    body_errors += 1
                    ctx.error("record %d of accept %d: %d body words differ, %s" % (
                        sequence, block["index"], len(wrong), ", ".join(
                            "word %d 0x%08X expected 0x%08X mask 0x%08X" % item for item in wrong[:3])))
                break
            skipped = [o for o in block["outcomes"] if o in ("lost", "absent")]
            if not skipped:
                ctx.error("record %d (header 0x%08X, %d words) does not match accept %d (%s)" % (
                    sequence, words[0] if words else 0, len(words), block["index"], ",".join(block["outcomes"])))
                break
            outcomes[skipped[0]] += 1
        else:
            ctx.error("record %d beyond the last accept" % sequence)
    for block in blocks[position:]:
        ctx.check(any(o in ("lost", "absent") for o in block["outcomes"]),
                  "no record for accept %d (%s)" % (block["index"], ",".join(block["outcomes"])))

    after_daq = [answer.data for answer in ctx.run([Op(False, reg.DAQ_STATUS + 4 * n) for n in range(4)], DONE)]
    after_eth = eth_counters(ctx)
    ctx.check(not ctx.transport.readout, "%d readout records arrived after the line was quiet for 20 us" %
              len(ctx.transport.readout))
    delta = [((after >> shift) - (before >> shift)) & 0xFFFF for before, after in zip(before_daq, after_daq)
             for shift in (0, 16)]
    accepts, full, not_available, overflow, lost = delta[0], delta[1], delta[2], delta[3], delta[4]
    eth = counter_deltas(before_eth, after_eth)
    spoiled = delta[5]
    ctx.check(full == outcomes["full"] and overflow == outcomes["overflow"]
              and not_available + spoiled == outcomes["na"],
              "DAQ counts %d full, %d overflow, %d not available, received %s" % (
                  full, overflow, not_available, outcomes))
    ctx.check(lost == outcomes["lost"], "DAQ counts %d accepts lost, the records show %d" % (lost, outcomes["lost"]))
    ctx.check(eth["readout"] == len(records) and eth["records_dropped"] == 0,
              "Ethernet counts %d readout datagrams and %d dropped, %d received" % (
                  eth["readout"], eth["records_dropped"], len(records)))
    ctx.log("readout outcomes %s, %d accepts taken, %d records with body errors" % (outcomes, accepts, body_errors))
    ctx.wait_window(ctx.case["windows"] - 1)


SCENARIOS["slow_readout"] = slow_readout


# LED blink periods, in a build with a shorter LED tick

def led_edges(path):
    """Every change of each LED pin as (time in ns, new level), from tb_leds.txt."""
    edges = [[], [], [], []]
    last = None
    for line in path.read_text().split("\n"):
        if not line.strip():
            continue
        time_ps, bits = line.split()
        value = int(bits, 2)
        if last is not None:
            for led in range(4):
                if (value ^ last) >> led & 1:
                    edges[led].append((int(time_ps) / 1000.0, value >> led & 1))
        last = value
    return edges, last


def led_blink(ctx):
    """Blink structure of every LED against the tick grid of the LED driver,
    with the tick shortened to 2^led_tick_log2 ctrl cycles in this build."""
    testbench = json.loads((ctx.folder / "tb_testbench.json").read_text())
    if not ctx.check("led_tick_log2" in testbench, "the case sets no testbench.led_tick_log2"):
        return
    tick_ns = (1 << testbench["led_tick_log2"]) * CTRL_NS
    beat_ns = 32 * tick_ns
    port_up(ctx)
    write_config(ctx)
    ctx.write(ERROR_FLAGS, 7)
    down = [error for error in ctx.case["errors"] if error["kind"] == "link_down"][0]
    accepts = [entry["window"] if isinstance(entry, dict) else entry for entry in ctx.case["accepts"]]
    burst = accepts[:-1]
    stop = ctx.case["run_stop_window"]

    # The link loss sets flag 0, which the host clears after the relock
    ctx.wait_window(down["to_window"] + 500)
    flags = ctx.read(ERROR_FLAGS).data
    ctx.check(flags & 1, "error flags 0x%X after the link loss, expected bit 0" % flags)
    clear_ns = ctx.now_ns
    ctx.write(ERROR_FLAGS, flags)
    ctx.wait_window(ctx.case["windows"] - 20)
    edges, final = led_edges(ctx.folder / "tb_leds.txt")

    def on_grid(time_ns):
        ticks = (time_ns - origin) / tick_ns
        return abs(ticks - round(ticks)) * tick_ns < 5.0, int(round(ticks))

    # LED 0: dark for two ticks at the start of every beat
    falls = [time for time, level in edges[0] if not level and time > 20_000.0]
    rises = [time for time, level in edges[0] if level and time > 20_000.0]
    if not ctx.check(len(falls) >= 2, "LED 0 fell %d times, expected a heartbeat every %.1f us" % (
            len(falls), beat_ns / 1000.0)):
        return
    origin = falls[0]
    for time in falls:
        ok, ticks = on_grid(time)
        ctx.check(ok and ticks % 32 == 0, "LED 0 fell %.3f us after the first heartbeat, not on a beat" % (
            (time - origin) / 1000.0))
    for time in rises:
        ok, ticks = on_grid(time)
        ctx.check(ok and ticks % 32 == 2, "LED 0 rose %.3f us after the first heartbeat, not at tick 2" % (
            (time - origin) / 1000.0))
    ctx.log("LED 0: %d heartbeats %.2f us apart, dark for %.2f us" % (
        len(falls), (falls[1] - falls[0]) / 1000.0, (rises[-1] - falls[-1]) / 1000.0 if rises else 0.0))

    # LED 1: lit in ticks 0 to 7 of every 16 while one link is down
    span = (ctx.window_ns(down["from_window"]) + 5_000.0, ctx.window_ns(down["to_window"]))
    blink = [(time, level) for time, level in edges[1] if span[0] < time < span[1]]
    ctx.check(len(blink) >= 2, "LED 1 changed %d times with superlayer link %s down" % (len(blink), down["link"]))
    for time, level in blink:
        ok, ticks = on_grid(time)
        ctx.check(ok and ticks % 16 == (0 if level else 8), "LED 1 %s at tick %+.3f of the grid" % (
            "rose" if level else "fell", (time - origin) / tick_ns))
    ctx.log("LED 1: %d changes on the 16-tick grid with one link down" % len(blink))

    # LED 2: lit in even ticks while accepts arrive in every tick
    span = (ctx.window_ns(burst[0]) + 3 * tick_ns, ctx.window_ns(burst[-1]))
    blink = [(time, level) for time, level in edges[2] if span[0] < time < span[1]]
    ctx.check(len(blink) >= 8, "LED 2 changed %d times with accepts in every tick" % len(blink))
    for time, level in blink:
        ok, ticks = on_grid(time)
        ctx.check(ok and ticks % 2 == (0 if level else 1), "LED 2 %s at tick %+.3f of the grid" % (
            "rose" if level else "fell", (time - origin) / tick_ns))

    # One accept in a run darkens LED 2 for one tick
    span = (ctx.window_ns(accepts[-1]), ctx.window_ns(stop))
    single = [(time, level) for time, level in edges[2] if span[0] < time < span[1]]
    ctx.check(len(single) == 2 and not single[0][1] and abs(single[1][0] - single[0][0] - tick_ns) < 5.0,
              "LED 2 after one accept: %s, expected dark for one tick" % [
                  ("%.3f us" % (time / 1000.0), level) for time, level in single])
    ctx.check(not final >> 2 & 1, "LED 2 lit after the run stopped")
    ctx.log("LED 2: %d changes on the 2-tick grid with accepts, one dark tick for one accept" % len(blink))

    # LED 3 follows the link-loss flag and the clear
    rises = [time for time, level in edges[3] if level]
    falls = [time for time, level in edges[3] if not level]
    ctx.check(any(ctx.window_ns(down["from_window"]) < time < ctx.window_ns(down["to_window"]) for time in rises),
              "LED 3 not lit by the link loss")
    ctx.check(any(clear_ns < time < clear_ns + 5_000.0 for time in falls), "LED 3 not dark after the clear")
    ctx.check(final >> 3 & 1 == 0, "LED 3 lit at the end")
    ctx.log("LED 3: lit by the link loss, dark after the clear")


SCENARIOS["led_blink"] = led_blink
