import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rcu_fp32
import rcu_model
from rcu_model import AgeMark, Bank, Probe, RunChecker, Update, DrainMismatch


def test_mapping_round_trip():
    generator = random.Random(1)
    for _ in range(1000):
        address = generator.getrandbits(40) & rcu_model.LINE_MASK
        rebuilt = rcu_model.line_from(rcu_model.set_of(address), rcu_model.tag_of(address))
        assert rebuilt == address
        assert rcu_model.tag_of(address) < 1 << 30


def make_traffic(seed, count, lines_per_bank=6, probe_rate=0.05, age_rate=0.03, opcodes=(0,) * 9 + (1,)):
    generator = random.Random(seed)
    lines = [generator.getrandbits(33) << 7 for _ in range(4 * lines_per_bank)]
    ops = []
    cycle = 0
    for _ in range(count):
        cycle += generator.choice([1, 1, 2, 3])
        for port in ("req0", "req1"):
            if generator.random() < 0.6:
                line = generator.choice(lines)
                ops.append(Update(cycle, port, line | generator.randrange(4) << 5,
                                  generator.getrandbits(8),
                                  rcu_model.data_of([rcu_fp32.from_float(generator.uniform(-4, 4)) for _ in range(8)]),
                                  generator.choice(opcodes)))
        if generator.random() < probe_rate:
            ops.append(Probe(cycle, generator.choice(lines)))
    return ops


def run(seed, mutate=None, fp32_max=False):
    generator = random.Random(seed + 99)
    if fp32_max:
        ops = make_traffic(seed, 400, opcodes=(0, 0, 0, 1, 1, 1, 2, 3))
    else:
        ops = make_traffic(seed, 400)
    banks = [Bank(fp32_max) for _ in range(4)]
    events = []
    last_drain = [0] * 4
    for op in ops:
        bank = rcu_model.bank_of(op.address)
        sequence = [op]
        held = list(banks[bank].lines)
        if held and generator.random() < 0.05:
            sequence.insert(0, AgeMark(generator.choice(held)))
        for item_op in sequence:
            for item in banks[bank].process(item_op):
                when = max(op.cycle + 12 + generator.randrange(20), last_drain[bank] + 4)
                last_drain[bank] = when
                events.append((when, 1, item))
        events.append((op.cycle, 0, op))
    end = max(t for t, _, _ in events) + 20
    for bank in range(4):
        for address in list(banks[bank].lines):
            for item in banks[bank].process(AgeMark(address)):
                last_drain[bank] = max(end, last_drain[bank] + 4)
                events.append((last_drain[bank], 1, item))
    events.sort(key=lambda e: (e[0], e[1]))
    if mutate:
        mutate(events)
    checker = RunChecker(fp32_max)
    for when, kind, payload in events:
        if kind == 0:
            checker.accept(payload)
        else:
            checker.drain_item(payload, when)
    checker.finish()
    return events


@pytest.mark.parametrize("seed", range(20))
def test_checker_accepts_model(seed):
    run(seed)


def _corrupt_lane(events):
    for index, (when, kind, item) in enumerate(events):
        if kind == 1 and len(item) == 4 and item[1].mask:
            beat = item[1]
            lane = (beat.mask & -beat.mask).bit_length() - 1
            lanes = rcu_model.lanes_of(beat.data)
            lanes[lane] ^= 1
            item[1] = rcu_model.Beat(rcu_model.data_of(lanes), beat.mask, beat.address, 0, False, beat.probe, True)
            return


def _lose_accept(events):
    for index, (when, kind, payload) in enumerate(events):
        if kind == 0 and isinstance(payload, Update) and payload.opcode == 0 and payload.mask:
            del events[index]
            return


def _duplicate_accept(events):
    for index, (when, kind, payload) in enumerate(events):
        if kind == 0 and isinstance(payload, Update) and payload.opcode == 0 and payload.mask:
            events.insert(index + 1, (when, 0, payload))
            return


@pytest.mark.parametrize("mutate", [_corrupt_lane, _lose_accept, _duplicate_accept])
def test_checker_rejects(mutate):
    failures = 0
    for seed in range(10):
        try:
            run(seed, mutate)
        except DrainMismatch:
            failures += 1
    assert failures == 10


