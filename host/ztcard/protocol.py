"""Register requests, replies and readout datagrams of the card."""

import struct
from collections import namedtuple

from . import ZtcardError

REGISTER_PORT = 0x5A54
READOUT_PORT = 0x5A55
MAX_OPERATIONS = 183

DONE = 0
BUSY = 1
MISSING = 2
ABORTED = 3

STATUS_NAMES = {DONE: "done", BUSY: "busy", MISSING: "missing", ABORTED: "aborted"}

Op = namedtuple("Op", "write addr data", defaults=(0,))
Answer = namedtuple("Answer", "write status addr data")

_NUMBER = struct.Struct(">I")
_ENTRY = struct.Struct(">BBHI")


class ProtocolError(ZtcardError):
    """A reply or datagram that breaks the host protocol."""


def status_name(status):
    return STATUS_NAMES.get(status, "status %d" % status)


def encode_request(number, ops):
    ops = list(ops)
    if not 0 <= number <= 0xFFFFFFFF:
        raise ValueError("request number 0x%X is not 32 bits" % number)
    if len(ops) > MAX_OPERATIONS:
        raise ValueError("%d operations, a request holds at most %d" % (len(ops), MAX_OPERATIONS))
    parts = [_NUMBER.pack(number)]
    for op in ops:
        if not 0 <= op.addr <= 0xFFFF:
            raise ValueError("address 0x%X is not 16 bits" % op.addr)
        data = op.data if op.write else 0
        if not 0 <= data <= 0xFFFFFFFF:
            raise ValueError("write data 0x%X is not 32 bits" % data)
        parts.append(_ENTRY.pack(1 if op.write else 0, 0, op.addr, data))
    return b"".join(parts)


def decode_request(payload):
    """Inverse of encode_request, for a stand-in of the card."""
    count = _entry_count(payload, "request")
    number = _NUMBER.unpack_from(payload, 0)[0]
    ops = []
    for k in range(count):
        command, _, addr, data = _ENTRY.unpack_from(payload, 4 + 8 * k)
        write = bool(command & 1)
        ops.append(Op(write, addr, data if write else 0))
    return number, ops


def encode_reply(number, answers):
    parts = [_NUMBER.pack(number)]
    for answer in answers:
        parts.append(_ENTRY.pack(1 if answer.write else 0, answer.status, answer.addr, answer.data))
    return b"".join(parts)


def decode_reply(payload):
    count = _entry_count(payload, "reply")
    number = _NUMBER.unpack_from(payload, 0)[0]
    answers = []
    for k in range(count):
        command, status, addr, data = _ENTRY.unpack_from(payload, 4 + 8 * k)
        where = "reply 0x%08X answer %d" % (number, k)
        if command & 0xFE:
            raise ProtocolError("%s: command byte 0x%02X has bits other than bit 0" % (where, command))
        if status > ABORTED:
            raise ProtocolError("%s: status %d" % (where, status))
        write = bool(command & 1)
        if data and (write or status != DONE):
            raise ProtocolError("%s: data 0x%08X with %s %s" % (
                where, data, "write" if write else "read", status_name(status)))
        answers.append(Answer(write, status, addr, data))
    return number, answers


def match_reply(number, ops, payload):
    """Decode a reply and check that it answers exactly these operations."""
    got, answers = decode_reply(payload)
    if got != number:
        raise ProtocolError("reply number 0x%08X, request 0x%08X" % (got, number))
    ops = list(ops)
    if len(answers) != len(ops):
        raise ProtocolError("reply 0x%08X has %d answers for %d operations" % (number, len(answers), len(ops)))
    for k, (op, answer) in enumerate(zip(ops, answers)):
        if bool(op.write) != answer.write or op.addr != answer.addr:
            raise ProtocolError("reply 0x%08X answer %d is %s 0x%04X, request %s 0x%04X" % (
                number, k, "write" if answer.write else "read", answer.addr,
                "write" if op.write else "read", op.addr))
    return answers


def decode_readout(payload):
    if len(payload) < 8 or len(payload) % 4:
        raise ProtocolError("readout datagram of %d bytes, expected a sequence number and whole words" % len(payload))
    sequence = _NUMBER.unpack_from(payload, 0)[0]
    words = list(struct.unpack(">%dI" % (len(payload) // 4 - 1), payload[4:]))
    return sequence, words


def encode_readout(sequence, words):
    return _NUMBER.pack(sequence & 0xFFFFFFFF) + struct.pack(">%dI" % len(words), *words)


def _entry_count(payload, kind):
    if len(payload) < 4 or (len(payload) - 4) % 8:
        raise ProtocolError("%s of %d bytes, expected 4 + 8n" % (kind, len(payload)))
    count = (len(payload) - 4) // 8
    if count > MAX_OPERATIONS:
        raise ProtocolError("%s with %d entries, at most %d" % (kind, count, MAX_OPERATIONS))
    return count
