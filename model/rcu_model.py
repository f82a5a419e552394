"""Transaction-level model of Knickpoint-RCU: drain beats from the acceptance order."""

from dataclasses import dataclass, field

import rcu_fp32

LANES = 8
SECTORS = 4
WAYS = 4
SETS = 8
BANKS = 4
LINE_MASK = (1 << 40) - (1 << 7)

# acceptance order within one cycle
PORT_RANK = {"req0": 0, "req1": 1, "probe": 2}

# handshake of an update to the first possible beat of a drain holding it
MIN_UPDATE_TO_DRAIN_CYCLES = 12

# opcodes
ADD = 0
MAX = 1


def update_opcodes(fp32_max):
    """Opcodes that update a line, the others being discarded. fp32_max selects the design after the late change."""
    return (ADD, MAX) if fp32_max else (ADD,)


# address mapping

def bank_of(address):
    return ((address >> 7) ^ (address >> 9)) & 3


def set_of(address):
    return (address >> 9) & 7


def tag_of(address):
    return (((address >> 12) & ((1 << 28) - 1)) << 2) | ((address >> 7) & 3)


def sector_of(address):
    return (address >> 5) & 3


def line_of(address):
    return address & LINE_MASK


def line_from(set_index, tag):
    return ((tag >> 2) << 12) | (set_index << 9) | ((tag & 3) << 7)


def entry_of(set_index, way):
    return set_index * WAYS + way


def sram_row(entry, sector):
    return (entry << 2) | sector


def lanes_of(data):
    return [(data >> (32 * lane)) & 0xFFFFFFFF for lane in range(LANES)]


def data_of(lanes):
    data = 0
    for lane, value in enumerate(lanes):
        data |= (value & 0xFFFFFFFF) << (32 * lane)
    return data


# transactions

@dataclass
class Update:
    cycle: int
    port: str
    address: int
    mask: int
    data: int
    opcode: int = 0

    @property
    def order(self):
        return (self.cycle, PORT_RANK[self.port])


@dataclass
class Probe:
    cycle: int
    address: int
    port: str = "probe"

    @property
    def order(self):
        return (self.cycle, PORT_RANK[self.port])


@dataclass
class AgeMark:
    """Places an age drain of a line between two accepted transactions of its bank."""
    address: int


@dataclass(frozen=True)
class Beat:
    data: int
    mask: int
    address: int
    opcode: int
    last: bool
    probe: bool
    present: bool


# line contents

@dataclass
class Line:
    address: int
    opcode: int = 0
    values: list = field(default_factory=lambda: [[0] * LANES for _ in range(SECTORS)])
    valid: list = field(default_factory=lambda: [0] * SECTORS)

    def apply(self, update):
        if update.opcode != self.opcode:
            raise ValueError("opcode %d update applied to a line of opcode %d" % (update.opcode, self.opcode))
        operation = rcu_fp32.fp32_max if self.opcode == MAX else rcu_fp32.add
        sector = sector_of(update.address)
        lanes = lanes_of(update.data)
        for lane in range(LANES):
            if not (update.mask >> lane) & 1:
                continue
            if (self.valid[sector] >> lane) & 1:
                self.values[sector][lane] = operation(self.values[sector][lane], lanes[lane])
            else:
                self.values[sector][lane] = rcu_fp32.first_write(lanes[lane])
                self.valid[sector] |= 1 << lane

    def beats(self, probe=False):
        result = []
        for sector in range(SECTORS):
            valid = self.valid[sector]
            lanes = [self.values[sector][lane] if (valid >> lane) & 1 else 0 for lane in range(LANES)]
            result.append(Beat(
                data=data_of(lanes),
                mask=valid,
                address=self.address | (sector << 5),
                opcode=self.opcode,
                last=sector == SECTORS - 1,
                probe=probe,
                present=True,
            ))
        return result


def probe_miss_beat(address):
    return Beat(data=0, mask=0, address=line_of(address), opcode=0, last=True, probe=True, present=False)


def line_contents(address, updates, fp32_max=False):
    """Beats of a line that holds exactly these updates, applied in the order given.

    Discarded opcodes are skipped, and the line takes the opcode of its first update.
    """
    updates = [update for update in updates if update.opcode in update_opcodes(fp32_max)]
    line = Line(line_of(address), updates[0].opcode if updates else ADD)
    for update in updates:
        line.apply(update)
    return line.beats()


# exact bank model

class Bank:
    """One bank, fed its own transactions in acceptance order.

    Age drains are not visible at the ports, so the caller places them with AgeMark.
    Victim choice needs no timing: a miss marks the oldest line of its set exactly when
    the set holds four lines not yet marked.

    With fp32_max, opcode 1 is max, and an update whose opcode differs from that of the
    open line at its address drains that line, as a victim, before it opens its own.
    """

    def __init__(self, fp32_max=False):
        self.fp32_max = fp32_max
        self.lines = {}
        self.allocation_order = {set_index: [] for set_index in range(SETS)}
        self.requests = 0
        self.discards = 0

    def _drain(self, address, probe):
        line = self.lines.pop(address)
        self.allocation_order[set_of(address)].remove(address)
        return line.beats(probe)

    def process(self, operation):
        """Returns the drain items, in drain order, created by one operation."""
        items = []

        if isinstance(operation, AgeMark):
            address = line_of(operation.address)
            if address not in self.lines:
                raise ValueError("age mark for a line that is not held: %#x" % address)
            items.append(self._drain(address, probe=False))
            return items

        address = line_of(operation.address)

        if isinstance(operation, Probe):
            if address in self.lines:
                items.append(self._drain(address, probe=True))
            else:
                items.append([probe_miss_beat(address)])
            return items

        self.requests += 1
        if operation.opcode not in update_opcodes(self.fp32_max):
            self.discards += 1
            return items

        # the line of the other opcode leaves first, and no other line is marked for it
        if address in self.lines and self.lines[address].opcode != operation.opcode:
            items.append(self._drain(address, probe=False))

        if address not in self.lines:
            ways = self.allocation_order[set_of(address)]
            if len(ways) == WAYS:
                items.append(self._drain(ways[0], probe=False))
            self.lines[address] = Line(address, operation.opcode)
            ways.append(address)
        self.lines[address].apply(operation)
        return items