def test_probe_miss_behind_marked_line():
    bank = Bank()
    line = 0x1000
    items = []
    set_lines = [line + (k << 12) for k in range(5)]
    for k, address in enumerate(set_lines):
        items += bank.process(Update(k, "req0", address, 1, rcu_fp32.from_float(1.0)))
    # fifth line in the set evicted the oldest
    assert len(items) == 1 and items[0][0].address == set_lines[0]
    items = bank.process(Probe(9, set_lines[0]))
    assert items[0][0].present is False


def _line_updates(address, cycles):
    one = rcu_model.data_of([rcu_fp32.from_float(1.0)] * 8)
    return [Update(cycle, "req0", address, 0xFF, one) for cycle in cycles]


def test_probe_fences():
    line = 0x4000
    other = line + (1 << 12)
    assert rcu_model.bank_of(line) == rcu_model.bank_of(other)
    updates = _line_updates(line, [0, 1, 3])
    probe = Probe(2, other)

    # drain holding an update accepted after a probe whose reply is still pending
    checker = RunChecker()
    for operation in [updates[0], updates[1], probe, updates[2]]:
        checker.accept(operation)
    with pytest.raises(DrainMismatch):
        checker.drain_item(rcu_model.line_contents(line, updates), 40)

    # once that reply has appeared, the drain must hold every update accepted before the probe
    checker = RunChecker()
    for operation in [updates[0], updates[1], probe, updates[2]]:
        checker.accept(operation)
    checker.drain_item([rcu_model.probe_miss_beat(other)], 20)
    with pytest.raises(DrainMismatch):
        checker.drain_item(rcu_model.line_contents(line, updates[:1]), 40)
    assert checker.drain_item(rcu_model.line_contents(line, updates[:2]), 40) == {2}


def test_cycle_bound():
    line = 0x8000
    updates = _line_updates(line, [0, 10])
    checker = RunChecker()
    for update in updates:
        checker.accept(update)
    with pytest.raises(DrainMismatch):
        checker.drain_item(rcu_model.line_contents(line, updates), 21)
    assert checker.drain_item(rcu_model.line_contents(line, updates), 22) == {2}


# FP32 max after the late change

ADD = rcu_model.ADD
MAX = rcu_model.MAX
PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
MINUS_TWO = rcu_fp32.from_float(-2.0)


def _request(cycle, port, address, opcode, values, mask=0xFF):
    return Update(cycle, port, address, mask, rcu_model.data_of(values), opcode)


def _values(value):
    return [rcu_fp32.from_float(value)] * 8


def _predict_bank(operations, fp32_max=True):
    ordered = rcu_model.acceptance_order(operations)
    banks = rcu_model.predict(ordered, fp32_max)
    return banks[rcu_model.bank_of(operations[0].address)]


def _expected(address, updates, probe):
    beats = rcu_model.line_contents(address, updates, fp32_max=True)
    return [rcu_model.Beat(beat.data, beat.mask, beat.address, beat.opcode, beat.last, probe, True)
            for beat in beats]


def _opcodes(item):
    return [beat.opcode for beat in item]


def test_frozen_design_discards_opcode_1():
    bank = Bank()
    line = 0x2000
    assert bank.process(_request(0, "req0", line, MAX, _values(1.0))) == []
    assert bank.process(_request(1, "req0", line, ADD, _values(1.0))) == []
    items = bank.process(Probe(2, line))
    assert items == [_expected(line, [_request(1, "req0", line, ADD, _values(1.0))], probe=True)]
    assert (bank.requests, bank.discards) == (2, 1)


def test_max_line():
    line = 0x2000
    lanes = [MINUS_TWO, 0xFFC00001, MINUS_ZERO, PLUS_ZERO, 0x807FFFFF, MINUS_TWO, rcu_fp32.from_float(1.0), MINUS_TWO]
    later = [rcu_fp32.from_float(-3.0), rcu_fp32.from_float(-5.0), PLUS_ZERO, MINUS_ZERO, rcu_fp32.from_float(-1.0),
             0x7FC00000, 0x7F800001, PLUS_ZERO]
    operations = [
        _request(0, "req0", line, MAX, lanes),
        _request(1, "req0", line, MAX, later, mask=0x7F),
        Probe(2, line),
    ]
    items = _predict_bank(operations)
    assert len(items) == 1 and _opcodes(items[0]) == [MAX] * 4
    assert items[0][0].probe and items[0][0].present
    assert rcu_model.lanes_of(items[0][0].data) == [
        MINUS_TWO,                      # first write keeps a negative value, max(-0, -2) is never taken
        rcu_fp32.from_float(-5.0),      # first write made the NaN canonical, which loses to a number
        PLUS_ZERO,                      # -0 then +0
        PLUS_ZERO,                      # +0 then -0
        MINUS_ZERO,                     # negative subnormal written as -0, which beats -1
        MINUS_TWO,                      # a NaN update loses
        rcu_fp32.from_float(1.0),       # a NaN update with payload loses
        MINUS_TWO,                      # lane outside the mask keeps its negative value
    ]


