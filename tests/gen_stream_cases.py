#!/usr/bin/env python3
# ============================================================================
# gen_stream_cases.py : vector files for the stream partition testbench
# ============================================================================

import argparse
import copy
import functools
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import cdeq_model as model  # noqa: E402

EQ_TAPS      = model.EQ_TAPS_DEFAULT
LATENCY      = model.stream_latency(EQ_TAPS)
CASE_DIR     = ROOT / "tests" / "cases" / "stream"

RESET_CYCLES = 4
QAM_LEVELS   = (-30, -10, 10, 30)
FULL_SCALE   = (127, -128)
SETS         = model.BANK_SETS
SET_LIMIT    = 1 << 6
WAIT_LIMIT   = 200

INPUT_FIELDS = (
    ("rst_n", 1), ("din_valid", 1), ("din_sof", 1), ("din_data", model.DIN_WIDTH),
    ("bank_wr_en", 1), ("bank_wr_addr", 7), ("bank_wr_data", model.BANK_BITS),
    ("cfg_bank_select", 1), ("tap_load", 1), ("tap_set", 6),
)
OUTPUT_FIELDS = (
    ("dout_valid", 1), ("dout_sof", 1), ("dout_data", model.DOUT_WIDTH),
    ("bank_active", 1), ("tap_busy", 1), ("tap_pending", 1),
)


# ============================================================================
# Samples and tap sets
# ============================================================================

def qam16(rng):
    return [(rng.choice(QAM_LEVELS), rng.choice(QAM_LEVELS)) for _ in range(model.LANES)]


def uniform(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
            for _ in range(model.LANES)]


def extreme(rng):
    return [(rng.choice((31, -32)), rng.choice((31, -32))) for _ in range(model.LANES)]


def random_taps(rng, amplitude=128):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
            for _ in range(model.MAX_TAPS)]


def full_scale_taps(rng):
    return [(rng.choice(FULL_SCALE), rng.choice(FULL_SCALE)) for _ in range(model.MAX_TAPS)]


# ============================================================================
# Traffic
# ============================================================================

class Traffic:

    def __init__(self, rng, samples, frames=(12,), valid=1.0):
        self.random  = rng
        self.samples = samples
        self.frames  = frames
        self.valid   = valid
        self.left    = 0

    def next(self):
        valid = 1 if self.random.random() < self.valid else 0
        sof = 0
        if valid:
            if self.left == 0:
                sof = 1
                self.left = self.random.choice(self.frames)
            self.left -= 1
        samples = self.samples(self.random) if valid else None
        return {"valid": valid, "sof": sof, "samples": samples}


# ============================================================================
# One case
# ============================================================================

