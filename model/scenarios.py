"""Directed tracker scenarios, run on the transaction-level model."""

import struct
from dataclasses import dataclass

from tracker import CHILDREN, ROWS, Engine

LIMIT = 4096


def row_data(child, row, round_number):
    """Small whole numbers, so that every sum is exact and tells the members apart."""
    values = []
    for e in range(8):
        number = 1 + child + 8 * row + 256 * e + 2048 * round_number
        values.append(struct.unpack("<I", struct.pack("<f", float(number)))[0])
    return values


def start(mask=0xFF, limit=LIMIT):
    engine = Engine()
    engine.configure(enable=False, mask=mask, limit=limit)
    engine.configure(enable=True)
    return engine


def send(engine, children, slot, rows=range(ROWS), round_number=0):
    for r in rows:
        for c in children:
            engine.row(c, slot, r, row_data(c, r, round_number))


ALL = list(range(CHILDREN))


def others(*excluded):
    return [c for c in ALL if c not in excluded]


def late_rows_after_abort():
    """Child 5 stops after 11 rows of slot 3, the round times out, child 5
    sends its 21 late rows, then a full new round of slot 3 completes."""
    engine = start()
    send(engine, others(5), 3)
    send(engine, [5], 3, range(11))
    engine.wait(LIMIT)
    send(engine, [5], 3, range(11, ROWS))
    send(engine, ALL, 3, round_number=1)
    return engine


def repeated_row():
    """Child 2 sends rows 0 to 30 of slot 0, repeats row 30 and never sends
    row 31, and the round times out."""
    engine = start()
    send(engine, others(2), 0)
    send(engine, [2], 0, list(range(31)) + [30])
    engine.wait(LIMIT)
    return engine


def silent_child():
    """Child 3 stays silent in slot 0 for three rounds while the others send
    every round, and each round times out. Then child 3 is cleared, the mask
    becomes 0xf7 and the next round completes."""
    engine = start()
    for round_number in range(3):
        send(engine, others(3), 0, round_number=round_number)
        engine.wait(LIMIT)
    engine.clear(children=0x08)
    engine.configure(mask=0xF7)
    send(engine, others(3), 0, round_number=3)
    return engine


def lost_low_half():
    """Child 6 loses the low half of row 5 of slot 1 and sends every other
    flit of the round, which times out. The next round of slot 1 completes."""
    engine = start()
    for r in range(ROWS):
        for c in ALL:
            data = row_data(c, r, 0)
            if c == 6 and r == 5:
                engine.flit(c, 1, r, 1, data[4:])
            else:
                engine.row(c, 1, r, data)
    engine.wait(LIMIT)
    send(engine, ALL, 1, round_number=1)
    return engine


def mask_change():
    """Slot 0 is in a round of mask 0x03 (children 0 and 1 have sent rows 0 to
    15) when the mask becomes 0x07. Child 2 then sends rows 0 and 1, which
    are held until the round has drained, and the next round completes with
    three members."""
    engine = start(mask=0x03)
    send(engine, [0, 1], 0, range(16))
    engine.configure(mask=0x07)
    send(engine, [2], 0, range(2), round_number=1)
    send(engine, [0, 1], 0, range(16, ROWS))
    send(engine, [2], 0, range(2, ROWS), round_number=1)
    send(engine, [0, 1], 0, round_number=1)
    return engine


def round_ahead():
    """Child 0 sends all of slot 2 and then row 0 of the next round before
    the others start, so that row is held until the first round has drained.
    Both rounds complete."""
    engine = start()
    send(engine, [0], 2)
    send(engine, [0], 2, range(1), round_number=1)
    send(engine, others(0), 2)
    send(engine, [0], 2, range(1, ROWS), round_number=1)
    send(engine, others(0), 2, round_number=1)
    return engine


def non_member():
    """With mask 0x0f, child 6 sends row 0 of slot 4 while the slot is idle
    and row 1 while children 0 to 3 fill it. Both rows are dropped and the
    round completes."""
    engine = start(mask=0x0F)
    engine.row(6, 4, 0, row_data(6, 0, 0))
    send(engine, [0, 1, 2, 3], 4, range(8))
    engine.row(6, 4, 1, row_data(6, 1, 0))
    send(engine, [0, 1, 2, 3], 4, range(8, ROWS))
    return engine


def abandoned_late_rows():
    """Child 1 stops after 20 rows of slot 5 and the round times out. Child 1
    never sends its late rows and starts the next round at row 0 with the
    others, and that round completes."""
    engine = start()
    send(engine, others(1), 5)
    send(engine, [1], 5, range(20))
    engine.wait(LIMIT)
    send(engine, ALL, 5, round_number=1)
    return engine


def skipped_late_rows():
    """Child 7 stops after 10 rows of slot 6 and the round times out. It then
    sends late rows 10 to 15 and 20 to 31 (skipping 16 to 19), and a full new
    round completes."""
    engine = start()
    send(engine, others(7), 6)
    send(engine, [7], 6, range(10))
    engine.wait(LIMIT)
    send(engine, [7], 6, list(range(10, 16)) + list(range(20, ROWS)))
    send(engine, ALL, 6, round_number=1)
    return engine


