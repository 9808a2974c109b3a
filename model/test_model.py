import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import xeng_model as model  # noqa: E402


def constant_samples(real, imag):
    return (np.full((model.STATIONS, model.SAMPLES), real), np.full((model.STATIONS, model.SAMPLES), imag))


# VISIBILITIES

def test_autocorrelation_of_most_negative_sample():
    real, imag = constant_samples(-128, -128)
    assert model.visibility(real, imag, 5, 5) == (1 << 21, 0)
    assert model.visibility_field(1 << 21, 0) == 0x000000200000


def test_conjugate_on_station_b():
    real, imag = constant_samples(0, 0)
    real[3, 10], imag[3, 10] = 1, 2
    real[9, 10], imag[9, 10] = 3, 4
    # (1 + 2j) * (3 - 4j) = 11 + 2j
    assert model.visibility(real, imag, 3, 9) == (11, 2)
    assert model.visibility(real, imag, 9, 3) == (11, -2)


def test_word_layout_of_negative_sums():
    word = model.visibility_word(fill=258, index=255, real_sum=-2080768, imag_sum=-1)
    assert word == 0x02FF_FFFFFF_E04000


# FORMATS AND MAPPING

def test_beat_carries_four_stations_of_one_time_pair():
    real = np.arange(model.STATIONS * model.SAMPLES).reshape(model.STATIONS, model.SAMPLES) % 256 - 128
    imag = -real - 1
    beats = model.pack_beats(real, imag)
    # beat 9 is time pair 1 of stations 4 to 7, station 6 in bits [95:64]
    word = (beats[9] >> 64) & 0xFFFFFFFF
    assert model.word_samples(word) == [(real[6, 2], imag[6, 2]), (real[6, 3], imag[6, 3])]
    unpacked = model.unpack_beats(beats)
    assert np.array_equal(unpacked[0], real) and np.array_equal(unpacked[1], imag)


def test_same_bank_baseline_reads_one_bank_at_two_addresses():
    for pair in range(model.WORD_PAIRS):
        assert model.bank_of(3, pair) == model.bank_of(27, pair) == (3 + pair) % 8
        assert model.word_address(1, 3, pair) == 0x80 | pair
        assert model.word_address(1, 27, pair) == 0x80 | (3 << 5) | pair
    assert model.same_bank(3, 27) and not model.same_bank(3, 4)


def test_ingest_writes_where_the_correlator_reads():
    generator = np.random.default_rng(7)
    real = generator.integers(-128, 128, (model.STATIONS, model.SAMPLES))
    imag = generator.integers(-128, 128, (model.STATIONS, model.SAMPLES))
    banks = {}
    for beat, data in enumerate(model.pack_beats(real, imag)):
        writes = model.beat_writes(beat, data, half=1)
        assert len({bank for bank, _, _ in writes}) == 4
        for bank, address, word in writes:
            assert (bank, address) not in banks
            banks[bank, address] = word
    for station in range(model.STATIONS):
        for pair in range(model.WORD_PAIRS):
            word = banks[model.bank_of(station, pair), model.word_address(1, station, pair)]
            assert word == model.buffer_word(real, imag, station, pair)


def test_committed_vectors_match_the_model():
    entries, fills, expect = model.load_case(model.CASES / "directed")
    for fill, beats in enumerate(fills):
        words = model.correlate(beats, entries, model.LIST_ENTRIES, fill)
        first = fill * model.LIST_ENTRIES
        assert [word & ((1 << 48) - 1) for word in words] == expect[first:first + model.LIST_ENTRIES]
        assert all(word >> 48 == (fill << 8) | index for index, word in enumerate(words))


# CYCLE MODEL

def test_single_baseline_latency():
    # 32 offers from one slot plus 16 cycles of ingest, fetch, bank and lane pipeline
    result = model.simulate_case(model.CASES / "balanced_shuffled", slots=16, pair_entries=12, length=1)
    assert result.first_fill == 48


def test_full_list_loses_no_pair_and_respects_peak_rate():
    result = model.simulate_case(model.CASES / "directed", slots=8, pair_entries=8)
    assert len(result.words) == 4 * model.LIST_ENTRIES
    assert [last for _, _, last in result.words].count(True) == 4
    assert result.first_fill >= 2048 + 16
    assert result.tlast_cycles[-1] - result.last_beat_cycles[0] >= 4 * 2048 + 16


def test_one_lane_carrying_two_baselines():
    # slots 0 and 4 both belong to lane 0, which must take 64 pairs
    result = model.simulate_case(model.CASES / "balanced_shuffled", slots=16, pair_entries=12, length=5)
    assert len(result.words) == 4 * 5
    assert result.first_fill >= 64 + 16
