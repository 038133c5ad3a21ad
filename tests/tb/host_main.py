"""Python host of tb_card: runs one scenario through the PHY and hands its verdict to the testbench."""

import argparse
import json
import sys
import traceback
from pathlib import Path

from cosim import Bridge, BridgeError
from ztcard import frames, registers
from ztcard.card import Card
from ztcard.transport import FrameTransport

import scenarios


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bridge-fd", type=int, required=True)
    parser.add_argument("--dir", type=Path, required=True, help="case folder written by run_tb.py")
    parser.add_argument("--cycles", type=int, required=True, help="length of the link streams")
    parser.add_argument("--scenario", default="actions", choices=sorted(scenarios.SCENARIOS))
    args = parser.parse_args()

    case = json.loads((args.dir / "case.json").read_text())
    bridge = Bridge(args.bridge_fd)
    transport = FrameTransport(bridge.send_frame, bridge.receive_frame, scenarios.HOST_MAC, scenarios.HOST_IP,
                               None, registers.CARD_IP_RESET, timeout_ns=200_000, retries=3,
                               now_ns=lambda: bridge.now_ns)
    card = Card(transport, first_number=0x100)
    ctx = scenarios.Context(bridge, transport, card, case, args.dir, args.cycles)

    try:
        scenarios.SCENARIOS[args.scenario](ctx)
    except BridgeError as error:
        ctx.errors.append("bridge: %s" % error)
        print("HOST ERROR: bridge: %s" % error, flush=True)
    except Exception as error:
        ctx.errors.append("%s: %s" % (type(error).__name__, error))
        print("HOST ERROR: %s at %.1f us" % (error, bridge.now_ns / 1000.0), flush=True)
        traceback.print_exc(file=sys.stdout)

    # Every frame from the card must be whole, unless the scenario cut one on purpose
    broken = [(time_ns, frames.parse_frame(frame)) for direction, time_ns, frame in bridge.log
              if direction == "from card"]
    broken = [(time_ns, parsed) for time_ns, parsed in broken if not parsed.fcs_ok or not parsed.ok]
    if len(broken) > ctx.broken_frames_allowed:
        for time_ns, parsed in broken[:3]:
            print("HOST ERROR: frame from the card at %.1f us: %s" % (time_ns / 1000.0, "; ".join(parsed.errors)),
                  flush=True)
        ctx.errors.append("%d broken frames from the card" % len(broken))

    sent = sum(1 for entry in bridge.log if entry[0] == "to card")
    message = "%s, %d errors, %d frames sent, %d received, %d retransmissions, %d bridge commands" % (
        args.scenario, len(ctx.errors), sent, len(bridge.log) - sent, transport.retransmissions, bridge.commands)
    passed = not ctx.errors
    if not bridge.finished:
        try:
            bridge.end(passed, message)
        except BridgeError as error:
            passed = False
            print("HOST ERROR: verdict not delivered: %s" % error, flush=True)
    print("HOST VERDICT %s %s" % ("PASS" if passed else "FAIL", message), flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
