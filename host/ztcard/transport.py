"""Transports for register requests and readout datagrams."""

import collections
import socket
import struct
import time

from . import ZtcardError, frames
from .protocol import READOUT_PORT, REGISTER_PORT, ProtocolError


class TransportError(ZtcardError):
    """The card could not be reached."""


class ReplyTimeout(TransportError):
    pass


def _reply_number(payload):
    return struct.unpack_from(">I", payload)[0] if len(payload) >= 4 else None


def _check_request(payload):
    if len(payload) < 4:
        raise ValueError("a request starts with its 4-byte number")
    return _reply_number(payload)


class UdpTransport:
    """Register requests and readout over ordinary UDP sockets."""

    def __init__(self, card_ip, port=REGISTER_PORT, readout_port=READOUT_PORT, timeout=0.5, retries=3,
                 bind_ip=""):
        self.card_ip = socket.gethostbyname(card_ip)
        self.port = port
        self.timeout = timeout
        self.retries = retries
        self.retransmissions = 0
        self.stale_replies = 0
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind((bind_ip, 0))
        self.readout_socket = None
        if readout_port is not None:
            self.readout_socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            self.readout_socket.bind((bind_ip, readout_port))

    @property
    def readout_port(self):
        return self.readout_socket.getsockname()[1] if self.readout_socket else None

    def local_ip(self):
        """Address of this host on the route to the card."""
        probe = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        try:
            probe.connect((self.card_ip, self.port))
            return probe.getsockname()[0]
        finally:
            probe.close()

    def transact(self, payload):
        number = _check_request(payload)
        for attempt in range(self.retries + 1):
            if attempt:
                self.retransmissions += 1
            self.socket.sendto(payload, (self.card_ip, self.port))
            deadline = time.monotonic() + self.timeout
            while True:
                remaining = deadline - time.monotonic()
                if remaining <= 0:
                    break
                self.socket.settimeout(remaining)
                try:
                    reply, source = self.socket.recvfrom(2048)
                except socket.timeout:
                    break
                if source != (self.card_ip, self.port):
                    continue
                if _reply_number(reply) != number:
                    self.stale_replies += 1
                    continue
                return reply
        raise ReplyTimeout("no reply to request 0x%08X from %s:%d after %d attempts" % (
            number, self.card_ip, self.port, self.retries + 1))

    def receive_readout(self, timeout):
        if self.readout_socket is None:
            raise TransportError("this transport has no readout port")
        deadline = time.monotonic() + timeout
        while True:
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                return None
            self.readout_socket.settimeout(remaining)
            try:
                payload, source = self.readout_socket.recvfrom(2048)
            except socket.timeout:
                return None
            if source[0] == self.card_ip:
                return payload

    def resolve(self):
        """The card's MAC address from the kernel's neighbour table, or None."""
        try:
            with open("/proc/net/arp") as table:
                for line in table.read().splitlines()[1:]:
                    parts = line.split()
                    if len(parts) >= 4 and parts[0] == self.card_ip and parts[3] != "00:00:00:00:00:00":
                        return frames.mac_bytes(parts[3])
        except OSError:
            pass
        return None

    def now(self):
        return time.monotonic()

    def sleep(self, seconds):
        time.sleep(seconds)

    def close(self):
        self.socket.close()
        if self.readout_socket:
            self.readout_socket.close()

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()


LogEntry = collections.namedtuple("LogEntry", "direction time_ns frame parsed")


