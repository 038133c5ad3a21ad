#!/usr/bin/env python3
"""Plant one fault at a time in a copy of ztcard and require the host tests to catch each."""
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
TESTS = os.path.join(ROOT, "tests", "unit", "host")

# File, text replaced, replacement, test modules that must fail
FAULTS = [
    ("protocol.py", "parts.append(_ENTRY.pack(1 if op.write else 0, 0, op.addr, data))",
     "parts.append(_ENTRY.pack(0, 0, op.addr, data))", ["test_protocol"]),
    ("protocol.py", "if data and (write or status != DONE):", "if data and write:", ["test_protocol"]),
    ("protocol.py", "    if got != number:\n", "    if False:\n", ["test_protocol"]),
    ("protocol.py", 'if len(payload) < 8 or len(payload) % 4:', 'if len(payload) % 4:', ["test_protocol"]),
    ("frames.py", 'return bytes(data) + struct.pack("<I", fcs(data))', 'return bytes(data) + struct.pack(">I", fcs(data))',
     ["test_frames"]),
    ("frames.py", "return ~ones_complement_sum(header) & 0xFFFF", "return ones_complement_sum(header) & 0xFFFF",
     ["test_frames"]),
    ("frames.py", "body = _arp(1, src_mac, src_ip, bytes(6), target_ip)", "body = _arp(2, src_mac, src_ip, bytes(6), target_ip)",
     ["test_frames"]),
    ("frames.py", "if parsed.more_fragments or parsed.fragment_offset:", "if parsed.fragment_offset:", ["test_frames"]),
    ("frames.py", "    if len(data) < MIN_DATA:\n", "    if len(data) < MIN_DATA - 2:\n", ["test_frames"]),
    ("readout.py", "low = body[INPUT_BASE + entry + entry // 8]", "low = body[INPUT_BASE + entry + entry // 9]",
     ["test_readout"]),
    ("readout.py", "                record.gap = delta\n", "                record.gap = 0\n", ["test_readout"]),
    ("readout.py", "z=_signed(word >> 41 & 0xFFFF, 16),", "z=word >> 41 & 0xFFFF,", ["test_readout"]),
    ("readout.py", "if self.length != len(words) - 1:", "if self.length > len(words) - 1:", ["test_readout"]),
    ("weights.py", "for position in range(tail - 1, -1, -1):", "for position in range(tail):", ["test_weights"]),
    ("weights.py", "FLASH_MAGIC = 0x5A564657", "FLASH_MAGIC = 0x5A564656", ["test_weights"]),
    ("transport.py", "            self.socket.sendto(payload, (self.card_ip, self.port))",
     "            self.socket.sendto(payload if not attempt else bytes([payload[0] ^ 1]) + payload[1:],"
     " (self.card_ip, self.port))", ["test_card.CardTest"]),
    ("transport.py", "            self.readout.append(parsed.payload)\n", "            pass\n", ["test_transport"]),
    ("transport.py", "        self.send(frame)\n            parsed = self._wait(self.timeout_ns, is_reply)",
     "        self.send(self.request_frame(payload))\n            parsed = self._wait(self.timeout_ns, is_reply)",
     ["test_transport"]),
    ("card.py", "ops = [Op(True, reg.SHADOW_ADDRESS, start + first)] + [Op(True, reg.SHADOW_DATA, w) for w in chunk]",
     "ops = [Op(True, reg.SHADOW_DATA, w) for w in chunk]", ["test_card.WeightTest"]),
    ("card.py", "            if refused is None:\n                return answers\n            if refused.status == MISSING:",
     "            if True:\n                return answers\n            if refused.status == MISSING:", ["test_card.WeightTest"]),
    ("card.py", "for level in (0, 1, 0):", "for level in (1, 0):", ["test_card.HistogramTest"]),
    ("card.py", "        start ^= reg.MDIO_START\n", "", ["test_card.MdioTest"]),
    ("card.py", "if got != want]", "if got != want and False]", ["test_card.WeightTest"]),
    ("card.py", "if address % reg.FLASH_PAGE + len(data) > reg.FLASH_PAGE:", "if False:", ["test_card.FlashTest"]),
    ("card.py", "for first in range(0, len(ops), MAX_OPERATIONS):\n            chunk = ops[first:first + MAX_OPERATIONS]",
     "for first in range(0, len(ops), 200):\n            chunk = ops[first:first + 200]", ["test_card.CardTest", "test_card.HistogramTest"]),
    ("card.py", "if not self.weight_status()[\"ready\"]:", "if False:", ["test_card.WeightTest"]),
    ("registers.py", 'field("unclean_count", 16, 9)', 'field("unclean_count", 17, 10)', ["test_card.CardTest"]),
    ("registers.py", "HISTOGRAMS + 4 * (HIST_BINS * sector + bin_number)", "HISTOGRAMS + 4 * (HIST_BINS * sector + bin_number) + 4",
     ["test_card.HistogramTest"]),
    ("__main__.py", '        print("ztcard: %s" % error, file=sys.stderr)\n        return 1',
     '        print("ztcard: %s" % error, file=sys.stderr)\n        return 0', ["test_card.CommandLineTest"]),
    ("protocol.py", "data = op.data if op.write else 0", "data = op.data", ["test_protocol"]),
    ("protocol.py", "    if len(ops) > MAX_OPERATIONS:\n", "    if len(ops) > MAX_OPERATIONS + 1:\n", ["test_protocol"]),
    ("protocol.py", "ABORTED = 3", "ABORTED = 4", ["test_protocol"]),
    ("protocol.py", "_ENTRY.pack(1 if answer.write else 0, answer.status, answer.addr, answer.data)",
     "_ENTRY.pack(1 if answer.write else 0, 0, answer.addr, answer.data)", ["test_protocol"]),
    ("protocol.py", "answers.append(Answer(write, status, addr, data))",
     "answers.append(Answer(write, status, addr, data & 0xFFFF))", ["test_protocol"]),
    ("protocol.py", 'words = list(struct.unpack(">%dI"', 'words = list(struct.unpack("<%dI"', ["test_protocol"]),
    ("protocol.py", "if len(payload) < 4 or (len(payload) - 4) % 8:", "if len(payload) < 4:",
     ["test_protocol", "test_card.CardTest"]),
    ("frames.py", "return zlib.crc32(bytes(data)) & 0xFFFFFFFF", "return zlib.crc32(bytes(data)) ^ 0xFFFFFFFF",
     ["test_frames"]),
    ("frames.py", "              ident=0, checksum=True, ttl=64):", "              ident=0, checksum=True, ttl=128):",
     ["test_frames"]),
    ("frames.py", "    return add_fcs(data) if fcs else data\n", "    return add_fcs(data)\n", ["test_frames"]),
    ("frames.py", "body = _arp(2, src_mac, src_ip, dst_mac, dst_ip)", "body = _arp(2, src_mac, src_ip, bytes(6), dst_ip)",
     ["test_frames"]),
    ("frames.py", "    if len(body) < 28:\n", "    if len(body) < 20:\n", ["test_frames"]),
    ("frames.py", "def runt(frame, length=60):", "def runt(frame, length=64):", ["test_frames", "test_transport"]),
    ("readout.py", "<< 2 | drift >> 16) << (4 * (entry % 8))", "<< 2 | drift >> 16) << (4 * (entry % 9))",
     ["test_readout"]),
    ("readout.py", "<< (12 - 4 * lane) for lane in range(4))", "<< (4 * lane) for lane in range(4))", ["test_readout"]),
    ("readout.py", "self.not_available = bool(header >> 15 & 1)", "self.not_available = bool(header >> 14 & 1)",
     ["test_readout"]),
    ("readout.py", "self.expected = (sequence + 1) & 0xFFFFFFFF", "self.expected = sequence + 2", ["test_readout"]),
    ("readout.py", "            if sequence == 0 or delta >> 31:", "            if delta >> 31:", ["test_readout"]),
    ("weights.py", "value = value << WORD_BITS | (word & WORD_MASK)", "value = value << WORD_BITS | word", ["test_weights"]),
    ("weights.py", "    bits = WORD_BITS * len(words)\n", "    bits = WORD_BITS * len(words) + 8\n", ["test_weights"]),
    ("transport.py", "                if _reply_number(reply) != number:",
     "                if _reply_number(reply) != number or len(reply) % 8 != 4:", ["test_card.CardTest"]),
    ("weights.py", "CRC32_POLY = 0x04C11DB7", "CRC32_POLY = 0x04C11DB6", ["test_weights"]),
    ("weights.py", '(value >> tail).to_bytes(bits // 8, "big")', '(value >> tail).to_bytes(bits // 8, "little")',
     ["test_weights"]),
    ("weights.py", "            if value >> WORD_BITS:", "            if value >> 19:", ["test_weights"]),
    ("weights.py", "            words.append(value)\n", "            words.append(value & 0xFFFF)\n", ["test_weights"]),
    ("transport.py", "and parsed.arp_op == 2 and", "and parsed.arp_op == 1 and", ["test_transport"]),
    ("transport.py", 'return (parsed.kind == "udp" and parsed.ok and', 'return (parsed.kind == "udp" and', ["test_transport"]),
    ("transport.py", "        self._wait(seconds * 1e9, lambda parsed: False)",
     "        self._wait(seconds * 1e6, lambda parsed: False)", ["test_transport"]),
    ("transport.py", "            self._elapsed_ns += max(int(timeout_ns), 0)\n", "", ["test_transport"]),
    ("transport.py", '        raise ReplyTimeout("no reply to request 0x%08X from', '        raise TransportError("no reply to request 0x%08X from',
     ["test_card.CardTest"]),
    ("card.py", 'return {"identity": identity, "version": version}', 'return {"identity": version, "version": identity}',
     ["test_card.CardTest"]),
    ("card.py", "            if answer.status != status:\n", "            if answer.status != status and answer.status != MISSING:\n",
     ["test_card.CardTest"]),
    ("card.py", "            if answer.data != value & 0xFFFFFFFF:", "            if False:", ["test_card.CardTest"]),
    ("card.py", "self.write(reg.CONTROL, held & ~reg.CONTROL_LINK_RESET)", "self.write(reg.CONTROL, held | reg.CONTROL_LINK_RESET)",
     ["test_card.CardTest"]),
    ("card.py", "self.write(reg.CONTROL, self._held() | reg.CONTROL_ETH_TX_RESET)", "self.write(reg.CONTROL, reg.CONTROL_ETH_TX_RESET)",
     ["test_card.CardTest"]),
    ("card.py", "                if answer.data != word & weights.WORD_MASK:", "                if False:", ["test_card.WeightTest"]),
    ("card.py", "        self.load_shadow(words, verify=verify)", "        self.load_shadow(words[:-1], verify=verify)",
     ["test_card.WeightTest"]),
    ("card.py", "self._flash_command(reg.FLASH_READ, address + len(data), count)", "self._flash_command(reg.FLASH_READ, address, count)",
     ["test_card.FlashTest"]),
    ("card.py", "control | (reg.READOUT_ENABLE if enable else 0) | (port & 0xFFFF)", "control | (port & 0xFFFF)",
     ["test_card.ReadoutTest"]),
    ("card.py", "while count is None or len(records) < count:", "while count is None or len(records) <= count:",
     ["test_card.ReadoutTest"]),
    ("registers.py", 'field("links_locked", 26, 16)', 'field("links_locked", 25, 16)', ["test_card.CardTest"]),
    ("__main__.py", 'print("0x%04X 0x%08X" % (addr, value))', 'print("%04X %08X" % (addr, value))',
     ["test_card.CommandLineTest"]),
    ("__main__.py", 'print("superlayer %d" % s, show(fields))', 'print("sl %d" % s, show(fields))',
     ["test_card.CommandLineTest"]),
    ("__main__.py", "    if clear:\n", "    if False:\n", ["test_card.CommandLineTest"]),
    ("registers.py", 'Block("grid status", 0x0280, 0x02BC, "ro")', 'Block("grid status", 0x0280, 0x02B8, "ro")',
     ["test_registers"]),
    ("registers.py", "WRITE_ONLY = {COMMIT}", "WRITE_ONLY = set()", ["test_registers"]),
    ("registers.py", 'field("centre", 21, 16)', 'field("centre", 22, 16)', ["test_registers"]),
    ("registers.py", "if item.signed else (0, mask)", "if False else (0, mask)", ["test_registers"]),
    ("registers.py", 'field("phy", 25, 21)', 'field("phy", 26, 21)', ["test_registers"]),
    ("registers.py", 'return unpack(fields, value) if fields else {"value": value}', 'return unpack(fields, value) if fields else {}',
     ["test_registers"]),
    ("registers.py", "return 0x01D0 + 4 * superlayer", "return 0x01D4 + 4 * superlayer", ["test_registers"]),
    ("registers.py", 'field("lane_slips", 8, 5)', 'field("lane_slips", 8, 6)', ["test_registers"]),
    ("registers.py", 'CARD_MAC_RESET = "02:5a:54:00:00:01"', 'CARD_MAC_RESET = "02:5a:54:00:00:10"', ["test_registers"]),
]


