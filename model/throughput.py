#!/usr/bin/env python3
import argparse
import heapq
import random
import re
import sys
from collections import deque
from dataclasses import dataclass, replace
from multiprocessing import Pool
from pathlib import Path
from types import SimpleNamespace


# Read the integer sizes from the RTL package here rather than through
# rte_model, whose reader stops at the package's $clog2.
def read_package(path):
    values = {"clog2": lambda value: (value - 1).bit_length()}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", path.read_text()):
        values[name] = eval(expression.replace("$clog2", "clog2"), {"__builtins__": {}}, values)
    del values["clog2"]
    return SimpleNamespace(**values)


pkg = read_package(Path(__file__).resolve().parents[1] / "rtl" / "rte_pkg.sv")

WORDS_PER_CYCLE = (100, 120)
# a word may leave its bank queue at the round trip less the return path
SOUTH_ROUND_TRIP = 7
NORTH_ROUND_TRIP = 6
SOUTH_RETURN = 4
NORTH_RETURN = 4
WINDOW = 2
# the second iteration offered beside the first, as in the RTL's allocator
PARALLEL = "parallel"

SCHEMES = (
    ("head of line", 1, 1),
    ("window of 2, one iteration", WINDOW, 1),
    ("window of 2, two iterations", WINDOW, 2),
    ("window of 2, parallel second", WINDOW, PARALLEL),
)


def southern(bank):
    return bank >= pkg.BANKS // 2


def round_robin(lanes, pointer):
    return min(lanes, key=lambda lane: (lane - pointer) % pkg.LANES)


def parallel_allocation(requests, open_banks, pointers, lane_match, bank_match):
    """Heads first; second words offered in the same cycle to banks that no
    head asks, from lanes whose head does not ask an open bank alone. A lane
    offered both keeps its head."""
    head_askers = [[] for _ in range(pkg.BANKS)]
    for lane, wanted in enumerate(requests):
        if wanted and open_banks[wanted[0][1]]:
            head_askers[wanted[0][1]].append(lane)
    second_askers = [[] for _ in range(pkg.BANKS)]
    for lane, wanted in enumerate(requests):
        if len(wanted) < 2:
            continue
        head_bank, bank = wanted[0][1], wanted[1][1]
        sure = open_banks[head_bank] and head_askers[head_bank] == [lane]
        if not sure and open_banks[bank] and not head_askers[bank]:
            second_askers[bank].append(lane)
    offers = []
    for bank in range(pkg.BANKS):
        if head_askers[bank]:
            lane = round_robin(head_askers[bank], pointers[bank])
            lane_match[lane] = 0
            bank_match[bank] = True
        elif second_askers[bank]:
            offers.append((bank, round_robin(second_askers[bank], pointers[bank])))
    for bank in range(pkg.BANKS):
        if head_askers[bank]:
            pointers[bank] = (round_robin(head_askers[bank], pointers[bank]) + 1) % pkg.LANES
    for bank, lane in offers:
        if lane_match[lane] is None:
            lane_match[lane] = 1
            bank_match[bank] = True
            pointers[bank] = (lane + 1) % pkg.LANES


def simulate(window, iterations, credits, bubble_rate, queue_bubbles, cycles, warmup, seed):
    rng = random.Random(seed)
    numerator, denominator = WORDS_PER_CYCLE
    fifos = [deque() for _ in range(pkg.LANES)]
    windows = [[] for _ in range(pkg.LANES)]
    phases = [rng.randrange(denominator) for _ in range(pkg.LANES)]
    pointers = [0] * pkg.BANKS
    available = [credits] * pkg.BANKS
    queues = [deque() for _ in range(pkg.BANKS)]
    returns = [deque() for _ in range(pkg.BANKS)]
    granted = 0

    for cycle in range(warmup + cycles):
        bubbles = [rng.random() < bubble_rate for _ in range(pkg.BANKS)]

        # credit returns
        open_banks = [True] * pkg.BANKS
        if credits:
            for bank in range(pkg.BANKS):
                while returns[bank] and returns[bank][0] <= cycle:
                    returns[bank].popleft()
                    available[bank] += 1
                open_banks[bank] = available[bank] > 0

        # a bubble either refuses the grant or stalls the bank queue exit
        if not queue_bubbles:
            open_banks = [ready and not bubble for ready, bubble in zip(open_banks, bubbles)]

        # requests: the second word only to another bank than the head
        requests = []
        for entries in windows:
            wanted = [(0, entries[0])] if entries else []
            if len(entries) > 1 and entries[1] != entries[0]:
                wanted.append((1, entries[1]))
            requests.append(wanted)

        # separable allocation, round robin per bank
        lane_match = [None] * pkg.LANES
        bank_match = [False] * pkg.BANKS
        if iterations == PARALLEL:
            parallel_allocation(requests, open_banks, pointers, lane_match, bank_match)
        for _ in range(iterations if iterations != PARALLEL else 0):
            requesters = [[] for _ in range(pkg.BANKS)]
            for lane, wanted in enumerate(requests):
                if lane_match[lane] is None:
                    for _, bank in wanted:
                        if open_banks[bank] and not bank_match[bank]:
                            requesters[bank].append(lane)
            offers = {}
            for bank, lanes in enumerate(requesters):
                if lanes:
                    lane = min(lanes, key=lambda lane: (lane - pointers[bank]) % pkg.LANES)
                    offers.setdefault(lane, []).append(bank)
            for lane, banks in offers.items():
                position, bank = min(request for request in requests[lane] if request[1] in banks)
                lane_match[lane] = position
                bank_match[bank] = True
                pointers[bank] = (lane + 1) % pkg.LANES

        # grants
        for lane, position in enumerate(lane_match):
            if position is None:
                continue
            bank = windows[lane].pop(position)
            if cycle >= warmup:
                granted += 1
            if credits:
                available[bank] -= 1
                round_trip, back = (SOUTH_ROUND_TRIP, SOUTH_RETURN) if southern(bank) else (NORTH_ROUND_TRIP, NORTH_RETURN)
                queues[bank].append(cycle + round_trip - back)

        # bank queue exits
        if credits:
            for bank in range(pkg.BANKS):
                if not (queue_bubbles and bubbles[bank]) and queues[bank] and queues[bank][0] <= cycle:
                    queues[bank].popleft()
                    back = SOUTH_RETURN if southern(bank) else NORTH_RETURN
                    returns[bank].append(cycle + back)

        # window refill and lane arrivals
        for lane in range(pkg.LANES):
            if len(windows[lane]) < window and fifos[lane]:
                windows[lane].append(fifos[lane].popleft())
            phases[lane] += numerator
            if phases[lane] >= denominator:
                phases[lane] -= denominator
                if len(fifos[lane]) < pkg.LANE_FIFO_DEPTH:
                    fifos[lane].append(rng.randrange(pkg.BANKS))

    return granted / cycles


