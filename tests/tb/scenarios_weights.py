"""Host scenarios for weight loads during a run."""

import json
from pathlib import Path

from ztcard import registers as reg, weights
from ztcard.protocol import BUSY, DONE, Op

from scenarios import WINDOW_CYCLES, HostError, bring_up, load_shadow, read_store

SET_SPANS = [(n * weights.SET_WORDS, weights.SET_WORDS) for n in range(weights.NUM_SETS)]
SET_SPANS.append((weights.TABLE_BASE, weights.STORE_WORDS - weights.TABLE_BASE))
CRC_ADDRESSES = [reg.set_crc(n) for n in range(weights.NUM_SETS)] + [reg.TABLE_CRC]

# Drain and copy, core cycles from the fire
COPY_CYCLES = 13_642

# The commit fires a few core cycles after the run-stop timing frame is
# presented, about 1 us after that frame is on the pins. The host polls
# every microsecond with a round trip of about 2 us on top.
FIRE_SEEN_NS = (0.0, 12_000.0)

STATUS_ARMED = 1
STATUS_FIRED = 2
STATUS_READY = 4
STATUS_CHECKED = 8
STATUS_REFUSED = 16
ALL_SETS = (1 << len(SET_SPANS)) - 1


def changed_sets(old, new):
    return [n for n, (first, count) in enumerate(SET_SPANS) if old[first:first + count] != new[first:first + count]]


def write_sets(ctx, words, sets):
    """Each set from its first word, in order, so that the card can check it."""
    for n in sets:
        first, count = SET_SPANS[n]
        load_shadow(ctx, words[first:first + count], start=first)


def read_crcs(ctx):
    return [answer.data for answer in ctx.run([Op(False, addr) for addr in CRC_ADDRESSES], DONE)]


def check_crcs(ctx, expected, when):
    found = read_crcs(ctx)
    wrong = [n for n in range(len(expected)) if found[n] != expected[n]]
    for n in wrong[:4]:
        ctx.error("%s: CRC 0x%04X reads 0x%08X, expected 0x%08X" % (when, CRC_ADDRESSES[n], found[n], expected[n]))
    if not wrong:
        ctx.log("%s: all 21 CRCs as expected" % when)
    return not wrong


def shadow_files(ctx):
    base = read_store(ctx.folder / "weights.hex")
    shadow = read_store(ctx.folder / "shadow_weights.hex")
    published = [int(line, 16) for line in (ctx.folder / "expect_crc.txt").read_text().split()]
    if published != weights.set_crcs(shadow):
        raise HostError("expect_crc.txt does not hold the CRCs of shadow_weights.hex")
    return base, shadow, published


def window_of(ctx, time_ns):
    return (time_ns - ctx.window_ns(0)) / (WINDOW_CYCLES * ctx.bridge.core_period_ns)


def poll_status(ctx, until, limit_ns, interval_ns=1_000.0):
    """Weight status every interval until until(value) holds, or None after limit_ns."""
    deadline = ctx.now_ns + limit_ns
    while ctx.now_ns < deadline:
        value = ctx.read(reg.WEIGHT_STATUS).data
        if until(value):
            return value
        ctx.sleep_ns(interval_ns)
    return None


def armed_until_stop(ctx, arm_cycle, stop_window):
    """The arm in a run: armed at once, shadow writes refused without effect,
    and the commit held until the run stops."""
    ops = [Op(True, reg.COMMIT, reg.COMMIT_ARM), Op(False, reg.WEIGHT_STATUS),
           Op(True, reg.SHADOW_DATA, 0x12345), Op(False, reg.SHADOW_ADDRESS)]
    answers = ctx.run_at_cycle(arm_cycle, ops, [DONE, DONE, BUSY, DONE])
    ctx.check(answers[1].data == STATUS_ARMED | STATUS_READY | STATUS_CHECKED,
              "weight status 0x%08X right after the arm in a run" % answers[1].data)
    ctx.check(answers[3].data == 0, "shadow address 0x%X after a refused write, expected 0" % answers[3].data)

    reads = 0
    hold_end = ctx.window_ns(stop_window) - 2_000.0
    while ctx.now_ns < hold_end:
        value = ctx.read(reg.WEIGHT_STATUS).data
        reads += 1
        if value & 7 != STATUS_ARMED | STATUS_READY:
            ctx.error("weight status 0x%08X at window %.1f, before the run stop" % (
                value, window_of(ctx, ctx.now_ns)))
            break
        ctx.sleep_ns(2_000.0)
    ctx.log("commit held for %d reads until window %.1f" % (reads, window_of(ctx, ctx.now_ns)))


