#!/usr/bin/env python3
# Bank bench stimulus generator

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", ".."))

from model import iowc_model as m

SCRIPT = "tests/cases/bank/generate.py"
BANK = 1

# Event kinds, as the bench decodes them
HEADER = 0
REQUEST = 1
PHANTOM = 2
RELEASE = 3
SNOOP = 4
AGENT_WRITE = 5
WAIT = 6
QUIET = 7
HOLD_FILL = 8
RELEASE_FILL = 9
CREDIT_LIMIT = 10
RESET = 11
NO_WRITEBACK = 12
CONFIG = 13
PHASE = 14
MEASURE = 15
EXPECT_WITHDRAW = 16
EXPECT_PENDING = 17
WAIT_MISS = 18
RESET_VERSION = 19
WAIT_SNOOPS = 20
PARTIAL_WRITE = 21
CUT_FILL = 22
EXPECT_RESPONSE = 23
EXPECT_NEXT_FRSP = 24
CREDIT_HOLD = 25
MBIST_COMPARE = 26
WATCH = 27
EXPECT_OUTCOME = 28
MBIST_RUN = 29

# Phantom release modes
AFTER_DELAY = 0
HELD = 1
ON_WITHDRAW = 2
AFTER_WITHDRAW = 3

# Withdraw outcomes
MERGED = 1
RELEASED = 2

# Output credit classes
CPL0 = 0
CPL1 = 1
FREQ = 2
FRSP = 3
UNLIMITED = 0xFFFFFFFF

# Fill answers to REQ_S
FILL_EITHER = 0
FILL_SHARED = 1
FILL_UNIQUE = 2

FULL_BEAT = 0xFFFFFFFF


def line_address(set_index, tag):
    return (tag << 6) | set_index


def byte_address(line, offset=0):
    return (line << 6) | offset


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.initial = {}
        self.model = m.Model(self.initial_line)
        self.events = [None]
        self.data = []
        self.slots = {}
        self.slot_lines = []
        self.phantom_lines = 0
        self.current_lines = []
        self.next_seq = [0, 0]

    # Initial memory, random per line
    def initial_line(self, line):
        if line not in self.initial:
            self.initial[line] = bytes(self.random.getrandbits(8) for _ in range(m.LINE_BYTES))
        return self.initial[line]

    def slot(self, local):
        if local not in self.slots:
            self.slots[local] = len(self.slot_lines)
            self.slot_lines.append(local)
            self.model.line(m.global_line(local, BANK))
        return self.slots[local]

    def add(self, kind, port=0, op=0, asize=0, flags=0, arg0=0, arg1=0, address=0,
            data_index=0, expect_index=0, fold=0):
        if kind in (REQUEST, PHANTOM, PARTIAL_WRITE):
            self.next_seq[port] = (self.next_seq[port] + 1) % 256
        self.events.append((kind, port, op, asize, flags, arg0, arg1, address, data_index, expect_index, fold))
        return len(self.events) - 1

    def add_data(self, values):
        index = len(self.data)
        for value, enables in values:
            self.data.append((value, enables))
        return index

    # Requests to this bank
    def request(self, port, op, address, beats=(), asize=0):
        local = address >> 6
        slot = self.slot(local)
        global_line = m.global_line(local, BANK)
        result = self.model.request(port, op, m.global_address(address, BANK), beats, asize)
        history = self.model.versions(global_line)
        data_index = self.add_data(beats) if beats else 0
        expect_index = self.add_data([(beat, 0) for beat in result.beats]) if result else 0
        flags = 1 if len(beats) == 2 else 0
        return self.add(REQUEST, port, op, asize, flags, slot, len(history) - 1, address,
                        data_index, expect_index, m.fold(history[-1].data))

    def read32(self, port, address):
        return self.request(port, m.READ32, address)

    def read64(self, port, address):
        return self.request(port, m.READ64, address)

    def write(self, port, address, value=None, enables=FULL_BEAT):
        value = self.random.getrandbits(256) if value is None else value
        return self.request(port, m.WRITE, address, [(value, enables)])

    def write_line(self, port, line, enables=(FULL_BEAT, FULL_BEAT)):
        beats = [(self.random.getrandbits(256), enables[0]), (self.random.getrandbits(256), enables[1])]
        return self.request(port, m.WRITE, byte_address(line), beats)

    def atomic(self, port, op, address, asize, operand=None, swap=None, match=None):
        size = m.ASIZE_BYTES[asize]
        mask = (1 << (8 * size)) - 1
        if op == m.CAS:
            current = self.current(address, size)
            compare = current if match else (current ^ (1 + self.random.getrandbits(8 * size - 1)))
            swap = self.random.getrandbits(8 * size) if swap is None else swap
            value = (swap << 128) | (compare & mask)
        else:
            operand = self.random.getrandbits(8 * size) if operand is None else operand
            value = operand
        return self.request(port, op, address, [(value, 0)], asize)

    def current(self, address, size):
        line = self.model.line(m.global_line(address >> 6, BANK))
        offset = address & 63
        return int.from_bytes(bytes(line[offset:offset + size]), "little")

    # Requests of other banks that only take an ordering number
    def phantom(self, port, posted, mode=AFTER_DELAY, delay=0, target=0):
        self.phantom_lines += 1
        local = (0x3FF << 20) + self.phantom_lines
        address = m.global_address(local << 6, (BANK + 1) % m.BANKS)
        if posted:
            self.model.request(port, m.WRITE, address, [(self.phantom_lines, 1)])
        else:
            self.model.request(port, m.READ32, address)
        return self.add(PHANTOM, port, mode, 0, 1 if posted else 0, delay, target)

    def release(self, phantom):
        return self.add(RELEASE, arg0=phantom)

    # Fabric and bench controls
    def snoop(self, line, invalidate=False):
        return self.add(SNOOP, op=11 if invalidate else 10, arg0=self.slot(line))

    def agent_write(self, line, value=None, mask=(1 << m.LINE_BYTES) - 1):
        value = bytes(self.random.getrandbits(8) for _ in range(m.LINE_BYTES)) if value is None else value
        slot = self.slot(line)
        global_line = m.global_line(line, BANK)
        self.model.agent_write(global_line, value, mask)
        history = self.model.versions(global_line)
        low = int.from_bytes(value[0:32], "little")
        high = int.from_bytes(value[32:64], "little")
        data_index = self.add_data([(low, mask & FULL_BEAT), (high, mask >> 32)])
        return self.add(AGENT_WRITE, arg0=slot, arg1=len(history) - 1, data_index=data_index,
                        fold=m.fold(history[-1].data))

    def wait(self, cycles):
        return self.add(WAIT, arg0=cycles)

    def quiet(self):
        return self.add(QUIET)

    def hold_fill(self, line):
        return self.add(HOLD_FILL, arg0=self.slot(line))

    def release_fill(self, line):
        return self.add(RELEASE_FILL, arg0=self.slot(line))

    def wait_miss(self, line):
        return self.add(WAIT_MISS, arg0=self.slot(line))

    def wait_snoops(self):
        return self.add(WAIT_SNOOPS)

    def credit_limit(self, credit_class, grants=UNLIMITED, delay=0):
        return self.add(CREDIT_LIMIT, op=credit_class, arg0=grants, arg1=delay)

    def credit_hold(self, credit_class, cycles):
        return self.add(CREDIT_HOLD, op=credit_class, arg0=cycles)

    def no_writeback(self, line):
        return self.add(NO_WRITEBACK, arg0=self.slot(line))

    def config(self, snoop_rate=0, gap_rate=0, fill=FILL_EITHER, fill_latency=(4, 24), credit_delay=4,
               fabric_first=512, read_unique=False):
        address = fill_latency[0] | (fill_latency[1] << 16) | (credit_delay << 32) | (fabric_first << 48)
        return self.add(CONFIG, op=fill, flags=1 if read_unique else 0, arg0=snoop_rate, arg1=gap_rate,
                        address=address)

    def phase(self, text):
        encoded = text.encode("ascii")
        if len(encoded) > 32:
            raise ValueError("phase text over 32 characters: %r" % text)
        data_index = self.add_data([(int.from_bytes(encoded.ljust(32, b"\0"), "big"), 0)])
        return self.add(PHASE, data_index=data_index)

    def measure(self, start):
        return self.add(MEASURE, op=0 if start else 1)

    def expect_withdraw(self, merged, released):
        return self.add(EXPECT_WITHDRAW, arg0=merged, arg1=released)

    def expect_pending(self, event):
        return self.add(EXPECT_PENDING, arg0=event)

    # Core reset of the bank, alone or cutting a two-beat write or a fill at one of its beats
    def reset(self, uncertain=False, mbist=False, cut_write=None, cut_fill=None):
        before = {line: len(versions) for line, versions in self.model.history.items()}
        self.model.reset(uncertain)
        if cut_write is not None:
            port, line, beat = cut_write
            beats = [(self.random.getrandbits(256), FULL_BEAT), (self.random.getrandbits(256), FULL_BEAT)]
            index = self.add(PARTIAL_WRITE, port, m.WRITE, 0, 1, self.slot(line), beat, byte_address(line),
                             self.add_data(beats))
        elif cut_fill is not None:
            index = self.add(CUT_FILL, arg1=cut_fill)
        else:
            index = self.add(RESET, flags=(1 if uncertain else 0) | (2 if mbist else 0))
        self.next_seq = [0, 0]
        for local, slot in self.slots.items():
            global_line = m.global_line(local, BANK)
            history = self.model.versions(global_line)
            if len(history) != before[global_line]:
                self.add(RESET_VERSION, flags=1 if uncertain else 0, arg0=slot, arg1=len(history) - 1,
                         fold=m.fold(history[-1].data))
        return index

    def mbist_compare(self):
        return self.add(MBIST_COMPARE)

    # MBIST on a running bank, which loses every line as a reset does but opens no input credits
    def mbist_run(self):
        before = {line: len(versions) for line, versions in self.model.history.items()}
        self.model.reset()
        index = self.add(MBIST_RUN)
        for local, slot in self.slots.items():
            global_line = m.global_line(local, BANK)
            history = self.model.versions(global_line)
            if len(history) != before[global_line]:
                self.add(RESET_VERSION, arg0=slot, arg1=len(history) - 1, fold=m.fold(history[-1].data))
        return index

    # Judge every access to one set against the pseudo-LRU order, one access at a time
    def watch(self, set_index):
        return self.add(WATCH, op=1, arg1=set_index)

    def unwatch(self):
        return self.add(WATCH, op=0)

    def expect_outcome(self, event, outcome):
        return self.add(EXPECT_OUTCOME, op=outcome, arg0=event)

    def expect_response(self, line, with_data):
        return self.add(EXPECT_RESPONSE, op=1 if with_data else 0, arg0=self.slot(line))

    def expect_next_writeback(self):
        return self.add(EXPECT_NEXT_FRSP, op=1)

    def expect_next_response(self, line):
        return self.add(EXPECT_NEXT_FRSP, op=2, arg0=self.slot(line))

    # Output files
    def write_files(self, folder):
        self.model.flush()
        self.events[0] = (HEADER, 0, 0, 0, 0, len(self.events), len(self.slot_lines), 0, len(self.data), 0, 0)
        banner = "// generated by %s; do not edit\n" % SCRIPT
        with open(os.path.join(folder, self.name + ".events.hex"), "w") as out:
            out.write(banner)
            for record in self.events:
                out.write(event_hex(*record) + "\n")
        with open(os.path.join(folder, self.name + ".data.hex"), "w") as out:
            out.write(banner)
            for value, enables in self.data:
                out.write("%08x%064x\n" % (enables, value))
        with open(os.path.join(folder, self.name + ".lines.hex"), "w") as out:
            out.write(banner)
            for local in self.slot_lines:
                global_line = m.global_line(local, BANK)
                certain = global_line not in self.model.uncertain
                initial = m.line_value(self.initial[global_line])
                final = m.line_value(self.model.image[global_line])
                out.write("%02x0000%010x%0128x%0128x\n" % (1 if certain else 0, local, initial, final))
        requests = sum(1 for record in self.events[1:] if record[0] == REQUEST)
        print("%s: %d events, %d requests, %d lines, %d data words"
              % (self.name, len(self.events), requests, len(self.slot_lines), len(self.data)))