def test_mask_zero_max_update_opens_max_line():
    line = 0x2000
    operations = [
        _request(0, "req0", line, ADD, _values(1.0)),
        _request(1, "req0", line, MAX, _values(4.0), mask=0),
        Probe(2, line),
    ]
    items = _predict_bank(operations)
    assert items == [_expected(line, operations[:1], probe=False), _expected(line, operations[1:2], probe=True)]
    assert items[1][0].mask == 0 and _opcodes(items[1]) == [MAX] * 4


@pytest.mark.parametrize("old, new", [(ADD, MAX), (MAX, ADD)])
def test_opcode_change_drains_open_line(old, new):
    line = 0x2000
    first = _request(0, "req0", line, old, _values(1.5))
    second = _request(1, "req1", line | 1 << 5, old, _values(-2.5))
    change = _request(2, "req0", line, new, _values(0.5))
    probe = Probe(3, line)
    items = _predict_bank([first, second, change, probe])
    assert items == [_expected(line, [first, second], probe=False), _expected(line, [change], probe=True)]
    assert _opcodes(items[0]) == [old] * 4 and _opcodes(items[1]) == [new] * 4


def test_probe_before_opcode_change_sees_old_line():
    line = 0x2000
    first = _request(0, "req0", line, ADD, _values(1.0))
    probe = Probe(1, line)
    change = _request(2, "req0", line, MAX, _values(3.0))
    last_probe = Probe(3, line)
    items = _predict_bank([first, probe, change, last_probe])
    # the probe drained the add line, so the max update opens its line without a drain
    assert items == [_expected(line, [first], probe=True), _expected(line, [change], probe=True)]


def test_probe_after_opcode_change_sees_new_line():
    line = 0x2000
    first = _request(0, "req0", line, ADD, _values(1.0))
    change = _request(1, "req1", line, MAX, _values(3.0))
    probe = Probe(1, line)
    items = _predict_bank([first, change, probe])
    assert items == [_expected(line, [first], probe=False), _expected(line, [change], probe=True)]


def test_both_ports_one_line_different_opcodes_no_line_open():
    line = 0x2000
    second = _request(0, "req1", line, MAX, _values(7.0))
    first = _request(0, "req0", line, ADD, _values(5.0))
    items = _predict_bank([second, first, Probe(1, line)])
    assert items == [_expected(line, [first], probe=False), _expected(line, [second], probe=True)]


def test_both_ports_one_line_different_opcodes_line_open_with_req1_opcode():
    line = 0x2000
    opener = _request(0, "req0", line, MAX, _values(2.0))
    first = _request(1, "req0", line, ADD, _values(5.0))
    second = _request(1, "req1", line, MAX, _values(7.0))
    items = _predict_bank([opener, second, first, Probe(2, line)])
    assert items == [
        _expected(line, [opener], probe=False),
        _expected(line, [first], probe=False),
        _expected(line, [second], probe=True),
    ]


def test_both_ports_one_line_different_opcodes_line_open_with_req0_opcode():
    line = 0x2000
    opener = _request(0, "req1", line, ADD, _values(2.0))
    first = _request(1, "req0", line, ADD, _values(5.0))
    second = _request(1, "req1", line, MAX, _values(7.0))
    items = _predict_bank([opener, first, second, Probe(2, line)])
    assert items == [_expected(line, [opener, first], probe=False), _expected(line, [second], probe=True)]


def test_back_to_back_opcode_changes():
    line = 0x2000
    updates = [_request(cycle, "req0", line | (cycle & 3) << 5, opcode, _values(cycle - 2.0))
               for cycle, opcode in enumerate([ADD, MAX, MAX, ADD, MAX])]
    items = _predict_bank(updates + [Probe(5, line)])
    assert items == [
        _expected(line, updates[0:1], probe=False),
        _expected(line, updates[1:3], probe=False),
        _expected(line, updates[3:4], probe=False),
        _expected(line, updates[4:5], probe=True),
    ]


