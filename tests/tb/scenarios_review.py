"""Host scenarios of the review cases."""

import scenarios
from scenarios import WINDOW_CYCLES, Op, reg, DONE, ABORTED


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


SCENARIOS = {"review_late_config": late_config}
