import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rte_model as model
from rte_model import Activation, Config, QuadReset, pkg


def result(number, pixel, echo0=None, echo1=None, background=0):
    word = (number & 7) << 59 | pixel << 48 | background
    if echo0:
        word |= 1 << 33 | echo0[0] << 20 | echo0[1] << 6
    if echo1:
        word |= 1 << 47 | echo1[0] << 34 | echo1[1] << 13
    return word


def trailer(number, shots=8, differ=0, errors=0, lost=0, generation=1):
    return 2 << 62 | number << 46 | shots << 30 | differ << 29 | errors << 21 | lost << 9 | generation << 7


def markers(numbers):
    words = []
    for number in numbers:
        words += [model.lane_word(number & 1, pkg.KIND_SHOT_END)] * 7
        words.append(model.lane_word(number & 1, pkg.KIND_SF_END))
    return words


def track(quadrant, parity, pixel, echo, gate, miss=None):
    quadrant.gates[parity][pixel][echo] = gate
    quadrant.valid[parity][pixel][echo] = 1
    if miss is not None:
        quadrant.miss[pixel][echo] = miss


def test_reset_configuration():
    assert Config().word() == pkg.RESET_CFG == 0x418444010
    second = Config(gate_width=24, bg_scale=32, gain=2, track_min=6, miss_limit=4, acq_thresh=10)
    assert Config.from_word(second.word()) == second


def test_one_pixel_one_echo():
    quadrant = model.Quadrant(0)
    track(quadrant, 0, 0, 0, 1000)
    track(quadrant, 0, 0, 1, 1010)
    track(quadrant, 1, 0, 0, 1000, miss=0)
    hits = [(0, range_bin) for range_bin in (983, 984, 999, 1000, 1005, 1015, 1016, 1026)]
    quadrant.count(2, hits, Config())
    assert quadrant.counts[0][0] == [2, 3, 0, 1, 2]

    # bgsub 2, early 0, late 1, step +1, one miss
    assert quadrant.filter_pass(2, Config()) == [result(2, 0, echo0=(1001, 1), background=2)]
    assert quadrant.miss[0] == [1, 0]
    assert quadrant.counts[0][0] == [0] * 5


def test_saturation():
    quadrant = model.Quadrant(2)
    track(quadrant, 1, 3, 0, 4000)
    last = pkg.ACQ_SLOTS - 1
    quadrant.slot_pixels[1][last] = 8
    hits = [(3, 3990)] * 70 + [(3, 100)] * 64 + [(8, 1000)] * 300
    quadrant.count(5, hits, Config())
    assert quadrant.counts[1][3] == [63, 0, 0, 0, 63]
    assert quadrant.histograms[1][last][1000 >> 7] == 255
    assert quadrant.counts[1][8][model.BACKGROUND] == 63


def test_spawn():
    quadrant = model.Quadrant(1)
    quadrant.slot_pixels[0] = [5, 9] + [None] * (pkg.ACQ_SLOTS - 2)
    hits = [(5, 7 * 128 + 3)] * 10 + [(5, 8 * 128)] * 10 + [(5, 20 * 128 + 100)] * 9 + [(5, 40 * 128)] * 9
    hits += [(9, 50 * 128)] * 7
    quadrant.count(2, hits, Config())

    # lowest of the tied bins, then the lowest best bin two or more away
    assert model.find_peaks(quadrant.histograms[0][0], 8) == [7, 20]
    assert model.find_peaks(quadrant.histograms[0][1], 8) == []
    results = quadrant.filter_pass(2, Config())
    assert results == [result(2, model.join_pixel(1, 5), echo0=(7 * 128 + 64, 0), echo1=(20 * 128 + 64, 0), background=38)]
    assert quadrant.valid[0][5] == [1, 1]
    assert quadrant.tracked[5] and not quadrant.tracked[9]
    assert quadrant.histograms[0][0] == [0] * pkg.HIST_BINS


def test_retire():
    quadrant = model.Quadrant(3)
    track(quadrant, 1, 17, 1, 3000)
    track(quadrant, 0, 17, 0, 500, miss=2)
    track(quadrant, 0, 17, 1, 3000, miss=0)
    quadrant.count(3, [(17, 3000)] * 5, Config())
    assert quadrant.filter_pass(3, Config()) == [result(3, model.join_pixel(3, 17), echo1=(3005, 5))]
    assert quadrant.valid[1][17] == [0, 1]
    assert quadrant.gates[1][17] == [0, 3005]
    assert quadrant.miss[17] == [0, 0]

    for number in (4, 5):
        quadrant.count(number, [], Config())
        quadrant.filter_pass(number, Config())
    assert quadrant.miss[17] == [0, 2]
    quadrant.count(6, [], Config())
    assert quadrant.filter_pass(6, Config()) == []
    assert quadrant.valid[0][17] == [0, 0]
    assert not quadrant.tracked[17]


