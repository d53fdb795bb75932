#!/usr/bin/env python3
import argparse
import re
import signal
import sys
from dataclasses import astuple, dataclass, field
from pathlib import Path
from types import SimpleNamespace

ROOT = Path(__file__).resolve().parents[1]

LITERAL = re.compile(r"(\d+)'([bdh])([0-9a-fA-F_]+)")
LOCALPARAM = re.compile(r"localparam\s+(int|logic\s*\[([^:\]]+):0\])\s+(\w+)\s*=\s*([^;]+);")
RADIX = {"b": 2, "d": 10, "h": 16}


def mask(width):
    return (1 << width) - 1


def evaluate(expression, values, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        result = 0
        for name in expression.strip("{}").split(","):
            name = name.strip()
            result = (result << widths[name]) | values[name]
        return result
    expression = LITERAL.sub(lambda match: str(int(match.group(3).replace("_", ""), RADIX[match.group(2)])), expression)
    expression = expression.replace("$clog2", "clog2")
    return eval(expression, {"__builtins__": {}, "clog2": lambda value: (value - 1).bit_length()}, dict(values))


def read_package(path):
    values = {}
    widths = {}
    for match in LOCALPARAM.finditer(path.read_text()):
        kind, msb, name, expression = match.groups()
        widths[name] = 32 if kind == "int" else evaluate(msb, values, widths) + 1
        values[name] = evaluate(expression, values, widths)
    return SimpleNamespace(**values), widths


# field positions and sizes are read from the RTL package so that the two cannot drift apart
pkg, WIDTHS = read_package(ROOT / "rtl" / "rte_pkg.sv")

# pixel map
COLUMN_BITS = 6
QUAD_COLUMN_BITS = COLUMN_BITS - 1
QUAD_ROW_BITS = pkg.LOCAL_PIXEL_W - QUAD_COLUMN_BITS
QUAD_PIXELS = 1 << pkg.LOCAL_PIXEL_W
PIXELS = 1 << pkg.PIXEL_W

# saturation and field limits
COUNT_MAX = mask(pkg.CNT_W)
HIST_MAX = mask(pkg.HIST_W)
GATE_MAX = mask(pkg.GATE_W)
MISS_MAX = mask(pkg.MISS_W)
SF_MASK = mask(pkg.SF_W)
TYPE_LSB = pkg.RESULT_W - 2
RES_SF_MASK = mask(TYPE_LSB - pkg.RES_SF_LSB)
SHOTS_MASK = mask(pkg.TRL_SF_LSB - pkg.TRL_SHOTS_LSB)
GEN_MASK = mask(pkg.TRL_QUAD_LOST_LSB - pkg.TRL_CFG_GEN_LSB)
DROP_FLAG_BIT = pkg.LANE_W

# filter arithmetic
BG_SCALE_SHIFT = 6
GAIN_SHIFT = 2
PEAK_SEPARATION = 2
BIN_CENTRE = 1 << (pkg.HIST_SHIFT - 1)

EARLY0, LATE0, EARLY1, LATE1, BACKGROUND = range(5)
COUNTS = 5

CONFIG_FIELDS = ("GATE_WIDTH", "BG_SCALE", "GAIN", "TRACK_MIN", "MISS_LIMIT", "ACQ_THRESH")


@dataclass(frozen=True)
class Config:
    gate_width: int = pkg.RESET_GATE_WIDTH
    bg_scale: int = pkg.RESET_BG_SCALE
    gain: int = pkg.RESET_GAIN
    track_min: int = pkg.RESET_TRACK_MIN
    miss_limit: int = pkg.RESET_MISS_LIMIT
    acq_thresh: int = pkg.RESET_ACQ_THRESH

    @classmethod
    def from_word(cls, word):
        return cls(*(word >> getattr(pkg, f"CFG_{name}_LSB") & mask(WIDTHS[f"RESET_{name}"]) for name in CONFIG_FIELDS))

    def word(self):
        word = 0
        for name, value in zip(CONFIG_FIELDS, astuple(self)):
            assert 0 <= value <= mask(WIDTHS[f"RESET_{name}"]), name
            word |= value << getattr(pkg, f"CFG_{name}_LSB")
        return word


@dataclass(frozen=True)
class Activation:
    first: int
    config: Config
    generation: int


@dataclass(frozen=True)
class QuadReset:
    quadrant: int
    cold_from: int
    lost_from: int | None = None


@dataclass
class Frame:
    hits: list = field(default_factory=lambda: [[] for _ in range(pkg.QUADS)])
    shots: list = field(default_factory=lambda: [0] * pkg.LANES)
    lane_errors: int = 0
    lane_drops: int = 0


@dataclass
class SubFrame:
    number: int
    results: list
    trailer: int

    def words(self):
        return self.results + [self.trailer]


def split_pixel(pixel):
    row = pixel >> COLUMN_BITS
    column = pixel & mask(COLUMN_BITS)
    quadrant = (row >> QUAD_ROW_BITS) << 1 | column >> QUAD_COLUMN_BITS
    local = (row & mask(QUAD_ROW_BITS)) << QUAD_COLUMN_BITS | column & mask(QUAD_COLUMN_BITS)
    return quadrant, local


def join_pixel(quadrant, local):
    row = (quadrant >> 1) << QUAD_ROW_BITS | local >> QUAD_COLUMN_BITS
    column = (quadrant & 1) << QUAD_COLUMN_BITS | local & mask(QUAD_COLUMN_BITS)
    return row << COLUMN_BITS | column


def lane_word(parity, kind, pixel=0, range_bin=0):
    return parity << pkg.LANE_PARITY_BIT | kind << pkg.LANE_KIND_LSB | pixel << pkg.LANE_PIXEL_LSB | range_bin << pkg.LANE_RANGE_LSB


def split_lanes(lanes):
    frames = []
    finished = []
    for lane, words in enumerate(lanes):
        bit = 1 << lane
        number = 0
        for word in words:
            while len(frames) <= number + 1:
                frames.append(Frame())

            # lost end marker
            if (word >> pkg.LANE_PARITY_BIT) & 1 != number & 1:
                frames[number].lane_errors |= bit
                number += 1

            frame = frames[number]
            if (word >> DROP_FLAG_BIT) & 1:
                frame.lane_drops |= bit
            kind = (word >> pkg.LANE_KIND_LSB) & mask(WIDTHS["KIND_HIT"])
            if kind == pkg.KIND_SF_END:
                frame.shots[lane] += 1
                number += 1
            elif kind == pkg.KIND_SHOT_END:
                frame.shots[lane] += 1
            else:
                pixel = (word >> pkg.LANE_PIXEL_LSB) & mask(pkg.PIXEL_W)
                quadrant, local = split_pixel(pixel)
                frame.hits[quadrant].append((local, (word >> pkg.LANE_RANGE_LSB) & mask(pkg.RANGE_W)))
                if kind == pkg.KIND_HIT_SHOT_END:
                    frame.shots[lane] += 1
        finished.append(number)
    return frames[:min(finished)]


def classify(range_bin, gates, valid, width):
    for echo in (0, 1):
        if valid[echo]:
            gate = gates[echo]
            if gate - width <= range_bin < gate:
                return EARLY0 + 2 * echo
            if gate <= range_bin < gate + width:
                return LATE0 + 2 * echo
    return BACKGROUND


def find_peaks(histogram, threshold):
    def accepted(count):
        return count != 0 and count >= threshold

    first = histogram.index(max(histogram))
    if not accepted(histogram[first]):
        return []
    others = [bin_index for bin_index in range(len(histogram)) if abs(bin_index - first) >= PEAK_SEPARATION]
    second = max(others, key=lambda bin_index: (histogram[bin_index], -bin_index))
    if accepted(histogram[second]):
        return [first, second]
    return [first]


class Quadrant:
    def __init__(self, index):
        self.index = index
        self.gates = [[[0, 0] for _ in range(QUAD_PIXELS)] for _ in range(2)]
        self.valid = [[[0, 0] for _ in range(QUAD_PIXELS)] for _ in range(2)]
        self.miss = [[0, 0] for _ in range(QUAD_PIXELS)]
        self.counts = [[[0] * COUNTS for _ in range(QUAD_PIXELS)] for _ in range(2)]
        self.slot_pixels = [[None] * pkg.ACQ_SLOTS for _ in range(2)]
        self.histograms = [[[0] * pkg.HIST_BINS for _ in range(pkg.ACQ_SLOTS)] for _ in range(2)]
        self.tracked = [False] * QUAD_PIXELS
        self.scan = 0

    def count(self, number, hits, config):
        parity = number & 1
        gates = self.gates[parity]
        valid = self.valid[parity]
        counts = self.counts[parity]
        histograms = self.histograms[parity]
        watched = {pixel: slot for slot, pixel in enumerate(self.slot_pixels[parity]) if pixel is not None}
        for pixel, range_bin in hits:
            index = classify(range_bin, gates[pixel], valid[pixel], config.gate_width)
            count = counts[pixel]
            if count[index] < COUNT_MAX:
                count[index] += 1
            slot = watched.get(pixel)
            if slot is not None:
                histogram = histograms[slot]
                coarse = range_bin >> pkg.HIST_SHIFT
                if histogram[coarse] < HIST_MAX:
                    histogram[coarse] += 1

    def evaluate_slots(self, parity, config):
        spawns = {}
        for slot, pixel in enumerate(self.slot_pixels[parity]):
            if pixel is None:
                continue
            peaks = find_peaks(self.histograms[parity][slot], config.acq_thresh)
            if peaks:
                spawns[pixel] = peaks
            self.histograms[parity][slot] = [0] * pkg.HIST_BINS
        return spawns

    def assign_slots(self, parity):
        taken = set()
        for slot in range(pkg.ACQ_SLOTS):
            chosen = None
            for offset in range(QUAD_PIXELS):
                pixel = (self.scan + offset) % QUAD_PIXELS
                if not self.tracked[pixel] and pixel not in taken:
                    chosen = pixel
                    break
            self.slot_pixels[parity][slot] = chosen
            if chosen is not None:
                taken.add(chosen)
                self.scan = (chosen + 1) % QUAD_PIXELS

    def filter_pass(self, number, config):
        parity = number & 1
        other = parity ^ 1
        spawns = self.evaluate_slots(parity, config)
        results = []
        for pixel in range(QUAD_PIXELS):
            count = self.counts[parity][pixel]
            background = count[BACKGROUND]
            bgsub = min(COUNT_MAX, (background * config.bg_scale) >> BG_SCALE_SHIFT)
            gates = [0, 0]
            valid = [0, 0]
            miss = [0, 0]
            amplitude = [0, 0]

            # steer, miss and retire
            for echo in (0, 1):
                if not self.valid[other][pixel][echo]:
                    continue
                early = max(0, count[EARLY0 + 2 * echo] - bgsub)
                late = max(0, count[LATE0 + 2 * echo] - bgsub)
                misses = min(MISS_MAX, self.miss[pixel][echo] + 1) if early + late < config.track_min else 0
                if misses >= config.miss_limit:
                    continue
                step = ((late - early) * config.gain) >> GAIN_SHIFT
                gates[echo] = min(GATE_MAX, max(0, self.gates[other][pixel][echo] + step))
                valid[echo] = 1
                miss[echo] = misses
                amplitude[echo] = early + late

            # spawn
            free = [echo for echo in (0, 1) if not valid[echo]]
            for echo, peak in zip(free, spawns.get(pixel, ())):
                gates[echo] = (peak << pkg.HIST_SHIFT) + BIN_CENTRE
                valid[echo] = 1

            self.gates[parity][pixel] = gates
            self.valid[parity][pixel] = valid
            self.miss[pixel] = miss
            self.counts[parity][pixel] = [0] * COUNTS
            self.tracked[pixel] = bool(valid[0] or valid[1])
            if self.tracked[pixel]:
                results.append(self.result_word(number, pixel, gates, valid, amplitude, background))
        self.assign_slots(parity)
        return results

    def result_word(self, number, pixel, gates, valid, amplitude, background):
        return (pkg.TYPE_RESULT << TYPE_LSB
                | (number & RES_SF_MASK) << pkg.RES_SF_LSB
                | join_pixel(self.index, pixel) << pkg.RES_PIXEL_LSB
                | valid[1] << pkg.RES_VALID1_BIT
                | gates[1] << pkg.RES_GATE1_LSB
                | valid[0] << pkg.RES_VALID0_BIT
                | gates[0] << pkg.RES_GATE0_LSB
                | amplitude[1] << pkg.RES_AMP1_LSB
                | amplitude[0] << pkg.RES_AMP0_LSB
                | background << pkg.RES_BG_LSB)


def trailer_word(number, frame, generation, lost):
    mismatch = int(any(shots != frame.shots[0] for shots in frame.shots))
    return (pkg.TYPE_TRAILER << TYPE_LSB
            | (number & SF_MASK) << pkg.TRL_SF_LSB
            | (frame.shots[0] & SHOTS_MASK) << pkg.TRL_SHOTS_LSB
            | mismatch << pkg.TRL_MISMATCH_BIT
            | frame.lane_errors << pkg.TRL_LANE_ERR_LSB
            | frame.lane_drops << pkg.TRL_LANE_DROP_LSB
            | lost << pkg.TRL_QUAD_LOST_LSB
            | (generation & GEN_MASK) << pkg.TRL_CFG_GEN_LSB)


def default_schedule(config=None):
    return [Activation(0, config or Config(), 1)]


def process(frames, schedule=None, resets=()):
    schedule = sorted(schedule or default_schedule(), key=lambda activation: activation.first)
    quadrants = [Quadrant(index) for index in range(pkg.QUADS)]
    subframes = []
    for number, frame in enumerate(frames):
        activation = [activation for activation in schedule if activation.first <= number][-1]
        lost = 0
        for reset in resets:
            if number == reset.cold_from:
                quadrants[reset.quadrant] = Quadrant(reset.quadrant)
            lost_from = reset.cold_from if reset.lost_from is None else reset.lost_from
            if lost_from <= number < reset.cold_from:
                lost |= 1 << reset.quadrant

        results = []
        for quadrant in quadrants:
            quadrant.count(number, frame.hits[quadrant.index], activation.config)
            words = quadrant.filter_pass(number, activation.config)
            if not lost >> quadrant.index & 1:
                results.extend(words)
        subframes.append(SubFrame(number, sorted(results), trailer_word(number, frame, activation.generation, lost)))
    return subframes


def run(lanes, schedule=None, resets=()):
    return process(split_lanes(lanes), schedule, resets)


def stream(subframes):
    return [word for subframe in subframes for word in subframe.words()]


def describe(word):
    kind = word >> TYPE_LSB
    if kind == pkg.TYPE_TRAILER:
        return (f"trailer sf={word >> pkg.TRL_SF_LSB & SF_MASK}"
                f" shots={word >> pkg.TRL_SHOTS_LSB & SHOTS_MASK}"
                f" differ={word >> pkg.TRL_MISMATCH_BIT & 1}"
                f" errors={word >> pkg.TRL_LANE_ERR_LSB & mask(pkg.LANES):08b}"
                f" drops={word >> pkg.TRL_LANE_DROP_LSB & mask(pkg.LANES):08b}"
                f" lost={word >> pkg.TRL_QUAD_LOST_LSB & mask(pkg.QUADS):04b}"
                f" gen={word >> pkg.TRL_CFG_GEN_LSB & GEN_MASK}")
    if kind == pkg.TYPE_RESULT:
        pixel = word >> pkg.RES_PIXEL_LSB & mask(pkg.PIXEL_W)
        echoes = []
        for valid_bit, gate_lsb, amp_lsb in ((pkg.RES_VALID0_BIT, pkg.RES_GATE0_LSB, pkg.RES_AMP0_LSB),
                                             (pkg.RES_VALID1_BIT, pkg.RES_GATE1_LSB, pkg.RES_AMP1_LSB)):
            if word >> valid_bit & 1:
                echoes.append(f"{word >> gate_lsb & GATE_MAX}/{word >> amp_lsb & mask(pkg.AMP_W)}")
            else:
                echoes.append("-")
        return (f"result sf={word >> pkg.RES_SF_LSB & RES_SF_MASK}"
                f" pixel={pixel} (q{split_pixel(pixel)[0]} row {pixel >> COLUMN_BITS} column {pixel & mask(COLUMN_BITS)})"
                f" echo0={echoes[0]} echo1={echoes[1]} background={word >> pkg.RES_BG_LSB & COUNT_MAX}")
    return f"type {kind:02b} {word:016x}"


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def case_inputs(folder, variant=None):
    folder = Path(folder)
    lanes = [read_hex(folder / f"lane{lane}.hex") for lane in range(pkg.LANES)]
    schedule = default_schedule(Config.from_word(read_hex(folder / "config.hex")[0]))
    resets = []
    if variant:
        commit = re.fullmatch(r"commit_at_(\d+)", variant)
        reset = re.fullmatch(r"reset_q(\d)_cold_(\d+)", variant)
        if commit:
            second = Config.from_word(read_hex(folder / "config_commit.hex")[0])
            schedule.append(Activation(int(commit.group(1)), second, 2))
        elif reset:
            resets.append(QuadReset(int(reset.group(1)), int(reset.group(2))))
        else:
            raise SystemExit(f"unknown variant {variant}")
    return lanes, schedule, resets


def main(argv=None):
    parser = argparse.ArgumentParser(description="Mazaruni-RTE reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    run_command = commands.add_parser("run", help="expected stream of a case folder")
    run_command.add_argument("case")
    run_command.add_argument("--variant")
    run_command.add_argument("--check", action="store_true", help="compare with the expect file instead of printing")
    run_command.add_argument("--text", action="store_true", help="print decoded words")
    decode_command = commands.add_parser("decode", help="decode a file of 64-bit hex words")
    decode_command.add_argument("file")
    arguments = parser.parse_args(argv)
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    if arguments.command == "decode":
        for word in read_hex(arguments.file):
            print(describe(word))
        return 0

    words = stream(run(*case_inputs(arguments.case, arguments.variant)))
    if arguments.check:
        name = f"expect_{arguments.variant}.hex" if arguments.variant else "expect.hex"
        expected = read_hex(Path(arguments.case) / name)
        for index, (got, want) in enumerate(zip(words, expected)):
            if got != want:
                print(f"{name} line {index + 1}: model {got:016x}, file {want:016x}")
                return 1
        if len(words) != len(expected):
            print(f"{name}: model has {len(words)} words, file {len(expected)}")
            return 1
        print(f"{name}: {len(words)} words match")
        return 0
    for word in words:
        print(describe(word) if arguments.text else f"{word:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
