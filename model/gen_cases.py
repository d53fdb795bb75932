#!/usr/bin/env python3
import argparse
import random
import shutil
import sys
import textwrap
import time
from dataclasses import dataclass
from pathlib import Path

import rte_model as model
from rte_model import Activation, Config, QuadReset, pkg

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
RANGE_BINS = 1 << pkg.RANGE_W
SHOTS = 8
BIN_WIDTH = 1 << pkg.HIST_SHIFT


@dataclass
class Echo:
    pixel: int
    target: int
    hits: int
    first: int = 0
    last: int = 1 << 30
    spread: int = 6

    def present(self, number):
        return self.first <= number < self.last


@dataclass
class Traffic:
    hits: list
    silent: tuple = ()
    # hits of each lane in a fixed order, in place of hits spread at random
    lanes: list = None
    # every lane opens the sub-frame with an empty shot
    empty_first: bool = False


def echo_target(rng, coarse):
    return coarse * BIN_WIDTH + BIN_WIDTH // 2 + rng.randint(-10, 10)


def scene(rng, echoes, number, background, jitter=2):
    hits = []
    for echo in echoes:
        if echo.present(number):
            for _ in range(max(0, echo.hits + rng.randint(-jitter, jitter))):
                range_bin = echo.target + rng.randint(-echo.spread, echo.spread)
                hits.append((echo.pixel, min(RANGE_BINS - 1, max(0, range_bin))))
    for _ in range(background):
        hits.append((rng.randrange(model.PIXELS), rng.randrange(RANGE_BINS)))
    rng.shuffle(hits)
    return hits


def shot_words(rng, parity, hits, empty_first=False):
    first = 1 if empty_first else 0
    cuts = sorted(rng.randint(0, len(hits)) for _ in range(SHOTS - 1 - first))
    bounds = [0] * (first + 1) + cuts + [len(hits)]
    words = []
    for shot in range(SHOTS):
        part = [model.lane_word(parity, pkg.KIND_HIT, pixel, range_bin) for pixel, range_bin in hits[bounds[shot]:bounds[shot + 1]]]
        if shot == SHOTS - 1:
            part.append(model.lane_word(parity, pkg.KIND_SF_END))
        elif part and rng.random() < 0.5:
            part[-1] |= pkg.KIND_HIT_SHOT_END << pkg.LANE_KIND_LSB
        else:
            part.append(model.lane_word(parity, pkg.KIND_SHOT_END))
        words.extend(part)
    return words


