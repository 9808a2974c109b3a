#!/usr/bin/env python3

import argparse
import collections
import concurrent.futures
import pathlib
import sys
import time

import numpy as np

STATIONS = 32
SAMPLES = 64
WORD_PAIRS = 32
BANKS = 8
LANES = 4
BEATS = 256
LIST_ENTRIES = 256
BANK_PIPELINE = 5
FIELD_BITS = 24
FILL_LIMIT = 2360

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


# SAMPLES AND WORDS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample_bits(real, imag):
    return ((imag & 0xFF) << 8) | (real & 0xFF)


def buffer_word(real, imag, station, pair):
    low = sample_bits(int(real[station, 2 * pair]), int(imag[station, 2 * pair]))
    high = sample_bits(int(real[station, 2 * pair + 1]), int(imag[station, 2 * pair + 1]))
    return (high << 16) | low


def word_samples(word):
    return [(signed(word >> shift, 8), signed(word >> (shift + 8), 8)) for shift in (0, 16)]


# BANK MAPPING

def bank_of(station, pair):
    return (station + pair) % BANKS


def word_address(half, station, pair):
    return (half << 7) | ((station >> 3) << 5) | pair


def same_bank(station_a, station_b):
    return station_a % BANKS == station_b % BANKS


# INGEST BEATS

def pack_beats(real, imag):
    beats = []
    for beat in range(BEATS):
        pair, group = divmod(beat, 8)
        data = 0
        for j in range(4):
            data |= buffer_word(real, imag, 4 * group + j, pair) << (32 * j)
        beats.append(data)
    return beats


def unpack_beats(beats):
    real = np.zeros((STATIONS, SAMPLES), dtype=np.int64)
    imag = np.zeros((STATIONS, SAMPLES), dtype=np.int64)
    for beat, data in enumerate(beats):
        pair, group = divmod(beat, 8)
        for j in range(4):
            word = (data >> (32 * j)) & 0xFFFFFFFF
            for offset, (re, im) in enumerate(word_samples(word)):
                real[4 * group + j, 2 * pair + offset] = re
                imag[4 * group + j, 2 * pair + offset] = im
    return real, imag


def beat_writes(beat, data, half):
    """Bank writes of one ingest beat as (bank, address, word)."""
    pair, group = divmod(beat, 8)
    writes = []
    for j in range(4):
        station = 4 * group + j
        writes.append((bank_of(station, pair), word_address(half, station, pair), (data >> (32 * j)) & 0xFFFFFFFF))
    return writes


# LIST ENTRIES

def make_entry(station_a, station_b, flags=0):
    return ((flags & 0x3F) << 10) | ((station_b & 0x1F) << 5) | (station_a & 0x1F)


def entry_stations(entry):
    return entry & 0x1F, (entry >> 5) & 0x1F


def balanced_list():
    """Station i with i+1 to i+8 mod 32, sorted by (A, B): 256 baselines, 32 of them same-bank."""
    pairs = sorted((a, (a + step) % STATIONS) for a in range(STATIONS) for step in range(1, 9))
    return [make_entry(a, b) for a, b in pairs]


# VISIBILITIES

def visibility(real, imag, station_a, station_b):
    ra, ia = real[station_a], imag[station_a]
    rb, ib = real[station_b], imag[station_b]
    return int(np.sum(ra * rb + ia * ib)), int(np.sum(ia * rb - ra * ib))


def visibility_field(real_sum, imag_sum):
    mask = (1 << FIELD_BITS) - 1
    return ((imag_sum & mask) << FIELD_BITS) | (real_sum & mask)


def visibility_word(fill, index, real_sum, imag_sum):
    return ((fill & 0xFF) << 56) | ((index & 0xFF) << 48) | visibility_field(real_sum, imag_sum)


def correlate(beats, entries, length, fill):
    real, imag = unpack_beats(beats)
    words = []
    for index in range(length):
        station_a, station_b = entry_stations(entries[index])
        words.append(visibility_word(fill, index, *visibility(real, imag, station_a, station_b)))
    return words


# HEX FILES

def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def write_hex(path, values, digits):
    pathlib.Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