class FrameTransport:
    """Register requests and readout as raw Ethernet frames, for a simulated card.

    send_frame(frame) puts one frame on the wire and receive_frame(timeout_ns)
    returns the next frame from the card or None. Time-outs are in simulated ns.
    """

    def __init__(self, send_frame, receive_frame, host_mac, host_ip, card_mac, card_ip, host_port=0xC000,
                 card_port=REGISTER_PORT, readout_port=READOUT_PORT, timeout_ns=2_000_000, retries=3,
                 now_ns=None):
        self.send_frame = send_frame
        self.receive_frame = receive_frame
        self.host_mac = frames.mac_bytes(host_mac)
        self.host_ip = frames.ip_bytes(host_ip)
        self.card_mac = frames.mac_bytes(card_mac) if card_mac is not None else None
        self.card_ip = frames.ip_bytes(card_ip)
        self.host_port = host_port
        self.card_port = card_port
        self.readout_port = readout_port
        self.timeout_ns = timeout_ns
        self.retries = retries
        self.now_ns = now_ns
        self.log = []
        self.readout = collections.deque()
        self.ident = 0
        self.retransmissions = 0
        self.stale_replies = 0
        self._elapsed_ns = 0

    # Time. Without now_ns the transport counts the waits that ended empty and
    # the wire time of every frame, which never runs ahead of simulated time.
    def now(self):
        return (self.now_ns() if self.now_ns else self._elapsed_ns) * 1e-9

    def _time(self):
        return self.now_ns() if self.now_ns else self._elapsed_ns

    @staticmethod
    def _wire_ns(frame):
        return 8 * (len(frame) + 20)

    def send(self, frame):
        """Send any frame, broken ones too, and log it."""
        self.log.append(LogEntry("tx", self._time(), bytes(frame), frames.parse_frame(frame)))
        self._elapsed_ns += self._wire_ns(frame)
        self.send_frame(bytes(frame))

    def _receive(self, timeout_ns):
        frame = self.receive_frame(max(int(timeout_ns), 0))
        if frame is None:
            self._elapsed_ns += max(int(timeout_ns), 0)
            return None
        frame = bytes(frame)
        self._elapsed_ns += self._wire_ns(frame)
        parsed = frames.parse_frame(frame)
        self.log.append(LogEntry("rx", self._time(), frame, parsed))
        return parsed

    def _is_from_card(self, parsed, port):
        return (parsed.kind == "udp" and parsed.ok and parsed.src_ip == self.card_ip and parsed.src_port == port)

    def _dispatch(self, parsed):
        """Queue a readout datagram. Returns True when the frame was one."""
        if self._is_from_card(parsed, self.readout_port):
            self.readout.append(parsed.payload)
            return True
        return False

    def _wait(self, timeout_ns, accept):
        """Frames until accept(parsed) is true or the time is up, readout queued on the way."""
        start = self._time()
        while True:
            remaining = timeout_ns - (self._time() - start)
            if remaining <= 0:
                return None
            parsed = self._receive(remaining)
            if parsed is None:
                return None
            if self._dispatch(parsed):
                continue
            if accept(parsed):
                return parsed

    def request_frame(self, payload):
        if self.card_mac is None:
            self.resolve()
        frame = frames.udp_frame(self.host_mac, self.card_mac, self.host_ip, self.card_ip, self.host_port,
                                 self.card_port, payload, ident=self.ident)
        self.ident = (self.ident + 1) & 0xFFFF
        return frame

    def transact(self, payload):
        number = _check_request(payload)
        frame = self.request_frame(payload)

        def is_reply(parsed):
            if not (self._is_from_card(parsed, self.card_port) and parsed.dst_port == self.host_port):
                return False
            if _reply_number(parsed.payload) != number:
                self.stale_replies += 1
                return False
            return True

        for attempt in range(self.retries + 1):
            if attempt:
                self.retransmissions += 1
            self.send(frame)
            parsed = self._wait(self.timeout_ns, is_reply)
            if parsed is not None:
                if parsed.dst_mac != self.host_mac or parsed.dst_ip != self.host_ip:
                    raise ProtocolError("reply 0x%08X sent to %s, %s" % (
                        number, frames.mac_text(parsed.dst_mac), frames.ip_text(parsed.dst_ip)))
                return parsed.payload
        raise ReplyTimeout("no reply to request 0x%08X after %d attempts of %d ns" % (
            number, self.retries + 1, self.timeout_ns))

    def receive_readout(self, timeout):
        """Next readout payload, waiting up to timeout seconds of simulated time."""
        start = self._time()
        while not self.readout:
            remaining = timeout * 1e9 - (self._time() - start)
            if remaining <= 0:
                return None
            parsed = self._receive(remaining)
            if parsed is None:
                return None
            self._dispatch(parsed)
        return self.readout.popleft()

    def resolve(self):
        frame = frames.arp_request(self.host_mac, self.host_ip, self.card_ip)

        def is_answer(parsed):
            return (parsed.kind == "arp" and parsed.ok and parsed.arp_op == 2 and parsed.sender_ip == self.card_ip
                    and parsed.target_ip == self.host_ip)

        for _ in range(self.retries + 1):
            self.send(frame)
            parsed = self._wait(self.timeout_ns, is_answer)
            if parsed is not None:
                self.card_mac = parsed.sender_mac
                return self.card_mac
        raise ReplyTimeout("no ARP reply for %s" % frames.ip_text(self.card_ip))

    def sleep(self, seconds):
        """Let simulated time pass, queueing any readout that arrives."""
        self._wait(seconds * 1e9, lambda parsed: False)
