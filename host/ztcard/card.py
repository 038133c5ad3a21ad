"""Register access and the operations that the trigger group runs on a card."""

import random

from . import ZtcardError, frames, registers as reg, weights
from .protocol import (ABORTED, BUSY, DONE, MAX_OPERATIONS, MISSING, Answer, Op, decode_readout,
                       encode_request, match_reply, status_name)
from .readout import Record, SequenceCheck


class CardError(ZtcardError):
    """An answer other than the one expected, with the address and status it came with."""

    def __init__(self, message, addr=None, status=None):
        super().__init__(message)
        self.addr = addr
        self.status = status


def _describe(answer):
    return "%s 0x%04X: %s" % ("write" if answer.write else "read", answer.addr, status_name(answer.status))


def _unchecked(mask):
    return [n for n in range(reg.NUM_SETS + 1) if not mask >> n & 1]


def _set_names(sets):
    return ", ".join("tables" if n == reg.NUM_SETS else "set %d" % n for n in sets)


class Card:
    def __init__(self, transport, first_number=None):
        self.transport = transport
        # A fresh random number keeps a new session clear of the card's reply
        # store, which matches on the number alone.
        if first_number is None:
            first_number = random.SystemRandom().getrandbits(32)
        self.number = first_number & 0xFFFFFFFF
        self.readout_check = SequenceCheck()

    # Requests

    def next_number(self):
        number = self.number
        self.number = (self.number + 1) & 0xFFFFFFFF
        return number

    def run(self, ops):
        """Every operation in order, in requests of up to 183, and every answer."""
        ops = list(ops)
        answers = []
        for first in range(0, len(ops), MAX_OPERATIONS):
            chunk = ops[first:first + MAX_OPERATIONS]
            number = self.next_number()
            reply = self.transport.transact(encode_request(number, chunk))
            answers.extend(match_reply(number, chunk, reply))
        return answers

    def ping(self):
        """A request without operations, answered with its number alone."""
        number = self.next_number()
        match_reply(number, [], self.transport.transact(encode_request(number, [])))

    @staticmethod
    def expect(answers, status=DONE, data=None):
        """Raise CardError at the first answer whose status, or read data, is not the one given."""
        for answer in answers:
            if answer.status != status:
                raise CardError("%s, expected %s" % (_describe(answer), status_name(status)), answer.addr,
                                answer.status)
            if data is not None and not answer.write and answer.data != data:
                raise CardError("read 0x%04X: 0x%08X, expected 0x%08X" % (answer.addr, answer.data, data),
                                answer.addr, answer.status)
        return answers

    def expect_status(self, ops, status):
        return self.expect(self.run(ops), status)

    def checked(self, ops):
        return self.expect(self.run(ops))

    def read(self, addr):
        return self.checked([Op(False, addr)])[0].data

    def write(self, addr, value):
        self.checked([Op(True, addr, value & 0xFFFFFFFF)])

    def read_many(self, addrs):
        return [answer.data for answer in self.checked([Op(False, addr) for addr in addrs])]

    def read_block(self, addr, count):
        return self.read_many(range(addr, addr + 4 * count, 4))

    def poll(self, addr, done, timeout, interval, what):
        """Read addr until done(value) holds, sleeping interval seconds between reads."""
        deadline = self.transport.now() + timeout
        while True:
            value = self.read(addr)
            if done(value):
                return value
            if self.transport.now() > deadline:
                raise CardError("%s: not done after %g s, 0x%04X reads 0x%08X" % (what, timeout, addr, value), addr)
            self.transport.sleep(interval)

    # Identity, status and configuration

    def identity(self):
        identity, version = self.read_many([reg.IDENTITY, reg.VERSION])
        if identity != reg.IDENTITY_VALUE:
            raise CardError("identity 0x%08X, expected 0x%08X" % (identity, reg.IDENTITY_VALUE), reg.IDENTITY)
        return {"identity": identity, "version": version}

    def status(self):
        control, status = self.read_many([reg.CONTROL, reg.STATUS])
        decoded = reg.unpack(reg.STATUS_FIELDS, status)
        decoded["control"] = reg.unpack(reg.CONTROL_FIELDS, control)
        return decoded

    def link_status(self):
        superlayers = range(reg.NUM_SUPERLAYERS)
        addrs = ([reg.sl_status(s) for s in superlayers] + [reg.sl_errors(s) for s in superlayers]
                 + [reg.sl_taps(s) for s in superlayers]
                 + [reg.TRK_STATUS, reg.TRK_ERRORS, reg.TRK_TAPS_01, reg.TRK_TAPS_23, reg.TRK_WINDOWS])
        values = dict(zip(addrs, self.read_many(addrs)))
        result = {"superlayers": [], "2d": {}, "timing": self.grid_status()}
        for s in superlayers:
            fields = {}
            for addr in (reg.sl_status(s), reg.sl_errors(s), reg.sl_taps(s)):
                fields.update(reg.decode(addr, values[addr]))
            result["superlayers"].append(fields)
        for addr in (reg.TRK_STATUS, reg.TRK_ERRORS, reg.TRK_TAPS_01, reg.TRK_TAPS_23, reg.TRK_WINDOWS):
            result["2d"].update(reg.decode(addr, values[addr]))
        return result

    def grid_status(self):
        addrs = [reg.GRID_STATUS, reg.TIMING_ERRORS, reg.TIMING_SLOTS, reg.GRID_WINDOW, reg.GRID_ERRORS]
        fields = {}
        for addr, value in zip(addrs, self.read_many(addrs)):
            fields.update(reg.decode(addr, value))
        return fields

    def configure(self, words):
        """Write each (address, value) and read every one back."""
        words = list(words.items()) if hasattr(words, "items") else list(words)
        ops = [Op(True, addr, value & 0xFFFFFFFF) for addr, value in words]
        ops += [Op(False, addr) for addr, _ in words]
        answers = self.checked(ops)[len(words):]
        for (addr, value), answer in zip(words, answers):
            if answer.data != value & 0xFFFFFFFF:
                raise CardError("0x%04X reads back 0x%08X after a write of 0x%08X" % (addr, answer.data, value),
                                addr)

    # Resets

    def set_resets(self, link=False, datapath=False):
        """Hold or release the two core resets. The pulse bits are written as 0, which does nothing."""
        self.write(reg.CONTROL, (reg.CONTROL_LINK_RESET if link else 0)
                   | (reg.CONTROL_DATAPATH_RESET if datapath else 0))

    def _held(self):
        return self.read(reg.CONTROL) & reg.CONTROL_HELD

    def link_reset(self, hold=1e-6):
        held = self._held()
        self.write(reg.CONTROL, held | reg.CONTROL_LINK_RESET)
        self.transport.sleep(hold)
        self.write(reg.CONTROL, held & ~reg.CONTROL_LINK_RESET)

    def datapath_reset(self, hold=1e-6):
        held = self._held()
        self.write(reg.CONTROL, held | reg.CONTROL_DATAPATH_RESET)
        self.transport.sleep(hold)
        self.write(reg.CONTROL, held & ~reg.CONTROL_DATAPATH_RESET)

    def eth_rx_reset(self):
        self.write(reg.CONTROL, self._held() | reg.CONTROL_ETH_RX_RESET)

    def eth_tx_reset(self):
        """The card forgets its reply store and restarts the readout sequence at 0."""
        self.write(reg.CONTROL, self._held() | reg.CONTROL_ETH_TX_RESET)
        self.readout_check.expected = None

    # Weights

    def weight_status(self):
        return reg.unpack(reg.WEIGHT_STATUS_FIELDS, self.read(reg.WEIGHT_STATUS))

    def arm(self):
        """Arm the commit. The card refuses it while a set has not passed its CRC check."""
        answer = self.run([Op(True, reg.COMMIT, reg.COMMIT_ARM)])[0]
        if answer.status == BUSY:
            status, mask = self.read_many([reg.WEIGHT_STATUS, reg.CHECKED_SETS])
            if not status & 1 << 3:
                raise CardError("arm refused, %s not checked against the expected CRC" % _set_names(
                    _unchecked(mask)), reg.COMMIT, BUSY)
        self.expect([answer])

    def disarm(self):
        self.write(reg.COMMIT, reg.COMMIT_DISARM)

    def _run_weight_request(self, ops, timeout, interval):
        """Run a shadow request until every answer is done.

        Busy while a copy runs or the flash loader holds the weight block, and
        aborted while the weight state is unknown after a reset, are waited out
        and the whole request is sent again. A request starts with the shadow
        address, so running it again writes the same words.
        """
        deadline = self.transport.now() + timeout
        while True:
            answers = self.run(ops)
            refused = next((answer for answer in answers if answer.status != DONE), None)
            if refused is None:
                return answers
            if refused.status == MISSING:
                raise CardError(_describe(refused), refused.addr, refused.status)
            if refused.status == BUSY:
                state = self.run([Op(False, reg.WEIGHT_STATUS)])[0]
                if state.status == DONE and state.data & 1 and not state.data & 2:
                    raise CardError("%s, a commit is armed (disarm it to load)" % _describe(refused),
                                    refused.addr, refused.status)
            if self.transport.now() > deadline:
                raise CardError("%s, still refused after %g s" % (_describe(refused), timeout), refused.addr,
                                refused.status)
            self.transport.sleep(interval)

    def load_shadow(self, set_words, start=0, verify=False, timeout=1.0, interval=100e-6):
        """Write words into the shadow store from address start."""
        words = [word & weights.WORD_MASK for word in set_words]
        per_request = MAX_OPERATIONS - 1
        for first in range(0, len(words), per_request):
            chunk = words[first:first + per_request]
            ops = [Op(True, reg.SHADOW_ADDRESS, start + first)] + [Op(True, reg.SHADOW_DATA, w) for w in chunk]
            self._run_weight_request(ops, timeout, interval)
        if verify:
            self.verify_shadow(words, start, timeout, interval)
        return len(words)

    def verify_shadow(self, set_words, start=0, timeout=1.0, interval=100e-6):
        per_request = MAX_OPERATIONS - 1
        for first in range(0, len(set_words), per_request):
            chunk = set_words[first:first + per_request]
            ops = [Op(True, reg.SHADOW_ADDRESS, start + first)] + [Op(False, reg.SHADOW_DATA)] * len(chunk)
            answers = self._run_weight_request(ops, timeout, interval)[1:]
            for k, (word, answer) in enumerate(zip(chunk, answers)):
                if answer.data != word & weights.WORD_MASK:
                    raise CardError("shadow word %d reads 0x%05X, loaded 0x%05X" % (
                        start + first + k, answer.data, word & weights.WORD_MASK), reg.SHADOW_DATA)

    def write_expected_crcs(self, store_words, sets=None):
        """Expected CRCs of the sets about to be loaded, taken from the whole store image."""
        crcs = weights.set_crcs(store_words)
        sets = range(reg.NUM_SETS + 1) if sets is None else sets
        self.checked([Op(True, reg.expected_crc(n), crcs[n]) for n in sets])

    def checked_sets(self):
        return self.read(reg.CHECKED_SETS)

    def require_checked(self, sets):
        """Every set in sets must have passed the card's check after its load."""
        missing = [n for n in _unchecked(self.checked_sets()) if n in sets]
        if missing:
            raise CardError("%s not checked after the load, written out of order or changed on the way" %
                            _set_names(missing), reg.CHECKED_SETS)

    def load_sets(self, store_words, sets, verify=False):
        """Write the given sets of a whole store image, each from its first word, behind their expected
        CRCs. A set that the card did not check is written once more, since a refused request that ran
        again rewrites words out of order."""
        self.write_expected_crcs(store_words, sets)
        for attempt in range(2):
            for n in sets:
                first, count = weights.set_span(n)
                self.load_shadow(store_words[first:first + count], start=first, verify=verify)
            missing = [n for n in _unchecked(self.checked_sets()) if n in sets]
            if not missing:
                return
            sets = missing
        self.require_checked(sets)

    def load_model_file(self, path, verify=False):
        """Load a store image written by the model into the shadow store. Returns its words."""
        words = weights.read_model_file(path)
        self.write_expected_crcs(words)
        self.load_shadow(words, verify=verify)
        self.require_checked(range(reg.NUM_SETS + 1))
        return words

    def set_crcs(self):
        """CRC-32 of sets 0 to 19 and of the card tables, as published by the last copy."""
        return self.read_many([reg.set_crc(n) for n in range(reg.NUM_SETS)] + [reg.TABLE_CRC])

    def check_crcs(self, set_words):
        """Compare the card's CRCs with those of the words loaded."""
        if not self.weight_status()["ready"]:
            raise CardError("weights not ready, the CRCs read 0", reg.WEIGHT_STATUS)
        expected = weights.set_crcs(set_words)
        crcs = self.set_crcs()
        misses = ["%s card 0x%08X model 0x%08X" % ("tables" if n == reg.NUM_SETS else "set %d" % n, got, want)
                  for n, (got, want) in enumerate(zip(crcs, expected)) if got != want]
        if misses:
            raise CardError("CRC mismatch: " + ", ".join(misses), reg.SET_CRC)
        return crcs

    def wait_weights_ready(self, timeout=1.0, interval=20e-6):
        return self.poll(reg.WEIGHT_STATUS, lambda value: value & 4 and not value & 3, timeout, interval,
                         "weights ready")

    # Histograms

    def read_histograms(self, sector=None):
        """Bins of one sector, or a list of the 20 sectors' bins."""
        sectors = range(reg.HIST_SECTORS) if sector is None else [sector]
        for number in sectors:
            if not 0 <= number < reg.HIST_SECTORS:
                raise ValueError("sector %d outside 0 to %d" % (number, reg.HIST_SECTORS - 1))
        bins = self.read_many(reg.histogram_bin(s, b) for s in sectors for b in range(reg.HIST_BINS))
        table = [bins[k:k + reg.HIST_BINS] for k in range(0, len(bins), reg.HIST_BINS)]
        return table if sector is None else table[0]

    def set_histogram_range(self, z_low, width_log2):
        self.configure({reg.HIST_RANGE: reg.pack(reg.HIST_RANGE_FIELDS, z_low=z_low, width_log2=width_log2)})

    def clear_histograms(self, wait=True, hold=2e-6, timeout=0.5, interval=5e-6):
        """Clear every bin with a rising edge of 0x0500 bit 0, then leave the bit at 0.

        The DAQ words reach core in a bundle that is sampled now and then, so
        each level is held for a few microseconds to be seen.
        """
        other = self.read(reg.HIST_CLEAR) & ~1
        for level in (0, 1, 0):
            self.write(reg.HIST_CLEAR, other | level)
            self.transport.sleep(hold)
        if wait:
            self.poll(reg.HIST_STATUS, lambda value: not value & 1, timeout, interval, "histogram clear")

    # Readout

    def enable_readout(self, mac, ip, port, enable=True):
        mac = frames.mac_bytes(mac)
        ip = frames.ip_bytes(ip)
        control = self.read(reg.READOUT_CONTROL) & reg.PHY_RESET
        self.configure({
            reg.READOUT_MAC_HIGH: int.from_bytes(mac[:4], "big"),
            reg.READOUT_MAC_LOW: int.from_bytes(mac[4:], "big"),
            reg.READOUT_IP: int.from_bytes(ip, "big"),
            reg.READOUT_CONTROL: control | (reg.READOUT_ENABLE if enable else 0) | (port & 0xFFFF),
        })

    def readout_records(self, count=None, timeout=1.0):
        """Records from the readout datagrams until count or a quiet time-out.

        Each record carries its datagram sequence number, and gap (datagrams
        missing before it) or restart (the sequence began again).
        """
        records = []
        while count is None or len(records) < count:
            payload = self.transport.receive_readout(timeout)
            if payload is None:
                break
            sequence, words = decode_readout(payload)
            records.append(self.readout_check.check(Record(words, sequence)))
        return records

    @property
    def readout_gaps(self):
        return self.readout_check.gaps

    # PHY management

    def _mdio(self, command, timeout, interval):
        """Start one MDIO operation by flipping the start bit and wait until it is over."""
        current = self.read(reg.MDIO_COMMAND)
        start = current & reg.MDIO_START

        def settled(value):
            return (value & reg.MDIO_START) == start and not value & reg.MDIO_BUSY

        # Never flip the start bit while an earlier operation still runs
        self.poll(reg.MDIO_STATUS, settled, timeout, interval, "MDIO idle")
        start ^= reg.MDIO_START
        self.write(reg.MDIO_COMMAND, start | command)
        return self.poll(reg.MDIO_STATUS, settled, timeout, interval, "MDIO operation")

    @staticmethod
    def _mdio_address(phy, register):
        if not (0 <= phy < 32 and 0 <= register < 32):
            raise ValueError("PHY %d, register %d outside 0 to 31" % (phy, register))
        return phy << 21 | register << 16

    def mdio_read(self, phy, register, timeout=0.5, interval=10e-6):
        status = self._mdio(reg.MDIO_READ | self._mdio_address(phy, register), timeout, interval)
        return status & 0xFFFF

    def mdio_write(self, phy, register, value, timeout=0.5, interval=10e-6):
        if not 0 <= value <= 0xFFFF:
            raise ValueError("MDIO data 0x%X is not 16 bits" % value)
        self._mdio(self._mdio_address(phy, register) | value, timeout, interval)

    # Configuration flash

    def flash_status(self):
        return reg.unpack(reg.FLASH_STATUS_FIELDS, self.read(reg.FLASH_STATUS))

    def _flash_command(self, code, address, length=1, buffer=b"", timeout=0.1, interval=50e-6):
        ops = [Op(True, reg.FLASH_BUFFER + k, int.from_bytes(buffer[k:k + 4].ljust(4, b"\0"), "big"))
               for k in range(0, len(buffer), 4)]
        ops += [Op(True, reg.FLASH_ADDRESS, address), Op(True, reg.FLASH_COMMAND, code | (length - 1) << 8)]
        answers = self.run(ops)
        refused = next((answer for answer in answers if answer.status != DONE), None)
        if refused is not None:
            reason = ", the fallback load or a command runs" if refused.status == BUSY else ""
            raise CardError(_describe(refused) + reason, refused.addr, refused.status)
        status = self.poll(reg.FLASH_STATUS, lambda value: not value & 1, timeout, interval, "flash command")
        if code in (reg.FLASH_PROGRAM, reg.FLASH_ERASE) and status & 4:
            raise CardError("flash %s at 0x%06X did not end" % (
                "program" if code == reg.FLASH_PROGRAM else "erase", address), reg.FLASH_STATUS)
        return status

    def flash_read(self, address, length):
        data = bytearray()
        while len(data) < length:
            count = min(reg.FLASH_BUFFER_BYTES, length - len(data))
            self._flash_command(reg.FLASH_READ, address + len(data), count)
            words = self.read_block(reg.FLASH_BUFFER, (count + 3) // 4)
            data += b"".join(word.to_bytes(4, "big") for word in words)[:count]
        return bytes(data)

    def flash_program(self, address, data):
        """Program up to 64 bytes inside one 256-byte page."""
        data = bytes(data)
        if not 1 <= len(data) <= reg.FLASH_BUFFER_BYTES:
            raise ValueError("a program takes 1 to %d bytes, not %d" % (reg.FLASH_BUFFER_BYTES, len(data)))
        if address % reg.FLASH_PAGE + len(data) > reg.FLASH_PAGE:
            raise ValueError("%d bytes at 0x%06X cross a 256-byte page" % (len(data), address))
        self._flash_command(reg.FLASH_PROGRAM, address, len(data), data)

    def flash_erase(self, address, timeout=1.0):
        """Erase the 4 KB sector that holds address."""
        self._flash_command(reg.FLASH_ERASE, address, timeout=timeout, interval=1e-3)

    def flash_read_status(self):
        return self._flash_command(reg.FLASH_READ_STATUS, 0) >> 8 & 0xFF

    def write_flash_image(self, set_words, address=weights.FLASH_IMAGE_ADDRESS, verify=True):
        """Erase, program and read back the fallback image of a store."""
        if address % reg.FLASH_SECTOR:
            raise ValueError("image address 0x%06X is not on a 4 KB sector" % address)
        image = weights.flash_image(set_words)
        for sector in range(address, address + len(image), reg.FLASH_SECTOR):
            self.flash_erase(sector)
        for offset in range(0, len(image), reg.FLASH_BUFFER_BYTES):
            self.flash_program(address + offset, image[offset:offset + reg.FLASH_BUFFER_BYTES])
        if verify and self.flash_read(address, len(image)) != image:
            raise CardError("flash image at 0x%06X does not read back" % address, reg.FLASH_BUFFER)
        return len(image)


__all__ = ["Card", "CardError", "Op", "Answer", "DONE", "BUSY", "MISSING", "ABORTED"]
