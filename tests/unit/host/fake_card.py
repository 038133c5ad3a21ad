"""A stand-in for the card on the loopback address: the register protocol over a dict."""

import socket
import threading

from ztcard import registers as reg, weights
from ztcard.protocol import (ABORTED, BUSY, DONE, MISSING, Answer, ProtocolError, decode_request,
                             encode_readout, encode_reply)

LOOPBACK = "127.0.0.1"
ALL_SETS = (1 << reg.NUM_SETS + 1) - 1


class FakeCard:
    """Answers register requests like the card's Ethernet unit and register block.

    Weights commit at once when armed, unless hold_commit is set. Faults are
    planted through the attributes below, and every request run is counted.
    """

    def __init__(self, listen=True):
        self.lock = threading.Lock()
        self.words = {reg.IDENTITY: reg.IDENTITY_VALUE, reg.VERSION: 0x00010000, reg.CARD_MAC_HIGH: 0x025A5400,
                      reg.CARD_MAC_LOW: 0x00000001, reg.CARD_IP: 0x7F000001, reg.READOUT_CONTROL: 0x00005A55}
        self.store = [0] * weights.STORE_WORDS
        self.shadow_address = 0
        self.armed = False
        self.fired = False
        self.ready = False
        self.crcs = [0] * 21
        self.expected = {}
        self.checked = 0
        self.refused = False
        self.pass_set = None
        self.pending_check = None
        self.hold_commit = False
        self.histograms = [0] * (reg.HIST_SECTORS * reg.HIST_BINS)
        self.clear_level = 0
        self.clears = 0
        self.phy = {(1, 2): 0x0022, (1, 3): 0x1622}
        self.mdio_polls = 0
        self.flash = {}
        self.flash_buffer = bytearray(64)
        self.flash_busy_polls = 0

        # Planted faults and counters
        self.drop_replies = 0
        self.busy_shadow_writes = 0
        self.aborted_shadow_writes = 0
        self.abort_addresses = set()
        self.stuck_bits = {}
        self.stuck_shadow_bits = 0
        self.corrupt_reply = None
        self.runs = {}
        self.replays = 0
        self.store_replies = []
        self.readout_sequence = 0

        self.running = listen
        if listen:
            self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            self.socket.bind((LOOPBACK, 0))
            self.port = self.socket.getsockname()[1]
            self.thread = threading.Thread(target=self.serve, daemon=True)
            self.thread.start()

    def close(self):
        if self.running:
            self.running = False
            self.thread.join(1)
            self.socket.close()

    # Requests and the reply store of two

    def serve(self):
        # A closed socket does not wake recvfrom, so the loop looks at running now and then
        self.socket.settimeout(0.05)
        while self.running:
            try:
                payload, source = self.socket.recvfrom(2048)
            except socket.timeout:
                continue
            except OSError:
                return
            with self.lock:
                reply = self.handle(payload)
            if reply is None:
                continue
            if self.drop_replies:
                self.drop_replies -= 1
                continue
            if self.corrupt_reply:
                reply = self.corrupt_reply(reply)
                self.corrupt_reply = None
            try:
                self.socket.sendto(reply, source)
            except OSError:
                return

    def handle(self, payload):
        try:
            number, ops = decode_request(payload)
        except ProtocolError:
            return None
        for stored_number, stored in self.store_replies:
            if stored_number == number:
                self.replays += 1
                return stored
        self.runs[number] = self.runs.get(number, 0) + 1
        reply = encode_reply(number, [self.operate(op) for op in ops])
        self.store_replies = (self.store_replies + [(number, reply)])[-2:]
        return reply

    def operate(self, op):
        addr = op.addr
        if addr in self.abort_addresses:
            return Answer(op.write, ABORTED, addr, 0)
        status, data = self.access(op.write, addr, op.data)
        if op.write or status != DONE:
            data = 0
        return Answer(op.write, status, addr, data)

    # Register block

    def access(self, write, addr, data):
        kind = reg.access(addr)
        if kind is None or (write and kind == "ro") or (not write and kind == "wo"):
            return MISSING, 0
        if reg.SHADOW_ADDRESS <= addr <= reg.TABLE_CRC:
            return self.weight_access(write, addr, data)
        if reg.FLASH_ADDRESS <= addr <= reg.FLASH_IMAGE_ADDRESS:
            return self.flash_access(write, addr, data)
        if reg.HISTOGRAMS <= addr:
            return DONE, self.histograms[(addr - reg.HISTOGRAMS) // 4]
        if write:
            self.words[addr] = data & ~self.stuck_bits.get(addr, 0)
            if addr == reg.HIST_CLEAR:
                if data & 1 and not self.clear_level:
                    self.histograms = [0] * len(self.histograms)
                    self.clears += 1
                self.clear_level = data & 1
            if addr == reg.MDIO_COMMAND:
                self.mdio(data)
            return DONE, 0
        if addr == reg.MDIO_STATUS:
            value = self.words.get(addr, 0)
            if self.mdio_polls:
                self.mdio_polls -= 1
                return DONE, (value ^ reg.MDIO_START) | reg.MDIO_BUSY
            return DONE, value
        return DONE, self.words.get(addr, 0)

    def mdio(self, command):
        status = self.words.get(reg.MDIO_STATUS, 0)
        if (command ^ status) & reg.MDIO_START == 0:
            return
        phy, register = command >> 21 & 0x1F, command >> 16 & 0x1F
        if command & reg.MDIO_READ:
            status = (status & ~0xFFFF) | self.phy.get((phy, register), 0xFFFF)
        else:
            self.phy[(phy, register)] = command & 0xFFFF
        self.words[reg.MDIO_STATUS] = (status & ~reg.MDIO_START) | (command & reg.MDIO_START)
        self.mdio_polls = 2

    def weight_access(self, write, addr, data):
        if addr == reg.SHADOW_ADDRESS:
            if write:
                self.shadow_address = data & 0x3FFF
            return DONE, self.shadow_address
        if addr == reg.SHADOW_DATA:
            if self.shadow_address >= len(self.store):
                return MISSING, 0
            if write:
                if self.aborted_shadow_writes:
                    self.aborted_shadow_writes -= 1
                    return ABORTED, 0
                if self.busy_shadow_writes or self.armed or self.fired:
                    self.busy_shadow_writes = max(self.busy_shadow_writes - 1, 0)
                    return BUSY, 0
                self.track_pass(self.shadow_address)
                self.store[self.shadow_address] = data & 0x3FFFF & ~self.stuck_shadow_bits
                self.finish_pass()
                value = 0
            else:
                value = self.store[self.shadow_address]
            self.shadow_address += 1
            return DONE, value
        if reg.expected_crc(0) <= addr <= reg.expected_crc(reg.NUM_SETS):
            number = (addr - reg.EXPECTED_CRC) // 4
            if write:
                self.expected[number] = data
                self.checked &= ~(1 << number)
            return DONE, self.expected.get(number, 0)
        if addr == reg.CHECKED_SETS:
            return DONE, self.checked
        if addr == reg.COMMIT:
            if write and data == reg.COMMIT_ARM and self.checked != ALL_SETS:
                self.refused = True
                return BUSY, 0
            if self.fired:
                return BUSY, 0
            if data == reg.COMMIT_ARM:
                self.refused = False
                self.armed = True
                if not self.hold_commit:
                    self.commit()
            elif data == reg.COMMIT_DISARM:
                self.armed = False
            return DONE, 0
        if addr == reg.WEIGHT_STATUS:
            return DONE, (int(self.armed) | int(self.fired) << 1 | int(self.ready) << 2 |
                          int(self.checked == ALL_SETS) << 3 | int(self.refused) << 4)
        return DONE, self.crcs[(addr - reg.SET_CRC) // 4]

    def track_pass(self, address):
        """The card's set check: a set written whole and in order from its first word, whose CRC is then
        compared at its last word, once the word is stored."""
        starts = [weights.set_span(n)[0] for n in range(reg.NUM_SETS + 1)]
        if address in starts:
            number = starts.index(address)
            self.pass_set = (number, address)
            self.checked &= ~(1 << number)
        elif self.pass_set is not None and address == self.pass_set[1] + 1:
            self.pass_set = (self.pass_set[0], address)
        else:
            self.pass_set = None
            self.checked = 0
            return
        number = self.pass_set[0]
        first, count = weights.set_span(number)
        if address == first + count - 1:
            self.pass_set = None
            self.pending_check = number

    def finish_pass(self):
        number = self.pending_check
        if number is not None:
            self.pending_check = None
            first, count = weights.set_span(number)
            if self.expected.get(number) == weights.words_crc(self.store[first:first + count]):
                self.checked |= 1 << number

    def commit(self):
        self.armed = False
        self.fired = False
        self.ready = True
        self.crcs = weights.set_crcs(self.store)

    def flash_access(self, write, addr, data):
        running = self.flash_busy_polls > 0
        if write and running and addr < reg.FLASH_STATUS:
            return BUSY, 0
        if addr == reg.FLASH_ADDRESS:
            if write:
                self.words[addr] = data & 0xFFFFFF
            return DONE, self.words.get(addr, 0)
        if addr == reg.FLASH_COMMAND:
            if write:
                self.words[addr] = data
                self.flash_command(data)
            return DONE, self.words.get(addr, 0)
        if addr == reg.FLASH_STATUS:
            if self.flash_busy_polls:
                self.flash_busy_polls -= 1
            return DONE, int(running) | self.words.get(addr, 0)
        if reg.FLASH_BUFFER <= addr < reg.FLASH_STATUS:
            if running:
                return BUSY, 0
            offset = addr - reg.FLASH_BUFFER
            if write:
                self.flash_buffer[offset:offset + 4] = data.to_bytes(4, "big")
                return DONE, 0
            return DONE, int.from_bytes(self.flash_buffer[offset:offset + 4], "big")
        return DONE, self.words.get(addr, 0)

    def flash_command(self, command):
        code, count = command & 0xF, (command >> 8 & 0x3F) + 1
        address = self.words.get(reg.FLASH_ADDRESS, 0)
        if code == reg.FLASH_READ:
            for k in range(count):
                self.flash_buffer[k] = self.flash.get(address + k, 0xFF)
        elif code == reg.FLASH_PROGRAM:
            for k in range(count):
                target = (address & ~0xFF) | ((address + k) & 0xFF)
                self.flash[target] = self.flash.get(target, 0xFF) & self.flash_buffer[k]
        elif code == reg.FLASH_ERASE:
            base = address & ~(reg.FLASH_SECTOR - 1)
            for k in range(base, base + reg.FLASH_SECTOR):
                self.flash.pop(k, None)
        elif code != reg.FLASH_READ_STATUS:
            return
        self.flash_busy_polls = 2

    # Readout

    def send_readout(self, words, sequence=None):
        """One readout datagram to the programmed destination, whatever the enable bit."""
        with self.lock:
            control = self.words.get(reg.READOUT_CONTROL, 0)
            ip = self.words.get(reg.READOUT_IP, 0)
            if sequence is None:
                sequence = self.readout_sequence
            self.readout_sequence = sequence + 1
        address = socket.inet_ntoa(ip.to_bytes(4, "big"))
        if not address.startswith("127."):
            raise ValueError("readout destination %s is not a loopback address" % address)
        sender = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        try:
            sender.bind((LOOPBACK, 0))
            sender.sendto(encode_readout(sequence, words), (address, control & 0xFFFF))
        finally:
            sender.close()
