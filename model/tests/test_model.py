import random

import pytest

import cuanza_model as model


def round_trip(samples, nx, nz, ny, num_contexts=model.NUM_CONTEXTS):
    statistics = {}
    words = model.encode_frame(samples, nx, nz, ny, num_contexts, statistics=statistics)
    assert all(0 <= word < 1 << 24 for word in words)
    assert model.decode_frame(words, nx, nz, ny, num_contexts) == samples
    return words, statistics


# images

def random_image(nx, nz, ny, seed):
    rng = random.Random(seed)
    return [rng.randrange(65536) for _ in range(nx * nz * ny)]


def flat_image(nx, nz, ny, level):
    return [level] * (nx * nz * ny)


def ramp_image(nx, nz, ny):
    return [(300 * z + 7 * x + 3 * y) & 0xFFFF for y, z, x in model.sample_order(nx, nz, ny)]


def noise_image(nx, nz, ny, seed):
    # a spectrum scaled per column with small noise on top
    rng = random.Random(seed)
    return [(1000 + 40 * z) * (8 + x % 5) // 8 + rng.randrange(-20, 21) & 0xFFFF
            for y, z, x in model.sample_order(nx, nz, ny)]


SIZES = [(1, 1, 1), (1, 5, 3), (7, 1, 4), (9, 6, 1), (16, 4, 3), (33, 3, 2)]


@pytest.mark.parametrize("nx, nz, ny", SIZES)
def test_round_trip_random(nx, nz, ny):
    round_trip(random_image(nx, nz, ny, nx * 1000 + nz * 10 + ny), nx, nz, ny)


@pytest.mark.parametrize("nx, nz, ny", SIZES)
@pytest.mark.parametrize("level", [0, 1, 0x8000, 0xFFFF])
def test_round_trip_flat(nx, nz, ny, level):
    round_trip(flat_image(nx, nz, ny, level), nx, nz, ny)


@pytest.mark.parametrize("nx, nz, ny", SIZES)
def test_round_trip_ramp(nx, nz, ny):
    round_trip(ramp_image(nx, nz, ny), nx, nz, ny)


@pytest.mark.parametrize("nx, nz, ny", SIZES)
def test_round_trip_noise(nx, nz, ny):
    round_trip(noise_image(nx, nz, ny, 5), nx, nz, ny)


@pytest.mark.parametrize("nx, nz, ny", [(1024, 2, 1), (2, 128, 1), (1, 1, 65536)])
def test_round_trip_maximum(nx, nz, ny):
    round_trip(random_image(nx, nz, ny, 1), nx, nz, ny)


@pytest.mark.parametrize("num_contexts", [4, 5, 7, 8])
def test_round_trip_contexts(num_contexts):
    round_trip(noise_image(40, 5, 2, 9), 40, 5, 2, num_contexts)


def test_round_trip_extreme_residuals():
    samples = [0x0000, 0x8000, 0x0000, 0x7FFF, 0xFFFF, 0x7FFF, 0x8000, 0x8001, 0x0001, 0xFFFF] * 3
    words, _ = round_trip(samples, 10, 3, 1)
    assert len(words) > 1


# pieces of the specification

def test_known_frame():
    # one zero sample, coded by hand from the range coder's steps
    assert model.encode_frame([0], 1, 1, 1) == [0x0D6950, 0xF00000]


def test_classes_cover_every_residual():
    for e in range(-32768, 32768):
        k, n, raw = model.classify(e)
        assert k == abs(e).bit_length()
        assert n == model.raw_bit_count(k)
        assert raw < 1 << n
        assert model.unclassify(k, raw) == e


def test_residual_wraps():
    assert model.residual(0, 0x8000) == -32768
    assert model.residual(0x7FFF, 0) == 32767
    assert model.residual(0, 1) == -1
    assert model.residual(0, 0xFFFF) == 1


def test_initial_counts():
    counts = model.FrequencyModel(6)
    frequencies = [counts.interval(0, k)[1] for k in range(18)]
    assert frequencies == [227] * 17 + [237]
    assert counts.cumulative(0, 18) == 4096


def test_update_keeps_order_and_total():
    rng = random.Random(3)
    counts = model.FrequencyModel(4)
    for _ in range(5000):
        counts.update(rng.randrange(4), min(17, int(rng.expovariate(0.3))))
        for m in range(4):
            cumulative = [counts.cumulative(m, k) for k in range(19)]
            assert cumulative[0] == 0 and cumulative[18] == 4096
            assert all(b - a >= 1 for a, b in zip(cumulative, cumulative[1:]))
            assert all(0 <= c < 4096 for c in counts.counts[m])


def test_context_rule():
    assert model.context_of(0, 16, 6) == 0
    assert model.context_of(1, 16, 6) == 5
    assert model.context_of(1, 9, 6) == 4
    assert model.context_of(5, 1, 4) == 0
    assert model.context_of(5, 16, 8) == 7


def test_empty_entry_predicts_previous_band():
    predictor = model.Predictor(4, 2)
    predictor.update(0, 0, 0x1234)
    assert predictor.predict(1, 0)[0] == 0x1234


def test_selection_by_scaled_distance():
    predictor = model.Predictor(3, 2)
    for x, value in enumerate([100, 100, 200]):
        predictor.update(0, x, value)
    predictor.update(1, 0, 150)
    predictor.update(1, 1, 150)
    key = model.table_key(200)
    predictor.tables[1][key] = [500, 310]
    # gain 300 / 200, so 200 scales to 300 and 310 is closer than 500
    assert predictor.predict(1, 2)[0] == 310


def test_code_space_loss_per_symbol_is_small():
    _, statistics = round_trip(random_image(64, 4, 2, 8), 64, 4, 2)
    assert statistics["loss_max"] < 4096 / (1 << 23)


# checks seen to fail

def test_decoder_rejects_a_changed_word():
    samples = noise_image(16, 3, 2, 4)
    words = model.encode_frame(samples, 16, 3, 2)
    for index in range(len(words)):
        changed = list(words)
        changed[index] ^= 0x000100
        try:
            decoded = model.decode_frame(changed, 16, 3, 2)
        except ValueError:
            continue
        assert decoded != samples


def test_encoder_rejects_wrong_size():
    with pytest.raises(ValueError):
        model.encode_frame([0, 1, 2], 2, 1, 1)