# lane model, in core cycles with clk_tdc at 100/120 of the core rate
TDC_STEP, CORE_STEP = WORDS_PER_CYCLE
LANE_WORDS_PER_CORE_CYCLE = TDC_STEP / CORE_STEP
CREDIT_RETURN = 4
FRAME_WORDS = 2050
PASS_CYCLES = 810
PASS_SHARE = 9
# pass bank access: slot evaluation, then 256 reads a bank, spread so that an
# unloaded pass lasts 810 cycles, and the end of the pass after the last read
PASS_EVAL = 131
PASS_READS = 256
PASS_TAIL = 10
SWEEP_CYCLES = PASS_CYCLES - PASS_EVAL - PASS_TAIL
PASS_RULES = ("free", "ninth")
SUBFRAME_CYCLES = 2733
MARKER_RULES = ("parity", "queues")
GRANT_RULES = ("held", "immediate")
# marker exit to filter start: stages A, R, I, W and the retired flag
RETIRE_CYCLES = 5
# pass end to the open limit: result port, capture, staging, done, two compare stages, limit, open limit
DONE_TO_OPEN = 9
# open limit to the first word that leaves: open flag, registered request
OPEN_TO_LEAVE = 2
HOLD_MARGIN = 100
CORE_NS = 1000 / 120
TDC_NS = 10.0

# model word: sub-frame from bit 4 up, end marker at bit 3, bank in bits 2 to 0
MARKER = 8


@dataclass(frozen=True)
class Structure:
    name: str
    fifo_depth: int
    entries: int
    markers: str = "parity"
    # lanes whose FIFO holds at least this many words, as the core side
    # counts them, are granted first; 0 grants every lane in turn
    urgent: int = 0
    # A held grant pops the lane's queue and loads the bank register in the
    # cycle after the grant, as built. The window structures always grant at once.
    grant: str = "held"

    @property
    def kind(self):
        return {"A": "pair", "B": "deep", "C": "queues"}[self.name]

    def label(self):
        if self.name == "C":
            rule = "" if self.markers == "parity" else ", queued markers"
            if self.urgent:
                rule += f", urgent from {self.urgent}"
            if self.grant != "held":
                rule += f", {self.grant} grant"
            return f"C, queues of {self.entries}, FIFO {self.fifo_depth}{rule}"
        return f"{self.name}, window of {self.entries}, FIFO {self.fifo_depth}"

    def options(self):
        return (f"--structure {self.name} --fifo {self.fifo_depth} --entries {self.entries} --markers {self.markers}"
                f" --urgent {self.urgent} --grant {self.grant}")


QUEUE_SIZES = ((8, 2), (8, 3), (8, 4), (16, 2), (16, 3), (16, 4), (32, 2), (32, 3))

STRUCTURES = (
    Structure("A", 8, 2),
    Structure("A", 16, 2),
    Structure("A", 32, 2),
    Structure("B", 8, 4),
    Structure("B", 16, 4),
    Structure("B", 32, 4),
) + tuple(Structure("C", depth, entries, rule) for rule in MARKER_RULES for depth, entries in QUEUE_SIZES)


def lowest_after(asking, pointer):
    upper = asking >> pointer << pointer
    if upper:
        asking = upper
    return (asking & -asking).bit_length() - 1