def resent_row():
    """Child 2 sends row 0 of slot 7 six times while the others send the
    whole round, which times out. Child 2 then starts the next round at row 0
    with the others. Having delivered one row, it owes rows 1 to 31, so its
    row 0 is dropped as a repeat and the rest as late rows, and that round
    times out too."""
    engine = start()
    send(engine, others(2), 7)
    for _ in range(6):
        engine.row(2, 7, 0, row_data(2, 0, 0))
    engine.wait(LIMIT)
    send(engine, ALL, 7, round_number=1)
    engine.wait(LIMIT)
    return engine


def double_low_half():
    """Child 0 sends the low half of row 3 of slot 4 twice and then its high
    half. All three flits are dropped, the round times out, and the next
    round completes."""
    engine = start()
    for r in range(ROWS):
        for c in ALL:
            data = row_data(c, r, 0)
            if c == 0 and r == 3:
                engine.flit(c, 4, r, 0, data[:4])
                engine.flit(c, 4, r, 0, data[:4])
                engine.flit(c, 4, r, 1, data[4:])
            else:
                engine.row(c, 4, r, data)
    engine.wait(LIMIT)
    send(engine, ALL, 4, round_number=1)
    return engine


def reset_in_fill():
    """Every child sends rows 0 to 16 of slot 0, then the core is reset and
    the engine restarted (disabled, armed, enabled). A full round of new rows
    completes."""
    engine = start()
    send(engine, ALL, 0, range(17))
    engine.core_reset()
    engine.configure(enable=False, mask=0xFF, limit=LIMIT)
    engine.configure(enable=True)
    send(engine, ALL, 0, round_number=1)
    return engine


def repeat_after_time_out():
    """Child 4 sends row 0 of slot 2 and repeats it, and the slot times out
    before the repeat is judged. The repeat is dropped, child 4 sends its 31
    late rows, and the next round completes with the rows of that round
    only."""
    engine = start()
    send(engine, others(4), 2)
    engine.row(4, 2, 0, row_data(4, 0, 0))
    engine.wait(LIMIT)
    engine.row(4, 2, 0, row_data(4, 0, 0))
    send(engine, [4], 2, range(1, ROWS))
    send(engine, ALL, 2, round_number=1)
    return engine


def repeat_then_next_round():
    """Child 6 sends rows 0 to 30 of slot 5, repeats row 30 and then sends
    row 0 of the next round, which is held. The round times out, the held row
    opens the next round, and that round completes."""
    engine = start()
    send(engine, others(6), 5)
    send(engine, [6], 5, list(range(31)) + [30])
    engine.row(6, 5, 0, row_data(6, 0, 1))
    engine.wait(LIMIT)
    send(engine, [6], 5, range(1, ROWS), round_number=1)
    send(engine, others(6), 5, round_number=1)
    return engine


def repeat_of_last_row():
    """After a completed round of slot 1, child 3 repeats row 31 while the
    others start the next round. The repeat is dropped, and the next round
    completes."""
    engine = start()
    send(engine, ALL, 1)
    send(engine, others(3), 1, range(4), round_number=1)
    engine.row(3, 1, 31, row_data(3, 31, 0))
    send(engine, [3], 1, round_number=1)
    send(engine, others(3), 1, range(4, ROWS), round_number=1)
    return engine


@dataclass
class Scenario:
    letter: str
    slot: int
    run: object

    @property
    def title(self):
        return " ".join(self.run.__doc__.split())


SCENARIOS = [
    Scenario("a", 3, late_rows_after_abort),
    Scenario("b", 0, repeated_row),
    Scenario("c", 0, silent_child),
    Scenario("d", 1, lost_low_half),
    Scenario("e", 0, mask_change),
    Scenario("f", 2, round_ahead),
    Scenario("g", 4, non_member),
    Scenario("h", 5, abandoned_late_rows),
    Scenario("i", 6, skipped_late_rows),
    Scenario("j", 7, resent_row),
    Scenario("k", 4, double_low_half),
    Scenario("l", 0, reset_in_fill),
    Scenario("m", 2, repeat_after_time_out),
    Scenario("n", 5, repeat_then_next_round),
    Scenario("o", 1, repeat_of_last_row),
]


def outcome(scenario):
    """Run a scenario and return what the testbench can observe of it."""
    engine = scenario.run()
    slots = {number for number, _ in engine.markers} | {done["slot"] for done in engine.rounds}
    if slots - {scenario.slot}:
        raise ValueError(f"scenario {scenario.letter} touches slots {sorted(slots)}")
    if len(engine.markers) > 3:
        raise ValueError(f"scenario {scenario.letter} has more than three markers")
    return {
        "markers": [missing for _, missing in engine.markers],
        "late": engine.late_count,
        "errors": engine.errors,
        "lost_seen": engine.lost_seen,
        "lost": engine.lost_mask(),
        "rounds": engine.rounds,
        "engine": engine,
    }
