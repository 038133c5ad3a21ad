"""Host scenarios of the review cases."""

import struct

import scenarios
from scenarios import WINDOW_CYCLES, Op, reg, DONE, ABORTED, frames, match_reply


def late_config(ctx):
    """Bring-up, then the case's link reset, with the configuration written
    back only once the timing link has relocked and the grid is set again,
    as after a link reset that the host did not start. The grid must keep
    its phase, so no phase error may follow the rewrite."""
    scenarios.bring_up(ctx)
    before = ctx.read(reg.GRID_WINDOW).data
    ctx.log("before the reset: grid margin %d bits" % (ctx.read(reg.GRID_STATUS).data >> 22 & 0x7F))

    cycle, name, windows, active = ctx.actions[0]
    ctx.check(name == "link_reset", "first action is %s, expected link_reset" % name)
    ctx.run_at_cycle(cycle, [Op(True, reg.CONTROL, reg.CONTROL_LINK_RESET)], DONE)
    ctx.run_at_cycle(cycle + windows * WINDOW_CYCLES, [Op(True, reg.CONTROL, 0)], DONE)

    # Grid set again, the centring offset still at its reset value
    ctx.sleep_ns(2_000.0)
    grid = scenarios.wait_grid_set(ctx)
    centre = ctx.read(reg.CENTRING).data
    ctx.log("grid set again at %.1f us with centring offset %d" % (ctx.now_ns / 1000.0, centre))

    # Host restores the words and the weights
    status = ABORTED
    tries = 0
    while status == ABORTED and tries < 20:
        status = ctx.write(reg.QUADRANT, ctx.quadrant, None).status
        tries += 1
    scenarios.write_config(ctx)
    scenarios.arm_commit(ctx, None, active, float("inf"))

    # Later timing frames check the phase against the restored offset
    ctx.sleep_ns(20_000.0)
    grid = ctx.read(reg.GRID_STATUS).data
    phase_errors = ctx.read(reg.TIMING_ERRORS).data >> 16
    after = ctx.read(reg.GRID_WINDOW).data
    ctx.log("after the rewrite: margin %d bits, phase errors %d, phase mismatch %d, grid phase %d then %d" % (
        grid >> 22 & 0x7F, phase_errors, grid >> 3 & 1, before >> 16 & 0x1F, after >> 16 & 0x1F))
    ctx.check(phase_errors == 0 and grid >> 3 & 1 == 0,
              "%d phase errors after the configuration was restored, grid set with centring offset %d" % (
                  phase_errors, centre))


def send_request(ctx, number, ops):
    frame = ctx.transport.request_frame(scenarios.encode_request(number, ops))
    ctx.transport.send(frame)
    return frame


def wait_reply(ctx, number, ops, limit_ns=100_000.0):
    """Answers of request `number`, or None. Replies to other numbers are dropped."""
    deadline = ctx.now_ns + limit_ns
    while ctx.now_ns < deadline:
        frame = ctx.bridge.receive_frame(max(deadline - ctx.now_ns, 1.0))
        if frame is None:
            return None
        parsed = frames.parse_frame(frame)
        if parsed.kind != "udp" or not parsed.ok or parsed.src_port != ctx.transport.card_port:
            continue
        if len(parsed.payload) >= 4 and struct.unpack_from(">I", parsed.payload)[0] == number:
            return match_reply(number, ops, parsed.payload)
    return None


def reply_store(ctx):
    """Two requests in flight with one reply lost. A shadow data write moves
    the shadow address on by one, so it shows how often its request ran.
    The host retransmits A after B has been answered and C sent, with A and
    C the two requests in flight."""
    scenarios.bring_up(ctx)
    ctx.write(reg.SHADOW_ADDRESS, 100)

    write = [Op(True, reg.SHADOW_DATA, 0x00123)]
    read = [Op(False, reg.SCRATCH)]
    a, b, c = ctx.card.next_number(), ctx.card.next_number(), ctx.card.next_number()

    # A and B in flight, the reply to A lost on the line
    frame_a = send_request(ctx, a, write)
    send_request(ctx, b, read)
    ctx.check(wait_reply(ctx, b, read) is not None, "no reply to B")

    # C takes the free place, then A is sent again
    send_request(ctx, c, read)
    ctx.check(wait_reply(ctx, c, read) is not None, "no reply to C")
    ctx.transport.send(frame_a)
    ctx.check(wait_reply(ctx, a, write) is not None, "no reply to the retransmitted A")

    address = ctx.read(reg.SHADOW_ADDRESS).data
    ctx.log("shadow address %d after one write request sent twice, expected 101" % address)
    ctx.check(address == 101, "retransmitted request ran again, shadow address %d, expected 101" % address)
    ctx.write(reg.SHADOW_ADDRESS, 0)


SCENARIOS = {"review_late_config": late_config, "review_reply_store": reply_store}
