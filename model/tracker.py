"""Transaction-level model of the engine's ingress pairing, tracker, combiner and parent port.

Events are applied in order, and after each one every row that can move is
judged until nothing changes. Time is counted only by wait(), so the model
says what happens, not in which cycle.
"""

from collections import deque
from dataclasses import dataclass, field

import fp32

CHILDREN = 8
SLOTS = 8
ROWS = 32
BUFFER_FLITS = 4

# SLOTS register encoding
IDLE, FILL, READY, COMBINE, DRAIN, ABORT = range(6)
STATE_NAMES = ("IDLE", "FILL", "READY", "COMBINE", "DRAIN", "ABORT")

HOLD, DROP, ACCEPT = "hold", "drop", "accept"


class ScenarioError(Exception):
    """The scenario breaks a rule of the link or of the register interface."""


def members(mask):
    return [c for c in range(CHILDREN) if mask >> c & 1]


def previous_row(position):
    return position - 1 if position else ROWS - 1


@dataclass
class ChildState:
    position: int = 0
    late: bool = False
    bad: bool = False
    lost: bool = False

    def complete(self):
        return self.position == ROWS and not (self.late or self.bad or self.lost)

    def forget(self):
        self.position = 0
        self.late = False
        self.bad = False
        self.lost = False


@dataclass
class Slot:
    state: int = IDLE
    round_mask: int = 0
    limit: int = 0
    timer: int = 0
    children: list = field(default_factory=lambda: [ChildState() for _ in range(CHILDREN)])


@dataclass
class Row:
    child: int
    slot: int
    row: int
    data: list


@dataclass
class Transfer:
    slot: int
    row: int
    abort: bool
    data: list
    mask: int = 0


