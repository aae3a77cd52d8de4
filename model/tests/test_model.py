# Reference model tests

import os
import random
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import iowc_model as m


def zero_line(line):
    return bytes(m.LINE_BYTES)


def counting_line(line):
    return bytes(range(m.LINE_BYTES))


def line_word(model, line, offset, size):
    return int.from_bytes(bytes(model.line(line)[offset:offset + size]), "little")


def expect_error(kind, action):
    try:
        action()
    except kind:
        return
    raise AssertionError("no %s raised" % kind.__name__)


def test_address_fields():
    address = 0x1234_5678_9ABC
    assert m.line_of(address) == address >> 6
    assert m.bank_of(address) == (address >> 6) & 3
    assert m.set_of(address) == (address >> 8) & 63
    assert m.tag_of(address) == address >> 14
    local = m.local_address(address)
    assert local < (1 << 46)
    assert m.global_address(local, m.bank_of(address)) == address
    assert m.global_line(m.local_line(m.line_of(address)), m.bank_of(address)) == m.line_of(address)


def test_reads():
    model = m.Model(counting_line)
    low = model.request(0, m.READ32, 0x1000, tag=3)
    high = model.request(1, m.READ32, 0x1020, tag=4)
    both = model.request(0, m.READ64, 0x103F, tag=5)
    assert low.beats == [m.beat_value(range(0, 32))]
    assert (high.port, high.tag) == (1, 4)
    assert high.beats == [m.beat_value(range(32, 64))]
    assert both.beats == [m.beat_value(range(0, 32)), m.beat_value(range(32, 64))]


def test_writes_by_byte_enable():
    model = m.Model(zero_line)
    data = int.from_bytes(bytes([0xA0 + byte for byte in range(32)]), "little")
    assert model.request(0, m.WRITE, 0x2020, [(data, 0x8000_0001)]) is None
    line = model.line(m.line_of(0x2000))
    assert line[32] == 0xA0 and line[63] == 0xBF
    assert sum(line) == 0xA0 + 0xBF
    model.request(1, m.WRITE, 0x2000, [(data, 0xFFFF_FFFF), (data, 0x0000_0002)])
    assert bytes(line[0:32]) == m.beat_bytes(data)
    assert line[33] == 0xA1 and line[32] == 0xA0 and line[63] == 0xBF


def test_fetch_add_wraps():
    model = m.Model(zero_line)
    model.request(0, m.WRITE, 0x40, [(0xFFFF_FFFF | (0xFFFF_FFFF_FFFF_FFFF << 64), 0xFFFF)])
    result = model.request(0, m.FADD, 0x40, [(2, 0)], asize=0)
    assert result.beats == [0xFFFF_FFFF]
    assert line_word(model, 1, 0, 4) == 1
    assert line_word(model, 1, 4, 4) == 0
    result = model.request(0, m.FADD, 0x48, [(5, 0)], asize=1)
    assert result.beats == [0xFFFF_FFFF_FFFF_FFFF]
    assert line_word(model, 1, 8, 8) == 4


def test_swap_and_compare_and_swap():
    model = m.Model(counting_line)
    old = line_word(model, 0, 8, 8)
    result = model.request(1, m.SWAP, 0x8, [(0x1122_3344_5566_7788, 0)], asize=1)
    assert result.beats == [old]
    assert line_word(model, 0, 8, 8) == 0x1122_3344_5566_7788

    # Compare fails, then matches
    old = line_word(model, 0, 16, 16)
    miss = model.request(0, m.CAS, 0x10, [((0xAB << 128) | (old ^ 1), 0)], asize=2)
    assert miss.beats == [old]
    assert line_word(model, 0, 16, 16) == old
    hit = model.request(0, m.CAS, 0x10, [((0xAB << 128) | old, 0)], asize=2)
    assert hit.beats == [old]
    assert line_word(model, 0, 16, 16) == 0xAB

    # Narrow operands ignore the bits above them
    old = line_word(model, 0, 4, 4)
    model.request(0, m.CAS, 0x4, [((0x5A5A_5A5A_0000_0077 << 128) | (0xFFFF_0000_0000_0000 | old), 0)], asize=0)
    assert line_word(model, 0, 4, 4) == 0x77


def test_rejected_requests():
    expect_error(m.RequestError, lambda: m.Request(0, 6, 0))
    expect_error(m.RequestError, lambda: m.Request(0, m.FADD, 0x4, [(1, 0)], asize=1))
    expect_error(m.RequestError, lambda: m.Request(0, m.SWAP, 0x0, [(1, 0)], asize=2))
    expect_error(m.RequestError, lambda: m.Request(0, m.WRITE, 0x20, [(1, 1), (1, 1)]))
    expect_error(m.RequestError, lambda: m.Request(2, m.READ32, 0))


def test_agent_flush_and_reset():
    model = m.Model(zero_line)
    model.request(0, m.WRITE, 0x0, [(0x55, 0x1)])
    assert model.agent_read(0)[0] == 0x55
    model.request(0, m.WRITE, 0x0, [(0x66, 0x1)])

    # Exact reset drops the write that stayed in the cache
    model.reset()
    assert model.line(0)[0] == 0x55
    model.request(0, m.WRITE, 0x40, [(0x77, 0x1)])
    model.reset(uncertain=True)
    assert 1 in model.uncertain
    expect_error(m.RequestError, lambda: model.request(0, m.READ32, 0x40))
    assert model.check_image({0: model.image_copy()[0], 1: bytes(m.LINE_BYTES)}) == []
    seen = bytearray(m.LINE_BYTES)
    seen[0] = 0x77
    assert model.check_image({0: model.image_copy()[0], 1: bytes(seen)}) == []
    seen[1] = 1
    assert model.check_image({0: model.image_copy()[0], 1: bytes(seen)}) == [(1, "no version matches")]

    # A full agent write makes the line certain again
    model.agent_write(1, bytes([9] * m.LINE_BYTES))
    assert 1 not in model.uncertain