class Case:

    def __init__(self, name, seed):
        self.name     = name
        self.random   = random.Random(seed)
        self.model    = model.StreamModel(EQ_TAPS)
        self.inputs   = []
        self.outputs  = []
        self.select   = 0
        self.writes   = []
        self.written  = [set(), set()]
        self.swaps    = 0
        self.loads    = 0
        self.ignored  = 0

    def junk(self, bits):
        return self.random.getrandbits(bits)

    # registered outputs of the coming cycle, from a copy of the model
    def peek(self):
        return copy.deepcopy(self.model).step(rst_n=0)

    def queue_set(self, set_number, taps):
        word0, word1 = model.set_to_bank_words(taps)
        self.writes.append((2 * set_number, word0))
        self.writes.append((2 * set_number + 1, word1))

    # ------------------------------------------------------------ one cycle

    def cycle(self, rst_n=1, valid=0, sof=0, samples=None, write=None, load=None, select=None):
        if select is not None:
            self.select = select
        if write is None and rst_n and self.writes:
            write = self.writes.pop(0)

        data = model.pack_din(samples) if samples is not None else self.junk(model.DIN_WIDTH)
        if write is None:
            write_enable, address, word = 0, self.junk(7), self.junk(model.BANK_BITS)
        else:
            write_enable, (address, word) = 1, write
        if load is None:
            tap_load, tap_set = 0, self.junk(6)
        else:
            tap_load, tap_set = 1, load

        seen = self.model.step(rst_n=rst_n, din_valid=valid, din_sof=sof, din_data=data,
                               bank_wr_en=write_enable, bank_wr_addr=address,
                               bank_wr_data=word, cfg_bank_select=self.select,
                               tap_load=tap_load, tap_set=tap_set)

        # scenario bookkeeping
        if rst_n and write_enable:
            self.written[1 - seen["bank_active"]].add(address)
        if rst_n and tap_load:
            if seen["tap_busy"] or tap_set >= SETS:
                self.ignored += 1
            else:
                words = {2 * tap_set, 2 * tap_set + 1}
                if not words <= self.written[self.select]:
                    raise RuntimeError(f"{self.name}: cycle {len(self.inputs)} loads set "
                                       f"{tap_set} of bank {self.select} before it is written")
                self.loads += 1
        if rst_n and valid and sof and seen["tap_pending"]:
            self.swaps += 1

        self.inputs.append((rst_n, valid, sof, data, write_enable, address, word,
                            self.select, tap_load, tap_set))
        self.outputs.append(tuple(seen[name] for name, _ in OUTPUT_FIELDS))
        return seen

    # ------------------------------------------------------------ sequences

    def reset(self, cycles=RESET_CYCLES, valid=None, sof=None, write=None, write_cycle=1):
        select = self.select
        for index in range(cycles):
            self.cycle(rst_n=0,
                       valid=self.junk(1) if valid is None else valid,
                       sof=self.junk(1) if sof is None else sof,
                       load=self.junk(6) if self.junk(1) else None,
                       select=self.junk(1),
                       write=write if index == write_cycle else None)
        self.select = select

    def run(self, traffic, cycles, **fields):
        for _ in range(cycles):
            self.cycle(**traffic.next(), **fields)

    def until_swap(self, traffic, **first):
        swaps = self.swaps
        for _ in range(WAIT_LIMIT):
            self.cycle(**traffic.next(), **first)
            first = {}
            if self.swaps > swaps:
                return
        raise RuntimeError(f"{self.name}: no swap within {WAIT_LIMIT} cycles")

    def until_idle(self, traffic):
        for _ in range(WAIT_LIMIT):
            if not self.peek()["tap_busy"]:
                return
            self.cycle(**traffic.next())
        raise RuntimeError(f"{self.name}: combiner still busy after {WAIT_LIMIT} cycles")

    def until_written(self, traffic):
        for _ in range(WAIT_LIMIT):
            if not self.writes:
                return
            self.cycle(**traffic.next())
        raise RuntimeError(f"{self.name}: bank writes still queued after {WAIT_LIMIT} cycles")

    def drain(self, cycles=LATENCY + 2):
        for _ in range(cycles):
            self.cycle()

    def expect(self, condition, message):
        if not condition:
            raise RuntimeError(f"{self.name}: cycle {len(self.inputs)}: {message}")

    # ------------------------------------------------------------ files

    def text(self, fields, rows, kind):
        widths = [(bits + 3) // 4 for _, bits in fields]
        lines = [
            f"// Generated by tests/gen_stream_cases.py (EQ_TAPS {EQ_TAPS}). Do not edit.",
            f"// {self.name} {kind}, one line a cycle: " + " ".join(name for name, _ in fields),
            f"{len(rows):x} // cycles",
        ]
        for row in rows:
            lines.append(" ".join(f"{value:0{width}x}" for value, width in zip(row, widths)))
        return "\n".join(lines) + "\n"

    def files(self):
        return {
            f"{self.name}_in.hex":  self.text(INPUT_FIELDS, self.inputs, "inputs"),
            f"{self.name}_out.hex": self.text(OUTPUT_FIELDS, self.outputs, "expected outputs"),
        }


# ============================================================================
# workload: functional peak
# ============================================================================

def complete_sets(words):
    return sorted(word // 2 for word in words if word % 2 == 0 and word + 1 in words)


def workload():
    case = Case("workload", 1)
    rng = case.random
    traffic = Traffic(rng, qam16, frames=(12, 16))
    case.reset()

    # Refill the inactive bank in every cycle, and change roles after each full pass.
    address = 0
    since_change = None
    words = (0, 0)
    for _ in range(980):
        if address % 2 == 0:
            words = model.set_to_bank_words(full_scale_taps(rng))
        now = case.peek()
        inactive = 1 - now["bank_active"]
        sets = complete_sets(case.written[inactive])

        load = None
        select = None
        due = since_change is None or since_change >= 2 * SETS
        if due and sets and not now["tap_busy"]:
            select = inactive
            load = rng.choice(sets)
            since_change = 0

        case.cycle(**traffic.next(), write=(address, words[address % 2]), load=load, select=select)
        address = (address + 1) % (2 * SETS)
        if since_change is not None:
            since_change += 1

    case.drain()
    case.expect(case.swaps >= 10, f"only {case.swaps} swaps")
    return case


# ============================================================================
# swaps: frame boundaries, short frames, ignored loads
# ============================================================================

def swaps():
    case = Case("swaps", 2)
    rng = case.random
    samples = functools.partial(uniform, amplitude=20)
    steady = Traffic(rng, samples, frames=(8,))
    case.reset()

    for number in list(range(10)) + [SETS - 1]:
        case.queue_set(number, random_taps(rng, 80))
    case.until_written(steady)

    # earliest swap, back-to-back start-of-frame words
    every = Traffic(rng, samples, frames=(1,))
    case.until_swap(every, load=0, select=1)
    case.run(every, 4)

    # load in the cycle after a swap, frames of one to four words
    short = Traffic(rng, samples, frames=(1, 2, 3, 4))
    for number in (1, 2, 3, 4):
        case.until_swap(short, load=number)
    case.run(short, 6)

    # loads while busy, in the pending cycles and in the swap cycle
    case.until_idle(short)
    case.cycle(**steady.next(), load=5)
    ignored = case.ignored
    for _ in range(WAIT_LIMIT):
        now = case.peek()
        if not now["tap_busy"]:
            break
        case.cycle(**short.next(), load=rng.choice((6, 7, 8, 9, SETS - 1)))
    case.expect(case.ignored - ignored >= 5, "loads while busy were not tried")
    case.run(steady, 10)

    # set numbers above 47
    for number in (SETS, SETS + 1, 55, SET_LIMIT - 1):
        case.cycle(**short.next(), load=number)
    case.run(short, 8)
    case.expect(not case.peek()["tap_busy"], "a set above 47 was taken")

    # pending across a long frame
    long_frames = Traffic(rng, samples, frames=(24,))
    case.run(long_frames, 1)
    case.until_swap(long_frames, load=SETS - 1)
    case.run(long_frames, 6)

    # swaps every six words
    for number in (6, 7, 8, 9, 0, 1):
        case.until_swap(every, load=number)
    case.run(short, 12)

    # start of frame on an invalid word while pending
    case.until_idle(steady)
    case.cycle(**steady.next(), load=2)
    case.run(Traffic(rng, samples, frames=(40,)), 6)
    for _ in range(3):
        case.cycle(valid=0, sof=1)
    case.expect(case.peek()["tap_pending"], "pending was lost on invalid start of frame")
    case.until_swap(every)
    case.run(steady, 10)

    case.drain()
    case.expect(case.swaps == 14, f"{case.swaps} swaps")
    return case


# ============================================================================
# pingpong: refill, deferred role change, every bank word
# ============================================================================

def check_sets(case, traffic, bank, numbers):
    for number in numbers:
        case.until_idle(traffic)
        case.until_swap(traffic, load=number, select=bank)
        case.run(traffic, 2)


def pingpong():
    case = Case("pingpong", 3)
    rng = case.random
    traffic = Traffic(rng, functools.partial(uniform, amplitude=12), frames=(1,))
    case.reset()

    # fill bank 1 while bank 0 is active
    for number in range(SETS):
        case.queue_set(number, random_taps(rng))
    case.until_written(traffic)
    case.expect(case.peek()["bank_active"] == 0, "bank 0 not active after reset")

    # role change and load in one cycle, then every set of bank 1 while bank 0 is refilled
    check_sets(case, traffic, 1, [0])
    for number in range(SETS):
        case.queue_set(number, random_taps(rng))
    check_sets(case, traffic, 1, range(1, SETS - 1))
    case.until_written(traffic)

    # Request bank 0 while the last load of bank 1 is busy: the role waits for the swap, and a
    # write in the meantime still goes to bank 0.
    case.until_idle(traffic)
    case.cycle(**traffic.next(), load=SETS - 1)
    word0, _ = model.set_to_bank_words(random_taps(rng))
    case.cycle(**traffic.next(), select=0, write=(10, word0))
    waited = 0
    while case.peek()["tap_busy"]:
        case.expect(case.peek()["bank_active"] == 1, "role changed while busy")
        case.cycle(**traffic.next())
        waited += 1
    case.expect(waited >= 3, "role change did not wait")
    case.run(traffic, 1)
    case.expect(case.peek()["bank_active"] == 0, "role did not change after the swap")

    # every set of bank 0, refilling bank 1
    for number in range(SETS):
        case.queue_set(number, random_taps(rng))
    check_sets(case, traffic, 0, range(SETS))
    case.until_written(traffic)

    # Change role and load in one cycle, with a write in that cycle: it goes to the bank that is
    # still inactive, which is the bank the load reads.
    case.until_idle(traffic)
    word0, _ = model.set_to_bank_words(random_taps(rng))
    case.until_swap(traffic, load=7, select=1, write=(14, word0))
    case.run(traffic, 2)
    check_sets(case, traffic, 1, (0, 23, 47))

    case.drain()
    return case


# ============================================================================
# reset: mid-traffic resets of several lengths
# ============================================================================

def reset():
    case = Case("reset", 4)
    rng = case.random
    samples = functools.partial(uniform, amplitude=32)
    traffic = Traffic(rng, samples, frames=(6, 9))
    every = Traffic(rng, samples, frames=(1,))
    case.reset()

    for number in range(8):
        case.queue_set(number, random_taps(rng, 96))
    case.until_written(traffic)
    case.until_swap(every, load=0, select=1)
    case.run(traffic, 20)

    # one cycle in steady traffic, then a valid word and a load in the first cycle after it
    case.reset(1)
    case.expect(case.peek()["bank_active"] == 0, "bank role not reset")
    case.cycle(**every.next(), load=1)
    case.until_swap(every)
    case.run(traffic, 20)

    # two cycles while the combiner reads the bank
    case.until_idle(traffic)
    case.cycle(**traffic.next(), load=2)
    case.run(traffic, 1)
    case.reset(2)
    case.expect(not case.peek()["tap_busy"], "load survived reset")
    case.run(every, 8)
    case.expect(case.swaps == 2, "swap after a reset load")
    case.until_swap(every, load=3)
    case.run(traffic, 16)

    # three cycles while pending
    case.until_idle(traffic)
    case.cycle(**traffic.next(), load=4)
    case.run(Traffic(rng, samples, frames=(30,)), 6)
    case.expect(case.peek()["tap_pending"], "not pending before reset")
    case.reset(3)
    case.run(every, 6)
    case.until_swap(every, load=4)
    case.run(traffic, 16)

    # one cycle on the swap word
    case.until_idle(traffic)
    case.cycle(**traffic.next(), load=5)
    case.run(Traffic(rng, samples, frames=(30,)), 6)
    case.reset(1, valid=1, sof=1)
    case.run(every, 4)
    case.until_swap(every, load=5)
    case.run(traffic, 16)

    # Five cycles with a bank write in the second, when the role is already back at 0, so the
    # write would reach bank 1. Reset ignores it, and set 6 of bank 1 keeps its old value.
    word0, _ = model.set_to_bank_words(random_taps(rng))
    case.reset(5, write=(12, word0))
    case.cycle(**traffic.next())
    case.until_swap(every, load=6)
    case.run(traffic, 16)

    # A write in the first cycle after reset goes to bank 1, because the role is back at 0 in
    # that cycle whatever cfg_bank_select asks.
    case.reset(2)
    case.cycle(**every.next(), write=(14, word0))
    case.until_swap(every, load=7)
    case.run(traffic, 16)

    # one-cycle resets in each cycle of a load, from the first bank read to
    # the first pending cycle
    for offset in range(1, 6):
        case.until_idle(traffic)
        case.cycle(**traffic.next(), load=offset)
        case.run(traffic, offset - 1)
        case.reset(1)
        case.run(traffic, 8)
        case.expect(not case.peek()["tap_busy"], "load survived a one-cycle reset")

    # back-to-back resets, and one before any load
    case.reset(1)
    case.cycle(**every.next())
    case.reset(1)
    case.run(traffic, 12)
    case.reset(3)
    case.cycle(**every.next(), load=0)
    case.until_swap(every)
    case.run(traffic, 20)

    case.drain()
    return case


# ============================================================================
# gaps: invalid words and start of frame without valid
# ============================================================================

def gaps():
    case = Case("gaps", 5)
    rng = case.random
    samples = functools.partial(uniform, amplitude=32)
    steady = Traffic(rng, samples, frames=(8,))
    case.reset()

    for number in range(6):
        case.queue_set(number, random_taps(rng, 96))
    case.until_written(steady)
    case.until_swap(steady, load=0, select=1)

    # random gaps, junk on invalid words, start of frame on invalid words
    sparse = Traffic(rng, samples, frames=(1, 3, 5), valid=0.6)
    for number in (1, 2, 3):
        case.run(sparse, 30)
        case.until_idle(sparse)
        case.until_swap(sparse, load=number)
    for _ in range(40):
        case.cycle(**sparse.next())
        case.cycle(valid=0, sof=case.junk(1))

    # isolated words
    for _ in range(12):
        case.cycle(**steady.next())
        for _ in range(rng.randint(1, 3)):
            case.cycle(valid=0, sof=case.junk(1))

    # swap word after an invalid word, invalid start of frame while pending
    case.until_idle(sparse)
    case.cycle(**steady.next(), load=4)
    case.run(Traffic(rng, samples, frames=(50,)), 5)
    for _ in range(4):
        case.cycle(valid=0, sof=1)
    swaps = case.swaps
    case.until_swap(Traffic(rng, samples, frames=(1,)))
    case.expect(case.swaps == swaps + 1, "no swap after invalid words")

    # a gap longer than the pipeline
    case.run(steady, 10)
    for _ in range(LATENCY + 3):
        case.cycle(valid=0, sof=case.junk(1))
    case.run(steady, 10)
    case.until_swap(sparse, load=5)
    case.run(sparse, 30)

    case.drain()
    return case


# ============================================================================
# saturation: full-scale inputs and taps
# ============================================================================

CORNERS = ((31, 31), (31, -32), (-32, 31), (-32, -32))


def corners(rng):
    return [rng.choice(CORNERS)] * model.LANES


def saturation():
    case = Case("saturation", 6)
    rng = case.random
    steady = Traffic(rng, extreme, frames=(10,))
    case.reset()

    zero = [(0, 0)] * model.MAX_TAPS
    case.queue_set(0, [(127, -128)] * model.MAX_TAPS)
    case.queue_set(1, [(-128, 127)] * model.MAX_TAPS)
    case.queue_set(2, full_scale_taps(rng))
    case.queue_set(3, [(127, 0), (127, 0)] + zero[2:])
    case.queue_set(4, [(-128, 0), (-128, 0)] + zero[2:])
    case.queue_set(5, [(0, 127), (0, -128)] + zero[2:])
    case.queue_set(6, full_scale_taps(rng))
    case.until_written(steady)

    # each set with constant corner words, random extremes and random full-range words
    flat = Traffic(rng, corners, frames=(10,))
    full = Traffic(rng, functools.partial(uniform, amplitude=32), frames=(10,))
    for number in range(7):
        case.until_idle(full)
        case.until_swap(steady, load=number, select=1)
        case.run(flat, 12)
        case.run(steady, 10)
        case.run(full, 12)

    case.drain()
    return case


# ============================================================================
# mixed: every control input at random times
# ============================================================================

def mixed():
    case = Case("mixed", 7)
    rng = case.random
    samples = functools.partial(uniform, amplitude=24)
    traffic = Traffic(rng, samples, frames=(1, 2, 5, 9), valid=0.8)
    case.reset()

    for number in range(0, SETS, 3):
        case.queue_set(number, random_taps(rng))
    case.until_written(traffic)

    for _ in range(520):
        now = case.peek()
        if rng.random() < 0.01:
            case.reset(rng.randint(1, 4))
            continue

        write = None
        if rng.random() < 0.5:
            write = (rng.randrange(2 * SETS), case.junk(model.BANK_BITS))
        select = case.junk(1) if rng.random() < 0.08 else None

        # Loads pick a set that the selected bank holds, or a set number above 47.
        load = None
        if rng.random() < 0.25:
            bank = case.select if select is None else select
            words = set(case.written[bank])
            if write is not None and not now["bank_active"] == bank:
                words.add(write[0])
            sets = complete_sets(words)
            if rng.random() < 0.1:
                load = rng.randrange(SETS, SET_LIMIT)
            elif sets:
                load = rng.choice(sets)

        case.cycle(**traffic.next(), write=write, load=load, select=select)

    case.drain()
    case.expect(case.swaps >= 10 and case.ignored >= 10, "too few swaps or ignored loads")
    return case


CASES = (workload, swaps, pingpong, reset, gaps, saturation, mixed)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the stream partition vector files.")
    parser.add_argument("--out", type=pathlib.Path, default=CASE_DIR)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out and write nothing")
    arguments = parser.parse_args()

    stale = []
    for build in CASES:
        case = build()
        for file_name, text in case.files().items():
            path = arguments.out / file_name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(file_name)
                continue
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        print(f"{case.name:12s} {len(case.inputs):5d} cycles {case.loads:3d} loads "
              f"{case.swaps:3d} swaps {case.ignored:3d} ignored loads")

    if stale:
        print("stale: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