def load_case(folder):
    folder = pathlib.Path(folder)
    fills = int((folder / "fills.txt").read_text())
    entries = read_hex(folder / "list.hex")
    beats = read_hex(folder / "samples.hex")
    expect = read_hex(folder / "expect.hex")
    if len(entries) != LIST_ENTRIES or len(beats) != fills * BEATS or len(expect) != fills * LIST_ENTRIES:
        raise ValueError(f"{folder}: file lengths do not match {fills} fills")
    return entries, [beats[f * BEATS:(f + 1) * BEATS] for f in range(fills)], expect


# CYCLE MODEL

class Slot:
    __slots__ = ("fill", "sequence", "index", "station_a", "station_b", "half",
                 "active_from", "offered", "accumulated", "real", "imag", "pairs_seen")

    def __init__(self, fill, sequence, index, station_a, station_b, half, active_from):
        self.fill = fill
        self.sequence = sequence
        self.index = index
        self.station_a = station_a
        self.station_b = station_b
        self.half = half
        self.active_from = active_from
        self.offered = 0
        self.accumulated = 0
        self.real = 0
        self.imag = 0
        self.pairs_seen = 0


class PairEntry:
    __slots__ = ("slot", "pair", "reserved", "missing", "word_a", "word_b")

    def __init__(self, slot, pair, reserved, missing):
        self.slot = slot
        self.pair = pair
        self.reserved = reserved
        self.missing = missing
        self.word_a = None
        self.word_b = None


class FillState:
    __slots__ = ("length", "half", "sequence", "reads", "captured", "emitted", "handed")

    def __init__(self, length, half, sequence, reads):
        self.length = length
        self.half = half
        self.sequence = sequence
        self.reads = reads
        self.captured = 0
        self.emitted = 0
        self.handed = 0


class CycleResult:
    def __init__(self):
        self.words = []                     # (cycle, word, last)
        self.last_beat_cycles = []
        self.tlast_cycles = []
        self.max_queue = 0
        self.max_entries = 0
        self.hold_cycles = []
        self.refusals = 0
        self.idle = collections.Counter()   # generator cycles without an offer, by cause

    @property
    def first_fill(self):
        return self.tlast_cycles[0] - self.last_beat_cycles[0]

    @property
    def intervals(self):
        return [b - a for a, b in zip(self.tlast_cycles, self.tlast_cycles[1:])]

    @property
    def fill_cycles(self):
        return max([self.first_fill] + self.intervals)


