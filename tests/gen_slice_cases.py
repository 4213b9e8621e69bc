#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fp32  # noqa: E402
import fdp_model  # noqa: E402
from fdp_model import Descriptor, Option, CALL, PUT, SIDE_NONE, SIDE_DOWN, SIDE_UP, NODES  # noqa: E402
from packets import KIND_DESCRIPTOR, KIND_PRICE, KIND_FACTOR, KIND_START, slice_loads  # noqa: E402
from slice_model import SliceModel  # noqa: E402

CASES = ROOT / "tests" / "cases"
MARK = "// made by tests/gen_slice_cases.py"

# SCHEDULE
PHASE_ZERO = 16
PHASE_CYCLES = 2048
READY_DELAY = 16
STREAM_DELAY = 64
STREAM_WORDS = 1025
PERMISSION_DELAY = 2
STRETCH_GAP = 4
FREE_DELAY = 3
TAIL_CYCLES = 96
CYCLE_LIMIT = 200_000
FIRST_LOAD = 8
RESET_CYCLES = 8

# rst_n reaches the output registers through the pin register, so a reset first shows at the
# outputs two cycles after rst_n falls.
RESET_LAG = 2

# The tile sees sts_free through a register, and never loads a slot within four cycles of its start load.
FREE_LAG = 2
START_GUARD = 4

# reserved option word bits (10, 11, 14) and the upper half of every 32-bit lane of descriptor word 3
OPTION_RESERVED = sum((0x4C00 | 0xFFFF0000) << (32 * n) for n in range(4))

READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2


def bits(value):
    return fp32.from_float(value)


# GRID AND COEFFICIENTS

def log_grid(spacing, spot=100.0):
    return [bits(spot * math.exp((node - 128) * spacing)) for node in range(NODES)]


def crank_nicolson(rate, sigma, dt, spacing):
    diffusion = 0.5 * sigma * sigma / (spacing * spacing)
    drift = (rate - 0.5 * sigma * sigma) / (2 * spacing)
    lower = diffusion - drift
    upper = diffusion + drift
    centre = 2 * diffusion + rate
    half = 0.5 * dt
    return {"alpha": half * lower, "beta": 1 - half * centre, "gamma": half * upper,
            "a": -half * lower, "b": 1 + half * centre, "c": -half * upper}


def option(strike, american=False, side=SIDE_NONE, barrier=0):
    value = strike if isinstance(strike, int) else bits(strike)
    return Option(strike=value, american=american, side=side, barrier=barrier)


# CRAFTED OPERANDS
# Factors are loaded as given, so a batch can place chosen operands in the shared arithmetic.

ONE = 0x3F800000


def low_bit_pairs(rng):
    """(m, price) in [1, 2) whose exact product has its first bit below the rounding point at each
    of the 24 places, found by inverting the price modulo 2^24."""
    pairs = []
    for place in range(24):
        while True:
            price = 0x800000 | rng.getrandbits(23) | 1
            low = 1 << place | rng.getrandbits(place)
            factor = low * pow(price, -1, 1 << 24) % (1 << 24)
            if factor < 0x800000:
                continue
            m = ONE | factor & 0x7FFFFF
            s = ONE | price & 0x7FFFFF
            if fp32.fms(fp32.mul(m, s), m, s) & 0x7FFFFFFF == 0:
                continue
            pairs.append((m, s))
            break
    return pairs


