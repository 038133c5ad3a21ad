"""Command line: python3 -m ztcard --card IP COMMAND ..."""

import argparse
import sys

from . import ZtcardError, registers as reg, weights
from .card import Card
from .protocol import READOUT_PORT, REGISTER_PORT
from .readout import flag_names
from .transport import UdpTransport


def number(text):
    return int(text, 0)


def parser():
    top = argparse.ArgumentParser(prog="python3 -m ztcard", description="Run a z-vertex trigger card.")
    top.add_argument("--card", required=True, metavar="IP", help="IPv4 address or name of the card")
    top.add_argument("--port", type=number, default=REGISTER_PORT, help="register port of the card")
    top.add_argument("--readout-port", type=number, default=READOUT_PORT, help="local port for readout")
    top.add_argument("--timeout", type=float, default=0.5, help="seconds to wait for a reply")
    top.add_argument("--retries", type=int, default=3, help="retransmissions of a request")
    commands = top.add_subparsers(dest="command", required=True)

    command = commands.add_parser("read", help="read COUNT words from ADDR on")
    command.add_argument("addr", type=number)
    command.add_argument("count", type=number, nargs="?", default=1)

    command = commands.add_parser("write", help="write one word")
    command.add_argument("addr", type=number)
    command.add_argument("value", type=number)

    commands.add_parser("status", help="identity, status, weights and links")

    command = commands.add_parser("load-weights", help="load a store image into the shadow store")
    command.add_argument("file")
    command.add_argument("--verify", action="store_true", help="read every word back")

    commands.add_parser("arm", help="arm the commit")
    commands.add_parser("disarm", help="disarm the commit")

    command = commands.add_parser("commit-status", help="weight status and set CRCs")
    command.add_argument("--weights", metavar="FILE", help="check the CRCs against this store image")

    command = commands.add_parser("histograms", help="print the z histograms")
    command.add_argument("--sector", type=number)
    command.add_argument("--clear", action="store_true", help="clear every bin after reading")

    command = commands.add_parser("readout", help="print readout records")
    command.add_argument("--count", type=number, help="stop after this many records")
    command.add_argument("--wait", type=float, default=1.0, help="stop after this many quiet seconds")
    command.add_argument("--enable", metavar="MAC", help="send readout to this host's MAC, IP and port first")

    command = commands.add_parser("mdio-read", help="read a PHY register")
    command.add_argument("phy", type=number)
    command.add_argument("register", type=number)

    command = commands.add_parser("mdio-write", help="write a PHY register")
    command.add_argument("phy", type=number)
    command.add_argument("register", type=number)
    command.add_argument("value", type=number)
    return top


def show(fields):
    return " ".join("%s=%d" % (name, value) for name, value in fields.items())


def status(card):
    identity = card.identity()
    print("identity 0x%08X version 0x%08X" % (identity["identity"], identity["version"]))
    fields = card.status()
    control = fields.pop("control")
    print("status", show(fields))
    print("control", show(control))
    print("weights", show(card.weight_status()))
    links = card.link_status()
    for s, fields in enumerate(links["superlayers"]):
        print("superlayer %d" % s, show(fields))
    print("2d", show(links["2d"]))
    print("timing", show(links["timing"]))


def commit_status(card, path):
    state = card.weight_status()
    print("weights", show(state))
    if path:
        crcs = card.check_crcs(weights.read_model_file(path))
    else:
        crcs = card.set_crcs()
    for n, crc in enumerate(crcs):
        print("%s 0x%08X" % ("tables" if n == reg.NUM_SETS else "set %d" % n, crc))
    if path:
        print("CRCs match %s" % path)


def histograms(card, sector, clear):
    table = card.read_histograms(sector)
    rows = [(sector, table)] if sector is not None else enumerate(table)
    for number, bins in rows:
        print("sector %d: %s" % (number, " ".join(str(count) for count in bins)))
    if clear:
        card.clear_histograms()


def readout(card, transport, count, wait, mac):
    if mac:
        card.enable_readout(mac, transport.local_ip(), transport.readout_port)
    records = card.readout_records(count, wait)
    for record in records:
        if record.gap:
            print("gap of %d datagrams before sequence %d" % (record.gap, record.sequence))
        if record.restart:
            print("sequence restarted at %d" % record.sequence)
        if record.full:
            flags = ["crc" if record.crc_failed else "", "slot" if record.outside_slot else "",
                     "timing" if record.timing_bad else "", "lost" if record.accepts_lost else ""]
            results = " ".join("%s:z=%d,theta=%d%s" % ("valid" if r.valid else "present" if r.present else "empty",
                                                      r.z, r.theta, "," + "+".join(flag_names(r.flags))
                                                      if r.flags else "") for r in record.results)
            print("%d window 0x%04X full %s %s" % (record.sequence, record.window,
                                                   ",".join(f for f in flags if f) or "-", results))
        else:
            kind = "not-available" if record.not_available else "overflow"
            print("%d window 0x%04X %s%s" % (record.sequence, record.window, kind,
                                             " lost" if record.accepts_lost else ""))
    print("%d records" % len(records))
    if card.readout_gaps:
        raise ZtcardError("%d sequence gaps or restarts" % len(card.readout_gaps))


def main(argv=None):
    args = parser().parse_args(argv)
    try:
        transport = UdpTransport(args.card, args.port, args.readout_port if args.command == "readout" else None,
                                 args.timeout, args.retries)
        with transport:
            card = Card(transport)
            if args.command == "read":
                for addr, value in zip(range(args.addr, args.addr + 4 * args.count, 4),
                                       card.read_block(args.addr, args.count)):
                    print("0x%04X 0x%08X" % (addr, value))
            elif args.command == "write":
                card.write(args.addr, args.value)
            elif args.command == "status":
                status(card)
            elif args.command == "load-weights":
                count = len(card.load_model_file(args.file, verify=args.verify))
                print("loaded %d words%s" % (count, ", read back" if args.verify else ""))
            elif args.command == "arm":
                card.arm()
            elif args.command == "disarm":
                card.disarm()
            elif args.command == "commit-status":
                commit_status(card, args.weights)
            elif args.command == "histograms":
                histograms(card, args.sector, args.clear)
            elif args.command == "readout":
                readout(card, transport, args.count, args.wait, args.enable)
            elif args.command == "mdio-read":
                print("0x%04X" % card.mdio_read(args.phy, args.register))
            elif args.command == "mdio-write":
                card.mdio_write(args.phy, args.register, args.value)
    except (ZtcardError, OSError, ValueError) as error:
        print("ztcard: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
