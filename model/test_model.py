import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chirp_model as model  # noqa: E402


def tone_block(sf, components, noise=0.0, seed=1):
    """One block with an up-chirp tone at bin up and a down-chirp tone at bin down for each (up, down, amplitude)."""
    n = 1 << sf
    index = np.arange(n)
    chirp = np.exp(2j * np.pi * model.chirp_phase(sf) / 1024)
    rng = np.random.default_rng(seed)
    signal = noise * (rng.standard_normal(n) + 1j * rng.standard_normal(n))
    for up, down, amplitude in components:
        if up is not None:
            signal = signal + amplitude * chirp * np.exp(2j * np.pi * up * index / n)
        if down is not None:
            signal = signal + amplitude * np.conj(chirp) * np.exp(2j * np.pi * down * index / n)
    i = np.clip(np.rint(signal.real), -2048, 2047).astype(int).tolist()
    q = np.clip(np.rint(signal.imag), -2048, 2047).astype(int).tolist()
    return i, q


def feed(engine, channel, i, q, length=None):
    length = len(i) if length is None else length
    reports = []
    for position in range(length):
        at = position % len(i)
        reports += engine.sample(channel, i[at], q[at], position == length - 1)
    return reports


def configured(**fields):
    settings = model.Settings()
    addresses = {
        "sf": model.ADDRESS_SPREAD, "symbols": model.ADDRESS_SYMBOLS, "window": model.ADDRESS_WINDOW,
        "guard": model.ADDRESS_GUARD, "threshold": model.ADDRESS_THRESHOLD, "power_shift": model.ADDRESS_POWER_SHIFT,
    }
    for name, value in fields.items():
        settings.write(addresses[name], value)
    settings.write(model.ADDRESS_CONTROL, 0xFF01)
    return settings


def test_tables():
    assert model.CHIRP_COS[0] == 32767 and model.CHIRP_SIN[256] == 32767
    assert model.CHIRP_COS[256] == 0 and model.CHIRP_COS[512] == -32767
    assert model.TWIDDLE_COS[128] == 0 and model.TWIDDLE_SIN[128] == -32767
    assert model.round_half_away(2.5) == 3 and model.round_half_away(-2.5) == -3


def test_transform_matches_dft():
    rng = np.random.default_rng(3)
    for sf in (7, 8, 9):
        n = 1 << sf
        re = rng.integers(-11585, 11586, n)
        im = rng.integers(-11585, 11586, n)
        out_re, out_im, exponent = model.transform(re, im, sf)
        reference = np.fft.fft(re + 1j * im) / 2 ** exponent
        assert np.max(np.abs(out_re + 1j * out_im - reference)) < 2 * sf


def test_clean_chirp_peaks_at_its_bin():
    for sf, up, down in ((7, 5, 100), (8, 200, 3), (9, 311, 77)):
        i, q = tone_block(sf, [(up, None, 900), (None, down, 700)])
        for direction, wanted in ((False, up), (True, down)):
            re, im = model.dechirp(i, q, sf, direction)
            re, im, exponent = model.transform(re, im, sf)
            power = model.power(re, im, exponent, 2 * sf + 6)
            assert int(np.argmax(power)) == wanted


def test_registers_saturate():
    settings = model.Settings(candidates=8)
    assert settings.read(model.ADDRESS_ID) == (0x43414108, False)
    assert (settings.spread, settings.symbols, settings.window, settings.guard) == (9, 8, 16, 2)
    assert (settings.threshold, settings.power_shift, settings.enable) == (64, 28, 0)
    settings.write(model.ADDRESS_SPREAD, 3)
    settings.write(model.ADDRESS_SYMBOLS, 0)
    assert (settings.spread, settings.symbols) == (7, 2)
    settings.write(model.ADDRESS_SPREAD, 12)
    settings.write(model.ADDRESS_SYMBOLS, 15)
    assert (settings.spread, settings.symbols) == (9, 8)
    assert settings.write(model.ADDRESS_ID, 0) is True
    assert settings.write(0x100, 0) is True
    assert settings.read(model.ADDRESS_SNAPSHOT) == (0, False)