def test_parity_inference():
    lanes = [markers([0, 1]) for _ in range(pkg.LANES)]
    lanes[0] = [
        model.lane_word(0, pkg.KIND_HIT, 100, 7),
        model.lane_word(1, pkg.KIND_HIT_SHOT_END, 101, 8),
        model.lane_word(1, pkg.KIND_SF_END),
    ]
    frames = model.split_lanes(lanes)
    assert len(frames) == 2
    assert frames[0].hits[1] == [(36, 7)]
    assert frames[1].hits[1] == [(37, 8)]
    assert frames[0].lane_errors == 1 and frames[1].lane_errors == 0
    assert frames[0].shots[0] == 0 and frames[1].shots[0] == 2
    assert model.stream(model.process(frames)) == [
        trailer(0, shots=0, differ=1, errors=1),
        trailer(1, shots=2, differ=1),
    ]


def test_two_subframe_steering_loop():
    quadrant = model.Quadrant(0)
    track(quadrant, 0, 40, 0, 990)
    track(quadrant, 1, 40, 0, 1000, miss=0)

    quadrant.count(2, [(40, 995)] * 8, Config())
    assert quadrant.counts[0][40][model.LATE0] == 8
    assert quadrant.filter_pass(2, Config()) == [result(2, model.join_pixel(0, 40), echo0=(1008, 8))]

    quadrant.count(3, [(40, 995)] * 8, Config())
    assert quadrant.counts[1][40][model.EARLY0] == 8
    assert quadrant.filter_pass(3, Config()) == [result(3, model.join_pixel(0, 40), echo0=(1000, 8))]

    # the step rounds toward minus infinity
    slow = Config(gain=1)
    quadrant.count(4, [(40, 1000)] * 3 + [(40, 1010)] * 2, slow)
    assert quadrant.filter_pass(4, slow) == [result(4, model.join_pixel(0, 40), echo0=(999, 5))]


def test_slot_rotation():
    quadrant = model.Quadrant(0)
    quadrant.filter_pass(0, Config())
    quadrant.filter_pass(1, Config())
    slots = pkg.ACQ_SLOTS
    assert quadrant.slot_pixels == [list(range(slots)), list(range(slots, 2 * slots))]

    quadrant.tracked = [True] * model.QUAD_PIXELS
    quadrant.tracked[3] = quadrant.tracked[500] = False
    quadrant.assign_slots(0)
    assert quadrant.slot_pixels[0] == [500, 3] + [None] * (pkg.ACQ_SLOTS - 2)
    assert quadrant.scan == 4


def test_acquisition_from_cold():
    lanes = [markers([0, 1, 2]) for _ in range(pkg.LANES)]
    lanes[2] = markers([0, 1]) + [model.lane_word(0, pkg.KIND_HIT, 0, 1000)] * 10 + markers([2])
    assert model.stream(model.run(lanes)) == [
        trailer(0),
        trailer(1),
        result(2, 0, echo0=(960, 0), background=10),
        trailer(2),
    ]


def test_commit_and_quadrant_reset():
    lanes = [markers(range(6)) for _ in range(pkg.LANES)]
    lanes[1] = (markers([0, 1]) + [model.lane_word(0, pkg.KIND_HIT, 1024, 1000)] * 10 + markers([2, 3, 4])
                + [model.lane_word(1, pkg.KIND_HIT, 1024, 1000)] * 7 + markers([5]))
    schedule = model.default_schedule() + [Activation(5, Config(acq_thresh=6), 2)]
    subframes = model.process(model.split_lanes(lanes), schedule, [QuadReset(2, 3, lost_from=2)])
    assert [subframe.results for subframe in subframes] == [
        [], [], [], [], [], [result(5, 1024, echo0=(960, 0), background=7)],
    ]
    assert [subframe.trailer for subframe in subframes] == [
        trailer(0), trailer(1), trailer(2, lost=4), trailer(3), trailer(4), trailer(5, generation=2),
    ]
