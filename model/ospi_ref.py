#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

LINE_BYTES = 32
SETS = 256
WAYS = 4
LINE_COUNT = 1 << 23

ID = 0x000
CTRL = 0x004
STATUS = 0x008
OPCODE = 0x00C
TIMING = 0x010
PREFETCH = 0x014
INT_STATUS = 0x018
INT_ENABLE = 0x01C
TAG_ERRORS = 0x020
PARITY_ERRORS = 0x024
ERR_INJECT = 0x028

ID_VALUE = 0x4F535049

# offset: (reset value, mask of stored bits)
RW_REGISTERS = {
    OPCODE: (0xF30C11EE, 0xFFFFFFFF),
    TIMING: (0x04000108, 0x0FFF111F),
    PREFETCH: (0x0000000F, 0x0000000F),
    INT_ENABLE: (0, 0x3),
    ERR_INJECT: (0, 0x3),
}
COUNTERS = (TAG_ERRORS, PARITY_ERRORS)

CHECK_FAIL = 1 << 0
INVALIDATE_DONE = 1 << 1


def line_of(addr):
    return (addr >> 5) & (LINE_COUNT - 1)


def set_of(line):
    return line & (SETS - 1)


def beat_of(addr):
    return (addr >> 3) & 3


def default_flash(addr):
    # a byte pattern that differs for every address in a line and between lines
    return (addr * 0x9E + (addr >> 8) * 0x3B + (addr >> 16) * 0x11) & 0xFF


def strobe_mask(strb):
    return sum(0xFF << (8 * i) for i in range(4) if strb >> i & 1)


@dataclass
class FlashConfig:
    cont_opcode: int = 0xEE
    cont_extension: int = 0x11
    wrap_opcode: int = 0x0C
    wrap_extension: int = 0xF3
    dummy: int = 8
    addr4: bool = True
    mode_en: bool = False
    mode_byte: int = 0
    cs_high: int = 4

    @classmethod
    def from_registers(cls, opcode, timing):
        return cls(opcode & 0xFF, opcode >> 8 & 0xFF, opcode >> 16 & 0xFF, opcode >> 24 & 0xFF,
                   timing & 0x1F, bool(timing >> 8 & 1), bool(timing >> 12 & 1), timing >> 16 & 0xFF,
                   timing >> 24 & 0xF)

    def min_gap(self):
        # flash cycles with chip select high between two commands; 0 acts as 1
        return max(self.cs_high, 1)


