import random
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import throughput
from throughput import Structure, lowest_after, simulate_lanes

RELEASE = Structure("A", 8, 2)
DEEP = Structure("B", 8, 4)
QUEUES = Structure("C", 16, 2)


def test_round_robin_starts_at_pointer():
    assert lowest_after(0b1010_0110, 0) == 1
    assert lowest_after(0b1010_0110, 3) == 5
    assert lowest_after(0b1010_0110, 8) == 1
    assert lowest_after(0b0000_0001, 5) == 0


# a barrier that never opens: every lane keeps exactly what its buffering holds
@pytest.mark.parametrize("structure, held", [
    (Structure("A", 8, 2), 10),
    (Structure("A", 16, 2), 18),
    (Structure("B", 8, 4), 12),
    (Structure("C", 8, 2), 9),
    (Structure("C", 16, 3), 17),
    (Structure("C", 32, 2), 33),
    (Structure("C", 32, 2, urgent=16), 33),
])
def test_held_barrier_fills_the_lane(structure, held):
    result = simulate_lanes(structure, rate=0.75, paced=True, words=2400, seed=1, hold=(0, 10**6))
    assert result["held"] == held
    assert result["lost"] == result["offered"] - held * throughput.pkg.LANES


def test_release_loses_words_at_sustained_rate():
    result = simulate_lanes(RELEASE, rate=0.75, words=100_000, seed=1)
    assert result["lost"] > 0


def test_queues_keep_every_word_at_sustained_rate():
    result = simulate_lanes(QUEUES, rate=0.75, words=200_000, seed=1)
    assert result["lost"] == 0
    assert result["rate"] == pytest.approx(5.0, abs=0.05)


def test_markers_follow_the_sub_frames():
    for structure in (RELEASE, DEEP, QUEUES):
        result = simulate_lanes(structure, rate=0.4, words=4 * 8 * 2050 + 6000, seed=2)
        assert result["lost"] == 0
        assert result["markers"] == 4


def test_saturated_release_matches_the_window_model():
    lanes = simulate_lanes(RELEASE, saturated=True, cycles=40_000, warmup=2_000, seed=1, frame_words=10**9)
    window = throughput.simulate(throughput.WINDOW, throughput.PARALLEL, throughput.pkg.BANK_CREDITS,
                                 0.0, False, 38_000, 2_000, 1)
    assert lanes["markers"] == 0
    assert lanes["rate"] == pytest.approx(window, abs=0.1)


def test_onset_bracket():
    onset, runs = throughput.loss_onset(RELEASE, 50_000, 1)
    assert onset is not None and onset <= 75
    assert runs[onset] is True
    assert runs.get(onset - 1) is False


def test_legacy_table_runs(capsys):
    assert throughput.main(["--cycles", "300", "--warmup", "50"]) == 0
    assert "parallel second" in capsys.readouterr().out


# as built: hits of S+1 may pass the end-of-S marker, hits of S never
@pytest.mark.parametrize("structure", [Structure("C", 32, 2), Structure("C", 8, 2)])
def test_parity_rule_orders_hits_and_markers(structure):
    trace = []
    result = simulate_lanes(structure, rate=0.8, words=6 * 8 * 2200, seed=1, subframe_cycles=2733, trace=trace)
    markers = {frame: cycle for cycle, kind, frame, _ in trace if kind == "marker"}
    assert result["markers"] == len(markers) >= 4
    assert all(left == 0 for _, kind, _, left in trace if kind == "marker")

    early = 0
    for cycle, kind, frame, _ in trace:
        if kind != "hit":
            continue
        assert cycle not in markers.values()
        if frame in markers:
            assert cycle < markers[frame]
        if frame - 1 in markers and cycle < markers[frame - 1]:
            early += 1
    assert early > 0


# lane 7 ends each sub-frame end_spread clk_tdc cycles after lane 0
def test_end_spread_delays_the_marker_and_loses_words():
    structure = Structure("C", 32, 2)
    markers = {}
    lost = {}
    for spread in (0, 700, 2000):
        trace = []
        result = simulate_lanes(structure, rate=0.75, words=60_000, seed=1, end_spread=spread, trace=trace)
        markers[spread] = min(cycle for cycle, kind, frame, _ in trace if kind == "marker" and frame == 0)
        lost[spread] = result["lost"]
    delay = 700 * throughput.CORE_STEP / throughput.TDC_STEP
    assert markers[700] - markers[0] == pytest.approx(delay, abs=20)
    assert lost[0] == lost[700] == 0
    assert lost[2000] > 0