def simulate(entries, length, fills, slots=16, queue_depth=None, pair_entries=12, inserts_per_queue=3,
             fetch_latency=2, ingest_latency=3, stall_limit=5000):
    """Run every fill of `fills` (lists of 256 beats) through the block with RUN set and m_axis_tready high."""
    if slots % LANES or slots < LANES:
        raise ValueError("slots must be a multiple of 4")
    queue_depth = slots if queue_depth is None else queue_depth
    lengths = [length] * len(fills) if isinstance(length, int) else list(length)
    result = CycleResult()

    banks = [[0] * 256 for _ in range(BANKS)]
    half_state = ["free", "free"]
    half_ready_at = [None, None]

    # ingest
    ingest_fill = 0
    ingest_beat = 0
    write_half = 0

    # fill sequencing and fetch
    read_half = 0
    next_fill = 0
    fill_states = []
    fetch_fill = None
    fetch_next_at = 0
    handed_all = True

    slot_table = [None] * slots
    lane_slots = [list(range(lane, slots, LANES)) for lane in range(LANES)]
    lane_turn = [0] * LANES
    offer = [None] * LANES                  # (slot, pair, entry index, reads)
    pairing = [[None] * pair_entries for _ in range(LANES)]
    take_turn = [0] * LANES
    queues = [collections.deque() for _ in range(BANKS)]
    resolver_start = 0
    refused_reads = [0] * BANKS

    completed = []
    dump_order = collections.deque()

    arrivals = collections.defaultdict(list)
    accumulates = collections.defaultdict(list)
    releases = collections.defaultdict(list)

    cycle = 0
    last_progress = 0
    while True:
        if len(result.tlast_cycles) == sum(1 for n in lengths if n) and ingest_fill == len(fills) \
                and next_fill == len(fills):
            break
        if cycle - last_progress > stall_limit:
            raise RuntimeError(f"no progress for {stall_limit} cycles at cycle {cycle}")

        # EVENTS DUE THIS CYCLE
        for half in (0, 1):
            if half_ready_at[half] == cycle:
                half_state[half] = "full"
        for half in releases.pop(cycle, ()):
            half_state[half] = "free"
        for lane, index, role, word in arrivals.pop(cycle, ()):
            entry = pairing[lane][index]
            if role != "B":
                entry.word_a = word
            if role != "A":
                entry.word_b = word
            entry.missing -= 1
        for slot_index, real, imag in accumulates.pop(cycle, ()):
            slot = slot_table[slot_index]
            slot.real += real
            slot.imag += imag
            slot.accumulated += 1
            if slot.accumulated == WORD_PAIRS:
                completed.append(slot_index)
            last_progress = cycle

        freed_slots = []
        freed_entries = []
        queued = [[] for _ in range(BANKS)]

        # INGEST
        if ingest_fill < len(fills) and half_state[write_half] == "free":
            data = fills[ingest_fill][ingest_beat]
            for bank, address, word in beat_writes(ingest_beat, data, write_half):
                banks[bank][address] = word
            ingest_beat += 1
            if ingest_beat == BEATS:
                half_state[write_half] = "writing"
                half_ready_at[write_half] = cycle + ingest_latency
                result.last_beat_cycles.append(cycle)
                write_half ^= 1
                ingest_fill += 1
                ingest_beat = 0
            last_progress = cycle

        # FILL START
        if next_fill < len(fills) and handed_all and half_state[read_half] == "full":
            fill_length = lengths[next_fill]
            reads = 0
            for index in range(fill_length):
                station_a, station_b = entry_stations(entries[index])
                reads += WORD_PAIRS if station_a == station_b else 2 * WORD_PAIRS
            state = FillState(fill_length, read_half, next_fill % 256, reads)
            fill_states.append(state)
            half_state[read_half] = "busy"
            if fill_length == 0:
                releases[cycle + 1].append(read_half)
            else:
                dump_order.append(next_fill)
                fetch_fill = next_fill
                fetch_next_at = cycle + fetch_latency
                handed_all = False
            read_half ^= 1
            next_fill += 1
            last_progress = cycle

        # FETCH TO SLOT
        if not handed_all and cycle >= fetch_next_at:
            state = fill_states[fetch_fill]
            free = [s for s in range(slots) if slot_table[s] is None]
            if free:
                index = state.handed
                station_a, station_b = entry_stations(entries[index])
                slot_table[free[0]] = Slot(fetch_fill, state.sequence, index, station_a, station_b,
                                           state.half, cycle + 1)
                state.handed += 1
                fetch_next_at = cycle + 1
                handed_all = state.handed == state.length
                last_progress = cycle

        # DUMP
        if dump_order:
            dump_fill = dump_order[0]
            for position, slot_index in enumerate(completed):
                slot = slot_table[slot_index]
                if slot.fill == dump_fill:
                    del completed[position]
                    state = fill_states[dump_fill]
                    state.emitted += 1
                    last = state.emitted == state.length
                    word = visibility_word(slot.sequence, slot.index, signed(slot.real, FIELD_BITS),
                                           signed(slot.imag, FIELD_BITS))
                    result.words.append((cycle + 1, word, last))
                    if last:
                        result.tlast_cycles.append(cycle + 1)
                        dump_order.popleft()
                    freed_slots.append(slot_index)
                    break

        # LANE TAKE AND PRODUCTS
        for lane in range(LANES):
            lane_entries = pairing[lane]
            for step in range(pair_entries):
                index = (take_turn[lane] + step) % pair_entries
                entry = lane_entries[index]
                if entry is not None and entry.missing == 0:
                    take_turn[lane] = (index + 1) % pair_entries
                    real = imag = 0
                    for (ra, ia), (rb, ib) in zip(word_samples(entry.word_a), word_samples(entry.word_b)):
                        real += ra * rb + ia * ib
                        imag += ia * rb - ra * ib
                    accumulates[cycle + 3].append((entry.slot, real, imag))
                    slot_table[entry.slot].pairs_seen |= 1 << entry.pair
                    freed_entries.append((lane, index))
                    result.hold_cycles.append(cycle - entry.reserved)
                    break

        # RESOLVER INSERT
        # The room of a queue is counted as if the previous cycle's refused offers had been
        # accepted too, which keeps the accept out of the room update.
        occupancy = [len(queue) + refused_reads[bank] for bank, queue in enumerate(queues)]
        refused_reads = [0] * BANKS
        accepted = [0] * BANKS
        for step in range(LANES):
            lane = (resolver_start + step) % LANES
            if offer[lane] is None:
                continue
            reads = offer[lane][3]
            need = collections.Counter(bank for bank, _, _ in reads)
            fits = all(accepted[bank] + count <= inserts_per_queue
                       and occupancy[bank] + accepted[bank] + count <= queue_depth
                       for bank, count in need.items())
            # Every offer takes its reads off the room of the offers after it, accepted or
            # not, so that the RTL can check the four offers side by side.
            for bank, count in need.items():
                accepted[bank] += count
            if fits:
                slot_index, pair, entry_index, _ = offer[lane]
                for bank, role, station in reads:
                    queued[bank].append((lane, entry_index, role, slot_index, station, pair))
                offer[lane] = None
            else:
                result.refusals += 1
                for bank, count in need.items():
                    refused_reads[bank] += count
        resolver_start = (resolver_start + 1) % LANES

        # BANK ISSUE
        for bank, queue in enumerate(queues):
            if queue:
                lane, entry_index, role, slot_index, station, pair = queue.popleft()
                slot = slot_table[slot_index]
                if bank_of(station, pair) != bank:
                    raise AssertionError("read queued on the wrong bank")
                word = banks[bank][word_address(slot.half, station, pair)]
                arrivals[cycle + BANK_PIPELINE].append((lane, entry_index, role, word))
                state = fill_states[slot.fill]
                state.captured += 1
                if state.captured == state.reads:
                    releases[cycle + 3].append(state.half)

        # GENERATORS
        for lane in range(LANES):
            if offer[lane] is not None:
                continue
            free_entries = [i for i, entry in enumerate(pairing[lane]) if entry is None]
            if not free_entries:
                result.idle["no entry"] += 1
                continue
            owned = lane_slots[lane]
            for step in range(len(owned)):
                position = (lane_turn[lane] + step) % len(owned)
                slot = slot_table[owned[position]]
                if slot is None or slot.active_from > cycle or slot.offered == WORD_PAIRS:
                    continue
                lane_turn[lane] = (position + 1) % len(owned)
                pair = (slot.index + slot.offered) % WORD_PAIRS
                slot.offered += 1
                if slot.station_a == slot.station_b:
                    reads = [(bank_of(slot.station_a, pair), "AB", slot.station_a)]
                else:
                    reads = [(bank_of(slot.station_a, pair), "A", slot.station_a),
                             (bank_of(slot.station_b, pair), "B", slot.station_b)]
                entry_index = free_entries[0]
                pairing[lane][entry_index] = PairEntry(owned[position], pair, cycle, len(reads))
                offer[lane] = (owned[position], pair, entry_index, reads)
                break
            else:
                result.idle["no slot"] += 1

        # END OF CYCLE
        for bank in range(BANKS):
            queues[bank].extend(queued[bank])
            result.max_queue = max(result.max_queue, len(queues[bank]))
        for lane in range(LANES):
            result.max_entries = max(result.max_entries, sum(e is not None for e in pairing[lane]))
        for lane, index in freed_entries:
            pairing[lane][index] = None
        for slot_index in freed_slots:
            slot = slot_table[slot_index]
            if slot.pairs_seen != (1 << WORD_PAIRS) - 1:
                raise AssertionError(f"slot {slot_index} dumped without all 32 word pairs")
            slot_table[slot_index] = None
        cycle += 1

    return result