def copy_at_stop(ctx, stop_window):
    """From the run stop: fired, shadow writes refused and the CRCs cleared
    while the copy runs, then ready again on time."""
    stop_ns = ctx.window_ns(stop_window)
    value = poll_status(ctx, lambda v: v & STATUS_FIRED, stop_ns + FIRE_SEEN_NS[1] - ctx.now_ns)
    if value is None:
        raise HostError("commit not fired %.0f us after the run stop" % (FIRE_SEEN_NS[1] / 1e3))
    fired_ns = ctx.now_ns - stop_ns
    ctx.check(FIRE_SEEN_NS[0] <= fired_ns, "commit fired %.1f us before the run stop" % (-fired_ns / 1e3))
    ctx.check(value & STATUS_READY == 0, "weights still ready in the copy, status 0x%08X" % value)
    ctx.log("commit seen fired %.1f us after the run stop" % (fired_ns / 1e3))

    answers = ctx.run([Op(True, reg.SHADOW_DATA, 0x12345), Op(False, reg.SHADOW_ADDRESS),
                       Op(False, reg.WEIGHT_STATUS)] + [Op(False, addr) for addr in CRC_ADDRESSES],
                      [BUSY] + [DONE] * (2 + len(CRC_ADDRESSES)))
    ctx.check(answers[1].data == 0, "shadow address 0x%X after a refused write in the copy" % answers[1].data)
    ctx.check(answers[2].data & 7 == STATUS_FIRED, "weight status 0x%08X in the copy" % answers[2].data)
    # Set 19 and the tables are broadcast last, so they read 0 through most of the copy
    ctx.check(answers[-2].data == 0 and answers[-1].data == 0,
              "CRCs of set 19 and the tables read 0x%08X and 0x%08X in the copy" % (answers[-2].data, answers[-1].data))

    copy_ns = COPY_CYCLES * ctx.bridge.core_period_ns
    value = poll_status(ctx, lambda v: v & STATUS_READY, stop_ns + copy_ns + FIRE_SEEN_NS[1] - ctx.now_ns)
    if value is None:
        raise HostError("weights not ready %.1f us after the run stop" % ((copy_ns + FIRE_SEEN_NS[1]) / 1e3))
    ready_ns = ctx.now_ns - stop_ns
    ctx.check(ready_ns >= copy_ns, "weights ready %.1f us after the run stop, the copy takes %.1f us" % (
        ready_ns / 1e3, copy_ns / 1e3))
    ctx.check(value & 3 == 0, "weight status 0x%08X after the copy" % value)
    ctx.log("weights ready %.1f us after the run stop, window %.1f" % (ready_ns / 1e3, window_of(ctx, ctx.now_ns)))


def lock_released(ctx, shadow, set_number):
    """A shadow write after the copy is taken again. It writes back the first word of the set, which
    starts a new pass over the set and so clears its check."""
    address = SET_SPANS[set_number][0]
    answers = ctx.run([Op(True, reg.SHADOW_ADDRESS, address), Op(False, reg.SHADOW_DATA),
                       Op(True, reg.SHADOW_ADDRESS, address)], DONE)
    ctx.check(answers[1].data == shadow[address], "shadow word %d reads 0x%05X, loaded 0x%05X" % (
        address, answers[1].data, shadow[address]))
    answers = ctx.run([Op(True, reg.SHADOW_DATA, answers[1].data), Op(True, reg.SHADOW_ADDRESS, 0),
                       Op(False, reg.CHECKED_SETS)], DONE)
    ctx.check(answers[2].data == ALL_SETS & ~(1 << set_number),
              "checked sets 0x%06X after a write to the first word of set %d" % (answers[2].data, set_number))