def event_hex(kind, port, op, asize, flags, arg0, arg1, address, data_index, expect_index, fold):
    return "%02x%02x%02x%02x%08x%08x%08x%016x%08x%08x%016x" % (
        kind, port, op, asize, flags, arg0, arg1, address, data_index, expect_index, fold)


# Random traffic over a few crowded sets
def random_traffic(case, lines, count, phantoms=True):
    for index in range(count):
        port = case.random.randrange(2)
        line = case.random.choice(lines)
        choice = case.random.randrange(100)
        if choice < 14:
            case.read32(port, byte_address(line, 32 * case.random.randrange(2)))
        elif choice < 24:
            case.read64(port, byte_address(line))
        elif choice < 42:
            half = case.random.randrange(2)
            enables = case.random.choice([FULL_BEAT, case.random.getrandbits(32)])
            case.write(port, byte_address(line, 32 * half), enables=enables)
        elif choice < 54:
            enables = case.random.choice([(FULL_BEAT, FULL_BEAT), (case.random.getrandbits(32), FULL_BEAT),
                                          (case.random.getrandbits(32), case.random.getrandbits(32))])
            case.write_line(port, line, enables)
        elif choice < 66:
            asize = case.random.randrange(2)
            size = m.ASIZE_BYTES[asize]
            case.atomic(port, m.FADD, byte_address(line, size * case.random.randrange(64 // size)), asize)
        elif choice < 76:
            asize = case.random.randrange(2)
            size = m.ASIZE_BYTES[asize]
            case.atomic(port, m.SWAP, byte_address(line, size * case.random.randrange(64 // size)), asize)
        elif choice < 88:
            asize = case.random.randrange(3)
            size = m.ASIZE_BYTES[asize]
            case.atomic(port, m.CAS, byte_address(line, size * case.random.randrange(64 // size)), asize,
                        match=case.random.randrange(2) == 0)
        elif choice < 93 and phantoms:
            case.phantom(port, case.random.randrange(3) != 0, AFTER_DELAY, case.random.randrange(40))
        elif choice < 97:
            case.snoop(line, invalidate=case.random.randrange(2) == 0)
        else:
            case.wait(case.random.randrange(1, 30))


def crowded_lines(case, sets, tags):
    return [line_address(set_index, tag) for set_index in sets for tag in tags]


def make_workload():
    case = Case("workload", 101)
    case.config(fill=FILL_UNIQUE, fill_latency=(8, 16), credit_delay=1)

    # Warm up two ways of every set
    case.phase("warm up 128 lines")
    lines = [line_address(set_index, tag) for tag in (0x11, 0x2345) for set_index in range(64)]
    for index, line in enumerate(lines):
        case.write_line(index % 2, line)
    case.quiet()

    # Stream line write hits from both ports
    case.phase("stream line write hits")
    case.measure(True)
    for index in range(1150):
        case.write_line(index % 2, lines[index % len(lines)])
    case.measure(False)
    return case


def withhold_credits(case, count):
    for _ in range(count):
        case.credit_limit(case.random.choice([CPL0, CPL1, FREQ, FRSP]), 0)
        case.wait(case.random.randrange(20, 200))
        for credit_class in (CPL0, CPL1, FREQ, FRSP):
            case.credit_limit(credit_class, UNLIMITED)
        random_traffic(case, case.current_lines, 25)


def make_random(seed):
    case = Case("random", seed)
    case.config(snoop_rate=24, gap_rate=120, fill=FILL_EITHER, fill_latency=(4, 40), credit_delay=6)
    sets = [3, 17, 18, 40, 63, 0]
    lines = crowded_lines(case, sets, [0x1, 0x2, 0x3, 0x4, 0x5, 0x1000, 0x3FFFFFFFF])
    case.phase("random traffic")
    random_traffic(case, lines, 650)
    case.quiet()

    # Other agent writes some lines between the parts
    case.phase("agent writes")
    for line in case.random.sample(lines, 6):
        case.agent_write(line)
    case.agent_write(lines[0], mask=case.random.getrandbits(64))

    # Credits returned late or withheld for a while
    case.phase("random traffic, credits withheld")
    case.config(snoop_rate=40, gap_rate=40, fill=FILL_EITHER, fill_latency=(2, 60), credit_delay=30)
    case.current_lines = lines[:21]
    random_traffic(case, lines[:21], 300)
    withhold_credits(case, 6)
    case.quiet()

    case.phase("random traffic, read_unique")
    case.config(snoop_rate=30, gap_rate=60, fill=FILL_EITHER, fill_latency=(4, 30), credit_delay=4, read_unique=True)
    random_traffic(case, lines[14:], 250)
    case.quiet()
    case.config(snoop_rate=0, fill=FILL_EITHER, credit_delay=2)
    return case


def make_atomic():
    case = Case("atomic", 303)
    case.config(fill=FILL_UNIQUE, fill_latency=(6, 12), credit_delay=1)
    target = line_address(9, 0x77)
    other = line_address(9, 0x78)

    # Chains behind a miss
    case.phase("atomics chained behind a miss")
    for index in range(12):
        case.atomic(index % 2, m.FADD, byte_address(target, 8), 1)
    case.quiet()

    # Back-to-back to one address
    case.phase("fetch-add to one address")
    for index in range(48):
        case.atomic(index % 2, m.FADD, byte_address(target, 8), 1, operand=case.random.choice(
            [1, 0xFFFF_FFFF_FFFF_FFFF, case.random.getrandbits(64)]))
    for index in range(24):
        case.atomic(index % 2, m.FADD, byte_address(target, 12), 0, operand=0xFFFF_FFFF - index)

    case.phase("swap and compare-and-swap")
    for index in range(60):
        op = case.random.choice([m.SWAP, m.CAS, m.FADD])
        asize = case.random.choice([0, 1, 2]) if op == m.CAS else case.random.choice([0, 1])
        offset = {0: 8, 1: 8, 2: 0}[asize]
        case.atomic(case.random.randrange(2), op, byte_address(target, offset), asize,
                    match=case.random.randrange(3) != 0)

    # Neighbours in one column and in other columns
    case.phase("atomics to neighbouring words")
    for index in range(80):
        op = case.random.choice([m.SWAP, m.CAS, m.FADD])
        asize = case.random.choice([0, 1, 2]) if op == m.CAS else case.random.choice([0, 1])
        size = m.ASIZE_BYTES[asize]
        column = case.random.choice([0, 0, 1, 3])
        offset = 16 * column + size * case.random.randrange(16 // size)
        case.atomic(case.random.randrange(2), op, byte_address(target, offset), asize,
                    match=case.random.randrange(2) == 0)

    # Fetch-adds that take their old value from the macro read or from the line of a write just ahead
    case.phase("fetch-add without forwarding")
    for index in range(96):
        port = case.random.randrange(2)
        line = case.random.choice([target, other])
        column = case.random.randrange(4)
        if case.random.randrange(3) == 0:
            case.write(port, byte_address(line, 32 * (column // 2)))
        operand = case.random.choice([case.random.getrandbits(64), (1 << 64) - 1 - case.random.getrandbits(8),
                                      1 << case.random.randrange(64)])
        case.atomic(port, m.FADD, byte_address(line, 16 * column + 8 * case.random.randrange(2)), 1, operand=operand)

    # Reads and partial writes between atomics
    case.phase("atomics with reads and writes")
    for index in range(80):
        choice = case.random.randrange(6)
        port = case.random.randrange(2)
        line = case.random.choice([target, target, other])
        if choice == 0:
            case.read32(port, byte_address(line, 32 * case.random.randrange(2)))
        elif choice == 1:
            case.write(port, byte_address(line, 0), enables=case.random.getrandbits(32))
        elif choice == 2:
            case.read64(port, byte_address(line))
        else:
            case.atomic(port, case.random.choice([m.FADD, m.SWAP]), byte_address(line, 8 * case.random.randrange(2)), 1)
    return case


# Spend the bank's two FRSP credits on responses without data, and grant no more
def starve_frsp(case, spare_set):
    case.credit_limit(FRSP, 0)
    case.snoop(line_address(spare_set, 0x3F000), False)
    case.snoop(line_address(spare_set, 0x3F001), False)
    case.wait_snoops()


def tagword_rounds(case):
    for round_index, set_index in enumerate([5, 6, 7, 8]):
        first = line_address(set_index, 0x100 + round_index)
        second = line_address(set_index, 0x200 + round_index)
        third = line_address(set_index, 0x300 + round_index)
        case.phase("set %d: fill two lines clean" % set_index)
        case.read32(0, byte_address(first))
        case.read32(1, byte_address(second))
        case.quiet()

        # Back-to-back hits that each change the set's tag word
        case.phase("set %d: back-to-back writes" % set_index)
        if round_index % 2:
            case.write_line(0, second)
            case.write_line(1, first)
        else:
            case.write_line(0, first)
            case.write_line(1, second)
        case.write(0, byte_address(first, 32), enables=case.random.getrandbits(32))
        case.write(1, byte_address(second), enables=case.random.getrandbits(32))

        # A fill and snoop downgrades to the same set
        case.phase("set %d: fill and downgrades" % set_index)
        case.read64(0, byte_address(third))
        case.write_line(1, first)
        case.snoop(second)
        case.write_line(0, second)
        case.snoop(first)
        case.write(1, byte_address(first), enables=FULL_BEAT)
        case.write(0, byte_address(second, 32), enables=FULL_BEAT)
        case.wait(40)

        # Evict both by four new lines of the set
        case.phase("set %d: evict both" % set_index)
        for tag in range(4):
            case.write_line(tag % 2, line_address(set_index, 0x400 + 16 * round_index + tag))
        case.quiet()


def held_rounds(case):
    for round_index, set_index in enumerate([20, 21, 22, 23, 24, 25]):
        lines = [line_address(set_index, 0x40 + 8 * round_index + way) for way in range(3)]
        case.phase("set %d: fill three lines clean" % set_index)
        for line in lines:
            case.read32(0, byte_address(line))
        case.quiet()

        # Read-modify-write then a second access to the same column of another line
        case.phase("set %d: column conflicts" % set_index)
        column = round_index % 4
        for step in range(6):
            first, second = case.random.sample(lines, 2)
            port = step % 2
            kind = (round_index + step) % 3
            if kind == 0:
                case.write(port, byte_address(first, 32 * (column // 2)), enables=0x0000FFFF << (16 * (column % 2)))
                case.atomic(1 - port, m.FADD, byte_address(second, 16 * column), 1)
            elif kind == 1:
                case.atomic(port, m.CAS, byte_address(first, 16 * column), 2, match=True)
                case.write(1 - port, byte_address(second, 32 * (column // 2)), enables=case.random.getrandbits(32))
            else:
                case.atomic(port, m.SWAP, byte_address(first, 16 * column + 4), 0)
                case.read32(1 - port, byte_address(second, 32 * (column // 2)))
                case.atomic(port, m.FADD, byte_address(second, 16 * column), 0)

        # A fill into the set while column conflicts go on
        case.phase("set %d: fill during conflicts" % set_index)
        newcomer = line_address(set_index, 0x900 + round_index)
        case.write(0, byte_address(newcomer), enables=0xF)
        case.atomic(1, m.FADD, byte_address(lines[0], 16 * column), 1)
        case.write(0, byte_address(lines[1], 32 * (column // 2)), enables=0xFF00FF00)
        case.wait(12)
        case.atomic(1, m.SWAP, byte_address(lines[2], 16 * column), 1)
        case.write(0, byte_address(lines[0], 32 * (column // 2)), enables=0x00FF00FF)
        case.quiet()

        # Evict the set
        case.phase("set %d: evict" % set_index)
        for tag in range(4):
            case.write_line(tag % 2, line_address(set_index, 0xA00 + 16 * round_index + tag))
        case.quiet()


def make_tagword():
    case = Case("tagword", 404)
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 10), credit_delay=2)
    tagword_rounds(case)
    held_rounds(case)

    # Fill and snoop held without an FRSP credit while older tag writes retire
    for round_index, hold in enumerate([4, 8, 12]):
        set_index = 28 + round_index
        dirty = [line_address(set_index, 0xB0 + way) for way in range(4)]
        newcomer = line_address(set_index, 0xC0)
        case.phase("set %d: snoop held %d cycles" % (set_index, hold))
        case.config(fill=FILL_SHARED, fill_latency=(4, 10), credit_delay=2)
        for index, line in enumerate(dirty):
            case.write_line(index % 2, line)
        case.quiet()
        starve_frsp(case, 60)
        case.hold_fill(newcomer)
        case.read32(0, byte_address(newcomer, 32))
        case.wait_miss(newcomer)
        case.wait(10)
        case.release_fill(newcomer)
        case.wait(1)
        case.expect_response(dirty[1], True)
        case.snoop(dirty[1])
        case.write(1, byte_address(dirty[2]), enables=0xF0)
        case.write(0, byte_address(dirty[3], 32), enables=0xF)
        case.wait(hold)
        case.credit_limit(FRSP, UNLIMITED)
        case.quiet()
        case.read64(1, byte_address(newcomer))
        case.write(0, byte_address(dirty[1]), enables=0x3)
        case.quiet()
    return case


def make_tables():
    case = Case("tables", 707)
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 10), credit_delay=2)
    sets = [44, 45, 46, 47, 48]

    # Fill five sets with dirty lines
    case.phase("fill five sets dirty")
    for set_index in sets:
        for way in range(4):
            case.write_line(way % 2, line_address(set_index, 0x10 + way))
    case.quiet()

    # Five misses with dirty victims while the writebacks drain slowly
    case.phase("five misses at the evict limit")
    case.credit_limit(FRSP, UNLIMITED, 60)
    holds = [line_address(set_index, 0x20) for set_index in sets[:4]]
    for line in holds:
        case.hold_fill(line)
    for index, set_index in enumerate(sets):
        case.write_line(index % 2, line_address(set_index, 0x20))
    case.write(1, byte_address(line_address(sets[4], 0x20), 32), enables=0xF0F0)
    for line in holds:
        case.wait_miss(line)

    # Snoops must still be answered with every miss entry taken
    case.phase("snoops with miss entries full")
    for set_index in sets:
        case.snoop(line_address(set_index, 0x11), set_index % 2 == 0)
    case.snoop(line_address(sets[0], 0x12), True)
    case.wait_snoops()
    for line in holds:
        case.release_fill(line)
    case.quiet()

    # A new write to a line just as its waiting write is replayed
    case.credit_limit(FRSP, UNLIMITED, 0)
    for offset in range(8):
        line = line_address(50, 0x30 + offset)
        case.phase("replay race, offset %d" % offset)
        case.hold_fill(line)
        case.write(offset % 2, byte_address(line), enables=0xFFFF)
        case.wait_miss(line)
        case.release_fill(line)
        if offset:
            case.wait(offset)
        case.write(1 - offset % 2, byte_address(line), enables=0x00FF)
        case.read32(offset % 2, byte_address(line))
        case.quiet()

    # Misses and snoops mixed, writebacks still slow
    case.phase("misses and snoops mixed")
    case.config(snoop_rate=60, fill=FILL_EITHER, fill_latency=(4, 30), credit_delay=2)
    case.credit_limit(FRSP, UNLIMITED, 25)
    lines = crowded_lines(case, sets, [0x10, 0x11, 0x12, 0x13, 0x20, 0x21, 0x22, 0x23])
    random_traffic(case, lines, 250, phantoms=False)
    case.quiet()
    case.credit_limit(FRSP, UNLIMITED, 0)
    case.config(snoop_rate=0, fill=FILL_EITHER, credit_delay=2)
    tracker_rounds(case)
    lone_waiter_rounds(case)
    read_slot_rounds(case)
    return case


# Chains in a full tracker, whose entries are taken lowest first
def tracker_rounds(case):
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 10), credit_delay=2)
    resident = [line_address(33 + index, 0x140 + index) for index in range(6)]
    case.phase("warm lines for the tracker")
    for index, line in enumerate(resident):
        case.write(index % 2, byte_address(line), enables=0xF)
    case.quiet()

    # A miss in the first entry, a request of another line in the last, then a new request to the missed line
    line = line_address(30, 0x150)
    other = line_address(31, 0x151)
    case.phase("request behind a full tracker")
    case.hold_fill(line)
    case.hold_fill(other)
    case.write(0, byte_address(line), enables=0xFF)
    case.wait_miss(line)
    for index in range(3):
        case.read32(0, byte_address(resident[index]))
    held = case.phantom(1, True, HELD)
    for index in range(3):
        case.read32(1, byte_address(resident[3 + index]))
    case.read32(1, byte_address(other))
    case.wait_miss(other)
    case.wait(10)
    case.release(held)
    case.wait(40)
    case.write(1, byte_address(line, 8), enables=0xFF00)
    case.wait(30)
    case.release_fill(line)
    case.release_fill(other)
    case.quiet()

    # A chain whose younger request takes a lower entry than the older one
    line = line_address(32, 0x152)
    case.phase("chain across tracker entries")
    case.hold_fill(line)
    case.write(0, byte_address(line), enables=0xFF)
    case.wait_miss(line)
    held = case.phantom(1, True, HELD)
    for index in range(4):
        case.read32(1, byte_address(resident[index]))
    case.write(0, byte_address(line), enables=0xFF)
    case.wait(10)
    case.release(held)
    case.wait(40)
    case.write(1, byte_address(line), enables=0xFF)
    case.wait(10)
    case.release_fill(line)
    case.quiet()

    # A chain head in the last entry waits for the pointer after its fill, with its follower in a lower entry
    for lower in (3, 4, 5):
        line = line_address(34 + lower, 0x160 + lower)
        misses = [line_address(40 + index, 0x170 + 8 * lower + index) for index in range(lower - 3)]
        case.phase("chain tail in entry %d" % lower)
        for miss in misses:
            case.hold_fill(miss)
        case.hold_fill(line)
        held = case.phantom(0, True, HELD)
        for index in range(3):
            case.read32(0, byte_address(resident[index]))
        for miss in misses:
            case.read32(1, byte_address(miss))
        other_held = case.phantom(1, True, HELD)
        for index in range(7 - lower):
            case.read32(1, byte_address(resident[3 + index % 3], 32))
        case.write(0, byte_address(line), enables=0xFF)
        case.wait_miss(line)
        case.release(other_held)
        case.wait(40)
        case.read32(1, byte_address(line))
        case.wait(10)
        case.release_fill(line)
        case.wait(30)
        case.write(1, byte_address(line), enables=0xFF)
        case.wait(30)
        for miss in misses:
            case.release_fill(miss)
        case.release(held)
        case.quiet()


# A lone miss in one tracker entry while a chain of another line takes the other entries, then a new
# request to the lone line. It must join that line's chain and send no second fill request.
def lone_waiter_rounds(case):
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 10), credit_delay=2)
    for lone in range(7):
        chained = line_address(20 + lone % 4, 0x180 + lone)
        single = line_address(24 + lone % 4, 0x190 + lone)
        case.phase("lone miss in entry %d" % lone)
        case.hold_fill(chained)
        case.hold_fill(single)
        for entry in range(7):
            if entry == lone:
                case.write(entry % 2, byte_address(single), enables=0xF)
            else:
                case.write(entry % 2, byte_address(chained, 4 * entry), enables=0xF)
        case.wait_miss(single)
        case.wait(10)
        case.write(1, byte_address(single, 8), enables=0xFF)
        case.wait(20)
        case.release_fill(chained)
        case.release_fill(single)
        case.quiet()


# A full write miss whose dirty victim finds the read slot taken by the column write of a hit three beats
# ahead. It is the last request of its round, so no later release can wake it; it must retry at once.
def read_slot_rounds(case):
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 10), credit_delay=2)
    hits = [line_address(61, 0x1A0 + way) for way in range(4)]
    victims = [line_address(62, 0x1B0 + way) for way in range(4)]
    case.phase("dirty lines for read slots")
    for index, line in enumerate(hits + victims):
        case.write_line(index % 2, line)
    case.quiet()

    # Miss by one beat, then by a line write, behind 1 to 5 write hits
    # A one-beat miss loses its read slot only from three hits on, so the shorter rounds see it granted.
    for line_write in (False, True):
        for hits_ahead in range(1, 6):
            miss = line_address(62, 0x1C0 + 8 * int(line_write) + hits_ahead)
            case.phase("read slot taken, %s, %d hits" % ("line" if line_write else "beat", hits_ahead))
            for index in range(hits_ahead):
                case.write(index % 2, byte_address(hits[index % 4], 32 * (index // 4)))
            if line_write:
                case.write_line(hits_ahead % 2, miss)
            else:
                case.write(hits_ahead % 2, byte_address(miss, 32))
            case.quiet()


def make_snoop():
    case = Case("snoop", 606)
    case.config(fill=FILL_SHARED, fill_latency=(4, 12), credit_delay=2)

    # Snoop before the fill, from I and from S
    for index, (invalidate, start_shared) in enumerate([(True, False), (False, False), (True, True), (False, True)]):
        line = line_address(30 + index, 0x55)
        case.phase("snoop before fill, case %d" % index)
        if start_shared:
            case.read32(0, byte_address(line))
            case.quiet()
        case.hold_fill(line)
        case.write(index % 2, byte_address(line, 32), enables=case.random.getrandbits(32))
        case.atomic(1 - index % 2, m.FADD, byte_address(line, 8), 1)
        case.wait_miss(line)
        case.expect_response(line, False)
        case.snoop(line, invalidate)
        case.wait_snoops()
        case.wait(10)
        case.release_fill(line)
        case.quiet()
        case.snoop(line, True)
        case.quiet()

    # Read miss with a snoop before its fill
    line = line_address(34, 0x56)
    case.phase("snoop before a read fill")
    case.hold_fill(line)
    case.read64(1, byte_address(line))
    case.wait_miss(line)
    case.expect_response(line, False)
    case.snoop(line, True)
    case.wait_snoops()
    case.release_fill(line)
    case.quiet()

    # Snoops while the writebacks wait for credits
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 12), credit_delay=2)
    for rounds, grants in enumerate([0, 1]):
        set_index = 40 + rounds
        victims = [line_address(set_index, 0x60 + way) for way in range(4)]
        case.phase("evict buffer snoop, %d grant" % grants)
        for line in victims:
            case.write_line(0, line)
        case.quiet()
        starve_frsp(case, 50 + rounds)
        case.credit_limit(FRSP, grants)
        newcomers = [line_address(set_index, 0x70 + way) for way in range(2)]
        for line in newcomers:
            case.write(1, byte_address(line), enables=0x1)
        case.wait_miss(newcomers[0])
        case.wait(40)
        for line in victims:
            if grants == 0:
                case.no_writeback(line)
                case.expect_response(line, True)
            case.snoop(line, True)
        case.wait(30)
        case.credit_limit(FRSP, UNLIMITED)
        case.quiet()

    # Snoop to the victim right behind the miss that evicts it
    for offset in range(4):
        set_index = 36 + offset
        victim = line_address(set_index, 0x80)
        others = [line_address(set_index, 0x81 + way) for way in range(3)]
        case.phase("snoop behind its eviction, %d" % offset)
        case.write_line(0, victim)
        for line in others:
            case.read32(1, byte_address(line))
        case.quiet()
        starve_frsp(case, 56 + offset)
        case.no_writeback(victim)
        case.expect_response(victim, True)
        case.read32(0, byte_address(line_address(set_index, 0x90)))
        if offset:
            case.wait(offset)
        case.snoop(victim, offset % 2 == 0)
        case.wait(20)
        case.credit_limit(FRSP, UNLIMITED)
        case.quiet()

    # Two snoops to one buffered line
    set_index = 42
    victim = line_address(set_index, 0xA0)
    others = [line_address(set_index, 0xA1 + way) for way in range(3)]
    case.phase("two snoops to one buffered line")
    case.write_line(1, victim)
    for line in others:
        case.read32(0, byte_address(line))
    case.quiet()
    starve_frsp(case, 52)
    case.read32(0, byte_address(line_address(set_index, 0xB0)))
    case.wait(40)
    case.no_writeback(victim)
    case.expect_response(victim, True)
    case.snoop(victim, False)
    case.wait(20)
    case.credit_limit(FRSP, UNLIMITED)
    case.wait_snoops()
    case.expect_response(victim, False)
    case.snoop(victim, True)
    case.quiet()

    # Snoop after the writeback has left
    set_index = 43
    victim = line_address(set_index, 0xC0)
    case.phase("snoop after the writeback left")
    case.write_line(0, victim)
    case.quiet()
    for way in range(4):
        case.read32(way % 2, byte_address(line_address(set_index, 0xC1 + way)))
    case.quiet()
    case.expect_response(victim, False)
    case.snoop(victim, True)
    case.quiet()
    snoop_past_waiting_atomic(case)
    return case


# Fill latency and the gaps after each step of a round, with requests ahead of fabric beats at the input
SNOOP_PAST_ROUNDS = [(5, (0, 0, 1, 0, 0, 1)), (11, (0, 1, 0, 0, 1, 0)), (5, (0, 0, 1, 1, 4, 0)),
                     (8, (0, 1, 0, 0, 1, 4))]


# A snoop takes the only eviction buffer entry with a dirty response, and an atomic miss with a dirty
# victim waits for it. When the response leaves, the atomic replays while a snoop of a line that the
# bank does not hold is in B1, so the entry is kept for that snoop. The snoop needs no entry, and the
# atomic must still be replayed and send its fill request.
def snoop_past_waiting_atomic(case):
    for round_index, (latency, gaps) in enumerate(SNOOP_PAST_ROUNDS):
        set_index = 8 + round_index
        dirty_first, snooped, dirty_second, clean = [line_address(set_index, 0x630 + way) for way in range(4)]
        absent = line_address(set_index, 0x638)
        target = line_address(set_index, 0x639)
        case.phase("snoop past a waiting atomic, %d" % round_index)
        case.config(fill=FILL_UNIQUE, fill_latency=(latency, latency), credit_delay=1, fabric_first=0)
        for port, line in ((0, dirty_first), (1, snooped), (0, dirty_second)):
            case.write_line(port, line)
            case.quiet()
        case.read32(1, byte_address(clean))
        case.quiet()
        steps = [lambda: case.snoop(snooped),
                 lambda: case.write(1, byte_address(snooped, 32), enables=0xFFFF0000),
                 lambda: case.snoop(absent),
                 lambda: case.atomic(0, m.FADD, byte_address(target, 16), 0),
                 lambda: case.write(0, byte_address(dirty_second, 32), enables=0x00FF00FF),
                 lambda: case.atomic(0, m.SWAP, byte_address(target, 4), 0)]
        for step, gap in zip(steps, gaps):
            step()
            if gap:
                case.wait(gap)
        case.quiet()
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 12), credit_delay=2)


def make_pointer():
    case = Case("pointer", 808)
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 10), credit_delay=2)
    data_line = line_address(12, 0x123)
    flag_line = line_address(13, 0x456)
    other_line = line_address(14, 0x789)

    # Own the flag and the other port's line
    case.phase("warm the flag line")
    case.write(0, byte_address(flag_line), enables=0xF)
    case.write(1, byte_address(other_line), enables=0xF)
    case.quiet()

    # Older posted write in another bank holds port 0
    case.phase("posted writes held by pointer")
    held = case.phantom(0, True, HELD)
    data_write = case.write(0, byte_address(data_line), enables=0xFF)
    flag_write = case.write(0, byte_address(flag_line), enables=0xF0)
    flag_read = case.read32(0, byte_address(flag_line))
    flag_add = case.atomic(0, m.FADD, byte_address(flag_line, 16), 1)
    case.write(1, byte_address(other_line), enables=0xF0)
    case.read32(1, byte_address(other_line))
    case.wait(80)
    for event in (data_write, flag_write, flag_read, flag_add):
        case.expect_pending(event)
    for _ in range(3):
        case.snoop(flag_line)
        case.wait_snoops()
        case.snoop(data_line)
        case.wait_snoops()
        case.wait(15)
    for event in (data_write, flag_write, flag_read, flag_add):
        case.expect_pending(event)

    case.phase("release the pointer")
    case.release(held)
    case.wait(2)
    case.snoop(flag_line)
    case.wait_snoops()
    case.snoop(data_line)
    case.quiet()

    # Data miss, then flag hit, observer snooping the flag
    for index in range(3):
        data_line = line_address(15 + index, 0x321)
        case.phase("data miss then flag hit, %d" % index)
        case.hold_fill(data_line)
        case.write(0, byte_address(data_line), enables=FULL_BEAT)
        flag_write = case.write(0, byte_address(flag_line, 32), enables=0xFFFF)
        case.wait_miss(data_line)
        for _ in range(3):
            case.snoop(flag_line, invalidate=index == 2)
            case.wait_snoops()
            case.wait(10)
        case.expect_pending(flag_write)
        case.release_fill(data_line)
        for _ in range(4):
            case.snoop(flag_line)
            case.wait(3)
            case.snoop(data_line)
            case.wait_snoops()
        case.quiet()

    # Snoop to a line held by an owned write waiting for the pointer
    trials = []
    for index in range(8):
        line = line_address(50 + index % 6, 0x500 + index)
        trials.append(line)
        case.write(index % 2, byte_address(line), enables=0x1)
    case.quiet()
    for index, line in enumerate(trials):
        released = index % 2 == 0
        port = index % 2
        case.phase("withdraw by snoop, %s" % ("released" if released else "merged"))
        if released:
            held = case.phantom(port, True, HELD)
        else:
            held = case.phantom(port, True, ON_WITHDRAW, 400, 0)
        write = case.write(port, byte_address(line, 32), enables=case.random.getrandbits(32))
        if not released:
            case.events[held] = case.events[held][:6] + (write,) + case.events[held][7:]
        case.wait(25)
        case.snoop(line, invalidate=index % 4 < 2)
        case.wait_snoops()
        case.wait(20)
        if released:
            case.release(held)
        case.quiet()

    # Own and withdraw close together
    for offset in range(7):
        line = line_address(40 + offset % 4, 0x540 + offset)
        case.phase("snoop %d after an owned write" % offset)
        case.write(offset % 2, byte_address(line), enables=0x3)
        case.quiet()
        held = case.phantom(offset % 2, True, HELD)
        case.write(offset % 2, byte_address(line, 8), enables=0xFF00)
        if offset:
            case.wait(offset)
        case.snoop(line, invalidate=offset % 2 == 1)
        case.wait_snoops()
        case.wait(10)
        case.release(held)
        case.quiet()

    # Eviction of a line held by an owned write waiting for the pointer
    for index in range(2):
        set_index = 58 + index
        line = line_address(set_index, 0x600)
        case.phase("withdraw by eviction %d" % index)
        case.write(0, byte_address(line), enables=0x1)
        case.quiet()
        held = case.phantom(1, True, HELD)
        case.write(1, byte_address(line, 4), enables=0xF0)
        case.wait(20)
        for tag in range(4):
            case.write(0, byte_address(line_address(set_index, 0x700 + tag)), enables=0x3)
        case.wait(60)
        case.release(held)
        case.quiet()

    # Every way of a set held by an owned write, then a miss of the other port to that set
    set_index = 62
    ways = [line_address(set_index, 0x900 + way) for way in range(4)]
    case.phase("eviction of four held lines")
    for way, line in enumerate(ways):
        case.write(way % 2, byte_address(line), enables=0x1)
    case.quiet()
    held = case.phantom(0, True, HELD)
    for line in ways:
        case.write(0, byte_address(line, 32), enables=0xF0F0)
    case.wait(30)
    case.write(1, byte_address(line_address(set_index, 0x910)), enables=0xFF)
    case.read32(1, byte_address(line_address(set_index, 0x910), 32))
    case.wait(80)
    case.release(held)
    case.quiet()

    # Owned write chained behind a read of the other port that waits for its own pointer
    first = line_address(60, 0x800)
    second = line_address(61, 0x801)
    case.phase("owned write behind a held read")
    case.write(0, byte_address(first), enables=0x1)
    case.write(0, byte_address(second), enables=0x1)
    case.quiet()
    held = case.phantom(1, True, HELD)
    case.read32(1, byte_address(first))
    case.write(0, byte_address(first, 16), enables=0xFF)
    case.write(0, byte_address(second, 16), enables=0xFF)
    case.wait(30)
    case.snoop(second)
    case.wait_snoops()
    case.snoop(first)
    case.wait_snoops()
    case.wait(20)
    case.release(held)
    case.quiet()
    withdraw_timing(case)
    withdraw_with_younger(case)
    pointer_run(case)
    passed_run(case)
    withdraw_beside_read(case, WITHDRAW_RACES, 2)
    withdraw_beside_read(case, FILL_VICTIM_RACES, 24)
    withdrawn_at_pointer(case)
    case.expect_withdraw(1, 1)
    return case


# The pointer passes a withdrawn write in the last cycle that the top honours, or one cycle later
def withdraw_timing(case):
    for index in range(4):
        line = line_address(44 + index, 0x580 + index)
        port = index % 2
        late = index >= 2
        case.phase("pointer passes %s withdraw" % ("after" if late else "before"))
        case.write(port, byte_address(line), enables=0x1)
        case.quiet()
        held = case.phantom(port, True, AFTER_WITHDRAW, 1 if late else 0)
        write = case.write(port, byte_address(line, 32), enables=case.random.getrandbits(32))
        case.events[held] = case.events[held][:6] + (write,) + case.events[held][7:]
        case.wait(25)
        case.snoop(line, invalidate=index % 2 == 0)
        case.wait_snoops()
        case.wait(20)
        case.quiet()
        case.expect_outcome(write, RELEASED if late else MERGED)


# Writes and reads behind a withdrawn and released write must wait until it owns its line again
def withdraw_with_younger(case):
    for index in range(4):
        line = line_address(48 + index % 2, 0x5C0 + index)
        other = line_address(50 + index % 2, 0x5C8 + index)
        port = index % 2
        case.phase("younger %s behind a release" % ("write" if index < 2 else "read"))
        case.write(port, byte_address(line), enables=0x1)
        case.write(port, byte_address(other), enables=0x1)
        case.quiet()
        held = case.phantom(port, True, HELD)
        write = case.write(port, byte_address(line, 32), enables=case.random.getrandbits(32))
        if index < 2:
            case.write(port, byte_address(other, 16), enables=0xF0)
        else:
            case.read32(port, byte_address(other))
        case.wait(25)
        case.hold_fill(line)
        case.snoop(line, invalidate=index % 2 == 0)
        case.wait_snoops()
        case.wait(20)
        case.release(held)
        case.wait_miss(line)
        case.wait(30)
        case.release_fill(line)
        case.quiet()
        case.expect_outcome(write, RELEASED)


# Two reads of one port 63 sequence numbers apart, behind an older posted write held in another bank
def pointer_run(case):
    lines = [line_address(20 + index, 0x5A0 + index) for index in range(2)]
    case.phase("reads 63 apart behind a write")
    for line in lines:
        case.write(0, byte_address(line), enables=0x1)
    case.quiet()
    while case.next_seq[0] % 128 >= 64:
        case.phantom(0, False)
    held = case.phantom(0, True, HELD)
    first = case.read32(0, byte_address(lines[0]))
    for _ in range(62):
        case.phantom(0, False)
    second = case.read32(0, byte_address(lines[1]))
    case.wait(40)
    case.expect_pending(first)
    case.expect_pending(second)
    case.release(held)
    case.quiet()


# Three reads of port 0 form a pointer run in the bank, and the port's sequence numbers then go once round
# through other banks. A posted write held at the first read's number must hold a read behind it, since
# the pointer passed the old run long before.
def passed_run(case):
    line = line_address(18, 0x5B0)
    case.phase("read after the numbers wrap")
    case.write(0, byte_address(line), enables=0x1)
    case.quiet()
    start = case.next_seq[0]
    for _ in range(3):
        case.read32(0, byte_address(line))
    case.quiet()
    while case.next_seq[0] != start:
        case.phantom(0, False)
    held = case.phantom(0, True, HELD)
    read = case.read32(0, byte_address(line, 32))
    case.wait(40)
    case.expect_pending(read)
    case.release(held)
    case.quiet()


# Fill latency and the gaps after each request of a round, chosen so that a read of port 1 enters B2 in
# the cycle in which the write of port 1 ahead of it is parked for withdraw
WITHDRAW_RACES = [(7, (0, 0, 0, 0, 0, 0, 0)), (8, (0, 0, 1, 0, 0, 3, 0)), (7, (0, 1, 1, 0, 0, 0, 1))]

# Rounds of the same shape in which another miss can take each new fill as its victim before the request
# that waits for the fill replays
FILL_VICTIM_RACES = [(3, (0, 2, 0, 0, 5, 0, 2)), (3, (0, 0, 5, 5, 1, 0, 5)), (3, (0, 4, 1, 3, 3, 0, 1)),
                     (3, (0, 3, 2, 3, 2, 4, 5)), (3, (0, 1, 1, 5, 4, 3, 4)), (3, (0, 4, 1, 5, 2, 4, 1))]


# Port 1 writes a line in the eviction buffer, then a resident line, then reads the first line. The
# resident write is withdrawn to make room for the refetch, and the read must wait until it owns its
# line again.
def withdraw_beside_read(case, races, first_set):
    for round_index, (latency, gaps) in enumerate(races):
        set_index = first_set + round_index
        first, second, third = [line_address(set_index, 0x610 + way) for way in range(3)]
        fresh = line_address(set_index, 0x618)
        newcomer = line_address(set_index, 0x619)
        case.phase("read beside a withdraw, set %d" % set_index)
        case.config(fill=FILL_UNIQUE, fill_latency=(latency, latency), credit_delay=1)
        for line in (first, second, third):
            case.write_line(0, line)
            case.quiet()
        requests = [lambda: case.write_line(0, fresh),
                    lambda: case.write_line(0, newcomer),
                    lambda: case.write(1, byte_address(first, 32), enables=0xFFFF0000),
                    lambda: case.write(1, byte_address(third, 32), enables=0x0000FFFF),
                    lambda: case.write(0, byte_address(second, 32), enables=0x00FF00FF),
                    lambda: case.read64(0, byte_address(fresh)),
                    lambda: case.read64(1, byte_address(first))]
        for request, gap in zip(requests, gaps):
            request()
            if gap:
                case.wait(gap)
        case.quiet()
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 10), credit_delay=2)


# A write of port 0 is withdrawn by a snoop while the port's oldest write waits for its fill, and owned
# writes of both ports then hold every way of its set. The oldest write merges, and a write to its line
# that took a sequence number after the withdrawn one replays first and starts a new pointer run. The
# withdrawn write, replayed as the bank's pointer reached it, arrives in B2 after that pointer has fallen
# back. It must still withdraw one of the owned writes once the pointer is back, since nothing else in
# the bank moves.
def withdrawn_at_pointer(case):
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 4), credit_delay=1)
    for round_index in range(2):
        set_index = 5 + 3 * round_index
        withdrawn, shared, first, second = [line_address(set_index, 0x620 + way) for way in range(4)]
        newcomer = line_address(set_index, 0x628)
        oldest = line_address(set_index + 1, 0x629)
        spacer = line_address(set_index + 2, 0x62A)
        case.phase("withdrawn write at pointer, %d" % round_index)
        for port, line in ((0, withdrawn), (0, shared), (1, first), (1, second), (1, spacer)):
            case.write_line(port, line)
            case.quiet()

        # Put the oldest write in a higher tracker entry than the withdrawn write, so that the write
        # behind the oldest one on its line replays first
        case.hold_fill(oldest)
        case.read32(1, byte_address(spacer))
        case.write(0, byte_address(oldest, 32), enables=0x00FF0000)
        case.wait_miss(oldest)
        case.wait(10)
        case.write(0, byte_address(withdrawn, 32), enables=0xFFFF0000)
        case.write(0, byte_address(oldest), enables=0x0000FF00)
        case.write(0, byte_address(shared, 32), enables=0x0F0F0F0F)
        case.write(1, byte_address(withdrawn), enables=0x000000FF)
        case.write(1, byte_address(first), enables=0x00FF00FF)
        case.write(1, byte_address(second, 32), enables=0xFF00FF00)
        case.wait(20)
        case.snoop(withdrawn, invalidate=round_index == 0)
        case.wait_snoops()
        case.wait(20)
        case.write(1, byte_address(newcomer), enables=0xFFFF)
        case.wait(40)
        case.release_fill(oldest)
        case.quiet()
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 10), credit_delay=2)


def make_credits():
    case = Case("credits", 1212)
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 10), credit_delay=2)
    lines = [line_address(set_index, 0xD0) for set_index in range(8, 16)]
    case.phase("warm eight lines dirty")
    for index, line in enumerate(lines):
        case.write_line(index % 2, line)
    case.quiet()

    # Completions and fill requests held while snoops are answered and fills enter
    case.phase("completions held 1000 cycles")
    case.credit_hold(CPL0, 1000)
    case.credit_hold(CPL1, 1000)
    case.credit_hold(FREQ, 1000)
    for index in range(6):
        case.read64(index % 2, byte_address(lines[index]))
    for index in range(4):
        case.write(index % 2, byte_address(line_address(20 + index, 0xE0)), enables=0xF)
    case.wait(50)
    for round_index in range(5):
        line = lines[6 + round_index % 2]
        case.expect_response(line, round_index < 2)
        case.snoop(line, False)
        case.wait_snoops()
        case.wait(190)
    case.quiet()

    # A writeback ahead of a later snoop response
    case.phase("writeback then response")
    set_index = 24
    for way in range(4):
        case.write_line(way % 2, line_address(set_index, 0xF0 + way))
    case.quiet()
    starve_frsp(case, 54)
    case.read32(0, byte_address(line_address(set_index, 0xF8)))
    case.wait(40)
    case.expect_next_writeback()
    case.expect_next_response(lines[0])
    case.snoop(lines[0], True)
    case.wait(20)
    case.credit_limit(FRSP, UNLIMITED)
    case.quiet()
    return case


def make_mbist():
    case = Case("mbist", 1010)
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 10), credit_delay=2)

    # Keep traffic off set 45, so a read fault in its tag word or in data entries 180 to 183 is seen by MBIST alone
    lines = [line_address(set_index, tag) for tag in (0x3A, 0x5C) for set_index in range(64) if set_index != 45]

    # Dirty lines in the cache when the reset comes
    case.phase(f"dirty {len(lines)} lines")
    for index, line in enumerate(lines):
        case.write_line(index % 2, line)
    case.quiet()
    case.phase("reset with dirty tags")
    case.reset()

    # Stale tags must not hit
    case.phase("read back after reset")
    for index, line in enumerate(lines):
        case.read64(index % 2, byte_address(line))
        if index % 3 == 0:
            case.write(1 - index % 2, byte_address(line, 32), enables=0xF0F0)
    case.quiet()

    # MBIST leaves background patterns in the tags
    case.phase("reset with MBIST")
    case.reset(mbist=True)
    case.phase("traffic after MBIST")
    for index, line in enumerate(lines):
        if index % 2:
            case.read32(index % 2, byte_address(line, 32))
        else:
            case.atomic(index % 2, m.FADD, byte_address(line, 8), 1)
    case.quiet()

    # Results stay until the next run
    case.phase("MBIST results after traffic")
    case.mbist_compare()
    case.phase("MBIST results after a reset")
    case.reset()
    case.mbist_compare()

    # A run without a reset must keep the credits of the reset and drop the dirty lines
    dirty = lines[::2]
    case.phase(f"dirty {len(dirty)} lines before MBIST")
    for index, line in enumerate(dirty):
        case.write_line(index % 2, line)
    case.quiet()
    case.phase("MBIST without a reset")
    case.mbist_run()
    case.phase("traffic after MBIST, no reset")
    for index, line in enumerate(lines):
        if index % 3 == 2:
            case.atomic(index % 2, m.SWAP, byte_address(line, 16), 1)
        else:
            case.read64(index % 2, byte_address(line))
    case.quiet()
    case.mbist_compare()
    return case


def make_reset():
    case = Case("reset", 1111)
    case.config(snoop_rate=20, gap_rate=30, fill=FILL_EITHER, fill_latency=(4, 30), credit_delay=4)
    parts = []
    for part in range(6):
        parts.append(crowded_lines(case, [2 + part, 10 + part, 33 + part], [0x10 + part, 0x20 + part, 0x30 + part,
                                                                             0x40 + part, 0x50 + part]))

    # MBIST before any traffic. Set 45 never carries traffic, as in the MBIST case, for the read faults of this run.
    case.phase("reset with MBIST")
    case.reset(mbist=True)

    # Reset in mid-traffic
    case.phase("traffic before reset 1")
    random_traffic(case, parts[0], 160)
    case.reset(uncertain=True)

    # First request as soon as credits return, then a reset with each beat of a two-beat write
    for beat in range(2):
        case.phase("reset at write beat %d" % beat)
        case.write(0, byte_address(parts[1 + beat][0]), enables=0xFF)
        random_traffic(case, parts[1 + beat], 100)
        case.reset(uncertain=True, cut_write=(1, parts[1 + beat][1], beat))

    # Reset with each beat of a fill
    for beat in range(2):
        case.phase("reset at fill beat %d" % beat)
        case.write(1, byte_address(parts[3 + beat][0], 32), enables=0xF0)
        random_traffic(case, parts[3 + beat], 80)
        case.quiet()
        fresh = line_address(4 + beat, 0x7F)
        case.hold_fill(fresh)
        case.write(0, byte_address(fresh), enables=0x1)
        case.wait_miss(fresh)
        case.release_fill(fresh)
        case.reset(uncertain=True, cut_fill=beat)

    case.phase("traffic after the resets")
    case.read64(0, byte_address(parts[5][0]))
    random_traffic(case, parts[5], 160)
    return case


# Line writes that mix full, partial and untouched columns
WRITE_PATTERNS = [(FULL_BEAT, FULL_BEAT), (FULL_BEAT, 0x0000FFFF), (FULL_BEAT, 0xFFFF0000), (FULL_BEAT, 0x00FF00FF),
                  (FULL_BEAT, 0x000000FF), (0xFFFF0000, FULL_BEAT), (0x0000FFFF, FULL_BEAT), (FULL_BEAT, None)]


def single_access(case, port, line):
    choice = case.random.randrange(100)
    if choice < 20:
        enables = case.random.choice([FULL_BEAT, 0x0000FFFF, 0xFFFF0000, case.random.getrandbits(32)])
        case.write(port, byte_address(line, 32 * case.random.randrange(2)), enables=enables)
    elif choice < 48:
        first, second = case.random.choice(WRITE_PATTERNS)
        second = case.random.getrandbits(32) if second is None else second
        case.write_line(port, line, (first, second))
    elif choice < 62:
        case.read32(port, byte_address(line, 32 * case.random.randrange(2)))
    elif choice < 72:
        case.read64(port, byte_address(line))
    else:
        op = case.random.choice([m.FADD, m.SWAP, m.CAS])
        asize = case.random.choice([0, 1, 2]) if op == m.CAS else case.random.choice([0, 1])
        size = m.ASIZE_BYTES[asize]
        case.atomic(port, op, byte_address(line, size * case.random.randrange(64 // size)), asize,
                    match=case.random.randrange(2) == 0)
    case.quiet()


def make_replacement():
    case = Case("replacement", 909)
    case.config(fill=FILL_UNIQUE, fill_latency=(4, 12), credit_delay=2)
    set_sweep(case)
    for round_index, set_index in enumerate(range(1, 9)):
        lines = [line_address(set_index, 0x30 + 8 * round_index + way) for way in range(6)]
        case.phase("set %d: accesses one at a time" % set_index)
        case.watch(set_index)
        for index, line in enumerate(case.random.sample(lines, 4)):
            single_access(case, index % 2, line)
        for index in range(28):
            single_access(case, index % 2, case.random.choice(lines))
        case.unwatch()

    # Back to back, so that accesses to one column follow each other closely
    case.phase("column accesses back to back")
    lines = [line_address(9, 0x90 + way) for way in range(3)]
    for index, line in enumerate(lines):
        case.write_line(index % 2, line)
    case.quiet()
    for index in range(240):
        port = index % 2
        line = case.random.choice(lines)
        choice = case.random.randrange(10)
        if choice < 3:
            second = case.random.choice([0x00FFFFFF, 0xFF00FFFF, 0x0F000000, 0x0000FFFF | (case.random.getrandbits(16) << 16)])
            case.write_line(port, line, (case.random.choice([FULL_BEAT, 0xFFFF0000, 0x0000FFFF]), second))
        elif choice < 6:
            case.write(port, byte_address(line, 32), enables=case.random.choice([0xFFFF0000, 0xFF000000, 0x0F0F0000]))
        elif choice < 8:
            case.read32(port, byte_address(line, 32 * case.random.randrange(2)))
        else:
            case.atomic(port, m.FADD, byte_address(line, 8 * case.random.randrange(8)), 1)
    case.quiet()
    column_write_rounds(case, lines)
    return case


# Four fills, a hit on the first line and a fifth miss in every set, judged against the pseudo-LRU order.
# Snoops then empty the set again for the later parts.
def set_sweep(case):
    for set_index in range(64):
        lines = [line_address(set_index, 0x200 + way) for way in range(5)]
        case.phase("set %d: hit after four fills" % set_index)
        case.watch(set_index)
        for index, line in enumerate(lines[:4]):
            case.write_line(index % 2, line)
            case.quiet()
        case.read32(0, byte_address(lines[0]))
        case.quiet()
        case.write_line(1, lines[4])
        case.quiet()
        case.unwatch()
        for line in lines:
            case.snoop(line, invalidate=True)
        case.wait_snoops()


# Writes of a single column, each followed after 0 to 4 spacers by a read and an atomic of another line.
# One of them reads its columns in B2 while the write is in B5.
COLUMN_WRITES = [(32, (0xFFFF0000,)), (0, (0x00000000, 0xFFFF0000)), (32, (0x0000FFFF,)), (0, (0xFFFF0000,)),
                 (0, (0x0000FFFF, 0x00000000))]


def column_write_rounds(case, lines):
    for round_index, (offset, enables) in enumerate(COLUMN_WRITES):
        written, other = lines[round_index % 3], lines[(round_index + 1) % 3]
        case.phase("single column write %d" % round_index)
        for spacers in range(5):
            if len(enables) == 1:
                case.write(0, byte_address(written, offset), enables=enables[0])
            else:
                case.write_line(0, written, enables)
            for _ in range(spacers):
                case.write(1, byte_address(other), enables=0xFFFF)
            case.read64(1, byte_address(other))
            case.atomic(0, m.FADD, byte_address(other, 56), 1)
            case.quiet()


CASES = [make_workload, lambda: make_random(202), make_tagword, make_tables, make_snoop, make_pointer, make_atomic,
         make_credits, make_mbist, make_reset, make_replacement]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
    for make in CASES:
        make().write_files(folder)


if __name__ == "__main__":
    main()