def test_completions_match_in_any_order():
    expected = [m.Completion(0, 1, [5]), m.Completion(0, 2, [6]), m.Completion(1, 1, [7])]
    seen = [expected[2], expected[1], expected[0]]
    assert m.match_completions(expected, seen) == []
    wrong = [m.Completion(0, 2, [6]), m.Completion(1, 1, [8])]
    errors = m.match_completions(expected, wrong)
    assert len(errors) == 2


def test_same_cycle_outcomes():
    model = m.Model(zero_line)
    first = m.Request(0, m.SWAP, 0x0, [(1, 0)], asize=0, tag=1)
    second = m.Request(1, m.SWAP, 0x0, [(2, 0)], asize=0, tag=1)
    outcomes = m.same_cycle(model, [first, second])
    finals = sorted(line_word(trial, 0, 0, 4) for trial, _ in outcomes)
    assert finals == [1, 2]
    assert line_word(model, 0, 0, 4) == 0


def test_observer_holds_posted_order():
    model = m.Model(zero_line)
    observer = m.Observer(model)
    data_line = m.line_of(0x1000)
    flag_line = m.line_of(0x2040)
    model.request(0, m.WRITE, 0x1000, [(0xD, 0x1)])
    model.request(0, m.WRITE, 0x2040, [(0xF, 0x1)])

    # Flag seen, then the data must be seen too
    assert observer.observe(flag_line, model.line(flag_line)) == 1
    expect_error(m.OrderError, lambda: observer.observe(data_line, bytes(m.LINE_BYTES)))
    assert observer.observe(data_line, model.line(data_line)) == 1


def test_observer_never_goes_back():
    model = m.Model(zero_line)
    observer = m.Observer(model)
    model.request(1, m.WRITE, 0x0, [(0x1, 0x1)])
    model.request(1, m.WRITE, 0x0, [(0x2, 0x1)])
    assert observer.observe(0, model.line(0)) == 2
    expect_error(m.OrderError, lambda: observer.observe(0, bytes([1] + [0] * 63)))

    # A prefix that has not arrived yet cannot be seen
    other = m.Observer(model)
    expect_error(m.OrderError, lambda: other.observe(0, model.line(0), arrived=1))


def test_pointer():
    pointer = m.Pointer()
    write = pointer.issue(True)
    read = pointer.issue(False)
    assert pointer.value() == write
    pointer.own(write)
    assert pointer.value() == 2
    assert m.seq_reached(pointer.value(), read)

    # Withdraw counts only while the pointer has not passed the write
    pointer.withdraw(write)
    assert pointer.value() == 2
    late = pointer.issue(True)
    pointer.own(late)
    other = pointer.issue(True)
    assert pointer.value() == other
    pointer.done(other)
    assert pointer.value() == 4
    assert m.seq_passed(0, 250) and not m.seq_passed(0, 100)


def test_pointer_window():
    pointer = m.Pointer()
    for _ in range(m.SEQ_WINDOW):
        pointer.issue(False)
    expect_error(m.RequestError, lambda: pointer.issue(False))
    pointer.retire(0)
    assert pointer.issue(False) == m.SEQ_WINDOW


def test_random_against_bytes():
    generator = random.Random(7)
    model = m.Model(zero_line)
    shadow = {}
    for _ in range(2000):
        line = generator.randrange(4)
        base = 64 * line
        memory = shadow.setdefault(line, bytearray(64))
        op = generator.choice([m.READ32, m.WRITE, m.FADD, m.SWAP])
        if op == m.READ32:
            half = generator.randrange(2)
            result = model.request(0, op, base + 32 * half)
            assert result.beats == [m.beat_value(memory[32 * half:32 * half + 32])]
        elif op == m.WRITE:
            data = generator.getrandbits(256)
            enables = generator.getrandbits(32)
            model.request(0, op, base, [(data, enables)])
            for byte in range(32):
                if (enables >> byte) & 1:
                    memory[byte] = m.beat_bytes(data)[byte]
        else:
            offset = 8 * generator.randrange(8)
            operand = generator.getrandbits(64)
            old = int.from_bytes(bytes(memory[offset:offset + 8]), "little")
            result = model.request(0, op, base + offset, [(operand, 0)], asize=1)
            assert result.beats == [old]
            new = (old + operand) % (1 << 64) if op == m.FADD else operand
            memory[offset:offset + 8] = new.to_bytes(8, "little")
    for line, memory in shadow.items():
        assert bytes(model.line(line)) == bytes(memory)


def test_bank_cases_are_current():
    root = os.path.join(os.path.dirname(__file__), "..", "..")
    cases = os.path.join(root, "tests", "cases", "bank")
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(cases, "generate.py"), folder], check=True, stdout=subprocess.DEVNULL)
        for name in sorted(os.listdir(folder)):
            with open(os.path.join(folder, name)) as fresh, open(os.path.join(cases, name)) as committed:
                assert fresh.read() == committed.read(), "%s differs from its generator's output" % name


# Run every test without pytest
if __name__ == "__main__":
    names = sorted(name for name in globals() if name.startswith("test_"))
    for name in names:
        print("running %s" % name)
        globals()[name]()
    print("%d model tests passed" % len(names))