def run(package_root, modules):
    environment = dict(os.environ, PYTHONPATH=os.pathsep.join([package_root, os.path.join(ROOT, "model"), TESTS]))
    command = [sys.executable, "-m", "unittest"] + modules
    result = subprocess.run(command, cwd=TESTS, env=environment, capture_output=True, text=True, timeout=600)
    failed = sorted({line.split("(")[1].split(")")[0] for line in result.stderr.splitlines()
                     if line.startswith(("FAIL:", "ERROR:"))})
    return result.returncode, failed


def main():
    caught = missed = 0
    seen = set()
    with tempfile.TemporaryDirectory() as work:
        package = os.path.join(work, "ztcard")
        shutil.copytree(os.path.join(ROOT, "host", "ztcard"), package,
                        ignore=shutil.ignore_patterns("__pycache__"))
        code, failed = run(work, sorted({module for *_, modules in FAULTS for module in modules}))
        if code:
            print("FAIL unmodified package: %s" % ", ".join(failed))
            return 1
        for number, (name, old, new, modules) in enumerate(FAULTS, 1):
            path = os.path.join(package, name)
            text = open(path).read()
            if text.count(old) != 1:
                print("FAIL fault %d: %s holds the text %d times" % (number, name, text.count(old)))
                missed += 1
                continue
            open(path, "w").write(text.replace(old, new))
            code, failed = run(work, modules)
            open(path, "w").write(text)
            if code and failed:
                caught += 1
                seen.update(failed)
                print("caught fault %d in %s by %s" % (number, name, ", ".join(failed)))
            else:
                missed += 1
                print("MISSED fault %d in %s: %r" % (number, name, new))
    never = [name for name in all_tests() if name not in seen]
    print("%d caught, %d missed, %d of %d tests seen failing" % (caught, missed, len(seen), len(seen) + len(never)))
    for name in never:
        print("never failed: %s" % name)
    return 1 if missed else 0


def all_tests():
    sys.path[:0] = [os.path.join(ROOT, "host"), os.path.join(ROOT, "model"), TESTS]
    names = []

    def walk(suite):
        for item in suite:
            if isinstance(item, unittest.TestSuite):
                walk(item)
            else:
                names.append(item.id())
    walk(unittest.defaultTestLoader.discover(TESTS, top_level_dir=TESTS))
    return sorted(names)


if __name__ == "__main__":
    sys.exit(main())
