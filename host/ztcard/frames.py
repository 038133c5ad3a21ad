"""Ethernet II, IPv4, UDP and ARP frames as they are on the wire after the SFD."""

import struct
import zlib

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
PROTOCOL_UDP = 17
BROADCAST = b"\xff" * 6

HEADER = 14
MIN_FRAME = 64
MAX_FRAME = 1518
MIN_DATA = MIN_FRAME - 4


# Addresses

def mac_bytes(mac):
    if isinstance(mac, (bytes, bytearray)):
        value = bytes(mac)
    elif isinstance(mac, int):
        value = mac.to_bytes(6, "big")
    else:
        value = bytes(int(part, 16) for part in mac.replace("-", ":").split(":"))
    if len(value) != 6:
        raise ValueError("MAC address %r is not 6 bytes" % (mac,))
    return value


def ip_bytes(ip):
    if isinstance(ip, (bytes, bytearray)):
        value = bytes(ip)
    elif isinstance(ip, int):
        value = ip.to_bytes(4, "big")
    else:
        value = bytes(int(part) for part in ip.split("."))
    if len(value) != 4:
        raise ValueError("IPv4 address %r is not 4 bytes" % (ip,))
    return value


def mac_text(mac):
    return ":".join("%02x" % byte for byte in mac_bytes(mac))


def ip_text(ip):
    return ".".join(str(byte) for byte in ip_bytes(ip))


# Checksums

def fcs(data):
    """CRC-32 of IEEE 802.3 as an integer. It goes on the wire least significant byte first."""
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def add_fcs(data):
    return bytes(data) + struct.pack("<I", fcs(data))


