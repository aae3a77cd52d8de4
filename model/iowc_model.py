# IOWC reference model

import copy
import itertools

# Sizes
LINE_BYTES = 64
BEAT_BYTES = 32
BANKS = 4
SEQ_MODULUS = 256
SEQ_WINDOW = 128

# Request opcodes
READ32 = 0
READ64 = 1
WRITE = 2
FADD = 3
SWAP = 4
CAS = 5
ATOMICS = (FADD, SWAP, CAS)

# Atomic operand sizes
ASIZE_BYTES = {0: 4, 1: 8, 2: 16}


class RequestError(ValueError):
    pass


class OrderError(AssertionError):
    pass


# Address fields

def line_of(address):
    return address >> 6


def bank_of(address):
    return (address >> 6) & (BANKS - 1)


def set_of(address):
    return (address >> 8) & 63


def tag_of(address):
    return address >> 14


def local_address(address):
    return ((address >> 8) << 6) | (address & 63)


def global_address(local, bank):
    return ((local >> 6) << 8) | (bank << 6) | (local & 63)


def local_line(line):
    return line >> 2


def global_line(local, bank):
    return (local << 2) | bank


# Beat and line conversion

def beat_bytes(value):
    return value.to_bytes(BEAT_BYTES, "little")


def beat_value(data):
    return int.from_bytes(bytes(data), "little")


def line_value(data):
    return int.from_bytes(bytes(data), "little")


