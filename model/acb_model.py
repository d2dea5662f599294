#!/usr/bin/env python3
"""Transaction-level reference model of the accumulation buffer (acb)."""

import argparse
import collections
import dataclasses
import pathlib
import random
import sys

DEFAULT_ROWS = 128
COUNT_MASK = 0x7F
FIELD_MASK = 0x7F
MASK32 = (1 << 32) - 1
COUNTER_MASK = (1 << 16) - 1
MAX_UNFINISHED = 8

# A layer keeps counting as unfinished for this many cycles after its last
# beat: eight to its first drain cycle plus up to three to layer_done.
DONE_LATENCY = 11

MODE_INT32 = 0
MODE_INT8 = 1

LAYER_WORDS = ("LAYER_CFG", "LAYER_BEATS", "LOOP_COUNT", "LOOP_STRIDE", "BASE")


class ModelError(Exception):
    """A trace that the model cannot or may not answer."""


class CaseError(Exception):
    """A case directory that is missing, malformed or disagrees with the model."""


def check_rows(rows):
    if rows & (rows - 1) or not 16 <= rows <= DEFAULT_ROWS:
        raise ModelError(f"ROWS must be a power of two from 16 to {DEFAULT_ROWS}, got {rows}")
    return rows


# Arithmetic helpers

