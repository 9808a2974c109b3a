#!/usr/bin/env python3

import pathlib
import random
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import xeng_model as model  # noqa: E402

SHUFFLE_SEED = 2360


def random_samples(generator):
    real = np.array([[generator.randrange(-128, 128) for _ in range(model.SAMPLES)] for _ in range(model.STATIONS)])
    imag = np.array([[generator.randrange(-128, 128) for _ in range(model.SAMPLES)] for _ in range(model.STATIONS)])
    return real, imag


def extreme_samples(generator):
    choice = (127, -128)
    real = np.array([[choice[generator.getrandbits(1)] for _ in range(model.SAMPLES)] for _ in range(model.STATIONS)])
    imag = np.array([[choice[generator.getrandbits(1)] for _ in range(model.SAMPLES)] for _ in range(model.STATIONS)])
    return real, imag


def directed_list(generator):
    pairs = [
        # autocorrelations
        (0, 0), (31, 31), (7, 7), (12, 12),
        # first and last station
        (0, 31), (31, 0),
        # same bank
        (0, 8), (8, 0), (3, 27), (27, 19), (31, 23), (6, 14), (16, 24),
        # B below A
        (9, 2), (30, 1), (17, 16), (25, 10),
    ]
    # every station, cross bank
    pairs += [(station, (station + 5) % model.STATIONS) for station in range(model.STATIONS)]
    entries = [model.make_entry(a, b, generator.getrandbits(6)) for a, b in pairs]
    return entries + [0] * (model.LIST_ENTRIES - len(entries))


def random_list(generator):
    return [model.make_entry(generator.randrange(32), generator.randrange(32), generator.getrandbits(6))
            for _ in range(model.LIST_ENTRIES)]


def same_bank_list():
    # Station A is chosen so that A + index is the same mod 8 for every entry, and B shares A's bank.
    # Slots loaded together then start on one bank and every pair needs two reads of one queue.
    entries = []
    for index in range(model.LIST_ENTRIES):
        first_bank = (4 - index) % model.BANKS
        group_a = index % 4
        group_b = (group_a + 1 + (index // 4) % 3) % 4
        entries.append(model.make_entry(first_bank + 8 * group_a, first_bank + 8 * group_b))
    return entries


def shuffled(entries, seed):
    order = list(entries)
    random.Random(seed).shuffle(order)
    return order


def write_case(name, entries, fills):
    folder = HERE / name
    folder.mkdir(exist_ok=True)
    beats = []
    expect = []
    for fill, (real, imag) in enumerate(fills):
        beats += model.pack_beats(real, imag)
        for entry in entries:
            station_a, station_b = model.entry_stations(entry)
            expect.append(model.visibility_field(*model.visibility(real, imag, station_a, station_b)))
    model.write_hex(folder / "list.hex", entries, 4)
    model.write_hex(folder / "samples.hex", beats, 32)
    model.write_hex(folder / "expect.hex", expect, 12)
    (folder / "fills.txt").write_text(f"{len(fills)}\n")


def main():
    # DIRECTED
    generator = random.Random(1)
    minimum = np.full((model.STATIONS, model.SAMPLES), -128)
    fills = [(minimum, minimum), extreme_samples(generator), random_samples(generator), random_samples(generator)]
    write_case("directed", directed_list(generator), fills)

    # RANDOM
    generator = random.Random(2)
    entries = random_list(generator)
    write_case("random", entries, [random_samples(generator) for _ in range(6)])

    # BALANCED, SORTED AND SHUFFLED
    generator = random.Random(3)
    entries = model.balanced_list()
    write_case("balanced_sorted", entries, [random_samples(generator) for _ in range(4)])
    generator = random.Random(4)
    write_case("balanced_shuffled", shuffled(entries, SHUFFLE_SEED), [random_samples(generator) for _ in range(4)])

    # SAME BANK
    generator = random.Random(5)
    write_case("same_bank", same_bank_list(), [random_samples(generator) for _ in range(2)])


if __name__ == "__main__":
    main()
