"""Python end of the co-simulation bridge to tb_card."""

import collections
import socket


class BridgeError(Exception):
    """The testbench went away or answered something unexpected."""


Received = collections.namedtuple("Received", "time_ns frame")


class Bridge:
    """One line a command, one line a reply. Simulated time moves only inside advance()."""

    def __init__(self, fd):
        self.socket = socket.socket(fileno=fd)
        self.reader = self.socket.makefile("rb")
        self.now_ps = 0
        self.received = collections.deque()
        self.log = []
        self.commands = 0
        self.finished = False
        fields = self._command("info")
        self.stream_start_ns = float(fields[2])
        self.core_period_ns = float(fields[3])

    def _line(self):
        line = self.reader.readline()
        if not line:
            raise BridgeError("testbench closed the bridge at %.1f ns" % self.now_ns)
        return line.decode().rstrip("\n")

    def _command(self, text):
        if self.finished:
            raise BridgeError("bridge already ended")
        self.commands += 1
        try:
            self.socket.sendall(text.encode() + b"\n")
        except OSError as error:
            raise BridgeError("testbench gone: %s" % error) from None
        fields = self._line().split()
        if not fields or fields[0] not in ("ok", "frames"):
            raise BridgeError("testbench answered '%s' to '%s'" % (" ".join(fields), text[:40]))
        if fields[0] == "ok":
            self.now_ps = int(fields[1])
        return fields

    @property
    def now_ns(self):
        return self.now_ps / 1000.0

    def cycle_ns(self, cycle):
        """Start of stream cycle `cycle` on the links, in ns."""
        return self.stream_start_ns + cycle * self.core_period_ns

    # Time

    def advance(self, ns, until_frame=False):
        """Let ns of simulated time pass, or less when a frame arrives and until_frame is set."""
        ps = max(int(round(ns * 1000.0)), 0)
        fields = self._command("advance %d %d" % (ps, 1 if until_frame else 0))
        if int(fields[2]):
            self._fetch()

    def advance_to(self, time_ns):
        if time_ns > self.now_ns:
            self.advance(time_ns - self.now_ns)

    # PHY

    def send_frame(self, frame):
        """Bytes after the start frame delimiter, FCS included. The PHY adds preamble and gap."""
        frame = bytes(frame)
        self._command("send " + frame.hex())
        self.log.append(("to card", self.now_ns, frame))

    def _fetch(self):
        count = int(self._command("frames")[1])
        for _ in range(count):
            time_ps, _, text = self._line().partition(" ")
            frame = bytes.fromhex(text)
            self.received.append(Received(int(time_ps) / 1000.0, frame))
            self.log.append(("from card", int(time_ps) / 1000.0, frame))

    def receive_frame(self, timeout_ns):
        """The next frame the card sent, or None after timeout_ns of simulated time."""
        if not self.received and timeout_ns > 0:
            self.advance(timeout_ns, until_frame=True)
        return self.received.popleft().frame if self.received else None

    def set_ppm(self, ppm):
        """Offset of the PHY's receive clock oscillator."""
        self._command("ppm %.6f" % ppm)

    def set_interrupt(self, asserted):
        self._command("interrupt %d" % (1 if asserted else 0))

    def phy_register(self, number):
        """A register of the MDIO model, and its read and write counts."""
        fields = self._command("phy %d" % number)
        return int(fields[2]), int(fields[3]), int(fields[4])

    def pins(self):
        fields = self._command("pins")
        return {"led": int(fields[2]), "led_changes": int(fields[3]), "phy_reset_n": int(fields[4]),
                "line_errors": int(fields[5])}

    def end(self, passed, message):
        """Hand the host's verdict to the testbench, which then runs on alone."""
        text = " ".join(message.split()) or "-"
        self._command("end %s %s" % ("pass" if passed else "fail", text))
        self.finished = True