def simulate_lanes(structure, rate=0.75, paced=False, aligned=False, saturated=False, words=10_000_000, cycles=None,
                   seed=1, stop_at_loss=False, warmup=20_000, hold=None, counted_frames=None, frame_words=FRAME_WORDS,
                   subframe_cycles=None, pass_rule="free", trace=None, end_spread=0):
    rng = random.Random(seed)
    draw = rng.random
    bits = rng.getrandbits
    kind = structure.kind
    depth = structure.fifo_depth
    entries = structure.entries
    lanes = range(pkg.LANES)
    banks = range(pkg.BANKS)
    all_banks = (1 << pkg.BANKS) - 1

    # lane traffic
    if counted_frames is None:
        counted_frames = saturated
    frame_cycles = 0 if counted_frames else subframe_cycles or round(frame_words / rate)
    if end_spread < 0 or end_spread and not frame_cycles:
        raise ValueError("the end spread must not be negative and needs timed sub-frames")
    # lane L ends its sub-frames round(end_spread * L / 7) clk_tdc cycles after lane 0
    end_offsets = [round(end_spread * lane / (pkg.LANES - 1)) for lane in lanes]
    tdc_cycle = 0
    # paced lanes start an eighth of a word apart unless aligned
    pace = [0 if aligned else lane * 1000 // pkg.LANES for lane in lanes]
    pace_step = round(rate * 1000)
    hits_left = [frame_words - 1] * pkg.LANES
    marker_due = [0] * pkg.LANES
    frame = [0] * pkg.LANES
    offered = 0
    lost = 0
    first_loss = None

    # lane port and FIFO
    ready = [1] * pkg.LANES
    written = [0] * pkg.LANES
    input_word = [0] * pkg.LANES
    write_pointer = [0] * pkg.LANES
    read_sync = [0] * pkg.LANES
    read_seen = [0] * pkg.LANES
    write_sync = [0] * pkg.LANES
    write_seen = [0] * pkg.LANES
    read_pointer = [0] * pkg.LANES
    store = [[0] * depth for _ in lanes]
    phase = rng.randrange(CORE_STEP)

    # lane buffering
    head_valid = [0] * pkg.LANES
    head = [0] * pkg.LANES
    second_valid = [0] * pkg.LANES
    second = [0] * pkg.LANES
    window = [[] for _ in lanes]
    lane_frame = [0] * pkg.LANES
    queues = [[deque() for _ in banks] for _ in lanes]
    hit_heads = [0] * pkg.BANKS
    marker_heads = 0
    parity_rule = kind == "queues" and structure.markers == "parity"
    queued = [[0, 0] for _ in lanes]
    hit_block = False
    done_registered = False
    urgent_level = structure.urgent
    if urgent_level and kind != "queues":
        raise ValueError("urgent lanes are modelled for the queue structure only")
    urgent = 0
    if structure.grant not in GRANT_RULES:
        raise ValueError(f"unknown grant rule {structure.grant}")
    grant_held = kind == "queues" and structure.grant == "held"
    held_grants = [-1] * pkg.BANKS

    # allocation, credits and bank queues
    pointer = [0] * pkg.BANKS
    available = [pkg.BANK_CREDITS] * pkg.BANKS
    returns = [0] * 16
    bank_queue = [deque() for _ in banks]
    # a held grant reaches the bank register one cycle later, and its credit is still taken at the grant
    to_queue = [(SOUTH_ROUND_TRIP if southern(bank) else NORTH_ROUND_TRIP) - CREDIT_RETURN + grant_held
                for bank in banks]
    marker_frame = 0
    granted = 0

    # passes and barrier
    quads = range(pkg.QUADS)
    exits = [dict() for _ in quads]
    pass_start = [dict() for _ in quads]
    retired = [deque() for _ in quads]
    passes = [None] * pkg.QUADS
    starve = [0] * pkg.BANKS
    free_cycles = pass_rule == "free"
    done = [-1] * pkg.QUADS
    opened = []
    open_limit = 1
    hold_frame, hold_cycles = hold if hold else (None, 0)
    hold_release = None
    first_accept = None
    accept_offset = None
    held_peak = 0
    hold_lost = 0

    def held_words(lane):
        count = 1 if written[lane] and input_word[lane] >> 4 == hold_frame else 0
        for position in range(read_pointer[lane], write_pointer[lane]):
            count += store[lane][position % depth] >> 4 == hold_frame
        if kind == "pair":
            count += head_valid[lane] and head[lane] >> 4 == hold_frame
            count += second_valid[lane] and second[lane] >> 4 == hold_frame
        elif kind == "deep":
            count += sum(word >> 4 == hold_frame for word in window[lane])
        else:
            count += head_valid[lane] and head[lane] >> 4 == hold_frame
            count += sum(word >> 4 == hold_frame for queue in queues[lane] for word in queue)
        return count

    cycle = 0
    while True:
        if cycles is None:
            if offered >= words:
                break
        elif cycle >= cycles:
            break
        if stop_at_loss and lost:
            break
        if hold_release is not None and cycle >= hold_release + HOLD_MARGIN:
            break

        # clk_tdc edge within this core cycle
        phase += TDC_STEP
        if phase >= CORE_STEP:
            phase -= CORE_STEP
            tdc_cycle += 1
            if frame_cycles:
                for lane in lanes:
                    local_cycle = tdc_cycle - end_offsets[lane]
                    if local_cycle > 0 and local_cycle % frame_cycles == 0:
                        marker_due[lane] = 1
            for lane in lanes:
                if saturated:
                    offer = True
                elif paced:
                    pace[lane] += pace_step
                    offer = pace[lane] >= 1000
                    if offer:
                        pace[lane] -= 1000
                else:
                    offer = draw() < rate
                if marker_due[lane]:
                    offer = True
                accept = 0
                if offer:
                    if marker_due[lane] or (counted_frames and not hits_left[lane]):
                        word = frame[lane] << 4 | MARKER
                    else:
                        word = frame[lane] << 4 | bits(3)
                    if not saturated:
                        offered += 1
                    if ready[lane]:
                        accept = 1
                        if word & MARKER:
                            marker_due[lane] = 0
                            hits_left[lane] = frame_words - 1
                            frame[lane] += 1
                        else:
                            hits_left[lane] -= 1
                        if first_accept is None and hold_frame is not None and word >> 4 == hold_frame:
                            first_accept = cycle
                            accept_offset = (TDC_STEP - phase) / TDC_STEP
                            hold_release = cycle + hold_cycles + OPEN_TO_LEAVE
                    elif not saturated:
                        lost += 1
                        if first_loss is None:
                            first_loss = cycle
                        if hold_release is not None and cycle < hold_release + HOLD_MARGIN and word >> 4 == hold_frame:
                            hold_lost += 1
                        # a lost end marker is offered again at the next edge, in place of the
                        # inference at the window, so that the sub-frames stay in step
                        if word & MARKER:
                            marker_due[lane] = 1
                        else:
                            hits_left[lane] -= 1
                committed = write_pointer[lane] - read_seen[lane] + written[lane] + accept
                if written[lane]:
                    store[lane][write_pointer[lane] % depth] = input_word[lane]
                    write_pointer[lane] += 1
                written[lane] = accept
                if accept:
                    input_word[lane] = word
                read_seen[lane] = read_sync[lane]
                read_sync[lane] = read_pointer[lane]
                ready[lane] = 1 if committed < depth else 0

        # barrier
        while opened and opened[0][0] <= cycle:
            _, quad, number = heapq.heappop(opened)
            done[quad] = number
            open_limit = min(done) + 2
        limit = open_limit
        if hold_frame is not None and (hold_release is None or cycle < hold_release):
            limit = min(limit, hold_frame - 1)
            if first_accept is not None:
                held_peak = max(held_peak, max(held_words(lane) for lane in lanes))

        # credit returns
        returning = returns[cycle & 15]
        if returning:
            returns[cycle & 15] = 0
            for bank in banks:
                if returning >> bank & 1:
                    available[bank] += 1
        credit_mask = 0
        for bank in banks:
            if available[bank]:
                credit_mask |= 1 << bank
        counting = cycle >= warmup

        # hits wait while the end marker is pending
        if kind != "queues":
            pending = True
            for lane in lanes:
                if lane_frame[lane] <= marker_frame:
                    pending = False
                    break
            bank_open = 0 if pending else credit_mask
            limit = min(limit, marker_frame + 1)

        if kind == "pair":
            # requests
            head_ask = [0] * pkg.BANKS
            head_bank = [-1] * pkg.LANES
            second_bank = [-1] * pkg.LANES
            consume = 0
            for lane in lanes:
                if not head_valid[lane]:
                    continue
                word = head[lane]
                if word >> 4 > limit:
                    continue
                if word & MARKER:
                    consume |= 1 << lane
                    continue
                bank = word & 7
                head_bank[lane] = bank
                if bank_open >> bank & 1:
                    head_ask[bank] |= 1 << lane
                if second_valid[lane]:
                    other = second[lane]
                    if not other & MARKER and other >> 4 == word >> 4 and other & 7 != bank:
                        second_bank[lane] = other & 7

            # second words only to banks that no head asks, from lanes not sure of their head
            second_ask = [0] * pkg.BANKS
            for lane in lanes:
                bank = second_bank[lane]
                if bank < 0 or not bank_open >> bank & 1 or head_ask[bank]:
                    continue
                mine = head_bank[lane]
                if bank_open >> mine & 1 and head_ask[mine] == 1 << lane:
                    continue
                second_ask[bank] |= 1 << lane

            # both iterations side by side
            head_grant = 0
            for bank in banks:
                if head_ask[bank]:
                    lane = lowest_after(head_ask[bank], pointer[bank])
                    head_grant |= 1 << lane
                    pointer[bank] = lane + 1
            second_grant = 0
            for bank in banks:
                if second_ask[bank]:
                    lane = lowest_after(second_ask[bank], pointer[bank])
                    if not head_grant >> lane & 1:
                        second_grant |= 1 << lane
                        pointer[bank] = lane + 1

            # grants and window refill
            for lane in lanes:
                leaves = (head_grant | consume) >> lane & 1
                second_leaves = second_grant >> lane & 1
                if head_grant >> lane & 1:
                    bank = head_bank[lane]
                elif second_leaves:
                    bank = second_bank[lane]
                else:
                    bank = -1
                if bank >= 0:
                    available[bank] -= 1
                    bank_queue[bank].append((cycle + to_queue[bank], 0))
                    granted += counting
                if consume >> lane & 1:
                    lane_frame[lane] += 1

                fifo_valid = read_pointer[lane] != write_seen[lane]
                if head_valid[lane]:
                    take = leaves and not second_valid[lane]
                    refill = (leaves or second_leaves) if second_valid[lane] else not leaves
                else:
                    take = True
                    refill = False
                word = 0
                if fifo_valid and (take or refill):
                    word = store[lane][read_pointer[lane] % depth]
                    read_pointer[lane] += 1
                if take:
                    head_valid[lane] = 1 if fifo_valid else 0
                    if fifo_valid:
                        head[lane] = word
                elif leaves:
                    head[lane] = second[lane]
                if refill:
                    second_valid[lane] = 1 if fifo_valid else 0
                    if fifo_valid:
                        second[lane] = word

        elif kind == "deep":
            # oldest eligible hit of each lane for each bank
            ask = [0] * pkg.BANKS
            oldest = [None] * pkg.LANES
            consume = 0
            for lane in lanes:
                held = window[lane]
                if not held:
                    continue
                number = held[0] >> 4
                if number > limit:
                    continue
                if held[0] & MARKER:
                    consume |= 1 << lane
                    continue
                positions = {}
                for position, word in enumerate(held):
                    if word & MARKER or word >> 4 != number:
                        break
                    bank = word & 7
                    if bank not in positions:
                        positions[bank] = position
                        if bank_open >> bank & 1:
                            ask[bank] |= 1 << lane
                oldest[lane] = positions

            # one separable iteration, the lane takes its oldest granted word
            offers = [0] * pkg.LANES
            for bank in banks:
                if ask[bank]:
                    offers[lowest_after(ask[bank], pointer[bank])] |= 1 << bank

            for lane in lanes:
                held = window[lane]
                if consume >> lane & 1:
                    held.pop(0)
                    lane_frame[lane] += 1
                elif offers[lane]:
                    positions = oldest[lane]
                    bank = min((bank for bank in positions if offers[lane] >> bank & 1), key=positions.get)
                    held.pop(positions[bank])
                    pointer[bank] = lane + 1
                    available[bank] -= 1
                    bank_queue[bank].append((cycle + to_queue[bank], 0))
                    granted += counting
                if len(held) < entries and read_pointer[lane] != write_seen[lane]:
                    held.append(store[lane][read_pointer[lane] % depth])
                    read_pointer[lane] += 1

        else:
            # urgent lanes, registered from the core side's fill at the start of the cycle
            next_urgent = 0
            if urgent_level:
                for lane in lanes:
                    if write_seen[lane] - read_pointer[lane] >= urgent_level:
                        next_urgent |= 1 << lane

            # sorter heads, against the queue room at the start of the cycle
            # and the pop of a held grant
            gate = min(limit, marker_frame + 1) if parity_rule else limit
            leaving = [-1] * pkg.LANES
            for lane in lanes:
                if not head_valid[lane]:
                    continue
                word = head[lane]
                if word >> 4 > gate:
                    continue
                own = queues[lane]
                if word & MARKER:
                    if parity_rule:
                        leaving[lane] = pkg.BANKS
                        continue
                    for bank in banks:
                        if len(own[bank]) >= entries and held_grants[bank] != lane:
                            break
                    else:
                        leaving[lane] = pkg.BANKS
                elif len(own[word & 7]) < entries or held_grants[word & 7] == lane:
                    leaving[lane] = word & 7

            # end marker, with queued markers once all 64 queue heads hold it, and under
            # the parity rule from the cycle after every lane has passed the end of S
            # with no hit of S left in its queues
            if parity_rule:
                parity = marker_frame & 1
                lanes_done = True
                for lane in lanes:
                    if lane_frame[lane] <= marker_frame or queued[lane][parity]:
                        lanes_done = False
                        break
                # with the held grant the lanes register their done flags, cleared as the marker goes
                pending = done_registered if grant_held else lanes_done
                blocked = hit_block
                marker_go = blocked and credit_mask == all_banks
                hit_block = pending and not marker_go
                done_registered = lanes_done and not marker_go
            else:
                blocked = False
                marker_go = marker_heads == pkg.LANES * pkg.BANKS and credit_mask == all_banks

            granting = [-1] * pkg.BANKS
            if marker_go:
                for bank in banks:
                    available[bank] -= 1
                    bank_queue[bank].append((cycle + to_queue[bank], MARKER | marker_frame << 4))
                if trace is not None:
                    left = sum(word >> 4 == marker_frame for own in queues for queue in own for word in queue)
                    trace.append((cycle, "marker", marker_frame, left))
                marker_frame += 1
                if not parity_rule:
                    marker_heads = 0
                    hit_heads = [0] * pkg.BANKS
                    for lane in lanes:
                        for bank in banks:
                            queue = queues[lane][bank]
                            queue.popleft()
                            if queue:
                                if queue[0] & MARKER:
                                    marker_heads += 1
                                else:
                                    hit_heads[bank] |= 1 << lane
            elif not blocked:
                for bank in banks:
                    asking = hit_heads[bank]
                    held_lane = held_grants[bank]
                    if held_lane >= 0:
                        # the held word is still at the head, so its lane asks with the entry behind it
                        queue = queues[held_lane][bank]
                        if len(queue) < 2 or queue[1] & MARKER:
                            asking &= ~(1 << held_lane)
                    if not asking or not credit_mask >> bank & 1:
                        continue
                    if asking & urgent:
                        asking &= urgent
                    lane = lowest_after(asking, pointer[bank])
                    pointer[bank] = lane + 1
                    available[bank] -= 1
                    bank_queue[bank].append((cycle + to_queue[bank], 0))
                    granted += counting
                    granting[bank] = lane
                    if trace is not None:
                        word = queues[lane][bank][1 if lane == held_lane else 0]
                        trace.append((cycle, "hit", word >> 4, bank))

            # queue pops, after the marker has seen the parities still held
            popping = held_grants if grant_held else granting
            for bank in banks:
                lane = popping[bank]
                if lane < 0:
                    continue
                queue = queues[lane][bank]
                word = queue.popleft()
                queued[lane][word >> 4 & 1] -= 1
                if trace is not None:
                    trace.append((cycle, "pop", word >> 4, bank))
                if not queue:
                    hit_heads[bank] &= ~(1 << lane)
                elif queue[0] & MARKER:
                    hit_heads[bank] &= ~(1 << lane)
                    marker_heads += 1
            if grant_held:
                held_grants = granting

            # queue writes and head refill
            for lane in lanes:
                target = leaving[lane]
                if target >= 0:
                    word = head[lane]
                    own = queues[lane]
                    if target == pkg.BANKS:
                        if not parity_rule:
                            for bank in banks:
                                if not own[bank]:
                                    marker_heads += 1
                                own[bank].append(word)
                        lane_frame[lane] += 1
                    else:
                        if not own[target]:
                            hit_heads[target] |= 1 << lane
                        own[target].append(word)
                        queued[lane][word >> 4 & 1] += 1
                if not head_valid[lane] or target >= 0:
                    if read_pointer[lane] != write_seen[lane]:
                        head[lane] = store[lane][read_pointer[lane] % depth]
                        head_valid[lane] = 1
                        read_pointer[lane] += 1
                    else:
                        head_valid[lane] = 0
            urgent = next_urgent

        # end marker of the window structures, alone in its cycle
        if kind != "queues" and pending and credit_mask == all_banks:
            for bank in banks:
                available[bank] -= 1
                bank_queue[bank].append((cycle + to_queue[bank], MARKER | marker_frame << 4))
            marker_frame += 1

        # pass start and end
        for quad in quads:
            running = passes[quad]
            if running and running[1] is not None and running[1] <= cycle:
                running = passes[quad] = None
            if running is None and retired[quad] and retired[quad][0][1] <= cycle:
                number = retired[quad].popleft()[0]
                pass_start[quad][number] = cycle
                pass_start[quad].pop(number - 4, None)
                end = None if free_cycles else cycle + PASS_CYCLES
                if end is not None:
                    heapq.heappush(opened, (end + DONE_TO_OPEN + OPEN_TO_LEAVE, quad, number))
                passes[quad] = [cycle, end, [0, 0], [-2, -2], number]

        # bank queue exits and pass reads
        for bank in banks:
            queue = bank_queue[bank]
            waiting = queue and queue[0][0] <= cycle
            quad = bank >> 1
            running = passes[quad]
            if running and not free_cycles:
                if waiting and (cycle - running[0]) % PASS_SHARE == PASS_SHARE - 1:
                    continue
            elif running:
                # a read takes a cycle with no hit, or the ninth after eight hits in a row
                side = bank & 1
                reads = running[2]
                last_read = running[3]
                due = running[0] + PASS_EVAL + reads[side] * SWEEP_CYCLES // PASS_READS
                if reads[side] < PASS_READS and cycle >= due and cycle > last_read[side] + 1:
                    hit = waiting and not queue[0][1] & MARKER
                    if hit and starve[bank] < pkg.PASS_STARVE_CYCLES:
                        starve[bank] += 1
                    else:
                        starve[bank] = 0
                        reads[side] += 1
                        last_read[side] = cycle
                        if reads[0] == reads[1] == PASS_READS:
                            end = max(running[0] + PASS_CYCLES, cycle + PASS_TAIL)
                            running[1] = end
                            heapq.heappush(opened, (end + DONE_TO_OPEN + OPEN_TO_LEAVE, quad, running[4]))
                        if hit:
                            continue
                else:
                    starve[bank] = 0
            if not waiting:
                continue
            entry = queue[0][1]
            if entry & MARKER:
                # the previous marker must have been taken by its pass
                number = entry >> 4
                if number and pass_start[quad].get(number - 1, cycle) >= cycle:
                    continue
                exits[quad].setdefault(number, []).append(cycle)
                if len(exits[quad][number]) == 2:
                    del exits[quad][number]
                    retired[quad].append((number, cycle + RETIRE_CYCLES))
            queue.popleft()
            returns[(cycle + CREDIT_RETURN) & 15] |= 1 << bank

        # write pointer synchronizer at the clk_core edge
        for lane in lanes:
            write_seen[lane] = write_sync[lane]
            write_sync[lane] = write_pointer[lane]
        cycle += 1

    hold_ns = None
    if first_accept is not None:
        hold_ns = (hold_cycles - accept_offset) * CORE_NS
    return {
        "cycles": cycle,
        "offered": offered,
        "lost": lost,
        "first_loss": first_loss,
        "rate": granted / max(cycle - warmup, 1),
        "markers": marker_frame,
        "held": held_peak,
        "hold_lost": hold_lost,
        "hold_ns": hold_ns,
    }


def offered_rate(rate):
    return pkg.LANES * rate * LANE_WORDS_PER_CORE_CYCLE


def run_line(structure, result, rate, mode, seed, words):
    first = "-" if result["first_loss"] is None else result["first_loss"]
    return (f"{structure.label():40s} {mode:9s} p {rate:.2f} ({offered_rate(rate):.2f} offered) seed {seed} "
            f"words {result['offered'] if mode != 'saturated' else '-'} lost {result['lost']} "
            f"first loss at cycle {first} delivered {result['rate']:.3f} per core cycle over {result['cycles']} cycles")


# onset: the lowest rate in steps of 0.01 at which a Bernoulli run of the given length loses a word
def loss_onset(structure, words, seed, low=75, high=100, floor=50, log=None, **settings):
    runs = {}

    def loses(percent):
        if percent not in runs:
            result = simulate_lanes(structure, rate=percent / 100, words=words, seed=seed, stop_at_loss=True,
                                    **settings)
            runs[percent] = result["lost"] > 0
            if log:
                log(f"{structure.label():40s} p {percent / 100:.2f} {'loss' if runs[percent] else 'none'}")
        return runs[percent]

    if loses(low):
        # below the bracket: bisect down to the floor
        high, low = low, floor
        if loses(low):
            return None, runs
    elif not loses(high):
        return high + 1, runs
    while high - low > 1:
        middle = (low + high) // 2
        if loses(middle):
            high = middle
        else:
            low = middle
    return high, runs


# flops of lane buffering and allocation, and cells at two per enabled flop plus read multiplexers;
# areas of sg13g2_dfrbpq_1 and sg13g2_mux2_1 in the typical library
FLOP_AREA = 48.99
MUX_AREA = 18.14


def flop_count(structure):
    depth = structure.fifo_depth
    pointer_bits = depth.bit_length()
    port = 1 + pkg.LANE_FIFO_W + 2
    fifo = depth * pkg.LANE_FIFO_W + 8 * pointer_bits
    fifo_read = (depth - 1) * pkg.LANE_FIFO_W
    bank_pointers = pkg.BANKS * pkg.LANES
    if structure.name == "A":
        buffer = 2 * (pkg.LANE_FIFO_W + pkg.BANKS + 1) + 2 + 1
        buffer_read = pkg.BANK_WORD_W
    elif structure.name == "B":
        buffer = structure.entries * (pkg.LANE_FIFO_W + pkg.BANKS + 1) + 2 + pkg.BANKS
        buffer_read = (structure.entries - 1) * pkg.BANK_WORD_W + 2 * structure.entries * pkg.LANE_FIFO_W
    elif structure.markers == "queues":
        entries = structure.entries
        index = (entries - 1).bit_length()
        queue = entries * pkg.BANK_WORD_W + 2 * index + entries.bit_length()
        buffer = pkg.LANE_FIFO_W + 1 + 2 + pkg.BANKS * queue
        buffer_read = pkg.BANKS * (entries - 1) * pkg.BANK_WORD_W
    else:
        # as built: head, valid, one-hot bank, lead, and shifting queues of hits with a valid bit each
        entries = structure.entries
        buffer = pkg.LANE_FIFO_W + 1 + pkg.BANKS + 2 + pkg.BANKS * entries * (pkg.BANK_MARKER_BIT + 1)
        buffer_read = pkg.BANKS * (entries - 1) * pkg.BANK_MARKER_BIT
    flops = pkg.LANES * (port + fifo + buffer) + bank_pointers
    muxes = pkg.LANES * (fifo_read + buffer_read)
    cells = 2 * flops + muxes
    area = flops * (FLOP_AREA + MUX_AREA) + muxes * MUX_AREA
    return flops, cells, area


def hold_sweep(structure, rate, seed, frame=3, longest=80, log=None, **settings):
    words = (frame + 2) * pkg.LANES * FRAME_WORDS
    best = None
    for cycles in range(1, longest + 1):
        result = simulate_lanes(structure, rate=rate, paced=True, words=words, seed=seed, hold=(frame, cycles),
                                **settings)
        if log:
            log(f"{structure.label():40s} hold {cycles:2d} core edges ({result['hold_ns']:.1f} ns) "
                f"lost {result['hold_lost']} held {result['held']}")
        if result["hold_lost"]:
            return best, result
        best = (cycles, result)
    return best, None


def structure_from(arguments):
    entries = arguments.entries or {"A": 2, "B": 4, "C": 2}[arguments.structure]
    return Structure(arguments.structure, arguments.fifo, entries, arguments.markers, arguments.urgent,
                     arguments.grant)


def settings_from(arguments):
    return {"subframe_cycles": arguments.subframe_cycles or None, "pass_rule": arguments.pass_rule}


def table_job(job):
    structure, task, rate, words, seed, saturated_cycles, settings = job
    if task == "saturated":
        return job, simulate_lanes(structure, saturated=True, cycles=saturated_cycles, seed=seed,
                                   pass_rule=settings["pass_rule"])
    if task == "onset":
        lines = []
        onset, runs = loss_onset(structure, words, seed, log=lines.append, **settings)
        return job, {"onset": onset, "lines": lines}
    return job, simulate_lanes(structure, rate=rate, paced=task != "bernoulli", aligned=task == "aligned",
                               words=words, seed=seed, **settings)


def onset_text(onset):
    if onset is None:
        return "below 0.50"
    if onset > 100:
        return "none to 1.00"
    return f"{onset / 100:.2f}"


def run_table(arguments):
    settings = settings_from(arguments)
    structures = [replace(structure, grant=arguments.grant) if structure.kind == "queues" else structure
                  for structure in STRUCTURES
                  if structure.name in arguments.structures and structure.markers in arguments.markers]
    jobs = []
    for structure in structures:
        common = (arguments.words, arguments.seed, arguments.saturated_cycles, settings)
        jobs.append((structure, "onset", None) + common)
        jobs.append((structure, "bernoulli", 0.75) + common)
        jobs.append((structure, "paced", 0.75) + common)
        jobs.append((structure, "aligned", 0.75) + common)
        jobs.append((structure, "saturated", None) + common)
        if structure.name == "C":
            jobs.append((structure, "bernoulli", 0.78) + common)

    results = {}
    with Pool(arguments.workers) as pool:
        for job, result in pool.imap_unordered(table_job, jobs):
            structure, task, rate = job[:3]
            results[structure, task, rate] = result
            if task == "onset":
                print("\n".join(result["lines"]), flush=True)
            elif task == "saturated":
                print(run_line(structure, result, 1.0, task, arguments.seed, None), flush=True)
            else:
                print(run_line(structure, result, rate, task, arguments.seed, arguments.words), flush=True)

    print()
    print(f"{'structure':40s} {'saturated':>9s} {'lost 0.75':>9s} {'paced':>6s} {'aligned':>7s} {'onset':>12s} "
          f"{'flops':>6s} {'cells':>6s} {'at 0.75':>7s} {'at 0.78':>7s}")
    for structure in structures:
        flops, cells, _ = flop_count(structure)
        at_78 = results.get((structure, "bernoulli", 0.78))
        print(f"{structure.label():40s} {results[structure, 'saturated', None]['rate']:9.3f} "
              f"{results[structure, 'bernoulli', 0.75]['lost']:9d} {results[structure, 'paced', 0.75]['lost']:6d} "
              f"{results[structure, 'aligned', 0.75]['lost']:7d} "
              f"{onset_text(results[structure, 'onset', None]['onset']):>12s} {flops:6d} {cells:6d} "
              f"{results[structure, 'bernoulli', 0.75]['rate']:7.3f} "
              f"{at_78['rate'] if at_78 else float('nan'):7.3f}")
    return 0


def run_legacy(arguments):
    numerator, denominator = WORDS_PER_CYCLE
    percent = f"{arguments.bubbles * 100:.0f}%"
    print("Throughput model, events per core cycle (model figures, not measured on the design)")
    print(f"{pkg.LANES} saturated lanes at {numerator}/{denominator} words per core cycle, uniform banks, "
          f"{pkg.LANE_FIFO_DEPTH}-deep lane FIFOs, {arguments.cycles} cycles after {arguments.warmup}, seed {arguments.seed}.")
    print(f"Credit round trip {SOUTH_ROUND_TRIP} cycles for southern banks and {NORTH_ROUND_TRIP} for northern, "
          "credits 'none' leaves out the credit loop and the bank queue.")
    print(f"Bank bubbles in {percent} of cycles either refuse the grant to the bank or stall its queue exit.")
    print()
    print(f"{'scheme':28s} {'credits':>7s} {'no bubbles':>11s} {'at grant':>9s} {'at queue':>9s}")
    for name, window, iterations in SCHEMES:
        for credits in (None, 4, 6, pkg.BANK_CREDITS):
            def rate(bubbles, queue_bubbles):
                return simulate(window, iterations, credits, bubbles, queue_bubbles,
                                arguments.cycles, arguments.warmup, arguments.seed)

            queue = f"{rate(arguments.bubbles, True):9.2f}" if credits else f"{'-':>9s}"
            print(f"{name:28s} {credits or 'none':>7} {rate(0.0, False):11.2f} {rate(arguments.bubbles, False):9.2f} {queue}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="queueing model of lane windows, allocator and bank credits")
    parser.add_argument("--cycles", type=int, default=30000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bubbles", type=float, default=0.1)
    commands = parser.add_subparsers(dest="command")

    def lane_options(command):
        command.add_argument("--structure", choices="ABC", default="A")
        command.add_argument("--fifo", type=int, default=pkg.LANE_FIFO_DEPTH)
        command.add_argument("--entries", type=int, default=0)
        command.add_argument("--markers", choices=MARKER_RULES, default="parity")
        command.add_argument("--urgent", type=int, default=0,
                             help="FIFO fill from which a lane is granted first (queue structure; 0: none)")
        grant_option(command)
        command.add_argument("--seed", type=int, default=1)
        model_options(command)

    def grant_option(command):
        command.add_argument("--grant", choices=GRANT_RULES, default="held",
                             help="queue pop and bank register in the cycle after the grant, or in its own cycle")

    # sub-frames of the RTL run unless 0, which takes 2,050 words a lane at the given rate
    def model_options(command):
        command.add_argument("--subframe-cycles", type=int, default=SUBFRAME_CYCLES)
        command.add_argument("--pass-rule", choices=PASS_RULES, default="free")

    run = commands.add_parser("run", help="one run of the lane model")
    lane_options(run)
    run.add_argument("--rate", type=float, default=0.75)
    run.add_argument("--paced", action="store_true")
    run.add_argument("--aligned", action="store_true")
    run.add_argument("--saturated", action="store_true")
    run.add_argument("--counted-frames", action="store_true")
    run.add_argument("--end-spread", type=int, default=0)
    run.add_argument("--words", type=int, default=10_000_000)
    run.add_argument("--cycles", type=int, default=None)

    onset = commands.add_parser("onset", help="lowest Bernoulli rate with a lost word")
    lane_options(onset)
    onset.add_argument("--words", type=int, default=10_000_000)

    hold = commands.add_parser("hold", help="longest barrier hold with no lost word, paced lanes")
    lane_options(hold)
    hold.add_argument("--rate", type=float, default=0.75)
    hold.add_argument("--frame", type=int, default=3)

    table = commands.add_parser("table", help="every structure")
    table.add_argument("--words", type=int, default=10_000_000)
    table.add_argument("--saturated-cycles", type=int, default=1_000_000)
    table.add_argument("--seed", type=int, default=1)
    table.add_argument("--workers", type=int, default=5)
    table.add_argument("--structures", default="ABC")
    table.add_argument("--markers", nargs="+", choices=MARKER_RULES, default=list(MARKER_RULES))
    grant_option(table)
    model_options(table)

    arguments = parser.parse_args(argv)
    if arguments.command is None:
        return run_legacy(arguments)

    if arguments.command == "table":
        return run_table(arguments)

    structure = structure_from(arguments)
    settings = settings_from(arguments)
    if arguments.command == "run":
        mode = "saturated" if arguments.saturated else "aligned" if arguments.aligned else "paced" if arguments.paced else "bernoulli"
        cycles = arguments.cycles
        if arguments.saturated and cycles is None:
            cycles = 1_000_000
        result = simulate_lanes(structure, rate=1.0 if arguments.saturated else arguments.rate,
                                paced=arguments.paced or arguments.aligned, aligned=arguments.aligned,
                                saturated=arguments.saturated, words=arguments.words,
                                cycles=cycles, seed=arguments.seed,
                                counted_frames=arguments.counted_frames or arguments.saturated,
                                end_spread=arguments.end_spread, **settings)
        line = run_line(structure, result, 1.0 if arguments.saturated else arguments.rate, mode,
                        arguments.seed, arguments.words)
        if arguments.end_spread:
            line += f" end spread {arguments.end_spread} clk_tdc cycles"
        print(line)
        return 0

    if arguments.command == "onset":
        onset, _ = loss_onset(structure, arguments.words, arguments.seed, log=print, **settings)
        print(f"{structure.label():40s} loss onset {onset_text(onset)} over {arguments.words} words, seed {arguments.seed}")
        return 0

    best, failed = hold_sweep(structure, arguments.rate, arguments.seed, frame=arguments.frame, log=print,
                              **settings)
    if best:
        cycles, result = best
        print(f"{structure.label():40s} longest hold with no loss {cycles} core edges ({result['hold_ns']:.1f} ns), "
              f"at most {result['held']} words of the held sub-frame in a lane")
    if failed:
        print(f"{structure.label():40s} first loss with a lane holding {failed['held']} words of the held sub-frame")
    return 0


if __name__ == "__main__":
    sys.exit(main())