def to_signed(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def shift_round_even(value, shift):
    quotient = value >> shift
    if shift == 0:
        return quotient
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate_int8(value):
    return max(-128, min(127, value))


def fold_size(fold_field):
    return (1, 2, 4, 4)[fold_field & 3]


# Layer descriptor

@dataclasses.dataclass(frozen=True)
class Descriptor:
    fold: int = 0
    mode: int = MODE_INT32
    shift: int = 0
    beats_m1: int = 0
    count_m1: tuple = (0, 0, 0)
    stride: tuple = (0, 0, 0)
    base: tuple = (0, 0, 0, 0)

    def __post_init__(self):
        checks = [
            (0 <= self.fold <= 3, "FOLD"),
            (self.mode in (MODE_INT32, MODE_INT8), "MODE"),
            (0 <= self.shift <= 31, "SHIFT"),
            (0 <= self.beats_m1 < (1 << 24), "LAYER_BEATS"),
            (len(self.count_m1) == 3 and all(0 <= c <= COUNT_MASK for c in self.count_m1), "COUNT"),
            (len(self.stride) == 3 and all(0 <= s <= FIELD_MASK for s in self.stride), "STRIDE"),
            (len(self.base) == 4 and all(0 <= b <= FIELD_MASK for b in self.base), "BASE"),
        ]
        for good, name in checks:
            if not good:
                raise ModelError(f"descriptor field {name} out of range: {self}")

    def fits(self, rows):
        return all(value < rows for value in self.stride + self.base)

    @property
    def beats(self):
        return self.beats_m1 + 1

    @property
    def fold_lanes(self):
        return fold_size(self.fold)

    @property
    def pass_beats(self):
        return (self.count_m1[0] + 1) * (self.count_m1[1] + 1) * (self.count_m1[2] + 1)

    def to_words(self):
        return (
            self.fold | self.mode << 4 | self.shift << 8,
            self.beats_m1,
            self.count_m1[0] | self.count_m1[1] << 8 | self.count_m1[2] << 16,
            self.stride[0] | self.stride[1] << 8 | self.stride[2] << 16,
            self.base[0] | self.base[1] << 8 | self.base[2] << 16 | self.base[3] << 24,
        )

    @classmethod
    def from_words(cls, words, rows=DEFAULT_ROWS):
        # Reserved bits are dropped, as the registers do. The counts keep
        # seven bits whatever the row count, since they count beats.
        row_mask = check_rows(rows) - 1
        cfg, beats, count, stride, base = words
        return cls(
            fold=cfg & 3,
            mode=cfg >> 4 & 1,
            shift=cfg >> 8 & 31,
            beats_m1=beats & 0xFFFFFF,
            count_m1=tuple(count >> (8 * i) & COUNT_MASK for i in range(3)),
            stride=tuple(stride >> (8 * i) & row_mask for i in range(3)),
            base=tuple(base >> (8 * i) & row_mask for i in range(4)),
        )


# Address generator context

class Context:
    def __init__(self, descriptor, group, rows=DEFAULT_ROWS):
        if not descriptor.fits(rows):
            raise ModelError(f"descriptor has a stride or base beyond {rows} rows: {descriptor}")
        self.row_mask = rows - 1
        self.count_m1 = descriptor.count_m1
        self.stride = descriptor.stride
        self.base = descriptor.base[group]
        self.index = [0, 0, 0]
        self.row = self.base
        self.start1 = self.base
        self.start2 = self.base

    def advance(self):
        if self.index[0] < self.count_m1[0]:
            self.index[0] += 1
            self.row = (self.row + self.stride[0]) & self.row_mask
            return
        self.index[0] = 0

        if self.index[1] < self.count_m1[1]:
            self.index[1] += 1
            self.start1 = (self.start1 + self.stride[1]) & self.row_mask
            self.row = self.start1
            return
        self.index[1] = 0

        if self.index[2] < self.count_m1[2]:
            self.index[2] += 1
            self.start2 = (self.start2 + self.stride[2]) & self.row_mask
            self.start1 = self.start2
            self.row = self.start2
            return

        # End of a pass: back to the base row.
        self.index[2] = 0
        self.start2 = self.start1 = self.row = self.base


def closed_form_rows(descriptor, group, rows=DEFAULT_ROWS):
    visits = []
    for i2 in range(descriptor.count_m1[2] + 1):
        for i1 in range(descriptor.count_m1[1] + 1):
            for i0 in range(descriptor.count_m1[0] + 1):
                offset = i0 * descriptor.stride[0] + i1 * descriptor.stride[1] + i2 * descriptor.stride[2]
                visits.append((descriptor.base[group] + offset) % rows)
    return visits


# Banks

class Bank:
    """Rows of 64 bits: lane 2k in bits 31:0 and lane 2k+1 in bits 63:32."""

    def __init__(self, rows=DEFAULT_ROWS):
        self.rows = [[None, None] for _ in range(rows)]

    def read(self, row, half):
        return self.rows[row][half]

    def write(self, row, low, high):
        self.rows[row] = [low, high]

    def word(self, row):
        low, high = self.rows[row]
        if low is None or high is None:
            return None
        return high << 32 | low


# Results

@dataclasses.dataclass(frozen=True)
class Result:
    row: int
    group: int
    lanes: tuple
    layer: int

    def data(self):
        value = 0
        for lane, word in enumerate(self.lanes):
            value |= word << (32 * lane)
        return value


@dataclasses.dataclass
class Layer:
    index: int
    descriptor: Descriptor
    beats_in: int = 0
    last_beat_cycle: int = None
    results: int = 0


# Block model

class Model:
    """Beats, starts and descriptor writes are applied in the order given.

    A beat and a start in one cycle are given beat first. The drain is taken
    as always ready, so no result is dropped and layer_done reports follow the
    layer order. Resets and the CSR timing are outside the model.
    """

    def __init__(self, lanes=32, rows=DEFAULT_ROWS):
        if lanes % 4 or not 4 <= lanes <= 64:
            raise ModelError(f"LANES must be a multiple of 4, got {lanes}")
        self.lanes = lanes
        self.rows = check_rows(rows)
        self.banks = [Bank(rows) for _ in range(lanes // 2)]
        self.shadow = Descriptor()
        self.armed = False
        self.layers = []
        self.active = None
        self.contexts = None
        self.results = []
        self.done_reports = []
        self.start_errors = 0
        self.beat_errors = 0
        self.drop_count = 0
        self.cycle = 0
        self.beats = 0
        self.coverage = collections.Counter()
        self.recent_writes = collections.deque(maxlen=3)

    # CSR side

    def write_descriptor(self, descriptor):
        if not descriptor.fits(self.rows):
            raise ModelError(f"descriptor has a stride or base beyond {self.rows} rows: {descriptor}")
        self.shadow = descriptor

    def arm(self, descriptor=None):
        if descriptor is not None:
            self.write_descriptor(descriptor)
        self.armed = True

    # Layer start

    def start(self):
        if not self.armed or self.active is not None:
            self.start_errors = (self.start_errors + 1) & COUNTER_MASK
            self.coverage["start_refused"] += 1
            return False

        unfinished = sum(1 for layer in self.layers
                         if layer.last_beat_cycle is None
                         or layer.last_beat_cycle + DONE_LATENCY >= self.cycle)
        if unfinished >= MAX_UNFINISHED - 1:
            raise ModelError(f"start at cycle {self.cycle} may meet the limit of {MAX_UNFINISHED} "
                             "unfinished layers, which the model does not time")

        layer = Layer(index=len(self.layers), descriptor=self.shadow)
        self.layers.append(layer)
        self.active = layer
        self.armed = False
        self.contexts = [Context(self.shadow, group, self.rows) for group in range(4)]
        return True

    # Address preview for case generators

    def next_row(self, group):
        if self.active is None:
            return None
        return self.contexts[group].row

    def stored(self, row, lane):
        return self.banks[lane // 2].read(row, lane % 2)

    # Ingress beat

    def beat(self, first, last, group, psums, idle=False):
        if len(psums) != self.lanes:
            raise ModelError(f"beat has {len(psums)} lanes, expected {self.lanes}")
        self.cycle += 1 + bool(idle)
        self.beats += 1

        layer = self.active
        if layer is None:
            self.beat_errors = (self.beat_errors + 1) & COUNTER_MASK
            self.coverage["beat_refused"] += 1
            return None

        descriptor = layer.descriptor
        context = self.contexts[group]
        row = context.row
        context.advance()
        layer.beats_in += 1
        if layer.beats_in == descriptor.beats:
            layer.last_beat_cycle = self.cycle
            self.active = None
            self.done_reports.append(layer.index)

        sums = self._accumulate(row, first, last, psums, descriptor.fold_lanes)
        self._note_forwarding(row, last, idle)

        if not last:
            for bank in range(self.lanes // 2):
                self.banks[bank].write(row, sums[2 * bank], sums[2 * bank + 1])
            return None

        result = Result(row=row, group=group, layer=layer.index,
                        lanes=tuple(self._drain_lane(lane, sums[lane], descriptor, row)
                                    for lane in range(self.lanes)))
        layer.results += 1
        self.results.append(result)
        return result

    def _accumulate(self, row, first, last, psums, fold):
        sums = []
        for lane in range(self.lanes):
            old = self.stored(row, lane)
            if lane % fold:
                # Non-result lanes add zero, so their stored sums are kept.
                sums.append(old)
                continue

            group_sum = sum(to_signed(p) for p in psums[lane:lane + fold])
            if fold > 1 and not -(1 << 31) <= group_sum < (1 << 31):
                self.coverage["fold_wrap"] += 1
            if first:
                old = 0
            if old is None:
                sums.append(None)
                continue
            total = to_signed(old) + to_signed(group_sum)
            if not -(1 << 31) <= total < (1 << 31):
                self.coverage["accumulate_wrap"] += 1
            sums.append(total & MASK32)

        if first and last:
            self.coverage["first_and_last"] += 1
        elif first:
            self.coverage["first"] += 1
        elif last:
            self.coverage["last"] += 1
        else:
            self.coverage["middle"] += 1
        return sums

    def _note_forwarding(self, row, last, idle):
        if idle:
            self.recent_writes.appendleft(None)
        for distance, earlier in enumerate(self.recent_writes, start=1):
            if earlier == row:
                self.coverage[f"forward_distance_{distance}"] += 1
                break
        self.recent_writes.appendleft(None if last else row)

    def _drain_lane(self, lane, value, descriptor, row):
        if lane % descriptor.fold_lanes:
            return 0
        if value is None:
            raise ModelError(f"result for row {row} lane {lane} depends on an undefined bank word")
        if descriptor.mode == MODE_INT32:
            return value

        shifted = shift_round_even(to_signed(value), descriptor.shift)
        if descriptor.shift:
            remainder = to_signed(value) & ((1 << descriptor.shift) - 1)
            if remainder == 1 << (descriptor.shift - 1):
                self.coverage["tie_up" if (shifted << descriptor.shift) > to_signed(value) else "tie_down"] += 1
        if shifted > 127:
            self.coverage["saturate_high"] += 1
        elif shifted < -128:
            self.coverage["saturate_low"] += 1
        return saturate_int8(shifted) & MASK32

    # Summary

    def summary(self):
        return {
            "layers": len(self.layers),
            "beats": self.beats,
            "results": len(self.results),
            "layer_done": len(self.done_reports),
            "start_errors": self.start_errors,
            "beat_errors": self.beat_errors,
            "drop_count": self.drop_count,
        }


# Vector files

def beat_digits(lanes):
    return (32 * lanes + 8) // 4


def result_digits(lanes):
    return (32 * lanes + 16) // 4


def read_hex_lines(path, digits):
    if not path.is_file():
        raise CaseError(f"{path}: missing")
    values = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if len(text) != digits:
            raise CaseError(f"{path}:{number}: {len(text)} hex digits, expected {digits}")
        try:
            values.append(int(text, 16))
        except ValueError:
            raise CaseError(f"{path}:{number}: not a hex word") from None
    return values


def write_hex_lines(path, header, values, digits):
    lines = [f"// {header}"] + [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def read_counts(path):
    if not path.is_file():
        raise CaseError(f"{path}: missing")
    counts = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        fields = text.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise CaseError(f"{path}:{number}: expected 'name value'")
        counts[fields[0]] = int(fields[1])
    return counts


def pack_beat(lanes, first, last, group, psums, idle):
    data = 0
    for lane, word in enumerate(psums):
        data |= (word & MASK32) << (32 * lane)
    top = 32 * lanes
    return int(idle) << (top + 4) | group << (top + 2) | int(last) << (top + 1) | int(first) << top | data


def unpack_beat(lanes, value):
    top = 32 * lanes
    if value >> (top + 5):
        raise CaseError("beat word has bits set above the idle flag")
    psums = [value >> (32 * lane) & MASK32 for lane in range(lanes)]
    return {
        "idle": bool(value >> (top + 4) & 1),
        "group": value >> (top + 2) & 3,
        "last": bool(value >> (top + 1) & 1),
        "first": bool(value >> top & 1),
        "psums": psums,
    }


def pack_result(lanes, result):
    top = 32 * lanes
    return result.row << (top + 8) | result.group << top | result.data()


def run_vectors(descriptors, beats, lanes, rows=DEFAULT_ROWS):
    """Replays a case as the testbench does, each layer started as the previous one takes its last beat."""
    model = Model(lanes, rows)
    remaining = list(beats)
    for descriptor in descriptors:
        model.arm(descriptor)
        if not model.start():
            raise ModelError(f"layer {len(model.layers)} start refused")
        if len(remaining) < descriptor.beats:
            raise CaseError(f"layer {len(model.layers) - 1} needs {descriptor.beats} beats, "
                            f"{len(remaining)} left")
        for fields in remaining[:descriptor.beats]:
            model.beat(**fields)
        remaining = remaining[descriptor.beats:]
    if remaining:
        raise CaseError(f"{len(remaining)} beats left after the last layer")
    return model


def load_case(case_dir, lanes, rows=DEFAULT_ROWS):
    case_dir = pathlib.Path(case_dir)
    if not case_dir.is_dir():
        raise CaseError(f"{case_dir}: no such case directory")
    words = read_hex_lines(case_dir / "layers.hex", 8)
    if not words or len(words) % len(LAYER_WORDS):
        raise CaseError(f"{case_dir / 'layers.hex'}: {len(words)} words, "
                        f"expected a non-zero multiple of {len(LAYER_WORDS)}")
    descriptors = [Descriptor.from_words(words[i:i + 5], rows) for i in range(0, len(words), 5)]
    beats = [unpack_beat(lanes, value) for value in read_hex_lines(case_dir / "beats.hex", beat_digits(lanes))]
    return descriptors, beats


def check_case(case_dir, lanes, rows=DEFAULT_ROWS, out=sys.stdout):
    case_dir = pathlib.Path(case_dir)
    descriptors, beats = load_case(case_dir, lanes, rows)
    model = run_vectors(descriptors, beats, lanes, rows)
    summary = model.summary()

    print(f"case {case_dir.name}: {lanes} lanes", file=out)
    print(f"{'layer':>5} {'fold':>4} {'mode':>5} {'shift':>5} {'beats':>5} {'results':>7}", file=out)
    for layer in model.layers:
        descriptor = layer.descriptor
        mode = "int8" if descriptor.mode == MODE_INT8 else "int32"
        print(f"{layer.index:>5} {descriptor.fold_lanes:>4} {mode:>5} {descriptor.shift:>5} "
              f"{layer.beats_in:>5} {layer.results:>7}", file=out)
    for name, value in summary.items():
        print(f"{name} {value}", file=out)
    print(f"layer_done order {' '.join(str(index) for index in model.done_reports)}", file=out)
    print("drain_ready is taken as always high", file=out)

    problems = []
    expected = read_hex_lines(case_dir / "results.hex", result_digits(lanes))
    produced = [pack_result(lanes, result) for result in model.results]
    if len(expected) != len(produced):
        problems.append(f"results.hex holds {len(expected)} results, the model gives {len(produced)}")
    for index, (want, got) in enumerate(zip(expected, produced)):
        if want != got:
            problems.append(f"result {index} differs from results.hex")
            break

    # A case written for other than 128 rows names its row count.
    counts = read_counts(case_dir / "counts.txt")
    if counts.get("rows", DEFAULT_ROWS) != rows:
        problems.append(f"counts.txt rows {counts.get('rows', DEFAULT_ROWS)}, the model runs {rows}")
    for name in ("layers", "beats", "results"):
        if name not in counts:
            problems.append(f"counts.txt has no '{name}' line")
        elif counts[name] != summary[name]:
            problems.append(f"counts.txt {name} {counts[name]}, the model gives {summary[name]}")
    if summary["layer_done"] != summary["layers"] or summary["start_errors"] or summary["beat_errors"]:
        problems.append("case leaves a layer unreported or counts an error")

    for problem in problems:
        print(f"FAIL {problem}", file=out)
    if not problems:
        print("PASS results.hex and counts.txt agree with the model", file=out)
    return not problems


# Self-test

def drain_one(descriptor_fields, psums, lanes=8, rows=DEFAULT_ROWS):
    model = Model(lanes, rows)
    model.arm(Descriptor(**descriptor_fields))
    model.start()
    return model.beat(True, True, 0, psums)


def selftest(rows=DEFAULT_ROWS):
    failures = []
    checks = 0

    def expect(name, got, want):
        nonlocal checks
        checks += 1
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    def raises(name, action):
        nonlocal checks
        checks += 1
        try:
            action()
        except ModelError:
            return
        failures.append(f"{name}: no ModelError")

    # Address generator
    descriptor = Descriptor(count_m1=(2, 1, 0), stride=(5, 1, 0))
    context = Context(descriptor, 0, rows)
    visits = []
    for _ in range(7):
        visits.append(context.row)
        context.advance()
    expect("two-level rows", visits, [0, 5, 10, 1, 6, 11, 0])

    generator = random.Random(7)
    for trial in range(200):
        descriptor = Descriptor(count_m1=tuple(generator.randrange(6) for _ in range(3)),
                                stride=tuple(generator.randrange(rows) for _ in range(3)),
                                base=tuple(generator.randrange(rows) for _ in range(4)))
        group = generator.randrange(4)
        context = Context(descriptor, group, rows)
        visits = []
        for _ in range(2 * descriptor.pass_beats):
            visits.append(context.row)
            context.advance()
        expect(f"closed form, trial {trial}", visits, closed_form_rows(descriptor, group, rows) * 2)

    # Counts of 128 beats on any row count: COUNT0 = 128, COUNT1 = 2,
    # STRIDE0 = 1 and STRIDE1 = 5 from row 0
    descriptor = Descriptor.from_words((0, 255, 0x17F, 0x501, 0), rows)
    expect("COUNT0 of 128 kept", descriptor.count_m1, (127, 1, 0))
    visits = closed_form_rows(descriptor, 0, rows)
    expect("COUNT0 of 128, beats 64 and 128", visits[64:65] + visits[128:129], [64 % rows, 5])
    context = Context(descriptor, 0, rows)
    stepped = []
    for _ in range(256):
        stepped.append(context.row)
        context.advance()
    expect("COUNT0 of 128, context against closed form", stepped, visits)

    # Stride and base bytes keep only the row bits, the counts all seven
    descriptor = Descriptor.from_words((0, 0, 0x7F7F7F, 0xFF407F, 0xFF7F4000), rows)
    expect("count bytes of 0x7F", descriptor.count_m1, (127, 127, 127))
    expect("stride bytes 0x7F, 0x40, 0xFF", descriptor.stride,
           (0x7F & (rows - 1), 0x40 & (rows - 1), 0xFF & (rows - 1)))
    expect("base bytes 0x00, 0x40, 0x7F, 0xFF", descriptor.base,
           (0, 0x40 & (rows - 1), 0x7F & (rows - 1), 0xFF & (rows - 1)))
    if rows < DEFAULT_ROWS:
        raises("stride beyond the rows refused", lambda: Model(8, rows).arm(Descriptor(stride=(rows, 0, 0))))
        raises("base beyond the rows refused", lambda: Model(8, rows).arm(Descriptor(base=(0, 0, 0, rows))))

    # A 128-beat loop with STRIDE0 = 1. A first pass flagged first only on
    # each row's first visit keeps both visits, and the last pass drains
    # once for each visit. Flagged first throughout, the pass keeps only
    # the last visit of each row.
    loop = Descriptor(beats_m1=3 * 128 - 1, count_m1=(127, 0, 0), stride=(1, 0, 0))
    for name, first_visits_only in (("first visits", True), ("every beat", False)):
        model = Model(4, rows)
        model.arm(loop)
        model.start()
        stored = {}
        for beat in range(128):
            first = beat < rows or not first_visits_only
            model.beat(first, False, 0, [beat + 1, 0, 0, 0])
            stored[beat % rows] = (0 if first else stored[beat % rows]) + beat + 1
        for beat in range(128):
            model.beat(False, False, 0, [1000, 0, 0, 0])
            stored[beat % rows] += 1000
        results = [model.beat(False, True, 0, [beat, 0, 0, 0]) for beat in range(128)]
        expect(f"128-beat loop, first flag on {name}, drain rows",
               [result.row for result in results], [beat % rows for beat in range(128)])
        expect(f"128-beat loop, first flag on {name}, drain sums",
               [result.lanes[0] for result in results], [stored[beat % rows] + beat for beat in range(128)])
    expect("128-beat loop flagged first throughout, row 0", model.stored(0, 0), 128 // rows * 1000 + 129 - rows)

    # Rounding and saturation
    for value, want in ((5, 2), (7, 4), (-5, -2), (-7, -4), (3, 2), (-3, -2), (4, 2), (6, 3)):
        expect(f"round {value}/2", shift_round_even(value, 1), want)
    expect("round 192/128", shift_round_even(192, 7), 2)
    expect("round 64/128", shift_round_even(64, 7), 0)
    expect("round -64/128", shift_round_even(-64, 7), 0)
    expect("round -192/128", shift_round_even(-192, 7), -2)
    expect("round 2^30/2^31", shift_round_even(1 << 30, 31), 0)
    expect("round (2^30+1)/2^31", shift_round_even((1 << 30) + 1, 31), 1)
    expect("round -2^31/2^31", shift_round_even(-(1 << 31), 31), -1)
    expect("round (2^31-1)/2^31", shift_round_even((1 << 31) - 1, 31), 1)

    int8_shift1 = {"mode": MODE_INT8, "shift": 1}
    result = drain_one(int8_shift1, [5, 7, -5 & MASK32, -7 & MASK32, 255, -257 & MASK32, 256, 0])
    expect("int8 shift 1 drain", result.lanes, (2, 4, 0xFFFFFFFE, 0xFFFFFFFC, 127, 0xFFFFFF80, 127, 0))
    result = drain_one({"mode": MODE_INT8, "shift": 0}, [127, 128, -128 & MASK32, -129 & MASK32,
                                                         0x7FFFFFFF, 0x80000000, 1, MASK32])
    expect("int8 shift 0 saturation", result.lanes, (127, 127, 0xFFFFFF80, 0xFFFFFF80,
                                                     127, 0xFFFFFF80, 1, MASK32))

    # Fold sums
    psums = [lane + 1 for lane in range(8)]
    expect("fold 1", drain_one({"fold": 0}, psums).lanes, tuple(psums))
    expect("fold 2", drain_one({"fold": 1}, psums).lanes, (3, 0, 7, 0, 11, 0, 15, 0))
    expect("fold 4", drain_one({"fold": 2}, psums).lanes, (10, 0, 0, 0, 26, 0, 0, 0))
    expect("fold field 3", drain_one({"fold": 3}, psums).lanes, (10, 0, 0, 0, 26, 0, 0, 0))
    wrapped = [0x7FFFFFFF, 1, 0x7FFFFFFF, 0x7FFFFFFF, 0x80000000, MASK32, 0, 0]
    expect("fold 2 wrap", drain_one({"fold": 1}, wrapped).lanes, (0x80000000, 0, 0xFFFFFFFE, 0, 0x7FFFFFFF, 0, 0, 0))
    expect("fold 2 int8", drain_one({"fold": 1, "mode": MODE_INT8, "shift": 1}, [3, 2, 200, 100, 0, 0, 1, 0]).lanes,
           (2, 0, 127, 0, 0, 0, 0, 0))

    # Accumulation over passes with wrap-around
    model = Model(8)
    model.arm(Descriptor(beats_m1=3))
    model.start()
    model.beat(True, False, 0, [0x7FFFFFFF, 0x80000000, 10, 0, 0, 0, 0, 0])
    model.beat(False, False, 0, [1, MASK32, 20, 0, 0, 0, 0, 0])
    result = model.beat(False, True, 0, [0, 0, 30, 0, 0, 0, 0, 0])
    expect("accumulate wrap", result.lanes[:3], (0x80000000, 0x7FFFFFFF, 60))
    result = model.beat(True, False, 0, [1] * 8)
    expect("first pass does not drain", result, None)
    expect("first pass overwrites", model.stored(0, 0), 1)
    expect("bank word", model.banks[0].word(0), 1 << 32 | 1)

    # Non-result lanes keep their sums across layers
    model = Model(8)
    model.arm(Descriptor(fold=0))
    model.start()
    model.beat(True, False, 0, [100 + lane for lane in range(8)])
    model.arm(Descriptor(fold=1))
    model.start()
    model.beat(True, False, 0, [1] * 8)
    model.arm(Descriptor(fold=0))
    model.start()
    result = model.beat(False, True, 0, [1000] * 8)
    expect("non-result lanes keep old sums", result.lanes,
           (1002, 1101, 1002, 1103, 1002, 1105, 1002, 1107))

    # Undefined bank data
    model = Model(8)
    model.arm(Descriptor(fold=1, beats_m1=1))
    model.start()
    model.beat(True, False, 0, [1] * 8)
    expect("undefined non-result lane", model.stored(0, 1), None)
    model = Model(8)
    model.arm(Descriptor())
    model.start()
    raises("result from an unwritten row", lambda: model.beat(False, True, 0, [0] * 8))
    model = Model(8)
    model.arm(Descriptor(fold=1))
    model.start()
    model.beat(True, False, 0, [1] * 8)
    model.arm(Descriptor(fold=0))
    model.start()
    raises("fold 1 reads fold 2 leftovers", lambda: model.beat(False, True, 0, [0] * 8))

    # Starts, beats outside a layer and layer order
    model = Model(8)
    model.start()
    model.beat(True, True, 0, [0] * 8)
    model.arm(Descriptor(beats_m1=1))
    expect("armed start taken", model.start(), True)
    expect("start during a layer refused", model.start(), False)
    model.beat(True, True, 1, [0] * 8)
    model.arm(Descriptor(beats_m1=0))
    expect("start during a layer refused while armed", model.start(), False)
    model.beat(True, True, 2, [0] * 8)
    expect("start after the last beat taken", model.start(), True)
    model.beat(True, True, 3, [0] * 8)
    model.beat(True, True, 3, [0] * 8)
    expect("start errors", model.start_errors, 3)
    expect("beat errors", model.beat_errors, 2)
    expect("layer_done order", model.done_reports, [0, 1])
    expect("result groups", [r.group for r in model.results], [1, 2, 3])

    # Register words and vector packing
    descriptor = Descriptor(fold=2, mode=MODE_INT8, shift=31, beats_m1=0xABCDE,
                            count_m1=(127, 3, 9), stride=(45 % rows, rows - 1, 0), base=(1, 50 % rows, 100 % rows, rows - 1))
    expect("descriptor words", Descriptor.from_words(descriptor.to_words(), rows), descriptor)
    expect("LAYER_CFG word", descriptor.to_words()[0], 0x1F12)
    fields = {"first": True, "last": False, "group": 2, "psums": [lane * 0x01010101 for lane in range(32)],
              "idle": True}
    packed = pack_beat(32, **fields)
    expect("beat digits", len(f"{packed:0{beat_digits(32)}x}"), 258)
    expect("beat flags", packed >> 1024, 0b11001)
    expect("beat round trip", unpack_beat(32, packed), fields)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"selftest: {checks - len(failures)} of {checks} checks passed at {rows} rows")
    return not failures


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Accumulation buffer reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="replay a case directory and compare its expected results")
    run.add_argument("case_dir")
    run.add_argument("--lanes", type=int, default=40)
    run.add_argument("--rows", type=int, default=DEFAULT_ROWS)
    check = commands.add_parser("selftest", help="check the model on worked examples")
    check.add_argument("--rows", type=int, default=DEFAULT_ROWS)
    args = parser.parse_args(argv)

    try:
        if args.command == "selftest":
            return 0 if selftest(check_rows(args.rows)) else 1
        return 0 if check_case(args.case_dir, args.lanes, check_rows(args.rows)) else 1
    except (CaseError, ModelError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