class Engine:
    def __init__(self):
        self.parent_ready = True
        self.memory = [[[None] * ROWS for _ in range(SLOTS)] for _ in range(CHILDREN)]
        self.core_reset()
        self.markers = []
        self.rounds = []
        self.lost_seen = 0
        self.trace = []

    # Core reset

    def core_reset(self):
        self.enabled = False
        self.armed = False
        self.mask = 0
        self.limit = 0
        self.slots = [Slot() for _ in range(SLOTS)]
        self.links = [deque() for _ in range(CHILDREN)]
        self.low_halves = [None] * CHILDREN
        self.output = deque()
        self.result_rows = [[] for _ in range(SLOTS)]
        self.errors = 0
        self.late_count = 0
        self.aborts = 0
        self.last_abort = None

    # Configuration and status

    def configure(self, enable=None, mask=None, limit=None):
        if enable is not None:
            self.enabled = bool(enable)
        if mask is not None:
            self.mask = mask & 0xFF
        if limit is not None:
            self.limit = limit & 0xFFFFFF

        # A word with the enable bit clear arms the core.
        if not self.enabled:
            self.armed = True
        self.settle()

    def clear(self, children=0, status=False):
        for slot in self.slots:
            for c in members(children):
                slot.children[c].forget()
        if status:
            self.errors = 0
            self.late_count = 0
            self.aborts = 0
            self.last_abort = None
        self.settle()

    def lost_mask(self):
        mask = 0
        for slot in self.slots:
            for c in range(CHILDREN):
                if slot.children[c].lost:
                    mask |= 1 << c
        return mask

    # Child links

    def row(self, child, slot, row, data=None):
        if data is None:
            data = [0] * 8
        self.flit(child, slot, row, 0, data[:4])
        self.flit(child, slot, row, 1, data[4:])

    def flit(self, child, slot, row, half, data=None):
        if not (self.armed and self.enabled):
            raise ScenarioError(f"child {child} sends without credit: engine not armed and enabled")
        held = 2 * len(self.links[child]) + (self.low_halves[child] is not None)
        if held >= BUFFER_FLITS:
            raise ScenarioError(f"child {child} sends without credit: buffer full")
        if data is None:
            data = [0] * 4

        waiting = self.low_halves[child]
        if half == 0:
            if waiting is not None:
                self.low_halves[child] = None
                self.error(child, "low half after low half")
            else:
                self.low_halves[child] = (slot, row, list(data))
        else:
            if waiting is None:
                self.error(child, "high half without low half")
            elif waiting[:2] != (slot, row):
                self.low_halves[child] = None
                self.error(child, "high half of another row")
            else:
                self.low_halves[child] = None
                self.links[child].append(Row(child, slot, row, waiting[2] + list(data)))
        self.settle()

    def error(self, child, reason):
        self.errors |= 1 << child
        self.trace.append(f"child {child}: error, {reason}")

    # Judging

    def open(self, slot):
        slot.state = FILL
        slot.round_mask = self.mask
        slot.limit = self.limit
        slot.timer = 0

    def judge(self, row):
        slot = self.slots[row.slot]
        child = slot.children[row.child]
        c = row.child
        r = row.row

        # 1: slot busy
        if slot.state in (READY, COMBINE, DRAIN, ABORT):
            return HOLD

        # 2: lost
        if child.lost:
            return DROP

        # 3: late row
        if child.late and r >= child.position:
            if r == child.position:
                self.late_count = (self.late_count + 1) & 0xFFFF
            else:
                self.error(c, f"late row {r} skips owed row {child.position}")
            child.position = r + 1
            if child.position == ROWS:
                child.late = False
                child.position = 0
            return DROP

        # 4: late repeat
        if child.late and r == previous_row(child.position):
            self.error(c, f"late repeat of row {r}")
            return DROP

        # 5: late rows given up
        if child.late:
            child.late = False
            child.position = 0

        # 6: not in the round
        if slot.state == FILL:
            included = slot.round_mask >> c & 1
        else:
            included = self.mask >> c & 1
        if not included:
            if slot.state == FILL and self.mask >> c & 1:
                return HOLD
            self.error(c, f"row of slot {row.slot} outside its round")
            return DROP

        # 7: one round ahead
        if slot.state == FILL and child.position == ROWS:
            return HOLD

        # 8: next row
        if r == child.position:
            child.position += 1
            if child.bad:
                return DROP
            if slot.state == IDLE:
                self.open(slot)
            self.memory[c][row.slot][r] = row.data
            slot.timer = 0
            return ACCEPT

        # 9: repeat
        if r == previous_row(child.position):
            self.error(c, f"repeat of row {r}")
            return DROP

        # 10: rows lost
        if r > child.position:
            self.error(c, f"row {r} instead of {child.position}")
            child.position = r + 1
            child.bad = True
            if slot.state == IDLE:
                self.open(slot)
            return DROP

        # 11: next round started
        self.error(c, f"row {r} of the next round after row {child.position - 1}")
        child.position = ROWS
        child.bad = True
        return HOLD

    # Release, abort and the parent port

    def release(self, number):
        slot = self.slots[number]
        slot.state = DRAIN
        order = members(slot.round_mask)
        for r in range(ROWS):
            result = fp32.sum_rows([self.memory[c][number][r] for c in order])
            self.output.append(Transfer(number, r, False, result))

    def abort(self, number):
        slot = self.slots[number]
        missing = 0
        for c in members(slot.round_mask):
            child = slot.children[c]
            if child.complete():
                child.position = 0
                continue
            missing |= 1 << c
            if child.lost:
                pass
            elif child.late:
                child.forget()
                child.lost = True
            elif child.position == ROWS:
                child.position = 0
                child.bad = False
            else:
                child.late = True
                child.bad = False
        slot.state = ABORT
        self.aborts = (self.aborts + 1) & 0xFFFF
        self.last_abort = (number, missing)
        self.output.append(Transfer(number, 0, True, [missing] + [0] * 7, missing))
        self.lost_seen |= self.lost_mask()

    def accept(self, count=1):
        for _ in range(count):
            if not self.output:
                raise ScenarioError("parent accepts with nothing offered")
            self.transfer(self.output.popleft())
        self.settle()

    def transfer(self, item):
        slot = self.slots[item.slot]
        if item.abort:
            self.markers.append((item.slot, item.mask))
            slot.state = IDLE
            return

        self.result_rows[item.slot].append(item.data)
        if item.row < ROWS - 1:
            return
        self.rounds.append({"slot": item.slot, "mask": slot.round_mask, "rows": self.result_rows[item.slot]})
        self.result_rows[item.slot] = []
        for c in members(slot.round_mask):
            slot.children[c].position = 0
        slot.state = IDLE

    def parent(self, ready):
        self.parent_ready = ready
        self.settle()

    # Time

    def wait(self, cycles):
        running = [(self.slots[s].limit - self.slots[s].timer, s)
                   for s in range(SLOTS)
                   if self.slots[s].state == FILL and self.slots[s].limit]
        for remaining, s in sorted(running):
            if remaining <= cycles:
                self.abort(s)
            else:
                self.slots[s].timer += cycles
        self.settle()

    def expire(self, number):
        slot = self.slots[number]
        if slot.state != FILL or slot.limit == 0:
            raise ScenarioError(f"slot {number} cannot time out in {STATE_NAMES[slot.state]}")
        self.abort(number)
        self.settle()

    # Settling

    def settle(self):
        moved = True
        while moved:
            moved = False

            for c in range(CHILDREN):
                if self.links[c] and self.judge(self.links[c][0]) != HOLD:
                    self.links[c].popleft()
                    moved = True

            for s in range(SLOTS):
                slot = self.slots[s]
                if slot.state == FILL and all(slot.children[c].complete() for c in members(slot.round_mask)):
                    self.release(s)
                    moved = True

            while self.parent_ready and self.output:
                self.transfer(self.output.popleft())
                moved = True

        self.lost_seen |= self.lost_mask()