@dataclass
class PhyCommand:
    wrap: bool
    line: int
    start: int
    epoch: int
    header: list = field(default_factory=list)  # (dq_oe, dq_out) per cycle before data
    held: bool = False

    @property
    def base(self):
        return self.line * LINE_BYTES

    def addresses(self):
        offset = self.start - self.base
        return [self.base + (offset + k) % LINE_BYTES for k in range(LINE_BYTES)]

    def beats(self, flash):
        # phy_dq_in as the device returns it, first byte on [15:8]
        order = self.addresses()
        return [flash(order[2 * i]) << 8 | flash(order[2 * i + 1]) for i in range(LINE_BYTES // 2)]

    def ring_words(self, flash):
        # prefetch macro words of the slot, by word index within the line
        order = self.addresses()
        words = {}
        for k in range(4):
            chunk = order[8 * k:8 * k + 8]
            value = sum(flash(a) << (8 * i) for i, a in enumerate(chunk))
            words[(chunk[0] - self.base) // 8] = value
        return words

    def cycles(self):
        return len(self.header) + LINE_BYTES // 2


def build_command(line, beat, demand, config, epoch=0):
    base = line * LINE_BYTES
    start = base + 8 * beat if demand else base
    if demand:
        header = [(1, config.wrap_opcode << 8 | config.wrap_extension)]
    else:
        header = [(1, config.cont_opcode << 8 | config.cont_extension)]
    if config.addr4:
        header += [(1, start >> 16 & 0xFFFF), (1, start & 0xFFFF)]
    else:
        header += [(1, start >> 8 & 0xFFFF), (1, (start & 0xFF) << 8)]
    if config.mode_en:
        header.append((1, config.mode_byte << 8 | config.mode_byte))
    header += [(0, None)] * config.dummy
    return PhyCommand(demand, line, start, epoch, header)


def earliest_start(end, config, drained=None):
    # first cycle with chip select low for the next command, when the previous one
    # raised chip select in cycle end; an early end also waits for its last beat
    start = end + config.min_gap()
    return start if drained is None else max(start, drained + 1)


def may_hold_cs(prev, nxt, present=True, addr4=True, load_pending=False):
    # a pending configuration load needs chip select high, so it ends the hold
    if prev.wrap or nxt.wrap or not present or load_pending or prev.epoch != nxt.epoch:
        return False
    if nxt.line != prev.line + 1 or nxt.line >= LINE_COUNT:
        return False
    # a 3-byte address cannot follow the device across a 16 MB boundary
    if not addr4 and nxt.start >> 24 != prev.start >> 24:
        return False
    return True


def held_command(command):
    return PhyCommand(False, command.line, command.start, command.epoch, [], held=True)


@dataclass
class Entry:
    line: int
    data: bytes
    tag_error: bool = False
    parity_error: bool = False


class Cache:
    def __init__(self):
        self.clear()

    def clear(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS

    def lines(self):
        return {e.line for ways in self.ways for e in ways if e and not e.tag_error}

    def bad_entries(self, line):
        return sum(1 for e in self.ways[set_of(line)] if e and e.tag_error)

    def lookup(self, line):
        for way, entry in enumerate(self.ways[set_of(line)]):
            if entry and not entry.tag_error and entry.line == line:
                return way
        return None

    def touch(self, index, way):
        # tree bits: b0 picks the pair holding the victim, b1 ways 0/1, b2 ways 2/3
        low = way < 2
        inner = 2 if low else 4
        bits = (self.plru[index] | inner) if way in (0, 2) else (self.plru[index] & ~inner)
        self.plru[index] = bits | 1 if low else bits & ~1

    def victim(self, index):
        for way, entry in enumerate(self.ways[index]):
            if entry is None or entry.tag_error:
                return way
        bits = self.plru[index]
        if bits & 1:
            return 3 if bits & 4 else 2
        return 1 if bits & 2 else 0

    def install(self, entry, way=None):
        index = set_of(entry.line)
        if way is None:
            way = self.victim(index)
        self.ways[index][way] = entry
        self.touch(index, way)
        return way


@dataclass
class Response:
    resp: str  # OKAY or ERROR
    hrdata: int = 0
    source: str = ""  # hit, slot, miss, error
    commands: list = field(default_factory=list)


class Ospi:
    def __init__(self, flash=default_flash):
        self.flash = flash
        self.cache = Cache()
        self.ring = {}
        self.commands = []
        self.epoch = 0
        self.apb_reset()
        self.load_core_shadow()
        self.load_flash_shadow()

    # shadows
    def load_core_shadow(self):
        self.pf_enable = self.regs[PREFETCH]

    def load_flash_shadow(self):
        self.flash_config = FlashConfig.from_registers(self.regs[OPCODE], self.regs[TIMING])

    # events counted in the apb domain
    def count(self, offset):
        self.regs[offset] = min(self.regs[offset] + 1, 0xFFFF)
        self.regs[INT_STATUS] |= CHECK_FAIL

    @property
    def irq(self):
        return int(bool(self.regs[INT_STATUS] & self.regs[INT_ENABLE]))

    # apb register file
    def apb_read(self, paddr):
        offset = paddr & 0xFFC
        if offset in RW_REGISTERS or offset in COUNTERS or offset == INT_STATUS:
            return self.regs[offset], 0
        if offset == ID:
            return ID_VALUE, 0
        if offset == CTRL:
            return 0, 0
        if offset == STATUS:
            # operations complete at once here, so the busy bits read 0
            return 0b1100, 0
        return 0, 1

    def apb_write(self, paddr, pwdata, pstrb=0xF):
        offset = paddr & 0xFFC
        mask = strobe_mask(pstrb)
        if offset in RW_REGISTERS:
            stored = RW_REGISTERS[offset][1]
            value = (self.regs[offset] & ~mask | pwdata & mask) & stored
            self.regs[offset] = value
            return 0
        if offset == INT_STATUS:
            self.regs[offset] &= ~(pwdata & mask)
            return 0
        if offset in COUNTERS:
            self.regs[offset] = 0
            return 0
        if offset == CTRL:
            if pstrb & 1 and pwdata & 1:
                self.apply()
            if pstrb & 1 and pwdata & 2:
                self.invalidate()
            return 0
        return 1

    def apply(self):
        self.load_core_shadow()
        self.load_flash_shadow()

    def invalidate(self):
        self.epoch += 1
        self.ring.clear()
        self.cache.clear()
        self.regs[INT_STATUS] |= INVALIDATE_DONE

    # lone resets
    def core_reset(self, open_ports=()):
        self.cache.clear()
        self.ring.clear()
        self.epoch += 1
        self.load_core_shadow()
        return {port: Response("ERROR", 0, "error") for port in open_ports}

    def flash_reset(self):
        self.ring.clear()
        self.epoch += 1
        self.load_flash_shadow()

    def apb_reset(self):
        self.regs = {offset: reset for offset, (reset, _) in RW_REGISTERS.items()}
        self.regs.update({INT_STATUS: 0, TAG_ERRORS: 0, PARITY_ERRORS: 0})

    # prefetch ring
    def prefetch(self, line):
        command = build_command(line, 0, False, self.flash_config, self.epoch)
        self.commands.append(command)
        self.ring[line] = self.read_line(line)
        return command

    def read_line(self, line):
        base = line * LINE_BYTES
        return bytes(self.flash(base + k) for k in range(LINE_BYTES))

    # ahb read
    def fetch(self, line, beat, response):
        command = build_command(line, beat, True, self.flash_config, self.epoch)
        self.commands.append(command)
        response.commands.append(command)
        return self.read_line(line)

    def install(self, line, data, way=None):
        inject = self.regs[ERR_INJECT]
        self.regs[ERR_INJECT] = 0
        entry = Entry(line, data, bool(inject & 1), bool(inject & 2))
        return self.cache.install(entry, way)

    def ahb_read(self, port, haddr, hsize=3, hwrite=False, htrans=2):
        if not htrans & 2:
            return Response("OKAY", 0, "idle")
        if hwrite or hsize > 3:
            return Response("ERROR", 0, "error")
        line = line_of(haddr)
        beat = beat_of(haddr)
        response = Response("OKAY")
        for _ in range(8):
            # one count per lookup; replays in the design can add more, so counts are minimums
            for _ in range(self.cache.bad_entries(line)):
                self.count(TAG_ERRORS)
            way = self.cache.lookup(line)
            if way is not None:
                entry = self.cache.ways[set_of(line)][way]
                if entry.parity_error:
                    self.count(PARITY_ERRORS)
                    self.cache.ways[set_of(line)][way] = None
                    self.install(line, self.fetch(line, beat, response), way)
                    continue
                self.cache.touch(set_of(line), way)
                response.source = response.source or "hit"
                offset = 8 * beat
                response.hrdata = int.from_bytes(entry.data[offset:offset + 8], "little")
                return response
            if line in self.ring:
                response.source = response.source or "slot"
                self.install(line, self.ring.pop(line))
                continue
            response.source = response.source or "miss"
            self.install(line, self.fetch(line, beat, response))
        raise RuntimeError("read of line %#x did not settle" % line)


# self-test

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def expected_doubleword(flash, haddr):
    base = haddr & ~7
    return int.from_bytes(bytes(flash(base + i) for i in range(8)), "little")


def test_register_map():
    ospi = Ospi()
    expected = {ID: ID_VALUE, CTRL: 0, STATUS: 0b1100, OPCODE: 0xF30C11EE, TIMING: 0x04000108,
                PREFETCH: 0xF, INT_STATUS: 0, INT_ENABLE: 0, TAG_ERRORS: 0,
                PARITY_ERRORS: 0, ERR_INJECT: 0}
    for offset, value in expected.items():
        check(ospi.apb_read(offset) == (value, 0), "reset value of %#05x" % offset)
    check(ospi.apb_read(0x02C) == (0, 1), "read outside the map")
    check(ospi.apb_write(0xFFC, 1) == 1, "write outside the map")
    check(ospi.apb_write(ID, 0) == 1 and ospi.apb_read(ID)[0] == ID_VALUE, "write to ID")
    check(ospi.apb_write(STATUS, 0) == 1, "write to STATUS")
    check(ospi.apb_write(OPCODE, 0x000000AB, 0b0001) == 0, "byte write")
    check(ospi.apb_read(OPCODE)[0] == 0xF30C11AB, "pstrb honoured")
    check(ospi.apb_write(TIMING, 0xFFFFFFFF) == 0 and ospi.apb_read(TIMING)[0] == 0x0FFF111F,
          "undefined TIMING bits read 0")
    check(ospi.apb_write(TIMING, 0x00000000, 0b1000) == 0 and ospi.apb_read(TIMING)[0] == 0x00FF111F,
          "CS_HIGH written by byte 3")


def test_demand_command_4byte():
    ospi = Ospi()
    haddr = 0x80123458
    response = ospi.ahb_read(0, haddr)
    check(response.resp == "OKAY" and response.source == "miss", "first read misses")
    check(response.hrdata == expected_doubleword(default_flash, haddr & 0x0FFFFFFF), "hrdata")
    command = response.commands[0]
    check(command.wrap and command.start == 0x0123458, "wrap start at the critical beat")
    check(command.header[:3] == [(1, 0x0CF3), (1, 0x0012), (1, 0x3458)], "opcode and address")
    check(command.header[3:] == [(0, None)] * 8 and command.cycles() == 27, "dummy and data")
    check(command.addresses()[:2] == [0x0123458, 0x0123459], "first bytes")
    check(command.addresses()[8] == 0x0123440, "wrap within the line")
    check(command.beats(default_flash)[0] == default_flash(0x0123458) << 8
          | default_flash(0x0123459), "first byte on [15:8]")
    words = command.ring_words(default_flash)
    check(words[3] == expected_doubleword(default_flash, 0x0123458), "ring word by address")


def test_apply_three_byte_mode():
    ospi = Ospi()
    ospi.apb_write(TIMING, 0x00A51005)
    first = ospi.ahb_read(0, 0x00456780).commands[0]
    check(len(first.header) == 11, "TIMING has no effect before APPLY")
    ospi.apb_write(CTRL, 1)
    command = ospi.ahb_read(1, 0x004567B0).commands[0]
    check(command.header[:4] == [(1, 0x0CF3), (1, 0x4567), (1, 0xB000), (1, 0xA5A5)],
          "3-byte address and mode cycle")
    check(command.header[4:] == [(0, None)] * 5, "five dummy cycles")
    check(ospi.apb_read(CTRL)[0] == 0, "CTRL reads 0")


def test_hit_and_errors():
    ospi = Ospi()
    ospi.ahb_read(2, 0x1000)
    response = ospi.ahb_read(3, 0x1011, hsize=0)
    check(response.source == "hit" and not response.commands, "second read hits")
    check(response.hrdata == expected_doubleword(default_flash, 0x1010), "whole doubleword")
    check(ospi.ahb_read(0, 0x1000, hwrite=True).resp == "ERROR", "write is an error")
    check(ospi.ahb_read(0, 0x1000, hsize=4).resp == "ERROR", "hsize 4 is an error")
    check(ospi.ahb_read(0, 0x9000, htrans=1).source == "idle", "BUSY gets OKAY")
    ospi.prefetch(line_of(0x2000))
    response = ospi.ahb_read(0, 0x2008)
    check(response.source == "slot" and not response.commands, "prefetched line is installed")
    check(not ospi.ring, "slot consumed")


def test_eviction_order():
    ospi = Ospi()
    lines = [0x100 + 0x100 * k for k in range(5)]
    for line in lines[:4]:
        ospi.ahb_read(0, line * LINE_BYTES)
    ospi.ahb_read(0, lines[0] * LINE_BYTES)
    ospi.ahb_read(0, lines[4] * LINE_BYTES)
    check(lines[0] in ospi.cache.lines() and lines[2] not in ospi.cache.lines(),
          "pseudo-LRU victim")


def test_interrupts_and_counters():
    ospi = Ospi()
    ospi.apb_write(ERR_INJECT, 2)
    response = ospi.ahb_read(0, 0x3000)
    check(response.hrdata == expected_doubleword(default_flash, 0x3000), "data stays correct")
    check(len(response.commands) == 2, "parity failure refetches")
    check(ospi.apb_read(PARITY_ERRORS)[0] >= 1, "parity failure counted")
    check(ospi.apb_read(ERR_INJECT)[0] == 0, "injection consumed")
    check(ospi.apb_read(INT_STATUS)[0] == CHECK_FAIL and ospi.irq == 0, "masked interrupt")
    ospi.apb_write(INT_ENABLE, CHECK_FAIL)
    check(ospi.irq == 1, "enabled interrupt")
    ospi.apb_write(INT_STATUS, 0)
    check(ospi.irq == 1, "writing 0 keeps the bit")
    ospi.apb_write(INT_STATUS, CHECK_FAIL, 0b0010)
    check(ospi.irq == 1, "strobe off keeps the bit")
    ospi.apb_write(INT_STATUS, CHECK_FAIL)
    check(ospi.irq == 0 and ospi.apb_read(INT_STATUS)[0] == 0, "write 1 clears")
    check(ospi.apb_write(PARITY_ERRORS, 0, 0) == 0, "counter write is no error")
    check(ospi.apb_read(PARITY_ERRORS)[0] == 0, "counter write clears")
    ospi.regs[TAG_ERRORS] = 0xFFFE
    ospi.count(TAG_ERRORS)
    ospi.count(TAG_ERRORS)
    check(ospi.apb_read(TAG_ERRORS)[0] == 0xFFFF, "counter saturates")


def test_tag_error():
    ospi = Ospi()
    ospi.apb_write(ERR_INJECT, 1)
    response = ospi.ahb_read(1, 0x4000)
    check(response.hrdata == expected_doubleword(default_flash, 0x4000), "data stays correct")
    check(len(response.commands) == 2, "bad tag entry refetched")
    check(ospi.apb_read(TAG_ERRORS)[0] >= 1, "tag failure counted")
    check(ospi.ahb_read(1, 0x4000).source == "hit", "entry rewritten in place")


def test_invalidate():
    contents = {"version": 0}
    ospi = Ospi(lambda a: (default_flash(a) + contents["version"]) & 0xFF)
    old = ospi.ahb_read(0, 0x5000).hrdata
    contents["version"] = 1
    check(ospi.ahb_read(0, 0x5000).hrdata == old, "old contents stay cached")
    ospi.apb_write(CTRL, 2)
    check(ospi.apb_read(INT_STATUS)[0] & INVALIDATE_DONE, "INVALIDATE_DONE")
    response = ospi.ahb_read(0, 0x5000)
    check(response.source == "miss" and response.hrdata != old, "new contents after invalidate")


def test_lone_resets():
    ospi = Ospi()
    ospi.ahb_read(0, 0x6000)
    ospi.apb_write(PREFETCH, 0x3)
    errors = ospi.core_reset(open_ports=[1])
    check(errors[1].resp == "ERROR", "open data phase ends with ERROR")
    check(ospi.pf_enable == 0x3, "core shadow reloads at core reset")
    check(ospi.ahb_read(0, 0x6000).source == "miss", "walk empties the cache")
    ospi.apb_write(TIMING, 0x00000114)
    ospi.flash_reset()
    check(ospi.ahb_read(0, 0x6000).source == "hit", "hits continue over a flash reset")
    command = ospi.ahb_read(0, 0x7000).commands[0]
    check(command.header.count((0, None)) == 20, "flash shadow reloads at flash reset")
    ospi.apb_reset()
    check(ospi.apb_read(TIMING)[0] == 0x04000108, "registers return to defaults")
    command = ospi.ahb_read(0, 0x7100).commands[0]
    check(command.header.count((0, None)) == 20, "flash shadow keeps its value")
    check(ospi.pf_enable == 0x3, "core shadow keeps its value")


def test_chip_select_hold():
    config = FlashConfig()
    first = build_command(0x100, 0, False, config, 1)
    second = build_command(0x101, 0, False, config, 1)
    check(may_hold_cs(first, second), "continuous reads at adjacent lines")
    check(held_command(second).cycles() == 16, "held command is data only")
    check(not may_hold_cs(first, build_command(0x101, 0, False, config, 2)), "new epoch")
    check(not may_hold_cs(first, build_command(0x102, 0, False, config, 1)), "gap")
    check(not may_hold_cs(first, second, present=False), "next command not present")
    check(not may_hold_cs(first, second, load_pending=True), "configuration load waits")
    wrap = build_command(0x100, 2, True, config, 1)
    check(not may_hold_cs(wrap, second), "never after a wrap read")
    top = build_command(0x7FFFF, 0, False, config, 1)
    check(not may_hold_cs(top, build_command(0x80000, 0, False, config, 1), addr4=False),
          "3-byte address at a 16 MB boundary")


def test_chip_select_high_time():
    ospi = Ospi()
    check(ospi.flash_config.cs_high == 4 and ospi.flash_config.min_gap() == 4, "reset value 4")
    # the example of the command table: cs_n rises in cycle 27, next start in cycle 31
    check(earliest_start(27, ospi.flash_config) == 31, "31 cycles between starts")
    for value, gap in ((0, 1), (1, 1), (4, 4), (15, 15)):
        before = ospi.flash_config.cs_high
        ospi.apb_write(TIMING, value << 24 | 0x108)
        check(ospi.flash_config.cs_high == before, "no effect before APPLY")
        ospi.apb_write(CTRL, 1)
        check(ospi.flash_config.min_gap() == gap, "CS_HIGH %d gives %d cycles" % (value, gap))
    check(earliest_start(40, ospi.flash_config, drained=60) == 61, "an early end waits for its beats")
    check(earliest_start(40, ospi.flash_config, drained=50) == 55, "and for CS_HIGH")
    first = build_command(0x100, 0, False, ospi.flash_config, 1)
    second = build_command(0x101, 0, False, ospi.flash_config, 1)
    check(may_hold_cs(first, second) and held_command(second).cycles() == 16,
          "a held continuous read has no gap")


TESTS = [test_register_map, test_demand_command_4byte, test_apply_three_byte_mode,
         test_hit_and_errors, test_eviction_order, test_interrupts_and_counters,
         test_tag_error, test_invalidate, test_lone_resets, test_chip_select_hold,
         test_chip_select_high_time]


def self_test():
    passed = failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
            print("PASS", test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL", test.__name__, "-", error)
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