def predict(transactions, fp32_max=False):
    """Drain items per bank for transactions given in acceptance order.

    Between banks the order on the east port is free, so the result is a list per bank.
    """
    banks = [Bank(fp32_max) for _ in range(BANKS)]
    items = [[] for _ in range(BANKS)]
    for operation in transactions:
        bank = bank_of(operation.address)
        items[bank].extend(banks[bank].process(operation))
    return items


def acceptance_order(transactions):
    return sorted(transactions, key=lambda operation: operation.order)


# contiguous-run check

class DrainMismatch(AssertionError):
    pass


@dataclass
class LineHistory:
    updates: list = field(default_factory=list)
    starts: set = field(default_factory=lambda: {0})


class RunChecker:
    """Checks drain items against the accepted transactions without knowing the age cuts.

    Each line drain must hold a contiguous run of its line's updates, starting at the
    first update not yet drained and ending at one cut common to all four sectors. The
    cut is bounded by acceptance cycle and by the probes of the same bank. Where more
    than one cut matches, every matching cut is kept, and a later drain decides.
    """

    def __init__(self, fp32_max=False):
        self.fp32_max = fp32_max
        self.reset()

    def reset(self):
        self.histories = {}
        self.pending_probes = [[] for _ in range(BANKS)]
        self.last_answered = [None] * BANKS

    def _history(self, address):
        return self.histories.setdefault(line_of(address), LineHistory())

    def accept(self, operation):
        """Call in acceptance order."""
        if isinstance(operation, Probe):
            self.pending_probes[bank_of(operation.address)].append(operation)
        elif operation.opcode in update_opcodes(self.fp32_max):
            self._history(operation.address).updates.append(operation)

    @staticmethod
    def _count_before(updates, order):
        return sum(1 for update in updates if update.order < order)

    def cut_limits(self, address, first_beat_cycle):
        """Lowest and highest cut of a victim or age drain whose first beat is valid in first_beat_cycle."""
        history = self._history(address)
        bank = bank_of(address)
        updates = history.updates

        highest = sum(1 for update in updates
                      if update.cycle <= first_beat_cycle - MIN_UPDATE_TO_DRAIN_CYCLES)
        if self.pending_probes[bank]:
            highest = min(highest, self._count_before(updates, self.pending_probes[bank][0].order))

        lowest = 0
        if self.last_answered[bank] is not None:
            lowest = self._count_before(updates, self.last_answered[bank].order)
        return lowest, highest

    def _matching_cuts(self, history, beats, lowest, highest):
        address = line_of(beats[0].address)
        opcode = beats[0].opcode
        cuts = set()
        for start in sorted(history.starts):
            line = Line(address, opcode)
            for end in range(start + 1, highest + 1):
                # a line holds updates of its own opcode only
                if history.updates[end - 1].opcode != opcode:
                    break
                line.apply(history.updates[end - 1])
                if end >= lowest and line.beats(beats[0].probe) == beats:
                    cuts.add(end)
        return cuts

    def drain_item(self, beats, first_beat_cycle):
        """Checks one drain item (four beats of a line, or one probe-miss beat) and returns its cuts.

        Every transfer accepted up to first_beat_cycle must have been passed to accept() first,
        and items must be passed in the order in which their first beats appear.
        """
        address = line_of(beats[0].address)
        bank = bank_of(address)
        history = self._history(address)

        if beats[0].probe:
            if not self.pending_probes[bank]:
                raise DrainMismatch("probe reply with no probe pending in bank %d" % bank)
            probe = self.pending_probes[bank].pop(0)
            if line_of(probe.address) != address:
                raise DrainMismatch("probe reply for %#x, oldest probe of bank %d is for %#x"
                                    % (address, bank, line_of(probe.address)))
            self.last_answered[bank] = probe
            cut = self._count_before(history.updates, probe.order)
            if not beats[0].present:
                if beats != [probe_miss_beat(address)]:
                    raise DrainMismatch("malformed probe-miss reply for %#x" % address)
                if cut not in history.starts:
                    raise DrainMismatch("probe miss for %#x with updates not drained" % address)
                history.starts = {cut}
                return {cut}
            lowest = highest = cut
        else:
            lowest, highest = self.cut_limits(address, first_beat_cycle)

        cuts = self._matching_cuts(history, beats, lowest, highest)
        if not cuts:
            raise DrainMismatch("drain of %#x matches no run of its updates (cuts %d to %d, starts %s)"
                                % (address, lowest, highest, sorted(history.starts)))
        history.starts = cuts
        return cuts

    def finish(self):
        """At the end of a test every update must have been drained exactly once."""
        for address, history in self.histories.items():
            if len(history.updates) not in history.starts:
                raise DrainMismatch("updates of %#x left over" % address)
        for bank, probes in enumerate(self.pending_probes):
            if probes:
                raise DrainMismatch("%d probes of bank %d not answered" % (len(probes), bank))