def cancellation_batch(name, slot, draw, **kwargs):
    """A call whose backward step u = r - m * u' returns the rounding error of m * S, so the
    fms cancels to every depth from 25 to 47 bits. Nodes come in threes from the top: m = 0
    clears u, then m = 1 copies S into u, then the chosen m meets the same S."""
    rng = random.Random(draw)
    pairs = []
    while len(pairs) < NODES // 3:
        pairs += low_bit_pairs(rng)
    factors = [ONE] * NODES
    prices = [bits(1.5)] * NODES
    for k in range(NODES - 2, 0, -1):
        group, place = divmod(NODES - 2 - k, 3)
        if place == 0:
            factors[k] = 0
            prices[k] = bits(1.0 + k / NODES)
        elif place == 2:
            factors[k], prices[k] = pairs[group]
            prices[k + 1] = prices[k]
    coefficients = {"alpha": 0, "beta": ONE, "gamma": 0, "a": 0, "b": ONE, "c": ONE}
    options = [option(0), option(0.25), option(0.5), option(0.125, american=True)]
    return Batch(name, slot, 1, CALL, options, coefficients=coefficients, prices=prices, factors=factors, **kwargs)


def tie_batch(name, slot, direction, draw, **kwargs):
    """Every other factor makes a' * m or c' * m an exact tie whose lower neighbour is even, so
    the products e and h round to even."""
    rng = random.Random(draw)
    ties = [0x3FA00000, 0x3F900000, 0x3FD00000]     # 1.25 with a', 1.125 and 1.625 with c'
    factors = [ONE] * NODES
    for k in range(1, NODES - 1):
        significand = ties[k // 2 % 3] if k % 2 else ONE | rng.getrandbits(23)
        factors[k] = significand - ((2 + k % 3) << 23)
    coefficients = {"alpha": 0.3, "beta": 0.35, "gamma": 0.3, "a": bits(-(1 + 2.0 ** -22)), "b": ONE,
                    "c": bits(-(1 + 2.0 ** -21))}
    if direction == PUT:
        coefficients["a"], coefficients["c"] = coefficients["c"], coefficients["a"]
    options = [option(90.0), option(100.0, american=True), option(110.0), option(120.0, american=True)]
    return Batch(name, slot, 2, direction, options, coefficients=coefficients, spacing=0.02, factors=factors,
                 **kwargs)


# BATCHES

class Batch:
    """One batch as the tile loads it into a slot."""

    def __init__(self, name, slot, steps, direction, options, coefficients=None, spacing=0.03,
                 order="plain", gap=4, not_before=FIRST_LOAD, start_not_before=0, noise=False, seed=1,
                 prices=None, factors=None):
        coefficients = coefficients or crank_nicolson(0.04, 0.25, 0.01, spacing)
        self.name = name
        self.slot = slot
        self.order = order
        self.gap = gap
        self.not_before = not_before
        self.start_not_before = start_not_before
        self.random = random.Random(seed)
        self.descriptor = Descriptor(steps=steps, direction=direction, options=options,
                                     **{key: value if isinstance(value, int) else bits(value)
                                        for key, value in coefficients.items()})
        self.prices = prices or log_grid(spacing)
        if factors is None:
            self.m, self.factor_invalid, self.factor_overflow = fdp_model.factor(self.descriptor)
        else:
            self.m, self.factor_invalid, self.factor_overflow = factors, False, False
        results, self.invalid, self.overflow = fdp_model.price(
            self.descriptor, self.prices, self.m, self.factor_invalid, self.factor_overflow)
        self.words = [slot << 31 | int(self.overflow) << 1 | int(self.invalid)] + fdp_model.result_words(results)
        loads = slice_loads(slot, self.descriptor, self.prices, self.m, self.factor_invalid, self.factor_overflow)
        if noise:
            loads = [self._noisy(load) for load in loads]
        self.loads = self._ordered(loads)
        self.commit = None
        self.begin_phase = None
        self.begin = None
        self.last_word = None

    def _ordered(self, loads):
        descriptor = loads[:4]
        prices = loads[4:4 + NODES]
        factors = loads[4 + NODES:4 + 2 * NODES]
        start = loads[-1]
        if self.descriptor.direction == PUT:
            factors = factors[::-1]
        if self.order == "plain":
            body = descriptor + prices + factors
        elif self.order == "interleaved":
            # prices as they arrive, factors trailing as the factorization produces them
            body = descriptor + [load for pair in zip(prices, factors) for load in pair]
        elif self.order == "factors_first":
            body = factors + prices[::-1] + descriptor[::-1]
        elif self.order == "shuffled":
            body = descriptor + prices + factors
            self.random.shuffle(body)
        else:
            raise ValueError(self.order)
        return body + [start]

    def _noisy(self, load):
        # random data in every load bit that the slice must ignore
        unused = {KIND_PRICE: ~0xFFFFFFFF, KIND_FACTOR: ~0xFFFFFFFF, KIND_START: ~0x3}
        if load.kind == KIND_DESCRIPTOR:
            mask = {0: 0, 1: (1 << 64) - 1 | 0xFF << 88 | 0x7 << 81, 2: 0, 3: OPTION_RESERVED}[load.addr]
        else:
            mask = unused[load.kind]
        mask &= (1 << 128) - 1
        return load._replace(data=load.data | self.random.getrandbits(128) & mask)

    def next_gap(self):
        if isinstance(self.gap, tuple):
            return self.random.randint(*self.gap)
        return self.gap


# RES_READY PATTERN

class ReadyPattern:
    """res_ready by cycle, from (cycle, mode, seed) changes, as the testbench makes it."""

    def __init__(self, changes):
        self.changes = sorted(changes)
        self.values = []
        self.mode = READY_LOW
        self.lfsr = 1
        self.position = 0

    def __call__(self, cycle):
        if cycle < 0:
            return False
        while len(self.values) <= cycle:
            now = len(self.values)
            while self.position < len(self.changes) and self.changes[self.position][0] == now:
                _, self.mode, seed = self.changes[self.position]
                if self.mode == READY_RANDOM:
                    self.lfsr = seed
                self.position += 1
            if self.mode == READY_HIGH:
                self.values.append(True)
            elif self.mode == READY_RANDOM:
                self.values.append(self.lfsr & 3 != 0)
            else:
                self.values.append(False)
            self.lfsr = (self.lfsr >> 1) ^ (0xB400 if self.lfsr & 1 else 0)
        return self.values[cycle]


# DRIVER AND SCHEDULE
# The loads are placed cycle by cycle against this schedule, written from the slice schedule rules,
# and the expected trace is then taken from the reference model and compared with it.

class Plan:
    """batches: a Batch is loaded alone, a tuple of two is loaded with their loads alternating."""

    def __init__(self, batches, ready, until=None):
        self.batches = batches
        self.ready = ready
        self.until = until
        self.loads = []
        self.words = []
        self.free = [(0, 3)]
        self.phases = []

    def run(self):
        free = [True, True]
        free_changes = {}
        history = []
        running = [None, None]
        queued = [None, None]
        stream = None
        sent = 0
        phase = -1
        next_phase = PHASE_ZERO
        pending = []
        for item in self.batches:
            if isinstance(item, tuple):
                pending.append([entry for pair in zip(*[[(batch, load) for load in batch.loads] for batch in item])
                                for entry in pair])
            else:
                pending.append([(item, load) for load in item.loads])
        position = 0
        next_load = 0
        last_start = [-START_GUARD - 1] * 2
        last_word = 0
        cycle = 0

        while cycle < CYCLE_LIMIT:
            if cycle == self.until:
                break

            # sts_free
            for slot, value in free_changes.pop(cycle, []):
                free[slot] = value
            value = int(free[0]) | int(free[1]) << 1
            if value != self.free[-1][1]:
                self.free.append((cycle, value))
            history.append(value)

            # phase start, finish before begin
            if cycle == next_phase:
                phase += 1
                self.phases.append(cycle)
                slot = phase % 2
                batch = running[slot]
                if batch is not None and batch.begin_phase + 2 * batch.descriptor.steps == phase:
                    stream = batch
                    stream.finish = cycle
                    sent = 0
                    running[slot] = None
                batch = queued[slot]
                if running[slot] is None and batch is not None and batch.commit + READY_DELAY <= cycle:
                    batch.begin_phase = phase
                    batch.begin = cycle
                    running[slot] = batch
                    queued[slot] = None
                    free_changes.setdefault(cycle + FREE_DELAY, []).append((slot, True))
                next_phase = cycle + PHASE_CYCLES if stream is None else None

            # result stream
            if stream is not None and cycle >= stream.finish + STREAM_DELAY and self.ready(cycle - PERMISSION_DELAY):
                self.words.append((cycle, stream.words[sent], sent == STREAM_WORDS - 1))
                sent += 1
                if sent == STREAM_WORDS:
                    stream.last_word = cycle
                    last_word = cycle
                    next_phase = max(stream.finish + PHASE_CYCLES, cycle + STRETCH_GAP)
                    stream = None

            # loads, one batch or pair at a time in list order
            if pending and cycle >= next_load:
                batch, load = pending[0][position]
                seen_free = cycle >= FREE_LAG and history[cycle - FREE_LAG] >> batch.slot & 1
                allowed = (cycle >= batch.not_before and seen_free
                           and cycle > last_start[batch.slot] + START_GUARD)
                if load.kind == KIND_START:
                    allowed = allowed and cycle >= batch.start_not_before
                if allowed:
                    self.loads.append((cycle, load))
                    next_load = cycle + batch.next_gap()
                    position += 1
                    if load.kind == KIND_START:
                        batch.commit = cycle
                        queued[batch.slot] = batch
                        last_start[batch.slot] = cycle
                        free_changes.setdefault(cycle + FREE_DELAY, []).append((batch.slot, False))
                    if position == len(pending[0]):
                        pending.pop(0)
                        position = 0

            idle = not pending and stream is None and all(x is None for x in running + queued)
            if idle and not free_changes and cycle >= last_word + TAIL_CYCLES:
                break
            cycle += 1
        else:
            raise RuntimeError("schedule did not finish")
        if pending and self.until is None:
            raise RuntimeError("loads left over")
        self.end = cycle


# FILES
# Both files hold one hexadecimal record a line, sorted by cycle and closed by an end record
# (type F) whose cycle is the last one checked.
#
# slice_NAME_drive.hex: cycle (32 bits), type (4), slot or mode (4), kind (4), zero (4), addr (8),
# data (128). Type 1 is a load. Type 2 sets res_ready from that cycle on: mode 0 low, 1 high,
# 2 pseudo-random from the 16-bit seed in data, high unless both low bits are zero. The generator
# (x^16 + x^14 + x^13 + x^11 + 1, Galois form, shifting right) steps every cycle after its value is taken.
# Type 3 holds rst_n low from that cycle on for the number of cycles in data, and the cycle after the
# reset is cycle 0 of the slice schedule again. Outputs are not checked while rst_n is low. Type 4 is
# a reset as type 3 whose cycles are checked too: the words sent until the reset reaches the outputs,
# then no word and sts_free 3.
#
# slice_NAME_expect.hex: cycle (32 bits), type (4), last or free (4), data (32). Type 1 is a result
# word sent in that cycle, with res_last in the low bit. Type 2 gives sts_free from that cycle on.
# In a checked cycle without a word, res_valid and res_last are low.


def drive_record(cycle, kind, field, load_kind=0, addr=0, data=0):
    return f"{cycle:08x}{kind:x}{field:x}{load_kind:x}0{addr:02x}{data:032x}"


def expect_record(cycle, kind, field, data=0):
    return f"{cycle:08x}{kind:x}{field:x}{data:08x}"


def compare(name, label, own, model):
    for index, (mine, theirs) in enumerate(zip(own, model)):
        if mine != theirs:
            raise RuntimeError(f"{name}: {label} record {index}: schedule {mine}, model {theirs}")
    if len(own) != len(model):
        raise RuntimeError(f"{name}: {label}: schedule {len(own)} records, model {len(model)}")


def write_case(name, segments, ready_changes, checked_reset=False):
    """segments: (batches, cut) pairs, where cut is the cycle at which rst_n falls, None for the last.
    With checked_reset, the outputs are also checked while rst_n is low."""
    ready = ReadyPattern(ready_changes)
    drive = [(cycle, 0, drive_record(cycle, 2, mode, data=seed)) for cycle, mode, seed in ready_changes]
    expect = []
    offset = 0
    end = 0
    print(f"{name}:")
    for batches, cut in segments:
        shifted = (lambda base: lambda cycle: ready(cycle + base))(offset)
        horizon = cut
        if cut is not None and checked_reset:
            horizon = cut + RESET_LAG
        plan = Plan(batches, shifted, horizon)
        plan.run()
        if cut is not None and any(cycle >= cut for cycle, _ in plan.loads):
            raise RuntimeError(f"{name}: load while rst_n is low")

        # reference trace for the same loads and res_ready
        trace = SliceModel().run(plan.loads, shifted, None if cut is None else horizon - 1)
        words = [(c, d, bool(last)) for c, d, last in trace.words]
        free = [(c, value) for c, value in trace.free if cut is None or c < horizon]
        compare(name, "words", [(c, d, bool(last)) for c, d, last in plan.words], words)
        compare(name, "sts_free", plan.free, free)
        if horizon != cut:
            free.append((horizon, 3))

        drive += [(offset + cycle, 1, drive_record(offset + cycle, 1, load.slot, load.kind, load.addr, load.data))
                  for cycle, load in plan.loads]
        expect += [(offset + cycle, 0, expect_record(offset + cycle, 2, value)) for cycle, value in free]
        expect += [(offset + cycle, 1, expect_record(offset + cycle, 1, int(last), data))
                   for cycle, data, last in words]
        if words:
            end = max(end, offset + words[-1][0] + TAIL_CYCLES)
        for batch in [batch for item in batches for batch in (item if isinstance(item, tuple) else (item,))]:
            line = f"  {batch.name}: slot {batch.slot}, start load {offset + batch.commit}"
            if batch.begin is not None:
                line += f", runs from {offset + batch.begin}"
            if batch.last_word is not None:
                line += f", words to {offset + batch.last_word}, flags {int(batch.overflow)}{int(batch.invalid)}"
            print(line)
        if cut is not None:
            kind = 4 if checked_reset else 3
            drive.append((offset + cut, 0, drive_record(offset + cut, kind, 0, data=RESET_CYCLES)))
            print(f"  reset at {offset + cut} for {RESET_CYCLES} cycles")
            offset += cut + RESET_CYCLES
        else:
            end = max(end, offset + plan.end)

    drive.sort(key=lambda item: (item[0], item[1]))
    expect.sort(key=lambda item: (item[0], item[1]))
    for suffix, records, closing in (("drive", drive, drive_record(end, 15, 0)),
                                     ("expect", expect, expect_record(end, 15, 0))):
        lines = [MARK] + [record for _, _, record in records] + [closing]
        (CASES / f"slice_{name}_{suffix}.hex").write_text("\n".join(lines) + "\n")
    print(f"  {end + 1} cycles, {sum(1 for item in drive if item[1])} loads, "
          f"{sum(1 for item in expect if item[1])} words")


# RUNS

def run_call_put():
    batches = [
        Batch("call0", 0, 2, CALL, [option(90.0), option(100.0), option(110.0), option(125.0)]),
        Batch("put1", 1, 2, PUT, [option(80.0), option(95.0), option(105.0), option(130.0)],
              order="interleaved"),
        Batch("put0", 0, 1, PUT, [option(100.0), option(112.5), option(87.5), option(140.0)],
              order="factors_first"),
        Batch("call1", 1, 1, CALL, [option(60.0), option(100.0), option(150.0), option(101.0)],
              order="interleaved"),
    ]
    write_case("call_put", [(batches, None)], [(0, READY_HIGH, 0)])


def run_american():
    put = [
        option(100.0, american=True),
        option(110.0, american=True, side=SIDE_DOWN, barrier=110),
        option(95.0, side=SIDE_UP, barrier=160),
        option(120.0, american=True, side=SIDE_UP, barrier=300),
    ]
    call = [
        option(90.0, american=True, side=SIDE_DOWN, barrier=-5),
        option(100.0, american=True, side=SIDE_UP, barrier=170),
        option(105.0, american=True, side=SIDE_DOWN, barrier=255),
        option(110.0, side=SIDE_DOWN, barrier=120),
    ]
    batches = [
        Batch("american_put", 0, 3, PUT, put, order="shuffled", gap=(4, 7), noise=True, seed=11),
        Batch("american_call", 1, 3, CALL, call, order="shuffled", gap=(4, 7), noise=True, seed=12),
    ]
    write_case("american", [(batches, None)], [(0, READY_RANDOM, 0x5A3C)])


def run_stall():
    # Phase 4 (cycle 8208) streams the first batch, and a 1,500-cycle stall stretches it to cycle 10800.
    # The fourth batch is ready for phase 5 only because of the stretch, and the third misses phase 4
    # by one cycle.
    batches = [
        Batch("first", 0, 1, CALL, [option(95.0), option(100.0, american=True), option(105.0), option(70.0)]),
        Batch("second", 1, 1, PUT, [option(95.0), option(100.0), option(105.0, american=True), option(130.0)]),
        Batch("third", 0, 1, PUT, [option(90.0, american=True), option(100.0), option(110.0), option(120.0)],
              order="interleaved", start_not_before=8208 - READY_DELAY + 1),
        Batch("fourth", 1, 1, CALL, [option(85.0), option(99.0), option(101.0), option(115.0, american=True)],
              order="interleaved", start_not_before=10800 - READY_DELAY),
    ]
    ready = [(0, READY_HIGH, 0), (8300, READY_LOW, 0), (9800, READY_HIGH, 0),
             (17000, READY_LOW, 0), (17020, READY_HIGH, 0), (17500, READY_LOW, 0), (17501, READY_HIGH, 0)]
    write_case("stall", [(batches, None)], ready)


def run_turnaround():
    # Each successor in slot 0 commits exactly 16 cycles before its predecessor finishes,
    # so it runs from the same phase boundary and the F halves alternate.
    batches = [
        Batch("first", 0, 1, CALL, [option(80.0), option(100.0), option(120.0), option(100.0, american=True)]),
        Batch("other", 1, 3, PUT, [option(90.0, american=True), option(100.0, american=True),
                                   option(110.0, side=SIDE_UP, barrier=150), option(100.0)],
              order="interleaved"),
        Batch("second", 0, 1, PUT, [option(85.0, american=True), option(100.0, american=True),
                                    option(115.0, american=True, side=SIDE_DOWN, barrier=90), option(100.0)],
              order="factors_first", start_not_before=8208 - READY_DELAY),
        Batch("third", 0, 1, CALL, [option(70.0), option(100.0, side=SIDE_UP, barrier=180), option(130.0),
                                    option(100.0, american=True)],
              start_not_before=12304 - READY_DELAY),
    ]
    write_case("turnaround", [(batches, None)], [(0, READY_HIGH, 0)])


def run_flags():
    # A NaN strike and an infinite strike in slot 0, a zero pivot (factorization overflow) in slot 1.
    # The clean batches beside and after them, the last one in the flagged batch's F half, must come
    # out unflagged.
    zero_pivot = crank_nicolson(0.04, 0.25, 0.01, 0.03)
    zero_pivot["b"] = 0.0
    batches = [
        Batch("special", 0, 1, PUT, [option(100.0, american=True), option(fp32.NAN), option(110.0),
                                     option(fp32.INF, american=True)]),
        Batch("beside", 1, 1, CALL, [option(90.0), option(100.0, american=True), option(110.0),
                                     option(120.0, side=SIDE_UP, barrier=200)], order="interleaved"),
        Batch("after", 0, 1, CALL, [option(95.0), option(100.0), option(105.0, american=True), option(100.0)]),
        Batch("pivot", 1, 1, PUT, [option(90.0), option(100.0), option(110.0, american=True), option(120.0)],
              coefficients=zero_pivot),
        Batch("same_half", 0, 1, PUT, [option(85.0), option(100.0, american=True), option(115.0),
                                       option(100.0, side=SIDE_DOWN, barrier=110)], order="interleaved"),
    ]
    write_case("flags", [(batches, None)], [(0, READY_RANDOM, 0xACE1)])


def run_reset():
    # rst_n falls in the middle of a result stream, with a batch running in each slot. Nothing of them
    # may come out after the reset, and a new batch runs as after the first reset.
    before = [
        Batch("cut", 0, 1, CALL, [option(90.0), option(100.0), option(110.0), option(100.0, american=True)]),
        Batch("running", 1, 2, PUT, [option(90.0), option(100.0, american=True), option(110.0), option(120.0)],
              order="interleaved"),
        Batch("queued", 0, 1, PUT, [option(95.0), option(100.0), option(105.0), option(110.0)]),
    ]
    after = [
        Batch("fresh", 0, 1, PUT, [option(80.0, american=True), option(100.0), option(120.0, american=True),
                                   option(100.0, side=SIDE_DOWN, barrier=100)], order="factors_first"),
    ]
    write_case("reset", [(before, 8800), (after, None)], [(0, READY_HIGH, 0)])


def run_interleave():
    # Two slots are loaded together, their loads alternating four or five cycles apart, as the
    # dispatcher and the factorization engine do. The batches place crafted operands in the fms
    # and in the product unit.
    batches = [
        (cancellation_batch("cancel0", 0, 5, gap=(4, 5), noise=True, seed=21),
         tie_batch("tie_call1", 1, CALL, 6, gap=(4, 5), noise=True, seed=22)),
        (tie_batch("tie_put0", 0, PUT, 7, gap=(4, 5), seed=23),
         cancellation_batch("cancel1", 1, 8, gap=(4, 5), seed=24)),
    ]
    write_case("interleave", [(batches, None)], [(0, READY_HIGH, 0)])


def run_held():
    # A flagged batch finishes at phase 4 (cycle 8208) with res_ready low until cycle 11000. Its
    # successor runs from the same phase, and the next batch of the slot goes into the flagged
    # batch's bank, with a start load at about cycle 10280, before the header leaves.
    zero_pivot = crank_nicolson(0.04, 0.25, 0.01, 0.03)
    zero_pivot["b"] = 0.0
    batches = [
        Batch("flagged", 0, 1, CALL, [option(95.0), option(100.0, american=True), option(105.0), option(110.0)],
              coefficients=zero_pivot),
        Batch("successor", 0, 1, PUT, [option(90.0), option(100.0), option(110.0, american=True), option(120.0)]),
        Batch("into_bank", 0, 1, CALL, [option(85.0, american=True), option(100.0), option(115.0), option(130.0)],
              order="interleaved"),
    ]
    write_case("held", [(batches, None)], [(0, READY_HIGH, 0), (8000, READY_LOW, 0), (11000, READY_HIGH, 0)])


def run_reset_last():
    # rst_n falls two cycles before the last result word would leave, so the slice enters reset in
    # the cycle in which it sends that word, and neither res_valid nor res_last may show it.
    def batches():
        return [Batch("last", 0, 1, CALL, [option(90.0), option(100.0, american=True), option(110.0),
                                           option(100.0, side=SIDE_UP, barrier=180)])]

    ready = [(0, READY_HIGH, 0)]
    probe = Plan(batches(), ReadyPattern(ready))
    probe.run()
    cut = probe.words[-1][0] - RESET_LAG
    write_case("reset_last", [(batches(), cut), ([], None)], ready, checked_reset=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    runs = {name[4:]: function for name, function in globals().items() if name.startswith("run_")}
    for name in arguments.runs or runs:
        runs[name]()


if __name__ == "__main__":
    main()