def simulate_case(folder, slots, queue_depth=None, pair_entries=12, length=LIST_ENTRIES, inserts_per_queue=3):
    """Cycle model on a committed case, with every emitted word checked against expect.hex."""
    entries, fills, expect = load_case(folder)
    result = simulate(entries, length, fills, slots, queue_depth, pair_entries, inserts_per_queue)
    emitted = sorted(word for _, word, _ in result.words)
    wanted = sorted(visibility_word(fill, index, 0, 0) | expect[fill * LIST_ENTRIES + index]
                    for fill in range(len(fills)) for index in range(length))
    if emitted != wanted:
        raise AssertionError(f"{folder}: emitted visibilities differ from expect.hex")
    return result


# SIZING TABLE

def balanced_runs(setting):
    slots, pair_entries, inserts = setting
    return [simulate_case(CASES / case, slots, slots, pair_entries, inserts_per_queue=inserts)
            for case in ("balanced_sorted", "balanced_shuffled")]


def short_list_run(length, slots=16, pair_entries=12):
    return simulate_case(CASES / "balanced_shuffled", slots, slots, pair_entries, length)


def print_table(settings):
    started = time.time()
    with concurrent.futures.ProcessPoolExecutor() as pool:
        results = list(pool.map(balanced_runs, settings))

    header = ("inserts", "N", "Q", "E", "sorted", "shuffled", "steady", "mean hold", "refused", "deepest queue",
              "result")
    widths = (7, 3, 3, 3, 8, 8, 6, 9, 7, 13, 6)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{title:<{width}}" for title, width in zip(header, widths)).rstrip())
    print(rule)
    for (slots, pair_entries, inserts), (ordered, shuffled) in zip(settings, results):
        holds = ordered.hold_cycles + shuffled.hold_cycles
        worst = max(ordered.fill_cycles, shuffled.fill_cycles)
        refused = (ordered.refusals + shuffled.refusals) / (len(ordered.tlast_cycles) + len(shuffled.tlast_cycles))
        cells = (inserts, slots, slots, pair_entries, f"{ordered.fill_cycles:,}", f"{shuffled.fill_cycles:,}",
                 f"{max(ordered.intervals + shuffled.intervals):,}", f"{sum(holds) / len(holds):.1f}",
                 f"{refused:,.0f}", max(ordered.max_queue, shuffled.max_queue),
                 "pass" if worst <= FILL_LIMIT else "fail")
        print("  ".join(f"{str(cell):<{width}}" for cell, width in zip(cells, widths)).rstrip())
    print(rule)

    print()
    for length in (1, 4, 5, 8):
        result = short_list_run(length)
        print(f"N = 16, E = 12, L = {length}: first fill {result.first_fill} cycles, "
              f"largest interval {max(result.intervals)} cycles, {len(result.words)} visibilities, all correct")
    print(f"model time {time.time() - started:.1f} s")