def test_no_end_spread_keeps_earlier_figures():
    expected = {"cycles": 12028, "offered": 60001, "lost": 38, "first_loss": 429, "markers": 3}
    for settings in ({}, {"end_spread": 0}):
        result = simulate_lanes(Structure("C", 8, 2, grant="immediate"), rate=0.75, words=60_000, seed=1,
                                **settings)
        assert {name: result[name] for name in expected} == expected


def test_end_spread_option(capsys):
    assert throughput.main(["run", "--structure", "C", "--fifo", "32", "--entries", "2", "--words", "60000",
                            "--end-spread", "2000"]) == 0
    line = capsys.readouterr().out
    assert "end spread 2000 clk_tdc cycles" in line
    assert " lost 0 " not in line
    with pytest.raises(ValueError):
        simulate_lanes(Structure("C", 32, 2), words=1000, counted_frames=True, end_spread=100)


# as built: a lane whose FIFO holds 16 words or more is granted first, which
# keeps the words that a burst on one bank costs the lanes granted in turn
def test_urgent_lanes_keep_a_burst():
    in_turn = simulate_lanes(Structure("C", 32, 2), rate=0.88, words=400_000, seed=2)
    urgent = simulate_lanes(Structure("C", 32, 2, urgent=16), rate=0.88, words=400_000, seed=2)
    assert in_turn["lost"] > 0
    assert urgent["lost"] == 0
    assert urgent["offered"] == in_turn["offered"]


def test_urgent_option(capsys):
    assert throughput.main(["run", "--structure", "C", "--fifo", "32", "--entries", "2", "--urgent", "16",
                            "--words", "20000"]) == 0
    assert "urgent from 16" in capsys.readouterr().out
    assert "--urgent 16" in Structure("C", 32, 2, urgent=16).options()
    with pytest.raises(ValueError):
        simulate_lanes(Structure("A", 8, 2, urgent=4), words=1000)


# lane 0 offers a hit for bank 0 at every clk_tdc edge, the other lanes only their end markers
class OneLaneOneBank(random.Random):
    lane = 0

    def random(self):
        lane = self.lane
        self.lane = (lane + 1) % throughput.pkg.LANES
        return 0.0 if lane == 0 else 1.0

    def getrandbits(self, bits):
        return 0


# As built, the lane pops a granted word in the cycle after its grant and
# asks with the word behind it meanwhile, so one lane keeps its full rate on
# one bank only if that word and the freed room are modelled.
@pytest.mark.parametrize("grant, pop_delay", [("held", 1), ("immediate", 0)])
def test_one_lane_keeps_its_rate_on_one_bank(monkeypatch, grant, pop_delay):
    monkeypatch.setattr(throughput, "random", SimpleNamespace(Random=OneLaneOneBank))
    trace = []
    result = simulate_lanes(Structure("C", 32, 2, urgent=16, grant=grant), rate=1.0, words=40_000, seed=1,
                            trace=trace)
    grants = [cycle for cycle, kind, _, _ in trace if kind == "hit"]
    pops = [cycle for cycle, kind, _, _ in trace if kind == "pop"]
    assert result["lost"] == 0
    assert result["rate"] == pytest.approx(throughput.LANE_WORDS_PER_CORE_CYCLE, abs=0.005)
    assert pops == [cycle + pop_delay for cycle in grants[:len(pops)]]
    assert sum(later == earlier + 1 for earlier, later in zip(grants, grants[1:])) > len(grants) // 2


def test_grant_option(capsys):
    assert Structure("C", 32, 2).grant == "held"
    assert throughput.main(["run", "--structure", "C", "--fifo", "32", "--entries", "2", "--urgent", "16",
                            "--grant", "immediate", "--words", "20000"]) == 0
    assert "immediate grant" in capsys.readouterr().out
    assert "--grant held" in Structure("C", 32, 2).options()
    with pytest.raises(ValueError):
        simulate_lanes(Structure("C", 32, 2, grant="late"), words=1000)