def weight_switch(ctx):
    """A new set loaded in a run and committed at the run stop, with the CRCs before and after."""
    bring_up(ctx)
    base, shadow, published = shadow_files(ctx)
    sets = changed_sets(base, shadow)
    check_crcs(ctx, weights.set_crcs(base), "after the bring-up")
    stop_window = ctx.case["run_stop_window"]

    for cycle, name, _, _ in ctx.actions:
        ctx.log("%s at stream cycle %d" % (name, cycle))
        if name == "load_shadow":
            ctx.wait_cycle(cycle)
            ctx.card.write_expected_crcs(shadow, sets)
            write_sets(ctx, shadow, sets)
            check_mask(ctx, ALL_SETS, "after the load")
            ctx.log("sets %s written by window %.1f" % (sets, window_of(ctx, ctx.now_ns)))
        elif name == "arm_commit":
            commit_at_stop(ctx, cycle, stop_window, shadow, sets, published)
        else:
            ctx.error("action %s is not part of this scenario" % name)


def check_mask(ctx, expected, when):
    mask = ctx.read(reg.CHECKED_SETS).data
    return ctx.check(mask == expected, "checked sets 0x%06X %s, expected 0x%06X" % (mask, when, expected))


def commit_at_stop(ctx, cycle, stop_window, shadow, sets, published):
    if not ctx.check(ctx.now_ns < ctx.cycle_ns(cycle), "shadow load not done by the arm"):
        return
    armed_until_stop(ctx, cycle, stop_window)
    copy_at_stop(ctx, stop_window)
    check_crcs(ctx, published, "after the copy")
    lock_released(ctx, shadow, sets[0])


def weight_corrupt(ctx):
    """A set that differs from its expected CRC in one bit is refused at the arm, the active weights stay,
    and the set written again commits at the run stop."""
    bring_up(ctx)
    base, shadow, published = shadow_files(ctx)
    sets = changed_sets(base, shadow)
    shadow_path = Path(ctx.case["shadow_weights"])
    corrupt = read_store(shadow_path.with_name(shadow_path.stem + "_corrupt.hex"))
    recorded = json.loads(shadow_path.with_name(shadow_path.stem + "_corrupt.json").read_text())
    if [int(text, 16) for text in recorded["set_crc"]] != published:
        raise HostError("the CRCs recorded with the corrupt image are not those of the shadow image")
    bad = [n for n in range(len(SET_SPANS)) if weights.set_crcs(corrupt)[n] != published[n]]
    before = weights.set_crcs(base)
    check_crcs(ctx, before, "after the bring-up")
    stop_window = ctx.case["run_stop_window"]

    for cycle, name, _, _ in ctx.actions:
        ctx.log("%s at stream cycle %d" % (name, cycle))
        if name == "load_shadow":
            ctx.wait_cycle(cycle)
            ctx.card.write_expected_crcs(shadow, sets)
            write_sets(ctx, corrupt, sets)
            unchecked = sum(1 << n for n in bad)
            check_mask(ctx, ALL_SETS & ~unchecked, "after the corrupt load")
            ctx.log("corrupt sets %s written by window %.1f, set %s wrong" % (
                sets, window_of(ctx, ctx.now_ns), bad))

            answers = ctx.run([Op(True, reg.COMMIT, reg.COMMIT_ARM), Op(False, reg.WEIGHT_STATUS)], [BUSY, DONE])
            ctx.check(answers[1].data == STATUS_READY | STATUS_REFUSED,
                      "weight status 0x%08X after the refused arm" % answers[1].data)
            for _ in range(10):
                ctx.sleep_ns(1_000.0)
                value = ctx.read(reg.WEIGHT_STATUS).data
                if not ctx.check(value == STATUS_READY | STATUS_REFUSED,
                                 "weight status 0x%08X after the refused arm" % value):
                    break
            check_crcs(ctx, before, "after the refused arm")
            ctx.log("arm refused at window %.1f" % window_of(ctx, ctx.now_ns))

            write_sets(ctx, shadow, sets)
            check_mask(ctx, ALL_SETS, "after the load again")
            value = ctx.read(reg.WEIGHT_STATUS).data
            ctx.check(value == STATUS_READY | STATUS_CHECKED | STATUS_REFUSED,
                      "weight status 0x%08X after the load again" % value)
            ctx.log("sets %s written again by window %.1f" % (sets, window_of(ctx, ctx.now_ns)))
        elif name == "arm_commit":
            commit_at_stop(ctx, cycle, stop_window, shadow, sets, published)
        else:
            ctx.error("action %s is not part of this scenario" % name)


SCENARIOS = {"weight_switch": weight_switch, "weight_corrupt": weight_corrupt}