def main(argv=None):
    parser = argparse.ArgumentParser(description="XENG reference model")
    parser.add_argument("--table", action="store_true", help="print the sizing table of runs/cycle_model.rst")
    parser.add_argument("--case", help="run the cycle model on one folder of tests/cases")
    parser.add_argument("--slots", type=int, default=16, help="N, baselines in flight")
    parser.add_argument("--queue-depth", type=int, help="Q, default N")
    parser.add_argument("--pair-entries", type=int, default=12, help="E, pairing entries of each lane")
    parser.add_argument("--length", type=int, default=LIST_ENTRIES, help="L, list length")
    parser.add_argument("--inserts", type=int, default=3, help="reads that one bank queue takes in a cycle")
    args = parser.parse_args(argv)

    if args.table:
        settings = [(slots, pair_entries, 2) for slots in (8, 12, 16, 20, 24) for pair_entries in (8, 12, 16)]
        settings += [(slots, pair_entries, 3) for slots in (8, 12, 16, 20, 24) for pair_entries in (12, 16)]
        print_table(settings)
        return 0
    if args.case:
        result = simulate_case(args.case, args.slots, args.queue_depth, args.pair_entries, args.length, args.inserts)
        holds = result.hold_cycles
        print(f"fill_cycles {result.fill_cycles} (first fill {result.first_fill}, between fills {result.intervals})")
        print(f"refused offers {result.refusals}, generator idle {dict(result.idle)}")
        print(f"deepest queue {result.max_queue}, most entries of one lane {result.max_entries}, "
              f"mean hold {sum(holds) / len(holds):.1f}")
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