def fold(data):
    value = 0
    for index in range(LINE_BYTES // 8):
        word = int.from_bytes(bytes(data[8 * index:8 * index + 8]), "little")
        shift = (7 * index) % 64
        rotated = ((word << shift) | (word >> (64 - shift))) & ((1 << 64) - 1) if shift else word
        value ^= rotated
    return value


class Request:

    def __init__(self, port, op, address, beats=(), asize=0, tag=0):
        self.port = port
        self.op = op
        self.address = address
        self.beats = [(data, enables) for data, enables in beats]
        self.asize = asize
        self.tag = tag
        self.check()

    # Reject what the ports never carry
    def check(self):
        if self.port not in (0, 1):
            raise RequestError("port %r" % self.port)
        if self.op not in (READ32, READ64, WRITE, FADD, SWAP, CAS):
            raise RequestError("reserved opcode %r" % self.op)
        if self.op == WRITE:
            if len(self.beats) not in (1, 2):
                raise RequestError("a write has one or two beats")
            if len(self.beats) == 2 and self.address & 32:
                raise RequestError("a two-beat write starts at the line's first half")
        if self.op in ATOMICS:
            if self.asize not in ASIZE_BYTES or (self.asize == 2 and self.op != CAS):
                raise RequestError("operand size %r for opcode %r" % (self.asize, self.op))
            if self.address % ASIZE_BYTES[self.asize]:
                raise RequestError("atomic at 0x%x is not aligned" % self.address)
            if len(self.beats) != 1:
                raise RequestError("an atomic has one beat")

    @property
    def line(self):
        return line_of(self.address)

    @property
    def posted(self):
        return self.op == WRITE

    @property
    def modifies(self):
        return self.op in (WRITE, FADD, SWAP, CAS)

    def completion_beats(self):
        if self.op == WRITE:
            return 0
        if self.op == READ64:
            return 2
        return 1


class Completion:

    def __init__(self, port, tag, beats):
        self.port = port
        self.tag = tag
        self.beats = list(beats)

    def __eq__(self, other):
        return (self.port, self.tag, self.beats) == (other.port, other.tag, other.beats)

    def __repr__(self):
        return "Completion(port=%d, tag=%d, beats=[%s])" % (
            self.port, self.tag, ", ".join("0x%064x" % beat for beat in self.beats))


class Version:

    def __init__(self, data, request=None, order=None, agent=False):
        self.data = bytes(data)
        self.request = request
        self.order = order
        self.agent = agent


def pattern_line(line):
    data = bytearray()
    for index in range(LINE_BYTES // 4):
        word = (line * 0x9E3779B1 + index * 0x85EBCA77) & 0xFFFFFFFF
        data += word.to_bytes(4, "little")
    return bytes(data)


class Model:

    def __init__(self, initial=pattern_line):
        self.initial = initial
        self.image = {}
        self.home = {}
        self.history = {}
        self.uncertain = set()
        self.arrivals = [[], []]
        self.order = 0

    # Line access
    def line(self, line):
        if line not in self.image:
            data = bytes(self.initial(line))
            if len(data) != LINE_BYTES:
                raise ValueError("initial line 0x%x has %d bytes" % (line, len(data)))
            self.image[line] = bytearray(data)
            self.home[line] = bytes(data)
            self.history[line] = [Version(data)]
        return self.image[line]

    def versions(self, line):
        self.line(line)
        return self.history[line]

    def image_copy(self):
        return {line: bytes(data) for line, data in self.image.items()}

    def clone(self):
        return copy.deepcopy(self)

    # Perform one request in arrival order
    def request(self, port, op, address, beats=(), asize=0, tag=0):
        return self.perform(Request(port, op, address, beats, asize, tag))

    def perform(self, request):
        data = self.line(request.line)
        if request.line in self.uncertain:
            raise RequestError("line 0x%x lost its value in a reset" % request.line)
        request.order = self.order
        self.order += 1
        self.arrivals[request.port].append(request)

        # Reads
        if request.op == READ32:
            half = (request.address >> 5) & 1
            return Completion(request.port, request.tag, [beat_value(data[32 * half:32 * half + 32])])
        if request.op == READ64:
            return Completion(request.port, request.tag, [beat_value(data[0:32]), beat_value(data[32:64])])

        # Posted writes
        if request.op == WRITE:
            first_half = (request.address >> 5) & 1
            for index, (value, enables) in enumerate(request.beats):
                base = 32 * (first_half + index)
                incoming = beat_bytes(value)
                for byte in range(BEAT_BYTES):
                    if (enables >> byte) & 1:
                        data[base + byte] = incoming[byte]
            self.record(request)
            return None

        # Atomics
        size = ASIZE_BYTES[request.asize]
        offset = request.address & 63
        mask = (1 << (8 * size)) - 1
        old = int.from_bytes(bytes(data[offset:offset + size]), "little")
        operand = request.beats[0][0]
        if request.op == FADD:
            new = (old + (operand & mask)) & mask
        elif request.op == SWAP:
            new = operand & mask
        else:
            compare = operand & mask
            swap = (operand >> 128) & mask
            new = swap if old == compare else old
        data[offset:offset + size] = new.to_bytes(size, "little")
        self.record(request)
        return Completion(request.port, request.tag, [old])

    def record(self, request):
        self.history[request.line].append(Version(self.image[request.line], request, request.order))

    # Other agent on the fabric
    def agent_read(self, line):
        data = bytes(self.line(line))
        self.home[line] = data
        return data

    def agent_write(self, line, data, mask=(1 << LINE_BYTES) - 1):
        current = self.line(line)
        for byte in range(LINE_BYTES):
            if (mask >> byte) & 1:
                current[byte] = data[byte]
        self.home[line] = bytes(current)
        if mask == (1 << LINE_BYTES) - 1:
            self.uncertain.discard(line)
        self.history[line].append(Version(current, order=self.order, agent=True))
        self.order += 1

    # Snoop every line out, as the end of a test does
    def flush(self):
        for line, data in self.image.items():
            self.home[line] = bytes(data)

    # Lose the data that only the cache held
    # This is exact only when no line was written back since its last snoop. A caller that cannot
    # promise that passes uncertain=True, and each changed line may then hold any of its versions.
    def reset(self, uncertain=False):
        for line, data in self.image.items():
            if bytes(data) == self.home[line]:
                continue
            if uncertain:
                self.uncertain.add(line)
            self.image[line] = bytearray(self.home[line])
            self.history[line].append(Version(self.home[line], order=self.order, agent=True))
        self.order += 1
        self.arrivals = [[], []]

    # Final image check; uncertain lines accept any version
    def check_image(self, observed):
        misses = []
        for line, data in self.image.items():
            seen = observed.get(line)
            if seen is None:
                misses.append((line, "missing"))
            elif line in self.uncertain:
                if not any(bytes(seen) == version.data for version in self.history[line]):
                    misses.append((line, "no version matches"))
            elif bytes(seen) != bytes(data):
                misses.append((line, "differs"))
        return misses


# Order left free: completions of one port may leave in any order, so they are matched by tag
def match_completions(expected, seen):
    pending = {}
    for completion in expected:
        key = (completion.port, completion.tag)
        if key in pending:
            raise RequestError("tag %d of port %d is used twice" % (completion.tag, completion.port))
        pending[key] = completion
    errors = []
    for completion in seen:
        key = (completion.port, completion.tag)
        want = pending.pop(key, None)
        if want is None:
            errors.append("unexpected completion %r" % completion)
        elif want != completion:
            errors.append("completion %r, expected %r" % (completion, want))
    errors.extend("missing completion %r" % completion for completion in pending.values())
    return errors


# Order left free: requests of the two ports to one line in the same cycle
def same_cycle(model, requests):
    outcomes = []
    for order in itertools.permutations(requests):
        trial = model.clone()
        results = [trial.perform(Request(r.port, r.op, r.address, r.beats, r.asize, r.tag)) for r in order]
        outcomes.append((trial, [result for result in results if result is not None]))
    return outcomes


# Posted-write order seen by the other agent
class Observer:

    def __init__(self, model):
        self.model = model
        self.last = {}
        self.minimum = {}

    def observe(self, line, data, arrived=None):
        history = self.model.versions(line)
        limit = len(history) - 1 if arrived is None else arrived
        start = max(self.last.get(line, 0), self.minimum.get(line, 0))
        candidates = [index for index in range(start, limit + 1) if history[index].data == bytes(data)]
        if not candidates:
            raise OrderError("line 0x%x seen with data that no arrival-order prefix from version %d to %d gives"
                             % (line, start, limit))
        chosen = candidates[0]

        # Every request in the seen prefix is performed, so the posted writes ahead of it on its port are too
        for index in range(self.last.get(line, 0) + 1, chosen + 1):
            request = history[index].request
            if request is None:
                continue
            for older in self.model.arrivals[request.port]:
                if older.order >= request.order:
                    break
                if not older.posted:
                    continue
                position = self.position(older)
                self.minimum[older.line] = max(self.minimum.get(older.line, 0), position)
        self.last[line] = chosen
        return chosen

    def position(self, request):
        for index, version in enumerate(self.model.versions(request.line)):
            if version.request is request:
                return index
        raise OrderError("request %r has no version" % request)


# Owned-through pointer of one port
def seq_passed(pointer, seq):
    return 1 <= (pointer - seq) % SEQ_MODULUS < SEQ_WINDOW


def seq_reached(pointer, seq):
    return pointer == seq or seq_passed(pointer, seq)


class Pointer:

    def __init__(self):
        self.next_seq = 0
        self.entries = {}

    def issue(self, posted):
        seq = self.next_seq
        if (seq - SEQ_WINDOW) % SEQ_MODULUS in self.entries:
            raise RequestError("ordering queue entry of seq %d is still in use" % seq)
        self.entries[seq] = {"posted": posted, "owned": False, "done": False}
        self.next_seq = (seq + 1) % SEQ_MODULUS
        return seq

    def own(self, seq):
        self.entries[seq]["owned"] = True

    def withdraw(self, seq):
        if not seq_passed(self.value(), seq):
            self.entries[seq]["owned"] = False

    def done(self, seq):
        entry = self.entries.pop(seq)
        entry["done"] = True

    def retire(self, seq):
        self.entries.pop(seq, None)

    def value(self):
        oldest = None
        for seq, entry in self.entries.items():
            if entry["posted"] and not entry["owned"] and not entry["done"]:
                distance = (self.next_seq - seq) % SEQ_MODULUS
                if oldest is None or distance > oldest[0]:
                    oldest = (distance, seq)
        return self.next_seq if oldest is None else oldest[1]