def ordered_shot_words(parity, hits):
    # every shot ends on a kind 1 hit, so that no marker stops a second word from passing
    words = []
    for shot in range(SHOTS):
        part = [model.lane_word(parity, pkg.KIND_HIT, pixel, range_bin)
                for pixel, range_bin in hits[len(hits) * shot // SHOTS:len(hits) * (shot + 1) // SHOTS]]
        if shot == SHOTS - 1:
            part.append(model.lane_word(parity, pkg.KIND_SF_END))
        elif part:
            part[-1] |= pkg.KIND_HIT_SHOT_END << pkg.LANE_KIND_LSB
        else:
            part.append(model.lane_word(parity, pkg.KIND_SHOT_END))
        words.extend(part)
    return words


def lane_streams(rng, traffic):
    lanes = [[] for _ in range(pkg.LANES)]
    for number, frame in enumerate(traffic):
        if frame.lanes is not None:
            for lane in range(pkg.LANES):
                lanes[lane].extend(ordered_shot_words(number & 1, frame.lanes[lane]))
            continue
        carriers = [lane for lane in range(pkg.LANES) if lane not in frame.silent]
        shares = [[] for _ in range(pkg.LANES)]
        for hit in frame.hits:
            shares[rng.choice(carriers)].append(hit)
        for lane in range(pkg.LANES):
            lanes[lane].extend(shot_words(rng, number & 1, shares[lane], frame.empty_first))
    return lanes


def acquisition_echoes(rng, quadrant, local_pixels, hits=12, second_share=0.25, removed_share=0.0, removed_at=None):
    echoes = []
    for local in local_pixels:
        pixel = model.join_pixel(quadrant, local)
        coarse = rng.randrange(2, 62)
        echoes.append(Echo(pixel, echo_target(rng, coarse), hits))
        if rng.random() < second_share:
            other = rng.choice([bin_index for bin_index in range(2, 62) if abs(bin_index - coarse) >= 3])
            echoes.append(Echo(pixel, echo_target(rng, other), hits - 2))
        if removed_at is not None and rng.random() < removed_share:
            for echo in echoes[-2:]:
                if echo.pixel == pixel:
                    echo.last = removed_at
    return echoes


def pick_pixels(rng, count, share):
    return [local for local in range(count) if rng.random() < share]


# cases

def sustained_hits(rng, targets, count, dark=()):
    hits = []
    while len(hits) < count:
        pixel = rng.randrange(model.PIXELS)
        if model.split_pixel(pixel)[0] in dark:
            continue
        if rng.random() < 0.85:
            range_bin = targets[pixel] + rng.randint(-6, 6)
        else:
            range_bin = rng.randrange(RANGE_BINS)
        hits.append((pixel, range_bin))
    return hits


# The testbench's lanes that never wait deal these hits out by time, and use about 97.5% of each sub-frame's hits, so
# that a sustained sub-frame still carries more than 16,400. A warm-up sub-frame then lasts about 1,600 core cycles at
# 0.78 word per clk_tdc cycle and lane, longer than the filter pass of the sub-frame before it.
WARM_UP_HITS = 8600
SUSTAINED_HITS = 17000


def case_workload(rng):
    targets = [echo_target(rng, rng.randrange(1, 63)) for _ in range(model.PIXELS)]
    sizes = [WARM_UP_HITS] * 2 + [SUSTAINED_HITS] * 6
    traffic = [Traffic(sustained_hits(rng, targets, size)) for size in sizes]
    notes = (f"Two warm-up sub-frames of {WARM_UP_HITS:,} hits are followed by six sustained sub-frames of "
             f"{SUSTAINED_HITS:,} hits. Pixels are uniform over all 2,048. Each pixel has one echo at a fixed range, which "
             "takes 85% of its hits within 6 bins, and the other 15% are uniform over the range. Every lane carries 8 "
             "shots in every sub-frame. The runs with lanes that never wait take only the hits of each sub-frame from "
             "this case and deal them out to the lanes by time, with the shot and sub-frame ends at fixed clk_tdc "
             "cycles. A warm-up sub-frame then lasts longer than the filter pass of the sub-frame before it, so the "
             "barrier holds no lane. The sustained window for the throughput figure is sub-frames 2 to 7.")
    return traffic, notes


DARK_FIRST = 3


def case_dark_zones(rng):
    targets = [echo_target(rng, rng.randrange(1, 63)) for _ in range(model.PIXELS)]
    traffic = [Traffic(sustained_hits(rng, targets, WARM_UP_HITS)) for _ in range(2)]
    traffic.append(Traffic(sustained_hits(rng, targets, SUSTAINED_HITS)))
    for quadrant in range(pkg.QUADS):
        lit_hits = SUSTAINED_HITS * (pkg.QUADS - 1) // pkg.QUADS
        traffic.append(Traffic(sustained_hits(rng, targets, lit_hits, dark=(quadrant,))))
    traffic += [Traffic(sustained_hits(rng, targets, SUSTAINED_HITS)) for _ in range(2)]
    last_dark = DARK_FIRST + pkg.QUADS - 1
    notes = (f"Traffic as in case workload, over {len(traffic)} sub-frames: two warm-up sub-frames of {WARM_UP_HITS:,} "
             f"hits, then sustained sub-frames of {SUSTAINED_HITS:,} hits, except that in sub-frame {DARK_FIRST} + q "
             f"(sub-frames {DARK_FIRST} to {last_dark}) the emitter zone of quadrant q is dark. Such a sub-frame carries "
             f"{SUSTAINED_HITS * 3 // 4:,} hits, uniform over the other three quadrants. The testbench deals them out at "
             "three quarters of the lane rate, so that the sub-frame lasts as long as a lit one. Quadrant q can stop "
             "in its dark sub-frame once its filter pass of the sub-frame before has ended.")
    return traffic, notes


def acquire_traffic(rng, frames, background=1200, removed_at=12, echo_pixels=72):
    echoes = []
    for quadrant in range(pkg.QUADS):
        echoes += acquisition_echoes(rng, quadrant, pick_pixels(rng, echo_pixels, 0.5), removed_share=0.25, removed_at=removed_at)
    return [Traffic(scene(rng, echoes, number, background)) for number in range(frames)], echoes


def case_acquire(rng):
    traffic, echoes = acquire_traffic(rng, 20)
    notes = (f"Twenty sub-frames of about 3,000 hits each, starting cold. {len(echoes)} echoes of about 12 hits per sub-frame "
             "sit on about half of the local pixels 0 to 71 of every quadrant, some pixels with two echoes, over 1,200 "
             "uniform background hits. A quarter of the echo pixels lose their echoes from sub-frame 12 on.")
    return traffic, notes


def case_lane_errors(rng):
    traffic, _ = acquire_traffic(rng, 14)
    notes = ("Acquisition traffic over 14 sub-frames. The end marker of lane 3 in sub-frame 4 and of lane 7 in sub-frame 9 "
             "are changed into shot-end markers, and those of lane 7 in sub-frame 2 and lane 6 in sub-frame 7 are removed. "
             "In sub-frame 11 every lane loses its end marker, the even lanes by a change into a shot-end marker and the odd "
             "lanes by its removal. Each of these trailers flags a lane error on the lanes concerned. An inferred end marker "
             "counts no shot, so a lane whose marker was removed has 7 shots in that sub-frame and the trailer also sets the "
             "flag that the lanes' shot counts differ.")
    return traffic, notes


def end_marker_index(words, number):
    seen = 0
    for index, word in enumerate(words):
        if word >> pkg.LANE_KIND_LSB & 3 == pkg.KIND_SF_END:
            if seen == number:
                return index
            seen += 1
    raise ValueError(number)


# lane, sub-frame and whether the marker becomes a shot-end marker or is removed
LOST_MARKERS = ([(3, 4, True), (6, 7, False), (7, 2, False), (7, 9, True)]
                + [(lane, 11, lane % 2 == 0) for lane in range(pkg.LANES)])


def lose_end_markers(lanes):
    # later sub-frames first, since a lost marker shifts the count of those after it
    for lane, number, changed in sorted(LOST_MARKERS, key=lambda loss: -loss[1]):
        index = end_marker_index(lanes[lane], number)
        if changed:
            lanes[lane][index] = model.lane_word(number & 1, pkg.KIND_SHOT_END)
        else:
            del lanes[lane][index]


def case_marker_only(rng):
    traffic, _ = acquire_traffic(rng, 12)
    for number in range(2, 9):
        traffic[number].silent = (5,)
    notes = "Acquisition traffic over 12 sub-frames. Lane 5 carries only shot-end and end markers in sub-frames 2 to 8."
    return traffic, notes


def case_uneven(rng):
    frames = 36
    empty = 30
    echoes = []
    echoes += acquisition_echoes(rng, 0, range(160), hits=10, second_share=0.1)
    echoes += acquisition_echoes(rng, 1, [5, 40, 90], hits=10)
    echoes += acquisition_echoes(rng, 2, pick_pixels(rng, 120, 0.3), hits=10)
    traffic = []
    for number in range(frames):
        hits = [] if number == empty else scene(rng, echoes, number, 600)
        traffic.append(Traffic(hits))
    notes = (f"{frames} sub-frames. Quadrant 0 has echoes on every local pixel 0 to 159, quadrant 1 on three pixels, "
             "quadrant 2 on about a third of local pixels 0 to 119 and quadrant 3 on none, over 600 background hits. "
             f"Sub-frame {empty} carries no hit at all, only markers.")
    return traffic, notes


def case_retire(rng):
    frames = 18
    gap = (10, 13)
    echoes = []
    for quadrant in range(pkg.QUADS):
        for local in range(64):
            pixel = model.join_pixel(quadrant, local)
            coarse = rng.randrange(2, 30)
            echoes.append(Echo(pixel, echo_target(rng, coarse), 12))
            if local % 3 == 0:
                echoes.append(Echo(pixel, echo_target(rng, coarse + rng.randrange(4, 30)), 12, last=gap[0]))
                echoes.append(Echo(pixel, echoes[-1].target, 12, first=gap[1]))
            elif local % 5 == 1:
                echoes[-1].last = gap[0]
    traffic = [Traffic(scene(rng, echoes, number, 800)) for number in range(frames)]
    notes = (f"{frames} sub-frames. Every local pixel 0 to 63 of every quadrant has an echo. Every third pixel has a "
             f"second echo that is absent in sub-frames {gap[0]} to {gap[1] - 1}, so that the pass for {gap[1] - 1} retires it "
             f"while hits of sub-frame {gap[1]} land in its gate again, and some single echoes end at sub-frame {gap[0]}. "
             "Spawns continue in the same passes as the scan reaches further pixels.")
    return traffic, notes


def case_saturate(rng):
    frames = 8
    banks = ((0, 0), (2, 1))
    pixels = [model.join_pixel(quadrant, local) for quadrant, bank in banks for local in range(bank, model.QUAD_PIXELS, 2)]
    hot = [model.join_pixel(quadrant, bank) for quadrant, bank in banks]
    traffic = []
    for number in range(frames):
        hits = [(rng.choice(pixels), rng.randrange(RANGE_BINS)) for _ in range(3400)]
        for pixel in hot:
            hits += [(pixel, 7 * BIN_WIDTH + BIN_WIDTH // 2 + rng.randint(-4, 4)) for _ in range(300)]
        rng.shuffle(hits)
        traffic.append(Traffic(hits))
    notes = ("Every hit goes to the pixels of bank 0 of quadrant 0 (northern) or bank 1 of quadrant 2 (southern). "
             f"{frames} sub-frames of 4,000 hits, with 300 hits per sub-frame on local pixel 0 of quadrant 0 and "
             "local pixel 1 of quadrant 2 within 4 bins of range bin 960, so that counters and slot histograms saturate.")
    return traffic, notes


def case_commit(rng):
    traffic, _ = acquire_traffic(rng, 16, removed_at=10)
    notes = ("Acquisition traffic over 16 sub-frames. config_commit.hex holds a second configuration that is committed "
             "during traffic. expect.hex is the stream without the second commit.")
    return traffic, notes


def case_quad_reset(rng):
    traffic, _ = acquire_traffic(rng, 20)
    notes = "Acquisition traffic over 20 sub-frames."
    return traffic, notes


def case_lane_bound(rng):
    frames = 25
    pixels = 54
    lit = range(1, pkg.QUADS)
    echoes = []
    for quadrant in lit:
        for local in range(pixels):
            pixel = model.join_pixel(quadrant, local)
            echoes.append(Echo(pixel, echo_target(rng, rng.randrange(2, 62)), 12))
    traffic = []
    for number in range(frames):
        hits = scene(rng, echoes, number, 0)
        hits += [(model.join_pixel(rng.choice(lit), rng.randrange(model.QUAD_PIXELS)), rng.randrange(RANGE_BINS))
                 for _ in range(240)]
        rng.shuffle(hits)
        traffic.append(Traffic(hits, empty_first=True))
    notes = (f"{frames} sub-frames of about 2,200 hits. Quadrant 0 is dark. Local pixels 0 to {pixels - 1} of quadrants "
             "1 to 3 carry one echo of about 12 hits per sub-frame from the start, over 240 background hits uniform over "
             "those quadrants. The scan reaches them in order, so every pass spawns two tracks in each of them and the "
             f"results grow by 6 per sub-frame up to {pixels * len(lit)}, so that with clk_out stopped the 512-word output "
             "FIFO fills within a few sub-frames and the barrier holds the lanes. Every lane opens every sub-frame with an "
             "empty shot, so that while the barrier holds a sub-frame every lane's head holds a shot-end marker, and "
             "quadrant 0, which has no work, can stop.")
    return traffic, notes


PASSING_GROUPS = 24
PASSING_RUN = 8
PASSING_HOT_HITS = 60


def bank_hit(rng, bank):
    local = rng.randrange(model.QUAD_PIXELS // 2) * 2 + bank % 2
    return model.join_pixel(bank // 2, local), rng.randrange(RANGE_BINS)


def case_passing(rng):
    traffic = []
    for _ in range(2):
        traffic.append(Traffic([(rng.randrange(model.PIXELS), rng.randrange(RANGE_BINS)) for _ in range(1000)]))
    # two probe lanes per sub-frame, lanes a and a + 4 towards banks a + shift and a + shift + 4
    for shift in range(pkg.BANKS):
        for first in range(pkg.LANES // 2):
            probes = {first: (first + shift) % pkg.BANKS, first + 4: (first + shift + 4) % pkg.BANKS}
            hot = (first + shift + 2) % pkg.BANKS
            lanes = []
            for lane in range(pkg.LANES):
                if lane in probes:
                    hits = []
                    for _ in range(PASSING_GROUPS):
                        hits.append(bank_hit(rng, hot))
                        hits += [bank_hit(rng, probes[lane]) for _ in range(PASSING_RUN)]
                else:
                    hits = [bank_hit(rng, hot) for _ in range(PASSING_HOT_HITS)]
                lanes.append(hits)
            traffic.append(Traffic([], lanes=lanes))
    notes = (f"Two warm-up sub-frames of 1,000 uniform hits are followed by {len(traffic) - 2} sub-frames with one hot bank "
             f"each. In each of them six lanes carry {PASSING_HOT_HITS} hits for the hot bank only, and two probe lanes "
             f"repeat one hit for the hot bank and {PASSING_RUN} for a bank of their own, {PASSING_GROUPS} times. The probe "
             "lanes are lanes a and a + 4 with their own banks a + s and a + s + 4 (mod 8) and the hot bank a + s + 2, for "
             "a from 0 to 3 and s from 0 to 7 in sub-frame 2 + 4s + a, so every lane probes every bank once. Pixels are "
             "uniform within each bank and ranges uniform. Every shot of these sub-frames ends on a kind 1 hit, with no "
             "shot-end marker.")
    return traffic, notes


SECOND_CONFIG = Config(gate_width=24, bg_scale=32, gain=2, track_min=6, miss_limit=4, acq_thresh=10)
SCAN_CONFIG = Config(miss_limit=12)

SCAN_FRAMES = 264
SCAN_BACKGROUND = 64
FLOOD_HITS = 8000
FLOODED_BANKS = (0, 1, 0)
TRAILING_FRAMES = 2
# odd pixels past the first 16 with a single echo, which the second round of the scan reaches
SCAN_KEPT = tuple(local for local in range(17, 32, 2) if local % 3 != 0)


def first_watch(local):
    # until the scan wraps, each pass hands its slots the next pixels in order
    return local // pkg.ACQ_SLOTS + 2


def scan_echoes(rng, quadrant):
    sweep = model.QUAD_PIXELS // pkg.ACQ_SLOTS
    last_pixels = model.QUAD_PIXELS - 4
    echoes = []
    for local in range(16):
        pixel = model.join_pixel(quadrant, local)
        first = 0 if local % 2 == 0 else sweep - 6
        echoes.append(Echo(pixel, echo_target(rng, rng.randrange(2, 62)), 12, first=first))
    for local in range(16, last_pixels):
        pixel = model.join_pixel(quadrant, local)
        watch = first_watch(local)
        coarse = ((local >> 2) + 5 * quadrant) % pkg.HIST_BINS
        # the pixels of SCAN_KEPT keep their one echo, so the second round meets tracked odd pixels with a free echo
        last = 1 << 30 if local in SCAN_KEPT else watch + 4
        echoes.append(Echo(pixel, echo_target(rng, coarse), 12, first=watch - 1, last=last))
        if local % 3 == 0:
            echoes.append(Echo(pixel, echo_target(rng, (coarse + 32) % pkg.HIST_BINS), 10, first=watch - 1, last=watch + 4))
    for local in range(last_pixels, model.QUAD_PIXELS):
        pixel = model.join_pixel(quadrant, local)
        echoes.append(Echo(pixel, echo_target(rng, rng.randrange(2, 62)), 12, first=first_watch(local) - 1))
    return echoes


def case_scan(rng):
    echoes = []
    for quadrant in range(pkg.QUADS):
        echoes += scan_echoes(rng, quadrant)
    traffic = [Traffic(scene(rng, echoes, number, SCAN_BACKGROUND)) for number in range(SCAN_FRAMES)]
    for bank in FLOODED_BANKS:
        pixels = [model.join_pixel(0, local) for local in range(bank, model.QUAD_PIXELS, 2)]
        hits = scene(rng, echoes, len(traffic), 0)
        hits += [(rng.choice(pixels), rng.randrange(RANGE_BINS)) for _ in range(FLOOD_HITS)]
        rng.shuffle(hits)
        traffic.append(Traffic(hits))
    for _ in range(TRAILING_FRAMES):
        traffic.append(Traffic(scene(rng, echoes, len(traffic), SCAN_BACKGROUND)))
    flood = ", ".join(str(SCAN_FRAMES + k) for k in range(len(FLOODED_BANKS)))
    notes = (f"{len(traffic)} sub-frames with miss limit {SCAN_CONFIG.miss_limit}, long enough for the rotating scan to "
             "pass every pixel once and start again. In every quadrant, local pixels 16 to 507 each carry an echo for five "
             "sub-frames around the one in which a slot first watches them, at coarse bin (pixel / 4 + 5 * quadrant) mod "
             "64, and every third of them a second echo 32 bins away, so that the slots of both parities meet peaks in "
             "every bin. These tracks then miss until the limit retires them. The even pixels 0 to 14 carry an echo from "
             "the start, and the odd pixels 1 to 15 from a few sub-frames before the scan wraps, so that in the second "
             "round the first slot watches odd pixels. The odd pixels "
             f"{', '.join(str(local) for local in SCAN_KEPT[:-1])} and {SCAN_KEPT[-1]} keep their one echo to the end, so "
             "the second round meets tracked pixels of the odd bank that still have a free echo, and must pass them "
             "over, as it passes over the even pixels 0 to 14. Pixels 508 to 511 keep an echo from the end of the first round, so "
             f"that the last pass writes of both banks carry tracks. Sub-frames {flood} add {FLOOD_HITS:,} hits at random "
             "ranges on bank 0, bank 1 and again bank 0 of quadrant 0, which hold those banks busy while the pass of the "
             "sub-frame before runs, and the testbench bounds the time to each trailer.")
    return traffic, notes


CASES_BY_NAME = {
    "workload": (case_workload, 1),
    "acquire": (case_acquire, 2),
    "lane_errors": (case_lane_errors, 3),
    "marker_only": (case_marker_only, 4),
    "uneven": (case_uneven, 5),
    "retire": (case_retire, 6),
    "commit": (case_commit, 7),
    "quad_reset": (case_quad_reset, 8),
    "saturate": (case_saturate, 9),
    "scan": (case_scan, 10),
    "passing": (case_passing, 11),
    "lane_bound": (case_lane_bound, 12),
    "dark_zones": (case_dark_zones, 13),
}

CASE_CONFIGS = {"scan": SCAN_CONFIG}
RESET_VARIANTS = {"quad_reset": range(2, 15)}


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def build(name):
    generator, seed = CASES_BY_NAME[name]
    rng = random.Random(seed)
    traffic, notes = generator(rng)
    lanes = lane_streams(rng, traffic)
    if name == "lane_errors":
        lose_end_markers(lanes)
    return lanes, notes, seed


def variants(name, config):
    base = model.default_schedule(config)
    if name == "commit":
        return {f"commit_at_{first}": (base + [Activation(first, SECOND_CONFIG, 2)], ()) for first in range(3, 13)}
    if name in RESET_VARIANTS:
        return {f"reset_q{quadrant}_cold_{first}": (base, (QuadReset(quadrant, first),))
                for quadrant in range(pkg.QUADS) for first in RESET_VARIANTS[name]}
    return {}


def write_case(name, root):
    folder = root / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    lanes, notes, seed = build(name)
    config = CASE_CONFIGS.get(name, Config())
    frames = model.split_lanes(lanes)
    expect = model.stream(model.process(frames, model.default_schedule(config)))

    for lane, words in enumerate(lanes):
        write_hex(folder / f"lane{lane}.hex", words, 7)
    write_hex(folder / "lengths.hex", [len(words) for words in lanes] + [len(expect)], 8)
    write_hex(folder / "config.hex", [config.word()], 10)
    write_hex(folder / "expect.hex", expect, 16)
    extra = variants(name, config)
    if name == "commit":
        write_hex(folder / "config_commit.hex", [SECOND_CONFIG.word()], 10)
    for variant, (schedule, resets) in extra.items():
        words = model.stream(model.process(frames, schedule, resets))
        write_hex(folder / f"expect_{variant}.hex", words, 16)
        write_hex(folder / f"lengths_{variant}.hex", [len(words)], 8)
    (folder / "case.txt").write_text(case_text(name, seed, notes, lanes, frames, expect, config))
    return len(frames), sum(len(frame.hits[q]) for frame in frames for q in range(pkg.QUADS)), len(expect)


def case_text(name, seed, notes, lanes, frames, expect, config):
    results = len(expect) - len(frames)
    lines = [
        f"{name}",
        "",
        f"Generated by model/gen_cases.py with seed {seed}, do not edit. Rebuild with python3 model/gen_cases.py.",
        "",
        notes,
        "",
        f"The lanes carry {sum(len(words) for words in lanes)} words in {len(frames)} sub-frames, and expect.hex holds "
        f"{results} results and {len(frames)} trailers.",
        f"config.hex is 0x{config.word():010x}, written and committed before the first lane word, so every trailer "
        "shows configuration generation 1 unless a variant says otherwise.",
        "Lane drop flags are 0 in the trailers of the expect files. The testbench sets those that its own record of "
        "dropped and flagged words predicts, and masks those that it cannot predict.",
    ]
    if name == "commit":
        lines += [
            "",
            f"config_commit.hex is 0x{SECOND_CONFIG.word():010x}. It is committed once during traffic, which makes "
            "generation 2. expect_commit_at_S.hex is the stream in which sub-frames S and later use it, for S from 3 to 12. "
            "The testbench picks S as the first trailer with generation 2.",
        ]
    if name in RESET_VARIANTS:
        first = RESET_VARIANTS[name]
        lines += [
            "",
            "expect_reset_qQ_cold_R.hex is the stream of a run in which quadrant Q restarts cold (tracks, counts, slots, "
            f"tracked map and scan pointer at their reset values) from sub-frame R, for R from {first[0]} to {first[-1]}. "
            "R is the last "
            "sub-frame after the reset whose trailer flags Q as lost, the first that Q finished itself after its reset. "
            "Sub-frames before R are as in expect.hex, "
            "with 0 in the quadrant lost flags. In every sub-frame whose trailer flags Q, the results of Q seen on the "
            "stream must be a subset of those in the file (results taken before the reset remain) and the other "
            "quadrants' results must match. The testbench checks that only Q is flagged, in consecutive sub-frames "
            "ending at R, and then masks the lost flags along with the drop flags.",
        ]
    return "\n".join(textwrap.fill(line, 100) if line else line for line in lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the test cases under tests/cases")
    parser.add_argument("names", nargs="*", default=list(CASES_BY_NAME))
    parser.add_argument("--root", type=Path, default=CASES)
    arguments = parser.parse_args(argv)
    start = time.perf_counter()
    for name in arguments.names:
        frames, hits, words = write_case(name, arguments.root)
        print(f"{name:12s} {frames:3d} sub-frames {hits:7d} hits {words:6d} expected words")
    print(f"done in {time.perf_counter() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
