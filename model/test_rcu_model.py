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


def make_traffic(seed, count, lines_per_bank=6, probe_rate=0.05, age_rate=0.03):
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
                                  generator.choice([0] * 9 + [1])))
        if generator.random() < probe_rate:
            ops.append(Probe(cycle, generator.choice(lines)))
    return ops


def run(seed, mutate=None):
    generator = random.Random(seed + 99)
    ops = make_traffic(seed, 400)
    banks = [Bank() for _ in range(4)]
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
    checker = RunChecker()
    for when, kind, payload in events:
        if kind == 0:
            checker.accept(payload)
        else:
            checker.drain_item(payload, when)
    checker.finish()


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