def test_top_list_ties_and_threshold():
    sums = [0, 5, 0, 7, 0, 5, 0, 5, 0, 9, 0, 5]
    bins = model.candidates(sums)
    assert bins == [1, 3, 5, 7, 9, 11]
    assert model.top_list(sums, bins, 4) == [(9, 9), (3, 7), (1, 5), (5, 5)]
    entries = [(9, 100), (3, 64), (1, 63)]
    assert model.threshold_prefix(entries, 512 * 64, 9, 16) == [(9, 100)]
    assert model.threshold_prefix(entries, 512 * 64 - 1, 9, 16) == [(9, 100), (3, 64)]


def test_roots_and_window():
    assert model.pair_root(499, 7, 512, 16) == (-6, 1004)
    assert model.pair_root(0, 511, 512, 127) == (-1, 1)
    assert model.pair_root(511, 0, 512, 127) == (-1, 1023)
    assert model.pair_root(67, 187, 512, 127) == (254, 904)
    assert model.pair_root(228, 27, 512, 127) is None
    assert model.pair_root(40, 40, 128, 127) == (-48, 128)
    assert model.pair_root(32, 31, 128, 127) is None


def test_guard_wraps():
    found = [(900, 0, 0, 21, 1), (800, 1, 1, -41, 1023), (700, 2, 2, 5, 30)]
    assert [item[4] for item in model.extract(found, 1, 512)] == [1, 30]
    assert [item[4] for item in model.extract(found, 0, 512)] == [1, 1023, 30]


def test_three_transmitters_give_nine_reports():
    settings = configured(sf=9, window=70, guard=2, power_shift=26)
    engine = model.ChirpModel(settings, candidates=8)
    components = [(0, 0, 400), (50, 482, 300), (130, 442, 220)]
    reports = []
    for _ in range(2):
        i, q = tone_block(9, components, noise=60)
        reports += feed(engine, 0, i, q)
    found = {(r.doppler, r.timing) for r in reports}
    assert len(reports) == 9 and all(r.symbol == 1 for r in reports)
    assert found == {(0, 0), (-30, 30), (-70, 70), (50, 50), (20, 80), (-20, 120), (130, 130), (100, 160), (60, 200)}
    assert [r.score for r in reports] == sorted((r.score for r in reports), reverse=True)


def test_wrong_blocks_are_discarded():
    settings = configured(sf=7, power_shift=20)
    settings.write(model.ADDRESS_CONTROL, 0x7F01)
    engine = model.ChirpModel(settings)
    i, q = tone_block(7, [(10, 20, 500)], noise=50)
    feed(engine, 1, i, q, length=127)
    feed(engine, 1, i, q, length=129)
    feed(engine, 7, i, q)
    engine.sample(2, 0, 0, False)
    feed(engine, 1, i, q, length=127)
    assert engine.discarded == 4 and engine.blocks == [0] * 8

    assert feed(engine, 1, i, q) == []
    reports = feed(engine, 1, i, q)
    assert engine.blocks[1] == 2
    assert [(r.doppler, r.timing, r.symbol) for r in reports] == [(30, 246, 1)]


def test_spreading_factor_change_restarts():
    settings = configured(sf=8, power_shift=22)
    engine = model.ChirpModel(settings)
    i, q = tone_block(8, [(20, 10, 500)], noise=50)
    feed(engine, 0, i, q)
    assert len(feed(engine, 0, i, q)) == 1
    assert engine.count[0] == 2

    settings.write(model.ADDRESS_SPREAD, 7)
    i, q = tone_block(7, [(20, 10, 500)], noise=50)
    assert feed(engine, 0, i, q) == []
    assert engine.count[0] == 1
    assert len(feed(engine, 0, i, q)) == 1


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass " + name)
            except AssertionError as error:
                failed += 1
                print("FAIL %s %s" % (name, error))
    print("%d failed" % failed)
    sys.exit(1 if failed else 0)