def ones_complement_sum(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = sum(struct.unpack(">%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ip_checksum(header):
    """Checksum to put in a header whose checksum field is zero."""
    return ~ones_complement_sum(header) & 0xFFFF


def udp_checksum(src_ip, dst_ip, segment):
    pseudo = ip_bytes(src_ip) + ip_bytes(dst_ip) + struct.pack(">BBH", 0, PROTOCOL_UDP, len(segment))
    value = ~ones_complement_sum(pseudo + bytes(segment)) & 0xFFFF
    # Zero means "no checksum", so a computed zero is sent as all ones
    return value or 0xFFFF


# Builders

def ethernet_frame(dst_mac, src_mac, ethertype, body, fcs=True):
    data = mac_bytes(dst_mac) + mac_bytes(src_mac) + struct.pack(">H", ethertype) + bytes(body)
    if len(data) < MIN_DATA:
        data += bytes(MIN_DATA - len(data))
    return add_fcs(data) if fcs else data


def ipv4_header(src_ip, dst_ip, payload_length, protocol=PROTOCOL_UDP, ident=0, ttl=64, dont_fragment=True):
    header = bytearray(struct.pack(
        ">BBHHHBBH4s4s", 0x45, 0, 20 + payload_length, ident & 0xFFFF, 0x4000 if dont_fragment else 0,
        ttl, protocol, 0, ip_bytes(src_ip), ip_bytes(dst_ip)))
    header[10:12] = struct.pack(">H", ip_checksum(header))
    return bytes(header)


def udp_frame(src_mac, dst_mac, src_ip, dst_ip, src_port, dst_port, payload, fcs=True,
              ident=0, checksum=True, ttl=64):
    segment = bytearray(struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0) + bytes(payload))
    if checksum:
        segment[6:8] = struct.pack(">H", udp_checksum(src_ip, dst_ip, segment))
    packet = ipv4_header(src_ip, dst_ip, len(segment), ident=ident, ttl=ttl) + bytes(segment)
    return ethernet_frame(dst_mac, src_mac, ETHERTYPE_IPV4, packet, fcs)


def _arp(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, operation, mac_bytes(sender_mac),
                       ip_bytes(sender_ip), mac_bytes(target_mac), ip_bytes(target_ip))


def arp_request(src_mac, src_ip, target_ip, fcs=True):
    body = _arp(1, src_mac, src_ip, bytes(6), target_ip)
    return ethernet_frame(BROADCAST, src_mac, ETHERTYPE_ARP, body, fcs)


def arp_reply(src_mac, src_ip, dst_mac, dst_ip, fcs=True):
    body = _arp(2, src_mac, src_ip, dst_mac, dst_ip)
    return ethernet_frame(dst_mac, src_mac, ETHERTYPE_ARP, body, fcs)


# Parsing

class ParsedFrame:
    """Fields of one frame. Every field that the frame does not reach is None."""

    FIELDS = ("dst_mac", "src_mac", "ethertype", "arp_op", "sender_mac", "sender_ip", "target_mac",
              "target_ip", "ip_version", "ip_header_length", "ip_total_length", "ip_ident",
              "dont_fragment", "more_fragments", "fragment_offset", "ttl", "ip_protocol",
              "ip_checksum", "ip_checksum_ok", "src_ip", "dst_ip", "src_port", "dst_port",
              "udp_length", "udp_checksum", "udp_checksum_ok")

    def __init__(self, frame, has_fcs):
        self.frame = bytes(frame)
        self.length = len(frame)
        self.fcs_ok = None
        self.kind = "malformed"
        self.payload = b""
        self.errors = []
        for name in self.FIELDS:
            setattr(self, name, None)
        self.data = self.frame
        if has_fcs:
            if len(frame) >= 4:
                self.data = self.frame[:-4]
                self.fcs_ok = struct.unpack("<I", self.frame[-4:])[0] == fcs(self.data)
            else:
                self.fcs_ok = False
            if not self.fcs_ok:
                self.errors.append("bad FCS")
            if not MIN_FRAME <= len(frame) <= MAX_FRAME:
                self.errors.append("length %d outside %d to %d" % (len(frame), MIN_FRAME, MAX_FRAME))

    @property
    def ok(self):
        return not self.errors

    def __repr__(self):
        fields = ", ".join("%s=%r" % (name, getattr(self, name)) for name in ("kind", "src_ip", "dst_ip",
                                                                            "src_port", "dst_port", "arp_op")
                           if getattr(self, name) is not None)
        return "ParsedFrame(%d bytes, %s, errors=%r)" % (self.length, fields, self.errors)


def parse_frame(frame, fcs=True):
    """Parse a frame without ever raising. Problems go into .errors and .kind."""
    parsed = ParsedFrame(frame, fcs)
    data = parsed.data
    if len(data) < HEADER:
        parsed.kind = "runt"
        parsed.errors.append("no Ethernet header")
        return parsed
    parsed.dst_mac = data[0:6]
    parsed.src_mac = data[6:12]
    parsed.ethertype = struct.unpack_from(">H", data, 12)[0]
    if parsed.ethertype == ETHERTYPE_ARP:
        _parse_arp(parsed, data[HEADER:])
    elif parsed.ethertype == ETHERTYPE_IPV4:
        _parse_ipv4(parsed, data[HEADER:])
    else:
        parsed.kind = "other"
        parsed.payload = data[HEADER:]
    return parsed


def _parse_arp(parsed, body):
    if len(body) < 28:
        parsed.errors.append("ARP body of %d bytes" % len(body))
        return
    htype, ptype, hlen, plen, operation, sender_mac, sender_ip, target_mac, target_ip = struct.unpack_from(
        ">HHBBH6s4s6s4s", body)
    if (htype, ptype, hlen, plen) != (1, ETHERTYPE_IPV4, 6, 4):
        parsed.errors.append("ARP for hardware %d, protocol 0x%04X" % (htype, ptype))
        return
    parsed.kind = "arp"
    parsed.arp_op = operation
    parsed.sender_mac, parsed.sender_ip = sender_mac, sender_ip
    parsed.target_mac, parsed.target_ip = target_mac, target_ip


def _parse_ipv4(parsed, packet):
    if len(packet) < 20:
        parsed.errors.append("IPv4 header cut at %d bytes" % len(packet))
        return
    (version_ihl, _, total_length, ident, flags_offset, ttl, protocol, checksum, src_ip,
     dst_ip) = struct.unpack_from(">BBHHHBBH4s4s", packet)
    parsed.ip_version = version_ihl >> 4
    parsed.ip_header_length = 4 * (version_ihl & 0xF)
    parsed.ip_total_length = total_length
    parsed.ip_ident = ident
    parsed.dont_fragment = bool(flags_offset & 0x4000)
    parsed.more_fragments = bool(flags_offset & 0x2000)
    parsed.fragment_offset = flags_offset & 0x1FFF
    parsed.ttl = ttl
    parsed.ip_protocol = protocol
    parsed.ip_checksum = checksum
    parsed.src_ip, parsed.dst_ip = src_ip, dst_ip
    header_length = parsed.ip_header_length
    if parsed.ip_version != 4 or header_length < 20 or len(packet) < header_length:
        parsed.errors.append("IPv4 version %d, header of %d bytes" % (parsed.ip_version, header_length))
        return
    parsed.ip_checksum_ok = ones_complement_sum(packet[:header_length]) == 0xFFFF
    if not parsed.ip_checksum_ok:
        parsed.errors.append("bad IPv4 header checksum")
    if parsed.more_fragments or parsed.fragment_offset:
        parsed.errors.append("fragment")
    if total_length < header_length or total_length > len(packet):
        parsed.errors.append("IPv4 total length %d in %d bytes" % (total_length, len(packet)))
        total_length = len(packet)
    if protocol != PROTOCOL_UDP:
        parsed.kind = "ipv4"
        parsed.payload = packet[header_length:total_length]
        return
    segment = packet[header_length:total_length]
    if len(segment) < 8:
        parsed.errors.append("UDP header cut at %d bytes" % len(segment))
        return
    parsed.kind = "udp"
    parsed.src_port, parsed.dst_port, parsed.udp_length, parsed.udp_checksum = struct.unpack_from(">HHHH", segment)
    if parsed.udp_length != len(segment):
        parsed.errors.append("UDP length %d in an IPv4 payload of %d bytes" % (parsed.udp_length, len(segment)))
    end = min(max(parsed.udp_length, 8), len(segment))
    parsed.payload = segment[8:end]
    if parsed.udp_checksum and parsed.udp_length == len(segment):
        check = bytearray(segment[:end])
        pseudo = src_ip + dst_ip + struct.pack(">BBH", 0, PROTOCOL_UDP, len(check))
        parsed.udp_checksum_ok = ones_complement_sum(pseudo + bytes(check)) == 0xFFFF
        if not parsed.udp_checksum_ok:
            parsed.errors.append("bad UDP checksum")


# Broken frames for error tests. Each takes a good frame with its FCS and
# returns one with a fresh FCS, so that only the named fault is present.

def _edit(frame, edit):
    data = bytearray(frame[:-4])
    edit(data)
    return add_fcs(data)


def _refresh_checksums(data, udp=True):
    data[24:26] = b"\x00\x00"
    data[24:26] = struct.pack(">H", ip_checksum(data[14:34]))
    if udp and data[23] == PROTOCOL_UDP and data[40:42] != b"\x00\x00":
        length = struct.unpack_from(">H", data, 38)[0]
        segment = bytearray(data[34:34 + length])
        segment[6:8] = b"\x00\x00"
        data[40:42] = struct.pack(">H", udp_checksum(bytes(data[26:30]), bytes(data[30:34]), segment))


def bad_fcs(frame):
    broken = bytearray(frame)
    broken[-1] ^= 0x01
    return bytes(broken)


def runt(frame, length=60):
    """The first bytes of the frame and a good FCS, length bytes in all."""
    return add_fcs(frame[:length - 4])


def wrong_mac(frame, mac="02:00:00:00:00:99"):
    def edit(data):
        data[0:6] = mac_bytes(mac)
    return _edit(frame, edit)


def wrong_ip(frame, ip="192.168.1.99"):
    def edit(data):
        data[30:34] = ip_bytes(ip)
        _refresh_checksums(data)
    return _edit(frame, edit)


def wrong_port(frame, port=0x5A56):
    def edit(data):
        data[36:38] = struct.pack(">H", port)
        _refresh_checksums(data)
    return _edit(frame, edit)


def bad_ip_checksum(frame):
    def edit(data):
        data[24] ^= 0x01
    return _edit(frame, edit)


def bad_udp_checksum(frame):
    def edit(data):
        checksum = struct.unpack_from(">H", data, 40)[0]
        data[40:42] = struct.pack(">H", (checksum ^ 0x0100) or 0x0100)
    return _edit(frame, edit)


def bad_length(frame, delta=-8):
    """IPv4 total length changed by delta, header checksum still good."""
    def edit(data):
        total = struct.unpack_from(">H", data, 16)[0]
        data[16:18] = struct.pack(">H", (total + delta) & 0xFFFF)
        _refresh_checksums(data, udp=False)
    return _edit(frame, edit)


def fragment(frame, more_fragments=True, offset=0):
    def edit(data):
        data[20:22] = struct.pack(">H", (0x2000 if more_fragments else 0) | (offset & 0x1FFF))
        _refresh_checksums(data, udp=False)
    return _edit(frame, edit)