def test_opcode_change_in_full_set_marks_no_other_line():
    lines = [0x1000 + (k << 12) for k in range(6)]
    assert len({(rcu_model.bank_of(line), rcu_model.set_of(line)) for line in lines}) == 1
    bank = Bank(fp32_max=True)
    opened = [_request(k, "req0", lines[k], ADD, _values(1.0)) for k in range(4)]
    for update in opened:
        assert bank.process(update) == []

    # only the line of the address leaves, and its new line is the youngest of the set
    change = _request(4, "req0", lines[1], MAX, _values(2.0))
    assert bank.process(change) == [_expected(lines[1], opened[1:2], probe=False)]
    fifth = _request(5, "req0", lines[4], ADD, _values(1.0))
    assert bank.process(fifth) == [_expected(lines[0], opened[0:1], probe=False)]
    sixth = _request(6, "req0", lines[5], ADD, _values(1.0))
    assert bank.process(sixth) == [_expected(lines[2], opened[2:3], probe=False)]
    assert bank.process(Probe(7, lines[1])) == [_expected(lines[1], [change], probe=True)]


def test_discarded_opcodes_change_no_line():
    line = 0x2000
    bank = Bank(fp32_max=True)
    operations = [
        _request(0, "req0", line, MAX, _values(1.0)),
        _request(1, "req0", line, 2, _values(9.0)),
        _request(2, "req1", line, 3, _values(9.0)),
        _request(3, "req0", line, MAX, _values(4.0)),
    ]
    for operation in operations:
        assert bank.process(operation) == []
    assert bank.process(Probe(4, line)) == [_expected(line, [operations[0], operations[3]], probe=True)]
    assert (bank.requests, bank.discards) == (4, 2)


def test_counters():
    line = 0x2000
    frozen = Bank()
    late = Bank(fp32_max=True)
    for opcode in range(4):
        frozen.process(_request(opcode, "req0", line, opcode, _values(1.0)))
        late.process(_request(opcode, "req0", line, opcode, _values(1.0)))
    assert (frozen.requests, frozen.discards) == (4, 3)
    assert (late.requests, late.discards) == (4, 2)


def test_probe_miss_reply_has_opcode_0():
    line = 0x2000
    items = _predict_bank([_request(0, "req0", line, MAX, _values(1.0)), Probe(1, line), Probe(2, line)])
    assert _opcodes(items[0]) == [MAX] * 4
    assert items[1] == [rcu_model.probe_miss_beat(line)] and items[1][0].opcode == ADD


@pytest.mark.parametrize("seed", range(10))
def test_checker_accepts_model_with_max(seed):
    events = run(seed, fp32_max=True)
    drained = {beat.opcode for when, kind, item in events if kind == 1 for beat in item if beat.present}
    assert drained == {ADD, MAX}


@pytest.mark.parametrize("mutate", [_corrupt_lane, _lose_accept, _duplicate_accept])
def test_checker_rejects_with_max(mutate):
    for seed in range(10):
        with pytest.raises(DrainMismatch):
            run(seed, mutate, fp32_max=True)


def test_checker_rejects_drain_of_both_opcodes():
    line = 0x2000
    first = _request(0, "req0", line, ADD, _values(1.0))
    second = _request(1, "req0", line, MAX, _values(2.0))

    # one max line holding both updates is not a drain that the rules allow
    merged = rcu_model.Line(line, MAX)
    merged.apply(rcu_model.Update(0, "req0", line, 0xFF, first.data, MAX))
    merged.apply(second)
    checker = RunChecker(fp32_max=True)
    checker.accept(first)
    checker.accept(second)
    with pytest.raises(DrainMismatch):
        checker.drain_item(merged.beats(), 40)

    checker = RunChecker(fp32_max=True)
    checker.accept(first)
    checker.accept(second)
    assert checker.drain_item(_expected(line, [first], probe=False), 40) == {1}
    assert checker.drain_item(_expected(line, [second], probe=False), 44) == {2}
    checker.finish()


def test_checker_rejects_wrong_drain_opcode():
    line = 0x2000
    update = _request(0, "req0", line, MAX, _values(1.0))
    wrong = [rcu_model.Beat(beat.data, beat.mask, beat.address, ADD, beat.last, beat.probe, True)
             for beat in _expected(line, [update], probe=False)]
    checker = RunChecker(fp32_max=True)
    checker.accept(update)
    with pytest.raises(DrainMismatch):
        checker.drain_item(wrong, 40)
